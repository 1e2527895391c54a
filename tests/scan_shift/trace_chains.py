#!/usr/bin/env python3
# ============================================================================
# trace_chains.py -- scan chains of a gate-level netlist, traced
# ============================================================================

import argparse
import re
import sys

CHAINS = 16

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER  = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")
KEYWORDS  = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

INSTANCE  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$",
                       re.MULTILINE | re.DOTALL)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
ASSIGN    = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.MULTILINE)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.MULTILINE)
        if start is None:
            sys.exit("trace_chains.py: module %s not found in %s" % (top, path))
        end = text.find("endmodule", start.end())
        body = text[start.end():end]

        self.masters = []
        self.names   = []
        self.pins    = []
        self.loads   = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            index = len(self.masters)
            self.masters.append(master)
            self.names.append(plain(name))
            pins = {}
            for pin, net in PIN.findall(connections):
                net = plain(net)
                pins[pin] = net
                self.loads.setdefault(net, []).append((index, pin))
            self.pins.append(pins)

        # Port feed-throughs act as buffers
        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(plain(source), []).append(plain(target))

    def reach(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers
        and inverters, each with the count of buffers and inverters passed."""
        found   = []
        pending = [(net, 0, 0)]
        seen    = {net}
        while pending:
            net, buffers, inverters = pending.pop()
            port = re.match(r"^scan_out\[(\d+)\]$", net)
            if port:
                found.append(("port", int(port.group(1)), buffers, inverters))
            following = [(alias, buffers, inverters) for alias in self.aliases.get(net, [])]
            for index, pin in self.loads.get(net, []):
                master = self.masters[index]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", index, buffers, inverters))
                elif pin == "A" and BUFFER.match(master):
                    following.append((self.pins[index].get("Y"), buffers + 1, inverters))
                elif pin == "A" and INVERTER.match(master):
                    following.append((self.pins[index].get("Y"), buffers, inverters + 1))
            for item in following:
                if item[0] is not None and item[0] not in seen:
                    seen.add(item[0])
                    pending.append(item)
        return found


# ============================================================================
# Chains
# ============================================================================

def trace(netlist, chain):
    """Flops of one chain in shift order, the buffer and inverter counts and
    the first fault found."""
    flops      = []
    buffers    = 0
    inverters  = 0
    on_chain   = set()
    net        = "scan_in[%d]" % chain
    while True:
        targets = netlist.reach(net)
        if len(targets) != 1:
            where = "scan_in[%d]" % chain if not flops else netlist.names[flops[-1]]
            names = [netlist.names[item] if kind == "flop" else "scan_out[%d]" % item
                     for kind, item, _, _ in targets]
            return flops, buffers, inverters, "%s reaches %d scan inputs %s" % (where, len(targets), names[:3])
        kind, item, passed_buffers, passed_inverters = targets[0]
        buffers   += passed_buffers
        inverters += passed_inverters
        if kind == "port":
            if item != chain:
                return flops, buffers, inverters, "ends at scan_out[%d]" % item
            if not flops:
                return flops, buffers, inverters, "holds no flop"
            return flops, buffers, inverters, None
        if item in on_chain:
            return flops, buffers, inverters, "loops back to %s" % netlist.names[item]
        on_chain.add(item)
        flops.append(item)
        net = netlist.pins[item].get("QN")
        if net is None:
            return flops, buffers, inverters, "%s has no QN net" % netlist.names[item]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="channel_encoder")
    parser.add_argument("--header", required=True)
    parser.add_argument("--listing", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top)
    scan_flops = [index for index, master in enumerate(netlist.masters) if SCAN_FLOP.match(master)]

    lengths  = []
    inverted = []
    errors   = 0
    owner    = {}
    with open(options.listing, "w") as listing:
        for chain in range(CHAINS):
            flops, buffers, inverters, error = trace(netlist, chain)
            for index in flops:
                owner.setdefault(index, []).append(chain)
            parity = (len(flops) + inverters) % 2
            if error is None:
                lengths.append(len(flops))
                inverted.append(parity)
                print("TRACE chain %2d  %4d flops  %2d buffers  %2d inverters  %s" %
                      (chain, len(flops), buffers, inverters, "inverting" if parity else "non-inverting"))
            else:
                errors += 1
                lengths.append(0)
                inverted.append(0)
                print("TRACE FAIL chain %d after %d flops: %s" % (chain, len(flops), error))
            listing.write("chain %d\n" % chain)
            listing.writelines("  %s\n" % netlist.names[index] for index in flops)

    # Flops that no traced chain holds, or that two chains share
    off_chain = [netlist.names[index] for index in scan_flops if index not in owner]
    shared    = [netlist.names[index] for index, chains in owner.items() if len(chains) > 1]
    if off_chain:
        print("TRACE FAIL %d of %d scan flops lie on no chain %s" % (len(off_chain), len(scan_flops), off_chain[:3]))
    if shared:
        print("TRACE FAIL %d scan flops lie on two chains %s" % (len(shared), shared[:3]))
    if not off_chain and not shared:
        print("TRACE every one of %d scan flops lies on exactly one chain" % len(scan_flops))

    with open(options.header, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % CHAINS)
        header.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        header.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in inverted))
        header.write("localparam int MAX_LENGTH = %d;\n" % max(lengths + [1]))
        header.write("localparam int STRUCTURE_ERRORS = %d;\n" % (len(off_chain) + len(shared)))


if __name__ == "__main__":
    main()
