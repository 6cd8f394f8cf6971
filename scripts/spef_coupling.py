#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_coupling.py
# One net's capacitance and coupling in two SPEF files
# ----------------------------------------------------------------------------

# Gives a net's total capacitance in each file and its coupling capacitance to each other net,
# largest change first, so that a path that slows between two extractions of nearly the same
# layout can be traced to the wires that came beside it. Capacitances are printed in fF.

import argparse
import sys


def read_net(path, net):
    names = {}
    unit = None
    total = None
    coupling = {}
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                if section == "net":
                    break
                name = names.get(words[1], words[1])
                section = "net" if name == net else "other"
                if section == "net":
                    total = float(words[2])
            elif section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "net" and words[0] == "*CAP":
                section = "cap"
            elif section == "cap" and words[0].startswith("*"):
                break
            elif section == "cap":
                if len(words) == 3:
                    continue
                if len(words) != 4:
                    sys.exit(f"spef_coupling: unparsed line {number} of {path}: {line.rstrip()}")
                ends = [names.get(word.split(":")[0], word.split(":")[0]) for word in words[1:3]]
                other = ends[1] if ends[0] == net else ends[0]
                coupling[other] = coupling.get(other, 0.0) + float(words[3])
    if unit is None:
        sys.exit(f"spef_coupling: no *C_UNIT in {path}")
    if total is None:
        sys.exit(f"spef_coupling: {net} not found in {path}")
    return total * unit, {other: value * unit for other, value in coupling.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="first SPEF")
    parser.add_argument("--after", required=True, help="second SPEF")
    parser.add_argument("--net", required=True)
    parser.add_argument("--min-change", type=float, default=0.05, help="fF; smaller changes are summed")
    options = parser.parse_args()

    total_before, before = read_net(options.before, options.net)
    total_after, after = read_net(options.after, options.net)
    print(f"net {options.net}")
    print(f"total capacitance {total_before:.3f} fF -> {total_after:.3f} fF ({total_after - total_before:+.3f})")
    print(f"coupling {sum(before.values()):.3f} fF -> {sum(after.values()):.3f} fF "
          f"({sum(after.values()) - sum(before.values()):+.3f}), {len(before)} -> {len(after)} nets")
    rest = 0.0
    changes = sorted(set(before) | set(after), key=lambda other: -abs(after.get(other, 0.0) - before.get(other, 0.0)))
    for other in changes:
        change = after.get(other, 0.0) - before.get(other, 0.0)
        if abs(change) < options.min_change:
            rest += change
            continue
        print(f"  {other:48s} {before.get(other, 0.0):8.3f} {after.get(other, 0.0):8.3f} {change:+8.3f}")
    print(f"  {'other nets, each under ' + str(options.min_change) + ' fF':48s} {'':8s} {'':8s} {rest:+8.3f}")


if __name__ == "__main__":
    main()
