route-6: the tree of equal depth, the drain registers and the spare cells, to GDS
================================================================================

route-6 is the first layout of the RTL with the cell drain's bank registers, and of
the flow of 2dd8166 (its finishing stage ran again after signoff-4): port buffers at 196 pins in placement (e_pause's kept for the pause
change) and 8 more at the scan inputs, of which 199 remain in the final database, 67
spare cells by cell_advance, entry_advance and
the pause pin, the clock tree of the specification, and an ECO stage that repairs on
extraction and routes again. Eight threads throughout, with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup / hold at ss (ff)
     - Note
   * - place
     - 11.5 min
     - -0.47 / +0.05 ns
     - 67 spare cells, 196 port buffers
   * - scan
     - 2.2 min
     -
     - 8 chains of 1,063 flops, 1 lockup latch
   * - cts
     - 6.3 min
     - -0.01 / +0.04 ns
     - placement parasitics, after repair at both corners
   * - route
     - 31 min
     - -0.10 / +0.04 ns
     - global route parasitics after repair; 0 markers after 13 iterations
   * - eco, before
     -
     - +0.036 / +0.220 (-0.005) ns
     - extracted; 494 slew and capacitance violations at ss
   * - eco, after
     - 41 min
     - +0.047 / +0.311 (+0.033) ns
     - 60 new or resized cells, routed again (0 markers after 12 iterations),
       antenna rounds of 84, 9 and 0 nets

The incremental global route of the ECO worked where route-4's full second global route
had stopped with DRT-0352. A first trial on cts-2's database showed the other trap of
``signoff help closing``: the detailed router stopped with DRT-1231 (no access point at
a pin beside a new cell, on a net that was not touched), so the ECO now removes every
signal wire and routes the block again on the incremental route's guides.

Clock figures of the project's check on the final database, extracted:

.. list-table::
   :header-rows: 1

   * - Corner
     - core insertion, skew
     - cfg insertion, skew
     - both clocks
   * - ss
     - 3.415 ns, 1.082 ns
     - 3.034 ns, 0.762 ns
     - 1.143 ns (limit 0.7)
   * - tt
     - 1.947 ns, 0.626 ns
     - 1.700 ns, 0.404 ns
     - 0.650 ns
   * - ff
     - 1.262 ns, 0.389 ns
     - 1.116 ns, 0.253 ns
     - 0.399 ns

Insertion now meets 3.5 ns at ss, and every clock pin meets the slew limit at every
corner. Skew at ss does not. By kind, at ss: core flops 2.514 to 3.415 ns (1st to 99th
percentile 2.692 to 3.171), core clock gates 2.333 to 2.625, SRAM pins 2.570 to 2.998,
cfg flops 2.525 to 3.034 and cfg gates 2.271 to 2.624. Two causes stand out:

* The gates' own clock pins come one stage ahead of their flops, as cts-3 showed on
  placement parasitics (0.72 ns over all sinks there against 0.47 ns over flops).
* The latest flops sit under clusters that the balance sized down to clkbuf_4. Their
  leaves arrive up to 0.5 ns later extracted than estimated (core_leaf_307: 2.900 ns
  estimated, 3.395 ns extracted), while the tree's other branches moved by -0.09 to
  +0.20 ns. A weak driver turns the estimate's error in wire capacitance into delay.

The next tree keeps the clusters and cell drivers at clkbuf_8 or larger and balances
the gates' pins with the flops. The electrical check found a second fault of the ECO:
its repair_design put clkbuf_1 repeaters on nets that the extracted parasitics did not
yet hold, so their new nets counted as unloaded; routed, the worst carries 0.164 pF and
3.07 ns of slew at ss (458 pins over 0.75 ns at ss after the ECO, 494 before).

Placed cells by kind (scratch count by name and master on the final database):

.. list-table::
   :header-rows: 1

   * - Kind
     - route-5
     - route-6
   * - synthesized logic and ties
     - 29,550
     - 29,939
   * - repair buffers (placement, routing, ECO)
     - 11,338
     - 11,153
   * - hold buffers
     - 481
     - 240
   * - clock tree buffers and delay cells
     - 1,845
     - 1,078
   * - clock gate clones
     - 803
     - 419
   * - antenna diodes
     - 2,865
     - 3,600
   * - port buffers
     - 0
     - 199
   * - spare cells
     - 0
     - 67
   * - lockup latch
     - 1
     - 1
   * - placed cells
     - 46,883
     - 46,696

The balanced tree needs 1,151 fewer tree cells and clones and 241 fewer hold buffers.
The repair buffers, which placement puts on the long nets round the macro columns, are
the largest share beyond the synthesized logic.

.. image:: route-6-layout.png

*Final layout of route-6, drawn by scripts/layout_png.py: SRAMs dark, fillers grey,
each unit's cells in its own colour.*
