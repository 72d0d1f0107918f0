# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and about 46,700 placed cells. It
comes in two revisions: the base, which ignores the refresh pause, and ``bicm_pause``,
a functional ECO on the base's routed database that holds the cell writer and the
parity accumulator while ``e_pause`` is high.

![Final layout, run route-6](runs/route-6-layout.png)

*Final layout of the base revision, run route-6 (flow of commit 2dd8166): SRAMs dark,
fillers grey, each unit's cells in its own colour.*

**Status: not signed off, and release 1.0 is not made.** The latest sign-off runs are
signoff-5 on the base (route-6) and signoff-pause-2 on the pause revision (eco-pause-2),
both of commit 2dd8166's flow, run stage by stage in one build folder rather than from
a clean checkout. Each ends SIGNOFF OPEN: every failed item stands in signoff/pending
with its figure. The release run, one `make signoff` from a clean checkout with
`signoff run --release` on both configurations, has not been run. RTL freeze is on the
RTL of commit 44ca148 (the cell drain's bank registers), with the outline fixed in
flow/config.tcl (die 2,435.70 x 3,160.64 um); see the specification's floorplan
section.

| Target (specification) | Base: route-6 and signoff-5, flow of 2dd8166 | Pause revision: eco-pause-2 and signoff-pause-2, flow of 2dd8166 |
|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | +0.394 ns (sign-off; the flow's own extraction read +0.047 ns) | passes |
| Hold at every corner, 50 ps uncertainty | +0.311 ns ss, +0.093 ns tt, +0.034 ns ff | -0.005 ns at ff on e_pause to pause_pin_reg, 1 endpoint (open) |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | 3,064 cycles with pause low; 3,992 with 930 paused cycles in every 4,000 |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | 46,696 placed cells (29,939 synthesized logic, 11,153 repair buffers, 3,600 antenna diodes, 1,497 clock cells, 240 hold buffers, 199 port buffers, 67 spares), 32 pipes | 46,697 (1 diode added; 16 spares reused) |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 46.1% | unchanged (frozen) |
| Full scan in eight chains | 8 chains of 1,063 flops, 1 lockup latch; shift simulation passes | passes |
| Insertion 3.5 ns, skew 0.7 ns (own clock check, every sink) | insertion 3.415 ns at ss; skew 1.082 ns core, 1.143 ns over both clocks at ss (open); tt and ff pass | 1.082 ns core, 1.144 ns over both clocks at ss (open); tt and ff pass |
| Clock-pin slew 150 ps at tt; port registers within 0.5 ns (core) and 0.73 ns (cfg) of the mean | 168.7 ps, 39 of 8,505 pins (open); port skew 0.255 ns core, 0.287 ns cfg at ss | the same tree |
| Slew 0.75 ns (SDC) | 454 pins over at ss, worst 3.07 ns; 4 pins over the capacitance limit (open) | 480 pins over at ss (open) |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound; 188.5 mW at tt on the workload, SRAMs from their typical view (an estimate) | |
| Routing on met1 to met4, DRC and LVS | routing, DRC and LVS pass | routing, DRC and LVS pass |
| ECO: at most 150 cells added, 400 moved | | 1 added (the rename), 0 moved |
| One cell per cycle into the banks | 0.8896 cells per cycle at 64-QAM (open, see the design review); 1.0000 at QPSK, 0.9998 at 16-QAM and 0.9994 at 256-QAM, where a block after a 64-QAM block loses 2 or 3 cycles (open); cell unit bench, ec2c1b2 | the base's writer, pause low |

On the base, signoff-5 passes 26 checks, among them timing at every corner and mode,
port skew, the power grid and IR drop, DRC, LVS, routing, antennas, parasitics,
crossings, equivalence, the bench on RTL and netlist, coverage and mutants. Open, with their causes in signoff/pending
and runs/route-6.rst:

- Skew at ss by the project's clock check, 1.14 ns over both clocks. The tree of equal
  depth meets the insertion limit, but clock gates' own pins come one stage ahead of
  their flops, and clusters sized down to clkbuf_4 turned the estimate's wire error
  into up to 0.5 ns. Three trees were tried (route-5, cts-2, route-6).
- Slew: 454 pins over 0.75 ns at ss, the worst on clkbuf_1 repeaters that the ECO's
  repair put on nets it saw without parasitics, and 39 register clock pins between
  150 and 169 ps at tt.
- rtl: the command pairs registers by name and does not pair those that synthesis
  merged or renamed, so it reports 1,574 registers as unmatched (a row starting with
  'tool:'). Two own checks stand in: `make check-rtl-cones` proves the 41 points it
  names equal to the RTL on the final netlist, and `make check-lockstep` runs the RTL
  and the netlist side by side on the workload.
- The 64-QAM bank rate, as above.

## Documents

- doc/specification.rst: the plan, with its floorplan, clocking and cycle budget
- doc/interface.rst: ports, formats, registers and timing, as verified by the bench
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the model's checks, the bench's runs and the known weaknesses
- doc/integration.rst: pins, clocks, resets, power and the hand-off views for the chip
- runs/: a record of each run that decided something, and runs/runs.csv

## Building and testing

The test command, which CI runs (`bash .ci/run`), is:

    make ci

It runs the model's tests, the unit benches, the bench with coverage and mutants
under `signoff`, the flow through global placement with its checks, the own checks
(port structure, four-state reset simulation) and the early sign-off on the placed
database. Other targets: `make test` (model, unit benches and bench only), `make
synth`, `make place`, `make scan`, `make check-scan`, `make cts`, `make route`,
`make eco`, `make gds`, `make views` (the hand-off views of a finished block, with
their check), `make vectors`, `make pause-edits` and `make pause-gds` (the
refresh-pause revision as an ECO on the base's final database, under
build/bicm_pause), and `make signoff`, which rebuilds the block
from a clean checkout to GDS, runs the own checks on the final netlist and database
(port structure, four-state reset simulation, scan shift, clock insertion, skew and
slew, floorplan and utilization, the RTL cone proof and the lockstep run) and then the
sign-off command, writes the base's views, and does the same for the pause revision
after its ECO (`make pause-signoff`; several hours on eight threads, not in CI). The
own checks and what each was seen to fail on are in doc/verification.rst; the clock
check fails at ss on route-6 and stands in signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
