Taiyi-RPC specification
=======================

Taiyi-RPC is the remote-read prefetch cache of the NIC. One instance sits between the fabric receive pipeline and the
host bridge. The receive pipeline sends get descriptors and takes responses on the south edge, and the host bridge takes
read requests and returns completions on the north edge. A get whose line is held in the 32 KB line buffer is answered
with the line. Any other get is answered with a miss status, and the NIC's normal read path serves it.

A stream detector learns the stride of each of 128 sources. A source that keeps to one stride is given a stream, which
reads lines from the host ahead of its consumer and fills them into the line buffer. The host coherence agent sends
snoops on the east edge in its own clock domain. A snoop retires every stream whose window it overlaps, together with
the stream's buffered lines and outstanding reads.

The ports, descriptors, registers and the behaviour seen at the ports are specified in the Taiyi-RPC interface, which
this document does not repeat. The rules that the blocks around Taiyi-RPC must follow stand in the Taiyi-RPC integration
notes.

The block is implemented flat as one level, ``taiyi_rpc``, which names the top module, the sign-off configuration and
the flow directory. The kit is ASAP7 on a stack that ends at M7, derived from the kit by script at build time. The only
sizing parameter is ``NUM_STREAMS``, which is 24. Every other unit and memory is at full size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 12 12

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - west edge
     - 35 ps
     - 10 ps
   * - ``clk_snp``
     - 1.667 ns (600 MHz)
     - west edge, from the host coherence agent, asynchronous to ``clk_core``
     - 50 ps
     - 10 ps

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - both clocks at the periods above
   * - ``shift``
     - 1
     - 1
     - both clock ports at 10 ns (100 MHz) from the tester

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at SS and FF, with 5% OCV in both modes.

Units
-----

Every module is in its own file. SRAMs, clock gates and synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``taiyi_rpc``
     - top level, wiring only
   * - ``rpc_get_front``
     - descriptor decode, configuration registers and counters, get pipeline control
   * - ``rpc_detector``
     - per-source history in the two-port history macro, read-modify-write with forwarding, allocation requests
   * - ``rpc_stream_table``
     - ``NUM_STREAMS`` entries in flops (source, window bounds, stride, depth limit, generation), snoop range compare,
       issue mask, head advance
   * - ``rpc_issue``
     - round-robin arbiter over eligible streams, host credit count, tag allocation, read request register
   * - ``rpc_ort``
     - outstanding-read table of 64 entries (line address, stream, generation, live bit), one for each tag
   * - ``rpc_fill``
     - completion intake and one fill queue for each bank
   * - ``rpc_line_buffer``
     - data and tag macros of both banks, the 512 line-valid flops, bank arbitration between lookup and fill
   * - ``rpc_hit``
     - tag compare, window and generation check, hit or miss
   * - ``rpc_response``
     - response queue and output register
   * - ``rpc_snoop_cdc``
     - asynchronous snoop FIFO with Gray-coded pointers, and the ``snp_done`` return
   * - ``rpc_sync``
     - two-flop synchronizer
   * - ``rpc_reset_sync``
     - two-flop reset synchronizer with asynchronous assertion, bypassed in test mode
   * - ``rpc_clock_gate``
     - ICG cell, with its test enable on ``scan_en``
   * - ``rpc_sram_data``, ``rpc_sram_tag``, ``rpc_sram_hist``
     - wrappers of the three macro types

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 48

   * - Count
     - Macro
     - Size (um)
     - Contents
   * - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - line data, one macro for each bank and slice
   * - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - line tags, one macro for each bank
   * - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - stream history, one word for each source, with one read port and one write port

The line buffer holds 512 lines of 64 bytes in two banks and is direct mapped. The bank is line address bit 0 (byte
address bit 6), and the slot index within the bank is byte address bits 14 to 7. Slice s of a line (bits 128s+127 to
128s, bytes 16s to 16s+15) is held in data macro s of its bank. Two lines whose byte addresses agree in bits 14 to 6
share a slot, so a stream's issue can evict another stream's line.

In each cycle a bank makes one access to all five of its macros, either a lookup (tag and data read together) or a fill
(tag and data written together). The two banks are independent.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Contents
   * - address
     - 32:0
     - byte address bits 47 to 15 of the line
   * - stream
     - 38:33
     - stream table entry that read the line
   * - generation
     - 46:39
     - that stream's generation when the read was issued
   * - unused
     - 63:47
     - written as zero

.. list-table:: History word
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Contents
   * - last line
     - 41:0
     - line address of the source's last get that trained
   * - stride
     - 49:42
     - learned stride in lines, two's complement
   * - confidence
     - 51:50
     - 0 to 3
   * - unused
     - 63:52
     - written as zero

Neither macro's contents are trusted after reset. A slot can hit only while its line-valid flop is set, and a history
word is used only while its source's history-valid flop is set. Both sets of flops are control state and are cleared by
the core reset.

The macros have their signal pins on M4 along the west edge in R0 (the east edge when mirrored) and obstruct M1 to M4. Only a typical timing view
exists (218 ps from clock to output), and sign-off derates it by 10%. Read data is valid only in the cycle after the
read, so it is registered in that cycle. The project models each macro in Verilog with the LEF's pins and a plain
synchronous write, and does not use the models shipped with the kit.

Pipelines
---------

Stages are named by the ``clk_core`` cycle in which their work is done. Each stage ends at a rising edge, which loads
the registers of the next stage.

Get pipeline
~~~~~~~~~~~~

The get pipeline takes one descriptor a cycle. Configuration descriptors pass through the same stages as gets. Every
descriptor samples the configuration registers at G1, and a configuration write is applied at the edge that ends its G1,
so each get sees exactly the writes accepted before it. A stream freed by a write (a clear of ``PREFETCH_EN`` or of a
``SRC_EN`` bit) is freed at the end of the write's G3, after every older get has been checked. A configuration read
samples the read-write registers at G1, and the counters and ``STREAM_COUNT`` at G4, after the descriptors ahead of it
have taken effect.

``get_ready`` is high only while the block has room for every descriptor that it has accepted and not yet delivered. The
response queue holds 6 responses and the output register one more, so at most 7 descriptors are in the block at a time.
``get_ready`` is also low for one cycle whenever a queued fill has waited three cycles without a grant, because the next
cycle may hold G1, so no descriptor is accepted while G1 holds. With ``rsp_ready`` high the block takes one descriptor a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - G0
     - The get link handshakes, and the descriptor is registered at the edge that ends G0.
   * - G1
     - The descriptor is decoded and takes its snapshot of the configuration. The bank of the line is granted to the
       lookup, its tag and data macros are read at the slot index, and the slot's line-valid flop is sampled. The
       history macro is read at the source. The source's stream is found in the stream table.
   * - G2
     - The tag and the line are registered from the macros. The history update is computed from the history word, with
       forwarding from G3 and G4, youngest first.
   * - G3
     - The hit check of rule 1 is made. The history word is written, and the get advances or jumps its source's
       stream or allocates one. The header and the line are registered for G4.
   * - G4
     - The response is loaded into the output register, or into the response queue if the output register is still
       occupied. The history write of G3 is held in a register for this cycle.
   * - G5
     - ``rsp_valid`` is high, and the response can transfer at the edge that ends G5.

