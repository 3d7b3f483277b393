#!/usr/bin/env python3
"""Four-state reset simulation (Icarus) of the cgra_cluster and cgra_tile netlists and RTL."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_netlist as netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM_DIR = os.path.join(ROOT, "tests", "sim")

# Outputs whose value the specification leaves open while idle after reset
FREE_OUTPUTS = {
    "cgra_cluster": {
        "hdr_out_data": "driven only in the four cycles after a pull (Cluster ports, Header out)",
        "hdr_out_meta": "driven only in the four cycles after a pull (Cluster ports, Header out)",
        "cfg_rdata": "valid only with cfg_rvalid (Cluster ports, Configuration)",
        "scan_out": "the last flop of each chain, not specified outside shift",
    },
    "cgra_tile": {
        "scan_out": "the last flop of each chain, not specified outside shift",
    },
}

OUTPUT_LINE = re.compile(r"RESET X OUTPUT (\S+) width (\d+) from (\d+) before (\d+) samples (\d+) unknown (\d+) "
                         r"bits (\d+) first (-?\d+) known_from (-?\d+) value (\S+)")


class CheckError(Exception):
    pass


def output_ports(path, top):
    modules = netlist.read_verilog(path) if path.endswith(".v") else None
    if modules is None or top not in modules:
        raise CheckError(f"{path} has no module {top}")
    module = modules[top]
    return {port: len(module.port_bits(port)) for port in module.ports if module.directions.get(port) == "output"}


def rtl_files(level):
    design = os.path.join(ROOT, "design.json" if level == "cgra_tile" else "designs/cgra_cluster.json")
    with open(design) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, path) for path in files]




def simulate(level, view, sources, out_dir, options):
    run_dir = os.path.join(out_dir, f"{level}_{view}")
    os.makedirs(run_dir, exist_ok=True)
    image = os.path.join(run_dir, "reset_x.vvp")
    defines = ["-DTILE"] if level == "cgra_tile" else []
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", *defines,
               options.models, os.path.join(SIM_DIR, "cell_primitives.v"), os.path.join(SIM_DIR, "sram_models.v"),
               *sources, os.path.join(SIM_DIR, "reset_x_tb.sv")]
    start = time.time()
    compile_log = os.path.join(run_dir, "iverilog.log")
    with open(compile_log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog timed out (see {compile_log})")
    if result.returncode != 0 or not os.path.isfile(image):
        raise CheckError(f"iverilog failed on the {level} {view} (see {compile_log})")
    compile_seconds = time.time() - start

    start = time.time()
    run_log = os.path.join(run_dir, "reset_x.log")
    with open(run_log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"vvp timed out (see {run_log})")
    run_seconds = time.time() - start

    outputs = {}
    done = False
    ready = None
    with open(run_log) as handle:
        for line in handle:
            match = OUTPUT_LINE.match(line.strip())
            if match:
                name = match.group(1)
                values = [int(value) for value in match.groups()[1:9]]
                outputs[name] = dict(zip(("width", "from", "before", "samples", "unknown", "bits", "first",
                                          "known_from"), values), value=match.group(10))
            elif line.startswith("RESET X READY"):
                ready = int(line.split()[3])
            elif line.startswith("RESET X DONE"):
                done = True
    if result.returncode != 0 or not done:
        raise CheckError(f"the {level} {view} simulation did not finish (exit {result.returncode}, see {run_log})")
    return outputs, ready, compile_seconds, run_seconds


def judge(level, outputs, ports):
    """Rows of the report and the errors, one output a row."""
    rows = []
    errors = []
    if set(outputs) != set(ports):
        missing = sorted(set(ports) - set(outputs))
        extra = sorted(set(outputs) - set(ports))
        raise CheckError(f"the testbench samples {extra or 'nothing more'} and misses {missing or 'nothing'} "
                         f"of the {level} outputs")
    for name in sorted(outputs, key=lambda port: (ports[port] != 1, port)):
        result = outputs[name]
        if result["width"] != ports[name]:
            raise CheckError(f"{name} is {ports[name]} bits wide, the testbench sampled {result['width']}")
        if ports[name] == 1:
            kind = "control"
        elif name in FREE_OUTPUTS[level]:
            kind = "data, may be unknown"
        else:
            kind = "data, checked"
        if result["samples"] == 0:
            errors.append(f"{name} was never sampled after the reset took effect")
        elif result["unknown"] and kind != "data, may be unknown":
            errors.append(f"{name} was unknown in {result['unknown']} of {result['samples']} samples "
                          f"(up to {result['bits']} bits), first at {result['first'] / 1000:.3f} ns")
        known = "never" if result["known_from"] < 0 else f"{result['known_from'] / 1000:.3f}"
        rows.append((name, ports[name], kind, f"{result['from'] / 1000:.3f}", result["before"], result["samples"],
                     result["unknown"], known, result["value"]))
    # A run in which nothing was unknown before the reset did not start unknown.
    if not any(result["before"] for result in outputs.values()):
        errors.append("no output was unknown before the reset, so the start state was not unknown")
    return rows, errors


def write_report(path, title, sections):
    lines = [title, ""]
    for section in sections:
        lines += section
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check(level, view, sources, ports_file, out_dir, options):
    ports = output_ports(ports_file, level)
    outputs, ready, compile_seconds, run_seconds = simulate(level, view, sources, out_dir, options)
    rows, errors = judge(level, outputs, ports)
    shown = "the files of " + ("design.json" if level == "cgra_tile" else "designs/cgra_cluster.json") \
        if view == "RTL" else ", ".join(sources)
    section = [f"{level} {view}: {shown}",
               f"iverilog {compile_seconds:.0f} s, vvp {run_seconds:.0f} s"]
    if ready is not None:
        section.append(f"s_axis_tready rose at {ready / 1000:.3f} ns (flow-table sweep done)")
    section.append("Each output is sampled on its clock's falling edges. It must be known from the time in the "
                   "'checked from' column, when its reset has taken effect.")
    section.append(f"{'output':<14} {'bits':>4}  {'class':<21} {'checked from':>12} {'unknown before':>14} "
                   f"{'samples after':>13} {'unknown after':>13} {'known from':>10}  value")
    for name, width, kind, checked_from, before, samples, unknown, known, value in rows:
        value = value if len(value) <= 16 else value[:13] + "..."
        section.append(f"{name:<14} {width:>4}  {kind:<21} {checked_from:>12} {before:>14} {samples:>13} "
                       f"{unknown:>13} {known:>10}  {value}")
    section.append("Times are in ns.")
    for name, reason in sorted(FREE_OUTPUTS[level].items()):
        if name in ports:
            section.append(f"{name} may be unknown: {reason}")
    section += [f"error: {error}" for error in errors]
    verdict = "FAIL" if errors else "PASS"
    section.append(f"{level} {view}: {verdict}")
    print(f"reset-x {level} {view}: {verdict} ({len(rows)} outputs, "
          f"{sum(1 for row in rows if row[2] == 'control')} control; {len(errors)} errors)")
    for error in errors[:10]:
        print(f"  {error}")
    return section, bool(errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster", required=True, help="cgra_cluster netlist (.v, or .odb to write one from)")
    parser.add_argument("--tile", help="cgra_tile netlist (.v or .odb)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of each level as well")
    parser.add_argument("--models", required=True, help="cell models from tests/sim/cell_models.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each compile and run")
    options = parser.parse_args()
    options.models = os.path.abspath(options.models)
    os.makedirs(options.out, exist_ok=True)

    sections = []
    failed = False
    try:
        if not os.path.isfile(options.models):
            raise CheckError(f"no models at {options.models}")
        cluster = netlist.netlist_file(options.cluster, options.out, "cgra_cluster")
        runs = [("cgra_cluster", "netlist", [cluster], cluster)]
        if options.tile:
            tile = netlist.netlist_file(options.tile, options.out, "cgra_tile")
            runs.append(("cgra_tile", "netlist", [tile, cluster], tile))
        if options.rtl:
            runs.append(("cgra_cluster", "RTL", rtl_files("cgra_cluster"), cluster))
            if options.tile:
                runs.append(("cgra_tile", "RTL", rtl_files("cgra_tile"), tile))
        for level, view, sources, ports_file in runs:
            section, level_failed = check(level, view, sources, ports_file, options.out, options)
            sections.append(section)
            failed |= level_failed
    except (CheckError, netlist.NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f"reset-x: FAIL, the check could not run: {error}")
        sections.append([f"the check could not run: {error}"])
        write_report(os.path.join(options.out, "reset_x.rpt"), "Four-state reset check", sections)
        return 2
    write_report(os.path.join(options.out, "reset_x.rpt"), "Four-state reset check", sections)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
