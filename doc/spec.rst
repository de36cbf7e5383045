uvira-lsu specification
=======================

uvira-lsu is the data side of the four-thread RV32 protocol core of a network
controller. It takes one load or store per cycle from the core's execute stage,
returns load data and holds a 16 KB, 4-way, write-back data cache of 256 sets
with 16-byte lines. On a miss it switches the core to another ready thread while
the line is fetched over a 64-bit AXI4 master. Configuration, status and the
memory test are reached over an AXI4-Lite slave on a clock of half the core's
rate. The block is built in IHP SG13G2 for 133 MHz at the slow corner and is
hardened flat as one level, ``uvira_lsu``, of 32,318 instances after synthesis
(section Size) and 12 SRAM macros.

The ports, registers and their cycle timing are given in *uvira-lsu interface*.
Figures marked *estimate* rest on typical-only data or on assumed cell counts.
A measured figure names the run that produced it, and a figure that no run has
produced yet is stated as not yet measured.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Access pipeline
     - ``lsu_pipe``
     - request register, slot arbiter, tag compare, parity check, way select,
       byte align, response queue
   * - Store buffer
     - ``lsu_store_buffer``
     - ``SB_DEPTH`` entries per thread, at ``SB_DEPTH`` 2 one overflow entry
       shared by all threads, store-to-load forwarding, drain arbiter
   * - Miss table
     - ``lsu_miss_table``
     - one outstanding fill per thread, line match against new misses and
       write-backs
   * - Thread switch
     - ``lsu_thread_switch``
     - ready mask, round-robin pick, restart PC per thread, flush
   * - Refill and write-back
     - ``lsu_refill``
     - AXI4 master, refill beat registers, write-back buffer, invalidation sweep
   * - Replacement and dirty state
     - ``lsu_lru``
     - tree pseudo-LRU (3 bits for each of 256 sets) and one dirty-pending bit
       for each of 1,024 lines, in flops, with a four-entry queue of dirty-bit
       writes
   * - Memory test
     - ``lsu_mbist``
     - March C- over all 12 macros through their BIST ports
   * - Registers
     - ``lsu_csr``
     - AXI4-Lite slave on ``clk_cfg``, commands, status, error log and counters
       (counted on ``clk_core``), parity error injection
   * - Wrappers
     - ``lsu_sram_data``, ``lsu_sram_tag``, ``lsu_clock_gate``,
       ``lsu_reset_sync``, ``lsu_sync``
     - macros, ``sg13g2_slgcp_1`` clock gate, two-flop reset synchronizer,
       two-flop level synchronizer

The top ``uvira_lsu`` instantiates the twelve memory wrappers itself, as
``u_data_w{0..3}_b{0,1}`` and ``u_tag_w{0..3}``. The macro instances are
``u_data_w0_b0/u_macro`` to ``u_tag_w3/u_macro``.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 16 24 60

   * - Parameter
     - Default
     - Meaning
   * - ``SB_DEPTH``
     - 2 (range 2 to 6)
     - store-buffer entries per thread. The default is the value whose instance
       count lies nearest the planned 31,000 (section Size)
   * - ``BOOT_PC``
     - ``32'h0000_0000``
     - restart PC of threads 1 to 3 after ``rst_core_n``

Hit throughput does not depend on ``SB_DEPTH``, because at ``SB_DEPTH`` 2 the
store buffer has one overflow entry (section Store buffer and forwarding).


Memories and addressing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_data_w{0..3}_b{0,1}``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - data of way w, doubleword b of each line
   * - ``u_tag_w{0..3}``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - tag word of way w

Each macro sits behind its wrapper with ``A_DLY`` tied high and ``A_BIST_CLK``
on the functional clock. All pins, supplies included, lie on one long edge, and
the macros block Metal1 to Metal4. At the slow corner the clock-to-output time
is 5.15 to 5.30 ns, so every macro output goes straight into a register placed
at its pins, with no logic in between.

.. list-table:: Address split
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Use
   * - 31:12
     - tag
   * - 11:4
     - set
   * - 3
     - bank (data macro ``b0`` or ``b1``)
   * - 2
     - word within the doubleword
   * - 1:0
     - byte

The core never sends a misaligned access. The unit clears the address bits
below the access size, which would align such an access down.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 19:0
     - tag (address bits 31:12)
   * - 20
     - valid
   * - 21
     - dirty
   * - 22
     - even parity over bits 20:0
   * - 23
     - dirty, second copy
   * - 31:24
     - written as zero, not read

Parity leaves out the dirty bit, so the dirty bit can be set by a bit-masked
write of bits 21 and 23 without reading the word first. A mismatch between bits
21 and 23 counts as a parity error. The tag capture register holds all 32 bits.
The pipeline uses bits 23:0, and the memory test compares the whole word.


Pipeline
--------

A request is accepted into the request register at the west edge at clock edge 0
and moves one stage per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Stage
     - Work
     - Ends at edge
   * - S0
     - request accepted into the request register
     - 0
   * - S1
     - the slot arbiter picks the users of the slot and drives address and
       controls to the macros
     - 1
   * - S2
     - macros read, every output registered at its own macro's pins (64 bits for
       a data macro, 32 for a tag). The set's LRU and dirty-pending bits are
       read, and the thread's store-buffer entries and the store in S3 are
       compared for forwarding and for the victim check
     - 2
   * - S3
     - tag compare and parity check, hit way, miss-table match, ready-thread
       pick and restart-PC select, way and bank select of the load word, store
       commit, flush
     - 3
   * - S4
     - byte align, sign extension, forwarding merge, response registered at the
       west edge
     - 4

A load reads the four tag macros and the four data macros of its bank, one
per way. A store reads the tag macros only. A fence reads no macro. The
response port, the fetch port and ``ex_req_ready`` are driven straight from
registers, and ``ex_req_ready`` depends on no input of the same cycle.

Slots
~~~~~

Each cycle has one array slot, which the arbiter fills in S1. A slot can carry
several users as long as they use different macros. A user of lower priority
takes only the macros that the users above it leave free.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - User
     - Macros
     - Priority
   * - lookup of a load
     - four tag macros, four data macros of its bank
     - 1
   * - lookup of a store
     - four tag macros
     - 1
   * - own-slot drain
     - in the slot of a store, the oldest committed store of the same thread
       (one data macro, bit-masked write)
     - 2
   * - refill beat 0
     - data macro ``b0`` of the victim way (write)
     - 3
   * - refill beat 1
     - data macro ``b1`` and tag macro of the victim way (write)
     - 3
   * - victim slot
     - tag macro of the victim way (write), both data macros of that way (read)
       when the victim is dirty
     - 4
   * - parity invalidation
     - tag macro of the way in error (write)
     - 5
   * - other drain
     - oldest committed store of a thread, round-robin over threads (one data
       macro, bit-masked write)
     - 6
   * - dirty-bit write
     - one tag macro (bit-masked write of bits 21 and 23)
     - 7
   * - invalidation sweep
     - four tag macros (write)
     - only while ``ex_req_ready`` is held low

A lookup accepted at edge n always has the slot of the cycle that ends at edge
n+1. The other users are placed by these rules:

- A full tag write (refill beat 1, victim slot, parity invalidation) shares a
  slot with a lookup only when the lookup is to the same set (see section
  Tag-write bypass).
- Refill beat 0 waits while a load reads bank 0, and refill beat 1 while a load
  reads bank 1. Either beat also waits for an own-slot drain into its macro.
- Refill beat 1 is never granted in the slot right after the slot of a bank-1
  load of the same set, that is while such a load is in S2.
- The victim slot waits while refill beat 1 of any fill, or any beat into the
  victim way, waits for its slot. A dirty victim also waits for a slot without a
  load and without an own-slot drain into its way, and for a free write-back
  buffer.
- A parity invalidation waits while refill beat 1 or a victim slot of the same
  way waits.
- A dirty-bit write goes only into a slot without a lookup, and only while no
  refill beat 1, victim slot or parity invalidation waits.

Background work that finds no slot is counted. After six consecutive cycles in
which a refill beat, a victim slot or a parity invalidation has waited (or a
committed store has waited while a thread or the memory test needs it drained),
``ex_req_ready`` is low for one cycle, which leaves the slot two cycles later
without a lookup. The count then starts again for whatever still waits. A miss
needs at most three such slots (the victim slot and one per beat), unless a
freed slot cannot be used, as for refill beat 1 behind a bank-1 load of the same
set. A parity invalidation needs at most one. Usually a miss takes none, because
the next thread's requests reach the unit only some cycles after the restart.
Parity invalidations waiting in two or more backlog entries hold
``ex_req_ready`` low beyond this (see section Errors).

A store leaves every data macro free in its slot, and its thread's oldest
committed store drains into that slot ahead of any refill beat. Other drains use
any data macro that no load, beat or dirty victim uses, for example while loads
read the other bank. At most one store drains per slot. Each store thus brings a
drain slot, and hits sustain one access per cycle whatever ``SB_DEPTH`` is.

Tag-write bypass
~~~~~~~~~~~~~~~~

A lookup must never act on a tag word that a refill, a victim invalidation or a
parity invalidation has just replaced. Two paths give it the new word:

- A full tag write in the lookup's own slot is to the lookup's set, and the
  macro reads the written word through to its output (write-through), so the
  lookup captures the new word at S2.
- A full tag write in the next slot, while the lookup is in S2, is copied into a
  hold register for one cycle. In S3 the held word replaces the captured word of
  that way when the set matches.

A lookup that reads the tags after the write sees it in the macro. A held or
read-through invalidation makes the way invalid. A held or read-through refill
tag makes the lookup hit when its tag matches. The line's data is then current,
because beat 0 was written in an earlier slot than beat 1, no load reads a bank
in the slot that writes it, and beat 1 is never granted right after a bank-1 load
of the same set (section Slots). A lookup still in S3 when the refill tag is
written does not see it. It misses, matches the fill that ends in that cycle and
its thread is made ready at once (see section Misses and thread switching). This
costs a switch but never returns stale data or installs a line twice.

Dirty-bit writes never share a slot with a lookup and are not held. A lookup
that read the word before such a write still finds the line's dirty-pending bit
set, because that bit is cleared one cycle after the write's slot.


Store buffer and forwarding
---------------------------

Each thread has ``SB_DEPTH`` entries of about 70 bits (word address, data, byte
mask, way). A store is written into its thread's buffer at S3 when it hits and
no older access of its thread has missed. Until then it is forwarded from the
pipeline registers. A load merges, byte by byte, the youngest matching store of
its own thread. In S2 it looks at the buffer and at the store in S3, which
together hold every older store of its thread, and the bytes are merged in S4.
Stores of other threads are not visible to a load until they have drained into
the data macro.

Entries drain in program order within a thread and round-robin across threads.
A store's own slot (S1) comes before it commits at S3, so the first three stores
of a burst that starts with an empty buffer find nothing of their own to drain, and loads of the same bank that
follow leave no drain slot. Such a burst therefore needs three committed entries
in one thread. At ``SB_DEPTH`` 2 the store buffer has one overflow entry,
shared by all threads, for that third committed store:

- It holds the youngest committed store of one thread, and only while that
  thread's own entries are full. When the thread's oldest entry drains, the
  overflow entry moves into the thread's queue behind the others, so drains stay
  in program order.
- Forwarding, the drain order, the victim check, the fence check and the
  memory test's wait for an empty buffer all include it. For forwarding it is
  the youngest store of its thread.
- Only one thread at a time can count on it.

From ``SB_DEPTH`` 3 up there is no overflow entry. ``ex_req_ready`` is held low
whenever the next one or two accepted requests, if they were stores of one
thread, could find that thread's entries full at S3. The count takes the
thread's committed entries, its stores in S1 to S3 and the drain that each of
those stores brings in its own slot. It allows ``SB_DEPTH`` entries per thread,
and ``SB_DEPTH`` + 1 for one thread at ``SB_DEPTH`` 2 while the overflow entry is
free or already holds that thread's store. A store therefore never finds its
entries full and never causes a switch.

A store that hits a line that is not yet dirty sets the line's dirty-pending
flop one cycle after S3. A lookup in between sees the committed store and treats
the line as dirty. Each mark also enters a queue of four entries, oldest first,
from which the pending bit is written into the tag word by a bit-masked write of
bits 21 and 23 (section Slots). A mark that finds the queue full is not queued,
and its line stays dirty through the flop alone. The dirty-bit write, the refill
tag write and the victim invalidation of a line clear its flop one cycle after
their slot, and the last two also remove the line from the queue. A parity
invalidation leaves the flop, which has no effect on an invalid line and is
cleared by the way's next refill. A line is dirty when it is valid and its tag
word's dirty bit or its dirty-pending flop is set. Hits never wait for a
dirty-bit write.

A fence completes at S3 if its thread has no committed store in the buffer
(the overflow entry included). Otherwise it is handled as a miss, and its thread is
made ready once those stores have drained. The reissued fence then completes.


Misses and thread switching
---------------------------

Normal miss
~~~~~~~~~~~

A load or store that misses marks its thread waiting at S3. From then on every
operation of that thread is discarded, with no response and no effect, at
whatever stage it is: the younger operations in S1 to S3, and requests accepted
while the flush travels to the core, including the request accepted at the edge
at which the core samples the flush. The thread-switch controller saves the
missed operation's PC as the thread's restart PC, picks the next ready thread
round-robin after the missed one, and sends the flush and that thread's restart
PC together. If no thread is ready, only the flush is sent, and the first thread
made ready later is restarted on its own. At most one thread runs at a time, and
a restart is sent only with a flush or when no thread runs.

The core withdraws any request of a flushed thread that was not accepted by the
first edge at which it samples ``fe_flush_valid`` high for that thread. This is
the one exception to the rule that a presented request is held until accepted.
Without it, a request held under ``ex_req_ready`` low could be accepted after the
thread had been made ready again, and would run out of program order.

A thread is made ready again only when its fill has completed (or its other
waiting condition has ended) and none of its discarded operations is left in the
pipeline. It then reissues from its restart PC.

Miss table and victims
~~~~~~~~~~~~~~~~~~~~~~

The miss table holds one entry per thread: line address, victim way, state and
an error flag. A miss to a line that another entry is already fetching joins
that fill and sends no read. A miss that joins a fill in the cycle in which the
fill ends makes its thread ready at once.

A victim is the lowest invalid way among the eligible ways of the set, or, if
every eligible way is valid, the pseudo-LRU one among them. A miss's victim
choice sees the pseudo-LRU updates of accesses accepted at least three cycles
before it, not those of the two accesses just before it. A way is not eligible
while any of these holds:

- it is reserved by an outstanding fill,
- it holds a committed store of any thread (the overflow entry included),
- it was filled and some thread that waited on that fill has not yet reissued
  its access past S3.

The last rule keeps a filled line in place until its waiters have used it. The
protection of a way ends for each waiting thread when the first access of that
thread after its restart reaches S3. It covers the thread that allocated the fill
and every thread that joined it, and the lookup of a protected thread counts its
own protection. Hits on a protected way are allowed.

A way reserved by an outstanding fill still holds the victim's old line until
its victim slot. A hit on it switches the thread out until that fill ends, as
for a miss. The thread is then made ready, reissues and misses on its line. It
takes neither the fill's error nor its protection, because the fill brings
another line.

If no way of the set is eligible, the miss waits. The thread is switched out as
for a miss and made ready again when any fill completes, any protection of a
filled way ends or any committed store drains. It then reissues and may wait
again.

Every victim's tag is invalidated in the victim slot, clean or dirty, before the
read is sent and so before the first refill beat is written. A failed fill
therefore leaves the way invalid. A dirty victim is read in the same slot (both
banks) and goes to the write-back buffer two cycles later. Its victim slot waits
until that buffer is free and until the previous write-back of the same AXI4 ID
has had its B response, so each ID has at most one write outstanding. The read
of a line is not sent while a write-back of that line waits for its B
response.

Refill
~~~~~~

Reads use ``m_axi_arid`` equal to the thread and two 64-bit beats. AXI4 lets read
data of different IDs interleave, so each beat is written into its bank of the
victim way in a slot of its own as it arrives, and no fill waits for another's
beats. One beat register serves all fills, and ``m_axi_rready`` is low while it
holds a beat. The slot of the second beat also writes the tag. The fill then
frees its entry, and every thread waiting on it becomes ready. With no thread
running, a thread waiting on the fill is restarted at most four cycles after the
edge that accepts the fill's last beat. A slot taken by lookups delays this by at
most the wait that section Slots allows.

Each hit makes its way the most recently used of its set. A miss that allocates
a fill makes the chosen victim way the most recently used at allocation, so the
way is touched once, when it is chosen, and not again when the fill ends. Both
updates land one cycle after S3.

Thread state after reset
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_core_n`` the core starts thread 0 itself at its own boot address.
Thread 0 is running. Threads 1 to 3 are ready with restart PC ``BOOT_PC``. The
ready mask holds threads that are ready and not running. A thread leaves it
when it is sent on ``fe_restart``. The first switch of thread 0 (a miss or a
waiting fence) therefore restarts thread 1 at ``BOOT_PC``.


Errors
------

A tag parity error in any way of a set invalidates that way (its dirty data, if
any, is lost), logs the set, the way and whether the line was dirty, and leaves
the access to the compare of the other ways. The invalidation is recorded at S3
and written in the first slot that leaves the way's tag macro free. From S3 on,
every lookup of that set sees the way invalid, through the recorded
invalidation until it is written and through the tag-write bypass or the macro
afterwards. A bad word is therefore counted and logged once, by the lookup that
found it.

Each way holds one invalidation ready for its slot. A bad word found in a way
whose invalidation of another set is still waiting is counted and logged like
any other and kept in a backlog of six entries, one per lookup, from the cycle
after the lookup's S3. It moves up after its way's ready invalidation has been
written or dropped, and until then every lookup of its set sees the way invalid.
A waiting invalidation, ready or in the backlog, is dropped when a refill's tag
write or a victim invalidation replaces the same word first.

``ex_req_ready`` is low in every cycle that follows a cycle with two or more
backlog entries in use. The lookups accepted before it falls, at most four, find
the other four entries free, so every bad word found keeps its invalidation.
Two bad words of one way in back-to-back lookups use one entry and do not hold
requests back.

A load that finds a parity error on a dirty way of its set completes at S4 with
``ex_rsp_error``, whether or not another way hit, and starts no fill. A store in
that case is handled as if the errored way were invalid.

A read answered with SLVERR or DECERR on either beat installs nothing. The way
stays invalid, the entry keeps the error and the waiting threads are made ready.
The first access of each waiting thread (the one that missed, and each thread
that joined) accepted after its restart takes the error once. A load returns
``ex_rsp_error``, and a store is dropped and logged. The next access to the line
misses again and fetches it anew. A write-back answered with an error is logged
and has no other effect.

