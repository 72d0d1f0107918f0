eco-pause-1: the refresh pause as an ECO on the base's final database
======================================================================

The pause revision is made on the routed base by script, from the edit list
``eco/pause_edits.txt``. The re-synthesized pause netlist differs from the base in 195
gates, too many to copy into the layout within 150 cells, so the list gates the base at
the points the cone comparison found and builds every new term from the spare cells
placed for it. ``make pause-edits`` applies the list to the base's synthesized netlist
and compares it with the pause netlist before any layout is touched::

    eco_cones: eco/pause_edits.txt on build/bicm/synth.v: 16 cells, 40 pins moved, 43 readers of moved drivers listed
    eco_cones: 23229 register, macro and port inputs compared with build/bicm_pause/synth.v, 0 differ

A list without the move of ``_29591_/C_N`` (the set of ``second_pending`` and the load of
``second_op``) passed the first version of the comparison, which drove 256 unbiased
patterns: the difference needs a straddling cell, both valids and the pause, about one
pattern in 256. With leaves biased per block of 256 patterns and 8,192 patterns in all,
the same list fails with 29 enables of ``second_op`` that differ, and a list that leaves
``_29591_/B`` out of the kept readers stops at the reader check.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Spare cells
     - Pins moved
   * - pause register at the pin, with a hold delay on its data (buf_4, two inv_2)
     - spare_pause_flop_0 (renamed pause_pin_reg), spare_pause_14, _4, _5
     - 0
   * - repeaters, the pin to the cell writer (2) and to ``entry_advance`` (5)
     - spare_pause_15, spare_path_1 to _4
     - 0
   * - ``cell_hold`` (second_pending or pause): ``cell_ready``, the take term, four stage-valid holds
     - spare_writer_3
     - 6
   * - ``stage4_valid`` and not pause, into ``issue_valid`` and the set of ``second_pending``
     - spare_writer_4, _2
     - 2
   * - ``window_issue``: every reader of ``entry_advance`` but the scan data pin
     - spare_entry_3, _10, _0, _2
     - 2 (a repair buffer and ``_35829_``)

The 34 other readers of ``second_pending`` (the operation select, ``issue_valid``,
``issued_op``'s upper bit) keep it. Before it edits, flow/eco_pause.tcl found the readers
of both moved drivers in the final database, through its buffers, equal to the list.

Run
---

``make -o build/bicm/final.odb pause-gds`` on a copy of the base's final database (base
flow of commit 7a5f468; the base's stamps name its own folder, so ``-o`` keeps make from
rebuilding it here), eight threads: 597 s, 6.5 GB peak, GDS 13 s::

    eco_pause: spare_pause_flop_0 renamed pause_pin_reg
    eco_pause: 16 spare cells used, 10 pins moved
    eco_pause: 0 new or resized cells, 35 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco_pause antennas, round 1: 1 nets
    eco_pause antennas, round 2: 0 nets
    eco_pause: against the base, 1 cells added, 0 removed, 0 resized, 0 moved (fill aside)

The added cell is the antenna diode. An earlier trial on the base's route.odb, whose
antennas were not yet repaired, ran repair_antennas on the global routes before the
detailed route; its 279 diodes left ``_29495_/S`` without an access point (DRT-1231).
The script now repairs antennas on the routed wires only.

.. list-table::
   :header-rows: 1

   * - Extracted, worst slack (ns)
     - Base final
     - Pause final
   * - setup ss
     - 0.047
     - 0.047
   * - hold ss
     - 0.311
     - 0.311
   * - hold ff
     - 0.034
     - 0.034
   * - setup ss from pause_pin_reg (to ``group_active`` through ``window_issue``)
     - n/a
     - 1.495
   * - hold ss and ff into pause_pin_reg/D
     - n/a
     - 0.321, 0.043

Sign-off
--------

``signoff run signoff/bicm_pause.toml --only frozen,equiv -j 4``, twice.

The first run, on a revision written as the base's finishing stage then wrote it, passed
frozen and failed equiv on 91 of 99 outputs, 529 of 8,497 registers and 120 loops
through output ports. The base's final netlist failed ``signoff/bicm.toml``'s equiv with
the same 620 points, line for line, and none of them was among the 817 registers that
the pause register reaches. The output port buffers had left the port's name on the net
that the register drives, so the written netlist read ``assign e_cell_tlast =
port_buffer_e_cell_tlast_net`` while the buffer's input was ``e_cell_tlast`` itself.
The finishing stage now gives each port's net the port's name (commit 7bb2769), and
flow/eco_pause.tcl does the same before it writes, which leaves a base finished that way
as it is. With that step the ECO ran again with the figures above, and:

* equiv passes, 6 of 6 items (functional mode, scan outputs not compared).
* frozen passes (pins, pin order, outline, clock tree with the renamed flop excepted).
  Figures: cells_added 1, cells_removed 1 (both the rename), cells_resized 0,
  cells_moved 0, nets_rerouted 307 (37 in the first run, before the port nets were
  renamed), against the goals of at most 150 added and 400 moved.

Not run: the other sign-off checks, the goals check (it needs the bench's figures), and
the scan shift simulation on the pause netlist, whose chain list still names
``spare_pause_flop_0``.
