set odb $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set out $::env(CHECK_DIR)
file mkdir $out
set failures 0
proc check {ok message} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
  if {!$ok} { incr ::failures }
}

# CORNER
# Cells at the corner's Liberty, the SRAMs at their typical view, wires at the corner's
# extraction rules.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cell_lib [dict get [list \
  ss $::env(SLOW_LIB) \
  tt [file join [file dirname $::env(SLOW_LIB)] sky130_fd_sc_hd__tt_025C_1v80.lib] \
  ff $::env(FAST_LIB)] $corner]
set rc_rules $rules.[dict get {ss max tt nom ff min} $corner].calibre
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB_RUN)
read_db $odb
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC's derates stay for the clock gating checks and are removed before the insertion
# delay is measured.
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# PARASITICS
# A routed database is extracted once for each corner, and the SPEF is kept for the other
# mode. A placed one is estimated on a global route with the routing stage's layers, as
# the tree's balance sees it, which this report states.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $out/clocks_$corner.spef
if {$routed} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    define_process_corner -ext_model_index 0 $rc_rules
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef.new
    file rename -force $spef.new $spef
  }
  read_spef $spef
  set parasitics "extracted with [file tail $rc_rules]"
} else {
  source $::env(FLOW_DIR)/config.tcl
  set wire_resistance [dict get {ss {1.66468e-3 2.32242e-4} tt {8.93e-4 1.57e-4} ff {9.3671e-4 1.26988e-4}} $corner]
  lassign $wire_resistance low high
  foreach {layer resistance capacitance} [list met1 $low 2.06e-4 met2 $low 1.63e-4 \
      met3 $high 2.58e-4 met4 $high 1.78e-4] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance $low -capacitance 1.9e-4
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  foreach {layer adjustment} $gr_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set parasitics "estimated on a global route (not routed)"
}

# REPORT
set report [open $out/clocks_${mode}_$corner.txt w]
puts $report "clock gating checks, insertion delay and skew, $mode mode, $corner corner"
puts $report "database $odb"
puts $report "parasitics $parasitics"
puts $report ""

# CLOCK GATING
# Each gate's enable is timed by its Liberty setup and hold arcs to CLK, with the SDC's
# derates. Every GATE pin must show both checks. A test enable (SCE) that shows none must
# be held constant by the mode's case analysis.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SCE"]
puts $report [format "clock gates: %d, %d enables (GATE), %d test enables (SCE)" \
  [llength $gates] [llength $enables] [llength $test_enables]]
puts $report "worst slack at each gate's enable, with derates and uncertainty"
puts $report [format "%-5s %-6s %-5s %6s %9s  %s" clock check pin checks "slack ns" "worst pin"]
foreach delay {max min} {
  set check_name [dict get {max setup min hold} $delay]
  set slacks [dict create]
  set clocks [dict create]
  foreach end [find_timing_paths -to [concat $enables $test_enables] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
      dict set clocks $pin [get_name [get_property $end endpoint_clock]]
    }
  }
  set worst {}
  set missing {}
  set constant 0
  foreach pin_kind {GATE SCE} {
    set by_clock [dict create]
    foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == $pin_kind"] {
      set name [get_full_name $pin]
      if {[dict exists $slacks $name]} {
        dict lappend by_clock [dict get $clocks $name] [list [dict get $slacks $name] $name]
      } elseif {$pin_kind eq "SCE" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
      } else {
        lappend missing $name
      }
    }
    dict for {clock rows} $by_clock {
      set rows [lsort -real -index 0 $rows]
      lappend worst [lindex $rows 0]
      puts $report [format "%-5s %-6s %-5s %6d %9.3f  %s" $clock $check_name $pin_kind [llength $rows] \
        {*}[lindex $rows 0]]
    }
  }
  puts $report [format "%-5s %-6s %-5s %6d %9s  held constant in this mode" - $check_name SCE $constant -]
  check [expr {![llength $missing]}] [format "%s %s: clock gating %s checks at %d of %d enables%s" \
    $mode $corner $check_name [expr {[llength $enables] + [llength $test_enables] - $constant - [llength $missing]}] \
    [expr {[llength $enables] + [llength $test_enables] - $constant}] \
    [expr {[llength $missing] ? ", none at [lindex $missing 0]" : ""}]]
  if {[llength $worst]} {
    lassign [lindex [lsort -real -index 0 $worst] 0] slack pin
    check [expr {$slack >= 0}] [format "%s %s: clock gating %s slack %.3f ns at %s" \
      $mode $corner $check_name $slack $pin]
  } else {
    check 0 "$mode $corner: no clock gating $check_name checks found"
  }
}
puts $report ""

unset_timing_derate

# SINKS
# Every clock pin below each clock port, through buffers, inverters and clock gates. The
# sequential sinks are flop, latch and SRAM clock pins. A gate's CLK pin is a node of the
# tree, reported but not judged. Every pin passed on the way is kept for the slew check.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lappend ::network $pin
    if {[$iterm isOutputSignal]} continue
    set master [$inst getMaster]
    set outputs {}
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] } else { incr inputs }
    }
    if {[$master isBlock]} {
      lappend found [list $pin sram]
    } elseif {![llength $outputs]} {
      # antenna diodes
      continue
    } elseif {[string match *dlclkp* [$master getName]]} {
      lappend found [list $pin gate]
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {$inputs == 1 && [llength $outputs] == 1} {
      set output [[$inst findITerm [lindex $outputs 0]] getNet]
      if {$output ne "NULL"} { lappend found {*}[clock_sinks $output] }
    } elseif {[string match {*__dl[xr]*} [$master getName]]} {
      lappend found [list $pin latch]
    } else {
      lappend found [list $pin flop]
    }
  }
  return $found
}

