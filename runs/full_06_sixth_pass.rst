Sixth full pass
===============

The sixth run towards GDS, on the frozen RTL (commit ca585cb), to test a lower placement density against the detours
east of the tag column. The floorplan and synthesis databases of full_04 were taken over, since their inputs had not
changed, and the run went on stage by stage with the make targets (8 threads) in a clean checkout at commit 1cc5d0c,
through placement, the tree, global and detailed route. Its ECO stage (commit 1647666) was stopped by hand after 20
minutes, since the routed database was far worse than full_05's, and commit fa98c3f returns to the density of full_05.
Nothing after the ECO stage ran on this pass.

Changes
-------

* Global placement aims at a density of 0.50 instead of 0.62 (flow/taiyi_rpc/config.mk), taken back after this pass.
* The ECO stage gives every net that its repair changes a parasitic estimate from global routes, under the extracted
  parasitics of the rest (flow/taiyi_rpc/eco.tcl).
* A cell that the ECO only swaps for another threshold voltage keeps its place and its wires. The kit's L, R and SL
  libraries differ only in their implant layers, so the pins are where the wires end.

Placement
---------

The detours of full_04 and full_05 lay east of the tag column, where the stream table, the hit logic and the tag
macros' pins share the densest part of the die, while much of the west half held few cells (runs/taiyi_rpc_full_04_placed.png).
At a target density of 0.62 the placer filled that region to the target. The third pass had tried densities of
0.55 and 0.50 on a wire density estimate and kept 0.62. This time each trial was judged by a global route of the placed
database (scripts/route_detours.tcl), which counts the short nets that the router takes well beyond their pins
(excerpts/full_06_place.txt).

.. list-table::
   :header-rows: 1

   * - Placement
     - full_04 and full_05, density 0.62
     - trial A, density 0.50
     - trial B, density 0.44
   * - clk_core at global placement, SS
     - -82.3 ps (51 endpoints)
     - -114.7 ps (390 endpoints)
     - not read
   * - clk_core after one placement-stage repair
     - +0.1 ps
     - -2.8 ps (6 endpoints)
     - -1.2 ps (3 endpoints)
   * - legalized wire (half perimeter)
     - 706,674 um
     - 810,891 um
     - 894,140 um
   * - global route, wire
     - 1,044,599 um
     - 1,099,194 um
     - 1,194,112 um
   * - short nets routed beyond 1.5 times their half perimeter plus 20 um
     - 166 (12,282 um over), all in x 160 to 280 um, y 0 to 120 um
     - 2 (125 um over)
     - 2 (118 um over)

Trial A was taken (runs/taiyi_rpc_full_06_placed.png shows it at global placement). B removes no more detours and costs 9% more wire. The global placement figure of A is 32 ps worse
than that of full_04, and the one placement-stage repair takes it to -2.8 ps, so the stage target of -59 ps is again
met only after that repair.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics
     - full_05
     - full_06
   * - clk_core setup at SS
     - +7.9 ps
     - +9.0 ps
   * - clk_core hold at SS
     - -54.6 ps (27 endpoints)
     - -23.8 ps (6 endpoints, TNS -0.07 ns)
   * - clk_core hold at FF
     - -58.9 ps (169 endpoints)
     - -43.5 ps (74 endpoints, TNS -0.93 ns)
   * - clock pins over 60 ps of slew
     - 3 (worst 65.1 ps)
     - 15 (worst 135.4 ps at ``clkbuf_leaf_20_clk_core/A``)
   * - clk_core sink arrival
     - 263.0 to 665.8 ps
     - 263.9 to 637.2 ps
   * - standard cells, area
     - 129,264, 17,716 um2
     - 130,964, 17,903 um2

The tree stage took 53 minutes against 34 on full_05, most of it in a setup repair that started from 2,005 failing
endpoints on the spread placement (excerpts/full_06_cts.txt).

Global and detailed route
-------------------------

