compact-24: the miss table with the AXI read address registers, and the route ECO for setup
============================================================================================

On compact-23, aimed at its cause: the miss table's region also holds the AXI
read address registers (``m_axi_araddr``, ``m_axi_arid``, ``m_axi_arvalid``,
``ar_turn``, 36 registers, the miss table's *queue* kind), so that the read of
the entries and the refill's open lines towards the read address stays inside
the region and only the address runs along channel A to its pins::

    [INFO FLW-0990] arrays: array_miss_table      2082 cells,   32795 um2 in   54659 um2 of region, 60.0%
    overflow: 113 tracks on 99 gcell edges
    overflow: channel-A horizontal 57, row-w1 vertical 16, east-strip vertical 17, band vertical 10, gap 12

Taken to the end of the flow (run a): skew at the registers 0.178 ns, setup
+0.64 ns in the flow's timing, no routing violation, gap-column report 7
tracks.

That layout's regions stopped 6 nm inside the halo's edge beside the macro
rows, because a product meant to keep six rows free along each macro's pin
edge (``ARRAY_STRIP_ROWS``) took the count and not the rows. Written as meant,
with six rows kept free, the same layout overflowed by 1,796 tracks (run b);
with none, the regions at the halo's edge, by 175 (run c). The read-data
strips' own regions and the capture registers held at their pins keep those
rows in both. Run c was kept: the setting was removed, and the regions stand
at the halo's edge.

.. list-table:: Run c against release 1.3 (compact-16), flow's own figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - compact-24 c
   * - overflow, full global route (GRT-0096)
     - 588 tracks
     - 175 tracks
   * - overflow before detailed routing
     - 495 tracks
     - 154 tracks on 117 edges
   * - gap-column report
     - 220 tracks (fails)
     - 6 tracks (fails)
   * - nets beside ways 1 and 2 in the gap column
     - 764 and 670
     - 695 and 506
   * - nets along the east edge beside ways 1 and 2
     - 50 and 44
     - 38 and 35
   * - nets through channel B's mouth
     - 329
     - 270
   * - skew at the registers, routed, slow (``make reports``)
     - 0.443 ns
     - 0.212 ns
   * - ``clk_core`` insertion, min / mean / max
     - 1.626 / 1.743 / 2.069 ns
     - 1.450 / 1.570 / 1.663 ns
   * - tree levels, buffers and inverters
     - 13 to 16, 1,580
     - 11 to 14, 1,472
   * - worst setup slack, flow
     - +0.355 ns
     - +0.49 ns
   * - routing violations; route ECO
     - 0; 3 resized
     - 0; 1 buffer added

The overflow left is channel A's west half (120 tracks), where the miss table
and the logic that global placement packs beside the west region stand at 61%
of their rows, the east edge beside way 1's row (33 tracks: the refill's read
data to the macros of ways 2 and 3, and the tag data of ways 2 and 3 to the
LRU array and the memory test), and the gap column beside way 1's row, which
carries 695 nets on 687 tracks, 298 of them the write-back buffer's.

``make signoff-compact`` on run c in the working tree: every group but two
passed. ``rebuilt`` failed, the committed views being release 1.3's, and
``slack`` failed by 0.8 ps::

    fail setup/func/slow_1p08V_125C: -0.000804 ns (at least 0), u_pipe.s3_addr[3]$_DFF_PP0_/Q to
         u_pipe.s4_word[19]$_DFF_PP0_/D; 1 of 14458 endpoints miss

The path is the load select of the north pair: the decoded ``s3_addr`` and the
selected word cross to ``s4_word`` in channel B behind a ``sg13g2_buf_1`` on
167 fF and a ``sg13g2_buf_2`` on 365 fF. The flow's own timing gave the layout
+0.49 ns; the route ECO's extraction, scaled to sign-off's slow corner, gave
that path +0.001 ns, 2 ps from sign-off. ``flow/route_eco.tcl`` therefore also
resizes, at that extraction, the cells on paths under 0.12 ns (run d, the
layout of release 1.4)::

    [INFO FLW-0975] route ECO: worst setup slack -0.008 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 8 cells resized for setup, worst slack now 0.123 ns
    [INFO FLW-0955] route ECO: 0 buffers resized and 1 added, 8 cells resized for setup, and their nets routed again

The detailed router ended with no violation. The own checks of run c failed in
two places that the plan changes: the floorplan check counted the LRU array's
cells in the gap column at the band's height (27.5% of the column against
10%), and the tag strips' density check found the east pair's strip, now the
LRU array's, at 60.7% in one bin. The floorplan check now counts the gap
column's cells beside the macro rows only for the derivative
(``--gap-column-beside-rows``: 0.7%; with 5,442 of the array's cells moved
beside the rows, 18.6% fails), and the strips' check holds the west pair's
strip alone to its limit (``STRIP_NAMES``), reporting the east one.
Other sign-off figures of run c: hold +0.022 ns (fast corner), drop at 1.25
times 11.49 mV on VDD and 10.19 mV on VSS, clock power 8.48 mW, total power
44.86 mW, sign-off's clock skew 0.220 ns and port skew 0.118 ns.
