#!/usr/bin/env python3
"""ECO revision's netlist, and the cells that turn the base's routed top into it.

Run from the project root: eco_netlist.py compose|patch ... (see --help)
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Leaf cells by kind
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^BUFx")
TIE = re.compile(r"^TIE(HI|LO)x")
DRIVE = re.compile(r"^([A-Z0-9]+?)x(p?[0-9]+)f?_ASAP7_75t_[A-Z]+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>[0-9]+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<integer>[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.VERBOSE)


def cell_class(master):
    """A cell's function without its drive strength and threshold flavor."""
    match = DRIVE.match(master)
    return match.group(1) if match else master


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.text = ""
        self.start = 0


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
        position = match.end()
    return result


def parse_expression(tokens, index):
    """One connection or assignment operand, as a list of bit terms, MSB first."""
    kind, value = tokens[index]
    if value == "{":
        bits = []
        index += 1
        while tokens[index][1] != "}":
            part, index = parse_expression(tokens, index)
            bits.extend(part)
            if tokens[index][1] == ",":
                index += 1
        return [("cat", bits)], index + 1
    if kind == "number":
        width, rest = value.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(width)
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
        else:
            text = format(int(digits), "b")
        text = text.rjust(width, "0")[-width:]
        return [("const", bit) for bit in text], index + 1
    if kind == "integer":
        return [("const", bit) for bit in format(int(value), "032b")], index + 1
    name = value
    index += 1
    if index < len(tokens) and tokens[index][1] == "[":
        high = int(tokens[index + 1][1])
        if tokens[index + 2][1] == ":":
            low = int(tokens[index + 3][1])
            index += 5
            return [("select", name, high, low)], index
        index += 3
        return [("bit", name, high)], index
    return [("whole", name)], index


def parse(path):
    text = Path(path).read_text()
    modules = {}
    order = []
    for match in re.finditer(r"^module\s.*?^endmodule[^\n]*\n?", text, re.S | re.M):
        body = match.group(0)
        tokens = tokens_of(body)
        module = Module(tokens[1][1])
        module.text = body
        module.start = match.start()
        index = 2
        if tokens[index][1] == "(":
            while tokens[index][1] != ")":
                if tokens[index][0] == "name":
                    module.ports.append(tokens[index][1])
                index += 1
        index += 2
        while index < len(tokens):
            kind, value = tokens[index]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg"):
                index += 1
                high, low = 0, 0
                if tokens[index][1] == "[":
                    high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    index += 5
                while True:
                    name = tokens[index][1]
                    if value != "wire" and value != "reg":
                        module.directions[name] = value
                    if name not in module.widths or value == "wire":
                        module.widths.setdefault(name, (high, low))
                    index += 1
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    break
                index += 1
                continue
            if value == "assign":
                left, index = parse_expression(tokens, index + 1)
                right, index = parse_expression(tokens, index + 1)
                module.assigns.append((left, right))
                index += 1
                continue
            cell_type = value
            name = tokens[index + 1][1]
            index += 3
            pins = {}
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1][1]
                if tokens[index + 3][1] == ")":
                    pins[pin] = []
                    index += 4
                    continue
                expression, index = parse_expression(tokens, index + 3)
                pins[pin] = expression
                index += 1
            module.instances.append((cell_type, name, pins))
            index += 2
        modules[module.name] = module
        order.append(module.name)
    return modules, order, text


