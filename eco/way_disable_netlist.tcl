# netlist edits of the way-disable register, on the routed database of release 1.0

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set patch_cells {}
set touched_nets {}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: instance $name is not in the database"
  }
  return $inst
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# A net of the start design to take more loads: the net itself, else the output of a buffer on
# it, else a new buffer that takes one of its loads, so that no net goes past the Liberty
# fanout limit.
proc tap {net {loads 1}} {
  if {[sink_count $net] + $loads <= $::fanout_limit} {
    touch $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {[sink_count $out] + $loads <= $::fanout_limit} {
        touch $out
        return $out
      }
    }
  }
  if {$loads >= $::fanout_limit} {
    utl::error FLW 961 "ECO: [$net getName] cannot take $loads more loads"
  }
  set name "way_disable_fanout_[llength $::patch_cells]"
  set out [new_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
      break
    }
  }
  touch $net
  cell ${name}_gate sg13g2_buf_2 [list A $net X $out]
  return $out
}

proc output_net {inst_name {pin Q}} {
  return [[[instance $inst_name] findITerm $pin] getNet]
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "ECO: port $port is not in the database"
  }
  return [$bterm getNet]
}

# input port behind its port buffer
proc input_net {port} {
  foreach iterm [[port_net $port] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  utl::error FLW 963 "ECO: input $port has no port buffer"
}

# output port ahead of its port buffer
proc output_port_source {port} {
  foreach iterm [[port_net $port] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      return [[$inst findITerm A] getNet]
    }
  }
  utl::error FLW 964 "ECO: output $port has no port buffer"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 965 "ECO: net $name exists already"
  }
  touch $net
  return $net
}

# a new cell with its pins on the given nets; the output net is made from the name
proc cell {name master connections} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 966 "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "ECO: instance $name exists already"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::patch_cells $inst
  return $inst
}

# a new gate named after the net that it drives
proc gate {name master inputs {output X}} {
  set net [new_net $name]
  cell ${name}_gate $master [concat $inputs [list $output $net]]
  return $net
}

