#!/usr/bin/env python3
"""Flat timing of the tile with its cluster copies: setup and hold, and the paths across each cluster edge."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
NUMBER = r"-?(?:[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?|INF)"
LINES = {
    "flat design": re.compile(r"^flat design: (\d+) cells, (\d+) without Liberty$"),
    "annotation": re.compile(r"^annotation: (\d+) unannotated drivers with loads, (\d+) partially annotated$"),
    "clocks": re.compile(r"^clocks: (\d+) register clock pins without a clock$"),
    "totals": re.compile(rf"^totals: wns ({NUMBER}) tns ({NUMBER})$"),
    "boundary": re.compile(rf"^boundary: (\S+) (into|out) (?:none|({NUMBER}) (\d+) (\d+) (\S+) (\S+))$"),
    "flat timing": re.compile(r"^flat timing: done$"),
}


class CheckError(Exception):
    pass


def run_session(job, args):
    mode, sdc, corner, check, libraries, stem = job
    log = stem.with_suffix(".log")
    env = dict(os.environ, FLAT_LIBERTY=" ".join(libraries), FLAT_TOP=args.top[0], FLAT_TOP_NETLIST=args.top[1],
               FLAT_TOP_SPEF=args.top[2], FLAT_PARTITION=args.partition[0], FLAT_PARTITION_NETLIST=args.partition[1],
               FLAT_PARTITION_SPEF=args.partition[2], FLAT_INSTANCES=" ".join(args.instances), FLAT_SDC=str(sdc),
               FLAT_CHECK="max" if check == "setup" else "min", FLAT_PATHS=str(stem.with_suffix(".paths")),
               FLAT_ANNOTATION=str(stem.with_suffix(".annotation")), SIGNOFF_MODE=mode)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env=env,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta did not finish in {args.timeout} s, log in {log}")
    if result.returncode:
        raise CheckError(f"sta ended with code {result.returncode}, log in {log}")

    found = {"boundary": []}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        tag = line.split(":", 1)[0]
        if tag not in LINES:
            continue
        match = LINES[tag].match(line)
        if not match:
            raise CheckError(f"{log}:{number}: cannot parse {line!r}")
        if tag == "boundary":
            found["boundary"].append(match.groups())
        else:
            found[tag] = match.groups()
    missing = [tag for tag in LINES if tag not in found]
    if missing:
        raise CheckError(f"sta stopped before '{missing[0]}', log in {log}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=3, required=True, metavar=("NAME", "NETLIST", "SPEF"))
    parser.add_argument("--partition", nargs=3, required=True, metavar=("NAME", "NETLIST", "SPEF"))
    parser.add_argument("--instances", nargs="+", required=True, help="the partition's copies in the top")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "CHECK", "FILES"),
                        help="a corner, setup or hold, and its Liberty files separated by spaces")
    parser.add_argument("--out", type=Path, required=True, help="folder for the logs and path reports")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    inputs = [args.top[1], args.top[2], args.partition[1], args.partition[2]] + [sdc for _, sdc in args.sdc]
    inputs += [file for _, _, files in args.corner for file in files.split()]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        failures.append(f"missing {missing[0]}")
    for name, check, files in args.corner:
        if check not in ("setup", "hold") or not files.split():
            failures.append(f"corner {name}: wants setup or hold and its Liberty files")

    for failure in failures:
        print(f"FAIL  {args.top[0]} flat: {failure}")

    # One sta session for each mode and corner
    results = {}
    if not failures:
        jobs = [(mode, Path(sdc), corner, check, files.split(), args.out / f"{mode}_{corner}")
                for mode, sdc in args.sdc for corner, check, files in args.corner]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {job[:4]: pool.submit(run_session, job, args) for job in jobs}
            for key, future in futures.items():
                try:
                    results[key] = future.result()
                except CheckError as error:
                    failures.append(f"{key[0]} {key[2]}: {error}")
                    print(f"FAIL  {args.top[0]} flat {key[0]} {key[2]} {key[3]}: {error}")

    # Verdicts
    totals = []
    edges = []
    for (mode, _, corner, check), found in results.items():
        problems = []
        cells, unlinked = (int(value) for value in found["flat design"])
        unannotated, partial = (int(value) for value in found["annotation"])
        unclocked = int(found["clocks"][0])
        wns, tns = (float(value) for value in found["totals"])
        if unlinked:
            problems.append(f"{unlinked} cells without Liberty")
        if unannotated or partial:
            problems.append(f"{unannotated} drivers without parasitics and {partial} with a part missing")
        if unclocked:
            problems.append(f"{unclocked} register clock pins without a clock")
        if wns < 0:
            problems.append(f"{check} WNS {wns:.1f} ps")
        boundary_worst = None
        for instance in args.instances:
            for direction in ("into", "out"):
                rows = [row for row in found["boundary"] if row[:2] == (instance, direction)]
                if len(rows) != 1 or rows[0][2] is None:
                    problems.append(f"no {check} path {direction} {instance}")
                    continue
                _, _, slack, ends, failing, start, end = rows[0]
                slack = float(slack)
                boundary_worst = slack if boundary_worst is None else min(boundary_worst, slack)
                if slack < 0:
                    problems.append(f"{failing} {check} misses {direction} {instance}, worst {slack:.1f} ps")
                edges.append(f"{mode:<6} {corner:<5} {check:<5} {instance:<11} {direction:<5} {slack:>8.1f} "
                             f"{int(ends):>6} {int(failing):>6}  {start} -> {end}")
        failures.extend(f"{mode} {corner}: {problem}" for problem in problems)
        totals.append(f"{mode:<6} {corner:<5} {check:<5} {wns:>8.1f} {tns:>10.1f} "
                      f"{'' if boundary_worst is None else f'{boundary_worst:.1f}':>9} {cells:>8,} "
                      f"{unannotated + partial:>6}")
        print(f"{'FAIL' if problems else 'PASS'}  {args.top[0]} flat {mode} {corner} {check}: WNS {wns:.1f} ps, "
              f"TNS {tns:.1f} ps, across the cluster edges "
              + (f"{boundary_worst:.1f} ps" if boundary_worst is not None else "no path")
              + (f"; {problems[0]}" if problems else ""))

    report = [
        f"Flat timing of {args.top[0]} with {len(args.instances)} copies of {args.partition[0]}",
        "",
        "Both netlists are linked and each copy reads the partition's SPEF under its own instance path.",
        "Setup is timed at the slow corner and hold at the fast one, one corner in each sta session,",
        "with the top's SDC for each mode and clocks propagated. Times in ps. Hold inside a cluster reads",
        "a few ps worse here than in the cluster's own run, because its ports see the tile's real",
        "drivers and clock instead of the SDC's budgets. The top's port budgets count from the mean",
        "clock arrival at the top's own registers, as sign-off of the top reads them, not from the",
        "mean over the copies' registers too.",
        "",
        f"{'Mode':<6} {'Corner':<5} {'Check':<5} {'WNS':>8} {'TNS':>10} {'Boundary':>9} {'Cells':>8} {'Unann.':>6}",
        *totals,
        "",
        "Paths across the cluster edges, tile register into a cluster register and cluster register out",
        "to a tile register. Endpoints are those with a path across the edge (at most 1,000 counted).",
        "",
        f"{'Mode':<6} {'Corner':<5} {'Check':<5} {'Instance':<11} {'Dir':<5} {'Worst':>8} {'Ends':>6} {'Failing':>7}  "
        "Worst path",
        *edges,
        "",
        f"Worst paths and the worst path across each edge: {args.out}/MODE_CORNER.paths",
    ]
    if failures:
        report += ["", "Failures", "", *failures]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print(f"flat-timing: {'FAIL' if failures else 'PASS'}, report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
