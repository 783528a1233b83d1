Tenth pass: make signoff from an empty build folder
===================================================

full_09 was signed off on databases that earlier passes had built stage by stage, some of them in copies of the
build folder, so it did not show that the committed files rebuild the block. The tenth pass is a fresh clone of
commit 98248ad with no build folder, in which ``make signoff`` ran every stage from the derived platform and
synthesis to GDS, then the sign-off command and the project's own checks. Nothing was changed for it, and the
flow ran on 8 threads as always.

Stages
------

The flow stages took 2 hours 44 minutes and the whole ``make signoff`` 3 hours 50 minutes. A CI run of the same
commit shared the machine for the first 31 minutes, and runs of other work from 07:23 on, which changes run times
but not results at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Elapsed
   * - platform and synthesis (1_2_yosys, 1_synth)
     - 05:15:46
     - 4 min
   * - floorplan with scan swap and grid (2_1 to 2_4)
     - 05:17:10
     - 1.4 min
   * - global placement (3_1 to 3_3)
     - 05:35:57
     - 18.8 min
   * - resize and detailed placement (3_4, 3_5)
     - 05:39:23
     - 3.4 min
   * - clock tree with its timing repair (4_1_cts)
     - 06:09:04
     - 29.7 min
   * - global route (5_1_grt)
     - 06:19:15
     - 10.2 min
   * - detailed route and fill cells (5_2, 5_3)
     - 07:08:42
     - 49.4 min
   * - ECO with its extraction and route (5_4)
     - 07:45:40
     - 37.0 min
   * - fix stage with its extraction (5_5_fix)
     - 07:52:27
     - 6.8 min
   * - finishing, report and GDS merge (6_1, 6_report)
     - 07:55:42
     - 3.3 min

Every stage gave full_09's result. The logs of the placement, clock tree, global route and detailed route stages
differ from full_09's only in paths and run times, for example::

   [INFO GRT-0018] Total wirelength: 1147618 um                    (global route, both runs)
   Total wire length = 927483 um.   Total number of vias = 1373593.  (detailed route, both runs)

The databases written by the ECO, the fix stage and the finishing stage are the same files, byte for byte::

   e35c7ea9fe69a6c189d4c0cc73333b2349910b46  5_4_eco.odb    (full_09 and full_10)
   078069d5f64bed5103f68898b757ef08fd2161be  5_5_fix.odb    (full_09 and full_10)
   078069d5f64bed5103f68898b757ef08fd2161be  6_final.odb    (full_09 and full_10)

The fix stage printed the same 17 setup swaps and the same readings (setup -11.3 ps before and +10.0 ps after,
hold +1.6 ps, clk_core port registers from -50.2 to +48.1 ps of the mean arrival).

make signoff
------------

``make signoff`` ended with every step passed (runs/excerpts/full_10_clean_signoff.txt)::

   SIGNOFF PASS taiyi_rpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: every step passed, verdict SIGNOFF PASS

The record check compared the run's 18 figures with runs/signoff.csv, which full_09 wrote, and all matched. The
lock check was not applicable in the clone, because the locked limits are not kept beside it, so it was run on its
own on the same commit in the working checkout, where it passed (2 of 2 items). signoff/pending was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_09 (make signoff on built stages)
     - full_10 (make signoff from an empty build folder)
   * - setup, func at SS
     - +10.0 ps
     - +10.0 ps, the same path
   * - hold, worst of both modes and three corners
     - +1.6 ps at FF
     - +1.6 ps at FF, the same path
   * - port skew at SS, clk_core and clk_snp
     - 50.2 ps and 29.2 ps
     - 50.2 ps and 29.2 ps
   * - clock pin slew, SS, TT and FF (own check)
     - 59.7, 58.1 and 59.0 ps
     - 59.7, 58.1 and 59.0 ps
   * - IR drop, VDD and VSS
     - 1.95% and 1.58%
     - 1.95% and 1.58%
   * - power, workload at TT
     - 68.52 mW
     - 68.52 mW
   * - SLVT cells, own check
     - 1,140 of 123,459
     - 1,140 of 123,459
   * - starting utilization, own check
     - 46.44%
     - 46.44%
   * - scan shift, four-state, layer checks
     - pass
     - pass (19,149 flops in 8 chains, 0 and 0 of 58,570 M7 shapes)

Of the final views, the DEF and the netlist are the same files as full_09's. The SPEF differs only in its date
line. The GDS files have the same size and the same 20,098,765 records, and the only records that differ are the
194 library and structure headers, which carry the dates of writing.

The run shows that the committed files rebuild the signed-off block on this machine at 8 threads, in under four
hours. It was not repeated at another thread count, and the results of a different count are not expected to be
the same cell for cell. The margins are those of full_09 and stay thin.
