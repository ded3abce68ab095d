#!/usr/bin/env python3
# ====================================================================
# clock_tree.py   clock roots and balanced buffer trees
# ====================================================================

# Run as: openroad -python -exit clock_tree.py PLACED.odb OUT.odb REPORT

import math
import re
import sys

import odb

# --------------------------------------------------------------------
# Roots
# --------------------------------------------------------------------

# Each OCC and its main gate stand where the pad clock enters the core:
# clk_core on the bottom core edge left of its pad, clk_mod in the right
# channel just above the output FIFO's pin halo.
ROOT_GROUPS = {
    "clk_core": [r"u_core\.u_occ_core\..*", r"u_core\.u_gate_core\.u_cell"],
    "clk_mod": [r"u_core\.u_occ_mod\..*", r"u_core\.u_gate_mod\.u_cell"],
}
CORE_PAD = "u_pad_clk_core"
OUTPUT_FIFO = "u_core.u_out_fifo_ctrl.g_ram.u_ram.u_out_fifo"
GROUP_WIDTH = 40.0
OWNED_DEPTH = 4
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|sdl|s?lgcp)")
PIN_HALO = 40.0

# Drivers of the balanced trees, one per domain
TREE_ROOTS = {
    "clk_core": "u_core.u_occ_core.u_mux_scan.u_cell",
    "clk_mod": "u_core.u_occ_mod.u_mux_scan.u_cell",
    "clk_in": "u_core.u_mux_in.u_cell",
    "clk_ring": "u_core.u_mux_ring.u_cell",
}

# The forwarded clock leaves the pulse gate for its pad.
FORWARD_GATE = "u_core.u_occ_mod.u_gate_pulse.u_cell"

# Clock pads. The clk_mod pad lies beyond the core's right edge, about
# 1 mm of wire from its OCC, and clk_scan reaches muxes at both ends of
# the bottom edge, so each of these gets a buffer at the nearest core
# point, and loads farther than PAD_REACH from it a buffer of their own.
CLOCK_PADS = ["u_pad_clk_core", "u_pad_clk_mod", "u_pad_clk_in", "u_pad_clk_ring", "u_pad_clk_scan"]
BUFFERED_PADS = ["u_pad_clk_mod", "u_pad_clk_scan"]
CORNER_INSET = 5.0
PAD_REACH = 500.0

# --------------------------------------------------------------------
# Cells and delay model, slow corner
# --------------------------------------------------------------------

FANOUT = 8
LEAF_BUFFER = "sg13g2_buf_8"
TRUNK_BUFFER = "sg13g2_buf_16"
TRUNK_LOAD = 0.06

# intrinsic delay (ns) and load slope (ns/pF)
DELAY = {
    "sg13g2_buf_8": (0.12, 0.62),
    "sg13g2_buf_16": (0.13, 0.32),
    "sg13g2_slgcp_1": (0.29, 4.9),
    "sg13g2_mux2_2": (0.25, 3.4),
    "sg13g2_inv_1": (0.06, 5.0),
}
INPUT_CAP = {
    "sg13g2_buf_8": 0.0080,
    "sg13g2_buf_16": 0.0159,
    "sg13g2_slgcp_1": 0.0046,
    "sg13g2_inv_1": 0.0027,
}
REGISTER_CAP = 0.0030
# A gate or mux drives at most this load (pF) without a root buffer.
ROOT_LOAD = 0.015

WIRE_RES = 1.30e-3   # kohm per um, Metal2 to Metal5
WIRE_CAP = 1.50e-4   # pF per um

# Registers under one leaf buffer lie within this span (um), and the
# inputs under one upper buffer within the second. Global routing makes
# longer clock nets twice as long as their estimate.
LEAF_SPAN = 350.0
TRUNK_SPAN = 700.0
# The root drives no input farther than this (um).
ROOT_REACH = 400.0

# Wires cannot cross an SRAM upright, so no group spans one.
MACRO_HALO = 10.0
# Domains given with --around count the way round an SRAM in the delay
# model, and their lone branches and merge points keep to it. The small
# trees of clk_mod, clk_in and clk_ring came out 0.1 to 0.3 ns later with
# it, and no target of theirs gains, so only clk_core is meant for it.
ROUTED_AROUND = ()

