#!/usr/bin/env python3
# ====================================================================
# clock_spef_trace.py   resistor paths of clock nets in a SPEF
# ====================================================================

# Run as: openroad -python -exit clock_spef_trace.py DATABASE SPEF REPORT
# Every net of signal type CLOCK must have a D_NET whose resistors join
# its driver to each of its loads. Exits with 1 if one does not.
# Special nets (the pad nets) are counted but not traced, since the
# extraction leaves them out.

import sys
from collections import defaultdict

import odb


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword == "*D_NET":
                net = {"pins": {}, "edges": defaultdict(set)}
                nets[plain(names.get(words[1], words[1]))] = net
                section = None
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if keyword == "*END":
                net = None
                section = None
                continue
            if section == "map" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "map":
                section = None
            if net is None:
                continue
            if section == "*CONN" and keyword in ("*I", "*P"):
                net["pins"][words[1]] = words[2]
            elif section == "*RES" and len(words) == 4:
                net["edges"][words[1]].add(words[2])
                net["edges"][words[2]].add(words[1])
    return names, nets


def pin_key(node, names):
    index, _, pin = node.rpartition(":")
    if not index:
        return plain(names.get(node, node))
    return plain(names.get(index, index)) + "/" + pin


def reached(start, edges):
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in edges[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def main():
    database_path, spef_path, report_path = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    names, nets = read_spef(spef_path)

    checked = 0
    special = 0
    failures = []
    for db_net in sorted(block.getNets(), key=lambda n: n.getName()):
        if db_net.getSigType() != "CLOCK":
            continue
        if db_net.isSpecial():
            special += 1
            continue
        terms = [(plain(i.getInst().getName()) + "/" + i.getMTerm().getName(), i.isOutputSignal())
                 for i in db_net.getITerms()]
        terms += [(plain(b.getName()), b.getIoType() == "INPUT") for b in db_net.getBTerms()]
        if len(terms) < 2:
            continue
        checked += 1
        name = plain(db_net.getName())
        spef_net = nets.get(name)
        if spef_net is None:
            failures.append(f"{name}: no D_NET")
            continue
        nodes = {pin_key(node, names): node for node in spef_net["pins"]}
        drivers = [term for term, drives in terms if drives]
        missing = [term for term, _ in terms if term not in nodes]
        if len(drivers) != 1 or missing:
            failures.append(f"{name}: drivers {len(drivers)}, pins without node {' '.join(missing)}")
            continue
        joined = reached(nodes[drivers[0]], spef_net["edges"])
        open_loads = [term for term, drives in terms if not drives and nodes[term] not in joined]
        if open_loads:
            failures.append(f"{name}: {len(open_loads)} of {len(terms) - 1} loads not joined "
                            f"to {drivers[0]} ({' '.join(open_loads[:4])})")

    with open(report_path, "w") as report:
        report.write(f"SPEF {spef_path}\n")
        report.write(f"special clock nets   {special} (pad nets, not extracted)\n")
        report.write(f"clock nets checked   {checked}\n")
        report.write(f"clock nets joined    {checked - len(failures)}\n")
        report.write(f"clock nets open      {len(failures)}\n")
        for failure in failures:
            report.write(f"open {failure}\n")
    print(f"clock nets checked {checked}, open {len(failures)}")
    sys.exit(1 if failures or checked == 0 else 0)


main()
