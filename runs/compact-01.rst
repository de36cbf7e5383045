compact-01: first layout of the compact derivative
==================================================

The derivative's first run took the plan as reviewed through routing: outline
2,147.04 x 1,341.90 um, rows shared 220:400:220, column straps at 151.2 um and
one strap pair down the gap column. Global placement passed the floorplan and
scan check (utilization 58.4% at global placement, 8 chains) and the early
sign-off (4 checks passed).

Two grid faults showed first and were fixed before this run reached placement.
With no strap in the gap column, the grid builder filled the gap column's rows
beside the macro rows with short trunk-wide straps of its own, and the
derivative now removes those rows. The west column's macro grid lost all its
Metal5 to TopMetal1 vias on VSS, because the grid script's cut-back of the west
region's Metal5 removed every via that overlapped a cut strap in height,
including the macro grid's. It now keeps vias over a macro. Release 1.0's
floorplan DEF is unchanged by both (SHA-256 957ff457...).

Global routing ended with 761 tracks of overflow on 378 gcell edges (31,958 in
the first routes). The congestion report, binned by 100 um, put it in two
places:

- the mouth of channel B onto the west region, x 316 to 381 um, y 288 to
  352 um, horizontal, up to 9 tracks a gcell edge (capacity 20 to 27, usage
  up to 36). The keep-out covers channel B's west end up to y 291, so its
  mouth onto the west region is the 60 um between the keep-out and the way 2
  row. The nets were those of the lowest west ports (``ex_req_addr``, 171
  gcell edges), the pipeline's set and word and the LRU's pending bits.
- the east edge, x 2,100 to 2,147 um, vertical, across the rows of ways 1 and
  2, up to 53 tracks a bin. The refill's open line and address registers and
  ``u_csr.error_addr`` stood partly in channel B's east end, and their wires
  crossed the macro rows in the 10.4 um between the east column and the die
  edge rather than in the gap column.

Setup at the end of global routing was -0.36 ns (TNS -4.25 ns), on the read of
``u_data_w0_b1`` into a capture register of channel A. The router left 32
violations, all TopVia1 cut shorts and spacing on VSS at x 352.8 to 355.8 um
over way 2, where a rail's via stack under the first trunk and the macro
grid's via to the same trunk landed on one spot.

Fixes for the next run: channel B's share is raised (210:360:270), so that
about 112 um of its mouth stands above the keep-out, and the grid script leaves
out a via array that lies inside a larger one of the same net.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-01
   * - global-route overflow, end of the step
     - 761 tracks on 378 edges
   * - setup at global route
     - -0.36 ns
   * - router violations
     - 32 (grid vias)