Global route ended without overflow after 28 minutes, with 1,367,790 um of wire against 1,198,410 um on full_05, and
its split pass found 37 slow tree nets against 12 (excerpts/full_06_grt.txt). Detailed route converged from 60,627
markers after iteration 0 to none after iteration 7 in 79 minutes, with 1,115,022 um of wire against 965,170 um
(excerpts/full_06_route.txt).

The ECO stage's extraction then read the routed database::

   [INFO FLW-0951] routed database: worst setup slack -1707.9 ps, worst hold slack -167.6 ps
   [INFO FLW-0955] 248 nets routed longer than twice their pins' half perimeter plus 40 um

against -405.8 ps and 166 detoured nets on full_05. The detours that global route no longer made, the detailed
router made instead. 187 of the 248 nets have the centre of their pins' box in x 200 to 240 um, y 40 to 120 um, at
the south end of the tag column (x 207.8 to 224.6 um, y 58.3 to 144.5 um), and the longest run 450 to 570 um for a
half perimeter of 60 to 220 um (excerpts/full_06_route_detours.txt). Several join a pin south of the tag column to
a tag macro pin on its east face, or cross the south edge of the macro band from slice 3 to the east of the tags.
The worst path, from ``u_stream_table.valid[23]`` to a window register of entry 19, has 743, 885 and 466 ps of wire
delay on three such nets. The wires of four of the longest were read from the database: each is made of hundreds of
short M2 to M4 pieces with a few on M5 and M6, and three of them reach both the south and the north edge of the die
(y 0.7 to 202 um) between x 154 and 241 um. ``net12282``, with two pins at (211.6, 51.4) and (226.6, 126.5) um, is
one of them. Why the router leaves the guides that far was not found. The spread placement put more cells west of the tags (the channel and the south band of
slice 3), so more nets cross at that corner, where only M5 to M7 pass over the macros.

The ECO stage's repair_design inserted 655 buffers in 286 nets and took the reading to -461.7 ps before the run was
stopped. Routing the changed nets again through the same corner would have met the same detours, and one ECO round on
this database could not be judged against full_05, so the better use of the remaining time was the new ECO stage on
full_05's routed database (runs/full_07_eco_on_full_05.rst).

Decision
--------

The density goes back to 0.62 (commit fa98c3f). A global route of the placement does not predict the detailed
router's detours here: the count fell from 166 to 2 at global route and rose from 166 to 248 at detailed route. The
crossing at the south end of the tag column is the next thing to fix, and the detour count of the routed database
(FLW-0955) is the measure for it.

ECO parasitics
--------------

The ECO stage of full_05 repaired to +5.4 ps setup on its own parasitics and sign-off then read -301 ps. Its log
shows why the two disagree::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage read the extracted parasitics but gave no estimate for the nets that it changed, so each buffer's new
net and each resized cell's net was timed with no wire at all. Two trials on full_05's routed database and its
extracted parasitics (8 and 4 threads, repair only, no route):

.. list-table::
   :header-rows: 1

   * - Estimate for changed nets
     - Result
   * - from placement, extracted parasitics read over it
     - the reading before the repair was unchanged (-405.8 ps), but setup repair stopped after 11 minutes with
       ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
   * - from a fresh global route (13 seconds), extracted parasitics read over it
     - repair_design inserted 267 buffers in 131 nets (37 in full_05's ECO) and took setup to -229.6 ps, setup repair
       to -7.3 ps with hold at -240.9 ps, and hold repair to -1.1 ps hold and -6.6 ps setup, with no stop

The second was taken into the stage (commit 1647666), and run on full_05's routed database as full_07.

Layout checks of full_05's ECO database
---------------------------------------

The layout and deck checks had not run on a database that the ECO stage had changed. ``signoff run --only
drc,lvs,routing,antenna,placement,grid,macros,ir,power`` (4 jobs) on full_05's final database passed each of them
(excerpts/full_05_layout_checks.txt): DRC on 131 of 651 windows with 51,517 markers in the 16 rules that stock blocks
break too, LVS, routing, placement, grid, macros, power (68.63 mW at TT on the workload run) and the static IR drop (1.95% on VDD and 1.58% on VSS at the
history macro, as on full_04). antenna is not applicable on this kit.
