source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint touch
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# FILL
# Plain fillers only: decap cells carry metal that can come too close to routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# The placement is checked with the tie cells' padding, as the pause ECO checks it.
pad_cells
check_placement -verbose
connect_supplies
elapsed fill

# OUTPUTS
name_port_nets
write_final
elapsed outputs

# EXTRACTED TIMING
extract_corners final
elapsed extraction
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/final_setup_slow.txt
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $reports/final_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -scenes slow
report_design_area
foreach {label min_max scene} {"setup ss" max slow "hold ss" min slow "hold ff" min fast} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-9s worst slack %.3f ns" $label [expr {[$path slack] * 1e9}]]
}
report_tns
