#!/usr/bin/env python3
# Run from the project's root with $PYTHON_EXE, which has the klayout module, and the flow's environment:
# $PYTHON_EXE scripts/views_check.py build/tetbury_ce OUT. Exits with 1 when a view can't be read or reads wrong.
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
TIMED = ("slow", "fast")
GROUPS = ("syn_inputs", "dmp_ready", "dmp_outputs", "div_sync", "reg_inputs", "reg_outputs",
          "scan_inputs", "scan_outputs", "resets")
# why the harness differs from the block, by port group
DIFFERENCES = {
    "syn_inputs": "The Liberty's check arcs hold the block's data and clock delays without derates, which "
                  "loosens setup in the harness, while hold gains less because the block's own timing also "
                  "removes the reconvergence pessimism of its divider (0.08 ns at slow), which the "
                  "neighbour's separate divider does not share.",
    "dmp_ready": "As for syn_inputs, on clk_half.",
    "dmp_outputs": "The harness takes the neighbour's whole clk_half arrival as source latency, late for hold "
                   "and early for setup, where the block takes the tree after its divider with each check's "
                   "own early or late delay and removes the divider's reconvergence pessimism, so both "
                   "checks lose that tree's derate spread and the divider's credit (0.25 ns at slow).",
    "div_sync": "The Liberty's check arcs hold the block's data and clock delays without derates, so the "
                "harness is looser on both checks by about 5% of them.",
    "reg_inputs": "As for div_sync, on the shorter clk_sys tree.",
    "reg_outputs": "Within 5 ps, because the output arcs hold the launch without derates and the chip "
                   "derates them as a cell delay.",
    "scan_inputs": "As for div_sync, and setup by another 0.3 ns, because scan_in[6] reaches a clk_half "
                   "synchronizer that the Liberty checks against clk_core with clk_core's 0.3 ns setup "
                   "uncertainty instead of clk_half's 0.6 ns.",
    "scan_outputs": "As for reg_outputs.",
    "resets": "The 10 ns bound ignores the capture latency in the block, but the Liberty's reset arcs are "
              "setup arcs net of it, so rst_core_n gains clk_core's latency in the harness and the worst "
              "reset becomes rst_sys_n.",
}
# arcs that every bit of a functional port needs in each Liberty
ARCS = ((r"syn_.*|dmp_ready|reg_(req|write|addr|wdata)(\[\d+\])?|div_sync", {"setup_rising", "hold_rising"}),
        (r"rst_(core|sys)_n", {"setup_rising"}),
        (r"dmp_(valid|first|re|im|csi)(\[\d+\])?|reg_(ack|rdata)(\[\d+\])?", {"rising_edge"}))
VIEWS = ["tetbury_ce.gds", "tetbury_ce.lef", "tetbury_ce.v", "tetbury_ce_pg.v",
         "tetbury_ce.func.sdc", "tetbury_ce.shift.sdc"]
VIEWS += [f"tetbury_ce_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef", "latency")]
# each corner's SPEF against the nominal extraction of the same database: the sign-off's capacitance scale
SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SCALE_TOLERANCE = 0.005
SPEF_UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "F": 1.0}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def session(tool, role, corner, out, mode="func"):
    rows = out / f"{role}_{mode}_{corner}.rows" if role == "boundary" else out / f"{role}_{corner}.rows"
    log = rows.with_suffix(".log")
    env = dict(os.environ, VIEWS_CHECK=role, VIEWS_CORNER=corner, VIEWS_MODE=mode, VIEWS_ROWS=str(rows))
    command = [tool, "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/views_check.tcl"]
    with open(log, "w") as stream:
        code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if code != 0 or not rows.exists():
        fail(f"{role} {mode} {corner}: {tool} ended with {code}, see {log}")
    if not rows.exists():
        return {}
    for line in text.splitlines():
        if line.startswith("FAIL: ") or (re.search(r"\bnot found\b|ERROR|^Error", line) and "STA-0201" not in line):
            fail(f"{role} {mode} {corner}: {line.removeprefix('FAIL: ').strip()}")
    found = {}
    for line in rows.read_text().splitlines():
        fields = line.split()
        if fields[0] == "slack":
            found[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            found.setdefault(fields[0], []).append(fields[1:])
    return found


def layer_names(properties):
    names = {}
    text = Path(properties).read_text()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name
    return names


def check_gds(gds, outline, names):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("no klayout module; run this script with $PYTHON_EXE")
        return []
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"{gds.name} can't be read: {error}")
        return []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tetbury_ce"]:
        fail(f"{gds.name} has top cells {tops}, not tetbury_ce alone")
        return []
    top = layout.top_cell()
    reserved = {layer for (layer, _), name in names.items() if re.match(r"TopMetal2|TopVia2", name)}
    if not reserved:
        fail("the kit's layer properties name no TopMetal2 or TopVia2 layer")
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if shapes.at_end():
            continue
        used.append((info.layer, info.datatype))
        if info.layer in reserved:
            fail(f"{gds.name} has shapes on {info.layer}/{info.datatype} "
                 f"({names.get((info.layer, info.datatype), 'TopMetal2 or TopVia2')})")
    box = top.bbox()
    limit = [round(value / layout.dbu) for value in outline] if outline else None
    if limit and (box.left < 0 or box.bottom < 0 or box.right > limit[0] or box.top > limit[1]):
        fail(f"{gds.name} reaches {top.dbbox()}, outside the abstract's outline {outline[0]} x {outline[1]} um")
    box = top.dbbox()
    if not used:
        fail(f"{gds.name} is empty")
    lines = [f"GDS top cell {tops[0]}, extent {box}, {len(used)} layers:"]
    for layer in sorted(used):
        lines.append(f"  {layer[0]}/{layer[1]} {names.get(layer, '')}")
    return lines


