#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_sdc.py
# Hand-off SDC against the committed constraints, per mode and corner
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# Each hand-off file, one a mode and corner, refers each port budget to the register whose clock
# arrival, midway between early and late, is nearest that corner's mean; the committed constraints
# take the same pin in a session of one corner. Two equally near registers can still differ in
# early and late latency. 2 ps is a quarter of the smallest clock uncertainty (8 ps hold), so
# budgets within it leave the chip's margins as sign-off set them. An edited budget, a lost
# exception or a dropped derate moves some figure by more.
TOLERANCE = 2.0

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
SIDES = ["committed", "hand-off"]

PORT = re.compile(r"^port (\S+) (arrival|required|clock|constant[01]) (\S+) (\S+)$")
GROUP = re.compile(r"^group (\S+) (\S+) (.+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class SessionError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(mode, corner, side, options):
    log_path = os.path.join(options.work, f"{mode}_{corner}_{side}.log")
    environment = dict(os.environ,
                       COMPARE_MODE=mode, COMPARE_CORNER=corner,
                       COMPARE_SDC="committed" if side == "committed"
                       else os.path.abspath(os.path.join(options.handoff_dir, f"cqi_engine_{mode}_{corner.lower()}.sdc")),
                       COMPARE_NETLIST=os.path.abspath(os.path.join(options.handoff_dir, "cqi_engine.v")),
                       COMPARE_SPEF=os.path.abspath(os.path.join(options.spef_dir, f"{corner}.spef")))
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(options.session_threads),
                                 "scripts/compare_sdc.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return log_path, status, time.monotonic() - started


# Figures of one session: {port: (kind, max, min)} and {group: (setup, hold)}, times in ps or None
def read_figures(log_path, status):
    ports = {}
    groups = {}
    finished = False
    errors = []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith(("Error", "[ERROR")) or "STA-0527" in line:
                errors.append(line)
            elif line.startswith("port "):
                match = PORT.match(line)
                if not match or not all(NUMBER.match(value) or value == "-" for value in match.group(3, 4)):
                    raise SessionError(f"{log_path}: unparsed line '{line}'")
                name, kind, late, early = match.groups()
                ports[name] = (kind, to_time(late), to_time(early))
            elif line.startswith("group "):
                match = GROUP.match(line)
                if not match or not all(NUMBER.match(value) or value == "-" for value in match.group(1, 2)):
                    raise SessionError(f"{log_path}: unparsed line '{line}'")
                setup, hold, name = match.groups()
                groups[name] = (to_time(setup), to_time(hold))
            elif line.startswith("figures: "):
                finished = True
    if status != 0 or errors:
        raise SessionError(f"{log_path}: status {status}; " + "; ".join(errors[:3]))
    if not finished:
        raise SessionError(f"{log_path}: the session ended before its last figures")
    if not any(late is not None for _, late, _ in ports.values()):
        raise SessionError(f"{log_path}: no port budget")
    if not any(setup is not None for setup, _ in groups.values()):
        raise SessionError(f"{log_path}: no path group slack")
    return ports, groups


def to_time(value):
    return None if value == "-" else float(value)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def interface(port):
    return re.sub(r"_.*$", "_*", re.sub(r"\[\d+\]$", "", port))


# Difference of two figures, or a miss where only one side has the figure. Misses of one kind on
# one interface share a heading, so that the terminal lists each kind once.
def difference(label, heading, committed, handoff, misses):
    if committed is None and handoff is None:
        return None
    if committed is None or handoff is None:
        side = "committed" if committed is None else "hand-off"
        misses.append((f"{heading} no figure under the {side} SDC", f"{label}: no figure under the {side} SDC"))
        return None
    gap = handoff - committed
    if abs(gap) > TOLERANCE:
        misses.append((f"{heading} over {TOLERANCE} ps",
                       f"{label}: committed {committed:.3f}, hand-off {handoff:.3f} ({gap:+.3f} ps)"))
    return gap


def miss(misses, text):
    misses.append((text, text))


def compare(mode, corner, committed, handoff, misses):
    committed_ports, committed_groups = committed
    handoff_ports, handoff_groups = handoff
    interfaces = {}
    for port in sorted(set(committed_ports) | set(handoff_ports)):
        label = f"{mode} {corner} {port}"
        if port not in committed_ports or port not in handoff_ports:
            side = "committed" if port not in committed_ports else "hand-off"
            miss(misses, f"{label}: missing from the {side} session")
            continue
        kind, committed_late, committed_early = committed_ports[port]
        handoff_kind, handoff_late, handoff_early = handoff_ports[port]
        if kind != handoff_kind:
            miss(misses, f"{label}: {kind} under the committed SDC, {handoff_kind} under the hand-off SDC")
            continue
        if kind not in ("arrival", "required"):
            continue
        heading = f"{mode} {corner} {interface(port)} {kind}"
        late = difference(f"{label} {kind} max", f"{heading} max", committed_late, handoff_late, misses)
        early = difference(f"{label} {kind} min", f"{heading} min", committed_early, handoff_early, misses)
        row = interfaces.setdefault((interface(port), kind),
                                    {"ports": 0, "max": None, "min": None, "committed": None, "hand-off": None})
        row["ports"] += 1
        for key, gap in (("max", late), ("min", early)):
            if gap is not None and (row[key] is None or abs(gap) > abs(row[key])):
                row[key] = gap
        for key, value in (("committed", committed_late), ("hand-off", handoff_late)):
            if value is not None and (row[key] is None or value > row[key]):
                row[key] = value

    groups = {}
    for group in sorted(set(committed_groups) | set(handoff_groups)):
        label = f"{mode} {corner} group {group}"
        if group not in committed_groups or group not in handoff_groups:
            side = "committed" if group not in committed_groups else "hand-off"
            miss(misses, f"{label}: missing from the {side} session")
            continue
        difference(f"{label} setup", f"{label} setup", committed_groups[group][0], handoff_groups[group][0], misses)
        difference(f"{label} hold", f"{label} hold", committed_groups[group][1], handoff_groups[group][1], misses)
        groups[group] = (committed_groups[group], handoff_groups[group])
    return interfaces, groups


def figure(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff-dir", required=True, dest="handoff_dir")
    parser.add_argument("--spef-dir", required=True, dest="spef_dir", help="parasitics of a sign-off run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4, help="for all sessions together")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    options = parser.parse_args()

    # Two sessions at a time, which share the threads
    options.session_threads = max(1, options.threads // 2)
    os.makedirs(options.work, exist_ok=True)
    misses = []

    needed = [os.path.join(options.handoff_dir, "cqi_engine.v")]
    needed += [os.path.join(options.handoff_dir, f"cqi_engine_{mode}_{corner.lower()}.sdc")
               for mode in options.modes for corner in CORNERS]
    needed += [os.path.join(options.spef_dir, f"{corner}.spef") for corner in CORNERS]
    for path in needed:
        if not os.path.isfile(path):
            miss(misses, f"{path} is missing")
    for name in ("PLATFORM_DIR", "BUILD_DIR"):
        if name not in os.environ:
            miss(misses, f"{name} is not set")
    if misses:
        for _, line in misses:
            print(f"FAIL {line}")
        print("SDC COMPARE FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------

    jobs = [(mode, corner, side) for mode in options.modes for corner in CORNERS for side in SIDES]
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        running = {job: pool.submit(run_session, *job, options) for job in jobs}
        for job, future in running.items():
            log_path, status, seconds = future.result()
            print(f"session {' '.join(job)}: {seconds / 60:.1f} min, {log_path}")
            try:
                figures[job] = read_figures(log_path, status)
            except SessionError as error:
                miss(misses, f"session {' '.join(job)}: {error}")

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------

    port_rows = []
    group_rows = []
    for mode in options.modes:
        for corner in CORNERS:
            committed = figures.get((mode, corner, "committed"))
            handoff = figures.get((mode, corner, "hand-off"))
            if committed is None or handoff is None:
                continue
            interfaces, groups = compare(mode, corner, committed, handoff, misses)
            for (name, kind), row in sorted(interfaces.items()):
                port_rows.append((mode, corner, name, row["ports"], kind, row["committed"], row["hand-off"],
                                  row["max"], row["min"]))
            for name, (committed_slacks, handoff_slacks) in groups.items():
                if any(value is not None for value in committed_slacks + handoff_slacks):
                    group_rows.append((mode, corner, name, committed_slacks[0], handoff_slacks[0],
                                       committed_slacks[1], handoff_slacks[1]))

    print()
    print("Port budgets (ps): latest max figure under each SDC, largest difference (hand-off less committed)")
    print(f"{'mode':6} {'corner':6} {'interface':10} {'ports':>5} {'figure':9} {'committed':>10} {'hand-off':>10} {'max':>7} {'min':>7}")
    for mode, corner, name, count, kind, committed, handoff, late, early in port_rows:
        print(f"{mode:6} {corner:6} {name:10} {count:5d} {kind:9} {figure(committed):>10} {figure(handoff):>10} "
              f"{figure(late):>7} {figure(early):>7}")

    print()
    print("Worst slack per path group with any path (ps)")
    print(f"{'mode':6} {'corner':6} {'group':14} {'setup':>10} {'hand-off':>10} {'hold':>10} {'hand-off':>10}")
    for mode, corner, name, committed_setup, handoff_setup, committed_hold, handoff_hold in group_rows:
        print(f"{mode:6} {corner:6} {name:14} {figure(committed_setup):>10} {figure(handoff_setup):>10} "
              f"{figure(committed_hold):>10} {figure(handoff_hold):>10}")

    # Every miss goes to the work folder, and the first of each heading to the terminal
    listing_path = os.path.join(options.work, "misses.txt")
    with open(listing_path, "w") as listing:
        listing.writelines(f"FAIL {line}\n" for _, line in misses)
    headings = {}
    for heading, line in misses:
        headings.setdefault(heading, []).append(line)
    print()
    for heading, lines in headings.items():
        more = f" (and {len(lines) - 1} more ports)" if len(lines) > 1 else ""
        print(f"FAIL {lines[0]}{more}")
    print(f"tolerance {TOLERANCE} ps; {len(misses)} misses, listed in {listing_path}")
    print("SDC COMPARE FAIL" if misses else "SDC COMPARE PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
