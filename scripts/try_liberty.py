#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# try_liberty.py
# Block Liberty model against the block's own STA
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

# The kit's releases of each library, as flow/setup.tcl lists them
VT_TAGS = ["L", "R", "SL"]
LIBRARIES = [
    ("AO", "211120.lib.gz"),
    ("INVBUF", "220122.lib.gz"),
    ("OA", "211120.lib.gz"),
    ("SIMPLE", "211120.lib.gz"),
    ("SEQ", "220123.lib"),
]
MACROS = ["fakeram_256x128.lib", "fakeram_256x64.lib"]

# One input and one output of each interface, and the scan pair of the ctl_clk chain
DEFAULT_PORTS = [
    "ch_tvalid", "ch_tdata[0]", "ch_tready",
    "rpt_ready", "rpt_valid",
    "reg_req", "reg_wdata[0]", "reg_ack", "reg_rdata[0]",
    "scan_in[0]", "scan_out[0]", "scan_in[15]", "scan_out[15]",
]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise LibertyError(f"unexpected end after {name}")
            if tokens[position] == ":":
                position += 1
                body["attributes"][name] = unquote(tokens[position])
                position += 1
                # write_timing_model leaves some simple attributes without their semicolon
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    child["kind"] = name
                    child["arguments"] = values
                    body["groups"].append(child)
                else:
                    body["attributes"].setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"cannot read the statement at {name} {tokens[position]}")
        return body

    top = group_body()
    if position != len(tokens):
        raise LibertyError("unbalanced braces")
    return top["groups"]


