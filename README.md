# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2. It
takes one load or store per cycle from the execute stage, returns load data, and
on a miss switches the core to another ready thread while the line is fetched
over a 64-bit AXI4 master. Registers and the memory test are reached over
AXI4-Lite on a clock of half the core's rate. Releases 1.0 and 1.1 are the 133
MHz block with 12 SRAM macros in an outline of 2,310.72 x 1,443.96 um. Release
1.1 adds the WAY_DISABLE register as an ECO on the routed layout, so that a part
with a failing SRAM macro can run as a three-way, 12 KB cache. Releases 1.2 to
1.4 are a compact derivative of 2,147.04 x 1,341.90 um with the function of
release 1.1. Release 1.5 is a 150 MHz grade of release 1.1 in release 1.1's
outline, pins and taps, signed off by signoff/uvira_lsu_fast.toml. Release 1.6
is a 32 KB derivative of release 1.1 with 512 sets, in an outline of 2,806.56 x
1,753.92 um, signed off by signoff/uvira_lsu_32k.toml, and release 1.6.1 is that
derivative with its signal ports' buffers at their pins. Release 1.7 is a
low-power part of release 1.1 with clock gates, in release 1.1's outline, pins
and taps, signed off by signoff/uvira_lsu_lp.toml.

<img src="doc/img/layout_lp.png" width="480" alt="routed layout of release 1.7">

The picture is the routed layout of release 1.7, the low-power part (run
lp-03s, reproduced in run signoff-10); doc/img/layout_32k.png shows release 1.6's and
doc/img/layout_fast.png release 1.5's.

The design is given in *uvira-lsu specification* (doc/spec.rst) and its ports
and registers in *uvira-lsu interface* (doc/interface.rst). The review table is
*uvira-lsu design review* (doc/design_review.rst), what the chip needs is in
*uvira-lsu integration notes* (doc/integration.rst), and the protocol models are
described in doc/models.rst. The record of every release, with its figures,
unmet items and pictures, is *uvira-lsu releases* (doc/releases.rst). The run
records are in runs/, one file a run.

## Results

The table gives each configuration that `make signoff` builds against the
specification's targets: release 1.0 (signoff/uvira_lsu.toml), release 1.1 with
the way-disable ECO (signoff/uvira_lsu_way_disable.toml), the derivative at
release 1.4 (signoff/uvira_lsu_compact.toml), the 150 MHz grade, release 1.5
(signoff/uvira_lsu_fast.toml), the 32 KB derivative, release 1.6.1
(signoff/uvira_lsu_32k.toml), and the low-power part, release 1.7
(signoff/uvira_lsu_lp.toml). Release 1.0's figures come from run signoff-03 on
commit c88b047, and run signoff-04 signed off the unchanged design again with a
later bench. Release 1.1's come from run signoff-04 on commit ec760ce and
release 1.4's from run signoff-07 on commit ce1ae51. Each cell names its run.
Release 1.5's come from run signoff-08 on commit 765ca9b. The 32 KB
derivative's column gives release 1.6.1's figures from run 32k-11, reproduced
in run signoff-10 on commit d860c13, and release 1.6's where a cell names
release 1.6's run; release 1.7's come from run lp-03s, reproduced in run
signoff-10 on the same commit.

