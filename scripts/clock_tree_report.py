#!/usr/bin/env python3
"""Clock tree of each level in each mode and at each corner: insertion delay, skew and clock-path slew."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
PARTITION = "cgra_cluster"
COLUMNS = ["clocks", "pin", "cell", "kind", "latency_ps", "slew_ps"]
NUMBER = r"[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


class CheckError(Exception):
    pass


def clock_path_limits(sdc):
    """Clock-path slew limits (ps) that an SDC sets, by clock name, '*' for every clock."""
    limits = {}
    text = sdc.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(NUMBER, word)]
        clocks = re.findall(r"get_clocks\s+\{?([^\]\}]+)", line)
        if len(values) != 1 or "$" in line or ("[" in line and not clocks):
            raise CheckError(f"{sdc}:{number}: cannot read a clock-path slew limit from {line.strip()!r}")
        for clock in (clocks[0].split() if clocks else ["*"]):
            limits[clock] = min(float(values[0]), limits.get(clock, math.inf))
    return limits


def run_session(job, timeout):
    level, mode, corner, sdc, libraries, netlist, spef, table, log = job
    env = dict(os.environ, CLOCK_LIBERTY=" ".join(libraries), CLOCK_NETLIST=str(netlist), CLOCK_TOP=level,
               CLOCK_SDC=str(sdc), CLOCK_SPEF=str(spef), CLOCK_TABLE=str(table), SIGNOFF_MODE=mode)
    table.unlink(missing_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta did not finish in {timeout} s, log in {log}")
    if result.returncode:
        raise CheckError(f"sta ended with code {result.returncode}, log in {log}")
    summary = re.search(r"^clock table: (\d+) pins, (\d+) sinks$", log.read_text(), re.MULTILINE)
    if not summary or not table.is_file():
        raise CheckError(f"sta wrote no clock table, log in {log}")
    return read_table(table, int(summary.group(1)))


def read_table(table, expected):
    pins = []
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{table}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{table}:{number}: cannot parse {line!r}")
        clocks, pin, cell, kind, latency, slew = fields
        try:
            latency, slew = float(latency), float(slew)
        except ValueError:
            raise CheckError(f"{table}:{number}: no latency or slew in {line!r}")
        pins.append({"clocks": clocks.split(), "pin": pin, "cell": cell, "kind": kind,
                     "latency": latency, "slew": slew})
    if len(pins) != expected:
        raise CheckError(f"{table}: {len(pins)} rows, sta wrote {expected}")
    return pins


def sink_group(pin):
    if pin["cell"] == PARTITION:
        return "partition"
    if pin["cell"].startswith("fakeram"):
        return "sram"
    return "register"


def summarize(pins, clock):
    """Latency and skew of a clock's sinks, in total and by group, and its slew."""
    own = [pin for pin in pins if clock in pin["clocks"]]
    sinks = [pin for pin in own if pin["kind"] == "sink"]
    tree_cells = {pin["pin"].rsplit("/", 1)[0] for pin in own if pin["kind"] == "tree"}
    if not sinks:
        raise CheckError(f"clock {clock} reaches no register")
    unclocked = [pin["pin"] for pin in sinks if not math.isfinite(pin["latency"]) or pin["latency"] < 0]
    if unclocked:
        raise CheckError(f"clock {clock} has no arrival at {len(unclocked)} sinks, first {unclocked[0]}")
    # Partition clock pins are early by the partition's own insertion delay,
    # so they stay out of the level's skew.
    local = [pin for pin in sinks if sink_group(pin) != "partition"] or sinks
    first = min(local, key=lambda pin: pin["latency"])
    last = max(local, key=lambda pin: pin["latency"])
    groups = {}
    for pin in sinks:
        groups.setdefault(sink_group(pin), []).append(pin["latency"])
    worst = max(own, key=lambda pin: pin["slew"])
    return {"sinks": len(sinks), "tree_cells": len(tree_cells), "first": first, "last": last,
            "skew": last["latency"] - first["latency"], "groups": groups, "worst_slew": worst, "pins": own}


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "SPEF"))
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("LEVEL", "MODE", "SDC"))
    parser.add_argument("--liberty", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "FILES"),
                        help="one corner's Liberty files for a level, separated by spaces")
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables and logs")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # One sta session for each level, mode and corner
    jobs = []
    problems = {}
    limits = {}
    for level, netlist, spef in args.level:
        modes = [(mode, Path(sdc)) for name, mode, sdc in args.sdc if name == level]
        corners = [(corner, files.split()) for name, corner, files in args.liberty if name == level]
        try:
            if not modes or not corners:
                raise CheckError("no SDC or no Liberty given")
            for path in [Path(netlist), Path(spef)] + [sdc for _, sdc in modes] + \
                    [Path(file) for _, files in corners for file in files]:
                if not path.is_file():
                    raise CheckError(f"missing {path}")
            for corner, files in corners:
                if not files:
                    raise CheckError(f"no Liberty files for the {corner} corner")
            for mode, sdc in modes:
                limits[level, mode] = clock_path_limits(sdc)
        except CheckError as error:
            problems[level] = [str(error)]
            continue
        for mode, sdc in modes:
            for corner, files in corners:
                stem = args.out / f"{level}_{mode}_{corner}"
                jobs.append((level, mode, corner, sdc, files, Path(netlist), Path(spef),
                             stem.with_suffix(".tsv"), stem.with_suffix(".log")))

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {job[:3]: pool.submit(run_session, job, args.timeout) for job in jobs}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except CheckError as error:
                problems.setdefault(key[0], []).append(f"{key[1]} {key[2]}: {error}")

    # Latency, skew and slew
    lines = []
    summaries = {}
    worst = {}
    for (level, mode, corner), pins in results.items():
        clocks = sorted({clock for pin in pins for clock in pin["clocks"]})
        if not clocks:
            problems.setdefault(level, []).append(f"{mode} {corner}: no clock reaches a pin")
            continue
        for clock in clocks:
            try:
                summary = summarize(pins, clock)
            except CheckError as error:
                problems.setdefault(level, []).append(f"{mode} {corner}: {error}")
                continue
            summaries[level, mode, corner, clock] = summary
            limit = min(limits[level, mode].get(clock, math.inf), limits[level, mode].get("*", math.inf))
            over = [pin for pin in summary["pins"] if pin["slew"] > limit]
            if summary["sinks"] > 1 and not summary["tree_cells"]:
                problems.setdefault(level, []).append(f"{mode} {corner}: clock {clock} has no tree")
            if over:
                problems.setdefault(level, []).append(
                    f"{mode} {corner}: {len(over)} clock pins of {clock} over the {limit:g} ps slew limit, "
                    f"worst {summary['worst_slew']['pin']} at {summary['worst_slew']['slew']:.1f} ps")
            slew = summary["worst_slew"]
            if slew["slew"] > worst.get(level, (0,))[0]:
                worst[level] = (slew["slew"], f"{mode} {corner} {clock}", limit)
            lines.append(
                f"{level:<13} {mode:<6} {corner:<5} {clock:<8} {summary['sinks']:>6} {summary['tree_cells']:>5} "
                f"{summary['first']['latency']:>7.1f} {summary['last']['latency']:>7.1f} {summary['skew']:>6.1f} "
                f"{slew['slew']:>6.1f} {'none' if math.isinf(limit) else f'{limit:g}':>6} {len(over):>5}")
            groups = ", ".join(f"{group} {len(values)} at {min(values):.1f} to {max(values):.1f}"
                               for group, values in sorted(summary["groups"].items()))
            lines.append(f"{'':20}{groups}; earliest {summary['first']['pin']}, latest {summary['last']['pin']}, "
                         f"worst slew {slew['pin']}")

    # A limit on a clock that no session saw would go unchecked.
    for (level, mode), named in limits.items():
        seen = {key[3] for key in summaries if key[:2] == (level, mode)}
        for clock in sorted(set(named) - seen - {"*"}) if seen else []:
            problems.setdefault(level, []).append(f"{mode}: the SDC limits the slew of clock {clock}, which no pin carries")

    # Tile trunk against the cluster's insertion delay
    # The tile's tree is balanced to the insertion delay inside the cluster,
    # so the cluster's registers see the trunk latency plus that delay.
    balance = []
    for (level, mode, corner, clock), summary in sorted(summaries.items()):
        partitions = [pin for pin in summary["pins"] if pin["kind"] == "sink" and pin["cell"] == PARTITION]
        inside = summaries.get((PARTITION, mode, corner, clock))
        if level == PARTITION or not partitions:
            continue
        if inside is None:
            balance.append(f"{mode:<6} {corner:<5} {clock:<8} no {PARTITION} run in this mode and corner to set against")
            continue
        tile_registers = summary["groups"].get("register", [])
        cluster_registers = inside["groups"].get("register", [])
        if not tile_registers or not cluster_registers:
            problems.setdefault(level, []).append(f"{mode} {corner}: no registers on {clock} to balance")
            continue
        for pin in sorted(partitions, key=lambda pin: pin["pin"]):
            arrival = pin["latency"] + mean(cluster_registers)
            balance.append(
                f"{mode:<6} {corner:<5} {clock:<8} {pin['pin']:<16} {pin['latency']:>7.1f} "
                f"{min(cluster_registers):>7.1f} {mean(cluster_registers):>7.1f} {max(cluster_registers):>7.1f} "
                f"{arrival:>8.1f} {mean(tile_registers):>8.1f} {arrival - mean(tile_registers):>+7.1f}")

    # Verdicts and report
    for level, _, _ in args.level:
        if problems.get(level):
            print(f"FAIL  {level} clock-tree: {problems[level][0]}"
                  + (f" and {len(problems[level]) - 1} more" if len(problems[level]) > 1 else ""))
        elif level in worst:
            slew, where, limit = worst[level]
            limit_text = "no clock-path slew limit in the SDC" if math.isinf(limit) else f"limit {limit:g} ps"
            print(f"PASS  {level} clock-tree: worst clock slew {slew:.1f} ps ({where}, {limit_text}), "
                  f"latency and skew in {args.report}")
        else:
            problems[level] = ["no session ran"]
            print(f"FAIL  {level} clock-tree: no session ran")

    report = [
        "Clock trees in each mode and at each corner",
        "",
        "Latency runs from the clock port to every register, SRAM and partition clock pin (the sinks),",
        "without the SDC's OCV derates. Min, Max and Skew cover the level's own registers and SRAMs,",
        "and partition clock pins are set against the partition's insertion delay below. Slew is the",
        "worst at any pin of the tree, which includes buffers, gates and the sinks, and is judged where",
        "the mode's SDC sets set_max_transition -clock_path. Times in ps. Every pin is listed in the",
        f"tables of {args.out}.",
        "",
        f"{'Level':<13} {'Mode':<6} {'Corner':<5} {'Clock':<8} {'Sinks':>6} {'Cells':>5} {'Min':>7} {'Max':>7} "
        f"{'Skew':>6} {'Slew':>6} {'Limit':>6} {'Over':>5}",
        *lines,
    ]
    if balance:
        report += [
            "",
            f"Tile trunk against the insertion delay of {PARTITION}",
            "",
            "The cluster's registers see the trunk latency to its clock pin plus the cluster's own insertion",
            "delay (min, mean, max from the cluster's run in the same mode and corner). Offset is that mean",
            "arrival less the mean latency of the tile's own registers, positive where the cluster is late.",
            "",
            f"{'Mode':<6} {'Corner':<5} {'Clock':<8} {'Pin':<16} {'Trunk':>7} {'Min':>7} {'Mean':>7} {'Max':>7} "
            f"{'Cluster':>8} {'Tile':>8} {'Offset':>7}",
            *balance,
        ]
    failed = [f"{level}: {problem}" for level, items in problems.items() for problem in items]
    if failed:
        report += ["", "Failures", "", *failed]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print(f"clock-tree: {'FAIL' if failed else 'PASS'}, report in {args.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