def read_lef_pins(paths):
    """Pin directions of every LEF macro."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


class Flat:
    """A netlist flattened to leaf cells, with every net bit merged across hierarchy."""

    def __init__(self, modules, top, lef_pins):
        self.modules = modules
        self.lef_pins = lef_pins
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.paths = {"": top}
        self._walk(self.top, "")
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            directions = lef_pins.get(master)
            if directions is None:
                raise SystemExit(f"eco_netlist: no LEF for cell {master} ({name})")
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_netlist: {master} has no pin {pin}")
                root = self.find(net)
                if direction == "output":
                    if root in self.drivers:
                        raise SystemExit(f"eco_netlist: {root} has two drivers")
                    self.drivers[root] = (name, pin)
        for port in self.top.ports:
            for bit in self.port_bits(port):
                root = self.find(bit)
                if self.top.directions[port] == "input":
                    self.drivers[root] = ("port", bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]")

    def find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        """Merge two bits into one net; a constant stays the net's name."""
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def port_bits(self, port):
        high, low = self.top.widths[port]
        if (high, low) == (0, 0):
            return [("", port, None)]
        step = -1 if high >= low else 1
        return [("", port, index) for index in range(high, low + step, step)]

    def bits(self, module, path, expression):
        result = []
        for term in expression:
            if term[0] == "cat":
                result.extend(self.bits(module, path, term[1]))
            elif term[0] == "const":
                key = ("const", term[1], None)
                self.parent.setdefault(key, key)
                result.append(key)
            elif term[0] == "bit":
                result.append((path, term[1], term[2]))
            else:
                name = term[1]
                high, low = module.widths.get(name, (0, 0))
                if term[0] == "select":
                    high, low = term[2], term[3]
                if module.widths.get(name, (0, 0)) == (0, 0) and term[0] == "whole":
                    result.append((path, name, None))
                else:
                    step = -1 if high >= low else 1
                    result.extend((path, name, index) for index in range(high, low + step, step))
        return [self._normal(module, bit) for bit in result]

    @staticmethod
    def _normal(module, bit):
        if bit[0] == "const":
            return bit
        path, name, index = bit
        if index is not None and module.widths.get(name, (0, 0)) == (0, 0):
            return (path, name, None) if index == 0 else bit
        return bit

    def _walk(self, module, path):
        for left, right in module.assigns:
            for first, second in zip(self.bits(module, path, left), self.bits(module, path, right)):
                self.union(first, second)
        for cell_type, name, pins in module.instances:
            full = f"{path}{name}"
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_path = f"{full}/"
                self.paths[child_path] = cell_type
                for pin, expression in pins.items():
                    outer = self.bits(module, path, expression)
                    high, low = child.widths[pin]
                    if (high, low) == (0, 0):
                        inner = [(child_path, pin, None)]
                    else:
                        step = -1 if high >= low else 1
                        inner = [(child_path, pin, index) for index in range(high, low + step, step)]
                    for first, second in zip(outer, inner):
                        self.union(first, second)
                self._walk(child, child_path)
                continue
            leaf_pins = {}
            for pin, expression in pins.items():
                bits = self.bits(module, path, expression)
                if len(bits) == 1:
                    leaf_pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        leaf_pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.cells[full] = (cell_type, leaf_pins)

    def master(self, name):
        return self.cells[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or not DRIVE.match(master)

    def net_name(self, root):
        path, name, index = root
        if path == "const":
            return f"1'b{name}"
        return f"{path}{name}" + ("" if index is None else f"[{index}]")


def read_functions(paths):
    """Output functions of the combinational cells, by cell class and pin, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and not SEQUENTIAL.match(cell):
                    functions[(cell_class(cell), pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """A Liberty function as Python on decision nodes."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"~\1", expression)
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"pins['\1']", expression)
    return eval("lambda pins: " + expression)


class Decisions:
    """Reduced ordered decision diagrams, so that two nets of either netlist
    are equal functions exactly when they end on the same node."""

    LIMIT = 3_000_000

    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.variables = {}
        self.computed = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables)
        return Node(self, self.make(self.variables[key], 0, 1))

    def constant(self, value):
        return Node(self, 1 if value else 0)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.LIMIT:
                raise SystemExit(f"eco_netlist: over {self.LIMIT} decision nodes")
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def level(self, node):
        return self.nodes[node][0] if node > 1 else float("inf")

    def ite(self, first, second, third):
        if first == 1:
            return second
        if first == 0:
            return third
        if second == third:
            return second
        if second == 1 and third == 0:
            return first
        key = (first, second, third)
        result = self.computed.get(key)
        if result is not None:
            return result
        top = min(self.level(first), self.level(second), self.level(third))
        branches = []
        for side in (1, 2):
            branches.append(self.ite(*(self.nodes[node][side] if self.level(node) == top else node
                                       for node in (first, second, third))))
        result = self.make(top, branches[0], branches[1])
        self.computed[key] = result
        return result