The INJECT_PARITY command arms an error for the next tag write, full or
dirty-bit. A full write (a victim invalidation, a parity invalidation or a
refill's tag write) gets its parity bit inverted. A dirty-bit write, which is
taken only in a slot without a full tag write, sets bit 21 and leaves bit 23
clear, so the word reads back as a parity error on a dirty line. If one slot
writes several tag words, the lowest way takes the injection. The sweep does not
take it. A lookup that sees an injected word through the tag-write bypass finds
the parity error as it would in the macro.

An injected invalidation leaves an invalid word with bad parity, which the next
lookup of the set reports. To put the error on a valid clean line, the testbench
arms the injection after the line's read address has appeared and before it
returns the second beat, because the victim slot comes before the read. To put it
on a dirty line, the testbench arms it before a store to a clean line whose
dirty-bit write is the next tag write. With these the testbench reaches every
parity path from the ports.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 7.518 ns (133 MHz)
     - chip clock controller
   * - ``clk_cfg``
     - 15.036 ns (66.5 MHz)
     - ``clk_core`` divided by two outside the block, rising edges aligned with
       every second ``clk_core`` rising edge at the block's pins

Both clocks are timed together as related clocks, with no clock groups. Every
path between them is an ordinary one-cycle ``clk_core`` path. A ``clk_cfg`` pulse
lasts two core cycles, and a one-cycle core event is seen by ``clk_cfg`` only at
every second edge. Commands therefore cross as one-cycle ``clk_cfg`` pulses that
the core takes once, on the first ``clk_core`` edge that sees each pulse. All
counters and the error capture run on ``clk_core`` and are read through a
snapshot that the SNAPSHOT command copies in one ``clk_core`` cycle.

Clock trees
~~~~~~~~~~~

Each clock has its own tree, built with sink clusters of at most 8, the fanout
limit of the kit's Liberty, and a skew target of 0.25 ns (``flow/config.mk``).
Because each ``clk_cfg`` edge is timed against a ``clk_core`` edge, the two
clocks must reach their registers together. ``clk_cfg`` drives a far smaller
tree, so after the tree is built its root is delayed by buffers until its mean
insertion lies within 0.06 ns of that of ``clk_core`` (``flow/cts_post.tcl``).

.. list-table:: Clock trees, slow corner, layout of run signoff-03
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the tree (estimated wires)
     - Routed (extracted)
   * - ``clk_core`` sinks
     - 6,078
     - 6,078
   * - ``clk_core`` insertion, mean (min to max)
     - 2.890 ns (2.719 to 2.930)
     - 2.877 ns (2.696 to 3.106)
   * - ``clk_core`` skew
     - 0.211 ns
     - 0.410 ns
   * - ``clk_cfg`` sinks
     - 53
     - 53
   * - ``clk_cfg`` insertion, mean (min to max)
     - 2.937 ns (2.936 to 2.940)
     - 2.897 ns (2.895 to 2.899)
   * - ``clk_cfg`` skew
     - 0.004 ns
     - 0.004 ns
   * - mean ``clk_cfg`` minus mean ``clk_core``
     - -0.028 ns
     - -0.033 ns

The figures are from ``make reports`` (``flow/clock_report.tcl``), on the routed
layout with its SPEF. The routed skew of ``clk_core`` exceeds the tree's target
of 0.25 ns, and every register still lies within 0.23 ns of the mean. Timing
is met with the routed tree (section Timing budget), and the sign-off's
electrical and clock checks found every tree within the fanout limit.

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through ``lsu_reset_sync`` in their own domains (two flops, bypassed
when ``test_mode`` is high). The register port's readies and valids fall at the
assertion of ``rst_cfg_n``. The register domain's write path sees that reset
only through a view of its own, two flops without a reset on ``clk_cfg``, which
changes at ``clk_cfg`` edges alone: it falls at the second ``clk_cfg`` edge
after the assertion, or at the third when the assertion meets the first edge's
setup and hold window, and rises at the fourth edge after the release. The
reset therefore reaches the write path only while ``clk_cfg`` runs, as the
chip's clock controller keeps it running. Each domain sees the other through a
two-flop synchronizer of its own, the core the register domain's view and the
register domain the core's reset, and ignores every signal from the other
domain while that view is asserted, so it still takes what the other domain
sent in the two edges before the view falls. No port accepts a transfer while
the logic behind it is in reset.

A command is pending from the ``clk_cfg`` edge that raises its pulse until the
next ``clk_core`` edge, which takes it. A command that the core has taken (a
memory test waiting for the pipeline to empty, an armed parity injection) is
core-domain state, which ``rst_core_n`` clears and ``rst_cfg_n`` leaves alone.

A reset of one domain meets the other's registers only at that domain's clock
edges. The registers that hold a command, a WAY_DISABLE write and its pulse for
the core have no reset, and each of their inputs changes only at ``clk_cfg``
edges. A write is carried out from the held AW and W channels alone, at the
third ``clk_cfg`` edge after the edge t that takes the later of them, the edge
that raises its response, and only while the register domain's view of
``rst_cfg_n`` is high. Each write therefore acts whole or not at all, at any
moment of the assertion of either reset. ``rst_cfg_n`` asserted before edge
t+1, which may meet the take itself, has reached the view by edge t+3, and the
write is dropped whole, without a response. Asserted after edge t+1, it lets
the write act whole at edge t+3, and the response is lost if the assertion
comes first. Asserted within the setup and hold window of edge t+1, it gives
one of the two outcomes. The core takes the command and its copy takes the mask
at the next ``clk_core`` edge, as without the reset, since the core's view of
the register domain falls two ``clk_core`` edges after the register domain's
own. The register domain judges every write on copies of the sweep, memory-test and
access state that have no reset, so ``rst_core_n`` changes them only at a
``clk_core`` edge, and each write is answered and carried out on one view. The
copies of the sweep and the memory test lag the core by one ``clk_core`` cycle,
and the copy of the access state is taken from its next value and does not. A command answered before ``rst_core_n`` is
asserted but not yet taken by the core is lost whole.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - Item
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
     - both
   * - core-domain logic
     - reset
     - keeps running
     - reset
   * - execute, response and fetch ports
     - ``ex_req_ready``, ``ex_rsp_valid`` and the fetch pulses low until the
       sweep ends
     - unaffected
     - as for ``rst_core_n``
   * - cache contents
     - tags swept after release, LRU and dirty-pending cleared, dirty data lost
     - kept
     - as for ``rst_core_n``
   * - thread state
     - thread 0 running, threads 1 to 3 ready at ``BOOT_PC``
     - kept
     - as for ``rst_core_n``
   * - AXI4 master
     - all outstanding transactions cancelled, the attached interconnect port
       reset with ``rst_core_n``, no valid or ready high
     - unaffected
     - as for ``rst_core_n``
   * - AXI4-Lite slave
     - keeps running. CMD writes are answered SLVERR until the sweep ends, and
       every register reads 0 while the core domain is in reset
     - no channel ready and no response valid from the assertion until the
       fourth ``clk_cfg`` edge after the release. A write in progress acts
       whole or is dropped whole, as stated above the table, and any other
       transfer in progress is lost without response
     - no channel ready
   * - counters, error log, snapshot
     - cleared
     - kept, live counters keep counting
     - cleared
   * - pending command
     - cleared
     - taken by the core, and acts
     - cleared
   * - taken command, running memory test
     - cleared, test aborted, ``mbist_done`` and ``mbist_fail`` low
     - kept, a running test goes on
     - cleared

After ``rst_core_n`` is released, the tags are invalidated by a sweep of 256
cycles, one set per cycle with all four tag macros written with 0, and
``ex_req_ready`` stays low until it ends. ``mbist_en`` high when the release is
synchronized counts as a rising edge, and the test then starts once the sweep has
ended, with ``ex_req_ready`` held low throughout. The two resets may be released
in either order, and each domain resumes on its own.

``rst_core_n`` alone cancels every AXI4 transaction in flight, including a
write-back whose data has been partly sent. Dirty data is lost in any
case, because the sweep invalidates every line. The integrator must reset the
attached AXI4 interconnect port with ``rst_core_n``, so that no response of a
cancelled transaction reaches the unit after the release. The same holds for the
AXI4-Lite master port and ``rst_cfg_n``. The testbench resets its memory model
with ``rst_core_n``.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mode
     - Constants
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - 7.518 and 15.036 ns
   * - ``mbist``
     - ``mbist_en`` 1, ``test_mode`` 0, ``scan_en`` 0
     - 7.518 and 15.036 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - 40 ns on both clock ports (25 MHz)

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode. The
paths between ``clk_core`` and ``clk_cfg`` carry 0.1 ns more of each, in both
directions, because the chip may bring ``clk_cfg`` to its pin up to 0.1 ns before
or after ``clk_core`` (*uvira-lsu integration notes*, section Clocks). Corners
are slow (1.08 V, 125 C, max RC), typical (1.2 V, 25 C) and fast (1.32 V, min RC), with
5% derates. Hold is met at the slow and the fast corner.


Test
----

MBIST
~~~~~

``lsu_mbist`` runs March C- (ten operations per word) with a solid and a
checkerboard background over all twelve macros at once, through their BIST ports
and shared BIST buses, at ``clk_core``. A test proceeds as follows:

#. A start is the rising edge of ``mbist_en`` after its two-flop synchronizer, or
   the MBIST_START command. A start during a running test is ignored. A start
   during the sweep waits for the sweep to end.
#. ``ex_req_ready`` is loaded low at the first ``clk_core`` edge after the edge
   that takes the start. Accepted operations complete, fills and write-backs
   finish, committed stores drain and the response queue empties. The core must
   take the pending responses for the test to go on.
#. Every functional ``A_MEN`` is held low. ``A_MEN`` and ``A_BIST_MEN`` are low in
   the cycle before and the cycle after each change of ``A_BIST_EN``, as the
   macro datasheet requires. ``A_BIST_EN`` also selects the macro's clock, so it
   is driven through a latch that is open while ``clk_core`` is low and changes
   half a cycle after its sequence register, away from the rising edge.
#. The march runs, 2 x 10 x 256 = 5,120 macro cycles. Each read is captured in
   the macro's capture register, as in functional operation, and compared with
   the expected word in the next cycle. Each macro has its own pass bit.
#. ``mbist_done`` rises with ``mbist_fail`` valid. The sweep runs again, the LRU
   and dirty-pending bits are cleared, and ``ex_req_ready`` rises after the
   sweep.

The test destroys the cache contents, and dirty data is not written back. After a
checkerboard background each tag word reads as valid with correct parity, which
is why the sweep must follow. Thread state is kept, and so is the protection of a
filled way whose waiting threads have not yet reissued.

With the unit already quiet, a test takes 5,133 ``clk_core`` cycles from the edge
that takes MBIST_START (the first after the ``clk_cfg`` edge that raises the write
response) to the first edge that samples ``mbist_done`` high, and 5,390 to the
first edge that samples ``ex_req_ready`` high: the 5,120 march cycles, the
256-cycle sweep and the cycles of hand-over and guard. The testbench run
``+test=mbist_fault`` measures its last, clean test from a quiet block, counted
from the cycle in which it presents the write, ten cycles before the edge that
takes the command, since the write acts three ``clk_cfg`` edges after the port
takes it: 5,143 cycles to ``mbist_done`` and 5,400 to ``ex_req_ready`` (figures
``mbist_done_cycles`` and ``mbist_ready_cycles`` of run window-01; 5,137 and
5,394, four cycles before, up to releases 1.0.1 and 1.1.1). The run fails when
``mbist_done`` takes longer than 5,143 cycles, and the bench's macro models check the guard cycles of step 3 at every
change of ``A_BIST_EN``.

A macro that returns a wrong bit in any compared word fails the test. The test
still runs to its end, and ``mbist_done`` rises with ``mbist_fail`` high. The
mbist_pass bit of the failing macro in STATUS is clear, and the bits of the
macros that compared correctly are set. The sweep runs and ``ex_req_ready``
rises as after a passing test, so the chip's test controller must act on
``mbist_fail``. The testbench run ``+test=mbist_fault`` plants a bit stuck at 0
and a bit stuck at 1, one at a time, in data macro w3b0 (pass bit 6) and in tag
macro w1 (pass bit 9), through its own models of the macros, and checks this
result for each before a clean test and traffic.

The test passes on all twelve macros in the gate simulation of the final netlist,
in every run from three random starts and from all ones (run signoff-03), and
``+test=mbist_fault`` sees each planted fault there too.

Scan
~~~~

Every flop is a scan flop with asynchronous reset. The flow swaps and stitches
eight chains: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_cfg``. No chain
crosses clocks, and no chain ends on the first stage of a synchronizer. The scan
ports are declared in the RTL, where ``scan_in`` is read by nothing and
``scan_out`` is tied low. In shift mode ``test_mode`` bypasses the reset
synchronizers. The reset pins then reach the flops directly and must be held
high.

On the routed layout the chains hold 6,118 flops: seven ``clk_core`` chains of
866 or 867 flops and one ``clk_cfg`` chain of 53, and a pattern shifts clean
through every chain (scan check on the routed netlist, run signoff-03).
In release 1.1 the way-disable ECO stitches its seven ``clk_cfg`` registers at
the end of chain 7 and its five ``clk_core`` registers at the end of chain 1,
ahead of their output buffers. The chains then hold 6,130 flops, chain 1 872 and
chain 7 60, and the scan check shifts clean through every chain of the ECO's
netlist.

Clock gating
~~~~~~~~~~~~

Clock gates are ``lsu_clock_gate`` instances (``sg13g2_slgcp_1``) with their test
enable on ``scan_en``: one per store-buffer entry, per miss-table entry, per
group of LRU sets and per capture group. In shift mode every gate is open.


Throughput, latency and ordering
--------------------------------

Hits sustain one load or store per cycle while the response port is ready,
whatever ``SB_DEPTH`` is. A hit's data leaves the response register four cycles
after acceptance. A miss's flush, and the restart PC of the next ready thread,
leave the fetch registers three cycles after acceptance, one cycle inside the
four that the core's pipeline allows. A refill takes two data beats, and each
slot taken from the request stream costs one cycle (see section Slots).

Within a thread, accesses act in program order and a load sees every older store
of its own thread. Between threads, a store becomes visible when it drains, and
the order between a drain and another thread's access to the same bytes is free.
A fence makes its thread's earlier stores visible to every thread before the
thread goes past it. Responses leave in acceptance order. The cycle-exact rules
and the outcome of every collision are given in *uvira-lsu interface*, sections
Latency and Collisions.


Way disable (release 1.1)
-------------------------

Release 1.1 adds the WAY_DISABLE register, so that a part whose memory test
fails in one data or tag macro can run as a three-way, 12 KB cache. Each bit
takes one way out of use. Release 1.1 made the change as an ECO on the routed
layout of release 1.0 (section Sign-off), release 1.1.1 is laid out afresh from
its own synthesis, and release 1.0 has no such register. The
register's address, access and timing are given in *uvira-lsu interface*,
section WAY_DISABLE.

Normal use
~~~~~~~~~~

Data macros w\ *n*\ b0 and w\ *n*\ b1 (pass bits 2\ *n* and 2\ *n* + 1) and
tag macro w\ *n* (pass bit 8 + *n*) belong to way *n*. After a reset of both
domains, firmware on the register port runs the memory test, reads mbist_pass
in STATUS, and writes WAY_DISABLE with the bit of each way that holds a failing
macro. The core must send no access from the release of ``rst_core_n`` until the
write has been answered, because the failing way is in use until then. The chip
holds the core's execute stage for this, for example in its own reset. A part
with failing macros in two ways can run with two ways disabled. A part with
failures in all four ways cannot be used.

The mask that the lookups use is the OR of two copies of the register. One is in
the register domain on ``clk_cfg`` and has no reset. The other is in the core
domain and is reset by ``rst_core_n``. A write sets both, the register domain's
at the ``clk_cfg`` edge that raises the response and the core's at the next
``clk_core`` edge. From the first ``clk_cfg`` edge at which the register
domain's view of ``rst_cfg_n`` is low until its ports are ready again, the
register domain's copy follows the core's, through a copy without a reset one
``clk_core`` cycle old, so it holds a value from the core before any lookup or
sweep reads it. It skips the edge after a write is carried out, when that copy
does not yet hold the write. After ``rst_core_n`` alone the
sweep gives the core's copy back the register domain's. A sequence of resets of
one domain at a time leaves the mask as it was, provided that ``rst_cfg_n`` is
not asserted during the sweep after ``rst_core_n`` and that ``rst_core_n`` is not
asserted in the four ``clk_cfg`` edges after ``rst_cfg_n`` is released. Either
overlap counts as a reset of both domains and can clear the mask, in whole or in
part.

A write is taken only while no line can be valid and nothing is in flight: from
the end of a tag sweep (after ``rst_core_n`` or after a memory test) until the
first access is accepted on the execute port. Any other write is answered
SLVERR and has no effect. Ways are therefore never taken out of use, or given
back, while they hold lines, and no fill, victim slot, write-back, committed
store or parity repair can meet the change.

A disabled way is masked in S3. Its tag word is read and captured as before, but
the lookup takes the way as neither matching, nor valid, nor eligible as a
victim. The mask is loaded into three S3 registers that already qualify each
way: the waiting parity repairs, the committed-store marks and the select of the
tag-write bypass, which the mask forces off. The tag compare, the thread pick and
the restart PC select in S3 gain no gate and keep their timing. The mask's own
path starts at a ``clk_cfg`` or ``clk_core`` register and ends at a ``clk_core``
register one ``clk_core`` period later, with no timing exception.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - lookup of a line whose tag matches in a disabled way
     - no hit. The access is handled as a miss in the enabled ways: it joins a
       fill of its line, waits, or allocates an enabled way and fetches the line.
       The disabled way's word is neither invalidated nor written. Since the
       way held no valid line when it was disabled, such a match can only come
       from a faulty tag macro
   * - tag held by the tag-write bypass for a disabled way
     - ignored: the bypass select of a disabled way is held off, so the way
       counts as invalid whatever is held or captured
   * - victim choice with ways disabled
     - the lowest-numbered enabled, eligible way that holds no valid line, else
       the pseudo-LRU choice among the enabled, eligible ways. A disabled way is
       never a victim and is never filled. When no enabled way is eligible, the
       miss waits as in release 1.0
   * - pseudo-LRU state with ways disabled
     - updated by hits and allocations as before, which touch enabled ways only.
       Bits that point at a disabled way are passed over by the victim choice:
       with one way of a pair disabled, the other way of the pair stands for the
       whole pair
   * - tag parity error in a disabled way
     - not reported. PARITY_COUNT and PARITY_LAST do not change, no invalidation
       is recorded or written, and a load gets no ``ex_rsp_error`` from that way
   * - counters
     - HITS counts hits in enabled ways. A lookup that matches only in a
       disabled way counts as a miss, and its fill as a refill. The other
       counters keep their meaning
   * - memory test
     - tests and reports all twelve macros whatever WAY_DISABLE holds, and leaves
       the mask as it is. The sweep after it writes all four tag macros
   * - tag writes to a disabled way
     - only those of the sweep and of the memory test. No lookup starts one

Writes
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - write after a sweep, before any access is accepted
     - taken. The mask changes at the ``clk_cfg`` edge that raises the response,
       and every access accepted after that edge is looked up with it
   * - write once an access has been accepted since the last sweep, whatever
       the lines and the work in flight
     - SLVERR, and the mask keeps its value. To change the ways later, firmware
       holds the core, resets the core domain (``rst_core_n`` alone, which keeps
       the mask and sweeps every line) or runs a memory test, and writes before
       the core's first access
   * - write that would disable all four ways
     - SLVERR, and the mask keeps its value
   * - write during the tag sweep, or from the start of a memory test being taken
       until the sweep after it ends, or while the core domain is in reset
     - SLVERR, and the mask keeps its value
   * - write presented from the release of ``rst_cfg_n``
     - no channel is ready in the first four ``clk_cfg`` edges, while the
       register domain's synchronizer of the core's state settles. The write is
       taken at edge 5 or later and acts as at any other time
   * - write while the register domain is in reset
     - no channel is ready. A write in progress is lost without a response
   * - ``rst_cfg_n`` asserted after a write was taken at ``clk_cfg`` edge t but
       before its response was accepted
     - asserted before edge t+1, the write is dropped whole, without a
       response, and the mask keeps its value. Asserted after edge t+1, the
       write acts whole: the register domain's copy takes it at edge t+3 and
       the core's copy at the next ``clk_core`` edge, since both copies and the
       write's pulse change only at clock edges, and the response is lost if
       the assertion comes before edge t+3. Asserted within the setup and hold
       window of edge t+1, one of the two. Firmware reads WAY_DISABLE back after
       such a reset

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - WAY_DISABLE and the ways
   * - ``rst_core_n`` alone
     - the core's copy is cleared and the register domain's copy keeps the
       mask, so the same ways stay disabled. The sweep after the release
       invalidates every line of all four ways and gives the core's copy the
       mask back. A write is taken again until the first access. WAY_DISABLE
       reads 0 while the core domain is in reset, as every register does
   * - ``rst_cfg_n`` alone
     - the core's copy keeps the mask, so lookups go on with the same ways
       disabled. The register domain's copy follows the core's from the first
       ``clk_cfg`` edge at which its view of the reset is low until its ports
       are ready again
   * - ``rst_cfg_n`` during the sweep that follows ``rst_core_n``
     - counts as a reset of both domains if the register domain's view of it
       falls before the sweep has given the core's copy the mask, and the mask
       may then be cleared
   * - ``rst_core_n`` in the first four ``clk_cfg`` edges after ``rst_cfg_n`` is
       released
     - counts as a reset of both domains, since the register domain's copy is
       still following the core's, and the mask can be cleared in whole or in
       part
   * - ``rst_cfg_n`` within the setup and hold window of the ``clk_cfg`` edge that
       takes a write, or of any later edge before the write is carried out
     - the write is written whole to both copies or dropped whole, as in table
       Writes. The registers that load the copies change only at ``clk_cfg``
       edges, and the write is carried out only once the register domain's
       view of the reset has had the time to see an assertion that met the
       take
   * - both
     - both copies are 0 and every line is invalid after the sweep. Firmware
       runs the memory test and writes the register before the core's first
       access

A three-way part keeps one access per cycle on hits, the four-cycle hit latency
and the three-cycle switch latency. It loses a quarter of the capacity, and
lines of a set whose pair holds one disabled way are replaced more often than
those of the full pair.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width W = 1.6 H at 52% utilization, counting
standard cells and macros over the core. It is fixed at RTL freeze from the
synthesized netlist at the chosen ``SB_DEPTH``, by the following steps:

#. Every flop is counted at the area of its scan twin with reset.
#. 15% of the cell area is added for the clock tree and timing repair.
#. One delay cell (``sg13g2_dlygate4sd3_1``) is added for every macro input pin
   driven by logic, as the hold allowance.
#. The macros are added, and the sum divided by 0.52 gives the core area.
#. The core keeps a margin of 21 sites (10.08 um) at the west and east edges and
   3 rows (11.34 um) at the north and south edges, and its size is rounded up to
   whole sites and rows.

The hold allowance comes from the macros' input pins. At the slow corner the
hold time of ``A_DIN`` and ``A_BM`` is 0.52 to 1.22 ns and that of ``A_ADDR`` up to
1.38 ns, against about 0.41 ns from an adjacent flop. Every directly driven
pin therefore needs about one delay cell. A data macro has 215 such pins and a tag macro
119 (address, data, mask, the three enables and the BIST enable, on both ports,
less the BIST byte mask, which is tied).

.. list-table:: Outline estimate at ``SB_DEPTH`` 4
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Estimate
   * - scan flops
     - 5,400 x 63.5 um2 (``sg13g2_sdfrbpq_1``) = 342,900 um2
   * - logic cells
     - 22,000 x 9.7 um2 on average = 213,400 um2
   * - cells after the scan swap
     - 556,300 um2
   * - clock tree and repair
     - 15% of 556,300 = 83,400 um2
   * - hold cells
     - (8 x 215 + 4 x 119) x 16.3 um2 = 2,196 x 16.3 = 35,900 um2
   * - macros
     - 8 x 93,180.5 + 4 x 49,488.5 = 943,400 um2
   * - total
     - 1,619,000 um2
   * - core at 52%
     - 1,619,000 / 0.52 = 3,113,500 um2
   * - die height
     - (1.6 H - 20.16) x (H - 22.68) = 3,113,500 gives H = 1,412.6 um
   * - core, rounded to sites and rows
     - 2,242.08 x 1,391.04 um
   * - die
     - 2,262.24 x 1,413.72 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6e069de with ``SB_DEPTH`` 2, and the outline was fixed
from its synthesized netlist by the steps above (``flow/outline.mk``, written by
``flow/outline.py``). After the freeze an RTL change needs a reason from a report,
a review or a failing test, and the outline stays as it is.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - cells in the netlist
     - 31,698, 530,342 um2
   * - flops to scan twins
     - 6,061, +88,013 um2
   * - clock tree and repair, 15%
     - 92,753 um2
   * - hold allowance
     - 2,156 driven macro inputs x 16.3 um2 = 35,207 um2
   * - macros
     - 943,398 um2
   * - core
     - 2,290.56 x 1,421.28 um = 3,255,527 um2
   * - die
     - 2,310.72 x 1,443.96 um = 3,336,587 um2
   * - utilization, cells after the scan swap and macros
     - 48.0%
   * - utilization with the allowances
     - 51.9%
   * - tap spacing s = (W + H) / 5
     - 750.9 um
   * - taps on the north edge, pair centres
     - x = 375.5, 1,126.4 and 1,877.3 um
   * - taps on the east edge, pair centres
     - y = 1,126.4 and 375.5 um

Each tap is a pair of TopMetal1 pins, 28.43 um square, with VDD 32.43 um west of
VSS, where the chip lands its TopMetal2. The pin centres are those that the
sign-off limits give as the power sources.

The change of commit af45951 after the freeze raised the synthesized count to
32,318 instances, and the outline was kept. With the phase window between the
clocks in the constraints (section Modes) synthesis gives 32,167. On the routed
layout of run signoff-03 the standard cells take 718,850 um2, which with the
macros fills 51.1% of the core, and the wire length is 4.40 m.

All coordinates below are in um from the die's southwest corner on the outline
at RTL freeze, where ``flow/floorplan.tcl`` places them.

Fuse keep-out
~~~~~~~~~~~~~

The chip's trim fuse bank takes 0.15 W x 0.2 H = 346.6 x 288.8 um in the
southwest corner, rounded up to the site and row grid (x 0 to 347.04, y 0 to
290.46). The keep-out ends 0.6 um short of a row edge, so that the rail along
that edge stays whole. It carries a placement blockage and routing blockages on
Metal1 to TopMetal1, because the fuses are programmed through open metal. No
strap enters it.

Columns and rows
~~~~~~~~~~~~~~~~

The data macros stand in two columns: ``b0`` in the west column and ``b1`` in the
east column, which ends at the east edge of the core. A gap column of 200 um runs
between them over the full height (section Gap column). It carries a soft
placement blockage over its full height, which keeps logic out and leaves its
tracks to the north-south wiring, while timing repair can still buffer the long
wires that cross it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Column
     - x (um)
     - Holds
   * - west region
     - 10.08 to 531.36 (0.230 W)
     - request and response registers, thread switch, store buffers with
       forwarding, registers
   * - west column
     - 531.36 to 1,315.84
     - ``u_data_w*_b0``
   * - gap column
     - 1,315.84 to 1,515.84
     - north-south routing on Metal2 and Metal4
   * - east column
     - 1,515.84 to 2,300.32
     - ``u_data_w*_b1``

The rows fill the core height. The 1,421.28 - 4 x 118.78 = 946.16 um that the
rows leave are shared 220:400:220 between channel A, the central band and
channel B, and each row is then moved to the row grid.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Row, north to south
     - y (um)
     - Contents
   * - way 0 (R0, pins down)
     - 1,311.66 to 1,430.44
     - ``u_data_w0_b0``, ``u_data_w0_b1``
   * - channel A
     - 1,063.78 to 1,311.66
     - data capture registers and partial way select of ways 0 and 1
   * - way 1 (MX, pins up)
     - 945.00 to 1,063.78
     - ``u_data_w1_b0``, ``u_data_w1_b1``
   * - central band
     - 496.78 to 945.00
     - tag macros, tag capture, compare and parity, LRU and dirty-pending flops,
       refill and write-back engine, miss table
   * - way 2 (R0, pins down)
     - 378.00 to 496.78
     - ``u_data_w2_b0``, ``u_data_w2_b1``
   * - channel B
     - 130.12 to 378.00
     - data capture registers and partial way select of ways 2 and 3
   * - way 3 (MX, pins up)
     - 11.34 to 130.12
     - ``u_data_w3_b0``, ``u_data_w3_b1``

The west region's store buffers, the flop-dense part, go in its northern half
under the first north tap, away from the fuse bank. The three corridors (channel
A, central band, channel B) open west onto the west region and east onto the
AXI4 pins.

In the central band the tag macros stand as two facing pairs on either side of
the gap column: ``u_tag_w0`` (R0) over ``u_tag_w1`` (MX) at x 859.20 to 1,275.84,
and ``u_tag_w2`` (R0) over ``u_tag_w3`` (MX) at x 1,556.16 to 1,972.80. The upper
macros stand at y 824.04 to 942.82 and the lower ones at y 498.96 to 617.74, so
the pins of a pair face each other across a strip of 206.30 um. Each pair stands
40 um back from the gap column (40.32 um for the east pair, on the site grid), so
that a strip's wires can leave it over the band's whole height and not only
between its two macros.

Gap column
~~~~~~~~~~

Metal5 is horizontal and TopMetal1 carries the grid, so a macro row can be
crossed from north to south only on Metal2 and Metal4, in the gap column or in
the west region. Between the central band and channel A (and likewise channel B)
the crossing carries the refill write data (128 bits), the write-back read data
(128 bits) and the hit and select signals, about 270 signals.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Derivation
     - Value
   * - tracks per layer in the gap
     - 200 um / 0.48 um pitch (Metal2 and Metal4)
     - 416
   * - tracks usable, 20% kept for grid vias and blockages
     - 2 x 416 x 0.8
     - 666
   * - use by one row crossing (estimate)
     - 270 / 666
     - 41%
   * - same with a gap of 120 um
     - 270 / (2 x 250 x 0.8)
     - 68%
   * - way 1 row, Metal2, guides and routed wires
     - global and detailed route, run signoff-03
     - 266 (64%), 249 (60%)
   * - way 1 row, Metal4, guides and routed wires
     - same
     - 320 (77%), 299 (72%)
   * - way 2 row, Metal2, guides and routed wires
     - same
     - 158 (38%), 168 (40%)
   * - way 2 row, Metal4, guides and routed wires
     - same
     - 208 (50%), 192 (46%)
   * - rows of ways 0 and 3
     - same
     - at most 12 wires (3%)
   * - overflow in the gap column
     - global route, before and after repair
     - none

The measured crossing is larger than the estimate because repair buffers and the
capture wiring also use the gap. With a gap of 120 um the way 1 row asked for
273 Metal2 and 299 Metal4 wires of 250 tracks each, and the gap column overflowed
by 1,556 tracks after repair (run real-09).

Global routing keeps 0.2 of Metal2, 0.3 of Metal3 and 0.15 of Metal4 and Metal5
in reserve (``flow/fastroute.tcl``), the least that left the detailed router
clean. On the layout of run signoff-03 the first global route leaves 67 tracks
of overflow on 51 gcell edges and the end of the step 19 on 18, none of them in
the gap column. They lie where the east-west wiring enters the channels of the
east column, on its first strap column, whose stacked vias take 2 or 3 of about
25 tracks, and every edge still has free tracks (run real-12). The detailed
router ends with no violation. The use figures are from ``make reports`` on that
layout.

Central band and tag strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only tag capture, compare and parity sit in the strip between a facing pair. The
LRU and dirty-pending flops, the refill and write-back engine and the miss table
fill the rest of the band, west of the west pair and east of the east pair.
Macros carry a placement halo of 10 um.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Figure
     - Derivation
     - Value
   * - strip area, one pair
     - 416.64 x 206.30
     - 86,000 um2
   * - placeable after the halos on both pin edges
     - 416.64 x (206.30 - 20)
     - 77,600 um2
   * - cells in one strip (estimate)
     - 48 capture flops, two 20-bit compares, two 21-bit parity trees, hold
       cells of two tag macros, 20% buffering
     - 9,900 um2
   * - strip density (estimate)
     - 9,900 / 77,600
     - 13%
   * - strip density limit
     - global placement density map, 20 um bins
     - 60%
   * - strip density held at global placement
     - partial placement blockage over each strip
     - 45%
   * - measured densest bin
     - ``make reports`` at global placement, layout of run signoff-03
     - 44.2% (ways 0 and 1), 44.2% (ways 2 and 3)
   * - measured mean over the strip
     - same
     - 22.4% (ways 0 and 1), 25.6% (ways 2 and 3)
   * - rest of the band, placeable after halos
     - (2 x 327.84 + 40.00 + 40.32 - 4 x 10) x (448.22 - 20), the set-backs
       included
     - 298,000 um2
   * - cells in the rest of the band (estimate)
     - 2,392 flops (LRU, dirty-pending, refill, write-back, miss table) at
       63.5 um2, and about 86,800 um2 of logic
     - 238,700 um2
   * - density of the rest of the band (estimate)
     - 238,700 / 298,000
     - 80%

Global placement holds each strip to 45% through a partial placement blockage
(``flow/floorplan.tcl``), so that only capture, compare and parity settle there.
The blockages are removed before detailed placement, which would take them as
hard and empty the strips.

The density of the rest of the band is not measured, because the density report
maps the two strips only. At the estimate the rest of the band is denser than
the strips are allowed to be. Channels A and B are each about 11% full at the
estimate (357,600 um2 placeable outside the gap column, 30,300 um2 of capture
registers and hold cells, 30% buffering). The known risks below give the answer.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 42 16 28

   * - Edge
     - Interfaces
     - Pins
     - Place
   * - west
     - ``ex_req_*``, ``ex_rsp_*``, ``fe_*``
     - 180
     - y 300.5 to 1,432.6, above the fuse bank
   * - east
     - ``m_axi_*``
     - 250
     - at the heights of the three corridors
   * - north
     - ``s_axil_*``, scan, test, MBIST, clocks, resets
     - 123
     - x 10.1 to 521.4, over the west region

Pins on the west and east edges are on Metal3, those on the north edge on
Metal2. No signal pin lies over a macro. Input and output budgets count from the
mean clock arrival at the port registers. After the clock tree the flow puts a
buffer at every signal port and keeps it through timing repair
(``flow/cts_post.tcl``).


Power grid and taps
-------------------

The grid is Metal1 followpin rails, Metal5 horizontal straps and TopMetal1
vertical straps, with Metal5 crossing every macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 is left to the chip. Each rail is fed at five
block pins on TopMetal1, where the chip's TopMetal2 lands.

The five taps are evenly spaced along the north and east edges taken as one path
from the northwest corner, at s/2, 3s/2 and so on, with s = (W + H)/5 = (2,310.72
+ 1,443.96)/5 = 750.94 um = 0.52 H.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - Tap
     - Path distance (um)
     - Edge
     - Position (um)
   * - 1
     - 375.47
     - north
     - x 375.47 (over the west region)
   * - 2
     - 1,126.40
     - north
     - x 1,126.40
   * - 3
     - 1,877.34
     - north
     - x 1,877.34
   * - 4
     - 2,628.28
     - east, 317.56 below the northeast corner
     - y 1,126.40 (channel A)
   * - 5
     - 3,379.21
     - east, 1,068.49 below the northeast corner
     - y 375.47 (channel B)

The VDD and VSS pins of a tap stand side by side. A TopMetal1 trunk runs south
from each north tap over the full height, the first one over the west region
down to the keep-out's edge at y 290.46. One trunk of each rail along the east
edge joins the two east taps.

IR budget
~~~~~~~~~

The limit is 24 mV per rail (2% of 1.2 V) at 1.25 times the power of the
workload run, at the typical corner. Static drop scales with current, so
sign-off holds 24 / 1.25 = 19.2 mV (1.6%) at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Part
     - Budget
     - Sizing (estimate)
   * - TopMetal1 trunks
     - 8 mV
     - see below, 28.43 um trunks
   * - Metal5 straps
     - 6 mV
     - 2.8% of the layer in straps over a span of s at the average current
       density
   * - vias and Metal1 rails
     - 5 mV
     - TopMetal1 straps of 2.2 um at a uniform 75.6 um pitch
   * - unassigned
     - 0.2 mV
     -
   * - total at the workload's power
     - 19.2 mV
     -

.. list-table:: Power and static drop, typical corner, run signoff-03
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - power over the power virus window
     - 46.4 mW
     -
   * - worst drop, VDD, at the workload's power
     - 4.65 mV (0.39%)
     - 19.2 mV (1.6%)
   * - worst drop, VSS, at the workload's power
     - 4.80 mV (0.40%)
     - 19.2 mV (1.6%)
   * - worst drop, VDD, at 1.25 times the power
     - 5.82 mV
     - 24 mV
   * - worst drop, VSS, at 1.25 times the power
     - 6.00 mV
     - 24 mV
   * - worst drop at the west port registers, VDD
     - 4.65 mV
     - 19.2 mV
   * - worst drop at the west port registers, VSS
     - 4.76 mV
     - 19.2 mV

The power is that of the final netlist with its parasitics over the power virus
window, 61,550 to 177,763 ns of the testbench run ``+test=workload``. The drop
is the sign-off's own static analysis with that activity and the ten tap pins as
the only sources. It gives the worst point of each rail, so the parts of the
budget are not measured one by one. The port registers are the 169 registers
within two cells of the 180 ``ex_*`` and ``fe_*`` ports, and their drop is from
``make reports`` on the same layout. The figures at 1.25 times are the
sign-off's drop at every node times 1.25, since a static drop is linear in the
current (``make reports``, report-ir-result). The worst point of both rails
lies among these port registers, 60 um from the west edge and 630 to 680 um
from the nearest tap.

The grid is sized from a first estimate of the workload's power of 90 mW at the
typical corner (*estimate*), over half of it in the macros (a 256x64 read takes
50 pJ and a write 63 pJ). That is 75 mA per rail, 15 mA per tap on average and
23.0 nA/um2 over the core.

A trunk of width w fed at one end and drawn on evenly over its length L drops
I x R x L / (2w), with R = 0.021 ohm/sq for TopMetal1. A north trunk with 15 mA
over the die height of 1,443.96 um needs w of at least 28.43 um for 8 mV. The
first trunk carries the west region's 16.5 mA over 1,153.5 um and needs 25.0 um.
The grid script computes the width from the first of these, so every trunk is
28.43 um wide. It draws no trunk wider than 30 um, the widest TopMetal1 that
the kit's rules take without slits (rule Slt.c.TM1).

A Metal5 strap of width w at pitch p, fed from both ends over a span D, drops
J x p x D^2 x R / (8w) at current density J, with R = 0.103 ohm/sq. Over a span of
s at the average density, 6 mV needs w / p of at least 2.8%. The TopMetal1 straps
between the trunks shorten the span.

The expected hot spots are the far southwest, next to the keep-out, and the west
port registers, which toggle every cycle. The straps are drawn at a uniform pitch,
and the core's Metal5 straps stand only in the west region, so that the channels
keep their Metal5 tracks for the select nets. The measured drop (section
Sign-off) is a quarter of the budget at its worst point, so no strap was added
for a hot spot.

Compact derivative (release 1.2)
--------------------------------

Release 1.2 is the function of release 1.1 laid out afresh in a smaller outline.
Its RTL is ``rtl/`` with the way-disable patch, its testbench and constraints are
those of release 1.1, and it runs the same flow and scripts. It differs only in
its outline and in the settings that the outline needs, which
``flow/compact.mk`` sets over ``flow/config.mk``. The layouts of releases 1.0 and
1.1 are not changed by it. The locked limits of the derivative are release 1.0's,
with a die area of at most 2,890,000 um2 in place of release 1.0's outline.

Outline
~~~~~~~

The outline is counted as for release 1.0 (section Outline), from the synthesized
netlist of release 1.1, at 60% instead of 52%, and with W = 1.6 H.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - cells in the netlist
     - 32,801 cells, 541,576 um2
   * - cells after the scan swap (6,130 flops)
     - 630,598 um2
   * - clock tree and repair, 15%
     - 94,590 um2
   * - hold cells, 2,156 macro input pins
     - 35,207 um2
   * - macros
     - 943,398 um2
   * - total
     - 1,703,793 um2
   * - core at 60%
     - 2,839,654 um2
   * - core of 351 rows, the least that reaches 60%
     - die 2,159.52 x 1,349.46 um = 2,914,186 um2, over the limit
   * - core of 350 rows (60.4%)
     - die 2,153.28 x 1,345.68 um = 2,897,627 um2, over the limit
   * - largest core of whole rows within the limit (349 rows)
     - 2,126.88 x 1,319.22 um = 2,805,823 um2
   * - die
     - 2,147.04 x 1,341.90 um = 2,881,113 um2
   * - planned utilization, with the allowances
     - 60.7%
   * - utilization of cells after the swap and macros
     - 56.1%
   * - area saved against release 1.0 (3,336,587 um2)
     - 455,474 um2, 13.65%

No outline of whole rows within the limit reaches 60%, so the planned
utilization is 60.7%. The core keeps release 1.0's margins of 21 sites and 3 rows.
``flow/outline_compact.mk`` holds the outline, written by ``flow/outline.py``
with the options given in its first line.

Fuse keep-out
~~~~~~~~~~~~~

The fuse bank is the same part as in release 1.0, so the keep-out keeps its size
of 346.61 x 288.79 um and is no longer 0.15 W x 0.2 H. On the new outline it takes
16.1% of W and 21.5% of H. It is rounded to the site and row grid as before (x 0
to 347.04, y 0 to 290.46, ending 0.6 um short of the row edge at 291.06) and
carries the same placement and routing blockages. The rows beside it, from x
347.04 to the west column's halo at 357.68, are 10.64 um long, and the flow
removes every row shorter than 24 um, so no cell stands south of y 291.06 in the
west region. No grid shape enters the keep-out: the TopMetal1 and Metal5 straps
of the west region end at its edge, as in release 1.0.

Columns, rows and the west region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is that of release 1.0: requests enter at the west edge, the
macros stand in two columns of four rows with their pins facing the channels, and
the AXI4 master leaves at the east edge. The 163.68 um of width that the outline
loses come out of the west region. The macro columns are as wide as the macros,
and the gap column cannot narrow, since release 1.0's way 1 row already takes 77%
of its Metal4 tracks at 200 um (section Gap column). A single column of eight
rows would leave 1,319.22 - 8 x 118.78 = 369 um for seven channels, 53 um each,
too little for the capture registers and their hold cells.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Column
     - x (um)
     - Holds
   * - west region
     - 10.08 to 367.68 (357.60 um, 0.167 W)
     - as in release 1.0
   * - west column
     - 367.68 to 1,152.16
     - ``u_data_w*_b0``
   * - gap column
     - 1,152.16 to 1,352.16
     - north-south routing on Metal2 and Metal4
   * - east column
     - 1,352.16 to 2,136.64
     - ``u_data_w*_b1``

The 1,319.22 - 4 x 118.78 = 844.10 um that the rows leave are shared 220:400:220
as before and moved to the row grid.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row, north to south
     - y (um)
   * - way 0 (R0, pins down)
     - 1,209.60 to 1,328.38
   * - channel A
     - 988.18 to 1,209.60
   * - way 1 (MX, pins up)
     - 869.40 to 988.18
   * - central band
     - 470.32 to 869.40
   * - way 2 (R0, pins down)
     - 351.54 to 470.32
   * - channel B
     - 130.12 to 351.54
   * - way 3 (MX, pins up)
     - 11.34 to 130.12

The tag pairs keep their set-back of 40 um from the gap column: ``u_tag_w0``
over ``u_tag_w1`` at x 695.52 to 1,112.16, and ``u_tag_w2`` over ``u_tag_w3`` at
x 1,392.48 to 1,809.12, with the upper macros at y 748.44 to 867.22 and the lower
ones at y 472.50 to 591.28. A strip between a pair is 157.16 um high (206.30 in
release 1.0).

.. list-table:: Placeable area and cells by region, cells as placed in release 1.0 (routed layout, run signoff-04)
   :header-rows: 1
   :widths: 22 38 16 12 12

   * - Region
     - Placeable area
     - um2
     - Cells, um2
     - Density
   * - west region
     - 347.60 x 1,039.50, from the west edge to the west column's halo and
       from the keep-out's row edge to the core's top
     - 361,300
     - 256,200
     - 71%
   * - channel A
     - 1,568.96 x (221.42 - 20)
     - 316,000
     - 150,400
     - 48%
   * - central band
     - 1,568.96 x (399.08 - 20), less four tag macros
     - 396,800
     - 146,400
     - 37%
   * - channel B
     - as channel A
     - 316,000
     - 158,200
     - 50%
   * - gap column
     - rows at the channels' heights only, soft blockage
     -
     - 7,700
     -
   * - all
     -
     - 1,390,100
     - 718,800
     - 51.7%

The cells are those of release 1.0's routed layout, 718,800 um2. The outline
allows 760,400 um2 (cells after the swap, tree and repair, hold cells), 6% more,
and at that allowance every figure of the table rises by 6%. In release 1.0 the
central band held 146,400 um2 in 473,900 um2 (30.9%), so its density rises to 37%.

The west region cannot keep release 1.0's 256,200 um2 under the placement
density of 60%. At 60% it holds 216,800 um2, and global placement moves the rest,
about 39,400 um2 (55,000 um2 at the outline's allowance), east into the mouths
of the channels and the band, which then reach 54 to 57%. The logic that moves is what is least tied to the west ports,
since the port registers are held near their pins by timing. The store buffers
stay in the northern part of the west region, under the first north tap.

Fuse corner and the west ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out now spans all but 20.64 um of the west region's width in its
southern 290.46 um, and the 10 um macro halo and the removed slivers leave no
row there. The west region's cells therefore all stand north of the keep-out,
over 1,039.50 um of height, and the west ports above it. The capture registers of
way 2 face down into channel B at about y 340, and those of way 3 face up at
about y 140. Their response paths to the lowest west ports (y 300.46) run about
420 um and, around the keep-out's corner, about 540 um. In release 1.0 the way 3
path ran about 560 um, so the longest west port path is about as long as before.
No cell beside the keep-out is on a west port path.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Interfaces
     - Pins
     - Place, pitch
   * - west
     - ``fe_*``, ``ex_rsp_*``, ``ex_req_*``, from the south
     - 180
     - y 300.46 to 1,330.56 on Metal3, above the keep-out and its halo, 5.7 um apart
   * - east
     - ``m_axi_r*`` in channel A, ``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*`` in the central band, ``m_axi_w*`` in channel B
     - 71, 104, 75
     - the corridors less the halos: 201.42, 379.08 and 201.42 um on Metal3, 2.8, 3.6 and 2.7 um apart
   * - north
     - ``s_axil_*``, scan, test, MBIST, clocks, resets
     - 123
     - x 10.08 to 357.68 on Metal2, over the west region, 2.8 um apart

Every pitch is at least four times the layer's track pitch (0.42 um on Metal3,
0.48 um on Metal2). No signal pin lies over a macro or the keep-out. The west
edge puts the fetch and response ports lowest and the request ports above
them, the reverse of release 1.0's order. The request address fans out to every
macro, and at the foot of the west edge its wires crowded channel B's mouth
beside the keep-out (runs compact-01 and compact-03).

Gap column and channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gap column keeps 200 um, 416 tracks on each of Metal2 and Metal4. The
derivative has the netlist and the crossing of release 1.1, whose way 1 row took
266 Metal2 and 320 Metal4 guides at release 1.0's global route. Release 1.0 ran
three TopMetal1 strap pairs across the gap column. The derivative runs one pair
down its middle, which feeds the gap column's rows at the channels' heights. It
has no rows beside the macro rows, where the crossing runs, so there the pair
has no stacked via and takes no track.

The channels open onto the west region, onto the gap column and onto the east
edge, where the east-west wiring turns into them on Metal3 and Metal5. A channel
of 221.42 um offers 527 tracks on each of them. A stacked via from TopMetal1 down
to a Metal1 rail takes a Metal3 and a Metal5 track at every rail that it meets,
one in nine of each over the strap's width. In release 1.0 the 19 tracks of
overflow left by global routing lay on 18 gcell edges at x 1,526 to 1,548 um,
at the east column's mouths onto the gap column, where the strap pair at x
1,535.68 stood. There each 7.2 um gcell edge offered 22 or 23 tracks after the
strap's vias and the router's reserves, against a demand of 23 or 24 (run
signoff-04, ``make reports``). The derivative places no strap pair within 86.64 um of
a macro column's edge (section Taps and grid), so every mouth onto the gap column gets
those 2 or 3 tracks back. The first north trunk is the exception: its tap at
x 348.90 puts it over the mouths onto the west region, where its vias take 8
columns of Metal2 and Metal4 and one Metal3 and Metal5 track in nine over 38 um.
Global routing of the derivative must show no overflow, and its congestion map is
read at each mouth.

Taps and grid
~~~~~~~~~~~~~

The taps keep the rule of release 1.0 (section Power grid and taps). With
s = (2,147.04 + 1,341.90)/5 = 697.79 um, the north taps stand at x 348.90,
1,046.69 and 1,744.48, and the east taps 295.23 and 993.02 um below the
northeast corner, at y 1,046.67 and 348.88. Each rail has a TopMetal1 pin at each
tap, five in all. The power sources of sign-off are these pins.

Release 1.0's grid gives 6.0 mV at 1.25 times the power virus (run signoff-04),
a quarter of the 24 mV limit, because its trunks were sized for the first
estimate of 90 mW and the workload takes 46.5 mW. The derivative sizes its grid
from the measured power to half the limit, 12 mV at 1.25 times, and keeps the
other 12 mV as the margin for the new placement, the typical-only macro power
(an estimate) and the hot spots.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - Release 1.0
     - Derivative
   * - TopMetal1 trunks
     - 28.43 um, 8 mV at 90 mW
     - 17.06 um, 8 mV at 1.25 x 46.5 = 58.125 mW
   * - TopMetal1 straps, west region
     - 2.2 um pairs at 75.6 um
     - the same
   * - TopMetal1 straps, macro columns
     - 2.2 um pairs at 75.6 um, also across the gap column
     - 2.2 um pairs at 151.2 um, five a column centred on it, 86.64 um from its edges, none where a trunk stands, and one pair down the middle of the gap column
   * - Metal5 straps
     - 2.0 um at 60.48 um in the west region, the macro grid over the macros
     - the same
   * - strap pairs across the core
     - 30
     - 13 (4 in the west region, 4 in each column, 1 in the gap column)

Every trunk runs north and south over the full height: one from each north tap,
and one pair along the east edge that joins the two east taps. A trunk of width
w, fed at one end and drawn on evenly over its length L, drops I x R x L / (2w).
With I = 58.125 mW / 1.2 V / 5 = 9.69 mA, R = 0.021 ohm/sq and L = H = 1,341.90
um, 8 mV needs w = 17.06 um. The first north trunk's VDD half (x 329.84 to
346.90) lies over the keep-out's width and ends at its edge, as in release 1.0,
and its VSS half (x 350.90 to 367.96) runs beside it to the south edge. The drop
of release 1.0 at 1.25 times, 6.0 mV, holds 5.2 mV along its 28.43 um trunks by
the same formula and 0.8 mV in straps, vias and rails. A rail drop grows with the
square of the distance between its feeds, and the derivative doubles the strap
pitch over the columns, so that part grows at most fourfold. The estimate is
8.0 + 3.2 = 11.2 mV, within the 12 mV target, and the flow's own estimate of the
drop at placement and sign-off's analysis decide it. The west port registers, the hot spot of release 1.0,
keep the west region's straps of release 1.0 and stand 290 to 350 um west of the
first trunk, against 315 to 375 um there. Their limit stays 19.2 mV.

