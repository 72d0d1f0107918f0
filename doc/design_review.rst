Design review
=============

The plan was read by readers who had no part in it, working from the requirements
and the plan alone, each finding shown with a failing case. The first round
(R1 to R15) worked through ordinary operation, limits and mode changes, and the
budgets. The second round (S1 to S6) came later and also covers the interface
document. The plan and the specification carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With every SRAM input and output registered, a parity read at t writes at
       t + 3. At rate 3/4 group 8 ends with entry 984 (row 0) and group 9 starts
       with entry 0 (row 0); the read of word 0 meets the write of 984 on the same
       edge and a two-deep bypass misses it.
     - serious
     - Read data goes through the bypass and XOR unregistered into the write
       register: read at t, write at t + 2, two entries in flight, bypass two deep,
       newest first.
     - bench runs with rate 3/4 blocks compared bit for bit; model test of every
       codeword against the parity-check equations
   * - R2
     - At 64-QAM about six cells a block hit a bank word written three issues
       earlier; a two-deep bypass loses a cell.
     - serious
     - Bank read data registered in the channel, merge in the next cycle, write from
       the write register: three in flight, bypass three deep.
     - bench workload and stall runs, every cell compared at all constellations
   * - R3
     - The parity macros power up random and a reset in mid-frame leaves partial
       sums; at 256-QAM lanes 1 to 3 of word 506 are never written.
     - serious
     - All 240 words of both parity macros are zeroed after every release of
       ``rst_core_n`` before the first request; the drain forces bits past 16,200
       to zero.
     - gate-level runs from random starts; reset run (first block after a reset in
       mid-accumulation); 256-QAM blocks compared including beat 506
   * - R4
     - A TLAST one beat late ended the frame early and started the next pipe's frame
       with the extra beat, shifting every later frame.
     - serious
     - ``w_bb_tready`` stays high through TLAST on a long frame and the extra beats
       are dropped; short frames are padded; each counted once.
     - bench input-fault run, good frames after each fault
   * - R5
     - ``rst_core_n`` alone in mid-frame left the rest of a west frame to be taken as
       the next one.
     - serious
     - ``rst_core_n`` is the chip's core-domain reset, so both partners restart at a
       frame boundary; one request outstanding; frames encoded under their request;
       TDEST mismatches counted.
     - bench reset run, with the west and east models reset with the core
   * - R6
     - A context rewritten inside an interleaving frame changed the constellation of
       the frame's remaining blocks.
     - serious
     - Rate, constellation and blocks per frame are copied at the multiplex strobe
       and descriptors come from the copy.
     - bench context-rewrite run
   * - R7
     - A one-cycle core event pulse on a core edge that is also a cfg edge was never
       seen by a cfg counter, and a one-cycle cfg clear acted on two core cycles.
     - serious
     - Counters live in the core and are read as levels; the clear is edge-detected
       in the core.
     - bench input-fault and AXI4-Lite runs (counts read back exactly; a clear acts
       once)
   * - R8
     - Deadlines compared unsigned were served in the wrong order across the wrap of
       the 16-bit time.
     - minor
     - Deadline minus now compared as a signed number.
     - bench deadline run; model test of the choice across the wrap
   * - R9
     - The cell-interleaver shift P(r) was not restarted, so every interleaving frame
       after the first was corrupt.
     - serious
     - P restarts at P(0) for block 0 of each interleaving frame.
     - bench run of two interleaving frames of one pipe
   * - R10
     - Requests committed early made a pipe with a tight deadline wait behind three
       committed frames (about 18,700 cycles against 9,600).
     - serious
     - Request only when a frame buffer is free for the ingress, no request is
       outstanding and a bank can be reserved.
     - bench deadline run, tight deadline in steady traffic served next
   * - R11
     - The staircase was costed at 420 cycles at rate 1/3; it takes 578.
     - minor
     - Staircase taken as 8Q + (16,200 - Kldpc)/32; the period still holds.
     - workload run, cycles per rate
   * - R12
     - The farthest clock sink is about 3.84 mm of route from the root: about 3.2 ns
       with a clkbuf_16 trunk and derate, 4.5 ns with a clkbuf_8 tree, against
       3.5 ns.
     - serious
     - Placed clkbuf_16 trunk on met3 and met4 with a wide rule; target 3.3 ns at ss
       before derate. The trunk missed both limits once routed (route-5, cts-2), and
       the tree of equal depth in the specification (Clock tree) replaced it.
     - ``make check-clocks`` on the routed design, run on route-5, cts-2 and route-6
   * - R13
     - A channel between two unflipped banks carries 158 nets against 88 met3
       tracks at its mouth; read data launches at the falling edge.
     - serious
     - Banks alternate N and FS so channels pair like edges; the east port uses a
       top-to-top channel; parity macros face their read edges across a 150 um
       channel; buffers at every read-data pin. After signoff-3 the cell drain
       registers each bank's read data at its pins, ahead of its six-way select.
     - global-route congestion and the slow-corner timing of sign-off; signoff-3
       showed the drain's leg through the select 0.735 ns short at ss, and route-6
       is the first layout with the drain registers
   * - R14
     - AXI4-Lite budgets add up to 24.76 ns against a 24.304 ns period, and the
       east leaves 0.79 ns, so no port can feed through.
     - minor
     - Every output port from a flop; no input reaches an output without a flop.
     - ``make check-ports`` on the final netlists of route-5 and route-6
   * - R15
     - Taps were left out of the utilization, so the outline sat at 44.6%.
     - minor
     - Taps counted; the core is about 7.5 mm2.
     - own utilization check at the floorplan
   * - S1
     - With every ready input registered, a source that sees ready one cycle late
       transfers twice when the sink holds ready high; on ``e_cell`` the output must
       advance or hold on ready at the same edge.
     - serious
     - Ready inputs (and the valids and TLAST of their own port) feed the next state
       of their port's handshake flops directly; outputs still come from flops.
     - bench AXI4-Lite run with BREADY and RREADY held high; runs with
       ``w_req_ready`` and ``e_cell_tready`` held high
   * - S2
     - An enable that freezes the cell writer but not the SRAM read makes the paused
       pipeline take the next address's word as the old contents of the cell's
       word.
     - serious
     - The named enables cover intake and address issue only; issued reads and
       writes complete and bypass matches follow the entries in flight.
     - the units' own tests with the enable forced low at random; the base bench
       exercises the same hold through 64-QAM straddles and input gaps
   * - S3
     - "MSB first within a byte" and "packed little-endian at eta bits" put the
       output cells in different places, and y\ :sub:`0` was not placed.
     - serious
     - One formula from cell position and cell bit to beat and bit, with a 64-QAM
       example including a straddling cell (interface document, Cells out).
     - model packing tests; every bench run compares whole bursts
   * - S4
     - An asynchronous ``rst_cfg_n`` cleared contexts between core edges, so core
       flops could see a request both made and not made.
     - serious
     - Every cfg flop that the core reads is cleared through its data input by a
       synchronously asserted reset; the same for core flops that cfg reads.
     - bench reset run, ``rst_cfg_n`` alone in mid-traffic
   * - S5
     - A request pending at a strobe had no defined interleaving frame, and blocks not
       requested at a strobe had no defined fate.
     - serious
     - A request belongs to the frame current when it rises; unrequested blocks are
       dropped at the strobe and counted per pipe.
     - bench context-rewrite run, request pending at a strobe with a rate change
   * - S6
     - A cfg reset returned a toggled clear command to 0, which the core took as a
       second clear.
     - serious
     - The clear is a one-cycle cfg pulse, acted on at its rising edge only.
     - bench reset run, ``rst_cfg_n`` after one clear with nonzero counters

