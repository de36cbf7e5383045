# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2 at
133 MHz. It takes one load or store per cycle from the execute stage, returns
load data, and on a miss switches the core to another ready thread while the
line is fetched over a 64-bit AXI4 master. Registers and the memory test are
reached over AXI4-Lite on a clock of half the core's rate. It holds 32,167
synthesized instances and 12 SRAM macros on a die of 2,310.72 x 1,443.96 um.
Release 1.1 adds a way-disable register, made as an ECO on the routed layout,
so that a part with a failing SRAM macro can run as a three-way, 12 KB cache.
Release 1.2 is the function of release 1.1 laid out afresh as a compact
derivative of 2,147.04 x 1,341.90 um, 13.65% less area. Release 1.3 revises that
derivative's layout at the causes of its misses: a clock tree planned for the
outline and the read data placed by way. Release 1.4 places the derivative's
register arrays by plan, the LRU array in one piece in the central band.

![routed layout of release 1.0](doc/img/layout.png)

![routed layout of release 1.2](doc/img/layout_compact.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst, the integration notes
doc/integration.rst and the protocol models doc/models.rst. Run records are in
runs/.

## Status

### Release 1.0

Release 1.0 is the design of commit c88b047. `make signoff` from a clean
checkout of that commit gave SIGNOFF PASS, with all 30 checks passing in the
`func`, `mbist` and `shift` modes at the slow, typical and fast corners, the
lock and the rebuilt hand-off views among them, and the project's own
floorplan, scan, reset, layout-report and view checks passing on the same
layout (runs/signoff-03.rst). `make release` then gave SIGNOFF PASS under the
release bars in the same checkout, 31 checks with the record
(runs/release-01.rst). CI (`.ci/run`, empty HOME) passed 8 of 8 steps on that
commit. The commits after it add only these run records and the documents that
follow them. The repository keeps no tags, so none was set. The RTL is frozen
(commit 6e069de, outline in flow/outline.mk); one change since, for a failing
test, keeps every parity invalidation (af45951).
The figures below are from run signoff-03 unless named.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1000 per kcycle | 1000 | signoff-03 |
| hit latency | at most 4 cycles | 4 | signoff-03 |
| switch latency | at most 4 cycles | 3 | signoff-03 |
| instances | about 31,000 (62,000 ceiling) | 32,167 at SB_DEPTH 2 | signoff-03 |
| die area | 3,336,500 to 3,336,700 um2 | 3,336,587 um2 | signoff-03 |
| setup slack, all modes and corners | at least 0 | +0.237 ns | signoff-03 |
| hold slack, all modes and corners | at least 0 | +0.027 ns | signoff-03 |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.077 ns, setup +2.004 ns | signoff-03, make reports |
| static IR drop at 1.25 times the power virus | 24 mV per rail | 5.82 mV VDD, 6.00 mV VSS | signoff-03, make reports |
| static IR drop at the power virus's power | 1.6% of 1.2 V | 0.39% VDD, 0.40% VSS | signoff-03 |
| IR drop at the west port registers | at most 19.2 mV | 4.65 mV VDD, 4.76 mV VSS | signoff-03, make reports |
| MBIST on all 12 macros, final netlist | passes, fails on a faulty macro | passes; each planted fault fails it | signoff-03, gatesim |
| MBIST duration from a quiet block | about 5,390 cycles | 5,394 cycles to ex_req_ready | signoff-03 |
| DRC and LVS | clean | clean (kit's extra rules left out) | signoff-03 |
| coverage of lines and branches | 90% | 99.4% of lines, 99.5% of branches | signoff-03 |
| mutants caught | 85% | 93% (28 of 30), control 19 of 20 | signoff-03 |
| Liberty views against flat timing | within 20 ps per interface | within 7.9 ps | signoff-03, make check-views |
| placed timing, slow corner | WNS no worse than -0.38 ns | +0.03 ns | signoff-03, flow report after placement (runs/runs.csv) |
| global route overflow | none | 19 tracks, none in the gap column | signoff-03, real-12 |
| power, power virus window | | 46.4 mW at 0.668 accesses a cycle | signoff-03 |

Skipped, unmet or not known, with the reason:

- The design-rule check runs without the kit's extra rules, which a release
  run of this size leaves out as well; two of their six parts had not ended
  after 90 minutes. Density is not checked, because no fill is drawn; the
  chip checks it after its own fill.
- Global routing leaves 19 tracks of overflow where the east-west wiring enters
  the channels of the east column, on the first strap column, whose stacked
  vias take 2 or 3 of about 25 tracks (unmet). Aligning the macro rows to the
  gcells removed the overflow at the macro corners on an earlier netlist but
  raised it on the current one and was reverted (runs/real-12.rst). Every
  such edge still has free tracks, and the detailed router leaves no violation.
- The kit's well deck finds no NW.b1 marker in the merged GDS. The 1,034 marks
  inside eight macros lie only in the copy that the sign-off's drc check writes
  with the macros as black boxes (runs/real-10.rst).
- Three mutants survive. Mutant 18 is proved equivalent by the equivalence
  checker in two steps; mutant 8 differs only under read beats that the
  interface forbids and is not proved; mutant 101 changes the guard cycles at
  the macro wrappers, which the bench does not check (runs/real-11.rst).
- The power and the drop rest on the macros' typical-only power data.

Since release 1.0 the bench catches mutant 101, through checks of the guard
cycles at the macro models and a bound of 5,137 cycles on the clean memory
test; mutants 8 and 18 still survive. Run signoff-04 signed off release 1.0's
unchanged design again with this bench: SIGNOFF PASS, 30 checks, with 20 of 20
control mutants caught (runs/signoff-04.rst).

### Release 1.1

Release 1.1 is release 1.0 with the WAY_DISABLE register at 0x34, made as an
ECO on release 1.0's routed database (runs/way-disable-01.rst). Its RTL and
bench changes are patches in eco/ that `make` applies to a copy, its netlist
patch is a script of database edits in eco/, and it is signed off by its own
configuration, signoff/uvira_lsu_way_disable.toml, with the same locked limits
and a frozen table on release 1.0's database. Release 1.1 is the design of
commit ec760ce. `make signoff` from a clean checkout of that commit, beside the
locked limits, gave SIGNOFF PASS for both configurations, release 1.0's (30
checks) and the ECO's (32 checks), and the project's own floorplan, scan, reset,
layout-report and view checks passed on both layouts (runs/signoff-04.rst). CI
(`.ci/run`, empty HOME) passed 10 of 10 steps on that commit in 11 minutes.
`make release` then gave SIGNOFF PASS under the release bars for both
configurations, in a clean checkout of commit 6f77f68 on the build of
signoff-04: release 1.0's with 31 checks and the ECO's with 33, the record
among them (runs/release-02.rst). The commits after ec760ce add run records and
documents, the release bars for the ECO's configuration and the ECO's own route
in its gap-column report, and change no design input. The figures below are
from run signoff-04 unless named.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput, four ways and three | 1000 per kcycle | 1000 and 1000 | signoff-04 |
| hit latency, four ways and three | at most 4 cycles | 4 and 4 | signoff-04 |
| switch latency, four ways and three | at most 4 cycles | 3 and 3 | signoff-04 |
| instances | about 31,000 (62,000 ceiling) | 32,801 synthesized from the patched RTL | signoff-04 |
| patch | cells added at most 91, none removed, resized or moved, at most 350 nets rerouted | 91 added, 0, 0, 0, 280 nets | signoff-04 |
| frozen pins, pin order, outline, placement and clock tree | unchanged but for the 12 new registers' clock pins | unchanged | signoff-04 |
| equivalence of the routed netlist | with the patched RTL and its synthesis | proved (equiv, rtl) | signoff-04 |
| die area | 3,336,500 to 3,336,700 um2 | 3,336,587 um2 | signoff-04 |
| setup slack, all modes and corners | at least 0 | +0.237 ns | signoff-04 |
| hold slack, all modes and corners | at least 0 | +0.027 ns | signoff-04 |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.076 ns, setup +1.991 ns | signoff-04, make reports |
| static IR drop at 1.25 times the power virus on the patched netlist | 24 mV per rail | 5.83 mV VDD, 6.01 mV VSS | signoff-04, make reports |
| static IR drop at the power virus's power | 1.6% of 1.2 V | 0.39% VDD, 0.40% VSS | signoff-04 |
| IR drop at the west port registers | at most 19.2 mV | 4.66 mV VDD, 4.77 mV VSS | signoff-04, make reports |
| MBIST on all 12 macros, final netlist | passes, fails on a faulty macro | passes; each planted fault fails it, and a part with the faulty way disabled runs traffic | signoff-04, gatesim |
| MBIST duration from a quiet block | about 5,390 cycles | 5,394 cycles to ex_req_ready | signoff-04 |
| DRC and LVS | clean | clean (kit's extra rules left out) | signoff-04 |
| coverage of lines and branches | 90% | 99.4% of lines, 99.6% of branches | signoff-04 |
| mutants caught | 85% | 93% (28 of 30), control 20 of 20; 1 of 51 on the patch's lines, caught | signoff-04, way-disable-01 |
| fault that lets a disabled way be chosen as the victim | fails the bench | fails it | signoff-04 |
| Liberty views against flat timing | within 20 ps per interface | within 6.7 ps | way-disable-01, make check-views |
| power, power virus window | | 46.5 mW at 0.668 accesses a cycle | signoff-04 |

Skipped, unmet or not known in release 1.1, with the reason:

- As for release 1.0: DRC without the kit's extra rules, density unchecked,
  the drop on typical-only power data. The global route overflow of release
  1.0 stays, since the ECO changes no placement; its incremental route left 2
  gcell edges over their adjusted capacity by 4 tracks, with free tracks.
- A write of WAY_DISABLE in the first two clk_cfg cycles after rst_cfg_n is
  released is answered SLVERR, as CMD is; no run isolates this case.
- The release bench's mid-traffic core reset in `+test=resets` resets no
  thread PC, so only parking loads run until it; the ECO's reset runs add real
  traffic.
- The ECO's layout reports take release 1.0's clock tree stage and global
  placement, which the ECO starts from. Its gap-column report reads the ECO's
  incremental global route, whose table counts the demand of the 175 rerouted
  nets alone. Until run way-disable-02 it read a fresh route of the finished
  layout, which measured no demand, and still passed (runs/way-disable-02.rst).

### Release 1.2

Release 1.2 is the compact derivative: the function of release 1.1, the
WAY_DISABLE register included, laid out afresh in an outline of 2,147.04 x
1,341.90 um at 60% planned utilization, as the specification's section Compact
derivative (release 1.2) derives it. It is built from release 1.1's sources
(`rtl/` with the ECO's patch, applied to a copy), bench and constraints, by the
same flow and scripts, with the settings of `flow/compact.mk` and the outline of
`flow/outline_compact.mk`, and signed off by its own configuration,
signoff/uvira_lsu_compact.toml, which includes its locked limits and adds
release 1.1's three-way hit goals. Releases 1.0 and 1.1 are unchanged: in the
same run their final DEFs have the SHA-256 sums of before.

Release 1.2 is the design of commit 717b493. `make signoff` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32) and the
derivative's (31), in 41 minutes (runs/signoff-05.rst). The project's own
floorplan, scan, reset, layout-report and view checks passed on the layouts of
releases 1.0 and 1.1. On the derivative's layout all passed but one: the
gap-column report fails on 2 tracks of global-route overflow (below), so the
run ended with exit status 2. Release 1.2 is therefore not signed off in
global-route overflow. `make release` then gave SIGNOFF PASS under the release
bars for all three configurations on the same build: release 1.0's with 31
checks, the ECO's with 33 and the derivative's with 32, the record among them
(runs/release-03.rst). CI (`.ci/run`, empty HOME) passed 13 of 13 steps in a
clean clone of commit aa9d9ed in about 6 minutes. The commits after 717b493 add run records and documents
and change no design input. The figures below are from run signoff-05 unless
named.

| target | specification | measured | run |
|---|---|---|---|
| die area, W = 1.6 H | at most 2,890,000 um2 | 2,881,113 um2, W/H 1.600 | signoff-05 |
| area saved against release 1.1 | about 13% | 455,474 um2, 13.65% | signoff-05 |
| utilization | 60% planned | 59.4% | signoff-05 |
| instances | about 31,000 (62,000 ceiling) | 32,801 synthesized from the patched RTL | signoff-05 |
| setup slack, `func`, `mbist` and `shift`, slow, typical and fast | at least 0 | +0.090 ns | signoff-05 |
| hold slack, all modes and corners | at least 0 | +0.057 ns | signoff-05 |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.092 ns, setup +1.438 ns | signoff-05, make reports |
| global-route overflow | none | 540 tracks on 248 gcell edges, 2 of them in the gap column (unmet) | compact-03, signoff-05 |
| static IR drop at 1.25 times the power virus, derivative's netlist | 24 mV per rail | 10.56 mV VDD, 9.84 mV VSS | signoff-05, make reports |
| IR drop at the west port registers | at most 19.2 mV | 7.74 mV VDD, 7.14 mV VSS | signoff-05, make reports |
| memory test on all 12 macros, gate simulation of the final netlist | passes; each planted fault fails it; the faulty-way run passes | passes; each planted fault fails it; the faulty-way run passes | signoff-05, gatesim |
| scan shift through every chain, four-state reset | pass | pass: 8 chains, 6,130 flops; no control output unknown | signoff-05, scan-sim, reset-x-routed |
| DRC and LVS | clean | clean (kit's extra rules left out) | signoff-05 |
| hit throughput, four ways and three | 1000 per kcycle | 1000 and 1000 | signoff-05 |
| hit latency, four ways and three | at most 4 cycles | 4 and 4 | signoff-05 |
| switch latency, four ways and three | at most 4 cycles | 3 and 3 | signoff-05 |
| Liberty views against flat timing | within 20 ps per interface | within 8.8 ps | signoff-05, make check-views |
| coverage of lines and branches | 90% | 99.4% of lines, 99.6% of branches | signoff-05 |
| mutants caught | 85% | 93% (28 of 30), control 20 of 20 | signoff-05 |
| fault that lets a disabled way be chosen as the victim | fails the bench | fails it | signoff-05 |
| power, power virus window | | 47.8 mW (release 1.1: 46.5 mW) | signoff-05 |

Against release 1.1 the derivative has 1.8 times the drop at 1.25 times (its
grid is sized to half the limit, where release 1.0's was sized to a first
estimate of 90 mW), 0.15 ns less setup slack, about 0.55 ns more clock
insertion and 1.3 mW more power, 1.56 mW of it in the deeper clock tree. The
table of both, with utilization, overflow, clock and wire figures, is in
runs/signoff-05.rst. The integration notes give the derivative's outline, pin
and tap map, clocks and views (section Release 1.2: compact derivative); its
LEF, Liberty views, tap map and IR summary are committed in views/compact/.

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
  in channel B beside the logic that they drive. compact-03's layout is kept. The detailed router leaves no violation, and sign-off's routing, DRC and
  LVS groups pass.
- The clock insertion is about 0.55 ns longer than release 1.1's, where the
  specification expected it a little shorter: every branch is about five tree
  levels deeper, padded to the miss table's gated tree beside the gap column.
  Why the tree builder gives that branch a deeper path in the smaller die was
  not analyzed further (runs/signoff-05.rst).
- The drop's worst point is a clock buffer in the central band just east of the
  gap column, where 5.8 of its 10.6 mV lie along its Metal1 rail, between the
  gap column's strap pair and the east column's first; it has 13.4 mV of margin.
- As for releases 1.0 and 1.1: DRC without the kit's extra rules, density
  unchecked, the power and the drop on the macros' typical-only power data,
  mutants 8 and 18 surviving, and the WAY_DISABLE write in the first two clk_cfg
  cycles after rst_cfg_n not isolated by any run.

### Release 1.3

Release 1.3 is release 1.2's function, RTL, bench, constraints, synthesis and
locked limits in the same outline, with its layout revised at the causes of
release 1.2's misses, as the specification's section Release 1.3: the
derivative's layout revised at its causes traces and plans them (runs
trace-01 and compact-08 to -17). The clock ports stand over the middle of the
gap column, each clock gate is moved to the middle of its registers after
global placement, the tree's buffers stand 400 um apart with a 0.15 ns skew
bound, each data capture register is held beside its macro's output pin with
the logic that only its pair of ways reaches in strips along that pair's pin
edges, and an ECO on the routed database resizes the drivers over their
capacitance limit at sign-off's extraction (`flow/compact.mk`,
`flow/read_data_place.tcl`, `flow/route_eco.tcl`). Release 1.2 stays buildable
from commit 717b493, and releases 1.0 and 1.1 are unchanged: their
`6_final.def` files keep the SHA-256 sums 7ff0687d… and 35648c4d….

Release 1.3 is the design of commit 9a95258. `make signoff` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32 checks) and the
derivative's (31), in 48 minutes (runs/signoff-06.rst). The project's own
checks passed on releases 1.0 and 1.1, and on the derivative all but the
gap-column report, which fails on 220 tracks of global-route overflow in the
gap column; the run ended with exit status 2. Release 1.3 is therefore not
signed off in global-route overflow nor in clock skew (below). The commits
after 9a95258 add run records, documents and the clock picture's target, and
change no design input. CI (`.ci/run`, empty HOME) passed 13 of 13 steps in a
clean clone of commit a8aa0a8 in about 9 minutes. The figures are from run
signoff-06 unless named.

