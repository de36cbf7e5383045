lp-05: more hold repair before the full route
=============================================

Aimed at the same cause as run lp-04, from the other side: the hold margin
after the tree raised to 0.20 ns and kept at 0.12 ns after global routing, so
that the hold buffers go in before the full route, which reroutes with 50
passes, rather than in the repair after it, whose route has three. Laid out in
a separate checkout to detailed routing, not signed off.

The repair after the tree found 4,360 endpoints under 0.20 ns and inserted
3,942 hold buffers (569 at 0.15 ns in run lp-04); the repair after global
routing then inserted 114. The full route overflowed by 2 tracks (0 in runs
lp-03 and lp-04), and 4 tracks on 4 edges remain before detailed routing, at
x 1,310 and 1,512 um in the rows of ways 1 and 2 and the channel below way
2; report-gap-column counts 1 in the gap column and fails. The extra buffers
crowd the same rows, so the setting was dropped.

This is the third attempt aimed at the overflow before detailed routing. The
part keeps run lp-03's settings, and the item is listed in signoff/pending
(``lp-global-route-overflow``).
