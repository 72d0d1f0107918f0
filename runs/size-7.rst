size-7: further size attempts against release 1.4's flow
========================================================

The specification plans about 36,000 placed cells, and the bar of this work is 37,800.
size-6a, the flow of release 1.4, ended at 40,546 (runs/size-6.rst); that is the first
attempt. size-7 holds the second and the third, each judged against release-13 (the
release run of the same flow with hold repair's delay cell, runs/hold-1.rst) at the
same stage, and one probe of synthesis. Each ran in a scratch clone of df182fb with one
change, at four threads.

Probe size-7p: area recovery in synthesis
-----------------------------------------

Synthesis maps with ABC to a delay target of 12,152 ps, and ABC's buffering then adds
2,096 buffers, which timing-driven placement removes (size-4). ``synth`` ran three more
times with other ABC scripts, and the netlists were counted by cell kind.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Buffers
     - Inverters
     - Other cells
     - Area without macros
   * - the flow's (``-D 12152``: mapping, buffering, sizing)
     - 32,314
     - 2,096
     - 1,023
     - 29,195
     - 364,304 um2
   * - mapping only, ``&nf -a``
     - 30,305
     - 87
     - 1,023
     - 29,195
     - 356,757 um2
   * - mapping with area recovery, ``&nf -R 1000`` to the delay target
     - 30,311
     - 87
     - 735
     - 29,489
     - 352,569 um2

Without buffering the count falls by the buffers that placement removes anyway, and
area recovery trades 288 inverters for 294 other cells. No script lowers the count that
placement starts from, so synthesis stays as it is; the 1.2% of area that area recovery
saves was not worth a new netlist, a new rtl proof and a new layout in this release.

Attempt 2, size-7a: keep only the last timing-driven iteration's buffers
------------------------------------------------------------------------

Timing-driven placement repairs and rebuffers the netlist twice. size-6a kept both
rounds: 1,315 buffers for slew and capacitance at an overflow of 0.633, when the cells
are still spread out, then 580 more at 0.195, and the rebuffering's own changes. The
expectation was that buffers put in for the long nets of a half-spread placement are
not needed once the cells settle, so ``global_placement -keep_resize_below_overflow
0.5`` undid the first round's changes and kept only the second's.

.. list-table::
   :header-rows: 1

   * - After placement
     - release-13
     - size-7a (keep below 0.5)
   * - Repair in the kept round(s)
     - 1,315 + 580 buffers
     - 2,188 buffers
   * - Rebuffering, removed and inserted (kept rounds)
     - 4,058 and 3,633; 4,208 and 4,468
     - 4,931 and 4,725
   * - Timing-driven area added
     - +3.84%
     - +4.35%
   * - Placed cells (macros included, taps and fill not)
     - 35,724
     - 36,027
   * - Setup at ss after legalization
     - +0.05 ns
     - -0.72 ns

The settled placement needs the buffers all the same: the second round alone put in
more than both rounds together, and setup lost 0.77 ns. size-7a was stopped after
placement.

Attempt 3, size-7b: cut only the nets that break the antenna ratio
------------------------------------------------------------------

The routing stage's repair cuts every net at 800 um, so that long nets with one gate at
the end take a repeater instead of ten diodes (size-5). On release-11's global route
(size-4's rebuild) 1,615 nets had guides whose lengths summed to more than 800 um, and 499
of them broke the ratio (852 nets broke it in all): two cuts in three went to nets that
need none. size-7b cut only the nets that ``check_antennas`` finds over the ratio on the
present global route; every other signal net is kept from that one repair
(``set_dont_touch``), which then runs with ``-max_wire_length 800``, and a plain repair
for slew and capacitance follows on every net. Both repair rounds do so. size-7b ran
``make cts`` and the routing stage up to its antenna repair, and stopped there.

.. list-table::
   :header-rows: 1

   * - At global route
     - release-13 (every net cut)
     - size-7b (nets over the ratio cut)
   * - Nets over the ratio when cut, first and second round
     - (not counted)
     - 912, 787
   * - Long wires cut, first and second round
     - 949, 225
     - 489, 152
   * - Repair buffers, first and second round
     - 1,075, 242
     - 589 + 185, 156 + 60
   * - Setup at ss after the second round
     - -0.57 ns
     - -0.38 ns
   * - Slew or capacitance misses left
     - 0
     - 5
   * - Antenna violations, jumpers, diodes
     - 740, 521, 965
     - 746, 529, 979
   * - Cells before the diodes (macros included, taps and fill not)
     - 39,155
     - 38,826

The targeted cut saves 329 repeaters for 14 more diodes, 315 cells in all, and setup
after the second round is 0.19 ns better. Its five slew or capacitance misses would go
to the ECO, which repairs such misses on the extracted layout. Detailed routing was not
run on it. It is worth taking into the next release run, but at 0.8% of the count it
does not bring the block near 37,800.

Result
------

Three attempts, each at a different cause, leave the count over 37,800:

* size-6a (floorplan by data flow, pads at the highest early driver, gate clones within
  100 um, the 800 um cut): 40,546 placed cells at the end, against release-11's 42,347.
* size-7a (only the settled placement's buffers kept): 303 more cells after placement
  and 0.77 ns less setup; dropped.
* size-7b (the cut only on nets over the ratio): 315 fewer cells at global route.

Synthesis's area recovery lowers no count either. What remains is what the function and
this outline need: the logic and flops of synthesis, the buffers that the placement's
wire lengths need at a density that routes, the tree, and the diodes and repeaters on
the long nets between the macros. The specification's planned size is corrected from
release-13's account.
