fast-09: a wider east strip (not kept)
======================================

On fast-06, both macro columns and the tags moved 10 um west
(``EAST_STRIP = 10``), aimed at the strip between the east column and the
die's edge, whose 33 tracks a gcell edge the router filled in fast-03 to
fast-06. The strip became 20.4 um wide. The north pins were held at release
1.1's places by a span given to the pin script (a local change, not committed),
since they are spread over the west region, which the move narrows::

    Total          2297726        593082           25.81%             1 /  0 /  2
    [INFO FLW-0975] route ECO: worst setup slack -0.135 ns at 1.155 times the extracted load
    [INFO FLW-0959] gap column: 2 tracks of overflow on 2 gcell edges (vertical 0, horizontal 2)

The east strip kept no overflow, but 2 tracks appeared at the gap column's
edges beside way 1's row, 3 before detailed routing, and the gap-column report
failed. The move also puts north pins over the west column's halo and needs the
floorplan check's flush east column and north-pin span relaxed. Not kept.
