source $::env(FLOW_DIR)/common.tcl
load_checkpoint scan
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK WIRES
# The LEF's met3 capacitance leaves out coupling. Clock nets are estimated with the figures
# that extraction of the routed trees gave instead.
set clock_wire_rc {-resistance 1.2e-4 -capacitance 1.7e-4}
set_wire_rc -clock {*}$clock_wire_rc

# FLOORPLAN LANDMARKS
lassign [macro_box u_par_o] west_x0 - west_x1 parity_bottom
lassign [macro_box u_par_e] - parity_top
lassign [macro_box u_fb0] - - - fb0_top
lassign [macro_box u_fb1] - fb1_bottom
lassign [macro_box u_bank0] east_x0 - east_x1
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set spine_x [expr {($west_x1 + $east_x0) / 2.0}]
set middle_y [expr {($parity_bottom + $parity_top) / 2.0}]

# TRUNK BUFFERS
# Each trunk buffer goes on the nearest row site and drives a net of its own. The long
# nets (root, hubs and SRAM branches) get the double-width rule.
# The rule covers met3 and met4 only, where the trunk runs: with it on met1 and met2 too,
# the router left 12 trunk nets open at their cells' pins in route-3 and route-4.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_master sky130_fd_sc_hd__clkbuf_16
set site_width 0.46
set row_height 2.72

proc trunk_buffer {name master x y parent {rule NULL}} {
  global block dbu site_width row_height core_x0 core_y0
  set row [expr {round(($y - $core_y0) / $row_height)}]
  set site [expr {round(($x - $core_x0) / $site_width)}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round(($core_x0 + $site * $site_width) * $dbu)}] \
    [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
  $inst setPlacementStatus PLACED
  # The net is named apart from its driver, since Verilog takes no cell and wire of one name.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $net
  return $net
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Splits sinks {iterm x y} at the median of their longer side until no group has more
# than limit sinks or spans more than span um (width plus height).
proc split_local {sinks limit span} {
  if {[llength $sinks] <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_local [lrange $sorted 0 $half-1] $limit $span] \
    [split_local [lrange $sorted $half end] $limit $span]]
}

# The same by count alone.
proc split_sinks {sinks limit} {
  return [split_local $sinks $limit Inf]
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
  return [list $x $y]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

# CLOCK GATES
# A gate of size 1 driving 16 flops gives over 1 ns of slew at ss, and a gate's own delay
# lies inside the skew budget, since its clock pin counts as a sink. Gates are sized up,
# and those with more than gate_fanout flops, or flops spread over more than gate_span um,
# are cloned, each copy beside its share: route-3's gates drove 441 flop clock pins at
# over 0.25 ns of slew at ss on flops up to a few hundred um apart.
set gate_fanout 6
set gate_span 60.0
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set clones 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list $iterm {*}[pin_location $iterm]] }
  }
  if {![llength $loads]} continue
  set index 0
  set groups [split_local $loads $gate_fanout $gate_span]
  move_sinks [lindex $groups 0] $gated
  lassign [centre [lindex $groups 0]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone_$index]
    lassign [centre $group] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone_$index]
    [$clone findITerm GCLK] connect $net
    move_sinks $group $net
    incr clones
  }
}
puts "clock gates: $clones clones"

# SINKS
# Flops and clock gates of each clock, and the SRAM clock pins, which are all on core
foreach {clock port} {core clk_core cfg clk_cfg} {
  foreach kind {flops gates macros} { set sinks($clock,$kind) {} }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    set kind [expr {[$master isBlock] ? "macros" : [string match *sdlclkp* [$master getName]] ? "gates" : "flops"}]
    lappend sinks($clock,$kind) [list $iterm {*}[pin_location $iterm]]
  }
}

# TRUNKS
# Each clock runs from its west pin through the parity channel to hubs at the centre of the
# spine. The hubs drive the spine north and south and the line through the parity channel
# and the middle bank channel west and east. Flops are split into regions of at most
# region_limit, and each region's tap sits on the nearest of those lines, where the tree
# builder starts its tree. The clock gates get a hub of their own and taps at their centre,
# so that their tree has one level fewer than the flops', since each gate adds about a
# buffer's delay. Each SRAM clock pin gets a branch on the nearest line and a driver beside
# the pin.
set hub_lines [list \
  north $spine_x $middle_y $spine_x [expr {$fb0_top - 40}] \
  south $spine_x $middle_y $spine_x [expr {$fb1_bottom + 40}] \
  west $spine_x $middle_y [expr {$west_x0 + 30}] $middle_y \
  east $spine_x $middle_y [expr {$east_x1 - 30}] $middle_y]
set region_limit 100
set gate_limit 60

# The nearest point on any hub line, {line x y}, preferring one that a straight wire
# reaches without crossing a macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [macro_box [$inst getName]] }
}

proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {max($x0, $x1) > $mx0 && min($x0, $x1) < $mx1 && max($y0, $y1) > $my0 && min($y0, $y1) < $my1} {
      return 1
    }
  }
  return 0
}

proc on_hub_line {x y} {
  set best {}
  foreach {name x0 y0 x1 y1} $::hub_lines {
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set cost [expr {abs($px - $x) + abs($py - $y) + 10000 * [crosses_macro $px $py $x $y]}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list [list $name $px $py] $cost] }
  }
  return [lindex $best 0]
}

