real-01: first placement of the synthesized netlist
===================================================

The first netlist from synthesis (36,795 cells, 6,431 flops) gave a die of
2,364.96 x 1,477.98 um at 52.0% planned utilization (47.9% of cells after the
scan swap and macros, the rest the allowances for the tree, repair and hold
cells). The floorplan, grid and scan scripts ran unchanged: 6,431 flops
swapped, eight chains stitched (seven of 911 or 912 flops on clk_core, one of
53 on clk_cfg), five synchronizer pairs kept together, both rails connected
after detailed placement, and every item of the floorplan check passed.

Global routing at placement showed the gap column as the bottleneck that the
specification's review foresaw, with nearly all overflow on the vertical
layers.

.. code-block:: text

   Metal2          220668         94447           42.80%             0 / 14 / 10633
   Metal4          506457        178937           35.33%             0 /  7 / 5339
   Total          1762012        713151           40.47%            15 / 21 / 18978
   Tightest area (1425.6, 1036.8) (1454.4, 1065.6) um: 139% of what detailed routing can fill

About 280 to 350 wires on each of Metal2 and Metal4 cross the rows of ways 1
and 2 in the gap, which has 247 tracks a layer, and the Metal2 adjustment of
0.65 leaves only a third of those to global routing. The worst setup path
(-0.90 ns) is the recovery of the capture flops from test_mode through the
reset bypass, which the flow's constraints leave free with a 3.0 ns input
delay; hold into the macros' A_DIN (-0.20 ns) is left to the repair after the
clock tree.
