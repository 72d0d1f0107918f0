route-2: overflow at the SRAMs' top edges
=========================================

Global routing of the first trunk on place-1, with a 0.2 adjustment on met1 to met4,
had not converged after 80 extra iterations and began dropping the trunk's rule to win
tracks::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_hub_east

The run was stopped and its congestion reports read by region. After three iterations, 6,619
of the 7,251 overflowing tracks lay inside macro outlines, where the capacity is zero:
nets between the parity channel and the gaps above and below the parity SRAMs, and
between the bank channels, took the straight way across the macros before the maze
router found the detours. With a 0.1 adjustment those detours were found by the tenth
iteration, and 4,147 of the 4,336 tracks left sat in the centre, where every gate tap and its delay cells were stacked beside the
hubs, each on the double-width rule. The gate taps now sit at their gates, fed from a
hub of their own, and only the root, hub and SRAM branch nets keep the rule.

The last 26 to 61 overflowing tracks did not go away in any later run (more iterations,
a shifted tile origin, no adjustment on met4, pin access before routing). Nearly all lay
on met2 (vertical), in the row of tiles just above the top edge of each macro (y =
1524.9, 1504.2, 993.6, 2049.3, 2580.6 and 3111.9 um), with a capacity of 0 or 1, most
in the two busiest channels. Each top edge sits 0.8 um above a tile edge (``macro_top_offset``), and the
SRAM's obstructions end 0.62 um inside it, so 0.18 um of obstruction reaches into the
tile that holds the pins, and the router takes every vertical track of that tile as
blocked. With the edges 0.58 um above a tile edge the obstructions end below the tile
edge and the pins' centres (0.53 um inside) stay above it.

.. list-table::
   :header-rows: 1

   * - Run (same tree, adjustment 0.1, met4 0)
     - Overflow after 25 iterations
     - Global route time
   * - macro tops 0.80 um above a tile edge
     - 33 (27 on met2 at the macro tops)
     - 121 s
   * - the same database, macros moved down 0.22 um
     - 0 after 16 iterations
     - 68 s

Moving the macros in the placed database breaks nothing for a trial, but it is not a
fix: the placement was run again with ``macro_top_offset`` at 0.58 (the only change, in
a copy of the flow settings) and the tree rebuilt on it. On that placement global
routing with 0.1 on every layer ends without overflow in 76 s (3,946 mm of wire). The
setting changes in flow/config.tcl from route-3 on.

Raising the met1 and met2 adjustments to move wire off met1 did not help global routing
on this floorplan: 0.5, 0.35, 0.15 and 0.1 (met1 to met4) still overflowed 4,113
tracks after 20 iterations, 2,500 of them across the macros, and 0.3, 0.2, 0.1 and 0.1
left 10 to 26 after 25 iterations, with met1's demand down only from 141k to 131k
tracks. Spreading the placement by a site on each side of every cell before routing did
not help detailed routing either: its first pass ended at 54,203 markers against 54,817
without it, at a cost of 0.27 ns of estimated setup slack, so it was dropped.

Not checked here: detailed routing to the end, which is route-3.
