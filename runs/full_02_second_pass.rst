Second full pass
================

The second run to GDS, on the frozen RTL (commit ca585cb) and a clean checkout of the flow at commit 998c48e, with
the ECO stage of commit 8788271. It was built stage by stage with the make targets (8 threads) and judged at each
stage before the next was started.

Changes after the first pass
----------------------------

The routed layout of full_01 was compared net by net with the half perimeter of each net's pins
(full_01_first_pass.rst, section Analysis of the routed layout). Its global-route guides held only 15 nets longer than
twice their half perimeter plus 40 um, against 430 in the detailed routes, so the detours were made by the detailed
router where the guides promised capacity that the channel west of the tag column did not have. The changes:

* The tag macros are mirrored, pins east towards the hit logic and the stream table, and stand back to back with
  slice 3. The channel between slice 3 and the tag column is gone (design review row O2).
* The two tag macros stand 2.16 um apart, for the M4 wires of the lowest pins of bank 1.
* The M7 straps take V6 cuts only on M6 straps that cover the whole M6 pad of the cut (the cause of the 21
  M6.AUX.3 markers).
* The completion gate and five other clock gates whose enables come from input ports within three gates are not
  split into clones.
* The M4 and M6 route derating of the first pass is dropped, and every layer has the platform's 0.25.

Placement
---------

Placement gave clk_core +15.3 ps and clk_snp +573.8 ps at the slow corner with placement parasitics (108,368
instances placed), against +3.9 ps for the same RTL with the tag channel (place_04). The picture at global
placement shows no cell between slice 3 and the tag column.

Clock tree
----------

The tree stage took 24 minutes at a peak of 2.7 GB. It added 267 clock gate clones (294 in full_01) and kept six
gates whole (``u_fill.u_cpl_gate``, ``u_get_front.u_desc_gate``, ``u_response.u_out_gate`` and the three entry
gates of the snoop FIFO). Setup repair took the worst path from -261.2 ps to -5.0 ps. Hold repair found 19,396
endpoints in violation, inserted 2,252 buffers and stopped with the tool's own warning::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2252 hold buffers.

Its worst endpoint (``u_response.g_entry[0].word[525]/SI``, -79.7 ps) did not move in the last 19,000 of its
iterations, although the same path has 1,067 ps of setup slack. The path runs from a register behind the unsplit
response output gate, clocked at 400 ps, to a register behind a clone of an entry gate, clocked at 563 ps. The
failing hold endpoints after the stage were 685 scan inputs and 389 data inputs at the slow corner, and 1,499 scan
inputs, 639 data inputs and 78 macro inputs at the fast corner.

Global route
------------

Global route took 29 minutes (20.5 of them in the router) at a peak of 4.4 GB. The first 30 congestion iterations
ended with 77 overflowing gcells (469 in all), most of them east of the tag column's lower half and on both sides of
the history macro. The router then took the non-default rule off one clock net and ended at zero::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_detector.g3_gclk
   Total          7206680       1783670           24.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1278368 um

The guides hold 11 nets longer than twice their half perimeter plus 40 um. The stage report on global-route
parasitics, read in a fresh session, gave -2,594 ps of setup and a clock pin slew of 2,628 ps on a leaf net whose
guides span 20 um on M2 and M3. On full_01 the same report gave -2,561 ps, close to its routed figure, although
its guides were not detoured either, so that agreement may have been chance. The figures were not used to judge this
stage, and their cause is still not known.

Detailed route
--------------

Detailed route took 1 hour 20 minutes at a peak of 22.3 GB, and converged from 66,810 markers after iteration 0 to
15,062 after iteration 1 and to none after iteration 8::

   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1482067.