# a register's D input, taken off its net and given to the caller's new logic
proc take_d {register} {
  set iterm [[instance $register] findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  touch $net
  return [list $iterm $net]
}

# inputs of the register port
foreach bit {2 3 4 5 6 7} {
  set awaddr($bit) [tap [input_net "s_axil_awaddr\[$bit\]"]]
  set araddr($bit) [tap [input_net "s_axil_araddr\[$bit\]"]]
}
foreach bit {0 1 2 3} {
  set wdata($bit) [tap [input_net "s_axil_wdata\[$bit\]"]]
  set w_bits($bit) [tap [output_net "u_csr.w_bits\[$bit\]\$_DFFE_PP0P_"]]
}
set wstrb [tap [input_net "s_axil_wstrb\[0\]"] 6]
set awvalid [tap [input_net s_axil_awvalid]]
set wvalid [tap [input_net s_axil_wvalid]]
set arvalid [tap [input_net s_axil_arvalid]]
set awready [tap [output_port_source s_axil_awready]]
set wready [tap [output_port_source s_axil_wready]]
set arready [tap [output_port_source s_axil_arready]]
set aw_full [tap [output_net "u_csr.aw_full\$_DFFE_PP0P_"] 2]
set w_full [tap [output_net "u_csr.w_full\$_DFFE_PP0P_"] 6]
set core_active [tap [output_net "u_csr.u_core_sync.q\$_DFF_PP0_"] 2]
set config_active [tap [output_net "u_csr.u_config_sync.q\$_DFF_PP0_"] 2]
set ports_on [tap [output_net "u_csr.ports_on\$_DFF_PP0_"] 4]
set request_valid [tap [input_net ex_req_valid]]
set request_ready [tap [output_port_source ex_req_ready]]
# synthesis keeps sweep_busy inverted, since it is set at reset
set sweep_idle [tap [output_net "u_refill.sweep_busy\$_DFFE_PP1P_"] 3]
foreach bit {0 1 2} {
  set mbist_state($bit) [tap [output_net "u_mbist.state\[$bit\]\$_DFFE_PP0P_"]]
}

# new registers, named as synthesis names them, by clock
set registers(clk_cfg) {aw_ways w_lane way_disable_config[0] way_disable_config[1] way_disable_config[2]
  way_disable_config[3] ways_written}
set registers(clk_core) {way_disable_core[0] way_disable_core[1] way_disable_core[2] way_disable_core[3] cache_swept}
foreach clock {clk_cfg clk_core} {
  foreach register $registers($clock) {
    set suffix [expr {$register in {ways_written cache_swept} ? {$_DFF_PP0_} : {$_DFFE_PP0P_}}]
    # names keep the database's escaped brackets, as the registers of the start design do
    set escaped [string map {[ \\[ ] \\]} $register]
    set q($register) [new_net "u_csr.$escaped"]
    set flop($register) [cell "u_csr.$escaped$suffix" sg13g2_sdfrbpq_1 [list Q $q($register)]]
  }
}

# write address 0x34 (word 13), held in aw_ways when the address comes first
set aw_zeros [gate way_disable_aw_zeros sg13g2_nor3_1 [list A $awaddr(7) B $awaddr(6) C $awaddr(3)] Y]
set aw_match [gate way_disable_aw_match sg13g2_and4_1 [list A $aw_zeros B $awaddr(5) C $awaddr(4) D $awaddr(2)]]
set write_ways [gate way_disable_write sg13g2_mux2_1 [list S $aw_full A0 $aw_match A1 $q(aw_ways)]]
set write_lane [gate way_disable_lane sg13g2_mux2_1 [list S $w_full A0 $wstrb A1 $q(w_lane)]]

# handshake of the write, as the register port takes it
set aw_take [gate way_disable_aw_take sg13g2_and2_1 [list A $awvalid B $awready]]
set w_take [gate way_disable_w_take sg13g2_and2_1 [list A $wvalid B $wready]]
set aw_side [gate way_disable_aw_side sg13g2_or2_1 [list A $aw_full B $aw_take]]
set w_side [gate way_disable_w_side sg13g2_or2_1 [list A $w_full B $w_take]]
set write_go [gate way_disable_write_go sg13g2_and2_1 [list A $aw_side B $w_side]]
set aw_load [gate way_disable_aw_load sg13g2_nor2b_1 [list A $write_go B_N $aw_take] Y]
set aw_ways_next [gate way_disable_aw_ways_next sg13g2_mux2_1 [list S $aw_load A0 $q(aw_ways) A1 $aw_match]]
set w_load [gate way_disable_w_load sg13g2_nor2b_1 [list A $write_go B_N $w_take] Y]
set w_lane_next [gate way_disable_w_lane_next sg13g2_mux2_1 [list S $w_load A0 $q(w_lane) A1 $wstrb]]

# written bits, from the port or from w_bits when the data came first
foreach bit {0 1 2 3} {
  set data($bit) [gate way_disable_data_$bit sg13g2_and2_1 [list A $wdata($bit) B $wstrb]]
  set bits($bit) [gate way_disable_bits_$bit sg13g2_mux2_1 [list S $w_full A0 $data($bit) A1 $w_bits($bit)]]
}

# refused while the core domain is in reset, sweeping or testing, and for all four ways
set all_ways [gate way_disable_all_ways sg13g2_and4_1 [list A $bits(0) B $bits(1) C $bits(2) D $bits(3)]]
set lane_all [gate way_disable_lane_all sg13g2_and2_1 [list A $write_lane B $all_ways]]
set mbist_idle [gate way_disable_mbist_idle sg13g2_nor3_1 [list A $mbist_state(0) B $mbist_state(1) C $mbist_state(2)] Y]
set quiet [gate way_disable_quiet sg13g2_and4_1 [list A $core_active B $sweep_idle C $mbist_idle D $q(cache_swept)]]
set accept [gate way_disable_accept sg13g2_nor2b_1 [list A $lane_all B_N $quiet] Y]
set ways_go [gate way_disable_ways_go sg13g2_and2_1 [list A $write_go B $write_ways]]
set load_ways [gate way_disable_load sg13g2_and3_1 [list A $ways_go B $write_lane C $accept]]
# the first cycle after a reset of the register domain takes the core's copy, and a write
# comes before it, as in the RTL
foreach bit {0 1 2 3} {
  set kept($bit) [gate way_disable_kept_$bit sg13g2_mux2_1 [list S $ports_on A0 $q(way_disable_core\[$bit\]) A1 $q(way_disable_config\[$bit\])]]
  set next($bit) [gate way_disable_next_$bit sg13g2_mux2_1 [list S $load_ways A0 $kept($bit) A1 $bits($bit)]]
}
set refused [gate way_disable_refused sg13g2_nor2b_1 [list A $accept B_N $ways_go] Y]
lassign [take_d "u_csr.bresp_error\$_DFFE_PP0P_"] bresp_d bresp_old
set bresp_next [gate way_disable_bresp sg13g2_or2_1 [list A $bresp_old B $refused]]
$bresp_d connect $bresp_next

# the core's copy, loaded at both core edges of the write's pulse and joined with the other copy
# during a sweep, and the mask in use
set core_load [gate way_disable_core_load sg13g2_and2_1 [list A $q(ways_written) B $config_active]]
set core_join [gate way_disable_core_join sg13g2_nor2b_1 [list A $sweep_idle B_N $config_active] Y]
# A delay cell ahead of each copy keeps hold across the crossing's phase window, which the
# short path from the register domain missed by 0.04 to 0.07 ns at the fast corner.
foreach bit {0 1 2 3} {
  set mask($bit) [gate way_disable_mask_$bit sg13g2_or2_1 [list A $q(way_disable_config\[$bit\]) B $q(way_disable_core\[$bit\])]]
  set core_joined [gate way_disable_core_joined_$bit sg13g2_mux2_1 \
    [list S $core_join A0 $q(way_disable_core\[$bit\]) A1 $mask($bit)]]
  set core_select [gate way_disable_core_select_$bit sg13g2_mux2_1 \
    [list S $core_load A0 $core_joined A1 $q(way_disable_config\[$bit\])]]
  set core_next($bit) [gate way_disable_core_next_$bit sg13g2_dlygate4sd1_1 [list A $core_select]]
}

# No access accepted since the last sweep. The request's valid arrives late by the port budget
# and crosses from the west edge to lsu_csr, so these gates are of double drive.
set access_taken [gate way_disable_access_taken sg13g2_and2_2 [list A $request_valid B $request_ready]]
set swept_kept [gate way_disable_swept_kept sg13g2_nor2b_2 [list A $access_taken B_N $q(cache_swept)] Y]
set swept_next [gate way_disable_swept_next sg13g2_nand2b_2 [list A_N $swept_kept B $sweep_idle] Y]

# read of address 0x34 into the low four bits of the read data
set ar_zeros [gate way_disable_ar_zeros sg13g2_nor3_1 [list A $araddr(7) B $araddr(6) C $araddr(3)] Y]
set ar_match [gate way_disable_ar_match sg13g2_and4_1 [list A $ar_zeros B $araddr(5) C $araddr(4) D $araddr(2)]]
set read_ways [gate way_disable_read sg13g2_and4_1 [list A $arvalid B $arready C $core_active D $ar_match]]
foreach bit {0 1 2 3} {
  lassign [take_d "u_csr.s_axil_rdata\[$bit\]\$_DFFE_PP0P_"] rdata_d rdata_old
  set rdata_next [gate way_disable_rdata_$bit sg13g2_a21o_1 [list A1 $read_ways A2 $mask($bit) B1 $rdata_old]]
  $rdata_d connect $rdata_next
}

# register inputs
set next(aw_ways) $aw_ways_next
set next(w_lane) $w_lane_next
set next(ways_written) $load_ways
set next(cache_swept) $swept_next
foreach bit {0 1 2 3} {
  set next(way_disable_config\[$bit\]) $next($bit)
  set next(way_disable_core\[$bit\]) $core_next($bit)
}
foreach register [concat $registers(clk_cfg) $registers(clk_core)] {
  [$flop($register) findITerm D] connect $next($register)
}

# the mask into the S3 qualifiers of lsu_pipe
foreach way {0 1 2 3} {
  lassign [take_d "u_pipe.s3_waiting\[$way\]\$_DFF_PP0_"] pin old
  $pin connect [gate way_disable_waiting_$way sg13g2_or2_1 [list A $old B $mask($way)]]
  lassign [take_d "u_pipe.s3_committed\[$way\]\$_DFF_PP0_"] pin old
  $pin connect [gate way_disable_committed_$way sg13g2_or2_1 [list A $old B $mask($way)]]
  lassign [take_d "u_pipe.hold_select\[$way\]\$_DFF_PP0_"] pin old
  $pin connect [gate way_disable_hold_$way sg13g2_nor2b_1 [list A $mask($way) B_N $old] Y]
}

# scan: the new registers go to the end of a chain of their clock, ahead of its output buffer
proc append_to_chain {chain names} {
  set out_buffer ""
  foreach iterm [[port_net "scan_out\[$chain\]"] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [[$iterm getInst] findITerm A]
    }
  }
  if {$out_buffer eq ""} {
    utl::error FLW 968 "ECO: scan_out\[$chain\] has no output buffer"
  }
  set shift [$out_buffer getNet]
  touch $shift
  # the port buffers are kept from the flow's repairs, and are freed for this edit only
  set buffer [$out_buffer getInst]
  $buffer setDoNotTouch 0
  $out_buffer disconnect
  foreach register $names {
    [$::flop($register) findITerm SCD] connect $shift
    set shift $::q($register)
  }
  $out_buffer connect $shift
  $buffer setDoNotTouch 1
}

# chain 7 holds the clk_cfg registers, chain 1 ends among the core-domain registers of lsu_csr
append_to_chain 7 $registers(clk_cfg)
append_to_chain 1 $registers(clk_core)

puts "ECO: [llength $patch_cells] cells added, [llength $touched_nets] nets touched"
