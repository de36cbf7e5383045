32k-01: trial of the 32 KB derivative
=====================================

The patched RTL of the derivative (the patches of ``32k/`` on release 1.1's
sources) synthesized with release 1.0's constraints and the 512-deep macros
(``make 32k-synth``), then laid out through placement, the clock tree and
global routing in a first outline, with release 1.5's layout settings and
release 1.0's floorplan, before the plan. Threads pinned at 8.

Synthesis and outline
---------------------

::

    instances 43072
    buffers 3597
    registers 7946
    macros 12

``flow/outline.py`` on that netlist, at 52% planned utilization and
W = 1.6 H::

    cells after scan swap                                                824530 um2
    tree and repair        15% of cells                                  123680 um2
    hold cells             2176 macro input pins x sg13g2_dlygate4sd3_1  35533 um2
    macros                 12                                            1519699 um2
    die                    W = 1.6 H, core on sites and rows             2806.56 x 1753.92 um
    utilization now        cells after swap and macros                   48.6%
    utilization planned    with allowances                               51.9%
    central band                                                         459.9 um
    west region            core less 2 x 784.48 and 200 gap              1017.4 um = 0.363 W

Timing by path class
--------------------

``make 32k-trial-trace`` timed the placed database (``3_place.odb``) with ideal
clocks and the placement's wire estimate, and ``make 32k-trial-trace-cts`` the
clock tree stage (``4_cts.odb``) after its repair, with the propagated tree, in
each mode at each corner. Setup in ``func`` at the slow corner (``mbist`` gives
the same paths; ``shift`` and the other corners fail nothing but the reset's
release at placement):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement: failing, worst (ns)
     - After the tree: worst (ns)
   * - reset release into asynchronous resets
     - 340, -3.842 (91 cells, a chain of buffers)
     - over +0.5
   * - load word into ``s4_word``
     - 21, -0.783
     - over +0.5
   * - miss table
     - 6, -0.528
     - over +0.5
   * - memory-test compare
     - 1, -0.418 (13 cells, before repair)
     - over +0.5
   * - store-to-load forwarding
     - 8, -0.059
     - over +0.5
   * - clock-gate enables
     - 0, +0.093
     - over +0.5
   * - tag compare, pick and restart-PC select
     - 0, +0.140
     - over +0.5
   * - macro read into its capture register
     - 0, +0.160
     - +0.005 (macro clock 2.372, capture clock 2.143 ns)
   * - macro inputs
     - 0, +0.276
     - over +0.5
   * - ports
     - none under +0.5
     - +0.410 (``m_axi_rid`` to ``beat_word``)

The same trace on release 1.5's placed database at its own constraints
(6.666 ns) fails the same classes by similar amounts: the reset's release
-1.338 ns on 233 endpoints, the memory-test compare -0.125, the load word
-0.129 and the miss table -0.025 ns. Those are repaired after the tree, as the
trial's are. The reset's chain comes from the floorplan's repair of the
unbuffered reset net (``u_reset_core.release_n`` to every register, -97 ns
before placement).

After the tree the macro read is the one class under +0.4 ns. Its worst path
spends 6.811 ns in the macro (the read at its load with the late derate) and
has its capture register clocked 0.229 ns before the macro. The memory-test
compare starts at the capture registers, not at the macros, and is met by over
+0.5 ns. Hold at every corner meets the repair's margin of 0.15 ns.

Global route
------------

::

    Metal2          716048        126534           17.67%             0 /  3 / 157
    Metal3          687386        171164           24.90%             1 /  0 / 32
    Metal4          718494        182557           25.41%             0 /  2 / 90
    Metal5         1156202        252544           21.84%             1 /  0 / 21
    Total          3278130        732799           22.35%             2 /  5 / 300

By region (``scripts/trace_overflow.tcl``)::

    overflow: 300 tracks on 118 gcell edges
    overflow: band horizontal                         50
    overflow: band vertical                            1
    overflow: channel-A horizontal                     3
    overflow: channel-B vertical                       6
    overflow: east-strip vertical                    213
    overflow: row-w1 vertical                          9
    overflow: row-w2 vertical                         17
    overflow: west vertical                            1

The east strip's overflow lies beside the rows of ways 1 and 2 (35 tracks over
on each gcell edge at y 1,100 to 1,300 um, 21 at y 450 to 650 um). Its nets are
the write-back select's, from the capture registers of ways 1 and 2 (for
example ``g_data_capture[3]`` and ``[5]``) through their select gates to the
write data and its output buffers beside channel B, which run north and south
in the 10 um between the east column and the core edge past rows that are now
191 um tall. The band's overflow lies between the east tag pair, 77 um apart,
where the tag capture registers of ways 2 and 3 and the refill's write-back
buffer cross to the west. The detailed router ended with no violation.

Decided
-------

The macro read is the class to plan for, by the capture clock's arrival and
not by logic; the memory-test compare needs no register. The floorplan needs a
passage at the east edge past the rows and more room between the tag pairs
(run 32k-02).
