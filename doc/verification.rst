Verification
============

The block is checked at three levels: the reference model against the standard's
own equations, each unit with a hold of its named enable, and the whole block by a
self-checking bench written from the interface document alone. Every block the
bench receives is compared beat for beat with the model's vectors.

Reference model
---------------

``model/bicm_model.py`` implements every stage from the standard's figures, which
are typed into ``model/dvbt2_tables.py`` with their sections cited. Its tests
(``make test-model``, pytest) build the parity-check matrix of each code from the
address table, independently of the encoder's accumulation loop, and check every
codeword against it; check every BCH codeword for divisibility by the generator;
check every permutation (parity interleave, column twist, demultiplexer,
L\ :sub:`r` for several r, the whole position map) for being a bijection; round-trip
the port formats; and check the earliest-deadline choice across the wrap of the
16-bit time. The model also holds the cycle rule of the refresh pause for the cell
writer and the parity accumulator (Interface of bicm, Refresh pause). Its tests run
both loops under random, alternating and frame-long pauses, check each cycle against
the rule, and rebuild the bank from the cell writer's writes and the parity from the
accumulator's windows, which must equal the encoder's. Each check has a negative case
that must fail.

Because the parity-check test builds H from the same table, a mistyped address
would pass it. For rates 1/3, 2/5, 3/5 and 2/3 the addresses fall evenly over the
Q residues, which a typo would likely disturb; the 1/2 and 3/4 codes are uneven by
design, so that argument says nothing for them.

Two figures could not be checked against the standard's text, which was not
available: the section that defines P(r), and P(r) itself for 256-QAM at r of 1,013
and above, where two public implementations differ in 10 blocks. The model follows
the reading in which P(r) is the r-th value of a bit-reversed Nd-bit counter, values
of Ncells and above skipped.

Top-level bench
---------------

``tb/bicm_tb.sv`` drives the block through its ports only: a west model answering
each request with the pipe's frame, an east monitor, a scheduler reference that
checks each request against the earliest-deadline rule, protocol checkers on every
port and a CRC-32 of every output port on every core edge of the workload run,
compared with ``tests/cases/workload_trace.hex``. The run times below are from
Verilator 5.046.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Cycles
   * - workload
     - all six rates at 64-QAM and 256-QAM over twelve pipes, input always ready,
       output never stalled; ``FIGURE fec_frame_cycles``; port trace; power activity
     - 102,707
   * - constellations
     - every rate at QPSK and 16-QAM, delayed request answers
     - 88,455
   * - faults
     - TLAST one to three beats early and up to 3,000 beats late, wrong TDEST,
       counters read back, a clear meeting a block
     - 42,779
   * - stalls
     - all six banks full with no further request, random ready
     - 48,773
   * - axil
     - every register, WSTRB, SLVERR addresses, a write and a read meeting, ready
       held high on B and R
     - 4,385
   * - deadlines
     - deadlines across the wrap, ties, a tight deadline served next in steady
       traffic
     - 44,897
   * - contexts
     - a context rewritten inside a frame, a request pending at a strobe with a
       rate change, a strobe swept across a request, unfinished frames
     - 68,909
   * - frames
     - two interleaving frames of one pipe (block index and P restart)
     - 25,515
   * - resets
     - each reset alone and both together at minimum length in mid-traffic, an
       access in the first cycle after each, resets in each cycle of a clear's
       passage, ``rst_cfg_n`` in each cycle before a request
     - 54,641
   * - pause
     - ``e_pause`` toggling at random: the port trace equals a run without it
     - 26,103
   * - backtoback
     - rate 3/4 at 64-QAM back to back, late answers, a frame starting 450 cycles
       late, disabled and invalid-rate pipes
     - 44,109
   * - random
     - random contexts, strobes, faults and port policies
     - 42,601

All twelve runs take about 12 s together. ``signoff run signoff/bicm.toml --only
lock,design,bench,coverage,mutants`` passes: lines 99.9%, branches 99.8%, mutants
28 of 30 and control mutants 19 of 20.

Gate-level runs
---------------

``signoff run signoff/bicm.toml --only gatesim`` ran all twelve bench runs on the
synthesized netlist of commit 9c0141d, each from three random start states and from
all ones, and every run passed. The same runs on the final netlist wait for the
routed layout.

Unit benches
------------

The top-level bench cannot reach inside the block, so two unit benches
(``make test-units``) force the named enables that the refresh-pause change will
gate. ``tests/unit/cil_hold_tb.sv`` holds ``cell_advance`` low at random, heavily
and in fixed patterns over 40 blocks of every constellation, and compares every
east beat with the model. ``tests/unit/ldpc_hold_tb.sv`` does the same with
``entry_advance`` over twelve codewords of every rate, from parity memories filled
with random data. Each failed on an RTL copy whose hold was broken, and on a copy
without its last bypass stage.

