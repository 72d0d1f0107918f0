#!/usr/bin/env python3
# Test of scripts/check_gds_antennas.py on small layouts built here from kit cells and
# drawn wires. A bare met3 wire on a gate, a wire too long for the diode on it, a diode
# that joins the wire only through met4, a via2 array on one gate and a met1 stub that
# joins one of two placements must each fail with the expected layer, ratio, limit and
# gate pin; a diode on a short wire and a spare buffer must pass, with the expected count
# of kit and design pieces; and unusable inputs (no GDS, an unparsed limit, an unknown top
# cell, a GDS without the upper layers) must end with exit status 2. Prints
# "gds_antenna_test: PASS" only when every case behaves as expected.
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_gds_antennas.py"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
KIT_GDS = PDK / "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
TECH_LEF = PDK / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
CHECKS_DIR = Path(os.environ.get("CHECKS_DIR", "build/checks")) / "gds_antenna"

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
          "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20)}
CUTS = ("mcon", "via", "via2", "via3", "via4")
# cut: pad below, pad above, cut size, pad size (um); mcon lands on the cell's own li1
VIAS = {"mcon": ("li1", "met1", 0.17, 0.29), "via": ("met1", "met2", 0.15, 0.29),
        "via2": ("met2", "met3", 0.20, 0.30), "via3": ("met3", "met4", 0.20, 0.30),
        "via4": ("met4", "met5", 0.80, 1.60)}
INV_A = (0.485, 1.195)
DIODE_PIN = (0.46, 1.195)
WIRE_WIDTH = 0.30
MET_PWL = [(0, 400), (0.0125, 400), (0.0225, 2609), (22.5, 11600)]

failures = 0


def expect(label, ok):
    global failures
    print(f"{'ok' if ok else 'FAIL':4} {label}")
    if not ok:
        failures += 1


def near(value, target):
    return abs(value - target) <= 0.01 * target


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1 and x1 > x0:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2:]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def kit_area(cell_name, operation):
    layout = db.Layout()
    layout.read(str(KIT_GDS))
    cell = layout.cell(f"sky130_fd_sc_hd__{cell_name}")
    diff = db.Region(cell.begin_shapes_rec(layout.layer(*LAYERS["diff"])))
    poly = db.Region(cell.begin_shapes_rec(layout.layer(*LAYERS["poly"])))
    return operation(diff, poly).area() * layout.dbu ** 2


# LAYOUT BUILDING
class Case:
    def __init__(self, name, violations=(), kit=None, design=None, pin=None):
        self.name = name
        self.violations = list(violations)
        self.kit = kit or {}
        self.design = design or {}
        self.pin = pin
        self.layout = db.Layout()
        self.layout.read(str(KIT_GDS))
        self.top = self.layout.create_cell("antenna_case")
        self.vias = {}

    def shape(self, layer, x0, y0, x1, y1, datatype=None, cell=None):
        number, drawing = LAYERS[layer]
        index = self.layout.layer(number, drawing if datatype is None else datatype)
        (cell or self.top).shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def place(self, cell, instance_name, x, y):
        if isinstance(cell, str):
            cell = self.layout.cell(f"sky130_fd_sc_hd__{cell}")
        inst = self.top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
        inst.set_property(1, instance_name)

    def via(self, cut, x, y):
        if cut not in self.vias:
            below, above, size, pad = VIAS[cut]
            cell = self.layout.create_cell(f"VIA_{cut}")
            self.shape(cut, -size / 2, -size / 2, size / 2, size / 2, cell=cell)
            for layer in (below, above):
                if layer != "li1":
                    self.shape(layer, -pad / 2, -pad / 2, pad / 2, pad / 2, cell=cell)
            self.vias[cut] = cell
        self.top.insert(db.DCellInstArray(self.vias[cut].cell_index(), db.DTrans(x, y)))

    def stack(self, x, y, top_cut):
        for cut in CUTS[:CUTS.index(top_cut) + 1]:
            self.via(cut, x, y)

    # Floating vias and a met4/met5 strap far from the logic, with no gate on them.
    def strap(self):
        for offset, cut in enumerate(CUTS[1:]):
            self.via(cut, 200.8, 22.0 + 2.0 * offset)
        self.shape("met4", 200.0, 20.0, 201.6, 40.0)
        self.shape("met5", 190.0, 29.2, 230.0, 30.8)

    def write(self):
        for cell in list(self.layout.top_cells()):
            if cell.cell_index() != self.top.cell_index():
                cell.prune_cell()
        CHECKS_DIR.mkdir(parents=True, exist_ok=True)
        path = CHECKS_DIR / f"{self.name}.gds"
        self.layout.write(str(path))
        return path


