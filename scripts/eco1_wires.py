#!/usr/bin/env python3
"""Wires of two DEFs of one block, compared net by net, and the routes of chosen nets spliced from one
DEF into another."""

import argparse
import re
import sys
from pathlib import Path


def sections(path, name):
    """the statements of a DEF section (NETS or SPECIALNETS) by net name"""
    text = Path(path).read_text()
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"{path}: no {name} section")
    nets = {}
    for statement in re.split(r"(?m)^\s*- ", match.group(1))[1:]:
        net = statement.split(None, 1)[0]
        nets[net] = statement
    return nets


def wiring(statement):
    """a net's routing, whitespace aside"""
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    return " ".join(statement[start.start():].split()) if start else ""


def is_clock(statement):
    return re.search(r"\+ USE CLOCK\b", statement) is not None


def command_compare(arguments):
    before = sections(arguments.before, "NETS")
    after = sections(arguments.after, "NETS")
    changed = set(Path(arguments.changed).read_text().split())
    rerouted = sorted(net for net in set(before) & set(after) if wiring(before[net]) != wiring(after[net]))
    others = [net for net in rerouted if net not in changed]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    clocks = [net for net in rerouted if is_clock(after[net])]
    special_before = sections(arguments.before, "SPECIALNETS")
    special_after = sections(arguments.after, "SPECIALNETS")
    special = sorted(net for net in set(special_before) | set(special_after)
                     if wiring(special_before.get(net, "")) != wiring(special_after.get(net, "")))
    lines = [f"nets compared          {len(set(before) & set(after))}",
             f"nets added             {len(added)} {' '.join(added)}",
             f"nets removed           {len(removed)} {' '.join(removed)}",
             f"wires changed          {len(rerouted)}",
             f"  of changed nets      {len(rerouted) - len(others)}",
             f"  of other nets        {len(others)}",
             f"  of clock nets        {len(clocks)} {' '.join(clocks)}",
             f"supply wires changed   {len(special)} {' '.join(special)}"]
    lines += [f"other net: {net}" + (" (clock)" if is_clock(after[net]) else "") for net in others]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if arguments.strict and (others or special):
        print(f"{len(others)} other nets' wires changed", file=sys.stderr)
        sys.exit(3)


def command_splice(arguments):
    """Each listed net's statement in the base DEF is replaced by the routed DEF's."""
    routed = sections(arguments.routed, "NETS")
    nets = Path(arguments.nets).read_text().split()
    text = Path(arguments.base).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    statements = re.split(r"(?m)^(?=\s*- )", match.group(1))
    wanted = set(nets)
    done = set()
    for index, statement in enumerate(statements):
        stripped = statement.lstrip()
        if not stripped.startswith("- "):
            continue
        net = stripped[2:].split(None, 1)[0]
        if net in wanted:
            if net not in routed:
                raise SystemExit(f"{arguments.routed}: no statement for {net}")
            statements[index] = "    - " + routed[net].rstrip() + "\n"
            done.add(net)
    missing = wanted - done
    if missing:
        raise SystemExit(f"{arguments.base}: no statement for {sorted(missing)[:5]}")
    text = text[:match.start(1)] + "".join(statements) + text[match.end(1):]
    Path(arguments.out).write_text(text)


def command_encode(arguments):
    """Tcl that builds the listed nets' wires in a database from a DEF's regular wiring, the way the DEF
    reader does, for nets routed in another session."""
    routed = sections(arguments.routed, "NETS")
    lines = ["set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]", "set encoder [odb::dbWireEncoder]"]
    for net in Path(arguments.nets).read_text().split():
        statement = routed.get(net)
        if statement is None or not wiring(statement):
            raise SystemExit(f"{arguments.routed}: {net} has no wiring")
        lines += [f"set net [$block findNet {{{net}}}]",
                  "if {[$net getWire] ne \"NULL\"} { odb::dbWire_destroy [$net getWire] }",
                  "$encoder begin [odb::dbWire_create $net]"]
        lines += encode_wiring(wiring(statement))
        lines.append("$encoder end")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def encode_wiring(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    if tokens[:2] != ["+", "ROUTED"]:
        raise SystemExit(f"unexpected wiring start {' '.join(tokens[:4])}")
    position = 2
    lines = []
    x = y = None
    expect_layer = True
    while position < len(tokens):
        token = tokens[position]
        if token in (";", "+"):
            break
        if token == "NEW":
            expect_layer = True
            position += 1
            continue
        if expect_layer:
            lines.append(f"$encoder newPath [$tech findLayer {token}] ROUTED")
            expect_layer = False
            position += 1
            continue
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                lines.append(f"$encoder addPoint {x} {y} {int(values[2])}")
            else:
                lines.append(f"$encoder addPoint {x} {y}")
            position = end + 1
            continue
        if token == "RECT":
            values = tokens[position + 2:position + 6]
            lines.append(f"$encoder addRect {' '.join(values)}")
            position += 7
            continue
        if token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            raise SystemExit(f"wiring keyword {token} is not handled")
        lines.append(f"set via [$tech findVia {token}]")
        lines.append(f"if {{$via eq \"NULL\"}} {{ $encoder addVia [$block findVia {token}] }} else {{ $encoder addTechVia $via }}")
        position += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("--changed", required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--strict", action="store_true", help="exit with 3 when another net's wires changed")
    splice = commands.add_parser("splice")
    splice.add_argument("--base", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    encode = commands.add_parser("encode")
    encode.add_argument("--routed", required=True)
    encode.add_argument("--nets", required=True)
    encode.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"compare": command_compare, "splice": command_splice, "encode": command_encode}[arguments.command](arguments)


if __name__ == "__main__":
    main()
