#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

CONTROL_WORDS = {"valid", "first", "last", "ready", "ack", "irq", "interrupt", "status", "busy", "done", "error"}
CONTROL_MEANINGS = re.compile(r"\b(acknowledge|interrupt|status)\b")
ALIGN_INPUT = "div_sync"

RESET_CYCLES = 20
ALIGN_DELAY_CYCLES = 10
SETTLE_CYCLES = 100
SAMPLE_CYCLES = 400
WINDOWS = ("reset", "settled")

YOSYS_SECONDS = 120
COMPILE_SECONDS = 180
SIMULATION_SECONDS = 60


class CannotRun(Exception):
    pass


def run(command, log, seconds):
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise CannotRun(f"{Path(command[0]).name} timed out after {seconds} s (log {log})")
    except OSError as error:
        raise CannotRun(f"cannot start {command[0]}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        # the cell library's specify blocks give hundreds of harmless notes in Icarus
        lines = [line for line in result.stdout.splitlines() if "sorry: ifnone" not in line]
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout, time.monotonic() - started


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not on PATH")
    return path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# port table of the interface document
def documented_ports(document):
    lines = document.read_text().splitlines()
    start = next((i for i in range(len(lines) - 1) if lines[i].strip() == "Ports"
                  and set(lines[i + 1].strip()) == {"="}), None)
    if start is None:
        raise CannotRun(f"no Ports section in {document}")
    table = next((i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::")), None)
    if table is None:
        raise CannotRun(f"no port table in {document}")

    rows = []
    for line in lines[table + 1:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()

    header = [cell.lower() for cell in rows[0]]
    ports = {}
    for row in rows[1:]:
        cells = dict(zip(header, row))
        for name in re.findall(r"``(\w+)``", cells.get("port", "")):
            ports[name] = cells
    return ports


def classify(outputs, documented):
    control = {}
    data = {}
    for name in outputs:
        cells = documented[name]
        meaning = re.sub(r"``(\w+)``", r"\1", cells.get("meaning", ""))
        words = set(name.lower().split("_")) & CONTROL_WORDS
        phrases = set(CONTROL_MEANINGS.findall(meaning.lower()))
        if words or phrases:
            control[name] = f"{', '.join(sorted(words | phrases))}; \"{meaning}\""
        else:
            data[name] = meaning
    for name, meaning in data.items():
        prefix = name.split("_")[0]
        qualifiers = [other for other in control if other.split("_")[0] == prefix]
        if "test" in documented[name].get("clock", ""):
            reason = "scan data, meaningful in shift only"
        elif qualifiers:
            reason = f"data, qualified by {', '.join(qualifiers)}"
        else:
            reason = "data"
        data[name] = f"{reason}; \"{meaning}\""
    return control, data


# registers that the RTL assigns with blocking assignments in always_ff
def blocking_registers(sources):
    names = set()
    for source in sources:
        text = strip_comments(source.read_text())
        for match in re.finditer(r"\balways_ff\b", text):
            depth = 0
            end = len(text)
            for token in re.finditer(r"\b(begin|end)\b|;", text[match.end():]):
                if token.group(0) == "begin":
                    depth += 1
                elif token.group(0) == "end":
                    depth -= 1
                if depth == 0 and token.group(0) != "begin":
                    end = match.end() + token.end()
                    break
            body = text[match.end():end]
            names.update(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*=(?!=)", body, flags=re.M))
    return names


def netlist_ports(netlist, top):
    text = netlist.read_text()
    header = re.search(r"^module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, flags=re.M | re.S)
    if header is None:
        raise CannotRun(f"no module {top} in {netlist}")
    ports = {}
    for name in re.findall(r"\w+", header.group(1)):
        declaration = re.search(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*%s\s*;" % name,
                                text[header.end():], flags=re.M)
        if declaration is None:
            raise CannotRun(f"no declaration of port {name} in {netlist}")
        direction, high, low = declaration.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    return ports


def testbench(path, top, ports, clocks, resets, watched):
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        elif name in clocks or name in resets:
            declarations.append(f"  logic {name};")
        elif name.endswith("_ready"):
            declarations.append(f"  logic {vector}{name} = '1;")
        else:
            declarations.append(f"  logic {vector}{name} = '0;")
        connections.append(f"    .{name} ({name})")

    counters = []
    checks = {window: [] for window in WINDOWS}
    results = []
    for window in WINDOWS:
        counters.append(f"  integer samples_{window} = 0;")
        checks[window].append(f"      samples_{window} = samples_{window} + 1;")
        for name in watched:
            width = ports[name][1]
            vector = f"[{width - 1}:0] " if width > 1 else ""
            tag = f"{window}_{name}"
            counters.append(f"  integer unknown_{tag} = 0;")
            counters.append(f"  real first_{tag} = 0.0;")
            counters.append(f"  logic {vector}value_{tag};")
            checks[window].append(f"      if ($isunknown({name})) begin\n"
                                  f"        if (unknown_{tag} == 0) begin\n"
                                  f"          first_{tag} = $realtime;\n"
                                  f"          value_{tag} = {name};\n"
                                  f"        end\n"
                                  f"        unknown_{tag} = unknown_{tag} + 1;\n"
                                  f"      end")
            results.append(f"    $display(\"result {window} {name} %0d %0d %0.3f %b %b\", samples_{window}, "
                           f"unknown_{tag}, first_{tag}, value_{tag}, {name});")

    clock_lines = []
    for name, period in clocks.items():
        clock_lines.append(f"  initial {name} = 1'b0;")
        clock_lines.append(f"  always #({period / 2:.4f}) {name} = ~{name};")

    assert_lines = [f"    {name} = 1'b{0 if active == 'low' else 1};" for name, active in resets.items()]
    release_lines = [f"    {name} = 1'b{1 if active == 'low' else 0};" for name, active in resets.items()]
    core_clock = next(iter(clocks))
    newline = "\n"

    text = f"""`timescale 1ns/1ps

module reset_tb;

{newline.join(declarations)}

{newline.join(counters)}

{newline.join(clock_lines)}

  {top} dut (
{("," + newline).join(connections)}
  );

  // every register starts unknown, so nothing is initialised here
  initial begin
    #1;
{newline.join(assert_lines)}

    // the first sample comes before any clock edge, so only an asynchronous reset can make it known
    #1;
    $display("phase reset %0.3f", $realtime);
    repeat ({RESET_CYCLES + 1}) begin
{newline.join(checks["reset"])}
      @(negedge {core_clock});
    end
{newline.join(release_lines)}
    $display("phase release %0.3f", $realtime);

    repeat ({ALIGN_DELAY_CYCLES}) @(negedge {core_clock});
    {ALIGN_INPUT} = 1'b1;
    $display("phase align %0.3f", $realtime);
    @(negedge {core_clock});
    {ALIGN_INPUT} = 1'b0;

    repeat ({SETTLE_CYCLES}) @(negedge {core_clock});
    $display("phase settled %0.3f", $realtime);
    repeat ({SAMPLE_CYCLES}) begin
{newline.join(checks["settled"])}
      @(negedge {core_clock});
    end
    $display("phase end %0.3f", $realtime);

{newline.join(results)}
    $display("finished");
    $finish;
  end

endmodule
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check: no control output of the block may be "
                                                 "unknown after both resets and the first div_sync.")
    parser.add_argument("build", type=Path, help="build folder; the check writes into its reset_check folder")
    parser.add_argument("--rtl-root", type=Path, default=PROJECT,
                        help="folder that holds the RTL files of design.json (default: the project)")
    parser.add_argument("--pessimistic", action="store_true",
                        help="lower if and case to multiplexers, so that an unknown condition gives an unknown "
                             "result instead of taking the else branch")
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    top = design["top"]
    sources = [arguments.rtl_root / name for name in design["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise CannotRun(f"missing RTL files: {' '.join(missing)}")
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    macros = design.get("macros", [])
    cell_liberty = library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    macro_liberty = [library / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in macros]
    macro_models = [library / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in macros]
    macro_models += sorted((library / "sg13g2_sram" / "verilog").glob("*_core_behavioral_bm_bist.v"))
    cell_models = [library / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    missing = [str(path) for path in [cell_liberty] + macro_liberty + macro_models + cell_models if not path.is_file()]
    if missing:
        raise CannotRun(f"missing PDK files: {' '.join(missing)}")

    yosys = tool("yosys")
    iverilog = tool("iverilog")
    vvp = tool("vvp")

    work = arguments.build.resolve() / "reset_check"
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("rtl.v", "reset_tb.sv", "reset_tb.vvp", "simulation.log"):
        (work / stale).unlink(missing_ok=True)
    print(f"rtl       {arguments.rtl_root.resolve()}")
    print(f"work      {work}")

    # elaboration
    # Icarus cannot read this RTL directly (named struct patterns, array parameters, struct fields of
    # indexed array elements), so read_slang elaborates it and Icarus simulates the written netlist. The
    # processes stay procedural, so that an unknown if or case condition behaves as in the RTL.
    netlist = work / "rtl.v"
    script = [f"read_liberty -lib {cell_liberty}"]
    script += [f"read_liberty -lib {path}" for path in macro_liberty]
    slang = "read_slang -j 4" + ("" if arguments.pessimistic else " --no-proc")
    script.append(f"{slang} --top {top} " + " ".join(str(source) for source in sources))
    script.append(f"write_verilog -noattr {netlist}")
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    _, elaborate_seconds = run([yosys, "-s", str(work / "elaborate.ys")], work / "elaborate.log",
                               YOSYS_SECONDS)

    # the divided clocks are registers with blocking assignments in the RTL, so that they rise before any
    # clk_core register updates. The netlist writer makes every register non-blocking, so they are put back.
    text = netlist.read_text()
    blocking = sorted(blocking_registers(sources))
    for name in blocking:
        text, count = re.subn(r"(\\\S+\.%s )(\s*)<=" % re.escape(name), r"\1\2=", text)
        print(f"blocking  {name}: {count} assignments kept blocking")
    netlist.write_text(text)

    cells = sorted(set(re.findall(r"^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\", text, flags=re.M)))
    print(f"cells     {' '.join(cells)}")

    # outputs to judge
    ports = netlist_ports(netlist, top)
    documented = documented_ports(PROJECT / "doc" / "interface.rst")
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    undocumented = [name for name in outputs if name not in documented]
    if undocumented:
        raise CannotRun(f"outputs without a row in the interface port table: {' '.join(undocumented)}")
    absent = [name for name, row in documented.items() if row.get("dir") == "out" and name not in ports]
    if absent:
        raise CannotRun(f"outputs of the interface port table missing from {top}: {' '.join(absent)}")
    if ALIGN_INPUT not in ports:
        raise CannotRun(f"{top} has no {ALIGN_INPUT} input")
    control, data = classify(outputs, documented)
    if not control:
        raise CannotRun("no control output found in the interface port table")
    for name, reason in control.items():
        print(f"judged    {name:<12} {reason}")
    for name, reason in data.items():
        print(f"reported  {name:<12} {reason}")

    # simulation
    bench = work / "reset_tb.sv"
    testbench(bench, top, ports, clocks, resets, list(control) + list(data))
    bwmux = work / "bwmux.v"
    # netlist cell that the writer leaves as an instance; the consensus term keeps a bit known when the
    # select is unknown and both inputs agree, as a ?: would
    bwmux.write_text("module \\$bwmux #(parameter WIDTH = 1) (\n"
                     "  input  [WIDTH-1:0] A,\n"
                     "  input  [WIDTH-1:0] B,\n"
                     "  input  [WIDTH-1:0] S,\n"
                     "  output [WIDTH-1:0] Y\n"
                     ");\n\n"
                     "  assign Y = (A & ~S) | (B & S) | (A & B);\n\n"
                     "endmodule\n")
    image = work / "reset_tb.vvp"
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", "-o", str(image), str(bench), str(bwmux),
               str(netlist)] + [str(path) for path in macro_models]
    for path in cell_models:
        command += ["-l", str(path)]
    _, compile_seconds = run(command, work / "compile.log", COMPILE_SECONDS)
    output, simulate_seconds = run([vvp, "-n", str(image)], work / "simulation.log", SIMULATION_SECONDS)

    if "finished" not in output.splitlines():
        raise CannotRun(f"the simulation ended early (log {work / 'simulation.log'})")
    phases = dict(re.findall(r"^phase (\w+) (\S+)$", output, flags=re.M))
    results = {}
    for window, name, samples, unknown, first, value, last in re.findall(
            r"^result (\w+) (\w+) (\d+) (\d+) (\S+) (\S+) (\S+)$", output, flags=re.M):
        results[window, name] = (int(samples), int(unknown), float(first), value, last)
    watched = list(control) + list(data)
    lost = [f"{name} ({window})" for window in WINDOWS for name in watched if (window, name) not in results]
    if lost:
        raise CannotRun(f"no result for {' '.join(lost)}")
    if any(results[window, name][0] == 0 for window in WINDOWS for name in watched):
        raise CannotRun("no samples taken")
    counts = {window: results[window, watched[0]][0] for window in WINDOWS}
    print(f"reset     {counts['reset']} samples from {phases.get('reset')} ns, the first before any clock edge, "
          f"resets released at {phases.get('release')} ns")
    print(f"settled   {ALIGN_INPUT} at {phases.get('align')} ns, {counts['settled']} samples on "
          f"{next(iter(clocks))} falling edges from {phases.get('settled')} to {phases.get('end')} ns")
    for line in output.splitlines():
        if "assert" in line.lower() or line.startswith(("ERROR", "WARNING")):
            print(f"note      {line}")

    failures = []
    for window in WINDOWS:
        for name in watched:
            count, unknown, first, value, last = results[window, name]
            judged = name in control
            if unknown:
                verdict = "FAIL" if judged else "unknown"
                print(f"{verdict:<9} {window:<8} {name:<12} X or Z in {unknown} of {count} samples, first at "
                      f"{first:.3f} ns ({value}), last {last}")
                if judged:
                    failures.append(f"{name} ({window})")
            else:
                print(f"{'ok':<9} {window:<8} {name:<12} known in all {count} samples, last {last}")

    print(f"time      elaboration {elaborate_seconds:.1f} s, compile {compile_seconds:.1f} s, "
          f"simulation {simulate_seconds:.1f} s")
    if failures:
        print(f"reset_check: FAIL, unknown control outputs: {', '.join(failures)}")
        return 1
    print(f"reset_check: PASS, {len(control)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        sys.exit(1 if stop.code not in (0, None) else 0)
    except CannotRun as error:
        print(f"reset_check: cannot run: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"reset_check: cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
