fast-05: each pair's read logic along its pin edges
===================================================

On fast-04, ``READ_DATA_AT_PINS = fence``: the logic that only one pair of ways
reaches (way select, write-back select, memory-test compare of that pair) held
in strips of four rows along that pair's pin edges through global placement,
aimed at the capture registers' outputs and read data crossing the channel
mouths in fast-02 to fast-04::

    [INFO FLW-0929] read-data: north group of 654 cells and 256 capture registers, 24514 um2, in strips of 4 rows along 4 macros
    [INFO FLW-0929] read-data: south group of 654 cells and 256 capture registers, 24395 um2, in strips of 4 rows along 4 macros
    [INFO FLW-0975] route ECO: worst setup slack 0.161 ns at 1.155 times the extracted load
    figures: period_ns=6.666 setup_slack_ns=0.23904 hold_slack_ns=0.025427

The overflow fell to 1 track, in the full route and before detailed routing,
and none in the gap column. It stands in the strip between the east column and
the die's edge at the north end of way 1's row (capacity 33, usage 34), where
the AXI read data, the refill's beat data and the capture registers of way 1
bank 1 run north and south. The global route's guides put 32, 32 and 31 nets
beside ways 1 and 2 on about 33 tracks in runs fast-03, -04 and -05: the router
fills that strip to the last track, whatever the placement, and overflows at a
bend.

These settings are kept. Next (runs fast-06 and fast-07): hold margin for the
macros' BIST inputs, and part of the east strip's tracks held back.