# Hubs are made as their lines are first used.
proc hub {clock line} {
  global hubs spine_x middle_y trunk_master
  if {![dict exists $hubs $clock $line]} {
    set count [llength [dict keys [dict get $hubs $clock]]]
    dict set hubs $clock $line [trunk_buffer ${clock}_hub_$line $trunk_master \
      [expr {$spine_x + 14 * $count}] $middle_y [dict get $hubs $clock root] $::trunk_rule]
  }
  return [dict get $hubs $clock $line]
}

set tap_nets {}
set tap_insts {}
set hubs [dict create]
foreach {clock port} {core clk_core cfg clk_cfg} {
  set port_net [[$block findBTerm $port] getNet]
  $port_net setNonDefaultRule $trunk_rule
  set pin_y [expr {[[[$block findBTerm $port] getBBox] yMin] / double($dbu)}]
  dict set hubs $clock root [trunk_buffer ${clock}_root $trunk_master [expr {$core_x0 + 12}] $pin_y $port_net $trunk_rule]

  set index 0
  foreach region [split_sinks $sinks($clock,flops) $region_limit] {
    lassign [on_hub_line {*}[centre $region]] line x y
    set net [trunk_buffer ${clock}_tap_$index $trunk_master $x $y [hub $clock $line]]
    move_sinks $region $net
    lappend tap_nets [$net getName]
    lappend tap_insts ${clock}_tap_$index
    incr index
  }

  set index 0
  foreach group [split_sinks $sinks($clock,gates) $gate_limit] {
    set net [trunk_buffer ${clock}_gate_tap_$index $trunk_master {*}[centre $group] [hub $clock gates]]
    move_sinks $group $net
    lappend tap_nets [$net getName]
    lappend tap_insts ${clock}_gate_tap_$index
    incr index
  }

  foreach sink $sinks($clock,macros) {
    lassign $sink iterm x y
    set inst [$iterm getInst]
    lassign [macro_box [$inst getName]] mx0 my0 mx1 my1
    if {min(abs($x - $mx0), abs($x - $mx1)) < min(abs($y - $my0), abs($y - $my1))} {
      set x [expr {abs($x - $mx0) < abs($x - $mx1) ? $mx0 - 22 : $mx1 + 15}]
    } else {
      set y [expr {abs($y - $my0) < abs($y - $my1) ? $my0 - 15 : $my1 + 12}]
    }
    lassign [on_hub_line $x $y] line branch_x branch_y
    set name [lindex [split [$inst getName] .] end-1]_[[$iterm getMTerm] getName]
    set branch [trunk_buffer ${clock}_branch_$name $trunk_master $branch_x $branch_y [hub $clock $line] $trunk_rule]
    set driver [trunk_buffer ${clock}_pin_$name sky130_fd_sc_hd__clkbuf_8 $x $y $branch]
    $iterm disconnect
    $iterm connect $driver
  }
}
puts "clock taps: [llength $tap_nets]"
elapsed trunks

# TREES BELOW THE TAPS
# The tree builder moves each tap to the centre of its sinks unless the tap is fixed.
foreach name $tap_insts {
  [$block findInst $name] setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets $tap_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none
foreach name $tap_insts {
  [$block findInst $name] setPlacementStatus PLACED
}
elapsed "clock tree"

# BALANCE
# The tree builder balances the tree below each tap, not the taps against each other. Each
# tap and SRAM pin driver whose sinks arrive early at ss gets a clkbuf_2 in front of it, one
# a pass, until its sinks' mean lies within balance_margin of the latest at the first pass.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock {*}$clock_wire_rc
set balance_margin 0.12
set balance_master sky130_fd_sc_hd__clkbuf_2

# Register and SRAM clock pins below a net, through buffers and clock gates
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkbuf* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[leaf_pins $output] }
    } elseif {[string match *sdlclkp* $master]} {
      lappend pins {*}[leaf_pins [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set trims {}
foreach inst [$block getInsts] {
  if {[regexp {^(core|cfg)_(tap|gate_tap|pin)_} [$inst getName]]} {
    lappend trims [list [$inst getName] [leaf_pins [[$inst findITerm X] getNet]]]
  }
}
set latest {}
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  set means [lmap trim $trims { mean_arrival [lindex $trim 1] }]
  if {$latest eq ""} { set latest [tcl::mathfunc::max {*}$means] }
  set added 0
  foreach trim $trims mean $means {
    if {$mean >= $latest - $balance_margin} continue
    set driver [$block findInst [lindex $trim 0]]
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    set delay [trunk_buffer [lindex $trim 0]_delay_$pass $balance_master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) + $row_height}] [$input getNet]]
    $input disconnect
    $input connect $delay
    incr added
  }
  puts [format "balance pass %d: earliest %.3f ns, latest %.3f ns, %d delays added" $pass \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
  if {!$added} break
}
elapsed balance

# LEGALIZATION
detailed_placement
check_placement -verbose
elapsed legalization

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again on the final tree. Both corners
# are repaired together, hold with a margin for the difference to extraction.
set hold_margin 0.05
read_constraints
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement
report_clock_skew -scenes slow
report_worst_slack -max
report_worst_slack -min
report_tns -max
repair_design
repair_timing -setup
elapsed "setup repair"
repair_timing -hold -hold_margin $hold_margin
elapsed "hold repair"

# FINAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew -scenes slow
report_clock_skew -scenes fast
write_db $build/cts.odb
