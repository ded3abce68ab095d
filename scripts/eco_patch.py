#!/usr/bin/env python3
# ====================================================================
# eco_patch.py   logic difference of two synthesized netlists
# ====================================================================

# Run as: eco_patch.py OLD.v NEW.v PATCH.json REPORT LIBERTY...
#
# Both netlists are flat and come from the same synthesis script, so a
# register, pad, SRAM or clock gate keeps its instance name, while gates
# and nets get new numbers. Every net is keyed by the structure of its
# fan-in cone down to those named cells. An input pin of a named cell
# whose key differs between the netlists is a changed endpoint. The
# patch holds the gates of the new netlist that the changed endpoints
# need and that the old netlist does not already drive with the same
# key, so unchanged logic is reused and only the difference is copied.

import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MATCH_TRIES = 3

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------
# Liberty pin directions
# --------------------------------------------------------------------

def read_directions(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)[\w\[\]]*\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return outputs, functions


def python_expression(function):
    """A Liberty function as a Python expression on integer bit vectors."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text), function, "eval")


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = set()
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith(("input ", "output ", "inout ")):
                    for name in stripped.rstrip(";").split()[1:]:
                        if not name.startswith("["):
                            self.ports.add(plain(name))
                    continue
                if current is None:
                    found = INSTANCE.match(line)
                    if found and found.group(1) not in ("module", "wire", "input", "output"):
                        current = (found.group(1), plain(found.group(2)), {})
                    continue
                found = CONNECTION.search(stripped)
                if found:
                    pin, text = found.groups()
                    if text.strip().startswith("{"):
                        bits = [plain(bit) for bit in text.strip()[1:-1].split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            current[2]["%s[%d]" % (pin, index)] = bit
                    else:
                        current[2][pin] = plain(text)
                if stripped.startswith(");"):
                    kind, name, pins = current
                    self.cells[name] = (kind, pins)
                    current = None
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs.get(kind, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = outputs
        self.keys = {}
        self.values = {}

    def is_gate(self, name):
        kind = self.cells[name][0]
        return kind.startswith("sg13g2_") and not re.match(
            r"sg13g2_(dfrbp|sdfrbp|dllrq|slgcp|lgcp|tie|IOPad)", kind)

    def is_named(self, name):
        return not self.is_gate(name) and self.cells[name][0] not in ("sg13g2_tiehi", "sg13g2_tielo")

    def inputs(self, name):
        kind, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin.split("[")[0] not in self.outputs.get(kind, ())}

    def key(self, net):
        """Structural key of a net: its driving gate and the keys of its inputs."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.keys[top] = ("port:" + top) if top in self.ports else ("open:" + top)
                stack.pop()
                continue
            name, pin = source
            kind = self.cells[name][0]
            if kind in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.keys[top] = "const:" + kind
                stack.pop()
                continue
            if not self.is_gate(name):
                self.keys[top] = "cell:%s/%s" % (name, pin)
                stack.pop()
                continue
            pending = [n for n in self.inputs(name).values() if n not in self.keys]
            if pending:
                stack.extend(pending)
                continue
            text = kind + "/" + pin + "(" + ",".join(
                "%s=%s" % (p, self.keys[n]) for p, n in sorted(self.inputs(name).items())) + ")"
            self.keys[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.keys[net]

    def simulate(self, net, leaves, functions, width):
        """Values of a net over random leaf patterns, one bit a pattern."""
        mask = (1 << width) - 1
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = self.driver.get(top)
            key = self.key(top)
            if source is None or not self.is_gate(source[0]):
                if key == "const:sg13g2_tiehi":
                    values[top] = mask
                elif key == "const:sg13g2_tielo":
                    values[top] = 0
                else:
                    values[top] = leaves.setdefault(key, random.getrandbits(width))
                stack.pop()
                continue
            name, pin = source
            kind = self.cells[name][0]
            pending = [n for n in self.inputs(name).values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            code = functions[(kind, pin)]
            v = {p: values[n] for p, n in self.inputs(name).items()}
            values[top] = eval(code, {}, {"v": v}) & mask
            stack.pop()
        return values[net]

    def endpoints(self):
        """Input pins of every named cell, with the key of the net on each."""
        found = {}
        for name, (kind, pins) in self.cells.items():
            if not self.is_named(name):
                continue
            for pin, net in self.inputs(name).items():
                found[(name, pin)] = self.key(net)
        return found


# --------------------------------------------------------------------
# Proof of unchanged endpoints
# --------------------------------------------------------------------

def cover(kind, pin, inputs, functions):
    """Sum-of-products rows of a cell output, for a BLIF .names."""
    code = functions[(kind, pin)]
    rows = []
    for index in range(1 << len(inputs)):
        v = {name: -((index >> bit) & 1) for bit, name in enumerate(inputs)}
        if eval(code, {}, {"v": v}) & 1:
            rows.append("".join(str((index >> bit) & 1) for bit in range(len(inputs))) + " 1")
    return rows


def write_cone(netlist, prefix, nets, functions, lines, leaves):
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        source = netlist.driver.get(net)
        key = netlist.key(net)
        if source is None or not netlist.is_gate(source[0]):
            leaf = "leaf%d" % leaves.setdefault(key, len(leaves))
            if key == "const:sg13g2_tiehi":
                lines.append(".names %s%s\n1" % (prefix, net))
            elif key == "const:sg13g2_tielo":
                lines.append(".names %s%s" % (prefix, net))
            else:
                lines.append(".names %s %s%s\n1 1" % (leaf, prefix, net))
            continue
        name, pin = source
        kind = netlist.cells[name][0]
        inputs = netlist.inputs(name)
        order = sorted(inputs)
        rows = cover(kind, pin, order, functions)
        lines.append(".names " + " ".join(prefix + inputs[p] for p in order) + " " + prefix + net)
        lines.extend(rows)
        stack.extend(inputs.values())


def prove(old, new, pairs, functions, work, single=False):
    """Pairs of an old and a new net that ABC cannot prove equal."""
    lines = []
    leaves = {}
    write_cone(old, "o:", [pair[0] for pair in pairs], functions, lines, leaves)
    write_cone(new, "n:", [pair[1] for pair in pairs], functions, lines, leaves)
    for index, (old_net, new_net) in enumerate(pairs):
        lines.append(".names o:%s n:%s d%d\n10 1\n01 1" % (old_net, new_net, index))
    header = [".model miter",
              ".inputs " + " ".join("leaf%d" % i for i in range(len(leaves))),
              ".outputs " + " ".join("d%d" % i for i in range(len(pairs)))]
    with open(work + ".blif", "w") as handle:
        handle.write("\n".join(header + lines + [".end"]) + "\n")
    if single:
        script = "read_blif %s.blif; strash; iprove" % work
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if "UNSATISFIABLE" in result.stdout:
            return []
        if "SATISFIABLE" in result.stdout:
            return pairs
        sys.exit("eco_patch: ABC left the miter of %s and %s undecided\n%s" % (pairs[0] + (result.stdout,)))
    script = "read_blif %s.blif; strash; fraig -C 100000; write_blif %s.out.blif" % (work, work)
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(work + ".out.blif"):
        sys.exit("eco_patch: ABC failed on the miter\n" + result.stdout + result.stderr)
    constant = set()
    text = open(work + ".out.blif").read().replace("\\\n", " ")
    blocks = text.split(".names")
    for block in blocks[1:]:
        rows = block.strip().split("\n")
        signals = rows[0].split()
        body = [row.strip() for row in rows[1:] if row.strip()]
        if len(signals) == 1 and signals[0].startswith("d") and body in ([], ["0"]):
            constant.add(signals[0])
    return [pair for index, pair in enumerate(pairs) if "d%d" % index not in constant]


# --------------------------------------------------------------------
# Difference
# --------------------------------------------------------------------

def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    outputs, functions = read_directions(sys.argv[5:])
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_by_key = {}
    for net in old.driver:
        old_by_key.setdefault(old.key(net), net)
    for port in old.ports:
        old_by_key.setdefault(old.key(port), port)

    named_old = {n for n in old.cells if old.is_named(n)}
    named_new = {n for n in new.cells if new.is_named(n)}
    added = sorted(named_new - named_old)
    removed = sorted(named_old - named_new)
    for name in added:
        if not re.match(r"sg13g2_dfrbpq", new.cells[name][0]):
            sys.exit("eco_patch: added cell %s is a %s, and only flops can be added" % (name, new.cells[name][0]))
    for name in removed:
        if not re.match(r"sg13g2_dfrbpq", old.cells[name][0]):
            sys.exit("eco_patch: removed cell %s is a %s, and only flops can be removed" % (name, old.cells[name][0]))
    for name in sorted(named_new & named_old):
        if new.cells[name][0] != old.cells[name][0]:
            sys.exit("eco_patch: %s changes from %s to %s" % (name, old.cells[name][0], new.cells[name][0]))

    # An endpoint changes if its cone differs in function. Random
    # patterns on the shared leaves (register outputs, ports, SRAM and
    # clock-gate outputs) decide, so that logic that synthesis only
    # restructured stays out of the patch.
    random.seed(1)
    compiled = {key: python_expression(text) for key, text in functions.items()}
    leaves = {}
    width = PATTERNS
    changed = []
    alike = []
    for end, key in sorted(new_ends.items()):
        if end[0] not in named_old or end not in old_ends:
            continue
        if old_ends[end] == key:
            continue
        name, pin = end
        if new.simulate(new.cells[name][1][pin], leaves, compiled, width) != \
           old.simulate(old.cells[name][1][pin], leaves, compiled, width):
            changed.append(end)
        else:
            alike.append(end)
    work = os.path.splitext(patch_path)[0] + "_miter"
    pairs = {(old.cells[n][1][p], new.cells[n][1][p]): (n, p) for n, p in alike}
    unproved = prove(old, new, list(pairs), compiled, work)
    # The shared miter leaves a few outputs unreduced, so each is tried
    # again alone, where a single-output proof settles it.
    unproved = [pairs[pair] for pair in unproved if prove(old, new, [pair], compiled, work + "_one", single=True)]
    print("endpoints alike in simulation: %d, not proved equal: %d" % (len(alike), len(unproved)))
    changed = sorted(changed + unproved)
    for name, pin in changed:
        if pin == "CLK":
            sys.exit("eco_patch: the clock of %s changes, which a logic ECO cannot take" % name)

    # Gates to copy: the fan-in of every changed endpoint and of every
    # added flop, down to nets that the old netlist already has.
    copied = {}
    targets = [new.cells[name][1][pin] for name, pin in changed]
    for name in added:
        targets.extend(new.inputs(name).values())
    reused = {}
    matched = 0
    # Old nets by their values over the random patterns, for the logic
    # that synthesis rebuilt in another shape
    old_by_value = defaultdict(list)
    for net, (gate, _) in old.driver.items():
        if old.is_gate(gate):
            old_by_value[old.simulate(net, leaves, compiled, width)].append(net)
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in reused:
            continue
        key = new.key(net)
        if key in old_by_key:
            reused[net] = old_by_key[key]
            continue
        source = new.driver.get(net)
        if source is not None and new.is_gate(source[0]) and source[0] not in copied:
            value = new.simulate(net, leaves, compiled, width)
            match = None
            for candidate in old_by_value.get(value, [])[:MATCH_TRIES]:
                if not prove(old, new, [(candidate, net)], compiled, work + "_net", single=True):
                    match = candidate
                    break
            if match is not None:
                reused[net] = match
                matched += 1
                continue
        if source is None:
            sys.exit("eco_patch: net %s has no driver and no match" % net)
        gate, _ = source
        if not new.is_gate(gate):
            kind = new.cells[gate][0]
            if gate in added:
                continue
            if kind in ("sg13g2_tiehi", "sg13g2_tielo"):
                reused[net] = "const:" + kind
                continue
            sys.exit("eco_patch: net %s comes from %s, which the old netlist lacks" % (net, gate))
        if gate in copied:
            continue
        copied[gate] = new.cells[gate]
        stack.extend(new.inputs(gate).values())

    # Gates of the old netlist that feed only the changed endpoints and
    # removed flops become dead once those pins are rewired.
    old_loads = {net: list(loads) for net, loads in old.loads.items()}
    cut = {(name, pin) for name, pin in changed}
    for name in removed:
        cut |= {(name, pin) for pin in old.inputs(name)}
    dead = set()
    work = [old.cells[name][1][pin] for name, pin in cut if pin in old.cells[name][1]]
    alive_loads = {net: [load for load in loads if load not in cut] for net, loads in old_loads.items()}
    # nets that the patch reuses keep a load
    reused_nets = set(reused.values())
    while work:
        net = work.pop()
        if alive_loads.get(net) or net in reused_nets or net in old.ports:
            continue
        source = old.driver.get(net)
        if source is None or not old.is_gate(source[0]) or source[0] in dead:
            continue
        gate = source[0]
        kind, pins = old.cells[gate]
        if any(alive_loads.get(pins[pin]) for pin in old.outputs.get(kind, ()) if pin in pins):
            continue
        dead.add(gate)
        for pin, in_net in old.inputs(gate).items():
            alive_loads[in_net] = [load for load in alive_loads.get(in_net, []) if load != (gate, pin)]
            work.append(in_net)

    # Flops already driven by the clock and reset nets of each added flop,
    # so that it can join their branch of the clock tree
    siblings = {}
    for name in added:
        pins = new.cells[name][1]
        clock = reused.get(pins["CLK"]) or old_by_key.get(new.key(pins["CLK"]))
        reset = reused.get(pins["RESET_B"]) or old_by_key.get(new.key(pins["RESET_B"]))
        siblings[name] = sorted(n for n in named_old
                                if old.cells[n][0].startswith("sg13g2_dfrbpq")
                                and old.cells[n][1].get("CLK") == clock
                                and old.cells[n][1].get("RESET_B") == reset)
        if not siblings[name]:
            sys.exit("eco_patch: no flop shares the clock %s and reset %s of %s" % (clock, reset, name))

    patch = {
        "siblings": siblings,
        "changed_endpoints": [[name, pin, new.cells[name][1][pin]] for name, pin in changed],
        "added_flops": {name: {"type": new.cells[name][0], "pins": new.cells[name][1]} for name in added},
        "removed_flops": removed,
        "gates": {name: {"type": kind, "pins": pins} for name, (kind, pins) in sorted(copied.items())},
        "reused_nets": reused,
        "dead_gates": sorted(dead),
        "old_keys": {"%s/%s" % end: key for end, key in old_ends.items() if end[0] in added},
    }
    with open(patch_path, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)

    flops_changed = sorted({name for name, pin in changed})
    with open(report_path, "w") as handle:
        handle.write("%-40s %8d\n" % ("endpoints changed", len(changed)))
        handle.write("%-40s %8d\n" % ("cells with a changed endpoint", len(flops_changed)))
        handle.write("%-40s %8d\n" % ("flops added", len(added)))
        handle.write("%-40s %8d\n" % ("flops removed", len(removed)))
        handle.write("%-40s %8d\n" % ("gates copied", len(copied)))
        handle.write("%-40s %8d\n" % ("nets reused", len(reused)))
        handle.write("%-40s %8d\n" % ("of them matched in function", matched))
        handle.write("%-40s %8d\n" % ("gates left dead", len(dead)))
        handle.write("\nchanged endpoints\n")
        for name, pin in changed:
            handle.write("  %s/%s\n" % (name, pin))
        handle.write("\nadded flops\n")
        for name in added:
            handle.write("  %s\n" % name)
        handle.write("\nremoved flops\n")
        for name in removed:
            handle.write("  %s\n" % name)
    print(open(report_path).read().split("\nchanged endpoints")[0])


if __name__ == "__main__":
    main()
