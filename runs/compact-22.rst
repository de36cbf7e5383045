compact-22: the store buffer held in the west region
====================================================

On compact-20 e, aimed at the store buffer's 135 nets through channel B's mouth:
the store buffer with its forwarding read (2,153 cells, 50,406 um2) held at
0.60 in the west region at the band's height, 40 um from the west edge for the
port registers::

    [INFO FLW-0990] arrays: array_store_buffer    2153 cells,   50406 um2 in   84879 um2 of region, 59.4%
    overflow: 429 tracks on 228 gcell edges
    overflow: channel-B-west-mouth horizontal 212, vertical 54; channel-A horizontal 127

Gap column beside ways 1 and 2: 662 and 521 nets, 7 tracks of overflow in the
column. Kept. The mouth still carried 384 nets, 125 of them the response
queue's, whose inputs come from channel B while the queue stood in the west
region's south part.
