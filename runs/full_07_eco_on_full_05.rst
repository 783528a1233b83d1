ECO stage of commit 1647666 on full_05
======================================

The routed database of the fifth pass (full_05, runs/full_05_fifth_pass.rst) with the ECO stage of commit 1647666,
whose flow inputs up to detailed route are those of full_05. The run took over full_05's databases up to the fill
cells in a clean checkout and ran ``make eco`` and ``make final`` (8 threads), so the ECO stage alone differs from
full_05. The stage now estimates the nets that its repair changes from a fresh global route instead of timing them
with no wire, and keeps the wires of cells that it only swaps for another threshold voltage (runs/full_06_sixth_pass.rst,
ECO parasitics).

ECO stage
---------

The stage read full_05's routed database as in full_05 (-405.8 ps setup, -168.2 ps hold, 166 detoured nets) and
ran in 91 minutes with the extraction (excerpts/full_07_eco.txt)::

   [INFO RSZ-0038] Inserted 267 buffers in 131 nets.
   [INFO RSZ-0051] Resized 666 instances: 118 up, 0 up match, 0 down, 548 VT
   [INFO FLW-0952] 2145 cells new or changed (392 threshold voltage alone), 2380 nets to route again
   [INFO FLW-0953] after the eco, repair parasitics: worst setup slack -6.8 ps, worst hold slack -3.2 ps

.. list-table::
   :header-rows: 1

   * - ECO stage
     - full_05 (commit ae408be)
     - full_07 (commit 1647666)
   * - buffers inserted by repair_design
     - 37 in 131 nets
     - 267 in 131 nets
   * - cells resized by the setup repair
     - 707 (495 threshold voltage only)
     - 666 (548 threshold voltage only)
   * - cells new or changed, nets routed again with them
     - 1,683, 3,399
     - 2,145 (392 of them kept their wires), 2,380
   * - worst setup and hold on the stage's own parasitics
     - +5.4 ps, -13.1 ps
     - -6.8 ps, -3.2 ps
   * - route markers after iteration 0, iteration with none
     - 54,957, 7
     - 59,049, 5

The repair now sees each long net that it buffers with its global route, so it buffers more of them, and it no
longer reports a repair that the wires cannot give. 392 changed cells differ from their first state in threshold
voltage alone and kept their wires. The resizer counts 548 threshold voltage swaps, and why 156 of them are not among
the 392 (a cell swapped and later resized, or swapped twice, would be counted so) was not examined. The print of RSZ-0032 (5 hold buffers) is the tool's counter, which earlier runs showed to be
wrong, and was not checked against the database.

Sign-off
--------

``make signoff`` was not run on this database. ``signoff run --only slack,electrical`` and the project's layer,
SLVT and clock slew checks ran on the final database (excerpts/full_07_signoff.txt). ``signoff run --only clocks`` read a clock pin slew of 704.4 ps at TT at
``u_stream_table.g_entry[13].limit_q[2]`` (16 of 19,162 pins over 60 ps, against 28 on full_05) in both modes, and
its port skew items passed.

.. list-table::
   :header-rows: 1

   * - Check
     - full_05
     - full_07
   * - setup at SS
     - -301 ps (425 of 40,006 endpoints, TNS -27.2 ns)
     - -57.3 ps (34 endpoints, TNS -0.45 ns), ``u_stream_table.g_entry[22].low_q[1]`` to ``high_q[41]`` of the same
       entry
   * - setup at TT
     - -66 ps (5)
     - passes
   * - hold
     - -14 ps at SS (1), -31 ps at TT (2), -40 ps at FF (6), all at ``u_stream_table.ready[22]``
     - -7.7 ps at FF on 6 endpoints, scan inputs of outstanding-read table registers
       (``u_ort.g_entry[47].word[44]`` to ``u_ort.g_entry[55].word[2]``), in both modes; SS and TT pass
   * - minimum pulse width
     - -104 ps at SS on 10 clock pins of ``u_stream_table.g_entry[13]``
     - -160.6 ps at SS on the same 10 pins
   * - slew and capacitance
     - 172 pins over the slew limit at SS (worst 1.214 ns), none over the capacitance limit
     - 12 pins over the slew limit at SS, the 10 clock pins of ``u_stream_table.g_entry[13]`` (worst 0.702 ns) and 2
       data pins (0.355 ns), none over the capacitance limit
   * - clock slew (own check)
     - 645.7 ps at SS, 58 pins over 60 ps at SS, 33 at TT, 32 at FF
     - 702.4 ps at SS at ``u_stream_table.g_entry[13].limit_q[2]``, 62 pins over at SS, 32 at TT, 28 at FF, in each
       mode
   * - layer checks (own check)
     - pass, 0 of 59,286 M7 shapes on the top's tracks
     - pass: 0 shapes on V7, M8, V8 and M9, 0 of 59,343 M7 shapes on the top's tracks, 0 on unknown layers
   * - SLVT share (own check)
     - 1.14% (1,415 of 123,582 cells)
     - 1.21% (1,493 of 123,802 cells)

The ECO stage's own reading (-6.8 ps) and sign-off's (-57.3 ps) now differ by 50 ps instead of 306 ps. The clock
leaf of entry 13, whose net the detailed router took 324 um for a half perimeter of 54 um, sets the slew, pulse width
and clock slew misses with its ten pins. The worst setup path, inside stream table entry 22, was not read further. The ECO can only size up that leaf's driver, which is already a BUFx24, since the leaf keeps its
wire. The slew figure of that leaf rose from 646 to 702 ps with the loads that the ECO changed.

Not run on this database: drc, lvs, routing, ir, power and the other checks of ``signoff run``, the scan shift and
four-state simulations, and the hand-off views. drc, lvs, routing, ir and power passed on full_05's final database
(runs/full_06_sixth_pass.rst), whose layout differs from this one by the ECO's 2,145 changed cells and their routes.

Next
----

* The detailed router's detours where the south end and the east face of the tag column meet the stream table
  (166 nets here, 248 at a lower density), and the clock leaf of entry 13 among them.
* A second ECO round on re-extracted parasitics, now that the stage's estimates for changed nets are close to the
  routed result.
