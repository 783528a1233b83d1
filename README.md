# Taiyi-RPC

Taiyi-RPC is the remote-read prefetch cache of a 400G NIC. It sits between the fabric receive pipeline (south edge) and
the host bridge (north edge). Get descriptors that find their 64-byte line in the 32 KB line buffer are answered with the
data, and every other get is answered with a miss status for the NIC's normal read path. A per-source stream detector
learns strides and allocates up to `NUM_STREAMS` streams (24 in this build), which prefetch lines ahead of their
consumers. Snoops from the host coherence agent (east edge, own clock) retire every stream whose window they overlap.
The block is one flat level, `taiyi_rpc`, on ASAP7 with a stack cut down to M1-M7, at 850 MHz.

![taiyi_rpc at global placement](runs/taiyi_rpc_full_04_placed.png)

The picture is the fourth full pass (runs/full_04_fourth_pass.rst) at global placement, which the fifth pass and
full_07 reproduced cell for cell: the eight data macros as four slice pairs around their channels, the two tag macros
mirrored as a ninth column with their pins east, the history macro in the south-east corner, and the M7 straps of the
eight bump columns. The channel of slice 3, the fourth from the west, is kept free of cells by a soft placement
blockage during global placement. runs/taiyi_rpc_full_07_routed.png is the routed block of full_07.

## Status

The design is **not signed off**. The last complete sign-off run is that of the fourth full pass (full_04): a
routed GDS on the frozen RTL (commit ca585cb) and `make signoff SIGNOFF_RECORD=--record` at commit db31b17 in both
modes at every corner with the project's own checks (runs/full_04_fourth_pass.rst, runs/signoff.csv). It ended
`SIGNOFF OPEN`: 24 checks passed, and slack, clocks and electrical were open.

The best routed database since is full_07 (runs/full_07_eco_on_full_05.rst): the placement, tree and routes of the
fifth pass (full_05, runs/full_05_fifth_pass.rst, placement at commit ac71628 and the tree to detailed route at
389979b) with the ECO stage and GDS of commit 1647666. The flow inputs of the commit that holds this README are those
of full_07 but for a comment in the placement section of config.mk, which makes `make` place again with the same
settings. `make signoff` was not run on full_05 or full_07, so their figures below come from `signoff run --only`
on their final databases and from the own layer, SLVT and clock slew checks. The steps since full_04:

- The soft placement blockage over the channel of slice 3 is removed after global placement, so it no longer reaches
  the GDS. The layer check passes on full_05 and full_07: no shape on V7, M8, V8 or M9, none on the top's M7
  tracks, and none on a layer that the kit does not know.
- The tree stage splits its slow tree nets before its timing repair, and hold repair may use the HB delay cells.
  After the tree, clk_core setup is +7.9 ps and hold -54.6 ps at SS (27 endpoints) and -58.9 ps at FF (169),
  against -5.1 ps, 140 and 470 on full_04, with 3 clock pins over 60 ps against 95.
- The ECO stage repairs every miss of the routed database on its extracted parasitics: setup by sizing, threshold
  voltage and pin swaps, hold with delay cells at a margin of 10 ps, and slow tree drivers. The detailed router keeps
  every untouched wire. It stopped on pins of untouched flops without an access point (DRT-1231) in three trials,
  all on scan enable or scan input pins, so the scan_en and test_mode trees and every scan input net are routed
  again with the changed nets.
- On full_05 that stage repaired to +5.4 ps on its own parasitics, and sign-off then read -301 ps. The stage had
  timed every net that it changed with no wire at all (`EST-0027 ... Using wire load models`). Since commit 1647666
  it global routes the design again (13 seconds) and reads the extracted parasitics over that estimate, so changed
  nets are timed from their global routes. A cell that it only swaps for another threshold voltage keeps its wires.
  On full_05's routed database (full_07) the stage changed 2,145 cells, of which 392 kept their wires, and repaired
  to -6.8 ps setup and -3.2 ps hold on its own parasitics. Sign-off then read -57.3 ps.
- The layout and deck checks had not run on a database that the ECO changed. On full_05's final database drc, lvs,
  routing, placement, grid, macros, power and ir all pass (runs/excerpts/full_05_layout_checks.txt).
- The sixth pass (full_06, runs/full_06_sixth_pass.rst) placed at a target density of 0.50 to spread the crowd east
  of the tag column. A global route of that placement detoured 2 nets instead of 166, but the detailed router then
  detoured 248, most at the south end of the tag column, and the routed setup slack was -1.7 ns. The density is
  back at 0.62.
