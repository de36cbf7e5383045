# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2. It
takes one load or store per cycle from the execute stage, returns load data, and
on a miss switches the core to another ready thread while the line is fetched
over a 64-bit AXI4 master. Registers and the memory test are reached over
AXI4-Lite on a clock of half the core's rate. The block runs at 133 MHz with 12
SRAM macros in an outline of 2,310.72 x 1,443.96 um. Six configurations are
delivered, each with the register block's mend for a reset of one clock domain
alone:

| release | configuration | what it is |
|---|---|---|
| 1.0.1 | signoff/uvira_lsu.toml | the block as first released (1.0) |
| 1.1.1 | signoff/uvira_lsu_way_disable.toml | 1.0 with the WAY_DISABLE register, so that a part with a failing SRAM macro runs as a three-way, 12 KB cache (1.1) |
| 1.4.1 | signoff/uvira_lsu_compact.toml | a compact derivative of 2,147.04 x 1,341.90 um with 1.1's function (1.2 to 1.4) |
| 1.5.1 | signoff/uvira_lsu_fast.toml | a 150 MHz grade of 1.1 in 1.1's outline, pins and taps (1.5) |
| 1.6.2 | signoff/uvira_lsu_32k.toml | a 32 KB derivative of 1.1 with 512 sets in an outline of 2,806.56 x 1,753.92 um, its port buffers at their pins (1.6, 1.6.1) |
| 1.7.1 | signoff/uvira_lsu_lp.toml | a low-power part of 1.1 with clock gates, in 1.1's outline, pins and taps (1.7) |

The mend holds the register port's channels one `clk_cfg` edge longer after
`rst_cfg_n`, so that the first transfer sees the core domain's state, and keeps
the registers that one domain samples from the other free of that domain's
asynchronous reset (*uvira-lsu specification*, section Releases 1.0.1 to 1.7.1).
It is applied as the patches of domain_reset/ over the frozen RTL, bench and
way-disable patches, and every configuration is laid out afresh with it.

<img src="doc/img/layout_111.png" width="480" alt="routed layout of release 1.1.1">

The picture is the routed layout of release 1.1.1 (run signoff-11);
doc/img/layout_lp.png, layout_32k.png and layout_fast.png show releases 1.7,
1.6 and 1.5.

The design is given in *uvira-lsu specification* (doc/spec.rst) and its ports
and registers in *uvira-lsu interface* (doc/interface.rst). The review table is
*uvira-lsu design review* (doc/design_review.rst), what the chip needs is in
*uvira-lsu integration notes* (doc/integration.rst), and the protocol models are
described in doc/models.rst. The record of every release, with its figures,
unmet items and pictures, is *uvira-lsu releases* (doc/releases.rst). The run
records are in runs/, one file a run.

## Results

Releases 1.0.1 to 1.7.1 are the design of commit e6f12b5. One `make signoff`
from a clean checkout of that commit, beside the locked limits (run signoff-11,
82 minutes), gave SIGNOFF PASS for all six configurations, 31 checks each
(the frozen, levels and record checks have nothing to judge). The project's own
checks passed on release 1.0.1; the others fail only the reports that
signoff/pending lists (section What is open). CI (`.ci/run`, empty HOME) passed
31 of 31 steps in a clean clone of the same commit in 20.1 minutes. The commits
after e6f12b5 add records and documents and change no design input. The release
bars were not run on these releases. Every cell below is from run signoff-11;
the figures of releases 1.0 to 1.7 are in doc/releases.rst.

