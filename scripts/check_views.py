#!/usr/bin/env python3
import argparse
import filecmp
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
CLOCKS = ("clk_core", "clk_cfg")
RESETS = ("rst_core_n", "rst_cfg_n")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LOAD_PF = 0.010

failures = 0


def check(ok, message):
    global failures
    print(f"{'ok' if ok else 'FAIL':4} {message}")
    if not ok:
        failures += 1


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


# PORTS
def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def verilog_ports(path):
    text = path.read_text()
    module = re.search(r"\bmodule\s+bicm\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None, {}
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        bounds = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            for bit in expand(name.strip(), bounds):
                ports[bit] = direction
    instances = set(re.findall(r"^\s*\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    instances = {name.lstrip("\\") for name in instances}
    masters = re.findall(r"^\s*(sky130_\w+)\s", body, re.M)
    return ports, {"instances": instances, "masters": masters}


# LEF
def lef_view(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\w+)", body))
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\w+)", obstructions.group(1))) if obstructions else set()
    return (tuple(float(value) for value in size.groups()) if size else None), pins, blocked


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    return None


# LIBERTY
def liberty_view(path):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    supplies = dict(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', text))
    voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}
    pins = {}
    pin = None
    arc = None
    table = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if opened:
            pin = opened.group(1)
            pins[pin] = {"direction": None, "clock": False, "arcs": []}
            pin_depth = depth
        elif pin and stripped.startswith("direction"):
            pins[pin]["direction"] = stripped.split(":")[1].strip(" ;")
        elif pin and stripped.startswith("clock") and "true" in stripped:
            pins[pin]["clock"] = True
        elif pin and stripped.startswith("timing()"):
            arc = {"related": None, "type": None, "tables": {}}
            pins[pin]["arcs"].append(arc)
        elif arc is not None and stripped.startswith("related_pin"):
            arc["related"] = stripped.split(":")[1].strip(' ";')
        elif arc is not None and stripped.startswith("timing_type"):
            arc["type"] = stripped.split(":")[1].strip(" ;")
        elif arc is not None and re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", stripped):
            table = stripped.split("(")[0]
            arc["tables"][table] = {"index": None, "values": None}
        elif table and stripped.startswith("index_1"):
            arc["tables"][table]["index"] = [float(value) for value in re.findall(r"[-\d.eE]+", stripped[7:])]
        elif table and stripped.startswith("values"):
            arc["tables"][table]["values"] = [float(value) for value in re.findall(r"[-\d.eE]+", stripped[6:])]
        depth += stripped.count("{") - stripped.count("}")
        if table and "}" in stripped and not stripped.startswith("values"):
            table = None
        if pin and depth <= pin_depth:
            pin = arc = table = None
    return {
        "library": library.group(1) if library else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
        "pins": pins,
        "supplies": supplies,
        "voltages": voltages,
    }


def at_load(table, load):
    index, values = table["index"], table["values"]
    if not index:
        return values[0]
    if load <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if load <= index[position]:
            share = (load - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


def arc_value(arc, table, load=LOAD_PF):
    found = arc["tables"].get(table)
    if not found or not found["values"]:
        return None
    return at_load(found, load)


def domain(port):
    return "clk_cfg" if port.startswith("s_axil_") or port == "rst_cfg_n" else "clk_core"


# LINK
# The model is read by OpenSTA under a wrapper that passes every port through, and must
# time at least one path of each kind.
def link_test(library, ports, workspace):
    workspace.mkdir(parents=True, exist_ok=True)
    names = sorted(ports)
    wires = {name: "port_" + re.sub(r"\W", "_", name) for name in names}
    buses = {}
    for name in names:
        base, bit = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name).groups()
        buses.setdefault(base, []).append((int(bit or 0), wires[name]))
    connections = []
    for base, bits in sorted(buses.items()):
        bits.sort(reverse=True)
        connections.append(f".{base}({{{', '.join(wire for _, wire in bits)}}})")
    lines = ["module chip (" + ", ".join(wires.values()) + ");"]
    lines += [f"  {'input' if ports[name] == 'input' else 'output'} {wires[name]};" for name in names]
    lines.append("  bicm u_bicm (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    (workspace / "chip.v").write_text("\n".join(lines) + "\n")
    script = workspace / "link.tcl"
    script.write_text(f"""read_liberty {library.resolve()}
read_verilog {(workspace / 'chip.v').resolve()}
link_design chip
create_clock -name core -period 12.152 [get_ports port_clk_core]
create_clock -name cfg -period 24.304 [get_ports port_clk_cfg]
set_input_delay 0 -clock core [delete_from_list [all_inputs] [get_ports {{port_clk_core port_clk_cfg}}]]
set_output_delay 0 -clock core [all_outputs]
foreach min_max {{max min}} {{
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1]
  puts "link: $min_max [llength $paths] paths"
}}
""")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=300)
    counts = dict(re.findall(r"^link: (max|min) (\d+) paths$", result.stdout, re.M))
    problems = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"Warning|Error", line)]
    return result.returncode, {key: int(value) for key, value in counts.items()}, problems


# SPEF
def spef_view(path):
    design = None
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return design, nets


