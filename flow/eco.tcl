source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
pad_cells

# ECO ON THE ROUTED DATABASE
# Timing is read on extracted parasitics, ss with the maximum and ff with the minimum
# rules, as the finishing stage reads it. Misses left by routing are repaired here by
# script: resized and new cells are legalised with every other cell locked, and the
# block is routed again on the guides of an incremental global route.
# Nets that the repair splits lose their extracted parasitics and are estimated, with the
# extraction's resistance (common.tcl).
extraction_resistance
extract_corners eco
timing_summary eco before
electrical_violations eco before
elapsed extraction

set hold_margin 0.03
# The global router starts from the routed nets, so that only the nets changed below are
# routed again. route-4's full second global route left congested guides (DRT-0352).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [snapshot]

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
# Only new and resized cells move in legalisation (common.tcl); the nets on them are
# routed again.
set moved [legalize_changed $before]
set touched [unroute_changed $before eco]
puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
elapsed "eco repair"

# The router found no access point at pins beside new cells on nets that were not
# touched (DRT-1231), so every signal wire goes, and the router works from the guides of
# the incremental global route. Extraction has dropped the router's patches anyway.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# DETAILED ROUTE AND ANTENNAS
# The global router's reroute of the nets that take diodes may overflow a few edges,
# which the detailed router clears: without -allow_congestion the command stopped with
# GRT-0232 after 719 diodes (route-7), at 14.6% usage and no overflow after routing.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
elapsed "eco detailed route"
fix_antennas eco

write_db $build/eco.odb
extract_corners eco
timing_summary eco after
electrical_violations eco after
