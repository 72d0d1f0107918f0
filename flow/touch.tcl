source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reroute.tcl
set ::clock_tree_built 1
set round [expr {[info exists ::env(TOUCH_ROUND)] ? $::env(TOUCH_ROUND) : 1}]
set source [expr {$round == 1 ? "eco" : "touch"}]
load_checkpoint $source
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
pad_cells

# TOUCH-UP ON THE ECO'S ROUTED DATABASE
# Routed nets detour more than their global routes did: release-2 ended with 38 pins
# over the slew limit at ss, on nets whose wire extracted at two to three times the span
# of their pins, after an ECO that routed every signal wire again. This stage reads the ECO's
# extracted parasitics, repairs only what they show, and reroutes only the nets whose
# pins change, so that the other wires keep the routes that were extracted.
# As in the ECO, the block is estimated before the extracted parasitics are read, so that
# the nets that this stage changes are timed with an estimated wire and not without one.
extraction_resistance
estimate_parasitics -placement
foreach scene {slow fast} { read_spef -corner $scene $::build/${source}_$scene.spef }

electrical_violations touch before_$round
timing_summary touch before_$round

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
set before [snapshot]

# Clock gates. The tree's balance sized some gate clones down to sdlclkp_1 or sdlclkp_2;
# one of them (release-2) left 4 register clock pins over the 150 ps limit at tt. Each
# such gate whose registers see more than 0.25 ns at ss goes to sdlclkp_4, which has the
# same pins; its registers are clocked a few picoseconds earlier, which the hold repair
# below covers.
set gate4 [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set upsized 0
foreach inst [$block getInsts] {
  if {![regexp {sdlclkp_[12]$} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction==input"] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst_slew > 0.25} {
    puts [format "touch: %s %s to sdlclkp_4 (%.3f ns at its registers)" [$inst getName] [[$inst getMaster] getName] $worst_slew]
    $inst swapMaster $gate4
    incr upsized
  }
}
puts "touch: $upsized clock gates to sdlclkp_4"

# Cells kept from use, other than hold repair's delay cell. A repair that runs without
# the list can still place one: the scan stage's did (load_slew17561, a probec_p_8 with
# its own met3 to met5 shapes, which cut release-8's supply nets). A probe buffer goes to
# the plain buffer of its drive, which has the same footprint and pin names, and its nets
# are routed again like those of any resized cell; any other such cell stops the stage.
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set matched 0
  foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $master]} { set matched 1 } }
  if {!$matched || $master eq $hold_cell} continue
  if {![regexp {^sky130_fd_sc_hd__probec?_p_([0-9]+)$} $master -> drive]} {
    error "touch: [$inst getName] is $master, which is kept from use and has no replacement here"
  }
  set plain [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
  if {[$plain getWidth] != [[$inst getMaster] getWidth]} { error "touch: buf_$drive is not as wide as $master" }
  puts "touch: [$inst getName] $master to buf_$drive"
  $inst swapMaster $plain
  incr kept
}
puts "touch: $kept cells kept from use replaced"

repair_design

