#!/usr/bin/env python3
# Antenna check on a finished GDS, with the metal, poly and diffusion inside the standard
# cells and the SRAMs, which the router's check_antennas reads only from the LEF views.
#
# Connectivity is built up the stack one layer at a time (li1, mcon, met1, ... met5). At
# each step every connected piece that holds shapes of the layer just added is judged:
# its gate area is poly over diffusion joined to it so far, its junction area is the
# diffusion joined to it that is not under poly (diodes and drivers, which therefore count
# only from the layer that joins them), and its ratio is the layer's side area (perimeter
# times the technology LEF's THICKNESS) or cut area over the gate area. The limit is the
# technology LEF's ANTENNADIFFSIDEAREARATIO (or ANTENNADIFFAREARATIO for cuts) at that
# junction area. Pieces that lie wholly inside one kit cell or macro are counted apart.
#
# Exit status: 0 when no piece is over its limit, 1 when one is, 2 when the check could
# not run (a missing file, an unknown top cell, an unparsed rule, a missing layer). The
# last line of the output is "check_gds_antennas: PASS" or "check_gds_antennas: FAIL (N
# violations)"; the report lists every piece over its limit and a summary per layer.
import argparse
import re
import resource
import sys
import time
from pathlib import Path

import klayout.db as db

ROUTING = ("li1", "met1", "met2", "met3", "met4", "met5")
CUTS = ("mcon", "via", "via2", "via3", "via4")
STACK = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
GDS_LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
INSTANCE_NAME_KEY = 1
THREADS = 2

started = time.time()


class CheckError(Exception):
    pass


def log(message):
    print(f"check_gds_antennas: [{time.time() - started:7.1f} s] {message}", flush=True)


# TECHNOLOGY LEF
def parse_ratio(layer, keyword, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) == 1:
        try:
            return [(0.0, float(words[0]))]
        except ValueError:
            raise CheckError(f"{layer}: cannot read {keyword} {text}")
    if len(words) < 6 or words[:2] != ["PWL", "("] or words[-1] != ")":
        raise CheckError(f"{layer}: cannot read {keyword} {text}")
    points = []
    inner = words[2:-1]
    while inner:
        if len(inner) < 4 or inner[0] != "(" or inner[3] != ")":
            raise CheckError(f"{layer}: cannot read {keyword} {text}")
        try:
            points.append((float(inner[1]), float(inner[2])))
        except ValueError:
            raise CheckError(f"{layer}: cannot read {keyword} {text}")
        inner = inner[4:]
    if any(b[0] < a[0] for a, b in zip(points, points[1:])):
        raise CheckError(f"{layer}: {keyword} has falling diffusion areas: {text}")
    return points


