#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_census.py
# Hold buffers by endpoint kind, area and leakage
# ----------------------------------------------------------------------------

# A stage's hold buffers are the instances new in its database whose names carry the repair's
# hold prefix. Each is classed by the endpoints whose worst hold path, timed as the repair stage
# times it, runs through it (scan SI, functional D, SRAM input, output port, other); one on no
# such path is classed by the first loads of its chain of hold buffers. A buffer serving more
# than one kind counts under each and once under "shared".

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

STAGES = [("repair", "scan.odb", "repaired.odb"), ("groute", "repaired.odb", "grouted.odb")]
KINDS = ["scan SI", "functional D", "SRAM input", "output port", "other"]


def run_tcl(environment, log_path, threads):
    env = dict(os.environ, **environment)
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/hold_census.tcl"],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"hold_census: openroad failed ({status}), see {log_path}")


def read_names(path):
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"hold_census: unparsed line in {path}: {line!r}")
            names[words[0]] = words[1]
    return names


def kind_of(end):
    if end.startswith("port "):
        return "output port"
    words = end.split()
    if len(words) != 2:
        return "other"
    pin, master = words
    pin_name = pin.rsplit("/", 1)[-1]
    if master.startswith("fakeram"):
        return "SRAM input"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", master):
        if pin_name == "SI":
            return "scan SI"
        if pin_name == "D":
            return "functional D"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with scan, repaired and grouted databases")
    parser.add_argument("--final", help="the database the buffers are followed on (default: BUILD/final.odb)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--stages", default="repair,groute")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    stages = [stage for stage in STAGES if stage[0] in options.stages.split(",")]
    os.makedirs(options.work, exist_ok=True)
    final = options.final or os.path.join(options.build, "final.odb")

    databases = sorted({name for _, before, after in stages for name in (before, after)})
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(len(databases)) as pool:
        for name in databases:
            path = os.path.join(options.build, name)
            if not os.path.exists(path):
                raise SystemExit(f"hold_census: {path} is missing")
            out = os.path.join(options.work, f"names_{name}.txt")
            jobs[name] = (out, pool.submit(run_tcl, {"HC_DB": os.path.abspath(path), "HC_STEP": "names", "HC_OUT": out},
                                           os.path.join(options.work, f"names_{name}.log"), 1))
        for out, job in jobs.values():
            job.result()
    names = {name: read_names(out) for name, (out, _) in jobs.items()}

    # Hold buffers of each stage
    buffers = {}
    for stage, before, after in stages:
        new = set(names[after]) - set(names[before])
        held = sorted(n for n in new if n.startswith(options.prefix) and re.match(r"^(BUF|HB)", names[after][n]))
        others = collections.Counter(re.sub(r"\d+$", "", n) for n in new if n not in held)
        print(f"{stage}: {len(new)} new instances, {len(held)} named {options.prefix}* on buffers; "
              f"others by prefix: {dict(others.most_common(8))}")
        for name in held:
            buffers[name] = stage
    listing = os.path.join(options.work, "buffers.txt")
    with open(listing, "w") as out:
        for name, stage in sorted(buffers.items()):
            out.write(f"{name} {stage}\n")

    classified = os.path.join(options.work, "classified.txt")
    run_tcl({"HC_DB": os.path.abspath(final), "HC_STEP": "classify", "HC_BUFFERS": listing, "HC_OUT": classified},
            os.path.join(options.work, "classify.log"), options.threads)

    # Per buffer: stage, master, area, leakage, head, ends
    records = {}
    current = None
    with open(classified) as source:
        for line in source:
            words = line.split()
            if words[0] == "buffer":
                current = words[1]
                if words[3] == "absent":
                    records[current] = dict(stage=words[2], absent=True)
                    current = None
                    continue
                records[current] = dict(stage=words[2], master=words[3], area=float(words[4]),
                                        leakage=float(words[5]), head=None, ends=[], paths=[], reached=[], absent=False)
            elif words[0] == "head" and current:
                records[current]["head"] = " ".join(words[1:])
            elif words[0] == "path" and current:
                records[current]["paths"].append(words[1:])
            elif words[0] == "reach" and current:
                records[current]["reached"].append(" ".join(words[1:]))
            elif words[0] == "end" and current:
                records[current]["ends"].append(" ".join(words[1:]))
            else:
                raise SystemExit(f"hold_census: unparsed line in {classified}: {line!r}")

    missing = [n for n in buffers if n not in records]
    if missing:
        raise SystemExit(f"hold_census: {len(missing)} buffers have no record, first {missing[0]}")

    table = collections.defaultdict(lambda: collections.Counter())
    area = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    others = collections.Counter()
    slacks = collections.defaultdict(list)
    units = collections.defaultdict(collections.Counter)
    masters = collections.Counter()
    for name, record in records.items():
        stage = record["stage"]
        if record["absent"]:
            table[stage]["absent from the final database"] += 1
            continue
        kinds = set()
        from_port = False
        for slack, start_kind, start, end_kind, end, master in record["paths"]:
            kind = "output port" if end_kind == "port" else kind_of(f"{end} {master}")
            if kind == "other":
                others[f"{master}/{end.rsplit('/', 1)[-1]}"] += 1
            kinds.add(kind)
            from_port = from_port or start_kind == "port"
        if record["paths"]:
            slacks[stage].append(min(float(p[0]) for p in record["paths"]))
        else:
            # On no endpoint's worst path: the endpoints in its fanout tell the kind
            kinds = {kind_of(end) for end in record["reached"]} or {"other"}
            for end in record["reached"]:
                if kind_of(end) == "other":
                    others[end.split()[-1] + "/" + end.split()[0].rsplit("/", 1)[-1]] += 1
            table[stage]["on no worst path"] += 1
        ends = [p[4] for p in record["paths"]] or [e.split()[0] for e in record["reached"]]
        for unit in {end.split(".")[0].split("/")[0] if "." in end else "(top)" for end in ends}:
            units[stage][(unit, "SI" if any(e.endswith("/SI") for e in ends) else "other")] += 1
        for kind in kinds:
            table[stage][kind] += 1
        if len(kinds) > 1:
            table[stage]["shared"] += 1
        if from_port or record["head"].startswith("port "):
            table[stage]["from an input port"] += 1
        table[stage]["all"] += 1
        masters[record["master"]] += 1
        area[stage] += record["area"]
        leakage[stage] += record["leakage"]

    print(f"final database: {final}")
    columns = KINDS + ["shared", "on no worst path", "from an input port",
                       "absent from the final database", "all"]
    for stage in [s for s, _, _ in stages]:
        print(f"stage {stage}: " + ", ".join(f"{kind} {table[stage][kind]}" for kind in columns))
        if slacks[stage]:
            ordered = sorted(slacks[stage])
            print(f"stage {stage}: worst hold path through a buffer {ordered[0]:+.1f} ps, "
                  f"median {ordered[len(ordered) // 2]:+.1f} ps")
        print(f"stage {stage}: area {area[stage]:.3f} um2, leakage at TT {leakage[stage] * 1e6:.3f} uW")
        listed = sorted({u for u, _ in units[stage]})
        print(f"stage {stage} by unit (SI, other): " +
              ", ".join(f"{u} {units[stage][(u, 'SI')]}/{units[stage][(u, 'other')]}" for u in listed))
    print(f"masters: {dict(masters.most_common())}")
    print(f"other ends: {dict(others.most_common(10))}")


if __name__ == "__main__":
    sys.exit(main())