# What repair_design leaves. It splits a net by its Steiner estimate, which sees the
# pins' span and not the detour (and until 7b848a8 the nets that this stage's own edits
# create had no estimate at all, EST-0027), so a long net stays over the limit. Such
# a net (loads 200 um or more from the driver) gets a buf_16 halfway from its driver to
# its far loads (those beyond half the farthest load's distance), and a driver that is a
# buffer goes to buf_16. Far loads that are more than one pin (a register and the
# diodes on its input, as a rule) get a buf_8 of their own at their centre, which the
# halfway buffer drives: in trial eco-6b a buf_8 halfway drove a flop and 11 diodes 466 um
# away at 0.82 ns. On eco-6b's ECO database, with these changes, 1 pin of 19 stayed over
# the limit, by under 0.005 ns, against 12 pins with one buf_8 (trials eco-6c to eco-6e,
# runs/eco-6.rst). On a short net the driver's own edge is too slow
# (release-2: an a222oi_1, which has no larger size, with 0.43 to 0.53 ns at three of
# its inputs; a buffer on the slowest alone left it at 0.75 ns): each of the driver's
# inputs over 0.3 ns, and at least its slowest, gets a buffer of its own beside it.
set limit_file [electrical_violations touch after_repair_design_$round]
set split [dict create]
foreach name [slew_violation_pins $limit_file] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { set pin [get_pins -quiet $name] }
  if {$pin eq ""} { puts "touch: pin $name not found; its net is left"; continue }
  set net [get_nets -of_objects $pin]
  # odb names keep the escaped brackets that STA's full names drop (the size-3 trial
  # skipped u_cil.u_bank0.dout0[5] when it looked the net up by name).
  dict set split [get_full_name $net] [sta::sta_to_db_net $net]
}
set count 0
dict for {name net} $split {
  if {[$net getSigType] ni {SIGNAL}} {
    puts "touch: $name is a [$net getSigType] net; left"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts "touch: $name has no driver or no load; left"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set far_distance 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$far_distance < 200000} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend inputs [list $input [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]]
    }
    if {[llength $inputs] == 0} { puts "touch: $name: driver [$inst getName] has no input; left"; continue }
    set inputs [lsort -real -decreasing -index 1 $inputs]
    lassign [$driver getAvgXY] ok x y
    set first 1
    foreach item $inputs {
      lassign $item input slew
      if {!$first && $slew <= 0.3} break
      set first 0
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [list $input] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name touch_input_${round}_$count -net_name touch_input_net_${round}_$count
      puts [format "touch: %s: input %s of its driver (%.3f ns) buffered beside it" $name \
        [get_full_name $input] $slew]
      incr count
    }
    continue
  }
  set far {}
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $dx) + abs($y - $dy) > $far_distance / 2} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set driver_inst [$driver getInst]
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_(1|2|4|6|8|12)$} [[$driver_inst getMaster] getName]]} {
    puts "touch: $name: driver [$driver_inst getName] [[$driver_inst getMaster] getName] to buf_16"
    $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  }
  set n [llength $far]
  set cx [expr {$sx / $n / 1000.0}]
  set cy [expr {$sy / $n / 1000.0}]
  set mx [expr {($dx / 1000.0 + $cx) / 2.0}]
  set my [expr {($dy / 1000.0 + $cy) / 2.0}]
  set halfway_loads $far
  set local_note ""
  if {$n > 1} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far -location [list $cx $cy] \
      -buffer_name touch_local_${round}_$count -net_name touch_local_net_${round}_$count
    # insert_buffer appends a number to the name it is given, so the new buffer is found
    # as the driver of the loads' new net.
    set local_driver [get_pins -of_objects [get_nets -of_objects [lindex $far 0]] -filter "direction==output"]
    set halfway_loads [get_pins [get_full_name [get_cells -of_objects $local_driver]]/A]
    set local_note [format " driven from (%.1f, %.1f) um" $cx $cy]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $halfway_loads -location [list $mx $my] \
    -buffer_name touch_split_${round}_$count -net_name touch_split_net_${round}_$count
  puts [format "touch: %s split at (%.1f, %.1f) um, %d of %d loads %.0f um away or less%s" \
    $name $mx $my $n [llength $loads] [expr {$far_distance / 1000.0}] $local_note]
  incr count
}
puts "touch: $count nets split or buffered"

# Timing repair runs in the first round only. On a database that a round has written,
# it stopped on a net whose stored global route lacks the diode that the antenna repair
# had added (RSZ-0074 on rst_cfg_sync_n in release-9's trials, in the same session and
# in a new one). Later rounds mend what extraction shows with the repairs above.
set hold_margin 0.03
if {$round == 1} {
  repair_setup_functional touch -skip_pin_swap
  repair_hold $hold_margin
}

# Only new and resized cells move in legalisation (common.tcl); the nets on them are
# routed again.
legalize_changed $before
set touched [unroute_changed $before touch_$round]
puts "touch: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_touch_$round.rpt
elapsed "touch repair"

set_thread_count $route_threads
detailed_route_changed touch_$round $reports/touch_drc_$round.rpt
elapsed "touch detailed route"
fix_antennas touch_$round

write_db $build/touch.odb
extract_corners touch
timing_summary touch after_$round
set channel [open [electrical_violations touch after_$round]]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
elapsed "touch extraction"

# NEXT ROUND
# A round's repair times the nets that it creates with an estimate that sees no detour
# (and until 7b848a8 with no wire at all, EST-0027), so a buffer that it adds can be too
# small for the route it gets: release-9's single round put a clkbuf_1 on 0.21 pF, at
# 3.85 ns. While the extraction shows a slew or capacitance
# miss, another round runs on this database, up to three in all, each in a session of
# its own, since the extraction here has dropped the wires' patches.
if {$violations > 0 && $round < 3} {
  set next [expr {$round + 1}]
  set log $build/logs/touch_round_$next.log
  puts "touch: round $next in a session of its own ($log)"
  exec env TOUCH_ROUND=$next openroad -no_init -no_splash -exit $::env(FLOW_DIR)/touch.tcl > $log 2>@1
}