| target | bound | 1.0.1 | 1.1.1, way disable | 1.4.1, compact | 1.5.1, 150 MHz | 1.6.2, 32 KB | 1.7.1, low power |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| setup slack, every mode and corner | at least 0 | +0.287 ns | +0.616 ns | +0.017 ns | +0.165 ns at 6.666 ns | +0.205 ns | +0.255 ns |
| hold slack, every mode and corner | at least 0 | +0.040 ns | +0.078 ns | +0.001 ns | +0.085 ns | +0.099 ns | +0.031 ns |
| crossing paths with a 0.1 ns clock phase window | at least 0 | hold +0.039 ns, setup +1.760 ns | hold +0.142 ns, setup +1.378 ns | hold +0.079 ns, setup +1.751 ns | hold +0.122 ns, setup +1.377 ns | hold +0.130 ns, setup +0.920 ns | hold +0.128 ns, setup +0.829 ns |
| global-route overflow, gap-column report | none, report passes | 28 tracks, 20 before detailed routing, none in the gap column, report passes | 4 tracks, 2 before detailed routing, 1 in the gap column, report fails | 232 tracks, 210 before detailed routing, 21 in the gap column, report fails | 15 tracks, 67 before detailed routing, 3 in the gap column, report fails | 1 track, 3 before detailed routing, none in the gap column, report passes | 1 track, 2 before detailed routing, 2 in the gap column, report fails |
| tag-strip density | at most 60% in 20 um bins | 44.2% | 53.7% | 58.8% (w2/w3 held to 72%: 66.9%) | 73.6%, report fails | 62.4%, report fails | 51.8% |
| static IR drop at 1.25 times the power virus | 24 mV per rail | 5.95 mV VDD, 5.89 mV VSS | 7.35 mV VDD, 6.39 mV VSS | 12.18 mV VDD, 9.93 mV VSS (over the derivative's 12 mV grid target) | 7.95 mV VDD, 7.83 mV VSS | 9.14 mV VDD, 10.17 mV VSS | 7.46 mV VDD, 7.10 mV VSS |
| IR drop at the west port registers | at most 19.2 mV | 4.54 mV VDD, 4.70 mV VSS | 5.00 mV VDD, 4.85 mV VSS | 9.25 mV VDD, 7.93 mV VSS | 6.06 mV VDD, 5.95 mV VSS | 6.74 mV VDD, 6.46 mV VSS | 4.61 mV VDD, 4.49 mV VSS |
| memory test on all 12 macros, gate simulation of the final netlist | passes, each planted fault fails it | passes, 5,394 cycles to ex_req_ready as the bench counts | passes, each planted fault fails it, the faulty-way run passes | passes | passes at 6.666 ns | passes over 512 addresses, 10,770 cycles to ex_req_ready as the bench counts | passes |
| scan shift through every chain, four-state reset | pass | pass | pass | pass | pass | pass, 8 chains, 7,954 flops | pass |
| DRC and LVS | clean | clean, kit's extra rules left out | clean, kit's extra rules left out | clean, kit's extra rules left out | clean, kit's extra rules left out | clean, kit's extra rules left out | clean, kit's extra rules left out |
| hit throughput, hit latency, switch latency | 1000 per kcycle, at most 4 cycles, at most 4 cycles | 1000, 4, 3 | four ways and three: 1000 and 1000, 4 and 4, 3 and 3 | the same | the same | the same | the same |
| instances after synthesis | about 31,000 (62,000 ceiling) | 32,145 | 32,175 | 32,175 | 32,220 | 43,888 (79,000 ceiling) | 30,121, 2,054 fewer than release 1.1.1 |
| die area | 3,336,500 to 3,336,700 um2 (derivatives their own) | 3,336,587 um2 | 3,336,587 um2, release 1.0.1's pins and taps | 2,881,113 um2 | 3,336,587 um2, release 1.1.1's pins and taps | 4,922,482 um2, 2,806.56 x 1,753.92 um | 3,336,587 um2, release 1.1.1's pins and taps |
| Liberty views against flat timing | within 20 ps per interface | within 15.2 ps | within 11.2 ps (run apart, check-views-sdc fails) | within 5.1 ps | 21.5 ps on the execute inputs' hold, fails | within 10.3 ps | within 11.3 ps |
| coverage of lines and branches | 90% | 99.4%, 99.5% | 99.4%, 99.6% | 99.4%, 99.6% | 99.4%, 99.6% | 99.8%, 99.8% | 99.3%, 99.6% |
| mutants caught | 85% | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 28 of 30, control 20 of 20 | 26 of 30, control 20 of 20 |
| power, power-virus window | release 1.7.1 at most 39.5 mW | 45.38 mW, clock 8.76 mW | 44.63 mW, clock 8.60 mW | 45.51 mW, clock 9.09 mW | 51.07 mW, clock 10.46 mW | 50.37 mW, clock 9.75 mW | 36.04 mW, clock 8.06 mW, 81% of release 1.1.1's |
| clock skew at the registers, `clk_core` insertion | derivative at most 0.30 ns, 2.5 ns | 0.334 ns, 2.641 ns | 0.261 ns, 2.220 ns | 0.206 ns, 1.676 ns | 0.306 ns, 2.137 ns | 0.540 ns, 2.344 ns | 0.386 ns, 2.103 ns |

## What is open

signoff/pending holds seven rows, the project's own, none of them a sign-off
check:

- `global-route-overflow`: release 1.0.1 keeps release 1.0's overflow, 28 tracks
  in the full route and 20 before detailed routing, where the east-west wiring
  enters the east column's channels, none in the gap column; release 1.1.1, laid
  out with the 150 MHz grade's settings, keeps 2 before detailed routing, 1 at
  the gap column's east edge, so its gap-column report fails (run base-01 chose
  each release's settings from three layouts).
- `compact-global-route-overflow`: release 1.4.1 keeps 210 tracks before
  detailed routing, 21 in the gap column (release 1.4: 154 and 6).
- `fast-global-route-overflow`: release 1.5.1 keeps 67 tracks before detailed
  routing, 3 in the gap column, and its tag strip of ways 0 and 1 reaches 73.6%,
  so both reports fail; release 1.5 passed them with the same settings.
- `32k-global-route-overflow`: release 1.6.2 keeps 3 tracks before detailed
  routing, none in the gap column, and one tag-strip bin at 62.4%, so its
  strip report fails.
- `lp-global-route-overflow`: release 1.7.1 keeps 2 tracks before detailed
  routing, both at the gap column's east edge, so its gap-column report fails.
- `fast-views`: release 1.5.1's Liberty view gives the execute inputs' hold at
  the slow corner 21.5 ps better than the flat timing, over the 20 ps target.
- `way-disable-views-sdc`: release 1.1.1's constraints written into the views
  give a worst hold 3 ps apart from the originals', so check-views stops there;
  its timing check, run apart, finds every interface within 11.2 ps.

In each the detailed router ends with no violation and sign-off's routing, DRC
and LVS groups pass. No attempt at the layouts of releases 1.4.1 to 1.7.1 was
made beyond their predecessors' settings.

These items stay open in the current releases:

- A WAY_DISABLE write that `rst_cfg_n` meets in the setup and hold window of the
  `clk_cfg` edge that takes it can reach the two copies of the mask in part,
  all four ways included, and stay so until a reset of both domains; a CMD
  write in that window can act in part across its command bits. The mend does
  not cover the port's own reset meeting its own transfer, and the integration
  notes ask the chip not to assert `rst_cfg_n` while a WAY_DISABLE write is
  outstanding (*uvira-lsu design review*, case D4).
- `rst_cfg_n` during the sweep after `rst_core_n`, or `rst_core_n` in the four
  `clk_cfg` edges after `rst_cfg_n` is released, counts as a reset of both
  domains and can clear the mask, in part in the second case (case D5).
- A read taken in the two `clk_cfg` edges after `rst_core_n` is asserted returns
  the core's registers as the reset leaves them, bit by bit, rather than 0
  (case D13).
- The mend of the second fault, whose window is one flop's setup and hold time,
  is covered by the timing of the remaining paths and by reasoning, since no
  zero-delay simulation can show it (cases D2 and D3). The sweep and memory-test
  state that writes are judged on lags the core by one `clk_core` cycle, and no
  run writes at that edge (case D10).
- No run presents, from the release of `rst_cfg_n`, a WAY_DISABLE write that
  should be taken (one with no access since the sweep); the first-access part
  writes CMD.
- The scoreboard measures a hit's latency only when `ex_rsp_ready` was high in
  the 16 cycles before its acceptance, so a response that the port holds after
  acceptance can be counted: back-to-back hits with the port ready 90% of
  cycles gave 6-cycle hits in it, on the unmended RTL as on the mended (run
  reset-01), and the first-access part runs with the port always ready.
- Release 1.4.1's margins are thin, setup +0.017 ns and hold +0.001 ns (release
  1.4: +0.189 and +0.022 ns), and its VDD drop of 12.18 mV at 1.25 times is over
  the derivative's grid target of 12 mV, within the 24 mV limit.
