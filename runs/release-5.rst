release-5: the base signed off with the tree kept through the ECO
==================================================================

release-5 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, at eight
threads, in one build folder, in three passes. Each later pass ran in the same
checkout after a fast-forward; the flow's stamps compare the content of each stage's
inputs, so a pass reran only the stages whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Time (UTC)
     - What ran, and the outcome
   * - 1
     - 8257efe, fast-forwarded at 22:39 to 57cdca6 (the touch-up's splits and a
       record only) while the ECO stage ran and before the touch-up began
     - 21:29 to 23:41
     - every stage from synthesis. The base's sign-off (signoff-14): SIGNOFF FAIL,
       26 passed, and slack, clocks and electrical failed only on their pending
       rows, which nothing failed under. The pause revision's LVS found VDD in 10
       pieces; that pass was stopped during the pause revision's DRC.
   * - 2
     - 9494a55 (pending rows removed; the pause ECO's fillers)
     - 23:41 to 00:12
     - the pause ECO and everything after the base's GDS. The base's sign-off
       (signoff-15): SIGNOFF PASS, and every own check of the base passed. Setting
       the padding to zero before filler_placement had left the tie cells' padded
       sites empty all the same (seen on the database), so the pause revision's
       sign-off was stopped at its start.
   * - 3
     - 255af25 (the pause ECO fills the padded sites)
     - 00:13 to 01:12
     - the pause ECO (297 fill_1 cells put in padded sites) and everything after the
       base's GDS. SIGNOFF PASS for bicm (29 passed) and bicm_pause (signoff-pause-9,
       30 passed); every own check of both passed; make exited without a failure.

Stages of pass 1
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - synthesis, floorplan
     - 36 s, 17 s
     - 32,314 cells, 8,658 flops
   * - placement, scan
     - 726 s, 130 s
     -
   * - tree
     - 1,017 s
     - 1,719 pads (four rounds); leaves 3.701 to 4.044 ns on the estimate
   * - route
     - 2,232 s
     - antennas on the global route without margin: 1,350 diodes; extracted at the
       end: setup +0.018 ns, hold ff -0.001 ns, 72 slew or capacitance violations,
       123 nets over the antenna ratio; 46.44% utilization
   * - ECO
     - 1,058 s
     - 10 cells changed, 24 nets routed again; antennas 123, 16 and 0 nets in three
       rounds (its legalisation moved ``wire27298`` and the clock pad
       ``core_leaf_231_pad_2``); after it +0.031 ns setup, +0.035 ns hold ff, 10
       violations
   * - touch-up
     - 302 s
     - 6 nets split (one with far loads driven from their centre), 5 buffer
       drivers to buf_16; after it +0.031 ns, +0.035 ns, 0 violations
   * - finish, GDS
     - 64 s, 12 s
     - 47,362 placed cells, 46.45% utilization

The routing stage's antenna repair moved 299 placed cells before detailed routing,
13 clock leaves and 4 pause spares among them (design review D18).

The base
--------

