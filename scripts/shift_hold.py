#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_hold.py
# Worst shift hold paths with their clock arcs
# ----------------------------------------------------------------------------

# Each source is timed in openroad sessions of its own, one corner a session
# (scripts/shift_hold.tcl), on the netlist and a sign-off run's parasitics:
#   hand-off   the written SDC of the mode and corner (HANDOFF_DIR/cqi_engine_MODE_CORNER.sdc)
#   dc         constraints/MODE.sdc with the clock gates' SE pins declared don't-care before it is
#              read, as make sdc-compare reads it
#   dc-late    the same with the don't-care declared after the file is read (release 1.2)
#   held       constraints/MODE.sdc as read in plain OpenSTA, SE held at 1 by scan_en
# For each path the table gives the slack, the start and end, each clock gate on the launch and on
# the capture clock path with the edge it passes and the arc that edge took (by its edge and
# delay, against the gate's arcs from report_dcalc), and the clock arrival at the launch and
# capture pins. For a port, the reference pin of its budget and that pin's arrival against the
# mean of the clock's registers at the corner.
#
# Usage: shift_hold.py --netlist V --spef-dir DIR --handoff-dir DIR --work DIR
#                      [--mode shift] [--count FF=20,SS=5] [--sources hand-off,dc,held]

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

GATE = "ICGx1_ASAP7_75t_R"
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
CLOCK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
DCALC_ARC = re.compile(r"^CLK ([\^v]) -> GCLK ([\^v])")


class Failure(Exception):
    pass


def run_session(source, corner, count, options):
    log_path = os.path.join(options.work, f"{options.mode}_{corner}_{source}.log")
    environment = dict(os.environ,
                       SH_CORNER=corner, SH_MODE=options.mode, SH_COUNT=str(count),
                       SH_NETLIST=os.path.abspath(options.netlist),
                       SH_SPEF=os.path.abspath(os.path.join(options.spef_dir, f"{corner}.spef")))
    if options.focus:
        environment["SH_FOCUS"] = " ".join(options.focus.split(","))
    if source == "hand-off":
        environment["SH_SDC"] = os.path.abspath(os.path.join(options.handoff_dir,
                                                             f"cqi_engine_{options.mode}_{corner.lower()}.sdc"))
    else:
        environment["SH_SDC"] = "committed"
        environment["SH_SE"] = source
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/shift_hold.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"{source} {corner}: openroad status {status}, see {log_path}")
    return log_path


# ----------------------------------------------------------------------------
# Reading a session
# ----------------------------------------------------------------------------

def read_dcalc(lines):
    """{(gate, side): [(from_edge, to_edge, condition, delay)]} from the report_dcalc blocks"""
    arcs = {}
    key = None
    arc = None
    for line in lines:
        if line.startswith("dcalc begin "):
            _, _, gate, side = line.split()
            key = (gate, side)
            arcs[key] = []
            continue
        if line.startswith("dcalc end"):
            key = None
            continue
        if key is None:
            continue
        match = DCALC_ARC.match(line.strip())
        if match:
            arc = {"from": match.group(1), "to": match.group(2), "when": "", "delay": None}
            arcs[key].append(arc)
            continue
        stripped = line.strip()
        if arc is not None and stripped.startswith("When:"):
            arc["when"] = stripped[len("When:"):].strip()
        elif arc is not None and stripped.startswith("Delay ="):
            arc["delay"] = float(stripped.split("=")[1].split()[0])
    return arcs


def clock_part(lines, clock_pin):
    """The clock network lines up to and including the register's clock pin, and its arrival"""
    gates = []
    arrival = None
    previous = None
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        increment, time, edge, pin, cell = match.groups()
        if cell == GATE and pin.endswith("/GCLK"):
            gates.append({"gate": pin[:-len("/GCLK")], "edge": "rise" if edge == "^" else "fall",
                          "delay": float(increment) + (previous if previous is not None else 0.0)})
        if cell == GATE and pin.endswith("/CLK"):
            previous = 0.0
        if pin == clock_pin:
            arrival = float(time)
            break
    return gates, arrival


def read_paths(lines):
    paths = []
    inside = False
    block = []
    blocks = []
    for line in lines:
        if line.startswith("paths begin"):
            inside = True
            continue
        if line.startswith("paths end"):
            inside = False
            if block:
                blocks.append(block)
            block = []
            continue
        if not inside:
            continue
        if line.startswith("Startpoint:"):
            if block:
                blocks.append(block)
            block = [line]
        elif block:
            block.append(line)
    for block in blocks:
        text = "\n".join(block)
        start = re.search(r"^Startpoint: (\S+)(?:\s+\(([^)]*)\))?", text, re.M)
        end = re.search(r"^Endpoint: (\S+)(?:\s+\(([^)]*)\))?", text, re.M)
        group = re.search(r"^Path Group: (\S+)", text, re.M)
        slack = None
        for line in block:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if not (start and end and group) or slack is None:
            raise Failure("a path report without its startpoint, endpoint, group or slack:\n" + text[:400])
        # The data arrival section ends at 'data arrival time'; the capture section follows
        split = next((i for i, line in enumerate(block) if "data arrival time" in line), None)
        if split is None:
            raise Failure("a path report without its data arrival time:\n" + text[:400])
        launch_lines = block[:split]
        capture_lines = block[split + 1:]
        start_name, start_kind = start.group(1), start.group(2) or ""
        end_name, end_kind = end.group(1), end.group(2) or ""
        launch_pin = start_name + "/CLK" if "flip-flop" in start_kind or "latch" in start_kind else None
        capture_pin = end_name + "/CLK" if "flip-flop" in end_kind or "latch" in end_kind else None
        launch_gates, launch_arrival = clock_part(launch_lines, launch_pin)
        capture_gates, capture_arrival = clock_part(capture_lines, capture_pin)
        # A port's budget counts from its reference pin: the last clock pin of that clock part
        references = []
        for part in (launch_lines, capture_lines):
            pins = [LINE.match(l).groups() for l in part if LINE.match(l)]
            clock_pins = [p for p in pins if p[3].endswith("/CLK") and p[4] != GATE]
            references.append(clock_pins[0] if clock_pins else None)
        path = {"slack": slack, "group": group.group(1), "start": start_name, "start_kind": start_kind,
                "end": end_name, "end_kind": end_kind,
                "launch_gates": launch_gates, "capture_gates": capture_gates,
                "launch_arrival": launch_arrival, "capture_arrival": capture_arrival}
        if launch_pin is None and references[0]:
            path["launch_reference"] = references[0][3]
            path["launch_arrival"] = float(references[0][1])
        if capture_pin is None and references[1]:
            path["capture_reference"] = references[1][3]
            path["capture_arrival"] = float(references[1][1])
        paths.append(path)
    return paths


