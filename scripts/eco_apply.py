#!/usr/bin/env python3
# ====================================================================
# eco_apply.py   functional patch on the released database
# ====================================================================

# Run as: openroad -python -exit eco_apply.py edit IN.odb PATCH.json OUT.odb NEW_CELLS REPORT
#         openroad -python -exit eco_apply.py stitch IN.odb NEW_CELLS CHAINS_IN CHAINS_OUT OUT.odb REPORT
#
# edit copies the gates of the patch into the database, rewires the
# changed endpoints, adds the new flops on the clock, reset and scan
# enable nets of a nearby flop of the same branch, sweeps the gates left
# without loads and puts each new cell at the centre of what it
# connects to. The new cells are legalized afterwards with every other
# cell locked. stitch then puts each new flop into a scan chain, after
# the nearest flop of its clock domain, keeping the chains within one
# flop of each other.

import json
import os
import re
import sys

import odb

SCAN_FLOP = "sg13g2_sdfrbpq_1"
TAP_BUFFER = "sg13g2_buf_2"
PLACE_PASSES = 20
MAX_FANOUT = 8
# A new flop further than this from the clock leaf that it would join
# gets a leaf buffer of its own (database units, 150 um)
CLOCK_REACH = 150000
KEPT = re.compile(r"sg13g2_(s?dfrbp|dllrq|slgcp|lgcp|IOPad|fill|decap|antenna)|RM_IHPSG13|bondpad")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_gate(inst):
    return not KEPT.match(inst.getMaster().getName()) and inst.getMaster().getType() == "CORE"


# Nets whose pins change lose their wires at the end of a step, as the
# routing stage would take them off: global routing in the repair step
# cannot build a tree from a wire that misses a pin.
touched = set()


def connect(iterm, net):
    iterm.connect(net)
    touched.add(net.getName())


def disconnect(iterm):
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
    iterm.disconnect()


def unroute_touched(block):
    count = 0
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            count += 1
    return count


def outputs(inst):
    return [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]


def loads(net, ignore=()):
    return [it for it in net.getITerms() if it.isInputSignal() and it.getInst() not in ignore
            and not it.getInst().getMaster().getName().startswith("sg13g2_antenna")] + list(net.getBTerms())


# --------------------------------------------------------------------
# Edit
# --------------------------------------------------------------------

