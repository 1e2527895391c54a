#!/usr/bin/env python3
# ============================================================================
# probes.py -- writes the testbench's internal probe declarations
# ============================================================================

import argparse
import re
import sys

DECLARATION = re.compile(
    r"^\s*(?:wire|input|output|reg|logic)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;")


def read_probes(path):
    probes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                probes.append((fields[0], fields[1], int(fields[2])))
    return probes


def top_nets(netlist, top):
    """Names declared in the top module, with bit-split buses as single bits."""
    nets = {}
    inside = False
    start = re.compile(r"^\s*module\s+\\?" + re.escape(top) + r"\s*[(;#]")
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = bool(start.match(line))
                continue
            if line.strip().startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if match:
                name = match.group(3)
                if name.startswith("\\"):
                    name = name[1:]
                width = 1
                if match.group(1) is not None:
                    width = abs(int(match.group(1)) - int(match.group(2))) + 1
                nets[name] = width
    if not inside:
        sys.exit(f"probes.py: module {top} not found in {netlist}")
    return nets


def reference(name, width, nets):
    """Expression for one probe, and the bits that the netlist no longer has."""
    if nets is None or nets.get(name) == width:
        return f"dut.{name}", []

    # Buses split into escaped single bits
    bits = []
    missing = []
    for index in reversed(range(width)):
        bit_name = f"{name}[{index}]"
        if width == 1 and name in nets:
            bits.append(f"dut.{name}")
        elif bit_name in nets:
            bits.append(f"dut.\\{bit_name} ")
        else:
            bits.append("1'b0")
            missing.append(index)
    if len(missing) == width:
        return None, missing
    return "{" + ", ".join(bits) + "}", missing


def gate_reference(path, netlist_text):
    """Hierarchical name of a clock-gate cell in the RTL or in a netlist."""
    if netlist_text is None:
        return f"dut.{path}"

    # Flattened netlist: one escaped instance name
    if f"\\{path} " in netlist_text:
        return f"dut.\\{path} "

    # Hierarchical netlist: a generate scope is joined to the instance below it
    groups = []
    pending = ""
    for segment in path.split("."):
        pending = f"{pending}.{segment}" if pending else segment
        if "[" not in segment:
            groups.append(pending)
            pending = ""
    names = [f"\\{group} " if ("[" in group or "." in group) else group for group in groups]
    leaf = names[-1].strip("\\ ")
    if re.search(r"\b" + re.escape(leaf) + r"\s*\(", netlist_text) is None:
        return None
    return "dut." + ".".join(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="channel_encoder")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    probes = read_probes(options.probes)
    nets = top_nets(options.netlist, options.top) if options.netlist else None
    netlist_text = open(options.netlist).read() if options.netlist else None

    lines = []
    notes = []
    groups = {"idle": [], "ready": []}

    # Probe wires
    gates = []
    for group, name, width in probes:
        if group == "gate":
            reference_name = gate_reference(name, netlist_text)
            if reference_name is None:
                sys.exit(f"probes.py: clock gate {name} not found in {options.netlist}")
            gates.append((name, reference_name))
            continue
        expression, missing = reference(name, width, nets)
        if expression is None:
            notes.append(f"{name} is not in the netlist and is not checked")
            expression = f"{width}'d0"
        elif missing:
            notes.append(f"{name} bits {missing} are not in the netlist and read as 0")
        lines.append(f"wire [{width - 1}:0] probe_{name} = {expression};")
        if group in groups and expression != f"{width}'d0":
            groups[group].append(name)

    # Flag vectors and their names
    for group, names in groups.items():
        label = group.upper()
        lines.append(f"localparam int {label}_COUNT = {len(names)};")
        lines.append(f"wire [{label}_COUNT-1:0] {group}_flags = {{")
        lines.append(",\n".join(f"  probe_{name}" for name in names))
        lines.append("};")
        lines.append(f"string {group}_names [{label}_COUNT];")
        lines.append("initial begin")
        for index, name in enumerate(reversed(names)):
            lines.append(f"  {group}_names[{index}] = \"{name}\";")
        lines.append("end")

    # Clock-gate outputs
    lines.append(f"localparam int GATE_COUNT = {len(gates)};")
    lines.append("wire [GATE_COUNT-1:0] gate_clocks = {")
    lines.append(",\n".join(f"  {reference}.GCLK" for _, reference in gates))
    lines.append("};")
    lines.append("string gate_names [GATE_COUNT];")
    lines.append("initial begin")
    for index, (name, _) in enumerate(reversed(gates)):
        lines.append(f"  gate_names[{index}] = \"{name}\";")
    lines.append("end")

    lines.append("initial begin")
    for note in notes:
        lines.append(f"  $display(\"NOTE {note}\");")
    lines.append("end")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
