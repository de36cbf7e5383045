real-07: trunk width from the drop budget
=========================================

The TopMetal1 trunks were 24 um wide. Their width is now computed in the grid
script from the budget of 8 mV along a trunk: a tap feeds a fifth of 90 mW at
1.2 V (15 mA), drawn evenly over the block's height through TopMetal1 at
0.021 ohm/sq, which asks for 15 mA x 0.021 x 1,477.98 um / (2 x 8 mV) =
29.09 um. The first trunk pair now reaches over the fuse keep-out's east edge
and stops at the keep-out, as the specification describes.

The drop estimate of real-04 (activity 0.1, 110 mW) on this placement gave
22.4 mV on VDD and 23.7 mV on VSS, against 31.1 and 31.2 mV on real-03's
placement with the narrower trunks. Part of the change is the placement
itself: slack and overflow moved as much as in the grid study of real-04,
although only TopMetal1 changed.

=========================================  ==============  ==============
                                           real-05         real-07
=========================================  ==============  ==============
trunk width                                24.00 um        29.09 um
drop estimate VDD / VSS                    31.1 / 31.2 mV  22.4 / 23.7 mV
total overflow (tracks)                    4065            6019
total negative slack                       -100.8 ns       -423.1 ns
floorplan check                            pass            pass
=========================================  ==============  ==============

The floorplan check first failed this run on a VDD TopMetal1 shape inside the
fuse keep-out. The trunk pair is now wide enough to reach over the keep-out's
east edge, but the grid generator had already ended it 3.75 um above the
keep-out. The check had drawn special wiring with half its width added at the
ends, as for ordinary wiring; DEF special wiring ends at its points, and the
check now reads it so.
