source $::env(FLOW_DIR)/common.tcl
load_checkpoint scan
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
pad_cells

# CLOCK WIRES
# The LEF's met3 capacitance leaves out coupling. Clock nets are estimated at 0.17 fF/um,
# above the 0.15 fF/um that route-5's default-width clock nets extracted at ss, and at
# the resistance of met3 and met4 in sign-off's extraction rules at the maximum corner,
# 0.232 ohm/um. The resistance moves insertion by about 0.015 ns (design review, C10);
# route-6's leaves that came up to 0.5 ns later extracted than estimated owed it to weak
# cluster drivers, which turn any error in the wire estimate into delay (see the branch
# sizes below).
set clock_wire_rc {-resistance 2.32242e-4 -capacitance 1.7e-4}
set_wire_rc -clock {*}$clock_wire_rc

# FLOORPLAN LANDMARKS
lassign [macro_box u_par_o] west_x0 - west_x1 parity_bottom
lassign [macro_box u_par_e] - parity_top
lassign [macro_box u_bank0] east_x0 - east_x1
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set spine_x [expr {($west_x1 + $east_x0) / 2.0}]
set middle_y [expr {($parity_bottom + $parity_top) / 2.0}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [macro_box [$inst getName]] }
}

# CLOCK BUFFERS
# Each buffer goes on the nearest row site outside the macros and their halos, and drives a
# net of its own. No clock net gets a wide rule: with one, the router left 9 to 12 trunk
# nets open at their cells' pins (route-4 and route-5).
set site_width 0.46
set row_height 2.72