def edit(in_path, patch_path, out_path, list_path, report_path):
    database, block = read(in_path)
    patch = json.load(open(patch_path))
    report = []

    # Filler cells come back after routing.
    fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_fill_")]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    report.append(("filler cells taken out", len(fillers)))

    def master(name):
        found = database.findMaster(name)
        if found is None:
            sys.exit("eco_apply: no master %s" % name)
        return found

    def db_net(name):
        """The database net of a net name of the released netlist."""
        if name.startswith("const:"):
            return None
        net = block.findNet(escaped(name))
        if net is None:
            sys.exit("eco_apply: net %s of the released netlist is not in the database" % name)
        return net

    new_cells = []
    created = {}
    constants = {}

    # Nets of the copied gates and added flops
    def new_net(netlist_name):
        if netlist_name in created:
            return created[netlist_name]
        net = odb.dbNet_create(block, "eco1_" + escaped(netlist_name).replace("\\", "").replace("[", "_").replace("]", "_"))
        if net is None:
            sys.exit("eco_apply: net for %s exists already" % netlist_name)
        net.setSigType("SIGNAL")
        created[netlist_name] = net
        return net

    gate_outputs = {}
    for name, gate in patch["gates"].items():
        for pin, net in gate["pins"].items():
            if master(gate["type"]).findMTerm(pin).getIoType() == "OUTPUT":
                gate_outputs[net] = name
    flop_outputs = {}
    for name, flop in patch["added_flops"].items():
        flop_outputs[flop["pins"]["Q"]] = name

    def resolve(net_name, inst):
        """The database net that a pin of the patch connects to."""
        if net_name in gate_outputs:
            return new_net(net_name)
        if net_name in flop_outputs:
            net = created.get(net_name)
            if net is None:
                # A synthesized name can meet a released net's name.
                net = odb.dbNet_create(block, escaped(net_name))
                if net is None:
                    net = new_net(net_name)
                net.setSigType("SIGNAL")
                created[net_name] = net
            return net
        reused = patch["reused_nets"].get(net_name)
        if reused is None:
            sys.exit("eco_apply: net %s is neither copied nor reused" % net_name)
        if reused.startswith("const:"):
            kind = reused.split(":", 1)[1]
            tie = odb.dbInst_create(block, master(kind), "eco1_tie_%d" % len(constants))
            constants[len(constants)] = tie
            new_cells.append(tie)
            net = odb.dbNet_create(block, "eco1_tie_net_%d" % len(constants))
            net.setSigType("SIGNAL")
            connect(tie.findITerm("L_HI" if kind.endswith("tiehi") else "L_LO"), net)
            return net
        return tap(db_net(reused))

    # A released net that the patch reads gets one tap buffer beside its
    # driver, and the patch's loads hang on the buffer. The released
    # driver then sees one small load next to it, however far the new
    # loads are, and repair can buffer the tap's net freely.
    taps = {}
    tap_drivers = {}

    def tap(net):
        if net.getName() in taps:
            return taps[net.getName()]
        buffer = odb.dbInst_create(block, master(TAP_BUFFER), "eco1_tap_%d" % len(taps))
        out = odb.dbNet_create(block, "eco1_tap_net_%d" % len(taps))
        out.setSigType("SIGNAL")
        # On a net that has its full fanout already, the tap takes over
        # one released load, so that the net keeps its count.
        released = loads(net)
        connect(buffer.findITerm("A"), net)
        connect(buffer.findITerm("X"), out)
        if len(released) >= MAX_FANOUT:
            moved = [it for it in released if isinstance(it, odb.dbITerm)][0]
            disconnect(moved)
            connect(moved, out)
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        if drivers:
            tap_drivers[buffer] = drivers[0]
        elif net.getBTerms():
            tap_drivers[buffer] = None
        else:
            sys.exit("eco_apply: net %s has no driver" % net.getName())
        new_cells.append(buffer)
        taps[net.getName()] = out
        return out

    # Copied gates
    for index, (name, gate) in enumerate(sorted(patch["gates"].items())):
        inst = odb.dbInst_create(block, master(gate["type"]), "eco1_cell_%d" % index)
        new_cells.append(inst)
        for pin, net_name in sorted(gate["pins"].items()):
            connect(inst.findITerm(pin), resolve(net_name, inst))
    report.append(("gates copied", len(patch["gates"])))

    # Added flops, on the branch of a flop with the same clock and reset
    siblings_used = {}
    for name, flop in sorted(patch["added_flops"].items()):
        inst = odb.dbInst_create(block, master(SCAN_FLOP), escaped(name))
        if inst is None:
            sys.exit("eco_apply: flop %s exists already" % name)
        new_cells.append(inst)
        for pin in ("D", "Q"):
            connect(inst.findITerm(pin), resolve(flop["pins"][pin], inst))
        siblings_used[inst] = [block.findInst(escaped(n)) for n in patch["siblings"][name]
                               if n not in patch["removed_flops"]]
        if any(s is None for s in siblings_used[inst]):
            sys.exit("eco_apply: a flop beside %s is missing from the database" % name)
    report.append(("flops added", len(patch["added_flops"])))

    # Changed endpoints
    before = {}
    for name, pin, net_name in patch["changed_endpoints"]:
        inst = block.findInst(escaped(name))
        if inst is None:
            sys.exit("eco_apply: endpoint cell %s is not in the database" % name)
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            before[(name, pin)] = old
        disconnect(iterm)
        connect(iterm, resolve(net_name, inst))
    report.append(("endpoints rewired", len(patch["changed_endpoints"])))
    report.append(("tap buffers", len(taps)))

    # A removed flop leaves its scan chain: the path to its scan successor
    # (the next flop's SCD, a lockup latch or a scan-out gate), hold
    # buffers included, is moved onto the removed flop's own scan input.
    def scan_pin(iterm):
        name = iterm.getInst().getName()
        return (iterm.getMTerm().getName() == "SCD" or name.startswith("scan_lockup_")
                or name.startswith("scan_out_gate_"))

    def reaches_scan_pin(iterm, depth=0):
        if scan_pin(iterm):
            return True
        inst = iterm.getInst()
        if depth > 8 or not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return False
        return any(reaches_scan_pin(load, depth + 1) for out in outputs(inst)
                   for load in out.getNet().getITerms() if load.isInputSignal())

    removed_names = {escaped(name) for name in patch["removed_flops"]}

    def driver_of(net):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        return drivers[0].getInst() if drivers else None

    def scan_source(net):
        """The scan net ahead of a run of removed flops and their hold buffers."""
        inst = driver_of(net)
        if inst is None:
            return net
        if inst.getName() in removed_names:
            return scan_source(inst.findITerm("SCD").getNet())
        if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            inputs = [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
            if len(inputs) == 1:
                found = scan_source(inputs[0])
                if found is not inputs[0]:
                    return found
        return net

    bypassed = 0
    for name in patch["removed_flops"]:
        inst = block.findInst(escaped(name))
        if inst is None:
            sys.exit("eco_apply: removed flop %s is not in the database" % name)
        source = scan_source(inst.findITerm("SCD").getNet())
        q_net = inst.findITerm("Q").getNet()
        successors = [it for it in q_net.getITerms()
                      if it.isInputSignal() and it.getInst().getName() not in removed_names and reaches_scan_pin(it)]
        if len(successors) > 1:
            sys.exit("eco_apply: removed flop %s has %d scan successors" % (name, len(successors)))
        for successor in successors:
            disconnect(successor)
            connect(successor, source)
            bypassed += 1
    report.append(("removed flops taken out of their chains", bypassed))

    for name in patch["removed_flops"]:
        inst = block.findInst(escaped(name))
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.isInputSignal():
                before[(name, iterm.getMTerm().getName())] = iterm.getNet()
        odb.dbInst_destroy(inst)
    report.append(("flops removed", len(patch["removed_flops"])))

    # Sweep the gates and buffers left without loads. Nets go by name,
    # since a swept net is destroyed while it may still be listed.
    work = [net.getName() for net in before.values()]
    for name in patch["dead_gates"]:
        inst = block.findInst(escaped(name))
        if inst is not None:
            work.extend(it.getNet().getName() for it in outputs(inst))
    swept = []
    new_set = set(new_cells)
    while work:
        # A clock leaf whose flops were all removed goes too: the router
        # stops on a net with only its driver (DRT-0222).
        net = block.findNet(work.pop())
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if loads(net):
            continue
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            continue
        inst = drivers[0].getInst()
        if inst in new_set or not is_gate(inst):
            continue
        if any(loads(it.getNet()) for it in outputs(inst)):
            continue
        inputs = [it.getNet().getName() for it in inst.getITerms()
                  if it.isInputSignal() and it.getNet() is not None]
        for out in outputs(inst):
            for diode in [it.getInst() for it in out.getNet().getITerms()
                          if it.getInst().getMaster().getName().startswith("sg13g2_antenna")]:
                swept.append((diode.getName(), diode.getMaster().getName()))
                odb.dbInst_destroy(diode)
        swept.append((inst.getName(), inst.getMaster().getName()))
        out_nets = [it.getNet() for it in outputs(inst)]
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
        for out in out_nets:
            if not out.getITerms() and not out.getBTerms():
                out.setDoNotTouch(False)
                odb.dbNet_destroy(out)
        work.extend(inputs)
    report.append(("cells swept", len(swept)))

    # First places: the centre of the connected cells that stand already
    placed = {}
    for inst in block.getInsts():
        if inst not in new_set and inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM", "COVER"):
            placed[inst] = centre(inst)
    for buffer, driver in tap_drivers.items():
        if driver is not None:
            placed[buffer] = centre(driver)
    # A copied gate goes to the centre of its loads, so that each cone
    # gathers at the endpoints that it feeds, and the taps carry the
    # distance from the released drivers. The places spread back from
    # the endpoints one level of gates a pass. A new flop takes the
    # centre of all that it connects to and of the flops of its branch.
    def side_points(inst, outputs_only):
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if outputs_only and not iterm.isOutputSignal():
                continue
            for other in net.getITerms():
                if other.getInst() is not inst and other.getInst() in placed:
                    if not outputs_only or other.isInputSignal():
                        points.append(placed[other.getInst()])
        return points

    for _ in range(PLACE_PASSES):
        for inst in new_cells:
            if inst in tap_drivers and tap_drivers[inst] is not None:
                continue
            if inst in siblings_used:
                points = side_points(inst, False) + [centre(s) for s in siblings_used[inst][:8]]
            else:
                points = side_points(inst, True)
            if points:
                placed[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in new_cells:
        if inst not in placed:
            points = side_points(inst, False)
            if points:
                placed[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    # Keep-outs over the clock wires on Metal1 and Metal2, and their
    # vias, for the legalization of the new cells. Those wires stay
    # fixed through the routing, and a new cell pin under one cannot be
    # reached (two shorts with a clock net at one o21ai in a first trial).
    # eco1_place.tcl takes them out again.
    keep_outs = 0
    margin = 200
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                layer = box.getTechLayer()
                if layer is None:
                    via = box.getTechVia()
                    layer = via.getBottomLayer() if via is not None else None
                if layer is None or layer.getName() not in ("Metal1", "Metal2"):
                    continue
                blockage = odb.dbBlockage_create(block, box.xMin() - margin, box.yMin() - margin,
                                                 box.xMax() + margin, box.yMax() + margin)
                odb.dbIntProperty_create(blockage, "eco1_keep_out", 1)
                keep_outs += 1
    report.append(("keep-outs over clock wires", keep_outs))

    for inst in new_cells:
        if inst not in placed:
            sys.exit("eco_apply: %s connects to nothing placed" % inst.getName())
        x, y = placed[inst]
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")

    # Clock, reset and scan enable of each added flop from the nearest
    # flop on the same branch
    # A net of the clock, reset or scan enable tree takes at most
    # MAX_FANOUT sinks (the cells' fanout limit). The new flop joins the
    # nearest flop whose clock net has room. Every reset and scan enable
    # net is full, so that flop's pin moves onto a new buffer on its net,
    # which drives both flops.
    # Where the leaf buffer of that net stands further than CLOCK_REACH
    # from the new flop (every near leaf net full), the flop takes a new
    # leaf buffer beside it, of the same cell as the nearest flop's leaf
    # buffer and on that buffer's input net, if that net has room: on the
    # first routing of revision 2, queue flops joined leaf nets whose
    # buffers stood 2 mm away (833 ps of clock-pin slew). A new leaf
    # buffer then serves the next new flops within reach, up to the
    # fanout limit.
    splits = 0
    new_leaves = []

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def leaf_driver(net):
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        return drivers[0] if drivers else None

    for inst, siblings in siblings_used.items():
        x, y = placed[inst]
        room = [s for s in siblings if len(loads(s.findITerm("CLK").getNet())) < MAX_FANOUT]
        if not room:
            sys.exit("eco_apply: every clock net of the branch of %s is full" % inst.getName())
        nearest = min(room, key=lambda s: abs(centre(s)[0] - x) + abs(centre(s)[1] - y))
        clock_net = nearest.findITerm("CLK").getNet()
        driver = leaf_driver(clock_net)
        if driver is not None and distance(centre(driver), (x, y)) > CLOCK_REACH:
            # the leaf buffers of the branch, nearest first, each with the
            # net that drives it
            leaves = []
            for sibling in sorted(siblings, key=lambda s: distance(centre(s), (x, y))):
                leaf = leaf_driver(sibling.findITerm("CLK").getNet())
                if leaf is None or leaf.findITerm("A") is None or leaf.findITerm("A").getNet() is None:
                    continue
                if all(leaf is not other for other, _ in leaves):
                    leaves.append((leaf, leaf.findITerm("A").getNet()))
            sources = {net.getName() for _, net in leaves}
            own = [net for buffer, net, source in new_leaves
                   if source.getName() in sources
                   and len(loads(net)) < MAX_FANOUT and distance(placed[buffer], (x, y)) <= CLOCK_REACH]
            roomy = [(leaf, net) for leaf, net in leaves if len(loads(net)) < MAX_FANOUT]
            if own:
                clock_net = own[0]
            elif roomy:
                leaf, parent = roomy[0]
                index = len(new_leaves)
                buffer = odb.dbInst_create(block, leaf.getMaster(), "eco1_clock_leaf_%d" % index)
                out = odb.dbNet_create(block, "eco1_clock_leaf_net_%d" % index)
                out.setSigType("CLOCK")
                connect(buffer.findITerm("A"), parent)
                connect(buffer.findITerm("X"), out)
                buffer.setLocation(x - buffer.getMaster().getWidth() // 2, y)
                buffer.setPlacementStatus("PLACED")
                placed[buffer] = (x, y)
                new_cells.append(buffer)
                new_leaves.append((buffer, out, parent))
                clock_net = out
        connect(inst.findITerm("CLK"), clock_net)
        # A split hangs only on a released net, so that each reset or scan
        # enable pin stays one split buffer from the released tree: where
        # new flops stood together, each split had hung on the one before,
        # up to eight buffers in series (recovery -1.156 ns in capture and
        # shift, run record 'Functional ECO 1: revision 2 on the released
        # database', section 6.7). A full split net sends the flop to the
        # nearest flop of its branch whose net has room, or whose net is a
        # released one to split.
        by_distance = sorted(siblings, key=lambda s: distance(centre(s), (x, y)))

        def split_net(net):
            drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
            return any(d.getName().startswith("eco1_tap_split_") for d in drivers)

        for pin in ("RESET_B", "SCE"):
            anchor = nearest
            net = anchor.findITerm(pin).getNet()
            if len(loads(net)) >= MAX_FANOUT and split_net(net):
                for sibling in by_distance:
                    other = sibling.findITerm(pin).getNet()
                    if len(loads(other)) < MAX_FANOUT or not split_net(other):
                        anchor, net = sibling, other
                        break
                else:
                    sys.exit("eco_apply: no %s net of the branch of %s can take a split" % (pin, inst.getName()))
            if len(loads(net)) < MAX_FANOUT:
                connect(inst.findITerm(pin), net)
                continue
            buffer = odb.dbInst_create(block, master(TAP_BUFFER), "eco1_tap_split_%d" % splits)
            out = odb.dbNet_create(block, "eco1_tap_split_net_%d" % splits)
            out.setSigType("SIGNAL")
            connect(buffer.findITerm("A"), net)
            connect(buffer.findITerm("X"), out)
            disconnect(anchor.findITerm(pin))
            connect(anchor.findITerm(pin), out)
            connect(inst.findITerm(pin), out)
            bx, by = centre(anchor)
            buffer.setLocation(bx - buffer.getMaster().getWidth() // 2, by)
            buffer.setPlacementStatus("PLACED")
            new_cells.append(buffer)
            splits += 1
        report.append(("branch of " + inst.getName(), nearest.getName()))
    report.append(("reset and scan enable nets split", splits))
    report.append(("clock leaf buffers added", len(new_leaves)))

    report.append(("nets unrouted", unroute_touched(block)))
    odb.write_db(database, out_path)
    with open(list_path, "w") as handle:
        for inst in new_cells:
            handle.write(inst.getName() + "\n")
    with open(report_path, "w") as handle:
        for label, value in report:
            handle.write("%-40s %s\n" % (label, value))
        handle.write("\nswept cells\n")
        for name, kind in swept:
            handle.write("  %s %s\n" % (name, kind))
    print(open(report_path).read().split("\nswept cells")[0])

    # The cells that the frozen placement and clock tree may lack or
    # gain: the swept cells (their antenna diodes aside, which placement
    # does not count), the added flops and the added clock leaf buffers
    removed = sorted([name.replace("\\", "") for name, kind in swept if not kind.startswith("sg13g2_antenna")]
                     + list(patch["removed_flops"]))
    added = sorted(list(patch["added_flops"]) + [buffer.getName() for buffer, _, _ in new_leaves])
    with open(os.path.join(os.path.dirname(report_path), "frozen_except.toml"), "w") as handle:
        handle.write("# Written by scripts/eco_apply.py (make eco1): the flops that revision 2\n")
        handle.write("# adds and removes, the clock leaf buffers that it adds for far flops,\n")
        handle.write("# and the cells that its patch leaves without loads.\n\n")
        handle.write("[frozen]\n")
        handle.write("except = [\n")
        for name in added + removed:
            handle.write('  "%s",\n' % name)
        handle.write("]\n")


# --------------------------------------------------------------------
# Scan stitching
# --------------------------------------------------------------------

def stitch(in_path, list_path, chains_in, chains_out, out_path, report_path):
    database, block = read(in_path)
    chains = json.load(open(chains_in))
    new_names = [line.strip() for line in open(list_path) if line.strip()]
    flops = [block.findInst(n) for n in new_names if block.findInst(n).getMaster().getName() == SCAN_FLOP]
    lines = []

    def domain_of(inst):
        """Clock domain of a flop: that of a chain flop on the same clock net,
        or, behind a leaf buffer that the edit added, on a leaf net beside it."""
        net = inst.findITerm("CLK").getNet()
        nets = [net]
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        if drivers and drivers[0].getName().startswith("eco1_clock_leaf_"):
            for it in drivers[0].findITerm("A").getNet().getITerms():
                if it.isInputSignal():
                    nets += [o.getNet() for o in it.getInst().getITerms()
                             if o.isOutputSignal() and o.getNet() is not None]
        for candidate in nets:
            for it in candidate.getITerms():
                other = it.getInst()
                if other is inst:
                    continue
                for chain in chains["chains"]:
                    for element in chain["elements"]:
                        if element["name"] == other.getName():
                            return element["domain"], element["edge"]
        sys.exit("eco_apply: no chain flop shares the clock of %s" % inst.getName())

    # Flops that the edit removed leave the chain descriptions.
    for chain in chains["chains"]:
        kept = []
        for element in chain["elements"]:
            if element["kind"] == "flop" and block.findInst(element["name"]) is None:
                chain["length"] -= 1
                chain["shift_cycles"] -= 1
                for entry in chain["domains"]:
                    if entry["domain"] == element["domain"]:
                        entry["flops"] -= 1
                lines.append("%-50s left chain %d" % (element["name"], chain["index"]))
                continue
            kept.append(element)
        chain["elements"] = kept
        flop_names = [e["name"] for e in kept if e["kind"] == "flop"]
        chain["first"] = flop_names[0]
        chain["last"] = flop_names[-1]

    # The nearest place in each chain: after a flop of the same domain
    # whose successor is of that domain too
    places = {}
    for chain in chains["chains"]:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                places[element["name"]] = centre(block.findInst(element["name"]))
    best = {}
    for inst in flops:
        domain, edge = domain_of(inst)
        x, y = centre(inst)
        for chain in chains["chains"]:
            elements = chain["elements"]
            for position, element in enumerate(elements[:-1]):
                after = elements[position + 1]
                if element["kind"] != "flop" or after["kind"] != "flop":
                    continue
                if element["domain"] != domain or after["domain"] != domain:
                    continue
                ox, oy = places[element["name"]]
                distance = abs(ox - x) + abs(oy - y)
                key = (inst.getName(), chain["index"])
                if key not in best or distance < best[key][0]:
                    best[key] = (distance, element["name"], domain, edge)

    # A flop whose domain stands in one chain alone goes there. Runs of
    # clk_core flops then move from a chain over its balanced length to
    # chains under it, and the other new flops fill the rest, each to its
    # nearest chain with room, the shortest distances first.
    candidates = {}
    for (name, index) in best:
        candidates.setdefault(name, []).append(index)
    lengths = {chain["index"]: chain["length"] for chain in chains["chains"]}
    assigned = {}
    load = dict(lengths)
    for inst in flops:
        options = candidates.get(inst.getName(), [])
        if not options:
            sys.exit("eco_apply: no place of its domain in any chain for %s" % inst.getName())
        if len(options) == 1:
            assigned[inst.getName()] = options[0]
            load[options[0]] += 1
    total = sum(lengths.values()) + len(flops)
    order = sorted(load, key=lambda index: -load[index])
    target = {}
    for rank, index in enumerate(order):
        target[index] = total // len(order) + (1 if rank < total % len(order) else 0)

    moves = []
    deficits = {index: target[index] - load[index] for index in load if load[index] < target[index]}
    for index in order:
        excess = load[index] - target[index]
        for receiver in sorted(deficits, key=lambda j: -deficits[j]):
            if excess <= 0:
                break
            count = min(excess, deficits[receiver])
            if count > 0:
                moves.append((index, receiver, count))
                deficits[receiver] -= count
                load[index] -= count
                load[receiver] += count
                excess -= count

    room = {index: target[index] - load[index] for index in load}
    for (name, index), (distance, _, _, _) in sorted(best.items(), key=lambda item: item[1][0]):
        if name in assigned or room[index] <= 0:
            continue
        assigned[name] = index
        room[index] -= 1
    if len(assigned) != len(flops):
        sys.exit("eco_apply: no balanced place in the chains for the new flops")
    choice = (None, [assigned[inst.getName()] for inst in flops])

    # Scan links: the pin on a flop's Q net where the path to the next
    # element's scan pin starts, hold buffers included
    def scan_input(inst):
        if inst.getName().startswith("scan_lockup_"):
            return inst.findITerm("D")
        return inst.findITerm("SCD")

    def leads_to(iterm, goal, depth=0):
        if iterm == goal:
            return True
        inst = iterm.getInst()
        if depth > 8 or not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            return False
        return any(leads_to(load, goal, depth + 1) for out in outputs(inst)
                   for load in out.getNet().getITerms() if load.isInputSignal())

    def link_start(source, goal_inst):
        """The pin to move for the scan link from source to goal_inst: the
        start of the buffers that serve that link alone. A buffer that
        also drives functional loads stays on its net."""
        goal = scan_input(goal_inst)
        move = goal
        exclusive = True
        pin = goal
        for _ in range(16):
            net = pin.getNet()
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            if inst.getName() == source.getName():
                return move
            inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
            if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) or len(inputs) != 1:
                break
            if exclusive and len(loads(net)) == 1:
                move = inputs[0]
            else:
                exclusive = False
            pin = inputs[0]
        sys.exit("eco_apply: no scan link from %s to %s" % (source.getName(), goal_inst.getName()))

    def core_run_ends(elements, position, count):
        """A run of count clk_core flops at position, with clk_core flops on both sides."""
        run = elements[position - 1:position + count + 1]
        return len(run) == count + 2 and all(e["kind"] == "flop" and e["domain"] == "clk_core" for e in run)

    by_index = {chain["index"]: chain for chain in chains["chains"]}
    for giver, receiver, count in moves:
        source = by_index[giver]["elements"]
        target_elements = by_index[receiver]["elements"]
        found = None
        for position in range(1, len(source) - count):
            if not core_run_ends(source, position, count):
                continue
            first = places[source[position]["name"]]
            last = places[source[position + count - 1]["name"]]
            for slot in range(len(target_elements) - 1):
                before, after = target_elements[slot], target_elements[slot + 1]
                if not (before["kind"] == after["kind"] == "flop" and before["domain"] == after["domain"] == "clk_core"):
                    continue
                cost = (abs(places[before["name"]][0] - first[0]) + abs(places[before["name"]][1] - first[1])
                        + abs(places[after["name"]][0] - last[0]) + abs(places[after["name"]][1] - last[1]))
                if found is None or cost < found[0]:
                    found = (cost, position, slot)
        if found is None:
            sys.exit("eco_apply: no run of %d clk_core flops to move from chain %d" % (count, giver))
        cost, position, slot = found
        run = source[position:position + count]
        head = block.findInst(source[position - 1]["name"])
        tail_next = block.findInst(source[position + count]["name"])
        first = block.findInst(run[0]["name"])
        last = block.findInst(run[-1]["name"])
        before = block.findInst(target_elements[slot]["name"])
        after = block.findInst(target_elements[slot + 1]["name"])
        into_run = link_start(head, first)
        out_of_run = link_start(last, tail_next)
        into_after = link_start(before, after)
        head_net = head.findITerm("Q").getNet()
        disconnect(out_of_run)
        connect(out_of_run, head_net)
        disconnect(into_run)
        connect(into_run, before.findITerm("Q").getNet())
        disconnect(into_after)
        connect(into_after, last.findITerm("Q").getNet())
        del source[position:position + count]
        target_elements[slot + 1:slot + 1] = run
        for chain, sign in ((by_index[giver], -1), (by_index[receiver], 1)):
            chain["length"] += sign * count
            chain["shift_cycles"] += sign * count
            for entry in chain["domains"]:
                if entry["domain"] == "clk_core":
                    entry["flops"] += sign * count
        lines.append("%d clk_core flops moved from chain %d after %s to chain %d after %s (%.1f um of new links)"
                     % (count, giver, head.getName(), receiver, before.getName(), cost / 1000))

    for inst, index in zip(flops, choice[1]):
        distance, previous, domain, edge = best[(inst.getName(), index)]
        chain = [c for c in chains["chains"] if c["index"] == index][0]
        position = [e["name"] for e in chain["elements"]].index(previous)
        after = block.findInst(chain["elements"][position + 1]["name"])
        scan_in = after.findITerm("SCD")
        net = scan_in.getNet()
        disconnect(scan_in)
        connect(inst.findITerm("SCD"), net)
        connect(scan_in, inst.findITerm("Q").getNet())
        chain["elements"].insert(position + 1, {"name": inst.getName(), "kind": "flop", "domain": domain, "edge": edge})
        chain["length"] += 1
        chain["shift_cycles"] += 1
        for entry in chain["domains"]:
            if entry["domain"] == domain:
                entry["flops"] += 1
        lines.append("%-50s chain %d after %s (%.1f um)" % (inst.getName(), index, previous, distance / 1000))

    lengths = [chain["length"] for chain in chains["chains"]]
    lines.append("chain lengths " + " ".join(str(n) for n in lengths))
    if max(lengths) - min(lengths) > 1:
        lines.append("FAIL: chains differ by %d flops" % (max(lengths) - min(lengths)))
    chains["database"] = out_path
    lines.append("nets unrouted %d" % unroute_touched(block))
    odb.write_db(database, out_path)
    json.dump(chains, open(chains_out, "w"), indent=2)
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if max(lengths) - min(lengths) > 1:
        sys.exit(1)


if __name__ == "__main__":
    if sys.argv[1] == "edit":
        edit(*sys.argv[2:7])
    elif sys.argv[1] == "stitch":
        stitch(*sys.argv[2:8])
    else:
        sys.exit("eco_apply: unknown step %s" % sys.argv[1])
