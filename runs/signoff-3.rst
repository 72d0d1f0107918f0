signoff-3: complete sign-off run of route-5, both modes, every corner
====================================================================

``signoff run signoff/bicm.toml -j 8 --record`` on the final database, netlist and GDS
of route-5, with signoff/pending as signoff-2 left it. About 21 minutes; drc took 19.
runs/signoff.csv now holds its figures. The verdict::

    SIGNOFF OPEN bicm (not signed off): 21 passed; open: rtl, routing, drc, lvs,
    parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

Every failed item matched a row of the pending list, whose figures now follow this
run. Against signoff-2:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-2 (route-4)
     - signoff-3 (route-5)
   * - open trunk nets (routing, lvs, parasitics)
     - 12
     - 9
   * - Min_Area markers, met3 / met4 (routing and drc)
     - 8 / 8
     - 13 / 4
   * - setup at ss
     - -0.755 ns, 50 endpoints
     - -0.735 ns, 44 endpoints
   * - hold, ss / tt / ff
     - -0.144 / -0.240 / -0.173 ns
     - -0.382 / -0.357 / -0.234 ns
   * - port skew (limit 0.5 ns)
     - 0.742 ns, 73 of 129 registers
     - 0.551 ns, 17 of 129
   * - clock-pin slew at tt (limit 150 ps)
     - 492 ps, 235 pins
     - 528 ps, 235 pins
   * - slew violations at ss / tt
     - 445 / 2
     - 606 / 5
   * - rtl, ports without a buffer, npc.2
     - unchanged
     - unchanged

Passed: lock, design, size, structure, equiv, bench, crossings, coverage, placement,
antenna, grid, corners, power, macros, gatesim, constrained, exceptions, sdc, ir,
mutants, goals. Figures: 46,883 placed cells, utilization 46.3%, 4,142 mm of wire,
power 198.7 mW at tt (SRAMs 125.7 mW, an estimate), static IR drop 0.088% (1.58 mV,
fed over every met5 strap, so a lower bound), clock latency 3.28 ns and skew 1.37 ns
by sign-off's count.