proc outside_macros {x y} {
  set clearance [expr {$::macro_halo + 3.0}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $clearance}]
    set y0 [expr {$y0 - $clearance}]
    set x1 [expr {$x1 + $clearance}]
    set y1 [expr {$y1 + $clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

proc clock_buffer {name master x y parent} {
  global block dbu site_width row_height core_x0 core_y0
  lassign [outside_macros $x $y] x y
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
  if {$parent ne "NULL"} { [$inst findITerm A] connect $parent }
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
# Each gate drives its flops as a leaf driver of the tree. Gates are sized up, and those
# with more than gate_fanout flops, or flops spread over more than gate_span um, are
# cloned, each copy at the centre of its share: route-3's gates of size 1 drove 441 flop
# clock pins at over 0.25 ns of slew at ss.
set gate_fanout 6
set gate_span 100.0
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
  lassign [outside_macros {*}[centre [lindex $groups 0]]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone_$index]
    lassign [outside_macros {*}[centre $group]] x y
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

# LEAF DRIVERS
# Every clock pin hangs on a leaf driver: its clock gate, a leaf buffer for a group of
# ungated flops, or a buffer beside an SRAM clock pin, so that every sink of both clocks
# sees the same number of stages from its port.
set leaf_fanout 12
set leaf_span 150.0
set leaf_master sky130_fd_sc_hd__clkbuf_8
foreach {clock port} {core clk_core cfg clk_cfg} {
  set leaves($clock) {}
  set flops {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
      lappend leaves($clock) [list $iterm {*}[pin_location $iterm]]
    } elseif {[$master isBlock]} {
      lassign [pin_location $iterm] x y
      lassign [macro_box [$inst getName]] mx0 my0 mx1 my1
      if {min(abs($x - $mx0), abs($x - $mx1)) < min(abs($y - $my0), abs($y - $my1))} {
        set x [expr {abs($x - $mx0) < abs($x - $mx1) ? $mx0 - 22 : $mx1 + 15}]
      } else {
        set y [expr {abs($y - $my0) < abs($y - $my1) ? $my0 - 15 : $my1 + 12}]
      }
      set name ${clock}_leaf_[lindex [split [$inst getName] .] end-1]_[[$iterm getMTerm] getName]
      set net [clock_buffer $name $leaf_master $x $y NULL]
      move_sinks [list [list $iterm]] $net
      set driver [$block findInst $name]
      lappend leaves($clock) [list [$driver findITerm A] {*}[pin_location [$driver findITerm A]]]
    } else {
      lappend flops [list $iterm {*}[pin_location $iterm]]
    }
  }
  set index 0
  foreach group [split_local $flops $leaf_fanout $leaf_span] {
    set name ${clock}_leaf_$index
    set net [clock_buffer $name $leaf_master {*}[centre $group] NULL]
    move_sinks $group $net
    set driver [$block findInst $name]
    lappend leaves($clock) [list [$driver findITerm A] {*}[pin_location [$driver findITerm A]]]
    incr index
  }
  puts "$clock: [llength $leaves($clock)] leaf drivers, $index of them for [llength $flops] ungated flops"
}
elapsed "leaf drivers"

# BRANCHES
# Above the leaf drivers the tree is an H-tree over the core. Leaf drivers are grouped by
# region (a macro channel, or a cell of a 4x4 grid between the columns) and by count and
# span under cluster buffers, and the clusters by count under region drivers. Each
# quadrant's centre holds one driver for each 4x4 cell that holds region drivers, and the
# core's centre one driver for each non-empty quadrant, fed by the root buffer at the clock
# pin. Every sink of both clocks sees root, quadrant, quadrant cell, region, cluster and
# leaf drivers, and the pads below.
set grid_levels {2 4}
set cluster_fanout 8
set cluster_span 250.0
set node_fanout 6
set branch_master sky130_fd_sc_hd__clkbuf_16
set cluster_master sky130_fd_sc_hd__clkbuf_8
set node_offset {core 0.0 cfg 20.0}
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set centre_x [expr {$core_x0 + $core_width / 2}]
set centre_y [expr {$core_y0 + $core_height / 2}]

proc grid_cell {x y size} {
  global core_x0 core_y0 core_width core_height
  set column [expr {min($size - 1, max(0, int(($x - $core_x0) * $size / $core_width)))}]
  set row [expr {min($size - 1, max(0, int(($y - $core_y0) * $size / $core_height)))}]
  return [list $column $row]
}

proc cell_centre {column row size} {
  global core_x0 core_y0 core_width core_height
  return [list [expr {$core_x0 + ($column + 0.5) * $core_width / $size}] \
    [expr {$core_y0 + ($row + 0.5) * $core_height / $size}]]
}

proc input_sink {name} {
  set iterm [[$::block findInst $name] findITerm A]
  return [list $iterm {*}[pin_location $iterm]]
}

# MACRO CHANNELS
# A leaf in a macro column, in the channel between two macros or beside one, is clustered
# with the leaves of its channel only, and its region driver stands at the channel's mouth
# on the column's inner side. A driver at a grid cell's centre fed such leaves across a
# macro in release-3, and the routed detour came up to 0.28 ns later than its estimate.
set column_boxes {west {} east {}}
foreach box $macro_boxes {
  dict lappend column_boxes [expr {[lindex $box 0] < $spine_x ? "west" : "east"}] $box
}
dict for {side boxes} $column_boxes {
  dict set column_boxes $side [lsort -real -index 1 $boxes]
}
set mouth_gap [expr {$macro_halo + 8.0}]

proc region_of {x y} {
  global west_x1 east_x0 macro_halo column_boxes grid_levels
  if {$x < $west_x1 + $macro_halo} {
    set side west
  } elseif {$x > $east_x0 - $macro_halo} {
    set side east
  } else {
    return [list grid {*}[grid_cell $x $y [lindex $grid_levels end]]]
  }
  set channel 0
  foreach box [dict get $column_boxes $side] {
    lassign $box - y0 - y1
    if {$y >= $y1} {
      incr channel
    } elseif {$y > $y0 && $y1 - $y < $y - $y0} {
      incr channel
    }
  }
  return [list $side $channel]
}

proc region_anchor {region members} {
  global column_boxes west_x1 east_x0 mouth_gap core_y0 core_height grid_levels
  lassign $region side index
  if {$side eq "grid"} {
    return [cell_centre $index [lindex $region 2] [lindex $grid_levels end]]
  }
  set boxes [dict get $column_boxes $side]
  set low [expr {$index == 0 ? $core_y0 : [lindex $boxes $index-1 3]}]
  set high [expr {$index == [llength $boxes] ? $core_y0 + $core_height : [lindex $boxes $index 1]}]
  set y [lindex [centre $members] 1]
  set y [expr {min(max($y, $low + $mouth_gap), $high - $mouth_gap)}]
  set x [expr {$side eq "west" ? $west_x1 + $mouth_gap : $east_x0 - $mouth_gap}]
  return [list $x $y]
}

foreach {clock port} {core clk_core cfg clk_cfg} {
  set offset [dict get $node_offset $clock]

  # Clusters within each region
  set regions [dict create]
  foreach leaf $leaves($clock) {
    dict lappend regions [region_of [lindex $leaf 1] [lindex $leaf 2]] $leaf
  }
  set children [dict create]
  set anchors [dict create]
  set index 0
  dict for {region members} $regions {
    dict set anchors $region [region_anchor $region $members]
    foreach group [split_local $members $cluster_fanout $cluster_span] {
      set name ${clock}_cluster_$index
      lassign [centre $group] x y
      move_sinks $group [clock_buffer $name $cluster_master [expr {$x + $offset}] $y NULL]
      dict lappend children $region [input_sink $name]
      incr index
    }
  }
  puts "$clock: $index cluster buffers in [dict size $regions] regions"

  # Region drivers, grouped by the quadrant cell that they fall in
  set size [lindex $grid_levels end-1]
  set parents [dict create]
  dict for {region members} $children {
    lassign [dict get $anchors $region] x y
    set part 0
    foreach share [split_local $members $node_fanout Inf] {
      set name ${clock}_node_[join $region _]_$part
      move_sinks $share [clock_buffer $name $branch_master [expr {$x + $offset}] \
        [expr {$y + $part * $row_height}] NULL]
      dict lappend parents [grid_cell $x $y $size] [input_sink $name]
      incr part
    }
  }
  puts "$clock: [dict size $children] region drivers"
  set children $parents
  set finest $size

  # Quadrant cells and the drivers at the core's centre
  set port_net [[$block findBTerm $port] getNet]
  set pin_y [expr {[[[$block findBTerm $port] getBBox] yMin] / double($dbu)}]
  set root [clock_buffer ${clock}_root $branch_master [expr {$core_x0 + 12}] $pin_y $port_net]
  set quadrant 0
  set next [lindex $grid_levels 1]
  dict for {cell members} $children {
    lassign $cell column row
    lassign [cell_centre $column $row $finest] x y
    set branches [dict create]
    foreach member $members {
      dict lappend branches [grid_cell [lindex $member 1] [lindex $member 2] $next] $member
    }
    set drive [clock_buffer ${clock}_quadrant_$quadrant $branch_master \
      [expr {$centre_x + $offset}] [expr {$centre_y + 2 * $row_height * $quadrant}] $root]
    set part 0
    dict for {branch share} $branches {
      set name ${clock}_node_${finest}_${column}_${row}_$part
      move_sinks $share [clock_buffer $name $branch_master [expr {$x + $offset}] \
        [expr {$y + $part * $row_height}] $drive]
      incr part
    }
    incr quadrant
  }
  puts "$clock: $quadrant quadrant drivers"
}
elapsed "clock tree"

# BALANCE
# Loads differ from cell to cell below the quadrant cells, so the region drivers, clusters
# and leaf drivers are resized in place, one level at a time from the top. Sizes are judged
# on the global route's parasitics with the routing stage's layers and the extraction's
# resistance, since the placement estimate runs straight across the macros and missed
# release-3's channel leaves by up to 0.28 ns.
set ::clock_tree_built 1
read_constraints
extraction_resistance
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
elapsed "global route"
# Leaves at 0.18 ns at ss: route-6's 0.22 read up to 168.7 ps at tt against 150 ps.
set max_leaf_slew 0.18
set max_branch_slew 0.5
set size_quantile 0.75
set buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
# Cell drivers and clusters stay at clkbuf_8 or larger: in route-6 the balance slowed
# clusters by sizing them down to clkbuf_4, and a weak driver turned the estimate's wire
# error into up to 0.5 ns of extracted delay.
set branch_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
  return $worst
}

# Each entry: instance, its input pin, the pins whose mean arrival it sets, and optionally
# other pins whose slew it holds instead (a pad holds the slew at its leaf's input, since
# the leaf's own sinks are the leaf's to hold). Resizing drops
# the estimated parasitics of the nets at the cell, so every entry is set to its n-th size
# at once and estimated, for each n. Each entry then takes the size whose stage delay,
# added to its present input arrival, lands nearest to the target within the slew limit,
# or the size of least slew where none is within it.
proc size_level {entries sizes_of quantile max_slew {target {}}} {
  set inputs [lmap entry $entries { get_property [lindex $entry 1] arrival_max_rise }]
  set trials [dict create]
  foreach step {0 1 2 3} {
    foreach entry $entries {
      set inst [lindex $entry 0]
      set sizes [dict get $sizes_of [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {min($step, [llength $sizes] - 1)}]]]
    }
    estimate_parasitics -global_routing
    set index 0
    foreach entry $entries {
      lassign $entry inst input pins slew_pins
      if {![llength $slew_pins]} { set slew_pins $pins }
      set stage [expr {[mean_arrival $pins] - [get_property $input arrival_max_rise]}]
      dict lappend trials $index [list [[$inst getMaster] getName] \
        [expr {[lindex $inputs $index] + $stage}] [worst_slew $slew_pins]]
      incr index
    }
  }
  set fastest {}
  dict for {index options} $trials {
    set feasible [lmap option $options { expr {[lindex $option 2] <= $max_slew ? [lindex $option 1] : 1e9} }]
    set quickest [tcl::mathfunc::min {*}$feasible]
    if {$quickest >= 1e9} { set quickest [tcl::mathfunc::min {*}[lmap option $options { lindex $option 1 }]] }
    lappend fastest $quickest
  }
  if {$target eq ""} {
    set sorted [lsort -real $fastest]
    set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  }
  set index 0
  set over 0
  foreach entry $entries {
    set best {}
    foreach option [dict get $trials $index] {
      lassign $option name arrival slew
      set error [expr {$slew > $max_slew ? 10.0 + $slew : abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $name $error] }
    }
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 1] >= 10.0} {
      incr over
      puts [format "over the slew limit: %s as %s" [[lindex $entry 0] getName] [lindex $best 0]]
    }
    incr index
  }
  if {$over} { puts "$over of [llength $entries] entries over the slew limit at every size" }
  estimate_parasitics -global_routing
  return $target
}