The freed tracks are those of the strap pairs left out. Release 1.0's west
region was 163.68 um wider and held 2 or 3 more pairs, so at most 32 of the 34
fewer stacked vias at each rail fall in the channels, the gap column and the
central band. ``GRID_MOUTH_CLEARANCE`` is the least distance that the grid script
allows between a strap and a column edge, and the pairs stand 86.64 um from them.

Clock tree
~~~~~~~~~~

The tree keeps release 1.0's settings: leaves of at most 8 sinks, buffers at
most 100 um apart and a skew bound of 0.25 ns, and ``clk_cfg`` balanced to
``clk_core`` after the tree. The store buffer and miss table flops are the dense
part. Within a patch of scan flops alone, at the 60% density bound of global
placement, eight flops of 63.5 um2 take 850 um2, so a leaf buffer serves a patch
about 29 um across, as in release 1.0, whose bound was the same. What changes is
the size of the dense patches, not their density: the west region's 2,490 flops
of release 1.0 take 263,500 um2 at 60%, more than the region's 216,800 um2 at
that density once its logic is counted, so part of the store buffer moves into
the channel mouths with its leaf buffers. The miss table sits in the central
band, whose density rises from 31% to 37%.
Insertion delay is expected to be a little shorter than in release 1.0, since the
die is 163.68 um narrower and 102.06 um lower. ``make reports`` gives insertion,
skew and the leaf buffers' spread on the routed layout.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Setting
     - Value
     - Reason
   * - outline
     - ``flow/outline_compact.mk``
     - section Outline above
   * - ``FUSE_KEEPOUT``
     - 346.61 288.79
     - the same fuse bank, no longer a share of the outline
   * - ``GAP_ROWS_AT_MACROS``
     - 0
     - no rows in the gap column beside the macro rows, where no strap vias are wanted
   * - ``WEST_PORT_ORDER``
     - ``fe_* ex_rsp_* ex_req_*``
     - the request ports away from channel B's mouth beside the keep-out
   * - ``GRID_POWER_W``
     - 0.058125
     - trunks from the measured power at 1.25 times
   * - ``GRID_COLUMN_STRAP_PITCH``
     - 151.2
     - straps over the columns sized to the drop target
   * - ``GRID_MOUTH_CLEARANCE``
     - 40
     - the least distance from a strap to a column edge, so the channel mouths keep their tracks

