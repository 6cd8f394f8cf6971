#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# try_liberty.py
# Early and late Liberty models against the block's own STA
# ----------------------------------------------------------------------------

import argparse
import fnmatch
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

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')

# Both sessions run the same procedure. Clock-to-output is the arrival at the output less the
# launching clock edge, earliest and latest over the transitions. A check is the requirement at
# the input against the clock pin, from the worst path of each path group: data delay less capture
# latency plus setup time, and capture latency plus hold time less data delay. Uncertainty and
# port delays cancel, and paths under set_max_delay are listed, not compared.
MEASURE = r"""
proc measure {path} {
    set out [open $path w]
    sta::find_timing_cmd 0
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        set name [get_full_name $port]
        if {[sta::is_clock_src $pin]} {
            puts $out "clock\t$name"
            continue
        }
        set value [sta::pin_case_logic_value $pin]
        if {$value in {0 1}} {
            puts $out "constant\t$name\t$value"
            continue
        }
        puts $out "input\t$name"
        set worst {}
        foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1] {
            if {[$end is_path_delay]} {
                set clock [$end target_clk]
                puts $out "bounded\t$name\t[expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]"
                continue
            }
            if {[$end is_output_delay]} {
                puts $out "through\t$name\t[get_full_name [$end pin]]"
                continue
            }
            if {![$end is_check] && ![$end is_gated_clock] && ![$end is_latch_check] && ![$end is_data_check]} continue
            set path [$end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set capture [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check setup
                set figure [expr {$data - $capture + [$end margin]}]
            } else {
                set check hold
                set figure [expr {$capture + [$end margin] - $data}]
            }
            set edge [[$end target_clk_edge] transition]
            set edge [expr {$edge eq "rise" || $edge eq "^" ? "rise" : "fall"}]
            set key [list [get_name [$end target_clk]] $edge $check]
            if {![dict exists $worst $key] || $figure > [dict get $worst $key]} {
                dict set worst $key $figure
            }
        }
        dict for {key figure} $worst {
            puts $out "check\t$name\t[join $key \t]\t[format %.4f [expr {$figure * 1e12}]]"
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        puts $out "output\t$name"
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set found {}
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} continue
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    set key [list $clock $edge $side]
                    if {[dict exists $found $key]} {
                        set time [tcl::mathfunc::$side $time [dict get $found $key]]
                    }
                    dict set found $key $time
                }
                $paths finish
            }
        }
        dict for {key time} $found {
            puts $out "arrival\t$name\t[join $key \t]\t[format %.4f [expr {$time * 1e12}]]"
        }
    }
    puts $out "done"
    close $out
}
"""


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
            if timing["kind"] == "timing":
                arcs.append((timing["attributes"].get("timing_type", "combinational"),
                             timing["attributes"].get("related_pin")))
        pins[group["arguments"][0]] = {
            "direction": group["attributes"].get("direction", direction),
            "arcs": sorted(arcs),
        }

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add_pin(group, None)
        elif group["kind"] == "bus":
            name = group["arguments"][0]
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise LibertyError(f"{library_path}: bus {name} has no type")
            buses[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]), group["attributes"].get("direction"))
            for member in group["groups"]:
                if member["kind"] == "pin":
                    add_pin(member, group["attributes"].get("direction"))
    return library["arguments"][0], pins, buses


# ----------------------------------------------------------------------------
# Sessions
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


def run_sta(script_path, log_path, threads):
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script_path],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        errors = [line.rstrip() for line in log if line.startswith("Error")]
    if status != 0 or errors:
        raise LibertyError(f"sta ended with status {status} ({log_path}): " + "; ".join(errors[:5]))


def read_figures(path):
    figures = {"ports": {}, "clock": set(), "constant": {}, "bounded": {}, "through": {}, "arcs": {}}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[-1] != "done":
        raise LibertyError(f"{path} is incomplete")
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("input", "output") and len(fields) == 2:
                figures["ports"][fields[1]] = kind
            elif kind == "clock" and len(fields) == 2:
                figures["clock"].add(fields[1])
            elif kind == "constant" and len(fields) == 3:
                figures["constant"][fields[1]] = fields[2]
            elif kind in ("bounded", "through") and len(fields) == 3:
                figures[kind].setdefault(fields[1], set()).add(fields[2])
            elif kind == "check" and len(fields) == 6:
                figures["arcs"][(fields[1], fields[4], fields[2], fields[3])] = float(fields[5])
            elif kind == "arrival" and len(fields) == 6:
                check = "clock-to-output " + fields[4]
                figures["arcs"][(fields[1], check, fields[2], fields[3])] = float(fields[5])
            else:
                raise ValueError(kind)
        except ValueError:
            raise LibertyError(f"{path}: cannot read the line '{line}'")
    return figures


