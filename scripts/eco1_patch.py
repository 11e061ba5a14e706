#!/usr/bin/env python3
"""Functional patch of ECO 1: the registers whose next state changed between the database and the
patched synthesis, their fan-in cones copied into the database with existing nets reused, and the
proof that the patched database matches the synthesis register by register."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco1_netlist as netlists  # noqa: E402

WIDTH = 4096
SEED = 1
EXHAUSTIVE_LEAVES = 18
MAX_CANDIDATES = 4


def register_name(inst):
    """u_register_port/frames_done\\[0\\]$_DFF_PN0_ reads u_register_port/frames_done[0]"""
    return inst.split("$")[0].replace("\\", "")


class Comparison:
    """Two netlists over the same leaves: the database (or a patched copy) and the patched synthesis.
    Input ports that only the database has (scan) read 0, as in functional operation."""

    def __init__(self, base, synth, workdir, skip_ports=None):
        self.base = base
        self.synth = synth
        self.workdir = workdir
        self.constants = {key for key in base.leaves if key.startswith("port:") and key not in synth.leaves}
        missing = sorted(key for key in synth.leaves if key not in base.leaves)
        if missing:
            raise SystemExit(f"leaves of the synthesis missing in the database: {missing[:10]}")
        extra = sorted(key for key in base.leaves if key not in synth.leaves and key not in self.constants)
        self.extra_leaves = extra
        self.keys = sorted(set(base.leaves) | set(synth.leaves))
        words = netlists.leaf_words([key for key in self.keys if key not in self.constants], WIDTH, SEED)
        self.base_values = base.evaluate(words, WIDTH)
        self.synth_values = synth.evaluate(words, WIDTH)
        self.skipped = sorted(key for key in synth.endpoints
                              if skip_ports and key.startswith("port:") and re.fullmatch(skip_ports, key[5:]))
        self.common = sorted(key for key in synth.endpoints if key in base.endpoints and key not in self.skipped)

    def changed_endpoints(self, log):
        differ = [key for key in self.common
                  if self.base_values.get(self.base.endpoints[key], 0) != self.synth_values.get(self.synth.endpoints[key], 0)]
        log.append(f"simulation, {WIDTH} patterns: {len(differ)} of {len(self.common)} endpoints differ")
        for round_number in range(1, 21):
            rest = [key for key in self.common if key not in differ]
            failed = netlists.abc_compare((self.base, {key: self.base.endpoints[key] for key in rest}),
                                          (self.synth, {key: self.synth.endpoints[key] for key in rest}),
                                          self.keys, self.workdir, self.constants)
            log.append(f"ABC cec, round {round_number}: {len(rest)} endpoints, "
                       + (f"{len(failed)} differ" if failed else "all equivalent"))
            if not failed:
                return differ
            differ += failed
        raise SystemExit("ABC's cec kept finding endpoints that differ; stopped after 20 rounds")

    def same_function(self, synth_net, base_net, complement):
        """Proof that a database net computes a synthesis net (or its complement): exhaustively over the
        union of the two cones' leaves when it is small, else by ABC's cec."""
        synth_cells, synth_leaves = self.synth.cone([synth_net])
        base_cells, base_leaves = self.base.cone([base_net])
        leaves = sorted((synth_leaves | base_leaves) - self.constants)
        if len(leaves) <= EXHAUSTIVE_LEAVES:
            width = 1 << len(leaves)
            words = {key: exhaustive_word(index, width) for index, key in enumerate(leaves)}
            synth_value = self.synth.evaluate(words, width, synth_cells).get(synth_net, words.get(leaf_key(self.synth, synth_net), 0))
            base_value = self.base.evaluate(words, width, base_cells).get(base_net, words.get(leaf_key(self.base, base_net), 0))
            if complement:
                base_value ^= (1 << width) - 1
            return synth_value == base_value, f"exhaustive over {len(leaves)} leaves"
        failed = netlists.abc_compare((self.synth, {"net": synth_net}), (self.base, {"net": base_net}),
                                      self.keys, self.workdir, self.constants, {"net"} if complement else ())
        return not failed, f"ABC cec over {len(leaves)} leaves"


def leaf_key(netlist, net):
    for key, leaf_net in netlist.leaves.items():
        if leaf_net == net:
            return key
    return None


def exhaustive_word(index, width):
    period = 1 << index
    word = ((1 << period) - 1) << period
    length = 2 * period
    while length < width:
        word |= word << length
        length *= 2
    return word & ((1 << width) - 1)


class Patch:
    """The changed registers' cones realized in the database: a synthesis net maps to a database net
    that computes the same function, to an inverter on one that computes its complement, or to a copy
    of its driving cell whose inputs are realized the same way, whichever adds the fewest cells."""

    def __init__(self, comparison):
        self.comparison = comparison
        self.base = comparison.base
        self.synth = comparison.synth
        mask = (1 << WIDTH) - 1
        self.mask = mask
        self.by_value = {}
        logic_outputs = set()
        for name, (master, pins) in self.base.insts.items():
            if self.base.is_logic(master):
                logic_outputs.update(pins[pin] for pin in self.base.library[master].compiled if pin in pins)
        for net in logic_outputs | set(self.base.leaves.values()):
            if net in comparison.base_values:
                self.by_value.setdefault(comparison.base_values[net], []).append(net)
        self.cost_memo = {}
        self.supports = {}
        self.realized = {}
        self.cells = []
        self.proofs = []
        self.net_count = 0

    def candidates(self, net, complement):
        """database nets that simulate alike and read no leaf outside the synthesis net's own"""
        value = self.comparison.synth_values.get(net, 0)
        if complement:
            value ^= self.mask
        found = self.by_value.get(value, [])
        if not found:
            return []
        if net not in self.supports:
            self.supports[net] = self.synth.cone([net])[1] | self.comparison.constants
        allowed = self.supports[net]
        found = [candidate for candidate in found if self.base.support_within(candidate, allowed)]
        return sorted(found, key=lambda candidate: len(self.base.loads.get(candidate, [])))[:MAX_CANDIDATES]

    def driver(self, net):
        source = self.synth.driver.get(net)
        if source is None or source[0] == "port":
            return None
        master, pins = self.synth.insts[source[0]]
        if not self.synth.is_logic(master):
            return None
        return source[0], master, pins

    def transparent(self, net):
        """buffers of the synthesis are looked through"""
        while True:
            driver = self.driver(net)
            if driver is None or self.synth.library[driver[1]].functions.get("X") != "A":
                return net
            net = driver[2]["A"]

    def cost(self, net):
        net = self.transparent(net)
        if net in self.cost_memo:
            return self.cost_memo[net]
        self.cost_memo[net] = float("inf")
        if self.candidates(net, False):
            best = 0
        else:
            best = float("inf")
            if self.candidates(net, True):
                best = 1
            driver = self.driver(net)
            if driver is not None:
                _, master, pins = driver
                inputs = [pins[pin] for pin in self.synth.library[master].inputs if pin in pins]
                best = min(best, 1 + sum(self.cost(input_net) for input_net in inputs))
        self.cost_memo[net] = best
        return best

    def realize(self, net, register):
        net = self.transparent(net)
        if net in self.realized:
            return self.realized[net]
        for candidate in self.candidates(net, False):
            equal, how = self.comparison.same_function(net, candidate, False)
            if equal:
                self.proofs.append(f"{net} is {candidate} ({how})")
                self.realized[net] = candidate
                return candidate
            self.proofs.append(f"{net} is not {candidate}, whose simulation matched ({how})")
        driver = self.driver(net)
        copy_cost = float("inf")
        if driver is not None:
            _, master, pins = driver
            copy_cost = 1 + sum(self.cost(pins[pin]) for pin in self.synth.library[master].inputs if pin in pins)
        if copy_cost > 1:
            for candidate in self.candidates(net, True):
                equal, how = self.comparison.same_function(net, candidate, True)
                if equal:
                    self.proofs.append(f"{net} is the complement of {candidate} ({how})")
                    output = self.new_cell("sg13g2_inv_1", {"A": candidate}, "Y", register)
                    self.realized[net] = output
                    return output
        if driver is None:
            raise SystemExit(f"no database net computes {net}, and it has no cell to copy")
        _, master, pins = driver
        cell = self.synth.library[master]
        inputs = {pin: self.realize(pins[pin], register) for pin in cell.inputs if pin in pins}
        (output_pin,) = cell.compiled
        output = self.new_cell(master, inputs, output_pin, register)
        self.realized[net] = output
        return output

    def resubstitute(self, key, register, gates):
        """One new cell on nets that the database already has (the old cone's nets and the leaves),
        found by simulation over the new function's leaves, each candidate proved by ABC and its
        counterexamples added to the patterns. Returns the cell's output net, or None."""
        target = self.synth.endpoints[key]
        old = self.base.insts[register][1][key.rpartition("/")[2]]
        support = self.synth.cone([target])[1]
        allowed = support | self.comparison.constants
        cells, _ = self.base.cone([old])
        divisors = [self.base.leaves[leaf] for leaf in sorted(support)]
        for name in cells:
            master, pins = self.base.insts[name]
            divisors += [pins[pin] for pin in self.base.library[master].compiled if pin in pins]
        divisors = [net for net in dict.fromkeys(divisors) if self.base.support_within(net, allowed)]
        synth_cells = self.synth.cone([target])[0]
        extra = []
        for _ in range(12):
            width = WIDTH + len(extra)
            words = netlists.leaf_words(sorted(support), WIDTH, SEED + 1)
            for position, pattern in enumerate(extra):
                for leaf in support:
                    words[leaf] |= pattern.get(leaf, 0) << (WIDTH + position)
            mask = (1 << width) - 1
            base_values = self.base.evaluate(words, width, cells)
            wanted = self.synth.evaluate(words, width, synth_cells).get(target, 0)
            values = {}
            for net in divisors:
                value = base_values.get(net, 0)
                if value not in (0, mask):
                    values.setdefault(value, net)
            found = search(gates, self.base.library, values, wanted, mask)
            if found is None:
                return None
            master, inputs = found
            cell = self.base.library[master]
            (output_pin,) = cell.compiled
            trial = f"eco1_trial_{register}"
            self.base.insts[trial] = [master, {**inputs, output_pin: "eco1_trial"}]
            self.base.driver["eco1_trial"] = (trial, output_pin)
            try:
                pattern = netlists.abc_counterexample((self.synth, target), (self.base, "eco1_trial"),
                                                      self.comparison.keys, self.comparison.workdir,
                                                      self.comparison.constants)
            finally:
                del self.base.insts[trial]
                del self.base.driver["eco1_trial"]
            if pattern is None:
                self.proofs.append(f"{register_name(register)}: one {master} on {' '.join(inputs.values())} "
                                   f"(ABC cec, after {len(extra)} counterexamples)")
                return self.new_cell(master, inputs, output_pin, register)
            extra.append(pattern)
        return None

    def new_cell(self, master, inputs, output_pin, register):
        name = f"eco1_{len(self.cells)}"
        output = f"eco1_net{self.net_count}"
        self.net_count += 1
        self.cells.append({"name": name, "master": master, "pins": {**inputs, output_pin: output},
                           "register": register})
        return output


