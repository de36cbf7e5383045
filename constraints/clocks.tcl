# clock ports
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block, with its rising edges on every second clk_core edge.
# It is created on its own port in phase with clk_core, and both are timed together.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set setup_uncertainty 0.25
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# phase window between the clock pins
# The chip's divider and tree may bring clk_cfg to its pin up to 0.1 ns before or after clk_core.
# The crossing paths alone carry that window on top of their uncertainty, in both directions.
set phase_window 0.1
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {$setup_uncertainty + $phase_window}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {$hold_uncertainty + $phase_window}]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
