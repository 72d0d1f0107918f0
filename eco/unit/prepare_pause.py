import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bicm_model as model  # noqa: E402

SEED = 0x51A7
CIL_BLOCKS_PER_CONSTELLATION = 4

# PAUSE PROFILES
# e_pause per cycle as bursts with gaps between them. A burst is one cycle long with chance one_percent,
# long_range long with chance long_percent, else 2 to 16 cycles.
PROFILES = {
    "none": None,
    "random": {"one_percent": 40, "long_percent": 20, "long_range": (17, 400), "gap_range": (1, 300)},
    "single": {"one_percent": 100, "long_percent": 0, "long_range": (1, 1), "gap_range": (1, 3)},
}


def pause_trace(profile, length, rng):
    if profile is None:
        return []
    trace = []
    while len(trace) < length:
        trace += [0] * rng.randint(*profile["gap_range"])
        choice = rng.randrange(100)
        if choice < profile["one_percent"]:
            burst = 1
        elif choice < profile["one_percent"] + profile["long_percent"]:
            burst = rng.randint(*profile["long_range"])
        else:
            burst = rng.randint(2, 16)
        trace += [1] * burst
    return trace[:length]


def read_plan(path, fields):
    rows = []
    for line in path.read_text().splitlines():
        values = line.split()
        if len(values) != fields:
            sys.exit(f"{path}: unexpected line {line!r}")
        rows.append(values)
    if not rows:
        sys.exit(f"{path}: no lines")
    return rows


# CELL WRITER
# A subset of the hold bench's blocks, every constellation, in plan order. The cells run back to back, so
# the model's schedule over all of them holds as long as a cell is always offered.
def cil_schedules(units, out):
    chosen = []
    counts = [0, 0, 0, 0]
    for row in read_plan(units / "cil_plan.txt", 6):
        constellation = int(row[1])
        if counts[constellation] < CIL_BLOCKS_PER_CONSTELLATION:
            counts[constellation] += 1
            chosen.append(row)
    (out / "cil_pause_plan.txt").write_text("".join(" ".join(row) + "\n" for row in chosen))
    straddles = np.concatenate([model.cell_straddles(int(row[1]), int(row[2])) for row in chosen])
    cells = len(straddles)

    for name, profile in PROFILES.items():
        rng = random.Random(f"{SEED} cil {name}")
        trace = pause_trace(profile, 3 * cells + 20000, rng)
        takes, writes = model.cell_writer_schedule(straddles, trace)
        cycles = writes[-1][0] + 1
        taken = set(takes)
        issued = {cycle: upper for cycle, _, upper in writes}
        lines = [f"cycles {cycles} cells {cells}\n"]
        for cycle in range(cycles):
            pause = int(model.registered_pause(trace, cycle))
            write = cycle in issued
            upper = int(issued.get(cycle, False))
            lines.append(f"{pause} {int(cycle in taken)} {int(write)} {upper}\n")
        (out / f"cil_pause_{name}.txt").write_text("".join(lines))
        print(f"cil {name}: {len(chosen)} blocks, {cells} cells, {cycles} cycles, {sum(trace[:cycles])} paused")


# ACCUMULATOR
# Every frame of the hold bench's plan, each with its own trace from its first window.
def ldpc_schedules(units, out):
    frames = read_plan(units / "ldpc_plan.txt", 5)
    for name, profile in PROFILES.items():
        rng = random.Random(f"{SEED} ldpc {name}")
        lines = []
        total = 0
        for index, row in enumerate(frames):
            entries = len(model.ldpc_entries(int(row[1])))
            trace = pause_trace(profile, 20 * entries + 10000, rng)
            windows = model.accumulator_schedule(entries, trace)
            cycles = windows[-1][0] + 1
            issued = {cycle: (entry, window) for cycle, entry, window in windows}
            lines.append(f"frame {index} cycles {cycles} entries {entries}\n")
            for cycle in range(cycles):
                entry, window = issued.get(cycle, (-1, -1))
                lines.append(f"{int(model.registered_pause(trace, cycle))} {entry} {window}\n")
            total += cycles
        (out / f"ldpc_pause_{name}.txt").write_text("".join(lines))
        print(f"ldpc {name}: {len(frames)} frames, {total} cycles")


def main():
    parser = argparse.ArgumentParser(description="Write the model's pause schedules for the pause unit benches.")
    parser.add_argument("units", type=Path, help="build folder of the hold benches, with their plans and dumps")
    parser.add_argument("out", type=Path, help="build folder of the pause unit benches")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    cil_schedules(arguments.units.resolve(), arguments.out.resolve())
    ldpc_schedules(arguments.units.resolve(), arguments.out.resolve())


if __name__ == "__main__":
    main()
