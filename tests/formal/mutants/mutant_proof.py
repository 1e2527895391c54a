#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py -- equivalence proofs of surviving RTL mutants
# ============================================================================
#
#   python3 tests/formal/mutants/mutant_proof.py [--build DIR] NAME ...
#
# For each named proof the RTL is copied into DIR/NAME, the mutation is
# applied to the copy by replacing one exact statement text, and a miter of
# the original and the mutated unit is built and handed to SBY with the
# proof's .sby file. The run fails unless every proof ends PASS, or FAIL for
# a proof whose expected result is FAIL (the fail-once proofs). A mutation
# text that is missing or found twice, a tool error, an undecided proof or a
# time-out fails the run.

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# ============================================================================
# Proofs
# ============================================================================

LDPC_FILES = ["enc_pkg.sv", "clock_gate.sv", "ldpc_column_doubler.sv", "ldpc_column_fifo.sv",
              "ldpc_column_limit.sv", "ldpc_engine.sv", "ldpc_parity_solve.sv", "ldpc_rotator.sv",
              "ldpc_row_unit.sv", "ldpc_schedule.sv", "ldpc_shift_rom.sv"]

RUNS_FILES = ["turbo_cbuf_runs.sv"]

RATE_FILES = ["enc_pkg.sv", "clock_gate.sv", "sram_cbuf_bank.sv", "rm_job_fifo.sv", "rm_fill_packer.sv",
              "rm_setup.sv", "rm_read_issue.sv", "rm_row_buffers.sv", "rm_out_packer.sv",
              "turbo_cbuf_count.sv", "turbo_cbuf_runs.sv", "rate_matcher.sv"]

# Each mutation is the sign-off mutant's change written as source text
LDPC_708 = ("rtl/ldpc_engine.sv",
            "assign core_in_flight = (op_d1.valid && op_d1.unload_core) ||",
            "assign core_in_flight = (!op_d1.valid && op_d1.unload_core) ||")

RUNS_85 = ("rtl/turbo_cbuf_runs.sv",
           "      if (step) begin\n",
           "      if (!step) listing <= 1'b1;\n      if (step) begin\n")

# Non-equivalent changes that the same proofs must fail on
LDPC_SLOT_FREE = ("rtl/ldpc_engine.sv",
                  "      slot_free <= release_slot;\n",
                  "      slot_free <= !release_slot;\n")

RATE_BUSY = ("rtl/rate_matcher.sv",
             "assign busy = queue_valid | fill_busy | (|half_full) |",
             "assign busy = queue_valid | fill_busy | (|{half_full[1], !half_full[0]}) |")

PROOFS = {
    "ldpc_engine_708":    dict(unit="ldpc_engine", files=LDPC_FILES, mutation=LDPC_708, expect="PASS"),
    "rate_matcher_85":    dict(unit="rate_matcher", files=RATE_FILES, mutation=RUNS_85, expect="PASS",
                               own=("u_turbo_runs.",)),
    "turbo_cbuf_runs_85": dict(unit="turbo_cbuf_runs", files=RUNS_FILES, mutation=RUNS_85, expect="FAIL",
                               own=("",)),
    "ldpc_engine_fail":   dict(unit="ldpc_engine", files=LDPC_FILES, mutation=LDPC_SLOT_FREE, expect="FAIL",
                               sby="ldpc_engine_708"),
    "rate_matcher_fail":  dict(unit="rate_matcher", files=RATE_FILES, mutation=RATE_BUSY, expect="FAIL",
                               own=("u_turbo_runs.",), sby="rate_matcher_85"),
}

MACROS = ("fakeram7_256x32", "fakeram_256x64")
CLOCK_GATE = "ICGx2_ASAP7_75t_L"
FLOPS = ("$dff",)

# ============================================================================
# Mutation
# ============================================================================


def copy_rtl(folder):
    """A snapshot of the RTL, so that both copies come from the same text."""
    rtl = folder / "original" / "rtl"
    if rtl.parent.exists():
        shutil.rmtree(rtl.parent)
    shutil.copytree(ROOT / "rtl", rtl)
    return rtl


