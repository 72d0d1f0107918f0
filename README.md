# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and about 35,000 placed cells.

![Final layout, run route-4](runs/route-4-layout.png)

*Final layout of run route-4 (flow of commit d908f0a): SRAMs dark, fillers grey, each
unit's cells in its own colour.*

**Status: not signed off.** One complete sign-off run of the routed block in both
modes at every corner, signoff-2 (runs/signoff-2.rst), ends in SIGNOFF FAIL with 21
checks passed and 8 failed; each failure stands in signoff/pending with its figure.
The block is one level, so its timing is judged flat. RTL freeze is declared on the
RTL of commit 4195e16, with the outline fixed in flow/config.tcl (die 2,435.70 x
3,160.64 um); see the specification's floorplan section.

Open, in order of weight: 12 clock trunk nets with the double-width rule left open by
the router (routing, LVS, parasitics, 16 min-area markers in drc); setup -0.755 ns at
ss on the cell drain's half-cycle SRAM read leg and hold misses of up to 0.24 ns; the
clock tree (core skew 2.10 ns and insertion 3.92 ns at ss by the project's clock
check, port skew and clock-pin slew in sign-off); 445 slew violations at ss; the rtl
check, which finds two registers and two SRAM chip selects of ``u_bil`` that differ
from the RTL while equivalence with the synthesized netlist and the bench on the final
netlist pass. The ECO stage repairs antennas; its timing repair does not complete yet
(runs/route-4.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | -0.755 ns, 50 of 21,778 endpoints (open) | signoff-2, d908f0a |
| Hold at every corner, 50 ps uncertainty | -0.144 ns ss, -0.240 ns tt, -0.173 ns ff (open) | signoff-2, d908f0a |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | signoff-2 (bench), d908f0a |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | 46,745 placed cells (31,507 synthesized), 32 pipes | signoff-2, d908f0a |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 46.3% with the tree, repair and antenna cells | signoff-2, d908f0a |
| Full scan in eight chains | 8 chains of 1,042 flops, 1 lockup latch; shift simulation passes on the final netlist | route-4, d908f0a |
| Insertion delay 3.5 ns, skew 0.7 ns (own clock check, every sink) | core 3.92 ns and 2.10 ns at ss, cfg 3.02 and 0.60 ns (open) | route-4, d908f0a |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound | signoff-2, d908f0a |
| Routing on met1 to met4 | detailed route with 0 markers; 12 trunk nets open; drc 17 markers (open) | signoff-2, d908f0a |
| One cell per cycle into the banks | met at QPSK, 16-QAM, 256-QAM; 16 cells in 18 cycles at 64-QAM (open, see doc/design_review.rst) | unit test of the cell writer |

## Documents

- doc/specification.rst: the plan, with its floorplan, clocking and cycle budget
- doc/interface.rst: ports, formats, registers and timing, as verified by the bench
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the model's checks, the bench's runs and the known weaknesses
- runs/: a record of each run that decided something, and runs/runs.csv

## Building and testing

The test command, which CI runs (`bash .ci/run`), is:

    make ci

It runs the model's tests, the unit benches, the bench with coverage and mutants
under `signoff`, the flow through global placement with its checks, the own checks
(port structure, four-state reset simulation) and the early sign-off on the placed
database. Other targets: `make test` (model, unit benches and bench only), `make
synth`, `make place`, `make scan`, `make check-scan`, `make cts`, `make route`,
`make eco`, `make gds`, `make vectors`, and `make signoff`, which rebuilds the block
from a clean checkout to GDS, runs the own checks on the final netlist and database
(port structure, four-state reset simulation, scan shift, clock insertion, skew and
slew, floorplan and utilization) and then the sign-off command (about 90 minutes on
eight threads; not in CI). The own checks and what each was seen to fail on are in
doc/verification.rst; the clock check fails on route-4 and stands in signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
