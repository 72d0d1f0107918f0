source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint eco
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# FILL
# Plain fillers only: decap cells carry metal that can come too close to routed wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
# global_connect leaves the supply pins of dont_touch cells (the spares and the pause
# input's buffer) unconnected, so their flag is lifted while it runs.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouched $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }
elapsed fill

# PORT NETS
# Output ports sit on their port buffers' nets, so each port's net takes the port's name
# and the net it had takes the buffer's, or the netlist would join them by assign.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [llength [$net getBTerms]] != 1} continue
  set held [$block findNet [$bterm getName]]
  if {$held ne "NULL"} { $held rename [$net getName]_in }
  $net rename [$bterm getName]
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
# Fillers have no Liberty, so they are named by master, as the taps are.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final.v
elapsed outputs

# EXTRACTED TIMING
# Each corner is extracted with its own rules, ss with the maximum and ff with the minimum.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {scene rc} {slow max fast min} {
  define_process_corner -ext_model_index 0 $rules.$rc.calibre
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $build/final_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $build/final_$scene.spef
}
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
