eco-6: an ECO that keeps the routed wires, and fewer diodes and margin buffers
=============================================================================

Release-4 lost its clock tree in the ECO stage, which routed the whole block again
(runs/release-4.rst), and its core stood at 46.6% utilization against 44 +- 2.5. The
trials below ran the changed stages in scratch build folders on copies of release-4's
databases, eight threads, with the scripts of 8257efe (eco-6 and eco-6b before the
last change to the antenna procedure, as noted). Nothing in release-4's folder was
written.

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - What changed
   * - ant-1
     - release-4's groute.odb, global route again
     - repair_antennas at ratio margins 30, 15 and 0, counting diodes
   * - eco-6
     - release-4's route.odb, its parasitics extracted in a session of their own
     - ECO reads those parasitics, keeps every untouched wire; then touch-up, finish
   * - eco-6b
     - release-4's cts.odb
     - routing stage with antenna margin 0 and a 10% second-round margin, then the
       eco-6 stages
   * - eco-6t
     - eco-6's eco.odb
     - touch-up up to its repairs, with placement estimates under the parasitics

Why the ECO routed everything
-----------------------------

The ECO extracted in its own session and then routed. Extraction rewrites the wires
in memory (the finishing stage writes its database before extracting for this
reason). Trial eco-5 had kept the clock wires after such an extraction, and the
router stopped on them::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(47.38, 428.06) end=(50.14, 428.11), layer met3 on net core_leaf_u_fb1_clk0_net
   [ERROR DRT-1231] Pin _22537_/Y does not have access point

The routing stage now extracts after writing route.odb and leaves route_slow.spef and
route_fast.spef; the ECO reads them, as the touch-up already read the ECO's, and
destroys only the wires of nets on new, resized or moved cells.

eco-6 on release-4's route.odb:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup ss
     - Hold ss
     - Hold ff
     - Slew or cap
   * - route.odb, extracted
     - -0.159
     - -0.003
     - -0.052
     - 65
   * - after the ECO's repair (estimate)
     - +0.019
     - +0.232
     - +0.031
     - 12
   * - eco.odb, extracted
     - +0.046
     - +0.241
     - +0.028
     - 12
   * - touch.odb and final.odb, extracted
     - -0.080
     - +0.241
     - +0.030
     - 0

The ECO changed 21 cells and routed 42 nets again; detailed routing took 4.6 minutes
against 20 for the full reroute. make check-clocks' script on eco.odb at ss: 0.541 ns
over 8,687 sequential sinks (0.540 ns on route.odb), insertion 3.406 ns core and
3.353 ns cfg, no clock network pin over the slew limit, PASS. A sign-off run with
``--only placement,routing,antenna,slack,clocks,electrical,parasitics`` on eco-6's
final database passed placement, routing, antenna and parasitics; clocks and
electrical failed only on their pending rows, which nothing failed under (core port
skew and slew now pass); slack failed at -0.080 ns (below). Its LVS failed on the ten
SRAM positions, because the scratch GDS was streamed with the SRAM LEF at an absolute
path, which the flow's GDS rule avoids (Makefile, pause-gds); that says nothing of the
layout.

Antenna repair and the tie cells' padding
-----------------------------------------

repair_antennas checks a diode's place only against fixed, firm and locked cells,
not against the sites that set_placement_padding keeps free, which is how release-4's
diode ``ANTENNA_3618`` came between two tie cells. The flow's antenna repairs now go
through one procedure (common.tcl) that puts a locked fill_1 on every free padding
site while the command runs, and destroys the wires of any cell that the command's
legalisation moved. The first version also locked every other placed cell. In eco-6
that left the same 101 nets over the ratio, at the same ratios, after a round that
added 136 diodes: a diode that cannot sit beside its gate does not help on the lower
layers. With the other cells free, eco-6 went 101, 5 and 0 nets in three rounds,
moving two cells; eco-6b went 127, 11 and 0, moving one clock pad
(``core_leaf_231_pad_2``, one row up). The finishing stage now checks placement with
the padding set.

