compact-20: AXI pins by channel, the LRU queue with its array, the miss table held
=================================================================================

On compact-19 a, aimed at its causes: the AXI pins move by channel
(``EAST_PORTS_BY_CHANNEL``: the read address with the read data beside channel
A, the write address and response with the write data beside channel B), the
LRU array's dirty-bit queue is held with the array, and the miss table is held
by a region in channel A at 0.60. The miss table's place, six ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Miss table
     - Overflow
   * - d
     - channel A's west end
     - 2,540 tracks: channel A's west mouth 1,460
   * - e
     - channel A, 150 um east of the west column's edge, where release 1.3
       had most of it
     - 581 tracks: channel A 411, channel B's mouth 85
   * - f
     - free
     - 645 tracks: channel B's mouth 498 (the table moved to channel B)
   * - g
     - the band west of the west tag pair
     - 1,746 tracks: gap column 759
   * - h
     - as e, at 0.45
     - 2,272 tracks
   * - l
     - channel A's east half beside the gap column
     - 6,210 tracks

Run e kept, and taken to the end of the flow: skew at the registers 0.202 ns
(insertion 1.937 to 2.139 ns), 1,177 buffers and inverters, setup +0.41 ns,
no routing violation, no route ECO. The east strip lost its overflow. In e the
store buffer, free, had a quarter of its cells in channel B's west half, and
135 of its nets crossed the mouth; the response queue's inputs crossed it with
125 more.
