# Taiyi-RPC

Taiyi-RPC is the remote-read prefetch cache of a 400G NIC. It sits between the fabric receive pipeline (south edge) and
the host bridge (north edge). Get descriptors that find their 64-byte line in the 32 KB line buffer are answered with the
data, and every other get is answered with a miss status for the NIC's normal read path. A per-source stream detector
learns strides and allocates up to `NUM_STREAMS` streams (24 in this build), which prefetch lines ahead of their
consumers. Snoops from the host coherence agent (east edge, own clock) retire every stream whose window they overlap.
The block is one flat level, `taiyi_rpc`, on ASAP7 with a stack cut down to M1-M7, at 850 MHz.

![taiyi_rpc at global placement](runs/taiyi_rpc_full_04_placed.png)

The picture is the fourth full pass (runs/full_04_fourth_pass.rst) at global placement, which the fifth and eighth
passes reproduced cell for cell: the eight data macros as four slice pairs around their channels, the two tag macros
mirrored as a ninth column with their pins east, the history macro in the south-east corner, and the M7 straps of the
eight bump columns. The channel of slice 3, the fourth from the west, is kept free of cells by a soft placement
blockage during global placement. runs/taiyi_rpc_full_13_routed.png is the routed block of full_13, which full_14
rebuilt with the same DEF, runs/taiyi_rpc_full_15_routed.png that of full_15, and runs/taiyi_rpc_full_18_routed.png
that of full_18 before its ECO, and runs/taiyi_rpc_full_20_routed.png that of full_20.

## Status

**The RTL of this checkout is not signed off.** It holds the rule at the ends of the line address space (commit
1862a2a): no stream window wraps past line 0 or line 0x3ffffffffff, so a snoop always finds the stream whose window
holds its line, and a get after `snp_done` never hits the data from before the write. The RTL before it, commit
e259258, lets a window wrap there, and a get after a snoop of such a line can return stale data. Commit b392965
takes the stream table's end flag from next-issue's upper bits and a 9-bit add, in place of the carry out of the
full 42-bit add, with the same function (runs/full_18_end_flag_upper_bits.rst).

- Newest layout of this RTL: full_20 (runs/full_20_tree_repair.rst), full_19's routed database taken through the
  chain of commit eda9166 to GDS on 8 threads: the first ECO round, the new tree repair (9 slow tree nets split by a
  clone of their driver after the round's route, the worst the gated leaf of `u_ort.g_entry[24]` at 73.4 ps and
  that of the reported `u_ort.g_entry[28]` at 68.7 ps), the fix stage and the final stage. Only the sign-off
  checks `slack`, `clocks` and `electrical` (`signoff run --only`; its last line reads SIGNOFF FAIL, below) and the own clock slew
  check have been run on it, at commit eda9166; the whole `signoff run`, the other own checks and the hand-off
  views have not. `electrical` passed, so none of the reported clock slew items is over;
  `slack` passed (+10.2 ps setup, +1.4 ps hold) but for its pending row; `clocks` missed the port skew bound only:
  90 of 1,227 port registers of clk_core up to 70.8 ps from the mean arrival at SS in func (at most 58.8 ps).
- Last layout of the rule's RTL to finish: full_15 (runs/full_15_line_space_ends.rst), on the RTL of commit 1862a2a
  with the full 42-bit carry. `signoff run` ended `SIGNOFF FAIL` on setup, hold and clock slew, with the 26 other
  checks passed. full_17 rebuilt it in a new build folder with the
  same figures through the first ECO round (runs/full_17_rebuild_second_round.rst).
- Last layout signed off: full_13, built on the RTL of commit e259258 and rebuilt from an empty build folder, with
  the same netlist, DEF and SDC, as full_14 (runs/full_14_clean_rebuild.rst): `SIGNOFF PASS` in both modes at every
  corner, and `signoff run --release` passed on commit 21d163c. That RTL has the stale-data fault above.
- Hand-off views (`make handoff`): written from full_13's final database on commit f0b14a3, that is, of the RTL
  without the rule. No views of the rule's RTL have been written.
- full_19 (runs/full_19_eco_tree_split.rst) rebuilt this RTL from an empty build folder with the flow of commit
  e782e31 and repeats full_18's figures through detailed route; its first ECO round with the split of slow tree
  nets (`ECO_SPLIT_SLEW`) stopped in its repair on nets without a complete global route (RSZ-0074). full_20 reuses
  its build folder.
- The chain to GDS runs one ECO round, the tree repair (flow/taiyi_rpc/tree_repair.tcl) and the fix stage; full_13
  to full_15 ran without the tree repair. The second ECO round
  (`make eco2`, outside the chain) leaves as routed the nets whose global route misses a pin (EST-0026), but on
  full_17 its first slew repair stopped on 66 further nets in turn and its setup repair on the driver of a held net,
  so it has not yet run to its end.

