#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load."""

import argparse
import math
import re
import sys

# The specification's limits, in percent of full load
IDLE_MAX_PCT = 15.0
PARTIAL_MAX_PCT = 45.0


def fail(message):
    print(f"power_ratio: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    for key in ("database", "period_ns", "stdcell_mw"):
        if key not in figures:
            fail(f"no {key} line in {path}")
    try:
        figures["stdcell_mw"] = float(figures["stdcell_mw"])
        figures["period_ns"] = float(figures["period_ns"])
    except ValueError:
        fail(f"a figure in {path} is not a number")
    if not math.isfinite(figures["stdcell_mw"]) or figures["stdcell_mw"] <= 0.0:
        fail(f"standard-cell power in {path} is not positive")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    arguments = parser.parse_args()

    runs = {name: read_summary(getattr(arguments, name)) for name in ("full", "partial", "idle")}

    # All three runs must come from one netlist at one clock period
    if len({run["database"] for run in runs.values()}) != 1:
        fail("the runs were measured on different layouts")
    if len({run["period_ns"] for run in runs.values()}) != 1:
        fail("the runs used different clock periods")

    full = runs["full"]["stdcell_mw"]
    failures = []
    print(f"power_ratio: layout {runs['full']['database']}, clock {runs['full']['period_ns']} ns")
    print(f"power_ratio: full     {full:8.3f} mW")
    for name, limit in (("partial", PARTIAL_MAX_PCT), ("idle", IDLE_MAX_PCT)):
        power = runs[name]["stdcell_mw"]
        ratio = 100.0 * power / full
        print(f"power_ratio: {name:8s} {power:8.3f} mW  {ratio:6.2f}% of full load (limit {limit:g}%)")
        if ratio > limit:
            failures.append(f"{name} power is {ratio:.2f}% of full load, at most {limit:g}% allowed")
    for message in failures:
        print(f"power_ratio: FAIL: {message}", file=sys.stderr)
    if failures:
        sys.exit(1)
    print("power_ratio: PASS")


if __name__ == "__main__":
    main()
