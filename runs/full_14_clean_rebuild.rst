Fourteenth pass: the fix stage's path cells, and a rebuild from an empty build folder
=====================================================================================

full_13 was signed off with every stage built from synthesis by ``make final`` in a clone, but no ``make signoff``
from an empty build folder had run on the RTL with the stream jump. The fourteenth pass is that run. It also carries
a correction of the fix stage, whose setup and hold steps read a timing path's cells in the wrong order.

Fix stage
---------

A timing path's pins, as the stage reads them from the timer, run from the endpoint back through the launching
register to the clock source. Printed for the worst path of full_13's ECO database, they end with (columns
shortened)::

     39 u_snoop_cdc.g_copy[3].line_q[31]$_DFF_P_/QN     output   SDFHx1_ASAP7_75t_L
     40 u_snoop_cdc.g_copy[3].line_q[31]$_DFF_P_/CLK    input    SDFHx1_ASAP7_75t_L
     41 clkbuf_3_6_0_u_snoop_cdc.line_gclk_clone_1/Y    output   BUFx12_ASAP7_75t_L
     ...
     57 clkbuf_3_5_0_clk_core/Y                         output   BUFx12_ASAP7_75t_L

The setup step took the twelve slowest outputs among all of them, so clock buffers above the launching register
could be swapped to a faster threshold voltage after the stage had balanced the port registers, with no second look
at the port registers. The hold step was written to keep to the data path, but on a path from a register it kept the
launching register and the clock buffers above it, and dropped the data cells.

Commit 60d8cd2 read both steps only as far as the launching register or macro. On full_13's ECO database this made
the same 25 swaps as before and wrote a byte-identical database, because full_13's setup step had swapped no clock
buffer and its hold step only launching registers and input buffers. On full_11's ECO database, where the old setup
step had swapped two clock buffers (``clkbuf_0_u_snoop_cdc.line_gclk`` and ``clock_split_13``), the setup step then
ended at -5.3 ps instead of +1.2 ps. The old step's result, read by the new stage with no steps, had the clk_core port
registers unchanged at -49.2 to +47.9 ps of the mean arrival, so those two swaps had cost nothing at the ports.

Commit 95559ed therefore lets the setup step try clock buffers above the launching register again, and keeps such a
change only if every port register of both clocks stays inside the bounds that the balance left. The hold step keeps
to the data path. The stage now also prints the port spread after its last swap (FLW-0982).

.. list-table::
   :header-rows: 1

   * - ECO database
     - stage of f0b14a3
     - 60d8cd2
     - 95559ed
   * - full_11 (trial), setup after the setup step
     - +1.2 ps, 57 swaps
     - -5.3 ps, 59 swaps
     - +1.2 ps, 57 swaps
   * - full_11, hold after the hold step
     - +6.5 ps, 6 swaps
     - +6.5 ps, 6 swaps
     - +6.5 ps, 6 swaps
   * - full_11, clk_core port registers after the swaps
     - -49.2 to +47.9 ps
     - -49.2 to +47.9 ps
     - -49.2 to +47.9 ps
   * - full_13, setup and hold
     - +10.0 and +6.1 ps, 25 swaps
     - the same database
     - the same database, port registers -50.3 to +48.5 ps

The full_11 runs were made on 4 threads in a copy of that pass's build folder outside the repository, the full_13
runs by ``make fix final`` on 8 threads in full_13's clone. The port check of commit 95559ed rejected no swap in
either database, so it has not been seen to reject one.

Tree stage
----------

The stage report of full_13's tree (``make cts-report``, placement parasitics) reads setup -13.8 ps on 16 endpoints
and hold -66.2 ps at SS and -67.0 ps at FF. The worst setup path runs from ``u_get_front.g3_train_q`` to
``u_detector.g3_word[43]``. The launching register's output drives ``hold15782`` (HB4xp67, 132.2 ps), one of the 8,569
delay cells of the stage's hold repair, and the launching clock arrives 34 ps after the capturing clock, through a
clone of the G3 clock gate of ``rpc_get_front``. The -18.4 ps in the tree log is the last line of the setup repair,
before the hold repair, and the stage report reads the database that the stage wrote. The ECO and the fix stage
close setup and hold on the routed database.

Sink arrival on full_13, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Clock
     - after the tree stage
     - final database
   * - clk_core, 20,423 sinks
     - 287.7 to 707.2 ps
     - 246.6 to 678.7 ps
   * - clk_snp, 202 sinks
     - 302.9 to 482.3 ps
     - 298.6 to 475.2 ps

Rebuild
-------

