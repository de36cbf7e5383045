compact-18: the LRU array in one piece in the band
==================================================

First attempt of release 1.4 at the overflow, aimed at the cause that run
trace-02 found: the LRU array stood in three parts that the macro rows of ways
1 and 2 divide, and 458 of its nets crossed them in the gap column. Its 11,651
cells (the queue left free) were held through global placement by a region at
0.72 of their area, 272,407 um2 in the band east of the east tag pair, the east
pair's strip, the gap column with its set-backs and part of the west pair's
strip, and released after it. The response queue was held in the west
region's south part and the write-back buffer at the east end of channel B,
both at 0.60. 4 to 8 threads, judged at global route::

    [INFO FLW-0990] arrays: array_lru            11651 cells,  196133 um2 in  272407 um2 of region, 72.0%
    [INFO GPL-0019] Utilization:                    83.019 %     (the region's own rows, global placement)
    [INFO FLW-0993] arrays: 13874 cells released from their regions after global placement
    overflow: 3100 tracks on 1853 gcell edges
    overflow: channel-B horizontal 1364, gap vertical 585, channel-A horizontal 436, gap horizontal 187,
              east-strip vertical 175, band vertical 184

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - compact-18
   * - overflow at the end of global route
     - 590 tracks
     - 3,100 tracks
   * - nets beside ways 1 and 2 in the gap column
     - 764 and 670
     - 722 and 662

The LRU array left the gap column, but its region took the east tag pair's
strip, and the tag capture registers of ways 2 and 3 went elsewhere: 60 nets of
tag data crossed the gap column. The miss table and the write address registers
moved into channel B, and with the write-back buffer at the channel's east end
the bank 0 write-back data ran along the whole channel (1,364 tracks). The
route ECO stopped on a dont_touch port buffer (ODB-0368), which
``flow/route_eco.tcl`` now buffers instead of resizing. The array's place was
kept; its neighbours are the next runs' subject.