def search(gates, library, values, wanted, mask):
    """the smallest listed cell whose function of some divisors gives the wanted word"""
    words = list(values)
    for master in gates:
        cell = library[master]
        (function,) = cell.compiled.values()
        for chosen in itertools.permutations(range(len(words)), len(cell.inputs)):
            if function([words[index] for index in chosen], mask) == wanted:
                return master, {pin: values[words[index]] for pin, index in zip(cell.inputs, chosen)}
    return None


def resubstitution_gates(library, dont_use):
    gates = [name for name, cell in library.items()
             if not cell.sequential and len(cell.compiled) == 1 and 2 <= len(cell.inputs) <= 3
             and name.endswith("_1") and name not in dont_use]
    return sorted(gates, key=lambda name: (len(library[name].inputs), library[name].area, name))


def sweep(base, cells, reconnect):
    """Cells that drive nothing once the registers are reconnected, removed repeatedly."""
    loads = {net: list(users) for net, users in base.loads.items()}
    for cell in cells:
        for pin in base.library[cell["master"]].inputs:
            loads.setdefault(cell["pins"][pin], []).append((cell["name"], pin))
    for inst, pin, _ in reconnect:
        old = base.insts[inst][1][pin]
        loads[old].remove((inst, pin))
    removed = []
    queue = [base.insts[inst][1][pin] for inst, pin, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = base.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed:
            continue
        name = source[0]
        master, pins = base.insts[name]
        if not base.is_logic(master):
            continue
        if any(loads.get(pins[pin]) for pin in base.library[master].compiled if pin in pins):
            continue
        removed.append(name)
        for pin in base.library[master].inputs:
            if pin in pins:
                loads[pins[pin]].remove((name, pin))
                queue.append(pins[pin])
    return removed


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"name {text!r} can't be written in braces")
    return "{" + text + "}"