Release 1.7, the low-power part, and release 1.6.1, the 32 KB derivative with
its ports' buffers at their pins, are the design of commit d860c13. One `make
signoff` from a clean checkout of that commit, beside the locked limits (run
signoff-10, 105 minutes), gave SIGNOFF PASS for all six configurations: 1.0
(30 checks), 1.1 (32), the compact derivative (31), 1.5 (31), 1.6.1 (31) and
1.7 (31), with the final DEFs of releases 1.0, 1.1, 1.4 and 1.5 unchanged. The
project's own checks passed on releases 1.0, 1.1, 1.5 and 1.6.1; on the compact
derivative and on release 1.7 only their gap-column reports failed. Release 1.7
draws 35.52 mW over release 1.1's power virus, against the bound of 39.5 mW and
release 1.1's 46.48 mW, at release 1.1's work per cycle, and its netlist is
proved equal to release 1.1's RTL with its clock gates standing for their
enables. It is declared with one missed target, global-route overflow (none in
the full route, 4 tracks before detailed routing, 2 of them at the gap
column's edges). Release 1.6.1 meets the views target that release 1.6 missed
(within 8.1 ps), and its gap-column report passes, but it keeps 3 tracks of
overflow before detailed routing east of the gap column, and is declared with
that missed target. The release bars gave SIGNOFF PASS with 32 checks for
release 1.6.1 (`make release-32k`, run release-05) and for release 1.7 (`make
release-lp`, run release-06), each on the build of its own sign-off run in a
working checkout, whose final DEF is that of run signoff-10.
The commits after d860c13 add records and documents and change no design
input. CI (`.ci/run`, empty HOME) passed 28 of 28 steps in a clean clone of
commit 3295c0e, which holds the same design inputs, in 19.2 minutes.

Release 1.6, the 32 KB derivative, is the design of commit 712e0a4: release
1.1's function with 512 sets in 512-deep macros, in an outline of its own
(signoff/uvira_lsu_32k.toml). One `make signoff` from a clean checkout of that
commit, beside the locked limits (run signoff-09, 93 minutes), gave SIGNOFF PASS
for all five configurations, with the final DEFs of releases 1.0, 1.1, 1.4 and
1.5 unchanged. The project's own checks passed on releases 1.0, 1.1 and 1.5; on
the compact derivative only its gap-column report failed, and on the 32 KB
derivative its gap-column report and the views' check failed. Release 1.6 is
therefore declared with two missed targets: global-route overflow (none in the
full route, 3 tracks before detailed routing, all in the gap column) and the
Liberty views against flat timing (the AXI4-Lite inputs' setup 43.5 ps under
the flat timing at the slow corner). The commits after 712e0a4 add records and
documents and change no design input. CI (`.ci/run`, empty HOME) passed 21 of
21 steps in a clean clone of commit 6636303 in 11.2 minutes. `make release` was
not run on this build.

Release 1.5, the 150 MHz grade, is the design of commit 765ca9b. One `make
signoff` from a clean checkout of that commit, beside the locked limits (run
signoff-08), gave SIGNOFF PASS for all four configurations, with the final DEFs
of releases 1.0, 1.1 and 1.4 unchanged, and the project's own checks passed on
releases 1.0, 1.1 and 1.5; on the derivative only its listed gap-column report
failed. The grade is not signed off in global-route overflow, which keeps 3
tracks (1 before detailed routing, none in the gap column). The commits after
765ca9b add run records and documents and change no design input. CI
(`.ci/run`, empty HOME) passed 16 of 16 steps in a clean clone of commit a123cef
in 9.5 minutes, and `make release-fast` gave SIGNOFF PASS under the release bars
for the grade, 32 checks (run release-04).

| target | bound | release 1.0 | release 1.1, way-disable ECO | release 1.4, derivative | release 1.5, 150 MHz | release 1.6.1, 32 KB | release 1.7, low power |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks (signoff-03, signoff-04) | SIGNOFF PASS, 32 checks (signoff-04) | SIGNOFF PASS, 31 checks, gap-column report fails (signoff-07) | SIGNOFF PASS, 31 checks (signoff-08) | SIGNOFF PASS, 31 checks (32k-11, signoff-10), release bars SIGNOFF PASS, 32 checks (release-05) | SIGNOFF PASS, 31 checks (signoff-10) |
| setup slack, every mode and corner | at least 0 (derivative +0.090 ns) | +0.237 ns (signoff-03) | +0.237 ns (signoff-04) | +0.189 ns (signoff-07) | +0.176 ns at 6.666 ns (signoff-08) | +0.252 ns (32k-11, signoff-10) | +0.363 ns (lp-03s) |
| hold slack, every mode and corner | at least 0 | +0.027 ns (signoff-03) | +0.027 ns (signoff-04) | +0.022 ns (signoff-07) | +0.039 ns (signoff-08) | +0.020 ns (32k-11, signoff-10) | +0.062 ns (lp-03s) |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.077 ns, setup +2.004 ns (signoff-03) | hold +0.076 ns, setup +1.991 ns (signoff-04) | hold +0.114 ns, setup +1.929 ns (signoff-07) | hold +0.138 ns, setup +0.782 ns (signoff-08) | hold +0.142 ns, setup +1.610 ns (32k-11) | hold +0.120 ns, setup +1.593 ns (lp-03s) |
| global-route overflow, gap-column report | none, report passes | 19 tracks, none in the gap column (signoff-03, real-12) | release 1.0's 19 tracks, the ECO's route 2 edges 4 tracks over, report passes (signoff-04) | 175 tracks, 154 before detailed routing, 6 in the gap column, report fails (signoff-07) | 3 tracks, 1 before detailed routing, none in the gap column, report passes (signoff-08) | none in the full route, 3 tracks before detailed routing, east of the gap column, report passes (32k-11, signoff-10) | none in the full route, 4 tracks before detailed routing, 2 at the gap column's edges, report fails (lp-03s, unmet) |
| static IR drop at 1.25 times the power virus | 24 mV per rail (derivative 12 mV target) | 5.82 mV VDD, 6.00 mV VSS (signoff-03) | 5.83 mV VDD, 6.01 mV VSS (signoff-04) | 11.49 mV VDD, 10.19 mV VSS (signoff-07) | 8.13 mV VDD, 7.55 mV VSS at 150 MHz (signoff-08) | 9.00 mV VDD, 10.43 mV VSS (32k-11) | 6.73 mV VDD, 7.27 mV VSS (lp-03s) |
| IR drop at the west port registers | at most 19.2 mV | 4.65 mV VDD, 4.76 mV VSS (signoff-03) | 4.66 mV VDD, 4.77 mV VSS (signoff-04) | 9.00 mV VDD, 7.63 mV VSS (signoff-07) | 6.44 mV VDD, 5.64 mV VSS (signoff-08) | 6.40 mV VDD, 6.26 mV VSS at the workload's power (32k-11) | 4.83 mV VDD, 4.76 mV VSS at the workload's power (lp-03s) |
| memory test on all 12 macros, gate simulation of the final netlist | passes, each planted fault fails it | passes, 5,394 cycles to ex_req_ready, each planted fault fails it (signoff-03) | passes, 5,394 cycles to ex_req_ready, each planted fault fails it, the faulty way disabled runs traffic (signoff-04) | passes, each planted fault fails it, the faulty-way run passes (signoff-07) | passes at 6.666 ns, 5,394 cycles to ex_req_ready, each planted fault fails it, the faulty-way run passes (signoff-08) | passes over 512 addresses, 10,257 cycles to mbist_done, each planted fault fails it, the faulty-way run passes (signoff-09) | passes, 5,394 cycles to ex_req_ready, each planted fault fails it, the faulty-way run passes (lp-03s) |
| scan shift through every chain, four-state reset | pass | pass (signoff-03) | pass (signoff-04) | pass, 8 chains, 6,130 flops, no control output unknown (signoff-07) | pass, 8 chains, 6,130 flops, no control output unknown (signoff-08) | pass, 8 chains, 7,945 flops (signoff-09) | pass, 8 chains, 6,130 flops, every clock gate open in shift (lp-03s) |
| DRC and LVS | clean | clean, kit's extra rules left out (signoff-03) | clean, kit's extra rules left out (signoff-04) | clean, kit's extra rules left out (signoff-07) | clean, kit's extra rules left out (signoff-08) | clean, kit's extra rules left out (signoff-09) | clean, kit's extra rules left out (lp-03s) |
| hit throughput, hit latency, switch latency | 1000 per kcycle, at most 4 cycles, at most 4 cycles | 1000, 4, 3 (signoff-03) | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 (signoff-04) | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 (signoff-07) | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 (signoff-08) | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 (signoff-09) | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 (lp-03s) |
| instances after synthesis | about 31,000 (62,000 ceiling) | 32,167 (signoff-03) | 32,801 (signoff-04) | 32,801 (signoff-07) | 32,237, 564 fewer than release 1.1 (signoff-08) | 43,072 (79,000 ceiling), the LRU unit +10,613 (signoff-09, make unit-counts) | 29,915, 2,886 fewer than release 1.1 (lp-03s, make lp-unit-counts) |
| die area | 3,336,500 to 3,336,700 um2 (derivative at most 2,890,000 um2) | 3,336,587 um2 (signoff-03) | 3,336,587 um2 (signoff-04) | 2,881,113 um2 (signoff-07) | 3,336,587 um2, release 1.1's pins and taps (signoff-08, fast-check-pins) | 4,922,482 um2, 2,806.56 x 1,753.92 um at 52% (signoff-09) | 3,336,587 um2, release 1.1's pins and taps (lp-03s, lp-check-pins) |
| `clk_core` period | 7.518 ns, 133 MHz (release 1.5 150 MHz) | 7.518 ns (signoff-03) | 7.518 ns (signoff-04) | 7.518 ns (signoff-07) | 6.666 ns (signoff-08) | 7.518 ns (signoff-09) | 7.518 ns (lp-03s) |
| Liberty views against flat timing | within 20 ps per interface | within 7.9 ps (signoff-03) | within 6.7 ps (way-disable-01) | within 12.8 ps (signoff-07) | within 7.8 ps (signoff-08) | within 8.1 ps (32k-11, signoff-10) | within 9.4 ps (lp-03s) |
| coverage of lines and branches | 90% | 99.4%, 99.5% (signoff-03) | 99.4%, 99.6% (signoff-04) | 99.4%, 99.6% (signoff-05, same RTL and bench) | 99.4%, 99.6% (signoff-08) | 99.8%, 99.8% (signoff-09) | 99.3%, 99.6% (lp-03s) |
| mutants caught | 85% | 28 of 30, control 19 of 20 (signoff-03), 20 of 20 (signoff-04) | 28 of 30, control 20 of 20 (signoff-04) | 28 of 30, control 20 of 20 (signoff-06, same RTL and bench) | 28 of 30, control 20 of 20 (signoff-08) | 28 of 30, control 20 of 20 (signoff-09) | 26 of 30, control 20 of 20, two survivors on the patch listed (lp-03s) |
| power, power-virus window | release 1.7 at most 39.5 mW | 46.4 mW (signoff-03) | 46.5 mW, clock 9.78 mW (signoff-04, clock signoff-05) | 44.86 mW, clock 8.48 mW (signoff-07) | 52.35 mW, clock 11.89 mW (signoff-08) | 50.50 mW, clock 10.01 mW (32k-11) | 35.52 mW, clock 7.62 mW, 76% of release 1.1's (lp-03s; at most 39.5 mW) |
| clock skew at the registers, `clk_core` insertion | derivative at most 0.30 ns, 2.5 ns | not measured | 0.410 ns, 3.111 ns (signoff-05) | 0.212 ns, 1.663 ns (signoff-07) | 0.245 ns, 2.140 ns (signoff-08) | 0.500 ns with the capture groups' 0.2 to 0.3 ns offset, 1.998 ns (32k-11) | 0.318 ns, 2.105 ns, 0.78 ns shorter than release 1.1's (lp-03s) |

## What is open

signoff/pending holds five rows, the project's own, none of them a sign-off check:

- `lp-global-route-overflow`: release 1.7's full global route has no overflow,
  but the incremental route after the repair that follows it leaves 4 tracks at
  the ends of the capture rows of ways 1 and 2, 2 of them at the gap column's
  edges, where the hold repair's buffers go in at the data macros' write-data
  pins, so report-gap-column fails; three attempts aimed at it (runs lp-03 to
  lp-05).
- `32k-global-route-overflow`: the 32 KB derivative's last incremental route
  before detailed routing leaves 3 tracks, in release 1.6.1 one to three gcells
  east of the gap column, so report-gap-column passes there (it failed in
  release 1.6); the full route has none.

- `fast-global-route-overflow`: the 150 MHz grade's full global route keeps 3
  tracks of overflow and 1 before detailed routing, none in the gap column, so
  report-gap-column passes. The one track lies in the strip between the east
  column and the die's edge beside way 1's row, the only passage past the east
  column's rows near the east pins, which the router fills to its 33 tracks.
- `global-route-overflow`: release 1.0's global route keeps 19 tracks where the
  east-west wiring enters the east column's channels, none in the gap column,
  and release 1.1 keeps them.
- `compact-global-route-overflow`: the derivative's full global route keeps 175
  tracks of overflow (154 before detailed routing, 6 in the gap column, so
  report-gap-column fails), most of it in channel A's west half, where the miss
  table and the logic packed beside the west region stand at 61% of their rows.

In each the detailed router ends with no violation and sign-off's routing, DRC
and LVS groups pass.

These items stay open in the current releases:

- The design-rule check of `make signoff` runs without the kit's extra rules;
  run once on release 1.5's GDS they ended in all six parts after 113 minutes
  with no marker (run drc-01, `make drc-extra-fast`).
- Density is not checked, because no fill is drawn, and the chip checks it after
  its own fill.
- The power and the IR drop rest on the macros' typical-only power data, and
  sign-off weights the macros' read and write energies as if their enables were
  independent, which gives less than the macros' own energy per access (run
  lp-01); release 1.7's bound is judged by sign-off's figure.
- Release 1.7's clock insertion is 0.78 ns shorter than release 1.1's at the
  slow corner (2.105 against 2.888 ns), so a chip that takes it in place of
  release 1.1 must retime its tree to the part's Liberty views.
- Release 1.1's bench, which release 1.7 keeps unchanged, does not catch two
  mutants on the part's patch (5, the snapshot's parity-valid bit without its
  reset, and 13, counter 1's upper-byte gate enable inverted) nor the fault that
  leaves the clear out of the upper-byte gate's enable; the proof of the part's
  netlist against release 1.1's RTL covers these, and no run of the bench does.
- On a copy with one inferred gate's enable narrowed, the part's gating proof
  ends undecided after its time budget rather than naming the difference; the
  bench's directed run on the netlist catches it (`make lp-equiv-narrowed`).
- No run asserts `rst_cfg_n` during a command that opens one of the register
  block's clock gates.
- Release 1.6.1's hold margin is +0.020 ns, on a macro input path.
- Mutants 8 and 18 survive, 18 proved equivalent and 8 differing only under read
  beats that the interface forbids.
- The write-back select is built by synthesis with 192 nets from ways 0 and 1
  into logic of both pairs where 128 would do (*uvira-lsu design review*, case
  C17).
- No run isolates a write of WAY_DISABLE in the first two clk_cfg cycles after
  rst_cfg_n is released, which is answered SLVERR.
- The floorplan check counts the gap column's cells beside the macro rows only
  for the derivative, and its tag strips' density check holds the east pair's
  strip to the LRU region's 72% rather than 60% (run strip-01).
- The 150 MHz grade's clock insertion is shorter than release 1.1's (2.10 ns
  against 2.89 ns at sign-off's slow corner), so a chip that takes its abstract
  in place of release 1.1's must retime its tree to the grade's Liberty views.
- The latch that drives the macros' `A_BIST_EN` is timed to no macro pin, since
  the macros' Liberty has no arc for that pin (*uvira-lsu design review*, case
  F5).

The causes, attempts and earlier figures are given by release in
doc/releases.rst.

## Build and test

The test command is `make ci`, which `.ci/run` runs with an empty HOME. Its
steps are sign-off's lock, design, bench, coverage and mutants checks, RTL lint,
the flow through global placement with its checks, equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and
scan check, the scan shift through every chain and the four-state reset. The
ECO's patched copy is given sign-off's lock, design and bench checks and the
equivalence of its synthesis with its RTL. The derivative and the 150 MHz grade
are each taken through global placement with their checks, `signoff run
--early` and their floorplan and scan check. The 32 KB derivative's patched
copy is given sign-off's lock, design and bench checks, its synthesis, its flow
through global placement with its checks, `signoff run --early` and its
floorplan and scan check. The low-power part's patched copy is given the same,
with its synthesis, the gating proof of its placed netlist against its RTL and
the narrowed-gate check (28 steps).

`make signoff` needs the sign-off command `signoff` on the machine. It builds
release 1.0 to GDS, runs a first sign-off pass for parasitics, power and IR,
writes the hand-off views and the tap map, runs the whole sign-off and then the
project's own checks on the routed layout (`make reports`, `scan-sim`,
`reset-x-routed`, `check-views`). It does the same for release 1.1, made by the
ECO on release 1.0's routed database (views in views/way_disable/), and for the
derivative (`make signoff-compact`, log in build/compact/signoff.log, views in
views/compact/) and then for the 150 MHz grade (`make signoff-fast`, log in
build/fast/signoff.log, views in views/fast/), whose own checks add the
comparison of its abstract's pins with release 1.1's (`make fast-check-pins`),
for the 32 KB derivative (`make signoff-32k`, log in build/32k/signoff.log,
views in views/32k/), and, after the ECO, for the low-power part (`make
signoff-lp`, log in build/lp/signoff.log, views in views/lp/), whose own checks
add its pins against release 1.1's (`make lp-check-pins`), the gating proof
(`make lp-equiv`), the proof against release 1.1's RTL (`make
lp-equiv-release11`), the narrowed-gate check and the power trace against
release 1.1's (`make lp-power-trace`). `make drc-extra-fast` runs the
kit's extra design rules on the grade's GDS, outside `make signoff`. A
configuration is signed off only when the sign-off command reports SIGNOFF PASS
for it. The committed LEF, Liberty views, tap map and IR summary are held to the
build by sign-off.

`make release` then applies the release bars to each configuration in turn. `make power-trace` sorts a sign-off's power table by class and by unit, and `make lp-unit-counts` counts release 1.7's instances by unit against release 1.1's.
`make reports` runs the layout reports (gap column, strip density, port IR, IR
result, clocks, crossings, picture). `make trace` traces the read data, register
groups, crossings, overflow, clock tree and register arrays on the stages that
each reads (`make compact-trace` for the derivative). `make trace-fast` sorts
the failing endpoints of release 1.1's layout at the grade's constraints by path
class, and `make trace-grades` does so for both releases at both grades. `make
mutant-equiv-*` and `make model` (the Murphi models) run outside CI, and
`build/` is made on first use.

The tools for synthesis, layout, simulation and equivalence checking, their
versions and the step each runs are listed in tools/README.rst.
