uvira-lsu releases
==================

A release of uvira-lsu is the design of one commit, signed off by
``make signoff`` from a clean checkout of that commit beside the locked limits.
Releases 1.0 and 1.1 are the 133 MHz block in the outline of 2,310.72 x 1,443.96
um, release 1.1 adding the WAY_DISABLE register as an ECO on release 1.0's
routed database. Releases 1.2 to 1.4 are the compact derivative of 2,147.04 x
1,341.90 um, release 1.5 is a 150 MHz grade of release 1.1, releases 1.6 and 1.6.1
a 32 KB derivative and release 1.7 a low-power part. Releases 1.0.1 to 1.7.1
carry the register block's reset mend in every configuration.

Each figure names the run that produced it, and the record of each run is kept
under its name in ``runs/``. A run column that names ``make reports``,
``make check-views`` or ``gatesim`` gives the report or sign-off group on that
run's layout.

Release 1.0
-----------

Release 1.0 is the design of commit c88b047. ``make signoff`` from a clean
checkout of that commit gave SIGNOFF PASS, with all 30 checks passing in the
``func``, ``mbist`` and ``shift`` modes at the slow, typical and fast corners,
the lock and the rebuilt hand-off views among them, and the project's own
floorplan, scan, reset, layout-report and view checks passing on the same layout
(run signoff-03). ``make release`` then gave SIGNOFF PASS under the release bars
in the same checkout, 31 checks with the record (run release-01). CI
(``.ci/run``, empty HOME) passed 8 of 8 steps on that commit. The commits after
it add only these run records and the documents that follow them. The repository
keeps no tags, so none was set. The RTL is frozen (commit 6e069de, outline in
flow/outline.mk); one change since, for a failing test, keeps every parity
invalidation (af45951). The figures below are from run signoff-03 unless named.

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Hit throughput
     - 1000 per kcycle
     - 1000
     - signoff-03
   * - Hit latency
     - at most 4 cycles
     - 4
     - signoff-03
   * - Switch latency
     - at most 4 cycles
     - 3
     - signoff-03
   * - Instances
     - about 31,000 (62,000 ceiling)
     - 32,167 at SB_DEPTH 2
     - signoff-03
   * - Die area
     - 3,336,500 to 3,336,700 um2
     - 3,336,587 um2
     - signoff-03
   * - Setup slack, all modes and corners
     - at least 0
     - +0.237 ns
     - signoff-03
   * - Hold slack, all modes and corners
     - at least 0
     - +0.027 ns
     - signoff-03
   * - Crossing paths with a 0.1 ns clock phase window
     - at least 0
     - hold +0.077 ns, setup +2.004 ns
     - signoff-03, make reports
   * - Static IR drop at 1.25 times the power virus
     - 24 mV per rail
     - 5.82 mV VDD, 6.00 mV VSS
     - signoff-03, make reports
   * - Static IR drop at the power virus's power
     - 1.6% of 1.2 V
     - 0.39% VDD, 0.40% VSS
     - signoff-03
   * - IR drop at the west port registers
     - at most 19.2 mV
     - 4.65 mV VDD, 4.76 mV VSS
     - signoff-03, make reports
   * - MBIST on all 12 macros, final netlist
     - passes, fails on a faulty macro
     - passes; each planted fault fails it
     - signoff-03, gatesim
   * - MBIST duration from a quiet block
     - about 5,390 cycles
     - 5,394 cycles to ex_req_ready
     - signoff-03
   * - DRC and LVS
     - clean
     - clean (kit's extra rules left out)
     - signoff-03
   * - Coverage of lines and branches
     - 90%
     - 99.4% of lines, 99.5% of branches
     - signoff-03
   * - Mutants caught
     - 85%
     - 93% (28 of 30), control 19 of 20
     - signoff-03
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 7.9 ps
     - signoff-03, make check-views
   * - Placed timing, slow corner
     - WNS no worse than -0.38 ns
     - +0.03 ns
     - signoff-03, flow report after placement (runs/runs.csv)
   * - Global route overflow
     - none
     - 19 tracks, none in the gap column
     - signoff-03, real-12
   * - Power, power virus window
     -
     - 46.4 mW at 0.668 accesses a cycle
     - signoff-03

Skipped, unmet or not known, with the reason:

- The design-rule check runs without the kit's extra rules, which a release run
  of this size leaves out as well; two of their six parts had not ended after 90
  minutes. Density is not checked, because no fill is drawn; the chip checks it
  after its own fill.
- Global routing leaves 19 tracks of overflow where the east-west wiring enters
  the channels of the east column, on the first strap column, whose stacked vias
  take 2 or 3 of about 25 tracks (unmet). Aligning the macro rows to the gcells
  removed the overflow at the macro corners on an earlier netlist but raised it
  on the current one and was reverted (run real-12). Every such edge still has
  free tracks, and the detailed router leaves no violation.
- The kit's well deck finds no NW.b1 marker in the merged GDS. The 1,034 marks
  inside eight macros lie only in the copy that the sign-off's drc check writes
  with the macros as black boxes (run real-10).
- Three mutants survive. Mutant 18 is proved equivalent by the equivalence
  checker in two steps; mutant 8 differs only under read beats that the
  interface forbids and is not proved; mutant 101 changes the guard cycles at
  the macro wrappers, which the bench does not check (run real-11).
- The power and the drop rest on the macros' typical-only power data.

Since release 1.0 the bench catches mutant 101, through checks of the guard
cycles at the macro models and a bound of 5,137 cycles on the clean memory test;
mutants 8 and 18 still survive. Run signoff-04 signed off release 1.0's
unchanged design again with this bench: SIGNOFF PASS, 30 checks, with 20 of 20
control mutants caught (run signoff-04).

.. figure:: img/layout.png
   :alt: routed layout of release 1.0

   Routed layout of release 1.0, run signoff-03 (``make reports``,
   report-picture).

Release 1.1
-----------

Release 1.1 is release 1.0 with the WAY_DISABLE register at 0x34, made as an ECO
on release 1.0's routed database (run way-disable-01). Its RTL and bench changes
are patches in eco/ that ``make`` applies to a copy, its netlist patch is a
script of database edits in eco/, and it is signed off by its own configuration,
signoff/uvira_lsu_way_disable.toml, with the same locked limits and a frozen
table on release 1.0's database. Release 1.1 is the design of commit ec760ce.
``make signoff`` from a clean checkout of that commit, beside the locked limits,
gave SIGNOFF PASS for both configurations, release 1.0's (30 checks) and the
ECO's (32 checks), and the project's own floorplan, scan, reset, layout-report
and view checks passed on both layouts (run signoff-04). CI (``.ci/run``, empty
HOME) passed 10 of 10 steps on that commit in 11 minutes. ``make release`` then
gave SIGNOFF PASS under the release bars for both configurations, in a clean
checkout of commit 6f77f68 on the build of signoff-04: release 1.0's with 31
checks and the ECO's with 33, the record among them (run release-02). The
commits after ec760ce add run records and documents, the release bars for the
ECO's configuration and the ECO's own route in its gap-column report, and change
no design input. The figures below are from run signoff-04 unless named.

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Hit throughput, four ways and three
     - 1000 per kcycle
     - 1000 and 1000
     - signoff-04
   * - Hit latency, four ways and three
     - at most 4 cycles
     - 4 and 4
     - signoff-04
   * - Switch latency, four ways and three
     - at most 4 cycles
     - 3 and 3
     - signoff-04
   * - Instances
     - about 31,000 (62,000 ceiling)
     - 32,801 synthesized from the patched RTL
     - signoff-04
   * - Patch
     - cells added at most 91, none removed, resized or moved, at most 350 nets rerouted
     - 91 added, 0, 0, 0, 280 nets
     - signoff-04
   * - Frozen pins, pin order, outline, placement and clock tree
     - unchanged but for the 12 new registers' clock pins
     - unchanged
     - signoff-04
   * - Equivalence of the routed netlist
     - with the patched RTL and its synthesis
     - proved (equiv, rtl)
     - signoff-04
   * - Die area
     - 3,336,500 to 3,336,700 um2
     - 3,336,587 um2
     - signoff-04
   * - Setup slack, all modes and corners
     - at least 0
     - +0.237 ns
     - signoff-04
   * - Hold slack, all modes and corners
     - at least 0
     - +0.027 ns
     - signoff-04
   * - Crossing paths with a 0.1 ns clock phase window
     - at least 0
     - hold +0.076 ns, setup +1.991 ns
     - signoff-04, make reports
   * - Static IR drop at 1.25 times the power virus on the patched netlist
     - 24 mV per rail
     - 5.83 mV VDD, 6.01 mV VSS
     - signoff-04, make reports
   * - Static IR drop at the power virus's power
     - 1.6% of 1.2 V
     - 0.39% VDD, 0.40% VSS
     - signoff-04
   * - IR drop at the west port registers
     - at most 19.2 mV
     - 4.66 mV VDD, 4.77 mV VSS
     - signoff-04, make reports
   * - MBIST on all 12 macros, final netlist
     - passes, fails on a faulty macro
     - passes; each planted fault fails it, and a part with the faulty way disabled runs traffic
     - signoff-04, gatesim
   * - MBIST duration from a quiet block
     - about 5,390 cycles
     - 5,394 cycles to ex_req_ready
     - signoff-04
   * - DRC and LVS
     - clean
     - clean (kit's extra rules left out)
     - signoff-04
   * - Coverage of lines and branches
     - 90%
     - 99.4% of lines, 99.6% of branches
     - signoff-04
   * - Mutants caught
     - 85%
     - 93% (28 of 30), control 20 of 20; 1 of 51 on the patch's lines, caught
     - signoff-04, way-disable-01
   * - Fault that lets a disabled way be chosen as the victim
     - fails the bench
     - fails it
     - signoff-04
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 6.7 ps
     - way-disable-01, make check-views
   * - Power, power virus window
     -
     - 46.5 mW at 0.668 accesses a cycle
     - signoff-04

Skipped, unmet or not known in release 1.1, with the reason:

- As for release 1.0: DRC without the kit's extra rules, density unchecked, the
  drop on typical-only power data. The global route overflow of release 1.0
  stays, since the ECO changes no placement; its incremental route left 2 gcell
  edges over their adjusted capacity by 4 tracks, with free tracks.
- A write of WAY_DISABLE in the first two clk_cfg cycles after rst_cfg_n is
  released is answered SLVERR, as CMD is; no run isolates this case.
- The release bench's mid-traffic core reset in ``+test=resets`` resets no
  thread PC, so only parking loads run until it; the ECO's reset runs add real
  traffic.
- The ECO's layout reports take release 1.0's clock tree stage and global
  placement, which the ECO starts from. Its gap-column report reads the ECO's
  incremental global route, whose table counts the demand of the 175 rerouted
  nets alone. Until run way-disable-02 it read a fresh route of the finished
  layout, which measured no demand, and still passed.

.. figure:: img/layout_way_disable.png
   :alt: routed layout of release 1.1

   Routed layout of release 1.1, run signoff-04. At this scale the 91 cells of
   the patch, in lsu_csr's corner and beside the S3 registers of lsu_pipe,
   cannot be told from the cells around them.

Release 1.2
-----------

Release 1.2 is the compact derivative: the function of release 1.1, the
WAY_DISABLE register included, laid out afresh in an outline of 2,147.04 x
1,341.90 um at 60% planned utilization, as the specification's section Compact
derivative (release 1.2) derives it. It is built from release 1.1's sources
(``rtl/`` with the ECO's patch, applied to a copy), bench and constraints, by
the same flow and scripts, with the settings of ``flow/compact.mk`` and the
outline of ``flow/outline_compact.mk``, and signed off by its own configuration,
signoff/uvira_lsu_compact.toml, which includes its locked limits and adds
release 1.1's three-way hit goals. Releases 1.0 and 1.1 are unchanged: in the
same run their final DEFs have the SHA-256 sums of before.

Release 1.2 is the design of commit 717b493. ``make signoff`` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32) and the
derivative's (31), in 41 minutes (run signoff-05). The project's own floorplan,
scan, reset, layout-report and view checks passed on the layouts of releases 1.0
and 1.1. On the derivative's layout all passed but one: the gap-column report
fails on 2 tracks of global-route overflow (below), so the run ended with exit
status 2. Release 1.2 is therefore not signed off in global-route overflow.
``make release`` then gave SIGNOFF PASS under the release bars for all three
configurations on the same build: release 1.0's with 31 checks, the ECO's with
33 and the derivative's with 32, the record among them (run release-03). CI
(``.ci/run``, empty HOME) passed 13 of 13 steps in a clean clone of commit
aa9d9ed in about 6 minutes. The commits after 717b493 add run records and
documents and change no design input. The figures below are from run signoff-05
unless named.

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Die area, W = 1.6 H
     - at most 2,890,000 um2
     - 2,881,113 um2, W/H 1.600
     - signoff-05
   * - Area saved against release 1.1
     - about 13%
     - 455,474 um2, 13.65%
     - signoff-05
   * - Utilization
     - 60% planned
     - 59.4%
     - signoff-05
   * - Instances
     - about 31,000 (62,000 ceiling)
     - 32,801 synthesized from the patched RTL
     - signoff-05
   * - Setup slack, ``func``, ``mbist`` and ``shift``, slow, typical and fast
     - at least 0
     - +0.090 ns
     - signoff-05
   * - Hold slack, all modes and corners
     - at least 0
     - +0.057 ns
     - signoff-05
   * - Crossing paths with a 0.1 ns clock phase window
     - at least 0
     - hold +0.092 ns, setup +1.438 ns
     - signoff-05, make reports
   * - Global-route overflow
     - none
     - 540 tracks on 248 gcell edges, 2 of them in the gap column (unmet)
     - compact-03, signoff-05
   * - Static IR drop at 1.25 times the power virus, derivative's netlist
     - 24 mV per rail
     - 10.56 mV VDD, 9.84 mV VSS
     - signoff-05, make reports
   * - IR drop at the west port registers
     - at most 19.2 mV
     - 7.74 mV VDD, 7.14 mV VSS
     - signoff-05, make reports
   * - Memory test on all 12 macros, gate simulation of the final netlist
     - passes; each planted fault fails it; the faulty-way run passes
     - passes; each planted fault fails it; the faulty-way run passes
     - signoff-05, gatesim
   * - Scan shift through every chain, four-state reset
     - pass
     - pass: 8 chains, 6,130 flops; no control output unknown
     - signoff-05, scan-sim, reset-x-routed
   * - DRC and LVS
     - clean
     - clean (kit's extra rules left out)
     - signoff-05
   * - Hit throughput, four ways and three
     - 1000 per kcycle
     - 1000 and 1000
     - signoff-05
   * - Hit latency, four ways and three
     - at most 4 cycles
     - 4 and 4
     - signoff-05
   * - Switch latency, four ways and three
     - at most 4 cycles
     - 3 and 3
     - signoff-05
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 8.8 ps
     - signoff-05, make check-views
   * - Coverage of lines and branches
     - 90%
     - 99.4% of lines, 99.6% of branches
     - signoff-05
   * - Mutants caught
     - 85%
     - 93% (28 of 30), control 20 of 20
     - signoff-05
   * - Fault that lets a disabled way be chosen as the victim
     - fails the bench
     - fails it
     - signoff-05
   * - Power, power virus window
     -
     - 47.8 mW (release 1.1: 46.5 mW)
     - signoff-05

Against release 1.1 the derivative has 1.8 times the drop at 1.25 times (its
grid is sized to half the limit, where release 1.0's was sized to a first
estimate of 90 mW), 0.15 ns less setup slack, about 0.55 ns more clock insertion
and 1.3 mW more power, 1.56 mW of it in the deeper clock tree. The table of
both, with utilization, overflow, clock and wire figures, is in the record of
run signoff-05. The integration notes give the derivative's outline, pin and tap
map, clocks and views (section Release 1.2: compact derivative); its LEF,
Liberty views, tap map and IR summary are committed in views/compact/.

Skipped, unmet or not known in release 1.2, with the reason:

- Global routing ends with 540 tracks of overflow on 248 gcell edges (unmet,
  listed in signoff/pending). Most lies at channel B's mouth onto the west
  region, 61 um high beside the fuse keep-out, and on the east edge across the
  rows of ways 1 and 2, in the 10.4 um between the macros and the die edge. Two
  tracks lie in the gap column, at the east column's mouth in channel B, so the
  project's gap-column report fails on this layout. Three changes aimed at the
  overflow each raised it (runs compact-02, -04 and -06), and a fourth, which
  moved the response ports to the top of the west edge, moved the overflow
  without removing it (compact-07): the capture registers of ways 0 and 1 stay
  in channel B beside the logic that they drive. compact-03's layout is kept.
  The detailed router leaves no violation, and sign-off's routing, DRC and LVS
  groups pass.
- The clock insertion is about 0.55 ns longer than release 1.1's, where the
  specification expected it a little shorter: every branch is about five tree
  levels deeper, padded to the miss table's gated tree beside the gap column.
  Why the tree builder gives that branch a deeper path in the smaller die was
  not analyzed further (run signoff-05).
- The drop's worst point is a clock buffer in the central band just east of the
  gap column, where 5.8 of its 10.6 mV lie along its Metal1 rail, between the
  gap column's strap pair and the east column's first; it has 13.4 mV of margin.
- As for releases 1.0 and 1.1: DRC without the kit's extra rules, density
  unchecked, the power and the drop on the macros' typical-only power data,
  mutants 8 and 18 surviving, and the WAY_DISABLE write in the first two clk_cfg
  cycles after rst_cfg_n not isolated by any run.

.. figure:: img/layout_compact.png
   :alt: routed layout of release 1.2

   Routed layout of release 1.2, run signoff-05.

Release 1.3
-----------

Release 1.3 is release 1.2's function, RTL, bench, constraints, synthesis and
locked limits in the same outline, with its layout revised at the causes of
release 1.2's misses, as the specification's section Release 1.3: the
derivative's layout revised at its causes traces and plans them (runs trace-01
and compact-08 to -17). The clock ports stand over the middle of the gap column,
each clock gate is moved to the middle of its registers after global placement,
the tree's buffers stand 400 um apart with a 0.15 ns skew bound, each data
capture register is held beside its macro's output pin with the logic that only
its pair of ways reaches in strips along that pair's pin edges, and an ECO on
the routed database resizes the drivers over their capacitance limit at
sign-off's extraction (``flow/compact.mk``, ``flow/read_data_place.tcl``,
``flow/route_eco.tcl``). Release 1.2 stays buildable from commit 717b493, and
releases 1.0 and 1.1 are unchanged: their ``6_final.def`` files keep the SHA-256
sums 7ff0687d… and 35648c4d….

Release 1.3 is the design of commit 9a95258. ``make signoff`` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32 checks) and the
derivative's (31), in 48 minutes (run signoff-06). The project's own checks
passed on releases 1.0 and 1.1, and on the derivative all but the gap-column
report, which fails on 220 tracks of global-route overflow in the gap column;
the run ended with exit status 2. Release 1.3 is therefore not signed off in
global-route overflow nor in clock skew (below). The commits after 9a95258 add
run records, documents and the clock picture's target, and change no design
input. CI (``.ci/run``, empty HOME) passed 13 of 13 steps in a clean clone of
commit a8aa0a8 in about 9 minutes. The figures are from run signoff-06 unless
named.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 24 16

   * - Target
     - Bound
     - Release 1.2
     - Release 1.3
     - Run
   * - Die area, W = 1.6 H
     - at most 2,890,000 um2
     - 2,881,113 um2
     - 2,881,113 um2
     - signoff-06
   * - Global-route overflow
     - none, gap-column report passes
     - 540 tracks on 248 edges, 2 in the gap column
     - 588 tracks (GRT-0096 of the full global route); 495 after the last repair's incremental route, 220 of them in the gap column (unmet)
     - compact-15, signoff-06
   * - ``clk_core`` insertion, maximum, slow, routed
     - at most 2.5 ns
     - 3.68 ns
     - 2.069 ns
     - signoff-06, make reports
   * - Clock skew at the registers (``make reports``)
     - at most 0.30 ns
     - 0.41 ns
     - 0.443 ns (unmet)
     - signoff-06, make reports
   * - Clock tree levels, buffers and inverters (``make reports``)
     -
     - 34 to 41, 2,069
     - 13 to 16, 1,580
     - signoff-06, make reports
   * - Clock power, power-virus window
     - at most 9.5 mW
     - 11.34 mW
     - 8.88 mW
     - signoff-06
   * - Setup slack, every mode and corner
     - at least +0.090 ns
     - +0.090 ns
     - +0.355 ns
     - signoff-06
   * - Hold slack, every mode and corner
     - at least 0
     - +0.057 ns
     - +0.020 ns
     - signoff-06
   * - Crossing paths with the 0.1 ns clock phase window
     - at least 0
     - hold +0.092, setup +1.438 ns
     - hold +0.067, setup +2.666 ns
     - signoff-06, make reports
   * - Static IR drop at 1.25 times the power virus
     - 12 mV target, 24 mV limit
     - 10.56 / 9.84 mV
     - 11.49 mV VDD, 10.45 mV VSS
     - signoff-06, make reports
   * - IR drop at the west port registers
     - at most 19.2 mV
     - 7.74 / 7.14 mV
     - 8.58 mV VDD, 7.92 mV VSS
     - signoff-06, make reports
   * - Memory test on all 12 macros, gate simulation of the final netlist
     - passes; each planted fault fails it; the faulty-way run passes
     - passes
     - passes; each planted fault fails it; the faulty-way run passes
     - signoff-06, gatesim
   * - Scan shift through every chain, four-state reset, DRC, LVS
     - pass, clean
     - pass, clean
     - pass: 8 chains, 6,130 flops, no control output unknown; DRC and LVS clean (kit's extra rules left out)
     - signoff-06
   * - Hit throughput and latency, four ways and three
     - release 1.1's goals
     - 1000 per kcycle, 4 cycles
     - 1000 and 1000 per kcycle, 4 and 4 cycles
     - signoff-06
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 8.8 ps
     - within 10.9 ps
     - signoff-06, make check-views
   * - Total power, power-virus window
     -
     - 47.8 mW
     - 44.98 mW
     - signoff-06
   * - Utilization, wire length
     -
     - 59.4%, 4.34 m
     - 59.5%, 4.70 m
     - signoff-06

The trace, the before-and-after table with the west region's fill and the
overflow by place, and the attempts are in the records of runs signoff-06,
trace-01 and compact-08 to -17. The integration notes give the new clock pin
places, taps, clocks and views (section Release 1.3: the derivative's layout
revised); the views in views/compact/ are release 1.3's.

.. figure:: img/layout_compact13.png
   :alt: routed layout of release 1.3

   Routed layout of release 1.3, run signoff-06 (``make reports``,
   report-picture).

.. figure:: img/clock_compact13.png
   :alt: clock tree of release 1.3: clock wires and tree cells

   Clock tree of release 1.3: clock wires and tree cells of run signoff-06's
   layout, with the clock ports at the top of the gap column
   (``make compact-clock-picture``, scripts/clock_picture.tcl).

Skipped, unmet or not known in release 1.3, with the reason:

- Global-route overflow (unmet): 588 tracks in the full global route and 495
  after the last repair's incremental route, 220 of them in the gap column, so
  the gap-column report fails. The read data now crosses the band only as
  selected data, but the LRU array (1,792 flops), which no setting guides,
  spreads across the band and both channels, and its read and update from stages
  2 and 3 take the gap column and the east strip. Attempts aimed at traced
  causes: read data held at the pins (compact-09), with its pair logic in strips
  (compact-10), a wider east strip and channel B mouth (compact-11), and the LRU
  array held by a region three ways (compact-12); none removed the overflow. The
  detailed router ends clean, and sign-off's routing, DRC and LVS groups pass.
- Clock skew at the registers (unmet in release 1.3, met in release 1.4): 0.443
  ns against 0.30 ns. 99% of the registers lie within 0.27 ns; the late end is
  two LRU gated groups whose registers stand on both sides of a macro row, and
  one of whose gates the tree builder moved 638 um away. Locking the gates
  (compact-17) brought the skew to 0.316 ns but broke setup on the LRU array's
  read, so it is not kept. Two attempts were made; the cause is the LRU array's
  placement, as for the overflow.
- Port skew in sign-off's figures is 0.345 ns (release 1.2: 0.106 ns); the
  clocks group, whose bound for registers on port paths is 500 ps with macros,
  passes.
- The write-back select is built by synthesis with 192 nets from ways 0 and 1
  into logic of both pairs, where 128 would do; release 1.3 keeps release 1.2's
  synthesis (*uvira-lsu design review*, case C17).
- As for release 1.2: DRC without the kit's extra rules, density unchecked, the
  power and drop on the macros' typical-only power data, mutants 8 and 18
  surviving.

Release 1.4
-----------

Release 1.4 is release 1.3's function, RTL, bench, constraints, synthesis and
locked limits in the same outline, with the derivative's register arrays placed
by plan, as the specification's section Release 1.4: the derivative's register
arrays placed by plan traces and plans them (runs trace-02 and compact-18 to
-25). The LRU array stands in one piece in the band east of the west tag pair,
the miss table with the AXI read address registers in channel A, the store
buffer in the west region, the response queue beside channel B's mouth and the
write-back buffer beside the gap column, each held by a region through global
placement and released after it; the tag capture registers are held at their
pins, the AXI pins stand by channel, and the route ECO also resizes the cells on
paths under 0.12 ns of setup at sign-off's scaled extraction
(``flow/arrays_place.tcl``, ``flow/compact.mk``, ``flow/route_eco.tcl``).
Releases 1.2 and 1.3 stay buildable from commits 717b493 and 9a95258, and
releases 1.0 and 1.1 are unchanged: their ``6_final.def`` files keep the SHA-256
sums 7ff0687d… and 35648c4d….

Release 1.4 is the design of commit ce1ae51. ``make signoff`` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32 checks) and the
derivative's (31), in 46 minutes (run signoff-07). The project's own checks
passed on releases 1.0 and 1.1, and on the derivative all but the gap-column
report, which fails on 6 tracks of global-route overflow in the gap column; the
run ended with exit status 2. Release 1.4 is therefore not signed off in
global-route overflow (below). The commits after ce1ae51 add run records and
documents and change no design input. CI (``.ci/run``, empty HOME) passed 13 of
13 steps in a clean clone of commit ce1ae51 in about 7 minutes. The figures are
from run signoff-07 unless named.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 24 16

   * - Target
     - Bound
     - Release 1.3
     - Release 1.4
     - Run
   * - Die area, W = 1.6 H
     - at most 2,890,000 um2 (locked), same outline
     - 2,881,113 um2
     - 2,881,113 um2
     - signoff-07
   * - Global-route overflow
     - none, and the gap-column report passes
     - 588 tracks; 495 before detailed routing, 220 in the gap column
     - 175 tracks; 154 before detailed routing, 6 in the gap column (unmet)
     - signoff-07, make reports, make trace
   * - Clock skew at the registers (``make reports``)
     - at most 0.30 ns
     - 0.443 ns
     - 0.212 ns
     - signoff-07, make reports
   * - ``clk_core`` insertion, maximum, slow, routed
     - at most 2.5 ns
     - 2.069 ns
     - 1.663 ns
     - signoff-07, make reports
   * - Clock power, power-virus window
     - at most 9.5 mW
     - 8.88 mW
     - 8.48 mW
     - signoff-07
   * - Setup slack, every mode and corner
     - at least +0.090 ns
     - +0.355 ns
     - +0.189 ns (func and mbist, slow corner)
     - signoff-07
   * - Hold slack, every mode and corner
     - at least 0
     - +0.020 ns
     - +0.022 ns (fast corner)
     - signoff-07
   * - Crossing paths with the 0.1 ns clock phase window
     - at least 0
     - hold +0.067, setup +2.666 ns
     - hold +0.114, setup +1.929 ns
     - signoff-07, make reports
   * - Static IR drop at 1.25 times the power virus
     - 12 mV target, 24 mV limit
     - 11.49 mV VDD, 10.45 mV VSS
     - 11.49 mV VDD, 10.19 mV VSS
     - signoff-07, make reports
   * - IR drop at the west port registers
     - at most 19.2 mV
     - 8.58 mV VDD, 7.92 mV VSS
     - 9.00 mV VDD, 7.63 mV VSS
     - signoff-07, make reports
   * - Memory test on all 12 macros, gate simulation of the final netlist
     - passes; each planted fault fails it; the faulty-way run passes
     - passes
     - passes; each planted fault fails it; the faulty-way run passes
     - signoff-07, gatesim
   * - Scan shift through every chain, four-state reset, DRC, LVS
     - pass, clean
     - pass, clean
     - pass: 8 chains, 6,130 flops, no control output unknown; DRC and LVS clean (kit's extra rules left out)
     - signoff-07
   * - Hit throughput and latency, four ways and three
     - release 1.1's goals
     - 1000 and 1000 per kcycle, 4 and 4 cycles
     - 1000 and 1000 per kcycle, 4 and 4 cycles
     - signoff-07
   * - Liberty views against flat timing
     - within 20 ps per interface
     - within 10.9 ps
     - within 12.8 ps
     - signoff-07, make check-views
   * - Total power, power-virus window
     -
     - 44.98 mW
     - 44.86 mW
     - signoff-07
   * - Clock tree levels, buffers and inverters (``make reports``)
     -
     - 13 to 16, 1,580
     - 11 to 14, 1,472
     - signoff-07, make reports
   * - Utilization, wire length
     -
     - 59.5%, 4.70 m
     - 59.4%, 4.60 m
     - signoff-07

The before-and-after table with the west region's fill, each array's place and
the overflow by passage is in the record of run signoff-07. The trace, the
attempts and the plan are in the records of runs trace-02 and compact-18 to -25
and in the specification. The integration notes give the new AXI pin map, taps,
clocks and views (section Release 1.4: the derivative's register arrays placed);
the views in views/compact/ are release 1.4's.

.. figure:: img/layout_compact14.png
   :alt: routed layout of release 1.4

   Routed layout of release 1.4, run signoff-07 (``make reports``,
   report-picture).

.. figure:: img/arrays_compact14.png
   :alt: register arrays of release 1.4 at global placement

   Register arrays of release 1.4 at global placement, run signoff-07's layout
   (``make compact-trace``, scripts/array_picture.py): LRU array red, store
   buffer green, miss table blue, response queue yellow, write-back buffer
   violet.

.. figure:: img/clock_compact14.png
   :alt: clock tree of release 1.4: clock wires and tree cells

   Clock tree of release 1.4: clock wires and tree cells of run signoff-07's
   layout (``make compact-clock-picture``).

Skipped, unmet or not known in release 1.4, with the reason:

- Global-route overflow (unmet, signoff/pending): 175 tracks in the full global
  route, 154 before detailed routing, 6 of them in the gap column, so the
  gap-column report fails. Channel A's west half keeps 120 tracks, where the
  miss table and the logic that global placement packs beside the west region
  stand at 61% of their rows; the east strip keeps 33, the refill's read data to
  the macros of ways 2 and 3 and the tag data of ways 2 and 3; the gap column
  beside way 1's row carries 695 nets on 687 tracks, 298 of them the write-back
  buffer's. This release is the fifth attempt at the overflow (runs compact-18
  to -26). The detailed router ends clean, and sign-off's routing, DRC and LVS
  groups pass.
- The floorplan check counts the gap column's cells beside the macro rows only
  for the derivative, and the tag strips' density check holds only the west
  pair's strip to its 60% limit, since the plan places the LRU array in the gap
  column at the band's height and in the east pair's strip (60.7% in one bin at
  global placement).
- The write-back select is still built by synthesis with 192 nets from ways 0
  and 1 into logic of both pairs (*uvira-lsu design review*, case C17).
- As for release 1.3: DRC without the kit's extra rules, density unchecked, the
  power and drop on the macros' typical-only power data, mutants 8 and 18
  surviving.

Release 1.5
-----------

Release 1.5 is the 150 MHz grade of release 1.1: release 1.1's function, RTL,
bench and synthesis script, synthesized against the grade's constraints
(``clk_core`` 6.666 ns, every port budget scaled by 133 / 150) and laid out
afresh in release 1.1's die, pin places and taps, as the specification's section
Release 1.5: the 150 MHz grade traces, budgets and plans it (runs trace-03 and
fast-01 to fast-12). No RTL change, pipeline stage or timing exception is added.
The data and tag capture registers stand at their macro pins with the logic that
only one pair of ways reaches along that pair's pin edges, the clock tree is
built with buffers 400 um apart and each clock gate at its registers, the grid's
straps over the macro columns stand at twice the pitch clear of the channel
mouths, hold is repaired to a margin of 0.15 ns, and the route ECO resizes cells
at sign-off's scaled extraction (``flow/fast.mk``). It is signed off by its own
configuration, ``signoff/uvira_lsu_fast.toml``, which includes the grade's
locked limits. Releases 1.0, 1.1 and 1.4 are unchanged: their ``6_final.def``
files keep the SHA-256 sums 7ff0687d…, 35648c4d… and 374bef95….

Release 1.5 is the design of commit 765ca9b. ``make signoff`` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
four configurations (run signoff-08). The project's own checks passed on
releases 1.0, 1.1 and 1.5, and on the derivative all but its listed gap-column
report. CI (``.ci/run``, empty HOME) passed 16 of 16 steps in a clean clone of
commit a123cef, which adds only records and documents, in 9.5 minutes. ``make
release-fast`` then gave SIGNOFF PASS under the release bars for the grade on
the same build, 32 checks with the record (run release-04). The
figures are from run signoff-08 unless named; the path classes are from run
trace-04 on the same layout.

.. list-table:: Release 1.5 against release 1.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (signoff-07 build)
     - Release 1.5
     - Run
   * - ``clk_core`` period
     - 7.518 ns
     - 6.666 ns
     - signoff-08
   * - setup slack, every mode and corner
     - +0.237 ns at 7.518 ns; -0.617 ns at 6.666 ns
     - +0.176 ns at 6.666 ns
     - signoff-08, trace-03
   * - hold slack, every mode and corner
     - +0.027 ns
     - +0.039 ns
     - signoff-08
   * - macro read into its capture register (S2), slow
     - +0.235 ns; -0.617 ns at 6.666 ns
     - +0.493 ns
     - trace-04
   * - clock-gate enables
     - +0.261 ns; -0.591 ns at 6.666 ns
     - +0.210 ns
     - trace-04
   * - macro inputs (S1)
     - over +0.5 ns; -0.322 ns at 6.666 ns
     - +0.179 ns
     - trace-04
   * - way select, LRU read and response (S4)
     - over +0.5 ns; -0.218 ns at 6.666 ns
     - +0.224 ns
     - trace-04
   * - miss table and the read address
     - over +0.5 ns; -0.192 ns at 6.666 ns
     - +0.230 ns
     - trace-04
   * - tag compare, pick and restart-PC select (S3)
     - over +0.5 ns; +0.208 ns at 6.666 ns
     - over +0.5 ns
     - trace-04
   * - memory-test compare
     - over +0.5 ns; +0.281 ns at 6.666 ns
     - +0.374 ns
     - trace-04
   * - crossings with the 0.1 ns window
     - hold +0.076 ns, setup +1.991 ns
     - hold +0.138 ns, setup +0.782 ns
     - signoff-08, report-crossings
   * - ``clk_core`` mean arrival, slow / typical / fast (sign-off)
     - 2.888 / 1.774 / 1.163 ns
     - 2.100 / 1.371 / 0.961 ns
     - trace-04
   * - ``clk_core`` insertion, min / mean / max, routed, slow (``make reports``)
     - 2.701 / 2.886 / 3.111 ns
     - 1.895 / 2.006 / 2.140 ns
     - signoff-08, report-clocks
   * - skew at the registers (``make reports``); sign-off's clock and port skew
     - 0.410 ns; 0.371 and 0.223 ns
     - 0.245 ns; 0.213 and 0.076 ns
     - signoff-08
   * - intended arrival offsets
     - none
     - none
     -
   * - tree levels, buffers and inverters
     - 28 to 36, 1,787
     - 16 to 19, 1,199
     - signoff-08, report-clocks
   * - instances after synthesis; registers
     - 32,801; 6,131
     - 32,237; 6,131
     - signoff-08
   * - placed cells, cell area, utilization
     - 42,286, 720,623 um2, 51.1%
     - 42,546, 723,049 um2, 51.2%
     - signoff-08
   * - power, power-virus window; clock power
     - 46.48 mW; 9.78 mW
     - 52.35 mW; 11.89 mW
     - signoff-08
   * - static IR drop at 1.25 times
     - 5.83 mV VDD, 6.01 mV VSS
     - 8.13 mV VDD, 7.55 mV VSS
     - signoff-08, report-ir-result
   * - IR drop at the west port registers
     - 4.66 mV VDD, 4.77 mV VSS
     - 6.44 mV VDD, 5.64 mV VSS
     - signoff-08, report-port-ir
   * - global-route overflow, full route; before detailed routing; gap column
     - 19 tracks; release 1.0's; none
     - 3 tracks; 1; none (report passes)
     - signoff-08, report-gap-column
   * - wire length
     - 4.43 m
     - 4.35 m
     - signoff-08
   * - Liberty views against flat timing
     - within 6.7 ps
     - within 7.8 ps
     - signoff-08, check-views
   * - die area, pins, taps
     - 3,336,587 um2
     - the same, 555 pins and 10 supply pins unchanged
     - signoff-08, fast-check-pins

The grade adds no cell to the function. Synthesis against 6.666 ns gives 564
fewer instances than release 1.1's, 560 of them logic cells and 4 buffers, and
the layout 260 more placed cells than release 1.1's, for the hold margin and
the shorter cycle's repair. Power rises by 12.6%, as the clock (7.518 / 6.666 = 1.128).

.. figure:: img/layout_fast.png
   :width: 480

   Routed layout of release 1.5, written by ``make reports`` (report-picture)
   of run signoff-08.

Skipped, unmet or not known in release 1.5, with the reason:

- Global-route overflow (unmet, signoff/pending): 3 tracks in the full global
  route and 1 before detailed routing, none in the gap column, so the
  gap-column report passes. The one track stands in the strip between the east
  column and the die's edge beside way 1's row, which the router fills to its
  33 tracks with the AXI and refill wiring that release 1.1's pin places send
  north and south there. Runs fast-02 to fast-05 took the overflow from 19
  tracks to 1, and runs fast-07 to fast-12 tried the strip's capacity, its
  width, more router passes, the budgets' rounding and the refill's beat
  registers beside the gap column without a better result: the east half's
  crossing wiring only moves between the strip and the gap column.
  The detailed router ends clean, and sign-off's routing, DRC and LVS groups
  pass.
- The grade's clock insertion is 0.79 ns shorter than release 1.1's at the slow
  corner (0.20 ns at the fast one), so a chip that swaps the abstracts must
  time its tree to the grade's Liberty views; the insertion is not padded to
  release 1.1's (*uvira-lsu design review*, case F2).
- The latch that drives the macros' ``A_BIST_EN`` is timed to no macro pin,
  since their Liberty has no arc for it; it changes only while ``clk_core`` is
  low at the memory test's start (case F5). The gate simulation runs without
  cell delays.
- As for release 1.1: DRC without the kit's extra rules, density unchecked,
  the power and drop on the macros' typical-only power data, mutants 8 and 18
  surviving. The grade has no RTL patch, so no mutant stands on a patch line of
  its own; release 1.1's patch lines keep the mutants of run way-disable-01.


Release 1.6
-----------

Release 1.6 is the 32 KB derivative of release 1.1: 512 sets in 512-deep
macros, the RTL and bench patches of ``32k/``, release 1.0's constraints and an
outline of 2,806.56 x 1,753.92 um (*uvira-lsu specification*, section Release
1.6: the 32 KB derivative). It is the design of commit 712e0a4, signed off in
run signoff-09 (SIGNOFF PASS, 31 checks), with two targets missed.

.. list-table:: Release 1.6 against release 1.1 (runs signoff-09 and signoff-08)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.6
   * - setup, slow corner: macro read, macro inputs, load word, memory test
     - +0.235 ns, over +0.5, over +0.5, over +0.5
     - +0.327, +0.274, +0.315, +0.331 ns
   * - setup, clock-gate enables, miss table, ports
     - +0.261 ns, over +0.5, over +0.5
     - +0.723, +0.604, +0.783 ns
   * - hold, fast corner, worst
     - +0.027 ns (macro inputs)
     - +0.061 ns (macro inputs)
   * - clock insertion (mean, slow), skew, offsets
     - 2.888 ns, 0.371 ns, none
     - 2.073 ns, 0.442 ns, capture groups 0.20 to 0.30 ns after their macros
   * - cell area, instances after synthesis
     - 720,623 um2, 32,801
     - 930,198 um2, 43,072 (the LRU unit +10,613 with the hierarchy kept)
   * - macro area, die area
     - 943,398 um2, 3,336,587 um2
     - 1,519,699 um2, 4,922,482 um2
   * - power, clock power
     - 46.48 mW, 9.78 mW
     - 50.53 mW, 9.92 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 5.83 and 6.01 mV
     - 8.50 and 9.68 mV
   * - overflow, wire length
     - 19 tracks (release 1.0's), 4.43 m
     - none in the full route, 3 tracks before detailed routing, 5.26 m

Unmet: 3 tracks of global-route overflow before detailed routing at the gap
column's east mouths, so report-gap-column fails (three aimed attempts, runs
32k-04 to 32k-06), and the Liberty view of the AXI4-Lite inputs' setup at the
slow corner, 43.5 ps pessimistic against the flat timing. Both stand in
signoff/pending. ``make release`` was not run on this build. The kit's extra
design rules were run once on release 1.5's GDS and found nothing (run drc-01).


Release 1.6.1
-------------

Release 1.6.1 is release 1.6 with each signal port's buffer placed at its pin.
In release 1.6 global placement left a port's buffer beside the logic that it
feeds, and the buffer of ``s_axil_araddr[4]`` stood 1,244 um from its north pin.
The Liberty view takes such a wire as pin capacitance where the flat timing
takes it as a distributed wire, so the view gave the AXI4-Lite inputs' setup at
the slow corner 43.5 ps worse than the flat timing. The layout now moves each
buffer to the free site nearest its pin after global placement and holds it
there through repair, detailed placement and the route ECO (run 32k-10). The
farthest of the 515 buffers stands 16.9 um from its pin, and ``s_axil_araddr[4]``'s
net holds 1.3 fF in place of 136.7 fF. RTL, synthesis, outline, pins and taps
are release 1.6's, and the setting is off for every other release, whose final
DEFs keep their sums.

.. list-table:: Release 1.6.1 against release 1.6 (runs 32k-11 and signoff-09; reproduced in run signoff-10)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.6
     - Release 1.6.1
   * - Liberty views against flat timing
     - within 3.1 ps, but the AXI4-Lite inputs' setup at the slow corner, 43.5 ps
     - within 8.1 ps on every interface at every corner
   * - setup, hold
     - +0.274 ns, +0.061 ns
     - +0.252 ns, +0.020 ns
   * - crossings with the 0.1 ns window, hold and setup
     - +0.125 ns, +1.252 ns
     - +0.142 ns, +1.610 ns
   * - power, clock power
     - 50.53 mW, 9.92 mW
     - 50.50 mW, 10.01 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 8.50 and 9.68 mV
     - 9.00 and 10.43 mV
   * - cell area, wire length
     - 930,212 um2, 5.26 m
     - 923,907 um2, 5.24 m
   * - overflow before detailed routing
     - 3 tracks in the gap column, report-gap-column fails
     - 3 tracks east of the gap column, report-gap-column passes

``make signoff-32k`` gave SIGNOFF PASS with 31 checks, and the project's own
checks all passed (run 32k-11). The release bars gave SIGNOFF PASS with 32 checks (run release-05). Hold is
the thinnest figure, +0.020 ns on a macro input path. Unmet: the 3 tracks of
overflow before detailed routing, which stay in signoff/pending as
``32k-global-route-overflow``.

Release 1.7
-----------

Release 1.7 is the low-power part of release 1.1: release 1.1's function, RTL
with the patch of ``lp/``, bench, constraints, outline, pins and taps, with
clock gates from the registers' enables and on the register block's counters,
error capture and snapshot (*uvira-lsu specification*, section Release 1.7: the
low-power part). Its power over release 1.1's power virus fell from 46.48 to
35.52 mW, 76% of release 1.1's and 4.0 mW under the bound of 39.5 mW, at the
same work per cycle (0.6676). The part's placed netlist is proved equal to
release 1.1's RTL with the gates standing for their enables and ``scan_en`` at
0 (``make lp-equiv-release11``), and release 1.1's bench passes on it
unchanged. One target is missed: the overflow before detailed routing.

.. list-table:: Release 1.7 against release 1.1 (runs lp-03s and signoff-10 against signoff-04 and lp-01)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.7
   * - power by class: registers, clock tree and gates, macros, logic
     - 19.04, 9.78, 12.59, 5.06 mW (46.48 mW)
     - 10.88, 7.62, 12.56, 4.46 mW (35.52 mW)
   * - clock tree above and below the gates, clock gates
     - 8.97 and 0.65 mW, 57 gates at 0.16 mW
     - 6.08 and 0.70 mW, 320 gates at 0.84 mW
   * - registers every cycle, behind a gate
     - 2,883 at 16.16 mW, 3,248 at 2.88 mW
     - 1,067 at 6.47 mW, 5,064 at 4.41 mW
   * - registers by unit: ``u_pipe``, ``u_csr``, ``u_refill``, ``u_thread_switch``
     - 8.54, 4.06, 2.36, 1.58 mW
     - 7.30, 0.17, 0.61, 0.66 mW
   * - tree buffers, insertion (mean, slow), skew
     - 1,819, 2.888 ns, 0.410 ns
     - 1,720, 2.105 ns, 0.318 ns
   * - setup, hold, crossings (hold, setup)
     - +0.237, +0.027 ns; +0.076, +1.991 ns
     - +0.363, +0.062 ns; +0.120, +1.593 ns
   * - cell area, instances after synthesis
     - 720,623 um2, 32,801
     - 707,730 um2, 29,915 (by unit: ``u_pipe`` -979, ``u_refill`` -773, ``u_thread_switch`` -321)
   * - IR drop at 1.25 times, VDD and VSS; west port registers
     - 5.83 and 6.01 mV; 4.66 and 4.77 mV
     - 6.73 and 7.27 mV; 4.83 and 4.76 mV
   * - overflow, wire length
     - 19 tracks, 4.43 m
     - none in the full route, 4 tracks before detailed routing (2 at the gap column's edges), 4.23 m

The power trace (``make power-trace``, run lp-01) showed where release 1.1's
power went: 16.16 mW in registers clocked every cycle, 8.97 mW in the tree
that clocks them, and none of the register block's 750 registers gated. The
plan in the specification expected 35.5 mW. Synthesis gated 1,133 register bits
in 243 gates, once its constraints left out the resets' release bounds, and the
RTL patch put 20 gates on the register block, each checked by an assertion in
the bench's runs and by a planted fault. The tree was built with release 1.5's
settings and each gate at its registers. One review of the plan gave cases P1
to P11 (*uvira-lsu design review*), among them the insertion change, which the
integration notes give, and the proof against release 1.1's RTL, which closed
the one enable term and the saturation branch that the bench does not reach.

The overflow before detailed routing was traced in each layout (runs lp-02 to
lp-05): the last strap pair in a channel mouth (moved, run lp-03), then the
hold buffers of the repair after global routing at the data macros' write-data
pins, which two attempts at the hold margins did not clear. It is listed in
signoff/pending as ``lp-global-route-overflow``, and report-gap-column fails.
The power rests on the macros' typical-only data and on sign-off's weighting of
their read and write energies, which the power trace shows to be lower than the
macros' own energies per access.

Releases 1.0.1 to 1.7.1
-----------------------

Releases 1.0.1, 1.1.1, 1.4.1, 1.5.1, 1.6.2 and 1.7.1 are the design of commit
e6f12b5: releases 1.0, 1.1, 1.4, 1.5, 1.6.1 and 1.7 with the register block's
mend for a reset of one domain alone (*uvira-lsu specification*, section
Releases 1.0.1 to 1.7.1, and *uvira-lsu design review*, cases D1 to D16). The
first transfer after ``rst_cfg_n`` alone is now taken at ``clk_cfg`` edge 5 and
answered from the core's state, and a command or WAY_DISABLE write acts whole
when the other domain's reset meets it, outside the one window that case D4
leaves open. The bench's first-access part fails on releases 1.0 and 1.1 and
passes on the mended RTL (run reset-01). Every configuration is laid out afresh:
release 1.0.1 with release 1.0's settings and the ECO after detailed routing,
release 1.1.1 with the 150 MHz grade's settings in place of the way-disable ECO
(run base-01), and the others with their own. ``make signoff`` from a clean
checkout of that commit beside the locked limits (run signoff-11) gave SIGNOFF PASS for all six, 31 checks each, with the committed views rebuilt unchanged.
CI (``.ci/run``, empty HOME) passed 31 of 31 steps in a clean clone of commit
e6f12b5, which holds the same design inputs, in 20.1 minutes. The release bars
were not run on these releases.

.. list-table:: Releases 1.0.1 to 1.7.1 against their predecessors (run signoff-11 against signoff-03, -04, -07, -08, 32k-11 and lp-03s)
   :header-rows: 1
   :widths: 13 29 29 29

   * - Release
     - setup, hold (ns)
     - overflow before detailed routing, own checks that fail
     - power, drop at 1.25 times (VDD, VSS)
   * - 1.0.1
     - +0.287, +0.040 (1.0: +0.237, +0.027)
     - 20 tracks, none in the gap column, none fail (1.0: 19)
     - 45.38 mW, 5.95 and 5.89 mV (1.0: 46.4 mW)
   * - 1.1.1
     - +0.616, +0.078 (1.1: +0.237, +0.027)
     - 2 tracks, 1 in the gap column; report-gap-column, check-views-sdc
     - 44.63 mW, 7.35 and 6.39 mV (1.1: 46.5 mW)
   * - 1.4.1
     - +0.017, +0.001 (1.4: +0.189, +0.022)
     - 210 tracks, 21 in the gap column; report-gap-column (1.4: 154, 6)
     - 45.51 mW, 12.18 and 9.93 mV (1.4: 44.86 mW)
   * - 1.5.1
     - +0.165, +0.085 at 6.666 ns (1.5: +0.176, +0.039)
     - 67 tracks, 3 in the gap column; report-gap-column, report-strip-density
       (73.6%), check-views (21.5 ps) (1.5: 1, none)
     - 51.07 mW, 7.95 and 7.83 mV (1.5: 52.35 mW)
   * - 1.6.2
     - +0.205, +0.099 (1.6.1: +0.252, +0.020)
     - 3 tracks, none in the gap column; report-strip-density (62.4%)
     - 50.37 mW, 9.14 and 10.17 mV (1.6.1: 50.50 mW)
   * - 1.7.1
     - +0.255, +0.031 (1.7: +0.363, +0.062)
     - 2 tracks, both in the gap column; report-gap-column (1.7: 4, 2)
     - 36.04 mW, 7.46 and 7.10 mV (1.7: 35.52 mW)


Every release keeps its predecessor's function, bench runs, hit throughput and
latencies, memory-test figures, outline, pins and taps; the pins of releases
1.1.1, 1.5.1 and 1.7.1 equal release 1.0.1's, which equal release 1.0's. The
low-power part stays under its bound at 81% of release 1.1.1's power and is
proved equal to release 1.1.1's RTL with its gates standing for their enables.
Its bench catches 26 of 30 mutants (86.7%), the survivors being 5 and 13 on the
part's patch and 8 and 19 as in every draw.

Unmet, each in signoff/pending: the overflow of every release, the gap-column
reports of releases 1.1.1, 1.4.1, 1.5.1 and 1.7.1, the tag-strip reports of
releases 1.5.1 and 1.6.2, release 1.5.1's views (``fast-views``) and release
1.1.1's constraint check of its views (``way-disable-views-sdc``). Release
1.4.1's margins are thin (setup +0.017 ns, hold +0.001 ns) and its VDD drop is
0.18 mV over the derivative's grid target of 12 mV. The window that case D4 of
*uvira-lsu design review* leaves open is listed in the README. The way-disable
ECO's scripts stay in the tree outside the build; they run with the Makefile of
commit ad248f0.

.. figure:: img/layout_111.png
   :width: 80%

   Routed layout of release 1.1.1 (run signoff-11).


Releases 1.0.2 to 1.7.2
-----------------------

Releases 1.0.2, 1.1.2, 1.4.2, 1.5.2, 1.6.3 and 1.7.2 are releases 1.0.1 to
1.7.1 with the register block's write path of *uvira-lsu specification*,
section Resets: a register write is carried out from the held AW and W channels
at the third ``clk_cfg`` edge after its take, and only while the register
domain's own two-flop view of ``rst_cfg_n`` is high, so that a command or
WAY_DISABLE write acts whole or not at all at any moment of either reset's
assertion (*uvira-lsu specification*, section Releases 1.0.2 to 1.7.2, and
*uvira-lsu design review*, case D4 and cases D17 to D20). The bench's window
parts fail on releases 1.0.1 and 1.1.1 and pass on the mended RTL, and ``make
reset-window`` fails on their netlists and passes on the mended ones (run
window-01). Every configuration is laid out afresh with its predecessor's
settings; the route ECO after detailed routing gained two options for the 150
MHz grade, whose settings release 1.1.2 takes as well (run fast-13), and one for
the low-power part (run lp-06). One ``make signoff`` from a clean checkout of
commit 3273149 (run signoff-12) gave SIGNOFF PASS for releases 1.0.2, 1.4.2,
1.5.2 and 1.7.2; release 1.1.2's whole run failed only the rebuilt check, since
its views had been committed from a working layout made before the grade's
options reached it, and release 1.6.3's was stopped by the machine's memory
limit while another configuration's ran beside it. Both were run again on the
same build after release 1.1.2's views were committed from the run
(run signoff-12, which records both). CI (``.ci/run``, empty HOME) passed 36 of 36 steps in a clean clone
of commit 3273149 in 19.6 minutes. The release bars were not run on these
releases.

.. list-table:: Releases 1.0.2 to 1.7.2 against their predecessors (run signoff-12 against signoff-11)
   :header-rows: 1
   :widths: 13 29 29 29

   * - Release
     - setup, hold (ns)
     - overflow before detailed routing, own checks that fail
     - power, drop at 1.25 times (VDD, VSS)
   * - 1.0.2
     - +0.255, +0.047 (1.0.1: +0.287, +0.040)
     - 8 tracks, none in the gap column, none fail (1.0.1: 20)
     - 47.96 mW, 6.12 and 5.68 mV (1.0.1: 45.38 mW)
   * - 1.1.2
     - +0.281, +0.051 (1.1.1: +0.616, +0.078)
     - 7 tracks, 1 in the gap column; report-gap-column (1.1.1: 2, 1, and
       check-views-sdc)
     - 44.90 mW, 9.01 and 8.65 mV (1.1.1: 44.63 mW)
   * - 1.4.2
     - +0.121, +0.029 (1.4.1: +0.017, +0.001)
     - 613 tracks, 78 in the gap column; report-gap-column (1.4.1: 210, 21)
     - 45.34 mW, 11.27 and 10.02 mV (1.4.1: 45.51 mW)
   * - 1.5.2
     - +0.047, +0.048 at 6.666 ns (1.5.1: +0.165, +0.085)
     - 104 tracks, 45 in the gap column; report-gap-column, report-strip-density
       (83.9%), check-views (33.3 ps) (1.5.1: 67, 3, 73.6%, 21.5 ps)
     - 51.91 mW, 9.34 and 7.75 mV (1.5.1: 51.07 mW)
   * - 1.6.3
     - +0.190, +0.059 (1.6.2: +0.205, +0.099)
     - 1 track, in the gap column; report-gap-column (1.6.2: 3, none, and
       report-strip-density)
     - 50.32 mW, 9.34 and 10.19 mV (1.6.2: 50.37 mW)
   * - 1.7.2
     - +0.432, +0.077 (1.7.1: +0.255, +0.031)
     - 3 tracks, none in the gap column; check-views (34.5 ps on the register
       port's inputs) (1.7.1: 2, both in the gap column)
     - 36.03 mW, 7.97 and 7.62 mV (1.7.1: 36.04 mW)


Every release keeps its predecessor's function but for the write path, its bench
runs, hit throughput and latencies, outline, pins and taps. A register write is
answered three ``clk_cfg`` cycles later, and the bench's memory-test figures,
which count from the presented write, grow by six cycles (5,143 and 5,400 in
releases 1.0.2 to 1.5.2 and 1.7.2). The low-power part stays under its bound at
36.03 mW, 80% of release 1.1.2's 44.90 mW. The mutant draw of every release but
the low-power part's catches 28 of 30 (the survivors 8 and 18, 19 or 21 as
before) and 18 of 20 control mutants: mutants 108 (the parity backlog's crowding
term) and 109 (the parity repair's grant against a lookup of another set), both
in ``lsu_pipe``, survive, where the draw of releases 1.0.1 to 1.7.1 held other
control mutants and caught all twenty. Release 1.6.3's draw catches 19 of 20,
the crowding term surviving, and the low-power part's 26 of 30.

Unmet, each in signoff/pending: the overflow of every release, the gap-column
reports of releases 1.1.2, 1.4.2, 1.5.2 and 1.6.3, the tag-strip report of
release 1.5.2, and the views of releases 1.5.2 and 1.7.2 (``fast-views``,
``lp-views``). Release 1.1.1's constraint check of its views now passes in
release 1.1.2, and release 1.6.3's tag strips and release 1.7.2's gap column
pass their reports.

The bench then gained the checks of ``bench_checks/`` (*uvira-lsu
specification*, section Bench checks), which change no RTL: rounds of three to
seven bad tag words in each way that require requests to be held back while two
or more invalidations wait in the parity backlog, counters taken past their low
byte and cleared, and the snapshot registers read after a core reset. On RTL
copies with one change each, they fail with the backlog's crowding term
inverted for entries 1 to 4, the repair grant's other-set condition inverted
for any way, and the low-power part's mutants 5 and 13 and its upper-byte clear
fault, which its configuration now plants (run bench-01); the crowding term
inverted for entry 5 passes, since no run fills that entry. One ``make
signoff`` from a clean checkout of commit 01e0dac (run signoff-13) gave SIGNOFF
PASS with 31 checks for all six releases, on layouts byte for byte those of run
signoff-12, with every figure of the table above unchanged. Every mutant draw
now catches 28 of 30 and all 20 control mutants, the low-power part's included
(26 of 30 and 18 of 20 before); the survivors are mutant 8 and the join flag
stuck at 1 in every draw.

.. figure:: img/layout_112.png
   :width: 80%

   Routed layout of release 1.1.2 (run signoff-12).

Release 1.6.4
-------------

Release 1.6.4 is release 1.6.3 with its TopMetal1 trunks and tap pins 30 um wide
in place of 34.53 um. The kit's rule Slt.c.TM1 asks for slits in TopMetal1
wider than 30 um, and the ten trunks of releases 1.6 to 1.6.3 broke it along
their length. The rule is one of the kit's extra rules, which the sign-off
configurations leave out on these dies, so every sign-off of those releases
passed its design-rule check (*uvira-lsu design review*, case K11). The grid
script now draws no trunk wider than 30 um (``flow/pdn.tcl``); each tap pair
keeps its inner edges 4 um apart, so VDD stands 34 um west of VSS
(*uvira-lsu integration notes*, section Release 1.6.4). Its function, RTL,
bench, constraints, outline, signal pins and layout settings are release
1.6.3's. The other releases' trunks, 28.43 and 17.06 um, are under the rule's
width, and their layouts did not change: laid out again from commit 7195f33,
their DEFs with blockages (``final/uvira_lsu.def``) have the sums that runs
signoff-12 and signoff-13 give, and their views, built again by sign-off's
first pass and ``make views``, equal the committed ones, file for file.

``make signoff-32k`` gave SIGNOFF PASS with 31 checks on release 1.6.4 (run
32k-12). ``make -j 6 drc-extra`` ran sign-off's design-rule check with the
kit's extra rules on every release's GDS (run drc-02): no marker on any.

.. list-table:: Release 1.6.4 against release 1.6.3 (run 32k-12 against signoff-13)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.6.3
     - 1.6.4
   * - setup, hold
     - +0.190, +0.059 ns
     - +0.215, +0.098 ns
   * - power, drop at 1.25 times (VDD, VSS)
     - 50.32 mW, 9.34 and 10.19 mV
     - 50.74 mW, 9.53 and 10.45 mV
   * - overflow before detailed routing, own checks that fail
     - 1 track, in the gap column; report-gap-column
     - 2 tracks, both in the gap column; report-gap-column
   * - the kit's extra rules
     - not run on the release; a 34.53 um trunk breaks Slt.c.TM1 (run drc-02)
     - run, no marker (run drc-02, 214 minutes)

.. figure:: img/layout_32k.png
   :width: 80%

   Routed layout of release 1.6.4 (run 32k-12).