def read_tech_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    bodies = dict(re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    rules = {}
    for layer in STACK:
        if layer not in bodies:
            raise CheckError(f"no LAYER {layer} in {path}")
        keyword = "ANTENNADIFFSIDEAREARATIO" if layer in ROUTING else "ANTENNADIFFAREARATIO"
        model = "OXIDE1"
        points = None
        thickness = None
        for statement in bodies[layer].split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "ANTENNAMODEL":
                model = words[1] if len(words) == 2 else None
            elif words[0] == "THICKNESS":
                try:
                    thickness = float(words[1])
                except (IndexError, ValueError):
                    raise CheckError(f"{layer}: cannot read THICKNESS in {path}")
            elif words[0] == keyword and model == "OXIDE1":
                points = parse_ratio(layer, keyword, " ".join(words[1:]))
        if points is None:
            raise CheckError(f"{layer}: no OXIDE1 {keyword} in {path}")
        if layer in ROUTING and not thickness:
            raise CheckError(f"{layer}: no THICKNESS in {path}")
        rules[layer] = {"points": points, "thickness": thickness}
    return rules


def limit_at(points, diff_area):
    segments = [(a, b) for a, b in zip(points, points[1:]) if b[0] > a[0]]
    if diff_area <= points[0][0] or not segments:
        return points[0][1]
    for (x0, y0), (x1, y1) in segments:
        if diff_area <= x1:
            return y0 + (y1 - y0) * (diff_area - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = segments[-1]
    return y0 + (y1 - y0) * (diff_area - x0) / (x1 - x0)


# LAYOUT
def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    missing = []
    for name, (layer, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None or top.bbox(index).empty():
            missing.append(f"{name} {layer}/{datatype}")
    if missing:
        raise CheckError(f"no shapes under {top_name} on {', '.join(missing)}")
    return layout, top


def placement_key(cell_name, trans):
    return (cell_name, round(trans.disp.x, 4), round(trans.disp.y, 4), round(trans.angle) % 360, trans.is_mirror())


def instance_names(top):
    names = {}
    for inst in top.each_inst():
        name = inst.property(INSTANCE_NAME_KEY)
        if name is not None and inst.size() == 1:
            names[placement_key(inst.cell.name, inst.dcplx_trans)] = str(name)
    return names


# EXTRACTION
# The connectivity grows one layer at a time and the netlist is extracted again at each
# step, so a piece at a layer is joined only through that layer and those below it.
class Extraction:
    def __init__(self, layout, top):
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        self.l2n.threads = THREADS
        self.l2n.dss().threads = THREADS
        self.regions = {}
        self.texts = {}
        self.pin_only = {}

        for name in ("diff", "poly", "licon1") + CUTS:
            self.regions[name] = self.l2n.make_polygon_layer(layout.layer(*GDS_LAYERS[name]), name)

        # Routing lies on the drawing datatype, but a pin shape may reach past it (or stand
        # alone), so each routing layer is taken as drawing and pins together.
        for name in ROUTING:
            number, datatype = GDS_LAYERS[name]
            drawing = self.l2n.make_polygon_layer(layout.layer(number, datatype), f"{name}_drawing")
            pin_index = layout.find_layer(number, PIN_DATATYPE)
            if pin_index is None:
                self.regions[name] = drawing
                self.pin_only[name] = 0.0
            else:
                pins = self.l2n.make_polygon_layer(pin_index, f"{name}_pin")
                self.pin_only[name] = (pins - drawing).area() * layout.dbu ** 2
                self.regions[name] = drawing + pins
                self.l2n.register(self.regions[name], name)
            label_index = layout.find_layer(number, LABEL_DATATYPE)
            if label_index is not None:
                self.texts[name] = self.l2n.make_text_layer(label_index, f"{name}_label")

        # Tap is left out: it joins a well, not a junction.
        self.gate = self.regions["poly"] & self.regions["diff"]
        self.junction = self.regions["diff"] - self.regions["poly"]
        self.l2n.register(self.gate, "gate")
        self.l2n.register(self.junction, "junction")

    def connect_up_to(self, name):
        l2n = self.l2n
        regions = self.regions
        if name == "li1":
            for region in (self.gate, self.junction, regions["poly"], regions["licon1"], regions["li1"]):
                l2n.connect(region)
            l2n.connect(self.gate, regions["poly"])
            l2n.connect(regions["poly"], regions["licon1"])
            l2n.connect(self.junction, regions["licon1"])
            l2n.connect(regions["licon1"], regions["li1"])
        else:
            l2n.connect(regions[name])
            l2n.connect(regions[STACK[STACK.index(name) - 1]], regions[name])
        if name in self.texts:
            l2n.connect(regions[name], self.texts[name])
        l2n.extract_netlist()

    # One bounding box per net with gates; nets inside a cell come once per placement.
    def measure(self, name, thickness):
        metric = "area" if name in CUTS else "perimeter * thickness"
        expression = (
            "var g = area(gate);"
            f"put('gate', g); put('diff', area(junction)); put('metal', {metric});"
            "put('net', net.qname); put('cluster', net.cluster_id);"
            "skip; g > 0 && copy(layer=0, limit=1)"
        )
        return self.l2n.evaluate_nets(self.regions[name], {"gate": self.gate, "junction": self.junction},
                                      expression, {"thickness": thickness or 0.0})

    def has_local_shapes(self, net):
        for region in list(self.regions.values()) + [self.gate, self.junction]:
            if not self.l2n.shapes_of_net(net, region, False).is_empty():
                return True
        return False

    def gate_pins(self, net, names):
        pins = []
        for reference in net.each_subcircuit_pin():
            subcircuit = reference.subcircuit()
            cell = subcircuit.circuit_ref()
            inner = cell.net_for_pin(reference.pin_id())
            if inner is None or self.l2n.shapes_of_net(inner, self.gate, True).is_empty():
                continue
            trans = subcircuit.trans
            instance = names.get(placement_key(cell.name, trans), f"?{subcircuit.expanded_name()}")
            pins.append(f"{instance}/{inner.expanded_name()} {cell.name} ({trans.disp.x:.3f}, {trans.disp.y:.3f})")
        return sorted(pins)


# CHECK
def check_layer(extraction, name, rule, top_nets, top_name, names):
    output = extraction.measure(name, rule["thickness"])
    design = {}
    kit = []
    for polygon in output.each():
        properties = polygon.properties()
        figures = {key: float(properties[key]) for key in ("gate", "diff", "metal")}
        figures["ratio"] = figures["metal"] / figures["gate"]
        figures["limit"] = limit_at(rule["points"], figures["diff"])
        if properties["net"].partition(":")[0] != top_name:
            kit.append(figures)
            continue
        key = int(properties["cluster"])
        if key in design:
            continue
        net = top_nets.get(key)
        if net is None:
            raise CheckError(f"{name}: no top-level net with cluster {key} ({properties['net']})")
        figures["net"] = net
        figures["box"] = polygon.bbox()
        design[key] = figures

    # A top-level net that joins one pin of one placement and has no shape of its own is a
    # net inside that placement left unconnected there, while other placements connect it.
    pieces = []
    for figures in design.values():
        net = figures["net"]
        if net.subcircuit_pin_count() == 1 and not extraction.has_local_shapes(net):
            kit.append(figures)
        else:
            pieces.append(figures)

    violations = []
    for figures in pieces:
        if figures["ratio"] > figures["limit"]:
            figures["pins"] = extraction.gate_pins(figures["net"], names)
            figures["name"] = figures["net"].name
            violations.append(figures)
    violations.sort(key=lambda item: -item["ratio"] / item["limit"])
    worst = max((item["ratio"] / item["limit"] for item in pieces), default=0.0)
    kit_over = sum(1 for item in kit if item["ratio"] > item["limit"])
    return {"pieces": len(pieces), "violations": violations, "worst": worst,
            "kit": len(kit), "kit_over": kit_over}


def write_report(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")


def run(args):
    rules = read_tech_lef(args.tech_lef)
    layout, top = read_layout(args.gds, args.top)
    log(f"read {args.gds}: {layout.cells()} cells")
    names = instance_names(top)
    extraction = Extraction(layout, top)
    log("layers prepared")

    lines = [f"GDS {args.gds}, top cell {args.top}", f"technology LEF {args.tech_lef}",
             f"{len(names)} placements named by property {INSTANCE_NAME_KEY}",
             "pin shapes outside the drawing: " + ", ".join(
                 f"{name} {extraction.pin_only[name]:.3f} um2" for name in ROUTING)]
    for name in STACK:
        points = " ".join(f"({x:g} {y:g})" for x, y in rules[name]["points"])
        measure = f"side area (thickness {rules[name]['thickness']:g} um)" if name in ROUTING else "cut area"
        lines.append(f"RULE {name}: {measure} over gate area, limit PWL {points}")
    lines.append("")

    results = {}
    for name in STACK:
        extraction.connect_up_to(name)
        # The netlist drops a top circuit that joins nothing yet.
        top_circuit = extraction.l2n.netlist().circuit_by_name(args.top)
        top_nets = {net.cluster_id: net for net in top_circuit.each_net()} if top_circuit else {}
        results[name] = check_layer(extraction, name, rules[name], top_nets, args.top, names)
        result = results[name]
        log(f"{name}: {result['pieces']} design pieces, {len(result['violations'])} violations, "
            f"{result['kit']} kit pieces")
        for item in result["violations"]:
            box = item["box"].to_dtype(layout.dbu)
            label = f" net {item['name']}" if item["name"] else ""
            lines.append(
                f"VIOLATION {name} ratio {item['ratio']:.1f} limit {item['limit']:.1f} "
                f"{'side' if name in ROUTING else 'cut'}_area {item['metal']:.4f} um2 "
                f"gate_area {item['gate']:.4f} um2 diff_area {item['diff']:.4f} um2 "
                f"within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}){label}")
            lines.append("    gate pins: " + ("; ".join(item["pins"]) if item["pins"] else "none named"))

    lines.append("")
    total = 0
    for name in STACK:
        result = results[name]
        total += len(result["violations"])
        lines.append(f"SUMMARY {name:5} {result['pieces']} design pieces, {len(result['violations'])} violations, "
                     f"highest ratio/limit {result['worst']:.3f}; {result['kit']} kit pieces "
                     f"({result['kit_over']} over the limit)")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines.append(f"runtime {time.time() - started:.0f} s, peak memory {peak:.0f} MB")
    lines.append("check_gds_antennas: PASS" if total == 0 else f"check_gds_antennas: FAIL ({total} violations)")
    write_report(args.report, lines)
    print("\n".join(lines[-len(STACK) - 2:]))
    return 0 if total == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        status = run(args)
    except Exception as error:
        message = f"check_gds_antennas: ERROR {type(error).__name__}: {error}"
        print(message, file=sys.stderr)
        try:
            write_report(args.report, [message])
        except OSError:
            pass
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()