# Merge nodes whose latencies lie within this window.
WINDOW = 0.08
# SRAM clock pins join the tree this much earlier than the flops.
SRAM_LEAD = 0.25
# A lone node that waits for the others steps this far to its root,
# through a trunk buffer.
CHAIN_STEP = 400.0

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])")


class Node:
    def __init__(self, iterm, x, y, latency, cap):
        self.iterm = iterm
        self.x = x
        self.y = y
        self.latency = latency
        self.cap = cap


class Builder:
    def __init__(self, db, block):
        self.db = db
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.count = 0
        self.summary = []
        self.keep = []
        self.macros = []
        self.around = False
        core = block.getCoreArea()
        self.core_x = (core.xMin() / self.dbu, core.xMax() / self.dbu)
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                self.macros.append((box.xMin() / self.dbu - MACRO_HALO,
                                    box.yMin() / self.dbu - MACRO_HALO,
                                    box.xMax() / self.dbu + MACRO_HALO,
                                    box.yMax() / self.dbu + MACRO_HALO))

    def pin_xy(self, iterm):
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = iterm.getInst().getLocation()
        return x / self.dbu, y / self.dbu

    def output_of(self, inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            sys.exit(f"FAIL: {inst.getName()} has {len(outputs)} outputs")
        return outputs[0]

    # ----------------------------------------------------------------
    # Buffers
    # ----------------------------------------------------------------

    def sides(self, x0, x1):
        # a macro flush with the core edge can only be passed on the other side
        return [side for side in (x0, x1) if self.core_x[0] + 1.0 < side < self.core_x[1] - 1.0]

    def detour(self, ax, ay, bx, by):
        """Extra wire of a vertical run that must pass an SRAM at its end.

        Metal5 runs across the SRAMs and Metal4 cannot, so a connection
        between points above and below one goes around its nearer free
        side. Stacked SRAMs share that side, so the largest detour counts."""
        extra = 0.0
        for x0, y0, x1, y1 in self.macros:
            if x0 < ax < x1 and x0 < bx < x1 and min(ay, by) < y0 and max(ay, by) > y1:
                sides = self.sides(x0, x1)
                if sides:
                    extra = max(extra, min(abs(ax - side) + abs(bx - side) for side in sides) - abs(ax - bx))
        return extra

    def length(self, ax, ay, bx, by):
        manhattan = abs(ax - bx) + abs(ay - by)
        return manhattan + self.detour(ax, ay, bx, by) if self.around else manhattan

    def waypoint(self, ax, ay, bx, by):
        """First corner of the route from a to b past the SRAMs in its way."""
        if not self.around:
            return bx, by
        best = None
        for x0, y0, x1, y1 in self.macros:
            if x0 < ax < x1 and x0 < bx < x1 and min(ay, by) < y0 and max(ay, by) > y1:
                for side in self.sides(x0, x1):
                    x = side - 1.0 if side == x0 else side + 1.0
                    cost = abs(ax - x) + abs(bx - x)
                    if best is None or cost < best[0]:
                        best = (cost, x, ay)
        return (best[1], best[2]) if best else (bx, by)

    def inside(self, x, y):
        return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in self.macros)

    def outside_macros(self, x, y, nodes=()):
        """Moves a point inside a macro's halo to the halo edge nearest its loads.

        Stacked SRAMs' halos overlap, so an edge inside another halo is
        not a place."""
        if not self.around:
            for x0, y0, x1, y1 in self.macros:
                if x0 < x < x1 and y0 < y < y1:
                    moves = [(x - x0, x0 - 1.0, y), (x1 - x, x1 + 1.0, y),
                             (y - y0, x, y0 - 4.0), (y1 - y, x, y1 + 1.0)]
                    _, x, y = min(moves)
            return x, y
        for x0, y0, x1, y1 in self.macros:
            if x0 < x < x1 and y0 < y < y1:
                moves = [(x0 - 1.0, y), (x1 + 1.0, y), (x, y0 - 4.0), (x, y1 + 1.0)]
                moves = [(mx, my) for mx, my in moves
                         if self.core_x[0] < mx < self.core_x[1] and not self.inside(mx, my)]
                cost = lambda move: (sum(self.length(move[0], move[1], node.x, node.y) for node in nodes)
                                     + abs(move[0] - x) + abs(move[1] - y))
                if moves:
                    x, y = min(moves, key=cost)
        return x, y

    def new_buffer(self, master_name, x, y, driver_net):
        # Legalization would move a buffer dropped on an SRAM far away.
        x, y = self.outside_macros(x, y)
        self.count += 1
        name = f"clock_tree_buffer_{self.count}"
        inst = odb.dbInst.create(self.block, self.db.findMaster(master_name), name)
        net = odb.dbNet.create(self.block, f"clock_tree_net_{self.count}")
        net.setSigType("CLOCK")
        inst.findITerm("A").connect(driver_net)
        inst.findITerm("X").connect(net)
        for supply in ("VDD", "VSS"):
            inst.findITerm(supply).connect(self.block.findNet(supply))
        inst.setLocation(int(x * self.dbu), int(y * self.dbu))
        inst.setPlacementStatus("PLACED")
        self.keep.append(inst)
        return inst, net

    def load_of(self, x, y, nodes):
        wire = sum(self.length(x, y, node.x, node.y) for node in nodes)
        return 0.7 * wire * WIRE_CAP + sum(node.cap for node in nodes)

    def arrival_below(self, x, y, nodes):
        worst = 0.0
        for node in nodes:
            length = self.length(x, y, node.x, node.y)
            wire = WIRE_RES * length * (WIRE_CAP * length / 2 + node.cap)
            worst = max(worst, wire + node.latency)
        return worst

    def buffer_group(self, net, nodes, x, y, master=None):
        if self.around:
            x, y = self.outside_macros(x, y, nodes)
        load = self.load_of(x, y, nodes)
        if master is None:
            master = TRUNK_BUFFER if load > TRUNK_LOAD else LEAF_BUFFER
        inst, out_net = self.new_buffer(master, x, y, net)
        for node in nodes:
            node.iterm.disconnect()
            node.iterm.connect(out_net)
        intrinsic, slope = DELAY[master]
        latency = intrinsic + slope * load + self.arrival_below(x, y, nodes)
        return Node(inst.findITerm("A"), x, y, latency, INPUT_CAP[master])

    # ----------------------------------------------------------------
    # Geometric groups of at most FANOUT nodes
    # ----------------------------------------------------------------

    def straddled(self, nodes):
        """A macro with nodes above and below it, which wires must go around."""
        for x0, y0, x1, y1 in self.macros:
            inside = [node for node in nodes if x0 <= node.x <= x1]
            if any(node.y > y1 for node in inside) and any(node.y < y0 for node in inside):
                return (y0 + y1) / 2
        return None

    def partition(self, nodes, groups):
        xs = [node.x for node in nodes]
        ys = [node.y for node in nodes]
        middle = self.straddled(nodes) if len(nodes) > 1 else None
        if middle is not None:
            upper = [node for node in nodes if node.y > middle]
            lower = [node for node in nodes if node.y <= middle]
            return (self.partition(upper, math.ceil(len(upper) / FANOUT))
                    + self.partition(lower, math.ceil(len(lower) / FANOUT)))
        span = max(xs) - min(xs) + max(ys) - min(ys)
        limit = TRUNK_SPAN if any(node.latency > 0 for node in nodes) else LEAF_SPAN
        if groups <= 1 and (span <= limit or len(nodes) == 1):
            return [nodes]
        groups = max(groups, 2)
        if max(xs) - min(xs) >= max(ys) - min(ys):
            nodes = sorted(nodes, key=lambda node: node.x)
        else:
            nodes = sorted(nodes, key=lambda node: node.y)
        first = groups // 2
        split = round(len(nodes) * first / groups)
        return self.partition(nodes[:split], first) + self.partition(nodes[split:], groups - first)

    # ----------------------------------------------------------------
    # Trees
    # ----------------------------------------------------------------

    def sink_node(self, iterm, domain):
        inst = iterm.getInst()
        master = inst.getMaster()
        x, y = self.pin_xy(iterm)
        if master.isBlock():
            # own buffer at the pin, so that its slew stays low
            node = Node(iterm, x, y, SRAM_LEAD, 0.0038)
            return self.buffer_group(iterm.getNet(), [node], x, y)
        name = master.getName()
        if SEQUENTIAL.match(name):
            return Node(iterm, x, y, 0.0, REGISTER_CAP)
        if name in DELAY:
            self.keep.append(inst)
            latency = self.build(inst, domain)
            return Node(iterm, x, y, latency, INPUT_CAP.get(name, 0.003))
        sys.exit(f"FAIL: clock net reaches {inst.getName()}/{iterm.getMTerm().getName()} ({name})")

    def build(self, driver, domain):
        """Builds the tree below driver and returns its input latency."""
        out = self.output_of(driver)
        net = out.getNet()
        rx, ry = self.pin_xy(out)
        sinks = [iterm for iterm in net.getITerms() if iterm != out]
        nodes = [self.sink_node(iterm, domain) for iterm in sinks]
        before = self.count

        for _ in range(100000):
            low = min(node.latency for node in nodes)
            high = max(node.latency for node in nodes)
            reach = max(self.length(rx, ry, node.x, node.y) for node in nodes)
            if len(nodes) <= FANOUT and high - low <= WINDOW and reach <= ROOT_REACH:
                break
            ready = [node for node in nodes if node.latency <= low + WINDOW]
            waiting = [node for node in nodes if node.latency > low + WINDOW]
            merged = []
            for group in self.partition(ready, math.ceil(len(ready) / FANOUT)):
                if len(group) == 1:
                    # step toward the root, so that a chain also covers the distance
                    node = group[0]
                    tx, ty = self.waypoint(node.x, node.y, rx, ry)
                    dx, dy = tx - node.x, ty - node.y
                    distance = abs(dx) + abs(dy)
                    step = min(1.0, CHAIN_STEP / distance) if distance > 0 else 0.0
                    x, y = node.x + dx * step, node.y + dy * step
                    merged.append(self.buffer_group(net, group, x, y, TRUNK_BUFFER))
                    continue
                x = sum(node.x for node in group) / len(group)
                y = sum(node.y for node in group) / len(group)
                merged.append(self.buffer_group(net, group, x, y))
            nodes = waiting + merged
        else:
            sys.exit(f"FAIL: the tree below {driver.getName()} does not converge")

        # Weak drivers get a root buffer beside them.
        master = driver.getMaster().getName()
        load = self.load_of(rx, ry, nodes)
        if load > ROOT_LOAD:
            nodes = [self.buffer_group(net, nodes, rx, ry)]
            load = self.load_of(rx, ry, nodes)
        intrinsic, slope = DELAY[master]
        latency = intrinsic + slope * load + self.arrival_below(rx, ry, nodes)
        self.summary.append((domain, net.getName(), len(sinks), self.count - before, latency))
        return latency



