uvira-lsu integration notes
===========================

``uvira_lsu`` is delivered as a hard block of 2,310.72 x 1,443.96 um with twelve
SRAM macros inside, for the data side of the four-thread protocol core. These
notes give what the chip needs to place, connect, time, power and test it. Port
meanings and timing are given in *uvira-lsu interface*, and the design in
*uvira-lsu specification*. Release 1.2 is the same function in an outline of
2,147.04 x 1,341.90 um; section Release 1.2: compact derivative gives what
differs for it. Release 1.3 is release 1.2 in the same outline with its layout
revised; section Release 1.3: the derivative's layout revised gives what differs
from release 1.2, the clock ports' places above all. Release 1.4 places the
derivative's register arrays by plan; section Release 1.4: the derivative's
register arrays placed gives what differs from release 1.3, the AXI pins'
places above all.


Hand-off views
--------------

``make views`` runs the flow to GDS and writes the views of the routed block to
``build/views/``. The timing views rest on the parasitics of sign-off's first
pass over the same layout, which ``make signoff`` runs ahead of the views
(``SIGNOFF_PRE_DIR``, by default ``build/signoff-pre``), and ``make views`` stops
with an error where one of its three SPEF files is missing. The Liberty views
are written one corner at a time, each in a session of its own with the
parasitics of its RC corner, from a copy of the final constraints without their
driving cells, which name the slow library. The LEF and Liberty views are
committed in ``views/``, and sign-off checks that they equal the ones built.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - View
     - Content
     - Corners
   * - GDS (``uvira_lsu.gds``)
     - full layout, merged with the kit's standard cells and SRAM macros
     - one
   * - LEF abstract (``uvira_lsu.lef``)
     - outline, signal and supply pins, obstructions
     - one
   * - Liberty timing model (``uvira_lsu_slow.lib``, ``uvira_lsu_typ.lib``,
       ``uvira_lsu_fast.lib``)
     - port arcs and constraints of the routed block
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - netlist (``uvira_lsu.v``)
     - routed Verilog netlist, macros as instances, with scan
     - one
   * - SPEF (``uvira_lsu_rcmax.spef``, ``uvira_lsu_rcnom.spef``,
       ``uvira_lsu_rcmin.spef``)
     - sign-off's extraction, with the capacitance scaled by 1.12 and 0.88 for
       the maximum and minimum RC corners
     - rcmax with slow, rcnom with typical, rcmin with fast
   * - SDC (``uvira_lsu_func.sdc``, ``uvira_lsu_mbist.sdc``,
       ``uvira_lsu_shift.sdc``)
     - each mode's constraints as the timer holds them, with every port budget
       taken from a named register's clock pin
     - one for each mode

``make check-views`` checks the abstract against the routed DEF, each mode's
constraints against the originals, and the Liberty views under a wrapper top
against sign-off's flat timing of the functional mode. Each interface's worst
setup and hold slack must lie within 20 ps of the flat figure at every corner,
unless the interface is listed with its cause in ``views/known_differences.txt``.
On the layout of run signoff-03 all 60 timed figures lie within 7.9 ps, and the
list is empty.

The abstract carries antenna values for the chip's router: ``ANTENNAGATEAREA``
on the 219 inputs that reach a gate and ``ANTENNADIFFAREA`` on the 298 outputs
and on the 38 inputs whose net holds an antenna diode, as the routed nets
give them. ``make check-views`` compares each pin's values with the cells and
macros that its net reaches in the routed DEF. The 36 inputs that the block
does not read carry none.

The tap map (``taps.csv``) and the IR summary (``ir_summary.txt``) are written
by ``make report-ir-result`` from the drop and current files of the same
sign-off pass, and are committed in ``views/`` with the LEF and Liberty views.
Each committed view starts with a line that names the target that wrote it.
The GDS, netlist, SPEF and mode SDCs are not committed, and ``make signoff``
rebuilds them. The drop maps of section Power and IR drop are in ``doc/img/``.

The macros' timing views come at slow, typical and fast corners, but their
power data is typical only. The power, the tap currents and the drop below rest
on it, as does the grid's first sizing (*uvira-lsu specification*, section IR
budget).


Outline, pins and layers
------------------------

The outline is 2,310.72 x 1,443.96 um, fixed at RTL freeze (*uvira-lsu
specification*, section RTL freeze). Signal pins lie on three edges, with the
pin centres below taken from the layout of run signoff-03:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Interfaces
     - Place
   * - west
     - execute request, load response, fetch
     - Metal3, y 303.66 to 1,429.68
   * - east
     - AXI4 master
     - Metal3, read data at y 1,075.20 to 1,299.90 (channel A), addresses and
       write response at 509.04 to 932.82 (central band), write data at
       141.54 to 366.66 (channel B)
   * - north
     - AXI4-Lite, clocks, resets, scan, test, MBIST
     - Metal2, x 12.00 to 519.36

The south edge has no pins. Coordinates are in um from the block's southwest
corner. Signals are routed on Metal2 to Metal5, and the supply grid uses Metal1,
Metal5 and TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole
block except the fuse keep-out. TopMetal2 belongs to the chip and carries no
obstruction.

The core is adjacent to the west edge and the fetch unit lies across the core.
The delay allowed outside the block on each interface is given in *uvira-lsu
specification*, section Timing budget.


Fuse bank keep-out
------------------

