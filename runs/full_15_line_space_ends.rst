Fifteenth pass: streams at the ends of the line address space
=============================================================

The stream table stepped next-issue modulo 2\ :sup:`42`. A stream of stride -1 that read line 0 went on with line
0x3ffffffffff as its next-issue, so its low bound lay above its high bound. The snoop compare (low <= line <= high),
the G2 window compares and the head, jump and allocation decisions were then wrong, while the room check, taken on
the low 14 bits of the span, still let the stream issue. A snoop of a line whose read was outstanding matched no
stream, the old read completed after ``snp_done`` and was written, and a later get hit the data from before the
write. The mirror case happened at the top line. The detector took the line difference modulo 2\ :sup:`42` as well,
so line 0 after the top line was on a stride of 1. The fifteenth pass mends both and lays the block out again from
synthesis, with the clock wire estimate of the tree stage moved from M5 to the average of M2 to M4.

Test
----

The bench's snoop wrap run (``+test=snoop +part=wrap +seed=4``) now ends with the two cases: a stream of DEPTH 8
from line 7 down to line 0 and one up to line 0x3ffffffffff, host latency 4, 8 credits, the read of line 3 (line
0x3fffffffffc) held, the line written and snooped. On the RTL of commit e259258 the run fails at the first case::

    fail run/test=snoop,part=wrap,seed=4: %Error: rpc_stream_table.sv:643: Assertion failed in
    taiyi_rpc_tb.dut.u_stream_table: 'assert' failed.

which is the assertion that head never passes next-issue. With the mend the whole bench passes, and the run
prints::

    stride -1 stream to line 0: 20 reads, and the get of line 3 after snp_done hit with the new data
    stride 1 stream to line 3ffffffffff: 20 reads, and the get of line 3fffffffffc after snp_done hit with the new data

``make bench-48`` (in CI) runs the case at ``NUM_STREAMS`` = 48. The sign-off bench may not override a parameter of
the design, so it compiles a copy of the top with that default, and the testbench takes the count as its own
``NUM_STREAMS`` parameter and checks ``STREAM_CAPACITY`` against it. It makes three runs: ``+test=snoop +part=edges``
(the two cases alone), the same with ``+ends_last_entry``, where streams of depth 0 hold every entry but one before
each case, so that the stream under test fills the table, and ``+part=wrap``. ``BENCH48_STREAMS`` and ``BENCH48_RTL``
select another count and another RTL folder. The build takes about a minute and the three runs about 5 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - streams
     - ``edges``
     - ``edges`` with ``+ends_last_entry``
     - ``wrap``
   * - commit e259258
     - 24
     - assertion at 143 ns
     - assertion at 248 ns
     - assertion at 14,624 ns
   * - commit e259258
     - 48
     - assertion at 143 ns
     - assertion at 332 ns
     - assertion at 14,624 ns
   * - commit 1862a2a and later
     - 24
     - pass, 560 checks
     - pass, 1,284 checks
     - pass, 24,691 checks
   * - commit 1862a2a and later
     - 48
     - pass, 560 checks
     - pass, 2,004 checks
     - pass, 24,691 checks

The assertion is again the one that head never passes next-issue, and it stops the run. Built without assertions at
48 streams, the RTL of commit e259258 fails each case on ``SNOOP_MATCH_COUNT``, on a read past the end and on
``FILL_COUNT``, and the get of the snooped line misses::

    ERROR 203.110 ns: stride -1 stream to line 0: the snoop of line 3 in the window took SNOOP_MATCH_COUNT from 0 to 0
    ERROR 225.254 ns: read of line 3ffffffffff outside the stream's lines 0 to 7, past the end of the line space
    ERROR 324.238 ns: stride -1 stream to line 0: the read of line 3 issued before its snoop was written (FILL_COUNT 15 to 16)
    stride -1 stream to line 0: 20 reads, and the get of line 3 after snp_done missed

The check on that get (``MISS`` or the new data) was seen to fail on a copy of the mended RTL in which a snoop's bump
empties the window but neither retires the stream's reads nor steps its generation::

    -  assign event_now = config_free | allocated | bumped;
    +  assign event_now = config_free | allocated;
    ...
    -        if (gen_step) begin
    +        if (allocated[e]) begin

There the stream keeps its generation, so the old read, written after the new read's fill, hits. ``+part=edges`` at
24 streams prints::

    ERROR 324.238 ns: stride -1 stream to line 0: the read of line 3 issued before its snoop was written (FILL_COUNT 15 to 16)
    ERROR 332.270 ns: request_id 000b: line 3 hit with version 0, older than version 1 snooped before the get
    ERROR 332.470 ns: stride -1 stream to line 0: get of line 3 after snp_done hit with version 0, not version 1 written before the snoop