A clone of commit 60fcc3d with no build folder ran ``make eco`` on 8 threads, from the derived platform and
synthesis through the ECO, in 2 hours 53 minutes. Commit 95559ed, which changes only the fix stage script, was then
pulled into the clone, and ``make signoff SIGNOFF_RECORD=--record`` ran the fix stage, the finishing stage, the
sign-off command and the own checks in 1 hour 15 minutes. A CI run of commit 60d8cd2 and the fix stage runs above
shared the machine for the first hour.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Elapsed
   * - synthesis (1_2_yosys, 1_synth)
     - 23:01:00
     - 4.9 min
   * - floorplan with scan swap and grid (2_1 to 2_4)
     - 23:02:22
     - 1.4 min
   * - global placement (3_1 to 3_3)
     - 23:19:10
     - 16.8 min
   * - resize and detailed placement (3_4, 3_5)
     - 23:21:45
     - 2.6 min
   * - clock tree with its timing repair (4_1_cts)
     - 23:52:09
     - 30.4 min
   * - global route (5_1_grt)
     - 00:02:16
     - 10.1 min
   * - detailed route and fill cells (5_2, 5_3)
     - 00:49:09
     - 46.9 min
   * - ECO with its extraction and two route attempts (5_4)
     - 01:48:52
     - 59.7 min
   * - fix stage with its extraction (5_5_fix)
     - 01:59:12
     - 6.5 min after the second make started
   * - finishing, report and GDS merge (6_1, 6_report)
     - 02:02:21
     - 3.2 min

Synthesis, floorplan and placement wrote the same databases as full_13, byte for byte, and the synthesized netlist
differs only in the source paths of its attributes. The tree stage's database differs from full_13's in 33 bytes of
its 69 MB, while every instance with its master, place and orientation, and every net with its pins in order, are
the same in both. The later databases differ in 33 bytes up to the detailed route and in 53 bytes from the ECO on.
The logs of every stage from placement to the ECO are the same apart from paths, run times and the database
checksums, and the fix stage's log adds only its new FLW-0982 lines, for example::

   [INFO GRT-0018] Total wirelength: 1150560 um                      (global route, full_13 and full_14)
   Total wire length = 930979 um.                                     (detailed route, both)
   [INFO FLW-0953] after the eco, repair parasitics: worst setup slack 4.5 ps, worst hold slack 10.0 ps
   [ERROR DRT-1231] Pin u_ort.g_entry\[59\].word\[24\]$_DFF_P_/D does not have access point
   Total wire length = 931805 um.                                     (ECO, second route attempt, both)
   [INFO FLW-0979] setup: 18 cells changed, 0 endpoints left below 10.0 ps, worst setup slack 10.0 ps, worst hold slack -0.4 ps
   [INFO FLW-0981] hold: 7 cells changed, 0 endpoints left below 6.0 ps, worst setup slack 10.0 ps, worst hold slack 6.1 ps
   [INFO FLW-0982] clk_core after the swaps: mean arrival 476.9 ps, port registers from -50.3 to 48.5 ps of it

The final netlist, DEF and SDC are the same files as full_13's, and the SPEF differs only in its date line.

The ECO's detailed route stopped on the same pin as in full_13, so the stop does not depend on the run. That flop
and every cell within 3 um of it are the same, in the same places, before and after the ECO, and the pin keeps its
preferred access point in the database, so no new neighbour explains the stop. Its cause is still not known.

make signoff
------------

``make signoff`` ended with every step passed (runs/excerpts/full_14_clean_signoff.txt)::

   SIGNOFF PASS taiyi_rpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed, verdict SIGNOFF PASS

The lock check is not applicable in a clone, which has no locked limits beside it. Of the 270 items that the
command reported, every one has the same status and text as in full_13's run, apart from the paths of three report
files. The record check rewrote runs/signoff.csv with no change. The own checks passed with full_13's figures: 19,151
flops shifting in 8 chains, no unknown control output, 1,388 SLVT cells of 123,126 (1.13%), a starting utilization of
46.29%, no shape on V7 to M9 or on the top's M7 tracks, and every clock tree pin under its limit in 6 mode and corner
sessions. The checkout then took over the clone's build folder, and ``make final`` there found every stage up to
date.

``signoff run --release`` on the same databases in the checkout (commit 21d163c) ended ``SIGNOFF PASS taiyi_rpc: 29
passed``, with the lock check passed and the record check matching all 18 figures of runs/signoff.csv
(runs/excerpts/full_14_release.txt).

What was not done
-----------------

The rebuild ran in two ``make`` commands, on two commits that differ only in the fix stage script, and not as one
``make signoff``. It ran at 8 threads only. What the 33 and 53 differing bytes hold was not looked for, and the DRT-1231
stop was not reproduced outside the flow. The fix stage's port check has not been seen to reject a swap.
