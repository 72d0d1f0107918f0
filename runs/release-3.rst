release-3: release 1.0, make signoff from a clean checkout
=========================================================

One ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the default) in a fresh
clone of 53787e6 with an empty build folder, from 09:48 to 12:25 UTC on 2026-12-26.
It built both revisions from the RTL to GDS, ran the project's own checks on both,
ran the sign-off command on both inside make with ``--record`` (signoff-10,
signoff-pause-6; they wrote runs/signoff.csv in the clone), and wrote the hand-off
views of both (views-4, views-pause-3; check-views passes on both). The release bars
then ran on the same build in the same clone, one run for each configuration:
``signoff run signoff/bicm.toml --release`` (signoff-11) and the same for
bicm_pause.toml (signoff-pause-7), each with its own output folder, since signoff
refuses ``--release`` together with ``--record`` (release-2).

A first start of the same command from a clean clone of 44d9c17 (release-3a) was
stopped by hand in placement, about ten minutes in, once signoff-9 had shown that the
pending slew rows no longer held and would fail both sign-off runs; their removal is
the only change from 44d9c17 to 53787e6, and the run began again from an empty build.

53787e6 differs from release-2's 4aa9713 in the touch-up stage after the ECO
(flow/touch.tcl, make touch), a comment in flow/cts.tcl, the pending rows and the
documents. The stages up to the ECO equal release-2's: scan.odb, cts.odb, route.odb
and eco.odb are byte for byte release-2's (cmp), and touch.odb byte for byte that of
the trial touch-2 (runs/touch-2.rst).

Stages (base)
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan
     - 24 s, 12 s
     - 31,906 cells
   * - place, scan
     - 9.7 min, 1.8 min
     - 8 chains, 8,504 flops
   * - cts
     - 5.9 min
     - as release-2
   * - route
     - 37 min
     - as release-2 (identical database)
   * - eco
     - 38 min
     - as release-2: after it, setup +0.157, hold ss +0.260, ff +0.033 ns, 38 slew
       violations in the flow's extraction
   * - touch
     - 6.0 min
     - one gate clone to sdlclkp_4, 5 cells resized, 6 long nets split, 3 inputs of
       one a222oi_1 buffered, 25 hold buffers; 83 nets rerouted; setup +0.158, hold
       ss +0.262, ff +0.031 ns; 0 slew or capacitance violations
   * - finish, gds
     - 72 s, 13 s
     - setup +0.158, hold ss +0.262, ff +0.031 ns (the flow's extraction)
   * - pause ECO, gds
     - 11.8 min, 15 s
     - 19 spares used, 3 diodes added; the flow read the pause input's hold at ff as
       -0.009 ns (sign-off: +0.035 ns)

Stage times are longer than release-2's for eco and the pause ECO, and shorter for
place and cts; trial runs shared the machine in both runs (refac-1 during this one).

Own checks
----------

On the base: check-ports, check-xsim, check-scan (aligned and cfg_late), check-floorplan
(clean), check-rtl-cones (41 points proved) and check-lockstep (26 signals equal in
102,692 cycles) pass; check-views passes. check-clocks fails at ss: skew 0.936 ns
core, 0.771 ns cfg, 0.954 ns over both clocks against 0.7 ns; insertion 3.246 ns at
ss; tt (0.531 ns over both) and ff (0.338 ns) pass. On the pause revision the same
own checks pass but for the clock check (0.954 ns over both clocks at ss), and
check-views passes. make signoff exited 2 on that clock check alone, in both
revisions' branches; it stands in signoff/pending.

Sign-off
--------

signoff-10 (base, ``--record``, inside make): SIGNOFF OPEN, 28 checks passed; open:
rtl (the 'tool:' rows: 1,574 registers and 13 macro inputs, the same as signoff-6,
again with signoff 1.6d). Setup +0.158 ns at ss; hold +0.353 ns ss, +0.132 ns tt,
+0.065 ns ff; port skew 0.327 ns core and 0.256 ns cfg at ss; clock-pin slew at tt
133.7 ps, 0 of 8,505 pins over 150 ps; slew at ss 0 pins over (worst 0.694 ns, an
SRAM address pin), capacitance and fanout pass; 46,652 placed cells; 190.0 mW at tt;
IR drop 0.088%; DRC and LVS pass; 0 opens and 0 antenna violations.

signoff-pause-6 (pause revision, ``--record``, inside make): SIGNOFF OPEN, 29 checks
passed; open: rtl (938 registers, 13 macro inputs). Setup +0.158 ns; hold +0.260 ns
ss, +0.066 ns tt, +0.035 ns ff (e_pause to pause_pin_reg); frozen items pass with 1
cell added and 0 moved; slew, clock-pin slew and capacitance pass.

signoff-11 (base, ``--release``, 12:07 to 12:39 UTC, started once signoff-10 had
ended, while make's pause branch still ran): SIGNOFF FAIL with 29 checks
passed, the record among them (16 figures equal to runs/signoff.csv); failed: rtl
alone, the 'tool:' rows, which the release bars do not accept. signoff-pause-7 (pause
revision, ``--release``, 12:27 to 12:59 UTC): SIGNOFF FAIL with 30 checks passed
(frozen, goals and the record's 17 figures among them); failed: rtl alone. DRC took
about 30 minutes of each run.

Where the skew at ss comes from
-------------------------------

A scratch copy of scripts/check_clocks.tcl that also writes each sink's arrival and
place read release-3's final database at ss (same extraction, same result: 0.954 ns
over both clocks). Of the 9,232 sinks, the 8,505 flop clock pins lie between 2.452
and 3.246 ns, but 98% of them between 2.633 and 3.148 ns (first and 99th percentile).
The 707 clock gates' own pins come at 2.292 to 2.613 ns, and they are 645 of the 652
sinks earlier than 2.546 ns, the latest arrival less 0.7 ns; they sit in the upper
middle of the block (x 900 to 1,500 um, y 2,100 to 2,700 um), where u_sched and u_regs
are. The late end is 456 sinks over 3.0 ns, most of them in the band at y 1,500 to
1,800 um (154 at x 2,100 to 2,400 um, 112 at x 300 to 600 um). Any window of 0.7 ns
leaves at least 366 sinks outside. Without the gate pins the spread is 0.80 ns (flops
and SRAMs). Meeting 0.7 ns therefore needs each gate's pin no more than 0.7 ns before
the latest sink. Since a gate's flops follow its pin by the gate's own delay (0.15 to
0.3 ns), the gated flops must then lie within about 0.4 to 0.55 ns of the latest
sink, and the ungated flops with them: a tighter balance of every leaf than the
0.52 ns that 98% of the flops span now, with the late band brought in. Both are
changes to the tree stage, which this run did not make.

Weaknesses seen
---------------

* The pause input's hold at ff is the revision's worst hold: +0.035 ns in sign-off,
  -0.009 ns in the flow's own timing of the pause ECO, as in release-2.
* The touch-up stage splits a net only where repair_design leaves it over the limit
  on extracted parasitics; its halfway point is a placement, not a routed midpoint, so
  a net that detours unevenly can still be over after it. None was in this run.
