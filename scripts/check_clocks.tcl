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
# Insertion delay is judged before derates, so they are removed after reading the SDC.
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
unset_timing_derate

# PARASITICS
# A routed database is extracted once for each corner, and the SPEF is kept for the other
# mode. A placed one is estimated, which this report states.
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
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  set parasitics "estimated at placement (not routed)"
}

# SINKS
# Every clock pin below each clock port: through buffers and inverters, and through clock
# gates, whose clock pins are sinks too. Every pin passed on the way is kept for the slew
# check.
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
    } else {
      lappend found [list $pin flop]
    }
  }
  return $found
}

# MEASUREMENT
set report [open $out/clocks_${mode}_$corner.txt w]
puts $report "clock insertion delay and skew, $mode mode, $corner corner, before derates"
puts $report "database $odb"
puts $report "parasitics $parasitics"
puts $report ""
puts $report [format "%-5s %-6s %6s %9s %9s %9s %9s" clock kind sinks "min ns" "max ns" "skew ns" "slew ns"]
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
    lappend all [list $arrival $pin $clock]
  }
  set clock_times {}
  foreach kind {flop gate sram} {
    if {![dict exists $arrivals $kind]} continue
    set rows [dict get $arrivals $kind]
    set times [lmap row $rows { lindex $row 0 }]
    set slews [lmap row $rows { lindex $row 1 }]
    lappend clock_times {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-5s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $rows] $low $high \
      [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  }
  set sorted {}
  foreach row $all {
    if {[lindex $row 2] eq $clock} { lappend sorted $row }
  }
  set sorted [lsort -real -index 0 $sorted]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "%-5s %-6s %6d %9.3f %9.3f %9.3f" $clock all [llength $sorted] [lindex $earliest 0] \
    [lindex $latest 0] $skew]
  puts $report "      earliest [lindex $earliest 1], latest [lindex $latest 1]"
  check [expr {[lindex $latest 0] <= $max_insertion}] [format "%s %s %s: insertion delay %.3f ns at %s, limit %.2f" \
    $mode $corner $clock [lindex $latest 0] [lindex $latest 1] $max_insertion]
  check [expr {$skew <= $max_skew}] [format "%s %s %s: skew %.3f ns over %d sinks, limit %.2f" \
    $mode $corner $clock $skew [llength $sorted] $max_skew]
}

# The clocks are related (cfg is core divided by two), so their sinks are held together too.
set sorted [lsort -real -index 0 $all]
set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
puts $report [format "%-12s %6d %9.3f %9.3f %9.3f" "both clocks" [llength $sorted] [lindex $sorted 0 0] \
  [lindex $sorted end 0] $skew]
check [expr {$skew <= $max_skew}] [format "%s %s both clocks: skew %.3f ns, limit %.2f" $mode $corner $skew $max_skew]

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
