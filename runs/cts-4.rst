cts-4: why release-3's channel sinks came late, and a tree balanced on the global route
======================================================================================

Release-3's tree (0.954 ns over every sink, 0.801 ns over the sequential sinks at ss,
extracted) was the sixth of one design family. Before another was built, its
estimate at the tree stage was compared with its extraction sink by sink. All trials below start
from release-3's scan database (53787e6's placement), run on four threads, and are
measured with the project's clock check or a copy of it that also lists every sink's
arrival and place. Figures are at ss before derates.

Cause
-----

On the placement estimate that the tree was balanced with, the sequential sinks
spread 0.535 ns (2.524 to 3.060 ns). Extracted, they spread 0.801 ns. The difference
between the two has a mean of -0.019 ns and a standard deviation of 0.096 ns, but its
mean per 300 um square is +0.26 to +0.28 ns in the band y 1,500 to 1,800 um at x 300
to 600 um and x 1,800 to 2,700 um, against -0.05 to -0.12 ns almost everywhere else.
That band holds the parity channel (between ``u_par_o`` and ``u_par_e``) and the
channel between ``u_bank2`` and ``u_bank3``.

The latest sink shows why. ``u_ldpc.proc_data_e[20]_reg`` hangs on
``core_leaf_307`` below ``core_cluster_161`` in the parity channel, whose cell driver
``core_node_4_0_2_1`` stood at (318, 2082) um, the centre of its grid cell moved to
the edge of ``u_par_e``. Its net ran across the macro to five clusters, three of them
in the channel:

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement estimate
     - Extracted
   * - ``core_node_4_0_2_1`` load, fanout
     - 0.191 pF, 5
     - 0.402 pF, 9 (4 antenna diodes)
   * - its delay, output slew
     - 0.487 ns, 0.304 ns
     - 0.646 ns, 0.613 ns
   * - ``core_cluster_161`` delay
     - 0.389 ns
     - 0.656 ns
   * - arrival at the flop
     - 2.867 ns
     - 3.246 ns

The router takes such a net round the macro, so the wire and the slew both double,
and the weak slew doubles the cluster's delay too. ``core_node_4_3_1_1`` fed the east
channel the same way (0.171 pF estimated, 0.289 pF extracted).

A global route of the whole design with the routing stage's layers and the
extraction's resistance times such nets with their detours. On the same tree its
estimate differs from extraction by -0.513 ns on average, since its capacitance is
that of a signal net among others, but with a standard deviation of 0.079 ns, and its
mean per 300 um square lies within -0.13 to +0.16 ns of that shift (the channel band
at +0.04 to +0.08 ns). With clock-like capacitance (0.13 to 0.15 fF/um) the shift falls
to +0.11 ns but the channel band rises to +0.16 to +0.19 ns, so the tree is balanced
on the routing stage's own figures.

Fix
---

* Regions: a leaf in a macro column belongs to its channel, and its cluster and region
  driver stay in the channel, the driver at the channel's mouth. Leaves between the
  columns keep the 4x4 grid. No clock net below the quadrant drivers crosses a macro.
* Balance on a global route: the levels are sized on its parasitics (about 90 s a
  level on four threads).
* Pads: the mouths make the branches unequal, so leaves that come more than 0.1 ns
  before the 97th percentile of the leaves get clkbuf pads in front of them, in
  rounds, each followed by a global route and a sizing of the new pads.
* Where no size holds the slew limit, the size of least slew is taken. The earlier
  rule took the size nearest the target, and on the global route's slews that was
  once sdlclkp_1 at 0.57 ns.

Trials on release-3's placement
-------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Pads
     - Skew, global-route estimate
     - Latest sink, same
     - Result
   * - release-3's tree
     - none
     - 0
     - 0.708 ns
     - 3.654 ns
     - extracted 0.801 ns, 3.246 ns
   * - cts-4a
     - regions and balance, no pads
     - 0
     - leaves 2.963 to 3.864 ns (stage line, with derates)
     - -
     - stopped after the levels
   * - cts-4b
     - with pads, three rounds, all sized at the end
     - 1,670
     - 0.304 ns
     - 3.766 ns
     - routed (route stage only): 0.519 ns, 3.326 ns; tt 0.279 ns, ff 0.170 ns
   * - cts-4c
     - pads at the region drivers as well
     - 64 + 1,454
     - leaves 3.838 to 4.149 ns (stage line)
     - -
     - later everywhere, dropped
   * - cts-4d
     - cts-4b with each round's pads sized before the next, slew held at the leaf's
       input, least-slew fallback
     - 1,504
     - 0.406 ns
     - 3.823 ns
     - not routed
   * - cts-4e
     - cts-4d with a fourth round and a last pass over the pad next to each leaf
     - 1,504
     - 0.351 ns
     - 3.768 ns
     - not routed
   * - cts-4f
     - cts-4e with each round's pads legalized before they are routed (release-4's
       stage, 91a28cd)
     - 1,630
     - 0.356 ns
     - 3.798 ns
     - not routed

