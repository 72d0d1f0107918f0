# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and 40,696 placed cells (antenna-1),
over the first plan of about 36,000, which the specification corrects to about 40,400.
It comes in two revisions: the base, which ignores the refresh pause, and
``bicm_pause``, a functional ECO on the base's routed database that holds the cell
writer and the parity accumulator while ``e_pause`` is high.

![Final layout, run release-16](runs/release-16-layout.png)

*Final layout of the base revision from the release run release-16 (make signoff from
a clean checkout, runs/release-16.rst): SRAMs dark, fillers grey, each unit's cells in
its own colour.*

**Release 1.6's GDS breaks the kit's antenna rule, and no release carries the
corrected layout yet.** Measured on the layout with the poly, diffusion and metal
inside the cells and SRAMs (`make check-gds-antennas`), a rebuild of release 1.6's flow
has 50 metal pieces over the technology LEF's limit, the worst at 1.75 times it, as the
router and sign-off took each antenna diode's diffusion for gate area too, as the
kit's LEF states it (runs/antenna-1.rst). The flow now reads the cell LEF from a copy
without that gate area. Its build antenna-1 (e690f3a's flow, built stage by stage from
an empty build folder, not a release run) gave SIGNOFF PASS for bicm (29 passed) and
bicm_pause (30 passed), every own check that its `make signoff` ran passing, and the
GDS check finds no piece over the limit on either revision, with 1,749 antenna diodes
against release-16's 1,240. release-17, `make signoff SIGNOFF_ARGS=--record THREADS=7`
from a clean clone of 5d58005 in one pass (runs/release-17.rst), gave the same final
netlists and sign-off figures, SIGNOFF PASS for both revisions and the GDS check passing
on both; runs/signoff.csv is its record. The release bars were not run on either
build, so neither is a release.

Release 1.6 is release-16, and both revisions are signed off. One `make signoff
SIGNOFF_ARGS=--record THREADS=7` from a clean checkout of 0506173, run in one pass
(runs/release-16.rst), gave SIGNOFF PASS for bicm (29 passed) and bicm_pause (30
passed), with every own check passing and make printing no error, and `signoff run
--release` passed on both (30 and 31 passed). Against release 1.5 (release-15) it has
40,187 placed cells (40,364), setup +0.386 ns (+0.317), hold +0.018 ns at ff with 68
hold cells (+0.046, 66), 0.444 ns of skew and 3.199 ns of insertion at ss (0.515,
3.139), 114.5 ps of clock-pin slew at tt (112.0) and 190.63 mW (190.88). The commits
after 0506173 change tests, documents and run records only.

Release 1.6 mends the reset split of release 1.5 (0506173). Every transfer is decided
from the flops that drive the handshake pins (`w_bb_tready`, `w_req_valid`,
`e_cell_tvalid` and the AXI4-Lite readies and valids), which clear at once when a
reset pin falls, so a write or a beat that the reset cut has no effect and a counter
counts only what the pins showed. Those flops stay idle until the synchronously
asserted copy of the reset has released, so each transfer is answered exactly once
whichever of a pin's two synchronizers releases first (Interface of bicm, Clocks and
resets). `make test-reset-cut` holds both, with resets that fall inside a transfer's
cycle and releases with one synchronizer forced one edge late, and `make
check-resets` holds the structure on the netlist. The pause ECO runs on the new base
from eco/pause_rtl.patch and eco/pause_edits.txt, which follow the new synthesis.
Earlier releases are in runs/ (release 1.5 is release-15, runs/release-15.rst), each
with its record, and runs/runs.csv has a row for every run.