Every other setting, the placement density of 60% among them, is release 1.0's.
The derivative is signed off by ``signoff/uvira_lsu_compact.toml``, which
includes its locked limits and adds release 1.1's hit goals with three ways. It
has no frozen table, since the layout is new.

Results against the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The layout of run compact-03, signed off from a clean checkout in run
signoff-05, measured against what this section derives:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan
     - Measured
   * - die area
     - 2,881,113 um2, W/H 1.600
     - the same
   * - utilization, cells and macros over the core
     - 60.7% at most
     - 59.4%
   * - fuse keep-out
     - no cells, rows, routing, straps or pins
     - none (floorplan check)
   * - global-route overflow
     - none, none in the gap column
     - 540 tracks on 248 gcell edges, 2 in the gap column (unmet)
   * - drop at 1.25 times the power virus
     - 11.2 mV estimated, 12 mV target, 24 mV limit
     - 10.56 mV VDD, 9.84 mV VSS
   * - drop at the west port registers
     - 19.2 mV at most
     - 7.74 mV VDD, 7.14 mV VSS
   * - clock insertion
     - a little shorter than release 1.0's
     - about 0.55 ns longer (sign-off's ``clk_core`` arrival 3.421 ns against 2.888 ns)
   * - setup and hold, every mode and corner
     - at least 0
     - +0.090 ns and +0.057 ns

The overflow lies where the plan foresaw the tightest budgets: at channel B's
61 um mouth beside the keep-out, at the first north trunk, and along the east
edge across the rows of ways 1 and 2. Three changes aimed at it each raised it
(runs compact-02, -04 and -06), and a fourth moved it (compact-07); the overflow
stays open as a listed miss, and the detailed router leaves no violation. All
capture registers, those of ways 0 and 1 included, stand in channel B beside the
logic that they drive, so the read data of ways 0 and 1 crosses the band and
both macro rows. The deeper clock tree comes from the miss
table's gated branch beside the gap column, to which the tree builder pads every
other branch (run signoff-05).


Release 1.3: the derivative's layout revised at its causes
----------------------------------------------------------

Release 1.3 has release 1.2's function, RTL, testbench, constraints, synthesis and
locked limits; only the layout changes. Its settings are ``flow/compact.mk``
over ``flow/config.mk`` as before, with the new settings of this section. The
causes of release 1.2's misses were traced on its databases before any change
(run trace-01, ``make trace``, scripts ``scripts/trace_*.tcl``), with release 1.0's
databases traced alike for comparison.

Trace: the read-data path
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 512 data capture registers (``u_pipe.g_data_capture[m].capture``,
64 a macro) drives three gates, one for each function of its data, and nothing
else but its scan successor:

- the way select and align: the way's bank and half select and the AND-OR over
  the ways, ending at ``u_pipe.s4_word`` and from there at ``ex_rsp_data``;
- the write-back select: the four-way select of the dirty line, ending at
  ``u_refill.buffer_high`` and ``u_refill.m_axi_wdata``, and from there at
  ``m_axi_wdata``;
- the memory-test compare of its macro, ending at ``u_mbist.mismatch_data``.

.. list-table:: Capture registers and their first loads at global placement (run trace-01)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0
     - Release 1.2
   * - capture registers, ways 0 and 1 (median y)
     - channel A 188 of 256, band 67 (1,269 and 1,093 um)
     - channel B 213 of 256, band 30, channel A 11 (322 and 318 um)
   * - capture registers, ways 2 and 3
     - channel B 255 of 256
     - channel B 256
   * - macro pin to capture register, ways 0 and 1, mean
     - 80 and 63 um
     - 321 and 214 um
   * - first loads of ways 0 and 1, all three functions
     - band and channel A, some in channel B
     - channel B, all 740
   * - ``s4_word`` (load select's end)
     - band, median (1,742, 733) um
     - channel B, median (1,361, 262) um
   * - write-back registers
     - channel B
     - channel B
   * - ``mismatch_data`` (memory test's end)
     - band 14, channel A 3, channel B 15
     - channel B 32

Global placement moved the capture registers of ways 0 and 1 because all three
functions' logic went to channel B: the write-back registers stand beside the
``m_axi_w*`` pins there, and in release 1.2 the load select's end and the
memory-test compare followed. A capture register has one net from its macro pin
and one to its three loads; with the three loads in channel B its place along
that path changes its wire length little, and channel A was taken by the store
buffer (550 of its 552 flops, channel A at 53.6% against 40.0% in release 1.0).
The 256 read-data nets of ways 0 and 1 then cross the band: in the gap column,
in the east strip and through the west region and channel B's mouth.

The netlist lets the selection stand by pairs of ways. Of the gates that the
capture registers reach, those reached from ways 0 and 1 only, from ways 2 and 3
only, and from both are counted, and so the nets that must cross the band
whatever the placement (run trace-01, release 1.2's netlist):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Function
     - Ways 0 and 1 only
     - Ways 2 and 3 only
     - Both
     - Nets from ways 0 and 1 into gates of both
   * - load select
     - 174
     - 160
     - 32
     - 32, the final OR of each bit
   * - write-back
     - 142
     - 128
     - 192
     - 192 (a22oi, nand3 and nand4 cells)
   * - memory test
     - 366
     - 352
     - 0
     - 0

No flat four-way cell takes a capture register's output: the selection is a
tree that can be cut between the pairs, and 224 nets cross at least, against
the 256 that cross now. No synthesis setting is needed; the means are placement
guidance: the capture registers held beside their macro pins through global
placement, and the logic reached from one pair only kept on that pair's side.
The cut saves 32 crossing nets and takes the read data of ways 0 and 1 out of
the east strip and channel B's mouth.

Trace: channel B's mouth and the east strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets with a route guide in each passage at release 1.2's global route (run
trace-01), named by the registers, ports and macros that they come from and go
to:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Passage
     - Nets
     - What they belong to
   * - channel B's mouth onto the west region, x 347.7 to 367.7 um, y 290.5 to
       351.5 um
     - 395
     - the LRU array (``u_lru.g_group``, 1,792 flops, split between the west
       region and channel B) with its read and update from stage 2 and 3
       (``s2_addr``, ``s3_lru``, ``s3_pending``, ``touch_*``, ``mark_*``):
       208 of the 310 nets of the 25 largest kinds; the response registers
       ``ex_rsp_data`` in channel B to their pins (32); store forwarding
       ``s3_forward_data`` to ``s4_forward_data`` (24); the read data of way 0 and
       way 1, bank 0 to its capture registers (28); the request address to the
       macros of ways 2 and 3 (6); the clock (12)
   * - east strip beside way 1's row
     - 41
     - the read data of ways 0 and 1, bank 1 to their capture registers (28),
       the CSR error address (4), the AXI read response to the refill (4)
   * - east strip beside way 2's row
     - 38
     - the read data of ways 0 and 1, bank 1 (13), the miss table's victim tag
       to ``writeback_line`` (10), the AXI addresses to their pins (3)

The overflow lay in the same places: 236 tracks at channel B's mouth and 287
along the east edge, of 529 in the congestion report.

Trace: the west region's fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan of release 1.2 put release 1.0's 256,200 um2 of the west region's
cells into it, 71% against the placement density of 60%. Global placement did
not: the west region held 192,720 um2 of cells over 368,838 um2 of rows,
52.3% (run trace-01). What it left out is what crosses the mouths: the store
buffer went to channel A, the response queue ``u_pipe.queue`` (280 flops) and
``ex_rsp_data`` to channel B, and 419 of the LRU's flops to the band and
channel B.

Trace: the clock tree
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``clk_core`` on the final layouts, slow corner with their parasitics (run trace-01)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Release 1.2
   * - port
     - (427.7, 1,443.6) um, north edge over the west region
     - (294.2, 1,341.5) um, north edge over the west region
   * - levels at the sinks, least to most
     - 28 to 36
     - 34 to 41
   * - buffers and inverters
     - 1,787
     - 2,069
   * - of them single-load links of chains
     - 226
     - 478
   * - deepest gated branches
     - capture registers, levels 30 to 36
     - miss table gate at level 28, its registers at 37 to 40; capture gate of
       macro 2 at level 25, its registers at 36 to 41
   * - miss table gate to the middle of its registers
     - 19 um
     - 647 um (registers over 224 x 522 um)
   * - capture gate of macro 2 to the middle of its registers
     - (gate of macro 0) 200 um
     - 519 um (registers over 934 x 718 um)

Two causes make the tree deep. First, the buffer distance of 100 um: the chain
delay per millimetre at the slow corner is 1.12 ns at 100 um against 0.47 ns at
400 um (table below), and from a root at the northwest corner the far registers
lie about 3,170 um away, which at 100 um is 30 stages and about 3.4 ns.
Second, the builder brings every sink to the latest arrival. Global placement
puts a clock gate beside the logic of its enable and not beside its registers,
so the gated trees of the miss table and the capture registers reach back up to
650 um; they end latest, and the builder pads the other branches to them, with
478 single-load buffers.

Plan: read-data placement by way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each capture register stands beside the output pin of its macro, in the
  channel that the macro's pins face, in the first free row beyond the halo and
  as close to the pin's x as the row allows; it is held there through global
  placement and released for legalizing, the tree and repair
  (``flow/read_data_place.tcl``, ``READ_DATA_AT_PINS``). 64 flops of 16.8 um take
  1,075 um against a macro width of 784 um, so two to three rows.
- The logic reached from one pair of ways only, with the memory-test compare
  registers and the capture clock gates of that pair, is a group in a region of
  strips along the four pin edges of that pair's macros, sized at the placement
  density (``READ_DATA_AT_PINS = fence``): 24,500 um2 in four rows.
- The logic reached from both pairs, 224 cells, stays free.

Expected: the read data of ways 0 and 1 leaves the east strip and channel B's
mouth (41 and 28 nets of release 1.2), and 224 nets cross the band in the gap
column instead of 256.

Judged at global route and sign-off (section Runs of release 1.3 below), the
capture registers alone at their pins drew their loads apart (run compact-09);
with the pair's logic in its strips the read data stood by way and channel B's
mouth lost its overflow, but global placement moved the LRU array east across
the band (compact-10). Without the guidance the capture registers of ways 0 and
1 stood up to 1 mm from their macros, and sign-off found the read path from way
1's bank 1 macro to its capture register 0.217 ns short at the slow corner
(compact-14). Release 1.3 therefore sets ``READ_DATA_AT_PINS = fence``
(compact-15), and the overflow that the LRU array causes stays a listed miss.

Plan: pins
~~~~~~~~~~

``clk_core`` and ``clk_cfg`` move to the north edge over the middle of the gap
column, 10 um apart at x 1,252 um (``CLOCK_PINS = gap``), so that the root
stands at the middle of the die's width and the trunk runs down the gap
column, which holds no cells. Every other pin keeps release 1.2's place, and no
pin lies over a macro or the keep-out. The integration notes give the clock
pins' new places.

Plan: west region and gap column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west region measured 52.3% in release 1.2, under its 60% bound, so it needs
no wider outline; the plan counts what global placement put there and no longer
release 1.0's cells. The columns keep their places. The gap column is recounted
from release 1.2's global route: 584 and 591 nets cross beside the rows of ways 1
and 2, of which 184 and 172 are the read data of ways 0 and 1; with the read
data cut by pairs those become the 224 selected nets, 624 and 643 in all. The
column's 416 Metal2 and 416 Metal4 tracks give 686 after the router's reserves
(0.2 on Metal2, 0.15 on Metal4), so 91% and 94%. At 180 um the reserves leave
619 tracks, which the same crossing would overfill; the gap column keeps 200 um.

Plan: the clock tree
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Chain of three equal buffers, middle stage, wire of 2.486 ohm/um and 0.1448 fF/um (the platform's clock wire), generated by ``scripts/clock_buffer_distance.py``
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Cell
     - Distance
     - Corner
     - Slew at the next input
     - Stage delay
     - Delay per mm
   * - sg13g2_buf_8
     - 100 um
     - typical / slow
     - 0.025 / 0.039 ns
     - 0.072 / 0.112 ns
     - 0.73 / 1.12 ns
   * - sg13g2_buf_8
     - 200 um
     - typical / slow
     - 0.037 / 0.052 ns
     - 0.088 / 0.133 ns
     - 0.44 / 0.67 ns
   * - sg13g2_buf_8
     - 400 um
     - typical / slow
     - 0.079 / 0.096 ns
     - 0.132 / 0.187 ns
     - 0.33 / 0.47 ns
   * - sg13g2_buf_8
     - 600 um
     - typical / slow
     - 0.145 / 0.164 ns
     - 0.192 / 0.255 ns
     - 0.32 / 0.43 ns
   * - sg13g2_buf_16
     - 400 um
     - typical / slow
     - 0.079 / 0.088 ns
     - 0.129 / 0.172 ns
     - 0.32 / 0.43 ns

- Root and trunk: the clock ports over the middle of the gap column (section
  Plan: pins). The farthest registers, at the west region's southwest and the
  east column's southeast, lie about 2,300 um and 2,200 um away, against 3,170 um
  from release 1.2's root.
- Buffer distance: 400 um. The delay per millimetre at the slow corner is
  within 10% of its floor there (0.47 ns against 0.43 ns at 600 um), and the
  slew at the next buffer, 0.079 ns at the typical corner, keeps room under the
  0.150 ns clock pin limit for the branch points, where one buffer drives two
  to four such wires: a sg13g2_buf_16 driving four 400 um branches reaches
  0.121 ns at the typical corner and 0.159 ns at the slow corner, where no limit
  applies (*uvira-lsu design review*, case C20). At 600 um a single wire already takes 0.145 ns. The limit is checked
  on every clock pin by sign-off.
- Clock gates: each at the middle of the registers that it clocks, moved there
  after global placement (``CLOCK_GATES_AT_SINKS``), so that no gated tree
  reaches back across the die.
- Skew bound: 0.15 ns in the builder, which expects routing to add about 0.07 ns,
  within the 0.30 ns target at the registers.

Expected: about 2,300 um of trunk at 0.47 ns/mm is 1.1 ns, and the leaf and
branch levels under it, with the gate, about 0.8 ns: a maximum ``clk_core``
insertion of about 2.0 ns at the slow corner, routed (target 2.5 ns), at 13 to
17 levels (34 to 41), with about 1,250 buffers and inverters (2,069). Clock
power falls with the buffers and the pads: about 8.5 mW over the power-virus
window (11.34 mW, target 9.5 mW). ``clk_cfg`` is delayed to ``clk_core``'s mean
insertion as before, now about 2.0 ns, with fewer delay buffers.

Expected figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Expected, release 1.3
   * - ``clk_core`` insertion, maximum, slow, routed
     - 3.68 ns
     - about 2.0 ns
   * - skew at the registers (``make reports``)
     - 0.41 ns
     - 0.30 ns at most
   * - clock tree levels
     - 34 to 41
     - 13 to 18
   * - clock power
     - 11.34 mW
     - about 8.5 mW
   * - total power
     - 47.8 mW
     - about 45 mW
   * - setup slack, every mode and corner
     - +0.090 ns
     - +0.090 ns or more
   * - drop at 1.25 times the power virus
     - 10.56 mV
     - within 12 mV
   * - global-route overflow
     - 540 tracks
     - about 600 tracks (not none: the LRU array is not guided)

Runs of release 1.3
~~~~~~~~~~~~~~~~~~~

Each change was judged at global route before any detailed routing; the run
records give the figures.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change, and the traced cause that it was aimed at
     - Result
   * - compact-08
     - the clock plan: ports over the gap column, gates at their registers,
       buffers 400 um apart (tree depth and padding)
     - tree latency 1.65 to 1.90 ns after the builder (3.13 to 3.38 in release
       1.2), 13 to 16 levels; overflow 490 tracks; kept
   * - compact-09
     - capture registers held beside their macro pins (read data crossing the
       band)
     - overflow 4,155 tracks: the loads stayed apart and the crossing moved to
       the gap column's mouth into channel B; not kept alone
   * - compact-10
     - and the pair's logic in strips along its pin edges (what compact-09 left)
     - read data by way, channel B's mouth clear; overflow 701 tracks, the LRU
       array moved east across the band
   * - compact-11
     - a 30.4 um east strip, a 130 um mouth for channel B, both (track budgets of
       the two passages)
     - overflow 1,336, 5,371 and 5,038 tracks; not kept
   * - compact-12
     - the LRU array held by a region, three ways (the array's spread)
     - global route or detailed placement failed; not kept
   * - compact-13
     - skew bound 0.15 ns and 0.10 ns (routed skew 0.323 ns at a bound of 0.25)
     - 0.15 ns kept: skew 0.130 ns after the builder
   * - compact-14
     - compact-08 and -13 routed and signed off, without read-data guidance
     - setup -0.217 ns from way 1's bank 1 macro to its capture register, 2
       pins over their capacitance limit; overflow 520 tracks
   * - compact-15
     - compact-14 with the read-data guidance of compact-10 (the read path miss)
     - setup +0.354 ns; 3 drivers 1 to 18 fF over their 300 fF limit at
       sign-off's extraction
   * - compact-16
     - an ECO after detailed routing: drivers over their capacitance limit at
       sign-off's scaled extraction resized or buffered (compact-15's misses)
     - 3 buffers resized, every sign-off group but the views passes; skew at the
       registers 0.443 ns, its late end an LRU gate that the builder moved 638 um
       from its registers; the layout of release 1.3
   * - compact-17
     - clock gates locked through the tree (compact-16's late end)
     - skew 0.316 ns, but setup -0.355 ns on the LRU array's read; not kept

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The layout of run compact-16, signed off from a clean checkout in run
signoff-06, against the figures that this section expected:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Expected
     - Release 1.3
   * - ``clk_core`` insertion, maximum, slow, routed
     - 3.68 ns
     - about 2.0 ns
     - 2.069 ns
   * - skew at the registers (``make reports``)
     - 0.41 ns
     - 0.30 ns at most
     - 0.443 ns (unmet)
   * - clock tree levels
     - 34 to 41
     - 13 to 18
     - 13 to 16
   * - buffers and inverters in the tree
     - 2,069
     - about 1,250
     - 1,580
   * - clock power
     - 11.34 mW
     - about 8.5 mW
     - 8.88 mW
   * - total power
     - 47.8 mW
     - about 45 mW
     - 44.98 mW
   * - setup slack, every mode and corner
     - +0.090 ns
     - +0.090 ns or more
     - +0.355 ns
   * - drop at 1.25 times the power virus
     - 10.56 mV
     - within 12 mV
     - 11.49 mV
   * - global-route overflow
     - 540 tracks
     - about 600 tracks
     - 588 tracks (unmet; GRT-0096)
   * - nets beside the rows of ways 1 and 2 in the gap column
     - 584 and 591
     - 624 and 643
     - 764 and 670
   * - capture registers of ways 0 and 1 in channel A
     - 11 of 256
     - 256
     - 256

The clock plan met its insertion, levels and power, and the read data stands
by way. The skew at the registers missed: the tree builder moved an LRU gate
away from its registers, and the LRU array's gated groups stand on both sides
of a macro row. The gap column carries more than the plan counted, since the
LRU array, unguided, spread across the band and both channels (run signoff-06).


Release 1.4: the derivative's register arrays placed by plan
------------------------------------------------------------

Release 1.4 has release 1.3's function, RTL, testbench, constraints, synthesis
and locked limits; only placement guidance, the AXI pins and the route ECO
change. Its
settings are ``flow/compact.mk`` over ``flow/config.mk``, with the new settings
of this section. The register arrays were traced on release 1.3's databases
before any change (run trace-02, ``make trace``, script
``scripts/trace_arrays.tcl``), with release 1.0's databases traced alike.

Trace: the arrays' cells
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/array_cones.tcl`` finds each array's cells: its registers and clock gates
by name; its write logic, the cells whose every load is the array or its write
logic, split into *update* (fed by the array's own registers: each set's
next-state logic) and *decode* (not so fed: the set decoders); its *read*
logic, the cells that its registers reach forward whose registers and ports in
the fan-in are at least half the array's, or at most eight others (the read
multiplexer, up to the read's capture registers); and *select*, the cells
whose every load is the read logic (the decoded read address). Further
registers that stand with an array are its *queue*: the LRU array's dirty-bit
queue and clear registers, the miss table's AXI read address registers, the
response queue's output register, the write-back buffer's write address.

.. list-table:: Cells and area of release 1.3, after synthesis and after repair (global route), run trace-02
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Array
     - Kind
     - Cells, synthesis / repaired
     - um2, synthesis
     - um2, repaired
   * - LRU array
     - registers
     - 1,792 / 1,792
     - 87,788
     - 113,801 (scan flops)
   * -
     - clock gates
     - 32 / 32
     - 987
     - 987
   * -
     - queue
     - 512 / 561
     - 7,760
     - 9,248
   * -
     - update
     - 5,295 / 5,513
     - 44,716
     - 46,333
   * -
     - decode
     - 2,795 / 3,219
     - 20,791
     - 23,253
   * -
     - read
     - 1,339 / 1,892
     - 14,040
     - 21,490
   * -
     - select
     - 431 / 580
     - 3,485
     - 4,592
   * -
     - all
     - 12,196 / 13,589
     - 179,568
     - 219,704
   * - store buffer
     - all (544 registers, 8 gates)
     - 2,178 / 2,426
     - 42,880
     - 53,532
   * - miss table
     - all (204 registers, 4 gates, 36 address registers)
     - 2,107 / 2,396
     - 29,651
     - 35,856
   * - response queue
     - all (290 registers, 36 output)
     - 1,606 / 1,691
     - 27,192
     - 32,519
   * - write-back buffer
     - all (128 registers, 35 address)
     - 965 / 1,382
     - 15,353
     - 20,960

The LRU array is 29% of the derivative's logic after repair, and half of it is
its registers. Its boundary is narrow: 148 nets, of which 72 come into it (the read set from
``s2_addr``, touch and mark from the pipeline, clears from the refill and the
memory test) and 76 leave it (the dirty-bit writes to the four tag macros, the
read into ``s3_lru`` and ``s3_pending``).

Trace: where the arrays stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Area of each array's cells by part of the floorplan after repair, and the
nets of its cells that take each narrow passage, release 1.0 (its own,
larger outline) and release 1.3 (run trace-02). Parts: the band west of,
between (``band-middle``: the set-backs) and east of the tag pairs and the tag
strips between each pair's macros; each channel's halves west and east of the
gap column; the west region by height.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Array
     - Release 1.0
     - Release 1.3
   * - LRU array
     - west region's south 60,055, channel B west 92,300, west region at the
       band 32,474, band west 19,102 um2; channel B's mouth 316 nets
     - band east 65,560, channel B east 64,119, channel A east 49,402, channel B
       west 21,657, tag strip east 12,316 um2; gap column 231 and 227 nets
       beside ways 1 and 2, east strip 22 and 36
   * - store buffer
     - band west 27,499, west region 25,468 um2
     - west region 53,116 um2; channel B's mouth 29 nets
   * - miss table
     - channel A 33,022 um2; gap column 112 nets beside way 1
     - channel A west 24,812, band west 9,506 um2; gap column 34 nets beside
       way 1, east strip 14
   * - response queue
     - west region's north 26,151 um2, beside its pins of that release
     - west region's south 18,561, channel B west 13,414 um2; channel B's mouth
       160 nets
   * - write-back buffer
     - channel B east 14,074 um2; gap column 174 and 170 nets
     - channel A 9,638, channel B 5,639, the set-backs 3,500 um2; gap column
       296 and 277 nets

In release 1.3 the LRU array stood in three parts of the die separated by the
macro rows of ways 1 and 2, so its read multiplexer and set decoders, whose
nets reach every set, crossed those rows: 458 nets in the gap column and 58
along the east edge. The response queue stood on both sides of channel B's
mouth and the write-back buffer in both channels.

A split of the LRU array costs more than it saves. ``scripts/probe_lru_split.tcl``
gives each cell the parts whose registers it serves; on release 1.3's netlist
(run trace-02), the whole array has 185 nets to the rest of the design (its
queue counted with the rest), while a split into two halves of sixteen groups
has 760 and 818 nets that reach each half from elsewhere, and a split into a
band part and one part in each channel 577 and 590 nets into the two channel
parts, since the set decoders' and the read select's nets reach every set. The array therefore stands in one piece, in one part of the
die that no macro row divides.

Plan: the LRU array
~~~~~~~~~~~~~~~~~~~

- Place: the central band. The array is read with ``s2_addr`` and written from
  stage 3, both at the band's height in the west region and the band's west
  part, and its queue writes the four tag macros in the band. No part of its
  boundary then crosses a macro row. The band west of the west tag pair holds
  stage 3 and the tag side (61,500 um2 of other logic in release 1.3), so the
  array takes the band east of the west pair: the band east of the east pair
  to the east edge, the east pair's strip (whose tag capture registers stay
  at their pins, below), the gap column with its set-backs at the band's height, and as much of the west
  pair's strip as its area needs, in that order (``flow/arrays_place.tcl``,
  ``ARRAY_PLACE = lru``).
- Shape and area: 205,020 um2 of cells after the scan swap at 0.72 take a region
  of 284,750 um2. Repair adds about 7% (release 1.3: 205,020 um2 after the swap,
  219,704 um2 after repair, run trace-02), so the region stands at about 0.77
  after repair, 23 points below full rows, which detailed placement legalizes
  once the region is gone. A lower density does not fit: at 0.60 the
  array needs 342,000 um2, more than the band east of the west tag pair.
- What stays with it: its registers, clock gates, update logic, set decoders,
  read multiplexer with its select, and its dirty-bit queue: 12,167 cells
  after the scan swap (12,196 at synthesis).
- Held by a region through global placement only, then released
  (``flow/global_place_post.tcl``), as every array's region is, so that
  legalizing, the tree's buffers and repair place their cells beside it, and no region outlasts the placer (the
  cause of release 1.3's failed region attempts, run compact-12). The gap
  column's soft blockage gives way to it at the band's height; beside the macro
  rows the column stays free.
- Nets through the passages: its 148 boundary nets run along the band to the
  west region and the tags; none needs the gap column beside a macro row or
  the east strip.
- Room for the cells around it: the band west of the west tag pair, the west
  region and the channels keep their rows. Of the band's
  other logic, 12,600 um2 stood where the array now stands.

Plan: the other arrays
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Array
     - Place and hold
     - Area and what stays with it
     - Passages
   * - miss table
     - channel A, from 150 um east of the west column's edge (x 517.68 um)
       eastward, over release 1.3's place (x 458 to 825 um); the channel's
       west end stays open to the west region
     - all kinds and the AXI read address registers (``m_axi_araddr``,
       ``m_axi_arid``, ``m_axi_arvalid``, ``ar_turn``), 32,795 um2 at 0.60 in
       54,659 um2; without the address registers, the read towards the AXI
       port crossed channel A with about 300 nets (run compact-23)
     - the read address leaves along channel A to its pins (below); 15 nets
       cross beside way 1's row
   * - store buffer
     - west region at the band's height, 40 um from the west edge for the port
       registers
     - all kinds, 50,406 um2 at 0.60 in 84,879 um2
     - its drain to channel B's macros, 2 nets at the mouth (135 when it was
       free and global placement moved a quarter of it into channel B, run
       compact-20)
   * - response queue
     - channel B's west end between the read-data strips, beside the mouth
     - all kinds and the output register, 31,393 um2 at 0.60 in 52,323 um2
     - the load's data (``s4_word``) come from channel B; the forwarded store
       data (``s4_forward_data``, in the west region beside the mouth), the
       response and its handshake cross the mouth
   * - write-back buffer
     - channel B beside the gap column, where the north pair's write-back data
       come down the gap column and meet the south pair's
     - its registers, select and write address less the cells that the
       read-data strips hold, 12,508 um2 at 0.60 in 20,848 um2
     - the north pair's data: 192 nets at least (the mixed select gates, design
       review case C17) in the gap column beside ways 1 and 2
   * - tag capture registers (not an array; their placement rule added in run
       compact-19)
     - each beside its tag macro's output pin through global placement, as
       the data capture registers
     - release 1.3's 128 registers (``u_pipe.g_tag_capture``)
     - keeps the tag strips' logic at the tags once the LRU array takes the
       east pair's middle rows (run compact-18: 60 nets of tag data crossed the
       gap column)

Plan: pins
~~~~~~~~~~

The AXI pins move by channel (``EAST_PORTS_BY_CHANNEL``): the read address
(``m_axi_ar*``) with the read data beside channel A, the write address and
response (``m_axi_aw*``, ``m_axi_b*``) with the write data beside channel B,
and none beside the band, which the LRU array now fills to the east edge. In
release 1.3 the address registers stood in the channels and their wires ran
along the east strip past the macro rows (14 and 5 nets beside way 1's row;
29 beside way 2's in run compact-19). Every other pin keeps its place; the
integration notes give the new pin map.

Plan: clock gates
~~~~~~~~~~~~~~~~~

Each clock gate is moved to the middle of its registers after global placement
(``CLOCK_GATES_AT_SINKS``, as in release 1.3) and is not locked, so legalizing
and the tree may move it. With the LRU array in one piece, each of its 32 gates
has its 56 registers within a box of 237 um half-perimeter (median; 404 um at
most), and the gate stands 7 um from their middle (median; 21 um at most)
after repair at global route (run compact-24), where one gate of release 1.3
stood 638 um from its registers' middle. The read of the array is timed from
``s2_addr`` and from the array's registers to ``s3_lru``; a gate that the tree
moves shifts its registers' clock, for the read that they launch and for the
writes that they capture. On the routed layout of run compact-24 the read keeps
+0.865 ns of setup at the slow corner to ``s3_lru`` and +0.616 ns to
``s3_pending`` (the flow's timing; release 1.3: +1.173 and +0.834 ns), and
sign-off's hold is +0.022 ns at the fast corner over every path (run
signoff-07).

Passages and fill
~~~~~~~~~~~~~~~~~

Track budgets after the router's reserves (0.2 on Metal2, 0.3 on Metal3, 0.15
on Metal4 and Metal5; tracks 0.48 um apart across and 0.42 um along the rows):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Passage
     - Tracks
     - Release 1.3 (nets)
     - Planned layout (nets, run compact-24)
   * - gap column beside way 1's row, 200 um
     - 687 (Metal2 333, Metal4 354)
     - 764
     - 695
   * - gap column beside way 2's row
     - 687
     - 670
     - 506
   * - east strip beside way 1's row, 10.4 um
     - 35
     - 50
     - 38
   * - east strip beside way 2's row
     - 35
     - 44
     - 35
   * - channel B's mouth, 61 um of height
     - about 220 on Metal3 and Metal5, less the west region's Metal5 straps
     - 329
     - 270

The west region holds 48.0% of its rows after repair (run compact-24; 54.1%
in release 1.3): the store buffer, the ports' logic and stage 1 to 3, with the
response queue now in channel B. The LRU array's part of the band stands at
89% of its rows east of the east tag pair and 90% in the set-backs after
repair, the array as a whole at 75% of its region (213,339 um2); channel A's
west half, with the miss table, at 60.9%; the east halves of both channels,
which release 1.3 filled with the LRU array, at 24% and 28%.

The tag strips' density check holds the west pair's strip to 60% and the east
pair's strip, which lies wholly inside the LRU array's region, to that
region's density at global placement, 72% (``LRU_DENSITY``), because no
density is set for the strip alone. The east strip's densest bin is 60.7% at
global placement (run strip-01).

How the overflow is counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage routes every net once and then reroutes incrementally
after each repair. Three figures are given, each from one source:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Figure
     - Source and bounds
     - Release 1.3
     - Release 1.4
   * - overflow of the global route
     - the total of GRT-0096 in ``5_1_grt.log``, after the full route; the
       trace splits its report (``congestion.rpt``) by the part of the die that
       each gcell's centre lies in, which gives 149 tracks in the gap column
       for release 1.3
     - 588 tracks
     - 175 tracks
   * - overflow before detailed routing
     - ``congestion_post_recover_power.rpt``, after the last repair's
       incremental route, which detailed routing starts from
     - 495 tracks on 381 edges
     - 154 tracks on 117 edges
   * - gap column
     - the gap-column report (``make reports``): the gcells of that report that
       overlap x 1,152.16 to 1,352.16 um, over the die's height
     - 220 tracks
     - 6 tracks

Earlier records of release 1.3 quoted 590 tracks on 420 edges, the router's
own line (GRT-9038) for its last pass, before the final report of the same
route.

Expected figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written from run compact-24 c (``make signoff-compact`` in the working tree)
before the release run (run signoff-07):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Expected, release 1.4
   * - global-route overflow (GRT-0096 total)
     - 588 tracks
     - 175 tracks (not none: channel A's west half 120 tracks, the east strip
       33, the gap column beside way 1's row 695 nets on 687 tracks)
   * - gap-column report
     - fails, 220 tracks
     - fails, 6 tracks
   * - skew at the registers (``make reports``)
     - 0.443 ns
     - 0.21 ns
   * - ``clk_core`` insertion, maximum
     - 2.069 ns
     - about 1.7 ns
   * - setup slack, every mode and corner
     - +0.355 ns
     - +0.090 ns or more, after the route ECO's setup step (compact-24 c
       without it: -0.001 ns at sign-off, ``s3_addr`` to ``s4_word``)
   * - hold slack, every mode and corner
     - +0.020 ns
     - about +0.02 ns (compact-24 c: +0.022 ns, fast corner)
   * - drop at 1.25 times the power virus, VDD / VSS
     - 11.49 / 10.45 mV
     - about 11.5 / 10.2 mV (compact-24 c, worst at the fuse keep-out's corner)
   * - clock power, total power
     - 8.88, 44.98 mW
     - about 8.5, 44.9 mW
   * - sign-off's clock and port skew
     - 0.521, 0.345 ns
     - about 0.22, 0.12 ns

Runs of release 1.4
~~~~~~~~~~~~~~~~~~~

This release is the fifth attempt at the overflow aimed at a traced cause,
after runs compact-09 to -12, and the third at the skew, after runs compact-13
and -17. Each change was judged at global route; the run records give the
figures.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change, and the traced cause that it was aimed at
     - Result
   * - compact-18
     - the LRU array in one piece in the band (its three parts divided by
       macro rows, run trace-02)
     - the array left the gap column; overflow 3,100 tracks: the tag capture
       registers and the miss table displaced, the write-back data along
       channel B
   * - compact-19
     - the tag capture registers at their pins, the write-back buffer beside
       the gap column (compact-18's causes); the band filled from the east or
       from the west
     - 1,258 and 3,789 tracks; from the east kept
   * - compact-20
     - AXI pins by channel, the LRU queue with its array (the address wires
       along the east edge), the miss table held six ways (its move into
       channel B)
     - 581 tracks with the table 150 um east of channel A's west end; skew
       0.202 ns; kept
   * - compact-21
     - placement density 0.55 and 0.50 (channel A's west half at 61%)
     - 1,450 and 1,095 tracks; not kept
   * - compact-22
     - the store buffer held in the west region (its 135 nets through channel
       B's mouth)
     - 429 tracks; kept
   * - compact-23
     - the response queue beside channel B's mouth (its 125 nets through the
       mouth)
     - 350 tracks; the mouth clear; kept
   * - compact-24
     - the miss table with the AXI read address registers (300 nets across
       channel A); the regions at the halo's edge
     - 175 tracks, gap column 6; skew 0.212 ns; the layout of release 1.4
   * - compact-25
     - the tag repair registers held in the band (70 tag inputs driven from
       channel A)
     - 555 tracks against 113; not kept
   * - compact-26
     - the refill's open lines held with the miss table (channel A's west
       half, 120 tracks)
     - 436 tracks against 175; not kept

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The layout of run compact-24 d, signed off from a clean checkout in run
signoff-07, against the figures that this section expected:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Expected
     - Release 1.4
   * - global-route overflow (GRT-0096 total)
     - 588 tracks
     - 175 tracks
     - 175 tracks (unmet)
   * - gap-column report
     - 220 tracks
     - 6 tracks
     - 6 tracks (fails)
   * - skew at the registers (``make reports``)
     - 0.443 ns
     - 0.21 ns
     - 0.212 ns
   * - ``clk_core`` insertion, maximum
     - 2.069 ns
     - about 1.7 ns
     - 1.663 ns
   * - setup slack, every mode and corner
     - +0.355 ns
     - +0.090 ns or more
     - +0.189 ns
   * - hold slack, every mode and corner
     - +0.020 ns
     - about +0.02 ns
     - +0.022 ns
   * - drop at 1.25 times, VDD / VSS
     - 11.49 / 10.45 mV
     - about 11.5 / 10.2 mV
     - 11.49 / 10.19 mV
   * - clock power, total power
     - 8.88, 44.98 mW
     - about 8.5, 44.9 mW
     - 8.48, 44.86 mW
   * - sign-off's clock and port skew
     - 0.521, 0.345 ns
     - about 0.22, 0.12 ns
     - 0.220, 0.118 ns
   * - west region's fill after repair
     - 54.1% (at global placement)
     - not planned
     - 48.0%

The LRU array stands in one piece and no longer crosses the macro rows, so its
gated groups no longer straddle a row and the skew at the registers is met. The
overflow fell to 175 tracks but is not gone: channel A's west half (120 tracks)
and the east strip (33) keep theirs, and the gap column beside way 1's row,
with the write-back buffer's 298 nets, carries 695 nets on 687 tracks.


Release 1.5: the 150 MHz grade
------------------------------

Release 1.5 is release 1.1's function, the WAY_DISABLE register included, closed
at 150 MHz on ``clk_core`` in release 1.1's die, pin places and taps, so that the
chip can take either grade's abstract without moving a wire. Its RTL, bench and
synthesis script are release 1.1's, without a patch for the grade. It has its own
constraints (``constraints/fast/``), synthesis against them, a layout afresh with
the settings of ``flow/fast.mk`` over ``flow/config.mk``, and its own sign-off
configuration, ``signoff/uvira_lsu_fast.toml``, which includes the grade's locked
limits.

.. list-table:: Clocks and budgets of the two grades
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 133 MHz grade
     - 150 MHz grade
   * - ``clk_core``, ``func`` and ``mbist``
     - 7.518 ns
     - 6.666 ns
   * - ``clk_cfg``
     - 15.036 ns
     - 13.332 ns
   * - scan shift
     - 40 ns
     - 40 ns
   * - ``ex_*`` input and output delay
     - 3.4 ns
     - 3.02 ns
   * - ``fe_*`` output delay
     - 3.9 ns
     - 3.46 ns
   * - ``m_axi_*``
     - 3.0 ns
     - 2.66 ns
   * - ``s_axil_*``, against ``clk_cfg``
     - 6.0 ns
     - 5.32 ns
   * - test and status ports (``scan_*``, ``test_mode``, ``mbist_done``, ``mbist_fail``)
     - 3.0 ns
     - 2.66 ns

Each port budget is the 133 MHz one scaled by the ratio of the two clocks, so
that each neighbour keeps its share of the cycle. The ratio is 133 / 150; the
periods as written, 6.666 and 7.518 ns, give 2.66001 and 5.32001 ns for the AXI
budgets, and the figures of the table are those of the exact ratio. The test
and status ports, whose budgets the implementation sets, take the AXI master's
2.66 ns in ``func`` and ``mbist``. Scan shift keeps the 133 MHz grade's
constraints, with 10 ns on the test ports. The cycle counts of section Pipeline stand:
no stage is added, and no multicycle or false path is added.

Trace at 150 MHz
~~~~~~~~~~~~~~~~

Release 1.1's routed layout, timed against the grade's constraints with its
sign-off parasitics (run trace-03, ``make trace-fast``), fails setup at the slow
corner only, on 79 endpoints. No hold check, port path or crossing fails.

.. list-table:: Release 1.1 at 6.666 ns, slow corner, run trace-03
   :header-rows: 1
   :widths: 40 12 16 32

   * - Class
     - Failing
     - Worst
     - Cause
   * - macro read into its capture register
     - 42
     - -0.617 ns
     - a buffer on a 355 fF wire (0.766 ns), the wire (0.267 ns) and the setup at
       a 1.22 ns slew (0.597 ns)
   * - clock-gate enables of the LRU groups
     - 5
     - -0.591 ns
     - the gates' clock 0.93 ns before their enables' launch clock
   * - address and enables into a macro
     - 11
     - -0.322 ns
     - 29 cells against a capture clock 0.54 ns before the launch clock
   * - LRU read (``s2_addr`` to ``s3_lru``)
     - 3
     - -0.218 ns
     - 17 cells, 0.28 ns of clock skew
   * - miss-table entry to the AXI read address
     - 18
     - -0.192 ns
     - 21 cells, 0.38 ns of clock skew
   * - tag compare, ready-thread pick and restart-PC select
     - 0
     - +0.208 ns
     -
   * - memory-test compare
     - 0
     - +0.281 ns
     -
   * - port paths
     - 0
     - +0.217 ns
     -

The tree's insertion (about 2.9 ns at the slow corner) does not enter the port
paths, because the port budgets count from the mean clock arrival at the
registers, which the constraints take at each corner after the tree. What a
port path spends is its register's arrival against the mean, with its derate,
its clock-to-output or setup and its wire. The insertion does reach the chip:
the chip's tree must deliver its edge that much earlier, and each grade's
insertion at each corner stands in the integration notes and in the Liberty
views. The grade's tree differs from release 1.1's, so its insertion does too;
it is not padded to release 1.1's, which would add about a nanosecond of root
delay and its derate to every path.

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

With the figures of section Timing budget (0.25 ns uncertainty, 5% late derate,
a flop's clock-to-output 0.45 ns and setup 0.35 ns) and the macro's slow read
of 5.151 ns at its least load:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Budget
     - Left for logic, wire and skew (underated)
   * - S1, request register to macro inputs
     - (6.666 - 0.25 - 0.85) / 1.05 - 0.45
     - 4.85 ns
   * - S2, macro output to capture register
     - (6.666 - 0.25 - 0.33) / 1.05 - 5.208, the read at a 0.1 ns clock slew and
       7.5 fF, the scan flop's setup 0.33 ns
     - 0.59 ns
   * - S3, tag compare, pick and restart-PC select
     - (6.666 - 0.25 - 0.35) / 1.05 - 0.45
     - 5.33 ns
   * - S4, load word to response register
     - as S3
     - 5.33 ns
   * - clock-gate enable
     - (6.666 - 0.25 - 0.47) / 1.05 - 0.45, the gating check's setup 0.47 ns
     - 5.21 ns, less the gate's arrival before its launch registers
   * - ``ex_*`` in / out
     - 3.396 ns inside
     - 2.90 / 2.78 ns
   * - ``fe_*`` out
     - 2.956 ns inside
     - 2.37 ns
   * - ``m_axi_*`` in / out
     - 3.756 ns inside
     - 3.24 / 3.13 ns
   * - ``s_axil_*`` in / out
     - 7.762 ns of 13.332 ns inside
     - 7.06 / 6.94 ns

S2 leaves 0.59 ns, against the 1.63 ns that release 1.1 spends after the macro.
It closes only with the capture register at the pin, on a wire of 25 um at the
macro's own output slew. The distance from the macros to the way select and the
response does not go away: it moves into S3, S4 and the memory test's compare,
which a full cycle carries, and the logic that only one pair of ways reaches
stands along that pair's pin edges, so that only selected data travels far.

Means
~~~~~

The grade keeps release 1.1's RTL and cycle counts, and closes by layout
alone. No clock schedule is used: every register, gate and macro takes the
tree's balanced arrival, and no arrival offset is intended, so hold at the
fast corner keeps the margins of release 1.1's kind.

- **Read data at the pins.** Each of the 512 data and 128 tag capture
  registers is held beside its macro's output pin through global placement
  (``READ_DATA_AT_PINS``, ``ARRAY_PLACE = tag-capture``), and the logic that
  only one pair of ways reaches stands in strips along that pair's pin edges.
  This closes S2 and takes the read data's long wires out of the channels.
- **Clock tree.** Buffers 400 um apart with a skew bound of 0.15 ns, as
  planned for the derivative, and each clock gate moved to the middle of its
  registers after global placement. Release 1.0's tree, with buffers 100 um
  apart and up to 30 levels, put 0.3 to 0.9 ns between launch and capture on
  the failing classes. The clock pins stay at release 1.1's place on the north
  edge.
- **Grid.** The TopMetal1 straps over each macro column stand at twice the
  pitch (151.2 um) and 40 um clear of the gap column and the channel mouths,
  as in the derivative. The trunks under the taps keep release 1.0's width, so
  the taps and the supply pins of the abstract are release 1.1's.
- **Repair.** Hold is repaired to a margin of 0.15 ns (release 1.1: 0.1),
  since the macros' BIST address inputs missed hold at sign-off by up to
  0.011 ns at 0.1. The route ECO of the derivative resizes cells on paths
  under 0.12 ns of setup at sign-off's scaled extraction.

Expected figures
~~~~~~~~~~~~~~~~

Before the release run, from the budgets above and the trial layouts of runs
fast-01 to fast-06, as corrected by the review (*uvira-lsu design review*,
cases F1 to F9):

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Expected
     - Basis
   * - S2, macro read
     - +0.45 ns or more
     - 0.59 ns less the clock skew at the 0.15 ns bound
   * - clock-gate enables
     - +0.04 ns or more
     - -0.591 ns and the gate's 0.93 ns lead cut to 0.30 ns; more only from repair
   * - macro inputs, LRU read, miss table into the read address
     - +0.04, -0.09 and +0.04 ns before repair
     - trace-03's slack and its clock skew cut to the 0.15 ns bound; repair
       against the built tree and the route ECO close the rest
   * - S3, S4 and the memory-test compare
     - met, under +0.3 ns
     - the read data's distance now in these stages
   * - setup, every mode and corner
     - +0.10 to +0.35 ns
     - runs fast-02 to fast-05 at sign-off
   * - hold, fast corner
     - +0.02 ns or more
     - margin 0.15 ns
   * - crossings with the phase window
     - hold +0.05 ns, setup over +1 ns
     - release 1.1's kind
   * - ports
     - +0.2 ns or more
     - release 1.1: +0.217 ns at the grade's budgets
   * - global-route overflow
     - none
     - read data at pins (runs fast-03 to fast-06: 1 to 3 tracks left)
   * - power, power-virus window
     - about 52 mW
     - release 1.1's 46.5 mW times 7.518 / 6.666
   * - static IR drop at 1.25 times
     - 6.5 to 13 mV per rail
     - release 1.1's 5.8 mV at 1.13 times the power, up to twice that where the
       drop runs through the straps over the macro columns, now at twice the pitch
   * - IR drop at the west port registers
     - under 19.2 mV
     - release 1.1's 4.7 mV scaled alike (``make reports``, report-port-ir)


Results
~~~~~~~

Measured on the grade's routed layout (runs signoff-08 and trace-04), against
the expected figures:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Expected
     - Measured
   * - S2, macro read
     - +0.45 ns or more
     - +0.493 ns
   * - clock-gate enables
     - +0.04 ns or more
     - +0.210 ns; the gates' clock still 0.73 ns before their enables' launch
   * - macro inputs, LRU read and response, read address
     - closed by repair
     - +0.179, +0.224 and +0.230 ns
   * - S3 and the memory-test compare
     - met
     - over +0.5 and +0.374 ns
   * - setup, every mode and corner
     - +0.10 to +0.35 ns
     - +0.176 ns (``func`` and ``mbist``, slow)
   * - hold, fast corner
     - +0.02 ns or more
     - +0.039 ns (macro inputs)
   * - crossings with the phase window
     - hold +0.05 ns, setup over +1 ns
     - hold +0.138 ns, setup +0.782 ns
   * - ports
     - +0.2 ns or more
     - over +0.5 ns at setup, +0.099 ns at hold
   * - global-route overflow
     - none
     - 3 tracks, 1 before detailed routing, none in the gap column (unmet)
   * - power, power-virus window
     - about 52 mW
     - 52.35 mW
   * - static IR drop at 1.25 times
     - 6.5 to 13 mV per rail
     - 8.13 mV VDD, 7.55 mV VSS
   * - IR drop at the west port registers
     - under 19.2 mV
     - 6.44 mV VDD, 5.64 mV VSS

Setup at 7.518 ns keeps every class over +0.5 ns, so the grade's layout also
meets the 133 MHz constraints with more margin than release 1.1's.


Release 1.6: the 32 KB derivative
---------------------------------

Release 1.6 is release 1.1's function, the WAY_DISABLE register included, with
512 sets in place of 256, so that the cache holds 32 KB. It stays 4-way and
write-back with 16-byte lines, and its clocks, modes, uncertainty, port
budgets, pipeline, latencies and hit throughput are release 1.0's. Data sits in
eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, two per way and banked by
doubleword, and tags with their valid, dirty and parity bits in four
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros. LRU and dirty-pending state for
all 512 sets is held in flops. The RTL and bench changes are the patches of
``32k/``, which ``make`` applies to a copy of release 1.1's patched sources.
The derivative is synthesized with release 1.0's constraints, laid out in an
outline of its own with the settings of ``flow/32k.mk`` over
``flow/config.mk``, and signed off by ``signoff/uvira_lsu_32k.toml``, which
includes the derivative's locked limits.

Address split and arrays
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 widens the set index to nine bits and shortens the tag to 19 bits.
Two lines share a set when their address bits 12:4 are equal, which makes the
set stride 8 KB.

.. list-table:: Address split
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Release 1.1
     - Release 1.6
   * - tag
     - 31:12
     - 31:13
   * - set
     - 11:4
     - 12:4
   * - bank
     - 3
     - 3
   * - word, byte
     - 2, 1:0
     - 2, 1:0

.. list-table:: Arrays
   :header-rows: 1
   :widths: 30 35 35

   * - Array
     - Release 1.1
     - Release 1.6
   * - data, eight macros
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 256 words of 64 bits
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 512 words of 64 bits
   * - tags, four macros
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 256 words of 32 bits
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 512 words of 32 bits
   * - pseudo-LRU flops, three a set
     - 768
     - 1,536
   * - dirty-pending flops, four a set
     - 1,024
     - 2,048
   * - clock gates of the LRU flops, one per eight sets
     - 32
     - 64

The tag word keeps its fields in release 1.1's order, each one bit lower. Parity
still covers the bits that the word stores for a lookup, the tag and the valid
bit. The dirty bit and its copy stay outside it, so that a dirty-bit write
remains a bit-masked write of two bits without a read.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 18:0
     - tag (address bits 31:13)
   * - 19
     - valid
   * - 20
     - dirty
   * - 21
     - even parity over bits 19:0
   * - 22
     - dirty, second copy
   * - 31:23
     - written as zero, not read

The pipeline uses bits 22:0 and the memory test compares the whole word.
INJECT_PARITY inverts bit 21 of a full write, and a dirty-bit write that takes
it sets bit 20 and leaves bit 22 clear.

PARITY_LAST keeps its valid, dirty and way fields and set bits 7:0 where they
were. Set bit 8 goes to bit 11, which reads 0 in release 1.1.

RTL patch
~~~~~~~~~

The RTL patch keeps release 1.1's structure, names and hit path. No register is
added to the hit, switch or memory-test compare paths. The tag compare at S3
compares 19 bits in place of 20, and the LRU read at S2 selects among 512 sets.
The patch has no context line at the S3 register that takes the disabled ways,
so it applies unchanged on top of the planted fault of release 1.1's ECO patch.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change
   * - ``lsu_pkg.sv``
     - ``SETS`` is 512. Tag word positions as in the table above, with a 19-bit
       tag in ``tag_word`` and a 23-bit word in ``tag_error``
   * - ``lsu_sram_data.sv``, ``lsu_sram_tag.sv``
     - the 512-deep macros, with 9-bit ``A_ADDR`` and ``A_BIST_ADDR``
   * - ``lsu_pipe.sv``
     - set index from address bits 12:4 in S1 to S5, and 9 bits in every set
       register and compare (victim, repair, record, backlog, recent write,
       hold register, full write, protection inputs, LRU and store-buffer
       ports, parity event). Tag compare of bits 18:0 against address bits
       31:13, in the lookup and in the hold register. Tag word 23 bits wide.
       Write-back line from the 19-bit victim tag and the 9-bit set. Macro
       addresses 9 bits
   * - ``lsu_lru.sv``
     - set ports, dirty queue and late clear 9 bits wide. The 512 sets follow
       ``SETS`` in 64 clock-gated groups of eight
   * - ``lsu_refill.sv``
     - beat set from line bits 12:4, beat tag word from bits 31:13. The sweep
       counter has 9 bits and ends at set 0x1FF
   * - ``lsu_miss_table.sv``
     - victim tag 19 bits. Set match on line bits 12:4
   * - ``lsu_store_buffer.sv``
     - victim check on address bits 12:4 against a 9-bit set
   * - ``lsu_thread_switch.sv``
     - protected set 9 bits, from line bits 12:4
   * - ``lsu_mbist.sv``
     - address 9 bits. Ascending elements end at 511, descending ones at 0
   * - ``lsu_csr.sv``
     - parity set of the event, the log and the snapshot 9 bits wide.
       PARITY_LAST bit 11 holds set bit 8
   * - ``uvira_lsu.sv``
     - widths of the nets between the units

Bench patch
~~~~~~~~~~~

The bench patch changes the bench only where the number of sets or the tag
width enters it. The reference model is unchanged, because it models memory by
address and has no notion of sets. The scan and reset benches name no macro and
no set and are unchanged.

- The macro models in ``sram_models.sv`` carry the 512-deep names, 9-bit
  addresses and a 9-bit core. The planted fault's address is 9 bits wide.
- ``set_of`` returns address bits 12:4. The line helpers of the bench package
  and the core model's park lines step the tag by 8 KB in place of 4 KB, so
  that lines of one set still share it.
- The final eviction covers all 512 sets, and the workload's first phase makes
  all 2,048 lines of the cache dirty, 512 per thread over 128 sets each.
- The replacement run covers every set. It runs its pattern on sets 0x000 to
  0x1FE while threads 1 to 3 hold fills in set 0x1FF, and then on set 0x1FF
  alone after a reset.
- The sweep takes ``SWEEP_CYCLES`` = 512 cycles, and every bound that holds a
  sweep or a memory test grows by the cycles added (tables below).
- PARITY_LAST is compared as the 9-bit set made of bits 11 and 7:0.
- The parity replace case of ``+test=parity_pair`` moves its second set from
  0x1D to 0x19D, so that its two sets (0x9D and 0x19D) differ in the top bit of
  the set index alone, as 0x9D and 0x1D do for eight bits. The parity behind
  case keeps sets 0xE2 and 0x62, which differ in bit 7 alone, so that the two
  cases exercise both top bits of the set compares. The moved case also logs a
  parity error in an upper set, which checks PARITY_LAST bit 11.
- Planted tag bits follow the tag word. Addresses that were the last word or
  the complement of another take their 9-bit values.

The memory test's duration follows from the march. March C- makes ten
operations per word, in six elements over two backgrounds, and no element adds a
cycle at its turn, so the march takes 2 x 10 x 512 = 10,240 cycles. Release
1.1's 5,137 cycles from the MBIST_START write to ``mbist_done`` are its 5,120
march cycles and 17 cycles of command, hold, block, entry, drain and exit,
which do not depend on the depth. Release 1.6 therefore takes 10,257 cycles to
``mbist_done`` and, with the 512-cycle sweep and the ready register,
10,257 + 512 + 1 = 10,770 cycles to ``ex_req_ready``. The run measures both
values exactly. From release 1.6.3 on, the write acts six cycles later, and the
run counts 10,263 and 10,776 cycles.

Changed runs and checks
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Run, check or figure
     - Release 1.1
     - Release 1.6
     - Reason
   * - ``SWEEP_CYCLES``, release of ``rst_core_n`` to the edge that loads
       ``ex_req_ready`` (scoreboard)
     - 256, 259 edges
     - 512, 515 edges
     - one tag word a cycle over every set
   * - ready after a bypassed reset pulse (``+test=resets``)
     - 257 edges
     - 513 edges
     - the same sweep
   * - ``MBIST_DONE_CYCLES_MAX`` (``+test=mbist_fault``)
     - 5,137
     - 10,257
     - the march over 512 words, 17 cycles of hand-over unchanged
   * - figure ``mbist_done_cycles``
     - 5,137
     - 10,257
     - as above, measured
   * - figure ``mbist_ready_cycles``
     - 5,394
     - 10,770
     - as above with the 512-cycle sweep, measured
   * - limit of each wait for ``mbist_done`` (six places)
     - 8,000
     - 13,120
     - the 5,120 march cycles added
   * - limit of each wait for ready after a reset (24 places)
     - 400
     - 656
     - the 256 sweep cycles added
   * - watchdog of the fault cases and the clean test of ``+test=mbist_fault``
     - 60,000
     - 86,880
     - five tests, each 5,376 cycles longer
   * - watchdog of the way-disable part of ``+test=mbist_fault``
     - 60,000
     - 76,128
     - three tests, each 5,376 cycles longer
   * - sets of ``+test=lru``, first part and second part
     - 0x00 to 0xFE, 0xFF
     - 0x000 to 0x1FE, 0x1FF
     - every set once
   * - wait for the first part of ``+test=lru``
     - 140,000
     - 280,000
     - 511 sets in place of 255
   * - watchdog of ``+test=lru``
     - 150,000
     - 290,000
     - the same 140,000 cycles added
   * - sets evicted by the final eviction of each run
     - 256
     - 512
     - every set that took a store
   * - workload's first phase (``+test=workload``)
     - 1,024 lines
     - 2,048 lines
     - every line of the cache dirty before the power window
   * - planted faults of ``+test=mbist_fault``, data macro w3b0
     - word 0x5A bit 37 at 0, word 0xA5 bit 2 at 1
     - word 0x05A bit 37 at 0, word 0x1A5 bit 2 at 1
     - 0x1A5 is the 9-bit complement of 0x05A, as 0xA5 was the 8-bit one
   * - planted faults of ``+test=mbist_fault``, tag macro w1
     - word 0x00 bit 23 at 0, word 0xFF bit 30 at 1
     - word 0x000 bit 22 at 0, word 0x1FF bit 30 at 1
     - bit 22 is the dirty copy, 0x1FF the last word, bit 30 still unused
   * - stuck dirty bit of the way-disable part, word 5 of every macro
     - bit 21 at 1
     - bit 20 at 1
     - bit 20 is the dirty bit
   * - PARITY_LAST set checks (three places)
     - bits 7:0
     - bits 11 and 7:0
     - the register's set field
   * - parity replace case, second set
     - 0x1D
     - 0x19D
     - differs from 0x9D in the top set bit alone

No mutant's method changed. The draw of mutants comes from the text of the RTL,
so lines that the patch changes can draw other mutants than in release 1.1.

Results
~~~~~~~

Every run of the bench passes on the patched RTL in the project's simulator and
in sign-off's bench check (``make 32k-bench``, and sign-off's lock, design and bench checks, run
32k-rtl). The twelve
runs take 16 s in the simulator and 6.6 s in sign-off's Verilator build, whose
bench check takes 80 s with the build.

.. list-table:: Figures of the bench
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.6
     - Bound
   * - ``hit_ops_per_kcycle``
     - 1,000
     - 1,000
     - at least 1,000
   * - ``hit_ops_per_kcycle_three_ways``
     - 1,000
     - 1,000
     - at least 1,000
   * - ``hit_latency_cycles``, also with three ways
     - 4
     - 4
     - at most 4
   * - ``switch_latency_cycles``, also with three ways
     - 3
     - 3
     - at most 4
   * - ``mbist_done_cycles``
     - 5,137
     - 10,257
     - at most 10,257
   * - ``mbist_ready_cycles``
     - 5,394
     - 10,770
     -
   * - ``workload_cycles``, sign-off's build
     - 15,459
     - 15,467
     -
   * - ``workload_accesses_per_cycle``, sign-off's build
     - 0.668
     - 0.668
     -

.. list-table:: Coverage and mutants (run 32k-rtl)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Bar
   * - lines
     - 99.77% (1,323 of 1,326)
     - 90%
   * - branches
     - 99.78% (449 of 450)
     - 90%
   * - mutants over all modules
     - 28 of 30
     - 26 of 30
   * - mutants in control logic
     - 20 of 20
     - 14 of 20

The lines and the branch not reached are the saturation of a counter whose
bytes are all ones (``lsu_csr.sv``, lines 343 to 345). The two survivors lie
outside the patch's lines. Mutant 8 removes the reset of a miss-table entry's
line register. Mutant 20 holds ``joined`` at 1 where it sets ``switch_join``,
so that a miss that finds no eligible way is reported as joining a fill. No run
shows either at the ports. A bench in which the parity behind case used set
0x1E2 left a third survivor, bit 7 of ``recent_set`` inverted (mutant 21),
which the case with set 0x62 catches.

.. list-table:: Mutants on the patch's lines (4 of 50 mutants on 127 added lines)
   :header-rows: 1
   :widths: 8 10 10 18 54

   * - Mutant
     - Draw
     - Verdict
     - Run
     - Change
   * - 13
     - all
     - caught
     - ``+test=resets``
     - ``lsu_sram_data.sv`` line 19, ``bist_en`` stuck at 0 at ``A_BIST_EN``
       of ``u_data_w2_b1``
   * - 14
     - all
     - caught
     - ``+test=resets``
     - ``lsu_sram_tag.sv`` line 19, ``u_mbist.address[6]`` stuck at 0 at
       ``A_BIST_ADDR`` of ``u_tag_w0``
   * - 19
     - all
     - caught
     - ``+test=parity_pair``
     - ``lsu_pipe.sv`` line 896, bit 14 of ``tag_capture`` stuck at 1 in the
       tag compare
   * - 108
     - control
     - caught
     - ``+test=parity``
     - ``lsu_pkg.sv`` line 45, the parity over bits 19:0 stuck at 1

Fault
~~~~~

The fault of the configuration, a disabled way that can still become the victim
(``way_mask_victim``), is planted in release 1.1's ECO patch, and the 32 KB
patches apply on top of it without offset or fuzz. Sign-off's faults check
passes (run 32k-rtl). The fault fails the bench in
``+test=hits +way_disable``, where memory byte 0x10020400 holds 0xDB in place of
0xB2, and also in ``+test=way_disable``, ``+test=mbist_fault +way_disable`` and
``+test=lru +way_disable``, whose replacement checks read lines into the
disabled way.

Trial
~~~~~

The patched RTL synthesizes to 43,072 instances, 3,597 of them buffers, and
7,946 registers, against release 1.1's 32,801 and 6,131 (run 32k-01). A
synthesis that keeps the units' hierarchy (``make unit-counts``) puts nearly
all of the growth in the LRU unit:

.. list-table:: Instances by unit, synthesis with the units' hierarchy kept (``make unit-counts``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Release 1.1
     - Release 1.6
     - Difference
     - Registers, 1.1 and 1.6
   * - ``u_lru``
     - 12,151
     - 22,764
     - +10,613
     - 1,870 and 3,668
   * - ``u_pipe``
     - 8,702
     - 8,818
     - +116
     - 1,794 and 1,807
   * - ``u_csr``
     - 3,335
     - 3,345
     - +10
     - 750 and 752
   * - ``u_store_buffer``
     - 2,818
     - 2,789
     - -29
     - 651 and 651
   * - ``u_refill``
     - 2,593
     - 2,585
     - -8
     - 439 and 440
   * - ``u_mbist``
     - 1,272
     - 1,282
     - +10
     - 83 and 84
   * - ``u_thread_switch``
     - 1,200
     - 1,229
     - +29
     - 291 and 295
   * - ``u_miss_table``
     - 483
     - 449
     - -34
     - 216 and 212
   * - SRAM wrappers (12)
     - 96
     - 100
     - +4
     - none
   * - reset synchronizers and the memory-test pin's synchronizer
     - 8
     - 8
     - 0
     - 6 and 6
   * - logic at the top
     - 707
     - 640
     - -67
     - 31 and 31
   * - total with the hierarchy kept
     - 33,365
     - 44,009
     - +10,644
     - 6,131 and 7,946
   * - total of the flat synthesis
     - 32,801
     - 43,072
     - +10,271
     - 6,131 and 7,946

Kept unit borders stop synthesis from sharing logic across them and add
buffers at the units' ports, so the counts with the hierarchy kept lie 1.7% and
2.2% over the flat ones. The locked ceiling is 79,000.

A trial outline from ``flow/outline.py`` at 52% planned utilization, W = 1.6 H,
with release 1.0's floorplan rules, was laid out through placement, then
through the clock tree and global routing (run 32k-01). Timed at the slow
corner with scan flops, clock gates, 5% OCV and uncertainty, its failing
endpoints sort by class as follows (``make 32k-trial-trace`` on the placement
with ideal clocks, ``make 32k-trial-trace-cts`` after the tree and its repair):

.. list-table:: Trial at 7.518 ns, slow corner, run 32k-01
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Placement, ideal clocks
     - After the tree and repair
     - Release 1.5's placement at 6.666 ns
   * - macro read into its capture register
     - +0.160 ns
     - +0.005 ns
     - over +0.5 ns
   * - reset release into asynchronous resets
     - -3.842 ns, 340 endpoints
     - over +0.5 ns
     - -1.338 ns, 233 endpoints
   * - load word into ``s4_word``
     - -0.783 ns
     - over +0.5 ns
     - -0.129 ns
   * - miss table
     - -0.528 ns
     - over +0.5 ns
     - -0.025 ns
   * - memory-test compare
     - -0.418 ns
     - over +0.5 ns
     - -0.125 ns
   * - store-to-load forwarding
     - -0.059 ns
     - over +0.5 ns
     - +0.155 ns
   * - clock-gate enables
     - +0.093 ns
     - over +0.5 ns
     - over +0.5 ns
   * - tag compare, ready-thread pick and restart-PC select
     - +0.140 ns
     - over +0.5 ns
     - +0.130 ns
   * - macro inputs
     - +0.276 ns
     - over +0.5 ns
     - +0.087 ns
   * - ports
     - over +0.5 ns
     - +0.410 ns
     - +0.365 ns

The failures at placement are those of release 1.5's closed layout at the same
stage: repair runs only after the tree, and the reset's release passes a chain
of buffers that the floorplan's repair put on its unbuffered net. After the
tree and repair the macro read is the one class near its limit. No hold check
fails at the flow's estimate after repair, which keeps a margin of 0.15 ns.

The memory test's compare does not read the macros. It compares the capture
registers against the expected-word registers a cycle after the read, so its
path starts at registers and the macro's read time does not enter it. Release
1.5 met it by +0.374 ns at 6.666 ns with 13 cells, and the trial meets it by
over +0.5 ns at 7.518 ns after repair. No register is added to it.

The trial's global route overflowed by 300 tracks. 213 of them lay in the 10 um
strip between the east column and the core edge beside ways 1 and 2, where
the write-back select's wires from the capture registers run north and south
to the write data pins beside channel B, past rows that are now 191 um tall.
51 lay between the east tag pair, where 77 um is left between two 191 um tags.

Budget of the macro read
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's slow Liberty gives the 512x64 macro a read of 6.4165 ns from
``A_CLK`` to ``A_DOUT`` at its least clock slew and load, and the 512x32 macro
6.3821 ns, against 5.151 ns for the 256x64 macro. At a clock slew of 0.1 ns and
7.5 fF, as section Release 1.5 takes them, the data read is 6.471 ns and
6.795 ns with the 5% late derate, so that 7.518 - 0.25 - 6.795 = 0.473 ns is
left for the clock arrival difference between the macro and its capture
register, the wire, and the scan flop's setup, about 0.33 ns at a sharp slew.
The tag read leaves 0.510 ns. With the capture register at the pin (a wire of
about 25 um) about 0.14 ns is left, where release 1.5's tree put the capture
registers up to 0.25 ns before their macro and the trial's 0.229 ns.

Floorplan
~~~~~~~~~

The floorplan keeps release 1.0's order, derived from the data flow in section
Floorplan: the execute and fetch ports with the request and response logic in
the west region, the data macros in two columns of four rows at the east, one
way to a row with the two banks of a way side by side, the gap column of 200 um
between the banks, channels A and B between the rows of ways 0 and 1 and of
ways 2 and 3, whose pin edges face them, and the tags as facing pairs in the
central band beside the gap column. The 512-deep macros are 61% taller
(191.34 um against 118.78 um) and as wide, so the rows take 765 um of the core's
height where release 1.0's took 475 um.

.. list-table:: Outline of the 32 KB derivative (``flow/outline_32k.mk``)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - cells of the trial netlist, after the scan swap
     - 824,530 um2 (709,120 um2 and 7,945 scan twins)
   * - tree and repair, 15% of the cells
     - 123,680 um2
   * - hold cells, one for each of 2,176 driven macro inputs
     - 35,533 um2
   * - macros, 8 x 150,103 and 4 x 79,720 um2
     - 1,519,699 um2
   * - core at 52%
     - 4,814,312 um2 needed, 4,823,927 um2 drawn (2,786.40 x 1,731.24 um)
   * - die, W = 1.6 H
     - 2,806.56 x 1,753.92 um, 4,922,482 um2
   * - utilization of cells and macros at placement
     - 48.6%, 51.9% with the allowances
   * - fuse keep-out, 0.15 W x 0.2 H
     - 421.0 x 350.8 um in the southwest corner
   * - east strip, between the east column and the core edge
     - 60 um
   * - west region, core less the strip, two columns and the gap column
     - 957.1 um, 0.34 W
   * - spare height, core less four rows
     - 965.9 um, shared 220:526:220
   * - channels A and B, as placed on rows
     - 220.7 um each
   * - central band, and between each tag pair
     - 523.1 um, 137.5 um

The east strip carries the wiring that runs north and south past the rows at
the east edge, chiefly the write-back select from the capture registers of all
ways to the write data pins, which the 10 um strip of release 1.0's floorplan
could not. The band's share gives each tag pair 137.5 um between its tags for
the band's east-west wiring, against 206.3 um in release 1.0; channels A and B
keep 220.7 um, against 247.9 um. The plan first shared the height 230:506:230
(123 um between the tags); runs 32k-04 to 32k-06 moved it to 220:526:220.

Pins, keep-out and taps follow release 1.0's rules: execute and fetch on the
west edge north of the fuse keep-out, the AXI4 master on the east edge in its
three corridors (read data beside channel A, addresses and responses beside
the band, write data beside channel B), and AXI4-Lite, scan, clocks, resets and
test pins on the north edge over the west region. The keep-out holds no cells,
routing or straps on any layer up to TopMetal1. The five taps of each rail
stand at s = (W + H) / 5 = 912.1 um: on the north edge 456.0, 1,368.1 and
2,280.2 um from the northwest corner, and on the east edge 385.8 and 1,297.9 um
below the northeast corner. Signals use Metal1 to Metal5; the grid uses
Metal1 rails with Metal5 and TopMetal1 straps.

Grid
~~~~

The grid is the 150 MHz grade's: Metal1 rails, Metal5 straps mid-row, TopMetal1
straps at 75.6 um over the west region and at 151.2 um over the macro columns,
four to a column with the outer pairs 162 um from the column's edges (clear of
the gap column, the channel mouths and the west ends of the east tag pair's
passage, run 32k-04), and a Metal5 macro grid over each macro's supply pins. The trunks under the taps are sized for 8 mV
along the die's height with each tap carrying a fifth of 90 mW, which gives
34.5 um on this die, the width of releases 1.6 to 1.6.3. From release 1.6.4 on
they are 30 um wide, the widest TopMetal1 that the kit's rules take without
slits (rule Slt.c.TM1; *uvira-lsu design review*, case K11), which by the same
formula gives 9.2 mV at 90 mW. The derivative's power is expected at 60 to 64 mW:
release 1.1's 46.5 mW with the LRU's clock and register power doubled, and the
512-deep macros' larger read and write energies (68.90 against 49.63 pJ a data
read in the typical Liberty). 1.25 times it, 80 mW, stays under the trunks'
90 mW. Scaled from release 1.5's 8.13 mV at 1.25 times 52.35 mW by the power and
by the square of the die's 1.21 times longer sides, the drop should be about
11 mV per rail, against the limit of 24 mV, and about 14 mV at the west port
registers, against 19.2 mV.

Clock plan
~~~~~~~~~~

The tree is the 150 MHz grade's: buffers 400 um apart, a skew bound of 0.15 ns,
each clock gate at the middle of its registers after global placement, and the
``clk_cfg`` root delayed until both clocks reach their registers together on
average. One arrival offset is intended. Each capture group, the 64 data or 32
tag capture registers of one macro behind their clock gate, is clocked at least
0.20 ns after its macro's ``A_CLK`` (``CAPTURE_CLOCK_OFFSET``): the earliest of
the group's clock arrivals, each register's latest arrival at the slow corner
with the placement's estimate, less the latest arrival at ``A_CLK``. After the
tree, ``sg13g2_buf_2`` buffers are put in front of the group's clock gate one at
a time until the group is that late, and timing repair runs after them. The
path's own arrivals are derated, the capture register's early and the macro's
late, so the read gains about 0.1 ns less than the offset shows. No macro, port register or other register moves,
so the port budgets, the macro inputs and the insertion that the chip sees are
those of the tree. The offset is paid for by the paths that start at the
capture registers (tag compare, pick and restart-PC select, way select, the
write-back select and the memory-test compare), which lose the whole shift of
about 0.43 ns from the trial's tree and the buffers' derate, and which had over
+0.5 ns at the trial before that loss. Repair after the offset takes them back.
Hold pays at the capture gates' enables and at each scan-chain entry into a
capture group, which hold repair mends with delay cells.
Hold from a macro into its capture registers keeps a wide margin, since the
macro's read takes 2.3 ns even at the fast corner.

Expected figures
~~~~~~~~~~~~~~~~

Written before the layout that measures them (run 32k-03), from the budget
above, the trial (run 32k-01) and the floorplan trials of run 32k-02, and
corrected by the review of the plan (*uvira-lsu design review*, cases K1 to
K10), which found the offset's cost, the read's budget, the power and the
overflow's figure understated:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Expected
     - Basis
   * - macro read into its capture register
     - +0.15 ns or more
     - +0.005 ns at the trial, with the capture group 0.23 ns early; the offset
       of 0.20 ns gives back about 0.3 ns by the path's derated arrivals, less
       about 0.1 ns from the tree's estimate to extraction (runs 32k-01, 32k-02)
   * - paths from the capture registers
     - about 0 before repair, met after it
     - over +0.5 ns at the trial, less the 0.43 ns shift and 0.1 ns to
       extraction; closed by repair after the offset
   * - clock-gate enables, macro inputs, miss table, forwarding, switch
     - +0.2 ns or more
     - over +0.5 ns after the trial's repair
   * - memory-test compare
     - met after repair
     - starts at the capture registers and pays the offset, as above
   * - setup, every mode and corner
     - +0.10 to +0.25 ns
     - the macro read
   * - hold, fast corner
     - +0.02 ns or more
     - margin 0.15 ns, as in release 1.5; the offset's scan-chain entries and
       capture-gate enables are repaired with the rest
   * - crossings with the phase window
     - hold +0.05 ns, setup over +1 ns
     - release 1.1's kind
   * - ports
     - +0.3 ns or more
     - +0.410 ns after the trial's repair
   * - global-route overflow
     - none
     - 8, 4 and 5 tracks in run 32k-02 against 300 in the trial, each left at
       a traced cause for runs 32k-03 onwards
   * - power, power-virus window
     - 60 to 64 mW, clock about 12 mW
     - release 1.1's 46.5 and 9.78 mW with the LRU doubled and the 512-deep
       macros' energies
   * - static IR drop at 1.25 times
     - about 11 mV per rail, 14 mV at the west port registers
     - section Grid
   * - clock insertion, skew at the registers
     - about 2.0 ns, 0.3 ns with the capture groups' offset
     - run 32k-01's tree

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

With the plan fixed after its review, the derivative's RTL is frozen at the RTL
patch of commit 738b93c (``32k/set512_rtl.patch``), which synthesizes to the
trial's netlist of 43,072 instances byte for byte, and its outline at
2,806.56 x 1,753.92 um (``flow/outline_32k.mk``). Neither changes after this
point.

Layout
~~~~~~

The planned layout (run 32k-03) met setup by +0.191 ns and hold by +0.090 ns
at sign-off in every mode and corner, and its power and drop lay under the
estimates, but its global route overflowed by 8 tracks at the west end of the
east tag pair's passage, under a strap pair of the east column. Three attempts
were each aimed at the overflow's traced cause:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Change and its cause
     - Overflow
   * - 32k-04
     - column straps 162 um from the columns' edges, clear of the passage's
       west end, whose stacked vias took its tracks
     - 11 tracks at the passage's entrance, now bound by its height
   * - 32k-05
     - channels and band 215:536:215, a passage of 151 um
     - 3 tracks at the gap column's east mouths beside ways 1 and 2
   * - 32k-06
     - channels and band 220:526:220, a row of gcells more at those mouths
     - 3 tracks there, 0.47 ns more setup before the route ECO

Runs 32k-06 and 32k-07 keep that floorplan. The whole sign-off of run 32k-07
failed only the design-rule check, with 547 markers of rule NW.b1: snapped to
the rows, each tag stood 1.44 um from its data row, and the kit's wells inside
the two macros need 1.8 um of p-well between them. The tags now stand at least
2 um from the rows (``TAG_ROW_CLEARANCE``), 130.0 um apart (run 32k-08). Run
32k-08's sign-off then found one macro address pin at a slew of 0.619 ns
against 0.595 ns, and the route ECO now also buffers or resizes the drivers of
pins over their slew limit at the scaled load (``ROUTE_ECO_SLEW``, run 32k-09).

Results
~~~~~~~

Measured on the release layout (run 32k-09, reproduced from a clean checkout
in run signoff-09), against the expected figures:

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Item
     - Expected
     - Measured
   * - macro read into its capture register
     - +0.15 ns or more
     - +0.327 ns; the capture clock 0.039 ns after the macro's by the path's
       derated arrivals
   * - paths from the capture registers
     - about 0 before repair, met after it
     - +0.315 ns (load word into ``s4_word``)
   * - memory-test compare
     - met after repair
     - +0.331 ns
   * - clock-gate enables, macro inputs, miss table, forwarding, switch
     - +0.2 ns or more
     - +0.723, +0.274, +0.604, +0.786 ns, the switch over +0.8 ns
   * - setup, every mode and corner
     - +0.10 to +0.25 ns
     - +0.274 ns (macro inputs, ``func`` and ``mbist``, slow)
   * - hold, fast corner
     - +0.02 ns or more
     - +0.061 ns (macro inputs)
   * - crossings with the phase window
     - hold +0.05 ns, setup over +1 ns
     - hold +0.125 ns, setup +1.252 ns
   * - ports
     - +0.3 ns or more
     - +0.783 ns at setup, +0.099 ns at hold
   * - global-route overflow
     - none
     - none in the full route; 3 tracks after the last repair, all in the gap
       column's east edge, so report-gap-column fails (unmet)
   * - power, power-virus window
     - 60 to 64 mW, clock about 12 mW
     - 50.53 mW, clock 9.92 mW (release 1.1: 46.48 and 9.78 mW)
   * - static IR drop at 1.25 times
     - about 11 mV per rail, 14 mV at the west port registers
     - 8.50 mV VDD, 9.68 mV VSS; 6.52 and 6.42 mV at the west port registers
       at the workload's power
   * - clock insertion, skew at the registers
     - about 2.0 ns, 0.3 ns with the offset
     - 2.073 ns mean at sign-off's slow corner; 0.442 ns from the earliest
       register to the latest on the flow's SPEF, the capture groups' 0.2 to
       0.3 ns of offset included
   * - instances after synthesis
     - under 79,000
     - 43,072
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 3.1 ps but for the AXI4-Lite inputs' setup at the slow corner,
       43.5 ps pessimistic (unmet)

The power lies under both estimates. Of the 50.53 mW, the macros take
16.29 mW, the registers 19.42 mW and the clock tree 9.92 mW.


Release 1.7: the low-power part
-------------------------------

Release 1.7 is release 1.1's function, the WAY_DISABLE register included, with
its power over the power virus cut to at most 39.5 mW, 85% of release 1.1's
46.48 mW. It keeps release 1.1's outline, pins, taps, clocks, modes, port
budgets, latencies and hit throughput, so that the chip can take either part,
and its bench is release 1.1's, unchanged. The power virus is the bench run
``+test=workload`` from ``workload_start_ns`` to ``workload_end_ns``, as for
release 1.1, and must do at least release 1.1's work in each cycle (10,321
accesses in 15,459 cycles, 0.6676 a cycle). The part is synthesized with clock
gates from the registers' enables, carries the clock gates of the RTL patch in
``lp/``, and is laid out afresh with the settings of ``flow/lp.mk`` over
``flow/config.mk``. It is signed off by ``signoff/uvira_lsu_lp.toml``, which
includes the part's locked limits.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run lp-01 traced release 1.1's sign-off power table instance by instance
(``make power-trace``), following each register's clock pin through the routed
netlist to a clock gate or to a clock port. A register clocked every cycle
draws 5.61 uW on ``clk_core``, whether or not it takes a new value, and a
register behind a gate draws 0.11 to 2.85 uW by how often its gate opens.

