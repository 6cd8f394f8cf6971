#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cone.py
# Changed logic cones between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG", "fakeram")
TIES = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def liberty_commands(platform):
    commands = []
    libraries = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                 "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
    for vt in ("L", "R", "SL"):
        for kind, release in libraries.items():
            commands.append(f"read_liberty -lib {platform}/lib/NLDM/asap7sc7p5t_{kind}_{vt}VT_SS_nldm_{release}")
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        commands.append(f"read_liberty -lib {platform}/lib/NLDM/{macro}.lib")
    return commands


# Yosys flattens the netlist, so the adders that synthesis kept as modules become plain cells
def read_netlist(path, platform, work, tag):
    out = os.path.join(work, f"{tag}.json")
    script = liberty_commands(platform) + [
        f"read_verilog {path}",
        "hierarchy -top cqi_engine",
        "flatten",
        f"write_json {out}",
    ]
    log = os.path.join(work, f"{tag}_yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cone: yosys failed on {path} (see {log})\n{result.stderr}")
    with open(out) as file:
        design = json.load(file)
    return design["modules"]["cqi_engine"], design["modules"]


class Netlist:
    def __init__(self, module, modules):
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        self.names = {}
        directions = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in directions:
                directions[kind] = cell.get("port_directions") or {}
            for pin, bits in cell["connections"].items():
                if directions[kind].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        self.directions = directions
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
                if port["direction"] == "output":
                    self.ports[(name, index, len(port["bits"]))] = bit
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)

        # Synthesis numbers clock gates anew in every run, so a gate goes by the first register or
        # macro that its gated clock reaches, through any gates below it
        loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if pin in ("CLK", "clk") and isinstance(bits[0], int):
                    loads.setdefault(bits[0], []).append(name)

        def clocked(gate):
            found = []
            for load in loads.get(self.cells[gate]["connections"]["GCLK"][0], []):
                found.extend(clocked(load) if self.cells[load]["type"].startswith("ICG") else [load])
            return found

        self.keys = {}
        for name, cell in self.cells.items():
            if cell["type"].startswith("ICG"):
                reached = sorted(clocked(name))
                if not reached:
                    sys.exit(f"eco_cone: clock gate {name} drives no register")
                self.keys[name] = f"gate of {reached[0]}"
            else:
                self.keys[name] = name
        self.names_by_key = {key: name for name, key in self.keys.items()}

    def is_sequential(self, name):
        return self.cells[name]["type"].startswith(SEQUENTIAL)

    def inputs(self, name):
        cell = self.cells[name]
        directions = self.directions[cell["type"]]
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if directions.get(pin) == "input")

    # A sink is an input of a register, clock gate or macro, or an output port
    def sinks(self):
        for name in self.cells:
            if self.is_sequential(name):
                for pin, bit in self.inputs(name):
                    yield (self.keys[name], pin), bit
        for (port, index, width), bit in self.ports.items():
            yield ("port", f"{port}[{index}]" if width > 1 else port), bit


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

