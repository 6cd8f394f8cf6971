#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gram_factor_ports.py
# Engine nets of the Gram-factor miter
# ----------------------------------------------------------------------------

"""Lists the nets between the Gram-factor subsystem of cqi_engine and the rest of the block."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
FORMAL = os.path.join(ROOT, "tests", "formal")

# Engine instance and its copies in the miter, the reference first
COPIES = {
    "u_ch_buffer": ["u_gram_pair.u_ch_buffer"],
    "u_gram":      ["u_gram_pair.u_reference", "u_gram_pair.u_variant"],
    "u_factor":    ["u_factor_pair.u_first", "u_factor_pair.u_second"],
    "u_fstore":    ["u_factor_pair.u_first_store", "u_factor_pair.u_second_store"],
}
UNITS = ["ch_buffer", "gram_former", "factor_unit", "factor_store"]
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

MODEL_FILES = ["gram_factor_miter.sv", "gram_miter.sv", "off_done_check.sv", "factor_miter.sv",
               "factor_macro.sv"]
MODEL_RTL = ["cqi_tables_pkg.sv", "ch_buffer.sv", "gram_former.sv", "gram_lane.sv",
             "gram_compress.sv", "gram_round.sv", "sram_256x128.sv", "factor_unit.sv",
             "factor_store.sv", "pivot_reciprocal.sv", "pivot_update.sv", "square_normalize.sv",
             "column_scale.sv", "trailing_update.sv", "mult18.sv"]
MODEL_DEFINES = ["-DOFF_DONE_CHECK_ASSUMED", "-DGRAM_FACTOR"]

# The kit cell has no model here, and the check needs only its pins
ICG_STUB = "module %s (input CLK, input ENA, input SE, output GCLK);\nendmodule\n" % CLOCK_GATE


def netlist(work, name, arguments):
    output = os.path.join(work, name + ".json")
    log = os.path.join(work, name + ".log")
    script = "read_slang %s; proc; opt_clean; write_json %s" % (" ".join(arguments), output)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=handle)
    if result.returncode != 0:
        sys.exit("gram_factor_ports: yosys failed on the %s netlist, see %s" % (name, log))
    with open(output) as handle:
        return json.load(handle)["modules"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.inputs = set()
        self.drivers = {}
        self.readers = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "input":
                    self.inputs.add(bit)
                    self.drivers[bit] = ("port", port, index)
                else:
                    self.readers.setdefault(bit, []).append(("port", port, index))
        for cell, data in self.cells.items():
            directions = data.get("port_directions", {})
            for port, bits in data["connections"].items():
                if port not in directions:
                    sys.exit("gram_factor_ports: no direction for %s.%s" % (cell, port))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "output":
                        self.drivers[bit] = (cell, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((cell, port, index))

    def driver_cell(self, bit):
        driver = self.drivers.get(bit)
        if driver is None or driver[0] == "port":
            return None
        return self.cells[driver[0]]

    def same(self, first, second, depth=4):
        """The two bits are one net or the same gates of one set of nets."""
        if first == second:
            return True
        one = self.driver_cell(first)
        two = self.driver_cell(second)
        if depth == 0 or one is None or two is None or not one["type"].startswith("$"):
            return False
        if one["type"] != two["type"] or one["parameters"] != two["parameters"]:
            return False
        if self.drivers[first][1:] != self.drivers[second][1:]:
            return False
        for port, bits in one["connections"].items():
            if one["port_directions"][port] == "output":
                continue
            if len(bits) != len(two["connections"][port]):
                return False
            for a, b in zip(bits, two["connections"][port]):
                if not self.same(a, b, depth - 1):
                    return False
        return True


# ----------------------------------------------------------------------------
# Engine side
# ----------------------------------------------------------------------------

def crossings(engine):
    outward = {}
    inward = {}
    links = []
    for cell in COPIES:
        if cell not in engine.cells:
            sys.exit("gram_factor_ports: cqi_engine has no instance %s" % cell)
    for cell in engine.cells:
        if engine.cells[cell]["type"] in UNITS and cell not in COPIES:
            sys.exit("gram_factor_ports: %s is a subsystem unit missing from the map" % cell)
    for cell in COPIES:
        data = engine.cells[cell]
        for port, bits in data["connections"].items():
            output = data["port_directions"][port] == "output"
            for index, bit in enumerate(bits):
                if output:
                    for reader in engine.readers.get(bit, []):
                        if reader[0] not in COPIES:
                            outward.setdefault((cell, port), set()).add(reader[:2])
                    continue
                driver = engine.drivers.get(bit, ("constant", str(bit), 0))
                if driver[0] in COPIES:
                    links.append(((cell, port, index), driver))
                else:
                    inward.setdefault((cell, port), []).append((index, bit, driver))
    return outward, inward, links


def derived(engine, bit, inbound):
    """The bit is a gate of other inputs of the subsystem, as unit_clear is."""
    cell = engine.driver_cell(bit)
    if cell is None or not cell["type"].startswith("$") or "dff" in cell["type"]:
        return False
    inputs = [b for port, bits in cell["connections"].items()
              if cell["port_directions"][port] == "input" for b in bits]
    return bool(inputs) and all(isinstance(b, str) or b in inbound for b in inputs)


def net_names(engine, bits):
    """Engine nets of the bits, outside the subsystem, top-level names first."""
    names = set()
    for name, data in engine.nets.items():
        if name.startswith("$") or name.split(".")[0] in COPIES or name.count(".") > 1:
            continue
        if any(bit in data["bits"] for bit in bits):
            names.add(name)
    plain = sorted(n for n in names if "." not in n)
    return plain if plain else sorted(names)


# ----------------------------------------------------------------------------
# Miter side
# ----------------------------------------------------------------------------

class Miter(Netlist):
    def __init__(self, module):
        super().__init__(module)
        self.started = set()
        for name, data in self.nets.items():
            if name.endswith(".started"):
                self.started.update(data["bits"])

    def bits(self, copy, port):
        name = copy + "." + port
        if name not in self.nets:
            sys.exit("gram_factor_ports: the miter has no net %s" % name)
        return self.nets[name]["bits"]

    def every_cycle(self, enable):
        if enable == ["1"]:
            return True
        cell = self.driver_cell(enable[0]) if len(enable) == 1 else None
        if cell is None:
            return False
        connections = cell["connections"]
        return (cell["type"] == "$mux" and connections["A"] == ["0"] and connections["B"] == ["1"]
                and connections["S"][0] in self.started)

    def compared(self, first, second):
        """Source of an assertion that the two bit lists are equal in every cycle, or None."""
        pair = {tuple(first), tuple(second)}
        for data in self.cells.values():
            if data["type"] not in ("$eq", "$eqx"):
                continue
            connections = data["connections"]
            if {tuple(connections["A"]), tuple(connections["B"])} != pair:
                continue
            for check in self.cells.values():
                if (check["type"] == "$check" and check["parameters"].get("FLAVOR") == "assert"
                        and check["connections"]["A"] == connections["Y"]
                        and self.every_cycle(check["connections"]["EN"])):
                    return check["attributes"].get("src", "?").split("/")[-1]
        return None

    def derived(self, bit, engine_cell, mapped):
        """The bit is the engine cell's function of the mapped inputs."""
        cell = self.driver_cell(bit)
        if cell is None or cell["type"] != engine_cell["type"]:
            return False
        if cell["parameters"] != engine_cell["parameters"]:
            return False
        for port, bits in engine_cell["connections"].items():
            if engine_cell["port_directions"][port] == "output":
                continue
            for engine_bit, miter_bit in zip(bits, cell["connections"][port]):
                if isinstance(engine_bit, str):
                    if engine_bit != miter_bit:
                        return False
                elif mapped.get(engine_bit) != {miter_bit}:
                    return False
        return True


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", default=os.path.join(ROOT, "rtl", "cqi_engine.sv"),
                        help="engine top to read in place of rtl/cqi_engine.sv")
    parser.add_argument("--formal", default=FORMAL,
                        help="folder of the miter sources in place of tests/formal")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gram_factor_ports"),
                        help="folder for the netlists")
    options = parser.parse_args()

    work = options.work
    os.makedirs(work, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(FORMAL, "make_variants.py"),
                    os.path.join(work, "variants")], check=True)
    stub = os.path.join(work, "icg_stub.sv")
    with open(stub, "w") as handle:
        handle.write(ICG_STUB)

    # Engine with the four units and the kit clock gate as black boxes
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [options.engine if os.path.basename(f) == "cqi_engine.sv"
               else os.path.join(ROOT, f) for f in design["files"]]
    arguments = sources + [os.path.join(FORMAL, "macro_stubs.sv"), stub, "--top cqi_engine"]
    arguments += ["--blackboxed-module %s" % unit for unit in UNITS + [CLOCK_GATE]]
    engine = Netlist(netlist(work, "engine", arguments)["cqi_engine"])

    arguments = MODEL_DEFINES + [os.path.join(options.formal, f) for f in MODEL_FILES]
    arguments += [os.path.join(work, "variants", "gram_former_off_done.sv")]
    arguments += [os.path.join(ROOT, "rtl", f) for f in MODEL_RTL] + ["--top gram_factor_miter"]
    miter = Miter(netlist(work, "miter", arguments)["gram_factor_miter"])

    outward, inward, links = crossings(engine)
    misses = []

    # Outputs toward the rest of the block, each compared in every cycle after the first. An
    # output of the shared ring counts when what the ring takes from the subsystem is compared.
    print("Outputs toward the rest of cqi_engine")
    ring_inputs = {}
    for (reader, port, index), (cell, source, bit) in links:
        if len(COPIES[reader]) == 1:
            ring_inputs.setdefault(reader, set()).add((cell, source))
    for cell, port in sorted(outward):
        names = ", ".join(net_names(engine, engine.cells[cell]["connections"][port]))
        copies = COPIES[cell]
        if len(copies) == 2:
            where = miter.compared(miter.bits(copies[0], port), miter.bits(copies[1], port))
            verdict = "compared, %s" % where if where else "NOT COMPARED"
        else:
            sources = sorted(ring_inputs.get(cell, set()))
            open_inputs = [s for s in sources if not miter.compared(
                miter.bits(COPIES[s[0]][0], s[1]), miter.bits(COPIES[s[0]][1], s[1]))]
            if open_inputs:
                verdict = "NOT COMPARED, shared unit input %s.%s open" % open_inputs[0]
            else:
                verdict = "shared unit, its inputs %s compared" % ", ".join(
                    "%s.%s" % s for s in sources)
        print("  %-22s -> %-28s %s" % ("%s.%s" % (cell, port), names, verdict))
        if "NOT" in verdict:
            misses.append("%s.%s is not compared in every cycle" % (cell, port))

    # Nets between subsystem units, joining the same copies as in the engine
    miswired = set()
    for (reader, port, index), (cell, source, bit) in links:
        for copy, reader_copy in enumerate(COPIES[reader]):
            driver_copy = COPIES[cell][min(copy, len(COPIES[cell]) - 1)]
            if miter.bits(reader_copy, port)[index] != miter.bits(driver_copy, source)[bit]:
                miswired.add((reader, port, cell, source, copy))
    pairs = sorted({"%s.%s <- %s.%s" % (r[0], r[1], d[0], d[1]) for r, d in links})
    print("Nets between subsystem units: %d (%d bits), %d miswired in the miter" % (
        len(pairs), len(links), len(miswired)))
    for reader, port, cell, source, copy in sorted(miswired):
        misses.append("copy %d of %s.%s is not driven by %s.%s" % (copy, reader, port, cell, source))

    # Inputs from the rest of the block, one free input of the miter each. A net that the
    # engine derives from other inputs of the subsystem (unit_clear) must be the same function
    # of their miter inputs.
    inbound = {bit for (cell, port), entries in inward.items() if port != "clk"
               for index, bit, driver in entries}
    mapped = {}
    for (cell, port), entries in inward.items():
        for index, bit, driver in entries:
            if port != "clk" and not derived(engine, bit, inbound):
                mapped.setdefault(bit, set()).update(
                    miter.bits(copy, port)[index] for copy in COPIES[cell])

    print("Inputs from the rest of cqi_engine")
    clock_drivers = set()
    for (cell, port), entries in sorted(inward.items()):
        names = net_names(engine, [b for i, b, d in entries])
        state = "shared and free"
        for index, bit, driver in entries:
            miter_bits = [miter.bits(copy, port)[index] for copy in COPIES[cell]]
            if port == "clk":
                clock_drivers.add(bit)
                good = len(set(miter_bits)) == 1 and miter_bits[0] in miter.inputs
            elif bit in mapped:
                good = len(mapped[bit]) == 1 and miter_bits[0] in miter.inputs
            else:
                state = "derived as in the engine"
                good = all(miter.derived(b, engine.driver_cell(bit), mapped) for b in miter_bits)
            if not good:
                state = "NOT SHARED OR NOT FREE"
                break
        print("  %-22s <- %-28s %s" % ("%s.%s" % (cell, port), ", ".join(names[:2]), state))
        if "NOT" in state:
            misses.append("%s.%s does not reach every copy as one free input" % (cell, port))
    free_bits = [b for bits in mapped.values() for b in bits]
    if len(free_bits) != len(set(free_bits)):
        misses.append("two inputs of the engine share one input of the miter")

    # One clock for the subsystem
    gates = [engine.driver_cell(bit) for bit in sorted(clock_drivers)]
    same_clock = bool(gates) and all(g is not None and g["type"] == CLOCK_GATE for g in gates)
    if same_clock:
        first = gates[0]["connections"]
        for gate in gates[1:]:
            for pin in ("CLK", "ENA", "SE"):
                same_clock = same_clock and engine.same(first[pin][0], gate["connections"][pin][0])
    print("Unit clocks: %d nets, %s" % (len(clock_drivers), "kit clock gates with the same inputs"
                                       if same_clock else "NOT ONE GATED CLOCK"))
    if not same_clock:
        misses.append("the unit clocks do not come from clock gates with the same inputs")

    for miss in misses:
        print("MISS " + miss)
    print("PORTS %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
