route-5: the trunk's wide rule on met3 and met4 only
=====================================================

route-4 and route-3 left 12 and 17 clock trunk nets open at their cells' pins. route-5
is route-4's flow (same placement and scan databases, unchanged by content) with one
change in flow/cts.tcl: the double-width rule covers met3 and met4 only, where the trunk
runs, so that the trunk buffers' pins are reached with default wires on met1 and met2.
Tree, route, ECO (antenna repair only), finishing and GDS ran again (eight threads):
detailed routing ended with 0 markers after 14 iterations (33 minutes), 4,139 mm of
wire; antenna repair took three rounds (108, 10, 0 nets). Extracted, the finishing
stage read::

    setup ss  worst slack -0.735 ns
    hold ss   worst slack -0.382 ns
    hold ff   worst slack -0.234 ns
    tns max -19.21

The change helped little: signoff-3 still finds 9 trunk nets open (clk_core and clk_cfg
between the pin and the root buffer, the root, hub and several SRAM branch nets), each
with a Min_Area marker at the open end. Taking the rule off the trunk altogether is the
next trial. The project's clock check on this layout: core insertion 3.85 ns and skew
1.38 ns at ss (0.86 ns at tt; ff passes), 50 clock pins over the SDC's slew limit at
ss; cfg 3.44 ns and 0.61 ns.

.. image:: route-5-layout.png

*Final layout of route-5, drawn by scripts/layout_png.py: SRAMs dark, fillers grey,
each unit's cells in its own colour.*