# A bit's signature covers the cells of its fan-in cone, back to registers, macros, ports and
# constants, by cell type and pin, so that two netlists agree on a bit only where synthesis built
# the same logic from the same registers
def signatures(netlist, starts):
    memo = {}

    def leaf(bit):
        if bit in ("0", "1", "x", "z"):
            return ("const", bit)
        source = netlist.driver.get(bit)
        if source is None:
            return ("undriven", netlist.names.get(bit, str(bit)))
        name, pin = source
        if name == "port":
            return ("port", pin)
        kind = netlist.cells[name]["type"]
        if kind in TIES:
            return ("const", TIES[kind])
        if netlist.is_sequential(name):
            return ("register", netlist.keys[name], pin)
        return None

    for start in starts:
        stack = [start]
        open_bits = set()
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            fixed = leaf(bit)
            if fixed is not None:
                memo[bit] = hashlib.sha1(repr(fixed).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = netlist.driver[bit]
            pending = [b for _, b in netlist.inputs(name) if b not in memo]
            if pending:
                if bit in open_bits:
                    sys.exit(f"eco_cone: combinational loop through {name} ({netlist.cells[name]['type']})")
                open_bits.add(bit)
                stack.extend(pending)
                continue
            text = repr((netlist.cells[name]["type"], pin,
                         [(p, memo[b]) for p, b in netlist.inputs(name)]))
            memo[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
    return memo


def cone(netlist, bits):
    cells = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit not in netlist.driver:
            continue
        name, _ = netlist.driver[bit]
        if name == "port" or name in cells or netlist.is_sequential(name):
            continue
        if netlist.cells[name]["type"] in TIES:
            continue
        cells.add(name)
        stack.extend(b for _, b in netlist.inputs(name))
    return cells


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed logic cones between two netlists")
    parser.add_argument("--base", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--registers", required=True, help="registers whose function the change alters")
    parser.add_argument("--out", required=True, help="cone list for flow/eco_logic.tcl")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    base = Netlist(*read_netlist(args.base, args.platform, args.work, "base"))
    patched = Netlist(*read_netlist(args.patched, args.platform, args.work, "patched"))

    base_sinks = dict(base.sinks())
    patched_sinks = dict(patched.sinks())
    if set(base_sinks) != set(patched_sinks):
        only_base = sorted(set(base_sinks) - set(patched_sinks))[:10]
        only_patched = sorted(set(patched_sinks) - set(base_sinks))[:10]
        sys.exit(f"eco_cone: the netlists differ in registers or ports\n"
                 f"  only in the base: {only_base}\n  only in the patched: {only_patched}")

    # Synthesis maps the whole flat netlist anew, so cones that the change leaves alone differ in
    # structure too (3,440 register inputs for revision 2). Only the registers whose function the
    # change alters get new cones, and the sign-off equivalence check proves the rest equal.
    with open(args.registers) as file:
        registers = [line.split("#")[0].strip() for line in file]
    registers = [name for name in registers if name]
    changed = sorted(sink for sink in patched_sinks if sink[0] in registers)
    missing = set(registers) - {name for name, _ in changed}
    if missing:
        sys.exit(f"eco_cone: no such registers in both netlists: {sorted(missing)}")

    base_signature = signatures(base, [base_sinks[sink] for sink in changed])
    patched_signature = signatures(patched, [patched_sinks[sink] for sink in changed])
    same = [sink for sink in changed
            if base_signature[base_sinks[sink]] == patched_signature[patched_sinks[sink]]]
    changed = [sink for sink in changed if sink not in same]
    for name, pin in same:
        print(f"  {name} {pin}: cone unchanged, kept")
    if not {name for name, _ in changed} >= set(registers):
        unchanged = sorted(set(registers) - {name for name, _ in changed})
        sys.exit(f"eco_cone: listed registers whose cones did not change: {unchanged}")

    cells = cone(patched, [patched_sinks[sink] for sink in changed])

    # Nets are named for the list: a register or port output by its source, a constant by its
    # value and a net inside the cone by a number
    internal = {}

    def reference(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        if not isinstance(bit, int):
            sys.exit(f"eco_cone: the cone reads the undefined value {bit}")
        name, pin = patched.driver[bit]
        if name == "port":
            return f"port:{pin}"
        kind = patched.cells[name]["type"]
        if kind in TIES:
            return f"const:{TIES[kind]}"
        if patched.is_sequential(name):
            return f"register:{base.names_by_key[patched.keys[name]]}:{pin}"
        return f"net:{internal.setdefault(bit, len(internal))}"

    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/eco_cone.py from {os.path.basename(args.patched)}\n")
        for sink in changed:
            key, pin = sink
            file.write(f"sink {base.names_by_key[key]} {pin} {reference(patched_sinks[sink])}\n")
        for name in sorted(cells):
            cell = patched.cells[name]
            directions = patched.directions[cell["type"]]
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                if directions.get(pin) == "output" and (not isinstance(bits[0], int) or bits[0] not in
                                                        {b for c in cells for _, b in patched.inputs(c)} |
                                                        {patched_sinks[s] for s in changed}):
                    continue
                pins.append(f"{pin}={reference(bits[0])}")
            file.write(f"cell {name} {cell['type']} {' '.join(pins)}\n")

    print(f"changed sinks: {len(changed)}")
    for name, pin in changed:
        print(f"  {name} {pin}")
    print(f"cone cells: {len(cells)}")
    print(f"cone nets: {len(internal)}")


if __name__ == "__main__":
    main()
