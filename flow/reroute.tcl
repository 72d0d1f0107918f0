# SLEW VIOLATIONS
# Returns the pins of the max slew section of a report that electrical_violations
# (common.tcl) wrote. A violation line that does not read as pin, limit, slew and slack
# stops the caller, since skipping it would leave its net unrepaired without a word.
# tests/flow/slew_report_test.tcl runs it on a good and a bad report.
proc slew_violation_pins {file} {
  set pins {}
  set channel [open $file]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![regexp {VIOLATED} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trimright $line] -> name]} {
      close $channel
      error "unread violation line in $file: $line"
    }
    lappend pins $name
  }
  close $channel
  return $pins
}

# DETAILED ROUTE ON A ROUTED BLOCK
# The router keeps the wires of unchanged nets, but routes such a net again where a
# violation reaches it, and can then stop on one of its pins with no access point
# (DRT-1231; release-7's ECO, on a reset net that it had not changed). A second
# detailed_route in the same session starts from the stopped run's state (release-7's
# retry grew to 27,574 violations), so each try runs in a session of its own on a copy
# of the database. After a stop, the net named loses its wires too and gets a global
# route. Once a try completes, this session routes the same database, which gives the
# same result at the same thread count.
proc detailed_route_changed {label report} {
  set block [ord::get_db_block]
  set copy $::build/${label}_unrouted.odb
  file mkdir $::build/logs
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    write_db $copy
    set log $::build/logs/${label}_route_try_$attempt.log
    set failed [catch {exec env PROBE_DB=$copy PROBE_DRC=$report openroad -no_init -no_splash \
      -exit $::env(FLOW_DIR)/route_probe.tcl > $log 2>@1}]
    set channel [open $log]
    set output [read $channel]
    close $channel
    if {!$failed} {
      puts "detailed route: try $attempt completed in its own session ($log)"
      detailed_route -output_drc $report -verbose 1
      file delete $copy
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
      error "detailed route: try $attempt failed ($log)"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "detailed route: no instance $name after DRT-1231" }
    set net [[$inst findITerm $pin] getNet]
    puts "detailed route: try $attempt stopped on $name/$pin with no access point, so [$net getName] is routed again"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    global_route -end_incremental
  }
  error "detailed route: six tries stopped on pins without access points"
}
