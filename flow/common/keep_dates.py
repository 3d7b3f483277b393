#!/usr/bin/env python3
"""Give unchanged flow inputs back the dates of their last build."""

# The flow decides by file dates what to rebuild. A fresh checkout dates every
# file anew, which would restart both levels from synthesis although nothing
# changed. Each input whose content matches the record gets its recorded date
# back, so a stage is redone only when its inputs' content changes.

import hashlib
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RECORD = ROOT / "build" / "flow" / "input_dates.json"
INPUTS = ["rtl", "constraints", "flow", "designs", "design.json", "scripts"]


def inputs():
    for name in INPUTS:
        path = ROOT / name
        if path.is_file():
            yield path
        elif path.is_dir():
            yield from sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)


def main():
    record = {}
    if RECORD.exists():
        record = json.loads(RECORD.read_text())
    restored = 0
    for path in inputs():
        key = str(path.relative_to(ROOT))
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        entry = record.get(key)
        if entry and entry["sha256"] == digest:
            if path.stat().st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
        else:
            record[key] = {"sha256": digest, "mtime_ns": path.stat().st_mtime_ns}
    RECORD.parent.mkdir(parents=True, exist_ok=True)
    # make signoff runs several makes at once: each writes its own file and
    # moves it into place, so none reads a half-written record.
    scratch = RECORD.with_name("%s.%d" % (RECORD.name, os.getpid()))
    scratch.write_text(json.dumps(record, indent=1, sort_keys=True))
    os.replace(scratch, RECORD)
    if restored:
        print("keep_dates: %d unchanged inputs given their recorded dates" % restored, file=sys.stderr)


if __name__ == "__main__":
    main()
