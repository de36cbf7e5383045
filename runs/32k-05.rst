32k-05: a taller passage between the tag pairs
==============================================

Aimed at the cause traced in run 32k-04, the height of the east tag pair's
passage at its west entrance: channels and band 215:536:215 in place of
230:506:230, which leaves about 151 um between each tag pair, with the straps
of run 32k-04.

Overflow: 3 tracks, none in the band. All three lie on horizontal edges at
x 1,944 um, the gap column's east edge, where channels A and B meet the east
column beside the rows of ways 1 and 2: y 417.6 um (capacity 16, at the corner
of way 2's macro) and y 1,346 to 1,354 um (capacity 25). The nets are the
capture registers of ways 1 and 2 (``g_data_capture[2]`` to ``[5]``) and the
refill's write-back buffer, crossing between the east column's pin edges and
the gap column. The route ECO: -0.230 ns, +0.164 ns after resizing 29 cells.
