"""Idle-power ratio of bfc_top: standard-cell power in the workload's idle window against its load window.

Run from the project root: python3 scripts/checks/idle_power.py
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

RATIO_LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
RESULTS = "build/flow/results/asap7"
CELLS = Path("build/checks/cells/asap7_cells.v")
MACRO_MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv"]
WINDOWS = ("idle", "load")


def fail(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=4 * 3600,
                                  **options).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within four hours, see {log}")


def figures(log):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", Path(log).read_text(), re.M)}


def verilate(work, args):
    sources = ["scripts/checks/power_window.sv", "tb/bfc_tb.sv", args.top_netlist, args.part_netlist, str(CELLS),
               *MACRO_MODELS]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Itb", "--top-module", "power_window", "-Mdir", str(work / "gate_bench"), "-o", "gate_bench", *sources]
    if run(command, work / "gate_build.log") != 0:
        fail(f"the netlist bench does not build, see {work / 'gate_build.log'}")
    return work / "gate_bench" / "gate_bench"


def windows_from_netlist(work, bench):
    """The whole workload run on the netlist, which must pass and prints its window times."""
    log = work / "gate_workload.log"
    run([str(bench), "+test=workload", "+period_ns=0.909"], log)
    if "BENCH PASS" not in log.read_text():
        fail(f"the workload run fails on the netlist, see {log}")
    found = figures(log)
    windows = {}
    for window in WINDOWS:
        if f"{window}_start_ns" not in found or f"{window}_end_ns" not in found:
            fail(f"the workload run prints no {window} window")
        windows[window] = (found[f"{window}_start_ns"], found[f"{window}_end_ns"])
    return windows


def activity_from_netlist(work, bench, windows):
    """The run again for each window, both side by side with one thread each, writing SAIF."""
    runs = {}
    for window, (start, end) in windows.items():
        log = open(work / f"gate_{window}.log", "w")
        runs[window] = subprocess.Popen([str(bench), "+test=workload", "+period_ns=0.909", f"+window_start_ns={start}",
                                         f"+window_end_ns={end}", f"+saif={work / f'{window}.saif'}"],
                                        stdout=log, stderr=subprocess.STDOUT)
    for window, process in runs.items():
        try:
            process.wait(timeout=4 * 3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the netlist run of the {window} window did not finish within four hours")
        log = work / f"gate_{window}.log"
        if "power_window:" not in log.read_text():
            fail(f"the netlist run of the {window} window stopped early, see {log}")
        start, end = windows[window]
        if figures(log).get(f"{window}_start_ns") != start:
            fail(f"the {window} window moved between two runs of the same netlist, see {log}")

        # Verilator counts the SAIF duration from time zero, but toggles and
        # high time only from the dump's start, so the duration is set to
        # the window.
        saif = work / f"{window}.saif"
        text = saif.read_text()
        duration = round((end - start) * 1000)
        text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
        if count != 1 or "(TIMESCALE 1ps)" not in text:
            fail(f"{saif} has no duration in ps")
        saif.write_text(text)


def activity_commands(saif, scope, commands):
    """Tcl that sets the activity of every cell pin of a SAIF file.

    OpenSTA's SAIF reader cannot name the flat netlist's instances, whose
    names hold the hierarchy divider (u_reg_if/_295_), so the activity is set
    pin by pin instead.
    """
    cell_pins = set()
    for line in CELLS.read_text().splitlines():
        header = re.match(r"module \S+\s*\(([^)]*)\)", line)
        if header:
            cell_pins.update(pin.strip() for pin in header[1].split(","))
    for model in MACRO_MODELS:
        cell_pins.update(re.findall(r"^\s*(?:input|output)\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", Path(model).read_text(), re.M))

    # Instance tree: [name, [(net, T1, TC)], children]
    root = ["", [], []]
    path = [root]
    duration = None
    in_nets = False
    entry = re.compile(r"^\s*\(([^\s()]+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    for line in Path(saif).read_text().splitlines():
        if line.lstrip().startswith("(DURATION"):
            duration = int(re.search(r"\d+", line)[0])
        elif line.lstrip().startswith("(INSTANCE"):
            node = [line.split()[1], [], []]
            path[-1][2].append(node)
            path.append(node)
        elif line.lstrip().startswith("(NET"):
            in_nets = True
        elif in_nets and (match := entry.match(line)):
            path[-1][1].append((match[1].replace("\\", ""), int(match[2]), int(match[3])))
        elif line.strip() == ")" and len(path) > 1:
            if in_nets:
                in_nets = False
            else:
                path.pop()
    if not duration or "(TIMESCALE 1ps)" not in Path(saif).read_text()[:400]:
        fail(f"{saif} has no duration in ps")

    node = root
    for name in scope.split("/"):
        node = next((child for child in node[2] if child[0] == name), None)
        if node is None:
            fail(f"{saif} has no instance {scope}")

    # Leaf instances are cells and macros, and the design's own nets include
    # its ports. Density is in transitions per second.
    lines = [f"port_activity {{{net}}} {toggles / (duration * 1e-12):.6g} {high / duration:.4g}\n"
             for net, high, toggles in node[1] if "/" not in net]
    pending = [(child, "") for child in node[2]]
    while pending:
        instance, prefix = pending.pop()
        name = prefix + instance[0].replace("/", "\\/")
        if instance[2]:
            pending += [(child, name + "/") for child in instance[2]]
            continue
        for net, high, toggles in instance[1]:
            if re.sub(r"\[\d+\]$", "", net) in cell_pins:
                lines.append(f"pin_activity {{{name}/{net}}} {toggles / (duration * 1e-12):.6g} {high / duration:.4g}\n")
    Path(commands).write_text("".join(lines))
    return len(lines)


def power(work, args, window, saif, scope):
    reports = work / window
    reports.mkdir(parents=True, exist_ok=True)
    pins = activity_commands(saif, scope, reports / "activity.tcl")
    environment = {**os.environ, "POWER_REPORTS": str(reports), "POWER_TOP_V": args.top_netlist,
                   "POWER_PART_V": args.part_netlist, "POWER_TOP_SPEF": args.top_spef,
                   "POWER_PART_SPEF": args.part_spef, "POWER_PERIOD_PS": "909",
                   "POWER_ACTIVITY": str(reports / "activity.tcl"),
                   "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    log = work / f"power_{window}.log"
    status = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/checks/idle_power.tcl"], log, env=environment)
    if status != 0 or not (reports / "macros.json").is_file():
        fail(f"power of the {window} window did not run, see {log}")
    missing = re.search(r"^idle_power: (\d+) of (\d+) pins of the activity are not in the netlist", log.read_text(), re.M)
    if not missing:
        fail(f"no count of the annotated pins in {log}")
    if int(missing[1]) > 0:
        fail(f"{missing[1]} of {pins} pins of the {window} activity are not in the netlist, see {log}")

    # OpenSTA writes instance names with escaped brackets, which JSON does not know.
    design = json.loads((reports / "power.json").read_text())
    macros = json.loads(re.sub(r"\\(?=[^\"\\/bfnrtu])", r"\\\\", (reports / "macros.json").read_text()))
    total = design["Total"]["total"]
    macro_total = sum(instance["total"] for instance in macros) if isinstance(macros, list) else macros["Total"]["total"]
    activity = (reports / "activity.rpt").read_text()
    origins = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", activity, re.M)}
    pins = sum(origins.values())
    if "unannotated" not in origins or pins == 0:
        fail(f"no activity summary in {reports / 'activity.rpt'}")
    return total - macro_total, macro_total, 100.0 * (pins - origins["unannotated"]) / pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", default=f"{RESULTS}/bfc_top/base/6_final.v")
    parser.add_argument("--part-netlist", default=f"{RESULTS}/bfc_part/base/6_final.v")
    parser.add_argument("--top-spef", default=f"{RESULTS}/bfc_top/base/6_final.spef")
    parser.add_argument("--part-spef", default=f"{RESULTS}/bfc_part/base/6_final.spef")
    parser.add_argument("--saif", nargs=2, metavar=("IDLE", "LOAD"), help="activity of both windows, with no simulation")
    parser.add_argument("--scope", default="power_window/bench/dut", help="the design's instance in the SAIF")
    parser.add_argument("--work", default="build/checks/idle_power")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.top_netlist, args.part_netlist, args.top_spef, args.part_spef, *(args.saif or [])):
        if path and not Path(path).is_file():
            fail(f"no {path}")

    if not CELLS.is_file() and subprocess.run(["scripts/checks/cell_models.sh", str(CELLS)]).returncode != 0:
        fail("no cell models")

    if args.saif:
        method = f"activity given in {args.saif[0]} and {args.saif[1]}"
        saifs = dict(zip(WINDOWS, args.saif))
    else:
        bench = verilate(work, args)
        windows = windows_from_netlist(work, bench)
        activity_from_netlist(work, bench, windows)
        method = (f"the workload run on {args.top_netlist} and {args.part_netlist} in Verilator, zero delay, "
                  f"SAIF of each window ({', '.join(f'{w} {s:.1f} to {e:.1f} ns' for w, (s, e) in windows.items())})")
        saifs = {window: work / f"{window}.saif" for window in WINDOWS}
    print(f"idle_power: method: {method}; OpenSTA at TT with the SPEF of both levels and a virtual clock of "
          f"909 ps; standard cells are the total less the fakeram macros")

    results = {}
    for window in WINDOWS:
        cells, macros, annotated = power(work, args, window, saifs[window], args.scope)
        results[window] = cells
        print(f"idle_power: {window:<4} standard cells {cells * 1e3:8.3f} mW, macros {macros * 1e3:7.3f} mW, "
              f"activity on {annotated:.1f}% of pins")
        if annotated < ANNOTATED_MIN_PCT:
            fail(f"the {window} activity covers {annotated:.1f}% of pins, at least {ANNOTATED_MIN_PCT:.0f}% is needed")

    if results["load"] <= 0:
        fail("no standard-cell power under load")
    ratio = 100.0 * results["idle"] / results["load"]
    if ratio > RATIO_LIMIT_PCT:
        fail(f"idle standard-cell power is {ratio:.1f}% of load, at most {RATIO_LIMIT_PCT:.0f}%")
    print(f"idle_power: PASS, idle standard-cell power is {ratio:.1f}% of load, at most {RATIO_LIMIT_PCT:.0f}%")


main()
