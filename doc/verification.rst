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
and above, where two public implementations differ in 10 blocks. The model and the
block follow the rule that Interface of bicm, Cells out, states for P(r). Those ten
blocks lie beyond the 275 that one TI-block holds at 256-QAM.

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
     - ``e_pause`` toggling at random: the port trace equals a run without it (base
       revision only, see Pause revision)
     - 26,103
   * - backtoback
     - rate 3/4 at 64-QAM back to back, late answers, a frame starting 450 cycles
       late, disabled and invalid-rate pipes
     - 44,109
   * - random
     - random contexts, strobes, faults and port policies
     - 42,601

All twelve runs take about 12 s together. ``signoff run signoff/bicm.toml --only
lock,design,bench,coverage,mutants`` passes on 0506173's RTL: lines 99.9%, branches
99.8%, mutants 27 of 30 and control mutants 19 of 20.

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

The cell bench's run without holds offers a cell in every cycle, across block
boundaries too, and measures the cell writer alone: the cells taken over the cycles
from the first to the last cell of each block (``FIGURE cil_bank_rate_64qam`` and one
line for each other constellation). It fails when a constellation has no block free
of holds and gaps. It gives 1.0000 at QPSK, 0.9998 at 16-QAM, 0.8896 at 64-QAM and
0.9994 at 256-QAM. A 16-QAM or 256-QAM block loses 2 or 3 cycles only when it follows
a 64-QAM block, because the second writes of that block's last straddling cells are
still to come when its first cells arrive. These are not the block's bank rate,
since in the block the bit interleaver cannot hand over the next block's first cell
at once.

Block bank-rate bench
---------------------

``tests/block/bank_rate_tb.sv`` (``make test-bank-rate``, Verilator with the kit's
SRAM model) measures the bank rate at the block's ports. It drives the input given
in Specification of bicm, Cell interleaver and banks, at each constellation: one pipe,
one strobe, seven blocks, requests answered at once, frames without gaps and the
east port always ready. The period is the longest interval between ``e_cell_tlast``
beats after the third block, and the bench prints it with the cells per cycle
(``FIGURE bank_period_64qam`` and ``FIGURE bank_rate_64qam``, and the same for each
other constellation). It also reports, from inside the block, the cycles the cell
writer waits between blocks and how long each frame buffer stood full before its
drain, which name the cause. Blocks 0 to 3 are compared beat by beat with the
model's vectors, and ``e_cell_tuser`` and ``e_cell_tlast`` are checked on every block.

Each run fails when its cells per cycle, at four decimals, fall below the figure
that the same section states for its constellation. The figures are the make
variables ``BANK_RATE_QPSK``, ``BANK_RATE_16QAM``, ``BANK_RATE_64QAM`` and
``BANK_RATE_256QAM``, and a missing or unreadable figure also fails. With the cell
unit bench's figures in their place, all four runs failed (run bank-rate). The build
and the four runs take about 10 s, and ``make ci`` runs them.

Block reset-cut bench
---------------------

``tests/block/reset_cut_tb.sv`` (``make test-reset-cut``, Verilator with the kit's
SRAM model) drives the whole block with one pipe at 256-QAM and lets a reset fall
between two edges, inside the cycle of a transfer that the pins then refuse. Its
monitors count transfers and responses at the pins at every edge, and a run fails on
a response without a transfer before it, a second response, address and data
transferring at different edges, or a ready or valid high in reset.

* ``cfg_cut_first`` and ``cfg_cut_second``: with ``CNT_BLOCKS`` at 2, a ``CONTROL``
  write of 1 reaches its ready cycle and ``rst_cfg_n`` falls 5 ns or 19 ns into it.
  The master holds the write, and a ``CNT_BLOCKS`` read rises during the reset.
  After the release the read must return 2 and a second read 0.
* ``core_cut``: ``rst_core_n`` falls in the cycle in which a block's last beat is on
  the east pins with ``e_cell_tready`` high. A ``CNT_BLOCKS`` read whose data is taken
  two cycles later must return the count before the cut or zero. After the reset
  every counter must read zero, and one more block must leave and be counted.