# --------------------------------------------------------------------
# Distribution below a main gate
# --------------------------------------------------------------------

# With --distribute, a domain is built top-down below its main gate.
# Every clock gate gets its own subtree of equal depth, the free
# registers leaf buffers, and a distribution from the main gate taps each
# of them at the level whose latency it needs, so no branch waits in a
# chain.
MAIN_GATES = {"clk_core": "u_core.u_gate_core.u_cell", "clk_mod": "u_core.u_gate_mod.u_cell"}
LEVEL_DELAY = 0.19
# The delay model reads subtrees about a fifth later than timing does at
# the tree stage.
MODEL_SCALE = 0.8
# Nets driven by the trunk and by nodes this deep are upper levels.
UPPER_DEPTH = 1
# Longest branch of a tree buffer without a repeater (um)
BRANCH_REACH = 600.0
CLOCK_GATE = "sg13g2_slgcp_1"


class Unit:
    def __init__(self, iterm, x, y, latency, cap, name):
        self.iterm = iterm
        self.x = x
        self.y = y
        self.latency = latency
        self.cap = cap
        self.name = name
        self.level = 0


def split_even(items, parts, weight=lambda item: 1.0):
    """Recursive bisection on the longer side, by weight."""
    if parts <= 1 or len(items) <= 1:
        return [items]
    xs = [item.x for item in items]
    ys = [item.y for item in items]
    key = (lambda item: item.x) if max(xs) - min(xs) >= max(ys) - min(ys) else (lambda item: item.y)
    items = sorted(items, key=key)
    first = parts // 2
    total = sum(weight(item) for item in items)
    goal = total * first / parts
    running = 0.0
    cut = 0
    for index, item in enumerate(items):
        if running + weight(item) / 2 > goal:
            break
        running += weight(item)
        cut = index + 1
    cut = min(max(cut, 1), len(items) - 1)
    return split_even(items[:cut], first, weight) + split_even(items[cut:], parts - first, weight)


