32k-06: channels of 220 um
==========================

Aimed at the cause traced in run 32k-05, the horizontal capacity at the gap
column's east mouths of channels A and B beside the rows of ways 1 and 2:
channels and band 220:526:220, which gives each channel one more row of gcells
(220.7 um on rows) and leaves 137.5 um between each tag pair.

Overflow: 3 tracks in the full route, again all at x 1,944 um in the gap column's
east edge (y 417.6 um with capacity 22, y 1,332 and 1,346 um with 25), and 4
after the last repair's incremental route, which detailed routing starts from
(``congestion_post_recover_power.rpt``, y 410 to 418 and 1,339 to 1,347 um), so
the gap-column report fails. The band stayed clear. The nets are the same
capture registers and write-back buffer. The route ECO found +0.244 ns before
resizing, against -0.230 ns in run 32k-05, and the detailed router ended with
no violation.

Three attempts aimed at traced causes (runs 32k-04 to 32k-06) leave 3 tracks;
the overflow stays open in signoff/pending with this figure, and these settings
are kept, since they give the most setup with the least overflow.