Open against the requirements: no constellation reaches one cell per cycle into the
banks at the block's ports. The block bank-rate bench (``make test-bank-rate``, commit
1e12305) measures 0.9991 cells per cycle at QPSK, 0.9951 at 16-QAM, 0.8818 at 64-QAM
and 0.9902 at 256-QAM. Every block loses 7 to 26 cycles at its start, because the bit
interleaver starts a block's drain only in the cycle after the cell writer has taken
the previous block's last cell, and the first cell then takes that long to come
through the frame-buffer reads and the column queues. At 64-QAM the writer itself also
needs 18 cycles for every 16 cells, since one write port cannot place 2,700 six-bit
cells in 512 words without straddles. The 4,000-cycle FEC frame target is still met
(3,062 cycles at 64-QAM in the same bench).

Pause revision
--------------

A third round (P1 to P10) read the refresh-pause sections of the interface document
and the specification against the requirements, the RTL of both named enables and
the routed base of route-5. At RTL the cycle rule holds with the registered pause
brought to the two enables alone. These cases were worked through and found sound:

* a 64-QAM straddle whose second write falls in the first paused cycle
* a pause at a bank boundary, since the base permutation, the shift P(r) and the bank
  pointer step only with the intake
* the parity clear and both staircase passes, which are never held
* reads and writes in flight, whose bypass matches follow valid entries only, so the
  bubbles of a pause cannot hit
* frame-start strobes, and the ``e_cell`` handshake, since the drain is not held

