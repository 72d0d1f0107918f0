rtlcheck-2: synthesis keeps the RTL's registers, and the rtl check passes
=========================================================================

rtlcheck-1 traced the open points of the sign-off rtl check to registers that
synthesis had merged or renamed and to the two LDPC state machines that Yosys had
recoded to one-hot. The check pairs registers by name, so it left 1,574 registers and
13 SRAM inputs unmatched behind them. Synthesis was changed rather than the RTL, and
the new netlist was judged with the check before any layout run.

Changes to synthesis
--------------------

* Each module's registers are cut into single-bit flops and named after the bit they
  hold before the design is flattened (``opt -keepdc``, ``simplemap``,
  ``rename -wire -suffix _reg``). A flop can no longer take the name of a wrapper
  port that it drives: ``u_bil.drain_owner[0]`` kept its name, where the old netlist
  called it ``u_bil.u_fb0.web0``, and so did the ``din0`` registers of ``u_par_e``
  and the banks.
* Yosys's synth script is written out step by step without its FSM pass, so
  ``u_ldpc.phase`` (3 bits) and ``u_ldpc.frame_q`` (5 bits) keep their binary
  encodings.
* Every opt step runs with ``-keepdc``. opt_merge then merges no two flops, since
  every flop starts unknown, and opt_dff ties no register without reset to the one
  value that it is ever written. A first try with ``keep`` on the flops stopped the
  merges but still let opt_dff tie such registers to a constant (``last_row[10]``,
  ``last_info_pair[1]`` among them), and left 748 registers open.
* 1,589 flops come into being after flattening (752 memory bits mapped to flops, 620
  bits of ``u_sched``'s choice-tree arrays, about 217 flops that opt_dff rebuilt) and
  are still named after their output net, by the old step. synth_unnamed_flops.txt in
  the build folder lists them. The check paired every one of them.

A second synthesis gave a byte-identical synth.v.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Buffers, inverters, ties
     - Area (um2, no macros)
   * - release-3 (53787e6)
     - 31,906
     - 8,496
     - 2,860
     - 357,592
   * - names kept
     - 32,314
     - 8,658
     - 3,131
     - 364,304

The 162 added flops are the registers that synthesis used to merge or tie: u_sched
90 (most of them choice-tree pipe bits behind empty leaves, which the old netlist
left out), u_bil 43, u_ldpc 20 (bit 8 of the six parity
address registers among them), u_cil 6, u_regs 2, u_bch 1.

Registers that the RTL writes alike
-----------------------------------

Some registers that synthesis merged have the same next state and reset as another
from every state. The RTL keeps both, and so does the netlist now:

* ``u_bch.chunk_first`` clears the divider's remainder at the start of a codeword,
  and ``cw_start`` is the unit's output register to ``u_ldpc``. One stays with the
  divider and the other with the port.
* ``u_bil.u_drain.address_valid`` is the valid bit of the drain's read pipeline,
  which feeds ``macro_valid`` and the in-flight count, and ``read0`` and ``read1``
  drive the frame buffers' read chip selects.
* ``u_bil.fill_target`` is the one-hot copy of ``fill_index`` that selects the
  write port of each frame buffer.
* ``u_ldpc.write_csb_o`` and the ``_o`` address registers are the odd parity
  memory's own copies of the ``_e`` registers, one register per macro.

None of these was removed from the RTL, since the check passes with both kept.

Sign-off rtl check on the synthesized netlist
---------------------------------------------

The check reads the layout named by files.odb and takes no netlist instead. To judge
synth.v before placement, a netlist-only database was written from it (OpenROAD:
the technology, cell and SRAM LEFs, ``read_verilog synth.v``, ``link_design bicm``,
``write_db``), and a scratch copy of signoff/bicm.toml named that database and
synth.v in its files table. Neither file is part of the project. Control run: the
same route on release-3's synth.v gave the figures of rtlcheck-1 (1,574 of 8,642
registers and 13 of 590 macro inputs open).

::

   signoff run <scratch copy of bicm.toml> --only rtl -j 4 --out <scratch folder>
   PASS  rtl          6 of 6 items passed, 53 s
           note: compared only with scan_en = 0, test_mode = 0
           note: nothing fails under the pending row bicm:rtl:registers in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row bicm:rtl:macros in signoff 1.6d: remove the row if its fault is mended

The report proved 8,698 of 8,698 register next states, 8,658 of 8,658 clocks and
resets, 590 of 590 macro inputs and 99 of 99 outputs, and points.txt is empty.

Own checks on the new netlist
-----------------------------

``make check-rtl-cones`` and ``make check-lockstep`` stay as they are and follow the
names. tests/rtlcheck/points.txt now names the RTL's registers for every point and
pairing that rtlcheck-1 had to pair by hand, the six bit-8 lines are register points,
since those flops now exist, and RTLCHECK_FSM is empty. The cone proof now starts
from the flop instance rather than its output net, which for ``drain_owner[0]_reg``
still bears the wrapper's name ``u_bil.u_fb0.web0``. tests/lockstep/watch.txt
compares ``u_bch.chunk_first``, ``u_ldpc.phase`` and ``u_ldpc.frame_q`` as
registers.

.. list-table::
   :header-rows: 1

   * - Check and netlist
     - Result
   * - check-rtl-cones, the old point list, the netlist of a near-final script (the
       same but for the opt step before naming)
     - FAIL, 23 of 41 points not proved (pairs and the one-hot recoding no longer apply)
   * - check-rtl-cones, the new point list, the new synth.v
     - PASS, 41 of 41 points proved (18 min 40 s)
   * - check-lockstep, the new watch list, the new synth.v
     - PASS, 26 signals equal in 102,692 cycles, BENCH PASS

Not checked here
----------------

* Timing of the new netlist. The binary state machines put decode on the u_ldpc
  loop, which the placed and routed figures of the next release show.
* The pause revision. Its edit list names gates of the base netlist, so it was
  derived again for the new one (runs/release-4.rst).
* The check on the final layout, which the release run makes.
