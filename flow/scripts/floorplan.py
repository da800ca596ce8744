"""Outline, macro and pin placement of bfc_part and bfc_top from the synthesized netlist."""

import fnmatch
import math
import os
import re
from pathlib import Path

import odb

DESIGN = os.environ["DESIGN_NAME"]
RESULTS = Path(os.environ["RESULTS_DIR"])
OBJECTS = Path(os.environ["OBJECTS_DIR"])

ROW_HEIGHT = 0.27
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_DISTANCE = 25.0

# Die edge to core edge, four rows and twenty sites
CORE_MARGIN = 1.08

# Macro origins on a grid that keeps M4 pins on track and rows aligned
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 2.16

# Pin spacing: every third M4 track on the partition, every second or fourth
# track on the top's edges
M4_PITCH = 0.048
M5_PITCH = 0.048
PART_PIN_PITCH = 3 * M4_PITCH
CHANNEL_PIN_PITCH = 2 * M4_PITCH
SOUTH_PIN_PITCH = 4 * M5_PITCH


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def dbu(block):
    return block.getDbUnitsPerMicron()


def master_area(master, units):
    return master.getWidth() * master.getHeight() / units / units


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    raise SystemExit(f"floorplan: master {name} is not loaded")


def instances(block, master_pattern, name_pattern="*"):
    return sorted(
        (inst for inst in block.getInsts()
         if fnmatch.fnmatchcase(inst.getMaster().getName(), master_pattern)
         and fnmatch.fnmatchcase(inst.getName(), name_pattern)),
        key=lambda inst: inst.getName())


def cell_areas(db, block):
    """Standard-cell area after the scan swap, and macro area, in um2."""
    units = dbu(block)
    cells = 0.0
    macros = 0.0
    scan = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(master, units)
        if master.isBlock():
            macros += area
            continue
        cells += area
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            flops += 1
            twin = find_master(db, f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
            scan += master_area(twin, units) - area
    return cells, scan, macros, flops


def tap_area(core_width, core_height):
    rows = core_height / ROW_HEIGHT
    return rows * (math.ceil(core_width / TAP_DISTANCE) + 2) * TAP_AREA


def write(name, lines):
    path = OBJECTS / name
    path.write_text("".join(line + "\n" for line in lines))
    print(f"floorplan: wrote {path}")


def pin_column(ports, x, y_start, direction, layer, pitch):
    """place_pin commands for ports along a vertical edge, from y_start by direction."""
    lines = []
    y = y_start
    for port in ports:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -pin_size {{0.192 0.024}} "
                     f"-force_to_die_boundary")
        y += direction * pitch
    return lines, y


def pin_row(ports, y, x_start, layer, pitch):
    lines = []
    x = x_start
    for port in ports:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -pin_size {{0.024 0.192}} "
                     f"-force_to_die_boundary")
        x += pitch
    return lines, x


def port_names(block, patterns):
    """Ports matching any of the patterns, buses in bit order, in the order of the patterns."""
    def bit_key(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        return (match[1], int(match[2])) if match else (name, -1)

    names = [bterm.getName() for bterm in block.getBTerms()]
    picked = []
    for pattern in patterns:
        group = sorted((name for name in names
                        if fnmatch.fnmatchcase(name, pattern) and name not in picked),
                       key=bit_key)
        picked.extend(group)
    return picked


def check_all_ports_placed(block, placed):
    supplies = {"VDD", "VSS"}
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getName() not in placed and bterm.getName() not in supplies]
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {' '.join(missing)}")