def model_pins(library_path, cell_name):
    with open(library_path) as source:
        groups = liberty_groups(source.read())
    libraries = [group for group in groups if group["kind"] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{library_path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    types = {group["arguments"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{library_path}: no cell {cell_name}")

    pins = {}
    buses = {}

    def add_pin(group, direction):
        arcs = []
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            related = timing["attributes"].get("related_pin")
            kind = timing["attributes"].get("timing_type", "combinational")
            arcs.append((kind, related))
        pins[group["arguments"][0]] = {
            "direction": group["attributes"].get("direction", direction),
            "clock": group["attributes"].get("clock") == "true",
            "arcs": arcs,
        }

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add_pin(group, None)
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise LibertyError(f"bus {name} has no type")
            buses[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]), group["attributes"].get("direction"))
            for member in group["groups"]:
                if member["kind"] == "pin":
                    add_pin(member, group["attributes"].get("direction"))
    return pins, buses


# ----------------------------------------------------------------------------
# Constraints read from the handed-off SDC
# ----------------------------------------------------------------------------

def sdc_context(sdc_path):
    with open(sdc_path) as source:
        text = source.read()
    clocks = {}
    for match in re.finditer(r"^create_clock -name (\S+) -period (\S+)\s.*\[get_ports \{?([^}\]]+)\}?\]", text, re.M):
        clocks[match.group(3).strip()] = (match.group(1), float(match.group(2)))
    loads = {}
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", text, re.M):
        for port in match.group(2).split():
            loads[port] = float(match.group(1))
    if not clocks:
        raise LibertyError(f"{sdc_path}: no create_clock on a port")
    return clocks, loads


# ----------------------------------------------------------------------------
# STA sessions
# ----------------------------------------------------------------------------

def kit_libraries(platform, corner):
    paths = []
    for tag in VT_TAGS:
        for kind, release in LIBRARIES:
            paths.append(f"{platform}/lib/NLDM/asap7sc7p5t_{kind}_{tag}VT_{corner}_nldm_{release}")
    paths += [f"{platform}/lib/NLDM/{name}" for name in MACROS]
    for path in paths:
        if not os.path.isfile(path):
            raise LibertyError(f"kit library {path} is missing")
    return paths


def tcl_port(name):
    return "[get_ports {" + name + "}]"


def run_sta(script_path, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script_path],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        errors = [line.rstrip() for line in log if line.startswith("Error")]
    if status != 0 or errors:
        raise LibertyError(f"sta ended with status {status} ({log_path}): " + "; ".join(errors[:5]))


def report_lines(checks, work, prefix):
    lines = []
    for index, (port, arc, _) in enumerate(checks):
        direction = "-from" if arc in ("setup", "hold") else "-to"
        side = "max" if arc in ("setup", "clock-to-output max") else "min"
        path = os.path.join(work, f"{prefix}_{index:02d}.json")
        lines.append(f"report_checks {direction} {tcl_port(port)} -path_delay {side} -format json > {path}")
    return lines


def figure(path, arc):
    try:
        with open(path) as source:
            text = source.read()
        # Warnings that the report raises land in the same file, ahead of the JSON
        report = json.loads(text[text.index("{"):])
        check = report["checks"][0]
        arrival = check["data_arrival_time"]
        if arc in ("setup", "hold"):
            start = check["source_path"][0]["arrival"]
            capture = check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"]
            margin = check["margin"]
            data = arrival - start
            value = data - capture + margin if arc == "setup" else capture + margin - data
        else:
            launch = check.get("source_clock_path") or check["source_path"]
            value = arrival - launch[0]["arrival"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise LibertyError(f"{path}: no {arc} figure ({type(error).__name__}: {error})")
    return value * 1e12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--lib", required=True, help="the block's Liberty model of that corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the handed-off func constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--ports", nargs="+", default=DEFAULT_PORTS)
    parser.add_argument("--without-derates-and-drivers", action="store_true", dest="plain",
                        help="block STA on a copy of the SDC without set_timing_derate and set_driving_cell, "
                             "as the model is made")
    parser.add_argument("--cell", default="cqi_engine")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    try:
        pins, buses = model_pins(options.lib, options.cell)
        clocks, loads = sdc_context(options.sdc)
        libraries = kit_libraries(options.platform, options.corner)
    except (OSError, LibertyError) as error:
        sys.exit(f"try_liberty: {error}")

    # ------------------------------------------------------------------------
    # Ports and arcs named in the model
    # ------------------------------------------------------------------------

    missing = []
    checks = []
    for port in options.ports:
        pin = pins.get(port)
        if pin is None:
            missing.append(f"{port}: not a pin of {options.cell} in {options.lib}")
            continue
        wanted = ["setup_rising", "hold_rising"] if pin["direction"] == "input" else ["rising_edge"]
        for kind in wanted:
            related = [clock for arc_kind, clock in pin["arcs"] if arc_kind == kind and clock in clocks]
            if not related:
                missing.append(f"{port}: no {kind} arc from a clock of the SDC")
                continue
            clock = related[0]
            if kind == "rising_edge":
                checks.append((port, "clock-to-output max", clock))
                checks.append((port, "clock-to-output min", clock))
            else:
                checks.append((port, kind.split("_")[0], clock))
    if missing:
        for line in missing:
            print(f"MISSING {line}")
        sys.exit(f"try_liberty: {len(missing)} ports or arcs missing from the model")

    # ------------------------------------------------------------------------
    # Wrapper netlist with the block as one cell
    # ------------------------------------------------------------------------

    ports = []
    declarations = []
    for name, (bit_from, bit_to, direction) in sorted(buses.items()):
        ports.append(name)
        declarations.append(f"  {direction} [{bit_from}:{bit_to}] {name};")
    for name, pin in sorted(pins.items()):
        if "[" in name:
            continue
        ports.append(name)
        declarations.append(f"  {pin['direction']} {name};")
    wrapper = os.path.join(options.work, "wrapper.v")
    with open(wrapper, "w") as netlist:
        netlist.write(f"// Generated by scripts/try_liberty.py\nmodule {options.cell}_wrapper ({', '.join(ports)});\n")
        netlist.write("\n".join(declarations) + "\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        netlist.write(f"  {options.cell} u_block ({connections});\nendmodule\n")

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------

    read_libraries = [f"define_corners {options.corner}"]
    read_libraries += [f"read_liberty {path}" for path in libraries]

    block_sdc = options.sdc
    if options.plain:
        block_sdc = os.path.join(options.work, "block_plain.sdc")
        with open(options.sdc) as source, open(block_sdc, "w") as copy:
            for line in source:
                if not line.startswith(("set_timing_derate", "set_driving_cell")):
                    copy.write(line)

    block_script = os.path.join(options.work, "block.tcl")
    with open(block_script, "w") as script:
        script.write("\n".join(read_libraries) + "\n")
        script.write(f"read_verilog {options.netlist}\nlink_design {options.cell}\n")
        script.write(f"read_spef {options.spef}\nread_sdc {block_sdc}\n")
        script.write("\n".join(report_lines(checks, options.work, "block")) + "\n")

    model_script = os.path.join(options.work, "model.tcl")
    with open(model_script, "w") as script:
        script.write("\n".join(read_libraries) + "\n")
        script.write(f"read_liberty {options.lib}\nread_verilog {wrapper}\nlink_design {options.cell}_wrapper\n")
        for port, (clock, period) in sorted(clocks.items()):
            script.write(f"create_clock -name {clock} -period {period} {tcl_port(port)}\n")
        # With ideal clocks, OpenSTA takes the model's clock tree path as ideal too, and the
        # clock-to-output comes out short by the block's insertion delay
        script.write("set_propagated_clock [all_clocks]\n")
        for port, arc, clock in checks:
            name = clocks[clock][0]
            if arc in ("setup", "hold"):
                script.write(f"set_input_delay 0 -clock {name} {tcl_port(port)}\n")
            elif arc == "clock-to-output max":
                script.write(f"set_output_delay 0 -clock {name} {tcl_port(port)}\n")
                if port not in loads:
                    sys.exit(f"try_liberty: the SDC sets no load on {port}")
                script.write(f"set_load {loads[port]} {tcl_port(port)}\n")
        script.write("\n".join(report_lines(checks, options.work, "model")) + "\n")

    try:
        run_sta(block_script, os.path.join(options.work, "block.log"))
        run_sta(model_script, os.path.join(options.work, "model.log"))
    except LibertyError as error:
        sys.exit(f"try_liberty: {error}")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    failures = []
    rows = []
    for index, (port, arc, clock) in enumerate(checks):
        values = []
        for prefix in ("model", "block"):
            try:
                values.append(figure(os.path.join(options.work, f"{prefix}_{index:02d}.json"), arc))
            except LibertyError as error:
                failures.append(str(error))
                values.append(None)
        rows.append((port, f"{arc} ({clocks[clock][0]})", *values))

    plain = " without derates and driving cells" if options.plain else ""
    print(f"corner {options.corner}; model {options.lib}; block STA on {options.spef}{plain}; times in ps")
    print(f"{'port':<14} {'arc':<30} {'model':>9} {'block STA':>10} {'difference':>11}")
    for port, arc, model, block in rows:
        if model is None or block is None:
            print(f"{port:<14} {arc:<30} {'-':>9} {'-':>10} {'-':>11}")
        else:
            print(f"{port:<14} {arc:<30} {model:9.1f} {block:10.1f} {model - block:+11.1f}")
    if failures:
        for line in failures:
            print(f"UNREAD {line}")
        sys.exit(f"try_liberty: {len(failures)} figures could not be read")


if __name__ == "__main__":
    main()
