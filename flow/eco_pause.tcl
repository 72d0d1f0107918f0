source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reroute.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(BASE_ODB)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports $build
pad_cells

# EDIT LIST
# Names in the list are as synthesis wrote them; the database escapes their brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco_pause: no instance $name" }
  return $inst
}

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco_pause: no pin $reference" }
  return $iterm
}

proc iterm_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The output pin that an input reads, through any buffers
proc logical_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    if {![is_buffer [$driver getInst]]} { return [iterm_name $driver] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The input pins that read a net, through any buffers
proc logical_readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[logical_readers [[$inst findITerm X] getNet]]
    } else {
      lappend found [iterm_name $iterm]
    }
  }
  return $found
}

proc is_scan_data {reference} {
  return [string match */SCD $reference]
}

# Which nets lost or gained a pin, for the router. The spares' tie nets and the pause
# buffer's output are dont_touch, which odb enforces on every connection, so the flag is
# lifted for the change and set again after it.
set touched [dict create]
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set ::touched [$old getName] $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

set nets [dict create]
proc source_net {reference} {
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set name [string range $reference [expr {$colon + 1}] end]
  switch $kind {
    net {
      if {![dict exists $::nets $name]} { error "eco_pause: net $name is not made by the list before its use" }
      return [dict get $::nets $name]
    }
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} { error "eco_pause: pin $name has no net" }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco_pause: no port $name" }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match port_buffer_* [$inst getName]] && [$iterm isInputSignal]} {
          return [[$inst findITerm X] getNet]
        }
      }
      return $net
    }
  }
  error "eco_pause: cannot read source $reference"
}

# A clock pin stays on the leaf that the tree gave it, which must trace back to the port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set edits {}
set spares {}
set listed [dict create]
set list_file [open $::env(PAUSE_EDITS)]
while {[gets $list_file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  lappend edits $line
  switch [lindex $line 0] {
    spare { lappend spares [lindex $line 1] }
    move { dict lappend listed [lindex $line 3] [lindex $line 1] }
    keep { dict lappend listed [lindex $line 1] {*}[lrange $line 2 end] }
  }
}
close $list_file

# Every reader of a moved driver must be moved or kept, as the list was proved on the
# synthesized netlist. Scan data pins come later and are not listed.
dict for {driver pins} $listed {
  set found [lsort [lmap reference [logical_readers [[find_iterm $driver] getNet]] {
    if {[is_scan_data $reference]} continue
    set reference
  }]]
  if {$found ne [lsort $pins]} {
    error "eco_pause: readers of $driver differ from the list: found {$found}"
  }
}

# BASE STATE
# Cells are keyed by their database id, which a renamed cell keeps.
remove_fillers
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getId] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getName]]
  }
  return $state
}
set before [snapshot]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EDITS
set moved_pins 0
foreach line $edits {
  switch [lindex $line 0] {
    spare {
      lassign $line kind name master
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $master} { error "eco_pause: $name is a [[$inst getMaster] getName], not $master" }
      $inst setDoNotTouch 0
      foreach assignment [lrange $line 3 end] {
        lassign [split $assignment =] pin value
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_pause: $master has no pin $pin" }
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $value]
            $iterm connect $net
          } else {
            $net rename $value
          }
          dict set touched $value $net
          dict set nets $value $net
        } elseif {[$iterm isClocked]} {
          set port [string range $value 5 end]
          if {![string match port:* $value] || [clock_port [$iterm getNet]] ne $port} {
            error "eco_pause: $name/$pin is not on the tree of $value"
          }
        } else {
          reconnect $iterm [source_net $value]
        }
      }
    }
    rename {
      lassign $line kind name new_name
      if {![[find_inst $name] rename $new_name]} { error "eco_pause: $name cannot be renamed $new_name" }
      puts "eco_pause: $name renamed $new_name"
    }
    move {
      lassign $line kind pin source driver
      set iterm [find_iterm $pin]
      if {[logical_driver $iterm] ne $driver} {
        error "eco_pause: $pin reads [logical_driver $iterm], not $driver"
      }
      reconnect $iterm [source_net $source]
      incr moved_pins
    }
    readers {
      lassign $line kind driver source
      set target [source_net $source]
      set work [list [[find_iterm $driver] getNet]]
      while {[llength $work] > 0} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [$inst getName] in $spares} continue
          if {[is_scan_data [iterm_name $iterm]]} continue
          if {[is_buffer $inst]} {
            set scan [lmap reference [logical_readers [[$inst findITerm X] getNet]] {
              if {![is_scan_data $reference]} continue
              set reference
            }]
            # A buffer that also feeds a scan data pin stays, and its other readers move.
            if {[llength $scan] > 0} {
              lappend work [[$inst findITerm X] getNet]
              continue
            }
          }
          reconnect $iterm $target
          incr moved_pins
        }
      }
      set left [lmap reference [logical_readers [[find_iterm $driver] getNet]] {
        if {[is_scan_data $reference] || [lindex [split $reference /] 0] in $spares} continue
        set reference
      }]
      if {[llength $left] > 0} { error "eco_pause: $driver still drives $left" }
    }
  }
}
puts "eco_pause: [llength $spares] spare cells used, $moved_pins pins moved"
elapsed edits

