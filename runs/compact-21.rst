compact-21: a lower placement density
=====================================

On compact-20 e, aimed at channel A's west half, which stood at 61% of its rows
after repair while the channels' east halves stood at 25 to 28%: the
placement density of the cells outside the regions lowered from 0.60.

.. list-table::
   :header-rows: 1

   * - Density
     - Overflow
   * - 0.60 (compact-20 e)
     - 581 tracks
   * - 0.55
     - 1,450 tracks
   * - 0.50
     - 1,095 tracks

Not kept: the lower density spread the west half's logic into the mouths.
