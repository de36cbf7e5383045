lp-04: a smaller hold margin after global routing
=================================================

Aimed at the cause traced in run lp-03: the 309 hold buffers that the repair
after global routing puts at the data macros' write-data pins at a margin of
0.15 ns, whose nets the incremental route reroutes in three passes, leaving 4
tracks at the ends of the capture rows. A hook before global routing
(``PRE_GLOBAL_ROUTE_TCL``) set the hold margin of that repair to 0.12 ns, the
least that the 150 MHz grade's record supports (0.1 ns missed hold at a macro
pin by 0.011 ns, run fast-04), and kept 0.15 ns after the tree. Laid out in a
separate checkout to global and detailed routing, not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp-03
     - lp-04
   * - hold buffers after global routing
     - 309 (526 endpoints under the margin)
     - 188 (216)
   * - overflow, full route
     - 0
     - 0
   * - after ``repair_timing``
     - 5 tracks
     - 5 tracks
   * - before detailed routing
     - 4 tracks on 4 edges
     - 3 tracks on 3 edges, x 1,310 and 1,512 um, at the capture rows of ways 1 and 2

The last route's three edges lie where run lp-03's did, at the gap column's
edges, so report-gap-column still fails. One track went for 0.03 ns of hold
margin at the macro pins, which no sign-off run has measured, so the setting
was not kept.
