cts-3: a tree of equal depth, judged on placement parasitics
============================================================

Each tree below was built by a copy of flow/cts.tcl on route-5's scan database (RTL of
4195e16) and judged at ss before derates on placement parasitics, with the tree's own
clock-wire figures. Arrivals are at flop and SRAM clock pins, minimum to maximum.

.. list-table::
   :header-rows: 1

   * - Tree
     - core
     - cfg
     - Note
   * - leaf drivers (gates, leaf buffers, SRAM buffers) under the tree builder,
       with balanced levels
     - 3.23 to 4.27 ns
     - 2.24 to 3.14 ns
     - the builder put 7 levels above 700 leaf drivers for core and 3 for cfg
   * - H-tree on a 2x2, 4x4 and 8x8 grid, nodes fed by nets to several children
     - 3.09 to 4.48 ns
     -
     - a node of the 8x8 grid drove 33 clusters (0.79 ns against 0.30 ns for 3)
   * - H-tree on a 2x2 and 4x4 grid, nodes split to at most 6 children
     - 2.97 to 3.73 ns
     - 2.66 to 3.15 ns
     - quadrant nodes with 15 children reached 0.68 ns of slew
   * - one driver per child cell at each centre
     - 2.72 to 3.55 ns
     - 2.68 to 3.17 ns
     - the quadrant and cell levels now within 0.18 ns
   * - the same, sized level by level from trial sizes
     - 2.74 to 3.28 ns
     - 2.77 to 3.15 ns
     - 1,779 clock cells

Balance by clkbuf_2 delay cells, as in the trunk, added about 900 cells a pass on the
grid trees and did not converge in three passes. Resizing in place needed care: a
resized cell loses the estimated parasitics of its nets, so each level is set to each
of four sizes at once, estimated, and every cell then takes the size whose stage delay,
added to its present input arrival, comes nearest to the level's target.

The last tree went into the flow (route-6). On route-6's own placement (RTL with the
drain registers, 67 spare cells) its cts stage gave, at ss before derates:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival
     - Drivers from the pin
   * - core flops
     - 7,322
     - 2.577 to 3.043 ns
     - 6
   * - core SRAM clock pins
     - 20
     - 2.587 to 2.824 ns
     - 6
   * - core clock gates
     - 399
     - 2.412 to 2.675 ns
     - 5
   * - cfg flops
     - 1,183
     - 2.614 to 2.905 ns
     - 6
   * - cfg clock gates
     - 308
     - 2.320 to 2.507 ns
     - 5

Flops and SRAM pins of both clocks lie within 0.47 ns, under 3.05 ns. A clock gate's
own pin comes one stage ahead of its flops, so over every sink the spread is 0.72 ns,
which the project's clock check counts. The figures after extraction are in route-6.
