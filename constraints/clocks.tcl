# clock ports
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two outside the block, with its rising edges on every second clk_core edge.
# It is created on its own port in phase with clk_core, and both are timed together.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
