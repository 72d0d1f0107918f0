source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reroute.tcl
set ::clock_tree_built 1
load_checkpoint route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
pad_cells

# ECO ON THE ROUTED DATABASE
# Timing is read on the routing stage's extracted parasitics, ss with the maximum and ff
# with the minimum rules, as the finishing stage reads them. The routing stage extracts
# after it has written its database, since extraction rewrites the wires in memory and
# drops the router's patches. Release-4's ECO extracted in its own session and then
# destroyed every wire and routed the block again; that reroute took the clock tree's
# routes with it and tripled the net of one region driver (0.187 to 0.621 pF, skew 0.540
# to 1.092 ns at ss). The trial eco-5 kept the clock wires after such an extraction, and
# the router stopped on non-orthogonal wires (DRT-1010) and pins without access points
# (DRT-1231). The trial eco-6 read the routing stage's parasitics instead and routed
# with every untouched wire kept (skew 0.541 ns at ss after the ECO).
# Misses left by routing are repaired here by script: resized and new cells are
# legalised with every other cell locked, and only the nets on them are routed again.
# Nets that the repair splits or creates lose their extracted parasitics and are
# estimated, with the extraction's resistance (common.tcl). The resizer estimates a changed
# net only once a placement estimate has been made in the session; release-9's ECO read
# the parasitics alone, timed its new nets with no wire (EST-0027) and put a buf_1 on a
# net that routed to 0.32 pF. So the block is estimated first, and the extracted
# parasitics then replace the estimate on every net that they hold.
extraction_resistance
estimate_parasitics -placement
foreach scene {slow fast} { read_spef -corner $scene $::build/route_$scene.spef }
timing_summary eco before
electrical_violations eco before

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
repair_setup_functional eco -skip_pin_swap
repair_hold $hold_margin
timing_summary eco repaired
electrical_violations eco repaired
# Only new and resized cells move in legalisation (common.tcl); the nets on them are
# routed again.
set moved [legalize_changed $before]
set touched [unroute_changed $before eco]
puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
elapsed "eco repair"

# DETAILED ROUTE AND ANTENNAS
# The router routes the nets without wires and keeps the others unless a violation
# reaches them. Antennas are repaired on the routed wires.
set_thread_count $route_threads
detailed_route_changed eco $reports/eco_drc.rpt
elapsed "eco detailed route"
fix_antennas eco

write_db $build/eco.odb
extract_corners eco
timing_summary eco after
electrical_violations eco after
