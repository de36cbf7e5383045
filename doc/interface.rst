uvira-lsu interface
===================

``uvira_lsu`` meets the core's execute stage on a request and a response port
and its fetch unit on two pulse outputs, all at the west edge. It reaches memory
through an AXI4 master at the east edge and is configured through an AXI4-Lite
slave at the north edge, which alone runs on ``clk_cfg``. Test and memory-test
pins complete the set. The design behind these ports is described in
*uvira-lsu specification*.

Cycles are counted in ``clk_core`` rising edges. A transfer is accepted at an
edge at which its valid and ready are both high. "Edge n" is the acceptance edge
of the request under discussion.


Ports
-----

All ports are on ``clk_core`` unless the table says otherwise.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 133 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, 66.5 MHz, ``clk_core`` divided by two, rising edges
       aligned with every second ``clk_core`` rising edge, within 0.1 ns
       either way at the pins
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, asserted low asynchronously, released through a
       two-flop synchronizer on ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register-domain reset, asserted low asynchronously, released through a
       two-flop synchronizer on ``clk_cfg``. The write path sees it through two
       further flops on ``clk_cfg`` (section Collisions)

Where a rule below names ``clk_cfg`` edge c together with ``clk_core`` edges, c is
also the number of the ``clk_core`` edge that coincides with it, so ``clk_core``
edge c+1 is the one after it. Edges counted from a reset's release (edge 1, 2, and
so on) are edges of that domain's own clock.
Execute request
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ex_req_valid``
     - in
     - 1
     - core
     - a request is presented
   * - ``ex_req_ready``
     - out
     - 1
     - core
     - the unit takes a request at this edge. Register output that depends on
       no input of the same cycle
   * - ``ex_req_tid``
     - in
     - 2
     - core
     - thread
   * - ``ex_req_pc``
     - in
     - 32
     - core
     - PC of the instruction
   * - ``ex_req_addr``
     - in
     - 32
     - core
     - byte address
   * - ``ex_req_wdata``
     - in
     - 32
     - core
     - store data, in the low bytes for a byte or half store
   * - ``ex_req_op``
     - in
     - 2
     - core
     - 0 load, 1 store, 2 fence, 3 reserved (handled as a fence)
   * - ``ex_req_size``
     - in
     - 2
     - core
     - 0 byte, 1 half, 2 word, 3 reserved (handled as a word)
   * - ``ex_req_signed``
     - in
     - 1
     - core
     - sign-extend a byte or half load

Load response
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ex_rsp_valid``
     - out
     - 1
     - core
     - a load response is presented. Register output
   * - ``ex_rsp_ready``
     - in
     - 1
     - core
     - the core takes the response at this edge
   * - ``ex_rsp_tid``
     - out
     - 2
     - core
     - thread of the load
   * - ``ex_rsp_data``
     - out
     - 32
     - core
     - load data aligned to bit 0, sign- or zero-extended. Not defined when
       ``ex_rsp_error`` is high
   * - ``ex_rsp_error``
     - out
     - 1
     - core
     - the load failed (read error on its fill, or a dirty line lost to a tag
       parity error in its set)

Fetch
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fe_flush_valid``
     - out
     - 1
     - core
     - one-cycle pulse, register output. The thread stops and its operations
       in flight are discarded
   * - ``fe_flush_tid``
     - out
     - 2
     - core
     - thread to flush
   * - ``fe_restart_valid``
     - out
     - 1
     - core
     - one-cycle pulse, register output. The thread is to run from
       ``fe_restart_pc``
   * - ``fe_restart_tid``
     - out
     - 2
     - core
     - thread to run
   * - ``fe_restart_pc``
     - out
     - 32
     - core
     - its restart PC