.. list-table:: Release 1.1 over the power virus (run lp-01)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Cells
     - mW
   * - registers, every cycle, with an enable
     - 1,613
     - 8.57
   * - registers, every cycle, without an enable
     - 1,270
     - 7.59
   * - registers behind a clock gate
     - 3,248
     - 2.88
   * - clock tree above the gates
     - 924
     - 8.97
   * - clock tree below the gates
     - 895
     - 0.65
   * - clock gates
     - 57
     - 0.16
   * - tag macros (four)
     - 4
     - 7.57
   * - data macros (eight)
     - 8
     - 5.03
   * - combinational logic
     - 34,241
     - 5.06
   * - total
     -
     - 46.48

Of the tree above the gates, 8.36 mW serves the 2,883 registers clocked every
cycle, 0.44 mW the gates and 0.17 mW the macros. The every-cycle registers with
an enable lie in ``u_csr`` (448), ``u_refill`` (432), ``u_pipe`` (411) and
``u_thread_switch`` (186). None of ``u_csr``'s 750 registers is gated: its
counters, error capture and snapshot draw 4.06 mW, though the counters' upper
bytes change once in 256 counts and the snapshot only on a command.

Plan
~~~~

The plan cuts the power of registers that are clocked without taking a new
value, and the tree that clocks them. The saving expected for each means is
taken from run lp-01's figures: a register that moves behind a gate saves
5.61 uW less the 0.4 to 1.3 uW that it draws behind a gate that opens on a few
percent of cycles, and the tree above the gates falls with the share of its
clock pins that move behind a gate.

