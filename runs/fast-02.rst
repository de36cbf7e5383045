fast-02: grid, clock tree and route ECO of the derivative
=========================================================

On fast-01, three settings of the derivative in ``flow/fast.mk``, each aimed at
a cause traced there:

- straps over the macro columns at twice the pitch and 40 um clear of the gap
  column and the channel mouths (``GRID_COLUMN_STRAP_PITCH``,
  ``GRID_MOUTH_CLEARANCE``), for the overflow at the first strap column;
- buffers 400 um apart, a skew bound of 0.15 ns and each clock gate at the
  middle of its registers (``CTS_ARGS``, ``CLOCK_GATES_AT_SINKS``), for the
  0.4 to 1.0 ns between launch and capture clocks;
- the route ECO (``flow/route_eco.tcl``), for the 0.27 ns between the flow's
  timing and sign-off's.

Timing closed at sign-off::

    [INFO FLW-0975] route ECO: worst setup slack -0.278 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 26 cells resized for setup, worst slack now 0.082 ns
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=6.666 setup_slack_ns=0.14503 hold_slack_ns=0.039349

The overflow did not: 19 tracks (GRT-0096), 24 on 22 gcell edges before
detailed routing, 9 of them in the gap column, so the gap-column report fails.
It moved with the straps to x 1,591 to 1,605 um in channel B, the band and
channel A, and to the gap column's east edge beside ways 1 and 2. Of the nets
on those edges, the traced sources are mostly the data macros' read data on
its way to capture registers that stand away from the pins (15 nets from way 1
bank 1 alone), the refill's beat data and the capture registers' outputs.

Next (run fast-03): the capture registers held at their macro pins.
