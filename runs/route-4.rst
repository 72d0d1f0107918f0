route-4: wires estimated from extraction, and the second complete sign-off run
==============================================================================

The flow of commits 921ee37 to d908f0a ran from the floorplan (``make route``, eight
threads), with the changes that signoff-1 called for: layer RC scaled to route-3's
extraction for placement and repair, a soft blockage in the strips between the macro
columns and the core edge, the don't-use list in placement repair, trunk nets named
apart from their buffers, and clock gates cloned until no copy drives flops spread over
more than 60 um (803 copies, 89 taps).

Figures from the stage logs (ss, worst slack):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - Hold
     - Setup TNS
   * - after the clock tree's repair (placement parasitics)
     - -0.87 ns
     - +0.05 ns
     - -697 ns
   * - after global routing (no overflow, 47 s)
     - -1.13 ns
     - -0.17 ns
     - -906 ns
   * - after repair on global-route parasitics
     - -0.94 ns
     - +0.05 ns
     - -719 ns
   * - final, extracted, antennas repaired (signoff-2's layout)
     - -0.755 ns
     - -0.144 ns (ff -0.173)
     - -149 ns

With wires estimated as extraction finds them, the design no longer meets timing
before routing: the scheduler's compare tree and the cell drain's read legs miss by
up to 0.9 ns, where route-3's estimates had shown +0.14 ns and its extraction then
-5.06 ns. The estimate and the sign-off now agree to about 0.2 ns.

The clock tree's insertion rose: the project's clock script read 3.92 ns (core) and
3.02 ns (cfg) at ss on the final layout, against 3.5 ns, with a core skew of 2.10 ns
(tt 1.24, ff 0.80) between clock-gate pins at 1.82 ns and ``u_ldpc`` column flops at
3.92 ns, and 9 clock pins over the SDC's slew limit. It was not traced in this run
why the latest flops sit 1.8 ns behind the earliest.

The incremental global router stopped with ``GRT-0228 Horizontal edge usage exceeds the
maximum allowed. (226, 173) usage=65535`` during repair, twice, the second time with
the trunk's wide rule taken off, so the route stage now repairs on the first global
route and routes again in full. Detailed routing ended with 0 markers after 17
iterations (36 minutes in all); 4,137 mm of wire (met1 1,469, met2 1,872, met3 458,
met4 338 mm). Antenna repair on the routed wires took three rounds (116, 9, 0 nets).

The ECO stage's timing repair ran on the extracted layout in the main build: repair on
SPEF parasitics took setup from -0.755 to -0.543 ns (its own estimate, new nets without
parasitics) and hold to +0.020 ns with 167 buffers, but the detailed route after the
full global route stopped with ``[ERROR DRT-0352] Input route guides are congested``.
That repair is therefore off by default (``ECO_REPAIR_TIMING=1`` turns it on), and
signoff-2 ran on the database that the stage wrote after its antenna repair.

Sign-off of this layout (signoff-2, ``-j 6 --record``): see signoff-2.rst. Twelve of
the trunk nets that carry the double-width rule are open (LVS and the router's own
trace agree), as they were in signoff-1: the router ends them without a marker.

.. image:: route-4-layout.png

*Final layout of route-4, drawn by scripts/layout_png.py: SRAMs dark, fillers grey,
each unit's cells in its own colour.*
