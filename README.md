# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2. It
takes one load or store per cycle from the execute stage, returns load data, and
on a miss switches the core to another ready thread while the line is fetched
over a 64-bit AXI4 master. Registers and the memory test are reached over
AXI4-Lite on a clock of half the core's rate. The block runs at 133 MHz with 12
SRAM macros in an outline of 2,310.72 x 1,443.96 um. Six configurations are
delivered, each with the register block's two mends for a reset of one clock
domain alone:

| release | configuration | what it is |
|---|---|---|
| 1.0.2 | signoff/uvira_lsu.toml | the block as first released (1.0) |
| 1.1.2 | signoff/uvira_lsu_way_disable.toml | 1.0 with the WAY_DISABLE register, so that a part with a failing SRAM macro runs as a three-way, 12 KB cache (1.1) |
| 1.4.2 | signoff/uvira_lsu_compact.toml | a compact derivative of 2,147.04 x 1,341.90 um with 1.1's function (1.2 to 1.4) |
| 1.5.2 | signoff/uvira_lsu_fast.toml | a 150 MHz grade of 1.1 in 1.1's outline, pins and taps (1.5) |
| 1.6.4 | signoff/uvira_lsu_32k.toml | a 32 KB derivative of 1.1 with 512 sets in an outline of 2,806.56 x 1,753.92 um, its port buffers at their pins (1.6, 1.6.1) and its TopMetal1 trunks and tap pins 30 um wide (1.6.4) |
| 1.7.2 | signoff/uvira_lsu_lp.toml | a low-power part of 1.1 with clock gates, in 1.1's outline, pins and taps (1.7) |

The first mend (releases 1.0.1 to 1.7.1, patches in domain_reset/) holds the
register port's channels one `clk_cfg` edge longer after `rst_cfg_n`, so that
the first transfer sees the core domain's state, and keeps the registers that
one domain samples from the other free of that domain's asynchronous reset. The
second (releases 1.0.2 to 1.7.2, patches in write_window/) carries a register
write out three `clk_cfg` edges after the port takes it, from the held channels
and only while the register domain's own two-flop view of `rst_cfg_n` is high,
so that a command or WAY_DISABLE write acts whole or not at all at any moment
of either reset's assertion (*uvira-lsu specification*, sections Resets and
Releases 1.0.2 to 1.7.2). The patches apply over the frozen RTL, bench and
way-disable patches, and every configuration is laid out afresh with them. The
bench's added checks (patches in bench_checks/) apply last and change no RTL.

<img src="doc/img/layout_112.png" width="480" alt="routed layout of release 1.1.2">

The picture is the routed layout of release 1.1.2 (run signoff-12);
doc/img/layout_lp.png, layout_32k.png and layout_fast.png show releases 1.7,
1.6.4 (run 32k-12) and 1.5.

The design is given in *uvira-lsu specification* (doc/spec.rst) and its ports
and registers in *uvira-lsu interface* (doc/interface.rst). The review table is
*uvira-lsu design review* (doc/design_review.rst), what the chip needs is in
*uvira-lsu integration notes* (doc/integration.rst), and the protocol models are
described in doc/models.rst. The record of every release, with its figures,
unmet items and pictures, is *uvira-lsu releases* (doc/releases.rst). The run
records are in runs/, one file a run.

## Results

Releases 1.0.2, 1.1.2, 1.4.2, 1.5.2 and 1.7.2 are the design of commit
3273149, and release 1.6.4 is that commit's release 1.6.3 with its TopMetal1
trunks and tap pins 30 um wide in place of 34.53 um, the widest that the kit's
rules take without slits (rule Slt.c.TM1, which releases 1.6 to 1.6.3 broke;
commit 7195f33). Their bench has the added checks of bench_checks/ (the parity
depth rounds, the counter bytes and the snapshot reset; *uvira-lsu
specification*, section Bench checks), which change no RTL. One `make signoff`
from a clean checkout of commit 01e0dac, beside the locked limits (run
signoff-13), gave SIGNOFF PASS for the five and for release 1.6.3, 31 checks
each (the frozen, levels and record checks have nothing to judge). The grid
change leaves the five as they were: laid out again from commit 7195f33, their
DEFs are byte for byte those of runs signoff-12 and signoff-13, and their views
built again equal the committed ones. `make signoff-32k` at commit c3d4919
(design inputs of commit b3d0e99) gave SIGNOFF PASS, 31 checks, for release
1.6.4 (run 32k-12). `make -j 6 drc-extra` ran sign-off's design-rule check
with the kit's extra rules, which `make signoff` leaves out, on all six GDS
(run drc-02): it passed on every one, no marker, in 79 to 214 minutes a release. The project's own checks passed on release
1.0.2; on the others only the reports and view checks that signoff/pending
lists fail (section What is open). CI (`.ci/run`, empty HOME) passed 36 of 36
steps in a clean clone of commit 7126c9b in 20.3 minutes; the commits after it
add records and documents only. The release bars
were not run on these releases. Every cell below is from run signoff-13 but
release 1.6.4's, which are from run 32k-12, and the DRC row's extra rules,
from run drc-02; the figures of releases 1.0 to 1.7.1 are in
doc/releases.rst.

