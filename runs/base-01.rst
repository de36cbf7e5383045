base-01: settings of releases 1.0.1 and 1.1.1
=============================================

Releases 1.0.1 and 1.1.1 were first laid out with release 1.0's own settings
(``flow/config.mk``), release 1.1.1 afresh from its synthesis, since the mend
changes registers that the way-disable ECO's netlist patch does not know. The
first release 1.1.1 netlist held the mend's first version, whose access copy
lagged (run reset-01). Both reached GDS with no detailed-routing violation, and
sign-off's slack, electrical, crossings and structure checks were run on each.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1, release 1.0's settings
     - 1.1.1, release 1.0's settings
     - 1.0.1, ``flow/base.mk``
     - 1.1.1, ``flow/base.mk``
   * - overflow, full route (GRT-0096 total)
     - 28
     - 134
     - 4
     - 3
   * - gcell edges over after the last repair's incremental route
     - 18
     - 63
     - 4
     - 5
   * - sign-off setup and hold slack
     - passed, 60 of 60 items (figures not kept)
     - passed, 60 of 60 items (figures not kept)
     - +0.496 and +0.091 ns
     - +0.252 and +0.094 ns
   * - sign-off electrical
     - failed
     - passed
     - passed
     - passed

Release 1.0.1 failed one capacitance item at the slow corner in all three
modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_refill.m_axi_awaddr[8]$_DFFE_PP0P_/Q 317.8 fF (at most 300)

Release 1.0's settings have no ECO after detailed routing at sign-off's scaled
extraction, which every later layout has (``flow/route_eco.tcl``), and their
clock tree of 100 um buffers and grid straps at release 1.0's pitch left the
overflow that signoff/pending lists for release 1.0. ``flow/base.mk`` takes the
settings that closed the 150 MHz grade in the same outline, pins, trunks and
taps: straps at twice the pitch clear of the channel mouths, a tree of 400 um
buffers with a skew bound of 0.15 ns and each clock gate at its registers'
middle, the ECO after detailed routing, the capture registers at their macros'
pins, and a hold margin of 0.15 ns. Both releases met timing with it and passed
the electrical check, with a fifth of the overflow, so both are laid out with
it. The release 1.1.1 layout of the final netlist, with the access copy taken
from its next value, left 4 tracks in the full route and 2 edges before
detailed routing.