The routed wires were compared with the pins' half perimeter as on full_01, and 430 nets were longer than twice
their half perimeter plus 40 um, up to 826 um for a net of 119 um. The guides had 11. The detoured nets now start in
the channel of slice 3 (x = 160 to 200 um, y = 40 to 80 um) and beside the history macro (x = 240 um, y = 20 to 40
um). With the tag channel gone, the stream table took rows in the channel of slice 3 instead. That channel held 206
stream table flops and 2,994 other logic cells, against 1,670 in each of the other three channels, and only 535 fill
queue flops of slice 3 (744 to 768 in the others)::

   net        routed    half perimeter   wire by layer (um)
   net11507   825.8 um  119.4 um         M2 301, M3 384, M4 47, M5 68, M6 25
   net8223    656.2 um  139.3 um         M2 102, M3 324, M4 159, M5 71, M6 1

ECO
---

The ECO stage read the routed database with extracted parasitics::

   [INFO FLW-0951] routed database: worst setup slack -2174.5 ps, worst hold slack -1216.6 ps
   [INFO FLW-0955] 433 nets routed longer than twice their pins' half perimeter plus 40 um

Two repairs were tried on it and stopped. Timing repair of every failing endpoint (3,311) only resized gates, since
buffering failed on the routed nets (RSZ-0075 ``makeBufferedNet failed``), and after 260 iterations the worst path
stood at -1,188.6 ps. Removing the wires of the 433 detoured nets and running the detailed router again on the
routed database gave 5,015,473 markers after its first iteration. The stage now counts the detoured nets, repairs
only misses within 150 ps, and passes a database with a larger miss on unchanged::

   [WARNING FLW-0958] setup slack -2174.5 ps is beyond an eco, not repaired here
   [WARNING FLW-0958] hold slack -1216.6 ps is beyond an eco, not repaired here
   [WARNING FLW-0959] the routed database goes on without repair

So this pass went to fill, GDS and extraction without an ECO. The cure lies in placement: the stream table must
stay east of the tag column, out of the data channels, and the channel of slice 3 must keep room for its own fill
queue and read registers.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran on this layout in the project's checkout, with the stages of the clean
checkout found up to date. ``signoff run`` took about an hour at ``-j 8`` and ended::

   SIGNOFF FAIL taiyi_rpc (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
   ir, lvs, parasitics, record; open: routing, drc, slack, clocks, electrical

The netlist reads now that the split clock nets have names of their own, and rtl, equiv, structure, crossings,
gatesim, power, ir and parasitics passed every item but their pending row, which the check asks to remove. runs/
signoff.csv was written by this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on full_02
   * - lock, size, design, bench, placement, coverage, mutants, grid, corners, macros, constrained, exceptions, sdc,
       goals
     - pass
   * - rtl, equiv, structure, crossings, gatesim, power, ir, parasitics, record
     - pass but for their pending rows (rtl: 4 of 59,884 compare points rest on random cycles; power 69.27 mW at TT
       on the workload run; IR drop 1.93% VDD and 1.55% VSS, both at the history macro)
   * - slack
     - setup -2.175 ns at SS (2,694 endpoints), hold -1.217 ns (2,569), output hold -42 ps (446 of 613 outputs)
   * - electrical
     - 1,957 pins over the slew limit at SS (worst 2.987 ns), 37 over the capacitance limit
   * - clocks
     - clock pin slew 2,143 ps at TT (52 pins over 60 ps), clk_core port skew 143.7 ps at SS against 58.8 ps
   * - drc
     - 38,517 V1.M2.EN.2, 46 M3.S.6, 43 M2.S.6, 6 V1.S.3 markers (131 of 651 windows), 23 database shapes missing
       from the GDS; no M6.AUX.3 and no M4 spacing marker at the tag macros
   * - routing
     - 40,116 minimum-area and 343 corner-spacing markers, with the note "no wire has a patch: extract_parasitics
       drops them, so write the database and the DEF before it"
   * - lvs
     - the 23 missing M2 shapes

The DRC, routing and most likely the LVS misses come from the ECO stage, which extracted parasitics and then wrote
its database in the same session: the routed database held 189,448 patch shapes, the final one none. The two fixes of
the first pass's deck markers (M6.AUX.3 and the M4 spacing at the tag macros) held. Commit bfddca2 extracts in a
session of its own. It was not run on this layout, because the layout's timing needs a new placement anyway.