cts-4b was routed by flow/route.tcl alone and checked with ``make check-clocks``'s
script on the routed database: 0.519 ns over the sequential sinks of both clocks at
ss, insertion 3.326 ns core and 3.311 ns cfg, and the gating checks pass. Its worst
flop clock pin slew is 0.517 ns at ss, behind the sdlclkp_1 that the old fallback
chose, which the change to the fallback removes. Its pad names kept the escape
characters of the gates' names, which the SPEF reader refused; the script now drops
them, and the check ran on a copy of the database with those 1,824 names mended.
Over the 0.304 ns of its estimate, extraction added 0.215 ns, so the specification
aims at 0.35 ns on the estimate.

cts-4d sized every round's pads before the next, as design review D6 asks, and
spread further (0.406 ns): a pad sized alone in an early round overshoots once a
later pad lands behind it. cts-4e adds a last pass that sizes the pad next to each
padded leaf again (0.351 ns). Its stage line puts every leaf within 3.673 to
3.971 ns (with derates), yet the check finds 170 sinks about 0.1 ns earlier than
that, under leaves with one pad (``core_leaf_656`` behind a clkbuf_1 among them).
The pads of a round stood on top of each other and of other cells until the
legalization after the stage, so the global route that sized them saw them in other
places. cts-4f legalizes each round's pads before routing them, as the stage now
does. The early tail is gone (1 sink below 3.45 ns, against 170), but a fourth round
and more pads (1,630) came with it, and the late end moved out by 0.03 ns, so the
spread stayed at 0.356 ns (0.273 ns from the 1st to the 99th percentile).

The check over the sequential sinks
-----------------------------------

clocks-1 ran the clock check on a copy of release-3's final database, at ss with the
script as committed in 4445cf4, at tt and ff with the same script before its sink
count was added. Over flop, latch and SRAM clock pins release-3's tree spreads 0.801 ns
at ss (core 0.801 ns, cfg 0.506 ns), 0.466 ns at tt and 0.305 ns at ff, with 3.246 ns
of insertion, and its 8,525 sinks are exactly STA's register clock pins. The gate
enables hold with 1.009 ns of setup and 1.749 ns of hold at ss. The same database read
0.954 ns with the gate pins counted as sinks, so the definition alone closes nothing::

   FAIL func ss core: skew 0.801 ns over 7342 sequential sinks, limit 0.70
   ok   func ss cfg: skew 0.506 ns over 1183 sequential sinks, limit 0.70
   FAIL func ss both clocks: skew 0.801 ns over 8525 sequential sinks, limit 0.70
   ok   func ss: 8525 sequential sinks found, 8525 register clock pins in STA, 0 missed (), 0 extra ()

On the new netlist
------------------

trial-1 built a copy of the working tree with 4445cf4's synthesis and cts-4d's tree
stage at eight threads, and was stopped after routing. Extracted at ss, its
8,687 sequential sinks spread 0.526 ns (2.867 to 3.393 ns), cfg alone 0.378 ns, and
the gating checks hold with 0.903 ns of setup and 1.697 ns of hold. At tt the spread
is 0.295 ns and the worst register clock pin has 136 ps of slew.

OpenROAD's tree builder
-----------------------

As a second attempt on the same placement, TritonCTS built the subtrees below the
hand-built trunk, and also whole trees from the clock pins. These figures are on the
placement estimate at 0.17 fF/um, on which release-3's tree reads 0.535 ns and
3.060 ns.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew
     - Latest sink
     - Buffers (and dummy loads)
   * - from the clock pins, clusters of 12 within 100 um
     - 1.102 ns
     - 4.819 ns
     - 1,674 (615)
   * - gates cloned as flow/cts.tcl does, gated nets left to the gates
     - 1.268 ns
     - 4.737 ns
     - 904 (512)
   * - hand-built trunk to the 4x4 cell drivers, TritonCTS below
     - 1.162 ns
     - 4.100 ns
     - 997 (532)
   * - the same with a balance of the cells by delay stages
     - 0.682 ns
     - 4.279 ns
     - 1,042 (532)
   * - 8x8 grid of cell drivers, balanced, gates sized
     - 0.542 ns
     - 4.607 ns
     - 1,327 (500)

TritonCTS balances each clock net's tree to its average latency and builds every
gated net as a child tree of two buffers. In the attempt from the clock pins with
automatic clustering, gated core flops arrived at 3.72 to 4.71 ns and free ones at
4.02 to 4.57 ns. Under a hand-built trunk it has no view of the other subtrees. The
best attempt spread like release-3's tree but came 1.5 ns later, over the 3.5 ns
limit. cts-4b on the same estimate reads 0.296 ns and 3.238 ns.

Not checked
-----------

* None of the trials went past routing, so ECO, touch-up and sign-off figures come
  from the release run.
* The global route's estimate is about 0.4 ns late at the latest sink, so the stage's
  own lines and the check's insertion on a placed database read high.
* The extra cells (1,500 to 1,700 pads) and their power were not weighed against a
  tree with fewer pads.