def check_pg_netlist(pg, plain):
    instances = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    names = set()
    unpowered = []
    for cell, name, body in instances.findall(pg.read_text()):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        names.add(name.strip())
        supplies = re.findall(r"\.(\\?VDD\S*|\\?VSS\S*)\s*\(\s*(\w+)\s*\)", body)
        if not any(net == "VDD" for _, net in supplies) or not any(net == "VSS" for _, net in supplies):
            unpowered.append(name.strip())
    plain_names = {name.strip() for cell, name, _ in instances.findall(plain.read_text())
                   if cell not in ("module", "input", "output", "inout", "wire")}
    if names != plain_names:
        fail(f"the netlists differ in {len(names ^ plain_names)} instances")
    if unpowered:
        fail(f"{len(unpowered)} instances of {pg.name} lack a VDD or VSS connection, "
             f"such as {' '.join(unpowered[:5])}")
    return f"{pg.name}: {len(names)} instances, {len(names) - len(unpowered)} with VDD and VSS"


def spef_capacitance(path):
    """Total capacitance of a SPEF's nets in pF, and the number of nets, from each *D_NET's total."""
    unit, total, nets = None, 0.0, 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in SPEF_UNITS:
                    raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                unit = float(fields[1]) * SPEF_UNITS[fields[2].upper()] / 1e-12
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    raise ValueError(f"{path}: unparsed line '{line.strip()}'")
                total += float(fields[2])
                nets += 1
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET")
    return total * unit, nets


def check_scales(views, nominal):
    """Each corner's SPEF at its factor of the nominal extraction's total capacitance, within 0.5%."""
    lines = []
    try:
        base, base_nets = spef_capacitance(nominal)
    except (OSError, ValueError) as error:
        fail(f"nominal extraction: {error}")
        return lines
    lines.append(f"nominal extraction of the final database: {base:.3f} pF on {base_nets} nets")
    for corner in CORNERS:
        try:
            total, nets = spef_capacitance(views / f"tetbury_ce_{corner}.spef")
        except (OSError, ValueError) as error:
            fail(f"tetbury_ce_{corner}.spef: {error}")
            continue
        ratio = total / base
        line = (f"tetbury_ce_{corner}.spef: {total:.3f} pF on {nets} nets, {ratio:.4f} times the nominal "
                f"extraction, expected {SCALES[corner]:.2f} within {100 * SCALE_TOLERANCE:.1f}%")
        lines.append(line)
        if abs(ratio / SCALES[corner] - 1) > SCALE_TOLERANCE:
            fail(line)
        if nets != base_nets:
            fail(f"tetbury_ce_{corner}.spef: {nets} nets, the nominal extraction {base_nets}")
    return lines


