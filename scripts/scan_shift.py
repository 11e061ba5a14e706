#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback

TOP = "tetbury_ce"
SHIFT_PERIOD = 40
EXTRA_CYCLES = 64
FANOUT_LIMIT = 32
HIGH_INPUTS = ("test_mode", "scan_en", "rst_core_n", "rst_sys_n")
CLOCK_INPUTS = ("clk_core", "clk_sys")
CLOCK_NAMES = ("clk_core", "clk_half", "clk_qtr", "clk_sys")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)\Z")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+\Z")
LATCH_CELL = re.compile(r"sg13g2_dl[lh]r?q?_\d+\Z")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+\Z")
MUX_CELL = re.compile(r"sg13g2_mux2_\d+\Z")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)\Z")
FLOP_CELL = re.compile(r"sg13g2_s?df")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?([^;]*);", re.M)

OWN_MODELS = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;
  reg state;
  always @(*)
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  assign Q = state;
endmodule
"""


class Failure(Exception):
    pass


def display(key):
    if key.startswith("'"):
        return "1'b" + key[1]
    name, _, index = key.partition(" ")
    name = name.lstrip("\\")
    return f"{name}[{index}]" if index else name


def bit_index(key):
    return int(key.partition(" ")[2] or 0)


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name} {index}" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width_text, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else digits[0] * width
    else:
        size = bits_per_digit[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(width, fill)[-width:]
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self):
        self.name = None
        self.port_order = []
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.buses:
            return bus_bits(name, *self.buses[name])
        return [name]


def read_netlist(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if token[:2] not in ("//", "/*", "(*")]
    del text
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise Failure(f"{path}: expected 'module', found '{tokens[position]}'")
        try:
            netlist, position = parse_module(tokens, position + 1, path)
        except IndexError:
            raise Failure(f"{path}: unexpected end of file")
        modules[netlist.name] = netlist
    if not modules:
        raise Failure(f"{path}: no module found")
    if top not in modules:
        if len(modules) != 1:
            raise Failure(f"{path}: module {top} not found")
        top = next(iter(modules))
    netlist = modules[top]
    for cell, name, pins in netlist.instances:
        if cell in modules:
            raise Failure(f"{path}: {name} is an instance of module {cell}, a flat netlist is expected")
    resolve(netlist)
    return netlist


def canonical(token):
    if token[0] == "\\":
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else token
    return token


def parse_module(tokens, position, path):
    netlist = Netlist()

    def error(message):
        context = " ".join(tokens[max(0, position - 8):position + 4])
        raise Failure(f"{path}: {message} near '{context}'")

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            error(f"expected '{text}'")
        position += 1

    def name_token():
        nonlocal position
        token = tokens[position]
        if not (token[0] == "\\" or SIMPLE_NAME.match(token)):
            error("expected a name")
        position += 1
        return canonical(token)

    def number():
        nonlocal position
        token = tokens[position]
        if not token.isdigit():
            error("expected a number")
        position += 1
        return int(token)

    def range_select():
        nonlocal position
        expect("[")
        msb = number()
        lsb = msb
        if tokens[position] == ":":
            position += 1
            lsb = number()
        expect("]")
        return msb, lsb

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = number()
                inner = expression()
                expect("}")
                return inner * count
            items = expression()
            while tokens[position] == ",":
                position += 1
                items = items + expression()
            expect("}")
            return items
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_token()
        if tokens[position] == "[":
            msb, lsb = range_select()
            if msb == lsb:
                return [f"{name} {msb}"]
            return bus_bits(name, msb, lsb)
        return [name]

    netlist.name = name_token()
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] in ("input", "output", "inout", "wire", "reg", "["):
                error("ANSI port declarations are not supported")
            netlist.port_order.append(name_token())
            if tokens[position] == ",":
                position += 1
        position += 1
    expect(";")

    while True:
        token = tokens[position]
        if token == "endmodule":
            return netlist, position + 1
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            if tokens[position] in ("wire", "reg"):
                position += 1
            width = None
            if tokens[position] == "[":
                width = range_select()
            while True:
                name = name_token()
                if width:
                    netlist.buses[name] = width
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = (token, width)
                elif token.startswith("supply"):
                    for bit in netlist.bits(name):
                        netlist.assigns.append((bit, "'" + token[-1]))
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif token == "assign":
            position += 1
            while True:
                left = expression()
                expect("=")
                right = expression()
                netlist.assigns.append((left, right))
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif token[0] == "\\" or SIMPLE_NAME.match(token):
            cell = token
            position += 1
            if tokens[position] == "#":
                error("parameterised instances are not supported")
            while True:
                name = name_token()
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        error(f"positional connection on {display(name)}")
                    position += 1
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression() if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                netlist.instances.append((cell, name, pins))
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        else:
            error(f"unexpected '{token}'")


def resolve(netlist):
    buses = netlist.buses

    def expand(items):
        if len(items) == 1 and items[0] not in buses:
            return items
        bits = []
        for item in items:
            if item in buses:
                bits.extend(bus_bits(item, *buses[item]))
            else:
                bits.append(item)
        return bits

    for _, _, pins in netlist.instances:
        for pin, items in pins.items():
            pins[pin] = expand(items)
    assigns = []
    for left, right in netlist.assigns:
        if isinstance(left, str):
            assigns.append((left, right))
            continue
        left = expand(left)
        right = expand(right)
        right = ["'0"] * (len(left) - len(right)) + right[-len(left):]
        assigns.extend(zip(left, right))
    netlist.assigns = assigns
    for name, (direction, width) in list(netlist.ports.items()):
        netlist.ports[name] = (direction, bus_bits(name, *width) if width else [name])


def read_library(text):
    library = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        pins = {}
        for direction, names in PORT_DECLARATION.findall(match.group(3)):
            for name in names.split(","):
                pins[name.strip()] = direction
        library[match.group(1)] = pins
    return library


def macro_directions(cell):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", cell + ".v")
    pins = {}
    if os.path.isfile(path):
        with open(path, errors="replace") as handle:
            for direction, names in PORT_DECLARATION.findall(handle.read()):
                for name in names.split(","):
                    pins[name.strip()] = direction
    return pins


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.multiple = {}
        for key, (direction, bits) in netlist.ports.items():
            if direction != "output":
                for bit in bits:
                    self.add_driver(bit, ("port", key))
        for left, right in netlist.assigns:
            self.add_driver(left, ("assign", right))
        for index, (cell, _, pins) in enumerate(netlist.instances):
            directions = library.get(cell, {})
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if bit[0] != "'":
                            self.add_driver(bit, ("cell", index, pin))

    def add_driver(self, bit, driver):
        if bit in self.driver:
            self.multiple.setdefault(bit, []).append(driver)
            return
        self.driver[bit] = driver

    def is_scan_flop(self, cell):
        return "SCD" in self.library.get(cell, {})

    def instance_name(self, index):
        return display(self.netlist.instances[index][1])

    def source(self, bit):
        if bit[0] == "'":
            return ("constant", bit)
        if bit in self.multiple:
            raise Failure(f"net {display(bit)} has more than one driver")
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        return driver

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits:
            raise Failure(f"{self.instance_name(index)} has no connection on pin {pin}")
        return bits[0]


def trace_chain(design, scan_in, scan_out):
    flops = []
    latches = 0
    parity = 0
    visited = set()
    net = scan_out
    load = display(scan_out)
    while True:
        where = f"net {display(net)}, {len(flops)} flops from {display(scan_out)}"
        if net != scan_out:
            where += f", at {load}"
        driver = design.source(net)
        if net in visited:
            what = design.instance_name(driver[1]) if driver[0] == "cell" else display(net)
            raise Failure(f"the path reaches {what} a second time ({where})")
        visited.add(net)
        if driver[0] == "port":
            if net != scan_in:
                raise Failure(f"the path starts at input {display(net)}, not at {display(scan_in)} ({where})")
            break
        if driver[0] == "constant":
            raise Failure(f"the path ends at the constant {display(net)} ({where})")
        if driver[0] == "undriven":
            raise Failure(f"the path ends at an undriven net ({where})")
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, index, pin = driver
        cell = design.netlist.instances[index][0]
        name = design.instance_name(index)
        if design.is_scan_flop(cell):
            flops.append(index)
            parity ^= pin == "Q_N"
            load = f"SCD of {name}"
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            parity ^= INVERTER_CELL.match(cell) is not None
            load = f"A of {name}"
        elif LATCH_CELL.match(cell):
            latches += 1
            parity ^= pin == "Q_N"
            load = f"D of {name}"
        elif TIE_CELL.match(cell):
            raise Failure(f"the path is tied by {cell} {name} ({where})")
        else:
            raise Failure(f"the path passes through {cell} {name}, which is not a scan cell ({where})")
        net = design.pin_net(index, load.split()[0])
    flops.reverse()
    return flops, latches, parity


def clock_root(design, net, memo):
    if net in memo:
        return memo[net]
    path = []
    muxes = []
    root = None
    start = net
    while root is None:
        path.append(net)
        if len(path) > 1000:
            root = "loop"
            break
        driver = design.source(net)
        if driver[0] == "port":
            root = display(net)
        elif driver[0] == "assign":
            net = driver[1]
        elif driver[0] != "cell":
            root = driver[0]
        else:
            _, index, _ = driver
            cell, name, _ = design.netlist.instances[index]
            if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                net = design.pin_net(index, "A")
            elif CLOCK_GATE_CELL.match(cell):
                net = design.pin_net(index, "CLK")
            elif MUX_CELL.match(cell):
                muxes.append(f"{name} {net}")
                net = design.pin_net(index, "A1")
            else:
                root = f"{cell} output"
    named = [display(bit) for bit in path if display(bit) in CLOCK_NAMES]
    if named and named[0] != root:
        root = named[0]
    elif muxes:
        text = " ".join(muxes)
        for label in ("half", "qtr"):
            if label in text:
                root = "clk_" + label
                break
    memo[start] = root
    return root


def port_through_buffers(design, net):
    """The port that drives a net through buffers and inverters, or None."""
    for _ in range(1000):
        driver = design.source(net)
        if driver[0] == "port":
            return display(net)
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] != "cell":
            return None
        cell = design.netlist.instances[driver[1]][0]
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
            return None
        net = design.pin_net(driver[1], "A")
    return None


def bypassed_clock_flops(design):
    """Flops whose outputs reach, through buffers and inverters, only the data input A0 of multiplexers
    that the test_mode port selects and whose input A1 comes from the clk_core tree: the divider's clock
    flops, which the scan bypass skips and which stay off the chains."""
    loads = {}
    for index, (cell, _, pins) in enumerate(design.netlist.instances):
        directions = design.library.get(cell, {})
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((index, pin))
    outputs = {bit for _, (direction, bits) in design.netlist.ports.items() if direction == "output" for bit in bits}
    memo = {}
    found = []
    for index, (cell, _, _) in enumerate(design.netlist.instances):
        if not FLOP_CELL.match(cell) or design.is_scan_flop(cell):
            continue
        nets = [design.pin_net(index, "Q")]
        muxes = 0
        bypassed = True
        while nets and bypassed:
            net = nets.pop()
            if net in outputs:
                bypassed = False
            for load, pin in loads.get(net, []):
                load_cell = design.netlist.instances[load][0]
                if BUFFER_CELL.match(load_cell) or INVERTER_CELL.match(load_cell):
                    nets.append(design.pin_net(load, "X" if BUFFER_CELL.match(load_cell) else "Y"))
                elif (MUX_CELL.match(load_cell) and pin == "A0"
                      and port_through_buffers(design, design.pin_net(load, "S")) == "test_mode"
                      and clock_root(design, design.pin_net(load, "A1"), memo) == "clk_core"):
                    muxes += 1
                else:
                    bypassed = False
        if bypassed and muxes:
            found.append(index)
    return found


def cone(design):
    netlist = design.netlist
    keep = set()
    pending = list(netlist.ports["scan_out"][1])
    for index, (cell, _, pins) in enumerate(netlist.instances):
        if design.is_scan_flop(cell):
            keep.add(index)
            pending.extend(bit for pin, bits in pins.items() if pin != "D" for bit in bits)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit[0] == "'" or bit not in design.driver:
            continue
        seen.add(bit)
        for driver in [design.driver[bit]] + design.multiple.get(bit, []):
            if driver[0] == "assign":
                pending.append(driver[1])
            if driver[0] != "cell" or driver[1] in keep:
                continue
            index = driver[1]
            keep.add(index)
            cell, _, pins = netlist.instances[index]
            directions = design.library.get(cell)
            if directions is None or cell.startswith("RM_"):
                continue
            for pin, bits in pins.items():
                if directions.get(pin) != "output":
                    pending.extend(bits)
    return keep


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name.lstrip("\\") + " "


def write_netlist(path, design, keep):
    netlist = design.netlist
    port_names = {}
    for key, (direction, bits) in netlist.ports.items():
        for bit in bits:
            name, _, index = bit.partition(" ")
            port_names[bit] = verilog_name(name) + (f"[{index}]" if index else "")
    wires = {}

    def net(bit):
        if bit[0] == "'":
            return "1'b" + bit[1]
        if bit in port_names:
            return port_names[bit]
        if bit not in wires:
            wires[bit] = f"n{len(wires)}"
        return wires[bit]

    # Icarus slows down sharply on nets with thousands of loads (unbuffered clocks before clock tree
    # synthesis), so such nets reach their loads through a tree of assignments.
    loads = {}
    for index in keep:
        cell, _, pins = netlist.instances[index]
        directions = design.library.get(cell, {})
        for pin, bits in pins.items():
            if directions.get(pin) != "output":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    body = []
    leaves = {}
    fanout_wires = []

    def fanout_tree(source, count):
        if count <= FANOUT_LIMIT:
            return [source] * count
        parents = fanout_tree(source, -(-count // FANOUT_LIMIT))
        result = []
        for parent in parents:
            wire = f"fanout{len(fanout_wires)}"
            fanout_wires.append(wire)
            body.append(f"  assign {wire} = {parent};\n")
            result.extend([wire] * FANOUT_LIMIT)
        return result[:count]

    def load(bit):
        if bit[0] == "'" or loads[bit] <= FANOUT_LIMIT:
            return net(bit)
        if bit not in leaves:
            leaves[bit] = fanout_tree(net(bit), loads[bit])
        return leaves[bit].pop()

    def expression(bits, output):
        names = [net(bit) if output else load(bit) for bit in bits]
        return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"

    for index in sorted(keep):
        cell, name, pins = netlist.instances[index]
        directions = design.library.get(cell, {})
        connections = ", ".join(f".{pin}({expression(bits, directions.get(pin) == 'output')})"
                                for pin, bits in pins.items() if bits)
        body.append(f"  {cell} {verilog_name(name)}({connections});\n")
    for left, right in netlist.assigns:
        body.append(f"  assign {net(left)} = {net(right)};\n")
    with open(path, "w") as handle:
        handle.write(f"module scan_shift_netlist ({', '.join(verilog_name(name) for name in netlist.port_order)});\n")
        for key, (direction, bits) in netlist.ports.items():
            width = netlist.buses.get(key)
            declaration = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {direction} {declaration}{verilog_name(key)};\n")
        for name in list(wires.values()) + fanout_wires:
            handle.write(f"  wire {name};\n")
        handle.writelines(body)
        handle.write("endmodule\n")


def write_models(path, design, keep, liberty_models):
    netlist = design.netlist
    stubs = {}
    for index in keep:
        cell, _, pins = netlist.instances[index]
        if cell in design.library and not cell.startswith("RM_"):
            continue
        widths = stubs.setdefault(cell, {})
        for pin, bits in pins.items():
            widths[pin] = max(widths.get(pin, 1), len(bits))
    with open(path, "w") as handle:
        handle.write(liberty_models)
        handle.write(OWN_MODELS)
        for cell, widths in sorted(stubs.items()):
            directions = design.library.get(cell, {})
            handle.write(f"\nmodule {cell} ({', '.join(widths)});\n")
            for pin, width in widths.items():
                declaration = f"[{width - 1}:0] " if width > 1 else ""
                handle.write(f"  {directions.get(pin, 'input')} {declaration}{pin};\n")
            handle.write("endmodule\n")


def write_testbench(path, netlist, cycles):
    scan_in_width = len(netlist.ports["scan_in"][1])
    scan_out_width = len(netlist.ports["scan_out"][1])
    connections = []
    for key, (direction, bits) in netlist.ports.items():
        if key == "scan_in":
            value = "scan_in"
        elif key == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif key in CLOCK_INPUTS:
            value = "clock"
        elif key in HIGH_INPUTS:
            value = f"{len(bits)}'b" + "1" * len(bits)
        else:
            value = f"{len(bits)}'b0"
        connections.append(f"    .{verilog_name(key)}({value})")
    connection_text = ",\n".join(connections)
    launch = SHIFT_PERIOD // 4
    sample = SHIFT_PERIOD - SHIFT_PERIOD // 8
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_testbench;
  reg clock;
  reg [{scan_in_width - 1}:0] scan_in;
  wire [{scan_out_width - 1}:0] scan_out;
  reg [{scan_in_width - 1}:0] stimulus [0:{cycles}];
  integer cycle;
  integer file;

  scan_shift_netlist netlist (
{connection_text}
  );

  initial begin
    clock = 1'b1;
    forever #{SHIFT_PERIOD // 2} clock = ~clock;
  end

  // scan_in changes after each rising edge and scan_out is sampled just before the next one
  initial begin
    $readmemb("stimulus.mem", stimulus);
    file = $fopen("scan_out.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      #{launch} scan_in = stimulus[cycle];
      #{sample - launch} $fdisplay(file, "%b", scan_out);
      #{SHIFT_PERIOD - sample};
    end
    $fclose(file);
    $finish;
  end
endmodule
""")


