#!/usr/bin/env python3
# ====================================================================
# eco_close.py   items over the limits after an ECO routing
# ====================================================================

# Run as: eco_close.py LIBERTY ROUND_DIR REPORT
# Reads the check files of eco_check.tcl in ROUND_DIR, writes REPORT and
# the repair lists hold_pins.txt, load_pins.txt and antenna_pins.txt
# beside the check files, and prints the number of items over.

import glob
import os
import re
import sys

# The sign-off extraction read every net's load up to 0.90% above the
# flow's (run record 'ECO closing rounds'), so a load counts as over
# from the driver's limit divided by this factor.
LOAD_FACTOR = 1.01


def output_limits(liberty_path):
    """max_capacitance of every output pin, by (cell, pin), in fF."""
    limits = {}
    default = None
    cell = pin = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r"\s*default_max_capacitance\s*:\s*([0-9.]+)", line)
            if match:
                default = float(match.group(1)) * 1000
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*max_capacitance\s*:\s*([0-9.]+)", line)
            if match and cell and pin:
                limits[(cell, pin)] = float(match.group(1)) * 1000
    if default is None:
        sys.exit(f"FAIL: no default_max_capacitance in {liberty_path}")
    return limits, default


def main():
    liberty_path, round_dir, report_path = sys.argv[1:4]
    limits, default = output_limits(liberty_path)
    files = sorted(glob.glob(os.path.join(round_dir, "check_*.txt")))
    if not files:
        sys.exit(f"FAIL: no check files in {round_dir}")

    hold = {}
    setup = {}
    guard = {}
    loads = {}
    slews = set()
    fanouts = {}
    antennas = set()
    for path in files:
        with open(path) as check:
            for line in check:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "hold":
                    _, mode, corner, pin, slack = fields
                    key = pin.replace("\\", "")
                    if key not in hold or float(slack) < hold[key][2]:
                        hold[key] = (mode, corner, float(slack))
                elif kind in ("setup", "guard"):
                    _, mode, corner, pin, slack = fields
                    key = pin.replace("\\", "")
                    guard[key] = min(guard.get(key, float(slack)), float(slack))
                    if kind == "setup" and (key not in setup or float(slack) < setup[key][1]):
                        setup[key] = (mode, float(slack))
                elif kind == "load":
                    _, mode, corner, pin, cell, load = fields
                    port = pin.rsplit("/", 1)[1]
                    limit = limits.get((cell, port), default)
                    if float(load) * LOAD_FACTOR > limit:
                        loads[pin] = (cell, float(load), limit)
                elif kind == "slew":
                    slews.add(fields[3])
                elif kind == "fanout":
                    fanouts[fields[3]] = int(fields[4])
                elif kind == "antenna":
                    antennas.add((fields[3], fields[4]))
                else:
                    sys.exit(f"FAIL: unparsed line in {path}: {line.strip()}")

    need = float(os.environ["HOLD_CELL_SETUP_NEED"])
    lines = []
    hold_pins = []
    for pin, (mode, corner, slack) in sorted(hold.items()):
        room = guard.get(pin, need)
        action = "delay cell" if room >= need else f"left, setup slack {room:.3f} ns"
        if pin.split("/")[0] == pin:
            action = "left, port"
        if action == "delay cell":
            hold_pins.append(pin)
        lines.append(f"hold     {pin:<70} {slack:8.4f} ns  {mode} {corner}  {action}")
    for pin, (mode, slack) in sorted(setup.items()):
        lines.append(f"setup    {pin:<70} {slack:8.4f} ns  {mode} slow  sizing")
    for pin, (cell, load, limit) in sorted(loads.items()):
        lines.append(f"load     {pin:<70} {load:8.1f} fF  limit {limit:.0f} fF  {cell}  buffer")
    for pin in sorted(slews):
        lines.append(f"slew     {pin:<70} buffer")
    for pin, count in sorted(fanouts.items()):
        lines.append(f"fanout   {pin:<70} {count:8d} loads  left")
    for net, pin in sorted(antennas):
        lines.append(f"antenna  {pin:<70} net {net}  diode")

    with open(os.path.join(round_dir, "hold_pins.txt"), "w") as out:
        out.writelines(f"{pin}\n" for pin in hold_pins)
    with open(os.path.join(round_dir, "load_pins.txt"), "w") as out:
        out.writelines(f"{pin}\n" for pin in sorted(set(loads) | slews))
    with open(os.path.join(round_dir, "antenna_pins.txt"), "w") as out:
        out.writelines(f"{net} {pin}\n" for net, pin in sorted(antennas))
    with open(os.path.join(round_dir, "setup_modes.txt"), "w") as out:
        out.writelines(f"{mode}\n" for mode in sorted({mode for mode, _ in setup.values()}))
    with open(report_path, "w") as report:
        report.write(f"items under the closing margins: {len(lines)}\n")
        report.writelines(line + "\n" for line in lines)
    print(len(lines))


if __name__ == "__main__":
    main()
