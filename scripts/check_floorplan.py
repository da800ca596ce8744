"""Holds a placed bfc_part or bfc_top, and its flow settings, to the floorplan and scan targets.

Run from the project root: openroad -python -exit scripts/check_floorplan.py DATABASE
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb

# Targets by level
TARGETS = {
    "bfc_part": {
        "utilization_pct": (53.0, 2.0),
        "aspect": 2.0,
        "pin_sides": {"*": "east"},
        "top_layer": "M6",
        "chains": 4,
    },
    "bfc_top": {
        "pin_sides": {
            "s_axis_ant_*": "west",
            "m_axis_lyr_*": "east",
            "srs_*": "south",
            "slot_strobe": "south",
            "reg_*": "south",
            "scan_*": "south",
        },
        "top_layer": "M7",
        "chains": 21,
        "partition_channel_um": 12.0,
    },
}

ASPECT_TOLERANCE = 0.02
ESCAPE_CHANNEL_UM = 5.0
FACING_RANGE_UM = 20.0
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)

    def note(self, name, detail):
        print(f"note  {name:<14} {detail}")


def read_settings(path):
    """Plain 'export NAME = value' lines of a flow config; anything computed by make is left out."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*([^$#]*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_pending(path, level):
    rows = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            key, _, reason = line.strip().partition(" ")
            if key.startswith(f"floorplan.{level}."):
                rows[key.split(".", 2)[2]] = reason.strip()
    return rows


def load(args):
    db = odb.dbDatabase.create()
    if args.database.endswith(".odb"):
        odb.read_db(db, args.database)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.database)
    chip = db.getChip()
    if chip is None:
        sys.exit(f"check_floorplan: {args.database} holds no design")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def is_flop(master):
    return re.match(r"(DFF|SDF)", master.getName()) is not None


def is_latch(master):
    return re.match(r"(DHL|DLL)", master.getName()) is not None


