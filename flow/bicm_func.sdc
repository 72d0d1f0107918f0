source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core -period 12.152 [get_ports clk_core]
# cfg is core divided by two outside the block, rising edges aligned with every other core edge
create_clock -name cfg -period 24.304 [get_ports clk_cfg]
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
# Functional mode holds scan and test bypasses off. The flow sets test_ports_free to leave
# them open, so that shift paths are repaired too.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Data pins are held to 1.5 ns, the slow corner's own limit on most cells: at 0.75 ns the
# placement put in about 3,900 more buffers (size-2). Clock pins keep 0.75 ns.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets. The flow
# reads a copy that holds those pins to 0.75 ns instead.

# CORE: BASEBAND IN AND PIPE REQUEST (west)
set core_clock [at_mean_arrival core]
set west_in [get_ports {w_bb_tdata[*] w_bb_tvalid w_bb_tlast w_bb_tdest[*] w_req_ready}]
set west_out [get_ports {w_bb_tready w_req_valid w_req_pipe[*]}]
set_input_delay {*}$core_clock -max 4.9 $west_in
set_input_delay {*}$core_clock -min 0.0 $west_in
set_output_delay {*}$core_clock -max 4.9 $west_out
set_output_delay {*}$core_clock -min 0.0 $west_out

# CORE: CELLS OUT AND REFRESH PAUSE (east)
set east_in [get_ports {e_cell_tready e_pause}]
set east_out [get_ports {e_cell_tdata[*] e_cell_tvalid e_cell_tlast e_cell_tuser[*]}]
set_input_delay {*}$core_clock -max 5.5 $east_in
set_input_delay {*}$core_clock -min 0.0 $east_in
set_output_delay {*}$core_clock -max 5.5 $east_out
set_output_delay {*}$core_clock -min 0.0 $east_out

# CORE: FRAME-START STROBES (north)
set_input_delay {*}$core_clock -max 6.1 [get_ports {fs_strobe[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fs_strobe[*]}]

# CORE: TEST (south)
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 6.0 $test_in
set_input_delay {*}$core_clock -min 0.0 $test_in
set_output_delay {*}$core_clock -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# CFG: AXI4-LITE SLAVE (north)
set cfg_clock [at_mean_arrival cfg]
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_clock -max 12.2 $axil_in
set_input_delay {*}$cfg_clock -min 0.0 $axil_in
set_output_delay {*}$cfg_clock -max 12.2 $axil_out
set_output_delay {*}$cfg_clock -min 0.0 $axil_out

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in
# their own domain, so only the wire to the synchronizer is bounded and hold is not checked.
# Each reset is referred to its own clock with no outside delay, and the bound replaces the
# setup check.
set_input_delay -clock core 0.0 [get_ports rst_core_n]
set_input_delay -clock cfg 0.0 [get_ports rst_cfg_n]
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
