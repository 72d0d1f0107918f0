# Myrtlewood-BICM

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter: BCH and LDPC coding of
16,200-bit FEC blocks at rates 1/3 to 3/4, bit interleaving, demultiplexing into cell
words for QPSK to 256-QAM and cell interleaving into six output banks, for every pipe
of the four multiplexes, with an earliest-deadline scheduler in front. It is one flat
sky130hd block at 82.29 MHz with ten 512x32 SRAMs and about 46,600 placed cells. It
comes in two revisions: the base, which ignores the refresh pause, and ``bicm_pause``,
a functional ECO on the base's routed database that holds the cell writer and the
parity accumulator while ``e_pause`` is high.

![Final layout, run release-3](runs/release-3-layout.png)

*Final layout of the base revision from the release run release-3 (make signoff from a
clean checkout of 53787e6): SRAMs dark, fillers grey, each unit's cells in its own
colour.*

**Release 1.0: not signed off.** The sign-off command leaves one item open on each
revision, rtl, whose rows start with 'tool:' (a fault of the command); the project's
clock check (skew at ss) and the 64-QAM bank rate stay open as well.
Release 1.0 is the release run release-3: one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 53787e6 at eight threads, which built both revisions
from the RTL to GDS, ran every own check, ran the sign-off command on both inside make
(signoff-10, signoff-pause-6: SIGNOFF OPEN, the rtl rows alone open) and wrote the
hand-off views of both. The release bars then ran on that build, one run for each
configuration (signoff-11, signoff-pause-7), since signoff refuses `--release` together
with `--record`: SIGNOFF FAIL on both, the base with 29 checks passed and the pause
revision with 30 (the record's figures among them), each on the rtl item alone, since
the release bars accept no pending row. make signoff itself exits with an error on the
project's clock check at ss (skew), which is pending too. The commit after 53787e6
moves procedures that the ECO and the touch-up share into flow/common.tcl; a rerun of
both stages with the moved scripts gave byte-identical databases (refac-1,
runs/touch-2.rst). RTL freeze is on the RTL of commit 44ca148, with the outline fixed
in flow/config.tcl (die 2,435.70 x 3,160.64 um).

| Target (specification) | Base: release-3 (53787e6), signoff-10 | Pause revision: release-3 (53787e6), signoff-pause-6 |
|---|---|---|
| 82.29 MHz (12.152 ns), setup at ss 1.60 V 100 C | +0.158 ns | +0.158 ns |
| Hold at every corner, 50 ps uncertainty | +0.353 ns ss, +0.132 ns tt, +0.065 ns ff | +0.260 ns ss, +0.066 ns tt, +0.035 ns ff (e_pause to pause_pin_reg) |
| One FEC frame per 4,000 cycles at 64- and 256-QAM | 3,064 cycles (bench workload) | 3,064 cycles with pause low; 3,992 with 930 paused cycles in every 4,000 |
| About 36,000 placed cells, 32 pipes (16 to 40 accepted) | 46,652 placed cells; 33,352 without the tree and repair cells (29,939 synthesized logic, 11,581 repair buffers, 3,146 antenna diodes, 1,497 clock cells with 419 gate clones, 222 hold buffers, 199 port buffers, 67 spares, 1 lockup latch), 32 pipes | 46,655 (3 diodes added; 19 spares reused) |
| Outline 1.3 to 1 from 44% starting utilization | core 2,415.46 x 3,138.88 um fixed; 46.3% | unchanged (frozen) |
| Full scan in eight chains | 8 chains, 8,504 flops, 1 lockup latch; shift simulation passes | passes |
| Insertion 3.5 ns, skew 0.7 ns (own clock check, every sink) | insertion 3.246 ns at ss; skew 0.936 ns core, 0.954 ns over both clocks at ss (open); tt and ff pass | 0.937 ns core, 0.954 ns over both clocks at ss (open); tt and ff pass |
| Clock-pin slew 150 ps at tt; port registers within 0.5 ns (core) and 0.73 ns (cfg) of the mean | 133.7 ps, 0 of 8,505 pins over; port skew 0.327 ns core, 0.256 ns cfg at ss | the same tree: 133.7 ps; 0.327 ns, 0.256 ns |
| Slew 0.75 ns (SDC) and capacitance | 0 pins over at every corner (worst 0.694 ns at ss, an SRAM address pin); capacitance and fanout pass | the same |
| Static IR drop 2.5% per rail | 0.088% (1.58 mV), fed over every met5 strap, so a lower bound; 190.0 mW at tt on the workload, SRAMs from their typical view (an estimate) | the same |
| Routing on met1 to met4, DRC and LVS | routing, DRC and LVS pass | routing, DRC and LVS pass |
| ECO: at most 150 cells added, 400 moved | | 1 added (the rename), 0 moved |
| One cell per cycle into the banks | 0.8896 cells per cycle at 64-QAM (open, see the design review); 1.0000 at QPSK, 0.9998 at 16-QAM and 0.9994 at 256-QAM, where a block after a 64-QAM block loses 2 or 3 cycles (open); cell unit bench, ec2c1b2 | the base's writer, pause low |

Passed on both revisions in signoff-10 and signoff-pause-6: timing at every corner and
mode, clock-pin slew, port skew, slew, capacitance and fanout, power and IR drop, the
power grid, DRC, LVS, routing, antennas, parasitics, crossings, equivalence with the
synthesized netlist, the bench on RTL and netlist, coverage, mutants, the size and
outline goals, and on the pause revision the frozen items and the ECO goals. Of the
own checks in release-3, the port structure, four-state reset simulation, scan shift,
floorplan, RTL cone proof (41 points) and lockstep run (102,692 cycles) pass on both
revisions' netlists where they apply. Open, each in signoff/pending with its figure
and the attempts behind it:

- Skew at ss by the project's clock check: 0.954 ns over both clocks against 0.7.
  Five trees were tried (route-5, cts-2, route-6, release-2, and release-3 with one
  gate clone upsized); the flops alone spread 0.79 ns, and the gates' own pins come
  0.15 to 0.3 ns ahead of them (runs/route-6.rst, runs/route-7.rst, runs/release-3.rst).
- rtl: the command pairs registers by name and does not pair those that synthesis
  merged or renamed, so it reports 1,574 registers as unmatched (a row starting with
  'tool:', tried again with signoff 1.6d in release-3). Two own checks stand in: `make
  check-rtl-cones` proves the 41 points it names equal to the RTL on the final netlist,
  and `make check-lockstep` runs the RTL and the netlist side by side on the workload.
- The 64-QAM bank rate, as above.

Closed in release-3: slew at every corner (38 pins over at ss in release-2) and
clock-pin slew at tt (4 pins in release-2), by the touch-up stage after the ECO
(runs/touch-2.rst).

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
to the base's GDS and the rest in the three branches with both sign-off runs.
`make signoff SIGNOFF_ARGS=--record` writes the figures of both sign-off runs to
runs/signoff.csv; the release bars then take runs of their own, `signoff run
signoff/bicm.toml --release` and the same for bicm_pause.toml, since signoff refuses
the two flags together. The own checks and what each was seen to fail on are in
doc/verification.rst; the clock check fails at ss on release-3 and stands in
signoff/pending.

Tools needed: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, the sky130A kit with sky130_sram_macros in
`$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's
sign-off. `build/` holds every generated result and is never committed.