| target | bound | 1.0.2 | 1.1.2, way disable | 1.4.2, compact | 1.5.2, 150 MHz | 1.6.4, 32 KB | 1.7.2, low power |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| setup slack, every mode and corner | at least 0 | +0.255 ns | +0.281 ns | +0.121 ns | +0.047 ns at 6.666 ns | +0.215 ns | +0.432 ns |
| hold slack, every mode and corner | at least 0 | +0.047 ns | +0.051 ns | +0.029 ns | +0.048 ns | +0.098 ns | +0.077 ns |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.122 ns, setup +0.827 ns | hold +0.131 ns, setup +0.848 ns | hold +0.063 ns, setup +1.407 ns | hold +0.116 ns, setup +0.733 ns | hold +0.130 ns, setup +1.570 ns | hold +0.095 ns, setup +1.743 ns |
| global-route overflow, gap-column report | none, report passes | 9 tracks, 8 before detailed routing, none in the gap column, report passes | 5 tracks, 7 before detailed routing, 1 in the gap column, report fails | 915 tracks, 613 before detailed routing, 78 in the gap column, report fails | 177 tracks, 104 before detailed routing, 45 in the gap column, report fails | 3 tracks, 2 before detailed routing, both in the gap column, report fails | 2 tracks, 3 before detailed routing, none in the gap column, report passes |
| tag-strip density | at most 60% in 20 um bins | 44.3% | 51.0% | 58.5% (w2/w3 held to 72%: 62.2%) | 83.9%, report fails | 53.1% | 57.6% |
| static IR drop at 1.25 times the power virus | 24 mV per rail | 6.12 mV VDD, 5.68 mV VSS | 9.01 mV VDD, 8.65 mV VSS | 11.27 mV VDD, 10.02 mV VSS (under the derivative's 12 mV grid target) | 9.34 mV VDD, 7.75 mV VSS | 9.53 mV VDD, 10.45 mV VSS | 7.97 mV VDD, 7.62 mV VSS |
| IR drop at the west port registers | at most 19.2 mV | 4.48 mV VDD, 4.54 mV VSS | 5.18 mV VDD, 6.92 mV VSS | 9.02 mV VDD, 7.94 mV VSS | 6.75 mV VDD, 6.19 mV VSS | 7.18 mV VDD, 6.78 mV VSS | 5.21 mV VDD, 4.79 mV VSS |
| memory test on all 12 macros, gate simulation of the final netlist | passes, each planted fault fails it | passes, 5,400 cycles to ex_req_ready as the bench counts from the presented write | passes, each planted fault fails it, the faulty-way run passes | passes | passes at 6.666 ns | passes over 512 addresses, 10,776 cycles to ex_req_ready as the bench counts from the presented write | passes |
| scan shift through every chain, four-state reset | pass | pass | pass | pass | pass | pass, 8 chains, 7,958 flops | pass |
| DRC and LVS | clean | clean; kit's extra rules clean (run drc-02) | clean; kit's extra rules clean (run drc-02) | clean; kit's extra rules clean (run drc-02) | clean; kit's extra rules clean (run drc-02) | clean; kit's extra rules clean (run drc-02) | clean; kit's extra rules clean (run drc-02) |
| hit throughput, hit latency, switch latency | 1000 per kcycle, at most 4 cycles, at most 4 cycles | 1000, 4, 3 | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 | the same | the same | the same | the same |
| instances after synthesis | about 31,000 (62,000 ceiling) | 32,210 | 32,388 | 32,388 | 32,252 | 44,076 (79,000 ceiling) | 30,332, 2,056 fewer than release 1.1.2 |
| die area | 3,336,500 to 3,336,700 um2 (derivatives their own) | 3,336,587 um2 | 3,336,587 um2, release 1.0.2's pins and taps | 2,881,113 um2 | 3,336,587 um2, release 1.1.2's pins and taps | 4,922,482 um2, 2,806.56 x 1,753.92 um | 3,336,587 um2, release 1.1.2's pins and taps |
| Liberty views against flat timing | within 20 ps per interface | within 18.4 ps | within 15.2 ps | within 19.3 ps | 33.3 ps on the execute inputs' setup, fails | within 7.8 ps | 34.5 ps on the register port's inputs' setup, fails |
| coverage of lines and branches | 90% | 99.4%, 99.5% | 99.4%, 99.6% | 99.4%, 99.6% | 99.4%, 99.6% | 99.4%, 99.6% | 99.3%, 99.6% |
| mutants caught | 85% | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 |
| power, power-virus window | release 1.7.2 at most 39.5 mW | 47.96 mW, clock 11.23 mW | 44.90 mW, clock 8.59 mW | 45.34 mW, clock 8.80 mW | 51.91 mW, clock 10.73 mW | 50.74 mW, clock 10.15 mW | 36.03 mW, clock 8.35 mW, 80% of release 1.1.2's |
| clock skew at the registers, `clk_core` insertion | derivative at most 0.30 ns, 2.5 ns | 0.323 ns, 3.342 ns | 0.321 ns, 2.407 ns | 0.257 ns, 2.267 ns | 0.404 ns, 2.699 ns | 0.505 ns, 2.151 ns (sign-off's clock skew and mean `clk_core` arrival at the slow corner) | 0.251 ns, 2.255 ns |

## What is open

signoff/pending holds seven rows, the project's own, none of them a sign-off
check:

- `global-route-overflow`: release 1.0.2 keeps 9 tracks in the full route and 8
  before detailed routing, none in the gap column; release 1.1.2, laid out with
  the 150 MHz grade's settings, keeps 7 before detailed routing, 1 at the gap
  column's west edge beside way 2's row, so its gap-column report fails.
- `compact-global-route-overflow`: release 1.4.2 keeps 613 tracks before
  detailed routing, 78 in the gap column (release 1.4.1: 210 and 21).
- `fast-global-route-overflow`: release 1.5.2 keeps 104 tracks before detailed
  routing, 45 in the gap column, and its tag strip of ways 0 and 1 reaches
  83.9%, so both reports fail (release 1.5.1: 67, 3 and 73.6%).
- `32k-global-route-overflow`: release 1.6.4 keeps 2 tracks before detailed
  routing, both in the gap column, so the gap-column report fails (release
  1.6.3: 1); its strips pass (53.1%).
- `lp-global-route-overflow`: release 1.7.2 keeps 3 tracks before detailed
  routing, none in the gap column, so both reports pass.
- `fast-views`: release 1.5.2's Liberty view gives the execute inputs' setup at
  the slow corner 33.3 ps under the flat timing, over the 20 ps target, on the
  pessimistic side.
- `lp-views`: release 1.7.2's views give the register port's inputs' setup 23.4
  to 34.5 ps under the flat timing at the three corners, on the pessimistic
  side.

In each the detailed router ends with no violation and sign-off's routing, DRC
and LVS groups pass. No attempt at the placement of releases 1.4.2 to 1.7.2 was
made beyond their predecessors' settings; the route ECO after detailed routing
gained options for the 150 MHz grade (and so release 1.1.2) and the low-power
part, which cleared sign-off's antenna and capacitance checks (runs fast-13 and
lp-06).

These items stay open in the current releases:

- The write-window mend (*uvira-lsu design review*, case D4) is shown by the
  window parts of the bench for a reset asserted between clock edges, by `make
  reset-window` on the placed netlists and by the sign-off's timing of the paths
  that remain; an assertion inside one flop's setup and hold window, where the
  view's first flop may go metastable, is not simulated. An AXI4-Lite master
  that drops its valids with its own reset inside that window is covered by
  reasoning only (case D17). With `clk_cfg` stopped from the assertion of
  `rst_cfg_n` until its release, a write held at the assertion acts at the
  first or second edge after the release if edge t+1 after its take came
  before the clock stopped, and is dropped otherwise (case D18); the reset
  reaches the write path only while `clk_cfg` runs.
- `rst_cfg_n` during the sweep after `rst_core_n`, or `rst_core_n` in the four
  `clk_cfg` edges after `rst_cfg_n` is released, counts as a reset of both
  domains and can clear the mask, in part in the second case (case D5).
- A read taken in the two `clk_cfg` edges after `rst_core_n` is asserted returns
  the core's registers as the reset leaves them, bit by bit, rather than 0
  (case D13).
- The mend of the first mend's second fault, whose window is one flop's setup
  and hold time, is covered by the timing of the remaining paths and by
  reasoning, since no zero-delay simulation can show it (cases D2 and D3). The
  sweep and memory-test state that writes are judged on lags the core by one
  `clk_core` cycle, and no run writes at that edge (case D10). The register
  domain's copy of the mask skips the edge after a write when it starts to
  follow the core's, which no run looks at (case D20).
- No run presents, from the release of `rst_cfg_n`, a WAY_DISABLE write that
  should be taken (one with no access since the sweep); the first-access part
  writes CMD.
- The scoreboard measures a hit's latency only when `ex_rsp_ready` was high in
  the 16 cycles before its acceptance, so a response that the port holds after
  acceptance can be counted: back-to-back hits with the port ready 90% of
  cycles gave 6-cycle hits in it, on the unmended RTL as on the mended (run
  reset-01), and the first-access part runs with the port always ready.
- Release 1.5.2's setup margin at 6.666 ns is thin, +0.047 ns (release 1.5.1:
  +0.165 ns), and release 1.4.2's hold margin +0.029 ns.