# inv_1 has one poly strip, so all its gate area sits on pin A. The met3 wire is drawn as
# two overlapping pieces, so only the merged outline gives the expected perimeter.
def inverter_with_wire(case, length, pin_strap=False, strap=True):
    case.place("inv_1", "u_load", 0.0, 0.0)
    x, y = INV_A
    case.stack(x, y, "via")
    if pin_strap:
        case.via("via2", x + 2.5, y)
        case.shape("met2", x - 0.145, y - 0.145, x + 2.65, y + 0.145, datatype=16)
    else:
        case.via("via2", x, y)
    start = x - WIRE_WIDTH / 2
    case.shape("met3", start, y - WIRE_WIDTH / 2, start + length * 0.6, y + WIRE_WIDTH / 2)
    case.shape("met3", start + length * 0.5, y - WIRE_WIDTH / 2, start + length, y + WIRE_WIDTH / 2)
    if strap:
        case.strap()
    return case


def diode_on_wire(case, x):
    case.place("diode_2", "u_diode", x, 0.0)
    case.stack(x + DIODE_PIN[0], DIODE_PIN[1], "via2")


def diode_over_met4(case, x):
    case.place("diode_2", "u_diode", x, 0.0)
    px, py = x + DIODE_PIN[0], 2.2
    case.stack(px, py, "via3")
    case.via("via3", px, INV_A[1])
    case.shape("met4", px - 0.15, INV_A[1] - 0.15, px + 0.15, py + 0.15)


def side_ratio(length, gate_area):
    return 2 * (length + WIRE_WIDTH) * 0.8 / gate_area


# RUNNING THE CHECK
def run_check(gds, tech_lef=TECH_LEF, top="antenna_case"):
    report = gds.with_suffix(".rpt")
    if report.exists():
        report.unlink()
    result = subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--top", top,
                             "--tech-lef", str(tech_lef), "--report", str(report)],
                            capture_output=True, text=True)
    text = report.read_text() if report.exists() else ""
    return result.returncode, text, result.stdout + result.stderr


def reported_violations(text):
    found = []
    for line in text.splitlines():
        match = re.match(r"^VIOLATION\s+(\S+)\s+ratio\s+([\d.]+)\s+limit\s+([\d.]+)", line)
        if match:
            found.append((match.group(1), float(match.group(2)), float(match.group(3))))
    return found


def summary_count(text, layer, field):
    match = re.search(rf"^SUMMARY\s+{layer}\s.*?(\d+) {field}", text, re.M)
    return int(match.group(1)) if match else None


# EXPECTED FIGURES
gate_area = kit_area("inv_1", lambda diff, poly: diff & poly)
diode_area = kit_area("diode_2", lambda diff, poly: diff - poly)
expect(f"inv_1 gate area {gate_area:.4f} um2, diode_2 diffusion {diode_area:.4f} um2",
       gate_area > 0 and near(diode_area, 0.4347))
load_pin = r"u_load/A sky130_fd_sc_hd__inv_1 \(0\.000, 0\.000\)"

# GOOD AND BAD LAYOUTS
# Every placed inverter also leaves its pin A as a kit piece on li1, where nothing above
# joins it yet.
cases = []
bare = inverter_with_wire(Case("bare_wire", [("met3", side_ratio(100.0, gate_area), 400.0)],
                               kit={"li1": 2}, design={"met3": 1}, pin=load_pin), 100.0, pin_strap=True)
bare.place("inv_1", "u_idle", 20.0, 5.44)
cases.append(bare)

with_diode = inverter_with_wire(Case("diode_on_wire", kit={"li1": 1}, design={"met3": 1}), 100.0)
diode_on_wire(with_diode, 10.0)
cases.append(with_diode)

long_wire = inverter_with_wire(Case("diode_long_wire", [("met3", side_ratio(450.0, gate_area),
                                                         pwl(MET_PWL, diode_area))],
                                    kit={"li1": 1}, pin=load_pin), 450.0)
diode_on_wire(long_wire, 10.0)
cases.append(long_wire)

over_met4 = inverter_with_wire(Case("diode_over_met4", [("met3", side_ratio(100.0, gate_area), 400.0)],
                                    kit={"li1": 1}, design={"met4": 1}, pin=load_pin), 100.0)
diode_over_met4(over_met4, 10.0)
cases.append(over_met4)