The history of a source is read at the end of G1 and written at the end of G3. A get two places behind reads at the same
edge at which the write is made and cannot see it in the macro, which is why the write is held in G4. G2 forwards from
G3 and from G4, youngest first, so each get sees every update made by the gets of its source ahead of it, however the
sources interleave.

Stream state is found by source at G1 and checked at G3 against the stream as it stands in that cycle. What the get
does to its source's stream is decided by the first row of the table below that applies. A get is on stride as the
detector defines it in the Taiyi-RPC interface, and it is on its stream's stride when the stride learned for its source
also equals the stream's. The two strides are compared at G2, where both are known, and the result is registered for
G3, which keeps the compare off the paths into the stream table's window gates. The detector's line difference is taken
modulo the line space, and a get whose line and last line lie within 128 lines of opposite ends of the space is marked
at G2. At G3 the mark clears the get's on-stride flag and the stride and confidence of the history word that it writes,
so a get of line 0 after the top line (or of the top line after line 0) is not on a stride of 1 (or -1) and trains no
stride. The mark is applied at G3 because the G2 difference follows the history read. Behind and beyond are taken in
the direction of the stride, so they are mirrored for a negative stride.

.. list-table:: Stream decision at G3
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Effect on the stream
   * - the stream was bumped, replaced or freed after the get's G1
     - no head advance and no jump, and an allocation if the get is on stride
   * - the line lies in the window or equals next-issue
     - head advance
   * - the line lies beyond next-issue, and the get is on its stream's stride
     - jump
   * - the get is on stride, and the source has no stream or the line lies behind head or beyond next-issue
     - allocation
   * - any other get
     - none

A head advance moves head to the get's line plus the stride, or to next-issue if that is nearer. The new head is
computed from the head and next-issue of G3, never from the view taken at G1, so head never moves backwards. A get
whose stream was bumped, replaced or freed after its G1 cannot hit. When a bump and a head advance fall on the same
edge the bump wins, so head never passes next-issue.

A stream issues no line outside the line address space (lines 0 to 0x3ffffffffff). When the step from next-issue would
leave the space, the issue of next-issue sets the entry's end flag and leaves next-issue on the line just read, which
stays in the window. The flag masks the stream's issue until a bump, a jump or an allocation clears it. A get whose
line plus the stride lies outside the space neither allocates nor jumps a stream, and its head advance stops at
next-issue. Head and next-issue so stay in the space, no window wraps, and every snoop compare, window compare and room
check is exact.

A jump moves head and next-issue both to the get's line plus the stride, at the edge that ends the get's G3. It is not
a bump. The generation does not step, no read or queued fill is retired, the issue mask is not set, and the stream is
eligible again as after a head advance. The reads that the stream issued before the jump stay live and can fill, but
their lines all lie behind the new head. Within one generation head and next-issue only move in the direction of the
stride, so such a line never re-enters the window and cannot hit. A bump at the same edge wins over a jump, as it does
over a head advance, and the stream is left as the bump leaves it. When the arbiter issues a read for the stream at the
edge of a jump, the read is for the old next-issue and is written live with the stream's generation, and the jump sets
next-issue. That read's line then lies behind the new head. The get that jumps misses.

Head can leave the lattice of lines that its stream issues. With a stride of more than one line, a get of a line
between two issued lines moves head past the next issued line, which drops out of the window and is not hit. The window
then starts off the lattice, and the lines in it that are off the lattice are never issued in the stream's current
generation, so they cannot hit. A jump starts a new lattice at the get's line plus the stride, and every line issued on
the old lattice lies behind the new head.

The target of an allocation is the source's own stream if it has one, which is replaced in place, else the lowest free
entry, else a victim chosen round robin. The new stream starts with head and next-issue at the get's line plus the
stride, with the stride learned by the detector, a depth limit taken from the get's configuration snapshot and the
entry's next generation. A stream allocated at G3 is forwarded to the younger gets of the same source in G1 and G2.
They check, advance and jump only the new stream, and one that allocates again replaces it in place, so a source never
holds two entries. A jump is not forwarded in this way, because it leaves the stream in place. The younger gets keep
the stream that they found at G1, and each is checked at its own G3 against head and next-issue as the jump left them.

Issue pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I0
     - A stream is eligible while it is valid, its bit of the issue mask is clear, its end flag is clear, and its
       window is shorter than its depth limit. While a credit and a tag are free, the arbiter
       picks the next eligible stream after the one served last. The tag is one that is neither outstanding nor held
       for the issue of the edge before.
   * - end of I0
     - The tag is held in a register of the outstanding-read table. Next-issue advances by the stride, one credit is
       used, and the request register is loaded. When the step would leave the line address space, next-issue stays
       and the end flag is set instead. The clear of the slot's line-valid flop is registered.
   * - I1
     - ``hrq_valid`` is high with the line address and the tag, and the bridge takes the request at the edge that ends
       I1. At that edge the tag's entry is written with the line, the stream, the generation and the live bit, and the
       slot's line-valid flop is cleared. The live bit is clear if the stream was bumped at the issue edge, and every
       lookup treats the clear as made at the issue edge.

``hrq_credit`` is registered before it is counted, so a credit granted at one edge can be used by an issue two edges
later.

No count of outstanding reads is kept for a stream. The depth limit is ``DEPTH`` times the stride's magnitude, in lines,
taken at allocation, and it bounds the window, the lines from head up to next-issue. The window holds every line that
the stream has issued and its consumer has not yet passed, and never more than ``DEPTH`` of them. Eligibility is
registered, so a head advance lets the stream issue again from the second cycle after it, and a jump counts as a head
advance here. A read whose line head has passed, by a head advance or a jump, stays outstanding until its completion,
so a consumer that passes lines still in flight lets its stream issue again, and the stream's reads in flight are then
bounded only by the 64 tags.

Fill pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - The completion link handshakes, and ``cpl_tag``, ``cpl_err`` and ``cpl_data`` are registered in the slice
       channels.
   * - F1
     - The outstanding-read entry of the tag is read, and the tag is freed at the edge that ends F1. A completion with
       ``cpl_err`` high, or of a read that is no longer live, goes no further. A completion whose tag is not outstanding
       is discarded. Both an error and a tag that is not outstanding are counted in ``CPL_ERR_COUNT``. Any other
       completion joins the fill queue of its line's bank with the read's line, stream and generation and a live bit of
       its own.
   * - F2
     - The fill waits while lookups use its bank. A fill that has waited four cycles takes the bank, and the get
       pipeline holds at G1 for that cycle. A fill whose stream is bumped while it waits leaves the queue when it
       reaches the head, in one cycle, without using the bank.
   * - FW
     - In the cycle in which the fill has the bank, the tag word and the line are written and the line-valid flop is
       set.

A lookup has priority in its bank. ``cpl_ready`` is low while a completion could find its bank's fill queue full. A tag
counts as outstanding from the edge that ends I1 until the edge that ends the F1 of its completion, so the fill queues
and the bank wait lie outside the tag's loop.

