set netlist $::env(CHECK_NETLIST)
set failures 0
set listed 0
proc fail {message} {
  incr ::failures
  if {[incr ::listed] <= 40} { puts "FAIL $message" }
}

# READ
# The functional SDC gives the case analysis that holds test_mode and scan_en low.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $netlist
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

set registers [all_registers -edge_triggered -cells]
if {![llength $registers]} {
  puts "check_resets: FAIL, $netlist holds no flops"
  exit 1
}
set register_names [dict create]
foreach cell $registers { dict set register_names [get_full_name $cell] 1 }
set async_pins [dict create]
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }

# ASYNCHRONOUS ASSERTION
# get_fanin stops at a flop's clock pin and does not pass its clear arc, so the sources are
# followed by hand: a clear or preset is asserted asynchronously when an input port reaches
# it through logic, or through the output of a flop whose own clear is. A reset asserted
# on a clock edge and only released through clear pins has no such source.
set sources_of [dict create]
proc async_sources {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $::sources_of $net]} { return [dict get $::sources_of $net] }
  dict set ::sources_of $net {}
  set found {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    set port [get_ports -quiet [get_full_name $start]]
    if {[llength $port]} {
      lappend found [get_full_name $port]
      continue
    }
    foreach clear [get_pins -quiet -of_objects [get_cells -of_objects $start]] {
      if {[dict exists $::async_pins [get_full_name $clear]]} {
        lappend found {*}[async_sources $clear]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::sources_of $net $found
  return $found
}

proc flop_sources {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $::async_pins [get_full_name $pin]]} { lappend found {*}[async_sources $pin] }
  }
  return [lsort -unique $found]
}

set async_flops [dict create]
foreach cell $registers {
  set found [flop_sources $cell]
  if {[llength $found]} { dict set async_flops [get_full_name $cell] $found }
}

# The flop whose output is a fan-in start point, or nothing for a port. A data pin tied to a
# constant is its own start point.
proc start_flop {start} {
  if {[llength [get_ports -quiet [get_full_name $start]]]} { return "" }
  if {[lindex [split [get_full_name $start] /] end] eq "D"} { return "" }
  set name [get_full_name [get_cells -of_objects $start]]
  return [expr {[dict exists $::register_names $name] ? $name : ""}]
}

# ASSERTION ON AN EDGE
# A clear asserted on a clock edge comes from a flop without a clear of its own. Its reset
# port is found through the data pins of that flop and of the stages before it.
set edge_of [dict create]
proc data_ports {cell depth} {
  set found {}
  if {$depth > 3} { return $found }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ne "D"} continue
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set port [get_ports -quiet [get_full_name $start]]
      if {[llength $port]} {
        lappend found [get_full_name $port]
      } elseif {[start_flop $start] ne ""} {
        lappend found {*}[data_ports [get_cells [start_flop $start]] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc edge_sources {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![dict exists $::async_pins [get_full_name $pin]] || [llength [async_sources $pin]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $::edge_of $net]} {
      set ports {}
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[start_flop $start] ne ""} { lappend ports {*}[data_ports [get_cells [start_flop $start]] 0] }
      }
      dict set ::edge_of $net [lsort -unique $ports]
    }
    lappend found {*}[dict get $::edge_of $net]
  }
  return [lsort -unique $found]
}

# FANOUT OF EACH ASYNCHRONOUSLY CLEARED FLOP
# Its output may reach output ports, the clear pins of other flops, the data pins of flops
# that the same reset clears at once, and the data pins of flops that the same reset clears
# on a clock edge. Such a flop settles within the cycle and is cleared before anything
# that outlives the reset reads what it took. A clock-gate enable, a macro input, a latch
# or any other flop (a context, counter, status or data flop) samples a value that can
# change between its edges.
# Scan data and enable pins are left out, since scan_en is held low. So are the scan
# lockup latches named in CHECK_PORTS_LATCHES, which feed only the next scan data pin,
# and antenna diodes, which sample nothing.
set output_names [dict create]
foreach port [all_outputs] { dict set output_names [get_full_name $port] 1 }
set latch_patterns [expr {[info exists ::env(CHECK_PORTS_LATCHES)] ? $::env(CHECK_PORTS_LATCHES) : {}}]
proc left_out {pin reader} {
  if {[lindex [split [get_full_name $pin] /] end] in {SCD SCE}} { return 1 }
  if {[string match *__diode_* [get_property $reader ref_name]]} { return 1 }
  foreach pattern $::latch_patterns {
    if {[string match $pattern [get_full_name $reader]]} { return 1 }
  }
  return 0
}
set counts [dict create]
set kinds [dict create]
set edge_readers [dict create]
dict for {name found} $async_flops {
  set cell [get_cells $name]
  dict incr counts $found
  set reached [dict create]
  foreach q [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_fanout -from $q -flat -endpoints_only] {
      set pin_name [get_full_name $pin]
      if {[dict exists $output_names $pin_name] || [dict exists $async_pins $pin_name]} continue
      set reader [get_cells -of_objects $pin]
      if {[left_out $pin $reader]} continue
      set master [get_property $reader ref_name]
      if {[string match *dlclkp* $master]} {
        set kind "clock-gate enables"
      } elseif {[get_property [get_lib_cells */$master] is_memory]} {
        set kind "macro inputs"
      } elseif {![dict exists $register_names [get_full_name $reader]]} {
        set kind "inputs of other cells ($master)"
      } elseif {[llength [set reader_sources [flop_sources $reader]]]} {
        if {$reader_sources eq $found} continue
        set kind "flops of another asynchronous reset"
      } elseif {[set reader_sources [edge_sources $reader]] eq $found} {
        dict incr edge_readers [get_full_name $reader]
        continue
      } else {
        set kind [expr {[llength $reader_sources] ? "flops of another reset" : "flops that no reset clears on an edge"}]
      }
      dict lappend reached $kind $pin_name
    }
  }
  dict for {kind pins} $reached {
    dict incr kinds $kind [llength $pins]
    fail "$name ([join $found ,]) reaches [llength $pins] [expr {[llength $pins] == 1 ? [regsub {s( \(|$)} $kind {\1}] : $kind}],\
      for example [lindex $pins 0]"
  }
}

# RESULT
puts "check_resets: [llength $registers] flops, [dict size $async_flops] cleared asynchronously"
dict for {found count} $counts { puts "  [join $found ,]: $count flops" }
puts "  reached: [dict size $edge_readers] flops that the same reset clears on an edge"
dict for {kind count} $kinds { puts "  reached: $count $kind" }
if {$failures} {
  if {$listed > 40} { puts "... and [expr {$listed - 40}] more" }
  puts "check_resets: FAIL, $failures asynchronously cleared flops reach what their reset does not clear, in $netlist"
  exit 1
}
puts "check_resets: PASS, no asynchronously cleared flop reaches a clock gate, a macro or a flop\
  that its reset does not clear"
exit 0
