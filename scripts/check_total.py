#!/usr/bin/env python3
"""Adds up the 'N passed, N failed' lines of the checks' reports."""

import re
import sys

passed = failed = 0
paths = sys.argv[1:]
targets = paths and paths[0] == "--targets"
for path in paths[1:] if targets else paths:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        lines = []
    for line in lines if targets else lines[-1:]:
        match = re.search(r"(\d+) passed, (\d+) failed", line)
        if targets:
            # One line a target: a target passes only when its report had no failure.
            good = bool(match) and int(match.group(2)) == 0
            passed += good
            failed += not good
        elif match:
            passed += int(match.group(1))
            failed += int(match.group(2))
        else:
            print(f"{path}: no result line, counted as a failure")
            failed += 1
    if not lines:
        print(f"{path}: missing or empty, counted as a failure")
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