| target | bound | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| die area, W = 1.6 H | at most 2,890,000 um2 | 2,881,113 um2 | 2,881,113 um2 | signoff-06 |
| global-route overflow | none, gap-column report passes | 540 tracks on 248 edges, 2 in the gap column | 588 tracks (GRT-0096 of the full global route); 495 after the last repair's incremental route, 220 of them in the gap column (unmet) | compact-15, signoff-06 |
| `clk_core` insertion, maximum, slow, routed | at most 2.5 ns | 3.68 ns | 2.069 ns | signoff-06, make reports |
| clock skew at the registers (`make reports`) | at most 0.30 ns | 0.41 ns | 0.443 ns (unmet) | signoff-06, make reports |
| clock tree levels, buffers and inverters (`make reports`) | | 34 to 41, 2,069 | 13 to 16, 1,580 | signoff-06, make reports |
| clock power, power-virus window | at most 9.5 mW | 11.34 mW | 8.88 mW | signoff-06 |
| setup slack, every mode and corner | at least +0.090 ns | +0.090 ns | +0.355 ns | signoff-06 |
| hold slack, every mode and corner | at least 0 | +0.057 ns | +0.020 ns | signoff-06 |
| crossing paths with the 0.1 ns clock phase window | at least 0 | hold +0.092, setup +1.438 ns | hold +0.067, setup +2.666 ns | signoff-06, make reports |
| static IR drop at 1.25 times the power virus | 12 mV target, 24 mV limit | 10.56 / 9.84 mV | 11.49 mV VDD, 10.45 mV VSS | signoff-06, make reports |
| IR drop at the west port registers | at most 19.2 mV | 7.74 / 7.14 mV | 8.58 mV VDD, 7.92 mV VSS | signoff-06, make reports |
| memory test on all 12 macros, gate simulation of the final netlist | passes; each planted fault fails it; the faulty-way run passes | passes | passes; each planted fault fails it; the faulty-way run passes | signoff-06, gatesim |
| scan shift through every chain, four-state reset, DRC, LVS | pass, clean | pass, clean | pass: 8 chains, 6,130 flops, no control output unknown; DRC and LVS clean (kit's extra rules left out) | signoff-06 |
| hit throughput and latency, four ways and three | release 1.1's goals | 1000 per kcycle, 4 cycles | 1000 and 1000 per kcycle, 4 and 4 cycles | signoff-06 |
| Liberty views against flat timing | within 20 ps per interface | within 8.8 ps | within 10.9 ps | signoff-06, make check-views |
| total power, power-virus window | | 47.8 mW | 44.98 mW | signoff-06 |
| utilization, wire length | | 59.4%, 4.34 m | 59.5%, 4.70 m | signoff-06 |

The trace, the before-and-after table with the west region's fill and the
overflow by place, and the attempts are in runs/signoff-06.rst, runs/trace-01.rst
and runs/compact-08.rst to compact-17.rst. The integration notes give the new
clock pin places, taps, clocks and views (section Release 1.3: the derivative's
layout revised); the views in views/compact/ are release 1.3's.

![routed layout of release 1.3](doc/img/layout_compact13.png)

![clock tree of release 1.3: clock wires and tree cells](doc/img/clock_compact13.png)

Both pictures are of run signoff-06's layout: the first written by `make
reports` (report-picture), the second by `make compact-clock-picture`
(scripts/clock_picture.tcl), with the clock ports at the top of the gap column.

Skipped, unmet or not known in release 1.3, with the reason:

- Global-route overflow (unmet): 588 tracks in the full global route and 495
  after the last repair's incremental route, 220 of them in the gap column,
  so the gap-column report fails. The read data now crosses the band
  only as selected data, but the LRU array (1,792 flops), which no setting
  guides, spreads across the band and both channels, and its read and update
  from stages 2 and 3 take the gap column and the east strip. Attempts aimed at
  traced causes: read data held at the pins (compact-09), with its pair logic in
  strips (compact-10), a wider east strip and channel B mouth (compact-11),
  and the LRU array held by a region three ways (compact-12); none removed the
  overflow. The detailed router ends clean, and sign-off's routing, DRC and
  LVS groups pass.
- Clock skew at the registers (unmet in release 1.3, met in release 1.4): 0.443 ns against 0.30
  ns. 99% of the registers lie within 0.27 ns; the late end is two LRU gated
  groups whose registers stand on both sides of a macro row, and one of whose
  gates the tree builder moved 638 um away. Locking the gates (compact-17)
  brought the skew to 0.316 ns but broke setup on the LRU array's read, so it
  is not kept. Two attempts were made; the cause is the LRU array's placement,
  as for the overflow.
- Port skew in sign-off's figures is 0.345 ns (release 1.2: 0.106 ns); the
  clocks group, whose bound for registers on port paths is 500 ps with macros,
  passes.
- The write-back select is built by synthesis with 192 nets from ways 0 and 1
  into logic of both pairs, where 128 would do; release 1.3 keeps release 1.2's
  synthesis (*uvira-lsu design review*, case C17).
- As for release 1.2: DRC without the kit's extra rules, density unchecked,
  the power and drop on the macros' typical-only power data, mutants 8 and 18
  surviving.

### Release 1.4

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
(`flow/arrays_place.tcl`, `flow/compact.mk`, `flow/route_eco.tcl`). Releases
1.2 and 1.3 stay buildable from commits 717b493 and 9a95258, and releases 1.0
and 1.1 are unchanged: their `6_final.def` files keep the SHA-256 sums
7ff0687d… and 35648c4d….

Release 1.4 is the design of commit ce1ae51. `make signoff` from a clean
checkout of that commit, beside the locked limits, gave SIGNOFF PASS for all
three configurations: release 1.0's (30 checks), the ECO's (32 checks) and the
derivative's (31), in 46 minutes (runs/signoff-07.rst). The project's own
checks passed on releases 1.0 and 1.1, and on the derivative all but the
gap-column report, which fails on 6 tracks of global-route overflow in the gap
column; the run ended with exit status 2. Release 1.4 is therefore not signed
off in global-route overflow (below). The commits after ce1ae51 add run records
and documents and change no design input. CI (`.ci/run`, empty HOME) passed 13
of 13 steps in a clean clone of commit ce1ae51 in about 7 minutes. The figures
are from run signoff-07 unless named.

| target | bound | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| die area, W = 1.6 H | at most 2,890,000 um2 (locked), same outline | 2,881,113 um2 | 2,881,113 um2 | signoff-07 |
| global-route overflow | none, and the gap-column report passes | 588 tracks; 495 before detailed routing, 220 in the gap column | 175 tracks; 154 before detailed routing, 6 in the gap column (unmet) | signoff-07, make reports, make trace |
| clock skew at the registers (`make reports`) | at most 0.30 ns | 0.443 ns | 0.212 ns | signoff-07, make reports |
| `clk_core` insertion, maximum, slow, routed | at most 2.5 ns | 2.069 ns | 1.663 ns | signoff-07, make reports |
| clock power, power-virus window | at most 9.5 mW | 8.88 mW | 8.48 mW | signoff-07 |
| setup slack, every mode and corner | at least +0.090 ns | +0.355 ns | +0.189 ns (func and mbist, slow corner) | signoff-07 |
| hold slack, every mode and corner | at least 0 | +0.020 ns | +0.022 ns (fast corner) | signoff-07 |
| crossing paths with the 0.1 ns clock phase window | at least 0 | hold +0.067, setup +2.666 ns | hold +0.114, setup +1.929 ns | signoff-07, make reports |
| static IR drop at 1.25 times the power virus | 12 mV target, 24 mV limit | 11.49 mV VDD, 10.45 mV VSS | 11.49 mV VDD, 10.19 mV VSS | signoff-07, make reports |
| IR drop at the west port registers | at most 19.2 mV | 8.58 mV VDD, 7.92 mV VSS | 9.00 mV VDD, 7.63 mV VSS | signoff-07, make reports |
| memory test on all 12 macros, gate simulation of the final netlist | passes; each planted fault fails it; the faulty-way run passes | passes | passes; each planted fault fails it; the faulty-way run passes | signoff-07, gatesim |
| scan shift through every chain, four-state reset, DRC, LVS | pass, clean | pass, clean | pass: 8 chains, 6,130 flops, no control output unknown; DRC and LVS clean (kit's extra rules left out) | signoff-07 |
| hit throughput and latency, four ways and three | release 1.1's goals | 1000 and 1000 per kcycle, 4 and 4 cycles | 1000 and 1000 per kcycle, 4 and 4 cycles | signoff-07 |
| Liberty views against flat timing | within 20 ps per interface | within 10.9 ps | within 12.8 ps | signoff-07, make check-views |
| total power, power-virus window | | 44.98 mW | 44.86 mW | signoff-07 |
| clock tree levels, buffers and inverters (`make reports`) | | 13 to 16, 1,580 | 11 to 14, 1,472 | signoff-07, make reports |
| utilization, wire length | | 59.5%, 4.70 m | 59.4%, 4.60 m | signoff-07 |

The before-and-after table with the west region's fill, each array's place and
the overflow by passage is in runs/signoff-07.rst; the trace, the attempts and
the plan are in runs/trace-02.rst, runs/compact-18.rst to compact-25.rst and
the specification. The integration notes give the new AXI pin map, taps,
clocks and views (section Release 1.4: the derivative's register arrays
placed); the views in views/compact/ are release 1.4's.

![routed layout of release 1.4](doc/img/layout_compact14.png)

![register arrays of release 1.4 at global placement](doc/img/arrays_compact14.png)

![clock tree of release 1.4: clock wires and tree cells](doc/img/clock_compact14.png)

The first picture is written by `make reports` (report-picture), the second by
`make compact-trace` (scripts/array_picture.py: LRU array red, store buffer
green, miss table blue, response queue yellow, write-back buffer violet), the
third by `make compact-clock-picture`, all of run signoff-07's layout.

Skipped, unmet or not known in release 1.4, with the reason:

- Global-route overflow (unmet, signoff/pending): 175 tracks in the full global
  route, 154 before detailed routing, 6 of them in the gap column, so the
  gap-column report fails. Channel A's west half keeps 120 tracks, where the
  miss table and the logic that global placement packs beside the west region
  stand at 61% of their rows; the east strip keeps 33, the refill's read data
  to the macros of ways 2 and 3 and the tag data of ways 2 and 3; the gap
  column beside way 1's row carries 695 nets on 687 tracks, 298 of them the
  write-back buffer's. This release is the fifth attempt at the overflow (runs compact-18 to -26);
  the detailed router ends clean, and sign-off's routing, DRC and LVS groups pass.
- The floorplan check counts the gap column's cells beside the macro rows only
  for the derivative, and the tag strips' density check holds only the west
  pair's strip to its 60% limit, since the plan places the LRU array in the
  gap column at the band's height and in the east pair's strip (60.7% in one
  bin at global placement).
- The write-back select is still built by synthesis with 192 nets from ways 0
  and 1 into logic of both pairs (*uvira-lsu design review*, case C17).
- As for release 1.3: DRC without the kit's extra rules, density unchecked, the
  power and drop on the macros' typical-only power data, mutants 8 and 18
  surviving.

## Build and test

The test command is `make ci` (run by `.ci/run`): sign-off's lock, design, bench, coverage
and mutants checks, RTL lint, the flow through global placement with its checks,
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed DEF, the floorplan and scan check, the scan shift through every chain and
the four-state reset check, and for the ECO the lock, design and bench checks of
its configuration on the patched copy and the equivalence of the patched copy's
synthesis with its RTL, and for the derivative its flow through global
placement with its checks, `signoff run --early` on its placed DEF and its
floorplan and scan check (13 steps). `make signoff` builds release 1.0 to GDS and runs the
sign-off command `signoff`, which the project needs on the machine: a first pass
for parasitics, power and IR, the hand-off views (`make views`) and the tap map,
then the whole run, and then the project's own checks on the routed layout
(`make reports`, `scan-sim`, `reset-x-routed`, `check-views`). It then does the
same for release 1.1: the patched copy and its synthesis, the ECO on release
1.0's routed database (`make eco-layout`), and the ECO's configuration, views
(views/way_disable/) and checks. Beside those two, once the patched copy is
synthesized, it builds the derivative (`make signoff-compact`, output in
build/compact/signoff.log): its layout from that synthesis with
`flow/compact.mk`, its first pass, views (build/compact/views/, committed in
views/compact/), whole sign-off and own checks. `make release` applies the
release bars after it to each of the three configurations in turn. The LEF,
Liberty views, tap map and IR summary are committed in views/, and sign-off
holds them to the build.
`make mutant-equiv-*` repeats the equivalence runs on surviving mutants, and
`make model` runs the Murphi models, both outside CI. The tools for synthesis,
layout, simulation and equivalence, their versions and the step each runs are
listed in tools/README.rst. `build/` is made on first use.
