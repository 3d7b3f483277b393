#!/usr/bin/env python3
"""Remove a flow stage's result when the content of its hook inputs changed.

The flow's make sees only the files that its own rules name, so a stage whose
hook script or settings changed would not run again. We keep a digest of those
inputs beside the stage's result; when it differs, the result goes, and the
flow's make rebuilds that stage and every later one.

usage: stage_inputs.py STAMP RESULT --file PATH... --setting NAME=VALUE...
"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("result", type=Path)
    parser.add_argument("--file", action="append", default=[], type=Path)
    parser.add_argument("--setting", action="append", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.file:
        if not path.is_file():
            sys.exit(f"stage_inputs: input {path} is missing")
        digest.update(str(path).encode() + b"\0" + path.read_bytes() + b"\0")
    for setting in args.setting:
        digest.update(setting.encode() + b"\0")
    now = digest.hexdigest()
    before = args.stamp.read_text().strip() if args.stamp.exists() else ""
    if now == before:
        print(f"stage_inputs: {args.result.name} is up to date with its hook inputs")
        return
    if args.result.exists():
        args.result.unlink()
        print(f"stage_inputs: hook inputs changed, {args.result} removed")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(now + "\n")


if __name__ == "__main__":
    main()
