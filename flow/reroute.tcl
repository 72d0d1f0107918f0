# DETAILED ROUTE ON A ROUTED BLOCK
# The router keeps the wires of unchanged nets, but routes such a net again where a
# violation reaches it, and can then stop on one of its pins with no access point
# (DRT-1231; release-7's ECO, on a reset net that it had not changed). That net loses its
# wires too, gets a global route, and routing starts again, at most five times.
proc detailed_route_changed {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
      error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "detailed route: no instance $name after DRT-1231" }
    set net [[$inst findITerm $pin] getNet]
    puts "detailed route: $name/$pin has no access point, so [$net getName] is routed again"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    global_route -end_incremental
  }
}
