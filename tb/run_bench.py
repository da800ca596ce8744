#!/usr/bin/env python3
"""Run every bench run that design.json lists and judge each log."""

import argparse
import concurrent.futures
import json
import subprocess
import sys
import time
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def period_ns():
    design = json.loads(Path("design.json").read_text())
    return design["clocks"][0]["period_ns"]


def verdict(log):
    lines = [line for line in log.splitlines() if line.strip()]
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        return "fail"
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "fail"
    return "pass"


def run_one(bench, plusargs, logs):
    name = run_name(plusargs)
    command = [bench, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns()}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        log = result.stdout + result.stderr
        if result.returncode != 0:
            log += f"\nexit status {result.returncode}\n"
    except subprocess.TimeoutExpired:
        log = "time-out after 300 s\n"
    seconds = time.monotonic() - start
    (logs / f"{name}.log").write_text(log)
    status = verdict(log)
    if "exit status" in log or "time-out" in log:
        status = "fail"
    first_error = next((line for line in log.splitlines()
                        if line.startswith(("ERROR", "BENCH FAIL")) or "%Error" in line), "")
    return name, status, seconds, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", default=None, help="run names to run")
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    runs = json.loads(Path("design.json").read_text())["bench"]["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
    if not runs:
        print("no runs selected")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(args.bench, plusargs, logs), runs))

    total = 0.0
    for name, status, seconds, first_error in results:
        total += seconds
        print(f"{status.upper():4}  {name:28} {seconds:6.2f} s  {first_error}")
    failed = sum(status != "pass" for _, status, _, _ in results)
    print(f"{len(results) - failed} of {len(results)} runs passed, {total:.1f} s of run time")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
