size-1: where release-3's placed cells come from
================================================

Release 1.0 (release-3, built from 53787e6) has 46,652 placed cells against the
specification's plan of about 36,000 (Floorplan). This record counts the cells in every
stage database of that run, traces each repair buffer back to the net it was put on,
and runs repair_design again on copies in memory to see what the slew margin and the
maximum-corner wire resistance cost. Nothing in the build folder was written. The
runs used one thread each, three at a time.

Cells by stage
--------------

Placed cells here are the standard cells of a database without taps
(tapvpwrvgnd_1), fill (fill_1 to fill_8) and the ten SRAMs, plus the antenna diodes
(diode_2), which is how sign-off counts 46,652. The design has no decap cells.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Diodes
     - Change
   * - synth.v
     - 31,896
     -
     - 31,906 in synthesis, the ten SRAMs among them
   * - floorplan.odb
     - 31,968
     -
     - +62 (repair_tie_fanout put in 70 conb_1 and took out the 8 shared ones)
   * - place.odb
     - 40,500
     -
     - +10,560 and -2,028 (below)
   * - scan.odb
     - 40,675
     -
     - 167 repair buffers, 8 scan-in port buffers, 1 lockup latch, 1 cell gone
   * - cts.odb
     - 42,440
     -
     - 1,078 tree cells, 419 gate clones, 165 hold, 90 repair_design, 11 rebuffer,
       5 clones; 3 placement buffers gone
   * - route.odb
     - 43,469
     - 2,279
     - 980 repair_design, 20 rebuffer, 4 clones, 29 hold; 4 buffers gone
   * - eco.odb
     - 43,472
     - 3,146
     - 3 hold, 867 diodes
   * - touch.odb, final.odb
     - 43,506
     - 3,146
     - 25 hold, 6 touch_split, 3 touch_input; 46,652 in all

Placement is where the count grows, by 8,532 cells. The timing-driven global
placement keeps the resizer's changes ("Timing-driven iteration 1/2, virtual:
false", "keep resizer changes at: 1"). Each of its two rounds ran repair_design and
then a buffering pass over 30,382 pins that removes and inserts buffers, and its log
ends the second round with::

   [INFO RSZ-0038] Inserted 3126 buffers in 2032 nets.
       final |     -0.9% |   10723 |     8480 |         0
   [INFO GPL-1013] Total timing-driven delta area: 53906.29 (+11.98%)

Those rounds removed the 2,028 buffers that synthesis had left (1,623 clkbuf_1, 352
buf_1, 51 buf_2, 2 others). They also removed the 682 buffers that flow/fanout.tcl
had just built on the four nets over 200 loads, so none of fanout.tcl's cells
reach place.odb. In their place are 8,481 buffers named place*. The repair after
placement left another 1,821 (wire*, load_slew* and max_cap*). Its log gives
``Inserted 1804 buffers in 592 nets`` and, after legalization, ``Inserted 13 buffers
in 15 nets``, 4 fewer than the database holds.

What the final database contains
--------------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Step that placed them (name)
   * - Synthesized logic, with the 70 tie cells
     - 29,939
     - synthesis, floorplan
   * - Placement repair
     - 8,476
     - timing-driven global_placement (place*)
   * - repair_design
     - 3,058
     - place, scan, cts and route (wire* 2,946, load_slew* 101, max_cap* 11)
   * - repair_timing
     - 38
     - cts and route (rebuffer* 29, clone* 9)
   * - Touch-up
     - 9
     - flow/touch.tcl (touch_split_*, touch_input_*)
   * - Clock tree
     - 1,497
     - flow/cts.tcl (1,078 root, quadrant, node, cluster and leaf cells; 419 \*_clone_N gates)
   * - Hold buffers
     - 222
     - repair_timing -hold (hold*: 165 cts, 29 route, 3 eco, 25 touch)
   * - Port buffers, spares, lockup latch
     - 199, 67, 1
     - flow/place.tcl, flow/scan.tcl
   * - Antenna diodes
     - 3,146
     - repair_antennas (ANTENNA_*: 2,279 route, 867 eco)

The repair buffers are 11,572, plus 9 clones from repair_timing. The synthesized logic
is 29,939, about 6,000 under the plan. The plan had no room for the repair buffers
(24.8% of the cells), diodes (6.7%) and clock cells (3.2%).

Repair buffers by cause
-----------------------