and the same three lines for the top line. The second line is the monitor's check of every hit against the versions
snooped before the get. Without the retire alone, the old read is written under the old generation, the get misses
and only ``FILL_COUNT`` fails. Without the generation step alone, the retire keeps the old read out, and the three
runs of ``make bench-48`` and the 12 bench runs, built the same way, all pass, so no run shows that step.

Mend and its area
-----------------

The outline is fixed at RTL freeze (die 305.046 x 202.500 um), so the mend had to fit in the starting utilization
check's half point. full_14 started at 46.29% (15,166 um2 of cells). The first form kept the window bounds signed and
two bits wider, so that a window could rest one stride past either end, and took the detector's difference to 43
bits. Its floorplan read 46.63% and failed the check. Synthesis of each part alone (area of the synthesized netlist,
full_14: 26,215.0 um2) showed where the area went:

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized area
     - floorplan utilization
   * - full_14 (commit e259258)
     - 26,215.0 um2
     - 46.29%
   * - wider signed bounds, 43-bit difference
     - 26,414.8 um2
     - 46.63%
   * - end flag in the stream table, 43-bit difference
     - 26,411.9 um2
     - 46.62%
   * - 43-bit difference alone
     - 26,328.8 um2
     - not run
   * - end flag alone
     - 26,271.9 um2
     - not run
   * - end flag, end zones of both lines compared at G2
     - 26,510.9 um2
     - not run
   * - end flag, end zones kept in the history word
     - 26,356.8 um2
     - 46.53%
   * - end flag, end zones marked at G2 and applied at G3 (commit 1862a2a)
     - 26,324.7 um2
     - 46.47%

