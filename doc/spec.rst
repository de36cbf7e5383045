uvira-lsu specification
=======================

uvira-lsu is the data side of the four-thread RV32 protocol core of a network
controller. It takes one load or store per cycle from the core's execute stage,
returns load data and holds a 16 KB, 4-way, write-back data cache of 256 sets
with 16-byte lines. On a miss it switches the core to another ready thread while
the line is fetched over a 64-bit AXI4 master. Configuration, status and the
memory test are reached over an AXI4-Lite slave on a clock of half the core's
rate. The block is built in IHP SG13G2 for 133 MHz at the slow corner and is
hardened flat as one level, ``uvira_lsu``, of about 31,000 instances and 12 SRAM
macros.

The ports, registers and their cycle timing are given in *uvira-lsu interface*.
Figures marked *estimate* rest on typical-only data or on assumed cell counts.
Places marked *[first synthesis]* or *[first layout]* are filled in from those
runs.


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
     - ``SB_DEPTH`` entries per thread, store-to-load forwarding, drain arbiter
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
       for each of 1,024 lines, in flops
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
     - 4 (range 2 to 6)
     - store-buffer entries per thread. It is set after the first synthesis to
       the value whose instance count lies nearest 31,000. Chosen value
       *[first synthesis]*.
   * - ``BOOT_PC``
     - ``32'h0000_0000``
     - restart PC of threads 1 to 3 after ``rst_core_n``

Hit throughput does not depend on ``SB_DEPTH``.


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
21 and 23 counts as a parity error. The tag capture register holds bits 23:0.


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
       controls to the macros, the LRU bits are read, the thread's store-buffer
       entries are compared
     - 1
   * - S2
     - macros read, every output registered at its own macro's pins (64 bits for
       a data macro, 24 for a tag)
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
several users as long as they use different macros.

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
   * - refill beat 0
     - data macro ``b0`` of the victim way (write)
     - 2
   * - refill beat 1
     - data macro ``b1`` and tag macro of the victim way (write)
     - 2
   * - victim slot
     - tag macro of the victim way (write), both data macros of that way (read)
       when the victim is dirty
     - 3
   * - parity invalidation
     - tag macro of the way in error (write)
     - 4
   * - store drain
     - one data macro (bit-masked write)
     - 5
   * - dirty-bit write
     - one tag macro (bit-masked write of bits 21 and 23)
     - 6
   * - invalidation sweep
     - four tag macros (write)
     - only while ``ex_req_ready`` is held low

A lookup accepted at edge n always has the slot of the cycle that ends at edge
n+1. The other users take what the lookup leaves free. A user that needs a macro
the lookup reads (a tag write, or beat 0 while loads read bank 0) gets a slot
without a lookup, which the unit makes by holding ``ex_req_ready`` low for one
cycle. A miss therefore takes at most three slots from the request stream (the
victim slot and one per beat), and a parity invalidation takes one. Usually a
miss takes none, because the next thread's requests reach the unit only some
cycles after the restart.

A store leaves every data macro free in its slot, and the store buffer drains one
committed store into that slot. A drain can also use any slot in which the load
reads the other bank. Each store thus brings a drain slot, and hits sustain one
access per cycle whatever ``SB_DEPTH`` is.

Tag-write bypass
~~~~~~~~~~~~~~~~

Every tag write (refill, victim invalidation, parity invalidation, dirty-bit
write) is held in a register for two cycles after its slot and compared in S3
with the set and way of each lookup that read the tags before the write took
effect. A match overrides the stale word, so a lookup never acts on a tag that
has just been replaced. A held invalidation makes the way invalid for the
lookup, and a held dirty-bit write makes the line dirty. A held refill tag write
makes the lookup miss, because its data may have been read before the second
beat was written. The miss then matches the just-finished fill, and the thread
is made ready at once (see section Misses and thread switching). This costs a
switch but never returns stale data or installs a line twice.


Store buffer and forwarding
---------------------------

Each thread has ``SB_DEPTH`` entries of about 70 bits (word address, data, byte
mask, way). A store is written into its thread's buffer at S3 when it hits and
no older access of its thread has missed. Until then it is forwarded from the
pipeline registers. A load merges, byte by byte, the youngest matching store of
its own thread from S2 to S4 and from the buffer. Stores of other threads are
not visible to a load until they have drained into the data macro.

