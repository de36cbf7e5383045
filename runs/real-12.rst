real-12: global-route overflow at the macro pin corners
=======================================================

The signed-off layout (signoff-02) left 8 tracks of overflow on 8 gcell edges
in the first global route, one track each, and 12 at the end of the global
route step. The router's gcells are 7.2 um square from the die origin. Three
of the eight edges lay at pin corners, where the pins of bit 0 sit 3.3 to
4.3 um from the macro's end:

- Metal2, vertical, into gcell (532.8, 374.4) at the southwest corner of
  u_data_w2_b0 (A_DIN[0], A_BIST_DIN[0]), capacity 4 and usage 5;
- Metal2, vertical, into gcell (1555.2, 820.8) at the southwest corner of
  u_tag_w2, capacity 4 and usage 5;
- Metal5, horizontal, gcell (1548.0, 612.0) at the northwest corner of
  u_tag_w3, capacity 15 and usage 16, which carried the hold buffers' wires to
  A_DIN[10], [14], [15] and [19] along the pin edge.

The other five were on Metal3 in the channels within 100 um of the west ends
of u_data_w2_b0, u_data_w2_b1 and u_data_w1_b1, each on a gcell column of a
TopMetal1 strap pair, where the grid's stacked vias down to the rails leave
22 or 23 horizontal tracks of the 25 elsewhere.

The pin corners had one cause. Each macro row's pin edge cuts a gcell, and the
pins lie in that gcell. The macros covered 3.60 um of it in way 2, 3.96 um at
tags 0 and 2, 5.74 um at tags 1 and 3, 5.38 um in way 1 and 5.94 um in way 0.
In way 2 and at tag 2 the vertical edges into that gcell had 3 or 4 tracks,
against about 24 in the open, and the pins, five for each bit every 11.24 um,
take about 3.2 a gcell, so any wire that passed the corner overflowed. At
tag 3 the pin gcell had only Metal5 left along the edge. Way 3, whose macros
cover 0.52 um of the gcell, had no overflow.

Attempt 1 moves each row by up to four rows so that its macros cover 0.5 to
1.8 um of the pin gcell. Way 1 moved down 3.78 um and way 2 down 11.34 um, and
the tags follow them. Way 0 stays, as no position within four rows fits under
the core's top edge. Channel A is now 251.66 um, the band 455.78 um and
channel B 236.54 um, against 247.88, 448.22 and 247.88 um. The floorplan check
passed and both supply nets were connected. The three corner overflows were
gone, and 4 tracks were left: three horizontal ones on the first strap column
inside the channel mouths at u_data_w2_b0 (547.2, 338.4) and u_data_w1_b1
(1526.4, 1101.6 and 1108.8), and one on Metal4 at the northeast pin corner of
u_data_w1_b1 by the die's east edge (2296.8, 1051.2). West of the strap
column, the rows under the pin edge carry 25 or 26 wires of 26.

Attempt 2 added blockages at 45% density over 100 by 70 um at the pin corners
that meet the west region or the gap column. The wirelength rose by 7.6% and
the overflow to 17 tracks, now in the tag 2 and 3 strip and in the middle of
channel B, so it was dropped. Attempt 3 took the Metal3 reserve from 0.3 to
0.25 on top of attempt 1. The first route again left 4 tracks, at the same
two channel mouths and the east edge, so that change was dropped too: it
takes reserve from the detailed router and does not fix the mouths.

Attempt 1 is kept. A repeat gave the same database. The row table and the tag
positions in the specification's floorplan section still give the old rows, and
the tag strip is now 213.86 um tall, against 206.30 um there.

==========================================  ========  =========  =========  =========
figure at global route                      before    attempt 1  attempt 2  attempt 3
==========================================  ========  =========  =========  =========
overflow, first route (tracks)              8         4          17         4
overflow, end of the step (tracks)          12        6          3          4
overflow at pin corners (first route)       3         1          1          1
setup WNS, slow corner (ns)                 +0.489    +0.471     +0.711     +0.522
hold WNS (ns)                               +0.101    +0.100     +0.100     +0.100
wirelength (m)                              5.28      5.20       5.60       5.27
==========================================  ========  =========  =========  =========

From the floorplan and global route logs of attempt 1::

   [INFO FLW-0904] way 0 kept, pin edge 5.94 um into its gcell
   [INFO FLW-0903] way 1 moved -1 rows, pin edge 1.60 um into its gcell
   [INFO FLW-0903] way 2 moved -3 rows, pin edge 0.54 um into its gcell
   [INFO FLW-0903] tags 0 and 2 moved 0 rows, pin edge 0.54 um into its gcell
   [INFO FLW-0903] tags 1 and 3 moved 0 rows, pin edge 1.60 um into its gcell
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   Total          2365048        587563           24.84%             2 /  1 /  4

The remaining overflow lies where the east-west wiring into the channel mouths
meets the first strap column. Clearing it needs fewer stacked vias there or
a shifted strap pitch, which are grid changes that need a new drop analysis,
and neither was tried. The runs stopped at global route, so the detailed
router, the later repairs and sign-off were not run on the moved rows.

These attempts ran on the netlist of the signed-off layout. The netlist of the
phase-window constraints (32,167 instances) was then laid out with and
without attempt 1, through detailed routing:

==========================================  ==============  ==============
figure at global route                      rows in place   attempt 1
==========================================  ==============  ==============
overflow, first route (tracks)              22              135
overflow, end of the step (tracks)          21              80
==========================================  ==============  ==============

With attempt 1 the overflow gathered at the channel mouths of the east column
(x 1,526 to 1,541 um, 55 edges) and along the east edge beside u_data_w1_b1
(17 vertical edges). With the rows in place it lies only at the channel
mouths, on the first strap column. Attempt 1 was therefore reverted. Every
edge that global routing leaves over its adjusted capacity still has free
tracks (GRT-9010), and the detailed router finished without a violation in
both layouts.