- The design-rule check of `make signoff` runs without the kit's extra rules;
  run once on release 1.5's GDS they ended in all six parts after 113 minutes
  with no marker (run drc-01, `make drc-extra-fast`), and not on these releases.
- Density is not checked, because no fill is drawn, and the chip checks it after
  its own fill.
- The power and the IR drop rest on the macros' typical-only power data, and
  sign-off weights the macros' read and write energies as if their enables were
  independent, which gives less than the macros' own energy per access (run
  lp-01); release 1.7.1's bound is judged by sign-off's figure.
- Each release is laid out afresh, so its clock insertion differs from its
  predecessor's (release 1.1.1 2.220 ns against release 1.1's 2.888 ns, release
  1.7.1 2.103 ns, release 1.5.1 2.137 ns at sign-off's slow corner), and a chip
  retimes its tree to the release's Liberty views.
- Release 1.1.1's bench, which the low-power part keeps, does not catch two
  mutants on the part's patch (5, the snapshot's parity-valid bit without its
  reset, and 13, counter 1's upper-byte gate enable inverted) nor the fault that
  leaves the clear out of the upper-byte gate's enable; the proof of the part's
  netlist against release 1.1.1's RTL covers these, and no run of the bench does.
- On a copy with one inferred gate's enable narrowed, the part's gating proof
  ends undecided after its time budget rather than naming the difference; the
  bench's directed run on the netlist catches it (`make lp-equiv-narrowed`, on
  the first gate that clocks store-buffer registers).