.. list-table:: Means and expected figures
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Class
     - Means
     - Release 1.1
     - Saving expected
     - Expected after
   * - registers with an enable outside ``u_csr``
     - synthesis turns each enable shared by enough bits into a clock gate at
       the registers (about 1,130 bits in 240 gates, chiefly the refill's beat
       buffers, the thread switch's per-thread state and the pipeline's
       per-thread and victim registers)
     - 1,165 bits, 6.1 mW
     - 4.6 mW
     - 1.5 mW
   * - ``u_csr``
     - gates written in the RTL: each counter's low byte on a count or a clear,
       its upper bytes and carry flags on the low byte's carry or a clear, the
       error capture on an error event or its clear, the snapshot on the
       SNAPSHOT command
     - 750, 4.06 mW
     - 3.3 mW
     - 0.8 mW
   * - clock tree
     - each gate placed at the middle of its registers, so that the leaf nets
       of gated registers hang below their gate; buffers 400 um apart rather
       than 100 um, with a skew bound of 0.15 ns, as in release 1.5
     - 9.62 mW in 1,819 cells
     - 3.5 mW
     - 6.1 mW
   * - clock gates
     - about 260 more
     - 57, 0.16 mW
     - -0.7 mW
     - 0.9 mW
   * - macros
     - none (see below)
     - 12.59 mW
     - 0
     - 12.6 mW
   * - combinational logic
     - the enables' multiplexers that the gates replace
     - 5.06 mW
     - 0.3 mW
     - 4.8 mW
   * - registers without an enable, and registers already behind a gate
     - none
     - 8.89 mW
     - 0
     - 8.9 mW
   * - total
     -
     - 46.48 mW
     - 11.0 mW
     - about 35.5 mW