def is_filler(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def outline(report, block, target):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    if "aspect" in target:
        ratio = height / width
        report.check("outline", abs(ratio / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                     f"core {width:.2f} x {height:.2f} um, height/width {ratio:.3f}, target {target['aspect']:.1f}")

    if "utilization_pct" in target:
        used = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            used += um(block, master.getWidth()) * um(block, master.getHeight())
        pct = 100 * used / (width * height)
        goal, margin = target["utilization_pct"]
        report.check("utilization", abs(pct - goal) <= margin,
                     f"{pct:.1f}% of the core (cells, taps and macros), target {goal:.0f} +- {margin:.0f}")


def pin_side(block, inst):
    """The edge of a placed macro that its signal pins lie along."""
    box = box_um(block, inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin_box = iterm.getBBox()
        xs.append(um(block, (pin_box.xMin() + pin_box.xMax()) / 2))
        ys.append(um(block, (pin_box.yMin() + pin_box.yMax()) / 2))
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def strip(box, side, depth):
    """The band of the given depth in front of one edge of a box."""
    x0, y0, x1, y1 = box
    return {
        "west": (x0 - depth, y0, x0, y1),
        "east": (x1, y0, x1 + depth, y1),
        "south": (x0, y0 - depth, x1, y0),
        "north": (x0, y1, x1, y1 + depth),
    }[side]


def macros(report, db, block):
    core = box_um(block, block.getCoreArea())
    grid = db.getTech().getManufacturingGrid()
    placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not placed:
        report.check("macros", False, "no macro in the design")
        return
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in placed}
    cells = [(box_um(block, inst.getBBox()), inst.getName()) for inst in block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]

    # Legal placement
    problems = []
    for inst in placed:
        name = inst.getName()
        x, y = inst.getLocation()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if x % grid or y % grid:
            problems.append(f"{name} is off the manufacturing grid")
        if not inside(boxes[name], core):
            problems.append(f"{name} leaves the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    report.check("macro_legal", not problems,
                 "; ".join(problems) or f"all {len(placed)} inside the core, on grid, apart")

    # Pins toward the logic, with a clear channel in front of them
    problems = []
    for inst in placed:
        name = inst.getName()
        box = boxes[name]
        side = pin_side(block, inst)
        if side is None:
            problems.append(f"{name} has no signal pins")
            continue
        room = {"west": box[0] - core[0], "east": core[2] - box[2],
                "south": box[1] - core[1], "north": core[3] - box[3]}
        if room[side] < room[OPPOSITE[side]]:
            problems.append(f"{name} ({inst.getOrient()}) has its pins on the {side}, away from the logic")
        channel = strip(box, side, ESCAPE_CHANNEL_UM)
        if not inside(channel, core):
            problems.append(f"{name} has its pins within {ESCAPE_CHANNEL_UM} um of the core edge")
        blocked = [other for other in names if other != name and overlaps(channel, boxes[other])]
        if blocked:
            problems.append(f"{name} pins face {', '.join(blocked)} closer than {ESCAPE_CHANNEL_UM} um")
        facing = [boxes[other] for other in names
                  if other != name and overlaps(strip(box, side, FACING_RANGE_UM), boxes[other])]
        for other in facing:
            # The channel runs only where the two macros face each other.
            low_y, high_y = max(box[1], other[1]), min(box[3], other[3])
            low_x, high_x = max(box[0], other[0]), min(box[2], other[2])
            gap = {"west": (other[2], low_y, box[0], high_y), "east": (box[2], low_y, other[0], high_y),
                   "south": (low_x, other[3], high_x, box[1]), "north": (low_x, box[3], high_x, other[1])}[side]
            crowded = [cell for box, cell in cells if overlaps(box, gap)]
            if crowded:
                problems.append(f"{', '.join(crowded[:3])} in the escape channel of {name}")
    report.check("macro_pins", not problems,
                 "; ".join(problems) or "every macro's pins face the logic with a clear channel")


def partition_channels(report, block, limit):
    parts = sorted((box_um(block, inst.getBBox()), inst.getName())
                   for inst in block.getInsts() if inst.getMaster().getName() == "bfc_part")
    if len(parts) != 4:
        report.check("channels", False, f"expected four bfc_part instances, found {len(parts)}")
        return
    widths = []
    for i, (first, first_name) in enumerate(parts):
        for second, second_name in parts[i + 1:]:
            if first[0] < second[2] and second[0] < first[2]:
                low, high = sorted((first, second), key=lambda box: box[1])
                widths.append((high[1] - low[3], f"{first_name}/{second_name}"))
    wide = [f"{pair} {gap:.1f} um" for gap, pair in widths if gap > limit]
    report.check("channels", bool(widths) and not wide,
                 "; ".join(wide) or f"channels between partitions {', '.join(f'{g:.1f}' for g, _ in widths)} um, "
                 f"at most {limit:.0f}")


def pins(report, block, target):
    die = box_um(block, block.getDieArea())
    sides = target["pin_sides"]
    wrong, unplaced, unchecked = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            unchecked.append(name)
            continue
        shapes = [box_um(block, bpin.getBBox()) for bpin in bterm.getBPins()]
        if not shapes or any(bpin.getPlacementStatus() in ("NONE", "UNPLACED") for bpin in bterm.getBPins()):
            unplaced.append(name)
            continue
        box = shapes[0]
        edges = {"west": box[0] <= die[0], "east": box[2] >= die[2], "south": box[1] <= die[1], "north": box[3] >= die[3]}
        if not edges[wanted]:
            wrong.append(f"{name} (not {wanted})")
    if unchecked:
        report.note("pin_sides", f"no side is set for {', '.join(sorted(unchecked))}")
    problems = [f"unplaced: {', '.join(unplaced[:8])}"] if unplaced else []
    problems += [f"wrong edge: {', '.join(wrong[:8])}{' ...' if len(wrong) > 8 else ''}"] if wrong else []
    report.check("pin_sides", not problems, "; ".join(problems) or "every port on its edge")


def layers(report, db, block, settings, target):
    tech = db.getTech()
    top = tech.findLayer(target["top_layer"]).getRoutingLevel()
    setting = settings.get("MAX_ROUTING_LAYER")
    report.check("route_setting", setting == target["top_layer"],
                 f"MAX_ROUTING_LAYER is {setting}, target {target['top_layer']}")

    high = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(f"{net.getName()} straps on {layer.getName()}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(f"{net.getName()} wired on {layer.getName()}")
                    break
    report.check("route_layers", not high,
                 "; ".join(sorted(high)[:8]) or f"nothing above {target['top_layer']}")


def supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supplies", not loose,
                 f"{len(loose)} unconnected, e.g. {', '.join(loose[:5])}" if loose else "every supply pin on its net")


def scan_flops(report, block, level):
    plain = [inst.getName() for inst in block.getInsts()
             if is_flop(inst.getMaster()) and not inst.getMaster().getName().startswith("SDFH")]
    latches = [inst.getName() for inst in block.getInsts() if is_latch(inst.getMaster())]
    report.check("scan_flops", not plain,
                 f"{len(plain)} flops without scan, e.g. {', '.join(plain[:5])}" if plain else "every flop is an SDFH")
    if level == "bfc_part":
        report.check("latches", not latches, ", ".join(latches[:5]) or "none")
    elif latches:
        report.note("latches", f"{len(latches)} lock-up latches: {', '.join(latches[:5])}")


def next_on_chain(iterm):
    """Where a chain goes after it enters a cell at this input pin, or a reason it can't go on."""
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.getName().startswith("SDFH"):
        if pin != "SI":
            return None, f"enters {inst.getName()} at {pin}"
        return inst.findITerm("QN"), None
    if master.isBlock():
        match = re.fullmatch(r"scan_in(\[\d+\])?", pin)
        if not match:
            return None, f"enters {inst.getName()} at {pin}"
        return inst.findITerm("scan_out" + (match[1] or "")), None
    outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
    inputs = [other for other in inst.getITerms() if other.isInputSignal()]
    if is_latch(master) or (len(outputs) == 1 and len(inputs) == 1):
        return outputs[0], None
    return None, f"passes through {inst.getName()} ({master.getName()})"


def is_repeater(inst):
    """A buffer or inverter, which a chain may pass on its way to the next scan input."""
    master = inst.getMaster()
    if master.isBlock() or is_latch(master) or is_flop(master):
        return False
    outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
    inputs = [other for other in inst.getITerms() if other.isInputSignal()]
    return len(outputs) == 1 and len(inputs) == 1


def chain_sinks(net):
    """Scan inputs, lock-up latches and scan_out ports that a net reaches, through repeaters.

    A flop's output also feeds its functional loads, so only the chain's own sinks are collected.
    """
    sinks, ports, seen, todo = [], [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [b.getName() for b in current.getBTerms()
                  if b.getIoType() == "OUTPUT" and fnmatch.fnmatchcase(b.getName(), "scan_out*")]
        for load in current.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster()
            pin = load.getMTerm().getName()
            if (master.getName().startswith("SDFH") and pin == "SI") or (is_latch(master) and pin == "D") \
                    or (master.isBlock() and re.fullmatch(r"scan_in(\[\d+\])?", pin)):
                sinks.append(load)
            elif is_repeater(inst):
                todo.append(next(o for o in inst.getITerms() if o.isOutputSignal()).getNet())
    return sinks, ports


def trace(block, bterm):
    """Follow one chain from its scan_in port; returns (flop names, end port or None, error)."""
    net = bterm.getNet()
    flops = []
    for _ in range(100000):
        if net is None:
            return flops, None, "runs into an unconnected pin"
        loads, ends = chain_sinks(net)
        if ends and not loads:
            return flops, ends[0], None
        if len(loads) != 1 or ends:
            return flops, None, f"net {net.getName()} reaches {len(loads) + len(ends)} scan inputs"
        driver, error = next_on_chain(loads[0])
        if error:
            return flops, None, error
        if loads[0].getInst().getMaster().getName().startswith("SDFH"):
            flops.append(loads[0].getInst().getName())
        net = driver.getNet()
    return flops, None, "does not end"


def chains(report, block, target, required):
    ports = sorted((b for b in block.getBTerms() if fnmatch.fnmatchcase(b.getName(), "scan_in*")),
                   key=lambda b: int(re.sub(r"\D", "", b.getName()) or 0))
    own = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    traced = [(bterm.getName(), *trace(block, bterm)) for bterm in ports]
    on_chains = [flop for _, flops, _, _ in traced for flop in flops]

    # Before stitching every scan input takes its own flop's output
    if own and not on_chains:
        if required:
            report.check("chains", False, f"none of the {own} scan flops is on a chain")
        else:
            report.note("chains", "not stitched yet, not counted")
        return

    problems = []
    for start, flops, end, error in traced:
        if error:
            problems.append(f"{start} {error}")
        elif end != start.replace("scan_in", "scan_out"):
            problems.append(f"{start} ends at {end}")
        elif flops and re.search(r"(^|[./])meta\b", flops[-1].replace("\\", "")):
            problems.append(f"{start} ends on synchronizer stage {flops[-1]}")
    if len(on_chains) != own or len(set(on_chains)) != own:
        problems.append(f"chains pass {len(on_chains)} scan flops ({len(set(on_chains))} distinct) of {own}")
    if len(ports) != target["chains"]:
        problems.append(f"{len(ports)} chains, target {target['chains']}")
    lengths = [len(flops) for _, flops, _, _ in traced]
    report.check("chains", not problems,
                 "; ".join(problems[:6]) or f"{len(ports)} chains of {min(lengths)} to {max(lengths)} own flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--config", help="the level's flow config (default flow/LEVEL/config.mk)")
    parser.add_argument("--chains", action="store_true", help="fail if the scan chains are not stitched")
    parser.add_argument("--level", help="level of a database that is not built yet (default: from its path)")
    parser.add_argument("--pending", default="signoff/pending", help="known misses, as floorplan.LEVEL.CHECK rows")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        level = args.level or Path(args.database).parts[-3]
        reason = read_pending(args.pending, level).get("database")
        if reason:
            print(f"open  database       {args.database} is not built, pending: {reason}")
            print(f"check_floorplan: {level} OPEN database")
            return
        sys.exit(f"check_floorplan: there is no {args.database}")
    db, block = load(args)
    level = block.getName()
    if level not in TARGETS:
        sys.exit(f"check_floorplan: no targets for {level}")
    target = TARGETS[level]
    settings = read_settings(args.config or f"flow/{level}/config.mk")
    print(f"check_floorplan: {level} from {args.database}")

    report = Report()
    if level == "bfc_part":
        setting = settings.get("CORE_UTILIZATION_TARGET")
        report.check("util_setting", setting == "0.53", f"CORE_UTILIZATION_TARGET is {setting}, target 0.53")
    outline(report, block, target)
    macros(report, db, block)
    if "partition_channel_um" in target:
        partition_channels(report, block, target["partition_channel_um"])
    pins(report, block, target)
    layers(report, db, block, settings, target)
    supplies(report, block)
    scan_flops(report, block, level)
    chains(report, block, target, args.chains)

    # Known misses stand in signoff/pending as floorplan.LEVEL.CHECK rows
    pending = read_pending(args.pending, level)
    stale = sorted(set(pending) - set(report.failed))
    for name in stale:
        print(f"FAIL  {name:<14} the pending row {pending[name]!r} covers nothing: remove it")
    opened = [name for name in report.failed if name in pending]
    for name in opened:
        print(f"open  {name:<14} pending: {pending[name]}")
    failed = [name for name in report.failed if name not in pending] + stale
    if failed:
        print(f"check_floorplan: {level} FAILED {', '.join(failed)}")
        sys.exit(1)
    if opened:
        print(f"check_floorplan: {level} OPEN {', '.join(opened)}")
    else:
        print(f"check_floorplan: {level} met all {report.passed} targets")


main()