Entries drain in program order within a thread and round-robin across threads.
``ex_req_ready`` falls early enough that no store finds its buffer full at S3. A
store's own slot comes three cycles before it commits, so a burst of three
stores followed by loads of the same bank needs three committed entries before
any drain slot appears. At ``SB_DEPTH`` 2 the unit therefore has one extra
committed-store entry shared by all threads. Every thread can then hold three
committed stores. Forwarding, drain order and the victim check include the
extra entry. From ``SB_DEPTH`` 3 up there is no extra entry.

A store that hits a clean line sets the line's dirty-pending flop at S3. The
pending bit is written into the tag word by a bit-masked write of bits 21 and 23
in any slot in which that way's tag macro is not read (idle slots, and the three
tag macros that a refill's tag write leaves free). The bit is cleared by that
write, by the line's refill and by every invalidation of the line. A line is
dirty when it is valid and its tag word's dirty bit or its dirty-pending flop is
set. Hits never wait for a dirty-bit write.

A fence completes at S3 if its thread has no committed store in the buffer
(the extra entry included). Otherwise it is handled as a miss, and its thread is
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
that fill and sends no read. A thread that joins a fill which finished within
the bypass window is made ready at once.

A victim is the lowest invalid way among the eligible ways of the set, or, if
every eligible way is valid, the pseudo-LRU one among them. A way is not
eligible while any of these holds:

- it is reserved by an outstanding fill,
- it holds a committed store of any thread (the extra entry included),
- it was filled and some thread that waited on that fill has not yet reissued
  its access past S3.

The last rule keeps a filled line in place until its waiters have used it. Hits
on such a way are allowed. A hit on a way reserved by an outstanding fill is
handled as a miss that joins that fill.

If no way of the set is eligible, the miss waits. The thread is switched out as
for a miss and made ready again when any fill completes, any protection of a
filled way ends or any committed store drains. It then reissues and may wait
again.

Every victim's tag is invalidated in the victim slot, clean or dirty, before the
read is sent. A failed fill therefore leaves the way invalid. A dirty victim is
read in the same slot (both banks) and goes to the write-back buffer. The read of
a line is not sent while a write-back of that line waits for its B response.

Refill
~~~~~~

Reads use ``m_axi_arid`` equal to the thread and two 64-bit beats. AXI4 lets read
data of different IDs interleave, so each beat is written into its bank of the
victim way in a slot of its own as it arrives, and no fill waits for another's
beats. The slot of the second beat also writes the tag. The fill then frees its
entry, and every thread waiting on it becomes ready. Each hit and each fill makes
its way the most recently used of its set.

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
the access to the compare of the other ways. The invalidation is written in the
first slot that leaves the way's tag macro free. A lookup that reads the word
before then finds the error again and logs it again, and every lookup after the
write sees the way invalid through the tag-write bypass.
A load whose set held a dirty way with a parity error completes at S4 with
``ex_rsp_error``, whether or not another way hit, and starts no fill. A store in
that case is handled as if the errored way were invalid.

A read answered with SLVERR or DECERR on either beat installs nothing. The way
stays invalid, the entry keeps the error and the waiting threads are made ready.
The first access of each waiting thread (the one that missed, and each thread
that joined) to reach S3 after its restart takes the error once. A load returns
``ex_rsp_error``, and a store is dropped and logged. The next access to the line
misses again and fetches it anew. A write-back answered with an error is logged
and has no other effect.

The INJECT_PARITY command inverts the parity bit of the next full tag write: a
victim invalidation, a parity invalidation or a refill's tag write (the lowest
way if one slot writes several). Dirty-bit writes do not touch bit 22 and the
sweep does not take the injection. An injected invalidation leaves an invalid
word with bad parity, which the next lookup of the set reports. To put the
error on a valid line, the testbench arms the injection after the line's read
address has appeared and before it returns the second beat, because the victim
slot comes before the read. With it the testbench reaches every parity path from
the ports.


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

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through ``lsu_reset_sync`` in their own domains (two flops, bypassed
when ``test_mode`` is high). Each domain also sees the other's synchronized
reset and ignores every signal from the other domain while that reset is
asserted. No port accepts a transfer while the logic behind it is in reset.

A command is pending from the ``clk_cfg`` edge that raises its pulse until the
``clk_core`` edge that takes it. Either reset clears a pending command. A command
that the core has taken (a memory test waiting for the pipeline to empty, an
armed parity injection) is core-domain state, which ``rst_core_n`` clears and
``rst_cfg_n`` leaves alone.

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
     - no channel ready, a transfer in progress is lost without response
     - no channel ready
   * - counters, error log, snapshot
     - cleared
     - kept, live counters keep counting
     - cleared
   * - pending command
     - cleared
     - cleared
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

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode. Corners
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
#. ``ex_req_ready`` falls. Accepted operations complete, fills and write-backs
   finish, committed stores drain and the response queue empties. The core must
   take the pending responses for the test to go on.
