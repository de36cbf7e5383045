compact-26: the refill's open lines held with the miss table
============================================================

On release 1.4's layout (run compact-24 d), aimed at the largest overflow left,
channel A's west half (120 tracks): the refill's open write-back lines
(``u_refill.open_line``, ``open_valid``), which the miss table's read towards
the AXI read address compares, held in the miss table's region with it::

    [INFO FLW-0990] arrays: array_miss_table      2557 cells,   43007 um2 in   71678 um2 of region, 60.0%
    Total          1961448        643281           32.80%             3 /  5 / 436

Overflow 436 tracks, against 175. The wider region took more of channel A's
west half from the logic beside it. Not kept; release 1.4 stays as signed off
in run signoff-07.
