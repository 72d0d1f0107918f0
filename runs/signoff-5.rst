signoff-5: route-6, complete run
================================

``signoff run signoff/bicm.toml -j 8 --record`` on route-6 (flow of 2dd8166, finishing
stage with the dont_touch cells' supplies joined), 31 minutes with the pause revision's
runs and CI on the machine. Figures are in runs/signoff.csv::

    SIGNOFF OPEN bicm (not signed off): 26 passed; open: rtl, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-3 (route-5)
     - signoff-5 (route-6)
   * - setup at ss
     - -0.735 ns, 44 endpoints
     - +0.394 ns
   * - hold, ss / tt / ff
     - -0.382 / -0.357 / -0.234 ns
     - +0.311 / +0.093 / +0.034 ns
   * - port skew at ss, core / cfg
     - 0.551 ns (over 0.5) / passed
     - 0.255 / 0.287 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 528 ps, 235 pins
     - 168.7 ps, 39 of 8,505 pins
   * - slew over 0.75 ns at ss
     - 606 pins, worst 1.38 ns
     - 454 pins, worst 3.07 ns
   * - routing opens, LVS opens, partial parasitics
     - 9 trunk nets
     - none
   * - drc
     - 18 markers (m3.6, m4.4a, npc.2)
     - 0
   * - ports without a buffer
     - 36
     - 0
   * - power at tt on the workload, IR drop
     - 198.7 mW, 0.088%
     - 188.5 mW, 0.088%

The items still open are on signoff/pending: the rtl check's fault (the 'tool:' rows,
with make check-rtl-cones and make check-lockstep standing in, both of which pass on
this netlist), clock-pin slew at tt, and signal slew and capacitance, whose worst pins
are the ECO's clkbuf_1 repeaters (runs/route-6.rst). Every row of route-5's pending list
that this run no longer fails was taken off before it ran.
