signoff-1: the first complete sign-off run, on route-3's layout
================================================================

``signoff run signoff/bicm.toml -j 6 --record`` ran on the layout of route-3 after the
ECO stage had repaired its antennas only (``ECO_REPAIR_TIMING=0``: the timing repair of
that stage, with the incremental global router, had not ended after 36 minutes and was
stopped), then the finishing stage and the GDS (flow of commit 924df5a with the fixes
to the stage summaries). It took 84 minutes, 83 of them in drc. The verdict::

    SIGNOFF FAIL bicm (not signed off): 13 passed; failed: gatesim, equiv, rtl,
    structure, crossings, grid, routing, power, ir, drc, lvs, parasitics, slack,
    clocks, electrical, sdc

Seven of these (rtl, structure, crossings, equiv, power, ir, gatesim) could not run
at all, which counts as a failure. drc found 26 broken rules, nearly all on li1 and
met1 where the misplaced SRAMs (below) overlapped standard cells in the GDS, for
example ``li.3``: 53,515 markers.

What each failure showed, and what followed:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``, ``gatesim``
  could not read the final netlist: ``Cannot add cell `\cfg_gate_tap_0' because a
  signal with the same name was already created``. The clock-tree script named each
  trunk buffer and the net it drives alike. The same clash left 114 clock nets without
  parasitics (``parasitics``) and is the likely reason for the 17 clock nets that
  ``routing`` found open. The tree stage now names the net ``<buffer>_net``.
- ``lvs`` (gds/cells): the five flipped SRAMs lay one macro height below their places:
  KLayout's DEF reader takes the SRAM from its GDS by name, with no FOREIGN statement,
  and mirrored it about the DEF corner. flow/gds.py now moves each SRAM instance onto
  its DEF outline and checks it.
- ``grid`` and ``routing`` (a VDD to VSS short on met4 at 430.1, 2194.7 um): the
  placement's repair had used a probe cell (``sky130_fd_sc_hd__probec_p_8``, named
  ``wire1500``), whose met4 shapes touch a VSS stripe. The placement stage now applies
  the same don't-use list as synthesis (it also held eight probe_p_8 and four
  clkdlybuf4s18_1).
- ``routing`` (1,360 Min_Area markers on met3, 19 on met4): the ECO stage extracted
  parasitics before it wrote its database, which drops the router's patches. It now
  writes first.
- ``electrical`` (12,673 slew and 307 capacitance violations at ss) and ``slack``
  (setup -5.06 ns at ss, 215 of 21,295 endpoints): placement and repair estimated wires
  from the LEF (0.078 fF/um on met2) where extraction gives 0.19 fF/um, so repair left
  long nets under-driven; 17 nets also took detours of 2 to 3 mm through the strip
  between ``u_par_e``/``u_par_o`` and the core edge.
- ``clocks``: clock-pin slew at tt up to 345 ps against 150 ps (472 of 8,337 pins),
  mostly flops behind clock gates whose copies drove flops a few hundred um apart.
- ``sdc``: the scan ports' functional-mode delays had no port budget; the
  configuration now gives them half the core period, as the functional SDC sets them.
- ``antenna`` passed, but with a note that the SRAM inputs were not checked for want of
  ANTENNAGATEAREA: the configuration now names the run-time LEF that carries it.

The changes above, and a placement with wires estimated from extraction, are run in
route-4.