- The design-rule check of `make signoff` runs without the kit's extra rules,
  which took 79 to 214 minutes a release here. `make -j 6 drc-extra` runs them
  apart, and run drc-02 ran them once on the GDS of all six releases:
  no marker on any. A layout that changes must run them again.
- Density is not checked, because no fill is drawn, and the chip checks it after
  its own fill.
- The power and the IR drop rest on the macros' typical-only power data, and
  sign-off weights the macros' read and write energies as if their enables were
  independent, which gives less than the macros' own energy per access (run
  lp-01); release 1.7.2's bound is judged by sign-off's figure.
- Each release is laid out afresh, so its clock insertion differs from its
  predecessor's (release 1.0.2 3.342 ns against release 1.0.1's 2.641 ns,
  release 1.1.2 2.407 ns against 2.220 ns, at sign-off's slow corner), and a
  chip retimes its tree to the release's Liberty views. Release 1.0.2's clock
  tree also draws 11.23 mW against release 1.0.1's 8.76 mW.
- The parity backlog's crowding term inverted for its last entry (entry 5) is
  not caught by the bench: no run fills entry 5, since the invalidation ahead
  is written while the seventh lookup of a burst is still in the pipeline. The
  same term inverted for entries 1 to 4 is caught (run bench-01); the mutant
  draws of the current releases hold it for entry 3.