def mutate(folder, mutation):
    """The mutated copy and the line of the change. Exactly one match is accepted."""
    path, old, new = mutation
    source = folder / "original" / path
    text = source.read_text()
    found = text.count(old)
    if found != 1:
        raise SystemExit(f"mutation text found {found} times in {path}: {old.strip()!r}")
    line = text[:text.index(old)].count("\n") + 1
    mutated = folder / "mutated"
    if mutated.exists():
        shutil.rmtree(mutated)
    shutil.copytree(folder / "original", mutated)
    (mutated / path).write_text(text.replace(old, new))
    return mutated / "rtl", line


# ============================================================================
# Netlists
# ============================================================================


def yosys(folder, name, script):
    (folder / f"{name}.ys").write_text(script)
    done = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=folder,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode != 0:
        raise SystemExit(f"yosys failed on {folder / name}.ys:\n{done.stdout[-2000:]}")


def elaborate(folder, name, rtl, proof):
    files = " ".join(str(rtl / file) for file in proof["files"])
    yosys(folder, name, f"""read_verilog -sv -lib {HERE / 'boxes.v'}
read_slang --top {proof['unit']} --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 -I{rtl} {files}
hierarchy -top {proof['unit']}
proc
flatten
delete t:$print t:$scopeinfo
memory_collect
memory_map
opt_clean
write_json {name}_flat.json
""")
    design = json.loads((folder / f"{name}_flat.json").read_text())
    module = design["modules"][proof["unit"]]
    fresh = iter(range(1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                               if isinstance(bit, int)), 1 << 31))
    ungate(module, fresh)
    evert(module)
    settle(module)
    expose_undriven(module)
    (folder / f"{name}.json").write_text(json.dumps({"modules": {name: module}}))


def binary(value, width=32):
    return format(value, f"0{width}b")


def cell(kind, inputs, outputs, parameters=None):
    return {"hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
            "connections": {**inputs, **outputs}}


def gate2(kind, a, b, y):
    widths = {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(a)),
              "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(len(y))}
    return cell(kind, {"A": a, "B": b}, {"Y": y}, widths)


def ungate(module, fresh):
    """Flops on a gated clock become flops on the root clock that load only while the gate is open."""
    cells = module["cells"]
    gates = {c["connections"]["GCLK"][0]: name for name, c in cells.items() if c["type"] == CLOCK_GATE}
    roots = {}

    def root(clock):
        if clock not in gates:
            return clock, None
        if clock not in roots:
            icg = cells[gates[clock]]["connections"]
            base, above = root(icg["CLK"][0])
            enable = next(fresh)
            cells[f"$ungate${len(cells)}"] = gate2("$or", icg["ENA"], icg["SE"], [enable])
            if above is not None:
                both = next(fresh)
                cells[f"$ungate${len(cells)}"] = gate2("$and", [enable], [above], [both])
                enable = both
            roots[clock] = (base, enable)
        return roots[clock]

    for name in list(cells):
        c = cells[name]
        clock = c["connections"].get("CLK", [None])[0]
        if clock not in gates:
            continue
        base, enable = root(clock)
        c["connections"]["CLK"] = [base]
        if c["type"] in FLOPS:
            loaded = [next(fresh) for _ in c["connections"]["D"]]
            width = {"WIDTH": binary(len(loaded))}
            cells[f"$ungate${len(cells)}"] = cell("$mux", {"A": c["connections"]["Q"], "B": c["connections"]["D"],
                                                           "S": [enable]}, {"Y": loaded}, width)
            c["connections"]["D"] = loaded
        else:
            raise SystemExit(f"{c['type']} {name} on a gated clock is not handled")
    for clock, name in gates.items():
        del cells[name]
    readers = [name for name, c in cells.items() for pin, bits in c["connections"].items()
               if c["port_directions"][pin] == "input" and set(bits) & set(gates)]
    if readers:
        raise SystemExit(f"gated clocks read as data: {readers[:5]}")
    left = [name for name, c in cells.items() if ("dff" in c["type"] or "latch" in c["type"] or c["type"] == "$sr")
            and c["type"] not in FLOPS]
    if left:
        raise SystemExit(f"cells the proof does not model: {left[:5]}")