Snoop path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Stage
     - Clock
     - Work
   * - A
     - ``clk_snp``
     - The snoop link handshakes. The line address is written into the FIFO entry, and the write pointer advances in
       Gray code.
   * - P1, P2
     - ``clk_core``
     - The write pointer passes the two-flop synchronizer.
   * - P3
     - ``clk_core``
     - The entry is popped, and its line address is registered at the edge that ends P3.
   * - S0
     - ``clk_core``
     - The line address is compared with the window of every stream, from head up to and including next-issue, mirrored
       for a negative stride. The edge that ends S0 bumps every matching stream.
   * - S1
     - ``clk_core``
     - The issue mask holds every stream bumped at the end of S0. The done pointer advances in Gray code at the edge
       that ends S1.
   * - D1, D2
     - ``clk_snp``
     - The done pointer passes the two-flop synchronizer.
   * - D3
     - ``clk_snp``
     - Each step of the done pointer is acknowledged, one a cycle, and ``snp_done`` is high in the following cycle.

An entry is freed only when its snoop is acknowledged, so the four entries count the snoops accepted and not yet
acknowledged, and ``snp_ready`` is low while all four are in use.

Because the compare includes next-issue, a read that the arbiter issues during S0 is covered by the snoop. The compare
of one registered address against 2 x ``NUM_STREAMS`` bounds and the issue mask of S1 both fit in one ``clk_core``
cycle, so a matching stream issues nothing in the cycle after its compare.

Coherence
---------

A stream's generation is the only thing that ties a buffered line and an outstanding read to the stream's current life.
A bump is the act that ends a life. A stream is bumped by a snoop that matches it, by a re-allocation or replacement and
by the snoop-domain reset. At the edge that makes it, a bump raises the stream's generation by one and empties the
window (next-issue is set to head). It retires, by stream, every outstanding read and every queued fill of the stream,
whether or not its line is still in the window, and also the read that the stream issues at the same edge. A free (a
source disable, a clear of ``PREFETCH_EN`` or a choice as victim) retires and masks as a bump does but leaves the
generation, which steps at the entry's next allocation. A victim freed and allocated at one edge steps once. The issue
mask of the next cycle holds every stream that was bumped, allocated or freed at that edge, so none of them issues in
that cycle.

A jump does not end a life. Within one life head and next-issue only move in the direction of the stride, by head
advances, issues and jumps, so a line that has fallen behind head never re-enters the window in that life. A snoop of
such a line does not match the stream, because the compare covers only the window and next-issue. A read of the line
that is still live is therefore not retired, and its fill is written with the current generation, possibly with data
from before the snoop. Rule 1 keeps that copy from ever hitting, because its line lies outside the window.

The live bits of the outstanding-read table and the fill queues, the issue mask and the clear of the line-valid flops
after a wrap are driven one edge after the bump from a registered retire vector. In the cycle between, every unit that
reads them treats them as updated at the bump edge, so the effect at the ports is that of an update at the bump edge.

The rules below are the block's coherence rules.

1. A get hits only if every one of these holds: its slot's line-valid flop was set at G1 and the slot was not cleared
   before G3, the tag address matches, the tag's stream is the valid stream of the get's source, the tag's generation
   equals that stream's generation at G3, and the line lies in that stream's window, from head up to but excluding
   next-issue, at G3.
2. Issuing a line clears its slot's line-valid flop at the issue edge. A fill sets the flop only if its read is still
   live at the write, and then writes the tag with the read's generation. A clear of a slot at the edge that ends a
   get's G1 or G2, by an issue or a flush, turns that get's lookup into a miss.
3. A bump acts as described above. A retired read's completion frees its tag and writes nothing.
4. The generation is 8 bits wide. At the edge at which any stream's generation wraps, every line-valid flop is cleared,
   so a line from an earlier pass of the counter can never match again. The clear is a flush and turns every lookup
   in flight into a miss. Correctness does not depend on the width.
5. A get is ordered at its G3 check and a snoop at its bump edge. A get checked after the bump never returns data read
   before the snoop.

Where two events fall on one edge, the following order holds.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Events at one edge
     - Outcome
   * - bump and head advance of one stream
     - the bump wins, and head stays where the bump left it
   * - bump and jump of one stream
     - the bump wins, and head and next-issue stay where the bump left them
   * - jump and an issue of the same stream
     - the jump sets next-issue, and the read is issued for the old next-issue, written live, with its line behind the
       new head
   * - allocation or bump, and an issue of the same stream
     - the allocation or bump sets the window, and the read issued is written not live
   * - allocation and bump of one entry
     - the allocation sets the window, and the generation steps once
   * - issue of a line and a fill of the same slot
     - the issue's clear wins, and a fill written at a later edge sets the flop again
   * - generation wrap and any fill
     - the wrap's clear wins over every fill written at that edge
   * - bump of a stream and a fill of that stream
     - the fill is written with the old generation, because its live bit is sampled before the edge, and it can never
       match the new generation

Rule 5 holds inside the block. The guarantee at the ports, given under Ordering in the Taiyi-RPC interface, is stated
at ``snp_done``, which comes after the bump edge. A read issued between the bump and ``snp_done`` is issued after the
snoop and returns data at least as new as the write before it, so the port guarantee follows from rule 5 and is weaker.

Two streams on one line
~~~~~~~~~~~~~~~~~~~~~~~

The windows of two sources' streams can both hold one line, and both streams can issue it, in either order and as
close as one cycle apart. Their completions can return in either order, and the slot keeps the fill written last. A
get hits only on a copy fetched by its own source's stream in that stream's current generation, so it can return the
older of the two reads while the newer one is still outstanding, or after the newer one was written and overwritten.
Either copy is correct. A snoop of the line bumps every stream whose window holds it, and a stream whose head has passed
the line never hits it again in its current life. An older fill that overwrites a newer fill of the other stream only
costs that stream a hit.

The testbench's protocol run covers the case. Two streams of different sources issue one line in consecutive cycles,
the completions return in either order, and each copy must hit for its own source with its own data.

Lookups and issue in a snoop-domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half of the snoop FIFO is reset by ``rst_snp_n`` synchronized into ``clk_core``. From the edge at which that
reset takes the core half, every G3 check returns a miss and the issue mask holds every stream, so no read is issued,
and at the next edge every stream is bumped as by a snoop that matches it. At the edge at which the core half leaves
reset every stream is bumped once more. The detector keeps training throughout, gets still move heads, completions
still fill, and a stream allocated during the reset is bumped with the rest at the release. No line read before the
release can therefore hit after it, and snoops dropped by the reset need no ``snp_done``.

Consumer ahead of its stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A consumer that catches up with its stream or passes it keeps the stream and its generation. A get whose line equals
next-issue moves head there, and a get on its stream's stride whose line lies beyond next-issue jumps the stream, as
described under Get pipeline. Without these rules, a get outside the window would leave head where it was, and a window
that was full at that point would stay full, so the stream would never issue again. A get on stride whose line lies
behind head, or whose stream was bumped, replaced or freed after its G1, still re-allocates the stream.

The table below follows a consumer of stride 1 with one get a cycle from a cold start, with no other stream issuing and
a credit and a tag free in every cycle. Get k is for line a + k, and cycle k is its G3. Gets 0 and 1 train the detector,
and get 2 is the first on stride.

.. list-table::
   :header-rows: 1
   :widths: 9 11 20 40 20

   * - Cycle
     - Get at G3
     - Head, next-issue during the cycle
     - At the edge that ends the cycle
     - Head, next-issue after the edge
   * - 2
     - a + 2
     - no stream
     - allocation with generation g, forwarded to gets 3 and 4
     - a + 3, a + 3
   * - 3
     - a + 3
     - a + 3, a + 3
     - issue masked, get at next-issue
     - a + 3, a + 3
   * - 4
     - a + 4
     - a + 3, a + 3
     - issue of a + 3, and a jump, which sets next-issue
     - a + 5, a + 5
   * - 5
     - a + 5
     - a + 5, a + 5
     - issue of a + 5, get at next-issue
     - a + 5, a + 6
   * - k > 5
     - a + k
     - a + k - 1, a + k
     - issue of a + k, get at next-issue
     - a + k, a + k + 1

