compact-09: capture registers held beside their macro pins
==========================================================

First attempt at the overflow, aimed at the read-data cause of run trace-01
(capture registers of ways 0 and 1 in channel B, their read data crossing the
east strip and channel B's mouth): on top of compact-08, each of the 512 capture
registers was placed beside its macro's output pin, in the channel that the
pins face, and held there through global placement (``READ_DATA_AT_PINS = 1``,
``flow/read_data_place.tcl``): 24.2 um from the pin on average (FLW-0927),
released after global placement (FLW-0928). 8 threads.

Global placement (``trace_read_data.tcl``)::

    read-data: capture registers of way 0   128  median (1363, 1196) um  channel-A 128
    read-data: way 0 first loads, load-select   128  median (1375, 1088) um  band 27, channel-A 89, channel-B 9, row-w1 3
    read-data: way 2: 328 loads on 128 registers, mean 374 um from register to load, mean 23 um from macro pin to register
    read-data: endpoints, load-select    32  median (984, 268) um  band 9, channel-A 2, channel-B 21
    read-data: endpoints, write-back   128  median (1658, 211) um  channel-B 128

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-08
     - compact-09
   * - overflow at the end of global route
     - 490 tracks on 265 edges
     - 4,155 tracks on 3,089 edges
   * - congestion report by place
     - 446
     - 3,667: channel B 2,033 horizontal, gap column 1,018 vertical, east edge 233
   * - nets beside way 1's and way 2's rows in the gap column
     - 585 and 578
     - 703 and 807

The registers stood at their pins, but a quarter of their loads and the end
registers of all three functions stayed in channel B or the band, so the
capture-to-load nets crossed instead (205 and 251 of them in the gap column),
and 807 nets turned from the gap column into channel B at x 1,430 to 1,450 um,
more than its horizontal tracks there. Not kept.
