compact-02: channel B raised, overflow moved into the gap column
================================================================

Channel B was given a larger share of the height (rows 210:360:270), which
put 112 um of its mouth above the keep-out, and the grid script now leaves out
a via array that lies inside a larger one of the same net (2 on the
derivative, none on release 1.0, whose floorplan DEF is unchanged).

The mouth onto the west region cleared: no gcell edge overflowed within 100 um
of the keep-out's corner. The router's 32 via violations were gone and the
detailed router ended with 0 violations. Global routing, however, ended with
1,430 tracks of overflow on 1,162 gcell edges (42,160 in the first routes),
most of it vertical in the gap column across the way 2 row (x 1,100 to 1,400
um, y 400 to 500 um, 816 in three 100 um bins after repair) and the rest on the
east edge across the rows of ways 1 and 2 (236).

The gap column's overflow came from placement. With more room in channel B
and less in the band (about 51% full against 44% in compact-01), the S4 hold
and response registers (``u_pipe.hold_word``, 444 gcell edges;
``u_pipe.s4_word``, 103) and part of the refill's beat registers settled in
channel B, and their wires to the band and the west region crossed the way 2
row in the gap column. Setup at the end of global routing was -0.64 ns.

The row shares went back to release 1.0's 220:400:220. The traffic through
channel B's narrow mouth is cut at its source instead: the request ports,
whose address fans out to every macro, move to the top of the west edge and
the fetch and response ports to its foot (compact-03).

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-01
     - compact-02
   * - rows, channel A : band : channel B
     - 220:400:220
     - 210:360:270
   * - overflow at the keep-out's corner, after repair
     - 268 tracks
     - 0
   * - overflow in the gap column, after repair
     - 0
     - 816 tracks
   * - overflow at the end of global routing
     - 761 tracks on 378 edges
     - 1,430 tracks on 1,162 edges
   * - setup at global route
     - -0.36 ns
     - -0.64 ns
   * - router violations
     - 32 (grid vias)
     - 0
