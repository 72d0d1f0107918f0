rtlcheck-1: the open points of the sign-off rtl check traced
==========================================================

The rtl check of signoff-3 left 1,574 of 8,482 registers and 13 of 590 SRAM inputs
open, with two registers (``u_bil.read1_done[1]``, ``u_bil.u_drain.macro_valid``) and
``u_fb1``'s two chip selects reported as differing. The check was run again alone on a copy
of route-5's build, whose netlist, database, GDS and RTL have the same hashes as
signoff-3's inputs::

    signoff run signoff/bicm.toml --only rtl -j 4 --out build/so-rtl
    OPEN  rtl  4 of 6 items passed, 174 s

Its points.txt is line for line the same as signoff-3's: 4 differing points, 4
undecided, 1,583 unmatched, 76 registers without a partner.

Cause
-----

The netlist is right. Synthesis merged registers of the same next state and reset,
named some after the macro pin they drive, and recoded the two LDPC state machines to
one-hot. The check pairs registers by name, and it did not pair these, so every point
behind them was left unmatched. The reported differences all sit directly behind such
registers.

.. list-table::
   :header-rows: 1

   * - RTL register
     - Netlist register
     - Why
   * - ``u_bil.fill_target[1]``
     - ``u_bil.fill_index``
     - same next state and reset, merged
   * - ``u_bil.drain_owner[0]``, ``[1]``
     - ``u_bil.u_fb0.web0``, ``u_bil.u_fb1.web0``
     - named after the write-enable pin it drives
   * - ``u_bil.u_drain.address_valid[0]``, ``[1]``
     - ``u_bil.read0``, ``u_bil.read1``
     - merged
   * - ``u_bch.chunk_first``
     - ``cw_start``
     - merged
   * - ``u_ldpc.write_csb_o``
     - ``u_ldpc.write_csb_e``
     - merged
   * - ``u_ldpc.write_address_o[7:3]``, ``read_address_o[7:3]``, ``loop_address_o[7:3]``
     - ``u_ldpc.u_par_e.addr0[7:3]``, ``read_address_e[7:3]``, ``loop_address_e[7:3]``
     - merged, since both parity memories take the same row
   * - bit 8 of the six LDPC address registers
     - none
     - constant 0
   * - ``u_ldpc.phase`` (3 bits), ``u_ldpc.frame_q`` (5 bits)
     - ``u_ldpc.phase[6:0]``, ``u_ldpc.frame_q[5:0]``
     - recoded to one-hot by Yosys's FSM pass

``u_bil.read1_done[1]`` takes the inverted ``csb1`` of ``u_fb1``, which reads
``drain_owner[1]`` and ``fill_target[1]``, and ``macro_valid`` takes
``address_valid``. Note that the check names ``u_bil.u_drain.macro_valid`` without an
index, and lists ``macro_valid[0]`` and ``[1]`` both as RTL registers without a partner
and as netlist registers without a partner. As far as its output shows, it took the
two-bit vector for a recoded state machine once its next state read the unpaired
``address_valid``. The 168 ``u_bch`` points sit behind ``chunk_first`` and the 680
``u_ldpc`` points behind the state machines and the merged address registers.

Evidence
--------

Two own checks were written and run on route-5's netlists. Each was seen to fail on a
copy of synth.v in which the D pin of ``u_bil.read1_done[1]_reg`` was moved to
``read1_done[0]``'s next-state net.

``make check-rtl-cones`` proves, by SAT in Yosys, the next state of each register and
the value of each macro pin in tests/rtlcheck/points.txt equal between the RTL as
written and the netlist. Every flop behind a point is paired by name, by a pair line
from the table above, or as a constant, and each pair line and constant is itself
proved as a point. The two state machines are recoded on the RTL side as synthesis did.

``make check-lockstep`` runs the workload with the RTL and a gate netlist side by
side from one zero start state and compares, on every core cycle, all outputs but
scan_out, the registers and macro pins in tests/lockstep/watch.txt and the two state
machines through their encodings.

.. list-table::
   :header-rows: 1

   * - Check and netlist
     - Result
   * - check-rtl-cones, final.v
     - PASS, 41 of 41 points proved (18 minutes)
   * - check-rtl-cones, synth.v
     - PASS, 41 of 41 points proved
   * - check-rtl-cones, broken synth.v
     - FAIL, ``u_bil.read1_done[1]`` differs, the other 40 points proved
   * - check-lockstep, synth.v
     - PASS, 26 signals equal in 102,692 cycles, BENCH PASS
   * - check-lockstep, final.v
     - PASS, 26 signals equal in 102,692 cycles, BENCH PASS
   * - check-lockstep, broken synth.v
     - FAIL, ``read1_done`` differs from cycle 266, then u_par_o's din0 and the
       outputs

Points proved on final.v include ``u_bil.read1_done[1:0]``,
``u_bil.u_drain.macro_valid[1:0]``, the chip selects of ``u_fb0`` and ``u_fb1``,
``u_par_o``'s addr0, addr1 and csb0, ``u_bch.remainder[0]`` and
``u_bch.remainder[167]`` (the netlist's ``u_bch.parity_word[0]``), and every pairing
of the table but the state machines.

Not checked
-----------

* The cone proof assumes that the flops paired by name behind each point agree. The
  sign-off check proves 6,908 registers so, but not in one induction with these
  points, so the proof covers the listed points and pairings only.
* The one-hot recoding is trusted to Yosys in the proof. The side-by-side run checks
  it over the workload only.
* A proof of the whole design in ABC (scorr on a miter of the RTL and synth.v)
  matched 7,120 register pairs but left most of the datapath unproved, and a 40-cycle
  bounded check of the same miter found no difference. Neither is a result.

The rtl check stays open. Its pending rows should start with ``tool:``, give this
cause and name the two checks that stand in. Synthesis could instead keep every
register apart and its state machines binary, so that the check pairs them by name,
but that would change the netlist to suit the tool.
