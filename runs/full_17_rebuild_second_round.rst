Seventeenth pass: full_15 rebuilt in a new build folder, and the second ECO round in the chain
==============================================================================================

The build folder of full_15 and full_16 was gone, so ``make route`` and then ``make final`` rebuilt every stage from
synthesis on 8 threads, with the RTL of commit 1862a2a and the flow of commit d7b32d4. In that flow the second ECO
round (``make eco2``) sat between the first round and the fix stage, and it leaves as routed every signal net that
its global route estimate names in ``EST-0026``, before its first repair. The run stopped in the second round. No fix
stage, GDS or sign-off ran.

Rebuild
-------

Every stage through the first ECO round gave full_15's figures, on a faster machine:

.. list-table::
   :header-rows: 1

   * - Figure
     - full_15
     - full_17
   * - global placement, final congestion
     - 1.0505, 1,735 s
     - 1.0505, 1,086 s
   * - tree stage: setup endpoints, setup after repair, hold after repair
     - 1,614, +10.3 ps, -66.4 ps (7,309 s of repair)
     - 1,614, +10.3 ps, -66.4 ps (4,390 s of repair)
   * - global route
     - 0 overflow, 1,251,041 um
     - 0 overflow, 1,251,041 um
   * - detailed route
     - 0 violations, 1 hour 27 minutes
     - 0 violations, 58 minutes
   * - routed database, setup and hold
     - -111.1 ps, -87.4 ps
     - -111.1 ps, -87.4 ps
   * - first ECO round, on its estimate
     - -36.4 ps, -13.4 ps, 2,911 cells changed
     - -36.4 ps, -13.4 ps, 2,911 cells changed
   * - first ECO round's detailed route
     - stopped once (DRT-1231 at ``u_ort.g_entry[62].word[4]/D``), 0 violations at the second attempt
     - the same

The first round's global route misses no pin (``FLW-0989 0 nets ... held``).

Second round
------------

On the first round's routed database (-79.2 ps setup, -20.3 ps hold, 0 slew and capacitance violations) the global
route estimate misses a pin of 42 nets. The round held the 35 signal nets among them, then its first slew repair
stopped 66 times on other nets (``RSZ-0074``), each of which it held in turn before it passed. The tree drivers were
sized (38 nets over 45 ps, 15 drivers sized up), 8 tree nets over 55 ps were split, among them the slow gated leaf of
``u_ort.g_entry[27]`` (10 of its 19 flops onto a new buffer), and 28 tree nets stayed over 45 ps with no larger
driver left. The setup repair with buffering started from -79.2 ps on 323 endpoints and read -25.3 ps after 10
moves, then stopped on ``RSZ-0074`` at ``net9684``, a net held before: sizing the net's driver rebuilt the held net
from its global route. Lines of the logs are in runs/excerpts/full_17_second_round.txt.

A trial outside the flow ran eco.tcl with one change, which also set ``dont_touch`` on every cell of a held net
and cleared it at the end, on a copy of 5_4_eco.odb with the same settings. It passed the held nets, but its first
slew repair stopped 37 times on further nets, each new, and it was stopped there, before it reached
the setup repair. That change is not in the tree. The second round is therefore not yet a working stage: the global
route that it makes on a routed database misses pins of many more nets than the estimate's warnings name, and a net
is only found when the repair reaches it. The chain to GDS again runs the fix stage on the first round's database
(mk/flow.mk of the commit that adds this record), and ``make eco2`` stays outside it.

Not run
-------

The second round's route, the fix stage, GDS, ``signoff run`` and the own checks. The figures of full_15 stand for
this RTL. The RTL of the following commit changes the stream table (full_18), so the next layout is of that RTL.