def number(value):
    return "-" if value is None else f"{value:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    os.environ["BUILD"] = str(args.build)
    views = args.build / "views"
    args.out.mkdir(parents=True, exist_ok=True)

    for name in ("FLOW_HOME", "PDK_ROOT") + tuple(f"{corner.upper()}_LIB_FILES" for corner in CORNERS):
        if not os.environ.get(name):
            fail(f"{name} is not set; run from make or with the flow's environment")
    for name in VIEWS:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{views / name} is missing or empty")
    if failures:
        return 1

    # Liberty corners: each view at its own libraries' temperature
    for corner in CORNERS:
        text = (views / f"tetbury_ce_{corner}.lib").read_text()
        library = Path(os.environ[f"{corner.upper()}_LIB_FILES"].split()[0]).read_text(errors="replace")
        own = re.search(r"nom_temperature\s*:\s*([-\d.]+)", library)
        found = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not found or not own or float(found.group(1)) != float(own.group(1)):
            fail(f"tetbury_ce_{corner}.lib is not at its corner's temperature")
        for part in re.split(r'\n\s*(?=(?:pin|bus|pg_pin)\(")', text)[1:]:
            name = re.match(r'\w+\("([^"]+)"', part).group(1)
            types = set(re.findall(r"timing_type : (\w+);", part))
            for pattern, needed in ARCS:
                if re.fullmatch(pattern, name) and not part.startswith("bus") and not needed <= types:
                    fail(f"tetbury_ce_{corner}.lib: {name} lacks {' and '.join(sorted(needed - types))} arcs")

    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (views / "tetbury_ce.lef").read_text())
    outline = (float(size.group(1)), float(size.group(2))) if size else None
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    report = check_gds(views / "tetbury_ce.gds", outline, layer_names(kit))
    report.append(check_pg_netlist(views / "tetbury_ce_pg.v", views / "tetbury_ce.v"))

    nominal = args.out / "nominal.spef"
    os.environ["VIEWS_NOMINAL"] = str(nominal)
    session("openroad", "nominal", "typ", args.out)
    report += check_scales(views, nominal)
    nominal.unlink(missing_ok=True)

    harness = {corner: session("openroad", "harness", corner, args.out) for corner in CORNERS}
    boundary = {corner: session("openroad", "boundary", corner, args.out) for corner in CORNERS}
    session("openroad", "boundary", "slow", args.out, mode="shift")
    flat = {corner: session("openroad", "flat", corner, args.out) for corner in TIMED}
    netlist = {corner: session("sta", "netlist", corner, args.out) for corner in CORNERS}

    for corner, found in netlist.items():
        if not found:
            continue
        (pg_cells, pg_ports), (cells, ports) = found["pg_netlist"][0], found["netlist"][0]
        if pg_cells != cells or int(pg_ports) != int(ports) + 2:
            fail(f"netlist {corner}: {pg_cells} cells and {pg_ports} ports with supplies, {cells} and {ports} without")
        report.append(f"tetbury_ce_{corner}.spef: nets without parasitics, {found['unannotated_unloaded'][0][0]} "
                      f"unloaded, {found['unannotated_clock'][0][0]} clock, {found['unannotated_loaded'][0][0]} other")

    # every port group that the block times is timed through the abstract too
    timed = {key for found in flat.values() for key, slack in found.items()
             if isinstance(key, tuple) and slack is not None}
    for name, runs in (("harness", harness), ("boundary", boundary)):
        for corner, found in runs.items():
            for key in sorted(timed):
                if found and found.get(key) is None:
                    fail(f"{name} {corner}: {key[0]} {key[1]} is not timed through the abstract")

    # the chip must meet every port budget at the sign-off corners once its tree follows the latency view
    for corner in TIMED:
        for (group, side), slack in sorted(item for item in harness[corner].items() if isinstance(item[0], tuple)):
            if slack is not None and slack < 0:
                fail(f"harness {corner}: {group} {side} slack {slack:.3f} ns")

    table = ["| Ports | Check | Corner | Block | Abstract, harness | Difference | Abstract, boundary |",
             "|---|---|---|---:|---:|---:|---:|"]
    for group in GROUPS:
        for side in ("setup", "hold"):
            for corner in CORNERS:
                block = flat.get(corner, {}).get((group, side))
                through = harness[corner].get((group, side))
                edge = boundary[corner].get((group, side))
                difference = None if block is None or through is None else through - block
                if block is None and through is None and edge is None:
                    continue
                table.append(f"| {group} | {side} | {corner} | {number(block)} | {number(through)} | "
                             f"{number(difference)} | {number(edge)} |")
    trees = [f"chip tree at {corner}, target and arrival in ns: "
             + ", ".join(f"{clock} {target} {arrival}" for clock, target, arrival in found.get("tree", []))
             for corner, found in harness.items()]
    notes = ["Harness against block:"] + [f"- {group}: {DIFFERENCES[group]}" for group in GROUPS]
    text = "\n".join(report + [""] + table + [""] + notes + [""] + trees + [""]
                     + [f"FAIL: {message}" for message in failures])
    (args.out / "views_check.md").write_text(text + "\n")
    print(text)
    print("views check:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