The chip's trim fuse bank goes in the block's southwest corner, x 0 to 347.04
and y 0 to 290.46 (0.15 of the width by 0.2 of the height, rounded up to the
block's site and row grid). The block puts no cells,
routing or straps there, on any layer from Metal1 to TopMetal1, because the fuses
are programmed through open metal. The chip must keep its own TopMetal2 off the
fuses and reach the fuse bank from outside the block's west or south edge. The
block's west pins start above the keep-out.


Fill
----

The block's GDS holds no metal or active fill. The chip's fill must keep off the
fuse keep-out on every layer. Density is checked at chip level after fill, and
the block's sign-off did not check it. Filler cells, without decap, fill the
rows.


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
one-cycle ``clk_core`` path, with no synchronizer. The block tolerates a phase
difference of up to 0.1 ns either way between the two clocks at its pins: the
chip's clock tree must bring each ``clk_cfg`` rising edge to the pin no more than
0.1 ns before or after the ``clk_core`` edge it is aligned with, at every corner.
Every mode's constraints add this window to the setup and hold uncertainty of the
crossing paths alone, in both directions (0.35 ns for setup and 0.15 ns for hold,
against 0.25 ns and 0.05 ns inside one clock), and the layout is repaired to
it. The crossing paths run from register to register inside the block, so a
Liberty timing model holds none of them and the chip cannot time them. The
window is therefore a rule on the chip's clock tree, not a figure to recompute.
``make reports`` gives the worst setup and hold slack of the crossing paths on
their own, in each mode at the slow and fast corners (report-crossings).

Inside the block the root of ``clk_cfg`` is delayed so that both clocks reach
their registers together. On the routed layout of run signoff-03, with the
flow's SPEF at the slow corner (``make reports``, report-clocks), the insertion
delays from the pins are:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 16 20

   * - Clock
     - Sinks
     - Insertion, mean (min to max)
     - Skew
     - Against ``clk_core``
   * - ``clk_core``
     - 6,078
     - 2.877 ns (2.696 to 3.106)
     - 0.410 ns
     -
   * - ``clk_cfg``
     - 53
     - 2.897 ns (2.895 to 2.899)
     - 0.004 ns
     - +0.020 ns in the mean

The crossing paths keep, with the window, at least +0.077 ns of hold (fast
corner, ``clk_core`` to ``clk_cfg``) and +2.004 ns of setup (slow corner,
``clk_cfg`` to ``clk_core``) in ``func`` and ``mbist`` on the sign-off's
parasitics (report-crossings, run signoff-03).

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
  lost without a response, and a write whose channels were both taken acts
  whole or not at all.

From releases 1.0.1 and 1.1.1 on, the register port's channels are ready from the
fourth ``clk_cfg`` edge after the release of ``rst_cfg_n``, and ``rst_core_n``
asserted before the core takes a command drops it whole. From releases 1.0.2 and
1.1.2 on, a command or WAY_DISABLE write acts whole or not at all at any moment
of the assertion of ``rst_cfg_n``, the moments within a setup and hold window
included: a write is carried out at the third ``clk_cfg`` edge after the edge t
that takes its channels, unless ``rst_cfg_n`` was asserted before edge t+1
(*uvira-lsu interface*, sections Latency and Collisions). The register domain's
reset reaches its write path through two flops on ``clk_cfg``, which the chip's
clock controller keeps running; a write's response comes three ``clk_cfg``
cycles later than in the earlier releases.

After ``rst_core_n`` is released the block sweeps its tags for 256 cycles before
it raises ``ex_req_ready``. With ``test_mode`` high the reset synchronizers are
bypassed and the reset pins drive the flops directly.


Power taps
----------

Each rail (VDD and VSS) enters at five taps, evenly spaced along the north and
east edges taken as one path from the northwest corner, 750.94 um apart. Each tap
is a pair of TopMetal1 pins, 28.43 um square, with VDD 32.43 um west of VSS, at
the end of a TopMetal1 trunk of the same width. The north pins end at the north
edge. The east pins stand on the east trunks, with their east sides 24.30 um
inside the east edge. The macros' ``VDDARRAY!`` is joined to VDD inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VSS pin centre (um)
   * - 1
     - north
     - 359.250, 1,429.745
     - 391.680, 1,429.745
   * - 2
     - north
     - 1,110.190, 1,429.745
     - 1,142.620, 1,429.745
   * - 3
     - north
     - 1,861.120, 1,429.745
     - 1,893.550, 1,429.745
   * - 4
     - east
     - 2,239.780, 1,126.400
     - 2,272.210, 1,126.400
   * - 5
     - east
     - 2,239.780, 375.465
     - 2,272.210, 375.465

These are the pin centres of the layout of run signoff-03, and the sources of the
sign-off's IR check.

The chip's TopMetal2 lands on each of the ten pins with TopVia2 over the full pin
area. The block has no other supply connection and no power ring. Taps must not
be moved, because the block's grid and its IR result are built around them.


Power and IR drop
-----------------

The block draws its supply only through the ten tap pins above. The figures
are from the sign-off of run signoff-03, whose static analysis takes the tap
pins as ideal sources at the typical corner and the power of the final netlist,
with its parasitics, over the power virus window (61,550 to 177,763 ns of the
testbench run ``+test=workload``). A static drop scales linearly with current,
so the drop at 1.25 times the power is 1.25 times the measured drop at every
node (``make reports``, report-ir-result).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Workload power
     - 1.25 times
   * - power
     - 46.4 mW
     - 58.0 mW
   * - current per rail
     - 38.7 mA
     - 48.3 mA
   * - worst static drop, VDD
     - 4.65 mV
     - 5.82 mV
   * - worst static drop, VSS
     - 4.80 mV
     - 6.00 mV
   * - limit per rail
     - 19.2 mV
     - 24 mV

The power virus keeps all four threads issuing back-to-back loads and stores
across every way and bank, with toggling data. Over its window it reaches the
rates below, which set the power (figures ``workload_*`` of run signoff-03). An
access is a request accepted on the execute port, which counts the replay of a
missed operation after its refill.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rate over the power virus window
     - Measured
   * - accesses per ``clk_core`` cycle
     - 0.668
   * - program operations per cycle, first acceptance
     - 0.332
   * - refills per access
     - 0.125
   * - write-backs per access
     - 0.125

Each tap's current is the sum of the currents of the grid segments that leave
its pin in the sign-off's current files. The five taps of a rail carry its
whole current, the power divided by 1.2 V, to within 0.01%.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 30 21 21

   * - Tap
     - Rail
     - Edge
     - Pin centre (um), TopMetal1, 28.43 um square
     - Workload (mA)
     - 1.25 times (mA)
   * - 1
     - VDD
     - north
     - 359.250, 1,429.745
     - 10.80
     - 13.50
   * - 2
     - VDD
     - north
     - 1,110.190, 1,429.745
     - 13.64
     - 17.05
   * - 3
     - VDD
     - north
     - 1,861.120, 1,429.745
     - 4.34
     - 5.43
   * - 4
     - VDD
     - east
     - 2,239.780, 1,126.400
     - 2.31
     - 2.89
   * - 5
     - VDD
     - east
     - 2,239.780, 375.465
     - 7.56
     - 9.45
   * - 1
     - VSS
     - north
     - 391.680, 1,429.745
     - 10.94
     - 13.67
   * - 2
     - VSS
     - north
     - 1,142.620, 1,429.745
     - 13.66
     - 17.07
   * - 3
     - VSS
     - north
     - 1,893.550, 1,429.745
     - 4.44
     - 5.55
   * - 4
     - VSS
     - east
     - 2,272.210, 1,126.400
     - 2.35
     - 2.93
   * - 5
     - VSS
     - east
     - 2,272.210, 375.465
     - 7.28
     - 9.10

Tap 2 carries about a third of each rail, since its trunk runs down near the
middle of the die. The east taps carry the least.

The worst point of both rails lies in the west region, 60 um from the west
edge at y 824 (VDD) and 895 um (VSS), among the clock tree's leaf buffers of
the execute port's registers. It is 630 to 680 um from tap 1, the nearest, and
about 300 um from the nearest trunk. Its rows are fed through the via stacks of
the TopMetal1 straps 36 and 42 um away, which already stand at 4.58 mV (VDD) and
4.79 mV (VSS). Nearly all of the drop therefore lies in the grid above the rails,
on the long path from the north taps.

.. figure:: img/ir_vdd.png
   :width: 600

   Static drop of VDD at 1.25 times the workload's power, run signoff-03 (0 to
   5.82 mV, taps white, worst point magenta), drawn by report-ir-result