* ``cfg_release_together``, ``cfg_release_async_late`` and ``cfg_release_sync_late``:
  a ``CTX_CFG`` write is held from inside a ``rst_cfg_n`` reset, and then a read of
  ``ID``, and the pin rises with both synchronizers on time or with one of them held
  one edge late, forced on its output net. Within 20 ``clk_cfg`` cycles there must be
  exactly one transfer and one response after it, and the register must read back.
  The bench checks that the forced copy really releases one edge after the other.
* ``core_release_together``, ``core_release_async_late`` and
  ``core_release_sync_late``: the same release orders for ``rst_core_n`` with traffic
  offered on every port, then one block through and counted once.

In every run no handshake output may be high at an edge unless both copies of its
reset were released at the edge before. On the RTL before the mend of the reset split
(486eb56) the cut runs failed (the held read returned 0 in both cfg runs, and the
core run read 2 where 1 or 0 was allowed), ``cfg_release_async_late`` answered a write
and a read that had not transferred and then answered each again, and
``cfg_release_sync_late`` let the write transfer with no response. A cut of the
ingress or of the request port shows at no counter, so no run covers them. The build
and the nine runs take about 20 s, and ``make ci`` runs them.

Pause revision
--------------

The pause revision's bench is the base bench with ``eco/pause_tb.patch`` applied to a
copy (``make pause-tb`` writes ``build/bicm_pause/tb``), and ``eco/design_pause.json``
names it with the patched RTL. The patch rewrites the ``pause`` run, adds pause cases at
the end of ``resets`` and leaves the other ten runs as they are, so with ``e_pause`` low
they run the base's stimulus on the pause RTL. Three changes apply to every run:

* The watchdog counts only cycles with ``e_pause`` low, because a legal pause may last
  longer than its 40,000 cycles.
* The east monitor keeps a list of bursts as the port shows them (``e_cell_tuser`` and a
  CRC-32 of the 507 beats). A pass with pauses is compared with a quiet pass of the same
  requests as two such lists, since its port trace differs by design.
* A pause fails when two requests rise during it. A request seen in the cycle after
  ``e_pause`` counts against the pause, because the design registers ``e_pause`` first.

Every pass of the ``pause`` run starts from both resets, so two passes of one traffic
agree cycle for cycle up to their first pause.

.. list-table::
   :header-rows: 1

   * - Segment
     - Pauses
     - Checks
   * - random bursts
     - mixed traffic at all four constellations with random readies and gaps; bursts of
       one cycle (40%), 2 to 16 cycles and 100 to 3,000 cycles, 1 to 2,000 cycles apart
     - burst list equal to the quiet pass
   * - single cycles
     - the same traffic, one-cycle pauses 1 to 4 cycles apart (8,215 of them, many on the
       second write of a 64-QAM straddle)
     - burst list equal to the quiet pass
   * - steady windows
     - nine 256-QAM blocks at rate 1/3, in which the cell writer takes a cell in every
       cycle of a block: the first cycle after the reset, 200 cycles of the parity clear,
       490 cycles of frame 0's staircase passes, then 1 and 37 cycles inside a block, one
       cycle on a block's last cell and one on the next block's first cell, 30 cycles
       across a bank boundary, and 4,500 cycles from the cycle after a block's last cell
     - port trace equal up to the second request; the four pauses inside or at the edge of
       a block delay its burst by exactly their length, and no burst is later than the
       paused cycles before it; burst list equal
   * - long
     - one pause longer than a block at each constellation while that constellation's
       block is in the cell writer (41,000 cycles at QPSK, 5,000, 3,500 and 2,500), with a
       strobe inside the QPSK pause that finds a block unrequested
     - scheduler reference and ``CNT_UNFINISHED``; the watchdog lets the 41,000 cycles pass
   * - periodic
     - 930 cycles in every 4,000 over a 64-QAM block of every rate
     - ``FIGURE pause_fec_frame_cycles``, and a failure above 4,000

