Integration of bicm
===================

bicm is one flat sky130hd block of 2,435.70 x 3,160.64 um with 233 signal pins on
its four edges and its supplies on met5 straps that cross the whole block. It runs
from two related clocks, ``clk_core`` at 12.152 ns and ``clk_cfg`` at twice that,
and every port is registered at a flip-flop inside. The chip places it as a hard
macro from the views that ``make views`` writes.

Release 1.6 is release-16, one ``make signoff`` from a clean checkout of 0506173 in one
pass (runs/release-16.rst), which signed off both revisions, and the release bars
passed on both. The figures below are release-16's: its sign-off of the base, the
project's clock check on its final database, and the base's hand-off views that the
same run wrote (``make views`` inside ``make signoff``).

Release 1.6's GDS breaks the kit's antenna rule: measured on the layout with the metal
and gates inside the cells and SRAMs (``make check-gds-antennas``), 50 metal pieces of
a rebuild of its flow are over the technology LEF's limit, the worst at 1.75 times it
(runs/antenna-1.rst). The router and sign-off took diode_2's diffusion for gate area as
the kit's LEF states it. The flow now reads a view without that gate area; its build
antenna-1 passed sign-off for both revisions and has no piece over the limit (highest
0.902 of it), with 1,749 diodes in place of 1,240, setup +0.410 ns at ss (+0.386), hold
+0.017 ns at ff (+0.018), skew 0.446 ns and insertion 3.204 ns at ss (0.444, 3.199) and
190.65 mW at tt (190.63). release-17, ``make signoff`` from a clean checkout of
5d58005 in one pass, repeated those netlists and figures and passed sign-off and the GDS
check on both revisions (runs/release-17.rst). The release bars were not run on it, so
no release carries the corrected layout yet, and release 1.6's ``bicm.gds`` is not to
be placed.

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
     - 2.904
     - 2.967
   * - tt
     - 1.652
     - 1.657
   * - ff
     - 1.098
     - 1.092

These are release-16's views, mean arrivals at the registers counted from an ideal
edge at the pin, as the view script logs them.

Sign-off assumed a 50% duty cycle at the ``clk_core`` pin, the SDC's default
waveform. The SRAMs launch their read data on the falling edge of their clock, so
every read leg, the parity read-XOR-write loop among them, has only the low phase.
At ss the worst of the 608 such endpoints (``u_ldpc.u_par_e``'s ``dout1[14]`` to
``u_ldpc.write_data_e[14]_reg``) has +1.978 ns of slack, so the low phase may shrink
by up to 1.97 ns, a high time of up to 66% of the period at the pin. The high phase
may shrink by up to 4.30 ns before the one other register on the falling edge, the
scan lockup latch ``scan_lockup_6_0``, needs time borrowed, and by 4.65 ns before
a flop's minimum pulse width fails: a high time of about 15% or more. The figures
include the block's own tree and derates (``make half-cycle-legs`` on release-16's
final database with its ss extraction, whose worst setup slack over every path,
+0.386 ns, equals sign-off's). ``clk_cfg`` clocks no SRAM; its flops need only their minimum
pulse widths.

The project's clock check measures insertion and skew over the sequential sinks (flop
and latch clock pins, the SRAMs' ``clk0`` and ``clk1``), before derates and with the
SDC's driver at the pin. A clock gate's own pin is a node of the tree, and its enable
is timed by the gate's setup and hold checks. The limits are 3.5 ns of insertion and
0.7 ns of skew, per clock and over both clocks, since the SDC times ``clk_cfg`` as
``clk_core`` divided by two with their edges aligned at the pins. The figures below
are release-16's (``make check-clocks`` inside ``make signoff``). Insertion and skew
are met at every corner.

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
     - 2.755 to 3.158
     - 0.403
     - 2.492 to 2.798
     - 0.511, 2.233
   * - ``clk_core``
     - tt
     - 1.550 to 1.812
     - 0.262
     - 1.412 to 1.584
     - 6.181, 1.099
   * - ``clk_core``
     - ff
     - 1.029 to 1.201
     - 0.173
     - 0.937 to 1.051
     - 8.320, 0.663
   * - ``clk_cfg``
     - ss
     - 2.929 to 3.199
     - 0.270
     - 2.546 to 2.852
     - 16.173, 1.655
   * - ``clk_cfg``
     - tt
     - 1.627 to 1.800
     - 0.173
     - 1.448 to 1.617
     - 20.157, 0.787
   * - ``clk_cfg``
     - ff
     - 1.071 to 1.193
     - 0.122
     - 0.965 to 1.073
     - 21.604, 0.476