def write_tcl(path, cells, reconnect, removed, base):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco1_targets [dict create]",
             "set eco1_removed_nets {}", ""]
    lines.append("# new cells and their nets")
    for cell in cells:
        lines.append(f"odb::dbInst_create $block [$db findMaster {cell['master']}] {cell['name']}")
        lines.append(f"dict set eco1_targets {cell['name']} {tcl_word(cell['register'])}")
    created = sorted({net for cell in cells for net in cell["pins"].values() if net.startswith("eco1_net")})
    for net in created:
        lines.append(f"odb::dbNet_create $block {net}")
    for cell in cells:
        for pin, net in cell["pins"].items():
            lines.append(f"[[$block findInst {cell['name']}] findITerm {pin}] connect [$block findNet {tcl_word(net)}]")
    lines += ["", "# registers' functional inputs"]
    for inst, pin, net in reconnect:
        lines.append(f"set iterm [[$block findInst {tcl_word(inst)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_word(net)}]")
    lines += ["", "# cells that drive nothing"]
    for name in removed:
        master, pins = base.insts[name]
        for pin in base.library[master].compiled:
            if pin in pins:
                lines.append(f"lappend eco1_removed_nets {tcl_word(pins[pin])}")
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(name)}]")
    Path(path).write_text("\n".join(lines) + "\n")