A trial of the RTL change on a scratch copy (the pause register and the two gated
enables) delivered every block equal to the model with pauses from one cycle to
26,012 cycles at all four constellations. The findings below concern the netlist,
the documents' claims and the tests.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - In the route-5 netlist ``cell_advance`` is not one net. ``cell_ready``, an
       inverter of ``second_pending``, enables the intake and the stage data
       registers, but the stage valid registers hold on ``second_pending`` directly
       and ``issue_valid`` is the OR of ``second_pending`` and ``stage4_valid``. An
       ECO that gates ``cell_ready`` alone lets the valids move on and issues the
       held stage-4 cell again in every paused cycle. An RTL copy built that way
       delivered 0 of 6 blocks in about 450,000 cycles with 5-cycle pauses, yet passed
       a run with 200-cycle pauses.
     - serious
     - The specification (ECO readiness, Pause revision) now names every point the
       pause must reach in the cell writer: ``cell_ready``, the hold of every stage
       valid register, and ``stage4_valid`` where it enters ``issue_valid`` and the
       set of ``second_pending``.
     - ``rtl`` check of ``signoff/bicm_pause.toml`` (the ECO netlist against the
       patched RTL); ``gatesim`` of the same configuration with the pause runs
   * - P2
     - ``entry_advance``'s flip-flop output is also the scan data input of
       ``entry_shift_reg``, and ``stage4_valid`` is that of a ``second_op`` flop.
       A gate after the flip-flop for every reader puts the pause gate into a scan
       chain, so shifted data depends on the pause and window-count flops.
     - serious
     - The specification now keeps scan data pins on the base's flip-flop outputs,
       and the pause flop joins a chain between two core flip-flops.
     - ``make check-scan`` on the ECO netlist, both patterns through all eight chains
   * - P3
     - The specification promised spare cells near both enables and an ``e_pause``
       input buffer. The routed base has neither. The pin is on the east edge, about
       2,060 um (Manhattan) from ``entry_advance``'s flip-flop and 890 um from
       ``second_pending``'s, and both must see the registered pause in the same
       cycle. The worst path from ``entry_advance`` has 3.81 ns of setup slack at ss.
     - serious
     - The specification now says that the change adds all its cells (the flip-flop
       at the pin, repeaters, a gate beside each enable) within the 150 allowed, and
       must keep that path's slack positive.
     - ``slack`` and ``frozen`` checks of ``signoff/bicm_pause.toml``; the ECO run's
       record with its added and moved cell counts
   * - P4
     - "Every cell leaves exactly as in the base" and "in the same order" fail when a
       pause delays a request past a strobe of its multiplex: the request takes the
       new frame's block index, or blocks are dropped and counted. Nothing said
       that with ``e_pause`` low the revision must be cycle-exact with the base.
     - minor
     - The interface (Refresh pause) now states equality for the same requests, and
       cycle-for-cycle equality while ``e_pause`` stays low. A strobe that meets a
       long pause changes the requests as a stall on ``e_cell_tready`` does in the
       base.
     - pause-revision bench: every other run with ``e_pause`` low, the workload's
       trace against ``tests/cases/workload_trace.hex`` included; the pause run
       comparing its list of bursts (``e_cell_tuser`` and 507 beats) with a run
       without pauses; a strobe inside a long pause, checked by the scheduler
       reference and ``CNT_UNFINISHED``
   * - P5
     - "During a long pause no further request is raised" is false. The staircase is
       never held, so a frame can pass the LDPC encoder during the pause and the next
       request rises. In trial runs whose longest pauses were 11,883 to 26,012
       cycles, one request rose and a whole baseband frame (198 or 333 beats) was
       taken in within a single pause.
     - minor
     - The interface now says that a request can rise while no frame is held in the
       accumulator, and that its frame waits before its first entry, so at most one
       request rises during one pause.
     - pause-revision bench, long-pause segment counting ``w_req_valid`` rises in
       each pause and failing at two
   * - P6
     - "Each cycle of registered pause costs the cell writer one cycle" is not so
       while the writer has no cell, and "about 930 cycles of pause per block" holds
       only for the pause within one block's interval. In the trial at 64-QAM, 930
       paused cycles in every 4,000 gave 3,994 cycles per block, but 500 in every
       3,500 gave 4,046, because two pauses fell into one block.
     - minor
     - The interface now says at most one cycle, and the specification says within
       the interval of any one block, with short pauses adding up.
     - pause-revision workload segment with a periodic pause of 930 cycles in 4,000,
       printing its own figure, which must stay at or below 4,000
   * - P7
     - The bench cannot check the pause revision as it stands. Its pause run compares
       the port trace with a quiet run, which differs by design (on the trial copy it
       failed with "e_pause changed the port trace"). Its 40,000-cycle no-progress
       watchdog fails legal traffic under long pauses (seen with pauses of up to
       20,000 cycles at QPSK, no block out by cycle 51,072). Its toggling, in runs of
       about 16 cycles at 64-QAM and 256-QAM only, never holds a block for long.
     - serious
     - None in the design. The pause revision's bench compares burst lists instead of
       traces, counts only unpaused cycles in its watchdog, and pauses for longer than
       one block at every constellation, within the 40 s budget.
     - pause-revision bench pause run with those segments, seen to fail once on a
       burst list with two blocks swapped and once on the RTL copy of P1
   * - P8
     - In the base ``cell_ready`` is low for at most one cycle at a time and only at
       64-QAM, so the bit interleaver's drain and its six-entry cell queue have never
       been held longer. The queue's entry-3 hold mutant survives for that reason,
       and ``cil_hold_tb`` feeds the cell interleaver from its own source. A pause
       holds them for any length at every constellation.
     - minor
     - None needed so far, since the trial passed at every constellation, but no
       committed test covers it.
     - pause-revision bench long-pause segment at QPSK, 16-QAM, 64-QAM and 256-QAM;
       ``mutants`` check of the pause configuration, which must kill the queue's
       entry-3 hold mutant
   * - P9
     - The cycle rule is stated at the two enables, which the top-level bench sees
       only through the ports, and the unit benches force the enables instead of
       driving a pause. No bench checks that a paused cycle takes no cell, that the
       second write still goes ahead, that only window 0 of an entry waits, or that
       both loops resume in the first unpaused cycle.
     - minor
     - None in the documents, since the rule is exact and checkable inside the units.
     - unit benches of the pause patch driving the registered pause, asserting those
       four points every cycle against ``model.cell_writer_schedule`` and
       ``model.accumulator_schedule``, each seen to fail on a copy that resumes a
       cycle late
   * - P10
     - "Nothing can be held so early" leaves the first-cycle rule after a reset with
       no effect at the ports. What the ports can show is that the parity clear is
       never held.
     - minor
     - None. The first request's cycle is the check.
     - pause-revision resets run: ``e_pause`` high from before the release of
       ``rst_core_n`` through the first block, ``w_req_valid`` rising in the same
       cycle as with ``e_pause`` low, and the first burst equal to the model's

Clock tree
----------