| Target (specification) | Release 1.6 base: release-16 (0506173) | Release 1.6 pause revision: release-16 (0506173) | antenna-1 (e690f3a, built by stage) and release-17 (5d58005, clean clone), same netlists and figures; neither a release: base; pause revision |
|---|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | +0.386 ns | +0.386 ns | +0.410 ns; +0.410 ns |
| Hold at every corner, 50 ps uncertainty | +0.211 ns ss, +0.088 ns tt, +0.018 ns ff; 68 hold cells | +0.212 ns ss, +0.088 ns tt, +0.018 ns ff | +0.249 ns ss, +0.089 ns tt, +0.017 ns ff, 68 hold cells; +0.249, +0.089, +0.018 ns |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | 3,064 cycles with pause low; 3,992 with the bench's pause pattern | 3,064 cycles; 3,992 with the bench's pause pattern |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | over: 40,187 placed cells (make cell-account and sign-off), 32 pipes; planned size corrected to about 40,400 (runs/size-7.rst, signoff/pending) | 40,189 placed cells | over: 40,696 placed cells (1,749 antenna diodes); 40,714 |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 45.70% against 44 +- 2.5 (check-floorplan clean) | unchanged outline; 45.70% (check-floorplan clean) | 45.71% (check-floorplan clean); 45.71% |
| Full scan in eight chains | 8 chains, 8,669 flops, 1 lockup latch; shift simulation passes (make check-scan) | 8 chains; passes | 8 chains, 8,669 flops; passes with the clocks aligned and with cfg late (make check-scan), both revisions |
| Insertion 3.5 ns, skew 0.7 ns over the sequential sinks of both clocks (own clock check) | insertion 3.199 ns, skew 0.444 ns at ss; skew 0.262 ns tt, 0.173 ns ff (make check-clocks in release-16) | the base's tree (frozen): passes | insertion 3.204 ns, skew 0.446 ns at ss; skew 0.263 ns tt, 0.173 ns ff; the pause revision keeps the tree |
| Clock-pin slew 150 ps at tt; port registers within 0.5 ns (core) and 0.73 ns (cfg) of the mean | 114.5 ps; port skew 0.173 ns at ss | 114.5 ps; 0.173 ns | 113.7 ps; port skew 0.172 ns at ss |
| Slew (SDC: 1.5 ns on data pins, 0.75 ns on clock pins; SRAM inputs 0.75 ns in the flow) and capacitance | sign-off's electrical checks pass at every corner | as the base | pass at every corner, both revisions |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound; 190.6 mW at tt on the workload, SRAMs from their typical view (an estimate) | 0.088%; 190.6 mW (an estimate) | 0.088%; 190.65 mW at tt (an estimate) |
| Routing on met1 to met4, DRC and LVS; the kit's antenna rule | routing, DRC, LVS and sign-off's antenna check pass; the GDS antenna check finds 50 metal pieces over the limit, worst 1.75 times it, on a rebuild of its flow (runs/antenna-1.rst) | routing, DRC, LVS and sign-off's antenna check pass; the GDS check was not run on its layout | routing, DRC, LVS and sign-off's antenna check pass; GDS antenna check: no piece over the limit (highest 0.902 of it, base; 0.899, pause revision) |
| Equivalence with the RTL (sign-off rtl) | passes: 8,701 registers, 590 macro inputs, 99 outputs | passes: 8,702 registers, 590 macro inputs, 99 outputs | passes: 8,701 registers, 590 macro inputs, 99 outputs; pause revision 8,702 |
| ECO: at most 150 cells added, 400 moved | | 1 added, 1 removed, 0 moved (sign-off goals); 2 more antenna diodes than the base | pause revision: 1 added, 0 moved (sign-off goals) |
| One cell per cycle into the banks | open: 0.9991 cells per cycle at QPSK, 0.9951 at 16-QAM, 0.8818 at 64-QAM and 0.9902 at 256-QAM at the ports (0.8820 at 256-QAM rate 3/5, where the LDPC sets the period), because every block waits 7 to 26 cycles for its first cell after the bit interleaver's drain starts, and at 64-QAM one write port cannot place the cells without straddles (see the design review); make test-bank-rate in CI at 4837434 | the base's writer, pause low | the same RTL as release-16 |

Still open or weak (doc/verification.rst lists each):

- The bank rate, as above (signoff/pending). The cell writer waits for every block's
  first cell, so no constellation reaches one cell per cycle at the ports.
- Release 1.6's GDS is over the antenna limit (above); the corrected flow is signed
  off in antenna-1 and release-17, but the release bars have not been run on it.
- Size: 40,696 placed cells (antenna-1) against the first plan of about 36,000
  (bar 37,800); the planned size is corrected to about 40,400 (signoff/pending).
  The corrected antenna view added 509 diodes over release-16.
  Placement's timing-driven rebuffering adds about 4,500 buffers and the 800 um cut
  about 1,300 repeaters; cutting only the nets over the antenna ratio saved 315 cells
  at global route but was not routed in detail and is not in the flow
  (runs/size-7.rst).