class Distribution:
    def __init__(self, builder, domain):
        self.builder = builder
        self.domain = domain
        self.levels = []
        self.repeaters = 0

    def centroid(self, nodes):
        return (sum(node.x for node in nodes) / len(nodes), sum(node.y for node in nodes) / len(nodes))

    def drive(self, net, nodes, master=None, at=None):
        """One buffer at the loads' centroid (or at a given point)."""
        x, y = at if at is not None else self.centroid(nodes)
        return self.builder.buffer_group(net, self.repeated(net, nodes, x, y), x, y, master)

    def repeated(self, net, nodes, x, y):
        # a repeater halfway on a branch longer than a buffer's reach
        loads = []
        for node in nodes:
            if abs(node.x - x) + abs(node.y - y) > BRANCH_REACH:
                node = self.builder.buffer_group(net, [node], (node.x + x) / 2, (node.y + y) / 2,
                                                 TRUNK_BUFFER)
                self.repeaters += 1
            loads.append(node)
        return loads

    def balanced_tree(self, net, nodes, at=None):
        """Loads under one buffer, FANOUT to a buffer and every branch equally deep."""
        level = 0
        while len(nodes) > FANOUT:
            groups = split_even(nodes, math.ceil(len(nodes) / FANOUT))
            nodes = [self.drive(net, group) for group in groups]
            level += 1
        top = self.drive(net, nodes, TRUNK_BUFFER, at)
        return top, level + 1

    def register_leaves(self, net, registers):
        groups = split_even(registers, math.ceil(len(registers) / FANOUT))
        return [self.drive(net, group, LEAF_BUFFER) for group in groups]

    def gate_unit(self, iterm):
        """A clock gate and the tree below it, as one load of the distribution."""
        gate = iterm.getInst()
        self.builder.keep.append(gate)
        out = self.builder.output_of(gate)
        net = out.getNet()
        registers = []
        for sink in net.getITerms():
            if sink == out:
                continue
            master = sink.getInst().getMaster().getName()
            if not SEQUENTIAL.match(master):
                sys.exit(f"FAIL: {net.getName()} reaches {sink.getInst().getName()} ({master})")
            registers.append(Node(sink, *self.builder.pin_xy(sink), 0.0, REGISTER_CAP))
        gate_x, gate_y = self.builder.pin_xy(out)
        before = self.builder.count
        leaves = self.register_leaves(net, registers)
        top, depth = self.balanced_tree(net, leaves, (gate_x, gate_y))
        intrinsic, slope = DELAY[CLOCK_GATE]
        load = self.builder.load_of(gate_x, gate_y, [top])
        latency = intrinsic + slope * load + self.builder.arrival_below(gate_x, gate_y, [top])
        self.builder.summary.append((self.domain, net.getName(), len(registers),
                                     self.builder.count - before, latency))
        x, y = self.builder.pin_xy(iterm)
        return Unit(iterm, x, y, latency, INPUT_CAP[CLOCK_GATE], gate.getName())

    def build(self, main_gate):
        out = self.builder.output_of(main_gate)
        net = out.getNet()
        gx, gy = self.builder.pin_xy(out)
        before = self.builder.count

        units = []
        registers = []
        for iterm in list(net.getITerms()):
            if iterm == out:
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            x, y = self.builder.pin_xy(iterm)
            if master.isBlock():
                node = Node(iterm, x, y, SRAM_LEAD, 0.0038)
                buffer = self.builder.buffer_group(net, [node], x, y)
                units.append(Unit(buffer.iterm, x, y, buffer.latency, buffer.cap, inst.getName()))
            elif master.getName() == CLOCK_GATE:
                units.append(self.gate_unit(iterm))
            elif SEQUENTIAL.match(master.getName()):
                registers.append(Node(iterm, x, y, 0.0, REGISTER_CAP))
            else:
                sys.exit(f"FAIL: {net.getName()} reaches {inst.getName()} ({master.getName()})")
        for leaf in self.register_leaves(net, registers):
            units.append(Unit(leaf.iterm, leaf.x, leaf.y, leaf.latency, leaf.cap, "leaf"))

        # level of the tap: the latest unit hangs at the top, each level
        # down adds one buffer stage ahead of an earlier unit
        latest = max(unit.latency for unit in units)
        for unit in units:
            unit.level = max(0, round(MODEL_SCALE * (latest - unit.latency) / LEVEL_DELAY))
        top = self.node(net, units, 0)

        # trunk: a buffer beside the main gate drives the top node
        trunk = self.builder.buffer_group(net, [top], gx, gy, TRUNK_BUFFER)
        self.upper(trunk)
        intrinsic, slope = DELAY[CLOCK_GATE]
        load = self.builder.load_of(gx, gy, [trunk])
        latency = intrinsic + slope * load + self.builder.arrival_below(gx, gy, [trunk])
        self.builder.summary.append((self.domain, net.getName(), len(units),
                                     self.builder.count - before, latency))
        return latency

    def build_root(self, root, main_gate, gate_latency):
        """The OCC mux output: the main gate and a tree of the free registers.

        The free registers end early, and the leaf balance after the tree
        delays their leaves into the window."""
        out = self.builder.output_of(root)
        net = out.getNet()
        rx, ry = self.builder.pin_xy(out)
        before = self.builder.count
        nodes = []
        registers = []
        for iterm in list(net.getITerms()):
            if iterm == out:
                continue
            inst = iterm.getInst()
            x, y = self.builder.pin_xy(iterm)
            if inst == main_gate:
                nodes.append(Node(iterm, x, y, gate_latency, INPUT_CAP[CLOCK_GATE]))
            elif SEQUENTIAL.match(inst.getMaster().getName()):
                registers.append(Node(iterm, x, y, 0.0, REGISTER_CAP))
            else:
                sys.exit(f"FAIL: {net.getName()} reaches {inst.getName()} ({inst.getMaster().getName()})")
        if registers:
            top, _ = self.balanced_tree(net, self.register_leaves(net, registers))
            nodes.append(top)
        if self.builder.load_of(rx, ry, nodes) > ROOT_LOAD:
            nodes = [self.builder.buffer_group(net, nodes, rx, ry)]
        intrinsic, slope = DELAY[root.getMaster().getName()]
        load = self.builder.load_of(rx, ry, nodes)
        latency = intrinsic + slope * load + self.builder.arrival_below(rx, ry, nodes)
        self.builder.summary.append((self.domain, net.getName(), len(registers) + 1,
                                     self.builder.count - before, latency))
        return latency

    def upper(self, node):
        # the trunk and the upper levels route with the wide clock rule
        out = node.iterm.getInst().findITerm("X").getNet()
        out.rename(out.getName().replace("clock_tree_net_", "clock_trunk_net_"))

    def capacity(self, units, depth):
        # Kraft sum of the units below one buffer at this depth
        return sum(FANOUT ** -(unit.level - depth + 1) for unit in units)

    def node(self, net, units, depth):
        """One distribution buffer at this depth, over the given units."""
        # Too many units for one buffer: the unit that would end earliest
        # moves one level down, until they fit.
        while self.capacity(units, depth) > 1.0 + 1e-9:
            unit = min(units, key=lambda unit: MODEL_SCALE * unit.latency + unit.level * LEVEL_DELAY)
            unit.level = max(unit.level, depth) + 1
        direct = [unit for unit in units if unit.level <= depth]
        rest = [unit for unit in units if unit.level > depth]
        children = list(direct)
        if rest:
            slots = FANOUT - len(direct)
            demand = self.capacity(rest, depth + 1) * FANOUT ** -0
            parts = min(slots, max(1, math.ceil(demand * 1.25 - 1e-9), 1))
            parts = max(1, min(parts, len(rest)))
            weight = lambda unit: FANOUT ** -(unit.level - depth)
            for group in split_even(rest, parts, weight):
                children.append(self.node(net, group, depth + 1))
        if len(children) == 1 and depth > 0:
            return children[0]
        x, y = self.centroid(children)
        loads = [Node(child.iterm, child.x, child.y, child.latency, child.cap) for child in children]
        buffer = self.builder.buffer_group(net, self.repeated(net, loads, x, y), x, y, TRUNK_BUFFER)
        if depth <= UPPER_DEPTH:
            self.upper(buffer)
        self.levels.append((depth, len(children)))
        return Unit(buffer.iterm, buffer.x, buffer.y, buffer.latency, buffer.cap, "node")


