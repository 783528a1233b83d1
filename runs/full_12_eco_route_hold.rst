Twelfth pass: the ECO route in a process of its own, and a hold target in the fix stage
========================================================================================

Two flow changes followed the trial of the eleventh pass (runs/full_11_jump_rule_trial.rst), and the twelfth pass
rebuilt the ECO and every stage after it on full_10's routed database with them, on the frozen RTL.

* Commit 14eb7b1: the ECO writes its repaired database with the global routes kept as guides, and
  flow/taiyi_rpc/eco_route.tcl routes it in a process of its own, run again up to three times after a stop on a pin
  without access point (DRT-1231). The trial showed that a retry in the same process never converges.
* Commit ad7671f: the fix stage brings hold up to a target of 6 ps after its setup swaps, by swapping cells of the
  data path to slower threshold voltages. Hold inside a block reads 4 to 6 ps worse in flat timing at the top than
  in the block alone (the notes of the sign-off command, closing), and full_10 left +1.6 ps at FF.

The stages up to the detailed route and fill cells (5_3) were full_10's, whose inputs these commits do not change.

The ECO route
-------------

On full_10's routed database the ECO changed the same 892 cells as on full_09 and full_10. Its route, now in a new
process, did not stop, and took 35 minutes of the stage's 44 (full_10: 37 for the whole stage)::

   [INFO FLW-0953] after the eco, repair parasitics: worst setup slack 10.1 ps, worst hold slack -1.5 ps
   [INFO FLW-0966] 22025 nets to route
   [INFO DRT-0199]   Number of violations = 42117.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 928075 um.

The database it wrote is the same file as full_09's and full_10's, and so was the fix stage's on commit 14eb7b1,
before the hold target::

   e35c7ea9fe69a6c189d4c0cc73333b2349910b46  5_4_eco.odb    (full_09, full_10 and full_12)
   078069d5f64bed5103f68898b757ef08fd2161be  5_5_fix.odb    (full_09, full_10, and full_12 on commit 14eb7b1)

A ``make signoff`` of commit 14eb7b1 was started and stopped once its flow step had finished, since the databases
were full_10's and the hold target came next.

The hold target
---------------

The fix stage read the same figures as on full_09 up to its setup swaps (17 cells, setup +10.0 ps, hold +1.6 ps),
then swapped two launching flops to RVT::

   [INFO FLW-0980] u_line_buffer.u_bank1_slice0.u_macro/wd_in[20]: hold 1.6 to 11.1 ps, u_fill.g_bank[1].g_entry[1].data_q[20]$_DFF_P_ as SDFHx1_ASAP7_75t_R
   [INFO FLW-0980] u_stream_table.ready[17]$_SDFF_PP0_/D: hold 2.0 to 9.3 ps, u_stream_table.g_entry[17].limit_q[12]$_DFF_P_ as SDFHx1_ASAP7_75t_R
   [INFO FLW-0981] hold: 2 cells changed, 0 endpoints left below 6.0 ps, worst setup slack 10.0 ps, worst hold slack 6.7 ps

The same script on a copy of the same ECO database wrote the same file (SHA-1 252c0bc8).

make signoff
------------

``make signoff SIGNOFF_RECORD=--record`` ran the stages from the ECO on, then the sign-off command and the
project's own checks, and every step passed (runs/excerpts/full_12_signoff.txt)::

   SIGNOFF PASS taiyi_rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed, verdict SIGNOFF PASS

The lock check passed in the same run. The record check wrote the run's figures to runs/signoff.csv instead of
comparing them, and only two changed: hold slack from 0.001592 to 0.00675 ns, and power from 68.5223 to 68.5222 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_10
     - full_12
   * - setup at SS
     - +10.0 ps
     - +10.0 ps
   * - hold at FF, both modes
     - +1.6 ps (``u_fill.g_bank[1].g_entry[1].data_q[20]`` to a data macro input)
     - +6.75 ps (a scan link in ``u_fill.cpl_q_data``)
   * - hold at SS
     - +25.1 ps
     - +25.1 ps
   * - clk_core port registers against the mean arrival
     - 50.2 ps (limit 58.8 ps)
     - 50.2 ps
   * - slowest clock pin at SS, TT, FF
     - 59.7, 58.1, 59.0 ps
     - 59.7, 58.1, 59.0 ps
   * - worst data slew at SS
     - 317.2 ps (limit 320 ps)
     - 317.2 ps
   * - power on the workload run at TT
     - 68.52 mW
     - 68.52 mW
   * - IR drop, VDD and VSS
     - 1.95% and 1.58%
     - 1.95% and 1.58%
   * - SLVT cells
     - 1,140 of 123,459
     - 1,140 of 123,459

The own checks gave full_10's readings: 19,149 flops shift through 8 chains, no unknown control output after reset,
utilization 46.44% at floorplan, 0 shapes on V7 to M9 and 0 of 58,570 M7 shapes on reserved tracks, and every
clock tree pin under 60 ps in both modes at every corner. ``make handoff`` then wrote the hand-off views from
full_12's final database.

``signoff run --release`` on the same databases (commit e1d9729) then ended ``SIGNOFF PASS taiyi_rpc: 29 passed``,
with the lock check passed and the record check matching all 18 figures (runs/excerpts/full_12_release.txt).

What was not run: a rebuild of full_12 from an empty build folder. The stages before the ECO are full_10's, which
was such a rebuild, and the commits since do not change their inputs.