def settle(module):
    """Part selects past the end read zero in both copies instead of x."""
    for name, c in module["cells"].items():
        if c["type"] == "$shiftx":
            c["type"] = "$shift"


def expose_undriven(module):
    """Nets without a driver become inputs, so that both copies read the same free value.

    Most are the reads of an array past its last entry after memory_map. An
    automatic name loses its serial number, which differs between the copies.
    """
    driven = {bit for c in module["cells"].values() for pin, bits in c["connections"].items()
              if c["port_directions"][pin] == "output" for bit in bits}
    driven |= {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    read = {bit for c in module["cells"].values() for pin, bits in c["connections"].items()
            if c["port_directions"][pin] == "input" for bit in bits if isinstance(bit, int)}
    read |= {bit for port in module["ports"].values() if port["direction"] == "output"
             for bit in port["bits"] if isinstance(bit, int)}
    loose = read - driven
    exposed = set()
    for net_name, net in sorted(module["netnames"].items(), key=lambda pair: (pair[0].startswith("$"), pair[0])):
        bits = [bit for bit in net["bits"] if bit in loose and bit not in exposed]
        if bits:
            port = "undriven." + re.sub(r"\$\d+$", "", net_name)
            if port in module["ports"]:
                raise SystemExit(f"two undriven nets named {port}")
            module["ports"][port] = {"direction": "input", "bits": bits}
            exposed.update(bits)
    if loose - exposed:
        raise SystemExit(f"{len(loose - exposed)} undriven bits without a name")


def evert(module):
    """A macro's inputs become outputs of the unit and its read data an input."""
    cells = module["cells"]
    for name in [name for name, c in cells.items() if c["type"] in MACROS]:
        c = cells.pop(name)
        for pin, bits in c["connections"].items():
            direction = "output" if c["port_directions"][pin] == "input" else "input"
            module["ports"][f"{name}.{pin}"] = {"direction": direction, "bits": bits}
    left = [c["type"] for c in cells.values() if not c["type"].startswith("$")]
    if left:
        raise SystemExit(f"instances left in the unit: {sorted(set(left))}")


def build_miter(folder, own):
    """The miter of both copies, with every register outside the mutated instance shared.

    Both copies start with every register at zero, the sign-off's own start
    for its mutant proofs. A register outside the instances named in own is
    kept once: the gate copy reads the gold copy's register, and the next
    values of both copies are asserted equal in every cycle. The first cycle
    in which such a pair of registers would part fails that assertion, so a
    pass holds for the two whole copies. The outputs are asserted equal in
    every cycle.
    """
    yosys(folder, "miter", """read_json gold.json
read_json gate.json
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero
setundef -zero -init
opt_clean
write_json miter_flat.json
""")
    design = json.loads((folder / "miter_flat.json").read_text())
    module = design["modules"]["miter"]
    cells, nets = module["cells"], module["netnames"]
    flops = [c for c in cells.values() if c["type"] in FLOPS]
    starts = {}
    for net in nets.values():
        for bit, value in zip(net["bits"], net["attributes"].get("init", "")[::-1]):
            starts.setdefault(bit, set()).add(value)
    if any(starts.get(bit, {"x"}) - {"x"} != {"0"} for c in flops for bit in c["connections"]["Q"]):
        raise SystemExit("flop bits without a zero start")

    # Pairs of flop bits by name, with each bit's next value
    following = {q: d for c in flops for q, d in zip(c["connections"]["Q"], c["connections"]["D"])}
    # A bit belongs to the mutated instance when any of its names is inside it
    inside = set()
    for net_name, net in nets.items():
        if net_name.startswith("gold.") and any(net_name[5:].startswith(prefix) for prefix in own):
            inside.update(net["bits"])
    gold, gate, taken = [], [], set()
    for net_name, net in sorted(nets.items()):
        if not net_name.startswith("gold."):
            continue
        twin = nets.get("gate." + net_name[5:])
        if twin is None or len(twin["bits"]) != len(net["bits"]):
            continue
        for bit, other in zip(net["bits"], twin["bits"]):
            if bit in following and other in following and bit not in taken and other not in taken:
                taken.update((bit, other))
                if bit not in inside:
                    gold.append(bit)
                    gate.append(other)
    unpaired = sum(1 for bit in following if bit not in taken)
    if unpaired:
        raise SystemExit(f"{unpaired} flop bits without a twin in the other copy")

    # The gate copy reads the gold copy's shared registers, and its own
    # become next-value outputs that are compared with the gold copy's
    fresh = iter(range(1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)),
                       1 << 31))
    shared = dict(zip(gate, gold))
    for c in cells.values():
        for pin, bits in c["connections"].items():
            if c["type"] in FLOPS and pin == "Q":
                bits[:] = [next(fresh) if bit in shared else bit for bit in bits]
            else:
                bits[:] = [shared.get(bit, bit) for bit in bits]
    for port in module["ports"].values():
        port["bits"] = [shared.get(bit, bit) for bit in port["bits"]]
    for net in nets.values():
        net["bits"] = [shared.get(bit, bit) for bit in net["bits"]]
    # The miter asserts equal outputs, and this equal next values
    if gold:
        equal = next(fresh)
        cells["$shared$next"] = gate2("$eq", [following[bit] for bit in gold],
                                      [shared.get(following[bit], following[bit]) for bit in gate], [equal])
        cells["$shared$assert"] = cell("$assert", {"A": [equal], "EN": ["1"]}, {})
        nets["shared_next_equal"] = {"hide_name": 0, "bits": [equal], "attributes": {}}
    (folder / "miter.json").write_text(json.dumps(design))
    return len(following) // 2, len(gold)


