dev-05: rail along the fuse keep-out
====================================

The full grid check after detailed placement failed in the first row above
the fuse keep-out.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (37.920um, 294.620um) - (39.840um, 295.060um), layer: Metal1.

The keep-out ended on a row edge (0.2 H = 294.84 um), and its Metal1
obstruction covered half of the rail along that edge, so the grid generator
dropped the rail over the whole width of the keep-out. Moving the edge 0.3 um
down still lost the rail to the Metal1 spacing rule. The keep-out now ends
0.6 um short of the first row edge at or above 0.2 H (rail half width 0.22 um
and wide-metal spacing 0.22 um, rounded up), and the rows below are cut back
to the keep-out's east edge.

This run is the state handed over for the real netlist: the floorplan check
passes every item, and moving u_data_w1_b0 60 um east makes it fail on the
column alignment and on the gap column (60.32 um against 120 um).

Not checked: routing, the clock tree and IR drop. Congestion (19% of the die
over capacity) and slack (-2.61 ns) belong to the development netlist's random
wiring and say nothing of the design.

=========================================  ===============  ===============
                                           dev-04           dev-05
=========================================  ===============  ===============
keep-out top edge                          294.84 um        298.02 um
grid check after detailed placement        fail (VDD)       pass
floorplan check                            pass             pass
=========================================  ===============  ===============