signoff-15 (pass 2, 9494a55's pending list): **SIGNOFF PASS bicm**, 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable). signoff-14 (pass 1) on
the same layout gave the same figures and failed only on the three pending rows
that nothing failed under.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4 (signoff-12)
     - release-5 (signoff-15)
   * - setup at ss
     - -0.258 ns
     - +0.031 ns (``u_bil.u_fb0`` dout1[23] to ``u_bil.channel1[23]``)
   * - hold at ss, tt, ff
     - +0.235, +0.069, +0.030 ns
     - +0.216, +0.104, +0.040 ns
   * - core port skew at ss
     - 0.830 ns (34 of 130 over)
     - 0.180 ns
   * - slew at ss
     - 28 pins over, worst 1.689 ns
     - 0 over, worst 0.744 ns (``u_cil.u_bank5`` wmask0[1])
   * - clock-pin slew at tt
     - 137.9 ps
     - 142.9 ps (0 of 8,667 over 150 ps)
   * - power at tt, IR drop
     - 196.7 mW, 0.088%
     - 196.1 mW (clock 28.9 mW), 0.088%
   * - placed cells, cell area
     - 49,668, 612,500 um2
     - 47,362, 600,368 um2
   * - utilization (check-floorplan)
     - 46.6% (fail)
     - 46.45% (46.5 printed; pass)
   * - own clock check at ss (sequential sinks of both clocks)
     - 1.092 ns, insertion 3.977 ns (fail)
     - 0.464 ns, insertion 3.323 ns core and 3.317 ns cfg; tt 0.280 ns, ff 0.190 ns

The rtl check proved 8,698 of 8,698 register next states, 590 macro inputs and 99
outputs equal to the RTL; equiv, structure, crossings, DRC, LVS, routing, antennas,
grid, macros, parasitics, power, IR, sdc, constrained, exceptions, bench, coverage
(99.9% of lines), mutants (28 of 30, 19 of 20 in control logic) and gatesim passed.
The own checks passed in pass 2: check-ports, check-xsim, check-scan (8 chains,
8,666 flops, both clock alignments), check-clocks at ss, tt and ff (gate enables'
worst setup 0.959 ns and hold 1.713 ns at ss), check-floorplan, check-rtl-cones (41
points proved), check-lockstep (26 signals over 102,692 cycles) and check-views.

The pause revision
------------------

signoff-pause-9 (pass 3): **SIGNOFF PASS bicm_pause**, 30 checks passed, frozen among
them (pins, pin order, outline and clock tree unchanged), and the ECO goals: 1 cell
added and 0 moved by sign-off's count (the stage's own count: 2 added, 0 removed,
resized or moved, 19 spares used, 14 pins moved, 39 nets routed again). Setup +0.031
ns at ss; hold +0.216, +0.104 and +0.040 ns at ss, tt and ff (``fs_strobe[1]`` at
ff); 196.2 mW; the rtl check proved 8,699 registers, 590 macro inputs and 99 outputs.
Its own checks (check-ports, check-xsim, check-scan, check-clocks at three corners,
check-floorplan at 46.5%, check-views) passed.

In pass 1 the same ECO's LVS failed with VDD in 10 pieces, the smallest at the VPB pin
of the tie cell ``u_ldpc.u_par_e.u_macro_109``: filler_placement, run with the tie
cells' padding set, left the site on each side empty (x 140.76 to 141.22 um and 142.60
to 143.06 um in that row), so the cell's n-well had no tap. The base's finishing stage
places its fillers before it sets the padding and did not show it.

The release bars
----------------

After pass 3, ``signoff run --release`` ran in the same checkout into folders of its
own, against the record that the passes had written to runs/signoff.csv: signoff-16
(bicm, started after pass 2's record and run beside pass 3) gave SIGNOFF PASS with
30 checks passed, the record's 16 figures within 2%; signoff-pause-10 (bicm_pause,
after pass 3) gave SIGNOFF PASS with 31 passed. signoff/pending holds only the 64-QAM
bank rate, which no sign-off check judges.

CI (``bash .ci/run`` with an empty HOME) passed from a fresh clone of 255af25.

The verdict lines, as the runs printed them::

   pass 1  SIGNOFF FAIL bicm (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   pass 1  FAIL  lvs          9 of 10 items passed, 926 s       (bicm_pause)
           fail opens: 1 opens: VDD is in 10 pieces, the smallest with u_ldpc.u_par_e.u_macro_109/VPB (141.91, 2082.16)
   pass 2  SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass 3  SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass 3  SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record
   --release  SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release  SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults
   pass 3  check_clocks func ss: PASS   (base and pause; tt and ff likewise)
   pass 3  ok   utilization 46.5 % (target 44 +- 2.5, 498489 filler cells not counted)
   pass 3  RTLCHECK PASS: 41 points proved
   pass 3  LOCKSTEP PASS: 26 signals equal in 102692 cycles

Not done
--------

* The hand-off port arc ranges in doc/integration.rst were not read again from
  views-5.
* Size: 47,362 placed cells against about 36,000; no recovery was tried.