The ``resets`` run adds ``e_pause`` high in the first cycle after ``rst_core_n`` rises,
high from four cycles before that release for 7,000 cycles, and high in the first cycle
after ``rst_cfg_n`` alone rises in mid-traffic. In the first two the first request must
rise 244 cycles after the release as without a pause, since the parity clear is never
held. In the long one no block may leave during the pause, and the pipe's second request
must not rise in it.

All twelve runs pass on ``eco/pause_rtl.patch`` (Verilator 5.046). ``signoff run`` with
``--only design,bench`` on a copy of ``signoff/bicm.toml`` naming
``eco/design_pause.json`` passed, with the runs taking 27.9 s together against 18.0 s
for the base bench on the same loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Figures
   * - workload and the other nine unchanged runs
     - as in the base table
     - ``fec_frame_cycles`` 3,064
   * - pause
     - 260,001
     - ``pause_fec_frame_cycles`` 3,992, 51 blocks
   * - resets
     - 99,031
     - first request 244 cycles after the release in all three passes

``signoff run --only mutants`` on the same configuration caught 28 of 30 and 19 of 20
control mutants. The pause run now kills the cell queue's entry-3 hold, which survived
in the base (Known weaknesses). A new survivor leaves ``pause_pin`` without its reset.
It cannot be seen at the ports, because the register follows ``e_pause`` one cycle
later and the 240-cycle parity clear outlasts any difference after a reset.

Two pause unit benches (``make pause-units``) drive the units' registered pause input
directly, cycle by cycle, from traces that ``eco/unit/prepare_pause.py`` writes together
with the model's ``cell_writer_schedule`` and ``accumulator_schedule``. Each cycle's
intake and word write (``cil_pause_tb``), or window, entry and window index
(``ldpc_pause_tb``), must equal the model's, and the output must equal the model's
dumps. The cell interleaver gets a cell in every cycle over 16 of the hold bench's
blocks, four at each constellation. The LDPC encoder gets each frame's BCH words back to
back, so no group is late, and its schedule starts in the first cycle with
``entry_advance`` high. A run with pauses fails unless it saw every case of the rule.

.. list-table::
   :header-rows: 1

   * - Bench and pauses
     - Cycles
     - Cases seen
   * - cil, none
     - 68,856
     - a cell taken in every cycle, as the model
   * - cil, random bursts
     - 91,150
     - 22,308 paused cycles with a cell waiting, 14 second writes under the pause, 456
       resumes
   * - cil, single cycles
     - 102,269
     - 34,081 paused cycles with a cell waiting, 671 second writes under the pause
   * - ldpc, none
     - 19,110
     - windows back to back, as the model
   * - ldpc, random bursts
     - 26,052
     - 6,942 cycles held before window 0, 464 later windows issued under the pause, 61
       entries begun in the first cycle after a pause
   * - ldpc, single cycles
     - 19,543
     - 433 cycles held before window 0, 6,085 later windows under the pause

Each new check was seen to fail on a copy of the patched RTL or of the bench:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - only ``cell_ready`` gated (P1)
     - the single-cycle pass stalls and the watchdog fires; ``cil_pause_tb`` reports a
       first write issued under the pause
   * - the base RTL, or the cell writer not held
     - steady windows: bursts delayed by 0 instead of 1, 37, 1 and 1 cycles; the base also
       lets a block leave during the 7,000-cycle pause in ``resets``
   * - the accumulator not held
     - ``resets``: two requests rose in one 7,000-cycle pause
   * - both loops resuming a cycle late
     - steady windows: delays of 2, 38, 2 and 2; both unit benches at the first resume
   * - staircase passes or parity clear held
     - the port trace before the first entry; a held clear also moves the first request
       from 244 to 7,238 cycles after the release
   * - ``pause_pin`` never clearing
     - the watchdog after 40,000 unpaused cycles
   * - ``cell_ready`` high in a paused cycle, which drops the cell
     - TUSER and beat mismatches; ``cil_pause_tb`` reports a cell taken under the pause
   * - the accumulator held at any window, not only window 0
     - ``ldpc_pause_tb`` only (the top-level bench passes)
   * - two bursts swapped in the paused list
     - random bursts: 2 of 5 bursts differ
   * - 1,200 paused cycles in every 4,000
     - ``pause_fec_frame_cycles`` 5,462, above 4,000
   * - the watchdog counting paused cycles
     - the long segment, at the QPSK pause

