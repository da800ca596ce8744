"""SLVT share of the final databases, with the floorplan targets that check_floorplan.py holds.

Run from the project root: openroad -python -exit scripts/checks/floorplan_figures.py [PART.odb TOP.odb]
"""

import argparse
import subprocess
import sys
from pathlib import Path

import odb

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = (53.0, 2.0)
RESULTS = "build/flow/results/asap7"


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def slvt_share(block):
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    return cells, slvt


def utilization(block):
    """Percent of the core under cells, taps and macros, with filler and decap cells left out."""
    used = spacers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "CORE_SPACER":
            spacers += 1
        else:
            used += area
    core = block.getCoreArea()
    return 100 * used / (core.dx() * core.dy()), spacers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("databases", nargs="*", help="the levels' final databases (default: both 6_final.odb)")
    parser.add_argument("--lef", nargs="*", default=[], help="for .def databases: technology LEF first, then cells")
    args = parser.parse_args()
    databases = args.databases or [f"{RESULTS}/bfc_part/base/6_final.odb", f"{RESULTS}/bfc_top/base/6_final.odb"]

    failed = []
    opened = []
    counts = {}
    for path in databases:
        if not Path(path).is_file():
            print(f"FAIL floorplan_figures: no {path}")
            failed.append(path)
            continue

        # SLVT share
        block = load(path, args.lef)
        level = block.getName()
        cells, slvt = slvt_share(block)
        if cells == 0:
            print(f"FAIL floorplan_figures: {path} holds no standard cells")
            failed.append(level)
            continue
        counts[level] = (cells, slvt)
        share = 100 * slvt / cells
        verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        print(f"{verdict}  slvt_share     {level}: {slvt:,} of {cells:,} cells, {share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")
        if verdict == "FAIL":
            failed.append(f"{level} slvt_share")

        # Partition utilization
        # check_floorplan.py counts every instance, which on a routed database
        # includes the filler and decap cells, so the figure is taken here
        # without them and replaces its own.
        spacers = 0
        if level == "bfc_part":
            percent, spacers = utilization(block)
            goal, margin = UTILIZATION_PCT
            verdict = "PASS" if abs(percent - goal) <= margin else "FAIL"
            print(f"{verdict}  utilization    {level}: {percent:.1f}% of the core without {spacers:,} filler and "
                  f"decap cells, target {goal:.0f} +- {margin:.0f}")
            if verdict == "FAIL":
                failed.append(f"{level} utilization")

        # Outline, channels, layers, chains
        # check_floorplan.py owns these targets. It exits 0 on an OPEN
        # verdict, when every miss stands in signoff/pending.
        command = ["openroad", "-python", "-exit", "-no_splash", "scripts/check_floorplan.py", path, "--chains"]
        if args.lef:
            command += ["--lef", *args.lef]
        result = subprocess.run(command, capture_output=True, text=True)
        verdicts = [line for line in result.stdout.splitlines()
                    if line.startswith(("PASS", "FAIL", "open", "note", "check_floorplan"))]
        print("\n".join(verdicts))
        summary = [line for line in verdicts if line.startswith("check_floorplan: ")]
        if not summary:
            print(f"FAIL floorplan_figures: check_floorplan.py on {path} exited {result.returncode} without a verdict")
            print(result.stderr[-2000:])
            failed.append(f"{level} check_floorplan")
            continue
        misses = summary[-1].split(" FAILED ", 1)[1].split(", ") if " FAILED " in summary[-1] else []
        if spacers and "utilization" in misses:
            misses.remove("utilization")
            print("note  utilization    check_floorplan.py's figure counts filler and decap cells, replaced above")
        if misses or (result.returncode != 0 and " FAILED " not in summary[-1]):
            print(f"FAIL floorplan_figures: check_floorplan.py on {path}: {', '.join(misses) or 'exit ' + str(result.returncode)}")
            failed.append(f"{level} check_floorplan")
        elif " OPEN " in summary[-1]:
            opened.append(level)

    # The limit holds for the design as built, four partitions and the top.
    if len(counts) == 2 and "bfc_part" in counts and "bfc_top" in counts:
        cells = 4 * counts["bfc_part"][0] + counts["bfc_top"][0]
        slvt = 4 * counts["bfc_part"][1] + counts["bfc_top"][1]
        share = 100 * slvt / cells
        verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        print(f"{verdict}  slvt_share     design: {slvt:,} of {cells:,} cells, {share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")
        if verdict == "FAIL":
            failed.append("design slvt_share")

    if failed:
        print(f"floorplan_figures: FAIL {', '.join(failed)}")
        sys.exit(1)
    if opened:
        print(f"floorplan_figures: OPEN in {', '.join(opened)} (signoff/pending)")
    else:
        print("floorplan_figures: PASS")


main()
