compact-11: a wider east strip, and a wider mouth for channel B
===============================================================

Third attempt, aimed at the track budgets of the two passages where release
1.2's overflow lies (run trace-01): 79 nets in the 10.4 um strip along the east
edge beside the rows of ways 1 and 2, and 395 nets through channel B's 61 um
mouth beside the keep-out. On top of compact-08, two layouts, 5 threads each:

- run g: ``EAST_STRIP = 20``, both macro columns 20 um west, so that the strip
  is 30.4 um wide (the west region 20 um narrower);
- run f: the same, and ``CHANNEL_SHARES = 220 330 290``, way 2's row 70 um
  higher, so that channel B's mouth is about 130 um;
- run m: ``CHANNEL_SHARES = 220 330 290`` alone, with the skew bound of
  compact-13.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-08
     - g (east strip)
     - f (east strip and mouth)
     - m (mouth)
   * - overflow at the end of global route
     - 490 tracks on 265 edges
     - 1,336 on 522
     - 5,038 on 3,039
     - 5,371 on 3,297
   * - congestion report by place
     - 446: mouth 153, east edge 263
     - 1,181: mouth 322, east edge 799, gap column 36
     - 4,294: gap column 3,018, east edge 643, band 259, channel B 285
     - 4,608: mouth 31, gap column 3,223, channel B 815, band 252, east edge 168

The wider strip drew more wires along the east edge than it added tracks. The
higher row of way 2 cleared channel B's mouth (31 tracks) but shortened the
band by 70 um, and the gap column overflowed beside way 2's row, where the
crossing of the band now enters channel B. Neither was traced further. Not
kept.
