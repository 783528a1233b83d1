Eleventh pass: a trial of the stream jump, not kept
===================================================

Review row O1 is only partly fixed in the frozen RTL. A consumer that sends one get a cycle lies one line beyond
next-issue at its second get after an allocation, and that get re-allocates the stream, so the stream is allocated
again at every second get and every 256 re-allocations clear every line-valid flop. The eleventh pass tried the
rule that closes the row. A get on its stream's stride whose line lies beyond next-issue, on a stream unchanged since
its G1, moves head and next-issue both to its line plus the stride in the same generation (a jump). It steps no
generation, retires nothing and masks nothing. A bump at the same edge wins over it, and an issue at the same edge
is for the old next-issue and stays live, but the jump's next-issue wins.

The change was made in a clone of commit 98248ad outside the repository: the specification and interface, the
review table, both Murphi models, the reference model, ``rpc_stream_table`` with an assertion on the jump, a
full-rate consumer case in the snoop run, and the register correspondence of the ``adopt3`` equivalence proof. It is
not in the repository, because its layout missed sign-off (below).

Checks of the change
--------------------

All of these ran in the clone on the changed files.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make model``, 4 runs at the sizes of the specification
     - no error found in each: ``messages_paired`` 7,468,032 states (237 s), ``messages_resets`` 5,382,591 states
       (159 s), ``pipeline_snoops`` 25,476,986 states (215 s), ``pipeline_pairs`` 20,332,872 states (223 s). A
       planted fault made the check fail. A second run of the first two gave the same state counts.
   * - the new full-rate consumer case (700 gets one a cycle from a cold start, then a get every two cycles)
     - 36 errors on the frozen RTL (lines of another stream cleared, reads retired); on the changed RTL 708 reads and
       708 fills, none retired, and 99 hits of the 120 slower gets
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (the same two survivors as on the frozen RTL)
   * - ``make formal``
     - all 7 tasks as expected

Flow
----

``make final`` ran from synthesis on 8 threads. Synthesis gave 103,478 cells (frozen RTL: 103,506), and placement,
the clock tree and global route ran as on full_10. The routed database was longer and slower.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_10 (frozen RTL)
     - trial
   * - global route wire length
     - 1,147,618 um
     - 1,179,580 um
   * - detailed route wire length, violations
     - 927,483 um, 0
     - 957,389 um, 0
   * - detoured nets (FLW-0955)
     - 45
     - 40
   * - routed database before the ECO, setup and hold at SS
     - -63.8 ps, -59.5 ps
     - -135.3 ps, -57.2 ps
   * - ECO: cells new or changed, on its own parasitics
     - 892, setup +10.1 ps, hold -1.5 ps
     - 1,253, setup +10.0 ps, hold +10.0 ps
   * - fix stage: routed setup and hold before, after
     - -11.3 ps and +1.6 ps, +10.0 ps and +1.6 ps
     - -53.3 ps and -4.1 ps, -9.0 ps and -4.1 ps (51 swaps, 5 endpoints left under +10 ps)
   * - clk_core port registers against the mean arrival after the fix stage
     - -50.2 to +48.1 ps
     - -71.6 to +66.2 ps, 539 early registers with no shared buffer left to slow
   * - tree pins over 60 ps after the fix stage (the fix stage's own reading)
     - none
     - two nets, 67.0 ps (``clkbuf_3_4_0_clk_core``) and 63.0 ps

The ECO's detailed route stopped
--------------------------------

The ECO's detailed route stopped 5 minutes into its first iteration::

   Completing 60% with 26234 violations.
   Completing 70% with 26234 violations.
   [ERROR DRT-1231] Pin u_ort.g_entry\[6\].word\[19\]$_DFF_P_/D does not have access point
   [WARNING FLW-0961] u_ort.g_entry\[6\].word\[19\]$_DFF_P_/D has no access point, the wires of its cell's 3 nets are routed again

In the ECO script of that time the retry ran in the same process. Its router then reported 73,576 violations after
its first iteration and 26,234 from the fifth on, for 60 iterations that took no time. 26,234 is the count that the
stopped run had reached, so the retry most likely kept the stopped run's markers, which nothing could clear. The
router's source raises DRT-1231 when a worker routes a net with a pin none of whose access points lies inside the
worker's route box. Why that pin's net reached a worker without its access points was not traced.

The ECO now writes its repaired database, whose global routes stay in it as guides, and flow/taiyi_rpc/eco_route.tcl
routes it in a process of its own. After a stop it takes away the wires of that pin's cell, writes the database
back, and the stage runs it again, up to three times. On the trial database the first route stopped at the same pin,
and the second, with 23,295 nets to route instead of 23,292, converged::

   [INFO DRT-0199]   Number of violations = 47342.
   [INFO DRT-0199]   Number of violations = 4954.
   [INFO DRT-0199]   Number of violations = 2997.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 957813 um.

The first attempt took 14 minutes and the second 30.

Sign-off of the trial
---------------------

``signoff run --only slack,clocks,electrical`` on the trial's final database (4 jobs) read::

   fail setup/func/SS: -0.009044 ns (at least 0), u_snoop_cdc.g_copy[0].line_q[14]$_DFF_P_/QN to u_stream_table.g_entry[2].u_window_gate.u_icg/ENA; 4 of 40022 endpoints miss, by 0.03097 ns in all
   fail hold/func/FF: -0.004102 ns (at least 0), u_fill.cpl_q_data[438]$_DFF_P_/QN to u_fill.g_bank[1].g_entry[1].data_q[438]$_DFF_P_/D; 1 of 40013 endpoints miss, by 0.004102 ns in all
   fail slew/func/SS: 15 pins over; worst u_snoop_cdc.g_copy[1].line_q[0]$_DFF_P_/D 0.335 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.076891 ns (at most 0.0588), u_response.write_ptr[2]$_SDFFE_PP0P_/CLK at 0.5341, mean 0.4572; 333 of 1227 port registers over
   fail slew/func/TT: 60.878 ps (at most 60), u_ort.g_entry[18].word[39]$_DFF_P_/CLK; 2 of 19170 pins over

The verdict was ``SIGNOFF FAIL`` on slack, clocks and electrical, the only groups run.

The rest of sign-off (DRC, LVS, IR drop, power, the benches on the netlist) and the project's own checks were not
run on the trial.

Diagnosis and decision
----------------------

The worst setup endpoints are the enables of the stream table's window gates, as on full_10. Sign-off's worst path
came from a snoop line copy through the compare and bump, and the fix stage's worst before its swaps (-53.3 ps)
ended at another entry's window gate enable. The jump adds a term to that enable (``moved`` is ``advance`` or
``jump``), and ``jump`` needs a stride compare at G3, so the path from the G3 registers to the enable is longer than
on the frozen RTL. Which of the paths into the enable the trial's placement made worst was not traced further. The
stride compare can be made at G2 and registered as one bit, since both strides are known there. The misses of the clock tree (a slow tree net, and clk_core port
registers spread beyond 5% of the period on both sides of the mean, 539 of the early ones with no shared buffer left
to slow) and of data slew on the snoop line copies come from the new placement and tree, with margins that were
already thin on full_09. They need a tree built with more margin, which takes several full runs.

The change was therefore not committed, and review row O1 stays partly fixed. The ECO route in a process of its own
was kept, and full_12 rebuilt the ECO and later stages of full_10 with it (runs/full_12_eco_route_hold.rst).

The thirteenth pass (runs/full_13_jump_rule.rst) took the jump into the design with the stride compare registered at
G2 and with wider flow margins, and passed sign-off.
