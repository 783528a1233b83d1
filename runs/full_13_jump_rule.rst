Thirteenth pass: the stream jump, with wider flow margins
=========================================================

The eleventh pass (runs/full_11_jump_rule_trial.rst) tried the stream jump that closes review row O1 and missed
sign-off on setup, hold, port skew, clock slew and data slew. The thirteenth pass rebuilt every stage from synthesis
with the jump and with five changes aimed at those misses, and is the first pass of the jump to reach sign-off.

Changes
-------

Commit d24ff52 brings the jump into the design: the specification, interface, review table, both Murphi models,
the reference model, the testbench case of a consumer at one get a cycle, and ``rpc_stream_table`` with its
assertion, as in the trial. One change was made to the trial's RTL. The trial compared the detector's stride with
the stream's at G3, on the path into every window gate enable. The detector now also gives its G2 stride
(``g2_stride``), the stream table compares it with the stream's G2 stride and registers the result
(``stride_match3``), so the jump term at G3 is an AND of registered bits. The register correspondence of the
``adopt3`` equivalence proof takes ``stride_match3`` in place of the trial's ``stride3``.

Commit f0b14a3 changes the flow:

* The tree stage sizes its drivers to 45 ps instead of 50 ps. On the trial's tree, the upper net of
  ``clkbuf_3_4_0_clk_core`` read 49.0 ps at the tree stage and 68.3 ps routed.
* The tree stage sizes its drivers once more after it splits slow nets, since a split buffer is a BUFx12 and can
  be slow on its own net. On the trial's tree ``clock_split_81`` read 105.4 ps at the tree stage.
* The ECO repairs slew and load once more after its hold repair, and its repair has a slew margin of 10%. On the
  trial, ``place10203`` (BUFx2) drove 5 pins at 335 ps after the ECO, once the setup repair had removed a buffer
  behind it.
* The fix stage balances port registers on both sides. Early registers get clock buffers swapped to RVT, under a
  clock gate starting from the buffer nearest the gate, and late registers get buffers swapped to SLVT, on the
  ungated tree starting from the buffer nearest the register. The former version looked for one buffer shared by
  every early register, and on the trial the early registers of two gates shared none.
* The fix stage's setup step tries the twelve cells with the slowest output slews on each path, launching
  register included, instead of six.

The last two changes were tried first on the trial's ECO database, in a copy outside the repository:

.. list-table::
   :header-rows: 1

   * - Figure on the trial's ECO database
     - fix stage of the trial
     - fix stage of commit f0b14a3
   * - setup, worst
     - -53.3 to -9.0 ps (51 swaps)
     - -53.3 to +1.2 ps (57 swaps)
   * - hold, worst at SS and FF
     - -4.1 ps (no hold step)
     - -1.5 to +6.5 ps (6 swaps)
   * - clk_core port registers against the mean arrival
     - -71.6 to +66.2 ps
     - -49.2 to +47.9 ps (8 steps, 16 buffers)

The setup step took 19 minutes there, against 50 minutes when every cell of the path was tried (+2.3 ps).

Flow
----

``make final`` ran from synthesis on 8 threads in 2 h 46 min, in a clone of the commit, whose build folder the
checkout then took over. Synthesis gave 102,363 cells and the floorplan a starting utilization of 46.29%.

The tree stage added 267 clock gate clones, sized 59 and 42 drivers, split 40 and 57 slow nets, and sized 33 and 1
drivers after the splits. Its repair left setup at -18.4 ps (``u_get_front.u_g2_gate.u_icg_clone_1/ENA``) and
hold at -64.8 ps on placement parasitics, where full_10 had +10.1 ps and -61.6 ps. Global route had no overflow
(1,150,560 um), and the detailed route converged to 0 violations (930,979 um) in 56 minutes, with 40 detoured nets
(full_10: 45).

The ECO read the routed database at -114.2 ps setup and -101.2 ps hold (trial: -135.3 ps and -57.2 ps)::

   [INFO FLW-0957] 34 tree nets over 45 ps, 32 drivers sized up
   [INFO FLW-0957] 18 tree nets over 45 ps, 14 drivers sized up
   [INFO FLW-0952] 2302 cells new or changed (266 threshold voltage alone), 2353 nets to route again
   [INFO FLW-0953] after the eco, repair parasitics: worst setup slack 4.5 ps, worst hold slack 10.0 ps

Its second slew repair found nothing to change. Its detailed route stopped once on a pin without access point, and
the second attempt converged::

   [ERROR DRT-1231] Pin u_ort.g_entry\[59\].word\[24\]$_DFF_P_/D does not have access point
   [WARNING FLW-0961] u_ort.g_entry\[59\].word\[24\]$_DFF_P_/D has no access point, the wires of its cell's 2 nets are routed again
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 931805 um.

