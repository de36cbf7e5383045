compact-15: the clock plan with the read data placed by way
===========================================================

Compact-14's settings with the read-data guidance of compact-10
(``READ_DATA_AT_PINS = fence``), through the whole flow and ``make
signoff-compact`` in the working tree, 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-14
     - compact-15
   * - setup and hold, worst of every mode and corner
     - -0.217 / +0.075 ns
     - +0.354 / +0.020 ns
   * - ``clk_core`` insertion, flow's routed parasitics (report-clocks)
     - 1.864 to 2.249 ns, skew 0.384 ns
     - 1.626 to 2.064 ns, skew 0.438 ns
   * - the same after the tree, estimated
     - 1.918 to 2.054 ns, skew 0.136 ns
     - 1.692 to 1.832 ns, skew 0.140 ns
   * - tree levels, buffers and inverters
     - 15 to 18, 1,347
     - 13 to 16, 1,580
   * - clock power, total power
     - 9.09, 45.47 mW
     - 8.88, 44.99 mW
   * - drop at 1.25 times, VDD and VSS
     - 9.21, 9.25 mV
     - 11.49, 10.45 mV
   * - overflow at the end of global route
     - 520 tracks
     - 588 tracks (GRT-0096; the router's last pass, GRT-9038, 590 on 420 edges)
   * - congestion report; in the gap column
     - 185 on 106 edges; 3
     - 495 on 381 edges; 220 (vertical 196)
   * - wire length
     - 4,332,843 um
     - 4,698,207 um

Sign-off failed in ``rebuilt`` (the committed views are release 1.2's) and in
``electrical``::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout15565/X 317.8 fF (at most 300),
      rebuffer5262/X 305.7 fF (at most 300)

Slack passes in every mode and corner: the read path from each macro to its
capture register now runs about 24 um. The three drivers over their limit are
``sg13g2_buf_1`` repair buffers whose routed load sign-off reads at 1.12 times
the nominal extraction, where the flow's repair had only its estimates; a
scripted ECO after detailed routing follows (compact-16). The gap column now
carries the selected read data and the LRU array's crossing, and overflows at
global route; the detailed router ends clean.
