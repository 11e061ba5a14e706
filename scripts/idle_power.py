#!/usr/bin/env python3
# Run from the project's root, which holds design.json.

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

THREADS = 4
RUNS = {
    "idle": ("+test=idle", "idle_start_ns", "idle_end_ns"),
    "workload": ("+test=workload", "load_start_ns", "load_end_ns"),
}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# standard-cell and SRAM Liberty of each corner, the flow's own; the kit's fast SRAM views are at -55 C
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# share of the connected cell pins that must take their activity from the gate-level simulation
PIN_SHARE = 0.99


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def need_file(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return Path(path)


def run(command, log, timeout=3600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    return result.returncode


# cell models

# The clock gate has no function that Yosys can read. Its latch is open while CLK is low.
# +root_gates_open holds the root gates of the clock hub open, to show what they save. The transform
# engine's own gates stand in for register enables, so they always follow their enable.
CLOCK_GATE = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  reg held_open;
  string path;
  string hub;

  initial begin
    path = $sformatf("%m");
    hub = ".u_clock_reset.";
    held_open = 1'b0;
    if ($test$plusargs("root_gates_open"))
      for (int i = 0; i + hub.len() <= path.len(); i++)
        if (path.substr(i, i + hub.len() - 1) == hub)
          held_open = 1'b1;
  end

  always @(CLK or GATE or SCE or held_open)
    if (!CLK)
      enable = GATE | SCE | held_open;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(liberty, folder):
    models = folder / "cells.v"
    code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
               folder / "cells.log")
    if code != 0 or not models.is_file():
        raise CannotRun(f"yosys could not write cell models from {liberty} (log {folder / 'cells.log'})")
    text = re.sub(r"\nmodule sg13g2_slgcp_1\(.*?\nendmodule\n", "\n", models.read_text(), flags=re.S)
    models.write_text(text + CLOCK_GATE)
    return models


# simulation

# Opens a SAIF dump at the window's start and ends the run at its close. Each SRAM counts its clock
# edges in the window by the state of its enables, which selects the Liberty's access energy.
WINDOW = """`timescale 1ns/1ps
module power_window;
  {bench} bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      #(from_ns);
      if ($value$plusargs("activity=%s", file)) begin
        $dumpfile(file);
        $dumpvars(0, bench.dut);
      end
      #(to_ns - from_ns - 2.5);
      $display("WINDOW COUNT cycles %0d symbols %0d frames %0d", bench.core_cycle, bench.symbols_received,
               bench.frames_received);
      #2.5;
      $display("WINDOW END %0t", $realtime);
      $finish;
    end
  end
endmodule

module macro_accesses #(parameter string CELL = "") (input A_CLK, input A_MEN, input A_WEN, input A_REN);
  real from_ns;
  longint count [8];

  initial
    if (!$value$plusargs("window_from_ns=%f", from_ns))
      from_ns = -1.0;

  always @(posedge A_CLK)
    if (from_ns >= 0.0 && $realtime >= from_ns)
      count[{{A_MEN, A_WEN, A_REN}}] += 1;

  final
    if (from_ns >= 0.0)
      $display("ACCESSES %s %m %0d %0d %0d %0d %0d %0d %0d %0d", CELL, count[0], count[1], count[2], count[3],
               count[4], count[5], count[6], count[7]);
endmodule
"""

BIND = 'bind {cell} macro_accesses #(.CELL("{cell}")) accesses (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), ' \
       '.A_REN(A_REN));\n'


def window_source(design, folder):
    window = folder / "window.sv"
    text = WINDOW.format(bench=design["bench"]["top"])
    text += "\n" + "".join(BIND.format(cell=cell) for cell in design["macros"])
    window.write_text(text)
    return window


def build_bench(design, sources, folder, extra=()):
    folder.mkdir(parents=True, exist_ok=True)
    inputs = [*sources, window_source(design, folder)]
    objects = folder / "obj"
    command = ["verilator", "--main", "--exe", "--timing", "--trace-saif", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--timescale", design["bench"].get("timescale") or "1ns/1ps", "-DFUNCTIONAL", *extra,
               "--top-module", "power_window", "-Mdir", str(objects), "-o", "bench", *[str(path) for path in inputs]]
    program = objects / "bench"
    stamp = folder / "inputs.sha"
    hashed = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        hashed.update(Path(path).read_bytes())
    if program.is_file() and stamp.is_file() and stamp.read_text() == hashed.hexdigest():
        return program, "reused"
    if objects.exists():
        shutil.rmtree(objects)
    if run(command, folder / "verilate.log") != 0:
        raise CannotRun(f"verilator could not read the bench (log {folder / 'verilate.log'})")

    # The bench's tasks become one coroutine of some 100,000 lines, which takes the compiler ten minutes
    # to optimize, so the files that hold coroutines are compiled first without optimization. The
    # precompiled headers are left out, because a header compiled at one level is refused at another.
    make = ["make", "-C", str(objects), "-f", "Vpower_window.mk", "-j", str(THREADS),
            "VK_PCH_I_FAST=-include Vpower_window__pch.h", "VK_PCH_I_SLOW=-include Vpower_window__pch.h"]
    coroutines = [path.with_suffix(".o").name for path in objects.glob("*.cpp") if "VlCoroutine" in path.read_text()]
    for step, flags, targets in (("coroutines", "-O0", coroutines), ("build", "-O1", [])):
        if run([*make, f"OPT_FAST={flags}", "OPT_SLOW=-O0", f"OPT_GLOBAL={flags}", *targets], folder / f"{step}.log") != 0:
            raise CannotRun(f"the bench could not be compiled (log {folder / (step + '.log')})")
    if not program.is_file():
        raise CannotRun(f"the bench was compiled but {program} is missing")
    stamp.write_text(hashed.hexdigest())
    return program, "built"


def bench_figures(name, program, folder, extra):
    plusarg, start_figure, end_figure = RUNS[name]
    log = folder / f"{name}.log"
    code = run([str(program), plusarg, *extra], log)
    text = log.read_text(errors="replace")
    if code != 0 or "BENCH FAIL" in text or not re.search(r"^BENCH PASS", text, re.M):
        lines = [line for line in text.splitlines() if "BENCH FAIL" in line] or text.splitlines()[-3:]
        raise CannotRun(f"the {name} run fails: {' | '.join(lines)} (log {log})")
    found = {key: float(value) for key, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)}
    if start_figure not in found or end_figure not in found:
        raise CannotRun(f"the {name} run prints no FIGURE {start_figure} or {end_figure} (log {log})")
    start, end = found[start_figure], found[end_figure]
    if end <= start:
        raise CannotRun(f"the {name} window {start:g} to {end:g} ns is empty")
    return start, end