The total expected is 35.5 mW, 4 mW under the bound. The clock tree's figure is
the least certain, since it rests on the tree builder spending as many buffers
per clock pin as in release 1.1.

Three means that fit such a block are left out. The pipeline's data registers
(``s1_addr``, ``s1_pc``, ``s1_wdata`` and their copies in S2 to S4, about 760
bits) load on every cycle because nothing reads them while their stage is
empty. Holding them in empty slots would save at most a third of their 4.3 mW,
since the power virus fills two slots in three. Some of them also reach ports
in empty cycles: ``ex_rsp_data`` takes S4's aligned data whenever the response
slot is free, valid or not, and ``fe_flush_tid`` takes the switching thread's
number in every cycle, so a held value would show at a port. Every lookup reads all four tag macros, and every load the four data
macros of its bank, because the hit way is known only a cycle later and the hit
latency must stay at four cycles. No tag write leaves a tag unchanged: a
dirty-bit write is queued only when a store hits a clean line, and refills,
victims and repairs always write a new word.

RTL patch
~~~~~~~~~

The patch ``lp/low_power_rtl.patch`` touches ``lsu_csr`` alone, and the top's
connection of ``scan_en`` to it. Each gate is an ``lsu_clock_gate`` on
``clk_core`` with its test enable on ``scan_en``, so that it is open in shift
mode. Each register behind a gate takes its next value from the same logic as
in release 1.1, so in a cycle where its gate is open it loads exactly what
release 1.1 loads. In a cycle where its gate is closed, release 1.1's logic
would have loaded the value the register already holds, which an assertion in
the patched RTL checks in every bench run.

.. list-table:: Gates of the RTL patch
   :header-rows: 1
   :widths: 25 25 50

   * - Gate
     - Registers
     - Enable
   * - ``g_counter[k].u_low_gate``, nine
     - ``count[k][7:0]``
     - a clear of counter k, or a nonzero increment
   * - ``g_counter[k].u_high_gate``, nine
     - ``count[k][31:8]``, ``full[k]``
     - a clear of counter k, or a carry out of its low byte
   * - ``u_error_gate``
     - ``parity_valid``, ``parity_dirty``, ``parity_last_way``,
       ``parity_set``, ``error_addr``
     - a parity error, a read or write error, or CLEAR_ERRORS
   * - ``u_snap_gate``
     - ``snap_count``, ``snap_parity_*``, ``snap_error_addr``
     - SNAPSHOT

No port sees a difference: every register of the patch holds release 1.1's
value in every cycle, and the patch changes no other logic, so the registers'
readers, the read data of the register port, see release 1.1's values. The
upper bytes follow from the counter's structure in ``lsu_csr``: a byte steps
only when the low byte carries out, so with no carry and no clear every upper
byte and flag loads itself. A counter that saturates (*uvira-lsu interface*,
section Registers) has carried out of its low byte in that cycle. The
assertions compare each register with the patch's own next-state logic, which
is release 1.1's logic moved into a combinational block. That the patched
``lsu_csr`` keeps release 1.1's behaviour at its ports is shown by the
bench's runs on the patched RTL, and the gates' enables by the faults below.
The bench never clears a counter whose upper bytes have counted, so a fault
that leaves the clear out of the upper-byte gate's enable
(``lp/faults/counter_high_clear.patch``) passes it, and no bench run reaches
the saturation branch. Both are covered by the proof of the part's placed
netlist against release 1.1's RTL (``make lp-equiv-release11``), in which each
gate stands for its enable and ``scan_en`` is held at 0: it passes, so no port
sees the patch or the inferred gates in any cycle from reset.

The gates that synthesis infers are proved, with the placed and stitched
netlist against the patched RTL, by the equivalence check with synthesis's
hints (``make lp-equiv``), in which a gate stands for its enable and
``scan_en`` is held at 0. Synthesis reads constraints of its own
(``constraints/lp/synth.sdc``): it gates no enable of registers whose clear
comes from an input under a path exception or one timed on both clocks, so the
resets' release bounds are left out there and ``test_mode``, held at 0, is
timed on ``clk_core`` alone. Layout and sign-off read release 1.1's
constraints as written. The test enables of the inferred gates come tied low
from synthesis; the layout's scan step joins each to ``scan_en``.

Each kind of check is seen to fail. ``make lp-equiv-narrowed`` narrows one
inferred gate's enable in a copy of the synthesized netlist to its AND with an
input bit; the bench's directed run passes on the netlist and must fail on the
copy. The proof on such a copy ends undecided after its time budget, which
fails the proof too but names no difference. The sign-off configuration plants
seven faults, each a patch that leaves one term out of an enable of the RTL
patch, and each must fail the bench on its assertion.

The gates open in shift mode by their test enables, which ``make scan-sim``
exercises by shifting through every chain of the routed netlist from reset,
where every functional enable is low. The enables of the register block's gates
come from ``take``, which the clk_cfg reset can clear at any time; the gate's
latch passes a change only while ``clk_core`` is low, so no partial pulse
reaches the registers, as for the release 1.1 multiplexers that took the same
enable.

Layout
~~~~~~

The layout starts from release 1.5's settings, which closed the 150 MHz grade
in this outline with release 1.1's pins and taps: read data captured at the
macro pins, each pair's read logic along its pin edges, column straps at twice
the pitch, the clock tree as above and the route ECO at sign-off's extraction.
At 133 MHz these leave margin in setup, so the tree's buffers can be spread for
power. Release 1.5 kept 3 tracks of overflow, 1 before detailed routing, which
the part must bring to none with about 2,900 fewer cells than release 1.1
after synthesis (29,915 against 32,801).

The tree changes the clock insertion against release 1.1's (2.89 ns at
sign-off's slow corner): release 1.5's tree gave 2.10 ns. The part's insertion
and skew at each corner are given in *uvira-lsu integration notes*, and a chip
that takes the part in place of release 1.1 retimes its tree to the part's
Liberty views, which carry that insertion. The power figures rest on the
macros' typical-only power data and on sign-off's way of weighting the macros'
read and write energies, which takes the enables as independent and gives
less than the macros draw (run lp-01); the goal is judged by sign-off's figure.


Layout attempts and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run lp-02 laid the part out with the plan's settings and measured 36.20 mW.
Its global route kept 6 tracks before detailed routing where the west column's
last strap pair stood in the channel mouth between the rows of ways 2 and 3;
run lp-03 moved the column straps 162 um from the columns' edges, and its full
route had none. The repair after global routing then leaves 4 tracks at the
ends of the capture rows of ways 1 and 2, 2 of them at the gap column's edges,
where its hold buffers go in at the data macros' write-data pins. Runs lp-04
and lp-05 moved the hold repair's margin between the two stages (3 and 4
tracks), and neither was kept, so the overflow before detailed routing is
listed in signoff/pending. The part keeps run lp-03's settings.

