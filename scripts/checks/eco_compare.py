"""The ECO revision's routed top against the base it was made from.

Run from the project root: openroad -python -exit scripts/checks/eco_compare.py [BASE ECO] [--lef ...]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

RESULTS = Path("build/flow/results/asap7/bfc_top")
DEFAULTS = (RESULTS / "base" / "6_final.odb", RESULTS / "eco" / "6_final.odb")

# Cells that the ECO may add, remove, resize or move, all together
CHANGE_LIMIT = 300
# The detailed router moves wires of nets that the ECO did not touch around
# the new cells (DR-17). Such a net may change only within this distance of
# a new cell's outline. On run 19's top the first ECO's router passes moved
# 47 such nets, the farthest shape 63.7 um from a new cell (clock delay
# chain nets and SRS store nets on M2 to M5), so the window is 70 um,
# about a quarter of the die's width.
WINDOW_UM = 70.0

# Filler and decap cells are placed again after routing and are not counted.
FILL = re.compile(r"^(FILLER|DECAP)")


def load(path, lefs):
    db = odb.dbDatabase.create()
    if str(path).endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    return db.getChip().getBlock()


def cells(block):
    result = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        result[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock())
    return result


def terminals(block):
    result = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()
                if not FILL.match(iterm.getInst().getMaster().getName())}
        pins |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
        result[net.getName()] = frozenset(pins)
    return result


def shapes(block):
    """Each routed net's wire as a set of segments and vias."""
    result = {}
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        items = set()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getName() if via else "via"
                else:
                    layer = shape.getTechLayer().getName()
                items.add((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        result[net.getName()] = frozenset(items)
    return result


def near(item, boxes, reach):
    _, x0, y0, x1, y1 = item
    for bx0, by0, bx1, by1 in boxes:
        if x0 <= bx1 + reach and x1 >= bx0 - reach and y0 <= by1 + reach and y1 >= by0 - reach:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("databases", nargs="*", type=Path, help="base and ECO database (.odb, or .def with --lef)")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cells")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="reach of the router around new cells, in um")
    parser.add_argument("--list", type=Path, help="file for the list of rerouted nets")
    args = parser.parse_args()

    base_path, eco_path = args.databases or DEFAULTS
    for path in (base_path, eco_path):
        if not path.is_file():
            print(f"FAIL eco_compare: no {path}")
            return 1
    base = load(base_path, args.lef)
    eco = load(eco_path, args.lef)
    units = eco.getDbUnitsPerMicron()
    failed = []

    # Cells
    base_cells = cells(base)
    eco_cells = cells(eco)
    added = sorted(eco_cells.keys() - base_cells.keys())
    removed = sorted(base_cells.keys() - eco_cells.keys())
    kept = base_cells.keys() & eco_cells.keys()
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][1:3] != eco_cells[name][1:3])
    total = len(added) + len(removed) + len(resized) + len(moved)
    print(f"eco_compare: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {total} of at most {CHANGE_LIMIT}")
    for label, names, table in (("added", added, eco_cells), ("removed", removed, base_cells),
                                ("resized", resized, eco_cells), ("moved", moved, eco_cells)):
        for name in names:
            print(f"  {label:8s} {name} {table[name][0]}")
    if total > CHANGE_LIMIT:
        failed.append(f"{total} cells added, removed, resized or moved, over {CHANGE_LIMIT}")

    # Partitions and other macros
    macros = sorted(name for name, cell in base_cells.items() if cell[3])
    for name in macros:
        if name not in eco_cells:
            failed.append(f"macro {name} is gone")
        elif eco_cells[name][:3] != base_cells[name][:3]:
            failed.append(f"macro {name} changed: {base_cells[name][:3]} to {eco_cells[name][:3]}")
    print(f"eco_compare: {len(macros)} macros, "
          f"{sum(1 for name in macros if eco_cells.get(name, (None,))[:3] == base_cells[name][:3])} unchanged")

    # Nets: touched ones lost or gained a pin or sit on a changed cell;
    # any other net whose wire changed is the router's, near a new cell.
    base_pins = terminals(base)
    eco_pins = terminals(eco)
    changed_cells = set(added) | set(removed) | set(resized) | set(moved)
    touched = set()
    for name in base_pins.keys() | eco_pins.keys():
        pins = base_pins.get(name, frozenset()) | eco_pins.get(name, frozenset())
        if base_pins.get(name) != eco_pins.get(name) or any(inst in changed_cells for inst, _ in pins):
            touched.add(name)
    base_wires = shapes(base)
    eco_wires = shapes(eco)
    boxes = []
    for inst in eco.getInsts():
        if inst.getName() in added:
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    reach = int(args.window * units)
    rerouted = sorted(name for name in base_wires.keys() | eco_wires.keys()
                      if base_wires.get(name) != eco_wires.get(name))
    outside = []
    lines = []
    for name in rerouted:
        difference = base_wires.get(name, frozenset()) ^ eco_wires.get(name, frozenset())
        if name in touched:
            kind = "touched"
        elif all(near(item, boxes, reach) for item in difference):
            kind = "window"
        else:
            kind = "outside"
            outside.append(name)
        lines.append(f"{kind:8s} {name} {len(difference)} shapes changed")
    window_count = sum(1 for line in lines if line.startswith("window"))
    print(f"eco_compare: {len(touched)} nets touched by the ECO, {len(rerouted)} rerouted: "
          f"{len(rerouted) - window_count - len(outside)} touched, {window_count} within {args.window:g} um "
          f"of a new cell, {len(outside)} beyond")
    for line in lines:
        print(f"  {line}")
    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        args.list.write_text("".join(line + "\n" for line in lines))
    for name in outside:
        failed.append(f"net {name} was rerouted beyond {args.window:g} um of every new cell and the ECO did not touch it")

    for miss in failed:
        print(f"FAIL eco_compare: {miss}")
    if failed:
        return 1
    print(f"PASS eco_compare: {total} cells changed, macros in place, {len(rerouted)} nets rerouted, "
          f"none beyond the window")
    return 0


sys.exit(main())