def command_patch(arguments):
    library = netlists.parse_liberty(arguments.liberty)
    base = netlists.Netlist(arguments.base, library)
    synth = netlists.Netlist(arguments.synth, library)
    workdir = Path(arguments.report).parent
    log = []
    comparison = Comparison(base, synth, workdir, arguments.skip_ports)
    log.append(f"database: {len(base.insts)} cells, {len(base.leaves)} leaves, {len(base.endpoints)} endpoints")
    log.append(f"synthesis: {len(synth.insts)} cells, {len(synth.leaves)} leaves, {len(synth.endpoints)} endpoints")
    log.append(f"compared endpoints: {len(comparison.common)}; database-only input ports held at 0: "
               + " ".join(sorted(key[5:] for key in comparison.constants)))
    if comparison.extra_leaves:
        log.append(f"database-only leaves: {' '.join(comparison.extra_leaves)}")
    if comparison.skipped:
        log.append(f"output ports left out: {' '.join(key[5:] for key in comparison.skipped)}")
    changed = comparison.changed_endpoints(log)
    expected = set(arguments.registers)
    log.append("")
    log.append("changed endpoints:")
    unexpected = []
    for key in sorted(changed):
        inst, _, pin = key.rpartition("/")
        known = pin == "D" and register_name(inst) in expected
        log.append(f"  {key}" + ("" if known else "   NOT AMONG THE EXPECTED REGISTERS"))
        if not known:
            unexpected.append(key)
    absent = expected - {register_name(key.rpartition("/")[0]) for key in changed}
    for name in sorted(absent):
        log.append(f"  (expected register {name} did not change)")
    if unexpected or not changed:
        Path(arguments.report).write_text("\n".join(log) + "\n")
        raise SystemExit(f"changed endpoints outside the expected registers: {unexpected}" if unexpected
                         else "no endpoint changed")

    patch = Patch(comparison)
    gates = resubstitution_gates(library, set(arguments.dont_use))
    reconnect = []
    log.append("")
    for key in sorted(changed):
        inst, _, pin = key.rpartition("/")
        first = len(patch.cells)
        copy_cost = patch.cost(synth.endpoints[key])
        net = None
        if copy_cost > 1:
            net = patch.resubstitute(key, inst, gates)
        if net is None:
            net = patch.realize(synth.endpoints[key], inst)
        reconnect.append((inst, pin, net))
        log.append(f"{register_name(inst)}: {pin} from {base.insts[inst][1][pin]} to {net}")
        for cell in patch.cells[first:]:
            pins = " ".join(f"{pin_name}={net_name}" for pin_name, net_name in cell["pins"].items())
            log.append(f"  {cell['name']} {cell['master']} {pins}")
    removed = sweep(base, patch.cells, reconnect)
    log.append("")
    log.append(f"cells added: {len(patch.cells)}")
    log.append(f"cells removed: {len(removed)}" + (" (" + " ".join(removed) + ")" if removed else ""))
    log.append("")
    log.append("new functions and reused nets, with their proofs:")
    log += [f"  {line}" for line in patch.proofs]

    # the patched database, proved against the synthesis at every endpoint
    for cell in patch.cells:
        base.insts[cell["name"]] = [cell["master"], dict(cell["pins"])]
        base.pin_directions.setdefault(cell["master"], {
            **{pin: "INPUT" for pin in library[cell["master"]].inputs},
            **{pin: "OUTPUT" for pin in library[cell["master"]].compiled}})
    for inst, pin, net in reconnect:
        base.insts[inst][1][pin] = net
    for name in removed:
        del base.insts[name]
    base.build()
    check = Comparison(base, synth, workdir, arguments.skip_ports)
    check_log = []
    left = check.changed_endpoints(check_log)
    log.append("")
    log.append("patched database against the synthesis:")
    log += [f"  {line}" for line in check_log]
    Path(arguments.report).write_text("\n".join(log) + "\n")
    if left:
        raise SystemExit(f"the patched netlist still differs at {left}")
    write_tcl(arguments.tcl, patch.cells, reconnect, removed, comparison.base)
    Path(arguments.summary).write_text(json.dumps({
        "registers": sorted(register_name(key.rpartition("/")[0]) for key in changed),
        "cells_added": [{"name": cell["name"], "master": cell["master"]} for cell in patch.cells],
        "cells_removed": removed}, indent=1) + "\n")