# SDC
def sdc_clocks(path):
    text = path.read_text()
    return {name: float(period) for name, period in
            re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--sdc", nargs=2, required=True, type=Path, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--untimed", default="")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    untimed_patterns = arguments.untimed.split()

    # FILES
    names = ["bicm.gds", "bicm.lef", "bicm.v", "bicm_pwr.v", "bicm_func.sdc", "bicm_shift.sdc"]
    names += [f"bicm_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [name for name in names if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    check(not missing, f"files: {len(names) - len(missing)} of {len(names)} present and not empty"
          + (f", missing {sample(missing)}" if missing else ""))
    if missing:
        print(f"check_views: FAIL ({failures})")
        return 1

    # GDS
    check(filecmp.cmp(handoff / "bicm.gds", arguments.build / "final.gds", shallow=False),
          "gds: bicm.gds equals the build's final.gds")

    # NETLISTS
    ports, netlist = verilog_ports(handoff / "bicm.v")
    powered_ports, powered = verilog_ports(handoff / "bicm_pwr.v")
    check(bool(ports), f"netlist: bicm.v has module bicm with {len(ports or {})} port bits")
    ports = ports or {}
    signal_ports = {name for name in ports if name not in SUPPLIES}
    check(not set(ports) & set(SUPPLIES), "netlist: bicm.v has no supply ports")
    check(powered_ports is not None and set(powered_ports) == signal_ports | set(SUPPLIES),
          "netlist: bicm_pwr.v has the same ports plus VDD and VSS")
    fillers = [master for master in netlist.get("masters", []) + powered.get("masters", []) if "__fill_" in master]
    taps = sum(1 for master in powered.get("masters", []) if "tapvpwrvgnd" in master)
    check(not fillers and taps > 0, f"netlist: no fillers in either netlist, {taps} taps in bicm_pwr.v")

    # ABSTRACT
    size, pins, blocked = lef_view(handoff / "bicm.lef")
    die = def_die(arguments.build / "final.def")
    check(size is not None and die is not None and all(abs(a - b) < 0.001 for a, b in zip(size, die)),
          f"lef: size {size} equals the die {die}")
    lef_signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    check(lef_signals == signal_ports, f"lef: {len(lef_signals)} signal pins match the netlist's ports"
          + (f", differing {sample(lef_signals ^ signal_ports)}" if lef_signals != signal_ports else ""))
    supply_ok = all(name in pins and pins[name][0] == use and "met5" in pins[name][1] for name, use in SUPPLIES.items())
    check(supply_ok, "lef: VDD and VSS are power and ground pins on met5")
    routing = {"met1", "met2", "met3", "met4", "met5"}
    check(routing <= blocked, f"lef: obstructions cover {sample(routing & blocked, 5)}")

    # TIMING MODELS
    models = {corner: liberty_view(handoff / f"bicm_{corner}.lib") for corner in CORNERS}
    untimed = {name for name in signal_ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in
                                                     [pattern.replace("[", "[[]") for pattern in untimed_patterns])}
    arc_sets = {}
    for corner, (voltage, temperature) in CORNERS.items():
        model = models[corner]
        check(model["library"] == f"bicm_{corner}" and model["voltage"] == voltage
              and model["temperature"] == temperature,
              f"lib {corner}: library {model['library']} at {model['voltage']} V, {model['temperature']} C")
        check(model["supplies"] == {"VDD": "primary_power", "VSS": "primary_ground"}
              and model["voltages"] == {"VDD": voltage, "VSS": 0.0},
              f"lib {corner}: supply pins {model['supplies']} at {model['voltages']}")
        lib_pins = set(model["pins"])
        check(lib_pins == signal_ports, f"lib {corner}: {len(lib_pins)} pins match the netlist's ports"
              + (f", differing {sample(lib_pins ^ signal_ports)}" if lib_pins != signal_ports else ""))
        arc_sets[corner] = {(pin, arc["related"], arc["type"]) for pin, data in model["pins"].items()
                            for arc in data["arcs"]}
        wrong = []
        for pin, data in model["pins"].items():
            types = {(arc["related"], arc["type"]) for arc in data["arcs"]}
            if pin in CLOCKS:
                expected = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}
                if not data["clock"] or types != expected:
                    wrong.append(pin)
            elif pin in untimed:
                if types:
                    wrong.append(pin)
            else:
                clocks = {related for related, _ in types}
                kinds = {kind for _, kind in types}
                if data["direction"] == "output":
                    expected = {"rising_edge"}
                elif pin in RESETS:
                    expected = {"setup_rising"}
                else:
                    expected = {"setup_rising", "hold_rising"}
                # A scan chain can start or end on either clock's flops.
                allowed = set(CLOCKS) if pin.startswith("scan_") else {domain(pin)}
                if kinds != expected or len(clocks) != 1 or not clocks <= allowed:
                    wrong.append(pin)
        check(not wrong, f"lib {corner}: arcs as expected on {len(lib_pins) - len(wrong)} of {len(lib_pins)} pins, "
              f"{len(untimed)} untimed" + (f", wrong on {sample(wrong)}" if wrong else ""))
    check(arc_sets["ss"] == arc_sets["tt"] == arc_sets["ff"], "lib: the same arcs at every corner")
    for corner in CORNERS:
        status, counts, problems = link_test(handoff / f"bicm_{corner}.lib", ports, handoff / "logs" / f"link_{corner}")
        check(status == 0 and not problems and counts.get("max", 0) > 0 and counts.get("min", 0) > 0,
              f"lib {corner}: OpenSTA links it under a wrapper and times {counts.get('max', 0)} setup and "
              f"{counts.get('min', 0)} hold endpoints" + (f", {problems[0]}" if problems else ""))

    # CORNER ORDER
    # Clock tree and clock-to-output figures must grow from ff to tt to ss on every arc.
    order_errors = []
    low_errors = []
    summary = {}
    for corner in CORNERS:
        pins_at = models[corner]["pins"]
        tree = {}
        for clock in CLOCKS:
            for arc in pins_at.get(clock, {"arcs": []})["arcs"]:
                tree[(clock, arc["type"])] = arc_value(arc, "cell_rise")
        outputs = []
        for pin, data in pins_at.items():
            for arc in data["arcs"]:
                if arc["type"] == "rising_edge":
                    value = max(arc_value(arc, "cell_rise") or 0.0, arc_value(arc, "cell_fall") or 0.0)
                    outputs.append(value)
                    floor = tree.get((arc["related"], "min_clock_tree_path"))
                    if floor is None or value <= floor:
                        low_errors.append(f"{corner} {pin}")
        constraints = {kind: [arc_value(arc, table) for data in pins_at.values() for arc in data["arcs"]
                              if arc["type"] == kind for table in ("rise_constraint", "fall_constraint")]
                       for kind in ("setup_rising", "hold_rising")}
        summary[corner] = (tree, outputs, constraints)
    for (clock, kind) in summary["ss"][0]:
        values = [summary[corner][0].get((clock, kind)) for corner in ("ff", "tt", "ss")]
        if None in values or not values[0] < values[1] < values[2]:
            order_errors.append(f"{clock} {kind}")
    for pin, data in models["ss"]["pins"].items():
        for arc in data["arcs"]:
            if arc["type"] != "rising_edge":
                continue
            for table in ("cell_rise", "cell_fall"):
                values = []
                for corner in ("ff", "tt", "ss"):
                    match = [other for other in models[corner]["pins"].get(pin, {"arcs": []})["arcs"]
                             if other["type"] == "rising_edge" and other["related"] == arc["related"]]
                    values.append(arc_value(match[0], table) if match else None)
                if None in values or not values[0] < values[1] < values[2]:
                    order_errors.append(f"{pin} {table}")
    check(not order_errors, "lib: clock tree paths and clock-to-output grow from ff to tt to ss"
          + (f", not on {len(order_errors)}: {sample(order_errors)}" if order_errors else ""))
    check(not low_errors, "lib: every clock-to-output exceeds its clock's shortest tree path"
          + (f", not on {sample(low_errors)}" if low_errors else ""))
    for corner in CORNERS:
        tree, outputs, constraints = summary[corner]
        figures = ", ".join(f"{clock} {tree.get((clock, 'min_clock_tree_path'), 0):.3f} to "
                            f"{tree.get((clock, 'max_clock_tree_path'), 0):.3f} ns" for clock in CLOCKS)
        print(f"     {corner}: clock tree {figures}; clock-to-output at {LOAD_PF * 1000:.0f} fF "
              f"{min(outputs, default=0):.3f} to {max(outputs, default=0):.3f} ns; setup "
              f"{min(constraints['setup_rising'], default=0):.3f} to {max(constraints['setup_rising'], default=0):.3f} ns; "
              f"hold {min(constraints['hold_rising'], default=0):.3f} to {max(constraints['hold_rising'], default=0):.3f} ns")

    # PARASITICS
    counts = {}
    for corner in CORNERS:
        design, nets = spef_view(handoff / f"bicm_{corner}.spef")
        counts[corner] = nets
        check(design == "bicm" and nets > 0, f"spef {corner}: design {design}, {nets} nets")
    check(len(set(counts.values())) == 1, "spef: the same nets at every corner")

    # CONSTRAINTS
    for mode, source in zip(("func", "shift"), arguments.sdc):
        written = handoff / f"bicm_{mode}.sdc"
        clocks = sdc_clocks(written)
        expected = sdc_clocks(source)
        check(clocks == expected and clocks, f"sdc {mode}: clocks {clocks} as in {source.name}")
        text = written.read_text()
        named = set(re.findall(r"get_ports \{([^}]+)\}", text))
        unknown = {name for group in named for name in group.split()} - signal_ports
        check(not unknown, f"sdc {mode}: every port named exists" + (f", not {sample(unknown)}" if unknown else ""))
        references = {name.rsplit("/", 1)[0] for name in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}", text)}
        absent = references - netlist.get("instances", set())
        check(references and not absent, f"sdc {mode}: {len(references)} reference registers in the netlist"
              + (f", not {sample(absent)}" if absent else ""))

    print(f"check_views: {'FAIL (%d)' % failures if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
