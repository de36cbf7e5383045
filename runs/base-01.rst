base-01: settings of releases 1.0.1 and 1.1.1
=============================================

Releases 1.0.1 and 1.1.1 are laid out afresh, release 1.1.1 from its own
synthesis, since the mend changes registers that the way-disable ECO's netlist
patch does not know. Each was laid out with release 1.0's own settings
(``flow/config.mk``), with those and the ECO after detailed routing, and with
the settings that closed the 150 MHz grade in the same outline, pins, trunks
and taps (``flow/fast.mk``). Every layout reached GDS with no detailed-routing
violation. On each, sign-off's slack and electrical checks and the project's
gap-column and tag-strip reports were run. The first release 1.1.1 netlists
held the mend's first version, whose access copy lagged (run reset-01), and the
last ones the final RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1, release 1.0's settings
     - 1.0.1, with the ECO
     - 1.0.1, the grade's settings
     - 1.1.1, with the ECO
     - 1.1.1, the grade's settings
   * - overflow, full route (GRT-0096 total)
     - 28
     - 28
     - 4
     - 77
     - 4
   * - gcell edges over before detailed routing
     - 18
     - 18
     - 4
     - 31
     - 2
   * - tracks over in the gap column
     - not run
     - 0
     - 3
     - 1
     - 1
   * - tag-strip bins over 60%
     - not run
     - none (44.2% at most)
     - 2 (61.1%)
     - not run
     - none (53.7%)
   * - sign-off setup and hold slack
     - passed, 60 of 60 items (figures not kept)
     - +0.287 and +0.040 ns
     - +0.496 and +0.091 ns
     - not run
     - +0.252 and +0.094 ns (first netlist)
   * - sign-off electrical
     - failed
     - passed
     - passed
     - not run
     - passed

With release 1.0's settings alone release 1.0.1 failed one capacitance item at
the slow corner in all three modes::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_refill.m_axi_awaddr[8]$_DFFE_PP0P_/Q 317.8 fF (at most 300)

Those settings have no ECO after detailed routing at sign-off's scaled
extraction, which every later layout has (``flow/route_eco.tcl``). With it, the
ECO put a buffer before two of the driver's three loads::

   [INFO FLW-0954] route ECO: u_refill.m_axi_awaddr[8]$_DFFE_PP0P_/Q, 2 of 3 loads behind route_eco17898 at (1887.2, 1136.1) um

The grade's settings cut release 1.0.1's overflow to 4 tracks, but 3 of them lay
in the gap column, and the capture registers and read logic that they place at
the macros' pins left a column of bins at 61.1% in the tag strip of ways 0 and 1
(x 1,097 um, y 690 and 711 um), so both reports failed. Release 1.0.1 is
therefore laid out with release 1.0's settings and the ECO (``flow/base.mk``),
which passes both reports and keeps the overflow that signoff/pending lists for
release 1.0, now 20 tracks on 18 gcell edges. For release 1.1.1 the grade's
settings left 2 edges over against 31 with release 1.0's settings and the ECO,
and each left 1 track in the gap column, so it is laid out with the grade's
settings (``flow/way_disable.mk``).