AXI4 master
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - core
     - read address handshake
   * - ``m_axi_arid``
     - out
     - 2
     - core
     - thread of the miss
   * - ``m_axi_araddr``
     - out
     - 32
     - core
     - line address, bits 3:0 zero
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - core
     - always 1 (two beats), 3 (8 bytes), 1 (INCR)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - core
     - read data handshake
   * - ``m_axi_rid``
     - in
     - 2
     - core
     - ID of the read
   * - ``m_axi_rdata``
     - in
     - 64
     - core
     - beat 0 bytes 0 to 7 of the line, beat 1 bytes 8 to 15
   * - ``m_axi_rresp``
     - in
     - 2
     - core
     - OKAY, or SLVERR or DECERR (the fill fails)
   * - ``m_axi_rlast``
     - in
     - 1
     - core
     - high on beat 1
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - core
     - write address handshake
   * - ``m_axi_awid``
     - out
     - 2
     - core
     - thread of the miss that evicted the line
   * - ``m_axi_awaddr``
     - out
     - 32
     - core
     - line address, bits 3:0 zero
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 8, 3, 2
     - core
     - always 1, 3, 1 (INCR)
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - core
     - write data handshake
   * - ``m_axi_wdata``
     - out
     - 64
     - core
     - beat 0 bytes 0 to 7, beat 1 bytes 8 to 15
   * - ``m_axi_wstrb``
     - out
     - 8
     - core
     - always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - core
     - high on beat 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - core
     - write response handshake
   * - ``m_axi_bid``
     - in
     - 2
     - core
     - ID of the write
   * - ``m_axi_bresp``
     - in
     - 2
     - core
     - OKAY, or an error (logged)

AXI4-Lite slave
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - cfg
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - cfg
     - byte address, bits 1:0 ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - cfg
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg
     - byte strobes. Only byte 0 of CMD carries bits that act
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - cfg
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg
     - 0 OKAY, 2 SLVERR
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - cfg
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - cfg
     - byte address, bits 1:0 ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - cfg
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg
     - always 0 (OKAY)

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_in``
     - in
     - 8
     - core, cfg
     - chain inputs, chains 0 to 6 on ``clk_core``, chain 7 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 8
     - core, cfg
     - chain outputs
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable of every scan flop and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``mbist_en``
     - in
     - 1
     - async
     - a rising edge starts the memory test (two-flop synchronizer on
       ``clk_core``)
   * - ``mbist_done``
     - out
     - 1
     - core
     - high from the end of a test until the next start or ``rst_core_n``
   * - ``mbist_fail``
     - out
     - 1
     - core
     - valid while ``mbist_done`` is high, some macro failed


Registers
---------

The registers are 32 bits wide at word addresses on the AXI4-Lite port. Counters
and the error log live on ``clk_core``. Registers marked S read a snapshot, which
the SNAPSHOT command copies from the live values in one ``clk_core`` cycle.
STATUS is live. Counters saturate at 2^32 - 1. Other addresses read 0 and ignore
writes, with OKAY. Writes to read-only registers are ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 50 18

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x00
     - CMD
     - W
     - 0 MBIST_START, 1 INJECT_PARITY, 2 SNAPSHOT, 3 CLEAR_COUNTERS,
       4 CLEAR_ERRORS. Reads 0
     - 0
   * - 0x04
     - STATUS
     - R
     - 0 core_ready, 1 sweep_busy, 2 mbist_busy, 3 mbist_done, 4 mbist_fail,
       5 inject_armed, 27:16 mbist_pass
     - 0
   * - 0x08
     - PARITY_COUNT
     - S
     - 31:0 tag parity errors, one per bad tag word found (see Collisions)
     - 0
   * - 0x0C
     - PARITY_LAST
     - S
     - 31 valid, 10 dirty, 9:8 way, 7:0 set of the last parity error
     - 0
   * - 0x10
     - READ_ERRORS
     - S
     - 31:0 fills answered SLVERR or DECERR, one per failed fill
     - 0
   * - 0x14
     - WRITE_ERRORS
     - S
     - 31:0 write-backs answered with an error
     - 0
   * - 0x18
     - ERROR_ADDR
     - S
     - 31:4 line address of the last AXI4 error (read or write), 3:0 zero
     - 0
   * - 0x1C
     - DROPPED_STORES
     - S
     - 31:0 stores dropped after a read error
     - 0
   * - 0x20
     - HITS
     - S
     - 31:0 loads and stores that hit at S3. Error responses and dropped
       stores are not counted
     - 0
   * - 0x24
     - MISSES
     - S
     - 31:0 loads and stores that switched their thread, joined misses and
       misses waiting for an eligible way included
     - 0
   * - 0x28
     - SWITCHES
     - S
     - 31:0 ``fe_flush_valid`` pulses
     - 0
   * - 0x2C
     - REFILLS
     - S
     - 31:0 fills that ended without a read error and so installed a line.
       Failed fills count in READ_ERRORS only
     - 0
   * - 0x30
     - WRITEBACKS
     - S
     - 31:0 write-backs sent (AW accepted)
     - 0
   * - 0x34
     - WAY_DISABLE
     - RW
     - 3:0 way 3 to way 0 out of use when set. Release 1.1 only: in release 1.0
       the address reads 0 and ignores writes
     - 0