- On full_07's final database, sign-off reads setup -57.3 ps at SS on 34 endpoints inside the stream table (full_05:
  -301 ps on 425) and passes setup at TT. Hold misses by 7.7 ps at FF on 6 scan inputs of the outstanding-read
  table in both modes and passes at SS and TT. 12 pins are over the slew limit (full_05: 172): 2 data pins by 35 ps, and the 10 pins of one clock leaf of
  stream table entry 13, which the detailed router took 324 um for a half perimeter of 54 um. The same 10 clock
  pins miss the minimum pulse width by 160.6 ps, and the own clock slew check reads 702.4 ps there (62 pins over
  60 ps at SS, and 704.4 ps at TT in sign-off's clocks check, whose port skew items pass). The layer and SLVT checks
  pass (SLVT 1.21%).

RTL freeze is declared at commit ca585cb (the RTL as it stands in rtl/), and coverage is part of CI.
Later RTL changes need a report, a review row or a failing test as their reason. The RTL changes before the freeze
are recorded in runs/place_04_rtl_timing.rst.

| Target | Limit | Measured | From |
|---|---|---|---|
| hit bytes per cycle, sustained workload | at least 64 | 64 | bench run `+test=workload +seed=1`, sign-off bench check on full_04 |
| fill bytes per cycle, same window | at least 64 | 64 | same run |
| hit latency, uncontended | at most 7 cycles | 5 | bench run `+test=latency +seed=2`, same check |
| coverage, lines and branches | 90% | 100% of lines, 99.7% of branches (only the `test_mode` arm of the reset synchronizer missed) | sign-off coverage check on commit 8a598ab |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20; `make formal` proves one survivor equivalent, and the other at the response port for resets of three edges or more | sign-off mutants check on full_04 |
| clk_core setup at SS, global placement (stage target -59 ps) | 0 at sign-off | -82.3 ps, 51 endpoints on the issue arbiter (full_03: -11.1 ps) | full_04 placement, the same in full_05 |
| clk_core setup at SS after one placement-stage repair (stage target -59 ps) | 0 at sign-off | +0.1 ps (10 cells resized, 1 buffer) | `make place-repair` on full_05 (runs/excerpts/full_05_place_repair.txt) |
| clk_snp setup at SS, global placement (stage target -83 ps) | 0 at sign-off | +578.8 ps | full_04 placement, the same in full_05 |
| clk_core setup and hold after the clock tree | 0 at sign-off | setup +7.9 ps at SS, hold -54.6 ps at SS (27 endpoints) and -58.9 ps at FF (169), placement parasitics; full_04: -5.1 ps, 140 and 470 endpoints | full_05 (runs/excerpts/full_05_cts.txt) |
| global route overflow | 0 | 0 on every layer, 1,198,410 um | full_05 |
| detailed route violations | 0 | 0 after the detailed route stage and 0 after the ECO stage's route | full_05 and full_07 |
| setup and hold in both modes at every corner, extracted | met | setup -57.3 ps at SS (34 endpoints), met at TT; hold -7.7 ps at FF (6 scan inputs), met at SS and TT; minimum pulse width -160.6 ps at SS on 10 clock pins; full_05: setup -301 ps, hold -40 ps at FF | `signoff run --only slack,electrical` on full_07 (runs/excerpts/full_07_signoff.txt) |
| clock slew at every clock tree pin, each mode and corner | 60 ps (sign-off reads it at the typical corner) | 702.4 ps at SS at `u_stream_table.g_entry[13].limit_q[2]`, on a leaf net routed 324 um for a half perimeter of 54 um; 62 pins over at SS, 32 at TT, 28 at FF, in each mode; full_05: 645.7 ps (sign-off at TT: 647.9 ps) | scripts/check_clock_slew.sh on full_07; `signoff run --only clocks` on full_07 reads 704.4 ps at TT (16 pins over, port skew passes) |
| starting utilization | 46% | 46.44% at floorplan (scripts/check_utilization.tcl, taps counted) | full_04, make signoff |
| placed instances | about 50,000 (plan's estimate) | 107,935 after global placement | full_04 |
| SLVT share of cells | at most 28% | 1.21% (1,493 of 123,802) | scripts/check_slvt.tcl on full_07 |
| static IR drop per rail | at most 3% | 1.95% VDD, 1.58% VSS, at the history macro, on full_04 and on full_05 after its ECO | `make signoff` on full_04; `signoff run --only` of the layout and deck checks on full_05 (runs/excerpts/full_05_layout_checks.txt) |
| GDS shapes on V7, M8, V8, M9 and on the top's M7 tracks | 0 | 0 and 0 (of 59,343 M7 shapes), no shape on a layer unknown to the kit | scripts/check_layers.py on full_07 (full_04 failed on the streamed placement blockage) |
| scan shift through every chain, four-state control outputs after reset | pass | 19,149 flops in 8 chains shift; no unknown control output | scripts/scan_shift_sim.sh and xprop_sim.sh in `make signoff` on full_04 |
| DRC of the kit's deck | no class beyond a stock block's | pass (131 of 651 windows; on full_05 51,517 markers in 16 rules that stock blocks break too, not judged) | `make signoff` on full_04; the layout and deck checks on full_05 |
| LVS and routing rules | clean | pass | `make signoff` on full_04; the layout and deck checks on full_05 |

The CI test (`.ci/run` with an empty HOME, in a clean clone) passed on commit fa98c3f in 47 minutes on a loaded
machine (CI_RC=0, 23 of 23 floorplan and scan verdicts), and on commit 1647666, with the density of 0.50, in 37
minutes. The commits after fa98c3f change only documents and run records.

Closed: the specification, interface and integration notes and the review table; the Murphi models (`make model`, four
runs with no error found, at commit 7c9082b); the RTL at full size; the reference model and testbench (12 runs);
coverage and mutants in CI; formal equivalence of the two mutant survivors (`make formal`); the constraints of both
modes; the derived M1-M7 platform; the flow through placement, the clock tree, global and detailed route, ECO and
GDS; one `make signoff` on the routed design in both modes; the CI checks below; the project's own check scripts,
each seen to fail on a planted fault (scan shift simulation, four-state simulation, SLVT share, utilization, layer
checks, clock slew, floorplan check); the hand-off views (`make handoff`), written from the routed database of
full_04 on the frozen RTL: GDS, DEF, netlist, SPEF, SDC, a timing model per corner, each in a session of its own,
and the abstract with the top's M7 tracks open.

Open:
- Setup: -57.3 ps at SS on full_07 (34 endpoints, TNS -0.45 ns), after one ECO round whose own reading was
  -6.8 ps. A second round on re-extracted parasitics has not been tried.
- Routing: 166 nets of full_05's routed database are detoured (104 on full_04), most where the south end and the
  east face of the tag column meet the densest logic. They set the worst setup paths and the worst clock pin. A
  lower placement density (full_06) removed the global router's detours but not the detailed router's, which rose
  to 248. The longest of them leave their guides and wander on M2 to M4 as far as both edges of the die. The cause
  was not found.
- Hold: 6 scan inputs of the outstanding-read table miss by 7.7 ps at FF on full_07 (full_05: up to 40 ps at
  `u_stream_table.ready[22]`).
- Clock slew, pulse width and slew: one clock leaf of stream table entry 13 (702.4 ps at its 10 pins), which the
  detailed router detoured. The ECO keeps clock wires and can only size the leaf's driver, already a BUFx24.
- Clock skew of the gated trees: clk_core sinks 263 to 666 ps after the tree on full_05. The hold repair of the tree
  stage left 16,681 HB delay cells, and stopped at -61.6 ps on a scan input whose flops hang on two clones of one
  clock gate.
- The ECO's detailed route stops on pins of untouched flops without an access point (DRT-1231), so it routes every
  scan input and test input net again. The cause was not found.
- `make signoff` was not run on full_05 or full_07. drc, lvs, routing, ir and power passed on full_05's final
  database, and the scan shift and four-state simulations, the equivalence and netlist checks and the hand-off
  views stand at full_04.
- Review row O1 is only partly fixed: a consumer with one get a cycle still re-allocates its stream at every
  second get, and every 256 re-allocations clear every line-valid flop.
- The placed instance count is more than twice the plan's estimate, because the stream table's per-stream adders
  and window comparators are larger than planned.

Known weaknesses:
- The testbench cannot catch the mutants `adopt3` reset value inverted and `u_hit.reset` stuck at 0. `make formal`
  proves the first equivalent by k-induction, and the second equivalent at the response port for resets of three
  edges or more (the interface asks for 16). With a two-edge reset the second gives a spurious response.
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
| `make ci` | `signoff run` of lock, design, bench, mutants and coverage; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan check |
| `make bench` | lock, design and bench only, about a minute |
| `make model` | the Murphi protocol models (outside CI), about 12 minutes on 4 threads |
| `make place` | synthesis, floorplan, scan swap, global placement and scan stitch |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the clock tree, global route, detailed route and fill cells, the ECO on the routed database, and fill, GDS and extraction, each from the database before it |
| `make signoff` | the flow to GDS from the checkout, then `signoff run` in both modes at every corner and the own checks, with one summary (outside CI, hours) |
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
