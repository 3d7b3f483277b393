#!/usr/bin/env python3
"""Utilization of each level at placement, against its starting target, and its growth to the final database."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def read_block(path, level):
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
    block = chip.getBlock()
    if block.getName() != level:
        raise CheckError(f"{path} holds {block.getName()}, not {level}")
    return block


def measure(block):
    """Cells, taps and SRAMs over the core outside the partitions, fill and decap left out, as in
    check_utilization of scripts/check_floorplan.py."""
    core = block.getCoreArea()
    core_area = floorplan.microns(block, core.dx()) * floorplan.microns(block, core.dy())
    used = partitions = 0.0
    instances = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in floorplan.TARGETS:
            partitions += floorplan.area_um2(block, master)
        elif not floorplan.is_filler(master):
            used += floorplan.area_um2(block, master)
            instances += 1
    own_area = core_area - partitions
    if own_area <= 0 or not instances:
        raise CheckError("no core area or no cells to measure")
    return 100.0 * used / own_area, used, own_area, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "PLACED", "FINAL"),
                        help="a level, its placed database and its final one (.odb, or .def over the platform LEFs)")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    failures = 0
    tolerance = floorplan.UTILIZATION_TOLERANCE_PCT
    for level, placed_path, final_path in args.level:
        try:
            if level not in floorplan.TARGETS:
                raise CheckError(f"no utilization target for {level}")
            target = floorplan.TARGETS[level]["utilization_pct"]
            placed, placed_used, own_area, placed_count = measure(read_block(Path(placed_path), level))
            final, final_used, final_area, final_count = measure(read_block(Path(final_path), level))
            if abs(final_area - own_area) > 1e-3 * own_area:
                raise CheckError(f"the core differs between {placed_path} ({own_area:.0f} um2) "
                                 f"and {final_path} ({final_area:.0f} um2)")
        except CheckError as error:
            print(f"FAIL  {level} utilization: {error}")
            rows.append(f"{level:<13} FAIL  {error}")
            failures += 1
            continue
        passed = abs(placed - target) <= tolerance
        failures += not passed
        where = "own area outside the partitions" if level == "cgra_tile" else "core"
        print(f"{'PASS' if passed else 'FAIL'}  {level} utilization {placed:.1f}% at placement "
              f"(target {target:g}% +- {tolerance:g}), {final:.1f}% final ({final - placed:+.1f} points) "
              f"of the {where}, {own_area:.0f} um2")
        rows.append(f"{level:<13} {'PASS' if passed else 'FAIL'}  {target:>6g}% {placed:>8.1f}% {final:>7.1f}% "
                    f"{final - placed:>+7.1f} {own_area:>10.0f} {final_used - placed_used:>+9.0f} "
                    f"{final_count - placed_count:>+9,}")
        rows.append(f"{'':19}placed {placed_path}")
        rows.append(f"{'':19}final  {final_path}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(
        "Utilization per level, at placement against the starting target and on the final database\n\n"
        "Utilization is the area of the standard cells, taps and SRAMs over the core area, and at the top\n"
        "over the core outside the partitions. Fill and decap cells are not counted. This is the\n"
        "definition of the floorplan check (check_utilization in scripts/check_floorplan.py), which\n"
        "also gives the targets and the tolerance for placement repair and taps. The final figure is\n"
        "reported with its growth since placement and is not judged.\n\n"
        f"{'Level':<13} {'':6}{'Target':>7} {'Placed':>9} {'Final':>8} {'Growth':>7} {'Area um2':>10} "
        f"{'Cell um2':>9} {'Instances':>9}\n"
        + "\n".join(rows) + "\n")
    print(f"utilization: {'FAIL' if failures else 'PASS'}, report in {args.report}")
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
            print("FAIL  utilization: openroad is not on PATH")
            sys.exit(1)
        except subprocess.TimeoutExpired:
            print(f"FAIL  utilization: openroad did not finish in {TIMEOUT_S} s")
            sys.exit(1)
        print(result.stdout, end="")
        lines = result.stdout.splitlines()
        if not lines or not lines[-1].startswith("utilization: "):
            print(f"FAIL  utilization: openroad stopped before the verdict (code {result.returncode})")
            sys.exit(1)
        sys.exit(result.returncode)
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import check_floorplan as floorplan
    sys.exit(main())