# ============================================================================
# Proof
# ============================================================================


def prove(folder, name, script, timeout, engine):
    sby = folder / f"{name}.sby"
    text = (HERE / f"{script}.sby").read_text()
    if timeout:
        text = re.sub(r"^timeout \d+$", f"timeout {timeout}", text, flags=re.M)
    if engine:
        text = re.sub(r"^abc .*$", engine, text, flags=re.M)
    sby.write_text(text)
    start = time.monotonic()
    done = subprocess.run(["sby", "-j", "1", "-f", sby.name], cwd=folder, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(done.stdout)
    status = (folder / name / "status")
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    return result, seconds, done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, help="seconds, in place of the .sby file's")
    parser.add_argument("--engine", help="engine line, in place of the .sby file's")
    parser.add_argument("names", nargs="+", choices=sorted(PROOFS))
    args = parser.parse_args()
    failed = 0
    for name in args.names:
        proof = PROOFS[name]
        folder = Path(args.build).resolve() / name
        folder.mkdir(parents=True, exist_ok=True)
        original = copy_rtl(folder)
        mutated, line = mutate(folder, proof["mutation"])
        start = time.monotonic()
        print(f"{name}: {proof['mutation'][0]}:{line}: {' '.join(proof['mutation'][1].split())} -> "
              f"{' '.join(proof['mutation'][2].split())}", flush=True)
        elaborate(folder, "gold", original, proof)
        elaborate(folder, "gate", mutated, proof)
        pairs, shared = build_miter(folder, proof.get("own", ()))
        result, seconds, log = prove(folder, name, proof.get("sby", name), args.timeout, args.engine)
        for text in log.splitlines():
            if re.search(r"summary|DONE|Status|engine_\d+: .*(frame|induction|step)", text):
                print(f"  {text}")
        good = result == proof["expect"]
        failed += not good
        print(f"{name}: {result} in {seconds:.0f} s of proof, {time.monotonic() - start:.0f} s in all, "
              f"{pairs} flop bits in each copy, {shared} shared, "
              f"expected {proof['expect']}: {'ok' if good else 'NOT OK'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