set sizes_of [dict create]
foreach name $buffer_sizes { dict set sizes_of $name $buffer_sizes }
foreach name $gate_sizes { dict set sizes_of $name $gate_sizes }
set branch_sizes_of [dict create]
foreach name $buffer_sizes { dict set branch_sizes_of $name $branch_sizes }
proc driven {inst} {
  set gate [string match *sdlclkp* [[$inst getMaster] getName]]
  set net [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
  if {$net eq "NULL"} { return [list $inst {} {}] }
  set pins [load_pins $net]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
    -filter "direction==output"]]
  return [list $inst [get_pins [get_full_name $driver]/[expr {$gate ? "CLK" : "A"}]] $pins]
}

proc children {entries} {
  set found {}
  foreach entry $entries {
    foreach pin [lindex $entry 2] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || ![string match *clk* [[$inst getMaster] getName]]} continue
      set entry [driven $inst]
      if {[llength [lindex $entry 2]]} { lappend found $entry }
    }
  }
  return $found
}

foreach clock {core cfg} {
  set level [list [driven [$block findInst ${clock}_root]]]
  set depth 0
  while {[llength [set level [children $level]]]} {
    incr depth
    if {$depth < 3} continue
    set before [lmap entry $level { mean_arrival [lindex $entry 2] }]
    set max_slew [expr {$depth >= 4 ? $max_leaf_slew : $max_branch_slew}]
    set level_sizes [expr {$depth <= 4 ? $branch_sizes_of : $sizes_of}]
    size_level $level $level_sizes $size_quantile $max_slew
    set target [size_level $level $level_sizes $size_quantile $max_slew]
    set after [lmap entry $level { mean_arrival [lindex $entry 2] }]
    puts [format "%s level %d: %.3f to %.3f ns before, %.3f to %.3f ns after, target %.3f" \
      $clock $depth [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
  }
}
elapsed balance

# PADS
# The levels above the leaves differ in length, since the region drivers stand at the
# channel mouths, so sizing alone leaves the leaves of short branches early. A buffer goes
# in front of the highest driver whose every leaf arrives more than pad_window before the
# target, a leaf driver where no branch above it qualifies, and is sized to land the
# latest leaf below it nearest the target while holding the slew at the driver's input.
# In trial size-5e the first round put 112 pads in front of 1,225 leaves, where one pad a
# leaf took 1,268. Each round's pads are legalized and routed before the next round looks
# again, up to four rounds. The target is a high quantile of the leaves' arrivals over
# both clocks.
set pad_window 0.10
set pad_quantile 0.97
set pad_master sky130_fd_sc_hd__clkbuf_2
set pad_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set pad_sizes_of [dict create]
foreach name $pad_sizes { dict set pad_sizes_of $name $pad_sizes }

proc is_leaf {entry} {
  foreach pin [lindex $entry 2] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || ![string match *clk* [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

proc leaves_below {entry} {
  if {[is_leaf $entry]} { return [list $entry] }
  set found {}
  foreach child [children [list $entry]] { lappend found {*}[leaves_below $child] }
  return $found
}

proc leaf_entries {} {
  set found {}
  foreach clock {core cfg} {
    lappend found {*}[leaves_below [driven [$::block findInst ${clock}_root]]]
  }
  return $found
}

# Drivers to pad, each with its latest leaf: the highest drivers below the root whose
# leaves all arrive before limit.
proc early_drivers {entry limit} {
  set leaves [leaves_below $entry]
  set latest {}
  set latest_arrival -1e9
  foreach leaf $leaves {
    set arrival [mean_arrival [lindex $leaf 2]]
    if {$arrival > $latest_arrival} { lassign [list $leaf $arrival] latest latest_arrival }
  }
  if {$latest_arrival < $limit} { return [list [list [lindex $entry 0] [lindex $latest 0]]] }
  if {[is_leaf $entry]} { return {} }
  set found {}
  foreach child [children [list $entry]] { lappend found {*}[early_drivers $child $limit] }
  return $found
}

# Each pad is sized against the sinks of the latest leaf below it, and holds the slew at
# the padded driver's input.
proc pad_entries {pads} {
  lmap pad $pads {
    lassign $pad inst driver input latest
    set input_pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    list $inst [get_pins [$inst getName]/A] [lindex [driven $latest] 2] [list $input_pin]
  }
}

proc arrival_quantile {entries quantile} {
  set sorted [lsort -real [lmap entry $entries { mean_arrival [lindex $entry 2] }]]
  return [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
}

set leaves_all [leaf_entries]
set target [arrival_quantile $leaves_all $pad_quantile]
set pad_count 0
set last_pads [dict create]
foreach round {1 2 3 4} {
  # Every pad of the round is chosen before the first goes in: a new pad drops the
  # parasitics of the net it joins, and the drivers beside it would then read early.
  set early {}
  foreach clock {core cfg} {
    foreach quadrant [children [list [driven [$block findInst ${clock}_root]]]] {
      lappend early {*}[early_drivers $quadrant [expr {$target - $pad_window}]]
    }
  }
  set round_pads {}
  set padded_leaves 0
  foreach item $early {
    lassign $item inst latest
    set input [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_pad_$round
    if {[$block findInst $name] ne "NULL"} { error "pad name $name is taken" }
    lassign [pin_location $input] x y
    set net [clock_buffer $name $pad_master $x [expr {$y + $row_height}] [$input getNet]]
    $input disconnect
    $input connect $net
    lappend round_pads [list [$block findInst $name] $inst $input $latest]
    dict set last_pads $inst [lindex $round_pads end]
    incr padded_leaves [llength [leaves_below [driven $inst]]]
  }
  puts [format "pads round %d: %d pads for %d of %d leaves, target %.3f ns" $round [llength $round_pads] \
    $padded_leaves [llength $leaves_all] $target]
  if {![llength $round_pads]} break
  incr pad_count [llength $round_pads]
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  size_level [pad_entries $round_pads] $pad_sizes_of $pad_quantile $max_leaf_slew $target
  set leaves_all [leaf_entries]
}
# The last pass sizes from the root down, one tree level at a time, since a pad above
# another moves the latest leaf of both.
proc tree_depth {inst} {
  set depth 0
  while 1 {
    set input [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL"} { return $depth }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $depth }
    set inst $driver
    incr depth
  }
}

set by_depth [dict create]
foreach pad [dict values $last_pads] {
  dict lappend by_depth [tree_depth [lindex $pad 0]] $pad
}
foreach depth [lsort -integer [dict keys $by_depth]] {
  size_level [pad_entries [dict get $by_depth $depth]] $pad_sizes_of $pad_quantile $max_leaf_slew $target
}
set leaves_all [leaf_entries]
set arrivals [lmap entry $leaves_all { mean_arrival [lindex $entry 2] }]
puts [format "pads: %d, leaves %.3f to %.3f ns, target %.3f" $pad_count \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
elapsed pads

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
repair_hold $hold_margin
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