Every reset value above is set by ``rst_core_n``, except CMD, which holds a command
only in the ``clk_cfg`` cycle after the write that sets it, and WAY_DISABLE, which is
cleared only by a reset of both domains. While the core domain is in reset, every
register reads 0, from the third ``clk_cfg`` edge after ``rst_core_n`` is asserted,
one edge after the register domain's view of that reset falls. A read taken at either
of the two edges before returns the core's registers bit by bit as the reset leaves them.

Commands
~~~~~~~~

Each 1 written to a CMD bit is one command. In one write, SNAPSHOT copies the
values before the clears of the same write take effect.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Effect
   * - MBIST_START
     - starts the memory test, as a rising edge of ``mbist_en`` does
   * - INJECT_PARITY
     - sets inject_armed. The next tag write takes the error and inject_armed
       clears. A full write (victim invalidation, parity invalidation or refill
       tag write) gets an inverted parity bit. A dirty-bit write sets bit 21 and
       leaves bit 23 clear. Neither the sweep nor the memory test takes it, and it
       stays armed through both. A second INJECT_PARITY
       while armed changes nothing
   * - SNAPSHOT
     - copies every live S value into its register
   * - CLEAR_COUNTERS
     - clears the live HITS, MISSES, SWITCHES, REFILLS and WRITEBACKS
   * - CLEAR_ERRORS
     - clears the live PARITY_COUNT, PARITY_LAST, READ_ERRORS, WRITE_ERRORS,
       ERROR_ADDR and DROPPED_STORES

A CMD write is answered SLVERR and does nothing while the core domain is in
reset or in the tag sweep, or while a memory test runs. The register domain
sees the sweep and the memory test one ``clk_core`` cycle later than the core
does. During a test a write
whose only set bit is SNAPSHOT is carried out with OKAY. A write with
``s_axil_wstrb[0]`` low carries no command. An event in the cycle that takes a
clear is counted after the clear.

The core takes a command at the first ``clk_core`` edge after the ``clk_cfg``
edge that raises the write response, before the response can be accepted, so a
read sent after the response sees the command's effect. A live count covers every event
that has reached the counters by the ``clk_core`` edge that takes SNAPSHOT. Events reach
them through registers. A write-back error accepted on B at edge b is added to
WRITE_ERRORS and written to ERROR_ADDR at edge b+2, so a SNAPSHOT taken at edge b+3 or
later includes it. A failed fill is added to READ_ERRORS and written to ERROR_ADDR at
edge r+2, where r is the edge that accepts its last beat, and later by the cycles that
this beat waits for its slot. When several ways are in error in
one lookup, PARITY_LAST holds the highest-numbered one. When a read error and a
write error are logged in one cycle, ERROR_ADDR holds the read's line.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - core_ready
     - the core domain is out of reset, the sweep does not run and mbist_busy
       is low
   * - 1
     - sweep_busy
     - the tag sweep runs
   * - 2
     - mbist_busy
     - from the start of a test being taken until ``mbist_done`` rises
   * - 3
     - mbist_done
     - as the pin
   * - 4
     - mbist_fail
     - as the pin
   * - 5
     - inject_armed
     - a parity injection waits for its tag write
   * - 27:16
     - mbist_pass
     - bit k set when macro k passed the last test. Bits 0 to 7 are the data
       macros w0b0, w0b1, w1b0, w1b1, w2b0, w2b1, w3b0, w3b1, bits 8 to 11 the
       tag macros w0 to w3. Cleared at the start of a test


WAY_DISABLE
~~~~~~~~~~~

WAY_DISABLE (release 1.1) holds one bit for each way. A set bit takes the way out
of lookups and victim choice, as the *uvira-lsu specification*, section Way
disable, describes. A read returns the mask in use, which is the OR of the
register domain's copy and the core's copy, or 0 while the core domain is in
reset. Bits 31:4 of a write are ignored and read 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Result
   * - core domain running, STATUS bit 0 high, no access accepted since the
       last sweep, ``s_axil_wstrb[0]`` high, bits 3:0 not all ones
     - bits 3:0 are written to both copies, OKAY
   * - as above but ``s_axil_wstrb[0]`` low, whatever the data
     - no change, OKAY
   * - as above, bits 3:0 all ones with ``s_axil_wstrb[0]`` high
     - no change, SLVERR
   * - core domain in reset, STATUS bit 0 low (the sweep running, or a memory
       test from its start being taken until the sweep after it ends), or an
       access accepted since the last sweep, whatever the data and strobes
     - no change, SLVERR

