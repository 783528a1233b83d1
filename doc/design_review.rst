Taiyi-RPC design review
=======================

The plan was reviewed before any design work, with the requirements and the plan as the only inputs. The review worked
concrete cases through the plan step by step (normal traffic, resets, errors and full queues, area and pin counts,
timing budgets, the clock and power plans) and kept only the faults that a failing case showed. R1 to R12 are those
faults, and S1 to S5 come from a second review of the plan, worked in the same way. O1 and O2 are faults of the design
as built. Every fix is part of the Taiyi-RPC specification, the Taiyi-RPC interface or the Taiyi-RPC integration
notes. Testbench runs are named by their ``+test`` and ``+part`` arguments, and protocol model runs by the names of
the ``make model`` checks, whose results stand in the Taiyi-RPC specification, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot holds a line from an earlier life of a stream whose generation has come round to the same value. A get
       reads the slot at G1, the stream issues or fills that line before G3, and the check passes with the old data.
       With a stride of 2 lines the line can lie in the window without ever being issued, and hits directly.
     - serious
     - 8-bit generation, and every line-valid flop cleared when any generation wraps. A hit needs line-valid set at G1
       and no clear of the slot before G3, so a clear at the edge that ends a get's G1 or G2 turns its lookup into a
       miss.
     - ``make model`` runs ``pipeline_snoops`` and ``pipeline_pairs`` (G1 sample and G3 check, and the wrap clear in
       ``pipeline_pairs``), and run ``snoop`` with ``+part=wrap`` (one stream's generation wrapped with old lines left
       valid, then gets raced against the issue and the fill of those lines)
   * - R2
     - A snoop for next-issue is compared while the arbiter issues that line. A window that excludes next-issue finds no
       match, the read stays live, and its fill of old data later hits.
     - serious
     - The snoop compare runs from head up to and including next-issue, mirrored for a negative stride.
     - ``make model`` run ``pipeline_snoops`` (issue in the compare cycle), and run ``snoop`` with ``+part=race`` (a
       snoop for next-issue timed into the issue cycle with old data returned, after which a get of the line must
       miss)
   * - R3
     - Gets A0, B0, A1 arrive in consecutive cycles. A1's history read and A0's write fall on the same edge, A0 is no
       longer in a forwarded stage, and source A learns twice its stride with full confidence.
     - serious
     - The G3 history write is held one more cycle in G4, and G2 forwards from G3 and G4, youngest first.
     - run ``protocol`` (gets of two sources interleaved in consecutive cycles, with strides of 1, -1 and 2, and
       interleaved consumers that must hit, checked against the reference model)
   * - R4
     - Back-to-back gets of one source both cross the confidence threshold and allocate two streams. A stream replaced
       between a get's G1 and G3 has its head moved by another source's get. A bump during a get's G2 leaves head past
       next-issue.
     - serious
     - A new allocation is forwarded to younger gets of the source. A get whose stream was bumped, replaced or freed
       after its G1 does not advance head, and a bump wins over a head advance at the same edge.
     - ``make model`` runs ``pipeline_snoops`` and ``pipeline_pairs``, and run ``protocol`` (assertions of one stream
       per source and head never past next-issue, with snoops timed to G1, G2 and G3 of a get and a replacement during
       a get)
   * - R5
     - A tag is held for the host latency plus about 8 cycles of the block's own loop. At a host latency of 64 cycles
       the read rate is 64/72 lines a cycle, and both throughput goals miss.
     - serious
     - A tag is freed at completion intake, so its loop is L + 3 cycles (L + 4 with a registered free-tag search) and
       64 tags sustain one read a cycle for L up to 60. The workload's host model answers within 56 cycles, and the
       reset ``DEPTH`` of 64 lines covers the depth loop of L + 8 cycles.
     - run ``workload``, printing both throughput figures with the host model at 56 cycles
   * - R6
     - A core reset clears the core half of the snoop FIFO while the snoop half keeps its pointers. The snoop half then
       acknowledges snoops that were never applied, or a popped snoop is cleared without an acknowledgement.
     - serious
     - The core half of the snoop FIFO and the ``snp_done`` return are reset only by ``rst_snp_n``. During a core reset
       snoops are drained and acknowledged without effect. The snoop reset's minimum length covers both halves.
     - ``make model`` runs ``messages_paired`` and ``messages_resets``, and run ``resets`` with ``+part=core``
       (``rst_core_n`` asserted in every core cycle of one snoop's life, with the count and order of ``snp_done``
       checked against the accepted snoops)
   * - R7
     - The block holds every credit while idle and a core reset alone zeroes the count. The bridge, not reset, returns
       no credit, and no read is issued again.
     - serious
     - ``rst_core_n`` also resets the bridge's interface to the block, and after it the bridge grants credits as at
       power-on and returns no completion for an earlier read.
     - ``make model`` run ``messages_resets`` (credits conserved across core resets), and run ``resets`` with
       ``+part=core`` (core reset while idle and in mid-traffic, with the host model under that rule, after which
       reads and hits resume)
   * - R8
     - With the reset re-registered in each unit, ``get_ready`` is still high at the first edge after ``rst_core_n``
       falls, and a get is accepted at the edge that clears G0. ``cpl_ready``, ``hrq_valid`` and ``snp_ready`` behave
       alike.
     - serious
     - The port handshake registers take the reset straight from the synchronizer, one stage ahead of the units, and
       open only once the units are out of reset.
     - run ``resets`` with ``+part=phase`` (every valid held high, each reset asserted at every phase of a cycle, with a
       check that no handshake happens while the logic behind it is in reset)
   * - R9
     - With one IR feed point per bump on a bundle of separate M7 wires, all of a bump's current passes the V6 cuts of
       one wire. A resistive-grid estimate at 33 to 40 mW gave a worst drop of 3.0 to 3.6%.
     - serious
     - Every M7 wire of the rail's strap under a bump cell is a feed point, the wires are tied by M6 bars under the
       bump, and each strap has at least 16 wires. The estimate then gave 2.5 to 2.7%.
     - sign-off IR check, fed along every wire of the rail under each bump cell, read at the corner farthest from a VDD
       bump (run once, on the first full pass, where it could not read the netlist, so no drop was computed)
   * - R10
     - The free M7 tracks come in pairs 64 nm apart. V6 cuts at the same height on both wires of a pair stand 32 nm
       apart against the 45 nm rule V6.S.1-2-3.
     - serious
     - The grid script staggers the V6 cuts of each pair, or joins the pair at alternate M6 straps, and sets the cut
       pitch.
     - DRC deck on a grid-only layout (run on an early floorplan, with no V6.S.1-2-3 marker), then the sign-off DRC
       check on the first full pass (131 of 651 windows, no V6.S.1-2-3 marker)
   * - R11
     - The plan's own registers come to about 18,500 flops, 4,300 to 6,700 um2 alone, against 8,100 um2 planned for all
       cells. Hold buffers on the macro inputs add about 7,000 instances.
     - minor
     - The cell area estimate is about 10,000 um2 and the die about 275 x 183 um. The outline and bump grid are
       recomputed from the first synthesis.
     - first synthesis (flop count and cell area) and the placed instance count after hold repair, recorded in the run
       records First full-size placement and Placement at 24 streams, and the first full pass (9,235 hold buffers
       in the tree stage, 126,673 cells routed)
   * - R12
     - The in-block port budget was given only for the south edge (706 ps). The 590 ps north ports leave 586 ps and the
       750 ps east ports leave 917 ps.
     - minor
     - The plan gives all three budgets.
     - sign-off port budget checks in ``func`` mode at the slow corner (constrained passed on the first full pass,
       while slack and port skew failed there)
   * - S1
     - A line read again straight after its snoop can return the old data, which then hits after the host's write,
       because ``snp_done`` crosses back to ``clk_snp`` while the new read races the write.
     - serious
     - The host coherence agent makes a write visible to reads through the bridge before it presents the snoop of the
       line.
     - run ``snoop`` with ``+part=race`` (a line read again just after its snoop), and ``make model`` runs
       ``messages_paired`` and ``messages_resets`` (each write visible before its snoop is sent)
   * - S2
     - Lines read while the snoop domain is in reset can be stale, because their snoops cannot be accepted, and they
       still hit after the reset.
     - serious
     - While the core half of the snoop FIFO is in reset every lookup misses and issue is masked, and every stream is
       bumped at the release.
     - run ``resets`` with ``+part=snoop`` (host writes of buffered lines while the snoop port is closed, snooped after
       the reset), and ``make model`` run ``messages_resets``
   * - S3
     - Credits that the bridge grants just after a core reset, while the block's credit count is still in reset, are
       lost.
     - serious
     - The bridge holds ``hrq_credit`` low up to and including edge 8 after the reset. The block counts credits from
       edge 8, or from edge 9 when its synchronizer takes the release one edge late.
     - run ``resets`` with ``+part=core`` (every credit granted from edge 8 on must count, and a get and a completion
       presented at edge 8 must be taken, with the release taken at edge 0). A release taken at edge 1 is not
       simulated.
   * - S4
     - A consumer that overtakes its stream leaves head behind next-issue. The window stays full and the stream never
       prefetches again.
     - serious
     - A get on its stream's stride whose line lies beyond next-issue moves head and next-issue past it (a jump,
       row O1), and any other get on stride outside the window re-allocates the stream.
     - run ``protocol`` (a consumer that overtakes its stream at full rate and goes on at a lower rate, after which it
       must hit), and run ``stress`` (with every stream table entry in use, every consumer jumps past its stream, in
       two passes 64 lines apart, and must hit again)
   * - S5
     - A core reset drops gets that were accepted and not yet answered, with no rule for recovering them.
     - serious
     - The receive pipeline treats each of them as a miss and sends it to the normal read path.
     - run ``resets`` with ``+part=core`` (a core reset with gets in every stage, checked against the receive pipeline
       model)
   * - O1
     - A consumer that has caught up with its stream, with gets one or two cycles apart, reaches next-issue before the
       stream has issued that line. Each such get is on stride and outside the empty window, so it re-allocates the
       stream. The stream issues nothing ahead, every get misses, and the generation steps at each get and wraps every
       256, clearing every line-valid flop of the block. One source at one get every two cycles from a cold start gave
       498 re-allocations and no hit in 500 gets.
     - serious
     - Fixed in two steps. A get at next-issue moves head to next-issue and does not re-allocate, as in the protocol
       models, and the same source then gave 1 re-allocation and 471 hits. At one get a cycle a new stream is masked
       for a cycle, so the second get after an allocation lies one line beyond next-issue and re-allocated again (249
       re-allocations in 500 gets). Such a get, on its stream's stride and beyond next-issue, now jumps instead. Head
       and next-issue both move to its line plus the stride in the same generation, with no bump, and the reads
       already issued stay live but lie behind the new head and never hit. A get behind head, or one whose stream
       changed after its G1, still re-allocates, and a bump at the same edge wins over the jump. At one get a cycle
       the stream then keeps its generation and issues level with its consumer, whose gets miss until it slows.
     - ``make model`` runs ``pipeline_snoops`` and ``pipeline_pairs`` (the jump, with an issue and a bump at its
       edge) and ``messages_paired`` and ``messages_resets`` (the jump as one step), and run ``snoop`` with
       ``+part=wrap`` (a consumer two cycles apart in each direction must keep its stream, hit, and leave another
       stream's lines valid, and a consumer of 700 gets one a cycle from a cold start must have none of its reads
       retired and leave another stream's lines valid, then hit once it slows to a get every two cycles)
   * - O2
     - The tag macros faced west, as planned, across a channel between slice 3 and the tag column. The tag check and
       parts of the stream table were placed in that channel, and their nets could reach the rest of the stream table
       only over the column on M6 or round it. The first full pass routed 430 nets at two to ten times their length,
       and setup missed by 2.46 ns at the slow corner.
     - serious
     - Partly fixed. The tag macros are mirrored, pins east towards the hit logic and the stream table, and stand
       back to back with slice 3, so the channel is gone. On the second full pass the stream table spread into the
       channel of slice 3 instead (206 of its registers), and the detailed router again detoured 433 nets there.
       A soft placement blockage now keeps the global placer out of that channel, and the history macro stands at
       the core's east edge. The fourth full pass routed 104 detoured nets, most of them along the east face of the
       tag column, and missed setup by 427 ps. The fifth routed 166 on the same placement with another tree, and
       missed setup by 301 ps after one ECO round. The sixth placed at a target density of 0.50, which put more
       cells west of the tag column. Its global route detoured 2 nets, but its detailed route 248, most at the
       south end of the tag column, and setup missed by 1.7 ns before the ECO, so that placement was not kept.
       The detours of the later passes came from the clock tree's double-spacing rule, which held the global router
       in 56 rounds of congestion repair on the fifth pass. The eighth pass, on the fifth's placement with the tree
       nets on the default rule, routed 45 detoured nets, and its routed database missed setup by 63.8 ps before
       the ECO. The ninth pass kept those wires and met setup by threshold-voltage swaps after the ECO, and its
       sign-off passed.
     - floorplan checks ``tag_macros``, ``history_macro`` and ``channel_blockage`` in CI, and the detour count of the
       ECO stage (433 nets on the second full pass, 104 on the fourth, 166 on the fifth, 248 on the sixth, 45 on the
       eighth)
