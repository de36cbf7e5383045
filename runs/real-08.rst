real-08: first routed layout at SB_DEPTH 2, and the first whole sign-off run
============================================================================

The SB_DEPTH 2 netlist (commit 34bc290) went from synthesis to GDS in about five
minutes, with timing repair after the clock tree against port budgets read from
the built tree. The detailed router ended with no violation. The whole sign-off
run on this layout passed lock, design, size, structure, equiv, bench, crossings,
placement, antenna, grid, parasitics, corners, routing, power, macros,
exceptions, constrained, clocks, sdc, gatesim and lvs. MBIST passed on all twelve
macros in the gate simulation of the final netlist (gatesim, 18 of 18).

What failed, with the sign-off's own lines::

   fail setup/func/slow_1p08V_125C: -0.90622 ns, u_data_w1_b1.u_macro/A_DOUT[37] to
        u_mbist.mismatch_data[14]$_DFF_PP0_/D; 48 of 14155 endpoints miss
   fail port_buffers: 6 ports meet logic with no buffer or pad between: s_axil_araddr[2],
        s_axil_araddr[6], scan_out[0], scan_out[1], scan_out[3] and 1 more
   error drop/VDD: power.sources: ['TopMetal1', 370.29, 1465.98] lies on no wire of VDD
   fail all: 56.667 % (at least 85), 17 of 30 caught (mutants)

The memory test compared straight from the macro outputs, which the RTL then
moved behind the capture registers. The port buffers had been taken out again
by timing repair, or never put in for the scan outputs, which were constant
when the flow buffered its ports; they are now added after the tree and kept.
The tap coordinates still named the outline of the SB_DEPTH 4 netlist.

The design-rule run had not ended after 80 minutes. Its wells deck flagged 1,036
NW.b1 shapes, every one inside eight of the twelve SRAM macros (the tag macros
and the data macros of ways 1 and 2), and its back-end deck flagged the two
east tap pins of each rail as off the manufacturing grid. The same deck finds
nothing on the macro's own GDS alone. The tap pins are now snapped to the grid.
Run real-10 later found that these NW.b1 markers lie in the copy of the layout
that the sign-off writes for the decks, with the macros as black boxes, and not
in the merged GDS, which the same deck finds clean.

Global routing overflowed by 2,281 tracks before repair, 84% of it in the
120 um gap column, which the detailed router nevertheless routed clean.

=======================  =====================
figure                   real-08
=======================  =====================
instances (synthesis)    31,441
WNS, flow estimate       -0.76 ns
setup slack, sign-off    -0.906 ns
hold slack, sign-off     met
global route overflow    2,281 tracks
router violations        0
design area              1,645,674 um2 (51%)
=======================  =====================