def window_run(name, program, folder, extra, start, end, saif=None):
    """Counts at the window's close and each SRAM's clock edges by state, with a dump if asked."""
    plusarg = RUNS[name][0]
    log = folder / f"{name}.window.log"
    arguments = [str(program), plusarg, *extra, f"+window_from_ns={start:.0f}", f"+window_to_ns={end:.0f}"]
    if saif:
        if saif.exists():
            saif.unlink()
        arguments.append(f"+activity={saif}")
    code = run(arguments, log)
    text = log.read_text(errors="replace")
    if code != 0 or "BENCH FAIL" in text or "WINDOW END" not in text or (saif and not saif.is_file()):
        lines = [line for line in text.splitlines() if "BENCH FAIL" in line] or text.splitlines()[-3:]
        raise CannotRun(f"the {name} run did not reach the end of its window: {' | '.join(lines)} (log {log})")
    counts = re.search(r"^WINDOW COUNT (.*)$", text, re.M)
    accesses = {}
    for cell, path, *numbers in re.findall(r"^ACCESSES (\S+) (\S+)" + r" (\d+)" * 8 + "$", text, re.M):
        accesses[path.split(".dut.", 1)[-1].removesuffix(".accesses")] = (cell, [int(value) for value in numbers])
    if not counts or not accesses:
        raise CannotRun(f"the {name} run printed no window count or SRAM accesses (log {log})")
    return counts[1], accesses