Own checks
----------

These are the project's own scripts for what the sign-off command does not
measure. ``make signoff`` runs each on the final netlist or database; each was
seen to fail once on a bad input, as stated.

* ``make check-ports`` (scripts/check_ports.tcl, OpenSTA): no input port reaches an
  output port without a flop, and every output bit comes from a flop or is a listed
  constant (R14). It failed on a netlist with a combinational ARREADY.
* ``make check-xsim`` (tests/xsim/reset_xsim_tb.sv, Icarus with the kit's cell
  models, every flop starting unknown): no control output is unknown for 600 cycles
  after both resets. It failed on a netlist with one BVALID reset removed.
* ``make check-scan`` (tests/scan/scan_shift_tb.sv, Icarus): a walking one and a
  pseudo-random pattern pass through each of the eight chains of the stitched
  netlist, with the clocks aligned and with clk_cfg 10 ns late. It failed on a
  netlist with two links swapped.
* ``make check-floorplan`` (scripts/check_floorplan.tcl): the flow's settings and a
  database against the floorplan and scan targets, utilization counted with taps
  and without fillers (R15), macro order, orientation and gaps, channels, keep-outs,
  pin sides and layers, routing layers and scan flops. It failed on a placement with
  ``u_par_e`` turned to R0 (place-3).
* ``make check-clocks`` (scripts/check_clocks.tcl): insertion delay and skew of
  every sink of both clocks (flops, clock gates, the SRAMs' clk0 and clk1), per
  clock and over both, at ss, tt and ff before derates, and the slew of every clock
  network pin against the SDC's limit (R12). On the tree of place-4 it failed with
  limits of 2.6 ns and 0.5 ns (insertion 2.652 ns, skew 0.643 ns), and with the slew
  limit tightened to 0.2 ns (147 clock pins over it).
* ``make pause-edits`` (scripts/eco_cones.py with ``--edits``): the pause ECO's edit
  list (``eco/pause_edits.txt``) applied to the base's synthesized netlist computes
  the pause netlist's function at every register, macro and output port, with the
  pause register's output free, on 8,192 random patterns biased per block. Every
  reader of a driver that the list moves must be listed as moved or kept, which
  flow/eco_pause.tcl checks again on the routed database. It failed on a list
  without the move of ``_29591_/C_N`` (29 enables of ``second_op`` differ), which
  256 unbiased patterns had passed, and on a list that kept ``_29591_/B`` unnamed.
* ``make check-views`` (scripts/check_views.py), run at the end of ``make views``: the
  hand-off views against the database and each other. Ports of both netlists, the
  abstract and the three timing models agree, the abstract's size is the die, each
  model has its corner's voltage and supply pins, each port has the arcs its clock
  and kind call for, clock tree and clock-to-output arcs grow from ff to tt to ss,
  OpenSTA links each model, the SPEFs hold the same nets, and each mode's SDC keeps
  its clocks and names only ports and registers that exist. It failed with the ss and
  ff models swapped (views-1). flow/views.tcl also stops when an input still has a
  driving cell in the model's SDC, which it did on an SDC with ``set_driving_cell``
  after another command on one line.

On the final netlist and database of route-4 (``make signoff``'s own part, run by
target): check-ports passes with the scan lockup latch passed as transparent
(``CHECK_PORTS_LATCHES``; without that setting it fails on the latch), check-xsim
passes with the scan outputs left out once the chains are stitched (each then carries
its chain's last flop, data rather than control; with them in, it reported 2,400
unknown values), check-scan passes through all eight chains in both runs,
check-floorplan is clean (46.3% utilization without fillers), and check-clocks fails
(core insertion 3.92 ns and skew 2.10 ns at ss), as signoff/pending lists.

Known weaknesses
----------------

* Three mutants survive, each with no effect at the ports found so far:
  the cell queue's entry-3 hold (the queue never holds two cells while a pair is
  pushed and the writer stalls), column 10's fetch-end flag stuck while the column
  has finished (a finished column issues no read), and the drain's slot counter
  without a reset (it is forced to 0 whenever the drain is idle).
* The bench and the unit benches have vectors for block indices 0 to 3 only. The
  cell writer's P(r) was compared with the model for r up to 1,022 while the unit
  was written, but no committed test covers r above 3.
* The unit benches force RTL nets; they do not show that a netlist change gates
  the same nets.
