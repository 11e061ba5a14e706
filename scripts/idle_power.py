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
REGISTER_SHARE = 0.95


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def need_file(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return Path(path)


def run(command, log, timeout=1200):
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

# Opens a SAIF dump at the window's start and ends the run at its close.
WINDOW = """`timescale 1ns/1ps
module power_window;
  {bench} bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("activity=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("WINDOW END %0t", $realtime);
      $finish;
    end
  end
endmodule
"""


def build_bench(design, sources, models, folder):
    window = folder / "window.sv"
    window.write_text(WINDOW.format(bench=design["bench"]["top"]))
    inputs = [*sources, models, window]
    objects = folder / "obj"
    command = ["verilator", "--main", "--exe", "--timing", "--trace-saif", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--timescale", design["bench"].get("timescale") or "1ns/1ps", "-DFUNCTIONAL",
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
        raise CannotRun(f"verilator could not read the bench and the RTL (log {folder / 'verilate.log'})")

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


def bit_offsets(design, sources, models, folder):
    """Vector name: the lowest declared index of the vectors that do not start at 0.

    Verilator's SAIF numbers every vector's bits from 0, while the netlist keeps the declared index.
    A name declared with different offsets in different modules maps to None and is left unmatched.
    """
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-DFUNCTIONAL", "--top-module", design["top"], "--Mdir", str(folder / "json"),
               *[str(path) for path in sources], str(models)]
    code = run(command, folder / "json.log")
    trees = list((folder / "json").glob("*.tree.json"))
    if code != 0 or not trees:
        raise CannotRun(f"verilator could not elaborate the design (log {folder / 'json.log'})")
    nodes = {}
    variables = []
    pending = [json.loads(trees[0].read_text())]
    while pending:
        node = pending.pop()
        if isinstance(node, list):
            pending.extend(node)
        elif isinstance(node, dict):
            nodes[node.get("addr")] = node
            if node.get("type") == "VAR":
                variables.append(node)
            pending.extend(value for value in node.values() if isinstance(value, (list, dict)))
    found = {}
    for variable in variables:
        dtype = nodes.get(variable.get("dtypep"), {})
        low = 0
        if dtype.get("type") == "BASICDTYPE" and re.fullmatch(r"-?\d+:-?\d+", dtype.get("range", "")):
            left, right = (int(part) for part in dtype["range"].split(":"))
            low = right if left >= right else None
        found.setdefault(variable["name"], set()).add(low)
    return {name: lows.pop() if len(lows) == 1 else None for name, lows in found.items() if lows != {0}}


def simulate(name, program, folder, extra):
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

    # the bench is deterministic, so a second run repeats the first up to the window's end
    saif = folder / f"{name}.saif"
    if saif.exists():
        saif.unlink()
    log = folder / f"{name}.window.log"
    code = run([str(program), plusarg, *extra, f"+window_from_ns={start:.0f}", f"+window_to_ns={end:.0f}",
                f"+activity={saif}"], log)
    text = log.read_text(errors="replace")
    if code != 0 or "BENCH FAIL" in text or "WINDOW END" not in text or not saif.is_file():
        raise CannotRun(f"the {name} run did not reach the end of its window with a dump (log {log})")
    return saif, start, end


def read_saif(path, start_ns, end_ns, offsets):
    """Every bit of the design: its RTL name -> (transitions per second, share of the time high)."""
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
                if indexed and indexed[1] in offsets:
                    if offsets[indexed[1]] is None:
                        continue
                    bit = f"{indexed[1]}[{int(indexed[2]) + offsets[indexed[1]]}]"
                # T1 counts from the dump's start and T0 from time zero. A bit that is high when the
                # dump opens counts one transition too many, which is left in.
                high = min(1.0, int(match[3]) * timescale / seconds)
                activity[".".join([*names[3:], bit])] = (int(match[4]) / seconds, high)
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


# power

# Pins take simulated activity by name: a register's output by the register's name (the instance
# name before Yosys's $_DFF suffix), a pin of a kit cell or macro that the RTL instantiates by its
# path, and any other pin by the name of its net. OpenSTA propagates the rest through the logic.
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

proc plain {name} {
  return [string map {\\ {} / .} $name]
}

proc match_pins {} {
  set ::matched {}
  set ::unsimulated {}
  set ::registers 0
  set ::registers_matched 0
  set ::pin_total [llength [get_ports -quiet *]]
  set ::gates {}
  foreach inst [sta::network_leaf_instances] {
    set inst_name [plain [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_slgcp_* $cell]} {
      lappend ::gates [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
    }
    set register ""
    set inverted 0
    if {[regexp {^(.*)\$_([A-Z0-9_]+_)$} $inst_name -> base kind]} {
      set register $base
      # a register that resets to 1 is a reset-only flip-flop between two inverters
      set inverted [expr {[regexp {_[NP][NP]1} $kind] && [string match *rbp* $cell]}]
    }
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction eq "internal"} {
        continue
      }
      incr ::pin_total
      set port [get_property $pin lib_pin_name]
      set key ""
      set invert 0
      if {$register ne "" && $direction eq "output"} {
        incr ::registers
        if {[info exists ::simulated($register)]} {
          set key $register
          set invert [expr {$inverted ^ ($port eq "Q_N")}]
          incr ::registers_matched
        }
      }
      if {$key eq "" && [info exists ::simulated($inst_name.$port)]} {
        set key $inst_name.$port
      }
      if {$key eq ""} {
        # an unconnected pin's net is NULL
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [info exists ::simulated([plain [get_full_name $net]])]} {
          set key [plain [get_full_name $net]]
        }
      }
      if {$key ne ""} {
        lappend ::matched $pin $key $invert
      } elseif {$direction eq "output"} {
        lappend ::unsimulated $pin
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
}

proc activity_of {key invert} {
  lassign $::simulated($key) density duty
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  return [list $density $duty]
}

# the gate's activity down its tree, through buffers and inverters
proc clock_tree {driver density duty} {
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver || ![$pin is_leaf] || [get_property $pin direction] ne "input"} {
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
    lappend ::tree_pins $pin $density
    set ::annotated($pin) tree
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    set inverter [get_property $cell is_inverter]
    if {[get_property $cell is_buffer] || $inverter} {
      set next_duty [expr {$inverter ? 1.0 - $duty : $duty}]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        sta::set_power_pin_activity $output $density $next_duty
        lappend ::tree_pins $output $density
        set ::annotated($output) tree
        clock_tree $output $density $next_duty
      }
    }
  }
  $pins finish
}

