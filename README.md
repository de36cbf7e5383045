# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2 at
133 MHz. It takes one load or store per cycle from the execute stage, returns
load data, and on a miss switches the core to another ready thread while the
line is fetched over a 64-bit AXI4 master. Registers and the memory test are
reached over AXI4-Lite on a clock of half the core's rate. It holds 32,318
synthesized instances and 12 SRAM macros on a die of 2,310.72 x 1,443.96 um.

![routed layout](doc/img/layout.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst, the integration notes
doc/integration.rst and the protocol models doc/models.rst. Run records are in
runs/.

## Status

The design is signed off: `make signoff` from a clean checkout of commit
a54dec4 gave SIGNOFF PASS, with all 28 checks passing in the `func`, `mbist`
and `shift` modes at the slow, typical and fast corners, and the project's own
floorplan, scan, reset and layout-report checks passing on the same layout
(runs/signoff-02.rst). The RTL is frozen (commit 6e069de, outline in
flow/outline.mk); one change since, for a failing test, keeps every parity
invalidation (af45951). CI (`.ci/run`) passed 8 of 8 steps in 9 minutes on the
same commit.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1000 per kcycle | 1000 | runs/signoff-02.rst |
| hit latency | at most 4 cycles | 4 | same |
| switch latency | at most 4 cycles | 3 | same |
| instances | about 31,000 (62,000 ceiling) | 32,318 at SB_DEPTH 2 | same |
| setup slack, all modes and corners | at least 0 | +0.379 ns | same |
| hold slack, all modes and corners | at least 0 | +0.019 ns | same |
| static IR drop, power virus | 1.6% of 1.2 V | 0.37% VDD, 0.36% VSS | same |
| IR drop at the west port registers | at most 19.2 mV | 4.04 mV VDD, 4.22 mV VSS | same, make reports |
| MBIST on all 12 macros, final netlist | passes | passes | same, sign-off gatesim |
| DRC and LVS | clean | clean (kit's extra rules left out) | same |
| coverage of lines and branches | 90% | 99.4% of lines, 99.5% of branches | same |
| mutants caught | 85% | 90% (27 of 30) | same |
| placed timing, slow corner | WNS no worse than -0.38 ns | +0.21 ns | runs/runs.csv, signoff-01 layout |
| global route overflow | none | 8 tracks, none in the gap column | same |
| power, power virus window | | 47.3 mW | same |

Skipped, unmet or not known, with the reason:

- The design-rule check runs without the kit's extra rules, which a release
  run of this size leaves out as well; two of their six parts had not ended
  after 90 minutes. Density is not checked, because no fill is drawn.
- Global routing leaves 8 tracks of overflow at macro corners, outside the gap
  column, which the detailed router routes without a violation (unmet).
- The kit's wells deck marks NW.b1 inside eight of the twelve SRAM macros of
  the merged GDS, which the drc check takes as black boxes. The same deck finds
  nothing on a macro's own GDS, and the cause is not known (runs/real-08.rst).
- Three mutants survive: one needs a faulty macro, which the testbench cannot
  make, and two are judged equivalent by reading the RTL, not by a proof.
- The lock check compares with the locked limits only where they stand beside
  the checkout; it passed in the working copy, not in the clean clone.

## Build and test

The test command is `make ci` (run by `.ci/run`): sign-off's lock, design, bench, coverage
and mutants checks, RTL lint, the flow through global placement with its checks,
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed DEF, the floorplan and scan check, the scan shift through every chain and
the four-state reset check. `make signoff` builds to GDS and runs the sign-off
command `signoff`, which the project needs on the machine, then the project's
own checks on the routed layout (`make reports`, `scan-sim`, `reset-x-routed`).
`make views` writes the hand-off views. `make model` runs the Murphi models
outside CI. The tools for synthesis, layout, simulation and equivalence, their
versions and the step each runs are listed in tools/README.rst. `build/` is
made on first use.
