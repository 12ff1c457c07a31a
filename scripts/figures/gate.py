#!/usr/bin/env python3
"""Figures gate for make signoff"""

import argparse
import re
import sys

# Figures whose miss may be listed in the pending list, by key
LISTED_FIGURES = {
    "top_utilization": re.compile(r"^FAIL top strip utilization "),
}

FAILURE = re.compile(r"^(FAIL |gray_report: fails )")
CANNOT_RUN = re.compile(r"cannot run|could not run")
EXIT = re.compile(r"^exit (\d+)$")


def pending_keys(path):
    keys = set()
    with open(path, encoding="utf-8") as listing:
        for line in listing:
            if line.strip() and not line.startswith((" ", "\t", "#")):
                keys.add(line.split()[0])
    return keys


def judge(path, listed):
    """Return (failures, listed misses) of one figures log"""
    try:
        with open(path, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        return [f"{path}: cannot read ({error.strerror})"], []
    exits = [EXIT.match(line) for line in lines if EXIT.match(line)]
    if not exits:
        return [f"{path}: no exit status, the target did not finish"], []
    status = int(exits[-1].group(1))

    failures = []
    misses = []
    for line in lines:
        if CANNOT_RUN.search(line):
            failures.append(f"{path}: {line}")
        elif FAILURE.match(line):
            keys = [key for key, pattern in LISTED_FIGURES.items() if pattern.match(line)]
            if keys and keys[0] in listed:
                misses.append(f"{keys[0]}: {line}")
            else:
                failures.append(f"{path}: {line}")
    if status != 0 and not failures and not misses:
        failures.append(f"{path}: exit {status} with no failed figure")
    if status == 0 and (failures or misses):
        failures.append(f"{path}: exit 0 although figures failed")
    return failures, misses


def main():
    parser = argparse.ArgumentParser(description="fail on any failed figure that the pending list does not name")
    parser.add_argument("--pending", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending)
    failures = []
    for path in arguments.logs:
        print(f"-- figures gate: reading {path}")
        found, misses = judge(path, listed)
        failures += found
        for miss in misses:
            print(f"listed {miss}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"figures gate: FAILED ({len(failures)} unlisted failures in {len(arguments.logs)} logs)")
        return 1
    print(f"figures gate: passed ({len(arguments.logs)} logs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