class Node:
    __slots__ = ("manager", "id")

    def __init__(self, manager, node):
        self.manager = manager
        self.id = node

    def __and__(self, other):
        return Node(self.manager, self.manager.ite(self.id, other.id, 0))

    def __or__(self, other):
        return Node(self.manager, self.manager.ite(self.id, 1, other.id))

    def __invert__(self):
        return Node(self.manager, self.manager.ite(self.id, 0, 1))

    def __xor__(self, other):
        return Node(self.manager, self.manager.ite(self.id, (~other).id, other.id))


class Functions:
    """Each net's function of the register outputs, macro outputs and ports,
    which both netlists share by name. A gated clock is known by its clock
    and the functions of its enables, since synthesis numbers clock gates
    afresh."""

    def __init__(self, cell_functions, in_changed):
        self.cell_functions = cell_functions
        self.in_changed = in_changed
        self.decisions = Decisions()

    def of(self, flat, memo, root):
        decisions = self.decisions
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net[0] == "const":
                memo[net] = decisions.constant(net[1] == "1")
                stack.pop()
                continue
            driver = flat.drivers.get(net)
            if driver is None:
                memo[net] = decisions.variable(("undriven", flat.net_name(net)))
                stack.pop()
                continue
            if driver[0] == "port":
                memo[net] = decisions.variable(("port", driver[1]))
                stack.pop()
                continue
            name, pin = driver
            master, pins = flat.cells[name]
            inputs = {other: flat.find(bit) for other, bit in pins.items()
                      if flat.lef_pins[master].get(other) != "output"}
            if TIE.match(master):
                memo[net] = decisions.constant(master.startswith("TIEHI"))
                stack.pop()
                continue
            if flat.is_sequential(name) and not master.startswith("ICG"):
                state = decisions.variable(("state", name, "" if DRIVE.match(master) else pin))
                memo[net] = ~state if pin == "QN" else state
                stack.pop()
                continue
            pending = [bit for bit in inputs.values() if bit not in memo]
            if pending:
                stack.extend(pending)
                continue
            if master.startswith("ICG"):
                memo[net] = decisions.variable(("gated", tuple(sorted((other, memo[bit].id)
                                                                      for other, bit in inputs.items()))))
            elif not self.in_changed(name):
                # Cells outside the changed units are the same in both
                # netlists: one with the same inputs stands for itself.
                memo[net] = decisions.variable(("cut", name, pin, tuple(sorted((other, memo[bit].id)
                                                                             for other, bit in inputs.items()))))
            else:
                function = self.cell_functions.get((cell_class(master), pin))
                if function is None:
                    raise SystemExit(f"eco_netlist: no function for {master} pin {pin}")
                memo[net] = function({other: memo[bit] for other, bit in inputs.items()})
            stack.pop()
        return memo[root].id


def changed_modules(patch_path):
    names = []
    for line in Path(patch_path).read_text().splitlines():
        match = re.match(r"^\+\+\+ b/rtl/.*?([A-Za-z0-9_]+)\.sv", line)
        if match:
            names.append(match.group(1))
    return names


def module_base_name(name):
    return name.split("$", 1)[0]


