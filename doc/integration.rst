uvira-lsu integration notes
===========================

``uvira_lsu`` is delivered as a hard block of about 2,262 x 1,414 um (estimate)
with twelve SRAM macros inside, for the data side of the four-thread protocol
core. These notes
give what the chip needs to place, connect, time, power and test it. Port
meanings and timing are given in *uvira-lsu interface*, and the design in
*uvira-lsu specification*.


Hand-off views
--------------

The Makefile builds the layout views from a clean checkout with ``make views``,
which runs the flow to GDS first. They are written to ``build/views/``. No view
has yet been built from the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Corners or modes
   * - GDS (``6_final.gds``)
     - full layout, merged with the kit's standard cells and SRAM macros
     - one
   * - LEF abstract (``uvira_lsu.lef``)
     - outline, signal and supply pins, obstructions
     - one
   * - Liberty timing model (``uvira_lsu_slow.lib``, ``uvira_lsu_typ.lib``,
       ``uvira_lsu_fast.lib``)
     - port arcs and constraints of the routed block
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V)
   * - netlist (``6_final.v``)
     - routed Verilog netlist, macros as instances, with scan
     - one
   * - SPEF (``6_final.spef``)
     - extracted parasitics
     - max RC, typical, min RC
   * - SDC (``6_final.sdc``, and ``constraints/func.sdc``, ``mbist.sdc``,
       ``shift.sdc``)
     - constraints of the block
     - ``func``, ``mbist``, ``shift``
   * - IR result
     - static drop per rail with the workload's activity, current per tap
     - typical
   * - tap map
     - section Power taps below, with the pin rectangles from the LEF
     -

Figures that rest on the macros' typical-only data or on estimates are marked
as such in the specification and in these notes.


Outline, pins and layers
------------------------

The outline is estimated at 2,262.24 x 1,413.72 um and is fixed at RTL freeze.
The first synthesized netlist (``SB_DEPTH`` 4) gave 2,364.96 x 1,477.98 um
(run real-01). The outline at the delivered ``SB_DEPTH`` of 2 is not yet
computed. The coordinates below follow the estimate. Signal pins lie on three edges:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Interfaces
     - Place
   * - west
     - execute request, load response, fetch
     - y 283.5 to 1,413.7
   * - east
     - AXI4 master
     - heights of channel A, central band and channel B
   * - north
     - AXI4-Lite, clocks, resets, scan, test, MBIST
     - x 0 to 562.6

The south edge has no pins. Coordinates are in um from the block's southwest
corner. Signals use Metal1 to Metal5, and the supply grid uses Metal1, Metal5
and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole block except
the fuse keep-out. TopMetal2 belongs to the chip and carries no obstruction.

The core is adjacent to the west edge and the fetch unit lies across the core.
The delay allowed outside the block on each interface is given in *uvira-lsu
specification*, section Timing budget.


Fuse bank keep-out
------------------