# MEASUREMENT
puts $report "clock arrival before derates, judged over the sequential sinks (flop, latch, sram)"
puts $report [format "%-5s %-6s %6s %9s %9s %9s %9s" clock kind pins "min ns" "max ns" "skew ns" "slew ns"]
set all {}
set network {}
foreach {clock port} {core clk_core cfg clk_cfg} {
  set arrivals {}
  foreach sink [lsort -unique [clock_sinks [[$block findBTerm $port] getNet]]] {
    lassign $sink pin kind
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set slew [get_property [get_pins $pin] slew_max_rise]
    if {$arrival eq ""} {
      check 0 "$mode $corner $clock: $pin has no arrival"
      continue
    }
    dict lappend arrivals $kind [list $arrival $slew $pin]
    if {$kind ne "gate"} { lappend all [list $arrival $pin $clock] }
  }
  foreach kind {flop latch sram gate} {
    if {![dict exists $arrivals $kind]} continue
    set rows [dict get $arrivals $kind]
    set times [lmap row $rows { lindex $row 0 }]
    set slews [lmap row $rows { lindex $row 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-5s %-6s %6d %9.3f %9.3f %9.3f %9.3f%s" $clock $kind [llength $rows] $low $high \
      [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] [expr {$kind eq "gate" ? "  tree nodes, not judged" : ""}]]
  }
  set sorted {}
  foreach row $all {
    if {[lindex $row 2] eq $clock} { lappend sorted $row }
  }
  if {![llength $sorted]} {
    check 0 "$mode $corner $clock: no sequential sinks found"
    continue
  }
  set sorted [lsort -real -index 0 $sorted]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "%-5s %-6s %6d %9.3f %9.3f %9.3f" $clock sinks [llength $sorted] [lindex $earliest 0] \
    [lindex $latest 0] $skew]
  puts $report "      earliest [lindex $earliest 1], latest [lindex $latest 1]"
  check [expr {[lindex $latest 0] <= $max_insertion}] [format "%s %s %s: insertion delay %.3f ns at %s, limit %.2f" \
    $mode $corner $clock [lindex $latest 0] [lindex $latest 1] $max_insertion]
  check [expr {$skew <= $max_skew}] [format "%s %s %s: skew %.3f ns over %d sequential sinks, limit %.2f" \
    $mode $corner $clock $skew [llength $sorted] $max_skew]
}

# The clocks are related (cfg is core divided by two), so their sinks are held together too.
set sorted [lsort -real -index 0 $all]
set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
puts $report [format "%-12s %6d %9.3f %9.3f %9.3f" "both clocks" [llength $sorted] [lindex $sorted 0 0] \
  [lindex $sorted end 0] $skew]
puts $report "      earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
check [expr {$skew <= $max_skew}] [format "%s %s both clocks: skew %.3f ns over %d sequential sinks, limit %.2f" \
  $mode $corner $skew [llength $sorted] $max_skew]

# SINK COUNT
# The sinks found below the clock ports must be exactly STA's register clock pins, so that
# no flop behind an unknown clock cell goes unmeasured or is taken at the wrong pin.
set found [lsort -unique [lmap row $all { string map {\\ {}} [lindex $row 1] }]]
set registers [lsort -unique [lmap pin [all_registers -clock_pins] { string map {\\ {}} [get_full_name $pin] }]]
set missing [lmap pin $registers { expr {[lsearch -sorted $found $pin] < 0 ? $pin : [continue]} }]
set extra [lmap pin $found { expr {[lsearch -sorted $registers $pin] < 0 ? $pin : [continue]} }]
check [expr {![llength $missing] && ![llength $extra]}] [format \
  "%s %s: %d sequential sinks found, %d register clock pins in STA, %d missed (%s), %d extra (%s)" \
  $mode $corner [llength $found] [llength $registers] [llength $missing] [lindex $missing 0] \
  [llength $extra] [lindex $extra 0]]

# CLOCK SLEW
# The SDC's transition limit covers the clock network too. Every network pin is held to it.
# Names are compared without escapes, since the report prints none. CLOCK_SLEW_LIMIT, if
# set, tightens the limit (used to see the check fail).
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(CLOCK_SLEW_LIMIT) [current_design]
}
set network [lsort -unique $network]
set plain_names [lsort -unique [lmap pin $network { string map {\\ {}} $pin }]]
sta::redirect_string_begin
report_check_types -max_slew -violators -verbose
set violations [sta::redirect_string_end]
set reported [regexp -all -line {^Slack .*VIOLATED} $violations]
set parsed [regexp -all -inline -line {^Pin (\S+) [\^v]$} $violations]
check [expr {[llength $parsed] / 2 == $reported}] \
  "$mode $corner: slew report parsed, [expr {[llength $parsed] / 2}] of $reported violations read"
set over 0
foreach {- pin} $parsed {
  if {[lsearch -sorted $plain_names $pin] >= 0} { incr over }
}
set worst 0.0
foreach pin $network {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew ne "" && $slew > $worst} { set worst $slew }
}
puts $report [format "clock network: %d pins, worst slew %.3f ns, %d over the SDC's limit" \
  [llength $network] $worst $over]
check [expr {$over == 0}] [format "%s %s: %d clock network pins over the slew limit" $mode $corner $over]
close $report

puts [format "check_clocks %s %s: %s" $mode $corner [expr {$failures ? "FAIL ($failures)" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]
