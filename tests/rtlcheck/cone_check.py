import os
import re
import subprocess
import sys

FLOPS = "$dff,$adff,$aldff,$dffe,$adffe,$_DFF_P_,$_DFF_PP0_,$_DFF_PP1_,$_DFFE_PP_"
FLOP_TYPES = " ".join(f"t:{kind}" for kind in FLOPS.split(",")) + " %u" * (FLOPS.count(","))


def pattern(name):
    """Yosys selections read [ and ] as a character class."""
    return re.sub(r"[\[\]]", "?", name)


def yosys(script, log, folder):
    path = os.path.join(folder, os.path.basename(log) + ".ys")
    with open(path, "w") as file:
        file.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"RTLCHECK FAIL: yosys stopped, see {log}\n{result.stderr[-2000:]}")


def listing(path):
    return [line.split("/", 1)[1].strip() for line in open(path) if "/" in line]


def read_points(path):
    targets, pairs, constants = [], [], {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "register":
            targets.append(("register", words[1], words[2] if len(words) > 2 else words[1]))
        elif words[0] == "pin":
            targets.append(("pin", words[1], words[1]))
        elif words[0] == "constant":
            constants[words[1]] = words[2]
            targets.append(("constant", words[1], words[2]))
        elif words[0] == "pair":
            pairs.append((words[1], words[2]))
            targets.append(("register", words[1], words[2]))
        else:
            sys.exit(f"RTLCHECK FAIL: unknown line in {path}: {line.strip()}")
    return targets, pairs, constants


# SUPPORT OF EACH TARGET
# The flops that the target's next state, or the pin's value, reads in each design.
def supports(miter, targets, every, folder):
    script = [f"read_rtlil {miter}"]
    for index, (kind, gold, gate) in enumerate(targets):
        gate = every.get(gate, gate) if kind == "register" else gate
        for side, name in (("gold", gold), ("gate", gate))[:1 if kind == "constant" else 2]:
            stem = f"{folder}/support_{index}_{side}"
            script.append(f"select -set start w:{side}.{pattern(name)}")
            script.append(f"select -set reach @start %ci*:-{FLOPS}[D]")
            script.append(f"select -set flops @reach {FLOP_TYPES} %i")
            if kind != "pin":
                script.append(f"select -set reach @flops %ci1:+[D] %ci*:-{FLOPS}[D]")
                script.append(f"select -set flops @reach {FLOP_TYPES} %i @flops %u")
            script.append(f"tee -q -o {stem}.txt select -list @flops %co1:+[Q] w:* %i")
    yosys("\n".join(script) + "\n", f"{folder}/support.log", folder)
    found = {}
    for index, (kind, gold, gate) in enumerate(targets):
        for side in ("gold", "gate")[:1 if kind == "constant" else 2]:
            names = listing(f"{folder}/support_{index}_{side}.txt")
            if not names:
                sys.exit(f"RTLCHECK FAIL: {side} has no flop behind {gold if side == 'gold' else gate}")
            found[index, side] = [name.split(".", 1)[1] for name in names]
    return found


def aliases(miter, wires, folder):
    script = [f"read_rtlil {miter}"]
    order = sorted(wires)
    for number, (side, name) in enumerate(order):
        script.append(f"tee -q -o {folder}/alias_{number}.txt select -list w:{side}.{pattern(name)} %a x:* %d")
    yosys("\n".join(script) + "\n", f"{folder}/alias.log", folder)
    table = {}
    for number, (side, name) in enumerate(order):
        names = {line.split(".", 1)[1] for line in listing(f"{folder}/alias_{number}.txt") if line.startswith(side + ".")}
        table[side, name] = names | {name}
    return table


def gate_flops(miter):
    """Every flop of the netlist by the name of the register bit that it holds."""
    flops = {}
    for line in open(miter):
        found = re.match(r"\s*wire (?:width \d+ )?(?:offset \d+ )?\\gate\.(\S+)_reg\.IQ$", line)
        if found:
            flops[found.group(1)] = f"{found.group(1)}_reg.IQ"
    return flops


def main():
    miter, points, folder = sys.argv[1:4]
    targets, pairs, constants = read_points(points)
    every = gate_flops(miter)
    found = supports(miter, targets, every, folder)
    table = aliases(miter, {(side, name) for (index, side), names in found.items() for name in names}, folder)
    listed = {rtl: every.get(net, net) for rtl, net in pairs}

    script = [f"read_rtlil {miter}", "async2sync"]
    free = {}
    for index, (kind, gold, gate) in enumerate(targets):
        gate_names = {alias: name for name in found.get((index, "gate"), []) for alias in table["gate", name]}
        matched, loose = [], []
        for name in found[index, "gold"]:
            if name in constants:
                matched.append((name, None))
                continue
            partner = listed.get(name) or every.get(name) or next(
                (gate_names[alias] for alias in sorted(table["gold", name]) if alias in gate_names), None)
            (matched if partner else loose).append((name, partner))
        free[index] = [name for name, _ in loose]
        steps = "-seq 1" if kind == "pin" else "-seq 2 -prove-skip 1"
        setting = "-set" if kind == "pin" else "-set-at 1"
        fixed = " ".join(f"{setting} \\gold.{name} " + (f"\\gate.{partner}" if partner else f"1'{constants[name]}")
                         for name, partner in matched)
        other = f"1'{gate}" if kind == "constant" else f"\\gate.{every.get(gate, gate)}" if kind == "register" else f"\\gate.{gate}"
        script.append(f"tee -q -o {folder}/proof_{index}.txt sat {steps} -timeout 600 -ignore_unknown_cells {fixed} -prove \\gold.{gold} {other} miter")
    yosys("\n".join(script) + "\n", f"{folder}/proof.log", folder)

    failed = 0
    for index, (kind, gold, gate) in enumerate(targets):
        text = open(f"{folder}/proof_{index}.txt").read()
        partner = "" if gold == gate else f" = {gate}"
        if "SAT proof finished - no model found: SUCCESS!" in text:
            print(f"RTLCHECK PROVED {kind} {gold}{partner}")
        else:
            failed += 1
            verdict = "TIMEOUT" if "timeout" in text.lower() else "DIFFERS"
            print(f"RTLCHECK {verdict} {kind} {gold}{partner}; unpaired flops behind it: {' '.join(free[index]) or 'none'}")
    if failed:
        print(f"RTLCHECK FAIL: {failed} of {len(targets)} points not proved")
        sys.exit(1)
    print(f"RTLCHECK PASS: {len(targets)} points proved")


main()
