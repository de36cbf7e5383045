32k-09: route ECO for slew, the derivative's release layout
===========================================================

The route ECO also takes the drivers of pins over their slew limit at the
scaled load (``ROUTE_ECO_SLEW = 1`` in ``flow/32k.mk``, off for the other
releases)::

    [INFO FLW-0958] route ECO: 1 pins over their slew limit at the scaled load
    [INFO FLW-0951] route ECO: 2 drivers over their capacitance limit at 1.155 times the extracted load
    [INFO FLW-0975] route ECO: worst setup slack -0.173 ns at 1.155 times the extracted load
    [INFO FLW-0976] route ECO: 11 cells resized for setup, worst slack now 0.208 ns
    [INFO FLW-0954] route ECO: _37218_/Y, 1 of 1 loads behind route_eco23606 at (1353.5, 1346.1) um
    [INFO FLW-0956] route ECO: rebuffer18680 resized to sg13g2_buf_2
    [INFO FLW-0955] route ECO: 1 buffers resized and 1 added, 11 cells resized for setup, and their nets routed again

``make signoff-32k`` in the main build, first with ``--only slack,electrical``
in a worktree and then whole; the views were committed from this build after
the run, so its rebuilt check had nothing to compare::

    SIGNOFF FAIL uvira_lsu_32k (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
    figures: power_mw=50.535 period_ns=7.518 setup_slack_ns=0.2737 hold_slack_ns=0.061126

Setup by class at sign-off's slow corner (``make trace-fast`` on this layout
with the run's parasitics, release 1.0's constraints):

===================================  ============  ===============================
Class                                Worst (ns)    Launch, capture clock (ns)
===================================  ============  ===============================
macro inputs                         +0.274        2.135, 1.917
load word into ``s4_word``           +0.315        2.135, 2.049
macro read                           +0.327        2.165, 2.204
memory-test compare                  +0.331        2.146, 1.909
reset release                        +0.598
miss table                           +0.604
clock-gate enables                   +0.723
ports                                +0.783
forwarding                           +0.786
===================================  ============  ===============================

Hold at the fast corner: macro inputs +0.061, ports +0.099, memory test +0.111,
load path +0.116 and crossings +0.125 ns. The offset left 26 buffers in front of
the capture gates, and the capture clocks 0.20 to 0.30 ns after their macros by
latest arrival.

The project's own checks: the floorplan check, scan shift, four-state reset,
strip density, port IR, IR result, clocks, crossings and picture pass.
report-gap-column fails on 3 tracks in the gap column (signoff/pending,
32k-global-route-overflow), and check-views on the AXI4-Lite inputs' setup at
the slow corner, 43.5 ps under the flat timing (signoff/pending,
32k-views-register-in). Clock tree (report-clocks, the flow's SPEF at the slow
corner): ``clk_core`` reaches 7,898 sinks between 1.912 and 2.354 ns (mean
2.033, spread 0.442 ns with the capture groups' offset), 16 to 20 levels, 1,994
buffers and inverters, 89 clock gates; ``clk_cfg`` 60 sinks at 2.015 to 2.032 ns.