def partition(db, block):
    utilization = float(os.environ["CORE_UTILIZATION_TARGET"])
    cells, scan, macros, flops = cell_areas(db, block)

    # Core area from the netlist, then a 2:1 outline with the long edge vertical
    width = math.sqrt((cells + scan + macros) / utilization / 2)
    for _ in range(5):
        taps = tap_area(width, 2 * width)
        width = math.sqrt((cells + scan + macros + taps) / utilization / 2)
    # A small netlist still needs room for two macros in each column.
    sram = find_master(db, "fakeram_256x128")
    min_height = 2 * sram.getHeight() / dbu(block) + MACRO_GRID_Y
    width = max(width, min_height / 2)
    core_width = snap_up(width, MACRO_GRID_X)
    core_height = snap_up(2 * width, MACRO_GRID_Y)
    taps = tap_area(core_width, core_height)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    print(f"floorplan: cells {cells:.1f} um2 ({flops} flops, scan adds {scan:.1f}), "
          f"taps about {taps:.1f}, macros {macros:.1f}")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {(cells + scan + taps + macros) / core_width / core_height:.3f}")

    write("outline.mk", [
        "# Generated by flow/scripts/floorplan.py",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        f"{CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.3f}",
    ])

    # Macros: two columns on the west edge, pins facing east (MY)
    windows = instances(block, "fakeram_256x128", os.environ["PART_WINDOW_MACROS"])
    banks = instances(block, "fakeram_256x128", os.environ["PART_BANK_MACROS"])
    if len(windows) != 2 or len(banks) != 2:
        raise SystemExit(f"floorplan: expected two windows and two banks, found "
                         f"{[i.getName() for i in windows]} and {[i.getName() for i in banks]}")
    units = dbu(block)
    macro_width = windows[0].getMaster().getWidth() / units
    macro_height = windows[0].getMaster().getHeight() / units
    channel = float(os.environ["PART_MACRO_CHANNEL"])
    core_left = CORE_MARGIN
    core_bottom = CORE_MARGIN
    core_top = CORE_MARGIN + core_height
    outer_x = snap_up(core_left, MACRO_GRID_X)
    inner_x = snap_up(outer_x + macro_width + channel, MACRO_GRID_X)
    north_y = snap_down(core_top - macro_height, MACRO_GRID_Y)
    south_y = snap_up(core_bottom, MACRO_GRID_Y)

    lines = ["# Generated by flow/scripts/floorplan.py"]
    # Windows at the north end, which is the link end of the R0 copy
    for inst, x, y in ((windows[0], outer_x, north_y), (windows[1], inner_x, north_y),
                       (banks[0], outer_x, south_y), (banks[1], inner_x, south_y)):
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} "
                     f"-location {{{x:.3f} {y:.3f}}} -orientation MY")

    write("macros.tcl", lines)

    # Pins on the east edge, all at the link end so that the top's macros can stand
    # beside the rest of the edge: clock and link first, weights last.
    groups = [
        ["clk", "rst_n"],
        ["lnk_valid", "lnk_mark", "lnk_user*", "lnk_data*", "lnk_credit"],
        ["out_valid", "out_last", "out_user*", "out_data*", "out_credit"],
        ["busy", "bank_active", "bank_valid", "ctl_shift*", "scan_en", "scan_in*", "scan_out*"],
        ["wgt_valid", "wgt_addr*", "wgt_data*"],
    ]
    lines = ["# Generated by flow/scripts/floorplan.py"]
    placed = []
    y = core_top - 1.0
    for patterns in groups:
        ports = port_names(block, patterns)
        column, y = pin_column(ports, die_width, y, -1, "M4", PART_PIN_PITCH)
        lines.extend(column)
        placed.extend(ports)
        y -= 1.0
    print(f"floorplan: pins span {core_top - y:.1f} um from the link end")
    check_all_ports_placed(block, placed)
    write("pins.tcl", lines)


