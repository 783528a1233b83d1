Eighteenth pass: the end flag from next-issue's upper bits
==========================================================

On full_15 and full_17 the routed database misses setup by 111.1 ps, and most of the failing endpoints are the
window bounds of the stream table (``low_q``, ``high_q``) and their clock gate enables. A path read on full_17's
placed database (3_place.odb, placement parasitics, ideal clocks) runs from ``g_entry[15].high_q[1]`` through a
chain of 12 AO and OA cells, the carry of next-issue plus the stride, into the enable of the entry's bound registers.
The end flag of commit 1862a2a is the carry out of that 42-bit add, so the whole carry chain sat on the write select
of every bound.

The change
----------

A stride moves at most 128 lines, so a step leaves the line space only from the last 128 lines at either end. The
flag is now taken from the bits above that block (all ones for a positive stride, all zeros for a negative one) and
a 9-bit add of the block's bits and the stride, which is the carry of the full add without the chain through the
upper bits (commit b392965). The sum that the bound takes is unchanged.

A SAT miter of the old and new expressions in Yosys (``miter -equiv``, ``sat -verify -prove-asserts``, over every
low bound, high bound and stride) passed, and failed when the new form took the carry from bit 6 in place of bit 7.
The miter was run outside the repository.

The mutation check drew a control mutant in the new logic, ``g_view[9].low_sum[7]`` stuck at 1, which stops a
positive stream in entry 9 up to 128 lines before the top of the space, and the bench did not catch it. The bench
case added in commit 0f52fdc runs a stream to each end of the line space in every entry in turn and checks at the host
read port that it reads every line up to the last one inside the space. It fails on that mutant and on its mirror for
a negative stride (each planted in a copy of the RTL), and passes on the RTL. On the new RTL with that case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench-48``
     - pass, all three runs
   * - ``make ci-signoff`` (lock, design, bench, mutants, coverage)
     - pass: 30 of 30 and 19 of 20 control mutants (survivor: the ``adopt3`` reset value), 713 of 713 lines, 326 of
       327 branches
   * - ``make formal``
     - all seven tasks as expected
   * - ``make floorplan-check`` and ``make early`` on the placed database
     - pass (46.1% at floorplan)

Layout
------

full_18 is ``make route`` and then ``make eco`` on 8 threads from an empty build folder, with this RTL and the flow
of commit d7b32d4, whose first ECO round is the same script as the chain's (the stamps of synthesis, detailed route
and the ECO hash equal those of the checkout with this RTL). Lines of the logs are in
runs/excerpts/full_18_route_eco.txt, and runs/taiyi_rpc_full_18_routed.png is the routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_17 (RTL of commit 1862a2a)
     - full_18
   * - global placement, final congestion
     - 1.0505
     - 1.042
   * - tree stage: setup endpoints before repair, setup and hold after
     - 1,614; +10.3 ps, -66.4 ps (hold TNS -8.9 ns)
     - 1,886; +10.0 ps, -67.0 ps (hold TNS -3.6 ns)
   * - tree stage repair time
     - 4,390 s
     - 2,776 s
   * - global route
     - 0 overflow, 1,251,041 um
     - 0 overflow, 1,143,020 um
   * - detailed route
     - 0 violations, 1,021,029 um, 58 minutes
     - 0 violations, 922,465 um and 1,373,434 vias, 54 minutes
   * - routed database, setup and hold (extracted)
     - -111.1 ps, -87.4 ps, 156 slew and capacitance violations
     - -84.2 ps, -81.6 ps, 20 slew and capacitance violations
   * - first ECO round, on its estimate
     - -36.4 ps, -13.4 ps, 2,911 cells changed
     - +5.1 ps, +10.0 ps, 1,823 cells changed (276 setup endpoints to repair)

The first round's estimate is close to full_13's (+4.5 ps and +10.0 ps), the last layout that signed off, where the
fix stage then closed setup and hold. The round's detailed route stopped in its first attempt on a pin without
access point (DRT-1231, ``u_response.g_entry[2].word[394]/D``), as on full_11, full_13 and full_15, and its second
attempt was stopped by hand before it finished, so 5_4_eco.odb was not written. The build folder keeps full_18's stages
through detailed route, and ``make final`` starts again at the ECO round.

Not run
-------

The fix stage, GDS, ``signoff run`` and the own checks on full_18. The netlist and placement differ from full_15's,
so the clock slew of the outstanding-read leaf that full_15 missed has to be read again.