def root_places(block, dbu):
    core = block.getCoreArea()
    pad = block.findInst(CORE_PAD)
    fifo = block.findInst(OUTPUT_FIFO)
    if pad is None or fifo is None:
        sys.exit(f"FAIL: {CORE_PAD} or {OUTPUT_FIFO} not found")
    _, pin_x, _ = pad.findITerm("p2c").getAvgXY()
    return {
        "clk_core": (pin_x / dbu - GROUP_WIDTH, core.yMin() / dbu),
        "clk_mod": (core.xMax() / dbu - GROUP_WIDTH - 5.0,
                    fifo.getBBox().yMax() / dbu + PIN_HALO + 5.0),
    }


def only_feeds(inst, members):
    # True when every load of the cell's outputs is a member
    loads = 0
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for other in iterm.getNet().getITerms():
            if other == iterm or not other.isInputSignal():
                continue
            if other.getInst().getName() not in members:
                return False
            loads += 1
        if iterm.getNet().getBTerms():
            return False
    return loads > 0


def owned_logic(cells):
    # The gates that feed only the root group (the OCC's next-state
    # logic) go with it; otherwise placement leaves them where the OCC's
    # registers were before the move, up to a millimetre from their loads.
    members = {inst.getName() for inst in cells}
    owned = []
    for _ in range(OWNED_DEPTH):
        found = []
        for inst in cells + owned:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                    continue
                for other in net.getITerms():
                    driver = other.getInst()
                    master = driver.getMaster()
                    if (not other.isOutputSignal() or driver.getName() in members
                            or master.isBlock() or master.isPad() or SEQUENTIAL.match(master.getName())
                            or driver.isDoNotTouch() or driver.getPlacementStatus() not in ("PLACED",)):
                        continue
                    if only_feeds(driver, members):
                        members.add(driver.getName())
                        found.append(driver)
        if not found:
            break
        owned.extend(found)
    return owned


