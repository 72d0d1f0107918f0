source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks run at the tester's shift rate, aligned.
create_clock -name core -period 40.0 [get_ports clk_core]
create_clock -name cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input, clock gates are open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released for the whole shift.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Data pins are held to 1.5 ns, the slow corner's own limit on most cells: at 0.75 ns the
# placement put in about 3,900 more buffers (size-2). Clock pins keep 0.75 ns.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets. The flow
# reads a copy that holds those pins to 0.75 ns instead.

# CORE: SCAN (south)
set core_clock [at_mean_arrival core]
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# CORE: FUNCTIONAL PORTS
# Functional inputs only reach deselected flop inputs during shift, and outputs toggle with
# the chains. Both keep a quarter of the shift period.
set core_in [get_ports {w_bb_tdata[*] w_bb_tvalid w_bb_tlast w_bb_tdest[*] w_req_ready
  e_cell_tready e_pause fs_strobe[*]}]
set core_out [get_ports {w_bb_tready w_req_valid w_req_pipe[*] e_cell_tdata[*] e_cell_tvalid
  e_cell_tlast e_cell_tuser[*]}]
set_input_delay {*}$core_clock -max 10.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 10.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# CFG: FUNCTIONAL PORTS
set cfg_clock [at_mean_arrival cfg]
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_clock -max 10.0 $axil_in
set_input_delay {*}$cfg_clock -min 0.0 $axil_in
set_output_delay {*}$cfg_clock -max 10.0 $axil_out
set_output_delay {*}$cfg_clock -min 0.0 $axil_out
