signoff-pause-1: the pause revision, stopped in drc
===================================================

``make pause-signoff`` on eco-pause-2 (the pause ECO on route-6's final database, flow
of 2dd8166). The own checks passed on the pause netlist and database (port structure,
four-state reset simulation, scan shift through all eight chains with the spare flop
renamed ``pause_pin_reg``, floorplan), except the clock check at ss, whose figures
equal the base's since the ECO leaves the tree as it is. frozen and goals' inputs
passed (1 cell added, the renamed flop; 0 moved). The run was stopped in drc after
two faults had shown:

* ``gds/cells``: all ten SRAMs off their places in the GDS. The pause revision's GDS
  target named the SRAM LEF by its absolute path, so KLayout placed the macros from
  the LEF, and gds.py, which moves a macro read by name onto its DEF outline, moved
  them off it. The target now streams the GDS exactly as the base's (bb21f34).
* ``hold/func/ff_n40C_1v95``: -0.005 ns from ``e_pause`` to ``pause_pin_reg/D``, one
  endpoint. The ECO's three spares of delay gave +0.043 ns in the flow's timing, whose
  port driver and derates differ from sign-off's. It stands on signoff/pending; one
  more spare inverter pair on that path is the fix.

The other failures were the base's (rtl, clock-pin slew at tt, signal slew and
capacitance), which had no rows of the pause configuration yet, so they read FAIL
instead of OPEN. Rows for them were added before signoff-pause-2.

signoff-pause-2, the full run that followed with the GDS streamed as the base's and the
pause configuration's pending rows in place, ends::

    SIGNOFF OPEN bicm_pause (not signed off): 26 passed; open: rtl, slack, clocks, electrical

frozen (1 cell added, the renamed flop; 0 moved or removed), goals, DRC and LVS pass.
The slack item is the pause input's hold at ff above; the rest are the base's.