The chip's trim fuse bank goes in the block's southwest corner, x 0 to 339.36
and y 0 to 283.50 (0.15 of the width by 0.2 of the height, rounded up to the
block's site and row grid). The block puts no cells,
routing or straps there, on any layer from Metal1 to TopMetal1, because the fuses
are programmed through open metal. The chip must keep its own TopMetal2 off the
fuses and reach the fuse bank from outside the block's west or south edge. The
block's west pins start above the keep-out.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Requirement
   * - ``clk_core``
     - 7.518 ns
     - 133 MHz in ``func`` and ``mbist``, 40 ns in ``shift``
   * - ``clk_cfg``
     - 15.036 ns
     - ``clk_core`` divided by two in the chip's clock controller, rising edges
       aligned with every second ``clk_core`` rising edge at the block's pins.
       40 ns in ``shift``

The two clocks are synchronous and every path between them is timed as a
one-cycle ``clk_core`` path, with no synchronizer. The block is timed with the
two clocks in phase at its pins. A phase difference between them at the pins
adds to the skew of every crossing path in both directions, so the chip must keep
it below the smallest setup or hold slack of those paths. The allowed phase
difference and the clock insertion delay inside the block come from the routed
block's crossing slack and Liberty models, and are not yet measured.

The AXI4-Lite port is timed against ``clk_cfg`` at the boundary, so the chip's
AXI4-Lite master must run on that clock or on a clock of the same phase.


Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted low asynchronously. The block
synchronizes their release in its own domains. Either may be asserted alone, and
the outcome of each case is given in *uvira-lsu specification*, section Resets.

Two rules bind the chip:

- The AXI4 interconnect port attached to ``m_axi_*`` must be reset with
  ``rst_core_n``. A reset of the core domain cancels every transaction that the
  block has outstanding, and a response to one of them must never reach the block
  after the release.
- The AXI4-Lite master attached to ``s_axil_*`` must be reset with
  ``rst_cfg_n``. A transfer in progress when the register domain is reset is
  lost without a response.

After ``rst_core_n`` is released the block sweeps its tags for 256 cycles before
it raises ``ex_req_ready``. With ``test_mode`` high the reset synchronizers are
bypassed and the reset pins drive the flops directly.


Power taps
----------

Each rail (VDD and VSS) enters at five taps, evenly spaced along the north and
east edges taken as one path from the northwest corner, 735.19 um apart. Each tap
is a pair of TopMetal1 pins, VDD and VSS side by side, at the end of a TopMetal1
trunk. The trunk width is computed from the drop budget and the die height, and
was 29.09 um on the outline of the first synthesized netlist (run real-07). The macros' ``VDDARRAY!`` is joined to VDD inside the block.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 30 36

   * - Tap
     - Net
     - Edge
     - Centre of the pair (um)
     - Pin rectangle
   * - 1
     - VDD, VSS
     - north
     - x 367.60
     - from the LEF, not yet built
   * - 2
     - VDD, VSS
     - north
     - x 1,102.79
     - from the LEF, not yet built
   * - 3
     - VDD, VSS
     - north
     - x 1,837.98
     - from the LEF, not yet built
   * - 4
     - VDD, VSS
     - east
     - y 1,102.79
     - from the LEF, not yet built
   * - 5
     - VDD, VSS
     - east
     - y 367.60
     - from the LEF, not yet built

The chip's TopMetal2 lands on each of the ten pins with TopVia2 over the full pin
area. The block has no other supply connection and no power ring. Taps must not
be moved, because the block's grid and its IR result are built around them.


Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Estimate
     - Measured
   * - power of the workload run, typical corner
     - 90 mW
     - not yet measured
   * - current per rail
     - 75 mA
     - not yet measured
   * - current per tap, average
     - 15 mA
     - not yet measured
   * - power at 1.25 times the workload
     - 112.5 mW
     - not yet measured
   * - static IR drop per rail at the workload's power
     - at most 19.2 mV
     - not yet measured

The estimates rest on the macros' typical-only energy figures and an assumed
activity. A first estimate with an activity of 0.1 on every net instead of the
workload's gave 110 mW and a drop of 22.4 mV on VDD and 23.7 mV on VSS on a
placed, unrouted block (runs real-04 and real-07). The workload run is a
testbench run (``+test=workload``) of under 50,000 cycles in which all
four threads send back-to-back loads and stores across every way and bank with
toggling data, with a refill and a write-back every fourth access.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The block's share is 24 mV per rail (2% of 1.2 V) at 1.25 times the
workload's power, measured from its tap pins taken as ideal sources. The drop in
the chip's own supply network down to the TopMetal2 landings adds to it. The
chip must therefore budget its own network to its total limit less 24 mV, at
1.25 times the tap currents above.


Scan and MBIST
--------------

The block has eight scan chains, stitched by location in the layout. Chains 0 to
6 are clocked by ``clk_core`` and chain 7 by ``clk_cfg``. No chain crosses
clocks, and no lock-up latch is needed at the block's boundary. Each chain starts
at ``scan_in[k]`` and ends at ``scan_out[k]`` on the north edge. On the first
synthesized netlist (``SB_DEPTH`` 4) the chains held 911 or 912 flops each on
``clk_core`` and 53 on ``clk_cfg`` (run real-01). The lengths in the delivered
block are not yet measured.

Shift runs at 25 MHz (40 ns) on both clock pins with ``test_mode`` and
``scan_en`` high. ``scan_en`` opens every clock gate. The reset pins must be held
high during shift. The macros are not in the chains and are tested by MBIST.

The memory test runs on ``clk_core``. The chip's test controller raises
``mbist_en`` (synchronized inside the block and free to be asynchronous), waits for
``mbist_done`` and then reads ``mbist_fail``. The pass bit of each macro can be
read in STATUS. A rising edge starts the test, and ``mbist_en`` held high
through ``rst_core_n`` starts one after the tag sweep. The test waits for the
block to finish all outstanding work, which needs the AXI4 slave to answer and
the core to take its load responses. It destroys the cache contents, dirty data
included, and belongs in a test sequence or before the cache is used. The test
can also be started from the MBIST_START command. With the block already quiet
the test takes about 5,390 ``clk_core`` cycles from the start to
``ex_req_ready`` (*uvira-lsu specification*, section MBIST). A measured duration
is not yet recorded in a run.


Core connection
---------------

The core's execute stage and fetch unit must keep three rules of *uvira-lsu
interface*, section Handshakes:

- It presents requests only for the thread it runs. After ``rst_core_n`` that is
  thread 0, started at the core's own boot address, and later the thread last
  sent on ``fe_restart``.
- It holds a presented request until it is accepted, with one exception. A
  request of a flushed thread that has not been accepted by the first edge at
  which the core samples ``fe_flush_valid`` high for that thread is withdrawn
  after that edge.
- It takes every ``fe_flush_valid`` and ``fe_restart_valid`` pulse, since the
  fetch port has no ready.


Boot PC
-------

After ``rst_core_n`` the core starts thread 0 at its own boot address, and the
block holds threads 1 to 3 ready with restart PC ``BOOT_PC``. They run when the
core first switches threads, at the first miss or waiting fence of thread 0. ``BOOT_PC`` is a
parameter of the RTL and is fixed in the delivered layout at its default,
``32'h0000_0000``. A different value changes reset values of flops and needs a
new run of the flow. It must be asked for before RTL freeze.
