"""Gate-level netlists of the ECO: Liberty functions, netlists dumped from databases, simulation,
cones and their proofs."""

import random
import re
import subprocess
import tempfile
from pathlib import Path


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.functions = {}
        self.sequential = False


def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{", text)
        if header:
            kind, name = header.groups()
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, Cell(name))
                cell_depth = depth + 1
            elif kind == "pin" and cell and depth == cell_depth:
                pin = name
                pin_depth = depth + 1
            elif kind in ("ff", "latch", "statetable") and cell and depth == cell_depth:
                cell.sequential = True
        elif cell and depth == cell_depth and text.startswith("area"):
            cell.area = float(text.split(":")[1].strip(' ;"'))
        elif pin and depth == pin_depth:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                if key == "direction" and value == "input":
                    cell.inputs.append(pin)
                elif key == "function":
                    cell.functions[pin] = value
        depth += text.count("{") - text.count("}")
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    for cell in cells.values():
        if cell.sequential:
            cell.functions = {}
        cell.compiled = {pin: compile_function(text, cell.inputs) for pin, text in cell.functions.items()}
    return cells


def compile_function(text, inputs):
    """Liberty expression to a Python function of the input words and the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            code = f"({unary()} ^ m)"
        elif token == "(":
            code = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "m"
        elif token in inputs:
            code = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown name {token!r} in function {text!r}")
        while peek() == "'":
            take()
            code = f"({code} ^ m)"
        return code

    def conjunction():
        code = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {unary()})"
        return code

    def exclusive():
        code = conjunction()
        while peek() == "^":
            take()
            code = f"({code} ^ {conjunction()})"
        return code

    def disjunction():
        code = exclusive()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {exclusive()})"
        return code

    code = disjunction()
    if peek() is not None:
        raise ValueError(f"unparsed rest of function {text!r}")
    return eval(f"lambda v, m: {code}")


# netlists

class Netlist:
    """A flat netlist dumped from a database: combinational cells are evaluated, every other cell's
    outputs and the input ports are leaves, and every other cell's inputs and the output ports are
    endpoints. Tie cells give constants."""

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.insts = {}
        self.pin_directions = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "port":
                self.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
            elif fields[0] == "inst":
                self.insts[fields[1]] = [fields[2], dict(field.split("=", 1) for field in fields[3:] if field)]
            elif fields[0] == "master":
                self.pin_directions[fields[1]] = dict(field.split("=", 1) for field in fields[2:] if field)
            else:
                raise ValueError(f"{path}: unparsed line {line[:80]!r}")
        self.build()

    def is_logic(self, master):
        cell = self.library.get(master)
        return cell is not None and not cell.sequential and bool(cell.functions)

    def output_pins(self, master):
        return [pin for pin, kind in self.pin_directions[master].items() if kind == "OUTPUT"]

    def input_pins(self, master):
        return [pin for pin, kind in self.pin_directions[master].items() if kind == "INPUT"]

    def build(self):
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        self.endpoints = {}
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.leaves[f"port:{name}"] = net
                self.driver[net] = ("port", name)
            else:
                self.endpoints[f"port:{name}"] = net
                self.loads.setdefault(net, []).append(("port", name))
        for name, (master, pins) in self.insts.items():
            if master not in self.pin_directions:
                raise ValueError(f"no pin directions for {master}")
            outputs = set(self.output_pins(master))
            logic = self.is_logic(master)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if not logic:
                        self.leaves[f"{name}/{pin}"] = net
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if not logic and self.pin_directions[master].get(pin) == "INPUT":
                        self.endpoints[f"{name}/{pin}"] = net
        self.order = self.topological_order()
        self.__dict__.pop("_position", None)
        self.__dict__.pop("_leaf_of_size", None)

    def topological_order(self):
        logic = [name for name, (master, _) in self.insts.items() if self.is_logic(master)]
        pending = {}
        users = {}
        for name in logic:
            master, pins = self.insts[name]
            count = 0
            for pin in self.library[master].inputs:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "port" and self.is_logic(self.insts[source[0]][0]):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            pending[name] = count
        ready = [name for name in logic if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise ValueError(f"{len(logic) - len(order)} cells sit on combinational loops")
        return order

    def evaluate(self, leaf_values, width, cells=None):
        """Net values for the given leaf words; undriven nets and missing leaves read 0."""
        mask = (1 << width) - 1
        values = {}
        for key, net in self.leaves.items():
            values[net] = leaf_values.get(key, 0)
        for name in self.order if cells is None else cells:
            master, pins = self.insts[name]
            cell = self.library[master]
            inputs = [values.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, function in cell.compiled.items():
                if pin in pins:
                    values[pins[pin]] = function(inputs, mask)
        return values

    def cone(self, nets):
        """Logic cells and leaf keys behind the nets, the cells in evaluation order."""
        seen = set()
        leaves = set()
        leaf_of = self.leaf_of()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in leaf_of:
                leaves.add(leaf_of[net])
                continue
            source = self.driver.get(net)
            if source is None:
                continue
            name = source[0]
            if name in seen:
                continue
            seen.add(name)
            master, pins = self.insts[name]
            stack.extend(pins[pin] for pin in self.library[master].inputs if pin in pins)
        position = self.position()
        return sorted(seen, key=lambda name: position.get(name, len(position))), leaves

    def leaf_of(self):
        if getattr(self, "_leaf_of_size", None) != len(self.leaves):
            self._leaf_of = {net: key for key, net in self.leaves.items()}
            self._leaf_of_size = len(self.leaves)
        return self._leaf_of

    def support_within(self, net, allowed):
        """whether every leaf behind the net is among the allowed leaf keys"""
        leaf_of = self.leaf_of()
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in leaf_of:
                if leaf_of[net] not in allowed:
                    return False
                continue
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            master, pins = self.insts[source[0]]
            stack.extend(pins[pin] for pin in self.library[master].inputs if pin in pins)
        return True

    def position(self):
        if not hasattr(self, "_position"):
            self._position = {name: index for index, name in enumerate(self.order)}
        return self._position


def leaf_words(keys, width, seed):
    return {key: random.Random(f"{seed}:{key}").getrandbits(width) for key in keys}


# proofs

def blif(netlist, outputs, inputs, path, constants=(), inverted=()):
    """Writes the cones of the named endpoint nets as BLIF, with the given leaf keys as inputs in that
    order; leaves named in constants read 0, and outputs named in inverted are complemented."""
    cells, _ = netlist.cone(outputs.values())
    ids = {}

    def name(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    output_names = [f"o{index}" for index in range(len(outputs))]
    lines = [".model cone", ".inputs " + " ".join(f"i{index}" for index in range(len(inputs))),
             ".outputs " + " ".join(output_names)]
    index_of = {key: index for index, key in enumerate(inputs)}
    for key, net in netlist.leaves.items():
        if key in constants:
            lines += [f".names {name(net)}"]
        elif key in index_of:
            lines += [f".names i{index_of[key]} {name(net)}", "1 1"]
    for cell_name in cells:
        master, pins = netlist.insts[cell_name]
        cell = netlist.library[master]
        for pin in cell.compiled:
            if pin in pins:
                lines += truth_table(cell, pin, [name(pins.get(input_pin, f"undriven:{cell_name}/{input_pin}"))
                                                 for input_pin in cell.inputs], name(pins[pin]))
    for output, (key, net) in zip(output_names, outputs.items()):
        lines += [f".names {name(net)} {output}", "0 1" if key in inverted else "1 1"]
    driven = {line.split()[-1] for line in lines if line.startswith(".names")}
    for identifier in ids.values():
        if identifier not in driven:
            lines += [f".names {identifier}"]
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def truth_table(cell, pin, input_names, output_name):
    function = cell.compiled[pin]
    count = len(cell.inputs)
    rows = []
    for row in range(1 << count):
        values = [(row >> index) & 1 for index in range(count)]
        if function(values, 1) & 1:
            rows.append("".join(str(value) for value in values) + " 1")
    return [f".names {' '.join(input_names)} {output_name}"] + rows


def abc_compare(first, second, keys, workdir, constants=(), inverted=()):
    """ABC's cec on two netlists' endpoint nets (dicts with the same keys) as functions of the given leaf
    keys. Returns the keys of the outputs that ABC found different (at least one when any differ), or
    an empty list once it proves all equal. An undecided check raises."""
    inputs = sorted(keys)
    names = list(first[1])
    with tempfile.TemporaryDirectory(dir=workdir) as folder:
        blif(first[0], first[1], inputs, f"{folder}/a.blif", constants)
        blif(second[0], {key: second[1][key] for key in names}, inputs, f"{folder}/b.blif", constants, inverted)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 3600 -C 1000000 {folder}/a.blif {folder}/b.blif"],
                                capture_output=True, text=True, timeout=7200)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    failed = sorted({int(index) for index in re.findall(r"^Output o(\d+):", text, re.M)})
    if "NOT EQUIVALENT" in text and failed:
        return [names[index] for index in failed]
    raise RuntimeError(f"ABC's cec gave no verdict: {verdict_lines(text)}")


def abc_counterexample(first, second, keys, workdir, constants=()):
    """ABC's cec on one output of each netlist: None once proved equal, else the leaf values of a
    pattern on which they differ (leaves that it leaves out read 0)."""
    inputs = sorted(keys)
    with tempfile.TemporaryDirectory(dir=workdir) as folder:
        blif(first[0], {"net": first[1]}, inputs, f"{folder}/a.blif", constants)
        blif(second[0], {"net": second[1]}, inputs, f"{folder}/b.blif", constants)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 3600 -C 1000000 {folder}/a.blif {folder}/b.blif"],
                                capture_output=True, text=True, timeout=7200)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return None
    pattern = re.search(r"^Input pattern:(.*)$", text, re.M)
    if "NOT EQUIVALENT" in text and pattern:
        return {inputs[int(index)]: int(bit) for index, bit in re.findall(r"i(\d+)=([01])", pattern.group(1))}
    raise RuntimeError(f"ABC's cec gave no verdict: {verdict_lines(text)}")


def verdict_lines(text):
    return [line[:200] for line in text.splitlines() if "etworks are" in line or "erification" in line][:3]
