32k-07: the first whole sign-off of the 32 KB derivative
========================================================

Run 32k-06's settings committed (``flow/32k.mk``), laid out in the main build
(final DEF d9d43131..., the same as run 32k-06's) and taken through ``make
signoff-32k``. The views were not yet committed, so the rebuilt check could
not pass.

::

    FAIL  drc          3 of 4 items passed, 1164 s
            fail rule/NW.b1: 547 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
            at (2130.89, 1137.06) in uvira_lsu, (2270.72, 1136.86) in uvira_lsu, (2160.02, 1137.06) in uvira_lsu and 544 more
    SIGNOFF FAIL uvira_lsu_32k (not signed off): 29 passed; failed: drc, rebuilt

Setup +0.266 ns, hold +0.057 ns, 50.27 mW. Every other check passed.

The markers lie along y 1,137 um and y 615 um, between each tag macro and the
data row beside it. The floorplan snaps the tags to the rows against the band's
edges, which with the 191.34 um macros left 1.44 um between the tag's top edge
(1,136.34 um) and way 1's bottom edge (1,137.78 um), and the same below; the
wells drawn inside the two macros need 1.8 um of p-well between them. Release
1.0's snap left 2.18 um. The fix holds each tag at least 2 um from its row
(``TAG_ROW_CLEARANCE``, off for the other releases), run 32k-08.

While the run's own checks went on, a change of the flow's files in the same
checkout made its final-DEF step lay the block out again with the fix, so the
reports and views of this run's log belong to run 32k-08's layout.
