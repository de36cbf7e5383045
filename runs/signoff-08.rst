signoff-08: make signoff from a clean checkout of 765ca9b (release 1.5)
=======================================================================

``make signoff`` in a clean clone of commit 765ca9b beside the locked limits,
with the build folder a link to an empty folder, 8 threads, on this machine.
It ran 57 minutes (04:30 to 05:27) and ended with exit status 2, which the
derivative's failing gap-column report sets.

- release 1.0: SIGNOFF PASS, 30 checks; own checks pass (7 of 7 reports);
- the way-disable ECO (release 1.1): SIGNOFF PASS, 32 checks; own checks pass;
- the compact derivative (release 1.4): SIGNOFF PASS, 31 checks; own checks
  pass but the gap-column report (6 of 7 reports), as in run signoff-07;
- the 150 MHz grade (release 1.5): SIGNOFF PASS, 31 checks; own checks pass
  (floorplan and scan, the abstract's pins against release 1.1's, scan shift,
  four-state reset, 7 of 7 reports, the views against flat timing).

The final DEFs of the earlier releases keep their sums, and the grade's repeats
the trial layout of run fast-06:

- release 1.0, ``base/6_final.def``: 7ff0687d4cfebf5c3fd54e213cebcb9ec25aa9564228073811b6faca35eeba2b
- the ECO, ``way_disable/6_final.def``: 35648c4daa2eddd8f50665712184e936bcc3a701671a87681ed7a7b9ef565b4e
- release 1.4, ``base/6_final.def`` of the derivative: 374bef95249f238b9c3ec1aca85f0fe53eced23798b0ad6ff586ca1ebfdf9006
- release 1.5, ``base/6_final.def`` of the grade: c6367a922c3fa85527e41755ea42c208041235f06fdb08ffe81d01e5a086b660

CI (``.ci/run``, empty HOME) then passed 16 of 16 steps, the grade's flow
through global placement, ``signoff run --early`` on its placed DEF and its
floorplan and scan check among them, in a clean clone of commit a123cef in
9.5 minutes.

Lines from the grade's log::

    SIGNOFF PASS uvira_lsu_fast: 31 passed; not applicable: frozen, levels, record
    PASS  slack        60 of 60 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rebuilt      6 of 6 items passed
    figures: period_ns=6.666 setup_slack_ns=0.176099 hold_slack_ns=0.038764
    PASS VDD: worst drop 6.504 mV at the workload's power, 8.130 mV at 1.25 times, limit 24 mV (33.9% of it)
    PASS VSS: worst drop 6.038 mV at the workload's power, 7.548 mV at 1.25 times, limit 24 mV (31.4% of it)
    PASS  columns: b0 west column x 531.36, b1 east column flush with the core edge: True
    pins: 555 pins against 555 (553 signal), outline 2310.72 x 1443.96 um, 0 with other shapes, 10 taps checked, 0 faults
    [INFO FLW-0958] congestion report: 1 tracks of overflow on 1 gcell edges
    [INFO FLW-0959] gap column: 0 tracks of overflow on 0 gcell edges (vertical 0, horizontal 0)
    clock clk_core sinks  6083  insertion min 1.895 mean 2.006 max 2.140 ns  skew 0.245 ns
    crossing func  fast  clk_core -> clk_cfg  hold  slack   0.138 ns  u_csr.u_core_sync.stage$_DFF_PP0_/D
    compare_interfaces: every interface within 20 ps of the flat timing or a known difference

Before and after
----------------

Release 1.1 (the build of run signoff-07, the same layout as release 1.1's
sign-off) against release 1.5 (this run). Slack by class is from run trace-04
on these two layouts, insertion, skew, levels and buffers from ``make
reports`` (report-clocks, routed layout with its SPEF, slow corner), the rest
from sign-off.

======================================  ==========================  ==========================
figure                                  release 1.1                 release 1.5
======================================  ==========================  ==========================
``clk_core`` period                     7.518 ns                    6.666 ns
setup slack, worst                      +0.237 ns at 7.518 ns,      +0.176 ns at 6.666 ns
                                        -0.617 ns at 6.666 ns
hold slack, worst                       +0.027 ns                   +0.039 ns
S2 macro read (at 7.518 / 6.666 ns)     +0.235 / -0.617 ns          over +0.5 / +0.493 ns
clock-gate enables                      +0.261 / -0.591 ns          over +0.5 / +0.210 ns
S1 macro inputs                         over +0.5 / -0.322 ns       over +0.5 / +0.179 ns
S4 way select, LRU read, response       over +0.5 / -0.218 ns       over +0.5 / +0.224 ns
miss table and read address             over +0.5 / -0.192 ns       over +0.5 / +0.230 ns
S3 tag compare, pick, restart PC        over +0.5 / +0.208 ns       over +0.5 / over +0.5 ns
memory-test compare                     over +0.5 / +0.281 ns       over +0.5 / +0.374 ns
crossings, hold and setup               +0.076, +1.991 ns           +0.138, +0.782 ns
``clk_core`` mean arrival, sign-off,    2.888 / 1.774 / 1.163 ns    2.100 / 1.371 / 0.961 ns
slow / typical / fast
insertion min / mean / max, routed      2.701 / 2.886 / 3.111 ns    1.895 / 2.006 / 2.140 ns
skew at the registers; sign-off's       0.410 ns; 0.371, 0.223 ns   0.245 ns; 0.213, 0.076 ns
clock and port skew
intended arrival offsets                none                        none
tree levels, buffers and inverters      28 to 36, 1,787             16 to 19, 1,199
instances after synthesis               32,801                      32,237
placed cells, cell area                 42,286, 720,623 um2         42,546, 723,049 um2
utilization (cells and macros / core)   51.1%                       51.2%
power, power-virus window               46.48 mW                    52.35 mW
clock power                             9.78 mW                     11.89 mW
IR drop at 1.25 times, VDD / VSS        5.83 / 6.01 mV              8.13 / 7.55 mV
west port registers, VDD / VSS          4.66 / 4.77 mV              6.44 / 5.64 mV
overflow: full route; before detailed   19; release 1.0's; none     3; 1; none
routing; gap column (tracks)
wire length                             4.43 m                      4.35 m
Liberty views against flat timing       within 6.7 ps               within 7.8 ps
======================================  ==========================  ==========================

Unmet: the grade's global-route overflow (3 tracks, 1 before detailed routing,
none in the gap column) stays in signoff/pending with its cause and attempts.
Not run here: ``make release`` for the grade, and the kit's extra DRC rules,
as for every configuration.
