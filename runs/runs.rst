Runs
====

Every run is at full size on the derived M1-M7 platform, 8 threads unless stated. Timing is the slow corner (SS,
0.63 V, 100 C) with placement parasitics, 5% derates and the limits' uncertainty. Overflow and DRC columns stay empty
until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS clk_core
     - TNS clk_core
     - WNS clk_snp
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Instances
   * - place_01 (record: place_01_first_full_size.rst)
     - 32 streams, RTL before the timing cuts
     - global placement
     - -188.8 ps
     - -487.7 ns
     - +561.2 ps
     - not judged
     -
     -
     - 16,619 um2
     - 120,589
   * - place_01, repaired
     - same
     - placement repair (ORFS 3_6)
     - -15.3 ps
     - -0.85 ns
     - +559.3 ps
     - not judged
     -
     -
     - not read
     - 121,366
   * - place_02 (record: place_02_24_streams.rst)
     - 24 streams, commit e0cd535
     - global placement
     - -53.5 ps
     - -3.88 ns
     - +567.2 ps
     - not judged
     -
     -
     - 15,064 um2
     - 108,355
   * - place_02, repaired
     - same
     - placement repair (ORFS 3_6)
     - -3.7 ps
     - -0.02 ns
     - +566.4 ps
     - not judged
     -
     -
     - 15,148 um2
     - 109,155
   * - place_03 (record: place_03_east_bump_column.rst)
     - 24 streams, commit 72b45bd, die 305.046 um wide
     - global placement
     - -75.1 ps
     - -3.43 ns
     - +558.1 ps
     - not judged
     -
     -
     - 15,050 um2
     - 108,154
   * - place_03, repaired
     - same
     - placement repair (ORFS 3_6)
     - -2.6 ps
     - -0.007 ns
     - +557.9 ps
     - not judged
     -
     -
     - 15,131 um2
     - 108,920
   * - place_04 (record: place_04_rtl_timing.rst)
     - 24 streams, RTL ca585cb (free tag registered, snoop and select copies, O1)
     - global placement
     - +3.9 ps
     - 0
     - +573.3 ps
     - not judged
     -
     -
     - 15,227 um2
     - 109,243
   * - full_01 (record: full_01_first_pass.rst)
     - RTL 72b45bd, flow 077dd85
     - clock tree (4_cts), placement parasitics
     - -41.5 ps
     - -0.22 ns
     - +519.8 ps
     - -42.9 ps SS, -47.0 ps FF
     -
     -
     - 17,409 um2
     - 133,503
   * - full_01
     - same
     - global route (5_1_grt), placement parasitics
     - -51.9 ps
     - -2.22 ns
     - +519.9 ps
     - -81.6 ps SS, -71.9 ps FF
     - 0 (161 in the first attempt)
     -
     - 17,705 um2
     - 134,434
   * - full_01
     - same, no ECO
     - detailed route, GDS, signoff run (extracted, SS)
     - -2456 ps
     - -1968 ns
     - not read
     - -167 ps SS, -157 ps FF
     - 0
     - 1 route marker, 21 M6.AUX.3 deck markers
     - 17,479 um2
     - 126,673 cells, 313,773 with fill
   * - full_02 (record: full_02_second_pass.rst)
     - RTL ca585cb (frozen), flow 998c48e, tags facing east
     - global placement
     - +15.3 ps
     - 0
     - +573.8 ps
     - not judged
     -
     -
     - 15,266 um2
     - 108,368
   * - full_02
     - same
     - clock tree (4_cts), placement parasitics
     - +8.8 ps
     - 0
     - +491.7 ps
     - -80.0 ps SS, -69.6 ps FF
     -
     -
     - 17,475 um2
     - 132,956
   * - full_02
     - same
     - global route (5_1_grt)
     - not read (global-route parasitics not credible)
     -
     -
     -
     - 0
     -
     - 17,784 um2
     - 133,943
   * - full_02
     - same, ECO 67d79da passed the database on unchanged
     - detailed route, GDS, signoff run (extracted, SS)
     - -2175 ps
     - -1741 ns
     - not read
     - -1217 ps SS, -1073 ps FF
     - 0
     - 0 route markers, 38,612 deck markers in 4 rules (lost patch shapes)
     - 17,784 um2
     - 133,943 cells without fill
   * - full_03 (record: full_03_third_pass.rst)
     - RTL ca585cb (frozen), flow 1d5b5c2, chains by clock gate
     - global placement
     - -11.1 ps
     - -0.06 ns
     - +573.8 ps
     - not judged
     -
     -
     - 15,266 um2
     - 108,368
   * - full_03
     - same
     - clock tree (4_cts), placement parasitics
     - -17.5 ps
     - -0.10 ns
     - +489.7 ps
     - -62.8 ps SS, -48.6 ps FF
     -
     -
     - 17,416 um2
     - 132,099
   * - full_03
     - same, global route derated (M2 0.50 to M7 0.15, commit 81e4375)
     - global route failed (4 rounds of congestion iterations)
     -
     -
     -
     -
     - 62 gcells
     -
     -
     -
   * - full_03
     - same, global route at 0.25 (commit b5222f8)
     - global route (5_1_grt)
     - not read (global-route parasitics not credible)
     -
     -
     -
     - 0
     -
     - 17,726 um2
     - 133,087
   * - full_03
     - same, ECO bfddca2 passed the database on unchanged
     - detailed route, GDS, signoff run of slack, clocks, electrical, drc, routing, lvs (extracted, SS)
     - -1287 ps
     - -1065 ns
     - not read
     - -329 ps SS, -317 ps FF
     - 0
     - 0 route markers
     - 17,726 um2
     - 133,087 cells without fill
   * - full_04 trial (record: full_04_fourth_pass.rst)
     - RTL ca585cb, flow f9d5ce3, cell padding of 1 site each side in global and detailed placement
     - global placement
     - -49.2 ps
     - -0.32 ns
     - +567.5 ps
     - not judged
     -
     -
     -
     -
   * - full_04 trial
     - same, placer congestion from the global router (-routability_use_grt)
     - global placement stopped by signal 8 in its second timing-driven pass, twice
     -
     -
     -
     -
     -
     -
     -
     -
   * - full_04 trial
     - same, history macro flush with the core's east edge
     - global placement
     - -108.8 ps
     - -0.15 ns
     - +578.5 ps
     - not judged
     -
     -
     - 15,176 um2
     - 108,214
   * - full_04
     - same, history macro at the east edge and soft blockage over the channel of slice 3 (commit ee55711)
     - global placement
     - -82.3 ps
     - -1.43 ns
     - +578.8 ps
     - not judged
     -
     -
     - 15,148 um2
     - 107,935
   * - full_04
     - same
     - clock tree (4_cts), placement parasitics
     - -5.1 ps
     - -0.01 ns
     - +496.9 ps
     - -57.1 ps SS, -57.1 ps FF
     -
     -
     - 17,299 um2
     - 130,433
   * - full_04
     - same, global route at 0.25
     - global route (5_1_grt)
     - not read (global-route parasitics not credible)
     -
     -
     -
     - 0
     -
     -
     -
   * - full_04
     - same, ECO stage passed the database on unchanged (setup beyond its limit)
     - detailed route, GDS, make signoff (extracted, SS)
     - -427 ps
     - -53.8 ns
     - +489.9 ps
     - -110 ps SS, -83 ps FF
     - 0
     - 0 route markers, drc pass
     - 17,415 um2
     - not counted
   * - full_04 trial
     - ECO repair without its limit, on a copy of the routed database
     - repair done (setup +10.1 ps, hold +20.0 ps within margins, repair parasitics); incremental route of 17,364 nets
       not finished
     -
     -
     -
     -
     -
     -
     -
     -
   * - full_05 (record: full_05_fifth_pass.rst)
     - RTL ca585cb, placement blockage removed after global placement (commit ac71628)
     - global placement, as full_04
     - -82.3 ps
     - -1.43 ns
     - +578.8 ps
     - not judged
     -
     -
     - 15,148 um2
     - 107,935
   * - full_05
     - same, one placement-stage repair (make place-repair)
     - placement repair (ORFS 3_6)
     - +0.1 ps
     - 0
     - +576.6 ps
     - not judged
     -
     -
     - 15,219 um2
     - 108,577
   * - full_05 trials C and D
     - tree trials on the same placement: sink clusters of 12 within 30 um (C), ``-balance_levels`` (D)
     - clock tree (4_cts), placement parasitics
     - C +3.8 ps, D as B
     - 0
     - +402.8 ps
     - C -54.6 ps SS, -58.9 ps FF
     -
     -
     - C 17,702 um2
     - C 129,136
   * - full_05
     - slow tree nets split before the tree stage's repair, HB delay cells for hold (commit 389979b, trial B)
     - clock tree (4_cts), placement parasitics
     - +7.9 ps
     - 0
     - +402.8 ps
     - -54.6 ps SS, -58.9 ps FF
     -
     -
     - 17,716 um2
     - 129,264
   * - full_05
     - same
     - global route (5_1_grt), detailed route
     - not read
     -
     -
     -
     - 0
     - 0 route markers
     -
     -
   * - full_05
     - ECO stage of commit ae408be on the routed database (-405.8 ps setup, -168.2 ps hold before it)
     - ECO, GDS, signoff run --only slack,electrical,clocks (extracted, SS)
     - -301 ps
     - -27.2 ns
     - not read
     - -14 ps SS, -40 ps FF
     - 0
     - 0 route markers, drc not run
     - 17,865 um2 without fill
     - 123,582 cells without fill
   * - full_06 (record: full_06_sixth_pass.rst), trial A
     - target density 0.50 (commit 1cc5d0c)
     - global placement
     - -114.7 ps
     - -8.35 ns
     - +558.7 ps
     - not judged
     -
     -
     -
     -
   * - full_06, trial A repaired
     - same
     - placement repair (ORFS 3_6)
     - -2.8 ps
     - -0.01 ns
     - +558.6 ps
     - not judged
     -
     -
     -
     -
   * - full_06, trial B repaired
     - target density 0.44
     - placement repair (ORFS 3_6)
     - -1.2 ps
     - -0.004 ns
     - +554.1 ps
     - not judged
     -
     -
     -
     -
   * - full_06
     - trial A
     - clock tree (4_cts), placement parasitics
     - +9.0 ps
     - 0
     - +415.8 ps
     - -23.8 ps SS, -43.5 ps FF
     -
     -
     - 17,903 um2
     - 130,964
   * - full_06
     - same
     - global route (5_1_grt), detailed route, extracted
     - -1,707.9 ps
     - -1,685 ns
     - not read
     - -167.6 ps
     - 0
     - 0 route markers, 248 detoured nets
     -
     -
   * - full_06
     - same, ECO stage of commit 1647666 stopped by hand after its repair_design
     - ECO (not finished)
     - -461.7 ps (repair estimate)
     - not read
     - not read
     - not read
     -
     -
     -
     -
   * - full_07 (record: full_07_eco_on_full_05.rst)
     - full_05's routed database, ECO stage of commit 1647666
     - ECO, GDS, signoff run --only slack,electrical (extracted, SS)
     - -57.3 ps
     - -0.45 ns
     - not read
     - -7.7 ps FF, met at SS
     - 0
     - 0 route markers, drc not run
     - not read
     - 123,802 cells without fill
   * - full_07, second ECO round (record: full_08_tree_rule.rst)
     - full_07's final database, second ECO round of commit d9a34df
     - ECO repair, stopped on nets without a complete global route (RSZ-0074)
     - -57.3 ps before the round
     - not read
     - not read
     - -7.7 ps before the round
     - not read
     - not reached
     - not read
     - not read
   * - full_08 (record: full_08_tree_rule.rst)
     - full_05's placement, tree nets on the default rule, flow inputs of commit d3d34e3
     - ECO, GDS, make signoff (extracted, SS)
     - -11.3 ps (-63.8 ps before the ECO)
     - -0.02 ns
     - +410.4 ps before the ECO
     - met at every corner, worst +1.6 ps
     - 0 (5 rounds)
     - 0 route markers; drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,459 cells without fill
   * - full_09 (record: full_09_threshold_fix.rst)
     - full_08's databases to the ECO, then the fix stage of commit ad2e0d5 (threshold-voltage swaps only)
     - fix stage, GDS, make signoff (extracted, SS): SIGNOFF PASS
     - +10.0 ps (-11.3 ps before the fix stage)
     - 0
     - met (not read apart)
     - met at every corner, worst +1.6 ps at FF
     - 0 (5 rounds, full_08's global route)
     - 0 route markers (no route in the fix stage); drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,459 cells without fill
   * - full_10 (record: full_10_clean_rebuild.rst)
     - commit 98248ad in a fresh clone with no build folder, every stage rebuilt
     - make signoff from the derived platform to GDS, signoff run and own checks: SIGNOFF PASS, every own check passed
     - +10.0 ps (the databases are full_09's, byte for byte)
     - 0
     - met (not read apart)
     - met at every corner, worst +1.6 ps at FF
     - 0 (5 rounds)
     - 0 route markers; drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,459 cells without fill
   * - full_11 (record: full_11_jump_rule_trial.rst)
     - the stream jump of review row O1, in a clone outside the repository, every stage rebuilt
     - GDS; signoff run of slack, clocks and electrical only: SIGNOFF FAIL
     - -9.0 ps (-53.3 ps before the fix stage, -135.3 ps before the ECO)
     - -0.03 ns
     - not read
     - -4.1 ps at FF
     - 0 (1,179,580 um)
     - 0 route markers after the ECO's second route attempt; drc not run
     - 17,945 um2
     - 124,621 cells without fill
   * - full_12 (record: full_12_eco_route_hold.rst)
     - commit ad7671f on full_10's routed database: ECO route in a process of its own, hold target in the fix stage
     - ECO, fix stage, GDS, make signoff: SIGNOFF PASS, every own check passed
     - +10.0 ps (-11.3 ps before the fix stage)
     - 0
     - met (not read apart)
     - met at every corner, worst +6.75 ps at FF (full_10: +1.6 ps)
     - 0 (full_10's global route)
     - 0 route markers; drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,459 cells without fill
   * - full_13 (record: full_13_jump_rule.rst)
     - commits d24ff52 (stream jump, stride compare registered at G2) and f0b14a3 (flow margins), every stage rebuilt
     - GDS, make signoff: SIGNOFF PASS, every own check passed
     - +10.0 ps (-13.2 ps before the fix stage, -114.2 ps before the ECO)
     - 0
     - met (not read apart)
     - met at every corner, worst +5.9 ps at FF
     - 0 (1,150,560 um)
     - 0 route markers after the ECO's second route attempt; drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,126 cells without fill
   * - full_14 (record: full_14_clean_rebuild.rst)
     - commits 60fcc3d (make eco from an empty build folder) and 95559ed (fix stage: hold swaps on the data path only, a setup swap of a clock buffer kept only with the port registers in their bounds)
     - GDS, make signoff: SIGNOFF PASS, every own check passed
     - +10.0 ps (-13.2 ps before the fix stage, -114.2 ps before the ECO)
     - 0
     - met (not read apart)
     - met at every corner, worst +5.9 ps at FF
     - 0 (1,150,560 um)
     - 0 route markers after the ECO's second route attempt; drc passes (131 of 651 windows)
     - 17,841 um2
     - 123,126 cells without fill
   * - full_15 (record: full_15_line_space_ends.rst)
     - commits 1862a2a (end flag at the ends of the line address space) and 6e07c12 (clock wires estimated on M2 to M4), every stage from synthesis
     - GDS, make signoff resumed at detailed route: SIGNOFF FAIL on slack and on clock slew (82.5 ps at TT on 11 pins of one gated leaf of the outstanding-read table, limit 60 ps)
     - -43.6 ps on 28 endpoints (-79.2 ps before the fix stage, -111.1 ps before the ECO)
     - -201.7 ps
     - met (not read apart)
     - -3.7 ps at FF on 1 endpoint (line buffer write data)
     - 0 (1,251,041 um)
     - 0 route markers after the ECO's second route attempt; drc passes
     - 18,317 um2
     - 127,937 standard cells (SLVT check)
   * - full_16 (record: full_16_second_round.rst)
     - commit 1862a2a, full_15's stages through detailed route; ECO rebuilt, then the second ECO round (make eco2)
     - second ECO round: stopped in its first slew repair (RSZ-0074 on 11 nets in turn); no fix, final or sign-off
     - -79.2 ps read at the round's start (the ECO's routed database, as in full_15)
     - not read
     - not read
     - -20.3 ps read at the round's start
     - not read
     - not read
     - not read
     - not read
   * - full_17 (record: full_17_rebuild_second_round.rst)
     - commit 1862a2a, every stage from synthesis in a new build folder; the first ECO round, then the second round in the chain
     - second ECO round: stopped in its setup repair (RSZ-0074 on a held net's driver), after 66 retries of its first slew repair; no fix, final or sign-off
     - -111.1 ps routed, as full_15; -79.2 ps at the second round's start, -25.3 ps after its first 10 setup moves
     - not read
     - not read
     - -87.4 ps routed, -20.3 ps at the second round's start
     - 0 (1,251,041 um)
     - 0 after detailed route and after the first round's second route attempt
     - not read
     - not read
   * - full_18 (record: full_18_end_flag_upper_bits.rst)
     - commit b392965 (end flag from next-issue's upper bits), every stage from synthesis
     - first ECO round: repair at +5.1 ps setup and +10.0 ps hold on its estimate; its detailed route stopped by hand in the second attempt (the first stopped on DRT-1231)
     - -84.2 ps routed (extracted parasitics)
     - not read
     - not read
     - -81.6 ps routed
     - 0 (1,143,020 um)
     - 0 after detailed route
     - not read
     - not read
   * - full_19 (record: full_19_eco_tree_split.rst)
     - commit b392965, every stage from synthesis with the flow of commit e782e31 (tree nets over 55 ps split in the first ECO round)
     - first ECO round: 3 tree nets split, then the repair stopped 220 times on RSZ-0074 and the round was stopped by hand; again with the split off (commit cf0900e): +5.1 ps and +10.0 ps on the repair's estimate, its route stopped by hand; no fix, final or sign-off
     - -84.2 ps routed (extracted parasitics), as full_18
     - not read
     - not read
     - -81.6 ps routed, as full_18
     - 0 (1,143,020 um)
     - 0 after detailed route
     - not read
     - not read
   * - full_20 (record: full_20_tree_repair.rst)
     - commit b392965, full_19's routed database taken to GDS by the chain of commit eda9166 (ECO round, tree repair, fix stage)
     - GDS; `signoff run --only slack,clocks,electrical` (electrical passed, slack passed but for its pending row, clocks failed on clk_core port skew, 70.8 ps against 58.8 ps) and the own clock slew check (passed, 51.0 ps at worst); the whole sign-off not run
     - +10.2 ps at SS in func (sign-off's slack check reports)
     - not read
     - not read
     - +1.4 ps at FF in func and shift
     - 0 (1,143,020 um, full_19)
     - 0 after detailed route, the ECO round and the tree repair
     - not read
     - not read
