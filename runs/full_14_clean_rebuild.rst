Fourteenth pass: the fix stage's path cells, and a rebuild from an empty build folder
====================================================================================

full_13 was signed off with every stage built from synthesis by ``make final`` in a clone, but no ``make signoff``
from an empty build folder had run on the RTL with the stream jump. The fourteenth pass is that run. It also carries
a correction of the fix stage, whose setup and hold steps read a timing path's cells in the wrong order.

Fix stage
---------

A timing path's pins, as the stage reads them from the timer, run from the endpoint back through the launching
register to the clock source. Printed for the worst path of full_13's ECO database, they end with::

     39 u_snoop_cdc.g_copy[3].line_q[31]$_DFF_P_/QN     output   SDFHx1_ASAP7_75t_L
     40 u_snoop_cdc.g_copy[3].line_q[31]$_DFF_P_/CLK    input    SDFHx1_ASAP7_75t_L
     41 clkbuf_3_6_0_u_snoop_cdc.line_gclk_clone_1/Y    output   BUFx12_ASAP7_75t_L
     ...
     57 clkbuf_3_5_0_clk_core/Y                         output   BUFx12_ASAP7_75t_L

The setup step took the twelve slowest outputs among all of them, so clock buffers above the launching register
could be swapped to a faster threshold voltage after the stage had balanced the port registers, with no second look
at the port registers. The hold step was written to keep to the data path, but it kept the launching register and
the clock buffers above it, and dropped the data cells.

Commit 60d8cd2 read both steps only as far as the launching register or macro. On full_13's ECO database this made
the same 25 swaps as before and wrote a byte-identical database, because full_13's setup step had swapped no clock
buffer and its hold step only launching registers and input buffers. On full_11's ECO database, where the old setup
step had swapped two clock buffers (``clkbuf_0_u_snoop_cdc.line_gclk`` and ``clock_split_13``), the setup step then
ended at -5.3 ps instead of +1.2 ps. The old step's result, read by the new stage with no steps, had the clk_core port
registers unchanged at -49.2 to +47.9 ps of the mean arrival, so those two swaps had cost nothing at the ports.

Commit 95559ed therefore lets the setup step try clock buffers above the launching register again, and keeps such a
change only if every port register of both clocks stays inside the bounds that the balance left. The hold step keeps
to the data path. The stage now also prints the port spread after its last swap (FLW-0982).

.. list-table::
   :header-rows: 1

   * - ECO database
     - stage of f0b14a3
     - 60d8cd2
     - 95559ed
   * - full_11 (trial), setup after the setup step
     - +1.2 ps, 57 swaps
     - -5.3 ps, 59 swaps
     - +1.2 ps, 57 swaps
   * - full_11, hold after the hold step
     - +6.5 ps, 6 swaps
     - +6.5 ps, 6 swaps
     - +6.5 ps, 6 swaps
   * - full_11, clk_core port registers after the swaps
     - -49.2 to +47.9 ps
     - -49.2 to +47.9 ps
     - -49.2 to +47.9 ps
   * - full_13, setup and hold
     - +10.0 and +6.1 ps, 25 swaps
     - the same database
     - the same database, port registers -50.3 to +48.5 ps

The full_11 runs were made on 4 threads in a copy of that pass's build folder outside the repository, the full_13
runs by ``make fix final`` on 8 threads in full_13's clone. The port check of commit 95559ed rejected no swap in
either database, so it has not been seen to reject one.

Tree stage
----------

The stage report of full_13's tree (``make cts-report``, placement parasitics) reads setup -13.8 ps on 16 endpoints
and hold -66.2 ps at SS and -67.0 ps at FF. The worst setup path runs from ``u_get_front.g3_train_q`` to
``u_detector.g3_word[43]``. The launching register's output drives ``hold15782`` (HB4xp67, 132.2 ps), one of the 8,569
delay cells of the stage's hold repair, and the launching clock arrives 34 ps after the capturing clock, through a
clone of the G3 clock gate of ``rpc_get_front``. The tree log's -18.4 ps was read before the detailed placement that
follows the hold repair. The ECO and the fix stage close setup and hold on the routed database.

Sink arrival on full_13, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Clock
     - after the tree stage
     - final database
   * - clk_core, 20,423 sinks
     - 287.7 to 707.2 ps
     - 246.6 to 678.7 ps
   * - clk_snp, 202 sinks
     - 302.9 to 482.3 ps
     - 298.6 to 475.2 ps