Not covered yet:

* The ports show the accumulator only through request timing, so a hold at a later
  window is caught by ``ldpc_pause_tb`` alone.
* The unit benches drive the RTL's pause input. That the ECO netlist gates the same
  points is left to its equivalence check and gate-level runs, which were not run here.
* Gate-level runs, coverage and the pause configuration's own sign-off file wait for the
  ECO netlist.

Own checks
----------

These are the project's own scripts for what the sign-off command does not
measure. ``make signoff`` runs each on the final netlist or database; each was
seen to fail once on a bad input, as stated.

* ``make check-ports`` (scripts/check_ports.tcl, OpenSTA): no input port reaches an
  output port without a flop, and every output bit comes from a flop or is a listed
  constant (R14). It failed on a netlist with a combinational ARREADY.
* ``make check-resets`` (scripts/check_resets.tcl, OpenSTA): every flop whose clear or
  preset an input port can assert between clock edges, through logic or through
  another such flop, reaches only output ports, clear pins, the data pins of flops
  that the same port clears at once and the data pins of flops that the same port
  clears on a clock edge. A clock-gate enable, a macro input or any other flop in its
  fanout fails. Scan data and enable pins and the listed lockup latches are left out,
  with scan_en held low. On the synthesized netlist of 8d9a44c it failed with 1,048
  such flops reaching 57,399 flops that no reset clears on an edge, 11,744
  clock-gate enables and 446 macro inputs (the register slave's ``write_stage`` at the
  context gates and the drain's ``bank_freed`` at ``cnt_blocks`` among them).
* ``make check-xsim`` (tests/xsim/reset_xsim_tb.sv, Icarus with the kit's cell
  models, every flop starting unknown): no control output is unknown for 600 cycles
  after both resets. It failed on a netlist with one BVALID reset removed.
* ``make check-slew-report`` (tests/flow/slew_report_test.tcl, run by OpenROAD's
  Tcl): the touch-up's reader of slew reports returns the pins of the max slew
  section in order, leaves the capacitance section out, and stops on a violation
  line that it cannot read. It failed on a copy of the reader that skips such a line,
  as the touch-up's own parser did until then.
* ``make check-scan`` (tests/scan/scan_shift_tb.sv, Icarus): a walking one and a
  pseudo-random pattern pass through each of the eight chains of the stitched
  netlist, with the clocks aligned and with clk_cfg 10 ns late. It failed on a
  netlist with two links swapped.
* ``make check-floorplan`` (scripts/check_floorplan.tcl): the flow's settings and a
  database against the floorplan and scan targets, utilization counted with taps
  and without fillers (R15), macro order, orientation and gaps, channels, keep-outs,
  pin sides and layers, routing layers and scan flops. It failed on a placement with
  ``u_par_e`` turned to R0 (place-3).
* ``make check-gds-antennas`` (scripts/check_gds_antennas.py, KLayout): the antenna
  ratios of the final GDS, with the poly, diffusion and metal inside the kit's cells and
  the SRAMs, which the router's and sign-off's antenna checks read only from the LEF
  views. Connectivity is built up the stack a layer at a time; each connected piece
  that holds the layer just added is judged by that layer's side area (or a cut's
  area) over the gate area joined to it so far, against the technology LEF's limit at
  the diffusion joined so far, so a diode or driver counts only from the layer that
  joins it. An error, a missing layer or an unparsed rule ends with exit status 2 and
  no pass. On a rebuild of 368e81d's flow it failed with 50 pieces over the limit (18
  on met3, 32 on met4, worst 1.750 of the limit at ``u_ingress.pin_dest[3]_reg/D``),
  as the kit's LEF gave diode_2 a gate area that its layout does not have
  (runs/antenna-1.rst). ``make check-gds-antenna-test`` (tests/flow/gds_antenna_test.py,
  in the own checks of ``make ci``) runs it on small layouts from kit cells: a bare
  wire, a wire too long for its diode, a diode joined only through met4, a via2 array
  and a stub joining one of two placements must fail with the expected layer, ratio and
  pin; a diode on a short wire and a spare buffer must pass; a missing GDS, an unknown
  top cell, an unparsed limit and a GDS without via3 to met5 must end with exit status
  2. The check takes about 35 minutes and 3.8 GB on the block.
