"""Scan shift simulation of a stitched bfc_part or bfc_top netlist in Icarus.

Run from the project root: python3 scripts/checks/scan_shift.py bfc_part PART.v
                           python3 scripts/checks/scan_shift.py bfc_top TOP.v PART.v
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CHAINS = {"bfc_part": 4, "bfc_top": 21}


class ChainError(Exception):
    pass


def read_netlist(level, netlists, work):
    """Yosys reads the netlists against the kit's cells and writes the hierarchy as JSON."""
    libraries = sorted(NLDM.glob("asap7sc7p5t_*_TT_nldm_2*.lib*")) + [NLDM / "fakeram_256x128.lib",
                                                                        NLDM / "fakeram7_64x256.lib"]
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_verilog {netlist}" for netlist in netlists]
    commands += [f"hierarchy -check -top {level}", f"write_json {work}/{level}.json"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise ChainError(f"Yosys could not read the netlist: {result.stderr.strip()[-600:]}")
    return json.loads(Path(f"{work}/{level}.json").read_text())


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.loads = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, port, index))
        self.outputs = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))

    def pin(self, cell_name, port, index=0):
        return self.cells[cell_name]["connections"][port][index]


def next_stops(module, modules, bit):
    """Scan inputs and scan outputs that a bit reaches through buffers, inverters and lock-up latches."""
    stops = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        for port, index in module.outputs.get(bit, []):
            if port == "scan_out":
                stops.append(("port", None, index, inverted))
        for cell_name, port, index in module.loads.get(bit, []):
            kind = module.cells[cell_name]["type"]
            if kind in modules and port == "scan_in":
                stops.append(("block", cell_name, index, inverted))
            elif kind.startswith("SDFH") and port == "SI":
                stops.append(("flop", cell_name, 0, inverted))
            elif re.match(r"INV", kind):
                pending.append((module.pin(cell_name, "Y"), inverted + 1))
            elif re.match(r"(BUF|HB)", kind):
                pending.append((module.pin(cell_name, "Y"), inverted))
            elif re.match(r"(DLL|DHL)", kind) and port == "D":
                pending.append((module.pin(cell_name, "Q"), inverted))
    return stops


def trace(module, modules, chain, memo):
    """Flops and inverting stages from scan_in[chain] to scan_out[chain] of a module."""
    key = (module.name, chain)
    if key in memo:
        return memo[key]
    bit = module.ports["scan_in"]["bits"][chain]
    flops = inversions = 0
    for _ in range(1000000):
        stops = next_stops(module, modules, bit)
        if len(stops) != 1:
            where = "goes nowhere" if not stops else f"forks into {len(stops)} scan inputs"
            raise ChainError(f"{module.name} chain {chain} {where} after {flops} flops")
        kind, cell_name, index, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            if index != chain:
                raise ChainError(f"{module.name} chain {chain} ends at scan_out[{index}]")
            memo[key] = (flops, inversions)
            return memo[key]
        if kind == "flop":
            flops += 1
            inversions += 1
            bit = module.pin(cell_name, "QN")
        else:
            inner = modules[module.cells[cell_name]["type"]]
            inner_flops, inner_inversions = trace(inner, modules, index, memo)
            flops += inner_flops
            inversions += inner_inversions
            bit = module.pin(cell_name, "scan_out", index)
    raise ChainError(f"{module.name} chain {chain} does not end")


def scan_flops(module, modules):
    total = 0
    for cell in module.cells.values():
        if cell["type"].startswith("SDFH"):
            total += 1
        elif cell["type"] in modules:
            total += scan_flops(modules[cell["type"]], modules)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlists", nargs="+", help="the level's netlist, and for the top the partition's")
    parser.add_argument("--work", default="build/checks/scan_shift")
    args = parser.parse_args()

    work = Path(args.work) / args.level
    work.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlists:
        if not Path(netlist).is_file():
            sys.exit(f"FAIL scan_shift: no {netlist}")

    # Chains from the netlist
    try:
        design = read_netlist(args.level, args.netlists, work)
        modules = {name: Module(name, body) for name, body in design["modules"].items()
                   if not body.get("attributes", {}).get("blackbox")}
        top = modules[args.level]
        if len(top.ports.get("scan_in", {}).get("bits", [])) != CHAINS[args.level]:
            raise ChainError(f"{args.level} has no {CHAINS[args.level]} scan_in bits")
        memo = {}
        table = [trace(top, modules, chain, memo) for chain in range(CHAINS[args.level])]
    except ChainError as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)

    on_chains = sum(flops for flops, _ in table)
    total = scan_flops(top, modules)
    print(f"scan_shift: {args.level} from {', '.join(args.netlists)}, {total} scan flops, {on_chains} on chains")
    if on_chains != total:
        print(f"FAIL scan_shift: {total - on_chains} scan flops are on no chain")
        sys.exit(1)
    empty = [str(chain) for chain, (flops, _) in enumerate(table) if flops == 0]
    if empty:
        print(f"FAIL scan_shift: chains {', '.join(empty)} hold no flop")
        sys.exit(1)
    table_file = work / "chains.txt"
    table_file.write_text("".join(f"{flops} {inversions}\n" for flops, inversions in table))

    # Shift in Icarus with the kit's cells
    cells = Path("build/checks/cells/asap7_cells.v")
    if not cells.is_file():
        subprocess.run(["scripts/checks/cell_models.sh", str(cells)], check=True)
    define = ["-DSCAN_TOP"] if args.level == "bfc_top" else []
    compile_command = ["iverilog", "-g2012", *define, "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb",
                       "scripts/checks/scan_shift_tb.sv", *args.netlists, str(cells),
                       "rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv"]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        print("FAIL scan_shift: the netlist does not compile in Icarus")
        sys.exit(1)
    try:
        result = subprocess.run(["vvp", "-n", str(work / "shift.vvp"), f"+chains={table_file}"],
                                capture_output=True, text=True, timeout=3 * 3600)
    except subprocess.TimeoutExpired:
        print(f"FAIL scan_shift: {args.level} did not finish its shift within three hours")
        sys.exit(1)
    (work / "shift.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("scan_shift", "FAIL"))]
    print("\n".join(lines))

    # Only the bench's pass line counts.
    if not any(line.startswith("scan_shift: PASS") for line in lines):
        print(f"FAIL scan_shift: {args.level}, see {work / 'shift.log'}")
        sys.exit(1)


main()