.. figure:: img/ir_vss.png
   :width: 600

   Static drop of VSS, as above (0 to 6.00 mV)

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The block's share is 24 mV per rail (2% of 1.2 V) at 1.25 times the
workload's power, measured from its tap pins taken as ideal sources. The block
itself uses 5.82 mV of it on VDD and 6.00 mV on VSS, a quarter. The drop in the
chip's own supply network down to the TopMetal2 landings adds to the block's
drop. The chip must therefore budget its own network to its total limit less
24 mV, at the tap currents of the 1.25 times column above.


Scan and MBIST
--------------

The block has eight scan chains, stitched by location in the layout. Chains 0 to
6 are clocked by ``clk_core`` and chain 7 by ``clk_cfg``. No chain crosses
clocks, and no lock-up latch is needed at the block's boundary. Each chain starts
at ``scan_in[k]`` and ends at ``scan_out[k]`` on the north edge. In the delivered
block chains 0 to 6 hold 866 or 867 flops each and chain 7 holds 53, 6,118 flops
in all (scan check on the routed netlist, run signoff-03). In release 1.1
chain 1 holds 872 flops and chain 7 60, 6,130 in all, since the ECO's new
registers end those chains.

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
can also be started from the MBIST_START command. From a quiet block the test
takes 5,133 ``clk_core`` cycles from the edge that takes MBIST_START to the first
edge that samples ``mbist_done`` high and 5,390 to the first that samples
``ex_req_ready`` high (*uvira-lsu specification*, section MBIST). The testbench
run ``+test=mbist_fault`` counts from the cycle in which it presents the write and
measures 5,143 and 5,400 cycles in releases 1.0.2 and 1.1.2, whose writes act three
``clk_cfg`` edges after the port takes them (run window-01).

A faulty macro does not stop the test. ``mbist_done`` rises with ``mbist_fail``
high, the failing macro's pass bit in STATUS is clear and the others are set,
and the block then sweeps its tags and raises ``ex_req_ready`` as after a
passing test. The test controller must therefore read ``mbist_fail``. The run
``+test=mbist_fault`` plants bits stuck at 0 and at 1 in a data and a tag macro
and sees this result, on the RTL and on both netlists. The test passes on all
twelve macros in the gate simulation of the final netlist (run signoff-03).


Release 1.1: way disable
------------------------

Release 1.1 is release 1.0 with the WAY_DISABLE register, added as an ECO on the
routed layout. Ports, pins, outline, placement of every release 1.0 cell and the
clock tree are those of release 1.0. A part whose memory test fails in one way's
macros runs as a three-way, 12 KB cache with that way disabled.

WAY_DISABLE is at address 0x34 of the AXI4-Lite port, bits 3:0 for ways 3 to 0.
It is held in both clock domains, so a reset of either domain alone keeps it and
only a reset of both clears it. A write is taken only between the end of a tag
sweep and the first access that the execute port accepts after it, and is
answered SLVERR at any other time and for all four ways at once. The register's
full behaviour is given in *uvira-lsu specification*, section Way disable, and
*uvira-lsu interface*, section WAY_DISABLE.

Firmware procedure
~~~~~~~~~~~~~~~~~~

From a reset of both domains, with the core's execute stage held so that it
sends no request on ``ex_req_*``:

#. Release both resets, with ``mbist_en`` high or followed by an MBIST_START
   write, and wait for ``mbist_done``.
#. Read STATUS. With ``mbist_fail`` low, no way needs to be disabled.
#. Otherwise take the failing ways from the clear bits of mbist_pass: data
   macro bits 2\ *n* and 2\ *n* + 1 and tag macro bit 8 + *n* belong to way
   *n*. With failures in all four ways the part cannot be used.
#. Wait for STATUS bit 0 (core_ready), which rises when the sweep after the test
   has ended, then write WAY_DISABLE with the failing ways and check for OKAY.
#. Read WAY_DISABLE back, then release the core's execute stage.

The chip must keep the core from sending requests until step 5, because the
failing way is in use until the write is answered, and because the write is
refused once an access has been accepted. A chip that cannot hold the core can
reach the same state by asserting ``rst_core_n`` alone after step 3, which keeps
the register and sweeps the tags, and writing before the core's first access.
After either reset alone the mask needs no rewrite.