- On a copy with one inferred gate's enable narrowed, the part's gating proof
  ends undecided after its time budget rather than naming the difference; the
  bench's directed run on the netlist catches it (`make lp-equiv-narrowed`, on
  the first gate that clocks store-buffer registers).
- Mutants 8 and 18 survive in release 1.0.2's draw (8 and 19 in releases
  1.1.2, 1.4.2 and 1.5.2, 8 and 20 in the low-power part's, 8 and 21 in the 32
  KB derivative's): the join flag stuck at 1 was proved equivalent on release
  1.0's RTL (run real-11), and mutant 8 differs only under read beats that the
  interface forbids.
- The write-back select is built by synthesis with 192 nets from ways 0 and 1
  into logic of both pairs where 128 would do (*uvira-lsu design review*, case
  C17).
- The floorplan check counts the gap column's cells beside the macro rows only
  for the derivative, and its tag strips' density check holds the east pair's
  strip to the LRU region's 72% rather than 60% (run strip-01).
- The latch that drives the macros' `A_BIST_EN` is timed to no macro pin, since
  the macros' Liberty has no arc for that pin (*uvira-lsu design review*, case
  F5).

The causes, attempts and earlier figures are given by release in
doc/releases.rst.

## Build and test

The test command is `make ci`, which `.ci/run` runs with an empty HOME. Its
steps are sign-off's lock, design, bench, coverage and mutants checks on release
1.0.2, RTL lint, the flow through global placement with its checks, equivalence
of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan check, the scan shift through every chain, the four-state
reset and the reset-window check (`make reset-window`: no path from `rst_cfg_n`
through an asynchronous clear reaches a register that the core samples or a
`clk_core` register). Release 1.1.2's patched copy is given sign-off's lock,
design and bench checks, its flow through global placement, the equivalence of
its placed netlist with its RTL, the reset-window check, `signoff run --early`
and its floorplan and scan check. The compact derivative and the 150 MHz grade
are each taken through global placement with their checks, `signoff run
--early` and their floorplan and scan check, and the grade through the
reset-window check. The 32 KB derivative's patched copy is given sign-off's
lock, design and bench checks, its synthesis, its flow through global placement
with its checks, the reset-window check, `signoff run --early` and its
floorplan and scan check. The low-power part's patched copy is given the same,
with its synthesis, the gating proof of its placed netlist against its RTL and
the narrowed-gate check (36 steps).