proc annotate {} {
  array unset ::annotated
  foreach {pin key invert} $::matched {
    sta::set_power_pin_activity $pin {*}[activity_of $key $invert]
    set ::annotated($pin) name
  }
  foreach {port key} $::ports {
    sta::set_power_input_port_activity $port {*}[activity_of $key 0]
  }

  # Every tree below a gate takes the gate's simulated activity, because a clock pin that OpenSTA's
  # activity search does not reach takes its clock's full rate.
  set ::tree_pins {}
  set gated 0
  foreach gclk $::gates {
    set key [plain [get_full_name $gclk]]
    if {[info exists ::simulated($key)]} {
      incr gated
      lassign $::simulated($key) density duty
      lappend ::tree_pins $gclk $density
      clock_tree $gclk $density $duty
    }
  }

  # Ideal clocks switch with no slew in OpenSTA's power, but its activity search limits a pin to one
  # transition per slew, and an unbuffered gated net before the clock tree has a slew of many periods.
  if {!$::clock_tree_built} {
    set pins {}
    foreach {pin density} $::tree_pins {
      lappend pins $pin
    }
    set_assigned_transition -rise -fall -min -max 0.0 $pins
  }

  set by_name 0
  set in_tree 0
  foreach {pin how} [array get ::annotated] {
    if {$how eq "name"} {
      incr by_name
    } else {
      incr in_tree
    }
  }
  puts "ANNOTATED pins $by_name ports [expr {[llength $::ports] / 2}] tree $in_tree all $::pin_total\
 registers $::registers_matched of $::registers gates $gated of [llength $::gates]"
}

# A clock pin that OpenSTA's activity search never reaches keeps its clock's full rate whatever was
# annotated, and any pin is limited to one transition per slew.
proc check_gated_clocks {} {
  set followed 0
  set clocked 0
  set slowed 0
  foreach {pin density} $::tree_pins {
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
      puts "apart [get_full_name $pin] $seen $origin, the gate's $density"
    }
  }
  puts "GATED followed $followed clocked $clocked slowed $slowed"
}