def command_verify(arguments):
    library = netlists.parse_liberty(arguments.liberty)
    base = netlists.Netlist(arguments.base, library)
    synth = netlists.Netlist(arguments.synth, library)
    log = [f"netlist: {len(base.insts)} cells; synthesis: {len(synth.insts)} cells"]
    comparison = Comparison(base, synth, Path(arguments.report).parent, arguments.skip_ports)
    log.append(f"compared endpoints: {len(comparison.common)}; database-only input ports held at 0: "
               + " ".join(sorted(key[5:] for key in comparison.constants)))
    if comparison.skipped:
        log.append(f"output ports left out: {' '.join(key[5:] for key in comparison.skipped)}")
    differ = comparison.changed_endpoints(log)
    log += [f"differs: {key}" for key in differ]
    log.append("EQUIVALENT" if not differ else "NOT EQUIVALENT")
    Path(arguments.report).write_text("\n".join(log) + "\n")
    if differ:
        raise SystemExit(f"{len(differ)} endpoints differ from the synthesis, among them {differ[:5]}")


def command_modules(arguments):
    """Modules of the two synthesized netlists, compared as text without attributes; only modules of
    the changed source files may differ."""
    def modules(path):
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        return {match.group(1): re.sub(r"[ \t]+\n", "\n", match.group(0))
                for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M)}

    def sources(path, root):
        files = json.loads(Path(path).read_text())["files"]
        return {Path(name).name: (Path(root) / name).read_bytes() for name in files}

    frozen = modules(arguments.frozen)
    patched = modules(arguments.patched)
    frozen_sources = sources(arguments.frozen_json, arguments.root)
    patched_sources = sources(arguments.patched_json, arguments.root)
    changed_files = sorted(name for name in patched_sources if frozen_sources.get(name) != patched_sources[name])
    changed_modules = set()
    for name in changed_files:
        text = patched_sources[name].decode()
        changed_modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    log = [f"changed sources: {' '.join(changed_files)}",
           f"their modules: {' '.join(sorted(changed_modules))}",
           f"synthesized modules: {len(frozen)} frozen, {len(patched)} patched"]
    bad = []
    for name in sorted(set(frozen) | set(patched)):
        base_name = name.lstrip("\\").split("$")[0]
        if frozen.get(name) == patched.get(name):
            continue
        allowed = base_name in changed_modules
        log.append(f"differs: {name}" + ("" if allowed else "   OUTSIDE THE CHANGED SOURCES"))
        if not allowed:
            bad.append(name)
    same = sum(1 for name in frozen if frozen[name] == patched.get(name))
    log.append(f"identical: {same} modules")
    Path(arguments.report).write_text("\n".join(log) + "\n")
    if bad:
        raise SystemExit(f"modules outside the changed sources synthesized differently: {bad[:5]}")


