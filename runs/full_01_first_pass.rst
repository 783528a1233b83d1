First full pass
===============

The first run past placement, on the RTL of place_03 and the flow of commit 077dd85 (8 threads, machine load 7 to
13 from other work). It was rebuilt from synthesis once, because the new clock-path slew limit in the mode SDCs is a
synthesis input, and gave the same placement as place_03 (clk_core -75.1 ps at global placement). The 3_6 repair
of placement is no longer on the main path, since it adds hold buffers against ideal clocks.

Clock tree
----------

The stock tree gave setup WNS -310 ps on a copy of the placement, with the worst paths at clock gate enables.
18,400 of the 20,000 flops sit behind 145 clock gates, and each large gate drove an H-tree of four levels after an
ICGx1, so a gate was clocked up to 316 ps before its registers. The tree builder also put the macros on a tree of
their own, and hung on the nearest ungated leaf, seven data macros shared one leaf up to 166 um away. The fixes in
the tree stage:

* gates that drive more than 64 registers are split into clones placed at their registers' centre (294 clones),
* sink clusters are at most 40 um across (the tool's default is 168 um),
* the macros' clock pins are taken off for the build, and each macro then gets a BUFx12 of its own from the nearest
  leaf that no clock gate sits above,
* a clock port net slower than the target gets one BUFx12 at its pin. An earlier trial with the tool's long-wire
  repair after the tree inserted up to eight small buffers in single branches and left -187 ps of hold between two
  flops of one fill entry, so it was dropped.

The constraints are read again once the tree is built, then both corners are repaired (setup margin 10 ps, hold
margin 20 ps, 30% of the failing endpoints in each pass). The repair put in 9,235 hold buffers.

Global route
------------

The first global route ended with congestion::

   M6   986149  126970  12.88%  2 / 0 / 135
   Total 7211395 1982103 27.49%  9 / 5 / 161
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow was horizontal, over the macro band (x 200 to 280 um, y 20 to 120 um) and at the west edge of the
history macro. The macros block M1 to M4, so horizontal routes over the band have only M6, which also carries the
straps and the bump bars. M6 is now derated to 0.10 and M4 to 0.15 (the platform sets 0.25 on every layer), and the
second global route had no overflow on any layer (1,258,095 um of wire). Before it, scan_en was found without a
buffer tree: 19,309 scan-enable pins on the port net, because its case analysis hides it from repair. One repair
with the case analysis lifted gave it 900 buffers. Tree nets still over 50 ps were split once more (31 nets).

Figures
-------

Slow and fast corner, placement parasitics. The timer's figures on global-route parasitics were not believed
(single wires of 650 to 1,373 ps on nets of a few fF), and their cause was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (4_cts)
     - after global route (5_1_grt)
   * - clk_core setup WNS, slow / fast
     - -41.5 ps (11 endpoints) / +164.8 ps
     - -51.9 ps (114) / +200.1 ps
   * - clk_core hold WNS, slow / fast
     - -42.9 ps (89) / -47.0 ps (981)
     - -81.6 ps (550) / -71.9 ps (1,543)
   * - clk_snp setup, hold WNS (slow)
     - +519.8 ps, +45.0 ps
     - +519.9 ps, -2.0 ps
   * - clock pins over 60 ps, slow
     - 11 clk_core (worst 81.0 ps), 5 clk_snp
     - 1 (63.0 ps, history macro buffer)
   * - sink arrival clk_core / clk_snp
     - 322.6 to 559.4 ps / 286.5 to 311.2 ps
     - 340.0 to 620.4 ps / 313.7 to 397.8 ps
   * - instances, utilization
     - 133,503, 50.0%
     - 134,434, 50.5%
   * - SLVT share
     - 0.8%
     - 0.8%
   * - run time, peak memory
     - 29 min, 2.8 GB
     - 16 min, 4.4 GB

The worst setup path after the tree runs from the port ``cpl_valid`` (590 ps of external delay) to the enable of
a clone of ``u_fill.u_cpl_gate``, whose enable net now reaches 17 clones. An input that feeds a clock gate enable
directly leaves the least room, so the completion intake needs a registered enable or fewer clones. The clock
skew of the gated trees (clk_core sinks 340 to 620 ps) drives most of the hold repair, and splitting slow tree nets
before global route made hold worse.

Detailed route
--------------

Detailed route (ORFS 5_2, 8 threads) took 1 hour 36 minutes at a peak of 21.9 GB. It converged from 65,827
markers after iteration 0 to 16,517, 14,198, 119 after iteration 4 and 27 after iteration 5, and then held one
marker to the end (iteration 64)::

   violation type: Metal Spacing
   srcs: inst:u_line_buffer.u_bank0_tag.u_macro net:u_line_buffer.u_bank1_tag.read_data\[0\]
   bbox = (217.8920, 100.3200) - (217.9160, 100.3680) on Layer M4

It lies where the two stacked tag macros meet: the first read data pin of the upper macro is routed on M4 within
spacing of the lower macro's obstruction. The ECO stage was not run, since its repair and incremental route had
not been tried and would not have finished in the time left. The routed and filled database went to fill, GDS
and extraction as it was, by the ORFS steps that the final stage runs (5_route is then a copy of 5_3_fillcell, as
in the stock flow). The GDS is 6_final.gds of this run, 313,773 instances with fill.

The global-route stage's clock buffers are named clock_split_N, and so were their output nets, so the routed
netlist holds a wire and an instance of one name in one scope, which no Verilog simulator reads. The net names
are fixed in commit 6da4987, which rebuilds global route, so the next pass has it. The four-state and scan shift
simulations of this pass fail on it (see below).

Sign-off and own checks
-----------------------

``signoff run signoff/taiyi_rpc.toml -j 8`` on this layout took 32 minutes and ended::

   SIGNOFF FAIL taiyi_rpc (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings,
   routing, power, ir, drc, parasitics, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result on full_01
   * - lock, size, design, bench, coverage, mutants, placement, grid, macros, lvs, corners, sdc, constrained,
       exceptions, goals
     - pass (lvs traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck)
   * - rtl, equiv, structure, crossings, gatesim (final netlist), power, ir
     - error: the final netlist does not read, ``clock_split_1`` is both a wire and an instance
   * - parasitics
     - 31 of 127,054 nets without parasitics, the same clock_split nets
   * - slack
     - setup -2.456 ns at SS (2,704 endpoints), hold -0.167 ns (331 endpoints)
   * - electrical
     - 1,835 pins over the slew limit at SS (worst 2.84 ns), 36 over the capacitance limit
   * - clocks
     - clock pin slew 415.4 ps at TT (22 pins over 60 ps), clk_core port skew 62.2 ps against 58.8 ps
   * - drc
     - 21 markers of M6.AUX.3 (M6 may not bend) near x = 298.6 um, on 131 of 651 windows
   * - routing
     - the one M4 spacing marker of detailed route
   * - record
     - no runs/signoff.csv yet

The worst setup path runs from ``u_snoop_cdc.snoop_line[24]`` into the stream table, and 1.33 ns of it is one net
of 112 fF driven by a BUFx3. The stage report on global-route parasitics had given -2,561 ps, which was put aside as
not credible, and the routed figure came close to it. The placement parasitics that the tree and global-route stages
were judged on did not show the detours.

Analysis of the routed layout
-----------------------------

The routed wire of each signal net in 6_final.def was compared with the half perimeter of its pins' box. 430 nets
were longer than twice their half perimeter plus 40 um, and nearly all of them had pins between x = 160 and 240 um
and y = 40 and 130 um, in the channel between slice 3 and the tag column and in the channel of slice 3::

   net          routed    half perimeter   wire by layer (um)
   net14179     589.6 um  53.9 um          M2 72, M3 234, M4 224, M5 54, M6 6
   net11189     539.8 um  57.1 um          M2 111, M3 285, M4 127, M5 12, M6 4
   _013611_     528.2 um  48.5 um          M2 86, M3 224, M4 161, M5 53, M6 2

net14179 is the 112 fF net of the worst path. The cells in the tag channel were the tag check's registers and parts
of the stream table (``u_stream_table.g_entry[22].low_q``, ``u_get_front.g3_line``), and their nets to the rest of
the stream table could only cross the tag column on M6 or run round it on M3 and M4. The global-route guides of the same run
hold only 15 nets that long, so the detours were made by the detailed router, where the derated M4 and M6 had let
the guides promise more room than the channel had. The tag macros faced west into that channel as planned, away from
the logic that reads them. The next pass mirrors them so that their pins face
east, and places them back to back with slice 3, which removes the channel (design review row O2).

The 21 M6.AUX.3 markers lie on seven VDD M6 straps at x = 298.63 um, three each. pdngen ends those straps at their
last M5 strap (x = 298.632 um), and the M7 strap wire at x = 298.624 to 298.656 um took V6 cuts there whose M6 pad
(0.054 um wide) reaches past the strap's end, which bends the M6 shape. The grid script now cuts an M6 strap only
where it covers the whole pad.