The clock tree of the specification (Clock tree) replaces the trunk of R12. It was
read against the requirements and against flow/cts.tcl, which builds it. The
script as reviewed stopped at its sixth line (C1), so the tree was built from route-5's
scan database with a copy of the script in which that line is the padding command
of flow/eco.tcl, and nothing else differs (four threads, 677 s). That database
predates the drain change, which adds 160 flops. Figures are at ss before derates on
placement parasitics, with the tree's own clock-wire figures (0.12 ohm/um,
0.17 fF/um) unless a row names others.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - flow/cts.tcl calls ``pad_cells`` on its sixth line and no file defines it, so
       ``make cts`` stops at once (``invalid command name "pad_cells"``). The
       committed script has never built the tree that the section describes, and CI
       stops at global placement, so it does not see this.
     - serious
     - The procedure is defined in flow/common.tcl with the padded cells in
       flow/config.tcl, in the same change as the tree; the copy reviewed held the
       tree script without them.
     - ``make cts`` of route-6
   * - C2
     - A clock gate is the sixth driver of its flops, so its own clock pin sees five
       drivers and lies one stage ahead, yet the section said every sink sees six
       and its limits count gate pins. Core gate pins arrive at 2.44 to 2.60 ns and
       flops at 2.60 to 3.12 ns, so core skew is 0.69 ns over all sinks against
       0.52 ns over flops, and 0.77 ns over both clocks (earliest a cfg context-lane
       gate at 2.36 ns). scripts/check_clocks.tcl on the same database reads
       0.78 ns and 0.87 ns and fails.
     - serious
     - Specification corrected (gate pins see five drivers). Open in the flow: the
       balance step sizes each level to a mean and never weighs gate pins against
       flops. It must hold both in one window, for example with a later target for
       the clusters that drive gates and larger gates below them. On route-6,
       extracted at ss, gate pins arrive at 2.27 to 2.63 ns and flops at 2.51 to
       3.42 ns (skew 1.14 ns over both clocks, signoff/pending).
     - ``make check-clocks`` (skew per clock and over both clocks)
   * - C3
     - Nothing checks the aims of 3.3 ns and 0.5 ns. The balance step aims each
       level at a quantile and prints no insertion or skew against either. After
       sizing, the leaf drivers' means still spread from 2.72 to 3.28 ns (the
       stage's own line, with derates), and flop skew is 0.52 ns. The clock check
       on a placed database estimates clock wires with the LEF's met3 figures and
       reads core insertion 3.81 ns and cfg 3.57 ns (fail) where the tree's
       figures give 3.12 and 2.94 ns, so the aims cannot be judged at placement as
       the section stated.
     - serious
     - Specification now says that the script does not check the aims and that
       check-clocks judges the limits on the routed layout. Open in the flow: a
       report at the tree stage against the aims, on the tree's wire figures.
     - ``make check-clocks`` on the routed layout
   * - C4
     - Leaf drivers are held to 0.25 ns of slew at ss at the flops, which is more
       than 150 ps at tt (the clock check read tt at 0.64 of ss). At placement, 825
       core and 54 cfg flop clock pins are over 150 ps at tt (worst 171 ps), and
       the gate clock pins, held to 0.5 ns at ss, reach 275 ps. signoff-3 measured
       up to 528 ps on the previous tree. The section also applied sign-off's limit
       to every clock pin, where sign-off holds register clock pins.
     - serious
     - Specification now quotes sign-off's limit at register clock pins. The
       leaves and clusters were held to 0.22 ns at ss, gates' own pins included:
       on route-6 sign-off found 39 of 8,505 register clock pins over 150 ps at tt,
       the worst 168.7 ps (signoff-5), against 235 pins up to 528 ps on route-5.
       They are now held to 0.18 ns, with cell drivers and clusters at clkbuf_8 or
       larger: 4 pins over, up to 174.2 ps, all behind one gate clone that the
       balance sized down to sdlclkp_2 (signoff-6 on release-2). The touch-up
       stage after the ECO sets such a gate to sdlclkp_4: 0 pins over, worst
       133.7 ps (signoff-10 on release-3).
     - sign-off clocks item (slew at tt); check-clocks holds every clock-network
       pin to the SDC's 0.75 ns only
   * - C5
     - The quadrant stage's net was given as about 1 mm. A quadrant centre is about
       0.7 mm from a cell centre, and the nets measure 0.54 to 0.75 mm. The nets of a
       level are not of one length either: the east quadrant centres fall in the
       bank column and move 133 um west (centre nets 1.26 mm against 1.40 mm), and
       cell centres in both macro columns move up to about 120 um.
     - minor
     - Specification corrected. Sizing at the cell level takes up the difference.
     - ``make check-clocks``
   * - C6
     - The section called spare flops leaf sinks like any other, but no script
       places spare cells (nor those of the specification's ECO readiness), so the
       tree holds none.
     - minor
     - Specification corrected here. Spare cells stay open in the flow. Until they
       exist, a new ECO flop joins the nearest existing leaf net.
     - none yet; the pause ECO's run
   * - C7
     - The section gave the sizing target as a plain ss figure. The stage reads the
       SDC with its 5% derates and both corners, so its printed targets (3.108 ns at
       the core leaves) sit about 5% above the figures that the limits use. The
       target is the 75th percentile of the earliest arrivals that the drivers can
       reach, not of their present ones.
     - minor
     - Specification corrected.
     - stage log
   * - C8
     - Each tree is balanced to its own target, and the section did not say how
       the two relate. The flop means differ by 0.10 ns (core later). After the
       stage's hold repair, the 2,093 cfg-to-core endpoints hold with 0.335 ns at
       ss, 17 of them through hold buffers, and the 34 core-to-cfg endpoints with
       1.107 ns.
     - minor
     - Specification now states it. Hold repair covers the difference.
     - ``make check-clocks`` (skew over both clocks); sign-off hold at ss and ff
   * - C9
     - An SRAM clock pin has a leaf buffer to itself, which cannot be slowed to the
       leaf target, so the SRAM pins sit 0.19 ns ahead of the flops on average
       (2.74 ns against 2.93 ns). On the half-cycle read legs the capture
       register's clock minus the macro's runs from -0.12 ns (``u_bank2`` clk0) to
       +0.36 ns, so the 5.2 ns read leg loses up to 0.12 ns.
     - minor
     - Specification now states that no useful skew is used. No change.
     - sign-off setup at ss
   * - C10
     - The tree estimates clock wires at 0.12 ohm/um and 0.17 fF/um, which the
       script calls extraction figures. Route-5's extraction at ss of 20 two-pin
       clock nets over 300 um at default width on met3 and met4 (11.8 mm) gives
       0.24 ohm/um and 0.15 fF/um. At 0.24 ohm/um the insertion moves by 0.015 ns
       only. Capacitance is what counts: at the flow's met3 and met4 signal
       figures (0.157 ohm/um, 0.22 fF/um) core insertion is 3.51 ns, so the 0.38 ns
       left below the limit is about what 28% more wire capacitance adds.
     - minor
     - The tree now estimates clock wires at the extraction rules' maximum-corner
       resistance of met3 and met4, 0.232 ohm/um, and the script's comment names
       the source of both figures (run route-7).
     - ``make check-clocks`` on the routed layout
   * - C11
     - The section held port registers to 0.5 ns at every corner. Sign-off's bar is
       0.5 ns for core and 0.73 ns for cfg (3% of its period), and no own check
       of the project measures cfg against 0.5 ns. The tree does nothing for these registers.
       At placement the worst is -0.33 ns for core (``u_cil.e_cell_tdata[24]``) and
       -0.20 ns for cfg.
     - minor
     - Specification now gives sign-off's bars.
     - sign-off clocks item (port skew at every corner)
   * - C12
     - Route-3's 17 open clock nets came from the clash of cell and net names
       (signoff-1), not from the wide rule, which left 12 (route-4) and 9 (route-5).
     - minor
     - Specification corrected. A comment in flow/cts.tcl still gives route-3 to
       route-5 (open).
     - none

Checked without a fault:

* Every flop, the lockup latch and every SRAM ``clk0`` and ``clk1`` of both clocks
  sees exactly six drivers (7,154 and 20 pins on core, 1,183 on cfg). Each SRAM
  clock pin has its own clkbuf_8 beside it, and after 294 clones no gate drives more
  than 8 flops (337 gates on core, 245 on cfg).
* The lockup latch ``scan_lockup_6_0`` hangs on a core leaf. In shift mode its path
  into ``u_regs.s_axil_rdata[21]`` holds with 21.1 ns at ss.
* After the stage's own repair no clock-gating check fails at ss, and the worst
  setup endpoints are scheduler data paths.

Release 1.1
-----------

Release 1.0 left the rtl check open under rows that blamed the command, the clock
check over its limit at ss, and the size row reading as met. The rows below give each
finding and its fix. D1 to D4 come from the release-3 records. D5 to D16 come from a
reading of the new skew definition and the tree's balancing step against the
requirements, made before release-4 and apart from their writing, on flow/cts.tcl,
scripts/check_clocks.tcl and the specification as they then stood. D17 to D20 come from
release-4's record and the trials after it (runs/eco-6.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The rtl rows blamed the command, but synthesis had merged registers, named
       ``drain_owner`` after the SRAM port ``web0`` that it drives and recoded the
       LDPC state machines, and the command pairs registers by name.
     - serious
     - Synthesis names every flop in the module that writes it before flattening,
       merges and ties none (``-keepdc``) and keeps the written encodings. The rtl
       check passes on synth.v (rtlcheck-2), and the rows are gone.
     - sign-off rtl (release-4)
   * - D2
     - The skew limit counted clock gates' CLK pins as sinks. They are nodes of the
       tree, and come a gate delay ahead of their flops. Over the sequential sinks
       release-3 spreads 0.801 ns at ss, over every sink 0.954 ns.
     - serious
     - Skew and insertion are judged over flop, latch and SRAM clock pins. The gate
       enables are timed by their setup and hold checks, which check-clocks now
       reports and fails on (release-3 at ss: setup 1.009 ns, hold 1.749 ns worst).
       This alone closes nothing.
     - ``make check-clocks``
   * - D3
     - 456 sinks at y 1,500 to 1,800 um came late in release-3. Their cell drivers
       fed the parity channel and the u_bank2 to u_bank3 channel across a macro, and
       the routed detour doubled wire and slew (cts-4).
     - serious
     - Leaves in a macro column cluster within their channel under a driver at its
       mouth, and the tree is balanced on a global route.
     - cts-4, release-4
   * - D4
     - The README's size row read as met at 46,652 placed cells against about
       36,000.
     - minor
     - The README says it is over, and size-1 counts the repair buffers by step
       and cause. Recovery is a job of its own.
     - size-1
   * - D5
     - The new definition reverses C2, which counted gate pins, without a row of
       its own, so it could read as a relaxed target.
     - serious
     - D2 is that row. The definition is the customary one, and the pending row
       and the release record give both figures.
     - signoff/pending, release-4
   * - D6
     - Pads added in later rounds form chains, but every pad was sized in one call
       at the end, each against its leaf's sinks with the others at their own
       trial size, so the sizes kept were never timed together.
     - serious
     - Each round's pads are sized before the next round looks, and a last pass
       sizes the pad next to each padded leaf once more (cts-4d, cts-4e).
     - stage log
   * - D7
     - A pad's slew was checked at its leaf's sinks only, not at the leaf's input,
       and the fallback when no size met the limit was silent.
     - minor
     - A pad holds the slew at its leaf's input. Every entry over the limit at
       every size is printed with its count.
     - stage log
   * - D8
     - The gating checks in check-clocks repeat what sign-off times in both modes
       at the slow and fast corners, and cover the functional mode only.
     - note
     - Kept, since they give the figures per corner that the release record needs.
       The specification cites sign-off's timing of the enables.
     - sign-off slack
   * - D9
     - Nothing compared the sinks that the clock walk finds with STA's register
       clock pins, so a flop behind an unknown clock cell could be measured at the
       wrong pin or missed.
     - minor
     - The check counts them against ``all_registers -clock_pins`` and fails on
       any difference (1 missed and 2 extra on a database with an and2 in one
       flop's clock).
     - ``make check-clocks``
   * - D10
     - The aim of 0.35 ns on the estimate is not checked, and the figures behind it
       were in no run record.
     - minor
     - cts-4 gives them. No script checks the aim.
     - cts-4
   * - D11
     - Comments in flow/cts.tcl still described cell drivers at grid centres, nets
       of one length and a fixed stage count, and the spec and script gave the
       channel miss as 0.25 and 0.28 ns.
     - minor
     - Comments follow the new tree, and both say up to 0.28 ns.
     - none
   * - D12
     - Pads add cells and clock power, and nothing counts them.
     - minor
     - The stage prints the pad count. release-4 records it with the cell count
       and power.
     - release-4
   * - D13
     - The stage's own hold repair times the clock on the placement estimate, not on
       the global route that balanced it.
     - note
     - The routing stage repairs hold again on its global route.
     - sign-off hold
   * - D14
     - Region drivers stand 18 um from the column's inner edge, inside the 30 um soft
       blockage at each channel's mouth, and the pads of a round were placed on top
       of each other.
     - note
     - The blockage holds global placement only. Each round's pads are legalized
       before they are routed.
     - stage log
   * - D15
     - Mapping a leaf's name to a pad's could give two pads one name.
     - note
     - The stage stops with an error naming the pad.
     - none
   * - D16
     - The limits were stated at ss while the check judges ss, tt and ff, and
       judging both clocks together rests on their edges being aligned at the pins.
     - minor
     - The specification says the limits hold at every corner and ss binds. The
       integration note states the alignment that the SDC assumes.
     - doc/integration.rst
   * - D17
     - The ECO stage extracted in its own session, destroyed every wire and routed
       the block again; in release-4 that reroute tripled one region driver's clock
       net and took the skew at ss from 0.540 to 1.092 ns, setup to -0.258 ns and
       slew to 28 pins over.
     - serious
     - The routing stage extracts after writing its database; the ECO reads those
       parasitics and routes again only the nets on new, resized or moved cells
       (eco-6: 0.541 ns after the ECO on release-4's routed database).
     - ``make check-clocks``, sign-off clocks (release-5)
   * - D18
     - repair_antennas placed a diode in the two free sites between two tie cells,
       which the padding keeps free, and the base's finishing stage checked
       placement without the padding, so only the pause ECO found it (DPL-0033).
     - serious
     - Every antenna repair holds the free padding sites with locked fill cells
       while it runs, and the finishing stage checks placement with the padding.
       The repair's legalisation still moves other cells, clock leaves among them
       (13 in release-5's routing stage, before detailed routing, and one pad in
       its ECO, whose nets were routed again). The pause ECO's filler_placement
       then left the padded sites empty, which cut the tie cells' n-wells off from
       the taps (LVS in release-5's first pass: VDD in 10 pieces); it now puts a
       fill_1 in each such site.
     - finishing stage, pause ECO, sign-off LVS (release-5)
   * - D19
     - Release-4's core stood at 46.6% against 44 +- 2.5: its 1,719 pads, 162 kept
       flops, 2,692 diodes from a 30% antenna margin and a 20% second repair margin.
     - minor
     - The routing stage repairs antennas on the global route without margin and
       its second round with a 10% margin; the ECO repairs what remains on the
       routed wires (eco-6b: 46.45%).
     - check-floorplan (release-5)
   * - D20
     - The ECO and the touch-up time the nets that their own edits create with no
       wire (EST-0027, wire load models), so a split that the touch-up judged at
       0.34 ns extracted at 0.66 ns (eco-6: setup -0.080 ns), and one buf_8 halfway
       left a flop and its 11 diodes at 0.82 ns (eco-6b).
     - serious
     - The touch-up drives a long net's far loads from their centre, puts a buf_16
       halfway and sizes a buffer driver to buf_16 (eco-6c to eco-6e). The missing
       estimate stays: giving one under the extracted parasitics let repair_timing
       undo slew repairs or time its trial moves on the estimate (eco-6t).
     - sign-off slack and electrical (release-5)

Release 1.2
-----------

Release 1.1 was over the planned size by a third, and a clean run of its flow did
not repeat it. The rows below come from the records of size-2, release-6, release-7
and release-8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D21
     - The SDC held every pin to 0.75 ns, half the slow corner's own limit on most
       cells, and the timing-driven placement's repair rounds put in 8,485 buffers,
       most while the cells were far from their final places (size-1).
     - serious
     - Data pins are held to 1.5 ns and the clock network to 0.75 ns. The flow's
       copy of the SRAM view holds every SRAM input to 0.75 ns, since the view's
       tables end at 0.04 ns; with address and mask pins alone, release-7 had SRAM
       data inputs at 1.64 ns. Placement then put in 4,396 buffers (release-8).
     - sign-off electrical and size (release-8)
   * - D22
     - The ECO's detailed route stopped on a pin with no access point on a reset net
       that it had not changed (DRT-1231), and a second try in the same session
       started from the stopped run and grew to 27,574 violations (release-7).
     - serious
     - Each detailed route after an edit is tried first in a session of its own;
       a net named by DRT-1231 is routed again, and the stage's own route follows a
       try that completes, with the same wire length and vias (release-8's ECO).
       The antenna rounds' routes have no such guard.
     - stage logs
   * - D23
     - A clean run of release-5's flow (release-6) oriented two repair buffers
       differently in the tree stage, routed differently from there on, and failed
       sign-off on six pins over the slew limit that its touch-up left.
     - serious
     - None in the flow: the tool's choice was not traced. Every release run is one
       sample, and make signoff fails on what sign-off finds.
     - sign-off electrical
   * - D24
     - The scan stage's repair ran without the list of cells kept from use and put
       in a probec_p_8, whose own met3 to met5 shapes were cut off from the grid
       (release-8's first pass: sign-off grid and IR drop failed).
     - serious
     - The touch-up replaces a probe buffer by the plain buffer of its drive and
       stops on any other such cell. Since 39f94a9 the scan stage sets the list
       too, and release-9's touch-up found nothing to replace.
     - touch-up log, sign-off grid (release-8, release-9)

Release 1.3
-----------

release-9 was to be the single clean run of release 1.2's flow with the scan stage
fixed. It failed sign-off, and its second pass stopped in the touch-up. The rows below
come from runs/release-9.rst and runs/size-3.rst; D31 was found while D30 was fixed.
release-11, one make signoff of 0dd5fb6 from a clean checkout in two passes, carried
every fix below and is release 1.3 (runs/release-11.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D25
     - The ECO and the touch-up time the nets that their own repair creates with no
       wire. release-9's ECO put a small buffer on a long net (5.92 ns after its
       route), and the touch-up's single round put a clkbuf_1 after it that routed
       to 0.21 pF: setup -1.280 ns and 3 pins at 3.85 ns in sign-off.
     - serious
     - The touch-up runs up to three rounds of repair, route, antennas and
       extraction, each in a session of its own, and stops once its own extraction
       is clean. Both stages now make a placement estimate of the block before
       they read the extracted parasitics (7b848a8), so that the resizer estimates
       the nets that it creates or splits; on release-9's routing database the timing
       before repair was unchanged and repair_design's new nets carried 0.22 to
       0.23 pF of estimated wire. The estimate sees the pins' span, not the routed
       detour.
     - sign-off electrical and slack; touch-up log; ECO log (no EST-0027 in
       release-11's; release-10, of b952eac, logged it three times)
   * - D26
     - The touch-up looked up the nets to split by their STA names, which lack the
       escaped brackets of odb names, and skipped such nets without a message: two
       SRAM output nets at up to 1.58 ns in the size-3 trial.
     - serious
     - Nets are taken from their STA object (a6a32b1), and a net that is not split
       is named in the log.
     - touch-up log (size-3 trial)
   * - D27
     - The touch-up's second round stopped the stage: rebuffering read the global
       route of a net that an antenna round had given a diode (RSZ-0074 on
       ``rst_cfg_sync_n``, release-9's second pass).
     - serious
     - With rebuffering left out (7664d3e), the same repair crashed (signal 11),
       and in a session of its own it stopped on the same net again. Timing repair
       now runs in the first round only; later rounds, each in a session of its
       own, mend slew and capacitance misses. A timing miss after the first round
       goes to sign-off.
     - sign-off slack and electrical on the second-round trial (touch-3)
   * - D28
     - With the rounds in one session, the database was written after an in-session
       extraction, which drops the wires' patches: 1,465 met3 min-area violations
       in sign-off's routing check (size-3 trial, second touch-up).
     - serious
     - Each round writes its database before its extraction, as the single
       touch-up did, and the next round runs in a session of its own.
     - sign-off routing
   * - D29
     - Repair spaced the repeaters on SRAM outputs by the SRAM view's 0.0276 pF:
       2,488 of release-8's 6,899 repair buffers, one every 95 um.
     - moderate
     - A buf_4 at each used SRAM output before placement (3b01175). The size-3
       trial ended at 42,342 cells against 43,853, and release-11 (release 1.3) at
       42,347 against release-8's 43,766.
     - size-3 trial; release-11; CI placement (560 buffers)
   * - D30
     - flow/gds.py moves each SRAM onto its outline on the assumption that KLayout
       does not find the SRAM's LEF, which holds only because the Makefile passes a
       relative path. Streamed with an absolute path, five SRAMs were moved off.
     - minor
     - Each SRAM goes to the corner that its DEF line gives, matched by instance
       name (04a78d8). On release-9's final DEF, the relative and the absolute path
       both streamed a layout identical to release-9's GDS.
     - sign-off lvs (size-3 trial); KLayout LayoutDiff of the two streams
   * - D31
     - Every check in flow/gds.py passed whatever it found: KLayout's script runner
       ends with status 0 and prints nothing on sys.exit with a message. A DEF with
       an unplaced SRAM wrote no GDS and the stage returned 0.
     - serious
     - The checks raise an exception, which ends the runner with status 1 and its
       message (04a78d8); the unplaced-SRAM DEF now stops the stage.
     - the unplaced-SRAM DEF, run by hand once


Release 1.4
-----------

The floorplan, tree and antenna plans of b396cfd (runs/size-5.rst) were read against
the requirements, the architecture plan and its review by a reader who had no part in
them, before release-12 started. The reader ran no flow stage. Its ten findings follow,
with what was done and the run that covers each. It also confirmed that no macro sits
flush against another or the core edge, that both parity read edges still face the
parity channel, and that the tree's landmarks, the pin regions and the spare sites
follow the macros by query.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D32
     - The frame-buffer channels (100 um) were not sized from the pins that cross
       them: each faces two port-0 edges, 72 + 72 pins, where the parity channel is
       150 um for 144 + 53.
     - serious
     - Global routes of size-5g, release-12 and size-6 had no overflow anywhere.
       size-6a, routed and extracted at density 0.30, passed sign-off's slack check
       (setup +0.266 ns at ss), which covers those legs; the worst paths were not
       read one by one.
     - size-5g, release-12, size-6a (slack)
   * - D33
     - Placement density 0.45 goes against route-3, where 0.40 did not finish global
       routing and 0.60 did not converge in detailed routing.
     - serious
     - Global routing finished without overflow, but detailed routing converged far
       too slowly (3,858 violations at the eighth iteration against 114), and
       release-12 was stopped. size-6 routes the same flow at 0.30 and 0.375.
     - size-5g, release-12, size-6
   * - D34
     - Pads at higher drivers repeat cts-4c, which was dropped because its leaves came
       later everywhere.
     - serious
     - On release-11's placement the leaves' range narrowed (3.685 to 3.982 ns
       against 3.702 to 4.037) with 459 pads against 1,865, and on size-5g's the
       target fell to 3.590 ns. cts-4c padded region drivers on top of one pad a leaf,
       and each pad then dropped the parasitics of its siblings' net. On size-6a's
       final layout make check-clocks read 0.463 ns of skew and 3.242 ns of
       insertion at ss over both clocks (release-11: 0.512 and 3.287 ns).
     - size-5e, size-5g, size-6a (make check-clocks)
   * - D35
     - The last pass sized nested pads in one call, so that a pad and one below it
       could both correct the same error (D6 again).
     - serious
     - The last pass sizes one tree level at a time from the root (b396cfd). On
       size-5g's placement it changed two pad sizes and not the leaves' range.
     - size-5j
   * - D36
     - A gate span of 100 um may not bring release 1.3's worst clock-pin slew (a
       clone driving four registers 82 um apart) under the aim, since the span
       counts width plus height.
     - minor
     - 20 of 1,072 leaf drivers stay over the 0.18 ns aim at every size, against
       69 of 1,063. Sign-off read 115.6 ps of clock-pin slew at tt on size-6a
       (release-11: 147.4 ps).
     - size-5g, size-6a (sign-off electrical)
   * - D37
     - The 800 um cut rested on counts that no record gave, and a piece of up to
       800 um may still break the ratio.
     - minor
     - size-4 gives the diodes by net length, and size-5g against size-5h shows the
       cut at global route: 1,032 diodes against 2,603, for 891 more repeaters.
     - size-4, size-5g, size-5h
   * - D38
     - The cut moves setup and hold and adds area, with no hold repair between the
       second round and the ECO.
     - minor
     - Setup after the second round fell to -1.18 ns at 0.45 (size-5h: -0.17 ns)
       and to -0.39 ns at 0.30. On size-6a's extraction the ECO found one slew
       miss and one hold endpoint, and sign-off's slack passed with hold +0.021 ns
       at ff, but with 198 hold buffers against 143. check-floorplan passed on
       size-6a's final database at 45.7% (release-11: 45.55%). release-14, with
       hold repair's delay cell (D42), signed off with hold +0.036 ns at ff and 87
       hold cells, and check-floorplan passed at 45.7%.
     - size-5g, size-6a, release-14 (sign-off slack, check-floorplan)
   * - D39
     - The floorplan check held the parity and east channels but any positive width
       for the frame-buffer channels.
     - minor
     - The check holds both to 100 um (54f1bd0). It passed on size-5g's placement
       (101.0 um each) and failed on release-11's (625.4 and 618.5 um).
     - check-floorplan
   * - D40
     - The specification and this review did not describe the new floorplan and
       pads.
     - minor
     - The specification's Floorplan and Clock tree sections follow b396cfd, and
       this section was added.
     - this document
   * - D41
     - The pause ECO's delay chain and repeater spacing were set on the old layout.
     - minor
     - release-14 ran the pause ECO on the new base unchanged: sign-off's goals
       read 1 cell added and 0 moved, and bicm_pause passed sign-off (30 passed).
       The chain and spacing were not tuned to the new layout.
     - release-14 (pause sign-off)

The release runs of release 1.4 found two more faults in the flow, which follow in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D42
     - Hold repair could use no delay cell, since the kept-from-use list held them
       all, so it chained clkbuf_2: size-6a ended with 198 hold buffers against
       release-11's 143.
     - minor
     - Hold repair alone may use dlygate4sd3_1 (3d94d1c). On size-6a's tree it
       mended the same 70 endpoints with 70 cells against 158, with setup
       unchanged; release-13's tree took 71.
     - hold-1, release-13
   * - D43
     - The flow times setup with ``test_mode`` and ``scan_en`` free at the core
       clock, which no sign-off mode does. release-13's routed extraction had 163
       endpoints under zero, all from ``test_mode``, and the ECO's repair of them
       stopped on a global-route error (GRT-0703).
     - serious
     - The ECO and the touch-up repair setup with both held low, as sign-off's
       functional mode times it, and hold with both free (8b82b24). On
       release-13's routed database that ECO read +0.164 ns of functional setup,
       made no setup move and went on.
     - release-13, eco-7

Release 1.5 corrects a fault in the reset structure and the bank-rate figures, in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D44
     - Flops cleared by the asynchronously asserted resets drove clock-gate enables
       and the data pins of flops that those resets did not clear. ``rst_cfg_n``
       falling at the edge that ends a context write's ``write_stage`` cycle could
       give the lane's gate a runt pulse and leave the context with a mix of old and
       new bits, and ``rst_core_n`` at the edge after a block's last beat could leave
       ``cnt_blocks`` with a carry in some bits only.
     - serious
     - Every flop inside clears from the reset asserted at the second edge, and the
       pins' handshake outputs come from copies that alone clear at once (e0e99ae).
       ``make check-resets`` failed on the netlist before (1,048 flops) and passes
       after it.
     - check-resets, release-15
   * - D45
     - The bank rate stated for the block was the cell unit bench's, which hands
       the writer one cell per cycle across block boundaries. At the ports every
       block waits 7 to 26 cycles for its first cell.
     - minor
     - The documents give the block's figures, held by ``make test-bank-rate``.
       No change of the RTL, so the requirement stays open (signoff/pending).
     - bank-rate

Release 1.6 corrects the reset structure of D44 again, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D46
     - With D44's fix the inside decided each transfer from its own copy of the
       handshake, which the reset cleared two edges after the pins' copy. A
       ``CONTROL`` write whose ready cycle the reset cut cleared the counters
       before it transferred, and a last beat that the reset cut was counted. The
       two synchronizers of one pin each sampled it, so the pins and the inside
       could leave reset an edge apart, and a held write could then go unanswered
       or be answered twice.
     - serious
     - The flops that drive the handshake pins clear at once and decide every
       transfer, only flops cleared on an edge read them, and their next state is
       idle until the second synchronizer has released (0506173). ``make
       test-reset-cut`` failed on the RTL before and passes after it, with a run for
       each synchronizer released one edge late.
     - reset-cut, check-resets

The layout of release 1.6 breaks the kit's antenna rule, which its checks did not see.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D47
     - The kit's LEF gives diode_2's pin a gate area of 0.4347 um2, the area of its
       diffusion; its layout has no poly. The router's antenna repair and check and
       sign-off's antenna check, which read only the LEF, counted each diode as gate
       area too, so release 1.6's GDS has 50 metal pieces over the technology LEF's
       limit, the worst at 1.75 times it (on a rebuild of its flow, antenna-1).
     - serious
     - The flow reads the cell LEF from a run-time copy without the gate area of the
       antenna cells' pins (e690f3a); sign-off reads the flow's database and so the
       same view. The build antenna-1 has 1,749 diodes and no piece over the limit
       on either revision. The check on the GDS reads the poly, diffusion and metal
       inside the cells and SRAMs.
     - ``make check-gds-antennas`` in ``make signoff``, sign-off antenna (antenna-1)
