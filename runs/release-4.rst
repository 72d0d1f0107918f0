release-4: a release attempt with the names kept and the new tree, which the ECO undoes
======================================================================================

release-4 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
fbcc7f2 at eight threads (16:03 to 18:18 UTC). It was to be release 1.1. It is not:
the base's sign-off fails, make signoff fails on four own checks, and the pause
revision's ECO stopped before its sign-off. The release bars (``--release``) were not
run, since the build already fails on items that no pending row covers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis
     - 52 s
     - 32,314 cells, 8,658 flops
   * - placement
     - 788 s
     - 0.14 ns of setup and 0.06 ns of hold slack with ideal clocks; the scan
       database is byte for byte trial-1's
   * - scan, tree
     - 147 s, 906 s
     - 1,719 pads; on the global-route estimate 0.386 ns over the sequential sinks
       of both clocks, insertion 3.861 ns
   * - route
     - 2,006 s
     - extracted: 0.540 ns, insertion 3.404 ns core and 3.355 ns cfg
   * - ECO, touch-up
     - 1,742 s, 427 s
     - extracted: 1.182 ns after the ECO, 1.092 ns after the touch-up
   * - finish, GDS
     - 61 s, 15 s
     -

What passed
-----------

The sign-off rtl check passes on the final layout: 8,698 of 8,698 register next
states, 8,658 clocks and resets, 590 of 590 macro inputs and 99 of 99 outputs
proved equal to the RTL (signoff-12). So do lock, design, size, bench, equiv,
coverage, mutants, gatesim, crossings, grid, antenna, placement, macros, parasitics,
corners, power (196.7 mW at tt on the workload, 29.0 mW of it in the clock), IR
drop (0.088%), routing, constrained, exceptions, sdc, LVS, DRC and goals. Register
clock-pin slew at tt is 137.9 ps (0 of 8,667 pins over 150 ps). Of the own checks,
check-rtl-cones (41 points), check-lockstep (102,692 cycles), check-scan (8 chains,
8,666 flops, both clock alignments) and check-xsim pass, and check-clocks passes at
tt (0.635 ns) and ff (0.395 ns).

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - sign-off structure
     - 3 [[allow]] names that match no finding
     - The three outputs that never leave reset (``w_req_pipe[5]``,
       ``s_axil_bresp[0]``, ``s_axil_rresp[0]``) now come from their registers, so
       the allow entry for constant outputs named nothing. Removed in 16fae93; on
       this layout ``signoff run --only structure`` then passes 7 of 7.
   * - check-ports, check-views
     - the same three outputs
     - Listed as tied and untimed. The lists follow the netlist in 2744f66; on this
       layout check-ports and check-views then pass.
   * - sign-off slack
     - -0.258 ns at ss (``u_cil.u_bank1`` dout1[12] to ``u_cil.u_writer.channel[44]``),
       2 of 22,161 endpoints
     - after the ECO's reroute (the ECO stage read -0.159 ns before it)
   * - sign-off electrical
     - slew: 28 pins over at ss, worst 1.689 ns on ``touch_split_net_730106``
     - after the ECO's reroute: 65 slew or capacitance violations before the ECO,
       215 after it, 165 after the touch-up's own repair
   * - sign-off clocks
     - port skew at ss: core 0.830 ns (at most 0.5), 34 of 130 port registers
     - the east channel's region driver, below
   * - check-clocks at ss
     - 1.092 ns over the sequential sinks, insertion 3.977 ns, 7 network pins over
       the slew limit
     - the same
   * - check-floorplan
     - utilization 46.6% (44 +- 2.5)
     - 1,719 pads and 162 more flops; 49,668 placed cells (46,652 in release-3)
   * - pause ECO
     - stopped at the filler check (DPL-0033, padding of ``_22077__1`` and
       ``_22082__6``)
     - the base's ECO stage put diode ``ANTENNA_3618`` into the two-site gap
       between these two conb_1 cells, which the padding keeps free. The base's
       finishing stage checks placement without the padding, so only the pause
       ECO, which sets it, sees this. The pause revision has no sign-off in this
       run

The ECO undoes the tree
-----------------------

Routed, the tree held 0.540 ns over the sequential sinks of both clocks at ss, within
the 0.6 ns aimed at. The ECO stage destroys every signal and clock wire and routes the
whole block again from the guides of an incremental global route (flow/eco.tcl, since
route-4's DRT-1231). After it, 169 sinks came up to 0.79 ns later, all in the channel
between ``u_bank2`` and ``u_bank3`` under leaves 296 to 303 and 566 to 572. Their
region driver's net was routed three times as long::

                                 route.odb           eco.odb
   core_node_east_3_1 load       0.187 pF, 5 pins    0.621 pF, 6 pins
   its delay, output slew        0.546, 0.301 ns     0.956, 0.932 ns
   core_cluster_194 delay        0.438 ns            0.765 ns
   u_cil.u_drain.buffer[1][14]   3.270 ns            4.061 ns

The same reroute put 757 diodes on in its first antenna round (495 violations) and
left the data nets of that channel with slews up to 5.9 ns, which the touch-up could
not all mend.

A trial on release-4's route database (eco-5) kept the clock nets' wires and
destroyed only the signal wires before the reroute. The detailed router stopped at
once with DRT-1231 (no access point, ``u_cil.u_bank0.din0[13]`` beside
``net20617``), as route-4 had, so the clock wires cannot simply stay.

Not done
--------

* The release bars, as above.
* The pause revision's sign-off and views.
* The padding check on the base: loaded with the padding set, release-4's route
  database passes check_placement and its ECO, touch-up and final databases fail on
  the same two tie cells.
* A rerun of make signoff from 16fae93, which would clear the three configuration
  failures but not the ECO's damage.
