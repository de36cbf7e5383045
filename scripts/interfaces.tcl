# the block's interfaces as constraints/ports.tcl budgets them, for the comparison of the timing views
set interfaces {
    execute_in   from {ex_req_valid ex_req_tid* ex_req_pc* ex_req_addr* ex_req_wdata* ex_req_op* ex_req_size* ex_req_signed ex_rsp_ready}
    execute_out  to   {ex_req_ready ex_rsp_valid ex_rsp_tid* ex_rsp_data* ex_rsp_error}
    fetch_out    to   {fe_flush_valid fe_flush_tid* fe_restart_valid fe_restart_tid* fe_restart_pc*}
    memory_in    from {m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}
    memory_out   to   {m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}
    register_in  from {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}
    register_out to   {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}
    scan_in      from {scan_in*}
    scan_out     to   {scan_out*}
    test_in      from {scan_en test_mode}
    mbist_out    to   {mbist_done mbist_fail}
}

# worst slack of each interface, one line each for setup and hold
proc report_interfaces {out} {
    foreach {name side patterns} $::interfaces {
        set ports [get_ports $patterns]
        foreach {delay check} {max setup min hold} {
            set worst ""
            foreach end [sta::find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [$end slack]
                if {$slack > 1e20 || $slack < -1e20} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            puts $out [join [list slack $name $check [expr {$worst eq "" ? "none" : [format %.4f [expr {$worst * 1e9}]]}]] \t]
        }
    }
}