# PLACEMENT OF NEW CELLS
# Only cells that the base lacks, or whose master changed, may move; every other cell is
# locked for the legalisation and given its status back after it.
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $id] && [lindex [dict get $before $id] 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  } else {
    incr new_cells
  }
}
if {$new_cells > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# WIRES OF CHANGED NETS
set after [snapshot]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $before $id] && [lrange [dict get $before $id] 0 3] eq [lrange [dict get $after $id] 0 3]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_pause: $new_cells new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_pause.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -from [get_cells pause_pin_reg] -format full_clock_expanded \
  -fields {fanout cap slew} -group_path_count 4 > $reports/eco_pause_groute_paths.txt
elapsed "global route"

# DETAILED ROUTE AND ANTENNAS
# Antennas are repaired on the routed wires only. A repair on the global routes also
# puts diodes on the base's nets, and in a trial on route.odb they left a moved pin
# without an access point (DRT-1231).
set_thread_count $route_threads
detailed_route_changed eco_pause $reports/eco_pause_drc.rpt
elapsed "detailed route"

for {set round 1} {$round <= 5} {incr round} {
  set antenna_nets [check_antennas -report_file $reports/antenna_eco_pause_$round.txt]
  puts "eco_pause antennas, round $round: $antenna_nets nets"
  if {$antenna_nets == 0} break
  repair_antennas_padded sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/eco_pause_drc_$round.rpt -verbose 1
}
elapsed antennas

# FILL
# filler_placement leaves the padded sites beside the tie cells empty, and an empty site
# cuts a tie cell's n-well off from every tap (in release-5's first pass this revision
# failed LVS with VDD in 10 pieces, at tie cells' VPB pins; setting the padding to zero
# before filler_placement did not change that in the second). Each padded site still
# free after filler_placement gets a fill_1, as the base's finishing stage leaves them.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} { dict set occupied "$x [$box yMin]" 1 }
}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_one [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set pad_fills 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $padded_cells $master] || ![$inst isPlaced]} continue
  lassign [dict get $padded_cells $master] left right
  set box [$inst getBBox]
  set sites {}
  for {set i 1} {$i <= $left} {incr i} { lappend sites [expr {[$box xMin] - $i * $site_width}] }
  for {set i 0} {$i < $right} {incr i} { lappend sites [expr {[$box xMax] + $i * $site_width}] }
  foreach x $sites {
    if {[dict exists $occupied "$x [$box yMin]"] || ![dict exists $rows_at [$box yMin]]} continue
    set in_row 0
    foreach span [dict get $rows_at [$box yMin]] {
      if {$x >= [lindex $span 0] && $x + $site_width <= [lindex $span 1]} { set in_row 1 }
    }
    if {!$in_row} continue
    set fill [odb::dbInst_create $block $fill_one FILLER_PADDING_$pad_fills]
    $fill setOrient [$inst getOrient]
    $fill setLocation $x [$box yMin]
    $fill setPlacementStatus PLACED
    dict set occupied "$x [$box yMin]" 1
    incr pad_fills
  }
}
puts "eco_pause: $pad_fills fill_1 cells in the tie cells' padding"
check_placement -verbose
global_connect

# CHANGE AGAINST THE BASE
set added 0
set moved 0
set resized 0
set final [snapshot]
dict for {id value} $final {
  if {[string match FILLER_* [lindex $value 4]]} continue
  if {![dict exists $before $id]} {
    incr added
  } elseif {[lindex [dict get $before $id] 0] ne [lindex $value 0]} {
    incr resized
  } elseif {[lrange [dict get $before $id] 1 3] ne [lrange $value 1 3]} {
    incr moved
  }
}
set removed [llength [lmap id [dict keys $before] { if {[dict exists $final $id]} continue; set id }]]
puts "eco_pause: against the base, $added cells added, $removed removed, $resized resized, $moved moved (fill aside)"
elapsed fill

# OUTPUTS
# As in the finishing stage. A base finished with its port nets named is left as it is.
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
report_checks -path_delay max -scenes slow -from [get_cells pause_pin_reg] -group_path_count 4 \
  -fields {fanout cap slew} -format full_clock_expanded > $reports/final_pause_paths.txt
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -to [get_pins pause_pin_reg/D] -fields {fanout cap slew} \
    -format full_clock_expanded >> $reports/final_pause_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
foreach {label min_max scene} {"setup ss" max slow "hold ss" min slow "hold ff" min fast} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  puts [format "%-9s worst slack %.3f ns" $label [expr {[$path slack] * 1e9}]]
}
set path [lindex [find_timing_paths -path_delay max -scenes slow -from [get_cells pause_pin_reg] -sort_by_slack] 0]
puts [format "pause setup ss worst slack %.3f ns" [expr {[$path slack] * 1e9}]]
foreach {label scene} {ss slow ff fast} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins pause_pin_reg/D] -sort_by_slack] 0]
  puts [format "pause hold %s worst slack %.3f ns" $label [expr {[$path slack] * 1e9}]]
}
report_tns
