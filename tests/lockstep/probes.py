import sys


def gate(name):
    return f"u_gate.\\{name} "


def probe(kind, name, rest):
    if kind == "register":
        width, other = int(rest[0]), rest[1] if len(rest) > 1 else name
        bits = ", ".join(gate(f"{other}[{bit}]") for bit in reversed(range(width))) if width > 1 else gate(other)
        return f"u_rtl.{name}" + (f"[{width - 1}:0]" if width > 1 else ""), "{" + bits + "}"
    if kind == "pin":
        instance, pin = name.rsplit(".", 1)
        return f"u_rtl.{name}", f"{gate(instance)}.{pin}"
    if kind == "state":
        codes = [pair.split("=") for pair in rest]
        return f"u_rtl.{name}", " | ".join(f"({gate(f'{name}[{bit}]')} ? {code} : 0)" for bit, code in codes)
    raise SystemExit(f"unknown probe kind {kind} for {name}")


entries = [line.split() for line in open(sys.argv[1]) if line.strip()]
print(f"localparam int WATCHED = {len(entries) + 1};")
print()
print("task automatic compare_watched();")
for index, (kind, name, *rest) in enumerate(entries, 1):
    rtl, netlist = probe(kind, name, rest)
    print(f'  check({index}, "{name}", 256\'({rtl}), 256\'({netlist}));')
print("endtask")
