#!/usr/bin/env python3
# ============================================================================
# probes.py -- writes the testbench's internal probe declarations
# ============================================================================

import argparse
import json
import random
import re
import sys

DECLARATION = re.compile(
    r"^\s*(?:wire|input|output|reg|logic)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP_CELL = re.compile(r"^(SDFH|DFFHQN)\w*_ASAP7_75t_\w+$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
MEMORY = re.compile(r"^\s*logic\s+\[(\d+):0\]\s+memory\s+\[(\d+)\]\s*;", re.MULTILINE)
READ_PORT = re.compile(r"^\s*output\s+logic\s+\[(\d+):0\]\s+(\w+)", re.MULTILINE)


def read_probes(path):
    probes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                probes.append((fields[0], fields[1], int(fields[2])))
    return probes


def escaped(name):
    """Verilog reference for a name that may need escaping."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return f"\\{name} "


# ============================================================================
# Netlist index
# ============================================================================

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


def netlist_flops(netlist_text):
    """Flop instances by register bit: instance u_x.name[3]$_SDFF_PP0_ holds u_x.name[3]."""
    flops = {}
    for line in netlist_text.splitlines():
        match = INSTANCE.match(line)
        if match is None or FLOP_CELL.match(match.group(1)) is None:
            continue
        instance = match.group(2).lstrip("\\")
        flops[instance.split("$")[0]] = instance
    return flops


# ============================================================================
# RTL and generic netlist: nets of the top module by name
# ============================================================================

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


def named_probes(probes, nets):
    """Probe wires read from top-level nets, with notes on missing bits."""
    lines = []
    notes = []
    missing_probes = []
    for group, name, width in probes:
        if group == "gate":
            continue
        expression, missing = reference(name, width, nets)
        if expression is None:
            missing_probes.append((name, "no net of this name"))
            expression = f"{width}'d0"
        elif missing:
            notes.append(f"{name} bits {missing} are not in the netlist and read as 0")
        lines.append(f"wire [{width - 1}:0] probe_{name} = {expression};")
    return lines, notes, missing_probes


# ============================================================================
# Flat gate-level netlist: probe cones driven from the netlist registers
# ============================================================================

def cone_inputs(module):
    """Input bits that each output port of the cone module depends on."""
    driver = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    driver[bit] = cell

    input_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                input_bit[bit] = (name, index)

    cones = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        found = set()
        stack = [bit for bit in port["bits"] if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in input_bit:
                found.add(input_bit[bit])
            cell = driver.get(bit)
            if cell is None:
                continue
            for cell_port, bits in cell["connections"].items():
                if cell["port_directions"][cell_port] == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
        cones[name] = found
    return cones


def aliases(module):
    """Every public name of each signal bit, as (name, index, width)."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        base = name.split("$")[0]
        offset = net.get("offset", 0)
        width = len(net["bits"])

        # A wire that Yosys cut from a register is named after the bits it
        # kept (u_turbo.phase$[3:0]), and its first bit is the lowest of them
        kept = re.search(r"\$\[\d+:(\d+)\]$", name)
        if kept:
            offset = int(kept.group(1))
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((base, offset + position, width))
    return names


def register_name(port):
    """Port name of the cone module without the bit range that Yosys appends."""
    return re.sub(r"\$\[\d+:\d+\]$", "", port)


def bit_reference(candidates, flops, nets):
    """Netlist expression for one register bit, or None."""
    keys = []
    for base, index, width in candidates:
        keys.append(f"{base}[{index}]")
        if width == 1:
            keys.append(base)

    # A register is a flop whose only output is QN
    for key in keys:
        if key in flops:
            return f"~dut.{escaped(flops[key])}.QN"

    # Macro outputs and other nets that kept their names
    for base, index, width in candidates:
        if f"{base}[{index}]" in nets:
            return f"dut.{escaped(f'{base}[{index}]')}"
        if base in nets and nets[base] > index:
            return f"dut.{escaped(base)}[{index}]"
        if base in nets and nets[base] == 1 and width == 1:
            return f"dut.{escaped(base)}"
    return None


def cone_probes(probes, cones_path, flops, nets, top_ports):
    design = json.load(open(cones_path))
    module = design["modules"]["probe_cones"]
    names = aliases(module)
    depends = cone_inputs(module)

    # Cone inputs from the netlist. Yosys exposes every undriven wire, so an
    # input that no probe depends on stays open.
    used = {register for inputs in depends.values() for register, _ in inputs}
    connections = []
    missing_bits = set()
    counts = {"flop": 0, "net": 0, "port": 0, "missing": 0}
    for name, port in module["ports"].items():
        if port["direction"] != "input" or name not in used:
            continue
        if name in top_ports:
            connections.append(f"    .{escaped(name)}(dut.{escaped(name)})")
            counts["port"] += len(port["bits"])
            continue
        bits = []
        for index, bit in enumerate(port["bits"]):
            expression = bit_reference(names.get(bit, []), flops, nets)
            if expression is None:
                missing_bits.add((name, index))
                counts["missing"] += 1
                expression = "1'b0"
            else:
                counts["flop" if expression.endswith(".QN") else "net"] += 1
            bits.append(expression)
        connections.append(f"    .{escaped(name)}({{{', '.join(reversed(bits))}}})")

    # Probe outputs
    lines = []
    notes = []
    missing_probes = []
    for group, name, width in probes:
        if group == "gate":
            continue
        port = module["ports"].get(name)
        if port is None or port["direction"] != "output":
            missing_probes.append((name, "not in the probe cones"))
            lines.append(f"wire [{width - 1}:0] probe_{name} = {width}'d0;")
            continue
        lines.append(f"wire [{width - 1}:0] probe_{name};")
        connections.append(f"    .{escaped(name)}(probe_{name})")

        # A probe is lost when the netlist holds none of the registers behind it
        inputs = [item for item in depends[name] if item[0] not in top_ports]
        lost = sorted({register_name(register) for register, index in inputs if (register, index) in missing_bits})
        if inputs and all(item in missing_bits for item in inputs):
            missing_probes.append((name, "no register behind it is in the netlist: " + " ".join(lost)))
        elif lost and group != "data":
            missing_probes.append((name, "register bits behind it are not in the netlist: " + " ".join(lost)))
        elif lost:
            lost_bits = sum(1 for item in inputs if item in missing_bits)
            notes.append(f"{name} reads {lost_bits} register bits that are not in the netlist as 0: "
                         + " ".join(lost))

    lines.append("probe_cones u_probe_cones (")
    lines.append(",\n".join(connections))
    lines.append(");")
    print(f"probes.py: cone inputs {counts['flop']} flop bits, {counts['net']} net bits, "
          f"{counts['port']} port bits, {counts['missing']} bits not in the netlist")
    return lines, notes, missing_probes


# ============================================================================
# Random start state of a gate-level netlist
# ============================================================================

def macro_models(paths):
    """Word width, depth and read port of each macro model that holds a memory array."""
    models = {}
    for path in paths:
        text = open(path).read()
        module = MODULE.search(text)
        memory = MEMORY.search(text)
        read_port = READ_PORT.search(text)
        if module and memory and read_port:
            models[module.group(1)] = (int(memory.group(1)) + 1, int(memory.group(2)), read_port.group(2))
    return models


def start_state(flops, netlist_text, models, seed):
    """Initial values for every flop and macro word, as silicon leaves them at power-up."""
    generator = random.Random(seed)
    lines = ["initial begin",
             f"  $display(\"NOTE every flop and macro word starts at a random value (seed {seed})\");"]
    for instance in sorted(flops.values()):
        lines.append(f"  dut.{escaped(instance)}.IQN = 1'b{generator.getrandbits(1)};")

    # Macro words and read ports
    for line in netlist_text.splitlines():
        match = INSTANCE.match(line)
        if match is None or match.group(1) not in models:
            continue
        width, depth, read_port = models[match.group(1)]
        instance = escaped(match.group(2).lstrip("\\"))
        for word in range(depth):
            lines.append(f"  dut.{instance}.memory[{word}] = {width}'h{generator.getrandbits(width):x};")
        lines.append(f"  dut.{instance}.{read_port} = {width}'h{generator.getrandbits(width):x};")
    lines.append("end")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--cones", help="probe cones of a flat gate-level netlist (Yosys JSON)")
    parser.add_argument("--seed", type=int, help="random start state of every flop and macro word")
    parser.add_argument("--models", nargs="*", default=[], help="macro models whose memories get a start state")
    parser.add_argument("--top", default="channel_encoder")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    probes = read_probes(options.probes)
    nets = top_nets(options.netlist, options.top) if options.netlist else None
    netlist_text = open(options.netlist).read() if options.netlist else None
    flops = netlist_flops(netlist_text) if options.netlist else {}

    # Probe wires
    if options.cones:
        if not options.netlist:
            sys.exit("probes.py: --cones needs --netlist")
        top_ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", netlist_text, re.MULTILINE))
        lines, notes, missing_probes = cone_probes(probes, options.cones, flops, nets, top_ports)
    else:
        lines, notes, missing_probes = named_probes(probes, nets)

    # Flag vectors and their names
    lost = {name for name, _ in missing_probes}
    for group in ("idle", "ready"):
        names = [name for kind, name, _ in probes if kind == group and name not in lost]
        label = group.upper()
        lines.append(f"localparam int {label}_COUNT = {len(names)};")

        # An empty group keeps a one-bit vector, since Verilog has no zero width
        if names:
            lines.append(f"wire [{label}_COUNT-1:0] {group}_flags = {{")
            lines.append(",\n".join(f"  probe_{name}" for name in names))
            lines.append("};")
        else:
            lines.append(f"wire [0:0] {group}_flags = 1'b0;")
        lines.append(f"string {group}_names [{max(len(names), 1)}];")
        lines.append("initial begin")
        for index, name in enumerate(reversed(names)):
            lines.append(f"  {group}_names[{index}] = \"{name}\";")
        lines.append("end")

    # Clock-gate outputs
    gates = []
    for group, name, _ in probes:
        if group == "gate":
            reference_name = gate_reference(name, netlist_text)
            if reference_name is None:
                sys.exit(f"probes.py: clock gate {name} not found in {options.netlist}")
            gates.append((name, reference_name))
    lines.append(f"localparam int GATE_COUNT = {len(gates)};")
    lines.append("wire [GATE_COUNT-1:0] gate_clocks = {")
    lines.append(",\n".join(f"  {reference_name}.GCLK" for _, reference_name in gates))
    lines.append("};")
    lines.append("string gate_names [GATE_COUNT];")
    lines.append("initial begin")
    for index, (name, _) in enumerate(reversed(gates)):
        lines.append(f"  gate_names[{index}] = \"{name}\";")
    lines.append("end")

    # Notes and lost probes, printed by the testbench
    lines.append("initial begin")
    for note in notes:
        lines.append(f"  $display(\"NOTE {note}\");")
    for name, reason in missing_probes:
        lines.append(f"  $display(\"PROBE MISSING {name} ({reason})\");")
    lines.append("end")

    if options.seed is not None:
        if not flops:
            sys.exit("probes.py: --seed needs a gate-level netlist")
        lines.extend(start_state(flops, netlist_text, macro_models(options.models), options.seed))

    for name, reason in missing_probes:
        print(f"probes.py: probe {name} is missing ({reason})")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
