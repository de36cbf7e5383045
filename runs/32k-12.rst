32k-12: release 1.6.4, TopMetal1 trunks of 30 um, and make signoff-32k
=======================================================================

The grid script draws no TopMetal1 trunk wider than 30 um (commit 7195f33,
``flow/pdn.tcl``), since the kit's rule Slt.c.TM1 asks for slits in TopMetal1
wider than that and the 32 KB derivative's ten trunks and tap pins were 34.53 um
wide (*uvira-lsu design review*, case K11). No other input of the derivative
changed. The five other releases, laid out again from the same commit, give
the DEFs with blockages of run signoff-12 byte for byte (1.0.2 bb6ced6c3f4cb366,
1.1.2 0617a276017b6388, 1.4.2 183c0bfa3b6410c4, 1.5.2 da641ef827ac3c32, 1.7.2
f151691aa69a44f1), and sign-off's first pass and ``make views`` on them give
views equal to the committed ones. The derivative was laid out afresh on this
machine, threads pinned at 8 (``make 32k-gds``, about 2 minutes), then ``make signoff-32k`` ran in the
working tree with the content of commit c3d4919 (committed while it ran; its
design inputs are those of commit b3d0e99, and the commits after change only
documents and records), from 12:29 to 13:09 UTC (40 minutes),
beside the extra-rule runs of run drc-02.

Layout
------

Final DEF (SHA-256, first 16 digits) e922a4d68fe1f23c, DEF with blockages
(``final/uvira_lsu.def``) 8e9f60d3f64977bf. The trunks and the ten tap pins are 30
um wide; each pair keeps its inner edges 4 um apart, so VDD stands 34 um west
of VSS and each pin's centre moves 2.27 um from release 1.6.3's. The
abstract's 553 signal pins equal release 1.6.3's (``scripts/compare_lef_pins.py``
against ``views/32k/uvira_lsu.lef`` of commit 4536714: 555 pins, the 2 faults
are the VDD and VSS pins). The router ended with no violation; the full global
route keeps 3 tracks of overflow (Metal3 2, Metal5 1), and the last repair's
incremental route, which detailed routing starts from, 2 tracks on 2
horizontal gcell edges, both in the gap column (one at x 1,944 um, y 396 um).

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1183 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 1317 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uvira_lsu_32k: 31 passed; not applicable: frozen, levels, record

The views committed in commit 7195f33 (written by ``make views`` from this
layout in a first pass) equal the ones that this run built, so the rebuilt
check passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.6.3 (run signoff-13)
     - Release 1.6.4 (this run)
   * - setup, hold
     - +0.190 ns, +0.059 ns
     - +0.215 ns (slow corner), +0.098 ns (fast corner)
   * - crossings with the 0.1 ns window, hold and setup
     - +0.058 ns, +1.216 ns
     - +0.130 ns (fast, ``clk_core`` to ``clk_cfg``), +1.570 ns (slow,
       ``clk_cfg`` to ``clk_core``)
   * - power, clock power
     - 50.32 mW, 9.96 mW
     - 50.74 mW, 10.15 mW
   * - IR drop at 1.25 times, VDD and VSS; west port registers
     - 9.34 and 10.19 mV; 6.30 and 6.14 mV
     - 9.53 and 10.45 mV; 7.18 and 6.78 mV
   * - cell area, wire length
     - 933,694 um2, 5.23 m
     - 937,736 um2, 5.22 m
   * - clock skew, ``clk_core`` mean arrival at the slow corner (sign-off's
       figures)
     -
     - 0.505 ns, 2.151 ns; port skew 0.261 ns (at most 0.5)
   * - coverage, mutants
     - 99.4% and 99.6%, 28 of 30 and 20 of 20
     - 99.4% and 99.6%, 28 of 30 and 20 of 20 (survivors 8 and 21)
   * - views against flat timing
     - within 11.7 ps
     - within 7.8 ps
   * - overflow before detailed routing, gap-column report
     - 1 track, in the gap column, fails
     - 2 tracks, both in the gap column, fails

The drop's worst points moved: VDD at (1,979.5, 733.2) um and VSS at
(1,979.0, 737.1) um, 12.5 and 13.0 um west of tag macro 3, fed along their
Metal1 rails (6.7 and 5.4 mV of the drop at the workload's power). The tap
currents are in ``views/32k/taps.csv`` and *uvira-lsu integration notes*,
section Release 1.6.4.

Own checks
----------

The floorplan check (0 failing checks, taps of both rails at their five
places), scan shift through 8 chains of 7,958 flops (trace pass, shift pass),
the four-state reset from each reset alone and both (0 unknown values), the
views' check (every interface within 20 ps of the flat timing) pass. The
reports pass 6 of 7; report-gap-column fails::

    [INFO FLW-0959] gap column: 2 tracks of overflow on 2 gcell edges (vertical 0, horizontal 2)
    [ERROR FLW-0962] gap column: 1 faults

``make signoff-32k`` therefore exits non-zero; the item stays in
signoff/pending (``32k-global-route-overflow``). No attempt was made on the
overflow here.
