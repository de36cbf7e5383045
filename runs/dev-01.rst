dev-01: first floorplan and power grid
======================================

The run used a development netlist made before the RTL existed: the real top
ports, the twelve macros under their final instance names, 5,830 flops and
about 27,000 generated logic cells. Its wiring is random, so only the
floorplan, the pins and the grid were judged.

The grid stage stopped twice.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 744.4400) - (2348.6400, 763.7800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The Metal5 straps of the core grid lay over the Metal1 rails. Under a strap
of one net, the rail vias of the other net up to TopMetal1 had no room, and
the generator reported the rows beneath each strap pair as channels it could
not repair. The straps were moved to run mid-row, between the rails, with a
spacing of 1.78 um so that both straps of a pair sit mid-row. The rail vias
then pass beside them and no channel is left.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 652 part(s) with 652 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The 652 parts were tie cells that the floorplan step had put at the macro
pins (A_DLY and A_BIST_BM), outside any row. They are legalized in
placement, so the floorplan check now ignores unplaced and unfixed cells
(check_power_grid -floorplanning), and a full check follows detailed
placement.

The data macros' VDD! pins cover only the 38.8 um next to the pin edge and
VDDARRAY! the rest, so each macro needs Metal5 of VDD over both bands. The
macro grid (pitch 30.24 um) puts at least one VDD strap over each band in
both orientations.

============================  ===========  =========
check                         before       after
============================  ===========  =========
channels left by the grid     44           0
supply parts cut off (VDD)    652          0
============================  ===========  =========
