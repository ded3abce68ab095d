#!/usr/bin/env python3
# ====================================================================
# eco_ripup.py   take the wires off the nets of the router's violations
# ====================================================================

# Run as: openroad -python -exit eco_ripup.py IN.odb DRC.rpt OUT.odb REPORT [LOG]
#
# The detailed router of an ECO keeps every routed wire and works on
# the unrouted nets and their neighbours. Where it stops improving, the
# nets named by its remaining violations lose their wires here, so that
# global routing gives them new guides and the next detailed route
# starts them afresh. Supply nets, special nets and nets under a
# non-default rule keep their wires. A net name in the report that the
# database does not hold stops the script: nothing is skipped unseen.
#
# LOG, if given, is the log of a detailed route that stopped with
# DRT-1231 (a pin without an access point). The net of each pin that
# such a line names loses its wires too, so that the route can be run
# again on IN.odb; DRC.rpt may then be empty (/dev/null). A DRT-1231
# line that does not parse, or a pin that the database does not hold,
# stops the script.

import re
import sys

import odb


def main():
    in_path, drc_path, out_path, report_path = sys.argv[1:5]
    database = odb.dbDatabase.create()
    odb.read_db(database, in_path)
    block = database.getChip().getBlock()

    violations = 0
    names = {}
    boxes = []
    with open(drc_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                violations += 1
            elif line.startswith("srcs:"):
                for source in line[5:].split():
                    if source.startswith("net:"):
                        names[source[4:]] = names.get(source[4:], 0) + 1
            elif line.startswith("bbox"):
                found = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not found:
                    sys.exit("eco_ripup: unparsed line in %s: %s" % (drc_path, line))
                boxes.append(found.groups())
    if violations != len(boxes):
        sys.exit("eco_ripup: %d violations but %d boxes in %s" % (violations, len(boxes), drc_path))

    pins = []
    if len(sys.argv) > 5:
        with open(sys.argv[5]) as handle:
            for line in handle:
                if "DRT-1231" not in line:
                    continue
                found = re.match(r"\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point", line.strip())
                if not found:
                    sys.exit("eco_ripup: unparsed line in %s: %s" % (sys.argv[5], line.strip()))
                pins.append(found.groups())
        if not pins:
            sys.exit("eco_ripup: no DRT-1231 line in %s" % sys.argv[5])
    for inst_name, term_name in pins:
        inst = block.findInst(inst_name)
        if inst is None:
            inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", inst_name))
        iterm = inst.findITerm(term_name) if inst is not None else None
        if iterm is None or iterm.getNet() is None:
            sys.exit("eco_ripup: pin %s/%s of the log has no net in the database" % (inst_name, term_name))
        name = iterm.getNet().getName()
        names[name] = names.get(name, 0) + 1

    taken = []
    kept = []
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            net = block.findNet(name.replace("\\", ""))
        if net is None:
            sys.exit("eco_ripup: net %s of the report is not in the database" % name)
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getNonDefaultRule() is not None:
            kept.append(name)
            continue
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            taken.append(name)

    odb.write_db(database, out_path)
    with open(report_path, "w") as report:
        report.write("%-40s %8d\n" % ("violations read", violations))
        report.write("%-40s %8d\n" % ("pins without access point", len(pins)))
        report.write("%-40s %8d\n" % ("nets named", len(names)))
        report.write("%-40s %8d\n" % ("nets unrouted", len(taken)))
        report.write("%-40s %8d\n" % ("nets kept (supply, special, rule)", len(kept)))
        for name in taken:
            report.write("  unrouted %s (%d violations)\n" % (name, names[name]))
    print("eco_ripup: %d violations, %d nets unrouted" % (violations, len(taken)))


if __name__ == "__main__":
    main()
