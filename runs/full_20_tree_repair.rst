Twentieth pass: the clock tree repaired after the ECO round's route
====================================================================

A layout of commit 8c5d90d built from a clean checkout was reported to miss the clock slew limit of 60 ps
(``set_max_transition 60 -clock_path`` in both modes' constraints) on the gated leaves of the outstanding-read
table, the worst at ``u_ort.g_entry[28].word[41]$_DFF_P_/CLK`` with 68.38 ps at SS. In that chain the last stage
that changes the tree's wires is the first ECO round's detailed route: it routes again the leaf of every flop that
the round changed, and of every cell whose pin the router found without access point (DRT-1231). The fix stage
after it reads the tree on the extracted parasitics but can only swap a slow driver to the super-low threshold
voltage, and a gated leaf of about 19 flops spread over 40 um, whose driver is a BUFx24 in their midst, stays over
the limit at its far pins with the largest driver at any threshold voltage.

The change
----------

A tree repair stage (``make tree``, flow/taiyi_rpc/tree_repair.tcl, commit eda9166) runs between the ECO round and
the fix stage:

- it reads the ECO round's routed database on its extracted parasitics (eco_extract.tcl) at the slow and fast
  corners;
- every tree net with a pin over ``TREE_REPAIR_SLEW`` (52 ps) is split: its loads are halved at the median along
  the longer side of their box, and the half whose centre lies farther from the driver goes to a clone of the
  driver at that centre (``tree_clone_N``, net ``tree_clone_net_N``), whose inputs are the driver's own input
  nets. The clone is a sibling of the driver, not a stage in series, so the moved flops keep about the clock
  arrival that they had. A net with one load has its driver sized up instead;
- the clones are legalized with every other cell locked, and only the nets of the repair lose their wires: the
  split net, the driver's input nets and the new branch. A full global route gives them guides, and
  eco_route.tcl routes them, with the same retry on DRT-1231 as the ECO round.

The fix stage reads the tree repair's database. The ECO round and every stage before it are unchanged.

Trial on full_19's routed database
----------------------------------

tree_repair.tcl and eco_route.tcl of commit eda9166 were run on 4 threads, outside the build folder, on full_19's
routed database before its ECO round (5_3_fillcell.odb, RTL of commit b392965), with that database's extracted
parasitics. scripts/check_clock_slew.sh then read the routed result on its own extraction
(runs/excerpts/full_19_tree_repair_trial.txt).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree nets over 52 ps on the extracted parasitics
     - 10: eight gated leaves of the outstanding-read table (65.8 ps at ``g_entry[23]`` down to 52.4 ps), one of
       the fill buffer and one of the stream table
   * - split
     - 10 clones, each with 4 to 10 of the net's loads, 17 to 53 um from the driver; legalization moved them 7.1 um
       at most; 20 nets lost their wires
   * - global route estimate after the split
     - no tree net over 52 ps
   * - detailed route of the 30 nets
     - 369, 11, 1 and then 0 violations; 39 minutes on 4 threads, most of it pin access and the first iteration
       over the whole block; no DRT-1231 stop
   * - clock slew, own check, before the trial (5_3_fillcell.odb)
     - 65.8 ps at SS (8 pins over), 60.3 ps at TT (2 over), 59.0 ps at FF, at ``u_ort.g_entry[23].word[40]/CLK``,
       in both modes
   * - clock slew, own check, after the trial
     - 51.3 ps at SS, 46.1 ps at TT, 46.3 ps at FF, no pin over, in both modes

The trial's database has the routed database's timing (-84.2 ps setup), so its timing was not read: it shows
that the repair and its route work on this design, and what the split does to the slew.

Layout
------

full_20 is ``make final`` on 8 threads with the flow of commit eda9166, in full_19's build folder: the stages
through detailed route are full_19's (runs/full_19_eco_tree_split.rst), and the chain ran again from the first
ECO round.

ECO round (27 minutes to its unrouted database, then three detailed routes of 53, 55 and 59 minutes): 26 and
then 11 tree drivers sized up, 1,822 cells new or changed (143 threshold voltage alone), +5.1 ps setup and
+10.0 ps hold on the repair's estimate, as in full_19's trial of the round. Its route of 24,242 nets stopped twice
on DRT-1231 (``u_response.g_entry[2].word[394]/D``, then ``u_response.g_entry[1].word[50]/D``, each cell's three
nets, its clock leaf among them, routed again) and ended with 0 violations in the third attempt. On its extracted
parasitics the routed database reads -31.2 ps setup and -1.2 ps hold, with 31 detoured nets.

Tree repair: 9 tree nets over 52 ps on those parasitics, the worst the gated leaves
``clknet_2_3__leaf_u_ort.g_entry[24].gclk`` at 73.4 ps and ``clknet_2_3__leaf_u_ort.g_entry[28].gclk`` at 68.7 ps,
the leaf of the reported pin ``u_ort.g_entry[28].word[41]/CLK`` (68.38 ps on the layout of commit 8c5d90d). Each
was split, 3 to 10 loads on a clone 16 to 52 um from the driver, and 18 nets lost their wires. On the global route
estimate of the repaired nets the slowest tree net is ``tree_clone_net_7`` at 53.3 ps (a fill-buffer leaf, 5 of 11
loads, 51.5 um from its driver), and the block reads +23.0 ps setup and -23.3 ps hold. Its route of 27 nets stopped
once on DRT-1231 (``u_stream_table.g_entry[21].limit_q[4]/SE``) and ended with 0 violations in the second attempt
(32 nets; 326, 13, 4 and then 0 violations).

Fix stage, on the tree repair's extracted parasitics: -30.9 ps setup and -6.6 ps hold before its swaps, and no
tree net over its 58 ps target, so no tree driver was swapped (no FLW-0972 or FLW-0973 line). Setup swaps changed
22 cells (worst +10.2 ps, no endpoint under the 10 ps target), hold swaps 3 cells (worst +1.4 ps, one endpoint
under the 6 ps target). The clock buffers over the port registers of clk_core were swapped in eleven steps, but
90 late port registers have no buffer left to swap: they stay from -50.3 to +70.8 ps of the mean arrival (526.7
ps), against the stage's bound of 50.8 ps (sign-off's 58.8 ps less its 8 ps margin); clk_snp's are from -70.7 to
+10.3 ps of its mean. Which leaves set the late side was not traced.