#. Every functional ``A_MEN`` is held low. ``A_MEN`` and ``A_BIST_MEN`` are low in
   the cycle before and the cycle after each change of ``A_BIST_EN``, as the
   macro datasheet requires.
#. The march runs, 2 x 10 x 256 = 5,120 macro cycles. Each macro's read data is
   compared with the expected word, and each macro has its own pass bit.
#. ``mbist_done`` rises with ``mbist_fail`` valid. The sweep runs again, the LRU
   and dirty-pending bits are cleared, and ``ex_req_ready`` rises after the
   sweep.

The test destroys the cache contents, and dirty data is not written back. After a
checkerboard background each tag word reads as valid with correct parity, which
is why the sweep must follow. Thread state is kept. Measured duration from start
to ``ex_req_ready`` *[first synthesis: +test=mbist]*.

Scan
~~~~

Every flop is a scan flop with asynchronous reset. The flow swaps and stitches
eight chains: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_cfg``. No chain
crosses clocks, and no chain ends on the first stage of a synchronizer. The scan
ports are declared in the RTL, where ``scan_in`` is read by nothing and
``scan_out`` is tied low. In shift mode ``test_mode`` bypasses the reset
synchronizers. The reset pins then reach the flops directly and must be held
high.
Chain lengths *[first layout]*.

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
   :widths: 34 42 24

   * - Item
     - Estimate
     - At RTL freeze
   * - scan flops
     - 5,400 x 63.5 um2 (``sg13g2_sdfrbpq_1``) = 342,900 um2
     - *[first synthesis]*
   * - logic cells
     - 22,000 x 9.7 um2 on average = 213,400 um2
     - *[first synthesis]*
   * - cells after the scan swap
     - 556,300 um2
     - *[first synthesis]*
   * - clock tree and repair
     - 15% of 556,300 = 83,400 um2
     - *[first synthesis]*
   * - hold cells
     - (8 x 215 + 4 x 119) x 16.3 um2 = 2,196 x 16.3 = 35,900 um2
     - *[first synthesis]*
   * - macros
     - 8 x 93,180.5 + 4 x 49,488.5 = 943,400 um2
     - fixed
   * - total
     - 1,619,000 um2
     - *[first synthesis]*
   * - core at 52%
     - 1,619,000 / 0.52 = 3,113,500 um2
     - *[first synthesis]*
   * - die height
     - (1.6 H - 20.16) x (H - 22.68) = 3,113,500 gives H = 1,412.6 um
     - *[first synthesis]*
   * - core, rounded to sites and rows
     - 2,242.08 x 1,391.04 um
     - *[first synthesis]*
   * - die
     - 2,262.24 x 1,413.72 um
     - *[first synthesis]*

All coordinates below are in um from the die's southwest corner and follow from
this estimate. The floorplan script computes them again from the outline at RTL
freeze.

Fuse keep-out
~~~~~~~~~~~~~

The chip's trim fuse bank takes 0.15 W x 0.2 H = 339.3 x 282.7 um in the
southwest corner, rounded up to the site and row grid (x 0 to 339.36, y 0 to
283.50). The keep-out carries a placement blockage and routing blockages on
Metal1 to TopMetal1, because the fuses are programmed through open metal. No
strap enters it.

Columns and rows
~~~~~~~~~~~~~~~~

The data macros stand in two columns: ``b0`` in the west column and ``b1`` in the
east column, which ends at the east edge of the core. A gap column of 120 um runs
between them over the full height. Beside the macro rows and the tag pairs it
carries a placement blockage that keeps its tracks free for north-south wiring.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Column
     - x (um)
     - Holds
   * - west region
     - 10.08 to 562.56 (0.249 W)
     - request and response registers, thread switch, store buffers with
       forwarding, registers
   * - west column
     - 562.56 to 1,347.04
     - ``u_data_w*_b0``
   * - gap column
     - 1,347.04 to 1,467.36
     - north-south routing on Metal2 and Metal4
   * - east column
     - 1,467.36 to 2,251.84
     - ``u_data_w*_b1``