- Each release run is one sample of the flow. release-15's sign-off figures equalled
  those of an earlier build of the same inputs on another machine
  (runs/release-15.rst), but a clean run of release-5's flow (release-6) once
  oriented two buffers differently in its tree stage (runs/release-6.rst).
- Hold at ff is +0.018 ns in both revisions (release-16), against +0.046 ns in
  release-15.
- The reset-cut bench's core release runs passed on the RTL before the mend too, and
  a release later than one whole edge within a cycle is not simulated; the bench's new
  mutant survivor (the asynchronous synchronizer's test-mode select inverted) shows at
  no port, and only the reset-cut bench fails on it (doc/verification.rst).
- The flow's stage summaries still time setup from ``test_mode`` at the core clock,
  which no sign-off mode does: release-16's touch-up reads +0.111 ns there, where its
  functional summary and sign-off read +0.386 ns. The ECO and touch-up repair setup
  with the test controls held low (runs/release-13.rst).
- The touch-up's splits follow a fixed rule, and the ECO's and touch-up's estimate of
  the nets that they create sees no detour. Antenna repair still moves cells, clock
  leaves among them, and nothing but the final clock check looks at the tree after
  the ECO.

## Documents

- doc/specification.rst: the plan, with its floorplan, clocking and cycle budget
- doc/interface.rst: ports, formats, registers and timing, from which the bench is written
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the model's checks, the bench's runs and the known weaknesses
- doc/integration.rst: pins, clocks, resets, power and the hand-off views for the chip
- runs/: a record of each run that decided something, and runs/runs.csv

## Building and testing

The test command, which CI runs (`bash .ci/run`), is:

    make ci

It runs the model's tests, the unit benches, the block bank-rate and reset-cut benches, the bench with
coverage and mutants under `signoff`, the flow through global placement with its
checks, the own checks (port structure, reset structure, four-state reset simulation,
the touch-up's slew report reader, the GDS antenna check on small layouts) and the early sign-off on the placed database.
Other targets: `make test` (model, unit benches, block bank-rate and reset-cut benches
and bench only), `make test-bank-rate` (cells per cycle at the ports at each
constellation, held to the stated figures), `make test-reset-cut` (resets that fall
inside a transfer's cycle, and releases with one synchronizer forced one edge late), `make synth`, `make place`, `make scan`, `make
check-scan`, `make cts`, `make route`, `make eco` (repairs what the routing stage's
extraction shows and routes again only the nets on the cells it changes), `make
touch` (a touch-up on the ECO's database that reroutes only the nets it changes),
`make gds`, `make cell-account` (placed cells of a build by class, by the stage that
added them and by unit), `make half-cycle-legs` (the paths from the SRAMs' falling
clock at ss on a finished block, for the clock's duty cycle), `make views` (the
hand-off views of a finished block, with their check), `make vectors`, `make
pause-edits` and `make pause-gds` (the refresh-pause revision as an ECO on the
base's final database, under build/bicm_pause), and `make signoff`, which rebuilds
the block from a clean checkout to GDS, runs the own checks on the final netlist and
database (port structure, reset structure, four-state reset simulation, scan shift,
clock insertion, skew and slew, floorplan and utilization, antenna ratios on the GDS
(`make check-gds-antennas`, about 35 minutes a revision), the RTL cone proof and the
lockstep run) and then the sign-off command, writes the base's views, and does the
same for the pause revision after its ECO (`make pause-signoff`); once the block's
GDS is built, the base's own checks, the base's sign-off and views, and the pause
revision run as three branches side by side. Not in CI: release-16 took
2 h 24 min on seven threads, 1 h 29 min of it to the base's GDS, before the GDS antenna
check, which takes about 35 minutes in each revision's branch, was added. A release run is run
alone: two side by side ran out of the machine's 48 GiB.
`make signoff SIGNOFF_ARGS=--record` writes the figures of both sign-off runs to
runs/signoff.csv; the release bars then take runs of their own, `signoff run
signoff/bicm.toml --release` and the same for bicm_pause.toml, since signoff refuses
the two flags together. The own checks and what each was seen to fail on are in
doc/verification.rst; what still fails stands in signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, KLayout with its Python module (`PYTHON_EXE`, by
default /opt/eda/bin/python3), the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
