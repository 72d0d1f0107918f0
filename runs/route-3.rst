route-3: a spread placement routes clean
=========================================

route-1 showed that detailed routing of the placement at a density of 0.60 converges too
slowly to serve: after eight iterations (about 2.5 hours on six threads) it still held
9,502 markers, 4,887 of them met1 shorts, with 1,010 of 3,324 mm of wire on met1
(figures from the log of that run, which went on after its record was written). The
logic then sat in a few dense blobs in a core that is mostly empty: 172 of the 50 um
bins that hold cells were over 60% full.

Three placements of the same netlist (RTL of commit 4195e16) were made side by side
from the flow of commit e66679e, each with the macros' top edges 0.58 um above a
routing-tile edge (route-2) and one change to the placer, and each was taken through
scan stitching and the clock-tree stage (eight threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Placer setting
     - Setup after placement
     - Setup / hold after the tree
     - Bins over 60% full
   * - place-4
     - density 0.40
     - +0.47 ns
     - +0.39 / +0.05 ns
     - 15
   * - place-5
     - density 0.30
     - +0.22 ns
     - +0.14 / +0.05 ns
     - 23 (mostly bins cut by a macro's keep-out)
   * - place-6
     - density 0.40, routability-driven
     - +0.48 ns
     - +0.23 / +0.05 ns
     - 14

Global routing was then tried on the trees of place-4 and place-5 in sessions of their
own (clock nets not told apart, so an estimate of the flow's own run). With 0.1 on
every layer place-5 ended without overflow after 36 extra iterations (3 minutes);
place-4 had not ended after 36, since the bit-interleaver logic that the looser
placer put between ``u_fb0`` and ``u_par_e`` sends its nets straight across
``u_par_e``, where the capacity is zero: at the tenth iteration with 0.45 and 0.35 on
met1 and met2, 19,414 of 21,283 overflowing tracks lay in tiles without capacity, most
of them in the row above ``u_par_o``. Raising met1 alone to 0.45 or 0.6 did not end
without overflow in 25 to 30 iterations on place-4 or on route-1's placement either;
there the overflow sat in the parity channel and at the east channels' mouths. The
adjustment stays at 0.1 on met1 to met4 (``gr_adjustment`` in flow/config.tcl).

place-5 went on through the route stage (flow/route.tcl, eight threads for detailed
routing, ``route_threads``)::

    [INFO GRT-0303] Global routing runtime = 00:02:10
    worst slack max -0.37          (after global routing)
    worst slack max 0.00           (after repair on routed parasitics)
    worst slack min 0.05
    [INFO DRT-0199]   Number of violations = 45300.
    [INFO DRT-0199]   Number of violations = 30936.
    [INFO DRT-0199]   Number of violations = 28218.
    [INFO DRT-0199]   Number of violations = 5248.
    [INFO DRT-0199]   Number of violations = 1278.
    ...
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    elapsed: detailed route at 1861 s
    [INFO ANT-0002] Found 147 net violations.

Iteration 0 began with about as many markers as route-1 (45,300 against 59,268, still
mostly met1 shorts, spread over every area that holds logic), but the third iteration
cleared most of them, and the router ended clean after 14 iterations (0 to 13) in about 25
minutes. Wire: 4,140 mm (met1 1,419, met2 1,827, met3 503, met4 391 mm), a quarter
more than route-1's 3,339 mm. The worst setup path after repair was again the read
leg from ``u_bank3``'s dout0 to ``u_cil.u_drain.channel``, with no slack to spare on
global-routing parasitics.

Decision: ``place_density`` 0.30 and ``macro_top_offset`` 0.58 in flow/config.tcl.
Antenna repair on the routed wires (147 nets, mostly long met1 side areas) and the
timing on extracted parasitics move to a scripted ECO stage (flow/eco.tcl), which
runs on this database.

Not judged here: place-6 was not routed; extracted timing; the clock figures on
routed wires.
