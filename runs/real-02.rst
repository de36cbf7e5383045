real-02: wider gap column (rejected)
====================================

The die is wider than the specification's estimate, so the west region came
out at 0.277 W. This run gave the west region 0.23 W and the gap column the
rest, 232.16 um.

Demand followed the width. The placer filled the gap column where it crosses
the channels (27.1% of its area held cells), the wires crossing the rows of
ways 1 and 2 rose to about 900 from about 600, and Metal5 overflowed at the
east pins of channel B.

======================================  ===========  ===========
                                        real-01      real-02
======================================  ===========  ===========
gap column                              120.32 um    232.16 um
wires across way 2 (Metal2 + Metal4)    676          903
total overflow (tracks)                 18978        37771
worst setup slack                       -0.90 ns     -1.48 ns
======================================  ===========  ===========

The gap column went back to 120 um, with the spare width left in the west
region.