.. list-table:: Expected and measured (sign-off of run lp-03, run lp-03s)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (lp-01)
     - Expected
     - Release 1.7
   * - power over the power virus
     - 46.48 mW
     - 35.5 mW
     - 35.52 mW
   * - registers
     - 19.04 mW
     - 10.6 mW
     - 10.88 mW
   * - clock tree and gates
     - 9.78 mW
     - 7.0 mW
     - 7.62 mW (tree 6.77 in 1,720 cells, gates 0.84 in 320)
   * - macros
     - 12.59 mW
     - 12.6 mW
     - 12.56 mW
   * - combinational logic
     - 5.06 mW
     - 4.8 mW
     - 4.46 mW
   * - work per cycle in the power virus
     - 0.6676
     - 0.6676
     - 0.6676
   * - setup, hold
     - +0.237, +0.027 ns
     - at least 0
     - +0.363, +0.062 ns
   * - ``clk_core`` insertion, skew (slow, final)
     - 2.89 ns mean, 0.410 ns
     -
     - 2.105 ns mean (1.944 to 2.262 ns), 0.318 ns
   * - static IR drop at 1.25 times
     - 5.83, 6.01 mV
     - under 24 mV
     - 6.73, 7.27 mV
   * - overflow before detailed routing
     - 19 tracks
     - none
     - 4 tracks, none in the full route (unmet)

The clock tree and gates together saved 2.2 mW against the plan's 2.8 mW: the
tree's 1,720 cells are about as many as release 1.1's 1,819, and the 263 new
gates' clock pins took back part of what the gated sinks gave. The
registers and the combinational logic gave what was planned.

Coverage of the patched RTL is 99.3% of lines and 99.6% of branches; the
lines not reached are the counters' saturation branch, which the proof against
release 1.1's RTL covers. Sign-off's mutants catch 26 of 30 (control 20 of 20).
Mutants 8 and 18 survive as in release 1.1. Two survivors lie on the patch's
registers. Mutant 5 leaves ``snap_parity_valid`` without its reset: release
1.1's bench reads the snapshot's registers only after a SNAPSHOT has loaded
them. Mutant 13 inverts the enable of counter 1's upper-byte gate: READ_ERRORS
never counts past 255 in the bench, and its upper bytes are 0 when it is
cleared, so the gate's enable is never seen. Neither is caught by release
1.1's bench, which the part may not change; both are listed.


Releases 1.0.1 to 1.7.1: the register block's reset mend
--------------------------------------------------------

Releases 1.0.1, 1.1.1, 1.4.1, 1.5.1, 1.6.2 and 1.7.1 are releases 1.0, 1.1,
1.4, 1.5, 1.6.1 and 1.7 with the register block's behaviour at a reset of one
domain alone that section Resets gives (*uvira-lsu design review*, cases D1 to
D3), and no other change of function.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Release
     - Configuration
     - Sources
     - Layout
   * - 1.0.1
     - ``signoff/uvira_lsu.toml``
     - ``rtl/`` and ``tb/`` with ``domain_reset/release10_*.patch``
     - afresh, ``flow/base.mk``
   * - 1.1.1
     - ``signoff/uvira_lsu_way_disable.toml``
     - ``eco/way_disable_*.patch``, then ``domain_reset/release11_*.patch``
     - afresh, ``flow/way_disable.mk``
   * - 1.4.1
     - ``signoff/uvira_lsu_compact.toml``
     - release 1.1.1's
     - afresh, ``flow/compact.mk``
   * - 1.5.1
     - ``signoff/uvira_lsu_fast.toml``
     - release 1.1.1's
     - afresh, ``flow/fast.mk``
   * - 1.6.2
     - ``signoff/uvira_lsu_32k.toml``
     - release 1.1.1's with ``32k/``
     - afresh, ``flow/32k.mk``
   * - 1.7.1
     - ``signoff/uvira_lsu_lp.toml``
     - release 1.1.1's with ``lp/``
     - afresh, ``flow/lp.mk``

RTL patch
~~~~~~~~~

The channels' readies follow a second register after ``ports_on``
(``ports_armed``), so they rise at ``clk_cfg`` edge 4 after the release, the edge
at which ``core_active`` first holds the core's state. The command register,
and in release 1.1.1 the WAY_DISABLE pulse and the register domain's copy of the
mask, lose their reset and are written in a block of their own on ``clk_cfg``,
which holds no command and no pulse while the ports are off and makes the copy
follow the core's. Copies of the sweep's busy bit, of the core's busy state and
of the memory test's busy bit, on ``clk_core`` without a reset, take the place of
the live signals in the refusal terms, and in release 1.1.1 so do a copy of the
access state, loaded from ``cache_swept``'s next value, and a copy of the core's
mask, from which the register domain's copy follows. Release 1.0.1 adds 4
registers and release 1.1.1 9. The low-power part's patch applies after the
mend with its hunks moved, and its gates take the same enables.

Registers without a reset draw a tie cell on their reset pin.
Synthesis keeps each copy, since it is not equal to its source from reset on,
and the equivalence checks prove the netlists against the mended RTL.

Bench patch
~~~~~~~~~~~

A first-access part joins ``+test=resets``, after its pulse of ``rst_cfg_n``
alone, and in release 1.1.1 also ``+test=way_disable``, after the same pulse with
way 2 disabled, so that the bench keeps its twelve runs, the most that the
sign-off's design check takes. The part runs loads that hit on all four
threads, takes a SNAPSHOT and reads STATUS, HITS and, in ``+test=way_disable``,
WAY_DISABLE. It then pulses ``rst_cfg_n`` alone for four ``clk_cfg`` cycles in
traffic and, from the release, holds a read of each register valid, each after a
pulse of its own, and a CMD write of SNAPSHOT after a last one. Every read must
return the register's value with OKAY, the write must be answered OKAY and a
later read of HITS must show the new snapshot, no channel may be ready in the
first two edges and none may take a transfer while the reset is asserted. The
part fails on the RTL of releases 1.0 and 1.1 and passes on the mended RTL (run
reset-01). The sign-off of releases 1.0.1 and 1.1.1 plants the fault
``domain_reset/faults/ready_early_*.patch``, which drops ``ports_armed``, and
requires the bench to fail on it.

Releases 1.0.2 to 1.7.2: writes whole at the register domain's reset
--------------------------------------------------------------------

Releases 1.0.2, 1.1.2, 1.4.2, 1.5.2, 1.6.3 and 1.7.2 are releases 1.0.1, 1.1.1,
1.4.1, 1.5.1, 1.6.2 and 1.7.1 with the write path of section Resets, in which a
command or WAY_DISABLE write acts whole or not at all at any moment of the
assertion of ``rst_cfg_n`` (*uvira-lsu design review*, case D4), and no other
change of function. A write's response comes three ``clk_cfg`` cycles later.
Each release has the configuration, outline and layout settings of its
predecessor and is laid out afresh.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Release
     - Configuration
     - Sources
   * - 1.0.2
     - ``signoff/uvira_lsu.toml``
     - release 1.0.1's, then ``write_window/release10_*.patch``
   * - 1.1.2
     - ``signoff/uvira_lsu_way_disable.toml``
     - release 1.1.1's, then ``write_window/release11_*.patch``
   * - 1.4.2
     - ``signoff/uvira_lsu_compact.toml``
     - release 1.1.2's
   * - 1.5.2
     - ``signoff/uvira_lsu_fast.toml``
     - release 1.1.2's
   * - 1.6.3, 1.6.4
     - ``signoff/uvira_lsu_32k.toml``
     - release 1.1.2's with ``32k/``
   * - 1.7.2
     - ``signoff/uvira_lsu_lp.toml``
     - release 1.1.2's with ``lp/``

RTL patch
~~~~~~~~~

Two flops on ``clk_cfg`` without a reset, ``write_live_sync`` and
``write_live``, form the register domain's view of ``rst_cfg_n``. The held
channels (``aw_full``, ``aw_command``, in release 1.1.2 ``aw_ways`` and
``w_lane``, ``w_full``, ``w_bits``) and a two-bit age lose their asynchronous
reset and are cleared at each edge at which the view is low. A write is carried
out when both channels are held, the age has counted two edges and the view is
high, which is the third edge after the take of the later channel; that edge
loads the command, the WAY_DISABLE pulse and the register domain's copy of the
mask and raises the response. The readies and the response registers keep
their asynchronous reset, so the port drops them at the assertion. The core's
synchronizer of the register domain (``u_config_sync``) takes ``write_live`` in
place of ``ports_on``, the synchronizer of the core's state (``u_core_sync``)
has its reset tied off, and in release 1.1.2 the register domain's copy skips
the edge after a write when it follows the core's. Release 1.0.2 adds 4
registers and release 1.1.2 4. The derivatives' patches apply after it with
their hunks moved.

Bench patch
~~~~~~~~~~~

A window part joins the first-access part of ``+test=resets`` (and of
``+test=way_disable``'s reset part), in its hit traffic: three times, it offers a
CMD write of SNAPSHOT on both channels at once, asserts ``rst_cfg_n`` for four
``clk_cfg`` cycles after the take's edge t, t+1 or t+2, and reads HITS after the
release. The write must be dropped for t (HITS unchanged) and carried out for
t+1 and t+2. ``+test=way_disable`` gains a part that does the same with
WAY_DISABLE writes of 1100 over 0011 and back after a sweep with the core held,
and reads the mask back. Both parts fail on the RTL of releases 1.0.1 and 1.1.1
and pass on the mended RTL (run window-01). The memory test's bound and the
issue delays of the first-access part of ``+test=way_disable`` allow for the
write's six extra ``clk_core`` cycles. The sign-off of releases 1.0.2 and 1.1.2
plants the fault ``write_window/faults/commit_early_*.patch``, which carries the
write out at the edge after its take, and requires the bench to fail on it. A
window of one flop's setup and hold time cannot be simulated; ``make
reset-window`` checks on the placed netlist that no path from ``rst_cfg_n``
through an asynchronous clear reaches a register that the core samples or a
``clk_core`` register.

Bench checks
~~~~~~~~~~~~

A second bench patch, ``bench_checks/release10_tb.patch`` and
``bench_checks/release11_tb.patch``, applies after the window parts and adds
three parts to the bench of every release. It changes no RTL, so the layouts
stay as they are.

- ``+test=parity_pair`` ends with five rounds of three to seven bad tag words in
  ways 0, 1, 2, 3 and 0. Each bad word is a dirty line's, put there by the
  dirty-bit write of a store that took an injected error, so that no miss looks
  up its set first. Back-to-back lookups of the good lines in another way find
  the words and return ``ex_rsp_error`` (section Errors). The bench's macro
  models log every tag write, and each round requires every bad word to be
  counted once and invalidated once, and no lookup to be accepted in the cycle
  after an invalidation's slot while two or more bad words found by then wait
  behind it, since each waits in the backlog until the invalidation ahead of
  it has been written.
- ``+test=axi`` ends with 256 failed fills, 64 from each thread, and 300 hits,
  which take READ_ERRORS and HITS past their low byte. Both are read back
  exactly, and every counter must read 0 after CLEAR_ERRORS and
  CLEAR_COUNTERS.
- ``+test=parity`` ends with a SNAPSHOT that holds a logged parity error and a
  core reset, after which every snapshot register must read 0 without another
  SNAPSHOT (*uvira-lsu interface*, section Registers).

On RTL copies with one change each, the rounds fail with the backlog's crowding
term inverted for entry 1, 2, 3 or 4 and with the repair grant's other-set
condition inverted for any one way, and the other two parts fail with the
low-power part's counter 1 upper-byte gate enable inverted, with its
``snap_parity_valid`` left without a reset and with its upper-byte gates
without their clear term (run bench-01). The crowding term inverted for entry 5
passes, because no round fills entry 5: the lowest free entry takes each new
bad word, and the invalidation ahead is written while the seventh lookup is
still in the pipeline. The low-power configuration now plants
``lp/faults/counter_high_clear.patch`` and requires the bench to fail on it.

Release 1.6.4
~~~~~~~~~~~~~

Release 1.6.4 is release 1.6.3 with TopMetal1 trunks and tap pins 30 um wide
in place of 34.53 um, since the kit's rule Slt.c.TM1 asks for slits in
TopMetal1 wider than 30 um (section Release 1.6: the 32 KB derivative, Grid;
*uvira-lsu design review*, case K11). Each tap pair keeps its inner edges 4 um
apart, so VDD stands 34 um west of VSS. Its function, RTL, bench, constraints,
outline, signal pins and layout settings are release 1.6.3's, and it is laid
out afresh. The other releases' trunks, 28.43 and 17.06 um, are under the
rule's width and unchanged.


Timing budget
-------------

The figures below take the ``clk_core`` period of 7.518 ns, 0.25 ns setup
uncertainty and a 5% late derate on every cell and net delay of the data path,
the macros included. A flop's clock-to-output is taken as 0.45 ns and its setup
as 0.35 ns at the slow corner (*estimate*, from the slow Liberty at moderate slew
and load). The unshared part of the clock tree costs its derate on top, and these
figures are upper bounds for logic, wire and skew together.

.. list-table:: Stages
   :header-rows: 1
   :widths: 10 40 26 24

   * - Stage
     - Path
     - Fixed delays
     - Left for logic and wire (underated)
   * - S1
     - request register to macro inputs
     - macro setup up to 0.85 ns (``A_MEN``, ``A_WEN``), flop 0.45 ns
     - (7.518 - 0.25 - 0.85) / 1.05 - 0.45 = 5.66 ns
   * - S2
     - macro output to capture register
     - macro 5.30 ns, setup 0.35 ns
     - (7.518 - 0.25 - 0.35) / 1.05 - 5.30 = 1.29 ns
   * - S3
     - tag capture to fetch and response pipeline registers
     - flop 0.45 ns, setup 0.35 ns
     - (7.518 - 0.25 - 0.35) / 1.05 - 0.45 = 6.14 ns
   * - S4
     - load word to response register
     - flop 0.45 ns, setup 0.35 ns
     - 6.14 ns

S2 carries no logic. Its 1.29 ns cover the wire from the macro pin and the skew
between the macro clock and the capture flop. The capture registers therefore
stand at the pins. S1 carries the address over up to about 2,200 um of wire from the
west edge to the address pins of the east column, which sit at the middle of
each macro's long edge. S3 carries the hit from the tag strips to the fetch registers at the
west edge, up to about 1,900 um away.

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 14 24 36

   * - Port path
     - Outside
     - Inside (period - outside - 0.25 ns)
     - Left inside after setup or clock-to-output, underated
   * - ``ex_req_*``, ``ex_rsp_ready`` in
     - 3.4 ns
     - 3.868 ns
     - (3.868 - 0.35) / 1.05 = 3.35 ns
   * - ``ex_req_ready``, ``ex_rsp_*`` out
     - 3.4 ns
     - 3.868 ns
     - 3.868 / 1.05 - 0.45 = 3.23 ns
   * - ``fe_*`` out
     - 3.9 ns
     - 3.368 ns
     - 3.368 / 1.05 - 0.45 = 2.76 ns
   * - ``m_axi_*`` in
     - 3.0 ns
     - 4.268 ns
     - (4.268 - 0.35) / 1.05 = 3.73 ns
   * - ``m_axi_*`` out
     - 3.0 ns
     - 4.268 ns
     - 4.268 / 1.05 - 0.45 = 3.61 ns
   * - ``s_axil_*`` in
     - 6.0 ns
     - 8.786 ns (of 15.036)
     - (8.786 - 0.35) / 1.05 = 8.03 ns
   * - ``s_axil_*`` out
     - 6.0 ns
     - 8.786 ns
     - 8.786 / 1.05 - 0.45 = 7.92 ns

Every execute, response and fetch port is a register at the west edge, so its
inside path is a wire and a buffer. The AXI4 inputs reach the refill engine,
east of the east tag pair, over about 370 um from the east pins. The minimum
input delay is 0 at every port, so input paths to port registers need
hold margin of their own. Hold into the macros' input pins is met by the delay
cells counted in section Outline.

The memory test compares the captured word, so every macro output drives only
its capture register.

Timing repair after the clock tree aims 0.3 ns past the setup limit and 20% past
the capacitance and slew limits (``flow/config.mk``), because the sign-off
extracts at the slow corner with 1.12 times the nominal capacitance. Output
registers that lie over 600 um from their port buffer get a buffer beside them
after the tree (``flow/cts_post.tcl``), because the estimates before routing
read about half the capacitance that extraction finds on such a wire (run
real-13). On the routed layout of run signoff-03 the worst slack over the ``func``, ``mbist`` and
``shift`` modes at the slow, typical and fast corners is +0.237 ns for setup and
+0.027 ns for hold, over 62,439 timed endpoints. The sign-off reports the worst
path, not the slack of each stage or port path.


Size
----

The plan sized the unit at ``SB_DEPTH`` 4 as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Flops, plan at ``SB_DEPTH`` 4
   * - store buffers, 16 entries of about 70 bits
     - 1,120
   * - pseudo-LRU
     - 768
   * - dirty-pending bits
     - 1,024
   * - capture registers
     - 608 (8 x 64 + 4 x 24)
   * - pipeline and response queue
     - 600
   * - refill, write-back, miss table
     - 600
   * - registers and counters
     - 400
   * - thread switch, MBIST
     - 300
   * - total, with about 22,000 logic cells
     - about 5,400

``SB_DEPTH`` is set to the value whose synthesized instance count lies nearest
the planned 31,000. Synthesis with ``make synth`` counted, without the macros:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - ``SB_DEPTH``
     - Instances
     - Registers
     - Record
   * - 2
     - 31,441
     - 5,979
     - run synth-02, 2,236 buffers
   * - 4
     - 32,611
     - 6,476
     - run synth-02, commit e092fd2, 2,247 buffers
   * - 6
     - 34,772
     -
     - synthesis at ``SB_DEPTH`` 6, kept in no run record

``SB_DEPTH`` is therefore 2. The count at 2 includes the overflow entry, so the
store buffer holds (4 x 2 + 1) x 70 = 630 bits of entries. No record breaks the
count down by unit. Run synth-01 counted 35,230 instances at depth 2 to 38,466 at
depth 6 on a netlist that does not match these records (6,431 registers at depth
4), and its counts are not used here.

The RTL at freeze synthesizes to 31,698 instances (section RTL freeze), and the
delivered RTL of commit af45951 to 32,318 (run signoff-01), and to 32,167 with
the phase window in the constraints (run signoff-03), against a ceiling of
62,000.


Sign-off
--------

The whole sign-off command was run by ``make signoff`` from a clean checkout of
commit c88b047 (RTL of commit af45951, outline at freeze) in the ``func``,
``mbist`` and ``shift`` modes at the slow, typical and fast corners (run
signoff-03). All 30 checks passed, the lock and the rebuilt views among them,
and the design is signed off. The release bars, applied to the same checkout,
passed as well (run release-01), and the design is released as 1.0. The figures of the timing, clock, power, drop, scan
and memory test checks are given in their own sections.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figure
   * - slack, electrical, clocks
     - pass
     - section Timing budget and section Clock trees
   * - power, IR drop
     - pass
     - section IR budget
   * - gate simulation of the final netlist
     - pass
     - memory test passes on all 12 macros, and fails on each planted fault
   * - design rules
     - pass
     - without the kit's extra rules, density not checked
   * - layout against schematic
     - pass
     -
   * - coverage
     - pass
     - 99.4% of lines, 99.5% of branches
   * - mutants
     - pass
     - 28 of 30 caught (93%), at least 85% required; 19 of 20 in control
       logic
   * - rebuilt views
     - pass
     - LEF, three Liberty models, tap map and IR summary equal to the build

The design-rule check runs without the kit's extra rules, which a release run of
a design of over 10,000 cells leaves out as well. On this die two of their six
parts had not ended after 90 minutes. ``make drc-extra`` runs the check with
them on, apart from ``make signoff``, on each release's GDS (run drc-02).
Density is not checked, because no metal fill is drawn.

The kit's nwell table finds no NW.b1 marker in the merged GDS, whole or reduced
to its macros, cells or wiring (run real-10). The 1,034 markers that the same
table finds inside eight macros lie in the copy of the layout that the sign-off's
drc check writes for the decks. There each macro is a black box whose n-well
columns near a facing macro are kept without their taps, so that each becomes a
net of its own. The tag macros and the data macros of ways 1 and 2 face each
other across 2.18 um, which is enough to keep them. The check leaves markers
inside a black box out, and the block needs no change for them.

Two mutants of the general draw survive. Mutant 18, a join flag stuck at 1, is
proved equivalent to the RTL in two steps by the equivalence checker (run
real-11). Mutant 8, a miss table line register without reset, differs only when
a read beat arrives for an ID with no read outstanding, which the interface
forbids, and no proof under that rule decided within its budget. It stays an
unproved survivor. Mutant 101 of the control draw, which lengthens the guard
of the memory test's hand-over to the macros' test port, survived run
signoff-03 and is now caught by the bench's bound on the test's length
(*uvira-lsu design review*, case L7), so all 20 control mutants are caught.

Release 1.1 is signed off by its own configuration, which includes the same
locked limits, holds the pins, pin order, outline, placement and clock tree of
release 1.0's routed database with a frozen table, and bounds the patch. Its
whole run passed all 32 checks on the ECO's layout (runs way-disable-01 and
signoff-04), and run way-disable-01 gives its figures before and after the ECO.
The release bars passed for both configurations on the same layouts (run
release-02), and the design is released as 1.1.

Releases 1.0.2 to 1.7.2 were first signed off by run signoff-12: one ``make
signoff`` from a clean checkout gave SIGNOFF PASS with 31 checks each for
releases 1.0.2, 1.4.2, 1.5.2 and 1.7.2, and a second whole run on the same
build, with release 1.1.2's views committed from it, for releases 1.1.2 and
1.6.3. With the bench's added checks (section Bench checks), one ``make
signoff`` from a clean checkout gave SIGNOFF PASS with 31 checks for all six
on the same layouts, each mutant draw catching 28 of 30 and all 20 control
mutants (run signoff-13; *uvira-lsu releases*, section Releases 1.0.2 to 1.7.2).
Releases 1.0.1 to 1.7.1 were signed off by run signoff-11. Release 1.6.4
(section Release 1.6.4) was signed off by ``make signoff-32k``, SIGNOFF PASS
with 31 checks (run 32k-12), and the kit's extra rules ran on the GDS of all
six current releases in run drc-02: no marker on any.


Model checking
--------------

The miss, fill and write-back messages and the access pipeline with its tables
are model-checked before the RTL is written. The models, their sizes, what they
leave out, what they found and what their writer decided are given in *Protocol
models*.


Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Risk
     - Answer
   * - 5.3 ns macro read leaves 1.29 ns
     - outputs registered at the pins, no logic before the register
   * - way select crowds channels that carry the grid
     - way select split by channel, north-south traffic in the gap column,
       Metal5 straps over macros rather than in channels
   * - clock buffers bunch at the store buffer
     - entries spread over the northern west region, gated per entry
   * - the fuse bank removes straps next to the west ports
     - low-activity logic near the keep-out, trunks ending at its edge
   * - the flush reaches every in-flight operation and entry in one cycle
     - flush registered at S3 and applied by thread ID, its fanout buffered as
       a tree
   * - IR metal takes tracks from the select nets
     - Metal5 straps of the core grid kept to the west region; the measured drop
       needed no added strap
   * - the rest of the central band is 80% full at the estimate
     - the density map at global placement decides (not yet measured). Above
       60%, the dirty-pending flops of ways 0 and 1 move to channel A and those
       of ways 2 and 3 to channel B, as a floorplan change with its own review