Utilization
-----------

ant-1, diodes by margin on release-4's global route (first round's violations):
margin 30, 2,707 (1,429); 15, 1,857 (1,096); 0, 1,250 (863).

eco-6b, release-4's tree routed with margin 0 and the second repair round at 10%
(release-4: 30% and 20%):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - eco-6b
   * - second round
     - 944 resized, 369 buffers (+0.3% area)
     - 280 resized, 155 buffers (+0.1%)
   * - diodes in route.odb
     - 2,692
     - 1,290
   * - route.odb utilization
     - 46.57%
     - 46.44%
   * - route.odb extracted, setup ss / hold ff / slew or cap
     - -0.159 / -0.052 / 65
     - +0.043 / -0.002 / 61
   * - nets over the antenna ratio after routing
     - 100
     - 127
   * - eco.odb extracted
     - (full reroute) -0.355 / -0.049 / 215
     - +0.039 / +0.049 / 22
   * - final.odb, flow's report
     - -0.355 before the touch-up
     - +0.031 / +0.049 / 12
   * - final utilization (1,548 diodes)
     - 46.61%
     - 46.45%

Open after these trials
-----------------------

* eco-6's touch-up split net25447 (12 loads, 806 um) with a buf_8 halfway. Its repair
  judged the new nets at 0.34 ns through the buffer; extracted, 0.66 ns, and setup
  went from +0.046 to -0.080 ns (``u_bil.u_fb0`` dout1[10] to
  ``u_bil.channel1[10]``). The ECO and the touch-up time the nets that their repairs
  create with no wire at all (EST-0027, wire load models), and the split's placement
  estimate sees its span, not its detour.
* eco-6t tried to give those nets an estimate. With estimate_parasitics -placement
  ahead of read_spef, every routed net still took the extracted figures (setup
  +0.046 ns as before), but repair_timing removed the buffer that repair_design had
  just put on the net, and left the slew to come back. With twice the resistance and
  capacitance in the slow corner's estimate, repair_timing's trial moves left their
  nets on the doubled estimate and reported -1.056 ns. Neither was taken into the
  flow.
* eco-6b's final database, in a sign-off run with ``--only placement, routing,
  antenna, slack, clocks, electrical, parasitics``: setup +0.031 ns, and slew 12 pins
  over at ss, all on one net: the touch-up's buf_8 halfway (``touch_split_129871``)
  drove ``u_bil.channel0[25]_reg/D`` and the 11 diodes on it, 466 um away, at 0.82 ns.
  Clocks passed (core port skew included); make check-clocks' script gave 0.473 ns
  over the sequential sinks at ss and 3.327 ns insertion.

The touch-up's splits
---------------------

Three changes to the touch-up's split of a long net were each run on eco-6b's ECO
database (touch-up and finish, seven threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup ss
     - Slew or cap left (flow's report)
   * - eco-6b
     - one buf_8 halfway
     - +0.031
     - 12 (one net)
   * - eco-6c
     - far loads of more than one pin get a buf_8 at their centre, driven by the
       buf_8 halfway
     - +0.074
     - 3 (0.77 ns at the centre buffer's input, 0.76 ns at one halfway buffer's)
   * - eco-6d
     - as eco-6c, with buf_16 halfway
     - +0.074
     - 1 (0.76 ns at a halfway buffer's input, from a buf_6 driver)
   * - eco-6e
     - as eco-6d, and a buffer driving a split net goes to buf_16
     - +0.074
     - 1 (``wire27323/A``, 0.75 ns against 0.75, the report's slack -0.00)

eco-6e is the touch-up of the next commit. Its last pin sits on the limit, so the
sign-off's slew may still find it over; a second round of the touch-up needs its
own session, since extraction rewrites the wires in memory (above).
