#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of each level's database."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 25.0
FLAVOURS = ("L", "R", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def read_block(path):
    if not path.is_file():
        raise CheckError(f"missing database {path}")
    database = odb.dbDatabase.create()
    if path.suffix == ".def":
        # A DEF, such as the bad case in tests/cases, is read over the platform's own LEFs.
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        for name in PLATFORM_LEFS:
            odb.read_lef(database, str(lef_dir / name))
        odb.read_def(database.getTech(), str(path))
    else:
        odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def count_flavours(block):
    functional = dict.fromkeys(FLAVOURS, 0)
    physical = dict.fromkeys(FLAVOURS, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        match = FLAVOUR.search(name)
        if not match:
            raise CheckError(f"cannot tell the threshold flavour of {inst.getName()} ({name})")
        if name.startswith(PHYSICAL_PREFIXES) or master.getType() in PHYSICAL_TYPES:
            physical[match.group(1)] += 1
        else:
            functional[match.group(1)] += 1
    return functional, physical


def share(counts):
    total = sum(counts.values())
    return total, 100.0 * counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DATABASE",
                        help="a level and its database (.odb, or .def over the platform LEFs)")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    failures = 0
    for entry in args.level:
        level, _, path = entry.partition("=")
        try:
            if not path:
                raise CheckError(f"--level {entry!r} names no database")
            block = read_block(Path(path))
            if block.getName() != level:
                raise CheckError(f"{path} holds {block.getName()}, not {level}")
            functional, physical = count_flavours(block)
            total, functional_pct = share(functional)
            if not total:
                raise CheckError(f"{path} holds no functional standard cell")
            everything = {flavour: functional[flavour] + physical[flavour] for flavour in FLAVOURS}
            all_total, all_pct = share(everything)
        except CheckError as error:
            print(f"FAIL  {level} slvt-share: {error}")
            rows.append(f"{level:<13} FAIL  {error}")
            failures += 1
            continue
        passed = functional_pct <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {level} slvt-share {functional_pct:.1f}% "
              f"({functional['SL']:,} of {total:,} functional instances, at most {LIMIT_PCT:g}%); "
              f"{all_pct:.1f}% of {all_total:,} with taps, fill and decap")
        rows.append(f"{level:<13} {'PASS' if passed else 'FAIL'}  {functional['L']:>8,} {functional['R']:>8,} "
                    f"{functional['SL']:>8,} {total:>9,} {functional_pct:>6.1f}%   "
                    f"{sum(physical.values()):>8,} {physical['SL']:>8,} {all_pct:>6.1f}%   {path}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(
        f"SLVT share per level, at most {LIMIT_PCT:g}% of the functional instances\n\n"
        "Functional instances are the standard cells that carry logic. Taps, fill and decap cells are\n"
        "left out of the judged share and added back for the second figure. SRAMs and partitions are\n"
        "macros, so neither level counts them, and the tile does not count the clusters' cells.\n\n"
        f"{'Level':<13} {'':6}{'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Functional':>9} {'Share':>7}   "
        f"{'Physical':>8} {'SLVT':>8} {'All':>7}   Database\n"
        + "\n".join(rows) + "\n")
    print(f"slvt-share: {'FAIL' if failures else 'PASS'}, report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # odb lives in OpenROAD's own interpreter: run again there.
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]]
        try:
            result = subprocess.run(command, check=False, timeout=TIMEOUT_S, stdout=subprocess.PIPE, text=True)
        except FileNotFoundError:
            print("FAIL  slvt-share: openroad is not on PATH")
            sys.exit(1)
        except subprocess.TimeoutExpired:
            print(f"FAIL  slvt-share: openroad did not finish in {TIMEOUT_S} s")
            sys.exit(1)
        print(result.stdout, end="")
        lines = result.stdout.splitlines()
        if not lines or not lines[-1].startswith("slvt-share: "):
            print(f"FAIL  slvt-share: openroad stopped before the verdict (code {result.returncode})")
            sys.exit(1)
        sys.exit(result.returncode)
    sys.exit(main())
