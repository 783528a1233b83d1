Nineteenth pass: splitting slow tree nets in the first ECO round
================================================================

A layout of commit 8c5d90d built from a clean checkout, outside this build folder, was reported to miss the clock slew limit of 60 ps (``set_max_transition 60
-clock_path`` in both modes' constraints) at flop clock pins on a gated leaf of the outstanding-read table, the
worst at ``u_ort.g_entry[28].word[41]`` with 68.4 ps at SS, in both modes and at every corner. full_15 missed it on
the same kind of net (84.1 ps on ``clknet_2_3__leaf_u_ort.g_entry[27].gclk``, full_16_second_round.rst): a BUFx24
among 19 flops spread over 30 um, whose far pins are the flops at both ends of the row. The largest driver does not
bring such a net under the limit, and splitting it by distance from the driver (the tree stage's split) puts the
new buffer beside the driver, since the far loads lie on both sides of it.

The change
----------

eco.tcl can split every tree net over ``ECO_SPLIT_SLEW`` on the extracted parasitics, once its driver is sized
(commit e782e31): the loads are halved at the median along the longer side of their box, and the half whose centre
lies farther from the driver gets a BUFx12 at that centre, legalized with every other cell in place. The tree is
sized and split before the round's global route, and the split nets are left out of the extracted parasitics read
after it, so that the repair times them on their global routes. full_19 ran the first round with ``ECO_SPLIT_SLEW``
of 55 ps (below). Since its repair did not finish, the chain's first round has the split off again
(``ECO_SPLIT_SLEW=0``) and keeps the sizing before the global route; the second round (``make eco2``, outside the
chain) has it at 55 ps. The tree stage and the stages before the ECO round are unchanged.

Trials outside the flow
-----------------------

Each trial is a script outside the repository that runs parts of eco.tcl in an OpenROAD session, on 8 or 4 threads.

.. list-table::
   :header-rows: 1

   * - Database and order
     - Result
   * - 4_cts.odb of full_19, global route parasitics, split after the global route (target 35 ps, to split many)
     - 299 nets split, then the repair stopped at once: ``EST-0104 inconsistent parasitics state``
   * - 5_3_fillcell.odb, extracted parasitics read before the global route and again after it, no edit
     - no ``EST-0026`` in either order
   * - 5_3_fillcell.odb, tree drivers sized before the global route, no split
     - the first repair (``repair_design``) passes
   * - 5_3_fillcell.odb, 7 nets split before the global route, no sizing
     - the first repair stops on ``RSZ-0074`` for ``_054733_``
   * - the same with the new buffers legalized before the global route
     - the same stop on the same net
   * - the same with the 146 other nets of the moved loads held as routed
     - the same stop on the same net, which is not a net of a moved load

Layout
------

full_19 is ``make route`` and then ``make final`` on 8 threads from an empty build folder, with the RTL of commit
b392965 and the flow of commit e782e31. Through detailed route it repeats full_18 figure for figure: global route 0
overflow and 1,143,020 um, detailed route 0 violations and 922,465 um, the routed database at -84.2 ps setup and
-81.6 ps hold with 20 slew and capacitance violations on extracted parasitics (the tree stage took 78 minutes).

Its first ECO round sized 26 and then 11 tree drivers, as full_18's did, and split three nets
(runs/excerpts/full_19_eco_split.txt): ``clknet_2_3__leaf_u_ort.g_entry[23].gclk`` at 59.5 ps (10 of 19 loads
moved), a fill-buffer leaf at 58.5 ps and a stream-table leaf at 56.2 ps. The repair after the global route then
stopped 220 times on ``RSZ-0074``, each time on a net not held before, and the round was stopped by hand. The ECO
route, the fix stage, GDS, ``signoff run`` and the own checks have not run on full_19.

The cause of the stops was not found. The trials show that it follows the split and not the sizing, and that
neither legalizing the new buffers nor holding the nets of the moved loads removes it; the net of the first stop is
the same with three and with seven nets split.

The split reads the routed database before the round's own route. A leaf whose wires the round takes away, because
one of its flops changed, is routed again after the split and is not read again until the fix stage, which only swaps
threshold voltages. The leaf of ``g_entry[28]`` reads 57.4 ps on full_19's routed database before the drivers are sized (the trial
without sizing split it) and under 55 ps after, since the round did not split it. Its slew on the reported layout
may come from such a route after the repair; this was not traced.

The chain's first round with the split off
------------------------------------------

With commit cf0900e (split off, tree drivers sized before the global route) the first round ran again on full_19's
routed database (runs/excerpts/full_19_eco_split_off.txt): 26 and 11 drivers sized, no net held, 276 setup and 947
hold endpoints repaired, 1,822 cells new or changed and 2,662 nets to route again, and +5.1 ps setup and +10.0 ps
hold on the repair's estimate, against 1,823 cells, 2,612 nets and the same slacks on full_18. Its detailed route was
stopped by hand at the end of the session, so 5_4_eco.odb was not written, and the build folder keeps full_19's
stages through detailed route.
