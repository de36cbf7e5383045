compact-10: read-data logic kept on its pair's side
===================================================

Second attempt, aimed at what compact-09 left: the logic reached from one pair
of ways only drifted away from its capture registers. On top of compact-09,
that logic, with the memory-test compare registers and the capture clock gates
of the pair, was put in a group whose region is a strip of 4 rows along each of
the pair's four macro pin edges (``READ_DATA_AT_PINS = fence``): 648 and 650
cells, 24,473 and 24,367 um2 with the capture registers (FLW-0929). The logic
reached from both pairs, 224 cells, stayed free. 4 threads.

Global placement (``trace_read_data.tcl``)::

    read-data: way 0 first loads, load-select    69  median (1399, 1189) um  channel-A 69
    read-data: way 0 first loads, memory-test   128  median (1375, 1189) um  channel-A 128
    read-data: way 0 first loads, write-back   128  median (1373, 1013) um  channel-A 127, gap 1
    read-data: way 2 first loads, memory-test   128  median (1560, 332) um  channel-B 128
    read-data: mixed gates, write-back   192  median (1458, 1026) um  band 32, channel-A 128, channel-B 32

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-08
     - compact-10
   * - overflow at the end of global route
     - 490 tracks on 265 edges
     - 701 tracks on 531 edges
   * - congestion report by place
     - 446: channel B's mouth 153, east edge 263
     - 679: channel B's mouth 0, east edge 232, gap column 248, band 92, channel A 67
   * - LRU flops (``u_lru.g_group.g_set``), median place
     - west region and channel B
     - (1,864, 641) um: band 680, channel A 440, channel B 671
   * - tree after the builder, latency
     - 1.651 to 1.898 ns
     - 2.066 to 2.306 ns

The read data stood by way, and channel B's mouth lost its overflow, but global
placement then put the LRU array east across the band and both channels, and
its read and update from stages 2 and 3 (``s2_addr`` to ``s3_lru``) took the
gap column (41 and 36 nets beside way 2's row) and the east strip (15 beside
way 2's row); the write-back registers moved to channel A, so the 128 bits of
``buffer_high`` crossed the band to ``m_axi_wdata``. Not kept.
