Integration of bicm
===================

bicm is one flat sky130hd block of 2,435.70 x 3,160.64 um with 233 signal pins on
its four edges and its supplies on met5 straps that cross the whole block. It runs
from two related clocks, ``clk_core`` at 12.152 ns and ``clk_cfg`` at twice that,
and every port is registered at a flip-flop inside. The chip places it as a hard
macro from the views that ``make views`` writes.

Release 1.4 is release-14, one ``make signoff`` from a clean checkout of 8b82b24 in one
pass (runs/release-14.rst), which signed off both revisions, and the release bars
passed on both. Its sign-off figures are given where stated below; the view tables and
arc ranges are still views-9's from release-11 and were not read again from
release-14's views.

Figures below name their run. release-11 is the release run of release 1.3, one
``make signoff`` from a clean checkout of 0dd5fb6 in two passes (runs/release-11.rst),
which built both revisions and ran the project's own checks; its clock figures come
from the project's clock check. signoff-27 is the base's sign-off in its second pass
and views-9 the base's hand-off views. release-8 (release 1.2), with signoff-18 and
views-7, release-5 (release 1.1), with signoff-15 and views-5, and release-3
(53787e6, release 1.0), with signoff-10, signoff-pause-6, views-4 and views-pause-3,
are named where a figure was not measured again.

Views
-----

``make views`` reads the finished block of a build folder (``VIEWS_DIR``, by default
build/bicm) and writes into its ``handoff`` folder. Nothing is rebuilt. A session of
OpenROAD runs for each corner and each mode, so that each model sees one corner
only. ``make check-views`` then checks the views against each other and the
database, and ``SHA1SUMS`` is written only when that check passes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bicm.gds``
     - the finished layout, copied
   * - ``bicm.lef``
     - abstract with every signal pin and the VDD and VSS straps as pins, and li1 to
       met5 blocked in full
   * - ``bicm.v``
     - netlist without supply ports, fillers and taps left out
   * - ``bicm_pwr.v``
     - netlist with VDD and VSS, taps kept and fillers left out
   * - ``bicm_ss.spef``, ``bicm_tt.spef``, ``bicm_ff.spef``
     - extracted with the max, nominal and min rules of the kit
   * - ``bicm_ss.lib``, ``bicm_tt.lib``, ``bicm_ff.lib``
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``bicm_func.sdc``, ``bicm_shift.sdc``
     - each mode's constraints as the flow reads them, written out at ss

The abstract blocks each layer in full because the block uses every layer up to met5
across its outline. Blocked shape by shape it came to 32 MB (719,867 rectangles)
against 53 kB.

The timing models are for functional mode, with ``test_mode`` and ``scan_en`` held at
0. They are written from the functional SDC without its driving cells, because the
writer counts a port's driving cell into every arc from that port and the chip's own
driver would then be counted twice. At ss the driver added 64 to 66 ps to every clock
tree and clock-to-output arc. The models carry no derate, uncertainty or port delay.
Setup and hold are single values, and clock-to-output is a table over the load that
holds the late arrival only, so hold at the chip is best checked once with the
netlist and SPEF of the same corner.

The mode SDCs refer every port delay to the clock pin of one named register, the one
whose arrival lies nearest the mean of its clock. They are for timing the block on
its own with its netlist and SPEF, not for the chip.

Pins
----

Every pin sits at the die edge, with met3 pins of 0.80 x 0.30 um on the west and
east edges and met2 pins of 0.14 x 0.485 um on the north and south edges. Each group
on the west and east edges enters through a channel between the macros, and the
north and south pins sit over the centre column, as the specification's floorplan
section explains.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - met3
     - ``w_bb_*``, ``w_req_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - 53
     - y 1,515.38 to 1,643.22
   * - east
     - met3
     - ``e_cell_*``, ``e_pause``
     - 52
     - y 1,535.78 to 1,605.14
   * - north
     - met2
     - ``s_axil_*``, ``fs_strobe``
     - 110
     - x 743.59 to 1,692.11
   * - south
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - x 743.59 to 759.23

``clk_core`` and ``clk_cfg`` enter 1.36 um apart on the west edge, at y 1,591.54 and
1,592.90 um.

Clocks
------

The chip must give ``clk_cfg`` as ``clk_core`` divided by two, with its rising edges
on every other rising edge of ``clk_core``. The block times every path between the
two clocks with both edges aligned at its pins, so any skew between the two pins
comes straight off those paths.

