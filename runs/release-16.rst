release-16: release 1.6
=======================

release-16 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of
0506173, run in one pass from 16:19 to 18:43 (the base's GDS at 17:48). make printed no
error: SIGNOFF PASS for bicm (29 passed) and bicm_pause (30 passed), every own check of
both passing. runs/signoff.csv was its record until antenna-1's. Its GDS is over the
kit's antenna limit, which its checks did not see (runs/antenna-1.rst).

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran in release-16's checkout, ``signoff run signoff/bicm.toml
--release`` and the same for bicm_pause.toml, side by side at seven threads each with
their own --out (18:44 to 19:18)::

   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults

The commits after 0506173 change the reset-cut bench, the documents and the run
records only; the RTL, flow and sign-off configuration are 0506173's.

What changed against release 1.5
--------------------------------

The reset split of release 1.5 decided each transfer inside from the inside's own
copy of the handshake, which the reset cleared two edges after the pins' copy. A
``CONTROL`` write whose ready cycle ``rst_cfg_n`` cut cleared the counters before it
transferred (``CNT_BLOCKS`` read 0, not 2), and a last beat that ``rst_core_n`` cut
was counted (the old count plus 1). Its two synchronizers of one pin sample the pin
separately, so the pins and the inside could leave reset an edge apart; a held write
then got no response, or a response before its transfer and a second one after it.

Now the flops that drive the handshake pins clear at once and decide every transfer
(``write_stage``, ``read_stage``, ``bank_freed``, ``pin_valid`` and ``req_start`` take
them), and their next state is idle until the synchronously asserted reset has
released. A first attempt with one synchronizer stage feeding both copies failed
signoff's crossings check before routing (runs/reset-1.rst). The new runs of ``make
test-reset-cut`` failed on 486eb56's RTL and pass on this one, and ``make
check-resets`` now allows the pin flops to reach flops that the same reset clears on
an edge. On release-16's final netlists it passes: 47 flops cleared asynchronously
(5 core, 42 cfg), 5 flops cleared on an edge reached, none reaching a clock gate, a
macro or a flop that its reset does not clear. The pause revision's patch offsets and
edit list follow the new synthesis (make pause-edits: 23,604 inputs, 0 differ).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release-15 (release 1.5)
     - release-16 (release 1.6)
   * - Cells after synthesis (sign-off)
     - 32,258 (pause revision 32,167)
     - 32,255 (pause revision 32,222)
   * - Placed cells
     - 40,364 (pause revision 40,375)
     - 40,187 (pause revision 40,189)
   * - Cell area, utilization
     - 547,136 um2, 45.75%
     - 542,951 um2, 45.70% (check-floorplan clean)
   * - Setup at ss
     - +0.317 ns
     - +0.386 ns (pause revision +0.386)
   * - Hold at ss, tt, ff
     - +0.336, +0.132, +0.046 ns
     - +0.211, +0.088, +0.018 ns (pause revision +0.212, +0.088, +0.018)
   * - Hold buffers and delay cells (make cell-account)
     - 66 (62 tree, 4 routing)
     - 68 (59 tree, 9 routing)
   * - Skew, insertion at ss (make check-clocks, both clocks)
     - 0.515 ns, 3.139 ns
     - 0.444 ns, 3.199 ns (tt 0.262 ns, ff 0.173 ns)
   * - Clock-pin slew at tt
     - 112.0 ps
     - 114.5 ps
   * - Port skew at ss
     - 0.167 ns
     - 0.173 ns
   * - Power at tt (SRAMs an estimate), clock share
     - 190.88 mW, 25.7 mW
     - 190.63 mW, 25.4 mW
   * - IR drop
     - 0.088% (1.58 mV)
     - 0.088% (1.58 mV)
   * - Wire length
     - 3,810,142 um
     - 3,769,442 um
   * - Antenna diodes
     - 1,217
     - 1,240
   * - Scan (make check-scan)
     - 8 chains, 8,673 flops
     - 8 chains, 8,669 flops, with the clocks aligned and with cfg late
   * - Equivalence with the RTL (sign-off rtl)
     - 8,705 registers, 590 macro inputs, 99 outputs
     - 8,701 registers, 590 macro inputs, 99 outputs (pause revision 8,702)
   * - Pause ECO (sign-off goals)
     - 1 added, 1 removed, 0 moved
     - 1 added, 1 removed, 0 moved, 53 nets rerouted; 2 more antenna diodes than the base

The worst hold at ff, +0.018 ns in both revisions, is
``u_bil.u_drain.tag_address[1]_reg`` to ``tag_macro[1]_reg``; the touch-up read the
same +0.018 ns. Power by group at tt (scripts/power_groups.py on sign-off's instance
powers, SRAMs with 8 mW each added as the limits state): SRAMs 125.7 mW (estimate),
flops 26.1, tree buffers 22.0, pads 2.0, gates and clones 1.4, logic 12.3 (u_cil 5.3,
u_bil 2.8, u_ldpc 2.7), SRAM output buffers 0.8.

Other own checks of both revisions passed: check-ports, check-xsim (control outputs
known for 600 cycles after reset), check-clocks at ss, tt and ff, check-rtl-cones (41
points proved), check-lockstep (26 signals equal in 102,692 cycles), and the views'
check for each revision's hand-off. The base's views give the clock, clock-to-output,
setup and hold ranges that the integration notes list; ``e_cell_tready``'s setup,
+1.423 ns at ss, is the largest, since it now also reaches the block count.

``make half-cycle-legs`` on the base's final database, with its ss extraction, found
608 endpoints of paths from the SRAMs' falling clock, the worst +1.978 ns (``u_ldpc``'s
even parity memory to ``write_data_e[14]``), and +0.386 ns over every path, as
sign-off. The scan lockup latch on the falling edge has +4.304 ns, and the flops'
minimum pulse width +4.65 ns at ss.

Not checked: this is one sample of the flow. The flow's stage summaries still include
paths from ``test_mode`` that sign-off's functional mode holds low: the ECO's and
touch-up's read +0.111 ns, their functional summaries +0.390 and +0.386 ns.