# The reference pins are the block's own registers, which the wrapper does not have. Port delays
# cancel in every figure, so they stay, counted from the clock edge. The shift constraints' don't-care
# values on the clock gates' test enables are inside the model already.
def port_constraints(sdc_text):
    text = sdc_text.replace("\\\n", " ")
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    commands = [line for line in text.splitlines()
                if not line.lstrip().startswith(("#", "set_logic_dc"))]
    if any("-reference_pin" in line or "get_pins" in line for line in commands):
        raise LibertyError("the constraints name pins inside the block that the wrapper cannot hold")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--early", required=True, help="early model, min arcs (read_liberty -min)")
    parser.add_argument("--late", required=True, help="late model, max arcs (read_liberty -max)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="sign-off parasitics of the corner")
    parser.add_argument("--sdc", required=True, help="handed-off constraints of the mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-arc", nargs="*", default=[], dest="no_arc",
                        help="signal ports, or glob patterns, known to have no arc in this mode")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--cell", default="cqi_engine")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    failures = []

    try:
        early_name, early_pins, buses = model_pins(options.early, options.cell)
        late_name, late_pins, _ = model_pins(options.late, options.cell)
        libraries = kit_libraries(options.platform, options.corner)
        with open(options.sdc) as source:
            sdc_text = source.read()
        port_sdc = port_constraints(sdc_text)
    except (OSError, LibertyError) as error:
        sys.exit(f"try_liberty: {error}")

    # ------------------------------------------------------------------------
    # The two models
    # ------------------------------------------------------------------------

    # OpenSTA pairs the cells of a -min and a -max library arc by arc, so both must list the
    # same pins and arcs
    for name in sorted(set(early_pins) | set(late_pins)):
        early = early_pins.get(name)
        late = late_pins.get(name)
        if early is None or late is None:
            failures.append(f"{name}: pin in only one of the early and late models")
        elif early != late:
            failures.append(f"{name}: the early and late models differ in direction or arcs")

    # ------------------------------------------------------------------------
    # Wrapper netlist with the block as one cell
    # ------------------------------------------------------------------------

    ports = []
    declarations = []
    for name, (bit_from, bit_to, direction) in sorted(buses.items()):
        ports.append(name)
        declarations.append(f"  {direction} [{bit_from}:{bit_to}] {name};")
    for name, pin in sorted(late_pins.items()):
        if "[" not in name:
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

    read_kit = "\n".join(f"read_liberty {path}" for path in libraries)
    block_figures = os.path.join(options.work, "block.tsv")
    model_figures = os.path.join(options.work, "model.tsv")

    # Without the reference pins no port path shares a clock path with its capture, so the worst
    # slack of a path group is also its worst requirement. A load that the constraints set after
    # the parasitics is timed wrongly, so the SPEF comes last.
    block_sdc_path = os.path.join(options.work, "block.sdc")
    with open(block_sdc_path, "w") as copy:
        copy.write(port_sdc)
    block_script = os.path.join(options.work, "block.tcl")
    with open(block_script, "w") as script:
        script.write(f"{read_kit}\nread_verilog {options.netlist}\nlink_design {options.cell}\n")
        script.write(f"read_sdc {block_sdc_path}\nread_spef {options.spef}\n")
        script.write(MEASURE + f"measure {block_figures}\n")

    # As the chip reads the views: early and late models for min and max, the block's drivers,
    # loads and derates, and no derate on the block's own arcs, which already carry them
    wrapper_sdc_path = os.path.join(options.work, "wrapper.sdc")
    with open(wrapper_sdc_path, "w") as copy:
        copy.write(re.sub(r"^current_design .*$", "", port_sdc, flags=re.M))
        copy.write(f"\nset_timing_derate -early 1.0 -cell_delay [get_lib_cells {{{early_name}/{options.cell} {late_name}/{options.cell}}}]\n")
        copy.write(f"set_timing_derate -late 1.0 -cell_delay [get_lib_cells {{{early_name}/{options.cell} {late_name}/{options.cell}}}]\n")
        copy.write(f"set_timing_derate -early 1.0 -cell_check [get_lib_cells {{{early_name}/{options.cell} {late_name}/{options.cell}}}]\n")
        copy.write(f"set_timing_derate -late 1.0 -cell_check [get_lib_cells {{{early_name}/{options.cell} {late_name}/{options.cell}}}]\n")
    model_script = os.path.join(options.work, "model.tcl")
    with open(model_script, "w") as script:
        script.write(f"{read_kit}\nread_liberty -min {options.early}\nread_liberty -max {options.late}\n")
        script.write(f"read_verilog {wrapper}\nlink_design {options.cell}_wrapper\nread_sdc {wrapper_sdc_path}\n")
        script.write(MEASURE + f"measure {model_figures}\n")

    try:
        run_sta(block_script, os.path.join(options.work, "block.log"), options.threads)
        run_sta(model_script, os.path.join(options.work, "model.log"), options.threads)
        block = read_figures(block_figures)
        model = read_figures(model_figures)
    except (OSError, LibertyError) as error:
        for line in failures:
            print(f"FAIL {line}")
        sys.exit(f"try_liberty: {error}")

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    # A name with a bit index is taken as it stands, since brackets are a class in a pattern
    def matches(port, pattern):
        return port == pattern or fnmatch.fnmatchcase(port, pattern)

    def listed(port):
        return any(matches(port, pattern) for pattern in options.no_arc)

    rows = []
    notes = []
    for port, direction in sorted(block["ports"].items()):
        if model["ports"].get(port) != direction:
            failures.append(f"{port}: {direction} of the block, not of the model")
            continue
        for target in block["through"].get(port, ()):
            failures.append(f"{port}: reaches {target} without a register, which no arc compared here holds")
        block_arcs = {key: value for key, value in block["arcs"].items() if key[0] == port}
        model_arcs = {key: value for key, value in model["arcs"].items() if key[0] == port}
        if not block_arcs:
            bounded = block["bounded"].get(port)
            reason = f"bounded by set_max_delay only ({', '.join(sorted(bounded))})" if bounded else "no clocked path"
            if listed(port):
                notes.append(f"NO ARC {port}: {reason}, listed")
            else:
                failures.append(f"{port}: no arc in the block's timing or the model ({reason})")
            if model_arcs:
                notes.append(f"EXTRA {port}: the model has {len(model_arcs)} arcs the block does not time")
            continue
        if listed(port):
            failures.append(f"{port}: listed as having no arc, but the block times it")
        for key, block_value in sorted(block_arcs.items()):
            _, arc, clock, edge = key
            model_value = model_arcs.get(key)
            label = f"{arc} ({clock} {edge})"
            if model_value is None:
                failures.append(f"{port}: {label} missing from the model")
                rows.append((port, label, None, block_value, "MISSING"))
                continue
            # Optimistic is a later earliest output, an earlier latest output, or a smaller
            # setup or hold requirement
            if arc == "clock-to-output min":
                excess = model_value - block_value
            else:
                excess = block_value - model_value
            verdict = "ok"
            if excess > options.tolerance:
                verdict = "FAIL"
                failures.append(f"{port}: {label} optimistic by {excess:.1f} ps "
                                f"(model {model_value:.1f}, block {block_value:.1f})")
            rows.append((port, label, model_value, block_value, verdict))
        for key in sorted(set(model_arcs) - set(block_arcs)):
            notes.append(f"EXTRA {port}: {key[1]} ({key[2]} {key[3]}) in the model only")
    for port in sorted(set(model["ports"]) - set(block["ports"])):
        failures.append(f"{port}: a port of the model, not of the block")
    for pattern in options.no_arc:
        if not any(matches(port, pattern) for port in block["ports"]):
            failures.append(f"{pattern}: listed as having no arc, but matches no signal port of the block")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"mode {options.mode}, corner {options.corner}; models {options.early}, {options.late}; "
          f"block STA on {options.spef}; times in ps; difference is model less block")
    print(f"{'port':<16} {'arc':<40} {'model':>9} {'block':>9} {'diff':>8}  verdict")
    for port, label, model_value, block_value, verdict in rows:
        model_text = "-" if model_value is None else f"{model_value:.1f}"
        difference = "-" if model_value is None else f"{model_value - block_value:+.1f}"
        print(f"{port:<16} {label:<40} {model_text:>9} {block_value:9.1f} {difference:>8}  {verdict}")
    for line in notes:
        print(line)
    print(f"clocks: {', '.join(sorted(block['clock']))}; constants: "
          + ", ".join(f"{port}={value}" for port, value in sorted(block["constant"].items())))

    compared = sum(1 for row in rows if row[2] is not None)
    margins = [(row[2] - row[3]) * (-1 if row[1].startswith("clock-to-output min") else 1)
               for row in rows if row[2] is not None]
    if margins:
        print(f"{compared} arcs compared; the model is pessimistic by at most {max(margins):.1f} ps "
              f"and optimistic by at most {max(0.0, -min(margins)):.1f} ps")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        sys.exit(f"try_liberty: {options.mode} {options.corner}: {len(failures)} failures")
    print(f"try_liberty: {options.mode} {options.corner}: PASS, {compared} arcs within {options.tolerance} ps or pessimistic")


if __name__ == "__main__":
    main()
