#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py
# Threshold-voltage mix of the standard cells
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Fill, decap, taps and end caps carry a Vt suffix but no logic, so they are left out of the count
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"VT MIX FAIL {message}")
    sys.exit(1)


def census(design, top, log):
    environment = dict(os.environ, CENSUS_DESIGN=str(design), CENSUS_TOP=top)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PLATFORM_DIR", environment["FLOW_HOME"] + "/platforms/asap7")
    environment.setdefault("BUILD_DIR", "build/cqi_engine")
    environment.setdefault("DONT_USE_CELLS", "")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/cell_census.tcl"],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("CENSUS ")]
    if result.returncode != 0 or not rows or rows[-1][1] != "END":
        fail(f"the census of {design} did not finish (see {log})")
    counts = {}
    for row in rows[:-1]:
        if len(row) != 4:
            fail(f"unparsed census line: {' '.join(row)}")
        counts[(row[1], row[2])] = int(row[3])
    if sum(counts.values()) != int(rows[-1][2]):
        fail("the census lines do not add up to the instance count")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of RVT and SLVT standard cells by count")
    parser.add_argument("design", help="database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="least RVT share, percent")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent")
    parser.add_argument("--work", default="build/vt_mix")
    arguments = parser.parse_args()

    design = Path(arguments.design).resolve()
    if not design.is_file():
        fail(f"{arguments.design} does not exist")
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    top = json.loads((ROOT / "design.json").read_text())["top"]

    counts = census(design, top, work / "census.log")

    # Classify
    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = macros = 0
    unknown = []
    for (master, kind), count in counts.items():
        if kind.startswith("BLOCK") or kind == "PAD":
            macros += count
        elif kind in PHYSICAL_ONLY:
            physical += count
        elif (match := SUFFIX.search(master)) and match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            unknown.append(f"{master} ({kind}, {count})")
    if unknown:
        fail("cells of no known flavour: " + ", ".join(sorted(unknown)))
    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cells in {arguments.design}")

    # Report
    share = {name: 100.0 * count / total for name, count in flavours.items()}
    print(f"design          {arguments.design}")
    print(f"counted         {total} standard cells; {physical} fill, decap and tap cells and {macros} macros left out")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:<15} {flavours[name]:>7}  {share[name]:6.2f}%")
    (work / "vt_mix.json").write_text(json.dumps({"design": str(arguments.design), "cells": total,
                                                  "left_out": physical, "macros": macros,
                                                  "counts": flavours, "percent": share}, indent=2) + "\n")

    # Limits
    misses = []
    if share["RVT"] < arguments.min_rvt:
        misses.append(f"RVT {share['RVT']:.2f}% under {arguments.min_rvt:g}%")
    if share["SLVT"] > arguments.max_slvt:
        misses.append(f"SLVT {share['SLVT']:.2f}% over {arguments.max_slvt:g}%")
    if misses:
        fail("; ".join(misses))
    print(f"VT MIX PASS RVT {share['RVT']:.2f}% (at least {arguments.min_rvt:g}%), "
          f"SLVT {share['SLVT']:.2f}% (at most {arguments.max_slvt:g}%)")


if __name__ == "__main__":
    main()
