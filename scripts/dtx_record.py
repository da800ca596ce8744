#!/usr/bin/env python3
"""Writes the cell-DTX power record of the base and ECO revisions.

For each revision it takes sign-off's power over the workload's DTX stretch
(report.json of `signoff run signoff/bfc_top[_eco]_dtx.toml --only power`;
the top's standard cells are its total less its macros, and a partition is a
macro there, counted at its own sign-off run's power)
and each partition's gated cycles in that stretch from the RTL bench's log
(`+test=workload +dtx`, with gate_close_check bound in). This is a record,
not a limit: the script judges nothing, but it stops on a report or log that
lacks a figure, so that a record is never written from partial data.

Usage: dtx_record.py BASE_REPORT BASE_LOG ECO_REPORT ECO_LOG
"""

import json
import re
import sys
from pathlib import Path

POWER = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
GATED = re.compile(r"^gate_close_check: DTX window partition (\d) gated (\d+) of (\d+) cycles$", re.M)
WINDOW = re.compile(r"^FIGURE dtx_(start|end)_ns ([\d.]+)$", re.M)


def find_figures(tree):
    """The report's figures, wherever the report keeps them."""
    found = {}
    if isinstance(tree, dict):
        for key, value in tree.items():
            if key in POWER and isinstance(value, (int, float)):
                found.setdefault(key, value)
            else:
                for inner_key, inner_value in find_figures(value).items():
                    found.setdefault(inner_key, inner_value)
    elif isinstance(tree, list):
        for item in tree:
            for inner_key, inner_value in find_figures(item).items():
                found.setdefault(inner_key, inner_value)
    return found


def power(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"dtx_record: cannot read {path}: {error}")
    figures = find_figures(report)
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            sys.exit(f"dtx_record: {path} has no figure {name}")
    return figures


def gated(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"dtx_record: cannot read {path}: {error}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"dtx_record: {path} is not a passing bench run")
    rows = {int(p): (int(g), int(c)) for p, g, c in GATED.findall(text)}
    if sorted(rows) != [0, 1, 2, 3]:
        sys.exit(f"dtx_record: {path} gives the gated cycles of partitions {sorted(rows)}, not 0 to 3")
    window = dict(WINDOW.findall(text))
    if sorted(window) != ["end", "start"]:
        sys.exit(f"dtx_record: {path} has no DTX window figures")
    return rows, float(window["end"]) - float(window["start"])


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    revisions = {}
    for name, report, log in (("base", sys.argv[1], sys.argv[2]), ("eco", sys.argv[3], sys.argv[4])):
        revisions[name] = (power(report), *gated(log))
    print("Cell-DTX record: workload run with +dtx, window dtx_start_ns to dtx_end_ns")
    print(f"{'figure':40} {'base':>12} {'eco':>12} {'eco-base':>12}")
    for figure in POWER:
        if all(figure in revisions[name][0] for name in revisions):
            base, eco = (revisions[name][0][figure] for name in ("base", "eco"))
            print(f"{figure:40} {base:12.3f} {eco:12.3f} {eco - base:12.3f}")
    # Sign-off counts a hardened block at its own run's power, so the
    # partitions' gating shows in the gated cycles below, not in these figures.
    base, eco = (revisions[name][0]["power_mw"] - revisions[name][0]["macro_power_mw"] for name in ("base", "eco"))
    print(f"{'top standard cells (total less macros)':40} {base:12.3f} {eco:12.3f} {eco - base:12.3f}")
    for partition in range(4):
        row = []
        for name in ("base", "eco"):
            gated_cycles, cycles = revisions[name][1][partition]
            row.append((gated_cycles, cycles))
        (base_gated, cycles), (eco_gated, _) = row
        print(f"{'partition %d gated cycles' % partition:40} {base_gated:12d} {eco_gated:12d} {eco_gated - base_gated:12d}"
              f"   of {cycles} ({100.0 * base_gated / cycles:.2f}% and {100.0 * eco_gated / cycles:.2f}%)")
    total = sum(revisions["base"][1][p][1] for p in range(4))
    shares = [sum(revisions[name][1][p][0] for p in range(4)) / total * 100.0 for name in ("base", "eco")]
    print(f"{'partition cycles gated, all four':40} {shares[0]:11.2f}% {shares[1]:11.2f}%")
    print(f"RTL window {revisions['base'][2]:.1f} ns (base), {revisions['eco'][2]:.1f} ns (eco)")


if __name__ == "__main__":
    main()