def place_roots(block, dbu):
    placed = []
    places = root_places(block, dbu)
    for domain, group in ROOT_GROUPS.items():
        patterns = [re.compile(pattern + "$") for pattern in group]
        cells = [inst for inst in block.getInsts()
                 if any(pattern.match(inst.getName()) for pattern in patterns)]
        if not cells:
            sys.exit(f"FAIL: no root cells of {domain}")
        owned = owned_logic(cells)
        print(f"{domain}: {len(cells)} root cells, {len(owned)} gates that feed only them")
        # rows of cells from the pad entry upward, legalized later. The
        # owned gates come last, so the main gate keeps its place beside
        # the pad entry.
        x0, y0 = places[domain]
        x, y = x0, y0
        for inst in sorted(cells, key=lambda inst: inst.getName()) + \
                sorted(owned, key=lambda inst: inst.getName()):
            width = inst.getMaster().getWidth() / dbu
            if x + width > x0 + GROUP_WIDTH:
                x, y = x0, y + 3.78
            inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
            inst.setPlacementStatus("PLACED")
            x += width
            placed.append((domain, inst.getName()))
    return placed


def move_gates(builder):
    """Moves a clock gate past an SRAM that lies between it and most of its loads.

    Placement leaves a gate beside its enable logic, and its subtree would
    then climb round the SRAM in many branches. The main gate of clk_core
    moves so from its pad entry to the warp table's upper edge, and its
    input wire takes the one detour."""
    dbu = builder.dbu
    for inst in builder.block.getInsts():
        if inst.getMaster().getName() != CLOCK_GATE:
            continue
        out = builder.output_of(inst)
        gx, gy = builder.pin_xy(out)
        points = [builder.pin_xy(iterm) for iterm in out.getNet().getITerms() if iterm != out]
        if len(points) < 8:
            continue
        for x0, y0, x1, y1 in builder.macros:
            if not x0 < gx < x1:
                continue
            if gy < y0:
                beyond = [p for p in points if p[1] > y1]
                target = y1 + 1.0
            elif gy > y1:
                beyond = [p for p in points if p[1] < y0]
                target = y0 - 4.0
            else:
                continue
            if len(beyond) * 3 < len(points) * 2:
                continue
            x, y = inst.getLocation()
            inst.setLocation(x, int((target - (gy - y / dbu)) * dbu))
            print(f"{inst.getName()}: moved from y {gy:.1f} to {target:.1f} um, "
                  f"{len(beyond)} of {len(points)} loads beyond the SRAM")
            break