The register domain's copy changes at the ``clk_cfg`` edge that raises
``s_axil_bvalid``, and the core's copy at the next ``clk_core`` edge. The mask
acts on lookups in S3 from that ``clk_core`` edge on. The register domain sees
the sweep and the memory test one ``clk_core`` cycle late, as for CMD, and the
accesses without delay. No channel is ready in
the first four ``clk_cfg`` edges after ``rst_cfg_n`` is released (section
Latency), and a write taken after them acts as at any other time.

Handshakes
----------

Execute request
~~~~~~~~~~~~~~~

- ``ex_req_ready`` is a register output. It may be high while
  ``ex_req_valid`` is low and may fall while a request waits.
- Once the core raises ``ex_req_valid`` it holds it, with every ``ex_req_*``
  field unchanged, until the request is accepted. The one exception follows.
- Withdraw rule. ``fe_flush_valid`` for thread t is loaded at some edge m-1 and
  sampled by the core at edge m. A request of thread t that is not accepted by
  edge m must be withdrawn after edge m. From edge m on, the core presents no
  request of thread t until t has been sent on ``fe_restart``.
- A request of thread t accepted at edge m, or at any edge while t waits, is
  discarded with no response and no effect.
- The core presents requests only of the thread it runs. After
  ``rst_core_n`` that is thread 0, later it is the thread last sent on
  ``fe_restart``.

Stores
~~~~~~

- A store gives no response. It commits at S3 into its thread's store-buffer
  entries (``SB_DEPTH`` per thread) and drains into the data macro later, in
  program order within its thread.
- At ``SB_DEPTH`` 2 the store buffer also has one overflow entry, shared by all
  threads, which holds the youngest committed store of a thread whose two
  entries are full. Only one thread at a time can use it. Forwarding, drain
  order, the victim check and a fence's wait include it.
- ``ex_req_ready`` falls before any thread's stores could find its entries (and
  the overflow entry, where the thread may use it) full at S3. A store never
  causes a switch, and hits run at one access per cycle at every ``SB_DEPTH``.
- A load of the same thread sees every older store, wherever it is. A load of
  another thread sees a store only after it has drained.

Load response
~~~~~~~~~~~~~

- ``ex_rsp_valid`` is a register output. Once high, it stays high with every
  ``ex_rsp_*`` field unchanged until the core accepts the response.
- ``ex_rsp_ready`` may be low for any number of cycles. The unit then stops
  accepting requests before its response queue would overflow. No response is
  lost, duplicated or reordered.
- Only loads answer. Stores and fences give no response. A load that misses or is
  discarded gives none either, and its reissue answers later.
- Responses leave in the order in which their loads were accepted.

Fetch
~~~~~

- ``fe_flush_valid`` and ``fe_restart_valid`` are one-cycle pulses from registers.
  The fetch unit has no ready and takes every pulse.
- A restart is sent in the cycle of a flush, for the next ready thread
  round-robin after the flushed one, or later when no thread was ready at the
  flush, as soon as one becomes ready.
- At most one thread runs. Between two ``fe_restart_valid`` pulses there is an
  ``fe_flush_valid`` pulse for the thread restarted first, in the same cycle as
  the second restart or earlier.
- The flushed thread is never the restarted thread of the same cycle.
- Pulses for different threads may come in consecutive cycles.

AXI4-Lite slave
~~~~~~~~~~~~~~~

- AW and W may arrive in either order or in the same cycle. B follows both: it
  is raised at the third ``clk_cfg`` edge after the edge that takes the later
  of them, which is the edge where the write acts.
- One write and one read are handled at a time. The read and write channels are
  independent.
- Every write gets one B and every read one R, in the order of the requests on
  each channel.

AXI4 master
~~~~~~~~~~~

- The unit follows AXI4. Its valids and readys are low while ``rst_core_n`` is
  asserted. ``m_axi_rready`` and ``m_axi_bready`` may be low in any cycle.