`make signoff` needs the sign-off command `signoff` on the machine. For each of
the six configurations it applies the patches to a copy of the sources,
synthesizes, lays out to GDS, runs a first sign-off pass for parasitics, power
and IR, writes the hand-off views and the tap map, runs the whole sign-off and
then the project's own checks on the routed layout (`make reports`, `scan-sim`,
`reset-x-routed`, `check-views` and the floorplan check). Two chains run side by
side: release 1.0.2 (views in views/), release 1.1.2 (`make signoff-eco`, views
in views/way_disable/) and the low-power part (`make signoff-lp`, log in
build/lp/signoff.log, views in views/lp/); and the 32 KB derivative (`make
signoff-32k`, log in build/32k/signoff.log, views in views/32k/), the compact
derivative (`make signoff-compact`, log in build/compact/signoff.log, views in
views/compact/) and the 150 MHz grade (`make signoff-fast`, log in
build/fast/signoff.log, views in views/fast/). Release 1.1.2's own checks add its
abstract's pins against release 1.0.2's (`make eco-check-pins`), the grade's and
the low-power part's against release 1.1.2's (`make fast-check-pins`, `make
lp-check-pins`), and the low-power part's the gating proof (`make lp-equiv`), the
proof against release 1.1.2's RTL (`make lp-equiv-release11`), the narrowed-gate
check and the power trace against release 1.1.2's (`make lp-power-trace`). A
configuration is signed off only when the sign-off command reports SIGNOFF PASS
for it. The committed LEF, Liberty views, tap map and IR summary are held to the
build by sign-off.

Release 1.1 was made by an ECO on release 1.0's routed database. Its scripts,
eco/way_disable.tcl and eco/way_disable_netlist.tcl with their recipe in
tools/eco.mk, stay in the tree outside the build and CI, since release 1.1.2 is
laid out afresh; they run with the Makefile of commit ad248f0 (`make
signoff-eco` there).

`make release` applies the release bars to each configuration in turn, and `make
-j 6 drc-extra` runs sign-off's design-rule check with the kit's extra rules on
each release's GDS (`make drc-extra-1.6.4` on one, logs in build/drc-extra/),
both outside `make signoff`. `make power-trace` sorts a sign-off's power table by
class and by unit, and `make lp-unit-counts` counts the low-power part's
instances by unit against release 1.1.2's. `make reports` runs the layout
reports (gap column, strip density, port IR, IR result, clocks, crossings,
picture). `make trace` traces the read data, register groups, crossings,
overflow, clock tree and register arrays on the stages that each reads (`make
compact-trace` for the derivative). `make trace-fast` sorts the failing
endpoints of release 1.1.2's layout at the grade's constraints by path class,
and `make trace-grades` does so for both releases at both grades. `make
mutant-equiv-*` and `make model` (the Murphi models) run outside CI, and
`build/` is made on first use.

The tools for synthesis, layout, simulation and equivalence checking, their
versions and the step each runs are listed in tools/README.rst.