def run(command, log, timeout, cwd):
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if process.returncode != 0:
        with open(log, errors="replace") as handle:
            tail = handle.read()[-2000:]
        raise Failure(f"{command[0]} exited with {process.returncode} (log {log}):\n{tail}")
    return time.time() - started


def simulate(build, simulator, timeout):
    if shutil.which("iverilog" if simulator == "icarus" else "verilator") is None:
        raise Failure(f"{simulator} is not on PATH")
    sources = ["cells.v", "netlist.v", "testbench.v"]
    if simulator == "icarus":
        compile_time = run(["iverilog", "-g2005", "-o", "shift.vvp", "-s", "scan_shift_testbench"] + sources,
                           os.path.join(build, "compile.log"), timeout, build)
        simulation_time = run(["vvp", "-n", "shift.vvp"], os.path.join(build, "simulate.log"), timeout, build)
    else:
        # two-state, so flops start random to keep an unloaded flop from looking like a loaded zero
        compile_time = run(["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
                            "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "scan_shift_testbench", "--Mdir", "verilator", "-o", "shift"] + sources,
                           os.path.join(build, "compile.log"), timeout, build)
        simulation_time = run([os.path.join("verilator", "shift"), "+verilator+rand+reset+2", "+verilator+seed+1"],
                              os.path.join(build, "simulate.log"), timeout, build)
    return compile_time, simulation_time


def stimulus_sequence(chain, cycles):
    generator = random.Random(0x5CA7 + 7919 * chain)
    return [generator.getrandbits(1) for _ in range(cycles + 1)]


def best_match(observed, sequences, cycles):
    window = min(EXTRA_CYCLES, cycles)
    first = cycles - window + 1
    tail = "".join(observed[first:cycles + 1])
    if any(bit not in "01" for bit in tail):
        return None
    for chain, sequence in sequences.items():
        text = "".join(str(bit) for bit in sequence)
        inverted = text.translate(str.maketrans("01", "10"))
        for delay in range(1, first):
            piece = slice(first - delay, cycles + 1 - delay)
            if text[piece] == tail:
                return chain, delay, 0
            if inverted[piece] == tail:
                return chain, delay, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan cone")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text, flush=True)

    def finish(passed):
        lines.append(f"result      {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
        print(lines[-1])
        with open(os.path.join(build, "scan_shift.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if passed else 1

    try:
        note(f"netlist     {os.path.abspath(arguments.netlist)}")
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"netlist {arguments.netlist} not found")

        # cell models
        liberty = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                               "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        if not os.path.isfile(liberty):
            raise Failure(f"Liberty file {liberty} not found (is PDK_ROOT set?)")
        if shutil.which("yosys") is None:
            raise Failure("yosys is not on PATH")
        liberty_models = os.path.join(build, "liberty_models.v")
        script = f"read_liberty -ignore_miss_func {liberty}; proc; opt_clean -purge; "
        script += f"write_verilog -noattr {liberty_models}"
        run(["yosys", "-q", "-p", script], os.path.join(build, "yosys.log"), 300, build)
        with open(liberty_models) as handle:
            liberty_text = handle.read()
        library = read_library(liberty_text)
        for cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1", "sg13g2_dllrq_1"):
            liberty_text = re.sub(rf"^module {cell}\(.*?^endmodule\n", "", liberty_text, flags=re.S | re.M)
        library.update(read_library(OWN_MODELS))

        netlist = read_netlist(arguments.netlist, arguments.top)
        note(f"instances   {len(netlist.instances)} ({netlist.name})")
        unknown = sorted({cell for cell, _, _ in netlist.instances if cell not in library})
        for cell in unknown:
            note(f"no model    {cell} (empty module)")
            if cell.startswith("RM_"):
                library[cell] = macro_directions(cell)
        for port in ("scan_in", "scan_out") + HIGH_INPUTS + CLOCK_INPUTS:
            if port not in netlist.ports:
                raise Failure(f"port {port} not found")
        design = Design(netlist, library)

        # chain tracing
        scan_ins = {bit_index(bit): bit for bit in netlist.ports["scan_in"][1]}
        scan_outs = {bit_index(bit): bit for bit in netlist.ports["scan_out"][1]}
        if set(scan_ins) != set(scan_outs):
            raise Failure("scan_in and scan_out differ in width")
        chain_ids = sorted(scan_ins)
        chains = {}
        owner = {}
        memo = {}
        for chain in chain_ids:
            try:
                flops, latches, parity = trace_chain(design, scan_ins[chain], scan_outs[chain])
            except Failure as error:
                failures.append(f"chain {chain}: {error}")
                continue
            for index in flops:
                if index in owner:
                    name = design.instance_name(index)
                    failures.append(f"chain {chain}: flop {name} is also on chain {owner[index]}")
                owner[index] = chain
            counts = {}
            for index in flops:
                root = clock_root(design, design.pin_net(index, "CLK"), memo)
                counts[root] = counts.get(root, 0) + 1
            clock = "+".join(sorted(counts, key=counts.get, reverse=True)) or "-"
            chains[chain] = {"flops": flops, "latches": latches, "parity": parity, "clock": clock}

        scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if design.is_scan_flop(cell)]
        clock_flops = bypassed_clock_flops(design)
        note(f"divider clock flops off the chains  {len(clock_flops)} "
             f"({', '.join(sorted(design.instance_name(index) for index in clock_flops))})")
        other_flops = [index for index, (cell, _, _) in enumerate(netlist.instances)
                       if FLOP_CELL.match(cell) and not design.is_scan_flop(cell) and index not in clock_flops]
        unchained = [index for index in scan_flops if index not in owner]
        note(f"scan flops  {len(scan_flops)}, {len(scan_flops) - len(unchained)} on chains")
        if len(chains) == len(scan_ins) and unchained:
            names = ", ".join(design.instance_name(index) for index in unchained[:5])
            more = ", ..." if len(unchained) > 5 else ""
            failures.append(f"{len(unchained)} scan flops are on no chain ({names}{more})")
        if other_flops:
            names = ", ".join(design.instance_name(index) for index in other_flops[:5])
            failures.append(f"{len(other_flops)} flops are not scan flops ({names})")
        if not chains:
            raise Failure("no chain could be traced")

        # simulation netlist, models and stimulus
        keep = range(len(netlist.instances)) if arguments.full else cone(design)
        scope = "full netlist" if arguments.full else "scan cone"
        note(f"simulated   {len(keep)} instances ({scope}, {arguments.simulator})")
        write_netlist(os.path.join(build, "netlist.v"), design, keep)
        write_models(os.path.join(build, "cells.v"), design, keep, liberty_text)
        cycles = max(len(chain["flops"]) for chain in chains.values()) + EXTRA_CYCLES
        sequences = {chain: stimulus_sequence(chain, cycles) for chain in chain_ids}
        order = [bit_index(bit) for bit in netlist.ports["scan_in"][1]]
        with open(os.path.join(build, "stimulus.mem"), "w") as handle:
            for cycle in range(cycles + 1):
                handle.write("".join(str(sequences[chain][cycle]) for chain in order) + "\n")
        write_testbench(os.path.join(build, "testbench.v"), netlist, cycles)

        if os.path.exists(os.path.join(build, "scan_out.txt")):
            os.remove(os.path.join(build, "scan_out.txt"))
        compile_time, simulation_time = simulate(build, arguments.simulator, arguments.timeout)
        note(f"run time    compile {compile_time:.0f} s, simulation {simulation_time:.0f} s, {cycles} cycles")
        with open(os.path.join(build, "scan_out.txt")) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != cycles:
            raise Failure(f"simulation wrote {len(samples)} samples, {cycles} expected")
        out_order = [bit_index(bit) for bit in netlist.ports["scan_out"][1]]
        observed = {chain: ["-"] + [sample[out_order.index(chain)] for sample in samples]
                    for chain in chain_ids}

        # comparison
        note("")
        note(f"{'chain':<6} {'clock':<18} {'length':>7} {'latches':>8} {'parity':>7}  result")
        for chain in chain_ids:
            if chain not in chains:
                note(f"{chain:<6} {'-':<18} {'-':>7} {'-':>8} {'-':>7}  FAIL")
                match = best_match(observed[chain], sequences, cycles)
                if match:
                    failures.append(f"chain {chain}: in simulation scan_out[{chain}] repeats scan_in[{match[0]}] "
                                    f"after {match[1]} cycles with parity {match[2]}")
                continue
            length = len(chains[chain]["flops"])
            parity = chains[chain]["parity"]
            mismatches = []
            for cycle in range(length + 1, cycles + 1):
                expected = str(sequences[chain][cycle - length] ^ parity)
                if observed[chain][cycle] != expected:
                    mismatches.append((cycle, expected, observed[chain][cycle]))
            result = "pass"
            if mismatches:
                cycle, expected, got = mismatches[0]
                result = "FAIL"
                message = (f"chain {chain}: scan_out[{chain}] is {got} at cycle {cycle}, {expected} expected "
                           f"(the bit shifted in at cycle {cycle - length}), {len(mismatches)} of "
                           f"{cycles - length} samples differ")
                match = best_match(observed[chain], sequences, cycles)
                if match:
                    message += f"; it repeats scan_in[{match[0]}] after {match[1]} cycles with parity {match[2]}"
                failures.append(message)
            chain_data = chains[chain]
            note(f"{chain:<6} {chain_data['clock']:<18} {length:>7} {chain_data['latches']:>8} {parity:>7}  {result}")
        note("")
    except Failure as error:
        failures.append(str(error))
    except Exception:
        failures.append("internal error:\n" + traceback.format_exc())

    for failure in failures:
        note(f"error       {failure}")
    return finish(not failures)


if __name__ == "__main__":
    sys.exit(main())