def name_arc(gate_step, arcs, side):
    """The arc a clock path took through a gate: its edge and the arc whose delay it matches"""
    candidates = [a for a in arcs.get((gate_step["gate"], side), []) if
                  (a["to"] == "^") == (gate_step["edge"] == "rise")]
    if not candidates:
        return "no such arc in report_dcalc"
    best = min(candidates, key=lambda a: abs((a["delay"] or 0.0) - gate_step["delay"]))
    kind = f"conditional ({best['when']})" if best["when"] else "unconditional"
    return f"{gate_step['edge']}, {kind}"


def read_session(log_path):
    with open(log_path) as source:
        lines = source.read().splitlines()
    means = {}
    arrivals = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "mean" and len(words) == 5:
            means[(words[1], words[2])] = (None if words[3] == "-" else float(words[3]), int(words[4]))
        elif words[0] == "arrival" and len(words) == 6:
            arrivals.setdefault(words[1], {})[words[4]] = float(words[5])
    if not any(line.startswith("figures:") for line in lines):
        raise Failure(f"{log_path}: the session did not reach its figures line")
    # A focus port's path may also be among the worst
    paths = []
    for path in read_paths(lines):
        if not any((p["start"], p["end"], p["slack"]) == (path["start"], path["end"], path["slack"]) for p in paths):
            paths.append(path)
    return {"means": means, "arrivals": arrivals, "paths": paths, "arcs": read_dcalc(lines)}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def describe(result, count, focus):
    rows = []
    worst = {}
    for path in result["paths"]:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]:
            worst[path["group"]] = path["slack"]
    rows.append("   worst hold by path group: " + ", ".join(f"{g} {s:+.3f} ps" for g, s in sorted(worst.items())))
    for name in focus:
        ends = [p for p in result["paths"] if p["end"] == name]
        if ends:
            path = min(ends, key=lambda p: p["slack"])
            rows.append(f"   {name}: {path['slack']:+.3f} ps from {path['start']}, launch clock at "
                        f"{path['launch_arrival']:.3f} ps, reference {path.get('capture_reference', '-')} at "
                        f"{path['capture_arrival']:.3f} ps")
        else:
            rows.append(f"   {name}: no hold path found")
    paths = sorted(result["paths"], key=lambda p: p["slack"])[:count]
    for number, path in enumerate(paths, 1):
        rows.append(f"{number:2d} {path['slack']:+8.3f} ps  {path['group']}  {path['start']} -> {path['end']}")
        for role in ("launch", "capture"):
            gates = path[f"{role}_gates"]
            arcs = "; ".join(f"{g['gate']} {name_arc(g, result['arcs'], 'min' if role == 'launch' else 'max')}"
                             for g in gates) or "no clock gate"
            arrival = path[f"{role}_arrival"]
            arrival_text = "-" if arrival is None else f"{arrival:.3f} ps"
            rows.append(f"     {role:7s} clock at {arrival_text}; {arcs}")
            reference = path.get(f"{role}_reference")
            if reference:
                rows.append(f"     {role:7s} reference pin {reference}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--handoff-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--count", default="FF=20,SS=5")
    parser.add_argument("--sources", default="hand-off,dc,held")
    parser.add_argument("--focus", default="scan_out[3]", help="ports whose worst path is always given")
    parser.add_argument("--jobs", type=int, default=6)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    counts = dict((c.split("=")[0], int(c.split("=")[1])) for c in options.count.split(","))
    sources = options.sources.split(",")

    jobs = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for source in sources:
            for corner, count in counts.items():
                jobs[(source, corner)] = pool.submit(run_session, source, corner, count, options)
    results = {}
    for key, job in jobs.items():
        try:
            results[key] = read_session(job.result())
        except Failure as error:
            failures.append(str(error))
    for (source, corner), result in sorted(results.items()):
        print(f"== {options.mode} {corner} under {source}")
        for (label, clock), (mean, registers) in sorted(result["means"].items()):
            print(f"   mean clock arrival ({label}) {clock}: "
                  f"{'-' if mean is None else f'{mean:.3f} ps'} over {registers} register clock pins")
        for pin, sides in sorted(result["arrivals"].items()):
            print(f"   reference {pin}: early {sides.get('min', float('nan')):.3f} ps, "
                  f"late {sides.get('max', float('nan')):.3f} ps")
        for row in describe(result, counts[corner], options.focus.split(",") if options.focus else []):
            print(row)
    with open(os.path.join(options.work, "paths.json"), "w") as out:
        json.dump({f"{s} {c}": {"means": {f"{k[0]} {k[1]}": v for k, v in r["means"].items()},
                                 "arrivals": r["arrivals"], "paths": r["paths"]}
                   for (s, c), r in results.items()}, out, indent=1)
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