The fix stage found no tree net over 58 ps, so it swapped no tree driver. It read::

   [INFO FLW-0971] routed database: worst setup slack -13.2 ps, worst hold slack -0.4 ps
   [INFO FLW-0974] clk_core: mean arrival 476.1 ps, port registers from -73.1 to 49.2 ps of it
   [INFO FLW-0977] 217 port registers of clk_core outside the bound: 1 clock buffers swapped to R, clkbuf_0_u_response.out_gclk
   [INFO FLW-0977] 217 port registers of clk_core outside the bound: 2 clock buffers swapped to R, clkbuf_1_1_0_u_response.out_gclk clkbuf_1_0_0_u_response.out_gclk
   [INFO FLW-0977] 132 port registers of clk_core outside the bound: 4 clock buffers swapped to R, ...
   [INFO FLW-0974] clk_core: mean arrival 476.9 ps, port registers from -50.3 to 48.5 ps of it
   [INFO FLW-0974] clk_snp: mean arrival 326.8 ps, port registers from -6.0 to 45.1 ps of it
   [INFO FLW-0979] setup: 18 cells changed, 0 endpoints left below 10.0 ps, worst setup slack 10.0 ps, worst hold slack -0.4 ps
   [INFO FLW-0981] hold: 7 cells changed, 0 endpoints left below 6.0 ps, worst setup slack 10.0 ps, worst hold slack 6.1 ps

make signoff
------------

In the checkout, on commit f0b14a3 with full_13's build folder, ``make signoff SIGNOFF_RECORD=--record`` found
every stage up to date and ended with every step passed (runs/excerpts/full_13_signoff.txt)::

   SIGNOFF PASS taiyi_rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed, verdict SIGNOFF PASS

The lock check passed in the same run, the record check wrote the run's figures to runs/signoff.csv, and
signoff/pending stayed empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_11 (trial, slack, clocks and electrical only)
     - full_12 (frozen RTL)
     - full_13
   * - setup, func at SS
     - -9.0 ps
     - +10.0 ps
     - +10.0 ps, history macro read data to ``u_detector.g3_word[43]``
   * - hold, worst of both modes and three corners
     - -4.1 ps at FF
     - +6.75 ps at FF
     - +5.9 ps at FF, ``cpl_data[33]`` to ``u_fill.cpl_q_data[33]``
   * - port skew at SS, clk_core and clk_snp
     - 76.9 ps (333 registers over) and not read
     - 50.2 ps and 29.2 ps
     - 50.3 ps and 44.9 ps
   * - clock pin slew at SS, TT and FF (own check at SS and FF)
     - 60.9 ps at TT, 2 pins over
     - 59.7, 58.1 and 59.0 ps
     - 56.6, 54.9 and 55.7 ps
   * - worst data slew at SS
     - 335 ps, 15 pins over
     - 317.2 ps
     - 288.6 ps
   * - IR drop, VDD and VSS
     - not run
     - 1.95% and 1.58%
     - 1.97% and 1.64%
   * - power, workload at TT
     - not run
     - 68.52 mW
     - 68.91 mW
   * - SLVT cells, own check
     - not run
     - 1,140 of 123,459
     - 1,388 of 123,126
   * - routed wire length
     - 957,813 um
     - 928,076 um
     - 931,805 um
   * - coverage, lines and branches
     - 3 of 3 items
     - 698 lines, 307 of 308 branches
     - 706 lines, 325 of 326 branches
   * - mutants caught, all and control
     - 2 of 2 items
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20 (the ``adopt3`` reset value survives, proved equivalent by ``make formal``)

Checks of the RTL change, run in the clone on commit d24ff52: the benches 16 of 16, ``make model`` with no error
found in each of its four runs (7,468,032, 5,382,591, 25,476,986 and 20,332,872 states, the same counts as the
trial's models), ``make formal`` with all 7 tasks as expected, and coverage and mutants as above.

``signoff run --release`` on the same databases (commit 1b8d74d) ended ``SIGNOFF PASS taiyi_rpc: 29 passed``,
with its record check matching all 18 figures of runs/signoff.csv (runs/excerpts/full_13_release.txt). The hand-off
views were written again from full_13's final database by ``make handoff``.

What was not done
-----------------

The stages were not built in the checkout itself, and no run from an empty build folder was made on these commits.
The new fix stage was tried on full_11's ECO database, but no sign-off ran on that copy. The tree stage's change to
45 ps and the ECO's second slew repair were not tried apart from the rest, so their separate shares in the better
slews are not known. The tree stage's setup after repair (-18.4 ps) and hold (-64.8 ps) were worse than on full_10,
and the routed database before the ECO had hold at -101.2 ps (full_10: -59.5 ps). The ECO and the fix stage closed
both, but why the tree stage's repair did not reach its setup margin on this tree was not traced.
