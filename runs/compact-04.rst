compact-04 and compact-05: two fixes that moved the congestion
==============================================================

compact-04 gave channel B a little more height (rows 220:380:240, about 84 um
of its mouth above the keep-out) with compact-03's pin order. Global routing
ended with 2,552 tracks of overflow on 2,054 edges, most of it vertical in the
gap column across the way 2 row (1,265 tracks in three bins) and setup at global
route fell to -1.42 ns. As in compact-02, a taller channel B drew logic into it:
all 256 capture flops of ways 0 and 1, whose macros face channel A, were placed
in channel B already in compact-03 (213 of 256) and compact-04 (220), so their
read data crossed the band and the way 2 row.

compact-05 held each macro's capture registers and clock gates (520 cells) to
the channel that its pins face, by an inclusive placement region over each
channel, with the rows of compact-03. Global placement did not keep the cells
inside the regions: all 512 capture flops were placed in the central band, and
global routing failed (32,896 tracks of overflow, GRT-0116). The regions were
taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-03
     - compact-04
     - compact-05
   * - overflow at the end of global routing
     - 540 tracks
     - 2,552 tracks
     - 32,896 tracks (failed)
   * - capture flops of ways 0 and 1 in channel A
     - 11 of 256
     - 10 of 256
     - 0 (all in the band)
   * - setup at global route
     - +0.04 ns
     - -1.42 ns
     - not reached