The function checks of this RTL pass, run on commit b392965's RTL and bench: `make bench-48`, `make ci-signoff`
(lock, design, the 12 bench runs, 30 of 30 mutants and 19 of 20 control mutants with the `adopt3` reset value as
the survivor that `make formal` proves equivalent, 713 of 713 lines and 326 of 327 branches), `make formal` (all
seven tasks as expected), and the floorplan check and early sign-off run on full_18's placed database. `make ci` in a
clean clone last passed on commit 326e757 (60 minutes).

| Target | Limit | full_20, RTL of commit b392965 (not signed off) | full_15, RTL of commit 1862a2a (not signed off) | full_13 and full_14, commit e259258 (signed off) |
|---|---|---|---|---|
| verdict of `signoff run`, both modes, every corner | SIGNOFF PASS | whole run not made; `--only slack,clocks,electrical`: electrical passed, slack passed but for its pending row, clocks failed on port skew (runs/excerpts/full_20_signoff_timing.txt) | SIGNOFF FAIL: slack and clocks failed, 26 passed (runs/excerpts/full_15_signoff.txt) | SIGNOFF PASS, 27 passed (runs/excerpts/full_13_signoff.txt, full_14_clean_signoff.txt) |
| setup, extracted | 0 | +10.2 ps at SS in func | -43.6 ps at SS in func, 28 of 40,065 endpoints, the worst from `u_stream_table.valid[4]` to `g_entry[19].low_q[4]` | +10.0 ps at SS in func |
| hold, extracted | 0 | +1.4 ps at FF in func and shift | -3.7 ps at FF in func and shift, 1 endpoint (`u_fill.g_bank[1].g_entry[0].data_q[24]` to the line buffer's `wd_in[24]`) | +5.9 ps at FF, +23.2 ps at SS |
| clock slew at every tree pin | 60 ps | none over in sign-off's electrical check; 51.0 ps at SS at `macro_clock_buffer_10/Y`, 45.8 ps at TT and 46.1 ps at FF (scripts/check_clock_slew.sh) | 82.5 ps at TT (sign-off), 84.1 ps at FF and SS (scripts/check_clock_slew.sh), at `u_ort.g_entry[27].word[30]/CLK` on one gated leaf, 11 to 14 pins over | 54.9 ps at TT, 56.6 ps at SS, 55.7 ps at FF |
| slew and capacitance at every pin | Liberty and SDC limits | none over (electrical, 13 of 13 items); worst figures not read | none over; worst data slew 311.9 ps against 320 ps | none over; worst data slew 288.6 ps |
| port registers against the mean clock arrival | 58.8 ps on clk_core, 83.4 ps on clk_snp | 70.8 ps on clk_core at SS in func, 90 of 1,227 port registers over; clk_snp passes | 50.8 ps on clk_core; clk_snp passes (figure not kept) | 50.3 ps on clk_core, 44.9 ps on clk_snp |
| hit and fill bytes per cycle, sustained | at least 64 each | not run on this layout | 64 and 64 | 64 and 64 |
| hit latency, uncontended | at most 7 cycles | not run on this layout | 5 | 5 |
| coverage, lines and branches | 90% | 713 of 713 lines, 326 of 327 branches (the RTL's `make ci-signoff`) | 711 of 711 lines, 324 of 325 branches | 706 of 706 lines, 325 of 326 branches |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (the RTL's `make ci-signoff`; the same survivor) | 30 of 30, 19 of 20 (the survivor is proved equivalent by `make formal`) | 30 of 30, 19 of 20 (the same survivor) |
| global route overflow | 0 | 0, 1,143,020 um (full_19) | 0, 1,251,041 um | 0, 1,150,560 um |
| detailed route violations | 0 | 0 after detailed route, the ECO round and the tree repair | 0 | 0 |
| starting utilization | 46% | not read | 46.47% | 46.29% |
| SLVT share of cells | at most 28% | not run | 1.49% (1,900 of 127,937) | 1.13% (1,388 of 123,126) |
| static IR drop per rail | at most 3% | not run | 1.96% VDD, 1.63% VSS | 1.97% VDD, 1.64% VSS |
| power at TT | no limit | not run | 69.2 mW | 68.9 mW (runs/signoff.csv) |
| DRC of the kit's deck, LVS, routing rules | clean | not run | pass | pass |
| GDS shapes on V7, M8, V8, M9 and on the top's M7 tracks | 0 | not run | 0 and 0 | 0 and 0 |
| scan shift through every chain, four-state control outputs after reset | pass | not run | 19,178 flops in 8 chains; no unknown control output | 19,151 flops in 8 chains; no unknown control output |

The figures of full_15 come from its `make signoff SIGNOFF_RECORD=--record`, whose figures are kept as
runs/excerpts/full_15_signoff_figures.csv; runs/signoff.csv keeps full_14's signed-off figures. The figures of full_13
and full_14 come from their `make signoff` runs (runs/full_13_jump_rule.rst, runs/full_14_clean_rebuild.rst).

Open:
- Sign-off of this RTL. full_20 has passed sign-off's `slack` and `electrical` checks and the own clock slew check;
  its `clocks` check misses the port skew bound of clk_core: 90 of 1,227
  port registers, the worst `u_get_front.request_id[5]` at 70.8 ps from the mean arrival at SS in func (at most
  58.8 ps). The fix stage had no clock buffer left to swap over them, and which leaves set the late side was not
  traced. The whole `signoff run`, the other own checks (scan shift, four-state simulation, SLVT share,
  utilization, layers) and the hand-off views have not run on it. signoff/pending holds the port skew miss with
  full_20's figure; full_15's setup, hold and clock slew misses are gone from it, since full_20 passes those checks.
- The tree repair's route takes away the wires of a cell whose pin has no access point (DRT-1231), clock leaf
  included, after the tree was read: on full_20 it did so once, on a stream table flop. Such a leaf is read next at
  the fix stage, which can only swap its driver's threshold voltage (it found no tree net over 58 ps on full_20).
- The second ECO round does not run to its end (full_17).
- The margins of the signed-off layout are small: setup +10.0 ps and clk_core port skew 50.3 ps against 58.8 ps,
  both at the fix stage's targets, and hold +5.9 ps at FF on an input path of the completion link.
- Routing: 40 nets of full_13's routed database are detoured (FLW-0955).
- The ECO's detailed route stops on pins of untouched flops without an access point (DRT-1231), so it routes every
  scan input and test input net again, and after a stop it takes away the wires of that pin's cell and routes
  again in a new process, up to three times. The cause of the stops was not found.
- The placed instance count (107,935 after global placement on full_04) is more than twice the plan's estimate of 50,000,
  because the stream table's per-stream adders and window comparators are larger than planned.

Known issues:
- Clock slew on the gated leaves of the outstanding-read table, reported on the layout of commit 8c5d90d built from
  a clean checkout (that layout was not read here): `taiyi_rpc:electrical:slew/func/SS` 7 pins over, worst
  `u_ort.g_entry[28].word[41]$_DFF_P_/CLK` 68.38 ps (at most 60 ps); `taiyi_rpc:electrical:slew/func/TT` 5 pins
  over, worst the same pin at 66.67 ps; `taiyi_rpc:electrical:slew/func/FF` 5 pins over, 67.39 ps;
  `taiyi_rpc:electrical:slew/shift/SS` 7 pins over, 68.38 ps; and two further `taiyi_rpc:electrical` items, not
  named in the report. The limit is the constraints' `set_max_transition 60 -clock_path`. On full_20, with the tree
  repair, sign-off's `electrical` check passes all 13 items in both modes at every corner, and
  scripts/check_clock_slew.sh reads 51.0 ps at worst; the whole `signoff run` has not yet been made on it (Open).

Known weaknesses:
- The sign-off bench may not override a parameter of the design, so `make bench-48` builds the testbench on a copy of
  the top whose `NUM_STREAMS` default is 48. Its snoop wrap run gives the same counts at 48 streams as at 24. The
  ends case fills the table in each of its runs, since it runs a stream to each end of the line space in every entry
  in turn.
- The line-space ends case's check that a get of the snooped line after `snp_done` returns `MISS` or the new data
  has failed only on a planted fault that takes away both the retire and the generation step of a snoop's bump
  (runs/full_15_line_space_ends.rst). Without the retire alone the get misses, and without the generation step
  alone every run of the bench and of `make bench-48` passes. Every line in a window was issued in the stream's
  present life, and issuing a line clears its slot (specification, Coherence, rule 2), so the step may change no
  response once the retire works. That was reasoned and not proved.
- The ends case runs a stream in every stream table entry on the rule that a new stream takes the lowest free
  entry and a source's own stream is replaced in place. Which entry holds a stream is not seen at the ports, and the
  bench checks only `STREAM_COUNT`.
- The testbench cannot catch the mutants `adopt3` reset value inverted and `u_hit.reset` stuck at 0. `make formal`
  proves the first equivalent by k-induction, and the second equivalent at the response port for resets of three
  edges or more (the interface asks for 16). With a two-edge reset the second gives a spurious response.
- The sign-off bench check takes about 80 s on a loaded machine against the bench's budget of 40 s. The 12 runs
  take about 2.4 s. The rest is the Verilator build.
- The four-state simulation checks the `rsp_hdr` status field only while `rsp_valid` is high, since the response
  header is a data register without reset.
- The chains stitched by clock gate are longer (84 mm of scan wire against 34 mm on a placement stitched in one
  pass), which loads the flop outputs and adds about 41 mm of routed wire.
- scan_en reaches its 19,309 pins only through a buffer tree that the flow builds with the case analysis lifted.
- A flow from an empty build folder is long: synthesis to detailed route took about 3 hours on full_17 and
  2 hours 30 minutes on full_18 (the tree stage's repair 73 and 46 minutes of it), the first ECO round about 70 minutes,
  and `signoff run` took about 77 minutes on full_15. On full_20 the first ECO round took 3 hours 14 minutes (three
  detailed routes, two stopped on DRT-1231) and the tree repair 1 hour 15 minutes (two detailed routes of its 27
  and 32 nets, most of each in pin access and the first pass over the block). The build folder keeps every stage's database, and `make`
  resumes at the first stage whose inputs changed.

Closed: the specification, interface and integration notes and the review table; the Murphi models (`make model`,
four runs with no error found, last at commit a213723, runs/excerpts/model_a213723.txt); the RTL at full size with
the rule at the ends of the line space; the reference model and testbench (12 runs, and `make bench-48` at 48
streams); coverage and mutants in CI; formal equivalence of the mutant survivors (`make formal`); review row O1,
closed by the stream jump; the constraints of both modes; the derived M1-M7 platform; the flow stages from
synthesis to GDS; the project's own check scripts, each seen to fail on a planted fault (scan shift simulation,
four-state simulation, SLVT share, utilization, layer checks, clock slew, floorplan check); RTL freeze at commit
ca585cb, with three later RTL changes: commit d24ff52, the stream jump for review row O1, and commit 1862a2a, the
rule at the ends of the line space, each with a bench case that fails before it, and commit b392965, the end flag
from next-issue's upper bits, of the same function, with the bench case of commit 0f52fdc that catches a mutant of
its new logic.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Debian's `rumur` (for `make model` only), and the ASAP7
kit of the flow's platform. Nothing of the kit is copied here: scripts/derive_platform.tcl writes the M1-M7 platform
into build/ at build time.

## Commands

| Command | What it does |
|---|---|---|---|---|
| `.ci/run` | the CI test: `make ci` with an empty HOME |
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; `make bench-48`; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check |
| `make bench` | lock, design and bench only, about a minute |
| `make bench-48` | the snoop runs of the line-space ends case at `NUM_STREAMS` = 48 (in CI), about a minute |
| `make model` | the Murphi protocol models (outside CI), about 12 minutes on 4 threads |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitch |
| `make cts`, `make grt`, `make route`, `make eco`, `make tree`, `make fix`, `make final` | the clock tree, global route, detailed route and fill cells, the ECO on the routed database (sizing, threshold voltage and pin swaps, delay cells for hold, slow tree drivers), the tree repair on the ECO's routed database (every tree net over 52 ps on its extracted parasitics split by a clone of its driver, and only those nets routed again), the threshold-voltage swaps on the tree repair's database, and fill, GDS and extraction, each from the database before it |
| `make eco2` | outside the chain to GDS: a second ECO round on the ECO's routed database, with buffering, tree-net splits and the detoured nets routed again; it does not yet run to its end (runs/full_17_rebuild_second_round.rst) |
| `make signoff` | the flow to GDS from the checkout, then `signoff run` in both modes at every corner and the own checks, with one summary (outside CI; 4 hours 8 minutes from an empty build folder on full_14, with one ECO round; see the known weaknesses for full_15) |
| `make handoff` | GDS, DEF, netlist, SPEF, SDC, a timing model per corner and the abstract with the top's M7 tracks open |
| `make formal` | equivalence proofs of the two mutants that the testbench cannot catch (outside CI, about 7 minutes) |
| `make place-repair` | one round of placement-stage timing repair, for reading placed timing (outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|---|---|---|
| rtl/ | the RTL, one module per file, and the macro models in rtl/macros/ |
| model/, tb/ | the reference model and the testbench |
| protocol/ | the Murphi models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/taiyi_rpc/, mk/ | the flow scripts and make fragments |
| formal/ | the mutant equivalence proofs |
| scripts/, tests/ | the derived platform, the floorplan check, the own sign-off checks with the fault scripts that plant a bad input for each, and the global-route detour count for judging a placement |
| signoff/ | the sign-off configuration, the locked limits, the generated IR source points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, the run records, the layout picture and report excerpts |