def top(db, block):
    units = dbu(block)
    parts = instances(block, "bfc_part")
    slots = os.environ["TOP_PARTITION_SLOTS"].split()
    if len(parts) != len(slots):
        raise SystemExit(f"floorplan: {len(parts)} partitions for {len(slots)} slots")
    part_width = parts[0].getMaster().getWidth() / units
    part_height = parts[0].getMaster().getHeight() / units
    channel = float(os.environ["TOP_CHANNEL_WIDTH"])
    escape = float(os.environ["TOP_MACRO_ESCAPE"])
    halo = float(os.environ["MACRO_ROWS_HALO_X"])
    sram = find_master(db, "fakeram_256x128")
    sram_width = sram.getWidth() / units
    sram_height = sram.getHeight() / units

    # Spine width from the top's own cells at the target density of its free area.
    # Blocked are the macros with their halos, the escape gaps beside the SRS
    # macros and the halo strips along the partitions.
    cells, scan, macros, flops = cell_areas(db, block)
    height = 2 * part_height + channel
    blocked = 2 * halo * height + 2 * escape * 2 * sram_height
    for inst in instances(block, "fakeram*"):
        blocked += ((inst.getMaster().getWidth() / units + 2 * halo)
                    * (inst.getMaster().getHeight() / units + 2 * halo))
    for inst in instances(block, "fakeram7_64x256"):
        blocked += escape * inst.getMaster().getHeight() / units
    taps = tap_area(float(os.environ["TOP_SPINE_WIDTH_MIN"]), height)
    utilization = float(os.environ["TOP_SPINE_UTILIZATION"])
    spine = max(float(os.environ["TOP_SPINE_WIDTH_MIN"]),
                ((cells + scan + taps) / utilization + blocked) / height)
    print(f"floorplan: top cells {cells:.1f} um2 ({flops} flops, scan adds {scan:.1f}), "
          f"taps about {taps:.1f}, blocked in the spine {blocked:.1f}")

    # Die from the partition outline: two copies and the spine across, two copies
    # and the channel up
    left = CORE_MARGIN
    bottom = CORE_MARGIN
    spine_left = left + part_width
    spine_right = snap_up(spine_left + spine, MACRO_GRID_X)
    channel_bottom = bottom + part_height
    channel_top = snap_down(channel_bottom + channel, MACRO_GRID_Y)
    core_right = spine_right + part_width

    # place_macro moves a copy by up to one M4 pitch to put its pins on track.
    core_top = snap_up(channel_top + part_height + M4_PITCH, ROW_HEIGHT)
    die_width = core_right + CORE_MARGIN
    die_height = core_top + CORE_MARGIN
    print(f"floorplan: partitions {part_width:.3f} x {part_height:.3f} um, "
          f"spine {spine_right - spine_left:.3f}, channel {channel_top - channel_bottom:.3f}, "
          f"die {die_width:.3f} x {die_height:.3f}")

    write("outline.mk", [
        "# Generated by flow/scripts/floorplan.py",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {left:.3f} {bottom:.3f} {core_right:.3f} {core_top:.3f}",
    ])

    # Partitions mirrored so that every link end faces the die's center
    corners = {
        "SW": (left, bottom, "R0"),
        "SE": (spine_right, bottom, "MY"),
        "NW": (left, channel_top, "MX"),
        "NE": (spine_right, channel_top, "R180"),
    }
    lines = ["# Generated by flow/scripts/floorplan.py"]
    for inst, slot in zip(parts, slots):
        x, y, orientation = corners[slot]
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} "
                     f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

    # SRS macros in facing pairs from the south edge, backs clear of the partitions'
    # pins by an escape channel
    srs = instances(block, "fakeram_256x128")
    west_x = snap_up(spine_left + escape, MACRO_GRID_X)
    east_x = snap_down(spine_right - escape - sram_width, MACRO_GRID_X)
    y = snap_up(bottom, MACRO_GRID_Y)
    for west, east in zip(srs[0::2], srs[1::2]):
        lines.append(f"place_macro -macro_name {{{west.getName()}}} "
                     f"-location {{{west_x:.3f} {y:.3f}}} -orientation MY")
        lines.append(f"place_macro -macro_name {{{east.getName()}}} "
                     f"-location {{{east_x:.3f} {y:.3f}}} -orientation R0")
        y = snap_up(y + sram_height, MACRO_GRID_Y)
    for x0, x1 in ((spine_left, west_x), (east_x + sram_width, spine_right)):
        lines.append(f"create_blockage -region {{{x0:.3f} {bottom:.3f} {x1:.3f} {y:.3f}}}")

    # Gram-Schmidt memory at the north end, pins facing west, its back clear of
    # the NE copy's pins by the same escape channel as the SRS macros
    for inst in instances(block, "fakeram7_64x256"):
        width = inst.getMaster().getWidth() / units
        height = inst.getMaster().getHeight() / units
        x = snap_down(spine_right - escape - width, MACRO_GRID_X)
        y = snap_down(core_top - height, MACRO_GRID_Y)
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} "
                     f"-location {{{x:.3f} {y:.3f}}} -orientation R0")
        lines.append(f"create_blockage -region {{{x + width:.3f} {y:.3f} "
                     f"{spine_right:.3f} {core_top:.3f}}}")

    # Channels between partitions carry routing only
    for x0, x1 in ((left, spine_left), (spine_right, core_right)):
        lines.append(f"create_blockage -region {{{x0:.3f} {channel_bottom:.3f} "
                     f"{x1:.3f} {channel_top:.3f}}}")
    write("macros.tcl", lines)

    # Pins: ingress in the west channel, egress in the east one, the rest on the south edge
    lines = ["# Generated by flow/scripts/floorplan.py"]
    placed = []
    middle = (channel_bottom + channel_top) / 2
    ingress = port_names(block, ["s_axis_ant_tvalid", "s_axis_ant_tlast", "s_axis_ant_tready",
                                 "s_axis_ant_tuser*", "s_axis_ant_tdata*"])
    egress = port_names(block, ["m_axis_lyr_tvalid", "m_axis_lyr_tlast", "m_axis_lyr_tready",
                                "m_axis_lyr_tuser*", "m_axis_lyr_tdata*"])
    for ports, x in ((ingress, 0.0), (egress, die_width)):
        start = middle - (len(ports) - 1) * CHANNEL_PIN_PITCH / 2
        if start < channel_bottom + 0.5:
            raise SystemExit("floorplan: channel pins do not fit the channel")
        column, _ = pin_column(ports, x, start, 1, "M4", CHANNEL_PIN_PITCH)
        lines.extend(column)
        placed.extend(ports)

    south = port_names(block, ["scan_en", "test_mode", "scan_in*", "scan_out*",
                               "cfg_clk", "cfg_rst_n", "reg_req", "reg_we", "reg_addr*",
                               "reg_wdata*", "reg_ack", "reg_rdata*",
                               "clk", "rst_n", "slot_strobe",
                               "srs_valid", "srs_ready", "srs_data*"])
    spine_middle = (spine_left + spine_right) / 2
    start = spine_middle - (len(south) - 1) * SOUTH_PIN_PITCH / 2
    if start < spine_left + 0.5:
        raise SystemExit("floorplan: south pins do not fit the spine")
    row, _ = pin_row(south, 0.0, start, "M5", SOUTH_PIN_PITCH)
    lines.extend(row)
    placed.extend(south)
    check_all_ports_placed(block, placed)
    write("pins.tcl", lines)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, str(RESULTS / "1_synth.odb"))
    block = db.getChip().getBlock()
    OBJECTS.mkdir(parents=True, exist_ok=True)
    if DESIGN == "bfc_part":
        partition(db, block)
    elif DESIGN == "bfc_top":
        top(db, block)
    else:
        raise SystemExit(f"floorplan: no outline for {DESIGN}")


main()
