#!/usr/bin/env python3
# Steering comparison, run from the repository root by `make steer-check`.
#
# Builds bfc_top three times with Verilator (production steering, the unrestructured
# reference, and the reference with its credit return delayed by a cycle), runs the
# sustained workload of steer_tb.sv on each and compares every top output port every
# cycle. It passes when production and reference agree on every cycle and the delayed
# reference is caught; any build, run or workload failure fails it.

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "steer_check"

PORTS = [
    "cycle",
    "s_axis_ant_tready",
    "srs_ready",
    "m_axis_lyr_tvalid",
    "m_axis_lyr_tlast",
    "m_axis_lyr_tuser",
    "m_axis_lyr_tdata",
    "reg_ack",
    "reg_rdata",
    "scan_out",
]

# Three back-to-back symbols and two at line rate, 26,208 beats each, 4 egress beats per subcarrier
EXPECTED = {"beats_in": 5 * 26208, "beats_out": 5 * 3276 * 4, "swap_count": 1}

BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 1800


def sources(steering):
    top = sorted((ROOT / "rtl" / "top").glob("*.sv"))
    if steering == "production":
        files = top
    else:
        files = [f for f in top if f.name != "ing_steer.sv"] + [HERE / "ing_steer_ref.sv"]
    for folder in ("part", "common", "models"):
        files += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    return [HERE / "steer_tb.sv"] + files


def build_and_run(build, variant, steering, defines):
    work = build / variant
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "steer_tb", "-Mdir", str(work / "obj")]
    command += [f"+define+{name}" for name in defines]
    command += [str(f) for f in sources(steering)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{variant}: Verilator build failed, see {work / 'build.log'}")

    trace = work / "trace.txt"
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(work / "obj" / "Vsteer_tb"), f"+trace={trace}"], stdout=log,
                                stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT, cwd=work)
    if result.returncode != 0:
        raise RuntimeError(f"{variant}: simulation exited with {result.returncode}, see {work / 'run.log'}")

    figures = {}
    for line in (work / "run.log").read_text().splitlines():
        if line.startswith("STEER_TB FAIL"):
            raise RuntimeError(f"{variant}: {line}")
        if line.startswith("STEER_TB "):
            _, name, value = line.split()
            figures[name] = int(value)
    for name, value in EXPECTED.items():
        if figures.get(name) != value:
            raise RuntimeError(f"{variant}: workload incomplete, {name} is {figures.get(name)} against {value}")
    return trace, figures


def first_difference(trace_a, trace_b):
    with open(trace_a) as file_a, open(trace_b) as file_b:
        for line_a, line_b in zip(file_a, file_b):
            if line_a == line_b:
                continue
            fields_a = line_a.split()
            fields_b = line_b.split()
            if len(fields_a) != len(PORTS) or len(fields_b) != len(PORTS):
                return f"trace ends differ: {line_a.strip()!r} against {line_b.strip()!r}"
            ports = [name for name, a, b in zip(PORTS, fields_a, fields_b) if a != b]
            detail = ", ".join(f"{name} {a} against {b}" for name, a, b in zip(PORTS, fields_a, fields_b)
                               if a != b)
            return f"cycle {fields_a[0]}: {detail}" if "cycle" not in ports else f"line mismatch: {detail}"
        rest_a = file_a.readline()
        rest_b = file_b.readline()
        if rest_a or rest_b:
            return "traces differ in length"
    return None


def check_trace_end(trace):
    with open(trace, "rb") as file:
        file.seek(-4, os.SEEK_END)
        if file.read() != b"END\n":
            raise RuntimeError(f"{trace}: trace has no END line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "steer_check",
                        help="folder for the three builds and their traces")
    build = parser.parse_args().build.resolve()
    try:
        production, figures = build_and_run(build, "production", "production", [])
        reference, _ = build_and_run(build, "reference", "reference", [])
        late, _ = build_and_run(build, "reference_late_credit", "reference", ["STEER_REF_LATE_CREDIT"])
        for trace in (production, reference, late):
            check_trace_end(trace)
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        print(f"steer-check FAIL: {error}")
        return 1

    print("workload: " + ", ".join(f"{name} {value}" for name, value in sorted(figures.items())))
    failed = False

    difference = first_difference(production, reference)
    if difference is None:
        print(f"production against reference: identical over {figures['cycles']} cycles")
    else:
        print(f"production against reference: DIFFERENT at {difference}")
        failed = True

    difference = first_difference(production, late)
    if difference is None:
        print("negative test (reference with late credit): NOT caught")
        failed = True
    else:
        print(f"negative test (reference with late credit): caught at {difference}")

    print("steer-check FAIL" if failed else "steer-check PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
