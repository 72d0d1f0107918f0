# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and about 46,700 placed cells
(release-3; 49,668 in release-4), over the planned 36,000. It
comes in two revisions: the base, which ignores the refresh pause, and ``bicm_pause``,
a functional ECO on the base's routed database that holds the cell writer and the
parity accumulator while ``e_pause`` is high.

![Final layout, run release-3](runs/release-3-layout.png)

*Final layout of the base revision from the release run release-3 (make signoff from a
clean checkout of 53787e6): SRAMs dark, fillers grey, each unit's cells in its own
colour. runs/release-4-layout.png shows release-4's.*

**Release 1.0 (release-3, 53787e6) is the current release, and it is not signed off.**
Its sign-off left the rtl item open on both revisions, its own clock check missed the
skew at ss, and the 64-QAM bank rate is a listed miss.

**release-4 (fbcc7f2), the attempt at release 1.1, failed** (runs/release-4.rst). It
built the base from a synthesis that keeps every RTL register and encoding, so that
the sign-off rtl check now passes on the final layout, and from a new clock tree
(channel regions, balance on a global route, leaf pads), which held 0.540 ns over the
sequential sinks at ss once routed. The ECO stage then routes the whole block again,
and that reroute tripled one channel's clock net and left setup, slew and port skew
failing. The base's sign-off failed on structure, slack, clocks and electrical, make
signoff failed on check-ports, check-views, check-clocks and check-floorplan, and the
pause revision's ECO stopped at its filler check. The structure, check-ports and
check-views failures came from lists that still named three outputs as constant; the
lists follow the netlist from 2744f66 and 16fae93, and on release-4's layout those
three checks then pass. The release bars were not run. Every other miss stands in
signoff/pending with its figure.