def compose(args):
    base, base_order, base_text = parse(args.base)
    fresh, fresh_order, fresh_text = parse(args.fresh)
    wanted = set(changed_modules(args.patch))
    top = args.top
    replaced = {}
    patched = []
    for name in fresh_order:
        if module_base_name(name) not in wanted:
            continue
        if name not in base:
            raise SystemExit(f"eco_netlist: {name} is new in the ECO netlist")
        children = [cell for cell, _, _ in fresh[name].instances if cell in fresh]
        if all(child in base and base[child].ports == fresh[child].ports for child in children):
            replaced[name] = fresh[name].text
        else:
            patched.append(name)

    # A changed module whose children differ from the base's keeps its own
    # body and takes only the new ports of the replaced modules below it.
    # Their new nets must join nothing but those ports.
    for name in patched:
        module = base[name]
        new_module = fresh[name]
        fresh_instances = {instance: pins for _, instance, pins in new_module.instances}
        text = module.text
        declared = set(module.widths)
        added_wires = []
        for cell, instance, pins in module.instances:
            if cell not in replaced:
                continue
            missing = [pin for pin in base[cell].ports if pin not in fresh[cell].ports]
            if missing:
                raise SystemExit(f"eco_netlist: {cell} loses ports {missing}")
            fresh_pins = fresh_instances[instance]
            lines = []
            for pin in fresh[cell].ports:
                if pin in base[cell].ports or pin not in fresh_pins:
                    continue
                for wire in names_of({pin: fresh_pins[pin]}):
                    if wire in declared:
                        continue
                    users = [other for other_cell, other, other_pins in new_module.instances
                             if wire in names_of(other_pins) and other_cell not in replaced]
                    assigned = any(wire in names_of({0: left + right}) for left, right in new_module.assigns)
                    if users or assigned:
                        raise SystemExit(f"eco_netlist: the new net {name}.{wire} reaches cells that the base lacks")
                    declared.add(wire)
                    added_wires.append((wire, new_module.widths[wire]))
                lines.append(f"    .{pin}({render(fresh_pins[pin])}),\n")
            anchor = re.search(r"\n  " + re.escape(verilog_name(cell).strip()) + r"\s+" +
                               re.escape(verilog_name(instance).strip()) + r"\s*\(\n", text)
            if not anchor:
                raise SystemExit(f"eco_netlist: instance {instance} not found in the text of {name}")
            text = text[:anchor.end()] + "".join(lines) + text[anchor.end():]
        declarations = "".join(
            f"  wire {'' if width == (0, 0) else f'[{width[0]}:{width[1]}] '}{verilog_name(wire)};\n"
            for wire, width in added_wires)
        header_end = text.index(";\n") + 2
        replaced[name] = text[:header_end] + declarations + text[header_end:]

    pieces = []
    position = 0
    for name in base_order:
        module = base[name]
        pieces.append(base_text[position:module.start])
        pieces.append(replaced.get(name, module.text))
        position = module.start + len(module.text)
    pieces.append(base_text[position:])
    Path(args.out).write_text("".join(pieces))
    for name in replaced:
        how = "patched ports" if name in patched else "replaced"
        print(f"eco_netlist: {name} {how}")
    if not replaced:
        raise SystemExit("eco_netlist: the patch changes no module of the netlist")


def term_names(term):
    if term[0] == "cat":
        return [name for inner in term[1] for name in term_names(inner)]
    if term[0] == "const":
        return []
    return [term[1]]


def names_of(pins):
    names = [name for expression in pins.values() for term in expression for name in term_names(term)]
    return list(dict.fromkeys(names))


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def render(expression):
    parts = []
    for term in expression:
        if term[0] == "cat":
            parts.append("{ " + ", ".join(render([inner]) for inner in term[1]) + " }")
        elif term[0] == "const":
            parts.append(f"1'b{term[1]}")
        elif term[0] == "bit":
            parts.append(f"{verilog_name(term[1])}[{term[2]}]")
        elif term[0] == "select":
            parts.append(f"{verilog_name(term[1])}[{term[2]}:{term[3]}]")
        else:
            parts.append(verilog_name(term[1]))
    return ", ".join(parts) if len(parts) > 1 else parts[0]