Over both clocks together the skew is 0.444 ns at ss, 0.262 ns at tt and 0.173 ns at
ff, and the worst clock network slew at ss is 0.437 ns with no pin over the SDC's
0.75 ns on clock paths. The earliest sequential sink at ss is
``u_bil.channel1[31]_reg`` and the latest ``u_regs.g_context[22].u_context.rate[2]_reg``.

Port timing
-----------

The models give the following ranges over all ports, rise and fall, from the clock
pin of each port's clock. Clock-to-output is read at 10 fF. Hold is positive and
setup mostly negative because every port register sees its clock one insertion delay
after the pin.

.. list-table::
   :header-rows: 1

   * - Corner (release-16's views)
     - Clock-to-output (ns)
     - Setup (ns)
     - Hold (ns)
   * - ss
     - 4.084 to 6.549
     - -2.457 to 1.423
     - 0.437 to 2.535
   * - tt
     - 2.216 to 3.609
     - -1.438 to 0.665
     - 0.232 to 1.466
   * - ff
     - 1.451 to 2.372
     - -0.962 to 0.317
     - 0.123 to 0.975

The AXI4-Lite ports are timed against ``clk_cfg`` and the rest against ``clk_core``,
except that the scan chains that start or end on ``clk_cfg`` flops give ``scan_in[7]``,
``scan_out[6]`` and ``scan_out[7]`` arcs to ``clk_cfg``. The longest clock-to-output
at ss is ``scan_out[6]`` (6.549 ns) and the longest of a functional output
``e_cell_tlast`` (6.127 ns), read from bicm_ss.lib at 10 fF with the view check's
parser. The largest setup figure is ``e_cell_tready``'s (+1.423 ns), which reaches the
drain's output register and the block count. Ports without any arc are the unread inputs (``e_pause`` in the
base revision, address bits 1 and 0, ``s_axil_wdata[31:26]``) and ``test_mode`` and
``scan_en``. ``w_req_pipe[5]``, ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` never
leave their reset value of 0, but since release-4 they come from their registers and
have clock-to-output arcs like the other outputs.

Resets and test controls
------------------------

Both resets are active low and released through two-stage synchronizers in their
own domain, so the chip can drive them from any reset source without timing the
release. A reset takes the handshake outputs (``w_bb_tready``, ``w_req_valid``,
``e_cell_tvalid`` and the AXI4-Lite readies and valids) low at once, and clears
everything else inside at the second rising edge of its clock, as the interface
document's section on clocks and resets describes. The models give each reset a
setup arc, which is the block's own bound of 6 ns from the pin to its synchronizer,
and no hold arc.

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

release-16's base sign-off found 190.6 mW at tt on the workload, 25.4 mW of it in the
clock and 125.7 mW in the SRAMs (an estimate), and a static IR drop of 0.088% (1.58 mV
on each rail), with the supply fed at every met5 strap. The chip can reach the straps only at the two edges,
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
* the SRAMs' share of the 190.6 mW at tt (release-16), and with it the IR drop
* the load of the SRAM clock pins on the tree at ss and ff, and so the clock figures
  at those pins

No port arc in the models passes through a macro, since every port is registered at
a flip-flop. They depend on the SRAM view only through the clock tree.

Open items
----------

Both revisions of release-16 are signed off, but its GDS breaks the antenna rule on 50
pieces (above); the corrected build antenna-1 passes sign-off and the GDS check. Two
items stand in signoff/pending with
their figures: the bank rate, and the placed-cell count over the first planned size.
These matter at the chip:

* Port skew at the registers passes at every corner (0.173 ns at ss in release-16),
  and so does clock-pin slew at tt (114.5 ps, none over 150 ps).
* The worst hold at ff is +0.018 ns in both revisions
  (``u_bil.u_drain.tag_macro[1]_reg``, release-16). Its pause input,
  behind five spare cells of delay, held with +0.035 ns at ff in the pause sign-off
  of release 1.0 (release-3) and was not read apart again.
* The duty cycle stated under Clocks rests on the SRAMs' typical view, as every path
  through a macro does.
* The models were read by OpenSTA and Yosys only, and the abstract has not been
  through a chip-level router.
