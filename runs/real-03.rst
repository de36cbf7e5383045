real-03: gap column kept free of logic, Metal2 opened to global routing
=======================================================================

Two changes followed real-01 and real-02.

The soft placement blockage in the gap column, which covered only the macro
rows, now covers its full height, so that no logic settles in the column
where it crosses the channels and its tracks stay for the wires past the
macro rows. The blockage is soft, so repair can still buffer those wires
(1.2% of the column held cells after placement).

The global-route adjustment of Metal2 went from 0.65 to 0.3 and that of
Metal4 and Metal5 from 0.3 to 0.15, Metal3 staying at 0.5. On the placement of
real-01 this alone took the overflow from 18978 to 6365 tracks.

======================================  ==============  ==============
                                        real-01         real-03
======================================  ==============  ==============
wires across way 1 (Metal2 + Metal4)    576             460
wires across way 2 (Metal2 + Metal4)    676             459
tracks in the gap (both layers)         494             500
total overflow (tracks)                 18978           4065
Metal2 / Metal4 overflow                10633 / 5339    2254 / 1134
worst setup slack                       -0.90 ns        -1.66 ns
total negative slack                    -158.2 ns       -100.8 ns
worst hold slack                        -0.20 ns        -0.09 ns
======================================  ==============  ==============

The worst setup path is now a macro read into the memory test's compare
(u_data_w1_b0 A_DOUT through an xnor and two gates into
u_mbist.mismatch_data[8], -1.66 ns): the read data is compared before it is
registered, and the xnor drives a long wire with a 2 ns slew. The floorplan
check passes every item, including the new limit of 10% cells in the gap
column, which real-01 fails at 22.2%.

Not yet run: the clock tree, routing and IR drop.
