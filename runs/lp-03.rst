lp-03: column straps clear of the channel mouths
================================================

Aimed at the cause traced in run lp-02, the stacked vias of the west column's
last strap pair at x 1,222.8 um, 93 um from the gap column, in the channel
between the rows of ways 2 and 3: ``GRID_MOUTH_CLEARANCE`` 90 in place of 40,
which leaves four strap pairs a column, the outer ones 162 um from the
columns' edges (x 1,147.2 um in the west column), as in the 32 KB derivative.
Everything else as run lp-02.

The full global route has no overflow (GRT-0096, 0 tracks on every layer; run
lp-02 had 2). The incremental routes after the global route's repairs leave
more: 1 track after ``repair_design``, 5 after ``repair_timing``, which put 309
hold buffers at a margin of 0.15 ns, mostly at the data macros' write-data pins,
and 4 after power recovery, the last route before detailed routing::

    congestion_post_recover_power.rpt  capacity 27 usage 28  (1310.4, 352.8) way 2's capture row
                                       capacity 17 usage 18  (1310.4, 1058.4) way 1's capture row
                                       capacity 25 usage 26  (1512.0, 1072.8) way 1's capture row
                                       capacity 12 usage 13  (1512.0, 1058.4) vertical
    [INFO FLW-0959] gap column: 2 tracks of overflow on 2 gcell edges (vertical 1, horizontal 1)
    [ERROR FLW-0962] gap column: 1 faults

Every edge lies at an end of the capture rows of ways 1 and 2 at the gap
column's edges (x 1,315.84 and 1,515.84 um), in gcells that the macros' edges
narrow, and carries the capture registers' nets of those ways
(``g_data_capture[2]`` to ``[4]``). So report-gap-column fails. The strap's old
place is clear.

The layout's own final timing read +0.88 ns of setup. Sign-off on this layout
is run lp-03s.