Any change to the detector's G2 difference cost about 85 to 300 um2, because it lies on the block's worst setup path
(the history macro's read data to ``g3_word``), where synthesis maps for speed. The kept form leaves that path as it
was. The stream table's end flag masks the issue of a stream whose next step would leave the space and keeps
next-issue on the line just read. A get whose line plus the stride lies outside the space neither allocates nor jumps,
and its head advance stops at next-issue. The detector registers at G2 whether the get's line and the last line lie
within 128 lines of opposite ends, and at G3 that mark clears the on-stride flag and the stride and confidence of the
history word written and forwarded. ``make formal`` passes all seven tasks as expected on commit 1862a2a, after the
mutant harness was given the new flags as state.

Layout
------

full_15 is ``make signoff SIGNOFF_RECORD=--record`` in the checkout from an empty build folder on 8 threads, with
the RTL of commit 1862a2a and the flow of commit 6e07c12, whose tree stage estimates clock wires as the average of M2
to M4 (34.8 ohm/um) in place of M5 (19.3 ohm/um). Lines of the logs are in
runs/excerpts/full_15_place_cts_grt.txt.

.. list-table::
   :header-rows: 1

   * - Stage
     - full_14
     - full_15
   * - floorplan utilization
     - 46.29%
     - 46.47%
   * - global placement
     - 17 minutes
     - 30 minutes, 13 rounds of routability inflation, the target congestion not reached (1.05)
   * - tree stage, setup endpoints below the 10 ps margin before repair
     - 16 (full_13)
     - 1,614
   * - tree stage, setup after repair
     - -13.8 ps (full_13, stage report)
     - +10.3 ps at the end of the repair
   * - tree stage, hold with the 20 ps margin
     - -66.2 ps after repair (full_13)
     - -197.1 ps on 19,483 endpoints before repair, -66.4 ps after, with 6.3% more cell area
   * - tree stage run time
     - 30 minutes
     - 2 hours 8 minutes
   * - global route
     - 0 overflow, 1,150,560 um
     - 0 overflow after 6 extra rounds, 1,251,041 um, 127,386 nets

The tree stage now sees the tree close to how routing builds it, and it repairs the timing that the ECO stage had
repaired before (full_13 went into the ECO at -114.2 ps of routed setup). The hold repair on the estimate ran for two
hours, mostly on the completion inputs and the line buffer's write data, and did not reach its margin, as on full_13.
The first attempt at detailed route was stopped in its second optimization round when the time for landing ran out.
The stage report of the tree (``make cts-report``) was not run.

Detailed route, ECO and fix stage
---------------------------------

The same command, run again in the checkout with the saved build folder, resumed at detailed route. The router
repeated the stopped attempt's first rounds exactly (62,978 and 15,590 violations) and ended with none after 13
rounds in 1 hour 27 minutes, with 1,020,988 um of wire and 1,449,035 vias. Lines of the stage logs are in
runs/excerpts/full_15_route_eco.txt.

The routed database read -111.1 ps of setup and -87.4 ps of hold on its extracted parasitics, close to full_13
(-114.2 ps and -101.2 ps). A query of the 2,000 worst setup endpoints (runs/excerpts/full_15_routed_setup_groups.txt)
found 804 below 0 ps, nearly all in the stream table: the window bounds ``low_q`` and ``high_q`` from ``retire``
(175 endpoints), from the bounds themselves (215), from the stride (71) and from ``line_plus3`` (80), and the
window gate enables. The worst path runs from ``g_entry[15].low_q[12]``, an SDFHx1 that drives 9 pins at 366 ps of
slew, through the window compare to the enable of a clone of the entry's window gate, whose leaf is clocked 251 ps
before the launching register.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_13
     - full_15
   * - routed database, setup and hold
     - -114.2 ps, -101.2 ps
     - -111.1 ps, -87.4 ps
   * - after the ECO, on its own estimate
     - +4.5 ps, +10.0 ps
     - -36.4 ps, -13.4 ps (2,911 cells changed)
   * - ECO's routed database, read by the fix stage
     - -13.2 ps, -0.4 ps
     - -79.2 ps, -20.3 ps
   * - after the fix stage
     - +10.0 ps, +5.9 ps (sign-off)
     - -43.6 ps on 28 endpoints, -3.7 ps on 1 (52 and 59 cells swapped)

The ECO's setup repair, which only sizes cells, swaps threshold voltages and swaps pins, stopped at -20.7 ps on its
estimate with 128 endpoints under its 10 ps margin, and its hold repair stopped at -13.4 ps on the line buffer's write
data, whose setup is also critical. The routed result read 43 ps worse than the estimate (full_13: 18 ps). The ECO's
detailed route stopped once on a pin without access point (DRT-1231, ``u_ort.g_entry[62].word[4]``), as on
full_11 and full_13, and the second attempt converged from 57,705 violations to none. The fix stage then swapped
4 tree drivers to SLVT, balanced the port registers of ``clk_core`` to -49.9 to +50.8 ps of the mean arrival
(limit 58.8 ps), and brought setup to -43.6 ps and hold to -3.7 ps. A gated leaf of the outstanding-read table
(``clkbuf_2_3__f_u_ort.g_entry[27].gclk``) still drives a pin at 84.1 ps at the slow corner after its swap.

A second repair round was tried on the fix stage's database outside the flow, without placement or routing
(runs/excerpts/full_15_second_round_trial.txt). With buffering and cloning allowed, ``repair_timing -setup`` on the
fix stage's extracted parasitics reached +10.0 ps with 86 cells resized (4 scan flops among them), 2 buffers
inserted, 5 removed and 28 pin swaps, and hold read -4.9 ps on 4 endpoints after it. This suggests that the 28
endpoints can be closed by a round of that kind on the routed database. It was not placed, routed or signed off.

Sign-off
--------

The ``signoff`` command, run by the same ``make signoff`` on the final database, ended::

    SIGNOFF FAIL taiyi_rpc (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with these misses (runs/excerpts/full_15_signoff.txt)::

    fail setup/func/SS: -0.043644 ns (at least 0), u_stream_table.valid[4]$_SDFFE_PP0P_/QN to
    u_stream_table.g_entry[19].low_q[4]$_DFF_P_/D; 28 of 40065 endpoints miss, by 0.2017 ns in all
    fail hold/func/FF: -0.003737 ns (at least 0), u_fill.g_bank[1].g_entry[0].data_q[24]$_DFF_P_/QN to
    u_line_buffer.u_bank1_slice0.u_macro/wd_in[24]; 1 of 40055 endpoints miss, by 0.003737 ns in all
    fail slew/func/TT: 82.494 ps (at most 60), u_ort.g_entry[27].word[30]$_DFF_P_/CLK; 11 of 19191 pins over

The shift mode misses hold and clock slew on the same pins. Setup and hold equal the fix stage's own figures. DRC,
LVS, routing, equivalence, gate simulation, crossings and the electrical checks pass, the port registers lie within
50.8 ps of the mean arrival on ``clk_core`` (limit 58.8 ps), IR drop is 1.96% on VDD and 1.63% on VSS, and power is
69.2 mW at TT. The record check wrote the run's 16 figures, which are kept as
runs/excerpts/full_15_signoff_figures.csv, and runs/signoff.csv keeps full_14's signed-off figures.

The slow clock leaf was not traced in this pass. Its driver was sized up by the ECO's tree step and swapped to SLVT by
the fix stage, and it still reads 84.1 ps at the slow corner, so its wire rather than its driver appears to set the slew.
