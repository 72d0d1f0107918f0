route-7 and route-8: the extraction's wire resistance in repair, and the tree's branch sizes
==========================================================================================

Two trials run by hand, stage by stage, in scratch folders at eight threads, from the
scan database that make built with the flow of 280b122 (its sha1 equals that of the
release run's scan database). Both use the routing stage, ECO and finishing stage of
4aa9713. route-7 builds the tree with the clock tree script of dd81a3f (cell drivers
and clusters at clkbuf_8 or clkbuf_16, leaves at 0.18 ns at ss, clock wires at 0.232
ohm/um); route-8 keeps route-6's tree script (280b122) as the control. The sign-off
figures come from ``signoff run --only`` on each final database, each with its own
output folder, not from complete sign-off runs.

Why: route-6's 454 slew pins at ss
-----------------------------------

Read on route-6's final database with the flow's own extraction (OpenROAD's count
equals sign-off's, 454 pins): 112 nets, 84 of them driven by buf_6 repeaters that
repair had spaced 450 to 600 um apart. The SPEF gives those nets 1.9 to 2.2 kohm for
0.21 to 0.24 pF of wire. The flow estimated met1 and met2 at 0.893 ohm/um, the
nominal figure; sign-off's extraction rules at the maximum corner give 1.665 ohm/um
(met3 and met4: 0.157 against 0.232). The nets also detour round the macro columns:
0.46 fF per um of their pins' span, against a median of 0.21 over a sample of 255
other nets of over 300 um. The ECO's repair on extracted parasitics found 159 of the
nets and inserted 11 buffers, all on nets that it then estimated with the nominal
figure, which gave the 3.07 ns of route-6's worst pins.

The flow now estimates with the extraction rules' resistance in routing and in the
ECO (slow corner at the maximum, fast at the minimum), and the routing stage repairs a
second time on the global route that follows its first repair, with a 20% margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7 (new tree)
     - route-8 (route-6's tree)
   * - cts, core leaf arrivals (placement estimate)
     - 2.660 to 3.239 ns, target 3.070
     - 2.699 to 3.210 ns, target 3.060
   * - clock check on a global-route estimate of the cts database, ss
     - core skew 0.790 ns, both clocks 0.898 ns, insertion 3.638 ns
     - core skew 0.850 ns, both clocks 0.971 ns, insertion 3.719 ns
   * - route, first repair round (global route estimate)
     - 689 slew nets found, 640 buffers; 103 violations left
     - 168 violations left
   * - route, second round
     - 1,279 nets at the margin, 954 resized, 340 buffers; 1 violation left
     - 0 left
   * - route, detailed
     - 0 markers; the stage took 40 min
     - 0 markers
   * - eco, before (extracted)
     - setup +0.072, hold ss +0.185, ff +0.004 ns; 2 slew violations
     - setup +0.172, hold ss +0.207, ff -0.009 ns; 2 slew violations
   * - eco, after
     - setup +0.157, hold ss +0.260, ff +0.033 ns; 38 violations
     - setup +0.218, hold ss +0.231, ff +0.020 ns; 179 violations
   * - sign-off slack (--only)
     - passes: setup +0.157 ns, hold +0.041 ns
     - not run
   * - sign-off electrical (--only)
     - 38 pins at ss (worst 1.49 ns), 10 at tt; capacitance passes
     - 179 pins at ss (worst 1.53 ns), 75 at tt; capacitance passes
   * - sign-off clock-pin slew at tt (--only)
     - 4 of 8,505 pins, worst 174.2 ps
     - 27 of 8,505 pins, worst 171.7 ps
   * - own clock check, ss (extracted)
     - insertion 3.265 ns; skew core 0.955, cfg 0.771, both 0.958 ns (fails 0.7)
     - insertion 3.243 ns; skew core 0.920, cfg 0.786, both 0.920 ns (fails 0.7)
   * - own clock check, tt and ff
     - pass
     - pass

The first ECO attempt on route-7 stopped with GRT-0232 in the antenna repair before
detailed routing (719 diodes, 14.6% usage and no overflow after routing). The ECO now
lets that reroute overflow a few edges (``-allow_congestion``), and the detailed
router left 0 markers. The release run started on dd81a3f was stopped in routing for
this (release-1).

Reading
-------

* The slew misses of route-6 are gone before the ECO: 2 violations against 494. After
  the ECO, which removes every signal wire and routes the block again, 38 (route-7) and
  179 (route-8) pins are over, on nets whose new routes detour more than their global
  routes did. The count follows the new routes, not the tree.
* The new tree puts 4 register clock pins over 150 ps at tt against 27 on the old tree
  with the same routing stage. The 4 are one gate clone that the balance sized down to
  sdlclkp_2 (``u_sched.g_pipe[23].u_pipe.u_frame_gate.u_gate_clone_6``, 35 fF of load
  over 90 um).
* Skew at ss stays over 0.7 ns on both trees (0.958 and 0.920 ns). The spread of the
  flops alone is 0.81 ns on route-7: the balance per level leaves leaf groups 0.6 ns
  apart on placement parasitics already, and the clock gates' own pins come 0.15 to
  0.3 ns ahead of the earliest flops.

A touch-up trial
----------------

A scratch script (not in the flow) read route-7's ECO database with its SPEF, set the
one gate clone above to sdlclkp_4, ran repair_design, legalized only the changed
cells and routed only the 17 nets that changed, without removing other wires: the
detailed router finished with 0 markers and no DRT-1231; the whole script took about
6 minutes.
repair_design resized 5 drivers and inserted no buffer; the flow's own count fell
from 38 to 19 pins, with setup +0.16 ns and hold +0.01 ns. Not part of the flow or of
the release run.
