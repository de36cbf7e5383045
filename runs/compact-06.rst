compact-06: the west region held thinner beside the keep-out
============================================================

Two runs tried to cut the traffic through channel B's 60 um mouth by placing
less logic beside it, with compact-03's rows and pins. A partial placement
blockage held the west region from the keep-out's top to the way 2 row's top
(x 10.08 to 357.68 um, y 290.46 to 470.32 um) to 30% at global placement, as
the tag strips are held, and was removed before detailed placement. The second
run added a placement density of 0.55 in place of 0.60.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-03
     - compact-06, blockage
     - compact-06, blockage and density 0.55
   * - overflow at the end of global routing
     - 540 tracks on 248 edges
     - 1,525 tracks on 1,203 edges
     - 4,144 tracks on 3,107 edges
   * - at channel B's mouth beside the keep-out, after repair
     - 187
     - 120
     - not binned
   * - at the east column's mouth onto the gap column, channel B
     - 30
     - 735
     - not binned
   * - setup at global route
     - +0.04 ns
     - not recorded
     - -3.85 ns TNS

The blockage thinned the mouth's traffic by a third, but the logic that it
pushed out settled at the east column's mouth onto the gap column, where the
read data of all eight capture registers meets the way select: in compact-03
the capture flops of way 0 bank 0 stood at about (534, 322) um, in channel B,
and their outputs went to gates at about (1,500, 245) um. Neither setting was
kept.

With compact-02, -04 and -06, three different changes aimed at the overflow
left by compact-03 each raised it, because each moved the point where the
captured data of all ways meets. compact-03 is the derivative's layout, and
its 540 tracks of global-route overflow are listed as unmet. The detailed
router ends with no violation on it, as on every run here.