* ``make check-clocks`` (scripts/check_clocks.tcl): insertion delay and skew over
  the sequential sinks of both clocks (flop and latch clock pins, the SRAMs' clk0 and
  clk1), per clock and over both, at ss, tt and ff before derates, the slew of every
  clock network pin against the SDC's limit (R12), the setup and hold checks of every
  clock gate's enable with the SDC's derates, and a count of the sinks found against
  STA's register clock pins. Clock gates' own pins are reported, not judged. On the
  tree of place-4 it failed with limits of 2.6 ns and 0.5 ns (insertion 2.652 ns,
  skew 0.643 ns), and with the slew limit tightened to 0.2 ns (147 clock pins over
  it). On release-3's database it failed its gating setup check with an SDC that
  derates late data by 1.5 (-3.113 ns at ss), failed both gating checks at every
  corner with the gates' CLK to GATE arcs disabled (no checks found), and failed its
  sink count on a database with an and2 put into one flop's clock (1 missed, 2
  extra).
* ``make pause-edits`` (scripts/eco_cones.py with ``--edits``): the pause ECO's edit
  list (``eco/pause_edits.txt``) applied to the base's synthesized netlist computes
  the pause netlist's function at every register, macro and output port, with the
  pause register's output free, on 8,192 random patterns biased per block. Every
  reader of a driver that the list moves must be listed as moved or kept, which
  flow/eco_pause.tcl checks again on the routed database. It failed on a list
  without the move of ``_29591_/C_N`` (29 enables of ``second_op`` differ), which
  256 unbiased patterns had passed, and on a list that kept ``_29591_/B`` unnamed.
  On the netlist that keeps the RTL's registers (rtlcheck-2) the list was derived
  again. It failed without the move of ``_29842_/C_N`` (that reader not in the edit
  list), and with the pin kept instead of moved (31 inputs differ, the enables of
  ``second_op`` among them).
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

* ``make check-rtl-cones`` (tests/rtlcheck, Yosys SAT): for each register, pair and
  constant in tests/rtlcheck/points.txt, the next state in the RTL as written equals
  the netlist's when the flops behind it agree, and each listed macro pin's value too.
  Flops pair by name or by a pair line for a register that synthesis merged or renamed,
  and state machines named in RTLCHECK_FSM take Yosys's one-hot recoding on the RTL
  side (none since rtlcheck-2, as synthesis keeps the RTL's registers and encodings).
  It stood in for the sign-off rtl check on the points that check left open
  (rtlcheck-1), and stays as a check of its own. It failed on a synth.v copy with ``u_bil.read1_done[1]``'s D
  pin moved.
* ``make check-lockstep`` (tests/lockstep, Verilator): the workload drives the RTL and
  a gate netlist side by side from one zero start state, and all outputs but scan_out,
  the registers and macro pins in tests/lockstep/watch.txt (the LDPC state machines
  among them) are compared on every core cycle. It failed on the same
  broken copy from cycle 266.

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

* The release order of a reset's two synchronizers is run only as a release delayed
  by exactly one edge, forced on a synchronizer's whole output net in the reset-cut
  bench. A first stage that settles late within a cycle, skew between the loads of
  one copy, and an assertion taken one edge late are not simulated.
* The core release runs cannot tell a good structure from a bad one: after a
  ``rst_core_n`` release nothing in the core offers a transfer for hundreds of cycles,
  so they passed on 486eb56's RTL too. They show only that the pins stay low and that
  one block then goes through.
* In the two edges between a reset's fall and the clear of the core, the drain's
  output register, the ingress's request opening and the scheduler's raising follow
  their own copies of the handshake, which can still act on a transfer that the pins
  refused. The clear at the second edge removes that state, and no port or counter
  shows it, but no test looks inside during those edges.
* Four mutants survive the bench, each with no effect at the ports found so far:
  the cell queue's entry-3 hold (the queue never holds two cells while a pair is
  pushed and the writer stalls), column 10's fetch-end flag stuck while the column
  has finished (a finished column issues no read), the drain's slot counter
  without a reset (it is forced to 0 whenever the drain is idle), and
  ``u_rst_cfg_async``'s test-mode select inverted, which releases the pin flops
  straight from the pin (their next state stays idle until the other synchronizer
  releases). The reset-cut bench fails on that last one, because each copy of a
  reset must leave reset at a clock edge, two edges after the pin (seen on a copy of
  the RTL with the select inverted in both asynchronously asserted synchronizers).
