uvira-lsu design review
=======================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Each row gives a case that fails in the plan as
reviewed, its severity, the fix now in *uvira-lsu specification*, and the run or
check that covers it. Runs are testbench runs chosen by ``+test=NAME``. A second
review of the changed architecture gave cases S1 to S6.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store misses and a younger load of its thread, already in S3 when the
       flush is applied, misses too and overwrites the restart PC. The store is
       lost. The request accepted while the flush travels to the core is
       never flushed.
     - serious
     - The thread is marked waiting at S3. Every operation of a waiting thread
       is discarded at any stage, S0 included, and the thread is made ready only
       when none is left.
     - ``+test=flush``, a miss followed by loads, stores, fences and misses of
       its thread in each of the next one to six cycles
   * - R2
     - A miss reserves a way that holds a clean line. Another thread stores to
       that line, which still hits, and the refill then overwrites the way, so
       the store never reaches memory.
     - serious
     - A hit on a reserved way is a miss that joins the fill. The refill clears
       the line's dirty-pending bit. S1 later removes the stale tag altogether.
     - ``+test=axi``, read data held back 30 cycles while another thread loads
       and stores the victim line
   * - R3
     - A lookup reads the tags just before another thread's refill writes them,
       misses on the old tags and fetches the line into a second way. If the
       finished entry lingers, the thread joins a fill that has already woken its
       waiters and waits forever.
     - serious
     - Tag writes are held two cycles and bypassed into S3. A thread that joins
       a just-finished fill is made ready at once.
     - ``+test=axi``, the refill slot swept from three cycles before to three
       after a load of the same line, no lookup matching two valid ways
   * - R4
     - With stores entering the buffer at acceptance, back-to-back stores of one
       thread hold four entries. At ``SB_DEPTH`` 2 or 3 the third store of a
       burst finds the buffer full and costs a thread switch.
     - serious
     - Stores enter the buffer at S3 and are forwarded from the pipeline until
       then. ``ex_req_ready`` falls before a buffer can overflow.
     - ``+test=hits``, store bursts with a refill inside and no
       ``fe_flush_valid``, at ``SB_DEPTH`` 2, 4 and 6
   * - R5
     - Queued dirty-bit updates get only idle slots, because every lookup reads
       all four tag macros. Stores at a 16-byte stride to clean lines then run at
       half rate.
     - moderate
     - A dirty-pending flop per line, written into the tag word by a bit-masked
       write when its tag macro is free. Parity leaves out the dirty bit, which
       is stored twice.
     - ``+test=hits``, stride-16 stores and a 1:1 load and store mix to clean
       lines at 1,000 per kcycle. ``+test=axi``, write-back of a line whose
       dirty bit is still pending
   * - R6
     - Four misses are outstanding and the slave interleaves beats of two IDs.
       With one line buffer the unit holds ``m_axi_rready`` low for one ID while
       the other's second beat never comes.
     - serious
     - Each beat is written into its bank of the victim way as it arrives. No
       buffer is shared between fills.
     - ``+test=axi``, a memory model that reorders and interleaves read IDs,
       four concurrent misses, no-progress watchdog
   * - R7
     - A test starts while a load, drain or refill still drives ``A_MEN`` next
       to the ``A_BIST_EN`` change, and a fill that lands during the test is
       lost. After a checkerboard background the tag words read valid, and a
       later load hits test data.
     - serious
     - The test waits until nothing is outstanding, ``A_MEN`` is low a cycle
       either side of each ``A_BIST_EN`` change, and the sweep runs afterwards.
       The contents are stated as lost.
     - ``+test=mbist``, started by pin and by register with fills, a write-back
       and committed stores pending, guard-cycle assertion at the wrappers
   * - R8
     - A command kept as a level survives a reset of one domain and starts the
       test in mid-traffic or at the release. A one-cycle core event that falls
       on a ``clk_cfg`` edge is not counted on ``clk_cfg``.
     - serious
     - Commands cross as one-cycle ``clk_cfg`` pulses taken once and cleared by
       either reset, CMD answers SLVERR while the core is in reset or sweeping,
       each domain ignores the other in reset, counters run on ``clk_core``.
     - ``+test=resets``, each reset alone in mid-traffic after a
       register-started test, counters against the testbench's count, an access
       in the first cycle after each reset
   * - R9
     - A parity error in another way of a set leads to a line held in two ways,
       or to a reserved or committed-store way being overwritten. A read answered
       SLVERR installs garbage or is fetched forever, and write errors have no
       defined outcome.
     - serious
     - A parity error invalidates its way and is logged with its dirty state.
       A load that lost dirty data returns ``ex_rsp_error``. A failed read
       installs nothing and answers the reissue once with an error. Write errors
       are logged. Errors can be injected.
     - ``+test=parity``, injected errors on clean, dirty, reserved and
       committed-store ways. ``+test=axi``, SLVERR and DECERR on either beat,
       joined misses included
   * - R10
     - With Metal5 running east to west and TopMetal1 carrying the grid, a macro
       row can be crossed only on Metal2 and Metal4. The planned gap of 40 um gave
       166 tracks for about 260 signals, and the tag pairs blocked it in the
       band.
     - serious
     - A gap column of 120 um over the full height, tag pairs on either side of
       it, and the west region narrowed to what remains.
     - floorplan check (gap width, clear column), global-route overflow and
       gap-column use report
   * - R11
     - Sized from the first synthesis before the scan swap, the choice of
       ``SB_DEPTH`` and the hold cells, the outline reaches 56% utilization and
       the gap shrinks to 39 um.
     - serious
     - The outline is sized at RTL freeze from the scan-swapped netlist at the
       chosen ``SB_DEPTH``, with a stated hold allowance.
     - floorplan check, utilization of the placed and stitched design at 52%
   * - R12
     - The first tap stood east of the west region. The west region's current
       reached it over 535 um of Metal5 fed from one end, needing 15% of
       the layer where the corridors meet.
     - moderate
     - The five taps are spaced evenly along the north and east edges as one
       path, the first over the west region with a trunk down to the keep-out.
     - IR drop at the west port registers, at most 19.2 mV with the workload's
       activity
   * - R13
     - The strip between facing tag macros has 68,700 um2 after halos, and the
       plan put about 94,000 um2 of LRU flops, multiplexers, capture and compare
       there.
     - moderate
     - Only tag capture, compare and parity sit in the strip. The LRU and dirty
       flops go elsewhere in the band.
     - tag-strip density map at global placement, at most 60%


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A clean victim keeps its valid tag until the refill writes the tag. When
       beat 0 has been written and beat 1 comes back SLVERR, the old line reads
       back with the new line's first doubleword.
     - serious
     - Every victim's tag, clean or dirty, is invalidated in the victim slot
       before the read is sent, so a failed fill leaves the way invalid.
     - ``+test=axi``, SLVERR on beat 1 with a clean victim, then a load of the
       old line
   * - S2
     - Before a waiting thread reissues, another thread's miss in the same set
       evicts the line just filled for it, and this can repeat forever. When
       every way of a set is reserved or holds committed stores, a miss has no
       victim at all.
     - serious
     - A filled way is not a victim until every thread that waited on it has
       reissued past S3. With no eligible way the miss waits, switched out, and
       retries when a fill completes, a protection ends or a store drains.
     - ``+test=flush``, the recorded case walked through, the waiting load
       completes
   * - S3
     - With ``ex_req_ready`` low during the flush, the core keeps presenting a
       flushed thread's request. It is accepted after the thread has been made
       ready again and runs ahead of the reissued miss.
     - serious
     - The core withdraws every request of a flushed thread not accepted by the
       edge at which it samples the flush. The testbench's core model does so
       and asserts it.
     - ``+test=flush``, ``ex_req_ready`` low during the flush
   * - S4
     - ``rst_core_n`` alone cancels the unit's transactions, but the
       interconnect still holds them and returns R and B responses after the
       release, which the unit would take for new ones.
     - serious
     - The attached interconnect port is reset with ``rst_core_n``, a rule of
       integration. The testbench resets its memory model the same way.
     - ``+test=resets``
   * - S5
     - With the thread state after reset left open, the core and the unit could
       disagree on which thread runs and where the others start.
     - moderate
     - The core starts thread 0. Threads 1 to 3 are ready at ``BOOT_PC``. The
       ready mask holds threads that are ready and not running.
     - ``+test=resets``, the first miss after reset restarts thread 1 at
       ``BOOT_PC``
   * - S6
     - A store's slot comes three cycles before it commits. A burst of three
       stores followed by loads of the same bank therefore needs three committed entries
       before a drain slot appears, one more than ``SB_DEPTH`` 2 gives.
     - serious
     - At ``SB_DEPTH`` 2 one extra committed-store entry is shared by all
       threads and included in forwarding, drain order and the victim check.
     - ``+test=hits`` in a build at ``SB_DEPTH`` 2, a burst of three stores
       followed by loads of the same bank