def edge_states(accesses):
    states = [0] * 8
    for _, counts in accesses.values():
        states = [total + count for total, count in zip(states, counts)]
    return states


# Verilator's SAIF numbers every vector's bits from 0, while the netlist keeps the declared index.
def netlist_offsets(netlist):
    found = {}
    declaration = re.compile(r"^\s*(?:input|output|inout|wire|reg)\s+\[(-?\d+):(-?\d+)\]\s*(\\\S+|\w+)", re.M)
    for left, right, name in declaration.findall(Path(netlist).read_text(errors="replace")):
        left, right = int(left), int(right)
        found.setdefault(name.lstrip("\\"), set()).add(right if left >= right else None)
    return {name: lows.pop() if len(lows) == 1 else None for name, lows in found.items() if lows != {0}}


def read_saif(path, start_ns, end_ns, offsets):
    """Every net of the netlist: its path below the bench's instance -> (transitions per second, share high)."""
    seconds = (end_ns - start_ns) * 1e-9
    timescale = None
    scope = []
    activity = {}
    signal = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", stripped)
                if not match:
                    raise CannotRun(f"{path} has a TIMESCALE line that can't be read: {stripped}")
                unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match[2]]
                timescale = int(match[1]) * unit
            elif stripped.startswith("(INSTANCE "):
                scope.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                scope.append(None)
            elif stripped == ")":
                if scope:
                    scope.pop()
            elif "(TC " in stripped:
                match = signal.match(stripped)
                if not match or timescale is None:
                    raise CannotRun(f"{path} has a line that can't be read: {stripped[:120]}")
                names = [part for part in scope if part is not None]
                if names[:3] != ["power_window", "bench", "dut"]:
                    continue
                bit = match[1].replace("\\[", "[").replace("\\]", "]")
                indexed = re.fullmatch(r"(.+)\[(\d+)\]", bit)
                if indexed and indexed[1] in offsets and match[1].endswith("\\]"):
                    if offsets[indexed[1]] is None:
                        continue
                    bit = f"{indexed[1]}[{int(indexed[2]) + offsets[indexed[1]]}]"
                # T1 counts from the dump's start and T0 from time zero. A bit that is high when the
                # dump opens counts one transition too many, which is left in.
                high = min(1.0, int(match[3]) * timescale / seconds)
                activity["/".join([*names[3:], bit])] = (int(match[4]) / seconds, high)
    if not activity:
        raise CannotRun(f"{path} holds no signal of the design")
    return activity


def tcl_activity(activity, path):
    with open(path, "w") as output:
        output.write("array unset ::simulated\narray set ::simulated {\n")
        for name, (density, duty) in activity.items():
            if not re.search(r"[{}\\\s]", name):
                output.write(f"{{{name}}} {{{density:.6g} {duty:.6g}}}\n")
        output.write("}\n")


# SRAM access energy

