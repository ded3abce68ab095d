#!/usr/bin/env python3
# ====================================================================
# eco_nets.py   nets that an ECO repair changed
# ====================================================================

# Run as: openroad -python -exit eco_nets.py spef ROUTED.odb REPAIRED.odb IN.spef OUT.spef
#         openroad -python -exit eco_nets.py unroute ROUTED.odb REPAIRED.odb OUT.odb REPORT

import sys

import odb


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def placement(inst):
    x, y = inst.getLocation()
    return inst.getMaster().getName(), x, y, inst.getOrient()


def terminals(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    pins |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
    return pins


def changed_nets(routed, repaired):
    """Signal nets of the repaired block whose routed wires no longer fit."""
    before = {inst.getName(): placement(inst) for inst in routed.getInsts()}
    changed = {inst.getName() for inst in repaired.getInsts()
               if before.get(inst.getName()) != placement(inst)}
    old_nets = {net.getName(): terminals(net) for net in routed.getNets()}
    nets = []
    for net in repaired.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        pins = terminals(net)
        if pins != old_nets.get(net.getName()) or any(inst in changed for inst, _ in pins):
            nets.append(net)
    removed = set(before) - {inst.getName() for inst in repaired.getInsts()}
    return nets, changed, removed


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------
# Extracted parasitics of the unchanged nets only
# --------------------------------------------------------------------

def filter_spef(routed, repaired, spef_in, spef_out):
    nets, _, _ = changed_nets(routed, repaired)
    dropped_names = {plain(net.getName()) for net in nets}
    name_map = {}
    dropped = kept = 0
    skipping = False
    in_map = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                skipping = name_map.get(key, plain(key)) in dropped_names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"parasitics kept for {kept} nets, dropped for {dropped} changed nets")


# --------------------------------------------------------------------
# Unroute the changed nets
# --------------------------------------------------------------------

def unroute(routed, repaired, output_path, report_path):
    nets, changed, removed = changed_nets(routed, repaired)
    unrouted = []
    for net in nets:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            unrouted.append(net.getName())
    kept = sum(1 for net in repaired.getNets() if net.getWire() is not None)
    odb.write_db(repaired.getDataBase(), output_path)

    lines = ["ECO changes against the routed layout",
             f"cells added, resized or moved  {len(changed):8d}",
             f"cells removed                  {len(removed):8d}",
             f"nets unrouted                  {len(unrouted):8d}",
             f"nets keeping their wires       {kept:8d}"]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
        for name in sorted(unrouted):
            report.write(f"unrouted {name}\n")
    print("\n".join(lines))


command = sys.argv[1]
if command == "spef":
    filter_spef(read(sys.argv[2]), read(sys.argv[3]), sys.argv[4], sys.argv[5])
elif command == "unroute":
    unroute(read(sys.argv[2]), read(sys.argv[3]), sys.argv[4], sys.argv[5])
else:
    sys.exit(f"unknown command {command}")
