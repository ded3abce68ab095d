#!/usr/bin/env python3
# ====================================================================
# rule_wire_compare.py   rule-net wires of two dumps, net by net
# ====================================================================

# Run as: rule_wire_compare.py BEFORE.dump AFTER.dump REPORT
# The dumps come from rule_wire_dump.tcl. A net differs when any shape,
# its raw encoding, its rule or its wire type differs, or when it is in
# one dump only. Exits with 1 if a net differs.

import sys


def read(path):
    nets = {}
    lines = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("net "):
                lines = nets.setdefault(line.split()[1], [])
            lines.append(line.rstrip("\n"))
    return nets


def shapes(lines):
    return sum(1 for line in lines if line.startswith(("  segment", "  rect", "  via")))


before_path, after_path, report_path = sys.argv[1:4]
before = read(before_path)
after = read(after_path)
differing = []
for name in sorted(set(before) | set(after)):
    if before.get(name) != after.get(name):
        differing.append(name)

with open(report_path, "w") as report:
    report.write(f"before {before_path}: {len(before)} nets, "
                 f"{sum(shapes(lines) for lines in before.values())} shapes\n")
    report.write(f"after  {after_path}: {len(after)} nets, "
                 f"{sum(shapes(lines) for lines in after.values())} shapes\n")
    report.write(f"nets differing: {len(differing)}\n")
    for name in differing:
        old = set(before.get(name, []))
        new = set(after.get(name, []))
        report.write(f"differs {name}: {len(old - new)} lines only before, "
                     f"{len(new - old)} only after\n")
print(f"rule nets differing: {len(differing)} of {len(set(before) | set(after))}")
sys.exit(1 if differing or not before else 0)