| Target (specification) | Release 1.0 base: release-3 (53787e6), signoff-10 | release-4 base (fbcc7f2), signoff-12 | Release 1.0 pause revision: release-3, signoff-pause-6 |
|---|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | +0.158 ns | -0.258 ns (open) | +0.158 ns |
| Hold at every corner, 50 ps uncertainty | +0.353 ns ss, +0.132 ns tt, +0.065 ns ff | +0.235 ns ss, +0.069 ns tt, +0.030 ns ff | +0.260 ns ss, +0.066 ns tt, +0.035 ns ff (e_pause to pause_pin_reg) |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | 3,064 cycles | 3,064 cycles with pause low; 3,992 with 930 paused cycles in every 4,000 |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | over: 46,652 placed cells (29,939 synthesized logic, 11,581 repair buffers and clones, 3,146 antenna diodes, 1,497 clock cells, 222 hold buffers, 199 port buffers, 67 spares, 1 lockup latch; runs/size-1.rst), 32 pipes | over: 49,668 placed cells, with 1,719 clock pads and 8,658 flops | 46,655 (3 diodes added; 19 spares reused) |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 46.3% | 46.6% against 44 +- 2.5 (open) | unchanged (frozen) |
| Full scan in eight chains | 8 chains, 8,504 flops, 1 lockup latch; shift simulation passes | 8 chains, 8,666 flops; passes | passes |
| Insertion 3.5 ns, skew 0.7 ns over the sequential sinks of both clocks (own clock check) | insertion 3.246 ns at ss; skew 0.801 ns at ss (open; clocks-1, the check of 4445cf4 on release-3's final database); 0.954 ns with the gate pins counted as sinks, as release-3's own run measured; tt and ff pass | insertion 3.977 ns and skew 1.092 ns at ss after the ECO (open; release-4's make signoff), 3.404 ns and 0.540 ns on release-4's route database with the same script; tt and ff pass | 0.954 ns with the gate pins (open); tt and ff pass |
| Clock-pin slew 150 ps at tt; port registers within 0.5 ns (core) and 0.73 ns (cfg) of the mean | 133.7 ps, 0 of 8,505 pins over; port skew 0.327 ns core, 0.256 ns cfg at ss | 137.9 ps, 0 of 8,667 pins over; port skew 0.830 ns core at ss (open), 0.181 ns cfg | the same tree: 133.7 ps; 0.327 ns, 0.256 ns |
| Slew 0.75 ns (SDC) and capacitance | 0 pins over at every corner (worst 0.694 ns at ss, an SRAM address pin); capacitance and fanout pass | 28 pins over at ss, worst 1.689 ns (open) | the same as the base |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound; 190.0 mW at tt on the workload, SRAMs from their typical view (an estimate) | 0.088%; 196.7 mW (an estimate) | the same |
| Routing on met1 to met4, DRC and LVS | routing, DRC and LVS pass | routing, DRC and LVS pass | routing, DRC and LVS pass |
| Equivalence with the RTL (sign-off rtl) | open: 1,574 registers unmatched, merged or renamed by synthesis | passes: 8,698 registers, 590 macro inputs, 99 outputs | open, as the base |
| ECO: at most 150 cells added, 400 moved | | not reached (the pause ECO stopped) | 1 added (the rename), 0 moved |
| One cell per cycle into the banks | 0.8896 cells per cycle at 64-QAM (open, see the design review); 1.0000 at QPSK, 0.9998 at 16-QAM and 0.9994 at 256-QAM, where a block after a 64-QAM block loses 2 or 3 cycles (open); cell unit bench, ec2c1b2 | the same RTL | the base's writer, pause low |

In release-3 (signoff-10, signoff-pause-6) both revisions passed timing at every
corner and mode, clock-pin slew, port skew, slew, capacitance and fanout, power and IR
drop, the power grid, DRC, LVS, routing, antennas, parasitics, crossings, equivalence
with the synthesized netlist, the bench on RTL and netlist, coverage, mutants, and the
size and outline goals, and the pause revision the frozen items and the ECO goals. The
own checks passed there but for the clock check. In release-4 the base passed 25 of
its 29 sign-off checks (all but structure, slack, clocks and electrical), and of the own
checks check-rtl-cones, check-lockstep, check-scan and check-xsim pass. Open, each in
signoff/pending with its figure and the attempts behind it:

- Skew at ss by the project's clock check. The limit is now taken over the sequential
  sinks, with the clock gates' pins as tree nodes whose enables STA times (design
  review D2). Six trees of one design family missed it (release-3: 0.801 ns), and the
  new tree, which held 0.540 ns routed, is undone by the ECO's full reroute
  (runs/cts-4.rst, runs/release-4.rst).
- Setup, slew and core port skew at ss in release-4, all after the same reroute.
- Utilization in release-4 (46.6%), with the tree's 1,719 pads.
- The pause ECO on release-4's base, stopped at its filler check: the base's ECO
  stage put a diode into the padding between two tie cells.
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
`make eco` (repairs what the routed block's extraction shows and routes it again),
`make touch` (a touch-up on the ECO's database that reroutes only the nets it changes),
`make gds`, `make views` (the hand-off views of a finished block, with
their check), `make vectors`, `make pause-edits` and `make pause-gds` (the
refresh-pause revision as an ECO on the base's final database, under
build/bicm_pause), and `make signoff`, which rebuilds the block
from a clean checkout to GDS, runs the own checks on the final netlist and database
(port structure, four-state reset simulation, scan shift, clock insertion, skew and
slew, floorplan and utilization, the RTL cone proof and the lockstep run) and then the
sign-off command, writes the base's views, and does the same for the pause revision
after its ECO (`make pause-signoff`); once the block's GDS is built, the base's own
checks, the base's sign-off and views, and the pause revision run as three branches
side by side. Not in CI: release-3 took 2 h 37 min on eight threads, 1 h 40 min of it
to the base's GDS and the rest in the three branches with both sign-off runs; release-4
took 2 h 14 min, 1 h 42 min of it to the GDS (its tree stage alone 15 min).
`make signoff SIGNOFF_ARGS=--record` writes the figures of both sign-off runs to
runs/signoff.csv; the release bars then take runs of their own, `signoff run
signoff/bicm.toml --release` and the same for bicm_pause.toml, since signoff refuses
the two flags together. The own checks and what each was seen to fail on are in
doc/verification.rst; those that fail on release-4 stand in signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
