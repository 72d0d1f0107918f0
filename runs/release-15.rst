release-15: release 1.5
=======================

release-15 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of
abfdd3d, run alone in one pass from 03:25 to 06:17 (the base's GDS at 05:24). make
printed no error: SIGNOFF PASS for bicm (29 passed) and bicm_pause (30 passed), every
own check of both passing. runs/signoff.csv is its record.

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran in release-15's checkout, ``signoff run signoff/bicm.toml
--release`` and the same for bicm_pause.toml, side by side at seven threads each with
their own --out (06:19 to 06:58)::

   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults

What changed against release 1.4
--------------------------------

The RTL's reset structure (e0e99ae). In release 1.4 the asynchronously asserted resets
cleared flops that drove clock-gate enables and the data pins of flops that the same
reset did not clear at once: ``rst_cfg_n`` at the edge that ends a context write's
``write_stage`` cycle could give that lane's gate a runt pulse, and ``rst_core_n`` at
the edge after a block's last beat could leave ``cnt_blocks`` with a carry in some bits
only. Now every flop inside clears from the reset asserted at the second edge, and the
handshake outputs come from pin copies that alone clear at once. The new own check
``make check-resets`` failed on 8d9a44c's synthesized netlist (1,048 asynchronously
cleared flops reaching 57,399 flops without an asynchronous reset, 11,744 clock-gate
enables and 446 macro inputs). On release-15's final netlists of both revisions it
passes: 8,683 flops, 47 of them cleared asynchronously (5 core, 42 cfg), none reaching
a clock gate, a macro or a flop that its reset does not clear at once. The pause
revision's patch and edit list were renumbered for the new synthesis in the same
commit.

An earlier build of the same flow inputs, on a machine since replaced, gave the same
sign-off figures to the last digit (runs/signoff.csv), and its check-resets failed on
the final netlists only: the antenna diodes on the core reset synchronizer's output
(ANTENNA_1164) were read as flops that the reset does not clear. Diodes sample
nothing, and 1aebcf8 leaves them out; release-15 is the first build with that check.
The flow repeats across the two machines at seven threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release-14 (release 1.4)
     - release-15 (release 1.5)
   * - Cells after synthesis (sign-off)
     - 32,314
     - 32,258 (pause revision 32,167)
   * - Placed cells
     - 40,379 (pause revision 40,380)
     - 40,364 (pause revision 40,375)
   * - Cell area, utilization
     - 544,831 um2, 45.72%
     - 547,136 um2, 45.75% (check-floorplan 45.8%, clean)
   * - Setup at ss
     - +0.130 ns
     - +0.317 ns (pause revision +0.317)
   * - Hold at ss, tt, ff
     - +0.283, +0.092, +0.036 ns
     - +0.336, +0.132, +0.046 ns (pause revision +0.336, +0.133, +0.047)
   * - Hold buffers and delay cells (make cell-account)
     - 87 (71 tree, 15 routing, 1 ECO)
     - 66 (62 tree, 4 routing)
   * - Skew, insertion at ss (make check-clocks)
     - 0.428 ns, 3.196 ns
     - 0.515 ns, 3.139 ns (tt 0.279 ns, ff 0.187 ns)
   * - Clock-pin slew at tt
     - 118.3 ps
     - 112.0 ps, 0 of 8,674 pins over
   * - Port skew at ss, core and cfg
     - 0.229, 0.202 ns
     - 0.167, 0.099 ns
   * - Power at tt (SRAMs an estimate), clock share
     - 190.13 mW, 25.3 mW
     - 190.88 mW, 25.7 mW
   * - IR drop
     - 0.088% (1.58 mV)
     - 0.088% (1.58 mV)
   * - Wire length
     - 3,835,800 um
     - 3,810,142 um
   * - Antenna diodes
     - 1,231
     - 1,217
   * - Scan (make check-scan)
     - 8 chains, 8,666 flops
     - 8 chains, 8,673 flops, with the clocks aligned and with cfg late
   * - Equivalence with the RTL (sign-off rtl)
     - 8,698 registers, 590 macro inputs, 99 outputs
     - 8,705 registers, 590 macro inputs, 99 outputs (pause revision 8,706)
   * - Pause ECO (sign-off goals)
     - 1 added, 0 moved
     - 1 added, 1 removed, 0 moved; 11 more antenna diodes than the base

Power by group at tt (scripts/power_groups.py on sign-off's instance powers, SRAMs with
8 mW each added as the limits state): SRAMs 125.7 mW (estimate), flops 26.2, tree
buffers 22.2, pads 2.1, gates and clones 1.4, logic 12.3 (u_cil 5.3, u_bil 2.7, u_ldpc
2.7), SRAM output buffers 0.7.

Other own checks of both revisions passed: check-ports, check-xsim (control outputs
known for 600 cycles after reset), check-clocks at ss, tt and ff, check-rtl-cones (41
points proved), check-lockstep (26 signals equal in 102,692 cycles), and the views' check for each revision's hand-off.
The base's views give the clock, clock-to-output, setup and hold ranges that the
integration notes list.

``make half-cycle-legs`` on the base's final database, with its ss extraction, found
608 endpoints of paths from the SRAMs' falling clock, the worst +2.328 ns (``u_ldpc``'s
odd parity memory to ``write_data_o[17]``), and +0.317 ns over every path, as sign-off.
The one other register on the falling edge, a scan lockup latch, has +4.257 ns, and
the flops' minimum pulse width +4.643 ns at ss. The integration notes state the duty
cycle from these.

Not checked: this is one sample of the flow on each machine. The flow's stage
summaries still include paths from ``test_mode`` that sign-off's functional mode holds
low: the ECO's and touch-up's read +0.125 ns, their functional summaries +0.308 and
+0.317 ns.
