place-1: first placement of the full design
===========================================

The first run of the whole RTL through synthesis, floorplan and placement, at
``NUM_PIPES`` = 32, on RTL commit 0b4108a with the flow scripts as they stood before
they were committed (``make place THREADS=4`` in a private build folder). It decided
the pipe count and showed that no RTL change was needed for placed timing.

Synthesis gave 31,507 cells (353,379 um2 without the macros), of which the scheduler
and registers are 11,246 (about 350 cells a pipe). The floorplan stage drew the core
from 44% starting utilization::

    outline: cells 418048 um2, macros 2845385 um2, core 2415.46 x 3138.88 um
    [INFO TAP-0005] Inserted 60745 tapcells.
    Design area 3339437 um^2 44% utilization.

Placement took 862 s on four threads, most of it in the resizer inside timing-driven
global placement (36,763 nets checked, 2,976 buffers inserted). At the slow corner
with scan flops, clock gates, 5% derates and 0.36 ns uncertainty, on placement
parasitics and ideal clocks::

    worst slack max 0.64
    tns max 0.00
    worst slack min -0.01

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed standard cells (taps left out)
     - 34,962
   * - taps
     - 60,745
   * - core
     - 2,415.46 x 3,138.88 um (7.58 mm2)
   * - worst setup slack, ss
     - +0.64 ns (the limit before routing is -0.61 ns)

A second timing session on the same database (the flow's report script, with
met2 wire RC for signals) put the worst core path at +1.10 ns: the half-cycle read
leg from ``u_bank0`` (launched after the falling edge) to the drain's channel
register, which placement put by the middle of the bank column, about 1.2 mm away.
The next are the cell writer's address sum (+1.31 ns) and the AXI4-Lite read of the
core counters (+8.0 ns on cfg). The two sessions differ in their wire model, so the
+0.64 ns of the placement log is the figure kept here. The
layout picture (``runs/place-1-layout.png``, drawn by ``scripts/layout_png.py``)
shows each unit's named cells in its own colour: scheduler and registers (blues) by
the north pins, the LDPC (red) between and below the parity macros, the
bit interleaver (orange) in the centre and the cell interleaver (light blue) in the
channel between the third and fourth banks.

34,962 placed cells before the clock tree and hold repair, which add cells, put the
design within about 3% of the planned 36,000, so ``NUM_PIPES`` stays at 32. The
functional SDC left the scan data pins (SCD) unconstrained until the chains are
stitched; the early sign-off run on this database passed lock, sdc, constrained,
exceptions and the tap rule. Not checked in this run: clock tree, routing,
congestion.
