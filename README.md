# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and about 35,000 placed cells.

![Final layout, run route-5](runs/route-5-layout.png)

*Final layout of run route-5 (flow of commit e6f47e9): SRAMs dark, fillers grey, each
unit's cells in its own colour.*

**Status: not signed off.** The latest complete sign-off run of the routed block in
both modes at every corner, signoff-3 (runs/signoff-3.rst, figures in
runs/signoff.csv), ends in SIGNOFF OPEN: 21 checks pass, and every item that fails
stands in signoff/pending with its figure (signoff-2, the run before, is recorded
too). The block is one level, so its timing is judged flat. RTL freeze is declared on
the RTL of commit 4195e16, with the outline fixed in flow/config.tcl (die 2,435.70 x
3,160.64 um); see the specification's floorplan section.

Open, in order of weight: 9 clock trunk nets with the double-width rule left open by
the router (routing, LVS, parasitics, min-area markers in routing and drc); setup
-0.735 ns at ss on the cell drain's half-cycle SRAM read leg and hold misses of up to
0.38 ns; the clock tree (core skew 1.38 ns and insertion 3.85 ns at ss by the
project's clock check, port skew and clock-pin slew in sign-off); 606 slew violations
at ss; the rtl check, which finds two registers and two SRAM chip selects of
``u_bil`` that differ from the RTL while equivalence with the synthesized netlist and
the bench on the final netlist pass. The ECO stage repairs antennas; its timing repair
does not complete yet (runs/route-4.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | -0.735 ns, 44 of 21,781 endpoints (open) | signoff-3, e6f47e9 |
| Hold at every corner, 50 ps uncertainty | -0.382 ns ss, -0.357 ns tt, -0.234 ns ff (open) | signoff-3, e6f47e9 |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | signoff-3 (bench), e6f47e9 |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | 46,883 placed cells (31,507 synthesized), 32 pipes | signoff-3, e6f47e9 |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 46.3% with the tree, repair and antenna cells | signoff-3, e6f47e9 |
| Full scan in eight chains | 8 chains of 1,042 flops, 1 lockup latch; shift simulation passes on the final netlist | route-5, e6f47e9 |
| Insertion delay 3.5 ns, skew 0.7 ns (own clock check, every sink) | core 3.85 ns and 1.38 ns at ss, cfg 3.44 and 0.61 ns (open) | route-5, e6f47e9 |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound | signoff-3, e6f47e9 |
| Routing on met1 to met4 | detailed route with 0 markers; 9 trunk nets open; drc 18 markers (13 m3.6, 4 m4.4a, 1 npc.2) (open) | signoff-3, e6f47e9 |
| One cell per cycle into the banks | 0.8896 cells per cycle at 64-QAM (open, see the design review); 1.0000 at QPSK, 0.9998 at 16-QAM and 0.9994 at 256-QAM, where a block after a 64-QAM block loses 2 or 3 cycles (open) | cell unit bench without holds (make test-units), ec2c1b2 |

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
slew, floorplan and utilization) and then the sign-off command (about 90 minutes on
eight threads; not in CI). The own checks and what each was seen to fail on are in
doc/verification.rst; the clock check fails on route-5 and stands in signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
