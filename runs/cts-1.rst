cts-1: the clock trunk against the stock tree
=============================================

Both trees were built on a placed block without scan chains, six threads, and judged at
ss before derates with the project's clock script on placement parasitics. The stock
tree ran on place-1, the trunk on the placement of route-1 (macro tops 0.58 um above a
routing-tile edge), which has the same netlist.

The stock tree builder, run on both clock ports with clkbuf_4 to clkbuf_16, put the
SRAM clock pins and the 288 clock gates on a macro tree of their own (``Clock net
"clk_core" for macros has 116 sinks``) and left the gated flops behind sdlclkp_1 cells
driving up to 16 flops each. Its core tree spread 1.69 ns, and two clock pins broke the
SDC's 0.75 ns transition limit::

    core  all      7269     1.963     3.655     1.691
    cfg   all      1375     1.910     2.710     0.800
    clock network: 12316 pins, worst slew 0.863 ns, 2 over the SDC's limit

The trunk of the specification was then built by script (flow/cts.tcl), which showed
four things about the tools:

- With ``-clk_nets`` the tree builder moves each listed net's driver to the centre of
  its sinks. The taps must be FIRM while it runs, or every tap lands in its region and
  the hubs drive the whole wire.
- The builder's own root buffer sits beside the tap, so sizing a tap down changes
  nothing. Taps that arrive early get clkbuf_2 delay cells in front of them instead,
  one a pass (eight passes, 386 cells).
- sdlclkp_1 behind 16 flops gave 1.27 ns of slew. The gates are sized to sdlclkp_4 and
  cloned down to six flops each (320 clones), which also brings each gate's delay to
  about 0.35 ns, inside the 0.7 ns budget that the gates' own clock pins share with the
  flops.
- The builder adds three levels below a tap whether it holds 90 flops or 700. Regions
  of at most 100 flops (81 taps) gave the shortest trees.

Trunk and tree, measured the same way:

.. list-table::
   :header-rows: 1

   * - Figure at ss, placement parasitics
     - Stock tree
     - Trunk (cts-1)
   * - core insertion, min to max
     - 1.963 to 3.655 ns
     - 2.012 to 2.655 ns
   * - core skew, flops, gates and SRAM pins
     - 1.691 ns
     - 0.642 ns
   * - skew over both clocks
     - 1.745 ns
     - 0.642 ns
   * - worst clock-network slew
     - 0.863 ns
     - 0.347 ns
   * - setup / hold, before repair
     - -0.95 / -0.26 ns
     - +0.50 / -0.23 ns

The placement estimate takes met3's capacitance from the LEF, which leaves out coupling,
so the trunk is balanced with 0.17 fF/um and 0.12 ohm/um on clock wires instead; with
those figures the registers' arrivals lie within 0.26 ns and every sink within 0.58 ns.
Neither figure has been checked against extraction yet: that needs the routed block.
After repair at both corners (hold margin 50 ps) the stage ends at +0.51 ns setup and
+0.05 ns hold, with 130 trunk buffers, 677 tree buffers, 485 of the builder's dummy
loads and 342 hold buffers (87 s).
