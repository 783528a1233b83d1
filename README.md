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
rebuilt with the same DEF, and runs/taiyi_rpc_full_15_routed.png that of full_15.

## Status

The RTL of this checkout is **not signed off**. Commit 1862a2a changed the stream table and the detector so that
no stream window wraps at the ends of the line address space, where a snoop could miss a stream and a get after
`snp_done` could hit stale data (runs/full_15_line_space_ends.rst). Commit 6e07c12 moved the tree stage's clock wire
estimate from M5 to the average of M2 to M4, and commit 16395dd copied the locked limits with the outline goal
(die_area_um2). The layout run of these commits, full_15, built every stage from synthesis to GDS with
`make signoff SIGNOFF_RECORD=--record` on 8 threads (started from an empty build folder, stopped in detailed route
for one landing and resumed from the saved global route on commit a213723 and later, whose changes after a213723
touch only the testbench, documents and records). The `signoff` command ended `SIGNOFF FAIL`
(runs/excerpts/full_15_signoff.txt):

| Check | full_15 | Limit |
|---|---|---|
| setup, func at SS | -43.6 ps, 28 of 40,065 endpoints, the worst in the stream table's window logic (`u_stream_table.valid[4]` to `g_entry[19].low_q[4]`) | 0 |
| hold, func and shift at FF | -3.7 ps on 1 endpoint (`u_fill.g_bank[1].g_entry[0].data_q[24]` to the line buffer's `wd_in[24]`) | 0 |
| clock slew at TT, both modes | 82.5 ps at `u_ort.g_entry[27].word[30]/CLK`, 11 of 19,191 pins over | 60 ps |
| every other check | 26 passed, among them DRC, LVS, routing, equivalence, gate simulation, crossings, electrical (worst data slew 311.9 ps against 320 ps), port skew (50.8 ps on clk_core against 58.8 ps), IR drop (1.96% VDD, 1.63% VSS) and power (69.2 mW at TT) | |

A second ECO round, `make eco2` (buffering in its setup repair, tree nets over 55 ps split, detoured nets routed
again), was added and tried on full_15's ECO database and stopped in its first slew repair: the global route of the
ECO'd design misses a pin of 42 nets (EST-0026), and the repair stopped on such nets (RSZ-0074) more often than its
bound of 10 retries (full_16, runs/full_16_second_round.rst, runs/excerpts/full_16_second_round.txt). The round is
outside the chain to GDS, which still runs the fix stage on the first round's database, so the flow's result is
full_15's. The slow clock leaf is traced there: a BUFx24 at SLVT drives 19 flops with 14.7 fF of wire, and the
slowest pins are the flops 13 um west of the driver, away from most of its loads. Open next: leave the EST-0026 nets
as routed at the start of the round, raise the retry bound, and take the round into the chain once it routes.

The sign-off's setup and hold figures equal the fix stage's own on its extracted parasitics. The routed database
read -111.1 ps of setup before the ECO (full_13: -114.2 ps), but the ECO, which only sizes cells and swaps threshold
voltages and pins on routed nets, stopped at -36.4 ps on its estimate and -79.2 ps once routed (full_13: +4.5 and
-13.2 ps). A second repair round with buffering allowed, tried on the fix stage's database and its parasitics without
placing or routing, reached +10.0 ps with 86 cells resized and 2 buffers added
(runs/excerpts/full_15_second_round_trial.txt). Of the own checks, the scan shift
and four-state simulations, the SLVT share (1.49%), the starting utilization (46.47%) and the layer checks pass,
and the clock slew check fails on the same leaf at every mode and corner (84.1 ps at worst, at FF and SS;
runs/excerpts/full_15_own_checks.txt). The build folder holds full_15's databases.

The function checks of the new RTL pass: `make bench` with the line-space ends in the snoop wrap run, `make bench-48`
(the ends case at 48 streams, in CI), coverage (711 of 711 lines, 324 of 325 branches) and mutants (30 of 30, and
19 of 20 control mutants with the `adopt3` reset value as the survivor that `make formal` proves equivalent) in
`make ci-signoff` on commit 3f91be3 (runs/excerpts/ci_signoff_3f91be3.txt) and again inside full_15's sign-off,
`make ci` in a clean clone on commit 9702e5f (49 minutes, runs/excerpts/ci_9702e5f_summary.txt), and `make formal`
on commit 1862a2a (all seven tasks as expected). The lock check passes with the new limits file.

The sign-off below and every figure of the table belong to full_14 and full_13, the RTL of commit e259258 and the
M5 clock wire estimate.

The RTL of commit e259258 is **signed off by the `signoff` command**. In a clone with no build
folder, `make eco` on commit 60fcc3d and then `make signoff SIGNOFF_RECORD=--record` on commit 95559ed, whose only
change is the fix stage script, built every stage from synthesis to GDS on 8 threads and ended
`SIGNOFF PASS taiyi_rpc: 27 passed` in both modes at every corner, with every own check passed and signoff/pending
empty (full_14, runs/full_14_clean_rebuild.rst, runs/excerpts/full_14_clean_signoff.txt). The two commands took
4 hours 8 minutes together. The lock check is not applicable in a clone, and it passed on the checkout in the
release run below. Every item of the command's report and every own check gave the same figures as full_13, whose
`make signoff` on commit f0b14a3 first signed off the RTL with the stream jump (runs/full_13_jump_rule.rst,
runs/excerpts/full_13_signoff.txt). The netlist, DEF and SDC of full_13 and full_14 are the same files. The
checkout's build folder is full_14's. The own checks passed: the scan shift and four-state simulations, the SLVT
share, the starting utilization (46.29%), both layer checks and the clock slew at every tree pin in both modes at
every corner.

full_13 differs from full_12 in the RTL of the stream table and detector (the jump, with its stride compare
registered at G2) and in five flow changes that widen the margins which the trial of the jump (full_11,
runs/full_11_jump_rule_trial.rst) had missed. The tree stage sizes its drivers to 45 ps and sizes them again after
splitting slow nets, the ECO repairs slew once more after its timing repairs with a 10% margin, and the fix stage
balances port registers on both sides and tries more cells per setup path. Against full_12, the slowest clock pin
went from 58.1 to 54.9 ps at TT (59.7 to 56.6 ps at SS), the worst data slew from 317.2 to 288.6 ps, and clk_snp port skew from 29.2 to
44.9 ps (limit 83.4 ps). Setup (+10.0 ps), clk_core port skew (50.3 ps against 58.8 ps) and hold (+5.9 ps at FF)
stay at the fix stage's targets.

`signoff run --release` on full_14's databases in the checkout (commit 21d163c) ended `SIGNOFF PASS taiyi_rpc: 29
passed`, with the lock check passed and the record check matching the 18 figures of runs/signoff.csv
(runs/excerpts/full_14_release.txt), as the release run on full_13 had (commit 1b8d74d,
runs/excerpts/full_13_release.txt). The commits after 95559ed change only documents and run records.

The steps that led there:

- The fix stage read a timing path's pins as if they ran from the launching register, but they run from the
  endpoint back to the clock source. Its setup step could so swap clock buffers above the launching register after
  the port registers had been balanced, and its hold step tried the launching register and the clock buffers above
  it instead of the data cells. The hold step now keeps to the data path, and the setup step keeps a swap of a clock
  buffer only if every port register stays inside its balanced bounds. On full_13's ECO database the corrected stage
  writes the same database, and on the trial's (full_11) it keeps +1.2 ps with the port registers unchanged
  (runs/full_14_clean_rebuild.rst).
- The fix stage (runs/full_09_threshold_fix.rst) follows the ECO and swaps cells for their twins of another
  threshold voltage, which share footprints and pins, so it moves no cell and no wire and its timing on the ECO's
  extracted parasitics is the timing of its result. On full_08's ECO database it swapped 4 tree drivers to SLVT
  (the history macro's clock buffer, whose own output was at 63.7 ps, and the drivers of three wire-limited leaf
  nets of the outstanding-read table), the clock buffer over the 314 response data registers to RVT (port
  registers from -58.9 to -50.2 ps of the mean arrival), and 17 cells on setup paths to faster twins (setup
  -11.3 to +10.0 ps, hold +1.6 ps unchanged).
- A first version of that stage cloned the drivers of the slowest leaf nets and routed the changed nets again. The
  detailed router left 198 violations between the new clock nets and the routed nets of the north band, and that
  version was not kept.
- The detours east and south of the tag column (166 nets on full_05) came from the tree builder's default
  double-spacing rule on the upper half of its nets. With it the global router spent 56 rounds of congestion repair
  on full_05's database and took short nets round the die's edges. Without it the same database routed globally in
  5 rounds with 1 detoured net (runs/excerpts/full_08_grt_ndr_probe.txt). The tree nets now take the default rule.
  On full_08 the routed database had 45 detoured nets, setup -63.8 ps and a slowest clock pin of 63.7 ps, against
  166, -405.8 ps and 645.7 ps on full_05 with the same placement and tree.
- The ECO stage repairs the routed database on its extracted parasitics: setup by sizing, threshold voltage and pin
  swaps, hold with delay cells at a margin of 10 ps, and slow tree drivers. It global routes the design again and
  reads the extracted parasitics over that estimate, so the nets that it changes are timed from their global routes.
  The detailed router keeps every untouched wire, and routes the scan_en and test_mode trees and every scan input
  net again, because it stopped on pins of untouched flops without an access point (DRT-1231) in three trials.
  On full_08 it changed 892 cells and reached +10.1 ps setup and -1.5 ps hold on its own parasitics, which
  sign-off read as -11.3 ps and +1.6 ps. A second ECO round of the same kind stopped on nets whose fresh global
  route misses a pin (RSZ-0074), on full_07 and on full_08, and, as `make eco2` with buffering, on full_15's ECO
  database (full_16); it is not part of the chain to GDS.
- The earlier figures are in runs/: full_04 (`SIGNOFF OPEN` with slack, clocks and electrical open), full_05 and
  full_07 (setup -57.3 ps, hold -7.7 ps at FF, one detoured clock leaf at 702 ps), full_06 (a target density of
  0.50, with more detours and -1.7 ns of routed setup slack) and full_08 (`SIGNOFF FAIL` on setup -11.3 ps and a
  port skew of 58.9 ps against 58.8 ps, clock slew 63.7 ps at SS).

RTL freeze is declared at commit ca585cb, and coverage is part of CI. Later RTL changes need a report, a review
row or a failing test as their reason. The RTL changes before the freeze are recorded in
runs/place_04_rtl_timing.rst. The RTL changed twice after the freeze. Commit d24ff52, for review row O1, added the
stream jump in `rpc_stream_table` and the detector's G2 stride as a new output of `rpc_detector`, with the bench
case of a consumer at one get a cycle, which fails on the frozen RTL, as its test. Commit 1862a2a added the end flag
of the stream table and the detector's mark across the ends of the line space, with the bench case of streams that
read up to line 0 and to the top line, which fails on commit e259258, as its test.

| Target | Limit | Measured | From |
|---|---|---|---|
| hit bytes per cycle, sustained workload | at least 64 | 64 | bench run `+test=workload +seed=1`, sign-off bench check in `make signoff` on full_13 and full_14 (the same in full_12) |
| fill bytes per cycle, same window | at least 64 | 64 | same run |
| hit latency, uncontended | at most 7 cycles | 5 | bench run `+test=latency +seed=2`, same check |
| coverage, lines and branches | 90% | 100% of lines (706), 99.7% of branches (325 of 326, only the `test_mode` arm of the reset synchronizer missed) | sign-off coverage check in `make signoff` on full_13 and full_14 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor (the `adopt3` reset value inverted) is proved equivalent by `make formal` on commit d24ff52 | sign-off mutants check in `make signoff` on full_13 and full_14 (full_12 drew another set: 18 of 20) |
| clk_core setup at SS, global placement (stage target -59 ps) | 0 at sign-off | -82.3 ps, 51 endpoints on the issue arbiter (full_03: -11.1 ps) | full_04 placement, the same in full_05 |
| clk_core setup at SS after one placement-stage repair (stage target -59 ps) | 0 at sign-off | +0.1 ps (10 cells resized, 1 buffer) | `make place-repair` on full_05 (runs/excerpts/full_05_place_repair.txt) |
| clk_snp setup at SS, global placement (stage target -83 ps) | 0 at sign-off | +578.8 ps | full_04 placement, the same in full_05 |
| clk_core setup and hold after the clock tree | 0 at sign-off | setup +7.9 ps at SS, hold -54.6 ps at SS (27 endpoints) and -58.9 ps at FF (169), placement parasitics; full_04: -5.1 ps, 140 and 470 endpoints | full_05 (runs/excerpts/full_05_cts.txt) |
| global route overflow | 0 | 0 on every layer, 1,150,560 um (full_08: 1,147,618 um in 5 rounds of congestion repair; full_05 with the tree's double-spacing rule: 56 rounds, 1,198,410 um) | full_13 and full_14 (runs/full_13_jump_rule.rst), full_08 (runs/excerpts/full_08_tree_route.txt) |
| detailed route violations | 0 | 0 after the detailed route stage and 0 after the ECO stage's second route attempt; 40 detoured nets (full_08: 45, full_05: 166); the fix stage routes nothing | full_13 and full_14 (runs/full_13_jump_rule.rst) |
| setup and hold in both modes at every corner, extracted | met | met: setup +10.0 ps at SS in func (full_12: +10.0 ps, full_08: -11.3 ps on 4 endpoints), hold +5.9 ps at FF (full_12: +6.75 ps) and +23.2 ps at SS, minimum pulse width met, in both modes | `make signoff` on full_13 and full_14 (runs/excerpts/full_13_signoff.txt) |
| slew and capacitance at every pin | the Liberty and SDC limits | none over in either mode at any corner (worst data slew 288.6 ps against 320 ps at SS; full_12: 317.2 ps) | `make signoff` on full_13 and full_14 |
| clock slew at every clock tree pin, each mode and corner | 60 ps (sign-off reads it at the typical corner) | 56.6 ps at SS, 54.9 ps at TT, 55.7 ps at FF, at `u_stream_table.g_entry[10].high_q[19]/CLK`, in both modes (full_12: 59.7, 58.1 and 59.0 ps; full_08: 63.7 ps at SS) | scripts/check_clock_slew.sh in `make signoff` on full_13 and full_14; sign-off's clocks check: 54.9 ps at TT |
| port registers against the mean clock arrival | 5% of the period (58.8 ps on clk_core, 83.4 ps on clk_snp) | 50.3 ps on clk_core and 44.9 ps on clk_snp at SS in func (full_12: 50.2 and 29.2 ps, full_08: 58.9 ps) | sign-off clocks check in `make signoff` on full_13 and full_14 |
| starting utilization | 46% | 46.29% at floorplan (scripts/check_utilization.tcl, taps counted; full_12: 46.44%) | `make signoff` on full_13 and full_14 |
| placed instances | about 50,000 (plan's estimate) | 107,935 after global placement | full_04 |
| SLVT share of cells | at most 28% | 1.13% (1,388 of 123,126) | scripts/check_slvt.tcl in `make signoff` on full_13 and full_14 |
| static IR drop per rail | at most 3% | 1.97% VDD, 1.64% VSS, at the history macro (estimate: typical-only macro models) | `make signoff` on full_13 and full_14 |
| GDS shapes on V7, M8, V8, M9 and on the top's M7 tracks | 0 | 0 and 0 (of 58,540 M7 shapes), no shape on a layer unknown to the kit | scripts/check_layers.py in `make signoff` on full_13 and full_14 |
| scan shift through every chain, four-state control outputs after reset | pass | 19,151 flops in 8 chains shift; no unknown control output | scripts/scan_shift_sim.sh and xprop_sim.sh in `make signoff` on full_13 and full_14 |
| DRC of the kit's deck | no class beyond a stock block's | pass (258 rules on 131 of 651 windows; 53,366 markers in 14 rules that stock blocks break too, not judged) | `make signoff` on full_13 and full_14 |
| LVS and routing rules | clean | pass (0 shorts, 0 of 123,602 nets open) | `make signoff` on full_13 and full_14 |

The CI test (`.ci/run` with an empty HOME, in a clean clone) passed on commit f50f842 in 39 minutes, on b345c0c in
44 minutes, on 98248ad in 31 minutes, on 893179e in 34 minutes, on 14eb7b1 in 37 minutes, on e1d9729 in 32 minutes
on f0b14a3 in 34 minutes, on 60d8cd2 in 31 minutes, on 21d163c in 33 minutes and on 528598c in 51 minutes (each beside a sign-off or flow
run, with no failed step).

Closed: the specification, interface and integration notes and the review table; the Murphi models (`make model`, four
runs with no error found, last at commit a213723 in 184 to 310 s each on 4 threads beside a detailed route,
runs/excerpts/model_a213723.txt; a first attempt on 3 threads ran past the 300 s limit in the message model's
liveness phase); the RTL at full size; the reference model and testbench (12 runs, and `make bench-48` at 48 streams);
coverage and mutants in CI; formal equivalence of the mutant survivors (`make formal`, all 7 tasks as expected
at commit 1862a2a); review row O1, closed by the stream jump; the constraints of both
modes; the derived M1-M7 platform; the flow through placement, the clock tree, global and detailed route, ECO, the
fix stage and GDS; the CI checks below; the project's own check scripts,
each seen to fail on a planted fault (scan shift simulation, four-state simulation, SLVT share, utilization, layer
checks, clock slew, floorplan check); sign-off, `SIGNOFF PASS` with every own check passing in a `make signoff`
from an empty build folder (full_10), on the ECO and later stages of full_12, on full_13, built from synthesis
with the stream jump, and again from an empty build folder (full_14), all on the RTL of commit e259258; the
hand-off views of that RTL
(`make handoff`), written from full_13's final database on commit f0b14a3, whose netlist, DEF and SDC full_14
rebuilt unchanged: GDS, DEF, netlist,
SPEF, SDC, a timing model per corner, each in a session of its own, and the abstract with the top's M7 tracks open.

Open:
- Sign-off of the RTL of commit 1862a2a: full_15 misses setup by 43.6 ps on 28 endpoints, hold by 3.7 ps on 1 and
  the clock slew limit on one gated leaf of the outstanding-read table. The second repair round on the routed database
  (`make eco2`, full_16) stops on nets whose global route misses a pin (RSZ-0074, 42 nets with EST-0026); the next
  step is to leave those nets as routed from the start of the round, take the round into the chain between the ECO
  and the fix stage, and split the slow leaf, which is wire-limited (runs/full_16_second_round.rst). The records, the figures of this page and the hand-off views (`make handoff`)
  are then to be renewed. The last hand-off views were written from full_13.
- The margins are still small on three figures: setup +10.0 ps and clk_core port skew 50.3 ps against 58.8 ps, both
  at the fix stage's targets, and hold +5.9 ps at FF on an input path of the completion link
  (`cpl_data[33]` to `u_fill.cpl_q_data[33]`). The clock and data slews have 3.4 ps (at SS) and 31 ps left (full_13).
- Routing: 40 nets of full_13's routed database are detoured (FLW-0955), against 45 on full_08 to full_12.
- Clock arrival across the gated trees: the clk_core sinks of full_13 arrive from 287.7 to 707.2 ps after the tree
  stage (placement parasitics) and from 246.6 to 678.7 ps on the final database, the clk_snp sinks from 298.6 to
  475.2 ps (`make cts-report` and `make final-report`). The tree stage leaves setup at -13.8 ps in its stage report,
  on a path whose launching register drives one of the 8,569 delay cells of the stage's hold repair (132 ps), and
  hold at -66.2 ps. The ECO and the fix stage close both (runs/full_14_clean_rebuild.rst).
- The ECO's detailed route stops on pins of untouched flops without an access point (DRT-1231), so it routes every
  scan input and test input net again, and after a stop it takes away the wires of that pin's cell and routes
  again in a new process, up to three times. The cause of the stops was not found. On full_11, full_13 and full_15 the
  route stopped once and the second attempt converged to 0 violations. full_09, full_10 and full_12 never stop. A router run
  on a few changed nets in the fix stage's first version stopped on the same error and left 198 violations, and
  the fix stage routes nothing.
- The placed instance count is more than twice the plan's estimate, because the stream table's per-stream adders
  and window comparators are larger than planned.

Known weaknesses:
- The sign-off bench may not override a parameter of the design, so `make bench-48` builds the testbench on a copy of
  the top whose `NUM_STREAMS` default is 48. Its snoop wrap run gives the same counts at 48 streams as at 24, and
  only its run with `+ends_last_entry` fills the table.
- The line-space ends case's check that a get of the snooped line after `snp_done` returns `MISS` or the new data
  has failed only on a planted fault that takes away both the retire and the generation step of a snoop's bump
  (runs/full_15_line_space_ends.rst). Without the retire alone the get misses, and without the generation step
  alone every run of the bench and of `make bench-48` passes. Every line in a window was issued in the stream's
  present life, and issuing a line clears its slot (specification, Coherence, rule 2), so the step may change no
  response once the retire works. That was reasoned and not proved.
- The testbench cannot catch the mutants `adopt3` reset value inverted and `u_hit.reset` stuck at 0. `make formal`
  proves the first equivalent by k-induction, and the second equivalent at the response port for resets of three
  edges or more (the interface asks for 16). With a two-edge reset the second gives a spurious response. full_13's
  draw held only the first, full_12's both.
- The sign-off bench check takes about 80 s on a loaded machine against the bench's budget of 40 s. The 12 runs
  take about 2.4 s. The rest is the Verilator build.
- The four-state simulation checks the `rsp_hdr` status field only while `rsp_valid` is high, since the response
  header is a data register without reset.
- The chains stitched by clock gate are longer (84 mm of scan wire against 34 mm on full_02's placement), which
  loads the flop outputs (clk_core at placement -11.1 ps against +15.3 ps) and added about 41 mm of routed wire.
- scan_en reaches its 19,309 pins only through a buffer tree that the flow builds with the case analysis lifted.
- The stage report on global-route parasitics gave about the routed setup miss on full_01 and full_02 (2,594 ps on
  full_02) while the guides' bounding boxes looked short. Route lengths on full_04's placement show that the global
  router's congestion iterations take such nets round the macros, which would explain it, but the stage report was
  not read again on full_04.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Debian's `rumur` (for `make model` only), and the ASAP7
kit of the flow's platform. Nothing of the kit is copied here: scripts/derive_platform.tcl writes the M1-M7 platform
into build/ at build time.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the CI test: `make ci` with an empty HOME |
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; `make bench-48`; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check |
| `make bench` | lock, design and bench only, about a minute |
| `make bench-48` | the snoop runs of the line-space ends case at `NUM_STREAMS` = 48 (in CI), about a minute |
| `make model` | the Murphi protocol models (outside CI), about 12 minutes on 4 threads |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitch |
| `make cts`, `make grt`, `make route`, `make eco`, `make fix`, `make final` | the clock tree, global route, detailed route and fill cells, the ECO on the routed database, the threshold-voltage swaps on the ECO's database, and fill, GDS and extraction, each from the database before it |
| `make eco2` | outside the chain to GDS: a second ECO round on the ECO's routed database, with buffering and tree-net splits; it stops in its first repair on full_15's database (runs/full_16_second_round.rst) |
| `make signoff` | the flow to GDS from the checkout, then `signoff run` in both modes at every corner and the own checks, with one summary (outside CI, 3 hours 50 minutes from an empty build folder on full_10, 4 hours 8 minutes on full_14 in two commands) |
| `make handoff` | GDS, DEF, netlist, SPEF, SDC, a timing model per corner and the abstract with the top's M7 tracks open |
| `make formal` | equivalence proofs of the two mutants that the testbench cannot catch (outside CI, about 7 minutes) |
| `make place-repair` | one round of placement-stage timing repair, for reading placed timing (outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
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
