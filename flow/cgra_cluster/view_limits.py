#!/usr/bin/env python3
"""Set a slew limit on the data inputs of a cluster Liberty view, in place."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
GROUP = re.compile(r'^\s*(bus|pin|timing|cell)\(')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*input\s*;')
LIMIT = re.compile(r'^\s*max_transition\s*:')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", nargs="+")
    parser.add_argument("--max-transition", type=float, required=True, help="ps, in the view's time unit")
    parser.add_argument("--skip", action="append", default=[], help="input pin left without a limit")
    args = parser.parse_args()

    for path in args.lib:
        with open(path) as handle:
            lines = handle.readlines()
        if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
            sys.exit(f"view_limits: {path} has no time_unit of 1ps")
        if any(LIMIT.match(line) for line in lines):
            sys.exit(f"view_limits: {path} already has a max_transition")

        out = []
        pin = None
        limited = 0
        for line in lines:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
            elif GROUP.match(line):
                pin = None
            out.append(line)
            direction = DIRECTION.match(line)
            if direction and pin is not None and pin not in args.skip:
                out.append(f"{direction.group(1)}max_transition : {args.max_transition:.1f};\n")
                limited += 1
        if limited == 0:
            sys.exit(f"view_limits: no input pin found in {path}")

        with open(path, "w") as handle:
            handle.writelines(out)
        print(f"view_limits: {path}: {limited} input pins held to {args.max_transition:.1f} ps")


if __name__ == "__main__":
    main()
