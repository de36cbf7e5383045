# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports fe_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Port budgets of the 133 MHz grade, unless the mode's constraints set a grade's own before this file.
if {![info exists execute_budget]} { set execute_budget 3.4 }
if {![info exists fetch_budget]} { set fetch_budget 3.9 }
if {![info exists memory_budget]} { set memory_budget 3.0 }
if {![info exists register_budget]} { set register_budget 6.0 }

# execute request and load response
set execute_in [get_ports {ex_req_valid ex_req_tid* ex_req_pc* ex_req_addr* ex_req_wdata* ex_req_op* ex_req_size* ex_req_signed ex_rsp_ready}]
set execute_out [get_ports {ex_req_ready ex_rsp_valid ex_rsp_tid* ex_rsp_data* ex_rsp_error}]
set_input_delay {*}$core -max $execute_budget $execute_in
set_input_delay {*}$core -min 0.0 $execute_in
set_output_delay {*}$core -max $execute_budget $execute_out
set_output_delay {*}$core -min 0.0 $execute_out

# fetch
set fetch_out [get_ports {fe_flush_valid fe_flush_tid* fe_restart_valid fe_restart_tid* fe_restart_pc*}]
set_output_delay {*}$core -max $fetch_budget $fetch_out
set_output_delay {*}$core -min 0.0 $fetch_out

# axi4 master
set memory_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set memory_out [get_ports {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready
    m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
    m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$core -max $memory_budget $memory_in
set_input_delay {*}$core -min 0.0 $memory_in
set_output_delay {*}$core -max $memory_budget $memory_out
set_output_delay {*}$core -min 0.0 $memory_out

# axi4-lite slave on clk_cfg
set register_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
    s_axil_arvalid s_axil_araddr* s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
    s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$cfg -max $register_budget $register_in
set_input_delay {*}$cfg -min 0.0 $register_in
set_output_delay {*}$cfg -max $register_budget $register_out
set_output_delay {*}$cfg -min 0.0 $register_out

# scan chains, seven on clk_core and chain 7 on clk_cfg
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $test_delay $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max $test_delay $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$cfg -max $test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max $test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[7]}]

# test controls and memory test status
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $test_delay $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$cfg -max $test_delay -add_delay $test_in
set_input_delay {*}$cfg -min 0.0 -add_delay $test_in
set_output_delay {*}$core -max $test_delay [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# asynchronous inputs
set_input_delay {*}$core 0.0 [get_ports {rst_core_n mbist_en}]
set_input_delay {*}$cfg 0.0 [get_ports rst_cfg_n]

# Both resets assert asynchronously and are released through lsu_reset_sync, and mbist_en enters lsu_sync.
# They are bounded to one period of the clock they reach, with no hold check, in place of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n mbist_en}]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]

# Hold is left out on the same asynchronous inputs, since their synchronizers take any arrival.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n mbist_en}]
