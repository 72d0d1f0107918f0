signoff-2: complete sign-off run of route-4, both modes, every corner
====================================================================

``signoff run signoff/bicm.toml -j 6 --record`` on the final database, netlist and GDS
of route-4 (the ECO stage with its antenna repair only, then the finishing stage and
gds.py), configuration and flow of commit d908f0a. About 22 minutes; drc took 20.
runs/signoff.csv holds its figures. The verdict::

    SIGNOFF FAIL bicm (not signed off): 21 passed; failed: rtl, routing, drc, lvs,
    parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

Passed: lock, design, size, structure, equiv, bench, crossings, placement, antenna,
grid, corners, coverage, power, macros, ir, gatesim (the twelve bench runs on the final
netlist), exceptions, constrained, sdc, mutants, goals. Each failure stands in
signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as traced
   * - routing, lvs, parasitics (opens), drc and routing (min area)
     - 12 clock nets open; 8 m3.6 and 8 m4.4a markers on them
     - the trunk nets with the double-width rule: the router ends them without a marker
   * - slack, setup at ss
     - -0.755 ns, 50 of 21,778 endpoints
     - half-cycle read leg from ``u_bank3`` dout0 to ``u_cil.u_drain.channel``
   * - slack, hold
     - -0.144 ns ss, -0.240 ns tt, -0.173 ns ff; up to 62 endpoints
     - ``u_ldpc`` FIFO scan paths and parity addresses; no hold repair after routing
   * - clocks
     - port skew 0.742 ns (limit 0.5); clock-pin slew at tt 492 ps (limit 150)
     - the tree of route-4 (core skew 1.79 ns by sign-off's count)
   * - electrical
     - 445 slew violations at ss (worst 1.38 ns), 2 at tt; 36 ports without a buffer
     - not repaired after routing
   * - rtl
     - 2 registers and 2 SRAM chip selects differ, 1,572 registers unmatched behind them
     - not found; equiv with the synthesized netlist and gatesim both pass
   * - drc
     - 1 npc.2 marker at (794.50, 2117.78) um
     - not traced

Figures from report.json: die 7,698,371 um2, core 7,581,839 um2, 46,745 placed cells
(against about 36,000 planned: 803 clock-gate copies, hold, repair and antenna cells
on top of the netlist), utilization 46.3%, 4,138 mm of wire, power 198.5 mW at tt of
which the SRAMs' stated 8 mW each make 125.7 mW (an estimate, as the SRAM views are
typical only), static IR drop 0.088% (1.58 mV). The drop is fed over every met5 strap,
since the configuration names no bump or pad positions, so it is a lower bound.
