#!/usr/bin/env python3
"""Newest sign-off run of the current layout"""

import hashlib
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: select_run.py ROOT LAYOUT RUN...  (LAYOUT as the run records it, e.g. build/slice/final.def)")
    root, layout, runs = Path(sys.argv[1]), sys.argv[2], [Path(run) for run in sys.argv[3:]]
    if not (root / layout).is_file():
        sys.exit(f"select_run: {layout} is missing")
    digest = hashlib.sha256((root / layout).read_bytes()).hexdigest()

    # A run that is still going has no report yet and is passed over.
    matching = []
    for run in runs:
        report = run / "report.json"
        if not report.is_file() or not (run / "layout" / "final.v").is_file():
            continue
        if json.loads(report.read_text()).get("inputs", {}).get(layout) != digest:
            continue
        if not any((run / "parasitics").glob("*.spef")):
            continue
        matching.append((report.stat().st_mtime, str(run)))
    if not matching:
        sys.exit(f"select_run: none of {len(runs)} sign-off runs was made from the current {layout}")
    print(max(matching)[1])


if __name__ == "__main__":
    main()