# the outputs that no simulated signal reached, held still
proc hold_unsimulated {} {
  set held {}
  foreach pin $::unsimulated {
    if {![info exists ::annotated($pin)]} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
"""


def sta_script(arguments, design, folder, liberty_files):
    text = STA_SCRIPT
    values = {
        "LIBERTY": " ".join(str(path) for path in liberty_files),
        "NETLIST": str(Path(arguments.netlist).resolve()),
        "TOP": design["top"],
        "SPEF": str(Path(arguments.spef).resolve()) if arguments.spef else "",
        "ROUTED": "1" if arguments.spef else "0",
        "SDC": str(Path(design["flow"]["sdc"][0]).resolve()),
    }
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    for number, name in enumerate(RUNS):
        text += f"\nsource {{{folder / (name + '.tcl')}}}\n"
        if number == 0:
            text += "match_pins\n"
        text += f'annotate\nputs "REPORT {name}"\nreport_power -digits 6\ncheck_gated_clocks\nputs "END {name}"\n'
    text += 'hold_unsimulated\nputs "REPORT held"\nreport_power -digits 6\nputs "END held"\n'
    path = folder / "power.tcl"
    path.write_text(text)
    return path


def read_report(text, name):
    block = re.search(rf"^REPORT {name}\n(.*?)^END {name}$", text, re.M | re.S)
    if not block:
        raise CannotRun(f"the {name} power report is missing")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$", block[1], re.M)
        if not match:
            raise CannotRun(f"the {name} power report has no {group} line that can be read")
        try:
            groups[group] = [float(value) for value in match.groups()]
        except ValueError:
            raise CannotRun(f"the {name} power report's {group} line can't be read: {match[0].strip()}")
    cells = [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock")) for index in range(4)]
    found = {"cells": cells, "clock": groups["Clock"][3]}
    if name in RUNS:
        annotated = re.findall(r"^ANNOTATED pins (\d+) ports (\d+) tree (\d+) all (\d+) registers (\d+) of (\d+) "
                               r"gates (\d+) of (\d+)$", text[:block.start()], re.M)
        gated = re.search(r"^GATED followed (\d+) clocked (\d+) slowed (\d+)$", block[1], re.M)
        if not annotated or not gated:
            raise CannotRun(f"the {name} annotation or clock-gate check printed nothing")
        found["annotated"] = [int(value) for value in annotated[-1]]
        found["gated"] = [int(value) for value in gated.groups()]
    return found


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the sustained workload's, "
                                                 "from the bench's own windows on the final netlist.")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--spef", help="its extracted parasitics (the typical or slow extraction)")
    parser.add_argument("--no-spef", action="store_true", help="no parasitics, so the result is an estimate")
    parser.add_argument("--build", required=True, help="folder for the simulation and the reports")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power as a percentage of workload power")
    parser.add_argument("--root-gates-open", action="store_true", help="simulate with the root clock gates held open")
    arguments = parser.parse_args()
    started = time.time()

    try:
        if bool(arguments.spef) == arguments.no_spef:
            raise CannotRun("give either --spef or --no-spef")
        for tool in ("verilator", "make", "yosys", "sta"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")
        need_file(arguments.netlist, "netlist")
        if arguments.spef:
            need_file(arguments.spef, "SPEF file")
        design = json.loads(need_file("design.json", "design description").read_text())
        if "PDK_ROOT" not in os.environ:
            raise CannotRun("PDK_ROOT is not set")
        libraries = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        cell_liberty = need_file(libraries / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                                 "standard-cell Liberty")
        macro_liberty = [need_file(libraries / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib", "SRAM Liberty")
                         for name in design["macros"]]
        macro_models = [need_file(libraries / "sg13g2_sram" / "verilog" / f"{name}.v", "SRAM model")
                        for name in ["RM_IHPSG13_1P_core_behavioral_bm_bist", *design["macros"]]]
        rtl = [need_file(path, "RTL file") for path in design["files"]]
        bench = [need_file(path, "bench file") for path in design["bench"]["files"]]
        need_file(design["flow"]["sdc"][0], "constraints")

        folder = Path(arguments.build).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        models = cell_models(cell_liberty, folder)
        program, how = build_bench(design, [*macro_models, *rtl, *bench], models, folder)
        say(f"bench      {how} in {time.time() - started:.0f} s")
        offsets = bit_offsets(design, [*macro_models, *rtl], models, folder)

        extra = ["+root_gates_open"] if arguments.root_gates_open else []
        windows = {}
        for name in RUNS:
            saif, start, end = simulate(name, program, folder, extra)
            activity = read_saif(saif, start, end, offsets)
            tcl_activity(activity, folder / f"{name}.tcl")
            windows[name] = (start, end)
            say(f"{name:<10} window {start:.0f} to {end:.0f} ns, {len(activity)} bits, {time.time() - started:.0f} s")

        script = sta_script(arguments, design, folder, [cell_liberty, *macro_liberty])
        log = folder / "power.log"
        code = run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)], log)
        text = log.read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if code != 0 or errors:
            raise CannotRun(f"sta stopped: {errors[0] if errors else f'code {code}'} (log {log})")
        powers = {name: read_report(text, name) for name in [*RUNS, "held"]}
    except CannotRun as reason:
        say(f"IDLE POWER FAIL: cannot run: {reason}")
        return 1

    # report
    say(f"netlist    {arguments.netlist}")
    say("parasitics " + (arguments.spef if arguments.spef else "none, so every figure below is an estimate"))
    if arguments.root_gates_open:
        say("gates      the root clock gates were held open in simulation")
    say("standard-cell power in mW, macros left out; clock is the clock network (gates and clock buffers)")
    say(f"{'run':<10} {'window ns':>19} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'clock':>9}")
    for name in RUNS:
        start, end = windows[name]
        internal, switching, leakage, total = (value * 1e3 for value in powers[name]["cells"])
        say(f"{name:<10} {start:>9.0f}-{end:<9.0f} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} {total:>9.4f} "
            f"{powers[name]['clock'] * 1e3:>9.4f}")
    held = powers["held"]["cells"][3] * 1e3
    say(f"held       {held:.4f} mW in the workload with every net that no simulated signal reaches held still")

    pins, ports, tree, everything, registers, register_count, gates, gate_count = powers["workload"]["annotated"]
    say(f"activity   {pins + ports + tree} of {everything} pins ({100 * (pins + ports + tree) / everything:.1f}%) "
        f"from simulation: {pins} by name, {ports} input ports, {tree} in gated clock trees; "
        f"{registers} of {register_count} register outputs; {gates} of {gate_count} clock gates")
    problems = []
    if register_count == 0 or registers < REGISTER_SHARE * register_count:
        problems.append(f"only {registers} of {register_count} register outputs have simulated activity")
    if gates < gate_count:
        problems.append(f"{gate_count - gates} clock gates have no simulated activity")
    for name in RUNS:
        followed, clocked, slowed = powers[name]["gated"]
        say(f"{name:<10} {followed} pins of gated clock trees follow their gate, {clocked} take the clock's rate, "
            f"{slowed} are limited by their slew")
        if clocked or slowed:
            problems.append(f"{clocked + slowed} pins of gated clock trees do not follow their gate in the {name} run")
    if min(powers[name]["cells"][3] for name in powers) <= 0:
        problems.append("a run has no standard-cell power")
    if problems:
        for problem in problems:
            say(f"IDLE POWER FAIL: cannot run: {problem}")
        return 1

    # The logic that no simulated signal reaches takes OpenSTA's propagated activity, which runs high
    # in adders, so the ratio is low. Against the workload with that logic held still it is high.
    ratio = 100.0 * powers["idle"]["cells"][3] / powers["workload"]["cells"][3]
    bound = 100.0 * powers["idle"]["cells"][3] / powers["held"]["cells"][3]
    estimate = ", an estimate without parasitics" if arguments.no_spef else ""
    say(f"ratio      {ratio:.2f}% of workload power, limit {arguments.limit:g}%{estimate}")
    say(f"bound      {bound:.2f}% of the held workload; the ratio without propagated activity lies between")
    say(f"time       {time.time() - started:.0f} s")
    if ratio > arguments.limit:
        say("IDLE POWER FAIL")
        return 1
    if bound > arguments.limit:
        say("IDLE POWER FAIL: the bound is above the limit, so propagated activity decides")
        return 1
    say("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
