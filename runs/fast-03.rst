fast-03: data capture registers held at their macro pins
========================================================

On fast-02, ``READ_DATA_AT_PINS = 1``: each of the 512 data capture registers
held beside its macro's output pin through global placement
(``flow/read_data_place.tcl``), aimed at the read data's long wires that fast-02
traced through its overflow, and at the macro read's buffer, wire and setup of
1.63 ns in release 1.1 (run trace-03)::

    [INFO FLW-0927] read-data: 512 capture registers held beside their macro pins, 24.2 um from the pin on average
    [INFO FLW-0975] route ECO: worst setup slack -0.054 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 8 cells resized for setup, worst slack now 0.121 ns
    figures: period_ns=6.666 setup_slack_ns=0.15094 hold_slack_ns=0.016028

Global routing's demand fell from 614,682 to 585,868 and its wire from 5.39 to
5.18 m. The overflow fell to 2 tracks (GRT-0096), 1 before detailed routing and
none in the gap column: one edge in channel B at the first strap column east of
the gap, and one at the east end of the west tag pair's strip, where 6 of 16
nets are tag way 1's read data.

Next (run fast-04): the tag capture registers held at their pins as well.
