32k-02: floorplan trials of the 32 KB derivative
================================================

Three layouts of the trial netlist (run 32k-01) in the same outline, each aimed
at the two causes of the trial's 300 tracks of global-route overflow: the
write-back select's wires in the 10 um east strip, and the 77 um between the
east tag pair. Each left a strip of 60 um between the east column and the core
edge (``EAST_STRIP``) and shared the spare height differently among channel A,
the band and channel B (``CHANNEL_SHARES``). Each also tried the planned
capture-clock offset at 0.10 ns (``CAPTURE_CLOCK_OFFSET``). They were given as
settings on the command line to flow folders of their own; the second and third
ran at 5 threads, so they do not repeat exactly.

.. list-table::
   :header-rows: 1

   * - Shares A : band : B
     - Channels, band, between tags (um)
     - Overflow (tracks)
     - Where
     - Setup at the route ECO (ns)
   * - 220 : 400 : 220, 10 um strip (32k-01)
     - 253, 460, 77
     - 300
     - east strip 213, band 51
     - not routed with the ECO
   * - 200 : 560 : 200
     - 201, 564, 181
     - 8
     - gap column's east edge at channel A, 7 (capacity 21 to 27, 1 or 2 over)
     - +0.116
   * - 215 : 536 : 215
     - 216, 534, 151
     - 4
     - band 2, gap column 1, west 1
     - -0.190, +0.052 after resizing
   * - 230 : 506 : 230
     - 230, 506, 123
     - 5
     - band 3, gap column 1, west 1
     - +0.111, +0.157 after resizing

The strip took the whole of the east strip's overflow away in each. What is
left moves between the band and the gap column's mouths with the shares, a
track or two on each of a few gcell edges, within the spread that the placer
gives from run to run. The offset of 0.10 ns added one to three buffers in
front of each capture gate and brought every group 0.11 to 0.18 ns after its
macro; after the tree the macro read was +0.200 ns in the third layout
(capture clock 2.212, macro 2.336 ns by the path's derated arrivals). The
shares 230 : 506 : 230 keep channels A and B nearest release 1.0's 249 um, and
are the plan's. The offset was raised to 0.20 ns for the plan, since the path's
derated arrivals count about 0.12 ns less than the latest arrivals that set the
offset.
