32k-04: column straps clear of the east tag pair's passage
==========================================================

Aimed at the cause traced in run 32k-03, the stacked vias of the strap pair at
86 um from the east column's edge in the west end of the east tag pair's
passage: ``GRID_MOUTH_CLEARANCE`` 90 in place of 40, which leaves four strap
pairs a column, the outer ones 162 um from the column's edges (x 2,113 um in
the east column). Everything else as run 32k-03.

Overflow: 11 tracks, 10 of them on horizontal edges at x 1,987 to 2,001 um,
y 814 to 929 um, the passage's west entrance at the east tags' west edge
(x 1,992 um), capacity 25 and usage 26 to 27; 1 at the gap column's east edge.
The capacity at the strap's old place rose from 22 to 25, and the wiring
through the passage (tag capture registers of ways 2 and 3, write-back line and
buffer, miss-table victim tags) then filled the passage's entrance itself: 123
um between the tags is too short for it. The route ECO: -0.065 ns, +0.129 ns
after resizing 9 cells. The straps stay at the wider clearance; next, a taller
passage (run 32k-05).