The final stage wrote 6_final.odb and the GDS (runs/taiyi_rpc_full_20_routed.png).

Checks on the final layout, at commit eda9166:

- scripts/check_clock_slew.sh (runs/excerpts/full_20_signoff_timing.txt): no tree pin over 60 ps in any of the six
  mode and corner sessions; worst 51.0 ps at SS at ``macro_clock_buffer_10/Y``, 45.8 ps at TT and 46.1 ps at FF at
  ``u_stream_table.g_entry[22].limit_q[9]/CLK``.
- ``signoff run signoff/taiyi_rpc.toml --only slack,clocks,electrical -j 8`` in a folder of its own:
  ``electrical`` passed 13 of 13 items in 1,030 s, so none of the reported ``taiyi_rpc:electrical:slew`` items is
  over on this layout. ``slack`` passed 42 of 43 items; the 43rd is the pending row ``taiyi_rpc:slack``, under
  which nothing fails, and the command asks for the row to be removed. Its reports read +10.2 ps setup at SS in
  func and +1.4 ps hold at FF in func and shift. ``clocks`` passed 15 of 16 items in 3,298 s and failed
  ``port_skew/func/SS/clk_core``: 70.8 ps (at most 58.8 ps) at ``u_get_front.request_id[5]/CLK`` (597.5 ps against
  a mean of 526.7 ps), 90 of 1,227 port registers over. The partial run's last line is SIGNOFF FAIL, with slack
  failed for its pending row and clocks open under full_15's pending row.

Not run on full_20: the whole ``signoff run`` (and so its verdict), the other own checks and ``make handoff``.