def main():
    # --roots-only: place the roots and the forwarding buffer, and leave
    # the buffer trees below the roots to the tree builder
    global roots_only
    roots_only = "--roots-only" in sys.argv
    sys.argv = [arg for arg in sys.argv if arg != "--roots-only"]
    # --distribute DOMAIN,...: domains built below their main gate
    distributed = []
    if "--distribute" in sys.argv:
        index = sys.argv.index("--distribute")
        distributed = [name for name in sys.argv[index + 1].split(",") if name]
        del sys.argv[index:index + 2]
    for domain in distributed:
        if domain not in MAIN_GATES:
            sys.exit(f"FAIL: no main gate for {domain}")
    # --around DOMAIN,...: domains routed round the SRAMs, with the clock
    # gates moved past an SRAM that stands between them and their loads
    global ROUTED_AROUND
    if "--around" in sys.argv:
        index = sys.argv.index("--around")
        ROUTED_AROUND = tuple(name for name in sys.argv[index + 1].split(",") if name)
        del sys.argv[index:index + 2]
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    placed = place_roots(block, dbu)
    builder = Builder(db, block)

    # Pad clock nets route as clocks, on the clock layers.
    core = block.getCoreArea()
    for pad_name in CLOCK_PADS:
        pad = block.findInst(pad_name)
        if pad is None or pad.findITerm("p2c").getNet() is None:
            sys.exit(f"FAIL: clock pad {pad_name} or its net not found")
        net = pad.findITerm("p2c").getNet()
        net.setSigType("CLOCK")
        if pad_name not in BUFFERED_PADS:
            continue
        pad_x, pad_y = builder.pin_xy(pad.findITerm("p2c"))
        x = min(max(pad_x, core.xMin() / dbu + CORNER_INSET), core.xMax() / dbu - CORNER_INSET)
        y = min(max(pad_y, core.yMin() / dbu + CORNER_INSET), core.yMax() / dbu - CORNER_INSET)
        loads = [Node(iterm, *builder.pin_xy(iterm), 0.0, 0.003) for iterm in net.getITerms()
                 if not iterm.getInst().getMaster().isPad()]
        near = []
        far = []
        for node in loads:
            (near if abs(node.x - x) + abs(node.y - y) <= PAD_REACH else far).append(node)
        while far:
            seed = far[0]
            group = [node for node in far if abs(node.x - seed.x) + abs(node.y - seed.y) <= PAD_REACH]
            far = [node for node in far if node not in group]
            group_x = sum(node.x for node in group) / len(group)
            group_y = sum(node.y for node in group) / len(group)
            near.append(builder.buffer_group(net, group, group_x, group_y, LEAF_BUFFER))
        builder.buffer_group(net, near, x, y, TRUNK_BUFFER)

    # Forwarded clock: a buffer carries the pulse gate out to its pad.
    gate = block.findInst(FORWARD_GATE)
    out = builder.output_of(gate)
    far = [iterm for iterm in out.getNet().getITerms()
           if iterm != out and iterm.getInst().getMaster().isPad()]
    if len(far) != 1:
        sys.exit("FAIL: forwarded clock pad not found")
    x, y = builder.pin_xy(out)
    far_node = Node(far[0], *builder.pin_xy(far[0]), 0.0, 0.01)
    builder.buffer_group(out.getNet(), [far_node], x, y)

    if ROUTED_AROUND:
        move_gates(builder)

    for domain, root in TREE_ROOTS.items():
        inst = block.findInst(root)
        if inst is None:
            sys.exit(f"FAIL: tree root {root} not found")
        builder.keep.append(inst)
        if roots_only:
            continue
        if domain in distributed:
            gate = block.findInst(MAIN_GATES[domain])
            builder.keep.append(gate)
            distribution = Distribution(builder, domain)
            distribution.build_root(inst, gate, distribution.build(gate))
            print(f"{domain}: distribution levels {sorted(set(distribution.levels))}, "
                  f"{distribution.repeaters} repeaters")
            continue
        builder.around = domain in ROUTED_AROUND
        builder.build(inst, domain)
        builder.around = False

    # Timing repair leaves the clock cells alone, not the OCC flops.
    builder.keep.append(gate)
    for inst in builder.keep:
        inst.setDoNotTouch(True)

    odb.write_db(db, sys.argv[2])

    with open(sys.argv[3], "w") as report:
        report.write(f"{'domain':<10}{'net':<72}{'sinks':>7}{'buffers':>9}{'model_ns':>10}\n")
        for domain, net, sinks, buffers, latency in builder.summary:
            report.write(f"{domain:<10}{net:<72}{sinks:7d}{buffers:9d}{latency:10.3f}\n")
        report.write(f"\nclock tree buffers: {builder.count}\n")
        report.write(f"root cells moved: {len(placed)}\n")


if __name__ == "__main__":
    main()