def command_sizes(arguments):
    summary = json.loads(Path(arguments.summary).read_text())
    place = dict(line.rsplit(" ", 1) for line in Path(arguments.place).read_text().splitlines()
                 if re.match(r"(fill|diodes|nets|antenna) ", line))
    changed = Path(arguments.changed).read_text().split()

    def field(path, name):
        if not Path(path).exists():
            return "not run"
        for line in Path(path).read_text().splitlines():
            if line.startswith(name):
                return line[len(name):].split()[0]
        raise SystemExit(f"{path}: no line {name!r}")

    masters = {}
    for cell in summary["cells_added"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    rows = [("registers changed", len(summary["registers"])),
            ("cells added", len(summary["cells_added"])),
            ("cells removed", len(summary["cells_removed"])),
            ("nets rerouted", len(changed)),
            ("fill cells removed", place["fill removed"]),
            ("fill cells placed", place["fill placed"]),
            ("antenna diodes removed", place["diodes removed"]),
            ("nets moved for pin access", place["nets moved for pin access"]),
            ("other nets moved, flow's route", field(arguments.plain, "  of other nets")),
            ("other nets moved, final", field(arguments.wires, "  of other nets")),
            ("clock nets moved, final", field(arguments.wires, "  of clock nets"))]
    for name, value in rows:
        print(f"{name:<32}{value:>8}")
    for master, count in sorted(masters.items()):
        print(f"  {master:<30}{count:>8}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--liberty", required=True)
    patch.add_argument("--base", required=True)
    patch.add_argument("--synth", required=True)
    patch.add_argument("--registers", nargs="+", required=True)
    patch.add_argument("--dont-use", nargs="*", default=[])
    patch.add_argument("--skip-ports", help="output ports that scan insertion drives, left out")
    patch.add_argument("--tcl", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--summary", required=True)
    verify = commands.add_parser("verify")
    verify.add_argument("--liberty", required=True)
    verify.add_argument("--base", required=True)
    verify.add_argument("--synth", required=True)
    verify.add_argument("--report", required=True)
    verify.add_argument("--skip-ports")
    modules = commands.add_parser("modules")
    modules.add_argument("--frozen", required=True)
    modules.add_argument("--patched", required=True)
    modules.add_argument("--frozen-json", required=True)
    modules.add_argument("--patched-json", required=True)
    modules.add_argument("--root", default=".")
    modules.add_argument("--report", required=True)
    sizes = commands.add_parser("sizes")
    sizes.add_argument("--summary", required=True)
    sizes.add_argument("--place", required=True)
    sizes.add_argument("--changed", required=True)
    sizes.add_argument("--wires", required=True)
    sizes.add_argument("--plain", required=True)
    arguments = parser.parse_args()
    {"patch": command_patch, "verify": command_verify, "modules": command_modules, "sizes": command_sizes}[arguments.command](arguments)


if __name__ == "__main__":
    main()
