#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_ratio.py
# Idle over busy standard-cell power of the workload
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"
TT_LIBRARIES = ["AO_{vt}VT_TT_nldm_211120.lib.gz", "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
                "OA_{vt}VT_TT_nldm_211120.lib.gz", "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
                "SEQ_{vt}VT_TT_nldm_220123.lib"]
MACROS = ["fakeram_256x128", "fakeram_256x64"]
BENCH = ["tb/cqi_engine_tb.sv", "tests/power/workload_dump_tb.sv"]
SCOPE = "workload_dump_tb/bench/dut"
WINDOW_FIGURES = ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"]
LEAST_ANNOTATED_PCT = 95.0


def fail(message):
    print(f"IDLE RATIO FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    return result.returncode, time.monotonic() - started


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys builds each cell's model from its Liberty function. It skips the clock gates, whose
# Liberty has no function, so those get a latch model here.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


# OpenSTA reads a cell's activity from its ports alone. Internal signals of the models are kept
# out of the trace, which would otherwise hold twice as many signals and compile for an hour.
def hide_internals(source, target):
    modules = re.split(r"(?<=endmodule\n)", source.read_text())
    hidden = 0
    for index, module in enumerate(modules):
        header = re.search(r"module (\w+)\((.*?)\);", module, re.S)
        if not header:
            continue
        ports = {port.strip() for port in header.group(2).split(",")}
        lines = module.splitlines(keepends=True)
        for number, line in enumerate(lines):
            declaration = re.match(r"\s*(reg|wire)\s+(?:\[[^\]]*\]\s*)?(\w+);", line)
            if declaration and declaration.group(2) not in ports:
                lines[number] = f"/* verilator tracing_off */ {line.strip()} /* verilator tracing_on */\n"
                hidden += 1
        modules[index] = "".join(lines)
    if hidden == 0:
        fail(f"no internal signal found in {source}")
    target.write_text("".join(modules))


def build_models(work):
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    libraries = []
    for vt in ("R", "L", "SL"):
        for pattern in TT_LIBRARIES:
            path = KIT / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt))
            if not path.is_file():
                fail(f"missing Liberty {path}")
            libraries.append(path)

    # Yosys reads no gzip Liberty, so the run-time copies are plain
    reads = []
    icg_names = set()
    for path in libraries:
        copy = models / path.name.removesuffix(".gz")
        if path.suffix == ".gz":
            subprocess.run(f"zcat {path} > {copy}", shell=True, check=True)
        else:
            copy.write_bytes(path.read_bytes())
        icg_names |= set(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", copy.read_text()))
        reads.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {copy};")
    code, _ = run(["yosys", "-q", "-p", " ".join(reads) + f" write_verilog -noattr {models}/liberty_cells.v"],
                  models / "yosys.log")
    if code != 0:
        fail(f"cell models were not built (see {models}/yosys.log)")
    hide_internals(models / "liberty_cells.v", models / "cells.v")
    if not icg_names:
        fail("no clock-gate cell in the Liberty")
    (models / "icg_cells.v").write_text("\n".join(ICG_MODEL.format(name=name) for name in sorted(icg_names)))

    # Taps, fill and decap stand in a layout's netlist with no signal pin
    physical = set()
    for lef in sorted((KIT / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        for name, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1", lef.read_text(), re.M | re.S):
            if re.search(r"CLASS CORE (SPACER|WELLTAP)|CLASS ENDCAP", body):
                physical.add(name)
    if not physical:
        fail("no tap or fill cell in the kit's LEF")
    (models / "physical_cells.v").write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))

    # The kit's fakeram model ORs each write into the old word, so the copy writes the word itself
    for macro in MACROS:
        text = (KIT / "verilog" / f"{macro}.v").read_text()
        fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
        if fixed == text:
            fail(f"the write of {macro}.v is not the one that this script corrects")
        (models / f"{macro}.v").write_text(fixed)

    return [models / "cells.v", models / "icg_cells.v", models / "physical_cells.v"] + \
        [models / f"{macro}.v" for macro in MACROS]


# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The wrapped operators leave nets and cells such as \_074897_/_000_ and
# \sticky_mask[29:0]\ALU_..._000_ in the flat netlist. OpenSTA's SAIF reader takes a slash as the
# hierarchy divider and a colon as no part of a name, and stops on either (STA-0169); a backslash
# inside a name it reads, but matches to no cell. The simulated netlist and the database both write
# them as NAME_MARKS give (window_power.tcl holds the same table for the database's names).
NAME_MARKS = {"/": "__", ":": "_to_", "\\": "_bs_"}


def saif_safe_netlist(netlist, work):
    text = netlist.read_text()
    words = set(re.findall(r"\\(\S+)|([A-Za-z_][\w$]*)", text))
    names = {escaped or plain for escaped, plain in words}
    renamed = {}

    def rename(match):
        name = match.group(1)
        if not any(mark in name for mark in NAME_MARKS):
            return match.group(0)
        if name not in renamed:
            new = name.translate(str.maketrans(NAME_MARKS))
            if new in names:
                fail(f"renaming {name} to {new} in {netlist} would join two nets")
            renamed[name] = new
        return "\\" + renamed[name] + match.group(2)

    text = re.sub(r"\\(\S+)(\s)", rename, text)
    target = work / "netlist.v"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    return target, len(renamed)


# ----------------------------------------------------------------------------
# Gate-level build
# ----------------------------------------------------------------------------

def build_simulator(netlist, models, work, threads, source):
    sources = [source / name for name in BENCH] + [netlist] + models
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.read_bytes())
    stamp = work / "sim.hash"
    binary = work / "obj" / "workload_sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"simulator       {binary} kept, inputs unchanged")
        return binary, 0.0
    stamp.unlink(missing_ok=True)

    # --trace-underscore keeps the cells that synthesis names _NNN_, which are most of them. The
    # trace set-up code runs once, and at -Os its huge functions took half an hour each to compile.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "workload_dump_tb",
               "--timescale", "1ns/1ps", "--Mdir", str(work / "obj"), "-o", "workload_sim",
               "-j", str(threads), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    # A patched copy's bench reads the copy's cases
    if source.resolve() != ROOT:
        command.append(f'-DCASE_DIR="{source.relative_to(ROOT)}/tests/cases/"')
    command += [str(path) for path in sources]
    code, seconds = run(command, work / "build.log")
    if code != 0 or not binary.is_file():
        fail(f"the gate-level bench did not build (see {work}/build.log)")
    stamp.write_text(digest.hexdigest())
    print(f"simulator       built in {seconds / 60:.1f} min")
    return binary, seconds


# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------

def full_run(binary, work, period_ns):
    log = work / "workload.log"
    code, seconds = run([str(binary), "+test=workload", f"+period_ns={period_ns}"], log)
    text = log.read_text()
    if code != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload failed on the netlist (see {log})")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    missing = [name for name in WINDOW_FIGURES + ["pass_cycles"] if name not in figures]
    if missing:
        fail(f"the workload printed no {', '.join(missing)} (see {log})")
    return {name: float(value) for name, value in figures.items()}, seconds


def window_run(binary, work, period_ns, name, start_ns, end_ns):
    saif = work / f"{name}.saif"
    saif.unlink(missing_ok=True)
    log = work / f"{name}.log"
    code, seconds = run([str(binary), "+test=workload", f"+period_ns={period_ns}", f"+dump_file={saif}",
                         f"+dump_from_ns={start_ns:.3f}", f"+dump_to_ns={end_ns:.3f}"], log)
    text = log.read_text()
    ended = re.search(r"^DUMP END ([\d.]+) errors (\d+)$", text, re.M)
    if code != 0 or not ended or "BENCH FAIL" in text or not saif.is_file():
        fail(f"the {name} window run failed (see {log})")
    if int(ended.group(2)) != 0:
        fail(f"the bench found {ended.group(2)} errors in the {name} window (see {log})")
    return saif, seconds