- Mutants 8 and 18 survive (8 and 19 in the low-power part's draw), 18 proved
  equivalent and 8 differing only under read beats that the interface forbids.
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
1.0.1, RTL lint, the flow through global placement with its checks, equivalence
of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the
floorplan and scan check, the scan shift through every chain and the four-state
reset. Release 1.1.1's patched copy is given sign-off's lock, design and bench
checks, its flow through global placement, the equivalence of its placed
netlist with its RTL, `signoff run --early` and its floorplan and scan check.
The compact derivative and the 150 MHz grade are each taken through global
placement with their checks, `signoff run --early` and their floorplan and scan
check. The 32 KB derivative's patched copy is given sign-off's lock, design and
bench checks, its synthesis, its flow through global placement with its checks,
`signoff run --early` and its floorplan and scan check. The low-power part's
patched copy is given the same, with its synthesis, the gating proof of its
placed netlist against its RTL and the narrowed-gate check (31 steps).

`make signoff` needs the sign-off command `signoff` on the machine. For each of
the six configurations it applies the patches to a copy of the sources,
synthesizes, lays out to GDS, runs a first sign-off pass for parasitics, power
and IR, writes the hand-off views and the tap map, runs the whole sign-off and
then the project's own checks on the routed layout (`make reports`, `scan-sim`,
`reset-x-routed`, `check-views` and the floorplan check). Two chains run side by
side: release 1.0.1 (views in views/), release 1.1.1 (`make signoff-eco`, views
in views/way_disable/) and the low-power part (`make signoff-lp`, log in
build/lp/signoff.log, views in views/lp/); and the compact derivative (`make
signoff-compact`, log in build/compact/signoff.log, views in views/compact/),
the 150 MHz grade (`make signoff-fast`, log in build/fast/signoff.log, views in
views/fast/) and the 32 KB derivative (`make signoff-32k`, log in
build/32k/signoff.log, views in views/32k/). Release 1.1.1's own checks add its
abstract's pins against release 1.0.1's (`make eco-check-pins`), the grade's and
the low-power part's against release 1.1.1's (`make fast-check-pins`, `make
lp-check-pins`), and the low-power part's the gating proof (`make lp-equiv`), the
proof against release 1.1.1's RTL (`make lp-equiv-release11`), the narrowed-gate
check and the power trace against release 1.1.1's (`make lp-power-trace`). A
configuration is signed off only when the sign-off command reports SIGNOFF PASS
for it. The committed LEF, Liberty views, tap map and IR summary are held to the
build by sign-off.

Release 1.1 was made by an ECO on release 1.0's routed database. Its scripts,
eco/way_disable.tcl and eco/way_disable_netlist.tcl with their recipe in
tools/eco.mk, stay in the tree outside the build and CI, since release 1.1.1 is
laid out afresh; they run with the Makefile of commit ad248f0 (`make
signoff-eco` there).

`make release` applies the release bars to each configuration in turn, and `make
drc-extra-fast` runs the kit's extra design rules on the grade's GDS, both
outside `make signoff`. `make power-trace` sorts a sign-off's power table by
class and by unit, and `make lp-unit-counts` counts the low-power part's
instances by unit against release 1.1.1's. `make reports` runs the layout
reports (gap column, strip density, port IR, IR result, clocks, crossings,
picture). `make trace` traces the read data, register groups, crossings,
overflow, clock tree and register arrays on the stages that each reads (`make
compact-trace` for the derivative). `make trace-fast` sorts the failing
endpoints of release 1.1.1's layout at the grade's constraints by path class,
and `make trace-grades` does so for both releases at both grades. `make
mutant-equiv-*` and `make model` (the Murphi models) run outside CI, and
`build/` is made on first use.

The tools for synthesis, layout, simulation and equivalence checking, their
versions and the step each runs are listed in tools/README.rst.