The stream keeps generation g from cycle 2 on, so it causes no wrap clear and the other streams keep their lines. Its
eligibility for cycle 5 is registered at the jump's edge from a window with room, so it issues in cycle 5 without a gap.
From then on it issues line a + k at the edge that ends the G3 of get k, one line a cycle, level with its consumer but
never ahead of it. Every get misses at this rate, because each line is issued only as its own get is checked. Each read
fills a line that head has already passed, so the stream spends one read a cycle of the round robin on lines that are
never hit.

The consumer hits only once it slows. In each cycle in which its source has no get at G3 and the stream is granted,
next-issue gains one line on the consumer, up to the depth limit. At one get a cycle the stream keeps that lead for as
long as it is granted in every cycle. A get hits once the lead covers the depth loop given under Throughput. A consumer
whose gets come two cycles apart gains one line at each get until its gets hit.

Host writes and snoops
~~~~~~~~~~~~~~~~~~~~~~

The block can order a host write only through its snoop. The host coherence agent must make a write visible to reads
through the host bridge before it presents the snoop of that line. Every read issued after the bump then returns the new
data, and every read issued before it is retired. Without the rule, a line read again just after its snoop could return
the old data and then hit after the host's write, because ``snp_done`` crosses back to ``clk_snp`` while the new read
races the write.

Resets
------

Each reset enters through its own synchronizer, ``rst_core_n`` in ``clk_core`` and ``rst_snp_n`` in both clocks. The
synchronizer asserts asynchronously and releases after two edges, and its two flops are the only asynchronous flops of
the block. Every other register resets synchronously from the synchronizer output, because the ASAP7 scan flops have no
asynchronous reset. Only control state is reset, and data registers are not. Inside each unit the synchronized reset is
registered once more, so that no reset net has to cross the die in one cycle.

The port handshake registers (``get_ready``, ``cpl_ready``, ``rsp_valid``, ``hrq_valid``, ``snp_ready`` and
``snp_done``) take the reset straight from the synchronizer, one stage ahead of the units. They close at the first edge
at which the reset is seen, one edge before the logic behind them, and open only after that logic has left reset. No
port therefore accepts or presents a transfer at an edge at which the logic behind it is in reset. Registers that are
reset run on the ungated clock, and clock gates drive only data registers, so a reset never depends on a gate's enable.
In test mode the synchronizers are bypassed and the reset ports reach the registers directly.

Core-domain reset
~~~~~~~~~~~~~~~~~

The effect seen at the ports is given in the Taiyi-RPC interface, section Resets. The core half of the snoop FIFO and
its ``snp_done`` return are reset only by ``rst_snp_n``, never by ``rst_core_n``. During a core reset they keep running,
so snoops are still accepted, drained and acknowledged in order. They have no effect, which is safe because no stream
and no line is valid. Every accepted snoop therefore receives exactly one ``snp_done``. Every stream's generation
restarts at 0, which is safe because every line-valid flop is cleared with it.

``rst_core_n`` is also the reset of the host bridge's request and completion interface, which returns the host credits
after a core reset. The bridge's part is an integration rule.

Snoop-domain reset
~~~~~~~~~~~~~~~~~~

A snoop-domain reset empties both halves of the snoop FIFO and drops the snoops in it without ``snp_done``. Its effect
in the core domain is described under Coherence, in Lookups and issue in a snoop-domain reset.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until every register that it clears has been cleared and every crossing that it spans has carried the
cleared state across. The tables count the steps that follow one another. Each synchronizer is taken at its full delay
plus one edge for sampling an asynchronous edge, which is conservative because the reset synchronizers assert
asynchronously. The release only lengthens a reset inside the block, since it passes the same synchronizer.

.. list-table:: ``rst_core_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk_core`` edges
   * - reset synchronizer, two stages and one edge of sampling
     - 3
   * - re-register stage in each unit
     - 1
   * - get pipeline, G0 to G5, the deepest in the domain
     - 6
   * - total
     - 10

The required 16 ``clk_core`` cycles leave 6 edges of margin.

``rst_snp_n`` must cover both halves of the snoop FIFO and both pointer synchronizers. The pointer synchronizers are not
reset, so neither half may leave reset before the other half has cleared its pointer and the cleared value has crossed.
This gives two chains.

.. list-table:: ``rst_snp_n``
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - ``clk_snp`` edges
     - ``clk_core`` edges
   * - snoop half: reset synchronizer, two stages and one edge of sampling
     - 3
     -
   * - snoop half: re-register stage
     - 1
     -
   * - snoop half: write pointer cleared
     - 1
     -
   * - write pointer synchronizer into ``clk_core``, two stages and one edge of sampling
     -
     - 3
   * - chain into the core half
     - 5
     - 3
   * - core half: reset synchronizer, two stages and one edge of sampling
     -
     - 3
   * - core half: re-register stage
     -
     - 1
   * - core half: done pointer cleared
     -
     - 1
   * - done pointer synchronizer into ``clk_snp``, two stages and one edge of sampling
     - 3
     -
   * - chain into the snoop half
     - 3
     - 5

At the functional periods the chains take 11.9 ns and 10.9 ns. Each chain has 8 edges in all, so a reset of 16 cycles of
the slower clock covers both at any ratio of the two periods. The required 16 cycles of each clock (26.7 ns at the
functional periods) meet this with more than twice the length needed.

Release
~~~~~~~

Let edge 0 be the first ``clk_core`` edge at which ``rst_core_n`` is high at the port, and edge R the edge at which the
first stage of the synchronizer takes the release. R is 0, or 1 when the rise comes so late before edge 0 that it does
not reach the synchronizer in time, because that path is bounded only by one ``clk_core`` period (see Clocking), or when
the first stage resolves late. The synchronizer output rises after edge R + 1, and the units leave reset after edge R +
2. A counter in the get front end then keeps the ports closed. ``get_ready`` and ``cpl_ready`` can first be high after
edge R + 7, and ``hrq_credit`` is counted from edge R + 8, so the first transfer on the get and completion links and the
first credit counted fall at edge R + 8. A credit at an earlier edge is lost, because the credit register is gated by
the open ports. The host bridge therefore holds ``hrq_credit`` low up to and including edge 8, as the Taiyi-RPC
integration notes require, which is safe for both values of R.

With ``clk_snp`` edges counted in the same way after ``rst_snp_n`` rises, the snoop half leaves reset after edge R + 2
and ``snp_ready`` can first be high after edge R + 4, for a first transfer at edge R + 5, within the 8 cycles that the
interface allows. The core half, on the faster clock, has left reset by then.

Both resets are asserted together at power-up, each for at least its minimum length with both clocks running.

Performance
-----------

Throughput
~~~~~~~~~~

The goal is one 64-byte hit and one 64-byte fill a cycle, sustained together, which is 54.4 GB/s each way at 850 MHz.

