source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

# Elapsed wall time, for the run records
set start_time [clock seconds]
proc elapsed {step} {
  puts [format "elapsed: %s at %d s" $step [expr {[clock seconds] - $::start_time}]]
}

# MACROS
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\$|\[./\])" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "macro $name: [llength $found] instances match" }
  return [lindex $found 0]
}

proc macro_box {name} {
  set box [[find_macro $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# LIBRARIES
proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner slow $::env(SRAM_LIB_RUN)
  read_liberty -corner fast $::env(FAST_LIB)
  read_liberty -corner fast $::env(SRAM_LIB_RUN)
}

# CONSTRAINTS AND PARASITICS
proc read_constraints {} {
  set ::test_ports_free 1
  read_sdc $::env(SDC_FUNC)
  # Wire figures from extraction, not from the LEF, whose met2 gives 0.078 fF/um: route-3's
  # nets over 200 um extracted at 0.19 fF/um at ss. Layers keep their ratios, scaled to that.
  foreach {layer resistance capacitance} {
    met1 8.93e-4 2.06e-4
    met2 8.93e-4 1.63e-4
    met3 1.57e-4 2.58e-4
    met4 1.57e-4 1.78e-4
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 8.93e-4 -capacitance 1.9e-4
  set_wire_rc -clock -layer met3
}

# Wire resistance of sign-off's extraction. The figures above are the layers' nominal
# resistance. The extraction rules that sign-off's parasitics come from give met1 and
# met2 1.665 ohm/um at the maximum corner, 1.86 times that, and met3 and met4 0.232, 1.48
# times; 0.937 and 0.127 at the minimum. Route-6's long nets over the slew limit at ss
# extracted at 1.9 to 2.2 kohm for 0.21 to 0.23 pF, about twice what the estimate gave,
# so that the repair spaced their repeaters twice too far apart. The routing stage and
# the ECO estimate with these figures, the slow corner with the maximum and the fast
# corner with the minimum; capacitance stays as above.
proc extraction_resistance {} {
  foreach {corner low high} {slow 1.66468e-3 2.32242e-4 fast 9.3671e-4 1.26988e-4} {
    foreach {layer resistance capacitance} [list met1 $low 2.06e-4 met2 $low 1.63e-4 \
        met3 $high 2.58e-4 met4 $high 1.78e-4] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -resistance $low -capacitance 1.9e-4
  }
}

proc pad_cells {} {
  foreach {master sites} $::padded_cells {
    set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
  }
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

# SUPPLIES
# global_connect leaves the supply pins of dont_touch cells (the spares and the pause
# input's buffer) unconnected, so their flag is lifted while it runs.
proc connect_supplies {} {
  set untouched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend untouched $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $untouched { $inst setDoNotTouch 1 }
}

# FINAL OUTPUTS
# Output ports sit on their port buffers' nets, so each port's net takes the port's name
# and the net it had takes the buffer's, or the netlist would join them by assign.
proc name_port_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [llength [$net getBTerms]] != 1} continue
    set held [$block findNet [$bterm getName]]
    if {$held ne "NULL"} { $held rename [$net getName]_in }
    $net rename [$bterm getName]
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
# Fillers have no Liberty, so they are named by master, as the taps are.
proc write_final {} {
  write_db $::build/final.odb
  write_def $::build/final.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $::build/final.v
}

# Each corner is extracted with its own rules, ss with the maximum and ff with the
# minimum, written as PREFIX_slow.spef and PREFIX_fast.spef and read back.
proc extract_corners {prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {scene rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 $rules.$rc.calibre
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $::build/${prefix}_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $::build/${prefix}_$scene.spef
  }
}

# ROUNDS ON A ROUTED DATABASE
# The ECO and the touch-up change cells on a routed block and route again only what the
# change reaches. Each cell's master, place and orientation, by name:
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $state
}

# Legalises the cells that are new or resized since BEFORE with every other placed cell
# locked, and gives the locked cells their status back. Returns the cells that could move.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set free {}
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    } else {
      lappend free $inst
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  global_connect
  return $free
}

# Every signal net on a cell that is new, resized or moved since BEFORE loses its wire, so
# that the incremental global route and the detailed router route it again. Cells that
# are gone are logged under LABEL. Returns the nets by name.
proc unroute_changed {before label} {
  set block [ord::get_db_block]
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
    if {[$block findInst $name] eq "NULL"} { puts "$label: removed $name" }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $touched
}

# Setup repair on the routed database, with test_mode and scan_en held low as in sign-off's
# functional mode. The flow leaves them free so that hold repair sees the shift paths,
# but their setup at the core clock is timed by no sign-off mode: shift runs at 25 MHz.
# In release-13 the routing stage's extraction left 163 endpoints under zero, every one
# from test_mode, and the ECO's repair of them stopped on a global-route error (GRT-0703).
proc repair_setup_functional {stage args} {
  set controls [get_ports {test_mode scan_en}]
  set_case_analysis 0 $controls
  repair_timing -setup {*}$args
  timing_summary $stage functional
  unset_case_analysis $controls
}

# Hold repair, the only repair that may use the settings' delay cell.
proc repair_hold {margin} {
  unset_dont_use $::hold_cell
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cell
}

# ANTENNA DIODES
# repair_antennas puts each diode on the nearest sites beside its gate that no fixed,
# firm or locked cell covers, and then legalises the other cells around the diodes. It
# does not see the sites that set_placement_padding keeps free beside another cell, so
# release-4's ECO put a diode into the two-site gap between two tie cells, which the
# pause ECO's placement check then refused (DPL-0033). Here each free site in a padded
# cell's padding holds a locked fill_1 while the command runs. The other cells stay free
# to make room beside the gates: with every cell locked (trial eco-6), the same 101 nets
# stayed over the ratio, at the same ratios, after each round. Each cell that the
# legalisation moves is named in the log, and the nets on it lose their wires, so that
# the router connects them again.
proc repair_antennas_padded {args} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set fill [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set padded [dict create]
  foreach {master sites} $::padded_cells { dict set padded $master $sites }
  set occupied [dict create]
  set placed {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed [list $inst [$inst getLocation]] }
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set occupied "$x [$box yMin]" 1
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $padded [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    lassign [dict get $padded [[$inst getMaster] getName]] left right
    set box [$inst getBBox]
    set sites {}
    for {set i 1} {$i <= $left} {incr i} { lappend sites [expr {[$box xMin] - $i * $site_width}] }
    for {set i 0} {$i < $right} {incr i} { lappend sites [expr {[$box xMax] + $i * $site_width}] }
    foreach x $sites {
      if {$x < [$core xMin] || $x + $site_width > [$core xMax]} continue
      if {[dict exists $occupied "$x [$box yMin]"]} continue
      set keep [odb::dbInst_create $block $fill PADDING_KEEP_[llength $kept]]
      $keep setOrient [$inst getOrient]
      $keep setLocation $x [$box yMin]
      $keep setPlacementStatus LOCKED
      dict set occupied "$x [$box yMin]" 1
      lappend kept $keep
    }
  }
  repair_antennas {*}$args
  foreach keep $kept { odb::dbInst_destroy $keep }
  set moved 0
  foreach item $placed {
    lassign $item inst location
    if {[$inst getLocation] eq $location} continue
    incr moved
    puts "antennas: [$inst getName] moved from $location to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "antennas: [llength $kept] padding sites held, $moved cells moved"
}

# Antenna repair on routed wires: diodes where check_antennas finds a net, then the
# router connects them, up to five rounds.
proc fix_antennas {label} {
  set_thread_count $::route_threads
  for {set round 1} {$round <= 5} {incr round} {
    set nets [check_antennas -report_file $::reports/antenna_${label}_$round.txt]
    puts "$label antennas, round $round: $nets nets"
    if {$nets == 0} return
    repair_antennas_padded sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $::reports/${label}_drc_$round.rpt -verbose 1
  }
  set nets [check_antennas -report_file $::reports/antenna_${label}_final.txt]
  puts "$label antennas after five rounds: $nets nets"
}

# Worst slack in ns of MIN_MAX paths at SCENE; the path object gives seconds.
proc worst_slack {min_max scene} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [expr {[$path slack] * 1e9}]
}

proc timing_summary {stage label} {
  puts [format "%s %s: setup ss %.3f ns, hold ss %.3f ns, hold ff %.3f ns" $stage $label \
    [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]
}

# Counts the slew and capacitance violations, written to REPORTS/STAGE_electrical_LABEL.txt.
proc electrical_violations {stage label} {
  set file $::reports/${stage}_electrical_$label.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  puts "$stage $label: $count slew or capacitance violations"
  return $file
}
