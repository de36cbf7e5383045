fast-08: no reserve in the east strip (not kept)
================================================

On fast-06, the same region as fast-07 with an adjustment of 0, aimed at the
same strip: it holds no cell beside the macro rows, so the share of tracks
that the layer adjustments keep back for pin access (0.2 on Metal2, 0.15 on
Metal4) serves nothing there. The router's help describes the adjustment as the
share of the capacity taken away in the region::

    [INFO FLW-0944] east strip: 0.0 of the vertical tracks held back beside 4 macro rows
    Total          2293961        601041           26.20%             1 / 28 / 740
    comment: capacity:2 usage:30 congestion:28

With an adjustment of 0 the strip's capacity fell from 33 to 2 tracks a gcell
edge, and the overflow rose to 740 tracks: a region adjustment in this router
does not leave a region's capacity at the layer's or above it. Neither region
setting is kept, and the grade's settings set none.

The east strip therefore keeps its 33 tracks for the 32 to 34 nets that run
north and south within 300 um of the east edge. Those nets follow from release
1.1's pin places, which stay: the AXI read data enters beside channel A, the
write data leaves beside channel B, and the refill's beat data must reach the
write-data pins of both pairs of ways.