A bank makes one access a cycle. The lookups of a stream of stride one line in either direction alternate between the
banks, because the bank is line address bit 0, so each bank is free for a fill every other cycle, and the fills of the
same stream alternate in the same way. One hit and one fill a cycle are therefore sustained. A stride of an even number
of lines keeps a stream in one bank, where lookups and fills share one access a cycle.

A bank conflict is resolved in favour of the lookup. A fill that has waited four cycles takes the bank and holds the get
pipeline at G1 for one cycle, which bounds the wait of the fill at the head of a queue at four cycles. With a stride of
one line a fill waits at most one cycle.

A tag is held from the edge at which it is issued until it can be issued again. That is the host latency L, from the
request's transfer to the completion's transfer, plus the block's own loop. The tag is freed at intake, so the fill
queue and the bank wait are not part of it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the tag's loop
     - Cycles
   * - request register (I1)
     - 1
   * - host latency
     - L
   * - intake (F1), at the end of which the tag is freed
     - 1
   * - free-tag search and the next issue (I0)
     - 1, or 2 if the search is registered
   * - total
     - L + 3, or L + 4

With 64 tags the read rate is at most 64 / (L + 3) lines a cycle, or 64 / (L + 4) with a registered free-tag search.
Either is one line a cycle for L up to 60 cycles. The number of streams does not enter the bound.

A stream's depth must cover a longer loop, from a get that frees room in the window to the get of the line that this
room lets the stream issue. A line is issued only once the window has room for it, and it hits only if its fill is
written by the edge at which its get is accepted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the depth loop
     - Cycles
   * - G1, G2 and G3 of the get, at the end of which head advances
     - 3
   * - registered eligibility, and the issue (I0) that the advance allows
     - 2
   * - request register (I1)
     - 1
   * - host latency
     - L
   * - intake (F1)
     - 1
   * - fill write (FW)
     - 1
   * - bank wait of the fill
     - w
   * - total
     - L + 8 + w

With the consumer taking one line a cycle, ``DEPTH`` must be at least L + 8 + w. With a stride of one line the fill of
the line that the consumer is about to reach meets no lookup, because the get in G1 is then for the line before it, in
the other bank, so w is 0. The reset value of ``DEPTH`` (64 lines) therefore covers L up to 56 cycles, the latency of
the workload's host model. A larger ``DEPTH`` raises this up to the tag bound.

The workload run prints ``FIGURE hit_bytes_per_cycle`` and ``FIGURE fill_bytes_per_cycle`` over its steady-state window.

Latency
~~~~~~~

The goal is that a get hit returns within 7 cycles, counted from the get's transfer edge to the response's transfer
edge, with ``rsp_ready`` high and no fill taking the bank. The get's transfer is the edge that ends G0. With the
response queue empty, G4 loads the output register directly, ``rsp_valid`` is high in G5, and the response transfers at
the edge that ends G5, 5 cycles after the get. Every descriptor takes the same path, so a miss, an error and a
configuration response take 5 cycles as well. This leaves 2 cycles of margin. A fill that takes the bank holds G1 for
one cycle, which gives 6.

A separate uncontended run prints ``FIGURE hit_latency_cycles``, and the workload run does not print it.

Protocol models
---------------

The snoop and generation protocol is checked with two Murphi models in ``protocol/``, which ``make model`` runs outside
CI with rumur. The message model covers the transactions as atomic steps: get with its head advance or jump, detector
allocation, issue, the bridge's read of host memory, completion and error completion, a host write with its snoop, the
snoop's effect with its ``snp_done``, the core reset and the snoop-domain reset. A message that a state does not expect
is an error. The pipeline model follows the get, issue, fill and snoop pipelines cycle by cycle, with the stream table,
the outstanding-read table, the fill queues, the line-valid flops and the tags, and with only the stalls and bypasses
given under Pipelines. Data is represented by a reference flag on every copy of a line, set when the copy was read
before a snoop of its line or a bump of its stream, and the design part of each model never reads it.

Both models run at 2 streams, 2 sources, 3 lines, 2 tags, strides of 1 and 2 lines, a depth of 1 line and a 1-bit
generation, with issues allowed in the snoop compare cycle and at the edge of a jump, and gets in flight across bumps,
re-allocations, jumps and generation wraps. Neither fits in five minutes in one run, so each is checked in two modes,
and ``make model`` makes the second mode's copy by flipping one constant.

.. list-table:: Checks
   :header-rows: 1
   :widths: 14 43 43

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - Each outstanding read owns its tag at the bridge, no tag is owned by two reads, no completion arrives for a tag
       that is not outstanding, credits are conserved and never exceed the bridge's request buffer. A source has at
       most one stream.
     - No tag is owned by two reads, no completion arrives for a tag that is not outstanding, every queued fill holds
       its tag once and sits in its line's bank. A source has at most one stream, and a get never steers a stream that
       its source no longer owns.
   * - data
     - A hit never returns data that the bridge read before the latest snoop of its line took effect. No copy of a
       stream's current generation lies at or beyond its next-issue, and none in its window is stale.
     - A hit never returns data fetched before the latest bump of its stream or before a snoop of its line. No copy
       or live read of a stream's current generation lies at or beyond its next-issue, and none in its window is
       stale.
   * - order
     - Every ``snp_done`` matches the oldest pending snoop, and none comes while no snoop is pending, so every accepted
       snoop receives exactly one ``snp_done``, in order. A snoop-domain reset drops the pending snoops without one.
     - Each get is checked at its G3 against every bump and snoop of an earlier edge, as rule 5 orders them. Head never
       passes next-issue, stays on the stream's lattice and within its depth.
   * - deadlock
     - Every tag and credit can return, and every write can complete (liveness).
     - A clock edge is always enabled, no fill waits past its limit, and G1 never holds in two cycles running.

The results below are those of ``make model`` with rumur 2025.02.02 on 4 threads and the C compiled with
``-O2 -mcx16``, each run under a limit of 300 s.

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 18 24 14 14 10 20

   * - Run
     - Mode
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages_paired``
     - 2 writes pending, core resets
     - 7,468,032
     - 81,505,488
     - 237 s
     - No error found
   * - ``messages_resets``
     - 1 write pending, both resets
     - 5,382,591
     - 59,325,672
     - 159 s
     - No error found
   * - ``pipeline_snoops``
     - 1 get in flight, snoops
     - 25,476,986
     - 69,938,101
     - 215 s
     - No error found
   * - ``pipeline_pairs``
     - 2 gets of one source in flight, re-allocations and jumps, no snoops
     - 20,332,872
     - 68,980,912
     - 223 s
     - No error found

The times include the message model's liveness pass. A second run through the top-level ``make model`` gave the same
state counts, and so did a run after the end rule of the line space was added. The models do not hold that rule,
because a stream that runs past line 2 is folded into one state and every stride is positive.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models leave out the following.

* A window deeper than 1 issued line. With 1 line a stride-2 window from line 0 to line 2 still covers line 1, which is
  never issued.
* More than 2 sources, so no stream is replaced by another source's allocation. Re-allocation in place stands in for
  replacement.
* Source disable, stream free and configuration packets.
* Allocation anywhere but line 0. Only a jump moves a window elsewhere, to the line after the get. A stream that runs
  past line 2 is folded into one state.
* Re-allocation by a get behind head. Such a get leaves its stream as it is.
* Two addresses in one slot. Each line has its own slot, so the tag's address always matches.
* Negative strides and the mirrored window.
* The detector's history. An allocation is a free choice of stride and target.