The rows fill the core height. The 1,391.04 - 4 x 118.78 = 915.92 um that the
rows leave are shared 220:400:220 between channel A, the central band and
channel B, and each row is then moved to the row grid.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Row, north to south
     - y (um)
     - Contents
   * - way 0 (R0, pins down)
     - 1,281.42 to 1,400.20
     - ``u_data_w0_b0``, ``u_data_w0_b1``
   * - channel A
     - 1,041.10 to 1,281.42
     - data capture registers and partial way select of ways 0 and 1
   * - way 1 (MX, pins up)
     - 922.32 to 1,041.10
     - ``u_data_w1_b0``, ``u_data_w1_b1``
   * - central band
     - 489.22 to 922.32
     - tag macros, tag capture, compare and parity, LRU and dirty-pending flops,
       refill and write-back engine, miss table
   * - way 2 (R0, pins down)
     - 370.44 to 489.22
     - ``u_data_w2_b0``, ``u_data_w2_b1``
   * - channel B
     - 130.12 to 370.44
     - data capture registers and partial way select of ways 2 and 3
   * - way 3 (MX, pins up)
     - 11.34 to 130.12
     - ``u_data_w3_b0``, ``u_data_w3_b1``

The west region's store buffers, the flop-dense part, go in its northern half
under the first north tap, away from the fuse bank. The three corridors (channel
A, central band, channel B) open west onto the west region and east onto the
AXI4 pins.

In the central band the tag macros stand as two facing pairs on either side of
the gap column: ``u_tag_w0`` (R0) over ``u_tag_w1`` (MX) at x 930.24 to 1,346.88,
and ``u_tag_w2`` (R0) over ``u_tag_w3`` (MX) at x 1,467.36 to 1,884.00. The upper
macros stand at y 801.36 to 920.14 and the lower ones at y 491.40 to 610.18, so
the pins of a pair face each other across a strip of 191.18 um.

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
     - 120 um / 0.48 um pitch (Metal2 and Metal4)
     - 250
   * - tracks usable, 20% kept for grid vias and blockages
     - 2 x 250 x 0.8
     - 400
   * - use by one row crossing (estimate)
     - 270 / 400
     - 68%
   * - same with a gap of 80 um
     - 270 / (2 x 166 x 0.8)
     - 101%
   * - measured gap use and overflow
     - global route at the floorplan
     - *[first layout]*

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
     - 416.64 x 191.18
     - 79,700 um2
   * - placeable after the halos on both pin edges
     - 416.64 x (191.18 - 20)
     - 71,300 um2
   * - cells in one strip (estimate)
     - 48 capture flops, two 20-bit compares, two 21-bit parity trees, hold
       cells of two tag macros, 20% buffering
     - 9,900 um2
   * - strip density (estimate)
     - 9,900 / 71,300
     - 14%
   * - strip density limit
     - global placement density map
     - 60%
   * - measured strip density
     - density map at global placement
     - *[first layout]*
   * - rest of the band, placeable after halos
     - (367.7 - 10) x (433.1 - 20) + (368.2 - 10) x (433.1 - 20)
     - 295,700 um2
   * - cells in the rest of the band (estimate)
     - 2,392 flops (LRU, dirty-pending, refill, write-back, miss table) at
       63.5 um2, and about 86,800 um2 of logic
     - 238,700 um2
   * - density of the rest of the band (estimate)
     - 238,700 / 295,700
     - 81%
   * - measured density of the rest of the band
     - density map at global placement
     - *[first layout]*

At the estimate the rest of the band is denser than the strips are allowed to
be. Channels A and B are each about 11% full at the estimate (372,300 um2
placeable, 30,300 um2 of capture registers and hold cells, 30% buffering). The
known risks below give the answer.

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
     - y 283.5 to 1,413.7, above the fuse bank
   * - east
     - ``m_axi_*``
     - 250
     - at the heights of the three corridors
   * - north
     - ``s_axil_*``, scan, test, MBIST, clocks, resets
     - 123
     - x 0 to 562.6, over the west region

No signal pin lies over a macro. Input and output budgets count from the mean
clock arrival at the port registers.


Power grid and taps
-------------------

The grid is Metal1 followpin rails, Metal5 horizontal straps and TopMetal1
vertical straps, with Metal5 crossing every macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). TopMetal2 is left to the chip. Each rail is fed at five
block pins on TopMetal1, where the chip's TopMetal2 lands.

