32k-11: make signoff-32k on the layout with port buffers at their pins
======================================================================

``make signoff-32k`` in the worktree at commit c8af70b (the
layout of run 32k-10 with its views committed), threads pinned at 8, 18:30 to
19:06 UTC (36 minutes) for synthesis, layout, both sign-off passes and the
views, then the project's own checks. The layout was not laid out again: its
stages' inputs were unchanged since run 32k-10. Exit 0::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        60 of 60 items passed, 552 s
    PASS  drc          3 of 3 items passed, 1269 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uvira_lsu_32k: 31 passed; not applicable: frozen, levels, record

Final DEF (SHA-256)
61c7f9a371efba4ee1df7e1428a8be8a03c148228a2a087db8155486bc92c59d, as in run
32k-10. The committed views equal the ones built here, so the rebuilt check
passes where run 32k-09 had nothing to compare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 32k-09 (release 1.6)
     - Run 32k-11
   * - setup, hold
     - +0.274 ns, +0.061 ns
     - +0.252 ns, +0.020 ns (macro input, fast corner)
   * - crossings with the 0.1 ns window, hold and setup
     - +0.125 ns, +1.252 ns
     - +0.142 ns, +1.610 ns
   * - power, clock power
     - 50.53 mW, 9.92 mW
     - 50.50 mW, 10.01 mW
   * - IR drop at 1.25 times, VDD and VSS; west port registers
     - 8.50 and 9.68 mV; 6.52 and 6.42 mV
     - 9.00 and 10.43 mV; 6.40 and 6.26 mV
   * - cell area, wire length
     - 930,212 um2, 5.26 m
     - 923,907 um2, 5.24 m
   * - ``clk_core`` mean arrival at sign-off's slow corner, port skew
     - 2.073 ns
     - 1.998 ns, 0.252 ns (at most 0.5)
   * - views against flat timing
     - within 3.1 ps but the AXI4-Lite inputs' setup, 43.5 ps
     - within 8.1 ps
   * - overflow before detailed routing, gap-column report
     - 3 tracks in the gap column, fails
     - 3 tracks east of the gap column, passes

The project's own checks all pass: the floorplan check (0 failing checks),
scan shift through 8 chains of 7,945 flops, the four-state reset from each
reset alone and both, the seven reports and the views' check::

    compare_interfaces: every interface within 20 ps of the flat timing or a known difference
    [INFO FLW-0959] gap column: 0 tracks of overflow on 0 gcell edges (vertical 0, horizontal 0)
    7 passed, 0 failed

The tree on the flow's SPEF at the slow corner (report-clocks): ``clk_core``
reaches 7,898 sinks between 1.850 and 2.350 ns (spread 0.500 ns with the capture
groups' offset) through 16 to 20 levels, 1,771 buffers and inverters and 89
clock gates, and ``clk_cfg`` 60 sinks between 1.912 and 1.936 ns.

Hold is the thinnest figure, +0.020 ns on ``u_refill.beat_data[59]`` into
``u_data_w1_b0.u_macro/A_DIN[59]`` behind two hold cells, against +0.061 ns in
release 1.6; it meets the bound of 0 but leaves little for a later change of the
layout. Not run on this build: the kit's extra design rules, and the other
configurations' sign-off (their final DEFs were checked by run 32k-10).
