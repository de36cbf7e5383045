fast-04: tag capture registers at their pins as well
====================================================

On fast-03, ``ARRAY_PLACE = tag-capture``: the 128 tag capture registers held
beside their macro pins (``flow/arrays_place.tcl``), aimed at the tag read data
traced at the west tag strip's east end in fast-03::

    [INFO FLW-0999] arrays: 128 tag capture registers held beside their macro pins, 25.4 um from the pin on average
    [INFO FLW-0975] route ECO: worst setup slack 0.292 ns at 1.155 times the extracted load
    figures: period_ns=6.666 setup_slack_ns=0.35429 hold_slack_ns=-0.011277
    fail hold/shift/fast_1p32V_m40C: -0.011255 ns, u_mbist.address[1]$_DFFE_PP0P_/Q to
         u_data_w2_b0.u_macro/A_BIST_ADDR[1]; 2 of 14456 endpoints miss

Setup gained 0.2 ns and the demand fell again (564,141, wire 5.02 m), but the
overflow rose to 3 tracks (4 before detailed routing, 2 at the gap column's
east edge beside way 1), and hold failed at sign-off in ``shift`` at the fast
corner into the macros' BIST address, whose hold time is 0.313 ns against a
macro clock 0.135 ns later than the launch: the flow's hold margin of 0.1 ns
left 0.011 ns short at sign-off's extraction.

Next (run fast-05): the logic of each pair of ways in strips along its pin
edges.
