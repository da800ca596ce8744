"""Cell counts of bfc_part and bfc_top after synthesis and placement, against the planned sizes.

Run from the project root: openroad -python -exit scripts/checks/cell_counts.py [--stage place]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

# Planned cells of each level, as the specification's floorplan section gives them
# The sizes are estimates, so a level may land 20% either way. Beyond that
# the size must be explained or the plan revised. The top's plan was revised
# from 16,000 to its synthesis at 401d3bb.
PLAN = {"bfc_part": 27000, "bfc_top": 31677}
COPIES = {"bfc_part": 4, "bfc_top": 1}
PLAN_TOTAL = sum(PLAN[level] * COPIES[level] for level in PLAN)
TOLERANCE = 0.20

# First synthesis (run 01)
SIZING_RUN = {"bfc_part": 24983, "bfc_top": 42598}

RESULTS = "build/flow/results/asap7"
STAGES = {"place": "3_place.odb", "final": "6_final.odb"}


def count(path, lefs):
    db = odb.dbDatabase.create()
    if str(path).endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    total = buffers = ties = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            continue
        total += 1
        if re.match(r"(BUF|HB)", master.getName()):
            buffers += 1
        elif re.match(r"TIE(HI|LO)", master.getName()):
            ties += 1
    return total, buffers, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=sorted(STAGES), default="final", help="the placed database to count")
    parser.add_argument("--part", nargs=2, metavar=("SYNTH", "PLACED"), help="bfc_part databases (.odb, or .def with --lef)")
    parser.add_argument("--top", nargs=2, metavar=("SYNTH", "PLACED"), help="bfc_top databases")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cells")
    args = parser.parse_args()

    databases = {}
    for level, given in (("bfc_part", args.part), ("bfc_top", args.top)):
        folder = Path(RESULTS) / level / "base"
        databases[level] = given or [folder / "1_synth.odb", folder / STAGES[args.stage]]

    failed = []
    placed = {}
    print(f"{'level':<9} {'stage':<6} {'cells':>7} {'buffers':>8} {'ties':>5} {'logic':>7} {'plan':>7} {'vs plan':>8}")
    for level, paths in databases.items():
        for stage, path in zip(("synth", "placed"), paths):
            if not Path(path).is_file():
                print(f"FAIL cell_counts: no {path}")
                failed.append(f"{level} {stage}")
                continue
            total, buffers, ties = count(path, args.lef)
            logic = total - buffers - ties
            ratio = logic / PLAN[level] - 1
            print(f"{level:<9} {stage:<6} {total:>7,} {buffers:>8,} {ties:>5,} {logic:>7,} {PLAN[level]:>7,} {ratio:>+8.1%}")
            if stage == "synth":
                print(f"{'':<16} {total - SIZING_RUN[level]:+,} cells against run 01 ({SIZING_RUN[level]:,})")
            else:
                placed[level] = total
            if abs(ratio) > TOLERANCE:
                print(f"FAIL cell_counts: {level} {stage} has {logic:,} cells without buffers and ties, "
                      f"{ratio:+.1%} from the planned {PLAN[level]:,} (at most {TOLERANCE:.0%})")
                failed.append(f"{level} {stage}")

    if len(placed) == len(PLAN):
        placed_total = sum(placed[level] * COPIES[level] for level in PLAN)
        ratio = placed_total / PLAN_TOTAL - 1
        print(f"design, four partitions and the top: {placed_total:,} placed cells, plan {PLAN_TOTAL:,} ({ratio:+.1%})")
        if abs(ratio) > TOLERANCE:
            print(f"FAIL cell_counts: the design has {placed_total:,} placed cells, {ratio:+.1%} from the planned "
                  f"{PLAN_TOTAL:,}")
            failed.append("design")

    if failed:
        print(f"cell_counts: FAIL {', '.join(failed)}")
        sys.exit(1)
    print("cell_counts: PASS")


main()