* The block bank-rate bench runs one constellation at one rate in each frame, so a
  block that follows a 64-QAM block, which the cell unit bench shows losing 2 or 3
  cycles more, is not measured at the ports.
* The bench and the unit benches have vectors for block indices 0 to 3 only. The
  cell writer's P(r) was compared with the model for r up to 1,022 while the unit
  was written, but no committed test covers r above 3.
* The unit benches force RTL nets; they do not show that a netlist change gates
  the same nets.
* Nothing in the ECO and touch-up stages looks at the clock tree afterwards. Until
  8257efe the ECO routed the whole block again, and in release-4 that reroute took
  the skew at ss from 0.540 to 1.092 ns, which only make check-clocks at the end
  showed. The ECO now routes only the nets on changed cells, but antenna repair
  still moves cells, clock leaves and pads among them (13 leaves before detailed
  routing and one pad in the ECO in release-5), and only the final clock check sees
  the effect.
* Until 7b848a8 the ECO and the touch-up timed the nets that their own edits create
  with no wire (EST-0027, wire load models); they now make a placement estimate
  before they read the extracted parasitics, so that such nets are estimated, but the
  estimate follows the pins' span and not the routed detour. The touch-up's splits
  follow a fixed rule (a
  buf_16 halfway, a buf_8 at the far loads). In trial eco-6 a split that its repair
  judged at 0.34 ns extracted at 0.66 ns and cost 0.126 ns of setup; on eco-6b's
  ECO database the rule left one pin at the slew limit (runs/eco-6.rst). In
  release-9 the ECO's new buffer and the touch-up's clkbuf_1 after it failed
  sign-off at 3.85 ns. The touch-up now repeats its round, up to three times and
  each in a session of its own, until its own extraction is clean, and a miss left
  after the third round still reaches sign-off (runs/release-9.rst).
* The pause ECO's own fix rounds depend on the base: in release-5's first pass its
  fillers left the tie cells' padding empty and LVS found VDD in 10 pieces; only
  sign-off's LVS showed it.
* Until the reader of slew reports moved to flow/reroute.tcl with its test, the
  touch-up's parser skipped slew lines that it could not read without saying so; a
  release run before that commit relied on sign-off's own check to catch such a net.
* The flow does not repeat itself exactly, even at a fixed thread count. A clean run
  of release-5's flow (release-6) oriented two repair buffers differently in the tree
  stage, and every later stage differed; its touch-up left six pins of one net over
  the slew limit, and only sign-off failed on them, since no stage stops on a
  remaining violation (runs/release-6.rst). Each release run is one sample.
* In release-8 the scan stage's repair, which then ran without the list of cells
  kept from use, placed a probe buffer that only sign-off's grid check found. The
  scan stage now sets the list, and the touch-up still replaces a probe buffer by
  the plain one of its drive and stops on any other such cell (runs/release-8.rst).