# Verilator's SAIF counts toggles from $dumpvars on, but takes its duration and low times from
# zero. The window's own duration replaces them, so that OpenSTA's densities are per window. It
# also counts one rise for each signal that is high when the dump starts, so both windows err
# slightly high, the short idle one most.
def rebase_saif(saif, start_ns, end_ns):
    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE\s+1\s*ps\)", text)
    if not scale:
        fail(f"{saif} is not in picoseconds")
    start_ps = round(start_ns * 1000)
    duration = round((end_ns - start_ns) * 1000)
    text, count = re.subn(r"\(DURATION\s+(\d+)\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        fail(f"{saif} has no duration")

    def low_time(match):
        value = int(match.group(1)) - start_ps
        if value < 0:
            fail(f"{saif}: a low time is shorter than the time before the window")
        return f"(T0 {value})"

    text = re.sub(r"\(T0 (\d+)\)", low_time, text)
    saif.write_text(text)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def window_power(arguments, netlist, work, windows, top):
    environment = dict(os.environ, PLATFORM_DIR=str(KIT), BUILD_DIR=str(work), POWER_WORK=str(work),
                       POWER_SCOPE=SCOPE, POWER_TOP=top, POWER_NETLIST=str(netlist),
                       POWER_DB=str(Path(arguments.db).resolve()) if arguments.db else "",
                       POWER_WINDOWS=" ".join(f"{name} {saif}" for name, saif in windows.items()))
    environment.setdefault("DONT_USE_CELLS", "")
    code, seconds = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                         "scripts/window_power.tcl"], work / "power.log", env=environment)
    log = (work / "power.log").read_text()
    if code != 0 or "POWER END" not in log:
        fail(f"the power analysis did not finish (see {work}/power.log)")
    parasitics = re.search(r"^POWER PARASITICS (\w+)", log, re.M).group(1)
    clock_loads = {port: int(count) for port, count in re.findall(r"^POWER CLOCK_LOADS (\w+) (\d+)", log, re.M)}

    results = {}
    for name in windows:
        groups = json.loads((work / f"{name}.power.json").read_text())
        annotation = (work / f"{name}.annotation.txt").read_text()
        origins = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
        if "saif" not in origins or "unannotated" not in origins:
            fail(f"unparsed activity annotation of the {name} window (see {work}/{name}.annotation.txt)")
        pins, annotated = sum(origins.values()), origins["saif"]
        cells_w = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        results[name] = {"cells_w": cells_w, "clock_w": groups["Clock"]["total"],
                         "sequential_w": groups["Sequential"]["total"],
                         "combinational_w": groups["Combinational"]["total"],
                         "leakage_w": groups["Total"]["leakage"] - groups["Macro"]["leakage"],
                         "macro_w": groups["Macro"]["total"],
                         "pins": pins, "annotated": annotated,
                         "annotated_pct": 100.0 * annotated / pins if pins else 0.0}
    return results, parasitics, clock_loads, seconds


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Idle over busy standard-cell power of the workload at TT")
    parser.add_argument("netlist", help="gate-level netlist to simulate")
    parser.add_argument("--db", help="database of the same netlist, for its placement or routed parasitics")
    parser.add_argument("--limit", type=float, default=14.0, help="largest idle ratio, percent")
    parser.add_argument("--work", default="build/idle_ratio")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    parser.add_argument("--source", default=".", help="folder of the bench, such as the ECO's patched copy")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).resolve()
    if not netlist.is_file():
        fail(f"{arguments.netlist} does not exist")
    if arguments.db and not Path(arguments.db).is_file():
        fail(f"{arguments.db} does not exist")
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    started = time.monotonic()

    models = build_models(work)
    simulated, renamed = saif_safe_netlist(netlist, work)
    marks = ", ".join(f"'{mark}' as '{text}'" for mark, text in NAME_MARKS.items())
    print(f"net names       {renamed} renamed for the SAIF reader: {marks}")
    source = ROOT / arguments.source
    binary, build_seconds = build_simulator(simulated, models, work, arguments.threads, source)

    # Whole run first, for the bench's verdict and its window figures
    figures, full_seconds = full_run(binary, work, period_ns)
    spans = {"busy": (figures["busy_start_ns"], figures["busy_end_ns"]),
             "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for name, (start_ns, end_ns) in spans.items():
        if end_ns <= start_ns:
            fail(f"the {name} window is empty ({start_ns} to {end_ns} ns)")

    # One run for each window, side by side
    with ThreadPoolExecutor(max_workers=min(2, arguments.threads)) as pool:
        jobs = {name: pool.submit(window_run, binary, work, period_ns, name, *span) for name, span in spans.items()}
        windows = {}
        window_seconds = 0.0
        for name, job in jobs.items():
            windows[name], seconds = job.result()
            window_seconds = max(window_seconds, seconds)
    for name, (start_ns, end_ns) in spans.items():
        rebase_saif(windows[name], start_ns, end_ns)

    results, parasitics, clock_loads, power_seconds = window_power(arguments, simulated, work, windows, design["top"])
    busy, idle = results["busy"], results["idle"]
    if busy["cells_w"] <= 0:
        fail("the busy window shows no standard-cell power")
    ratio = 100.0 * idle["cells_w"] / busy["cells_w"]

    # Report
    print(f"netlist         {arguments.netlist}")
    print(f"power on        {arguments.db or arguments.netlist} at TT, 0.7 V, 25 C; parasitics: {parasitics}")
    print(f"workload        {figures['pass_cycles']:.0f} pass cycles, full windows as the bench prints them")
    for name, (start_ns, end_ns) in spans.items():
        print(f"{name} window     {start_ns:10.3f} to {end_ns:10.3f} ns ({end_ns - start_ns:9.3f} ns)")
    print(f"{'':15} {'cells mW':>9} {'clock mW':>9} {'seq mW':>9} {'comb mW':>9} {'leak mW':>9} {'macro mW':>9} {'annotated':>10}")
    for name, result in results.items():
        print(f"{name:<15} {1000 * result['cells_w']:9.4f} {1000 * result['clock_w']:9.4f} "
              f"{1000 * result['sequential_w']:9.4f} {1000 * result['combinational_w']:9.4f} "
              f"{1000 * result['leakage_w']:9.4f} {1000 * result['macro_w']:9.4f} {result['annotated_pct']:9.2f}%")
    print(f"times           build {build_seconds / 60:.1f} min, whole run {full_seconds / 60:.1f} min, "
          f"windows {window_seconds / 60:.1f} min, power {power_seconds / 60:.1f} min, "
          f"total {(time.monotonic() - started) / 60:.1f} min")
    for port, loads in clock_loads.items():
        if loads > 64:
            print(f"note            {port} drives {loads} pins directly: no clock tree, so its power is missing")
    if parasitics == "none":
        print("note            no wire parasitics: pin loads only")
    (work / "idle_ratio.json").write_text(json.dumps({"netlist": str(arguments.netlist), "db": arguments.db,
                                                      "parasitics": parasitics, "figures": figures,
                                                      "windows": results, "ratio_pct": ratio,
                                                      "clock_loads": clock_loads}, indent=2) + "\n")

    # Limits
    for name, result in results.items():
        if result["annotated_pct"] < LEAST_ANNOTATED_PCT:
            fail(f"the {name} window annotates {result['annotated_pct']:.2f}% of pins, "
                 f"under {LEAST_ANNOTATED_PCT:g}%")
    if ratio > arguments.limit:
        fail(f"idle ratio {ratio:.2f}% over {arguments.limit:g}%")
    print(f"IDLE RATIO PASS {ratio:.2f}% (at most {arguments.limit:g}%)")


if __name__ == "__main__":
    main()
