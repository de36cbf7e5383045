compact-19: the tag capture registers at their pins, the write-back buffer beside the gap column
================================================================================================

On compact-18, aimed at its two causes: the tag capture registers are held
beside their tag macro's pins through global placement as the data capture
registers are (``tag-capture``, 128 registers, 25.4 um from their pins on
average), and the write-back buffer stands in channel B beside the gap column,
where the north pair's write-back data come down. Two ways of filling the band:

.. list-table::
   :header-rows: 1

   * - Run
     - LRU array's region
     - Overflow
   * - a
     - from the east, as compact-18
     - 1,258 tracks: channel B's mouth 505, east strip 160, channel A 163
   * - b
     - from the west: the band west of the west tag pair, the gap column, then
       the band east of the east pair, the tag strips left free
     - 3,789 tracks

Run a kept. Its mouth carried 381 nets: the miss table had moved into channel
B's west half, and its read towards the AXI read address with the refill's open
lines crossed the mouth (about 150 nets). Along the east edge beside way 2's
row, 29 nets ran from the write address registers in channel B to their pins at
the band's height, and the LRU array's dirty-bit queue, free, stood in channel
A's east half.