def db_name(name):
    """The database's name of a flat instance: brackets are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def patch(args):
    lef_pins = read_lef_pins(args.lef)
    base_modules = parse(args.base)[0]
    eco_modules = parse(args.eco)[0]
    base = Flat(base_modules, args.top, lef_pins)
    eco = Flat(eco_modules, args.top, lef_pins)
    base_values = {}
    eco_values = {}

    # Units whose own cells the ECO changes, by instance path
    def leaf_cells(modules, module):
        return sorted((cell, name, repr(pins)) for cell, name, pins in modules[module].instances if cell not in modules)

    changed_paths = {path for path, module in eco.paths.items()
                     if module not in base_modules or leaf_cells(base_modules, module) != leaf_cells(eco_modules, module)}
    print("eco_netlist: changed units " + " ".join(sorted(path.rstrip("/") or "(top)" for path in changed_paths)),
          flush=True)

    def in_changed(name):
        return name.rsplit("/", 1)[0] + "/" in changed_paths if "/" in name else "" in changed_paths

    functions = Functions(read_functions(args.liberty), in_changed)

    # Registers and macros whose inputs the changed units reach through logic
    touched = {}

    def reaches_change(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in touched:
                stack.pop()
                continue
            driver = eco.drivers.get(net)
            if net[0] == "const" or driver is None or driver[0] == "port":
                touched[net] = False
                stack.pop()
                continue
            name, _ = driver
            master, pins = eco.cells[name]
            if eco.is_sequential(name) and not master.startswith("ICG"):
                touched[net] = name not in base.cells
                stack.pop()
                continue
            inputs = [eco.find(bit) for other, bit in pins.items() if lef_pins[master].get(other) != "output"]
            pending = [bit for bit in inputs if bit not in touched]
            if pending:
                stack.extend(pending)
                continue
            touched[net] = in_changed(name) or any(touched[bit] for bit in inputs)
            stack.pop()
        return touched[root]

    # Inputs whose function differs, and new registers. Clock gates are
    # compared by function, since synthesis numbers them afresh.
    changed = []
    new_flops = []
    compared = 0
    for name, (master, pins) in sorted(eco.cells.items()):
        if not eco.is_sequential(name) or master.startswith("ICG"):
            continue
        if name not in base.cells:
            new_flops.append(name)
            continue
        if cell_class(base.master(name)) != cell_class(master):
            raise SystemExit(f"eco_netlist: {name} is {base.master(name)} in the base and {master} in the ECO")
        base_pins = base.cells[name][1]
        for pin, bit in sorted(pins.items()):
            if lef_pins[master].get(pin) == "output" or not reaches_change(eco.find(bit)):
                continue
            compared += 1
            if functions.of(eco, eco_values, eco.find(bit)) != functions.of(base, base_values, base.find(base_pins[pin])):
                changed.append((name, pin))
    removed = sorted(name for name in base.cells if base.is_sequential(name) and not base.master(name).startswith("ICG")
                     and name not in eco.cells)
    if removed:
        raise SystemExit(f"eco_netlist: registers removed by the ECO: {removed[:10]}")
    changed_ports = []
    for port in eco.top.ports:
        if eco.top.directions[port] != "output":
            continue
        for bit in eco.port_bits(port):
            if not reaches_change(eco.find(bit)):
                continue
            compared += 1
            if functions.of(eco, eco_values, eco.find(bit)) != functions.of(base, base_values, base.find(bit)):
                changed_ports.append(bit)

    # The base's nets in the changed units and their cones, by function
    for name, (master, pins) in base.cells.items():
        if in_changed(name) and (not base.is_sequential(name) or master.startswith("ICG")):
            for pin, bit in pins.items():
                if lef_pins[master].get(pin) == "output":
                    functions.of(base, base_values, base.find(bit))
    for root, driver in base.drivers.items():
        if driver[0] == "port":
            functions.of(base, base_values, root)
    base_by_value = defaultdict(list)
    for root, value in base_values.items():
        driver = base.drivers.get(root)
        if driver is None:
            continue
        if driver[0] == "port":
            base_by_value[value.id].append(("port", driver[1]))
        elif not BUFFER.match(base.master(driver[0])):
            base_by_value[value.id].append(("cell", driver[0], driver[1], cell_class(base.master(driver[0]))))

    # New gates: the ECO's cones behind those inputs, back to nets whose
    # function the base already has
    new_cells = {}
    references = {}
    order = []

    def unit(name):
        return name.split("/", 1)[0]

    def visit(root):
        if root in references:
            return
        value = functions.of(eco, eco_values, root)
        driver = eco.drivers.get(root)
        if value in base_by_value:
            here = unit(driver[0]) if driver and driver[0] != "port" else ""
            candidates = sorted(base_by_value[value], key=lambda entry: (
                entry[0] != "port" and unit(entry[1]) != here, entry[0] == "port", entry[1]))
            references[root] = ("base", candidates[:6])
            return
        if value in (0, 1):
            references[root] = ("const", "1" if value else "0")
            return
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_netlist: {eco.net_name(root)} has no counterpart in the base")
        name, pin = driver
        master, pins = eco.cells[name]
        if master.startswith("ICG"):
            raise SystemExit(f"eco_netlist: the clock gate {name} has no counterpart in the base")
        if eco.is_sequential(name):
            if name not in new_flops:
                raise SystemExit(f"eco_netlist: register output {name}/{pin} differs from the base")
            references[root] = ("new", name, pin)
            return
        if BUFFER.match(master):
            source = eco.find(pins["A"])
            visit(source)
            references[root] = references[source]
            return
        references[root] = ("new", name, pin)
        new_cells[name] = master
        for other, bit in sorted(pins.items()):
            if lef_pins[master].get(other) != "output":
                visit(eco.find(bit))
        order.append(name)

    for name, pin in changed:
        visit(eco.find(eco.cells[name][1][pin]))
    for bit in changed_ports:
        visit(eco.find(bit))
    for name in new_flops:
        for pin, bit in sorted(eco.cells[name][1].items()):
            if lef_pins[eco.master(name)].get(pin) != "output":
                visit(eco.find(bit))

    # New gates take an eco prefix, since synthesis numbers them afresh and
    # their numbers may be taken in the base.
    def new_name(name):
        if name in new_flops:
            return db_name(name)
        path, _, leaf = name.rpartition("/")
        return db_name(f"{path}/eco{leaf}" if path else f"eco{leaf}")

    def render_reference(root):
        reference = references[root]
        if reference[0] == "new":
            return "{new " + tcl_word(new_name(reference[1])) + " " + reference[2] + "}"
        if reference[0] == "const":
            return "{const " + reference[1] + "}"
        items = []
        for entry in reference[1]:
            if entry[0] == "port":
                items.append("{port " + tcl_word(entry[1]) + "}")
            else:
                items.append("{cell " + tcl_word(db_name(entry[1])) + f" {entry[2]} {entry[3]}" + "}")
        return "{base {" + " ".join(items) + "}}"

    def render_inputs(master, pins):
        return " ".join(f"{pin} {render_reference(eco.find(bit))}" for pin, bit in sorted(pins.items())
                        if lef_pins[master].get(pin) != "output")

    lines = [f"# Written by flow/scripts/eco_netlist.py from {args.base} and {args.eco}.",
             "# A source is {new CELL PIN}, {const 0|1}, or {base CANDIDATES}: cells or ports",
             "# of the base that compute the same function, nearest unit first.", ""]
    lines.append("# Gates that the ECO adds: name, master, outputs, each input and its source")
    lines.append("set eco_gates {")
    for name in order:
        master, pins = eco.cells[name]
        outputs = " ".join(pin for pin in sorted(pins) if lef_pins[master].get(pin) == "output")
        lines.append(f"  {{{tcl_word(new_name(name))} {master} {{{outputs}}} {{{render_inputs(master, pins)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Registers that the ECO adds, as synthesis maps them")
    lines.append("set eco_flops {")
    for name in new_flops:
        master, pins = eco.cells[name]
        lines.append(f"  {{{tcl_word(db_name(name))} {master} {{{render_inputs(master, pins)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Inputs of existing registers and macros whose function changes")
    lines.append("set eco_endpoints {")
    for name, pin in changed:
        lines.append(f"  {{{tcl_word(db_name(name))} {pin} {render_reference(eco.find(eco.cells[name][1][pin]))}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Output ports whose function changes")
    lines.append("set eco_ports {")
    for bit in changed_ports:
        port = bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"
        lines.append(f"  {{{tcl_word(db_name(port))} {render_reference(eco.find(bit))}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"eco_netlist: {compared} inputs and outputs reached from the changed units, {len(changed)} inputs "
          f"and {len(changed_ports)} output bits changed, {len(functions.decisions.nodes):,} decision nodes")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    print(f"eco_netlist: {len(new_flops)} new registers, {len(order)} new gates")
    for name in new_flops:
        print(f"  register {name} {eco.master(name)}")
    classes = defaultdict(int)
    for name in order:
        classes[eco.master(name)] += 1
    for master, count in sorted(classes.items()):
        print(f"  {count:4d} {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    composer = commands.add_parser("compose", help="the ECO netlist from the base and a fresh synthesis")
    composer.add_argument("--base", required=True)
    composer.add_argument("--fresh", required=True)
    composer.add_argument("--patch", required=True, help="the RTL patch, which names the changed modules")
    composer.add_argument("--top", default="bfc_top")
    composer.add_argument("--out", required=True)
    patcher = commands.add_parser("patch", help="the cells that turn the base database into the ECO netlist")
    patcher.add_argument("--base", required=True)
    patcher.add_argument("--eco", required=True)
    patcher.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and macro, for pin directions")
    patcher.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for their functions")
    patcher.add_argument("--top", default="bfc_top")
    patcher.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "compose":
        compose(args)
    else:
        patch(args)


if __name__ == "__main__":
    sys.exit(main())