Each repair buffer in touch.odb was traced back through the other repair buffers to
the cell or port that drives it. The loads reached that way, less the repair buffers,
are the net as it was before repair. The 11,572 buffers sit on 5,989 such nets. Each
net's span is the half perimeter of its driver and loads, from the pin
positions in touch.odb. There is no placed database from before repair, because the
repair runs inside global placement. Each net is classed by the first rule that
holds:

* Fanout means more than 50 loads.
* Macro column means a span of 200 um or more, with a pin in or beyond a column's x
  range (west x 50 to 733 um, east x 1,702 to 2,386 um, halo included), or a box
  that spans a macro.
* Long means a span of 200 um or more elsewhere.
* Short covers the rest.

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets
     - Buffers
     - Median span, loads
     - Placed in
   * - Fanout
     - 73
     - 1,268
     - 803 um, 69
     - place 1,209, route 33, cts 23, scan 3
   * - Macro column
     - 1,302
     - 4,795
     - 609 um, 4
     - place 3,790, route 885, scan 110, touch 6, cts 4
   * - Long, open area
     - 1,455
     - 2,214
     - 314 um, 4
     - place 2,092, scan 54, route 34, cts 31, touch 3
   * - Short (under 200 um)
     - 3,159
     - 3,295
     - 87 um, 2
     - place 3,206, route 48, cts 41

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Span (um)
     - Buffers
   * - scan_en (port)
     - 8,980
     - 5,523
     - 537
   * - rst_core_async_n
     - 1,001
     - 3,573
     - 81
   * - test_mode (port)
     - 28
     - 4,559
     - 17
   * - u_cil.u_bank0.din0[29] (register to the east banks)
     - 12
     - 3,208
     - 16 (8 place, 8 route)
   * - _13697_ (nor3_4)
     - 25
     - 856
     - 9
   * - _14017_ (a222oi_1, one load)
     - 1
     - 143
     - 5

The 32 data inputs that the east banks share (u_cil.u_bank0.din0) each span 3.1 to
3.3 mm along the column, and the route stage's repair put 3 to 8 more buffers on
each of them (6 on half of them). Of the 619 nets that the route stage buffered, 526
are column nets. The short class is mostly one
buffer on a net of one to four loads driven by a weak cell (sdfxtp_1 Q, a222oi_1,
o21ai_0). 97% of these buffers are place* buffers, placed while global placement was
still at 63% and 19% overflow, before the cells had reached their final places.

Margin and wire resistance
--------------------------

To price the margin, the 9,499 place-stage repair buffers were removed from a copy
of place.odb. The 803 buffers on the twelve nets over 200 loads stayed, so that scan_en
and the resets kept their trees. repair_design then ran on the cells where they
stand, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Wire RC, margin
     - Buffers
     - Nets
     - Resized
   * - Nominal (set_wire_rc 8.93e-4, 1.9e-4), 10% (the flow's setting)
     - 9,359
     - 2,943
     - 2,063
   * - Nominal, no margin
     - 7,939
     - 2,801
     - 1,530
   * - Maximum-corner resistance (extraction_resistance), 10%
     - 9,419
     - 2,943
     - 2,054

One repair on the finished placement needs about as many buffers as the placement's
rounds left (9,359 against 9,499), but puts them on half as many nets. The 10%
margin costs 1,420 buffers here (18%). The maximum-corner resistance costs 60 at this
stage.

The route stage is where the maximum-corner resistance applies in the flow. Its
first repair_design ran again on cts.odb, after a global route and with the global
route's parasitics, as flow/route.tcl does. With the maximum-corner resistance it
found 683 slew violations and inserted 634 buffers in 679 nets, near the run's own
``Found 689 slew violations`` and ``Inserted 640 buffers in 685 nets``. With the
nominal resistance it found 615 and inserted 561 buffers in 611 nets. The maximum
corner therefore adds about 75 buffers in that round. The second round (20% margin,
``Inserted 340 buffers in 451 nets``) and repair_timing were not run again.

Not checked
-----------

* The causes were classed from final pin positions, not from the positions that
  each repair saw. The short class shows that these differ for the placement's
  rounds.
* Detours were not traced on routed wire. A column net is one that touches a
  column's band or spans a macro by its box.
* The counterfactual repairs kept the gate sizes that the flow's repairs had
  chosen, and none was legalized, routed or timed for setup and hold.
* The tool's source was searched without finding which routine names the place* buffers. They
  are attributed to the timing-driven global placement because they first appear
  in place.odb and the placement log's counts match them.
* The pause revision (46,655 cells) was not counted.
