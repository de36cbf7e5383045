lp-06: release 1.7.2's layout and the route ECO's far loads by distance
========================================================================

Release 1.7.2 (the low-power part with the write-window mend) was laid out with
release 1.7.1's settings. A working ``make signoff`` in the working copy gave,
besides the bench failures of the first window parts (run window-01), one
sign-off failure::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pipe.s4_word[21]$_DFF_PP0_/Q 309.5 fF (at most 300)

The route ECO after detailed routing had found the register over its limit and
put the farther half of its loads behind a buffer::

   [INFO FLW-0954] route ECO: u_pipe.s4_word[21]$_DFF_PP0_/Q, 1 of 2 loads behind route_eco19823 at (1106.7, 1052.3) um

The register stands at x 1,694.8 um, and both its loads (an AOI gate's input
and the scan input of ``u_pipe.s4_forward_data[30]``) at x 519 to 521 um, 1,175
um west of it: the load left on the register kept the whole wire. The option
``ROUTE_ECO_PORT_LOADS`` of the 150 MHz grade (run fast-13) changed nothing here,
since neither load is dont_touch. With ``ROUTE_ECO_FAR_BY_DISTANCE`` (every load
beyond half the farthest load's distance goes behind the buffer), set for this
release alone in ``flow/lp.mk``, the layout from a clean build in a second
working copy gave::

   [INFO FLW-0954] route ECO: u_pipe.s4_word[21]$_DFF_PP0_/Q, 2 of 2 loads behind route_eco19823 at (1107.3, 1055.3) um

and sign-off's antenna, electrical and slack checks pass on it (``signoff run
signoff/uvira_lsu_lp.toml --only antenna,electrical,slack``). Release 1.0.2's
layout from the same files is the same as before the options (the same DEF).
