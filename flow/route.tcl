source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint cts
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
pad_cells

# SRAM ANTENNA VIEW
# The kit's SRAM LEF has no antenna values, so the repair would leave the macros' inputs
# unprotected. The run-time copy adds a gate area to every input, and the macros move to
# it unless the database was built from it.
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
if {![[$sram_master findMTerm clk0] hasDefaultAntennaModel]} {
  read_lef $::env(SRAM_LEF_RUN)
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
    if {$master ne "NULL" && [[$master findMTerm clk0] hasDefaultAntennaModel]} { set sram_master $master }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$sram_master getName]} { $inst swapMaster $sram_master }
  }
}

# Repair at this stage estimates with the extraction's resistance (common.tcl).
extraction_resistance

# ROUTING LAYERS
# Signals and clocks stay on met1 to met4, met5 carries the straps only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
elapsed "global route"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# REPAIR ON ROUTED PARASITICS
# The incremental router stopped during repair with GRT-0228 (an edge usage of 65535) on
# every try, with or without the trunk's wide rule, so repair works on the first global
# route's parasitics and a second full global route follows it.
#
# Nets are cut at max_wire_length. In release-11's route (size-4), 181 nets took 10 or
# more diodes each, most of them nets of 0.9 to 1.6 mm with one gate at the far end, where
# a repeater serves; the cut took the diodes at global route from 2,603 to 1,032 (size-5).
set max_wire_length 800
set hold_margin 0.05
repair_design -max_wire_length $max_wire_length
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
elapsed "repair"

# SECOND REPAIR ROUND
# The first round's repeaters are spaced by the resizer's straight-line estimate, and
# their nets get their first routes in the global route above. Round the macro columns
# those routes detour: the 112 nets over the slew limit after route-6's extraction carried
# 0.46 fF per um of their span, against 0.21 for a sample of other long nets. Repair runs
# again on this global route, which has the detours, with a margin, and a last global
# route takes the new repeaters. The margin is 10%: at 20% this round resized 944 cells
# and added 369 buffers in release-4 (0.3% of the design's area, when the core is over
# its utilization), and the ECO now repairs what extraction shows on the routed wires
# without routing the block again.
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical_repair.txt
puts "route: [regexp -all -line {VIOLATED} [read [open $reports/route_electrical_repair.txt]]] slew or capacitance violations after the first round"
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair2.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical_repair2.txt
puts "route: [regexp -all -line {VIOLATED} [read [open $reports/route_electrical_repair2.txt]]] slew or capacitance violations after the second round"
elapsed "second repair"
write_db $build/groute.odb

# ANTENNAS
# Diodes where the global routes break the ratio, without margin: release-4's margin of 30%
# put in 2,692 diodes (0.09% of the core) and still left 100 nets for the ECO to repair
# on the routed wires, where the ratio is known. On release-4's global route, margin 0
# gave 1,250 diodes and 30 gave 2,707 (eco-6). The tie cells' padding stays free (common.tcl).
repair_antennas_padded sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 0
check_antennas -report_file $reports/antenna_groute.txt
elapsed antennas

# DETAILED ROUTE
# The thread count is fixed in the settings, whatever the flow's, so that reruns route alike.
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
elapsed "detailed route"
check_antennas -report_file $reports/antenna_route.txt
write_db $build/route.odb

# Parasitics for the ECO, written as route_slow.spef and route_fast.spef once the
# database is written: extraction rewrites the wires in memory.
extract_corners route
timing_summary route extracted
electrical_violations route extracted