What a three-way part loses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A three-way part keeps one access per cycle on hits, the four-cycle hit latency
and the three-cycle switch latency, which the ECO's testbench measures with one
way disabled (figures ``hit_ops_per_kcycle_three_ways``,
``hit_latency_cycles_three_ways`` and ``switch_latency_cycles_three_ways``). It
loses a quarter of the capacity and of each set's associativity, so the miss
rate of a working set above 12 KB rises, and lines of the pair that holds the
disabled way are replaced more often than those of the full pair. Timing, power
and the drop are those of the 1.1 layout in every case, since the register
changes no clock and no supply.

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` writes the views of the ECO's layout to ``build/eco/views/`` with
the same targets as for release 1.0 (``make eco-views``): GDS, LEF, Liberty at the
three corners, netlist, SPEF at three RC corners, one SDC for each mode, the tap
map and the IR summary. The LEF, the Liberty views, the tap map and the IR
summary are committed in ``views/way_disable/``, and the ECO's sign-off holds
them to the build. The LEF is equal to that of release 1.0, since the ECO
changes no pin or obstruction. The constraints are those of release 1.0.

Release 1.2: compact derivative
-------------------------------

Release 1.2 is the function of release 1.1, the WAY_DISABLE register included,
laid out afresh in a smaller outline (*uvira-lsu specification*, section Compact
derivative (release 1.2)). Its ports, their meaning and timing, its registers,
its modes and its constraints are those of release 1.1, and every section above
holds for it except the outline, the pin and tap places, the grid and the
figures measured on its layout, which this section gives. The figures are from
the layout of run compact-03 as signed off in run signoff-05.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 2,147.04 x 1,341.90 um (2,881,113 um2, W = 1.6 H), against
2,310.72 x 1,443.96 um for releases 1.0 and 1.1: 455,474 um2 or 13.65% less.
The fuse bank keep-out is the same part as before, 346.61 x 288.79 um, and
lies at x 0 to 347.04 and y 0 to 290.46 um, rounded up to the site and row
grid. It follows the rules of section Fuse bank keep-out. Signals use Metal2
to Metal5 and the grid Metal1, Metal5 and TopMetal1, as in release 1.0, and the
LEF obstructs Metal1 to TopMetal1 over the whole block except the keep-out.

.. list-table:: Pin centres of the layout of run compact-03 (um from the southwest corner)
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Interface
     - Place
   * - west
     - fetch (``fe_flush``, ``fe_restart_*``), lowest
     - Metal3, y 303.24 to 514.92
   * - west
     - load response (``ex_rsp_*``)
     - Metal3, y 520.80 to 726.60
   * - west
     - execute request (``ex_req_*``), highest
     - Metal3, y 732.48 to 1,327.62
   * - east
     - AXI4 master read data and response (``m_axi_r*``), channel A
     - Metal3, y 999.60 to 1,198.26
   * - east
     - read and write addresses, write response (``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``), central band
     - Metal3, y 482.16 to 857.64
   * - east
     - write data (``m_axi_w*``), channel B
     - Metal3, y 141.54 to 340.20
   * - north
     - AXI4-Lite, clocks, resets, test, MBIST and scan
     - Metal2, x 11.52 to 356.16 at the edge

The west edge's order differs from release 1.0's: the request ports, whose
address fans out to every macro, stand at the top, away from the channel's
mouth beside the keep-out, and the fetch ports lowest. The north pins keep
release 1.0's order. The south edge has no pins.

Power taps of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps keep release 1.0's rule: five a rail, evenly spaced along the north
and east edges taken as one path from the northwest corner, here 697.79 um
apart. Each tap is a pair of TopMetal1 pins, 17.06 um square, with VDD 21.06 um
west of VSS, at the end of a TopMetal1 trunk of the same width. The north pins
end at the north edge, and the east pins' east sides stand 18.61 um inside the
east edge. The chip's TopMetal2 lands on each of the ten pins with TopVia2 over
the full pin area. The currents are those of sign-off's static analysis at the
power of the workload window, 47.8 mW (``views/compact/taps.csv``).

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 338.360, 1,333.370
     - 7.81
     - 359.420, 1,333.370
     - 9.71
   * - 2
     - north
     - 1,036.150, 1,333.370
     - 12.00
     - 1,057.210, 1,333.370
     - 10.18
   * - 3
     - north
     - 1,733.940, 1,333.370
     - 5.95
     - 1,755.000, 1,333.370
     - 6.21
   * - 4
     - east
     - 2,098.840, 1,046.680
     - 4.28
     - 2,119.900, 1,046.680
     - 4.18
   * - 5
     - east
     - 2,098.840, 348.890
     - 9.81
     - 2,119.900, 348.890
     - 9.57

The grid is leaner than release 1.0's, sized to half the drop limit (*uvira-lsu
specification*, section Taps and grid). Its static drop, measured as in section
Power and IR drop, is 8.45 mV on VDD and 7.87 mV on VSS at the workload's power,
and 10.56 mV and 9.84 mV at 1.25 times, against the block's share of 24 mV. The
worst point of both rails is a clock buffer at (1,380.9, 529.6) um, 11.5 um west
of the way 3 tag macro in the central band, 29 um east of the gap column and
about 750 um from the nearest tap,
where 5.8 mV of the VDD drop lies along its Metal1 rail. The chip's own network
must be budgeted to its total limit less these figures.

Clocks of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold, the 0.1 ns phase window included. The
tree is deeper than release 1.0's, so the insertion delays from the pins are
longer. On the routed layout of run signoff-05, with the flow's SPEF at the slow
corner (``make reports``, report-clocks):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - ``clk_core``
     - 6,083
     - 3.266
     - 3.459
     - 3.679
     - 0.413
   * - ``clk_cfg``
     - 60
     - 3.519
     - 3.533
     - 3.545
     - 0.026

The crossing paths keep, with the window, at least +0.092 ns of hold (fast
corner, ``clk_core`` to ``clk_cfg``) and +1.438 ns of setup (slow corner,
``clk_core`` to ``clk_cfg``) in ``func`` and ``mbist`` on the sign-off's
parasitics (report-crossings, run signoff-05). Sign-off's clock arrival at the
slow corner is 3.421 ns for ``clk_core`` and 3.437 ns for ``clk_cfg``, against
2.888 ns and 2.789 ns in release 1.1, and the chip's tree must allow for it.

Hand-off views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (``make signoff-compact`` on its own) writes the derivative's
views to ``build/compact/views/`` with the same targets as for release 1.0: GDS,
LEF, Liberty at the three corners, netlist, SPEF at three RC corners, one SDC
for each mode, the tap map and the IR summary. The LEF, the Liberty views, the
tap map and the IR summary are committed in ``views/compact/``, and the
derivative's sign-off holds them to the build. The constraints are those of
release 1.0. ``make check-views`` finds every interface figure of the Liberty
views within 8.8 ps of sign-off's flat timing at the three corners (run
signoff-05), and ``views/compact/known_differences.txt`` lists none.

The scan chains are stitched by place, so their lengths differ from release
1.1's: chains 0 to 6 hold 867 flops each but chain 3, which holds 868, and
chain 7 holds 60, 6,130 in all (scan check on the routed netlist, run
signoff-05). Shift, the memory test and the resets are as in release 1.0.


Release 1.3: the derivative's layout revised
--------------------------------------------

Release 1.3 is release 1.2's function, ports, registers, modes and constraints
in the same outline, laid out again at the causes of release 1.2's misses
(*uvira-lsu specification*, section Release 1.3: the derivative's layout revised
at its causes). Section Release 1.2: compact derivative holds for it except the
places of the two clock ports, the tap currents, the clocks' figures and the
views, which this section gives. The figures are from run signoff-06.

Pins of release 1.3
~~~~~~~~~~~~~~~~~~~

Every pin keeps release 1.2's edge, layer and order but the two clock ports,
which stand on the north edge over the middle of the gap column, on Metal2:

.. list-table:: Pin centres that differ from release 1.2 (um from the southwest corner)
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Centre
     - Note
   * - ``clk_cfg``
     - 1,249.44, 1,341.54
     - over the gap column (x 1,152.16 to 1,352.16), no macro beneath
   * - ``clk_core``
     - 1,254.72, 1,341.54
     - beside ``clk_cfg``, 5.28 um apart
   * - the other north pins
     - x 11.52 to 356.16
     - AXI4-Lite, resets, test, MBIST and scan, 121 pins 2.87 um apart, as before
       but without the clocks

The chip's clock tree must reach the block's clock ports at the middle of its
north edge; the 0.1 ns phase window of section Clocks applies there.

Power taps of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps and grid are release 1.2's. The currents of sign-off's static analysis
at the power of the workload window, 44.98 mW (``views/compact/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 338.360, 1,333.370
     - 12.42
     - 359.420, 1,333.370
     - 14.70
   * - 2
     - north
     - 1,036.150, 1,333.370
     - 13.34
     - 1,057.210, 1,333.370
     - 11.15
   * - 3
     - north
     - 1,733.940, 1,333.370
     - 3.37
     - 1,755.000, 1,333.370
     - 3.54
   * - 4
     - east
     - 2,098.840, 1,046.680
     - 2.07
     - 2,119.900, 1,046.680
     - 2.02
   * - 5
     - east
     - 2,098.840, 348.890
     - 6.29
     - 2,119.900, 348.890
     - 6.08

The static drop is 9.19 mV on VDD and 8.36 mV on VSS at the workload's power,
11.49 mV and 10.45 mV at 1.25 times, against the block's share of 24 mV. The
worst VDD point lies at (347.5, 272.2) um, beside the fuse keep-out's corner at
channel B's mouth, about 1,060 um from the nearest tap; the worst VSS point is a
clock buffer at (715.4, 320.9) um in channel B.

Clocks of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold. The tree is rooted over the gap column,
with buffers 400 um apart, and is shallower than release 1.2's. On the routed
layout of run signoff-06, with the flow's SPEF at the slow corner (``make
reports``, report-clocks):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - ``clk_core``
     - 6,083
     - 1.626
     - 1.743
     - 2.069
     - 0.443
   * - ``clk_cfg``
     - 60
     - 1.809
     - 1.811
     - 1.812
     - 0.004

The crossing paths keep, with the window, at least +0.067 ns of hold (fast
corner, ``clk_core`` to ``clk_cfg``) and +2.666 ns of setup (slow corner,
``clk_cfg`` to ``clk_core``) in ``func`` and ``mbist`` on the sign-off's
parasitics (report-crossings, run signoff-06). Sign-off's clock arrival at the
slow corner is 1.761 ns for ``clk_core`` and 1.778 ns for ``clk_cfg``, against
3.421 ns and 3.437 ns in release 1.2, and the chip's tree must allow for it.
The spread of ``clk_core`` at the registers is over the specification's
0.30 ns target: 99% of the registers lie within 0.27 ns, and the late end is
two LRU gated groups (*uvira-lsu specification*, section Release 1.3).

Hand-off views of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets and files are release 1.2's: ``make signoff`` (``make
signoff-compact``) writes the views to ``build/compact/views/``, and the LEF, the
Liberty views, the tap map and the IR summary are committed in
``views/compact/``, renewed for release 1.3; release 1.2's stay in its commit.
``make check-views`` finds every interface figure of the Liberty views within
10.9 ps of sign-off's flat timing at the three corners (run signoff-06). The
scan chains hold 867 flops each in chains 0 to 6 but chain 3, which holds 868,
and 60 in chain 7, 6,130 in all, as in release 1.2.


Release 1.4: the derivative's register arrays placed
----------------------------------------------------

Release 1.4 is release 1.3's function, ports, registers, modes and constraints
in the same outline, with the register arrays placed by plan (*uvira-lsu
specification*, section Release 1.4: the derivative's register arrays placed
by plan). Section Release 1.3: the derivative's layout revised holds for it
except the places of the AXI pins, the tap currents, the clocks' figures and
the views, which this section gives. The figures are from run signoff-07.

Pins of release 1.4
~~~~~~~~~~~~~~~~~~~

The AXI4 master's pins stay on the east edge on Metal3, in the same order
within each channel, but by channel: the read address and read channels
beside channel A, the write address, write and response channels beside
channel B, and none beside the central band. Every other pin keeps release
1.3's place.

.. list-table:: East edge of release 1.4 (pin centres, um from the southwest corner, x 2,147.04)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Ports, south to north
     - Pins
     - y
     - Release 1.3
   * - ``m_axi_wdata``, ``m_axi_wlast``, ``m_axi_wready``, ``m_axi_wstrb``,
       ``m_axi_wvalid``
     - 75
     - 140.70 to 255.36
     - 142 to 340, alone beside channel B
   * - ``m_axi_aw*``
     - 49
     - 257.04 to 331.38
     - 661 to 836, beside the band
   * - ``m_axi_b*``
     - 6
     - 333.06 to 340.62
     - 839 to 858, beside the band
   * - ``m_axi_r*``
     - 71
     - 999.18 to 1,116.36
     - 1,000 to 1,198, alone beside channel A
   * - ``m_axi_ar*``
     - 49
     - 1,118.04 to 1,198.68
     - 482 to 657, beside the band

The pitch is 1.55 to 1.68 um. The chip's AXI4 interconnect connects to the
block's east edge beside its channels A and B, and its wiring must not assume
the address channels at the middle of the edge.

Power taps of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps and grid are release 1.3's. The currents of sign-off's static analysis
at the power of the workload window, 44.86 mW (``views/compact/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 338.360, 1,333.370
     - 10.99
     - 359.420, 1,333.370
     - 13.24
   * - 2
     - north
     - 1,036.150, 1,333.370
     - 13.38
     - 1,057.210, 1,333.370
     - 11.16
   * - 3
     - north
     - 1,733.940, 1,333.370
     - 3.74
     - 1,755.000, 1,333.370
     - 3.93
   * - 4
     - east
     - 2,098.840, 1,046.680
     - 2.21
     - 2,119.900, 1,046.680
     - 2.17
   * - 5
     - east
     - 2,098.840, 348.890
     - 7.07
     - 2,119.900, 348.890
     - 6.89

The static drop is 9.19 mV on VDD and 8.15 mV on VSS at the workload's power,
11.49 mV and 10.19 mV at 1.25 times, against the block's share of 24 mV. The
worst VDD point lies in channel B's west end at (371.9, 181.8) um, beside the
response queue, 1,152 um from the nearest tap; the worst VSS point is a clock
buffer at (660.2, 495.5) um in the band.

Clocks of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold, and the tree is built as in release
1.3. On the routed layout of run signoff-07, with the flow's SPEF at the slow
corner (``make reports``, report-clocks):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - ``clk_core``
     - 6,083
     - 1.450
     - 1.570
     - 1.663
     - 0.212
   * - ``clk_cfg``
     - 60
     - 1.528
     - 1.531
     - 1.535
     - 0.007

The crossing paths keep, with the window, at least +0.114 ns of hold (fast
corner, ``clk_core`` to ``clk_cfg``) and +1.929 ns of setup (slow corner,
``clk_cfg`` to ``clk_core``) in ``func`` and ``mbist`` on the sign-off's
parasitics (report-crossings, run signoff-07). Sign-off's clock arrival at the
slow corner is 1.585 ns for ``clk_core`` and 1.514 ns for ``clk_cfg``, against
1.761 ns and 1.778 ns in release 1.3, and the chip's tree must allow for it.
The spread of ``clk_core`` at the registers, 0.212 ns, meets the
specification's 0.30 ns target.

Hand-off views of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets and files are release 1.3's, and the LEF, the Liberty views, the tap
map and the IR summary in ``views/compact/`` are renewed for release 1.4;
release 1.3's stay in its commit. ``make check-views`` finds every interface
figure of the Liberty views within 12.8 ps of sign-off's flat timing at the
three corners (run signoff-07). The scan chains hold 6,130 flops
in 8 chains, as in release 1.3, stitched by place after global placement.


Release 1.5: the 150 MHz grade
------------------------------

Release 1.5 is release 1.1's function, ports, registers and modes at 150 MHz
(``clk_core`` 6.666 ns, ``clk_cfg`` 13.332 ns), in release 1.1's die, pin
places and taps (*uvira-lsu specification*, section Release 1.5: the 150 MHz
grade). Sections Outline, pins and layers to Scan and MBIST and section Release
1.1: way disable hold for it, except the port budgets, the clocks' figures, the
tap currents and the views, which this section gives. The figures are from run
signoff-08 and from run trace-04 on the same layout.

Pins and outline
~~~~~~~~~~~~~~~~

The abstract has release 1.1's outline (2,310.72 x 1,443.96 um) and its 555
pins on the same layers with the same shapes, the ten supply pins under the taps
included: ``make fast-check-pins`` (``scripts/compare_lef_pins.py``) compares
``views/fast/uvira_lsu.lef`` with ``views/way_disable/uvira_lsu.lef`` pin by
pin and finds no difference. A chip can take either grade's abstract without
moving a wire; its timing and its tree differ, as below.

Port budgets
~~~~~~~~~~~~

Each budget is the 133 MHz one scaled by the ratio of the clocks, 133 / 150, and
counts from the mean clock arrival at the block's registers, as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Outside delay
     - 133 MHz grade
     - Clock
   * - ``ex_req_*``, ``ex_rsp_ready`` in; ``ex_req_ready``, ``ex_rsp_*`` out
     - 3.02 ns
     - 3.4 ns
     - ``clk_core``
   * - ``fe_*`` out
     - 3.46 ns
     - 3.9 ns
     - ``clk_core``
   * - ``m_axi_*`` in and out
     - 2.66 ns
     - 3.0 ns
     - ``clk_core``
   * - ``s_axil_*`` in and out
     - 5.32 ns
     - 6.0 ns
     - ``clk_cfg``
   * - ``scan_*``, ``test_mode``, ``mbist_done``, ``mbist_fail`` (``func``, ``mbist``)
     - 2.66 ns
     - 3.0 ns
     - ``clk_core``, chain 7 ``clk_cfg``

Clocks of release 1.5
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold. The grade's tree is built with buffers
400 um apart and each clock gate at the middle of its registers, so its
insertion is shorter than release 1.1's, and the chip's tree must deliver the
block's clock edges later by the difference when it takes the grade's abstract.
The Liberty views carry each grade's arcs. The mean arrival at the registers on
sign-off's parasitics (run trace-04):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, corner
     - Release 1.1
     - Release 1.5
     - Difference
   * - ``clk_core``, slow
     - 2.888 ns
     - 2.100 ns
     - -0.788 ns
   * - ``clk_core``, typical
     - 1.774 ns
     - 1.371 ns
     - -0.403 ns
   * - ``clk_core``, fast
     - 1.163 ns
     - 0.961 ns
     - -0.202 ns
   * - ``clk_cfg``, slow
     - 2.789 ns
     - 2.047 ns
     - -0.742 ns
   * - ``clk_cfg``, typical
     - 1.737 ns
     - 1.276 ns
     - -0.461 ns
   * - ``clk_cfg``, fast
     - 1.181 ns
     - 0.857 ns
     - -0.324 ns

On the routed layout with the flow's SPEF at the slow corner (``make
reports``, report-clocks), ``clk_core`` reaches its 6,083 sinks between 1.895
and 2.140 ns (spread 0.245 ns, release 1.1: 0.410 ns) through 16 to 19 levels
and 1,199 buffers and inverters (release 1.1: 28 to 36 levels, 1,787), and
``clk_cfg`` its 60 sinks between 2.075 and 2.106 ns. The crossing paths keep,
with the 0.1 ns window, at least +0.138 ns of hold (fast corner, ``clk_core``
to ``clk_cfg``) and +0.782 ns of setup (slow corner, ``clk_cfg`` to
``clk_core``) in ``func`` and ``mbist`` (report-crossings). No register, gate or
macro has an intended arrival offset.

Power taps of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps are release 1.1's. Over the macro columns the grid's TopMetal1 straps
stand at 151.2 um, twice release 1.1's pitch, and 40 um clear of the gap column
and the channel mouths; the trunks under the taps are release 1.1's. The
currents of sign-off's static analysis at the power of the workload window at
150 MHz, 52.35 mW (``views/fast/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 359.250, 1,429.745
     - 10.75
     - 391.680, 1,429.745
     - 10.97
   * - 2
     - north
     - 1,110.190, 1,429.745
     - 12.78
     - 1,142.620, 1,429.745
     - 12.71
   * - 3
     - north
     - 1,861.120, 1,429.745
     - 6.65
     - 1,893.550, 1,429.745
     - 6.84
   * - 4
     - east
     - 2,239.780, 1,126.400
     - 4.38
     - 2,272.210, 1,126.400
     - 4.29
   * - 5
     - east
     - 2,239.780, 375.465
     - 9.06
     - 2,272.210, 375.465
     - 8.82

The static drop is 6.50 mV on VDD at the workload's power and 8.13 mV at 1.25
times, against the block's share of 24 mV; the worst VDD point lies in channel B
at (837.1, 347.3) um, 30.7 um south of way 2 bank 0's macro. The west port
registers see at most 6.44 mV on VDD and 5.64 mV on VSS (report-port-ir).

Hand-off views of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets are release 1.1's: ``views/fast/`` holds the LEF, the Liberty views
at the three corners, the tap map and the IR summary, and ``make signoff`` writes
the GDS, netlist, SPEF and each mode's constraints into ``build/fast/views/``,
where sign-off holds the committed files to them. ``make check-views`` finds
every interface figure of the Liberty views within 7.8 ps of sign-off's flat
timing at the three corners (run signoff-08). The scan chains hold 6,130 flops
in 8 chains, stitched by place after global placement.

Release 1.7: the low-power part
-------------------------------

Release 1.7 is release 1.1 with less power (*uvira-lsu specification*, section
Release 1.7: the low-power part). Its function, registers, ports, port budgets,
clocks, modes, outline, pins and taps are release 1.1's, and the chip can take
it in place of release 1.1: ``make lp-check-pins`` finds its 553 signal pins
and ten supply pins identical to release 1.1's in layer, place and shape, in
the same outline of 2,310.72 x 1,443.96 um. Sections Outline, pins and layers
to Scan and MBIST and section Release 1.1: way disable hold for it, except the
clock insertion, the tap currents and the views, which this section gives. The
figures are from run lp-03s.

Clocks of release 1.7
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold. The part's tree is built with buffers
400 um apart and each clock gate at the middle of its registers, as release
1.5's, and 320 clock gates stand in it against release 1.1's 57. On the routed
layout with the flow's parasitics at the slow corner (report-clocks),
``clk_core`` reaches its 6,083 sinks between 1.944 and 2.262 ns (mean 2.105
ns, spread 0.318 ns) through 17 to 20 levels and 1,675 buffers and inverters,
and ``clk_cfg`` its 60 sinks between 2.097 and 2.142 ns. Release 1.1's mean at
the same corner is 2.888 ns for ``clk_core`` and 2.789 ns for ``clk_cfg``, so
the part's insertion is about 0.78 and 0.67 ns shorter, and a chip that takes it
in place of release 1.1 must deliver the block's clock edges later by the
difference, or retime its tree to the part's Liberty views, which carry the
part's arcs at each corner. The crossing paths keep, with the 0.1 ns window, at
least +0.120 ns of hold (fast corner, ``clk_core`` to ``clk_cfg``) and +1.593
ns of setup (slow corner, ``clk_cfg`` to ``clk_core``) in every mode
(report-crossings). No register, gate or macro has an intended arrival offset.

Power taps of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps are release 1.1's. The grid's TopMetal1 straps over the macro columns
stand at 151.2 um, 90 um clear of the gap column and the channel mouths; the
trunks under the taps are release 1.1's. The currents of sign-off's static
analysis at the power of the workload window, 35.52 mW (``views/lp/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 359.250, 1,429.745
     - 7.37
     - 391.680, 1,429.745
     - 7.57
   * - 2
     - north
     - 1,110.190, 1,429.745
     - 10.18
     - 1,142.620, 1,429.745
     - 10.10
   * - 3
     - north
     - 1,861.120, 1,429.745
     - 3.69
     - 1,893.550, 1,429.745
     - 3.74
   * - 4
     - east
     - 2,239.780, 1,126.400
     - 2.07
     - 2,272.210, 1,126.400
     - 2.08
   * - 5
     - east
     - 2,239.780, 375.465
     - 6.28
     - 2,272.210, 375.465
     - 6.12

The static drop is 5.38 mV on VDD and 5.82 mV on VSS at the workload's power,
and 6.73 and 7.27 mV at 1.25 times, against the block's share of 24 mV. The
west port registers see at most 4.83 mV on VDD and 4.76 mV on VSS
(report-port-ir). The part draws 29.6 mA a rail over the power virus, against
release 1.1's 38.7 mA.

Hand-off views of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/lp/`` holds the LEF, the Liberty views at the three corners, the tap
map and the IR summary, and ``make signoff`` writes the GDS, netlist, SPEF and
each mode's constraints into ``build/lp/views/``, where sign-off holds the
committed files to them. ``make check-views`` finds every interface figure of
the Liberty views within 9.4 ps of sign-off's flat timing at the three corners.
The scan chains hold 6,130 flops in 8 chains, as in release 1.1, and every clock
gate, the 243 that synthesis infers included, has its test enable on
``scan_en``.

Release 1.6: the 32 KB derivative
---------------------------------

Release 1.6 is release 1.1's function, ports and modes with a 32 KB cache of
512 sets (*uvira-lsu specification*, section Release 1.6: the 32 KB
derivative). Its ports, port budgets, clocks and modes are release 1.0's, and
sections Outline, pins and layers to Scan and MBIST and section Release 1.1:
way disable hold for it, except the outline, the pin and tap places, the
figures measured on its layout and the views, which this section gives. The one
register change is PARITY_LAST, whose bit 11 holds set bit 8 (*uvira-lsu
interface*, section 32 KB derivative (release 1.6)). The figures are from run
32k-09, reproduced in run signoff-09.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 2,806.56 x 1,753.92 um (4,922,482 um2, W = 1.6 H). The fuse bank
keep-out lies at x 0 to 421.44 and y 0 to 350.94 um, 0.15 W by 0.2 H rounded up
to the site and row grid, and follows section Fuse bank keep-out. Signals use
Metal2 to Metal5 and the grid Metal1, Metal5 and TopMetal1, and the LEF
obstructs Metal1 to TopMetal1 over the whole block except the keep-out. The
abstract has 553 signal pins and the ten supply pins under the taps.

.. list-table:: Pin centres of the layout of run 32k-09 (um from the southwest corner)
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Interface
     - Place
   * - west
     - execute request (``ex_req_*``), lowest
     - Metal3, y 364.98 to 1,162.98
   * - west
     - load response (``ex_rsp_*``)
     - Metal3, y 1,170.54 to 1,446.90
   * - west
     - fetch (``fe_flush``, ``fe_restart_*``), highest
     - Metal3, y 1,454.88 to 1,738.80
   * - east
     - AXI4 master read data and response (``m_axi_r*``), channel A
     - Metal3, y 1,340.64 to 1,538.46
   * - east
     - read and write addresses, write response (``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``), central band
     - Metal3, y 627.06 to 1,125.18
   * - east
     - write data (``m_axi_w*``), channel B
     - Metal3, y 214.20 to 412.02
   * - north
     - AXI4-Lite, clocks, resets, test, MBIST and scan
     - Metal2, x 13.92 to 953.28 at the edge

The pins keep release 1.0's order and edges. The south edge has no pins.

Clocks of release 1.6
~~~~~~~~~~~~~~~~~~~~~

The clock rules of section Clocks hold. The tree is built with buffers 400 um
apart and each clock gate at the middle of its registers, as in release 1.5.
One arrival offset is intended inside the block: each macro's capture
registers are clocked 0.20 to 0.30 ns after the macro, by buffers in front of
their clock gate, and no port register or macro moves for it. The mean arrival
at the registers on sign-off's parasitics, which the port budgets count from:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - ``clk_core``
     - ``clk_cfg``
     - Release 1.1, ``clk_core``
   * - slow
     - 2.073 ns
     - 1.982 ns
     - 2.888 ns
   * - typical
     - 1.299 ns
     - 1.230 ns
     - 1.774 ns
   * - fast
     - 0.864 ns
     - 0.818 ns
     - 1.163 ns

On the routed layout with the flow's SPEF at the slow corner (report-clocks),
``clk_core`` reaches its 7,898 sinks between 1.912 and 2.354 ns (spread
0.442 ns with the capture groups' offset) through 16 to 20 levels, 1,994
buffers and inverters and 89 clock gates, and ``clk_cfg`` its 60 sinks between
2.015 and 2.032 ns. The crossing paths keep, with the 0.1 ns window, at least
+0.125 ns of hold (fast corner, ``clk_core`` to ``clk_cfg``) and +1.252 ns of
setup (slow corner, ``clk_cfg`` to ``clk_core``) in ``func`` and ``mbist``.

Power taps of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

The taps keep release 1.0's rule: five a rail along the north and east edges
taken as one path from the northwest corner, here 912.1 um apart. Each tap is a
pair of TopMetal1 pins, 34.53 um square, with VDD 38.53 um west of VSS, at the
end of a TopMetal1 trunk of the same width. The chip's TopMetal2 lands on each
of the ten pins with TopVia2 over the full pin area. The currents are those of
sign-off's static analysis at the power of the workload window, 50.53 mW
(``views/32k/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 436.780, 1,736.655
     - 12.37
     - 475.310, 1,736.655
     - 12.65
   * - 2
     - north
     - 1,348.880, 1,736.655
     - 15.97
     - 1,387.410, 1,736.655
     - 16.52
   * - 3
     - north
     - 2,260.970, 1,736.655
     - 4.24
     - 2,299.500, 1,736.655
     - 9.75
   * - 4
     - east
     - 2,723.420, 1,368.140
     - 2.51
     - 2,761.950, 1,368.140
     - 1.23
   * - 5
     - east
     - 2,723.420, 456.045
     - 7.02
     - 2,761.950, 456.045
     - 1.96

The static drop is 6.80 mV on VDD and 7.74 mV on VSS at the workload's power,
8.50 and 9.68 mV at 1.25 times, against the block's share of 24 mV; the worst
point of both rails lies beside tag macro 1's east edge at (1,722.4, 649.8) um.
The west port registers see at most 6.52 mV on VDD and 6.42 mV on VSS at the
workload's power (report-port-ir).

Hand-off views of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/32k/`` holds the LEF, the Liberty views at the three corners, the tap
map and the IR summary, and ``make signoff`` writes the GDS, netlist, SPEF and
each mode's constraints into ``build/32k/views/``, where sign-off holds the
committed files to them. ``make check-views`` finds every interface figure of
the Liberty views within 3.1 ps of sign-off's flat timing at the three corners
but one: the setup of the AXI4-Lite inputs at the slow corner, which the view
gives 43.5 ps worse than the flat timing (4.627 against 4.671 ns), because the
input wire of ``s_axil_araddr[4]``, 1,244 um from its pin to its buffer, is
lumped into the pin there. A chip timed with the view keeps that margin. The
scan chains hold 7,945 flops in 8 chains, stitched by place after global
placement; the memory test takes 10,253 cycles from the edge that takes
MBIST_START to the first edge that samples ``mbist_done`` high and 10,766 to the
first that samples ``ex_req_ready`` high (10,257 and 10,770 as the testbench
counts them).

Release 1.6.1
~~~~~~~~~~~~~

Release 1.6.1 is release 1.6 with each signal port's buffer at its pin; its
outline, pins and taps are release 1.6's. From release 1.6.1 on, every signal port's buffer stands within 17 um of its
pin, and ``make check-views`` finds every interface figure of the Liberty views
within 8.1 ps of sign-off's flat timing at the three corners (run 32k-11).

The power-tap table of release 1.6 takes release 1.6.1's currents from
``views/32k/taps.csv`` (run 32k-11, 50.50 mW): VDD 12.46, 15.94, 4.21, 2.52 and
6.96 mA and VSS 12.68, 16.49, 9.70, 1.26 and 1.95 mA for taps 1 to 5, and the
drop sentence reads 7.20 mV on VDD and 8.34 mV on VSS at the workload's power,
9.00 and 10.43 mV at 1.25 times, with VDD's worst point at a clock buffer at
(1,756.1, 649.7) um and VSS's at (1,979.5, 721.6) um; the west port registers
see at most 6.40 mV on VDD and 6.26 mV on VSS. The clock figures of that section
read, on the flow's SPEF at the slow corner, 1.850 to 2.350 ns over 1,771
buffers and inverters for clk_core and 1.912 to 1.936 ns for clk_cfg, and the
crossings +0.142 ns of hold and +1.610 ns of setup (run 32k-11).
The table of mean arrivals at the registers (sign-off's parasitics) reads for
release 1.6.1, clk_core and clk_cfg: slow 1.998 and 1.868 ns, typical 1.250 and
1.169 ns, fast 0.836 and 0.788 ns (run 32k-11).

Releases 1.0.2 to 1.7.2
-----------------------

Releases 1.0.2, 1.1.2, 1.4.2, 1.5.2, 1.6.3 and 1.7.2 are releases 1.0.1, 1.1.1,
1.4.1, 1.5.1, 1.6.2 and 1.7.1 with the register block's write path that section
Resets above states (*uvira-lsu specification*, section Releases 1.0.2 to
1.7.2). Each keeps its predecessor's ports, outline, pins, taps, modes,
constraints and port budgets, and each is laid out afresh, so its views replace
its predecessor's in ``views/`` and a chip retimes its tree to them. A register
write is answered three ``clk_cfg`` cycles later than in releases 1.0.1 to
1.7.1. The pins of each release's abstract equal its predecessor's, and those of
releases 1.1.2, 1.5.2 and 1.7.2 equal release 1.0.2's (``make eco-check-pins``,
``fast-check-pins`` and ``lp-check-pins`` in run signoff-12). Releases 1.0.2,
1.4.2 and 1.6.3 were held to releases 1.0.1, 1.4.1 and 1.6.2 with the same
script (``scripts/compare_lef_pins.py``, 555 pins each, 0 faults).

The tap currents and drops below come from each release's tap map and IR
summary (``taps.csv`` and ``ir_summary.txt`` of its views), at the workload's
power from sign-off's typical corner, with the drops also at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 10 11 31 31 17

   * - Release
     - Power
     - VDD taps 1 to 5 (mA)
     - VSS taps 1 to 5 (mA)
     - Drop at 1.25 times, VDD and VSS
   * - 1.0.2
     - 47.96 mW
     - 9.04, 14.40, 5.06, 2.76, 8.71
     - 9.24, 14.39, 5.20, 2.77, 8.37
     - 6.12 and 5.68 mV
   * - 1.1.2
     - 44.90 mW
     - 8.53, 11.38, 5.78, 3.71, 8.02
     - 8.74, 11.29, 5.94, 3.65, 7.79
     - 9.01 and 8.65 mV
   * - 1.4.2
     - 45.34 mW
     - 11.25, 13.43, 3.77, 2.24, 7.10
     - 13.56, 11.27, 3.94, 2.17, 6.85
     - 11.27 and 10.02 mV
   * - 1.5.2
     - 51.91 mW
     - 11.25, 14.85, 5.54, 3.15, 8.46
     - 11.55, 14.69, 5.68, 3.14, 8.19
     - 9.34 and 7.75 mV
   * - 1.6.3
     - 50.32 mW
     - 11.96, 15.93, 4.33, 2.60, 7.11
     - 12.28, 16.45, 9.90, 1.29, 2.00
     - 9.34 and 10.19 mV
   * - 1.7.2
     - 36.03 mW
     - 7.29, 10.13, 3.83, 2.11, 6.67
     - 7.53, 10.00, 3.87, 2.12, 6.50
     - 7.97 and 7.62 mV

Release 1.6.4
-------------

Release 1.6.4 replaces release 1.6.3. Its ten tap pins and the TopMetal1
trunks under them are 30 um wide in place of 34.53 um, since the kit's rules
ask for slits in TopMetal1 wider than 30 um (rule Slt.c.TM1). Each pair keeps
its inner edges 4 um apart, so each pin's centre moves 2.27 um away from its
pair's: VDD stands 34 um west of VSS, and the chip's TopMetal2 lands on each
pin with TopVia2 over the full 30 um square. Its 553 signal pins, outline,
modes, constraints and port budgets are release 1.6.3's
(``scripts/compare_lef_pins.py`` against release 1.6.3's abstract: only the
VDD and VSS pins differ). At the workload's power of 50.74 mW
(``views/32k/taps.csv``):

.. list-table::
   :header-rows: 1
   :widths: 6 10 24 18 24 18

   * - Tap
     - Edge
     - VDD pin centre (um)
     - VDD current (mA)
     - VSS pin centre (um)
     - VSS current (mA)
   * - 1
     - north
     - 439.050, 1,738.920
     - 12.33
     - 473.050, 1,738.920
     - 12.40
   * - 2
     - north
     - 1,351.140, 1,738.920
     - 16.00
     - 1,385.140, 1,738.920
     - 16.51
   * - 3
     - north
     - 2,263.240, 1,738.920
     - 6.26
     - 2,297.240, 1,738.920
     - 9.87
   * - 4
     - east
     - 2,732.480, 1,368.140
     - 1.87
     - 2,766.480, 1,368.140
     - 1.39
   * - 5
     - east
     - 2,732.480, 456.045
     - 5.83
     - 2,766.480, 456.045
     - 2.12

The static drop at 1.25 times the workload's power is 9.53 mV on VDD and
10.45 mV on VSS (release 1.6.3: 9.34 and 10.19 mV), against 24 mV.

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