The message model also leaves out cycle timing, so the compare-cycle race of the snoop path is covered by the pipeline
model only. It takes a host write and the sending of its snoop as one step and returns ``snp_done`` in the step in
which the snoop takes effect. The snoop queue holds as many snoops as there are writes pending. It has one host credit,
which the bridge returns when it takes the request out of its buffer. Its paired mode has no snoop-domain reset, its
resets mode has one write pending, and a snoop-domain reset with two snoops pending is not covered, nor a new assertion
of the snoop-domain reset before both halves have left the last one. Two snoops of one line whose ``snp_done`` pulses
return out of order are not told apart.

The pipeline model also leaves out the host credits, the response queue and ``rsp_ready``, the request register, the
resets and the clock crossing. Its snoops mode has one get in flight and no change of a stream's stride, and its pairs
mode has two gets of one source in flight and no snoops, so two gets in flight together with a snoop, and gets of two
sources in flight together, are not covered. A snoop is not generated while S1 holds a mask, nor for a line that no
window, copy, read or lookup holds. A fill takes its bank after 1 cycle of waiting instead of 4, because with at most
two gets in flight a wait of 4 cycles never arises and the forced fill would go unchecked. The completion register is
folded into intake, and the host answers after one cycle or more. The liveness pass is not used, because it does not
finish in five minutes at this size, and the bounded waits above take its place.

The models differ from the design in the rules below. The design's rules remove hits, add bumps, retires and masks,
free a tag earlier while the fill keeps its own copy of the read, or apply an update later with the same effect, so
none of them admits a hit that the models exclude. A jump off the lattice, like one on it, leaves every line that the
stream has issued in its life behind the new head, so it adds no copy to the window. This is argued, not model-checked.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Models
     - Design
   * - a hit is checked against the tag's stream alone, so a get can hit another source's copy
     - rule 1 also asks that the tag's stream is the get's own, so every hit of the design is one that the models allow
   * - head moves to the first stride point after the get's line, and a get at next-issue moves head there
     - head moves to the line plus the stride or to next-issue, and a get at next-issue moves head to next-issue
   * - a get beyond next-issue jumps only if its line lies on the stream's lattice, which stands in for the detector's
       test of the stride
     - a get on its stream's stride jumps wherever its line lies beyond next-issue, and the jump can start a new lattice
   * - a get whose stream changed after its G1 neither advances, jumps nor re-allocates
     - such a get re-allocates if it is on stride
   * - only a snoop match masks issue in the next cycle
     - every bump, allocation and free masks it
   * - a tag is freed at the fill write, and a retired fill still takes its bank
     - a tag is freed at intake, and a retired fill leaves its queue without the bank
   * - the live bits, the issue mask and the line-valid clear act at the edge itself
     - they act one edge later from registers, and every reader treats them as acting at the edge

Findings
~~~~~~~~

Copies of the models with one rule removed at a time were run outside the repository, at the sizes above, with the
results below. These runs were made on the models as they stood before the jump, when a get beyond next-issue
re-allocated its stream.

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - Rule removed
     - Copy of
     - Result
   * - snoop compare up to and including next-issue (exclusive instead)
     - ``pipeline_snoops``
     - stale hit after a snoop, 8,017 states
   * - line-valid clear at a generation wrap
     - ``pipeline_pairs``
     - stale hit after a bump, 2,595,343 states
   * - line-valid clear at a generation wrap
     - ``pipeline_snoops``
     - no error, 30,086,248 states
   * - bump wins over a head advance
     - ``pipeline_snoops``
     - head passes next-issue, 662 states
   * - allocation forwarded to younger gets
     - ``pipeline_pairs``
     - two streams for one source, 58 states
   * - bridge drops its reads at a core reset
     - ``messages_resets``
     - read without its tag at the bridge, 241 states
   * - bump of every stream when the core half leaves the snoop-domain reset
     - ``messages_resets``
     - stale hit after a snoop-domain reset, 6,187 states
   * - bridge grants its credits after a core reset
     - ``messages_resets``
     - credits not conserved, 52 states, and with that invariant removed, the liveness of tags and credits fails
   * - core half of the snoop FIFO kept through a core reset
     - ``messages_paired``
     - ``snp_done`` out of order, 376 states
   * - a clear of a slot turns the lookups in flight into misses
     - both pipeline modes
     - no error, 22,831,602 and 16,954,800 states

Copies of the present pipeline model with the jump changed, or with a rule removed, gave the results below. Where one
of the two invariants on copies of the current generation failed first, the copy was run again without them to see
whether a stale hit follows.

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - Change
     - Copy of
     - Result
   * - a get behind head on its stream's stride jumps as well, so next-issue can move back within a generation
     - ``pipeline_snoops``
     - a live read of the current generation at next-issue, 3,181 states, and without the two invariants a stale hit
       after a snoop, 2,082,039 states
   * - the jump moves next-issue and leaves head where it was
     - ``pipeline_snoops``
     - window deeper than its depth limit, 366 states
   * - an issue at the jump's edge sets next-issue instead of the jump
     - ``pipeline_snoops``
     - head passes next-issue, 494 states
   * - a jump wins over a bump at the same edge
     - ``pipeline_snoops``
     - no error, 25,534,169 states
   * - a get whose stream changed after its G1 jumps
     - both pipeline modes
     - no error, 25,476,986 and 20,345,328 states
   * - no line-valid clear at a generation wrap
     - ``pipeline_pairs``
     - a copy of the current generation beyond next-issue, 3,219 states, and without the two invariants a stale hit
       after a bump, 942,485 states
   * - no line-valid clear at a generation wrap
     - ``pipeline_snoops``
     - a copy of the current generation beyond next-issue, 235 states, and without the two invariants no error,
       34,469,532 states
   * - a get behind head on its stream's stride re-allocates the stream at its line plus the stride
     - both pipeline modes
     - no error, 29,111,367 states in 250 s, and the pairs copy did not finish in 300 s

Next-issue must never move back within a generation, which is why a get behind head re-allocates instead of jumping. A
read left live behind head then stays outside the window, while a new read of its line can only come after a bump. The
jump's next-issue must win over an issue at the same edge, or head passes next-issue. Which of a bump and a jump wins at
one edge does not matter for coherence, because either leaves an empty window in the new generation. The bump wins to
keep the priority that it has over a head advance and an issue. A get whose stream changed after its G1 could jump
without harm in the models, which have no replacement by another source. In the design that stream can by then belong to
another source, so such a get does not jump. The two invariants on copies of the current generation hold only with the
wrap clear, because without it a copy from an earlier pass of the counter takes the current generation.

The wrap clear is needed to exclude a stale hit only where a stream's lattice of lines changes between lives, as a
re-allocation with a new stride makes it do. A stream that keeps its stride and moves forward on its lattice never needs
it. A jump moves the window past every line issued in the life, so it adds no such case even where it starts a new
lattice. The models make no jump off the lattice and cannot show that case, but the copy of ``pipeline_snoops`` with
jumps and without the clear finds no stale hit. The kill of a lookup by a clear of its slot is not needed to exclude a
stale hit with one slot per line, because the generation check and the wrap clear already exclude every stale copy. It
is kept for two addresses that share a slot, which the models do not have.