The port budgets of the interface document count from the mean clock arrival at
the block's registers. The chip must therefore balance its tree so that the block's
registers clock with its own, which means giving each clock pin its edge earlier by
the block's mean insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean arrival (ns)
     - ``clk_cfg`` mean arrival (ns)
   * - ss
     - 2.967
     - 2.999
   * - tt
     - 1.678
     - 1.667
   * - ff
     - 1.117
     - 1.103

These are from views-9 (release-11's second pass), mean arrivals at the registers
counted from an ideal edge at the pin, as the view script logs them. Release-8's
views-7 gave 3.047 and 3.083 ns at ss, release-5's views-5 2.974 and 3.068 ns, and
release-3's views-4 2.753 and 2.740 ns.

The project's clock check measures insertion and skew over the sequential sinks (flop
and latch clock pins, the SRAMs' ``clk0`` and ``clk1``), before derates and with the
SDC's driver at the pin. A clock gate's own pin is a node of the tree, and its enable
is timed by the gate's setup and hold checks. The limits are 3.5 ns of insertion and
0.7 ns of skew, per clock and over both clocks, since the SDC times ``clk_cfg`` as
``clk_core`` divided by two with their edges aligned at the pins. The figures below
are release-11's (make signoff from a clean checkout, runs/release-11.rst). Insertion
and skew are met at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sequential sinks, first to last (ns)
     - Skew (ns)
     - Gate pins (ns)
     - Gate enables, worst setup and hold slack (ns)
   * - ``clk_core``
     - ss
     - 2.775 to 3.269
     - 0.495
     - 2.437 to 2.903
     - 0.553, 2.132
   * - ``clk_core``
     - tt
     - 1.578 to 1.868
     - 0.290
     - 1.381 to 1.623
     - 6.297, 1.066
   * - ``clk_core``
     - ff
     - 1.046 to 1.241
     - 0.195
     - 0.919 to 1.076
     - 8.402, 0.642
   * - ``clk_cfg``
     - ss
     - 2.817 to 3.287
     - 0.470
     - 2.445 to 2.979
     - 15.249, 1.761
   * - ``clk_cfg``
     - tt
     - 1.577 to 1.823
     - 0.247
     - 1.388 to 1.668
     - 19.630, 0.860
   * - ``clk_cfg``
     - ff
     - 1.042 to 1.206
     - 0.165
     - 0.924 to 1.109
     - 21.305, 0.533

Over both clocks together the skew is 0.512 ns at ss, 0.291 ns at tt and 0.200 ns at
ff, and the worst clock network slew at ss is 0.487 ns with no pin over the SDC's
0.75 ns on clock paths. The earliest sequential sink at ss is
``u_bch.remainder[80]_reg`` and the latest ``u_regs.g_context[26].u_context.mux[0]_reg``.
Release-8 spread 0.528 ns over the same sinks at ss, release-5 0.464 ns and release-3
(release 1.0) 0.801 ns; release-4's ECO took its tree from 0.540 to 1.092 ns
(runs/release-4.rst).

Port timing
-----------

The models give the following ranges over all ports, rise and fall, from the clock
pin of each port's clock. Clock-to-output is read at 10 fF. Hold is positive and
setup mostly negative because every port register sees its clock one insertion delay
after the pin.

.. list-table::
   :header-rows: 1

   * - Corner (views-9, release-11)
     - Clock-to-output (ns)
     - Setup (ns)
     - Hold (ns)
   * - ss
     - 4.033 to 6.921
     - -2.225 to 0.482
     - 0.867 to 2.308
   * - tt
     - 2.194 to 3.786
     - -1.296 to 0.018
     - 0.489 to 1.327
   * - ff
     - 1.449 to 2.496
     - -0.892 to -0.069
     - 0.300 to 0.908

The AXI4-Lite ports are timed against ``clk_cfg`` and the rest against ``clk_core``,
except that the scan chains that start or end on ``clk_cfg`` flops give ``scan_in[7]``,
``scan_out[6]`` and ``scan_out[7]`` arcs to ``clk_cfg``. The longest clock-to-output
is ``scan_out[4]``. Ports without any arc are the unread inputs (``e_pause`` in the
base revision, address bits 1 and 0, ``s_axil_wdata[31:26]``) and ``test_mode`` and
``scan_en``. ``w_req_pipe[5]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` never
leave their reset value of 0, but since release-4 they come from their registers and
have clock-to-output arcs like the other outputs.

Resets and test controls
------------------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the chip can drive them from any
reset source without timing the release. The models give each reset a setup arc,
which is the block's own bound of 6 ns from the pin to its synchronizer, and no
hold arc.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - the parity memories are cleared for 240 cycles before the first request
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - every context reads zero, so no pipe is enabled until software writes one

The two resets need no order. Each one acts alone as the interface document's
section on clocks and resets describes, and the bench runs each alone and both
together at these lengths. At power-up both must be low for at least their minimum
lengths with both clocks running, since the lengths count clock cycles.

``test_mode`` and ``scan_en`` must be low in functional operation. In shift mode
both clocks run at 40 ns with aligned edges, both resets are held high, and the
eight chains run from ``scan_in`` to ``scan_out`` on the south edge.

Refresh pause
-------------

``e_pause`` comes from the frame builder on the east edge with the east budget of
5.5 ns. The base revision ignores it: no logic reads it, and its models have no arc
and no load on it. In the pause revision, while it is high, the cell
writer holds on its current cell and the parity accumulator stops after its current
entry, as the specification's section on ECO readiness describes. The chip should connect it in both revisions, so that
one chip netlist serves either.

The pause revision's views come from its own build folder, with ``e_pause`` taken out
of the untimed ports, for example::

    make views VIEWS_DIR=build/bicm_pause VIEWS_UNTIMED='w_req_pipe[5] s_axil_bresp[0] \
      s_axil_rresp[0] s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1] \
      s_axil_wdata[26] s_axil_wdata[27] s_axil_wdata[28] s_axil_wdata[29] s_axil_wdata[30] \
      s_axil_wdata[31] test_mode scan_en'

Power
-----

The block's supply pins are its met5 straps, which run the full width of the die and
end at its west and east edges, so the chip's grid joins them there. Inside, met4
stripes between the macros join the straps to the met1 rails, and the straps drop
straight onto each SRAM's met4 ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - Straps
     - First strap, y (um)
   * - VDD
     - met5
     - 3.2
     - 54.4
     - 57
     - 63.68
   * - VSS
     - met5
     - 3.2
     - 54.4
     - 58
     - 36.48

release-14's base sign-off found 190.1 mW at tt on the workload, 25.3 mW of it in the
clock and 125.7 mW in the SRAMs (an estimate), and the same static IR drop of 0.088%.
signoff-27 (release-11) found 194.1 mW at tt on the workload, 29.9 mW of it in the
clock and 125.7 mW in the SRAMs, and a static IR drop of 0.088% (1.58 mV on VSS,
1.56 mV on VDD), with the supply fed at every met5 strap; release-8 (signoff-18)
found 195.2 mW, release-5 (signoff-15) 196.1 mW and release-3 (signoff-10) 190.0 mW. The chip can reach the straps only at the two edges,
so the drop there will be larger and this figure is a lower bound. The specification's limit is 2.5%
per rail, and the chip's own drop adds to the block's.

SRAM views
----------

The ten sky130_sram_2kbyte_1rw1r_32x512_8 macros have only a typical Liberty view
(TT, 1.8 V, 25 C), which the flow reads at every corner. The SDCs give them twice the
cell derate (0.90 early, 1.10 late) to cover that. The following figures are
therefore estimates:

* every timing path through a macro, at every corner, among them the cell drain's
  read leg, now registered at each bank's pins
* the SRAMs' share of the 194.1 mW at tt (signoff-27), and with it the IR drop
* the load of the SRAM clock pins on the tree at ss and ff, and so the clock figures
  at those pins

No port arc in the models passes through a macro, since every port is registered at
a flip-flop. They depend on the SRAM view only through the clock tree.

Open items
----------

Both revisions of release-14 are signed off, as were those of release-11. Two items
stand in signoff/pending with their figures: the bank rate, and the placed-cell
count over the first planned size. These matter at the chip:

* The port arc ranges above are views-9's. Against views-7 (release-8), the longest
  clock-to-output at ss is 0.62 ns longer (6.921 against 6.302 ns); ``scan_out[4]``
  sets it in both, and the longest functional output is ``w_bb_tready`` at 5.576 ns
  (read from bicm_ss.lib with the view check's parser, at 10 fF).
  The hold range is 0.05 to 0.16 ns lower at ss.
* Port skew at the registers passes at every corner (0.229 ns core and 0.202 ns cfg at
  ss in release-14; 0.185 and 0.267 ns in signoff-27), and so does clock-pin slew at tt
  (118.3 ps in release-14, 0 of 8,667 pins over 150 ps; 147.4 ps in release-11).
* The pause revision's worst hold at ff is +0.037 ns
  (``u_bil.u_drain.port_position[23]_reg``, signoff-pause-17), as in the base. Its
  pause input, behind five spare cells of delay, held with +0.035 ns at ff in
  signoff-pause-6 and was not read apart again.
* The models were read by OpenSTA and Yosys only, and the abstract has not been
  through a chip-level router.