def access_energies(liberty):
    """Energy in pJ of one clock edge of the SRAM in each state of {A_MEN, A_WEN, A_REN}."""
    text = Path(liberty).read_text(errors="replace")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise CannotRun(f"{liberty} is not in pF and V, so its internal power is not in pJ")
    block = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*(?:bus|pin)\s*\(", text, re.S)
    if not block:
        raise CannotRun(f"{liberty} has no A_CLK pin")
    groups = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                        r'values\s*\(\s*([-\d.eE+]+)\s*\)\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*'
                        r'([-\d.eE+]+)\s*\)\s*;\s*\}', block[1])
    if len(groups) != block[1].count("internal_power"):
        raise CannotRun(f"{liberty} has an A_CLK internal_power group that can't be read")
    energies = [0.0] * 8
    matched = [0] * 8
    for when, rise, fall in groups:
        terms = [term.strip() for term in when.split("&")]
        for state in range(8):
            levels = {"A_MEN": state >> 2 & 1, "A_WEN": state >> 1 & 1, "A_REN": state & 1}
            if all(levels[term.lstrip("!").strip()] == (0 if term.startswith("!") else 1) for term in terms):
                energies[state] += float(rise) + float(fall)
                matched[state] += 1
    if matched != [1] * 8:
        raise CannotRun(f"{liberty}'s A_CLK conditions do not cover each enable state exactly once")
    return energies


