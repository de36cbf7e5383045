lp-03s: sign-off of the low-power part's layout
===============================================

``make signoff-lp`` on run lp-03's layout at commit 29d67b8, in the working
checkout, before the part's views were committed. Every check passed but
``rebuilt``, which found no committed views; they were committed from this
run's build (views/lp)::

    SIGNOFF FAIL uvira_lsu_lp (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
    figures: ... power_mw=35.516 period_ns=7.518 setup_slack_ns=0.36257 hold_slack_ns=0.061942 ...
             bench_workload_accesses_per_cycle=0.6676 synth_cells=30260 cell_area_um2=7.0773e+05 wire_length_um=4.2315e+06
    PASS  faults       ... (seven narrowed enables, each caught by the bench on its assertion)
    PASS VDD: worst drop 5.380 mV at the workload's power, 6.725 mV at 1.25 times, limit 24 mV (28.0% of it)
    PASS VSS: worst drop 5.815 mV at the workload's power, 7.269 mV at 1.25 times, limit 24 mV (30.3% of it)
    pins: 555 pins against 555 (553 signal), outline 2310.72 x 1443.96 um, 0 with other shapes, 10 taps checked, 0 faults
    compare_interfaces: every interface within 20 ps of the flat timing or a known difference
    == report-gap-column FAILED
    6 passed, 1 failed

The own checks passed but for report-gap-column (4 tracks before detailed
routing, 2 at the gap column's edges, listed in signoff/pending): scan shift
through all eight chains, the three reset runs from X, the floorplan check, the
pins against release 1.1's, the drop at the west port registers (4.83 and 4.76
mV at the workload's power), and the views within 9.4 ps of the flat timing
(memory outputs' setup at the slow corner). The power trace against release
1.1's failed in this checkout, which held no sign-off of release 1.1; it was
run by hand with run lp-01's trace as the baseline. The gating proof (``make
lp-equiv``) and the proof against release 1.1's RTL (``make
lp-equiv-release11``) passed on this layout's placed netlist; the narrowed-gate
check failed the bench's directed run on a copy of the synthesized netlist, as
it must.

.. list-table:: Release 1.1 (runs signoff-04, lp-01) against release 1.7 (this run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.7
   * - power over the power virus
     - 46.48 mW
     - 35.52 mW (76.4%)
   * - registers, every cycle / behind a gate
     - 2,883, 16.16 mW / 3,248, 2.88 mW
     - 1,067, 6.47 mW / 5,064, 4.41 mW
   * - clock tree above / below the gates
     - 8.97 mW / 0.65 mW
     - 6.08 mW / 0.70 mW
   * - clock gates
     - 57, 0.16 mW
     - 320, 0.84 mW
   * - ``u_pipe``, ``u_csr``, ``u_refill``, ``u_thread_switch`` registers
     - 8.54, 4.06, 2.36, 1.58 mW
     - 7.30, 0.17, 0.61, 0.66 mW
   * - macros, combinational
     - 12.59, 5.06 mW
     - 12.56, 4.46 mW
   * - tree cells, ``clk_core`` insertion and skew (slow, final)
     - 1,819, 2.89 ns mean, 0.410 ns
     - 1,720, 2.105 ns mean (1.944 to 2.262), 0.318 ns
   * - setup, hold
     - +0.237, +0.027 ns
     - +0.363, +0.062 ns
   * - crossing paths, hold and setup
     - +0.076, +1.991 ns
     - +0.120, +1.593 ns
   * - instances after synthesis (by unit: ``make lp-unit-counts``)
     - 32,801
     - 29,915 (``u_pipe`` -979, ``u_refill`` -773, ``u_thread_switch`` -321)
   * - cell area
     - 720,623 um2
     - 707,730 um2
   * - IR drop at 1.25 times
     - 5.83, 6.01 mV
     - 6.73, 7.27 mV
   * - overflow, wire length
     - 19 tracks, 4.43 m
     - none in the full route, 4 before detailed routing, 4.23 m
