# ====================================================================
# antenna_strict.py   the antenna markers of a GDS, against the limits
# ====================================================================
#
# openroad -python -no_splash -exit scripts/antenna_strict.py LYRDB REPORT DB
#
# LYRDB is the marker database that the kit's antenna deck wrote, run in
# the form of checks.mk (antenna-strict): a driver or diode protects a
# gate only from the metal that joins it, so that the metal and gates
# inside an SRAM count as the GDS has them. Each marker is one gate
# polygon at one step of the deck's cumulative rules (Ant.b on metal,
# Ant.d on vias), with the ratios as values. A gate's ratio may stand up
# to 1.1 times the rule's limit (220 against 200 on metal); a marker over
# that, or of any other rule, fails the check. DB (or -) is the final
# database, whose instances name the place of each marker.
#
# Exit 0 when every marker may stand, 1 when one fails, 2 when the
# marker database can't be read or holds a value that this script does
# not parse.

import re
import sys
import xml.etree.ElementTree as ET

STAND = 1.1
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_strict.py LYRDB REPORT DB")
    lyrdb, report_path, db_path = sys.argv[1:]
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"can't read {lyrdb}: {error}")
    limits = {}
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        fail(f"{lyrdb} has no categories or no items section")
    for category in categories.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", description.strip())
        if match:
            limits[name] = float(match.group(1))

    markers = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.find("values").iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                if not points:
                    fail(f"unparsed shape in {rule}: {text}")
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            else:
                fail(f"unparsed value in {rule}: {text}")
        if polygon is None:
            fail(f"a marker of {rule} has no shape")
        family, _, step = rule.partition("_")
        key = METAL_STEPS.get(step) if family == "Ant.b" else \
            VIA_STEPS.get(step) if family == "Ant.d" else None
        if key is not None and (key not in values or rule not in limits):
            fail(f"a marker of {rule} has no {key} value or the rule no limit")
        ratio = values[key] if key is not None else None
        limit = limits.get(rule)
        stands = ratio is not None and ratio <= STAND * limit
        markers.append((rule, step, ratio, limit, stands, polygon))

    names = {}
    if db_path != "-":
        import odb
        db = odb.dbDatabase.create()
        if odb.read_db(db, db_path) is None:
            fail(f"can't read {db_path}")
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        for marker in markers:
            x, y = (round(v * dbu) for v in marker[5])
            for inst in block.getInsts():
                box = inst.getBBox()
                if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                    names[marker[5]] = inst.getName()
                    break

    # One line for each gate polygon: its first (lowest) failing step and
    # its highest ratio over the steps of that rule.
    gates = {}
    order = list(METAL_STEPS) + list(VIA_STEPS)
    for rule, step, ratio, limit, stands, place in markers:
        family = rule.partition("_")[0]
        entry = gates.setdefault((family, place), {"steps": [], "worst": None, "limit": limit,
                                                   "stands": True})
        entry["steps"].append(step)
        if ratio is not None and (entry["worst"] is None or ratio > entry["worst"]):
            entry["worst"] = ratio
        entry["stands"] = entry["stands"] and stands
    failed = sum(1 for entry in gates.values() if not entry["stands"])
    with open(report_path, "w") as report:
        report.write(f"antenna markers of {lyrdb}: {len(markers)} on {len(gates)} gate polygons; "
                     f"a ratio may stand up to {STAND} x the rule's limit\n")
        report.write(f"gate polygons that fail: {failed}\n")
        report.write(f"{'rule':<7} {'first step':<10} {'ratio':>9} {'limit':>7} {'x um':>10} "
                     f"{'y um':>10}  verdict  instance\n")
        for (family, place), entry in sorted(gates.items(), key=lambda g: -(g[1]["worst"] or 1e9)):
            first = min(entry["steps"], key=order.index) if all(s in order for s in entry["steps"]) \
                else entry["steps"][0]
            worst = f"{entry['worst']:.1f}" if entry["worst"] is not None else "-"
            limit = f"{entry['limit']:.0f}" if entry["limit"] is not None else "-"
            verdict = "stands" if entry["stands"] else "FAIL"
            report.write(f"{family:<7} {first:<10} {worst:>9} {limit:>7} {place[0]:10.2f} "
                         f"{place[1]:10.2f}  {verdict:<7}  {names.get(place, '-')}\n")
        report.write(f"result: {'FAIL' if failed else 'PASS'}\n")
    sys.exit(1 if failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:  # any crash is an undecided check, never a pass or a plain fail
    fail(f"stopped: {error!r}")