The five taps are evenly spaced along the north and east edges taken as one path
from the northwest corner, at s/2, 3s/2 and so on, with s = (W + H)/5 = (2,262.24
+ 1,413.72)/5 = 735.19 um = 0.52 H.

.. list-table::
   :header-rows: 1
   :widths: 10 26 32 32

   * - Tap
     - Path distance (um)
     - Edge
     - Position (um)
   * - 1
     - 367.60
     - north
     - x 367.60 (over the west region)
   * - 2
     - 1,102.79
     - north
     - x 1,102.79
   * - 3
     - 1,837.98
     - north
     - x 1,837.98
   * - 4
     - 2,573.17
     - east, 310.93 below the northeast corner
     - y 1,102.79 (channel A)
   * - 5
     - 3,308.36
     - east, 1,046.12 below the northeast corner
     - y 367.60 (channel B)

The VDD and VSS pins of a tap stand side by side. A TopMetal1 trunk runs south
from each north tap over the full height, the first one over the west region
down to the keep-out's edge at y 283.50. One trunk along the east edge joins the
two east taps.

IR budget
~~~~~~~~~

The limit is 24 mV per rail (2% of 1.2 V) at 1.25 times the power of the
workload run, at the typical corner. Static drop scales with current, so
sign-off holds 24 / 1.25 = 19.2 mV (1.6%) at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 28 12 40 20

   * - Part
     - Budget
     - Sizing (estimate)
     - Measured
   * - TopMetal1 trunks
     - 8 mV
     - see below, 30 um trunks
     - *[first layout]*
   * - Metal5 straps
     - 6 mV
     - 2.8% of the layer in straps over a span of s at the average current
       density, more where the drop map asks
     - *[first layout]*
   * - vias and Metal1 rails
     - 5 mV
     - TopMetal1 strap pitch set from the drop map
     - *[first layout]*
   * - unassigned
     - 0.2 mV
     -
     -
   * - total at the workload's power
     - 19.2 mV
     -
     - *[first layout]*

The first estimate of the workload's power is 90 mW at the typical corner
(*estimate*), over half of it in the macros (a 256x64 read takes 50 pJ and a write
63 pJ). That is 75 mA per rail, 15 mA per tap on average and 24.0 nA/um2 over the
core.

A trunk of width w fed at one end and drawn on evenly over its length L drops
I x R x L / (2w), with R = 0.021 ohm/sq for TopMetal1. A north trunk with 15 mA
over 1,413.7 um needs w of at least 27.8 um for 8 mV. The first trunk carries the
west region's 16.5 mA over 1,130.2 um and needs 24.5 um. Trunks of 30 um cover
both.

A Metal5 strap of width w at pitch p, fed from both ends over a span D, drops
J x p x D^2 x R / (8w) at current density J, with R = 0.103 ohm/sq. Over a span of
s at the average density, 6 mV needs w / p of at least 2.8%. The TopMetal1 straps
between the trunks shorten the span.

The expected hot spots are the far southwest, next to the keep-out, and the west
port registers, which toggle every cycle. Strap pitches follow the drop map
rather than a uniform pitch, because the metal added for IR takes tracks from the
select nets. Measured drop at the west port registers *[first layout]*.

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
cells counted in section Outline. Measured worst slack per stage and port path
*[first layout]*.


Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 24 26

   * - Unit
     - Flops (``SB_DEPTH`` 4)
     - First synthesis
   * - store buffers, 16 entries of about 70 bits
     - 1,120
     - *[first synthesis]*
   * - pseudo-LRU
     - 768
     - *[first synthesis]*
   * - dirty-pending bits
     - 1,024
     - *[first synthesis]*
   * - capture registers
     - 608 (8 x 64 + 4 x 24)
     - *[first synthesis]*
   * - pipeline and response queue
     - 600
     - *[first synthesis]*
   * - refill, write-back, miss table
     - 600
     - *[first synthesis]*
   * - registers and counters
     - 400
     - *[first synthesis]*
   * - thread switch, MBIST
     - 300
     - *[first synthesis]*
   * - total, with about 22,000 logic cells
     - about 5,400
     - *[first synthesis]*

Each step of ``SB_DEPTH`` adds four entries, about 24,500 um2 with their
forwarding logic.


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
     - strap pitch set from the drop map, not uniformly
   * - the rest of the central band is 81% full at the estimate
     - the density map at global placement decides. Above 60%, the
       dirty-pending flops of ways 0 and 1 move to channel A and those of ways 2
       and 3 to channel B, as a floorplan change with its own review
