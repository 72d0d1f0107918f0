# Test of slew_violation_pins (flow/reroute.tcl), which the touch-up uses to pick the
# nets that it splits: the pins of a report's max slew section are returned, the
# capacitance section is left out, and a violation line that does not read as pin,
# limit, slew and slack stops the caller. Run by make check-slew-report.
source [file join [file dirname [info script]] ../../flow/reroute.tcl]

set dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $dir
set failures 0
proc expect {label ok} {
  if {$ok} { puts "ok   $label" } else { puts "FAIL $label"; incr ::failures }
}
# Writes TEXT as a report file named NAME in the checks folder and returns its path.
proc report {name text} {
  set path [file join $::dir $name]
  set channel [open $path w]
  puts $channel $text
  close $channel
  return $path
}

set good [report slew_report_good.txt {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
ANTENNA_609/DIODE                       1.50    5.93   -4.43 (VIOLATED)
wire18360/X                             1.50    5.92   -4.42 (VIOLATED)
u_bil.channel1[14]_reg/D                1.50    1.64   -0.14 (VIOLATED)
u_cil.u_bank0.u_macro/wmask0[3]         0.75    0.77   -0.02 (VIOLATED)
u_sched.g_pipe[12].u_pipe.u_frame_gate.u_gate_clone_1/GCLK 1.50 1.51 -0.01 (VIOLATED)

max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
wire18360/X                             0.08    0.32   -0.24 (VIOLATED)
}]
set pins [slew_violation_pins $good]
set expected {ANTENNA_609/DIODE wire18360/X u_bil.channel1[14]_reg/D u_cil.u_bank0.u_macro/wmask0[3]
  u_sched.g_pipe[12].u_pipe.u_frame_gate.u_gate_clone_1/GCLK}
expect "good report: five slew pins in order" [expr {[join $pins " "] eq [join $expected " "]}]

set bad [report slew_report_bad.txt {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
ANTENNA_609/DIODE                       1.50    5.93   -4.43 (VIOLATED)
wire18360/X                             1.50   -4.42 (VIOLATED)
}]
set stopped [catch {slew_violation_pins $bad} message]
expect "bad report stops: $message" [expr {$stopped && [string match "unread violation line*wire18360/X*" $message]}]

set empty [report slew_report_empty.txt "max slew\n\nmax capacitance\n"]
expect "report without violations: no pins" [expr {[slew_violation_pins $empty] eq {}}]

if {$failures} {
  puts "slew_report_test: FAIL ($failures)"
  exit 1
}
puts "slew_report_test: PASS"
