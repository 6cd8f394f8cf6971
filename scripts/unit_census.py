#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_census.py
# Cells and flip-flops of the synthesized netlist by unit
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"
SS_LIBRARIES = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                "SEQ_{vt}VT_SS_nldm_220123.lib"]
VTS = ["L", "R", "SL"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
SHARED = "not attributed"


def fail(message):
    print(f"UNIT CENSUS FAIL {message}")
    sys.exit(1)


def yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys ended with status {result.returncode}, see {log}")


def liberty_files():
    files = [KIT / "lib" / "NLDM" / f"asap7sc7p5t_{name.format(vt=vt)}" for vt in VTS for name in SS_LIBRARIES]
    files += [KIT / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    for path in files:
        if not path.is_file():
            fail(f"no Liberty file {path}")
    return files


def flip_flop_masters(files):
    masters = set()
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    masters.add(cell)
    if not masters:
        fail("no flip-flop found in the Liberty files")
    return masters


def bit_index(netname, index):
    offset = netname.get("offset", 0)
    width = len(netname["bits"])
    position = index - offset
    if netname.get("upto", 0):
        position = width - 1 - position
    if not 0 <= position < width:
        return None
    return netname["bits"][position]


# Top-level nets of the RTL and the instance that drives each bit
def rtl_drivers(rtlil, top, work):
    json_file = work / "rtl_top.json"
    yosys(f"read_rtlil {rtlil}; hierarchy -top {top}; write_json {json_file}", work / "rtl_top.log")
    module = json.loads(json_file.read_text())["modules"].get(top)
    if module is None:
        fail(f"no module {top} in {rtlil}")

    instances = {}
    driver = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$"):
            continue
        source = cell.get("attributes", {}).get("src", "")
        line = re.search(r":(\d+)\.", source)
        instances[name] = (cell["type"].split("$")[0], int(line.group(1)) if line else 0)
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    if not instances:
        fail(f"{top} in {rtlil} has no instances")
    return instances, module["netnames"], driver


def main():
    parser = argparse.ArgumentParser(description="Cells and flip-flops of a synthesized netlist by unit")
    parser.add_argument("netlist", type=Path, help="flat netlist written by synthesis (1_2_yosys.v)")
    parser.add_argument("--rtlil", type=Path, help="hierarchical RTLIL of the same run (default: beside the netlist)")
    parser.add_argument("--stat", type=Path, help="the synthesis's own statistics report, held to the total")
    parser.add_argument("--top", default="cqi_engine")
    parser.add_argument("--work", type=Path, default=Path("build/unit_census"))
    arguments = parser.parse_args()

    netlist = arguments.netlist.resolve()
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist at {netlist}")
    rtlil = (arguments.rtlil or netlist.parent / "1_1_yosys_canonicalize.rtlil").resolve()
    if not rtlil.is_file():
        fail(f"no RTLIL at {rtlil}")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    instances, rtl_nets, rtl_driver = rtl_drivers(rtlil, arguments.top, work)

    # Netlist, flattened through the operator modules
    libraries = liberty_files()
    reads = " ".join(f"read_liberty -lib {path};" for path in libraries)
    json_file = work / "netlist.json"
    yosys(f"{reads} read_verilog {netlist}; hierarchy -top {arguments.top}; flatten -noscopeinfo; "
          f"write_json {json_file}", work / "netlist.log")
    module = json.loads(json_file.read_text())["modules"].get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top} in {netlist}")
    cells = module["cells"]
    if not cells:
        fail(f"{netlist} has no cells")
    unmapped = sorted({cell["type"] for cell in cells.values() if cell["type"].startswith("$")})
    if unmapped:
        fail(f"cells that are not kit cells: {' '.join(unmapped)}")

    flops = flip_flop_masters(libraries)
    output_ports = {bit for port in module["ports"].values() if port["direction"] == "output"
                    for bit in port["bits"] if isinstance(bit, int)}

    sinks = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append(name)

    # Named cells
    # A cell named under a unit instance (u_gram.) is that unit's. A flop named after a net of
    # the top level takes the instance that drives that net in the RTL.
    unit = {}
    for name, cell in cells.items():
        head = name.split(".", 1)[0]
        if "." in name and head in instances:
            unit[name] = head
        elif cell["type"] in flops or cell["type"] in MACROS:
            found = re.match(r"^(.+?)(?:\[(\d+)\])?\$_\w+_$", name)
            netname = rtl_nets.get(found.group(1)) if found else None
            bit = bit_index(netname, int(found.group(2) or 0)) if netname else None
            unit[name] = rtl_driver.get(bit, SHARED)

    # Unnamed cells
    # A gate takes the unit of every flop and macro that its outputs reach through other gates.
    # When they lie in more than one unit, or a top-level output is reached, it is not attributed.
    reach = {}
    for start in cells:
        if start in unit or start in reach:
            continue
        stack = [start]
        entered = set()
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            cell = cells[name]
            outputs = [bit for port, bits in cell["connections"].items()
                       if cell["port_directions"][port] == "output" for bit in bits if isinstance(bit, int)]
            pending = [sink for bit in outputs for sink in sinks[bit] if sink not in unit and sink not in reach]
            if pending and name not in entered:
                entered.add(name)
                stack.extend(pending)
                continue
            if pending:
                fail(f"combinational loop through {name}")
            found = set()
            for bit in outputs:
                if bit in output_ports:
                    found.add("port")
                for sink in sinks[bit]:
                    found |= {unit[sink]} if sink in unit else reach[sink]
            reach[name] = frozenset(found)
            stack.pop()

    causes = defaultdict(int)
    for name, found in reach.items():
        if len(found) == 1 and "port" not in found and SHARED not in found:
            unit[name] = next(iter(found))
        else:
            unit[name] = SHARED
            if "port" in found:
                causes["reach a top-level output"] += 1
            elif not found:
                causes["drive no load"] += 1
            else:
                causes["reach more than one unit"] += 1

    # Rows
    # Instances of a module used more than once (the unit clock gates, the reset synchronizers)
    # share one row.
    uses = defaultdict(list)
    for name, (module_name, line) in instances.items():
        uses[module_name].append(name)
    rows = {}
    for name, (module_name, line) in sorted(instances.items(), key=lambda item: item[1][1]):
        label = name if len(uses[module_name]) == 1 else f"{len(uses[module_name])} instances"
        rows.setdefault(module_name, [label, line, 0, 0])
    row_of = {name: module_name for name, (module_name, line) in instances.items()}
    rows[SHARED] = ["", 1 << 30, 0, 0]

    macros = 0
    for name, cell in cells.items():
        if cell["type"] in MACROS:
            macros += 1
            continue
        row = rows[row_of.get(unit[name], SHARED)]
        row[2] += 1
        if cell["type"] in flops:
            row[3] += 1

    total_cells = sum(row[2] for row in rows.values())
    total_flops = sum(row[3] for row in rows.values())
    widths = (21, 14, 8, 11)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(f"{'Module':<21} {'Instance':<14} {'Cells':>8} {'Flip-flops':>11}")
    print(rule)
    for module_name, (label, line, count, flop_count) in sorted(rows.items(), key=lambda item: item[1][1]):
        name = "Not attributed" if module_name == SHARED else f"``{module_name}``"
        print(f"{name:<21} {label:<14} {count:>8,} {flop_count:>11,}")
    print(f"{'Total':<21} {'':<14} {total_cells:>8,} {total_flops:>11,}")
    print(rule)
    print(f"macros {macros}")
    for cause, count in sorted(causes.items()):
        print(f"not attributed, {cause}: {count}")

    # Total against the synthesis's own count of every cell, macros included
    if arguments.stat:
        if not arguments.stat.is_file():
            fail(f"no statistics report at {arguments.stat}")
        text = arguments.stat.read_text()
        hierarchy = text.split("=== design hierarchy ===")
        found = re.search(rf"^\s*(\d+)\s+\S+\s+{re.escape(arguments.top)}\s*$", hierarchy[-1], re.M) \
            if len(hierarchy) > 1 else None
        if not found:
            fail(f"no design hierarchy count of {arguments.top} in {arguments.stat}")
        reported = int(found.group(1))
        if reported != total_cells + macros:
            fail(f"{total_cells} cells and {macros} macros against {reported} in {arguments.stat}")
        print(f"synthesis count {reported} = {total_cells} standard cells + {macros} macros")

    if total_cells == 0:
        fail("no standard cells counted")
    print("UNIT CENSUS PASS")


if __name__ == "__main__":
    main()
