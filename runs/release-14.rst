release-14: release 1.4
=======================

release-14 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of
8b82b24, run alone in one pass from 07:45 to 11:17 (a four-thread ECO trial, eco-7, ran
beside it until 08:47). make exited 0: SIGNOFF PASS for bicm (29 passed) and
bicm_pause (30 passed), every own check of both passing. runs/signoff.csv is its record.
Its stages up to routing repeat release-13's figure for figure (the same detailed-routing
counts and the same routed extraction), and its ECO and touch-up repeat eco-7's.

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran in release-14's checkout, ``signoff run signoff/bicm.toml
--release`` and the same for bicm_pause.toml, side by side at seven threads each with
their own --out (14:37 to about 15:35, with CI from a fresh clone beside them)::

   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release-11 (release 1.3)
     - release-14 (release 1.4)
   * - Placed cells
     - 42,347
     - 40,379 (pause revision 40,380)
   * - Cell area, utilization
     - 531,801 um2, 45.55%
     - 544,831 um2, 45.72% (check-floorplan 45.7%, clean)
   * - Setup at ss
     - +0.318 ns
     - +0.130 ns
   * - Hold at ss, tt, ff
     - +0.334, +0.113, +0.037 ns
     - +0.283, +0.092, +0.036 ns
   * - Hold buffers and delay cells (make cell-account)
     - 143
     - 87 (71 tree, 15 routing, 1 ECO)
   * - Skew, insertion at ss (make check-clocks)
     - 0.512 ns, 3.287 ns
     - 0.428 ns, 3.196 ns (tt 0.266 ns, ff 0.179 ns)
   * - Clock-pin slew at tt
     - 147.4 ps
     - 118.3 ps
   * - Port skew at ss, core and cfg
     - 0.185, 0.267 ns
     - 0.229, 0.202 ns
   * - Power at tt (SRAMs an estimate), clock share
     - 194.05 mW, 29.9 mW
     - 190.13 mW, 25.3 mW
   * - IR drop
     - 0.088%
     - 0.088% (1.58 mV)
   * - Wire length
     - 3,881,790 um
     - 3,835,800 um
   * - Antenna diodes
     - 2,830
     - 1,231
   * - Pause ECO (sign-off goals)
     - 1 added, 0 moved
     - 1 added, 0 moved

Power by group at tt (scripts/power_groups.py on sign-off's instance powers, SRAMs with
8 mW each added as the limits state): SRAMs 125.7 mW (estimate), flops 26.2, tree
buffers 21.9, pads 2.0, gates and clones 1.4, logic 11.9 (u_cil 5.3, u_bil 2.7, u_ldpc
2.6), SRAM output buffers 0.8.

Cells by class and stage are in the specification's Size section (make cell-account on
this build). Against this work's targets: power, clock-pin slew, skew, insertion, hold
with fewer hold cells than release-11, and the pause ECO's bars are met; the size is not
(40,379 against 37,800), and the specification's planned size is corrected
(runs/size-7.rst).

Not checked: the flow's stage summaries read setup -0.258 ns after the ECO on paths from
``test_mode``, which sign-off's functional mode holds low and its shift mode times at 25
MHz; this is one sample of the flow.