# 7 x 7 via2 cuts of 0.04 um2 on one gate
via_array = Case("via2_array", [("via2", 49 * 0.04 / gate_area, 6.0)], kit={"li1": 1}, pin=load_pin)
via_array.place("inv_1", "u_load", 0.0, 0.0)
via_array.stack(*INV_A, "via")
via_array.shape("met2", 0.3, 1.0, 3.3, 4.0)
via_array.shape("met3", 0.3, 1.0, 3.3, 4.0)
for i in range(7):
    for j in range(7):
        via_array.via("via2", 0.6 + 0.4 * i, 1.3 + 0.4 * j)
via_array.strap()
cases.append(via_array)

# buf_1 placed alone: its pin A and its inner node are both kit pieces on li1.
spare = inverter_with_wire(Case("spare_buffer", kit={"li1": 3}), 60.0)
spare.place("buf_1", "u_spare", 30.0, 5.44)
cases.append(spare)

# A cell with met1 on its gate net, placed twice: u_on is joined by a met1 stub drawn in
# the top cell, u_off by nothing, so its met1 piece stays inside the placement.
partial = Case("partial_join", [("met1", 2 * (101.0 + 0.3) * 0.35 / 0.15, 400.0)],
               kit={"li1": 2, "met1": 1}, design={"met1": 1}, pin=r"u_on/\S+ gate_with_met1 \(0\.000, 0\.000\)")
gate_cell = partial.layout.create_cell("gate_with_met1")
for layer, box in (("diff", (0.0, 0.0, 1.0, 1.0)), ("poly", (0.425, -0.2, 0.575, 1.6)),
                   ("licon1", (0.415, 1.2, 0.585, 1.37)), ("li1", (0.4, 1.1, 0.6, 1.45)),
                   ("mcon", (0.415, 1.2, 0.585, 1.37)), ("met1", (0.3, 1.13, 2.3, 1.43))):
    partial.shape(layer, *box, cell=gate_cell)
partial.place(gate_cell, "u_on", 0.0, 0.0)
partial.place(gate_cell, "u_off", 0.0, 10.0)
partial.shape("met1", 2.0, 1.13, 101.3, 1.43)
partial.strap()
cases.append(partial)

for case in cases:
    status, text, output = run_check(case.write())
    found = reported_violations(text)
    last = text.strip().splitlines()[-1] if text.strip() else ""
    name = case.name
    if case.violations:
        ok = status == 1 and last == f"check_gds_antennas: FAIL ({len(case.violations)} violations)"
    else:
        ok = status == 0 and last == "check_gds_antennas: PASS"
    expect(f"{name}: exit status {status}, last line '{last}'", ok)
    expect(f"{name}: {len(found)} violations, {len(case.violations)} expected", len(found) == len(case.violations))
    for (layer, ratio, limit), (got_layer, got_ratio, got_limit) in zip(case.violations, found):
        expect(f"{name}: {got_layer} ratio {got_ratio:.1f} limit {got_limit:.1f}, "
               f"expected {layer} {ratio:.1f} {limit:.1f}",
               got_layer == layer and near(got_ratio, ratio) and near(got_limit, limit))
    if case.pin:
        expect(f"{name}: gate pin matches {case.pin}", re.search(case.pin, text) is not None)
    for layer in ("li1", "met1", "met3"):
        counted = summary_count(text, layer, "kit")
        expect(f"{name}: {counted} kit pieces on {layer}, {case.kit.get(layer, 0)} expected",
               counted == case.kit.get(layer, 0))
    for layer, count in case.design.items():
        counted = summary_count(text, layer, "design")
        expect(f"{name}: {counted} design pieces on {layer}, {count} expected", counted == count)
    if status not in (0, 1):
        print(output)

# UNREADABLE INPUTS
status, text, output = run_check(CHECKS_DIR / "missing.gds")
expect(f"missing GDS: exit status {status}", status not in (0, 1) and "PASS" not in text)

broken_lef = CHECKS_DIR / "broken.tlef"
broken_lef.write_text(TECH_LEF.read_text().replace("( 0.0225 2609 )", "( 0.0225 2609 "))
status, text, output = run_check(CHECKS_DIR / "diode_on_wire.gds", tech_lef=broken_lef)
expect(f"unparsed PWL: exit status {status}", status not in (0, 1) and "PASS" not in text)

status, text, output = run_check(CHECKS_DIR / "diode_on_wire.gds", top="no_such_cell")
expect(f"unknown top cell: exit status {status}", status not in (0, 1) and "PASS" not in text)

no_met5 = inverter_with_wire(Case("no_met5"), 100.0, strap=False)
status, text, output = run_check(no_met5.write())
expect(f"GDS without via3 to met5: exit status {status}", status not in (0, 1) and "PASS" not in text)

if failures:
    print(f"gds_antenna_test: FAIL ({failures})")
    sys.exit(1)
print("gds_antenna_test: PASS")