- Other attributes are listed in section AXI4 master attributes.

Memory test pins
~~~~~~~~~~~~~~~~

- ``mbist_en`` passes a two-flop synchronizer on ``clk_core``. A rising edge
  after it starts a test. A level that is high when the release of
  ``rst_core_n`` is synchronized counts as a rising edge, and that test starts
  after the tag sweep.
- ``mbist_done`` and ``mbist_fail`` fall when a start is taken and are low while
  ``rst_core_n`` is asserted. ``mbist_done`` rises at the end of the test with
  ``mbist_fail`` valid in the same cycle, and both hold until the next start or
  reset.
- A start while a test runs is ignored.


Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Figure
   * - load hit accepted at edge n
     - response register loaded at edge n+4, when ``ex_rsp_ready`` was high and
       no older response waits. Hit latency 4 cycles (limit 4)
   * - load or store miss accepted at edge n
     - ``fe_flush_valid`` loaded at edge n+3 and sampled by the core at edge
       n+4. Switch latency 3 cycles (limit 4)
   * - restart with the flush
     - ``fe_restart_valid`` in the same cycle as ``fe_flush_valid`` when some
       thread is ready
   * - fence with an empty buffer
     - completes at S3, no port activity
   * - sustained hits, response port always ready
     - one access accepted per cycle (1,000 per 1,000 cycles), with no refill
       landing in the window
   * - slot taken from the request stream
     - ``ex_req_ready`` low for one cycle after background work (a refill beat,
       a victim slot, a parity invalidation, or a committed store that a thread
       or the memory test waits for) has found no slot for six consecutive
       cycles. At most three per miss and one per parity invalidation, unless a
       freed slot cannot be used (*uvira-lsu specification*, section Slots).
       Also low after each cycle with two or more entries of the parity
       backlog in use (section Errors there)
   * - ``rst_core_n`` released
     - two ``clk_core`` edges for the synchronizer, then the 256-cycle sweep,
       then ``ex_req_ready`` rises
   * - ``rst_cfg_n`` released before ``clk_cfg`` edge 1
     - edges 1 and 2 for the synchronizer. ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` can rise from edge 4, so each
       channel takes its first transfer at edge 5 or later, and that transfer
       acts as at any other time
   * - register write
     - AW and W taken by ``clk_cfg`` edge t: the write acts and
       ``s_axil_bvalid`` rises at edge t+3, and the core takes a command at
       the first ``clk_core`` edge after it. A read's ``s_axil_rvalid`` rises
       at the edge that takes AR
   * - memory test
     - 5,120 march cycles plus the wait for quiet, guard cycles and the 256-cycle
       sweep. With the unit already quiet, 5,133 cycles from the edge that takes
       MBIST_START to the first edge that samples ``mbist_done`` high and 5,390
       to the first that samples ``ex_req_ready`` high (section 32 KB
       derivative, table Sweep and memory test)

The testbench prints ``FIGURE hit_latency_cycles`` and
``FIGURE switch_latency_cycles`` as the worst of each run, counted from the
acceptance edge to the edge that loads the response or flush register, and
``FIGURE hit_ops_per_kcycle`` for the sustained-hit window.


Collisions
----------

The table gives the outcome wherever requests meet on one address or resource.
"Order free" means that either order can be seen at the ports and both are
correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two threads hit one line
     - each access acts in acceptance order. A load sees the line as last
       written by drains plus the committed stores of its own thread
   * - two threads miss on one line
     - the second miss joins the first one's fill and sends no read. One AR.
       Both threads are made ready when the fill completes and reissue
   * - two threads miss on different lines of one set
     - the victims differ, because a way reserved by a fill is not eligible.
       The reads may complete in either order (order free)
   * - miss in a set with no eligible way (every way reserved, holding
       committed stores, or protected after a fill)
     - the thread is switched out as for a miss, with no read. It is made ready
       when any fill completes, any protection ends or any store drains, and
       reissues. It may wait again
   * - filled line and another thread's miss in its set
     - the filled way is not chosen as victim until every thread that waited
       on that fill has reissued past S3. The waiting load then hits
   * - hit on a way reserved by a fill (the victim's old line, before its
       victim slot)
     - the thread is switched out as for a miss and made ready when that fill
       ends. Its reissue misses and fetches its line. It takes neither the
       fill's error nor its protection
   * - store then load, same thread, same bytes
     - the load returns the store's data, merged byte by byte with the youngest
       matching store, wherever the store is (pipeline or buffer)
   * - store then load, same thread, store misses
     - the load is discarded with the rest of the thread. After the fill both
       reissue in program order
   * - store then load, other thread
     - the load sees the store once it has drained. Before that the load may
       return the old or the new bytes (order free). After a fence of the
       storing thread has completed, every later load sees the store
   * - store then store, same bytes, same thread
     - drained in program order, the younger value remains
   * - store then store, same bytes, two threads
     - drains alternate round-robin between threads. Which value remains is
       order free
   * - load during its line's refill
     - a lookup in S1 or S2 when the fill's tag is written, or later, hits and
       returns the new data. Refill beat 1 is never written in the slot of a
       bank-1 load, nor in the slot right after a bank-1 load of the same
       set. A lookup in S3
       when the tag is written misses, joins the fill that ends in that cycle
       and its thread is made ready at once. No load returns stale data and no
       line is installed twice
   * - load of a line whose fill another thread waits on
     - misses and joins the fill
   * - drain against refill
     - in the slot of a store, the drain of that thread's oldest committed
       store goes first and a refill beat into the same data macro waits. In
       any other slot the refill beat goes first and the drain waits. A refill
       never writes a way that holds committed stores, and the two never touch
       one line. Their order in one set is free and not visible
   * - read against a pending write-back of the same line
     - the AR is not sent until the write-back's B response. The read returns
       the written-back data
   * - write-back and a later write-back of the same line
     - the second can only follow a refill of the line, which waits for the
       first B, so memory sees them in order
   * - memory test against traffic
     - ``ex_req_ready`` is loaded low at the first ``clk_core`` edge after the
       edge that takes the start. Accepted operations complete, fills and
       write-backs finish, committed stores drain and the responses are taken,
       and only then does the test run. Misses among the accepted operations
       still switch threads, and completing fills still make threads ready, so
       flushes and restarts may appear during the wait. Afterwards every line is invalid and dirty data is
       lost. The first access misses and reads memory
   * - CMD write while the core domain is in reset or sweeping, or during a
       test (other than SNAPSHOT alone)
     - SLVERR, no effect
   * - CMD write and ``rst_cfg_n``
     - a write whose channels were taken at ``clk_cfg`` edge t is carried out
       at edge t+3. ``rst_cfg_n`` asserted before edge t+1 drops it whole,
       without a response. Asserted after edge t+1, it lets the command act
       whole: the core takes it at the first ``clk_core`` edge after edge t+3,
       and the response is lost if the assertion comes before edge t+3.
       Asserted within the setup and hold window of edge t+1, one of the two.
       A write that the port had not yet taken is lost
   * - CMD write and ``rst_core_n``
     - a pending or taken command is cleared and never acts after the release.
       A write carried out at ``clk_cfg`` edge c, the edge that raises its
       response, can therefore be answered OKAY and still be lost, when
       ``rst_core_n`` is asserted after ``clk_core`` edge c-1 and before edge
       c+1. Each command acts whole or not at all
   * - WAY_DISABLE write and an access on the execute port (release 1.1)
     - the write is taken only if no access has been accepted since the last
       sweep, so every access is looked up with one mask. An access accepted at
       the ``clk_core`` edge that raises the write's response uses the new mask
   * - WAY_DISABLE write and ``rst_cfg_n``
     - as for CMD: a write taken at ``clk_cfg`` edge t is dropped whole when
       ``rst_cfg_n`` is asserted before edge t+1, and written whole to both
       copies when it is asserted after edge t+1, the register domain's at edge
       t+3 and the core's at the next ``clk_core`` edge. No mask holds part of
       a write. While the register domain's view of its reset is low, its copy
       follows the core's. Firmware reads the register back
   * - WAY_DISABLE write and ``rst_core_n``
     - SLVERR while the core domain is in reset or sweeping. A write taken as
       ``rst_core_n`` is asserted is judged on copies of the core's state that
       change only at ``clk_core`` edges, so it is written whole to the
       register domain's copy or refused whole. The register domain's copy keeps the
       mask through the core reset, and the sweep gives it back to the core's
   * - parity error in one way
     - the way is invalidated and the error logged. The access goes on with
       the other ways' compare. A load returns ``ex_rsp_error`` if the way was
       dirty
   * - parity errors in several ways of one lookup
     - every way in error is invalidated. PARITY_COUNT grows by their number,
       PARITY_LAST holds the highest way. A load returns ``ex_rsp_error`` if any
       of them was dirty
   * - bad tag word in a way whose invalidation of another set still waits
     - counted and logged once. Its invalidation waits in a backlog of six
       entries, one per lookup, until the way's earlier one has been written or
       dropped, and every later lookup of its set sees the way invalid. While
       two or more entries are in use, ``ex_req_ready`` is low from the next
       cycle (*uvira-lsu specification*, section Errors)
   * - parity errors in different tag words in consecutive cycles
     - each is counted and logged
   * - one bad tag word read by lookups in consecutive cycles
     - counted and logged once, by the first lookup that reaches S3. Every later
       lookup of the set sees the way invalid, through the waiting
       invalidation and then through the tag-write bypass. Only the first lookup
       of a load can return ``ex_rsp_error`` for a lost dirty line
   * - parity error on a way holding committed stores
     - the way is invalidated and logged as dirty. Its committed stores still
       drain, into the invalid way, without effect. The storing thread's loads
       still see them until they drain
   * - parity error on a way protected after its fill
     - the way is invalidated. The waiting thread's reissue misses and fetches
       the line again
   * - read error on beat 0, beat 1 or both
     - one failed fill, logged once. Nothing is installed and the way stays
       invalid. Each waiting thread's first access after its restart takes the
       error once (a load returns ``ex_rsp_error``, a store is dropped and
       counted). The next access to the line fetches it again
   * - read error on a joined miss
     - every thread that joined takes the error once, as above
   * - write error
     - counted and logged in ERROR_ADDR. No other effect
   * - reset of either domain in mid-traffic
     - see *uvira-lsu specification*, section Resets. An access presented in the
       first cycle in which ``ex_req_ready`` is high after ``rst_core_n`` is
       accepted and handled as any other


AXI4 master attributes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attribute
     - Value
   * - IDs
     - 2 bits. ARID is the thread of the miss, AWID the thread of the miss that
       evicted the line
   * - bursts
     - INCR, length 2 (``arlen``, ``awlen`` 1), size 8 bytes, 16-byte aligned
   * - beat order
     - beat 0 carries bytes 0 to 7 of the line, beat 1 (last) bytes 8 to 15
   * - write strobes
     - all ones
   * - reads outstanding
     - at most one per ID, four in all. Joined misses send none
   * - read data
     - beats of different IDs may interleave and may return in any order
       across IDs, as AXI4 allows. The unit needs no buffer shared between
       fills
   * - read response
     - SLVERR or DECERR on either beat fails the fill
   * - writes outstanding
     - at most one per ID, four in all
   * - write data
     - W beats follow the order of the write addresses and may be presented
       before their AW is accepted. B errors are logged
   * - ordering between reads and writes
     - a read of a line is not sent while a write-back of that line waits for
       its B. No other order is required
   * - signals not present
     - lock, cache, protection, QoS, region and user signals. The integrator
       ties them at the interconnect for normal, non-exclusive accesses
   * - reset
     - ``rst_core_n`` cancels every outstanding transaction. The attached
       interconnect port must be reset with ``rst_core_n``, so that it delivers
       no response of a cancelled transaction after the release


32 KB derivative (release 1.6)
------------------------------

Release 1.6 has the ports, registers, handshakes and latencies of release 1.1,
WAY_DISABLE included, with 512 sets in place of 256. The cache holds 32 KB in
four ways of 512 lines of 16 bytes each. This section states for 512 sets each
case of this document that depends on the number of sets. Every case that it
does not name holds for release 1.6 as written in the sections above.

Addresses and sets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Release 1.1
     - Release 1.6
   * - tag
     - bits 31:12
     - bits 31:13
   * - set
     - bits 11:4
     - bits 12:4
   * - bank, word and byte
     - bits 3, 2 and 1:0
     - bits 3, 2 and 1:0

Two lines share a set when their address bits 12:4 are equal. Lines 8 KB
(0x2000) apart therefore fall in one set, and lines 4 KB apart, which share a
set in release 1.1, fall in two sets whose numbers differ in bit 8. Up to four
lines of one set are held at a time, one per way. A fifth line of the set
replaces one of them.

Wherever section Collisions speaks of one set or of the same set, the set is
given by bits 12:4. This covers two threads missing on different lines of one
set, a miss in a set with no eligible way, a filled line and another thread's
miss in its set, the refill beat that is never written right after a bank-1
load of the same set, and the parity cases of one set. Their outcomes are
unchanged.

Victim choice
~~~~~~~~~~~~~

A miss takes the lowest-numbered eligible way that holds no valid line, and
otherwise the tree pseudo-LRU way among the eligible ways, as in release 1.1.
Each of the 512 sets has its own three pseudo-LRU bits and four dirty-pending
bits, so an access changes the victim of its own set only. A set that has not
been accessed since the last sweep has all three pseudo-LRU bits clear.

Registers
~~~~~~~~~

PARITY_LAST (0x0C) gains bit 11, which holds bit 8 of the set. Every other field
keeps its bits, so the set reads as bit 11 followed by bits 7:0. Firmware of
release 1.1, which reads bits 7:0 alone, gets the set number modulo 256.

.. list-table:: PARITY_LAST
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Release 1.1
     - Release 1.6
   * - 31
     - valid
     - valid
   * - 30:12
     - zero
     - zero
   * - 11
     - zero
     - set bit 8
   * - 10
     - dirty
     - dirty
   * - 9:8
     - way
     - way
   * - 7:0
     - set
     - set bits 7:0

The tag word is one bit shorter, because the tag has 19 bits. Its parity still
covers the tag and the valid bit, and the dirty bit and its copy stay outside
it.

.. list-table:: Tag word
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Release 1.1
     - Release 1.6
   * - tag
     - 19:0 (address bits 31:12)
     - 18:0 (address bits 31:13)
   * - valid
     - 20
     - 19
   * - dirty
     - 21
     - 20
   * - even parity
     - 22, over bits 20:0
     - 21, over bits 19:0
   * - dirty, second copy
     - 23
     - 22
   * - written as zero
     - 31:24
     - 31:23

INJECT_PARITY acts as in release 1.1 on these positions. A full write gets an
inverted bit 21, and a dirty-bit write sets bit 20 and leaves bit 22 clear.

The other registers, STATUS and its mbist_pass bits included, are unchanged.

Sweep and memory test
~~~~~~~~~~~~~~~~~~~~~

The tag sweep after ``rst_core_n`` and after each memory test clears the 512 tag
words of every way, one set per cycle, and so takes 512 cycles. The memory test
runs March C- over words 0 to 511 of each of the twelve macros, which is
2 x 10 x 512 = 10,240 march cycles. Hand-over and guard add the same 17 cycles
as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Release 1.1
     - Release 1.6
   * - ``rst_core_n`` released, to the edge that loads ``ex_req_ready``
     - 2 + 256 + 1 = 259 edges
     - 2 + 512 + 1 = 515 edges
   * - ``rst_core_n`` pulse with ``test_mode`` high, to the edge that loads
       ``ex_req_ready``
     - 257 edges
     - 513 edges
   * - memory test on a quiet unit, from the ``clk_core`` edge that takes
       MBIST_START to the first edge that samples ``mbist_done`` high
     - 5,133 cycles
     - 10,253 cycles
   * - the same, to the first edge that samples ``ex_req_ready`` high
     - 5,390 cycles
     - 10,766 cycles

The edge that takes MBIST_START is the first ``clk_core`` edge after the
``clk_cfg`` edge that raises the write response. The testbench run
``+test=mbist_fault`` counts from the cycle in which it presents the write, ten
cycles earlier, and so measures 10,263 and 10,776 cycles (figures
``mbist_done_cycles`` and ``mbist_ready_cycles``, 5,143 and 5,400 in release
1.1.2). It fails when ``mbist_done`` takes longer than 10,263 cycles. A CMD write is answered SLVERR
for the whole of the 512-cycle sweep. Hit latency, switch latency and hit
throughput are those of release 1.1 (4 cycles, 3 cycles and one access per
cycle).

Way disable
~~~~~~~~~~~

WAY_DISABLE acts on all 512 sets at once. A disabled way takes part in no lookup
and no victim choice in any set, and a miss in a set whose enabled ways are all
reserved, protected or holding committed stores waits as in release 1.1. The
register takes a write between the end of the 512-cycle sweep and the first
access after it. STATUS bit 0 is low for the whole sweep, so a write during it is
answered SLVERR. The memory test still tests and reports the macros of a
disabled way, over all 512 words.
