# The half-cycle legs of a finished block: every path that starts at a falling SRAM
# clock, at ss in the functional mode. Its worst slack is how far the low phase of
# clk_core may shrink from the 50% that sign-off assumes. A report for the integration
# notes, not a check: it stops with an error when it finds no such path.
# Inputs: HALF_ODB, HALF_SPEF (the ss extraction), REPORTS_DIR, and the libraries and
# SDC that the Makefile exports.
set reports $::env(REPORTS_DIR)
file mkdir $reports
foreach name {HALF_ODB HALF_SPEF} {
  if {![file exists $::env($name)]} { error "half_cycle_legs: $name $::env($name) is missing" }
}

# DESIGN AT SS
# One corner a session, with the finishing stage's extraction, as sign-off reads it.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_db $::env(HALF_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(HALF_SPEF)

# READ LEGS
# The macros launch read data on the falling edge of their clock, so every path that
# starts there has the low phase of clk_core. Its slack is the low phase's margin.
set macros [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set clock_pins [get_pins -of_objects $macros -filter "name == clk0 || name == clk1"]
if {[llength $macros] != 10 || [llength $clock_pins] != 20} {
  error "half_cycle_legs: [llength $macros] macros and [llength $clock_pins] macro clock pins, not 10 and 20"
}
# Read every figure from the path ends before any report, which frees them.
set falling [find_timing_paths -fall_from $clock_pins -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $falling]} { error "half_cycle_legs: no path starts at a falling macro clock" }
set falling_count [llength $falling]
set worst [lindex $falling 0]
set slack [get_property $worst slack]
set worst_from [get_full_name [get_property $worst startpoint]]
set worst_to [get_full_name [get_property $worst endpoint]]
set rising_count [llength [find_timing_paths -rise_from $clock_pins -path_delay max -group_path_count 1]]
set period [get_property [get_clocks core] period]

# HIGH PHASE
# The other registers that the falling edge of clk_core clocks (the scan lockup latch,
# open while the clock is low) close the high phase: a path into them loses what the
# high phase loses. So does the minimum pulse width of every clock pin.
set falling_cells {}
foreach cell [all_registers -fall_clock core -cells] {
  if {[get_property $cell ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend falling_cells $cell }
}
set high_slack ""
set high_to ""
if {[llength $falling_cells]} {
  set data_pins {}
  foreach cell $falling_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] == 0} { lappend data_pins $pin }
    }
  }
  set into [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $into]} {
    set high_slack [get_property [lindex $into 0] slack]
    set high_to [get_full_name [get_property [lindex $into 0] endpoint]]
  }
}

report_checks -fall_from $clock_pins -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $reports/half_cycle_legs.txt
report_checks -fall_from $clock_pins -path_delay max -group_path_count 200 -format end \
  > $reports/half_cycle_legs_end.txt

# PULSE WIDTHS
report_check_types -min_pulse_width -verbose > $reports/half_cycle_pulse_width.txt

puts [format "half_cycle_legs: %d endpoints from falling macro clocks, worst slack %.3f ns at ss" \
  $falling_count $slack]
puts "half_cycle_legs: worst from $worst_from to $worst_to"
puts "half_cycle_legs: $rising_count paths from rising macro clocks"
puts [format "half_cycle_legs: worst setup slack of every path %.3f ns, to set against sign-off's" [worst_slack -max]]
puts "half_cycle_legs: [llength $falling_cells] other registers on the falling edge of core"
if {$high_slack ne ""} {
  puts [format "half_cycle_legs: worst path into them %.3f ns, to %s" $high_slack $high_to]
}
puts [format "half_cycle_legs: the low phase may shrink by %.3f ns, a high time of at most %.1f%% of %.3f ns" \
  $slack [expr {100.0 * ($period / 2 + $slack) / $period}] $period]