A stronger data rule, that a hit returns the data of the latest read of its line that was not retired, in any stream,
fails on this design. A pipeline model with that check, at 3 sources, a depth of 2 and allocation at the get's line plus
the stride, gives a counterexample after 36,480,586 states: two streams issue one line one cycle apart, the older read's
fill is written first, and a get of the first stream's source hits on the older data while the newer read is out. The
case is coherent and is described under Two streams on one line. The stronger rule would need a fill to be dropped
whenever a newer issue of its line exists, so the models check the per-stream rule given above.

Sizes and margins
-----------------

The table counts the flops of each unit at 24 streams, with every field at its full width.

.. list-table:: Flops by unit at 24 streams
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Derivation
     - Flops
   * - ``rpc_stream_table``
     - 24 entries of 124 bits (valid 1, eligible 1, end 1, source 7, window bounds 2 x 42, stride 8, depth limit 14,
       generation 8), retire and match vectors
     - 3,100
   * - ``rpc_ort``
     - 64 entries of 57 bits (line 42, stream 6, generation 8, live 1)
     - 3,650
   * - ``rpc_fill``
     - completion register (520), two fill queues of 4 entries of 518 bits
     - 4,650
   * - ``rpc_response``
     - G4 line (512), 6 queue entries and the output register of 576 bits
     - 4,550
   * - ``rpc_line_buffer``
     - 512 line-valid flops, tag and line registered from the macros (576)
     - 1,100
   * - ``rpc_get_front``
     - port register, G2 and G3 stages, configuration (143), counters (192)
     - 750
   * - ``rpc_detector``
     - 128 history-valid flops, G3 and G4 history words
     - 300
   * - ``rpc_snoop_cdc``
     - 4 entries of 42 bits, pointers and synchronizers, S0 address
     - 250
   * - ``rpc_issue``, ``rpc_hit``
     - credit count, round-robin state, request register, G4 header
     - 150
   * - total
     -
     - 18,500

The outline was drawn at RTL freeze from the synthesized netlist at 24 streams, and it is fixed. Its standard cells,
with every flop counted as its scan twin, and the macros (12,921 um2, 8 x 1,404.5 + 2 x 702.2 + 280.9) fill 46% of a core of 3:2, rounded up to whole
rows and sites. That gives a die of 302.67 x 202.50 um, whose east edge would cut the bump cell of the column at x =
300 um. The core is therefore widened to 302.886 um, which takes that whole cell (to x = 305 um) and both straps of the
column. The die is 305.046 x 202.500 um, with the core 1.080 um inside it on every side (302.886 x 200.340 um, 60,680
um2). The cells and macros of the floorplan must fill between 45.5% and 46.5% of that core.

Hold repair on the 1,396 macro input pins (about five buffers each) and the port buffers add about 8,000 instances after
synthesis, for about 50,000 placed instances in all (estimate).

Floorplan
---------

The die is 305.046 x 202.500 um with its long edges north and south, and the core runs from 1.080 to 303.966 um in x
and from 1.080 to 201.420 um in y.

The floorplan follows the data flow. The 512-bit completion bus enters from the north and the 512-bit response leaves to
the south, and over the data macros both would have only M5 to M7. The data macros therefore form a band across the
middle of the die, 84 um tall and starting at the core's west edge, as four slice pairs. In pair s the bank 0 macro is
mirrored (MY, pins east) and the bank 1 macro is in R0 (pins west), so their pins face a channel of 16.2 um between
them. The channel holds slice s of the completion register, the fill queues and the read register. Completion slice s
enters on the north edge above channel s, and response slice s leaves on the south edge below it, so neither bus crosses
a macro. Neighbouring pairs stand back to back 2.052 um apart, which leaves no rows between them. The channel of slice 3
is the nearest free area to the crowded region east of the tag column, and the global placer filled it with stream table
entries whose nets then had to cross slice 3 and the tag column. A soft placement blockage therefore keeps the global
placer out of that channel. Legalization and the clock tree may still put cells there, and slice 3's registers stand at
the channel's ends. The blockage is removed once global placement is done, because no later step reads it and the GDS
would otherwise carry it as a shape. The band is placed on
a 2.16 um step from the die origin, where the rows (0.27 um from 1.08 um) and the M4 pin tracks (0.048 um) coincide.

The two tag macros are stacked 2.16 um apart, bank 0 below bank 1 and level with the band's bottom edge, as a ninth
column east of the band. They are mirrored (MY), so their pins face east towards the hit logic and the stream table, and
they stand back to back with slice 3, 2.052 um from it. The gap between them gives the lowest pins of bank 1 room for
their M4 wires. The stream table and the snoop compare lie east of the tag column, and the write half of the snoop FIFO
sits on the east edge. Every macro has a halo of 1 um.

The first full pass had the tag pins facing west across a channel of 12.096 um. The tag check and parts of the stream
table were placed in that channel, and their nets to the rest of the stream table could cross the tag column only on M6,
so global routing took 430 nets round the column at two to ten times their length (590 um for one net of 54 um, and
1.33 ns on it).

The band north of the macros holds the outstanding-read table, the issue logic and the completion intake. The band south
of them holds the get front end, the hit logic and the response queue. The history macro sits in the south-east corner
of the core, flush with its east edge and halfway between the first two bump rows, with its pins facing west towards
the get front end. Placed in the middle of the region east of the tag column, it blocked M1 to M4 where that region is
most crowded.

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 10 40 40

   * - Edge
     - Layer
     - Ports
     - Placement
   * - south
     - M5
     - ``rsp_data`` (512), ``rsp_valid``, ``rsp_ready``, ``rsp_hdr`` (64), ``get_valid``, ``get_ready``, ``get_data``
       (128)
     - response slice s under channel s, the response control and header under the tag column, the get link
       east of them
   * - north
     - M5
     - ``cpl_data`` (512), ``cpl_valid``, ``cpl_ready``, ``cpl_err``, ``cpl_tag`` (6), ``hrq_valid``, ``hrq_credit``,
       ``hrq_data`` (96)
     - completion slice s over channel s, the completion control over the tag column, the read requests east
       of them
   * - east
     - M4
     - ``snp_valid``, ``snp_ready``, ``snp_done``, ``snp_addr`` (42)
     - within 20 um of the band's middle
   * - west
     - M4
     - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - south of the band
   * - west
     - M4
     - ``clk_snp``, ``rst_snp_n``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - north of the band

The south edge carries 708 pins, the north edge 619, the east edge 45 and the west edge 22. Pins are spread evenly over
the free tracks of their span, clear of the supply straps.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 track k lies at x = 0.016 + 0.064k um from the die's west edge. The top owns every track whose k is divisible by 3,
over the whole outline, for its own routing across the block, and no block shape may touch one. The derived platform
makes only the other tracks, so the router and the grid use nothing else. The free tracks come in pairs 64 nm apart, one
pair every 192 nm. Across the die there are 4,767 tracks (k = 0 to 4,766), of which the top owns 1,589. The derived
platform makes 3,177 for the block, on the other positions up to k = 4,765. k = 4,766 lies 6 nm from the east edge
and has no track.

No shape is drawn on V7, M8, V8 or M9.

Power grid
----------

