Sixteenth pass: a second ECO round on full_15's ECO database
=============================================================

full_15 ended ``SIGNOFF FAIL`` on setup (-43.6 ps, 28 endpoints), hold (-3.7 ps, 1 endpoint) and clock slew
(82.5 ps at TT on one gated leaf of the outstanding-read table) (full_15_line_space_ends.rst). This pass adds a
second ECO round as a flow stage (``make eco2``) and tries it. It did not get past its first repair, so it is not
part of the chain to GDS, and no sign-off was run.

The stage
---------

``make eco2`` runs eco.tcl again on the first round's routed database (5_4_eco.odb), with these settings of the
round (mk/flow.mk, ``ECO2_ROUND``):

- ``ECO_BUFFERING=1``: the setup repair may buffer and clone gates. The first round keeps
  ``-skip_buffering -skip_gate_cloning``.
- ``ECO_SPLIT_SLEW=55``: after the tree drivers are sized, every tree net still over 55 ps is split as the tree
  stage splits its nets (clock_split.tcl), and the drivers are sized again, before the timing repair.
- ``ECO_DETOURS=1``: the 40 detoured nets are routed again.

The first round's settings are unchanged in effect (``ECO_BUFFERING=0``, ``ECO_SPLIT_SLEW=0``). The new switches
changed eco.tcl, so make rebuilt the first round on 8 threads. Its repair gave the same figures as full_15's: 2,911
cells new or changed, -36.4 ps setup and -13.4 ps hold on its estimate, and its detailed route stopped once on a pin
without access point (DRT-1231) and finished at the second attempt (runs/excerpts/full_16_second_round.txt).

The second round
----------------

The round read -79.2 ps of setup and -20.3 ps of hold on the extracted parasitics of 5_4_eco.odb, as full_15's fix
stage did, and 0 slew and capacitance violations. Its global route of the whole design, which gives the nets that
the repair changes their estimate, misses a pin of 42 nets: ``estimate_parasitics -global_routing`` warns
``EST-0026 Missing route to pin`` for each of them, among them signal nets of the stream table, five clock
tree nets, one split clock net and one clock delay net. The first slew repair (``repair_design``) then stopped on such nets with
``RSZ-0074`` one at a time. eco.tcl leaves each of them as routed and starts the repair again, but gives up after 10
tries, and the 11th net ended the stage. The same happened in a trial of the round on 4 threads on a copy of
full_15's 5_4_eco.odb.

What follows from it, not yet run:

- The 42 nets are known before the repair from the EST-0026 warnings, so the round can leave them all as routed at
  its start, and the bound of 10 tries is too low for a database with an ECO behind it. The nets whose pins RSZ-0074
  named are not all among the 42 (``_029495_``, ``_029607_``, ``_083366_``, ``net8950``, ``net9618`` and ``net9684``
  are not), so the retry stays.
- The setup repair with buffering was tried on full_15's fixed database, outside the flow and without placing or
  routing (runs/excerpts/full_15_second_round_trial.txt): +10.0 ps on its estimate. It has not run on 5_4_eco.odb.

The slow clock leaf
-------------------

full_15's slowest clock pins are all on one net, ``clknet_2_3__leaf_u_ort.g_entry[27].gclk``, read on 6_final.odb
with 6_final.spef: a BUFx24 at SLVT (after the fix stage) at (255.0, 185.2) um drives 19 flops spread over
x 242.0 to 272.6 um and y 183.9 to 197.4 um, with 14.7 fF of wire and 6.4 to 8.8 fF of pins. The slowest pins,
84.1 ps (``word[30]``) and 82.6 ps (``word[33]``), are the flops at the far west end, 13 um from the driver on the
other side of it from most of the loads. The driver already is the largest tree buffer, so the net is wire-limited,
and splitting it is the step that the second round's ``ECO_SPLIT_SLEW`` adds. The net above it,
``clknet_0_u_ort.g_entry[27].gclk``, reads 29.8 ps at its slowest pin.

State of the build folder
-------------------------

build/ holds full_15's databases through detailed route and full_15's 6_final files, the rebuilt first-round
database 5_4_eco.odb and the stopped round's logs. full_15's fix database was removed by the first round's rebuild,
so ``make final`` runs the fix stage and the final stage again from 5_4_eco.odb.
