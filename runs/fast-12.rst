fast-12: the refill's beat registers beside the gap column (not kept)
=====================================================================

On fast-06, traced first on its global route: of the 31 and 32 nets that the
route takes through the east strip beside ways 1 and 2, 10 each come from the
refill's beat registers (``u_refill.beat_data``), which global placement puts
beside the read-data pins at the east end of channel A (x 2,143 to 2,234 um),
so that their write data to the south pair's macros runs down the east edge;
the write-back buffer's high half and the capture registers give 9 and 8
more. Aimed at that cause, the 64 beat registers were held through global
placement in channel A 40 um east of the gap column, between the read-data
strips (a local change to the array placement, not committed)::

    [INFO FLW-0990] arrays: array_beat_data         64 cells,    4064 um2 in    6774 um2 of region, 60.0%
    Total          2296113        616689           26.86%             1 /  0 /  2
    [INFO FLW-0958] congestion report: 4 tracks of overflow on 4 gcell edges
    [INFO FLW-0959] gap column: 3 tracks of overflow on 3 gcell edges (vertical 1, horizontal 2)

The east strip's overflow went, and the beat data's crossing moved to the gap
column, whose mouths beside ways 1 and 2 then overflowed by 3 tracks before
detailed routing, so the gap-column report failed. Setup held (+0.125 ns after
the route ECO). The crossing wiring of the east half only moves between its
two passages. Not kept.