* Until 04a78d8, flow/gds.py moved the SRAMs onto their outline on the assumption
  that KLayout does not find the SRAM's LEF (with an absolute path five SRAMs were
  moved off, and only sign-off's lvs showed it, runs/size-3.rst), and none of its
  checks could stop the stage, since KLayout's runner returns 0 on sys.exit with a
  message. Both are fixed; the GDS stage has no test of its own in make ci, and its
  failing case (a DEF with an unplaced SRAM) was run by hand once.
* The SRAM output buffers of 3b01175 leave each SRAM output net from its buffer to
  the logic unrepeated until repair reaches it, and those long nets took 761 more
  antenna diodes in release-11 than in release-8. The routing stage's extraction
  read up to 1.80 ns of slew at ss on seven nets, four of them SRAM output nets and
  five with 8 to 11 diodes, which the ECO and touch-up then repaired
  (runs/release-11.rst).
* Two release runs side by side ran out of the machine's 48 GiB and the kernel
  killed a sign-off process in each (release-10 and release-11's first pass). A
  killed run gives no verdict, and make signoff failed on it, but nothing in the
  flow guards the memory: release runs are run alone.
* The flow's SDC leaves ``test_mode`` free, so the stages' slack summaries include
  paths from it that sign-off's functional mode holds at 0. In the touch-3 trial the
  flow read -0.694 ns on such a path into a cfg register while sign-off's slack
  passed, and the timing repair's worst endpoint was the same (runs/release-9.rst).
  In release-13 the ECO's repair of 163 such endpoints stopped on a global-route
  error (GRT-0703, runs/release-13.rst). Since 8b82b24 the ECO and the touch-up
  repair setup with ``test_mode`` and ``scan_en`` held low and print that functional
  summary too; the tree and routing stages still repair setup with them free, and
  the other summaries still include those paths.
* Hold repair's delay cell (dlygate4sd3_1) was judged on one tree database
  (runs/hold-1.rst); its delay at ss on the paths it serves is timed by sign-off,
  but no trial compared the delay cells' setup cost with the buffer chains' on a
  routed layout.
* The cut of only the nets over the antenna ratio (size-7b) saved 315 cells at global
  route but was not routed in detail, so it is not in the flow (runs/size-7.rst).
* The detailed routes after an edit run once in a session of their own before they
  run in the stage's session, so that a net with a pin the router cannot reach
  (DRT-1231) can be routed again; the antenna rounds' detailed routes in the common
  script have no such guard (runs/size-2.rst).
* The tree stage's global-route estimate and the clock check on a placed database
  read insertion about 0.4 ns above extraction (3.654 against 3.246 ns on release-3's
  tree), so the insertion limit cannot be judged before routing.
* ``make cell-account`` and scripts/power_groups.py put a cell that synthesis left
  unnamed into the unit of the cells it drives, or failing those of the cells that
  drive it, and class a diode by its net's driver. Both are counts for planning, not
  checks; no test holds them.
* ``make half-cycle-legs`` is a report, not a check: it judges no figure and stops only
  when it finds no macro, no path from a falling macro clock or a missing input. The
  duty cycle that the integration notes state from it rests on the SRAMs' typical
  view and on the flow's own ss extraction, whose worst setup slack over every path
  equalled sign-off's in release-15 (+0.317 ns) and release-16 (+0.386 ns).
* The release 1.4 flow at placement density 0.45 (b396cfd) routed globally without
  overflow, but its detailed routing still held 3,328 violations at the ninth
  iteration (size-5g), and release-12 was stopped (runs/release-12.rst).
* The GDS antenna check runs only in ``make signoff`` (about 35 minutes a revision);
  CI runs its fixture test alone. It reads gate area as poly over diffusion and
  junction area as the other diffusion joined to a piece, from the drawn layers only;
  it was run on antenna-1's builds, on a rebuild of release 1.6's flow and inside
  release-17's ``make signoff``. The highest ratio on the corrected layout is 0.902 of
  the limit.
* The router's and sign-off's antenna checks still read only the LEF views. The
  cell LEF copy corrects the antenna cells' pins only; any other pin whose LEF gate
  area differs from its layout would again be caught by the GDS check alone.
