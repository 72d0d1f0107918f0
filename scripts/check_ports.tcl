set netlist $::env(CHECK_NETLIST)
set tied_patterns [expr {[info exists ::env(CHECK_PORTS_TIED)] ? $::env(CHECK_PORTS_TIED) : {}}]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# READ
# A missing or unreadable file stops the session with an error, which exits nonzero.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $netlist
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

# An unknown cell is linked as a black box without timing arcs, which would cut the search.
set cells [get_cells *]
foreach cell $cells {
  if {![llength [get_lib_cells -quiet */[get_property $cell ref_name]]]} {
    fail "[get_full_name $cell] is a [get_property $cell ref_name], which no Liberty holds"
  }
}
set inputs [all_inputs]
set outputs [all_outputs]
if {![llength $cells] || ![llength $inputs] || ![llength $outputs]} {
  fail "$netlist holds [llength $cells] cells, [llength $inputs] inputs and [llength $outputs] outputs"
}
foreach clock {core cfg} {
  if {![llength [get_clocks -quiet $clock]]} { fail "clock $clock is not defined after reading the SDC" }
}

# get_fanout stops at a latch's D. Latches named in CHECK_PORTS_LATCHES (the scan lockup
# latches of a stitched netlist) are passed from D to Q by the search below, as if
# transparent; any other latch fails.
set latch_patterns [expr {[info exists ::env(CHECK_PORTS_LATCHES)] ? $::env(CHECK_PORTS_LATCHES) : {}}]
set pass_latches [dict create]
foreach latch [all_registers -level_sensitive -cells] {
  set name [get_full_name $latch]
  set listed 0
  foreach pattern $latch_patterns { if {[string match $pattern $name]} { set listed 1 } }
  if {$listed} {
    dict set pass_latches $name 1
  } else {
    fail "$name is a latch ([get_property $latch ref_name]), which the search does not pass"
  }
}
puts "latches passed as transparent: [dict size $pass_latches]"

# FLOP OUTPUTS
# The SRAMs count as registers in their Liberty but launch read data after the falling edge,
# so only standard-cell flops qualify as output stages.
set flop_outputs [dict create]
foreach pin [all_registers -edge_triggered -output_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells */[get_property $cell ref_name]] is_memory]} continue
  dict set flop_outputs [get_full_name $pin] [get_property $cell ref_name]
}
set output_names [dict create]
foreach port $outputs { dict set output_names [get_full_name $port] 1 }

# FEED-THROUGH
# get_fanout follows wires and combinational arcs, honours the SDC's case analysis, and stops
# at the data, enable and clear pins of flops, macros and clock gates. Any output port in
# the fanout of an input port is a path without a flop.
set feed_through [dict create]
foreach port $inputs {
  set frontier [list $port]
  set passed [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -flat -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $output_names $name]} {
        if {![dict exists $feed_through [get_full_name $port],$name]} {
          fail "feed-through: [get_full_name $port] reaches $name without a flop"
          dict set feed_through [get_full_name $port],$name 1
        }
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $pass_latches $cell] && ![dict exists $passed $cell]} {
        dict set passed $cell 1
        lappend next {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      }
    }
    set frontier $next
  }
}
puts "feed-through: [llength $inputs] inputs searched in functional mode,\
  [dict size $feed_through] paths to an output"

# The same search with the case analysis ignored lists paths that exist only in test mode.
# Those are timed in the shift mode, so they are reported and not failed.
set test_only 0
foreach port $inputs {
  foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $output_names $name] && ![dict exists $feed_through [get_full_name $port],$name]} {
      puts "note: in test mode only, [get_full_name $port] reaches $name without a flop"
      incr test_only
    }
  }
}
puts "feed-through: $test_only more paths with the case analysis ignored"

# RESETS
# A reset port that reaches an output only through a flop's clear or preset pin is not a
# feed-through. The assertion is asynchronous by design and untimed (the SDC bounds it with
# a maximum delay and no hold check), it forces the flop to a constant rather than passing a
# value on, and the release comes from the synchronizer's clocked flops. The search continues
# from the Q of each flop cleared this way, so that the outputs cleared by each reset are
# listed, and a combinational path from the reset to an output is still a failure above.
set async_pins [dict create]
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
set resets [get_ports -quiet {rst_core_n rst_cfg_n}]
if {[llength $resets] != 2} { fail "the netlist has [llength $resets] of the reset ports rst_core_n and rst_cfg_n" }
foreach port $resets {
  set cleared [dict create]
  set seen [dict create]
  set frontier [list $port]
  for {set stage 1} {[llength $frontier] && $stage <= 4} {incr stage} {
    set next {}
    foreach pin [get_fanout -from $frontier -flat -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $output_names $name]} {
        if {![dict exists $cleared $name]} { dict set cleared $name $stage }
        continue
      }
      if {![dict exists $async_pins $name] || [dict exists $seen $name]} continue
      dict set seen $name 1
      foreach q [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend next $q
      }
    }
    set frontier $next
  }
  puts "reset [get_full_name $port]: [dict size $seen] clear or preset pins, [dict size $cleared] outputs\
    cleared asynchronously"
  dict for {name stage} $cleared { puts "  $name through [expr {$stage - 1}] clear pins" }
}

# OUTPUT DRIVERS
# Each output is traced back through buffers to its source, which must be a flop's output.
# Ports named in CHECK_PORTS_TIED may be tied to a constant instead, and each name must
# match a port that is.
set tied [dict create]
foreach pattern $tied_patterns {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} { fail "CHECK_PORTS_TIED entry $pattern matches no port" }
  foreach port $ports { dict set tied [get_full_name $port] 0 }
}
puts [format "%-20s %-28s %-8s %s" port "source cell" buffers "source pin"]
foreach port $outputs {
  set port_name [get_full_name $port]
  set net [get_nets -quiet $port_name]
  set buffers 0
  set source ""
  set cell_name -
  set driver_name -
  while {$source eq ""} {
    if {![llength $net]} {
      set source "no net"
      break
    }
    if {$buffers > 100} {
      set source "a chain of over 100 buffers"
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set input_ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $input_ports] != 1} {
      set source "[expr {[llength $drivers] + [llength $input_ports]}] drivers on [get_full_name $net]"
      break
    }
    if {[llength $input_ports]} {
      set source "input port"
      set cell_name -
      set driver_name [get_full_name [lindex $input_ports 0]]
      break
    }
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set cell_name [get_property $cell ref_name]
    if {[dict exists $flop_outputs $driver_name]} {
      set source flop
      break
    }
    if {![get_property [get_lib_cells */$cell_name] is_buffer]} {
      set source [expr {[string match *__conb_* $cell_name] ? "tie" : "logic"}]
      break
    }
    incr buffers
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  puts [format "%-20s %-28s %-8d %s" $port_name $cell_name $buffers $driver_name]

  if {$source eq "flop"} continue
  if {$source eq "tie" && [dict exists $tied $port_name]} {
    dict set tied $port_name 1
    continue
  }
  fail "$port_name is driven by $source ($cell_name $driver_name), not by a flop"
}
dict for {port_name used} $tied {
  if {!$used} { fail "$port_name is listed in CHECK_PORTS_TIED but is not tied to a constant" }
}

# RESULT
if {$failures} {
  puts "check_ports: FAIL, $failures violations in $netlist"
  exit 1
}
puts "check_ports: PASS, [llength $inputs] inputs and [llength $outputs] outputs of $netlist"
exit 0
