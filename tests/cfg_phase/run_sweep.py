#!/usr/bin/env python3
"""Bench runs at several core periods, with the phases that the cfg_reset run's tries reached.

Each run must end in BENCH PASS with no error line. A cfg_reset run must also print one
CFG_RESET_TRY line for each of its four zero-delay tries, at the core period asked for, and at
least one of them must have sampled cfg_rst_n low and rst_n high at the same clk edge (the case
that the run's own reach check asks for). A run that times out, crashes or prints none of this
fails.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TRY_LINE = re.compile(r"^CFG_RESET_TRY (\d+) phase_ps (-?\d+) period_ps (\d+) same_edge ([01])$")
TRIES = 4


def bench_period_ps(period_ns):
    """The clk period that the bench makes of +period_ns: two halves of whole picoseconds."""
    high = int(period_ns * 500.0)
    low = int(period_ns * 1000.0 + 0.5) - high
    return high + low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", help="bench file that stands in for the design's own")
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--cell-model", required=True)
    parser.add_argument("--periods", type=float, nargs="+", required=True, help="core periods in ns")
    parser.add_argument("--tests", nargs="+", required=True, help="run names, or 'all' for the design's runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    simulator = os.environ.get("SIZES_SIM", "").strip()
    if not simulator:
        sys.exit("sweep: SIZES_SIM is not set")
    design = json.load(open(args.design))
    bench = design["bench"]
    bench_files = list(bench["files"])
    if args.bench:
        named = [path for path in bench_files if Path(path).name == Path(args.bench).name]
        if len(named) != 1:
            sys.exit(f"sweep: {args.bench} stands in for no single bench file")
        bench_files[bench_files.index(named[0])] = args.bench
    sources = [args.cell_model, args.macro_model] + design["files"] + bench_files
    for path in sources:
        if not Path(path).is_file():
            sys.exit(f"sweep: {path} is missing")
    known = [plusarg.replace("+test=", "") for plusarg in bench["plusargs"]]
    tests = known if args.tests == ["all"] else args.tests
    for test in tests:
        if test not in known:
            sys.exit(f"sweep: {test} is not a run of the bench")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "sources.f"
    file_list.write_text("\n".join(sources) + "\n")
    failures = []
    started = time.time()
    print(f"{'period':>8} {'clk ps':>6}  {'run':<14} {'verdict':<8} tries (phase ps after a rising clk edge: same edge)")
    for period in args.periods:
        expected_ps = bench_period_ps(period)
        for test in tests:
            log = out / f"{test}_{period:.4f}.log"
            command = shlex.split(simulator) + [bench["top"], "-f", str(file_list), f"+test={test}",
                                                f"+period_ns={period}"]
            with open(log, "w") as handle:
                try:
                    returncode = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
                except subprocess.TimeoutExpired:
                    returncode = "time-out"
            lines = log.read_text().splitlines()
            errors = [line for line in lines if "ERROR" in line or "BENCH FAIL" in line]
            problems = []
            if returncode != 0:
                problems.append(f"exit {returncode}")
            if not lines or lines[-1].strip() != "BENCH PASS":
                problems.append("no BENCH PASS at the end")
            if errors:
                problems.append(errors[0])
            tries = []
            if test == "cfg_reset":
                for line in lines:
                    if line.startswith("CFG_RESET_TRY"):
                        match = TRY_LINE.match(line.strip())
                        if not match:
                            problems.append(f"unparsed line: {line.strip()}")
                            continue
                        tries.append((int(match.group(2)), int(match.group(3)), int(match.group(4))))
                if len(tries) != TRIES:
                    problems.append(f"{len(tries)} CFG_RESET_TRY lines, expected {TRIES}")
                if any(period_ps != expected_ps for _, period_ps, _ in tries):
                    problems.append(f"a try ran at another clk period than {expected_ps} ps")
                if tries and not any(same for _, _, same in tries):
                    problems.append("no try sampled cfg_rst_n low and rst_n high at the same clk edge")
            verdict = "FAIL" if problems else "pass"
            shown = "  ".join(f"{phase}:{same}" for phase, _, same in tries)
            print(f"{period:8.4f} {expected_ps:6d}  {test:<14} {verdict:<8} {shown}")
            if problems:
                failures.append(f"{period} ns, run {test}: {'; '.join(problems)} (log {log})")

    print(f"sweep: {len(args.periods) * len(tests)} runs in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"sweep FAIL: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)
    print("sweep PASS")


if __name__ == "__main__":
    main()
