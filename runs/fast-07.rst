fast-07: half of the east strip's tracks held back (not kept)
=============================================================

On fast-06, a region adjustment of 0.5 on Metal2 and Metal4 in the strip
between the east column and the die's edge beside each of the four east macro
rows, set before global routing (``PRE_GLOBAL_ROUTE_TCL``), aimed at the strip
that fast-03 to fast-06 filled to its last track. The intent was that the
router would send the rest of the east side's north-south wiring through the
gap column::

    [INFO FLW-0944] east strip: 0.5 of the vertical tracks held back beside 4 macro rows
    Total          2294595        602729           26.27%             1 / 15 / 329

It did not: the strip's capacity fell from 33 to 11 tracks a gcell edge, the
router still put 19 to 23 nets there, and the overflow rose to 329 tracks on
34 edges along the strip. The nets there (traced on fast-05's guides) are the
refill's beat data from its registers by the read-data pins in channel A to the
south pair's write-data pins in channel B, way 1 bank 1's capture registers to
the write-back path, and scan links, all within 300 um of the east edge, for
which the gap column is a detour of 600 to 1,000 um. Not kept.