# An SRAM's outputs have only clock-to-output arcs, which OpenSTA's activity search never crosses, so
# they and their loads would keep no activity whatever was annotated (set_disable_timing does not
# change that). The power analysis reads a copy of the SRAM's Liberty without its output arcs, which
# makes the outputs roots of the search. The loads then see no slew from the SRAM.
def without_output_arcs(liberty, folder):
    text = Path(liberty).read_text(errors="replace")
    bus = re.search(r"\bbus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    if not bus:
        raise CannotRun(f"{liberty} has no A_DOUT bus")
    kept = []
    position = bus.end()
    depth = 1
    removed = 0
    while depth:
        match = re.compile(r"\btiming\s*\(\s*\)\s*\{|[{}]").search(text, position)
        if not match:
            raise CannotRun(f"{liberty}'s A_DOUT bus does not close")
        if match[0] == "{":
            depth += 1
        elif match[0] == "}":
            depth -= 1
        else:
            kept.append(text[position:match.start()])
            inner = 1
            cursor = match.end()
            while inner:
                brace = re.compile(r"[{}]").search(text, cursor)
                if not brace:
                    raise CannotRun(f"a timing group of {liberty} does not close")
                inner += 1 if brace[0] == "{" else -1
                cursor = brace.end()
            position = cursor
            removed += 1
            continue
        kept.append(text[position:match.end()])
        position = match.end()
    if not removed:
        raise CannotRun(f"{liberty}'s A_DOUT bus has no timing group")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(liberty).name
    copy.write_text(text[:bus.end()] + "".join(kept) + text[position:])
    return copy


# power

STA_SCRIPT = r"""
foreach file {@LIBERTY@} {
  read_liberty $file
}
read_verilog {@NETLIST@}
link_design {@TOP@}
if {{@SPEF@} ne ""} {
  read_spef {@SPEF@}
}
set ::clock_tree_built @ROUTED@
read_sdc {@SDC@}
set ::macro_cells {@MACROS@}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# every connected pin by its net's simulated activity
proc match_pins {} {
  set ::matched {}
  set ::missing {}
  set ::macro_clocks {}
  set ::macros {}
  set ::connected 0
  set ::unconnected 0
  foreach inst [sta::network_leaf_instances] {
    set macro [expr {[get_property $inst ref_name] in $::macro_cells}]
    if {$macro} {
      lappend ::macros $inst
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "internal"} {
        continue
      }
      # an unconnected pin's net is NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        incr ::unconnected
        continue
      }
      incr ::connected
      set key [plain [get_full_name $net]]
      if {[info exists ::simulated($key)]} {
        lappend ::matched $pin $key
      } else {
        lappend ::missing $pin
      }
      if {$macro && [get_property $pin lib_pin_name] eq "A_CLK"} {
        lappend ::macro_clocks $pin
      }
    }
  }
  set ::ports {}
  foreach port [get_ports -quiet *] {
    set name [plain [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists ::simulated($name)]
        && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ::ports $port $name
    }
  }
  puts "PINS connected $::connected simulated [expr {[llength $::matched] / 2}] missing [llength $::missing]\
 unconnected $::unconnected macro_clocks [llength $::macro_clocks] ports [expr {[llength $::ports] / 2}]"
  foreach pin [lrange $::missing 0 9] {
    puts "missing [get_full_name $pin] on [get_full_name [get_nets -of_objects $pin]]"
  }
}

proc annotate {} {
  foreach {pin key} $::matched {
    sta::set_power_pin_activity $pin {*}$::simulated($key)
  }
  foreach {port key} $::ports {
    sta::set_power_input_port_activity $port {*}$::simulated($key)
  }

  # Ideal clocks switch with no slew in OpenSTA's power, but its activity search limits a pin to one
  # transition per slew, and an unbuffered clock net before the clock tree has a slew of many periods.
  if {!$::clock_tree_built} {
    set pins {}
    foreach {pin key} $::matched {
      if {[lindex $::simulated($key) 0] > 5e7} {
        lappend pins $pin
      }
    }
    set_assigned_transition -rise -fall -min -max 0.0 $pins
  }
}

# OpenSTA keeps a clock's full rate on a clock pin that its activity search never reaches, whatever
# was annotated, and limits any pin to one transition per slew.
proc check_annotation {} {
  set followed 0
  set clocked 0
  set slowed 0
  foreach {pin key} $::matched {
    set density [lindex $::simulated($key) 0]
    lassign [get_property $pin activity] seen duty origin
    if {abs($seen - $density) <= 1e-3 * $density + 1.0} {
      incr followed
      continue
    }
    if {$origin eq "clock"} {
      incr clocked
    } else {
      incr slowed
    }
    if {$clocked + $slowed <= 5} {
      puts "apart [get_full_name $pin] $seen $origin, simulated $density"
    }
  }
  puts "FOLLOW followed $followed clocked $clocked slowed $slowed"
}

# the SRAMs without their clock pin's internal power, which is taken from the counted accesses instead
proc quiet_macro_clocks {} {
  foreach pin $::macro_clocks {
    sta::set_power_pin_activity $pin 0.0 0.0
  }
}
"""


def sta_script(arguments, design, folder, corner, spef, liberty_files):
    text = STA_SCRIPT
    values = {
        "LIBERTY": " ".join(str(path) for path in liberty_files),
        "NETLIST": str(Path(arguments.netlist).resolve()),
        "TOP": design["top"],
        "SPEF": str(Path(spef).resolve()) if spef else "",
        "ROUTED": "1" if spef else "0",
        "SDC": str(Path(design["flow"]["sdc"][0]).resolve()),
        "MACROS": " ".join(design["macros"]),
    }
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    for number, name in enumerate(RUNS):
        text += f"\nsource {{{folder / (name + '.tcl')}}}\n"
        if number == 0:
            text += "match_pins\n"
        text += (f'annotate\nputs "REPORT {name}"\nreport_power -digits 6\ncheck_annotation\nputs "END {name}"\n'
                 f'quiet_macro_clocks\nputs "REPORT {name}.quiet"\nreport_power -digits 6\nputs "END {name}.quiet"\n')
    path = folder / f"power_{corner}.tcl"
    path.write_text(text)
    return path


def report_groups(text, name):
    block = re.search(rf"^REPORT {re.escape(name)}\n(.*?)^END {re.escape(name)}$", text, re.M | re.S)
    if not block:
        raise CannotRun(f"the {name} power report is missing")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$", block[1], re.M)
        if not match:
            raise CannotRun(f"the {name} power report has no {group} line that can be read")
        try:
            groups[group] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            raise CannotRun(f"the {name} power report's {group} line can't be read: {match[0].strip()}")
    return groups, block[1]


def read_power(text, window_seconds, accesses, energies):
    """Figures in mW of each run: cell groups, SRAMs by OpenSTA and by counted accesses, and checks."""
    pins = re.search(r"^PINS connected (\d+) simulated (\d+) missing (\d+) unconnected (\d+) macro_clocks (\d+) "
                     r"ports (\d+)$", text, re.M)
    if not pins:
        raise CannotRun("the pin annotation printed nothing")
    found = {"pins": dict(zip(("connected", "simulated", "missing", "unconnected", "macro_clocks", "ports"),
                              (int(value) for value in pins.groups())))}
    for name in RUNS:
        groups, block = report_groups(text, name)
        quiet, _ = report_groups(text, f"{name}.quiet")
        follow = re.search(r"^FOLLOW followed (\d+) clocked (\d+) slowed (\d+)$", block, re.M)
        if not follow:
            raise CannotRun(f"the {name} annotation check printed nothing")
        counted = sum(count * energies[cell][state] for cell, counts in accesses[name].values()
                      for state, count in enumerate(counts)) * 1e-12 / window_seconds[name] * 1e3
        macro = groups["Macro"]
        found[name] = {
            "sequential": groups["Sequential"],
            "combinational": groups["Combinational"],
            "clock": groups["Clock"],
            "cells": [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock"))
                      for index in range(4)],
            "macros_sta": macro,
            "macros": [quiet["Macro"][0] + counted, macro[1], macro[2], quiet["Macro"][3] + counted],
            "macro_clock_sta": macro[0] - quiet["Macro"][0],
            "macro_clock_counted": counted,
            "pad": groups["Pad"],
            "total_sta": groups["Total"],
            "follow": [int(value) for value in follow.groups()],
        }
        found[name]["total"] = [found[name]["cells"][index] + found[name]["macros"][index] + groups["Pad"][index]
                                for index in range(4)]
    return found


def corner_list(arguments):
    corners = arguments.corner or ["slow"]
    if len(set(corners)) != len(corners):
        raise CannotRun("a corner is named twice")
    if arguments.no_spef:
        if arguments.spef:
            raise CannotRun("give either --spef or --no-spef")
        return [(corner, None) for corner in corners]
    if not arguments.spef or len(arguments.spef) != len(corners):
        raise CannotRun("give one --spef for each corner, in the order of --corner, or --no-spef")
    return list(zip(corners, arguments.spef))


def main():
    parser = argparse.ArgumentParser(description="Idle and workload power from a gate-level simulation of the "
                                                 "final netlist over the bench's own windows, at one or more corners.")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS),
                        help="a corner, repeated for more (default slow)")
    parser.add_argument("--spef", action="append", help="the corner's extracted parasitics, one for each --corner")
    parser.add_argument("--no-spef", action="store_true", help="no parasitics, so the result is an estimate")
    parser.add_argument("--build", required=True, help="folder for the simulations and the reports")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power as a percentage of workload power")
    parser.add_argument("--root-gates-open", action="store_true", help="simulate with the root clock gates held open")
    arguments = parser.parse_args()
    started = time.time()

    try:
        corners = corner_list(arguments)
        for tool in ("verilator", "make", "yosys", "sta"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")
        need_file(arguments.netlist, "netlist")
        for corner, spef in corners:
            if spef:
                need_file(spef, f"{corner} SPEF file")
        design = json.loads(need_file("design.json", "design description").read_text())
        for name in ("PDK_ROOT", "FLOW_HOME"):
            if name not in os.environ:
                raise CannotRun(f"{name} is not set")
        libraries = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
        liberty = {}
        energies = {}
        for corner, _ in corners:
            cells, macros = CORNERS[corner]
            liberty[corner] = [need_file(platform / f"{cells}.lib", "standard-cell Liberty")]
            energies[corner] = {}
            for name in design["macros"]:
                path = need_file(libraries / "sg13g2_sram" / "lib" / f"{name}_{macros}.lib", "SRAM Liberty")
                liberty[corner].append(path)
                energies[corner][name] = access_energies(path)
        macro_models = [need_file(libraries / "sg13g2_sram" / "verilog" / f"{name}.v", "SRAM model")
                        for name in ["RM_IHPSG13_1P_core_behavioral_bm_bist", *design["macros"]]]
        rtl = [need_file(path, "RTL file") for path in design["files"]]
        bench = [need_file(path, "bench file") for path in design["bench"]["files"]]
        need_file(design["flow"]["sdc"][0], "constraints")

        folder = Path(arguments.build).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        models = cell_models(platform / f"{CORNERS['typ'][0]}.lib", folder)
        extra = ["+root_gates_open"] if arguments.root_gates_open else []

        # the RTL gives each window and what the bench has counted at its close
        program, how = build_bench(design, [*macro_models, *rtl, *bench, models], folder / "rtl")
        say(f"rtl        bench {how}, {time.time() - started:.0f} s")
        windows = {}
        expected = {}
        for name in RUNS:
            windows[name] = bench_figures(name, program, folder / "rtl", extra)
            expected[name] = window_run(name, program, folder / "rtl", extra, *windows[name])
            say(f"{name:<10} window {windows[name][0]:.0f} to {windows[name][1]:.0f} ns, {time.time() - started:.0f} s")

        # The netlist runs on the cell models with no delays, so glitches are not counted. Only the
        # netlist's own nets are traced, which keeps the dump to one entry a net.
        quiet = folder / "gate" / "quiet.vlt"
        quiet.parent.mkdir(parents=True, exist_ok=True)
        quiet.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path.resolve()}"\n'
                                                        for path in [models, *macro_models]))
        netlist = Path(arguments.netlist).resolve()
        program, how = build_bench(design, [quiet, *macro_models, netlist, *bench, models], folder / "gate",
                                   ["--trace-underscore"])
        say(f"gate       bench {how}, {time.time() - started:.0f} s")
        offsets = netlist_offsets(netlist)
        accesses = {}
        for name in RUNS:
            saif = folder / "gate" / f"{name}.saif"
            counts, accesses[name] = window_run(name, program, folder / "gate", extra, *windows[name], saif)
            if counts != expected[name][0]:
                raise CannotRun(f"the netlist's {name} run counts '{counts}' at the window's close, the RTL's "
                                f"'{expected[name][0]}'")
            if edge_states(accesses[name]) != edge_states(expected[name][1]):
                raise CannotRun(f"the SRAMs' clock edges by enable state differ between the netlist's {name} run "
                                f"{edge_states(accesses[name])} and the RTL's {edge_states(expected[name][1])}")
            activity = read_saif(saif, *windows[name], offsets)
            tcl_activity(activity, folder / f"{name}.tcl")
            say(f"{name:<10} gate level {counts}, {len(activity)} nets, {time.time() - started:.0f} s")

        seconds = {name: (windows[name][1] - windows[name][0]) * 1e-9 for name in RUNS}
        powers = {}
        for corner, spef in corners:
            files = [liberty[corner][0], *[without_output_arcs(path, folder / "liberty")
                                           for path in liberty[corner][1:]]]
            script = sta_script(arguments, design, folder, corner, spef, files)
            log = folder / f"power_{corner}.log"
            code = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)], log)
            text = log.read_text(errors="replace")
            errors = [line for line in text.splitlines() if line.startswith("Error")]
            if code != 0 or errors:
                raise CannotRun(f"sta stopped: {errors[0] if errors else f'code {code}'} (log {log})")
            powers[corner] = read_power(text, seconds, accesses, energies[corner])
            warnings = [line for line in text.splitlines() if line.startswith("Warning")]
            say(f"{corner:<10} power, {len(warnings)} warnings{': ' + warnings[0] if warnings else ''}, "
                f"{time.time() - started:.0f} s")
    except CannotRun as reason:
        say(f"IDLE POWER FAIL: cannot run: {reason}")
        return 1

    # report
    say(f"netlist    {arguments.netlist}")
    for corner, spef in corners:
        say(f"{corner:<10} {' '.join(str(path.name) for path in liberty[corner])}, "
            f"parasitics {spef if spef else 'none, so every figure is an estimate'}")
    if arguments.root_gates_open:
        say("gates      the root clock gates were held open in simulation")
    say("power in mW; clock is the clock network (clock gates, buffers and inverters); the SRAMs' figures rest on "
        "the kit's scalar access energies and are estimates")
    say(f"{'corner':<7}{'run':<10}{'part':<15}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
    parts = (("sequential", "sequential"), ("combinational", "combinational"), ("clock", "clock network"),
             ("cells", "cells"), ("macros", "SRAMs"), ("total", "total"))
    for corner, _ in corners:
        for name in RUNS:
            for key, label in parts:
                internal, switching, leakage, total = powers[corner][name][key]
                say(f"{corner:<7}{name:<10}{label:<15}{internal:>10.4f}{switching:>10.4f}{leakage:>10.5f}{total:>10.4f}")
    for corner, _ in corners:
        for name in RUNS:
            figures = powers[corner][name]
            say(f"{corner:<7}{name:<10}SRAM clock pins {figures['macro_clock_counted']:.4f} mW from counted accesses, "
                f"{figures['macro_clock_sta']:.4f} mW by OpenSTA from independent enable duties")
    for name in RUNS:
        states = edge_states(accesses[name])
        say(f"{name:<10} SRAM clock edges by MEN WEN REN: " + " ".join(f"{state:03b} {count}" for state, count
                                                                      in enumerate(states) if count))

    problems = []
    for corner, _ in corners:
        pins = powers[corner]["pins"]
        share = pins["simulated"] / pins["connected"] if pins["connected"] else 0.0
        say(f"{corner:<10} activity of {pins['simulated']} of {pins['connected']} connected pins ({100 * share:.2f}%) "
            f"from the gate-level simulation, {pins['ports']} input ports; {pins['unconnected']} pins unconnected")
        if share < PIN_SHARE:
            problems.append(f"only {100 * share:.2f}% of the connected pins at {corner} have simulated activity")
        if pins["macro_clocks"] != len(accesses["workload"]):
            problems.append(f"{pins['macro_clocks']} SRAM clock pins in the netlist, {len(accesses['workload'])} "
                            f"SRAMs counted in simulation")
        for name in RUNS:
            followed, clocked, slowed = powers[corner][name]["follow"]
            if clocked or slowed:
                problems.append(f"{clocked + slowed} pins at {corner} do not keep their simulated activity in the "
                                f"{name} run ({clocked} take the clock's rate, {slowed} are limited by their slew)")
            if powers[corner][name]["cells"][3] <= 0:
                problems.append(f"the {name} run has no standard-cell power at {corner}")
    if problems:
        for problem in problems:
            say(f"IDLE POWER FAIL: cannot run: {problem}")
        return 1

    summary = {"netlist": str(arguments.netlist), "windows_ns": windows, "accesses": accesses,
               "corners": {corner: {"spef": spef, "liberty": [str(path) for path in liberty[corner]],
                                    **powers[corner]} for corner, spef in corners}}
    (folder / "power.json").write_text(json.dumps(summary, indent=1) + "\n")

    # the requirement compares standard cells alone, clock network included
    failed = False
    estimate = ", an estimate without parasitics" if arguments.no_spef else ""
    for corner, _ in corners:
        ratio = 100.0 * powers[corner]["idle"]["cells"][3] / powers[corner]["workload"]["cells"][3]
        say(f"ratio      {ratio:.2f}% of workload standard-cell power at {corner}, limit {arguments.limit:g}%{estimate}")
        failed = failed or ratio > arguments.limit
    say(f"time       {time.time() - started:.0f} s")
    say("IDLE POWER FAIL" if failed else "IDLE POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
