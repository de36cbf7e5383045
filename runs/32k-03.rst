32k-03: the planned layout of the 32 KB derivative
==================================================

The plan's settings (``flow/32k.mk`` as first written): a 60 um east strip,
channels and band 230:506:230, column straps 40 um clear of the mouths, and
capture groups clocked at least 0.20 ns after their macros. Threads pinned at
8; synthesis from clean sources gives the trial's netlist byte for byte. To GDS
in 1 min 52 s. Sign-off was run on it with ``--only
slack,clocks,electrical,power,ir``.

The offset added 26 buffers, two or three in front of each capture gate::

    [INFO FLW-0944] capture clock of u_data_w2_b0.u_macro: -0.009 ns after its macro, 0.291 ns with 3 buffers
    [INFO FLW-0944] capture clock of u_data_w2_b1.u_macro: 0.001 ns after its macro, 0.203 ns with 2 buffers
    [INFO FLW-0945] 26 capture clock buffers added

=================================  ========================  ================
Item                               Expected (plan)           Measured
=================================  ========================  ================
setup, every mode and corner       +0.10 to +0.25 ns         +0.191 ns
hold, every mode and corner        +0.02 ns or more          +0.090 ns
power, power-virus window          60 to 64 mW               51.15 mW
clock power                        about 12 mW               10.76 mW
IR drop at the workload's power    about 9 mV (11 at 1.25)   7.27 mV
global-route overflow              none                      8 tracks
=================================  ========================  ================

The sign-off groups run all passed. The route ECO found -0.284 ns at 1.155
times the extracted load and left +0.130 ns after resizing 47 cells.

Overflow: 8 tracks, 7 of them on horizontal gcell edges at x 2,030 um, y 814 to
929 um, the west end of the east tag pair's passage, whose capacity there is 21
to 23 against 25 elsewhere; 1 at the gap column's east edge beside way 1's row.
A TopMetal1 strap pair of the east column stands at x 2,037 to 2,044 um, 86 um
from the column's west edge, and its stacked vias to the rails take the
passage's horizontal tracks there. The nets are the tag capture registers of
ways 2 and 3, the refill's write-back buffer and the write-back line. Next:
the first strap of each column further from the column's edge (run 32k-04).
