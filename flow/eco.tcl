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
# Antenna repair on routed wires: diodes where check_antennas finds a net, then the
# router connects them, up to five rounds.
proc fix_antennas {label} {
  set_thread_count $::route_threads
  for {set round 1} {$round <= 5} {incr round} {
    set nets [check_antennas -report_file $::reports/antenna_${label}_$round.txt]
    puts "eco $label antennas, round $round: $nets nets"
    if {$nets == 0} return
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $::reports/eco_${label}_drc_$round.rpt -verbose 1
  }
  set nets [check_antennas -report_file $::reports/antenna_${label}_final.txt]
  puts "eco $label antennas after five rounds: $nets nets"
}

proc worst {min_max scene} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  # the path object gives seconds
  return [expr {[$path slack] * 1e9}]
}

proc timing_summary {label} {
  set setup [worst max slow]
  set hold_slow [worst min slow]
  set hold_fast [worst min fast]
  puts [format "eco %s: setup ss %.3f ns, hold ss %.3f ns, hold ff %.3f ns" $label $setup $hold_slow $hold_fast]
  return [list $setup [expr {min($hold_slow, $hold_fast)}]]
}

# Nets that the repair splits lose their extracted parasitics and are estimated, with the
# extraction's resistance (common.tcl).
extraction_resistance
extract_corners eco
lassign [timing_summary before] setup hold
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt
set electrical [regexp -all -line {VIOLATED} [read [open $reports/eco_electrical_before.txt]]]
puts "eco before: $electrical slew or capacitance violations"
elapsed extraction

set hold_margin 0.03
# The global router starts from the routed nets, so that only the nets changed below are
# routed again. route-4's full second global route left congested guides (DRT-0352).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Snapshot: every cell's master and place, and every net's pins.
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $state
}
set before [snapshot]

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
# Only new and resized cells move in legalisation; every other cell keeps its status after.
set moved {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set status $name PLACED
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
global_connect

# Nets whose pins changed: every net on a new, resized or moved cell.
set touched [dict create]
set after [snapshot]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { puts "eco: removed $name" }
}
puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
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
timing_summary after
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.txt
puts "eco after: [regexp -all -line {VIOLATED} [read [open $reports/eco_electrical_after.txt]]] slew or capacitance violations"
