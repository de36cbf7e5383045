# uvira-lsu

uvira-lsu is the thread-switching load-store unit and 16 KB, 4-way, write-back
data cache of a network controller's four-thread RV32 core, in IHP SG13G2 at
133 MHz. It takes one load or store per cycle from the execute stage, returns
load data, and on a miss switches the core to another ready thread while the
line is fetched over a 64-bit AXI4 master. Registers and the memory test are
reached over AXI4-Lite on a clock of half the core's rate. It holds about
32,600 instances and 12 SRAM macros.

![placed design](doc/img/placed.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst, the integration notes
doc/integration.rst and the protocol models doc/models.rst.

## Status

The design is not signed off. The RTL, testbench, protocol models,
constraints and the flow through detailed placement are in. Routing, the
clock tree and timing closure are open.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1000 per kcycle | 1000 | bench +test=hits, commit 330655a |
| hit latency | at most 4 cycles | 4 | every bench run, commit 330655a |
| switch latency | at most 4 cycles | 3 | every bench run, commit 330655a |
| instances | about 31,000 (62,000 ceiling) | 32,611 at SB_DEPTH 4 | make synth, commit 919d6e7 |
| setup slack, placed, slow | WNS no worse than -0.38 ns | -1.79 ns | runs/real-07.rst |
| setup slack, routed, slow | 0 | -3.66 ns (older RTL) | signoff/pending |
| mutants | 85% | 46.7% | CI, signoff/pending |
| IR drop | 1.6% of 1.2 V at workload power | estimate only, runs/real-07.rst | not signed off |
| equivalence, placed netlist to RTL | proved | proved | make equiv |

Open items, each with its figure, stand in signoff/pending. SB_DEPTH is still
4; at 2 the count (31,039) lies nearest 31,000, and the change is not yet made.
The parity run of the bench once counted a third error in a back-to-back case
that the bench no longer exercises; that case is listed as a weakness.

## Build and test

The test command is `make ci` (run by `.ci/run`). `make signoff` builds to GDS
and runs the sign-off command `signoff`, which the project needs on the
machine. `make model` runs the Murphi models outside CI. The tools for
synthesis, layout, simulation and equivalence and their versions are listed in
tools/README.rst. `build/` is made on first use.
