dev-04: Metal5 straps kept out of the channels
==============================================

The core grid's Metal5 straps ran through channels A and B, the central band
and the gap column, where they take horizontal tracks from the way select and
the capture wiring (a known risk of the specification). In the channels the
rails are fed by the TopMetal1 straps every 75.6 um, and the macro rows'
Metal5 already links those straps, so the core grid's Metal5 is needed only
in the west region, where it joins the first trunk to the straps around it.

A temporary Metal5 obstruction over a channel kept the straps out but also
removed every rail via under it (0 vias left in a 700 x 200 um test area), so
the straps are instead cut back after the grid is built: each core strap ends
at its last TopMetal1 crossing west of the west column, and the crossings east
of it are removed. Both rails still pass check_power_grid.

======================================  ==============  ==============
                                        dev-03          dev-04
======================================  ==============  ==============
core Metal5 strap pieces east of west   4,387           0
die area over routing capacity          22%             20%
======================================  ==============  ==============