Supply enters only through bump cells on the M7 straps, and the block's supply pins are those M7 wires.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Layer
     - Wires
     - Placement
   * - M1, M2
     - 0.018 um rails
     - along the cell rows, 0.54 um pitch for each net
   * - M5
     - 0.12 um straps, 0.072 um apart
     - vertical, one VDD and VSS pair every 5.4 um, over the macros too, where V4 cuts take the macros' M4 supply bars
   * - M6
     - 0.288 um straps, 0.096 um apart
     - horizontal, one VDD and VSS pair every 5.4 um
   * - M6 bars
     - 0.288 um, every 1.152 um
     - across each bump cell, of the bump's own rail, between the M6 straps, with V5 cuts to the rail's M5 straps
   * - M7
     - 32 wires of 0.032 um on free tracks for each strap
     - vertical, one VDD and one VSS strap at each bump column, the full core height

The bumps lie on a 40 um grid that starts 20 um in from the die's south-west corner. A bump at row r and column c is VDD
where r + c is even and VSS elsewhere. A bump cell is taken as 10 um square. The outline holds 8 columns (x = 20 to
300 um) and 5 rows (y = 20 to 180 um), 20 VDD and 20 VSS bumps.

At each bump column the VDD strap takes the 32 nearest free tracks at least 0.5 um west of the column's centre, and the
VSS strap the 32 nearest at least 0.5 um east of it. The plan's minimum is 16 wires. The strap is doubled because the
feed of a minimum-width M7 wire (12.5 ohm/um) dominates the drop. Each strap is about 3.1 um wide, so both lie under
every bump cell of the column. A wider M7 wire would cover a reserved track, so a strap is a bundle of single wires. The
bars under each bump tie its strap's wires together, and each bump lands on its own rail's strap. The straps use 512 of
the 3,177 free M7 tracks.

The two wires of a free pair stand 64 nm apart, and V6 cuts (32 nm square) side by side on both would stand 32 nm apart
against the deck's 45 nm rule (V6.S.1-2-3). Each M7 wire therefore takes cuts 0.16 um apart wherever it crosses an M6
strap or bar of its rail, and the second wire of a pair is shifted by 0.08 um. Neighbouring cuts are then 57 nm apart
corner to corner.

IR budget
~~~~~~~~~

The static drop is at most 3% of the supply on each rail. The block is one level, so the whole budget is its own,
counted from the feed points. The bump contacts the strap over its whole cell, so the IR check is fed along every M7
wire of the rail's strap under each bump cell of that rail, at points 1 um apart (10 on each wire, 6,400 on each rail),
and nowhere else. With one feed point per bump, all of a bump's current would pass the V6 cuts of one wire, and with one
point per wire it would crowd into a 32 nm square.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - macro power (8 x 1.2 mW + 3 x 0.7 mW)
     - 11.7 mW
   * - block power (estimate)
     - 33 to 40 mW
   * - current at 0.70 V
     - 47 to 57 mA
   * - current per VDD bump (20 bumps)
     - 2.4 to 2.9 mA
   * - budget, 3% of 0.70 V
     - 21 mV
   * - resistive-grid estimate with 16-wire straps fed at every wire
     - 2.5 to 2.7%
   * - early placement at a pessimistic 63 mW, 32-wire straps fed every 1 um (estimate)
     - 18.1 mV, 2.58%

The worst drop is read at the corner of the die farthest from a VDD bump. In the early placement it lay at the west end
of the data band, between VDD bumps 40 um apart.

Clocking
--------

``clk_core`` enters on the west edge south of the band and drives one balanced tree over the die. ICG cells
(``rpc_clock_gate``) gate the data registers that load only with an enable, such as the descriptor, queue and stage
registers. The test enable of every clock gate is on ``scan_en``, so every flop is clocked during shift.

``clk_snp`` enters on the west edge north of the band, but its flops (the write half of the snoop FIFO, the done pointer
synchronizer and the ``snp_done`` return) sit at the east edge. A trunk carries it across the die to a small local tree
there. Clock nets take the default width and spacing, and the flow asks the global router for M5 to M7 on them. The
router keeps the upper levels there (21 of 24 mm on M5 and M6 in the ninth pass), but routes the leaf nets, whose
pins lie on M1, mostly on M2 to M4 (56 of 59 mm). A leaf of about 100 um on M2 and M3 reaches 60 ps at its far
pins at the slow corner, so the drivers of the slowest leaves in the north band are SLVT. A double-spacing rule on
the upper tree levels held the global router in congestion repair east of the tag column, where it took signal
nets round the die's edges. The insertion delay of ``clk_snp`` is of no concern to the crossings, which
are bounded without clock latency, and the port budgets are measured against the mean clock arrival at the port
registers.

Every path between the two clocks, and every path from a reset input, goes through a synchronizer or the Gray-coded
snoop FIFO and is bounded by a maximum delay of one ``clk_core`` period (1.176 ns), so the bits of a pointer arrive
within one destination cycle of each other.

Timing budgets
--------------

Every input lands in a register and every output leaves one. The external delay of each port is given in the Taiyi-RPC
integration notes. The share inside the block is the period less the external delay.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Edge
     - Clock
     - Inside the block
     - Less setup uncertainty
     - Cell and net delay at 5% late derate
   * - south
     - ``clk_core``
     - 1,176 - 470 = 706 ps
     - 671 ps
     - 639 ps
   * - north
     - ``clk_core``
     - 1,176 - 590 = 586 ps
     - 551 ps
     - 525 ps
   * - east
     - ``clk_snp``
     - 1,667 - 750 = 917 ps
     - 867 ps
     - 826 ps

The last column is the budget of the path's own delay, including the register's clock to output or setup time.

The hardest internal paths are the snoop compare (one 42-bit register fanned out to 2 x ``NUM_STREAMS`` magnitude
comparators, then the mask and bump enables), the tag check (macro output to registers, then a ``NUM_STREAMS``-to-1
window mux and compare) and the 512-bit buses. Each has 1,141 ps, the ``clk_core`` period less its setup uncertainty.
The macro path starts from a clock to output of 240 ps after the 10% derate.

LVT is the primary threshold voltage. SLVT is used only by timing repair and stays at or under 28% of cells, which the
project counts.

Test
----

The block has full scan in 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. After the floorplan a script rebuilds every
flop on its scan twin (``SDFH`` or ``SDFL`` of the same drive and threshold voltage) with its scan enable on
``scan_en``. After global placement the chains are stitched by location. The ``clk_core`` flops are sorted into 8 bands
from south to north, one for each chain. Within a band the flops of one clock gate follow each other, the groups are
taken in strips by their centres, and each group is walked in strips, so that every chain starts and ends on the west
edge. A shift path then joins two flops on different gated trees only at a group boundary, because such paths took
most of the hold buffers when the chains were stitched by location alone. The chains are balanced to within one flop. With about 18,500 flops (estimate) a chain holds about 2,300 and
is loaded in 23 us at 100 MHz.

Chain 7 starts with every ``clk_snp`` flop and passes to its ``clk_core`` flops through a lockup latch (``DLLx1``,
clocked by the last ``clk_snp`` flop's clock and transparent while it is low). The first ``clk_core`` flop then sees the
last ``clk_snp`` flop's value half a cycle late, whatever the skew between the two trees. In shift mode the two clocks
are timed together at 10 ns, so the latch paths are timed.

The flops of the reset synchronizers (asynchronous, with no scan twin) and the first stages of the two-flop
synchronizers are left out of the chains, and the macros are not scanned. With ``test_mode`` high the reset
synchronizers are bypassed, so both resets are controllable from their ports.
