#!/usr/bin/env python3
"""Spare-cell assignment of the PEAK change on a routed layout, made before any routing.

Reads the routed DEF (places), its netlist (connections) and the slow Liberty (cell functions and drive), and maps
the change onto free spare cells: 16 capture flip-flops of the window maximum with their load enable, the decode of
0x040, and a merge of each PEAK bit into the read value of the register side, with repeaters wherever a net would
exceed the slew limit. Each function gets a named spare of a fitting kind, nearest first, with the estimated wire
length of the net that it drives. Writes the assignment (CSV), the edit list that flow/peak_reconnect.tcl applies,
and the ECO's goals.
"""
import argparse
import csv
import heapq
import json
import math
import random
import re
import sys
from collections import defaultdict

MASK = (1 << 64) - 1
SUPPLY = ("VPWR", "VGND", "VPB", "VNB")
OUTPUTS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK")
PREFIX = "sky130_fd_sc_hd__"
SEQUENTIAL = ("sdf", "sdl", "df", "dl", "conb", "lpflow")

# wire capacitance per um of an estimated route and the share of each driver's load limit that an estimate may use
# (set by --wire-ff-per-um and --margin)
WIRE_FF_PER_UM = 0.14
MARGIN = 1.0
SLEW_LIMIT_NS = 0.75


# netlist, places and Liberty

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins))
        cells[def_name(name)] = (cell, {pin: def_name(net) for pin, net in connections.items() if net})
    return cells


def def_name(name):
    # the netlist's escaped names as the DEF writes them
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_places(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)[1]
    places = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            places[words[1]] = (int(place[1]) / units, int(place[2]) / units)
    return places


class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.functions = {}
        self.capacitance = {}
        self.drive = {}

    def block(self, cell):
        start = self.text.index('cell ("%s")' % cell)
        end = self.text.find("\n    cell (", start + 10)
        return self.text[start:end if end > 0 else len(self.text)]

    def function(self, cell, pin):
        if cell not in self.functions:
            found = {}
            for match in re.finditer(r'pin \("(\w+)"\) \{(.*?)\n        \}', self.block(cell), re.S):
                expression = re.search(r'function\s*:\s*"([^"]*)"', match[2])
                if expression and 'direction : "output"' in match[2]:
                    text = re.sub(r"!\s*(\w+)", r"(M^\1)", expression[1])
                    text = text.replace("!(", "M^(")
                    found[match[1]] = compile(text, cell, "eval")
            self.functions[cell] = found
        return self.functions[cell][pin]

    def pin_cap(self, cell, pin):
        key = (cell, pin)
        if key not in self.capacitance:
            block = self.block(cell)
            match = re.search(r'pin \("%s"\) \{.*?\n\s*capacitance\s*:\s*([\d.]+)' % pin, block, re.S)
            self.capacitance[key] = float(match[1]) * 1000 if match else 3.0
        return self.capacitance[key]

    def load_limit(self, cell, pin):
        """Load in fF at which the output's rise transition reaches the slew limit, for a 0.3 ns input."""
        key = (cell, pin)
        if key not in self.drive:
            block = self.block(cell)
            start = block.index('pin ("%s")' % pin)
            table = block[block.index("rise_transition", start):][:4000]
            slews = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', table)[1].split(",")]
            loads = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', table)[1].split(",")]
            rows = [[float(v) for v in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\);", table, re.S)[1])]
            row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - 0.3))]
            limit = loads[-1]
            for low, high, slew_low, slew_high in zip(loads, loads[1:], row, row[1:]):
                if slew_low <= SLEW_LIMIT_NS <= slew_high:
                    limit = low + (SLEW_LIMIT_NS - slew_low) / (slew_high - slew_low) * (high - low)
                    break
            self.drive[key] = limit * 1000
        return self.drive[key]


class Design:
    def __init__(self, netlist, places, liberty):
        self.cells = netlist
        self.places = places
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if pin in SUPPLY:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def place(self, name):
        return self.places[name]

    def net_points(self, net):
        points = [self.place(name) for name, _ in self.loads.get(net, []) if name in self.places]
        if net in self.driver and self.driver[net][0] in self.places:
            points.append(self.place(self.driver[net][0]))
        return points

    def net_load(self, net):
        """Estimated load of an existing net in fF: its pins and its half-perimeter wire."""
        points = self.net_points(net)
        pins = sum(self.liberty.pin_cap(self.cells[name][0], pin) for name, pin in self.loads.get(net, []))
        if not points:
            return pins
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return pins + WIRE_FF_PER_UM * ((max(xs) - min(xs)) + (max(ys) - min(ys)))

    def budget(self, net):
        """Wire length in um that a new branch of an existing net may add."""
        name, pin = self.driver[net]
        spare = MARGIN * self.liberty.load_limit(self.cells[name][0], pin) - self.net_load(net) - 4.5
        return max(0.0, spare / WIRE_FF_PER_UM)

    def box(self, net):
        points = self.net_points(net)
        return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
                max(p[1] for p in points))

    def q(self, instance):
        return self.cells[instance][1]["Q"]


def distance(a, b):
    if len(a) == 4:
        # from a box, the nearest point of an existing net's pins
        return max(a[0] - b[0], 0, b[0] - a[2]) + max(a[1] - b[1], 0, b[1] - a[3])
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# cone evaluation for the read merge

def evaluate(design, net, values, override, memo):
    if net in memo:
        return memo[net]
    if net in values:
        return values[net]
    source = design.driver.get(net)
    if source is None:
        memo[net] = random.getrandbits(64)
        return memo[net]
    name, pin = source
    cell, pins = design.cells[name]
    if cell == PREFIX + "conb_1":
        memo[net] = MASK if pin == "HI" else 0
        return memo[net]
    if any(cell.startswith(PREFIX + kind) for kind in SEQUENTIAL) or not cell.startswith(PREFIX):
        memo[net] = random.getrandbits(64)
        return memo[net]
    env = {"M": MASK}
    for input_pin, input_net in pins.items():
        if input_pin in SUPPLY or input_pin in OUTPUTS:
            continue
        env[input_pin] = override.get((name, input_pin), None)
        if env[input_pin] is None:
            env[input_pin] = evaluate(design, input_net, values, override, memo)
    memo[net] = eval(design.liberty.function(cell, pin), env) & MASK
    return memo[net]


# spare cells

KIND = {"inv_2": "inv", "nand2_2": "nand2", "nor2_2": "nor2", "a21oi_2": "a21oi", "o21ai_2": "o21ai",
        "mux2_2": "mux2", "dfxtp_1": "ff", "conb_1": "tie"}
OUTPUT_PIN = {"inv": "Y", "nand2": "Y", "nor2": "Y", "a21oi": "Y", "o21ai": "Y", "mux2": "X", "ff": "Q"}
# pins that a cell used as a repeater takes from the signal; the rest stay tied low
REPEATER = {"inv": (["A"], True), "nand2": (["A", "B"], True), "nor2": (["A"], True), "a21oi": (["B1"], True),
            "o21ai": (["A1", "B1"], True), "mux2": (["A0"], False)}


class Spare:
    def __init__(self, name, cell, place, tie_net):
        self.name = name
        self.cell = cell
        self.kind = KIND[cell[len(PREFIX):]]
        self.place = place
        self.group = int(re.match(r"spare_\w+?_g(\d+)_", name)[1])
        self.domain = re.match(r"spare_(clk_\w+?)_g", name)[1]
        self.tie_net = tie_net
        self.used = None

    def reach(self, liberty, extra_ff=0.0):
        pin = OUTPUT_PIN[self.kind]
        limit = MARGIN * liberty.load_limit(self.cell, pin) - extra_ff
        return max(0.0, limit / WIRE_FF_PER_UM)


class Assignment:
    def __init__(self, design, spares, liberty):
        self.design = design
        self.spares = spares
        self.liberty = liberty
        self.rows = []
        self.connections = []
        self.new_nets = []
        self.moved_pins = []
        self.touched = set()
        self.counter = 0
        self.complements = {}
        self.crowded = set()
        self.stretch = 1.0
        self.root_spent = defaultdict(float)
        self.stretched = []

    def new_net(self, label):
        self.counter += 1
        name = "peak_%s_%d" % (label, self.counter)
        self.new_nets.append(name)
        return name

    def free(self, kinds, near, limit=1e9, avoid=()):
        options = [s for s in self.spares if s.used is None and s.kind in kinds and s.group not in avoid
                   and distance(s.place, near) <= limit]
        return sorted(options, key=lambda s: (distance(s.place, near), s.name))

    def use(self, spare, function, inputs, output, length):
        if spare.used not in (None, "pending"):
            raise SystemExit("assignment: %s is taken twice, for %s and %s" % (spare.name, spare.used, function))
        spare.used = function
        for pin, net in inputs.items():
            self.connections.append((spare.name, pin, net))
            self.touched.add(net)
        if output is not None:
            self.connections.append((spare.name, OUTPUT_PIN[spare.kind], output))
            self.touched.add(output)
        self.touched.add(spare.tie_net)
        self.rows.append({"function": function, "spare": spare.name, "kind": spare.cell, "group": spare.group,
                          "x_um": "%.1f" % spare.place[0], "y_um": "%.1f" % spare.place[1],
                          "inputs": " ".join("%s=%s" % item for item in sorted(inputs.items())),
                          "output": output or "", "length_um": "%.0f" % length})

    def move_pin(self, instance, pin, net):
        old = self.design.cells[instance][1][pin]
        self.moved_pins.append((instance, pin, old, net))
        self.touched.add(old)
        self.touched.add(net)

    # a signal from a driver to a point, through repeaters where the driver's reach is short of it; the result's
    # polarity is given as a parity of inversions

    def route(self, label, net, start, reach, target, finish, want=None, scarce=(), parity0=0):
        for stretch in (1.0, 1.2, 1.4, 1.7, 2.0, 2.5, 3.0, 4.0):
            result = self.try_route(label, net, start, reach, target, finish, want, scarce, parity0, stretch)
            if result is not None:
                if stretch > 1.0:
                    print("assignment: %s needs %.1f times the estimated reach" % (label, stretch))
                    self.stretched.append((label, stretch))
                return result
        raise SystemExit("assignment: no chain of free spare cells takes %s from %s to %s"
                         % (label, fmt(start), fmt(target)))

    def try_route(self, label, net, start, reach, target, finish, want, scarce, parity0, stretch):
        """Cheapest chain of repeaters from (net, start, reach) to within `finish` um of target, each driver's
        reach stretched by `stretch`; want asks for the parity at the end (0 true, 1 inverted, None either).

        Returns the last net, its parity and its driver's place, or None where no chain exists.
        """
        nodes = [s for s in self.spares if s.used is None and s.kind in REPEATER]
        best = {}
        queue = [(0.0, parity0, id(None), None, start, reach * stretch)]
        previous = {}
        serial = 0
        found = None

        def path_of(key):
            # the spare cells on the best path to a search state, so that no chain passes a cell twice
            names = set()
            while key[0] != "source":
                names.add(key[0])
                key = previous[key][1]
            return names
        while queue:
            cost, parity, _, node, point, node_reach = heapq.heappop(queue)
            key = (node.name if node else "source", parity)
            if key in best:
                continue
            best[key] = cost
            if distance(point, target) <= min(node_reach, finish) and (want is None or want == parity):
                found = key
                break
            for spare in nodes:
                step = distance(point, spare.place)
                if step > node_reach or (spare.name, 0) in best or (spare.name, 1) in best or spare.name in path_of(key):
                    continue
                pins, inverting = REPEATER[spare.kind]
                new_parity = parity ^ int(inverting)
                extra = 4.5 * (len(pins) - 1)
                penalty = (6.0 if spare.kind in scarce else 0.0) + (30.0 if spare.group in self.crowded else 0.0)
                new_cost = cost + 10.0 + penalty + step / 100.0
                serial += 1
                state = (spare.name, new_parity)
                if state in best:
                    continue
                previous.setdefault(state, (cost, key, spare))
                if previous[state][0] > cost:
                    previous[state] = (cost, key, spare)
                heapq.heappush(queue, (new_cost, new_parity, serial, spare, spare.place,
                                       spare.reach(self.liberty, extra) * stretch))
        if found is None:
            return None
        chain = []
        key = found
        while key[0] != "source":
            _, back, spare = previous[key]
            chain.append((spare, key[1]))
            key = back
        chain.reverse()
        current = net
        point = start
        for index, (spare, parity) in enumerate(chain):
            pins, _ = REPEATER[spare.kind]
            output = self.new_net(label)
            next_point = chain[index + 1][0].place if index + 1 < len(chain) else target
            self.use(spare, "repeater of %s" % label, {pin: current for pin in pins}, output,
                     distance(spare.place, next_point))
            current = output
            point = spare.place
        return current, (chain[-1][1] if chain else parity0), point

    def exits(self, sources, zone_groups):
        """Vertex-disjoint first repeaters that take every source out of the crowded groups, by maximum flow.

        sources: list of (label, net, point, reach). A source has left when it reaches a strong cell, or any cell
        outside zone_groups. Returns {label: [spare, ...]}, in order from the source.
        """
        cells = [s for s in self.spares if s.used is None and s.kind in REPEATER]
        strong = {s.name for s in cells if s.kind in ("inv", "nand2", "mux2")}
        nodes = ["source"] + ["s:" + item[0] for item in sources] \
            + [side + c.name for c in cells for side in ("in:", "out:")] + ["sink"]
        capacity = defaultdict(int)
        edges = defaultdict(set)

        def link(a, b, amount=1):
            capacity[(a, b)] += amount
            edges[a].add(b)
            edges[b].add(a)
        by_name = {c.name: c for c in cells}
        for label, net, point, reach in sources:
            link("source", "s:" + label)
            for c in cells:
                if distance(point, c.place) <= reach:
                    link("s:" + label, "in:" + c.name)
        for c in cells:
            link("in:" + c.name, "out:" + c.name)
            if c.name in strong or c.group not in zone_groups:
                link("out:" + c.name, "sink")
                continue
            pins, _ = REPEATER[c.kind]
            reach = c.reach(self.liberty, 4.5 * (len(pins) - 1))
            for d in cells:
                if d is not c and distance(c.place, d.place) <= reach:
                    link("out:" + c.name, "in:" + d.name)
        flow = defaultdict(int)
        total = 0
        while True:
            parent = {"source": None}
            queue = ["source"]
            while queue and "sink" not in parent:
                node = queue.pop(0)
                for following in sorted(edges[node]):
                    if following not in parent and capacity[(node, following)] - flow[(node, following)] > 0:
                        parent[following] = node
                        queue.append(following)
            if "sink" not in parent:
                break
            node = "sink"
            while parent[node] is not None:
                flow[(parent[node], node)] += 1
                flow[(node, parent[node])] -= 1
                node = parent[node]
            total += 1
        paths = {}
        for label, net, point, reach in sources:
            node = "s:" + label
            path = []
            while node != "sink":
                following = next((b for b in sorted(edges[node]) if flow[(node, b)] > 0 and capacity[(node, b)] > 0),
                                 None)
                if following is None:
                    break
                flow[(node, following)] -= 1
                if following.startswith("in:"):
                    path.append(by_name[following[3:]])
                node = following
            if node == "sink":
                paths[label] = path
        if total < len(sources):
            missing = [item[0] for item in sources if item[0] not in paths]
            print("assignment: only %d of %d PEAK bits can leave the peak unit through free spare cells within the "
                  "slew limit (%s left)" % (total, len(sources), " ".join(missing)))
            return None
        return paths

    def follow(self, label, net, spares_in_order):
        """Wires a source through the given repeaters; returns the last net, its parity and its driver."""
        current = net
        parity = 0
        for index, spare in enumerate(spares_in_order):
            pins, inverting = REPEATER[spare.kind]
            output = self.new_net(label)
            length = distance(spare.place, spares_in_order[index + 1].place) if index + 1 < len(spares_in_order) else 0.0
            self.use(spare, "repeater of %s" % label, {pin: current for pin in pins}, output, length)
            current = output
            parity ^= int(inverting)
        return current, parity, spares_in_order[-1]


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def combinational(design, name):
    cell = design.cells[name][0]
    return cell.startswith(PREFIX) and not any(cell.startswith(PREFIX + kind) for kind in SEQUENTIAL)


def forward_nets(design, starts, depth):
    """Nets reached from the given nets through at most `depth` combinational cells."""
    found = set(starts)
    frontier = list(starts)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, pin in design.loads.get(net, []):
                if not combinational(design, name) or name.startswith("spare_"):
                    continue
                for output_pin, output in design.cells[name][1].items():
                    if output_pin in OUTPUTS and output not in found:
                        found.add(output)
                        following.append(output)
        frontier = following
    return found


def strongest(design, nets):
    return max(nets, key=lambda net: (design.budget(net), net))


def find_by_function(design, leaves, function, depth, label):
    """The strongest net equal to function(leaf values), and the strongest equal to its complement."""
    candidates = forward_nets(design, leaves, depth)
    equal, complement = [], []
    rounds = [{leaf: random.getrandbits(64) for leaf in leaves} for _ in range(4)]
    for net in candidates:
        if net not in design.driver or net in leaves:
            continue
        same = inverse = True
        for values in rounds:
            value = evaluate(design, net, dict(values), {}, {})
            target = function(values)
            same = same and value == target
            inverse = inverse and value == target ^ MASK
        if same:
            equal.append(net)
        if inverse:
            complement.append(net)
    if not equal and not complement:
        raise SystemExit("assignment: no net found for %s" % label)
    find_by_function.found = (equal, complement)
    return (strongest(design, equal) if equal else None), (strongest(design, complement) if complement else None)


def find_read_n(design, side, state, write, address):
    def register_read(v):
        return v[state[0]] & (v[state[1]] ^ MASK) & (v[state[2]] ^ MASK) & (v[write] ^ MASK) \
            & (v[address[9]] ^ MASK) & (v[address[8]] ^ MASK)
    leaves = state + [write, address[8], address[9]]
    _, read_n = find_by_function(design, leaves, register_read, 5, "the register read")
    if read_n is None:
        raise SystemExit("assignment: no net carries the complement of the register read")
    print("assignment: register read, complement, on %s" % read_n)
    return read_n


def find_enable(design, peak):
    state = [design.q(peak + "state\\[%d\\]$_DFFE_PP0P_" % k) for k in range(3)]

    def load(v):
        return v[state[2]] & (v[state[1]] ^ MASK) & (v[state[0]] ^ MASK)
    enable, enable_n = find_by_function(design, state, load, 6, "the peak unit's LOAD state")
    if enable is None or enable_n is None:
        raise SystemExit("assignment: the LOAD state is not on nets of both polarities")
    print("assignment: load enable on %s, its complement on %s" % (enable, enable_n))
    equal, complement = find_by_function.found
    find_enable.all = (equal, complement)
    return enable, enable_n


def merge_point(design, side, bit, state, write, address, read_n):
    """The pin at which PEAK bit `bit` joins the read value, and the net that the merge takes there."""
    register = side + "held_read_data\\[%d\\]$_DFFE_PP_" % bit
    data = design.cells[register][1]["D"]
    cell_name, _ = design.driver[data]
    cell, pins = design.cells[cell_name]
    candidates = [(register, "D", data)] + [(cell_name, pin, net) for pin, net in pins.items()
                                             if pin not in SUPPLY and pin not in OUTPUTS]

    def peak_read():
        values = {state[0]: MASK, state[1]: 0, state[2]: 0, write: 0}
        for k in range(10):
            values[address[k]] = MASK if k == 4 else 0
        return values
    def leaves(memo):
        return {n: v for n, v in memo.items() if n not in design.driver or not combinational(design, design.driver[n][0])}

    # A pin takes the bit where, under a PEAK read, the read value follows the pin alone: rising with it (same, the
    # merge is X | t, X being low under such a read) or falling with it (inverted, X & !t, X high). Each trial holds
    # the read and draws every other input at random, 64 at a time.
    options = []
    for instance, pin, net in candidates:
        same = inverse = True
        for _ in range(16):
            memo = {}
            values = peak_read()
            if evaluate(design, data, values, {}, memo) != 0:
                raise SystemExit("assignment: bit %d of the read value is not 0 under a PEAK read" % bit)
            x = evaluate(design, net, values, {}, memo)
            if instance == register:
                low, high = 0, MASK
            else:
                low = evaluate(design, data, values, {(instance, pin): 0}, leaves(memo))
                high = evaluate(design, data, values, {(instance, pin): MASK}, leaves(memo))
            same = same and low == 0 and high == MASK and x == 0
            inverse = inverse and low == MASK and high == 0 and x == MASK
        if not (same or inverse):
            continue
        # the changed pin gives the bit itself under a PEAK read
        good = True
        for _ in range(16):
            memo = {}
            values = peak_read()
            evaluate(design, data, values, {}, memo)
            x = evaluate(design, net, values, {}, memo)
            bit_value = random.getrandbits(64)
            changed = (x | bit_value) if same else (x & (bit_value ^ MASK))
            if instance == register:
                result = changed
            else:
                result = evaluate(design, data, values, {(instance, pin): changed}, leaves(memo))
            if result != bit_value:
                good = False
                break
        if not good:
            continue
        # the merge may take the net from further up a chain of buffers and inverters, where it is strongest
        relation = "same" if same else "inverted"
        chain = [(net, relation)]
        current = net
        while current in design.driver:
            name, _ = design.driver[current]
            kind = design.cells[name][0][len(PREFIX):]
            if not re.match(r"(buf|clkbuf|inv|clkinv)_\d+$", kind) or name.startswith("spare_"):
                break
            current = design.cells[name][1]["A"]
            if kind.startswith(("inv", "clkinv")):
                relation = "inverted" if relation == "same" else "same"
            chain.append((current, relation))
        for source, source_relation in chain:
            options.append({"instance": instance, "pin": pin, "net": source, "relation": source_relation,
                            "budget": design.budget(source),
                            "driver_cell": design.cells[design.driver[source][0]][0][len(PREFIX):]})
    if not options:
        raise SystemExit("assignment: no pin of the read value of bit %d takes a merge" % bit)
    return options


def complement(work, net):
    """A shared inverted copy of an existing net, for the merges that take it."""
    if net not in work.complements:
        at = work.design.place(work.design.driver[net][0])
        spare = work.free(["inv"], at)[0]
        work.complements[net] = work.new_net("complement")
        work.use(spare, "complement of %s" % net, {"A": net}, work.complements[net], 100.0)
    return work.complements[net]


def tree_length(points):
    """Length of a rectilinear spanning tree over the points (Prim), an estimate of a net's wire."""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        best_index, best_step = 0, None
        for index, point in enumerate(rest):
            step = min(distance(point, other) for other in inside)
            if best_step is None or step < best_step:
                best_index, best_step = index, step
        total += best_step
        inside.append(rest.pop(best_index))
    return total


def reach_left(work, root):
    return root[3] - work.root_spent[root[1]]


def fan_out(work, placeholder, roots, label):
    """Replaces a placeholder net by a tree of inverters from one of the roots.

    roots: {parity: (net, point, reach)}, parity 1 for a root that is the complement of the wanted signal. Pins are
    joined into clusters that one inverter drives within its reach, level by level, until a root of the right
    parity drives the level; a level that no longer joins is driven from the root by chains of repeaters.
    """
    places = {s.name: s.place for s in work.spares}
    level = [(places[c[0]], [index]) for index, c in enumerate(work.connections) if c[2] == placeholder]
    if not level:
        return
    parity = 0
    cells = 0
    inverter_reach = min(s.reach(work.liberty, 0.0) for s in work.spares if s.kind == "inv")
    for depth in range(8):
        for root_parity, net, at, reach in roots:
            points = [at] + [point for point, _ in level]
            need = tree_length(points) + 4.5 * len(level) / WIRE_FF_PER_UM
            if root_parity == parity and need <= reach - work.root_spent[net]:
                work.root_spent[net] += need
                for _, members in level:
                    for index in members:
                        work.connections[index] = (work.connections[index][0], work.connections[index][1], net)
                print("assignment: %s tree of %d inverters in %d levels from %s" % (label, cells, depth, net))
                return
        # join the nearest clusters while one inverter at their centre still drives them
        clusters = [[item] for item in level]
        while True:
            best_pair = None
            for i in range(len(clusters)):
                for j in range(i + 1, len(clusters)):
                    merged = clusters[i] + clusters[j]
                    if len(merged) > 8:
                        continue
                    centre = centroid([point for point, _ in merged])
                    need = tree_length([centre] + [point for point, _ in merged]) + 4.5 * len(merged) / WIRE_FF_PER_UM
                    if need <= 0.8 * inverter_reach and (best_pair is None or need < best_pair[0]):
                        best_pair = (need, i, j)
            if best_pair is None:
                break
            _, i, j = best_pair
            clusters[i] = clusters[i] + clusters[j]
            del clusters[j]
        if len(clusters) == len(level) and len(level) <= 6:
            # the rest are too far apart for one inverter: each takes a chain from a root
            for point, members in level:
                root_parity, net, at, reach = min(roots, key=lambda item: (distance(item[2], point)
                                                                             - (reach_left(work, item) or -1e9)))
                share = reach_left(work, (root_parity, net, at, reach)) / len(level)
                end_net, _, _ = work.route(label, net, at, share, point, 1e9, want=parity ^ root_parity)
                for index in members:
                    work.connections[index] = (work.connections[index][0], work.connections[index][1], end_net)
            print("assignment: %s tree of %d inverters in %d levels, with %d chains from its roots"
                  % (label, cells, depth, len(level)))
            return
        following = []
        for members in clusters:
            at = centroid([point for point, _ in members])
            options = work.free(["inv", "nand2"], at)
            if not options:
                raise SystemExit("assignment: no inverter for the %s tree near %s" % (label, fmt(at)))
            spare = options[0]
            branch = work.new_net(label)
            pins_in, _ = REPEATER[spare.kind]
            span = tree_length([spare.place] + [point for point, _ in members])
            work.use(spare, "%s tree" % label, {p: placeholder for p in pins_in}, branch, span)
            for _, indices in members:
                for index in indices:
                    work.connections[index] = (work.connections[index][0], work.connections[index][1], branch)
            inputs = [index for index, c in enumerate(work.connections) if c[0] == spare.name and c[2] == placeholder]
            following.append((spare.place, inputs))
            cells += 1
        level = following
        parity ^= 1
    raise SystemExit("assignment: the %s tree does not close" % label)


def write_outputs(work, arguments):
    design = work.design
    with open(arguments.assignment, "w", newline="") as handle:
        handle.write("# spare-cell assignment of the PEAK change, written by flow/peak_assign.py from %s\n"
                     % arguments.def_file)
        fields = ["function", "spare", "kind", "group", "x_um", "y_um", "inputs", "output", "length_um"]
        writer = csv.DictWriter(handle, fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(work.rows)
    with open(arguments.edits, "w") as handle:
        for net in work.new_nets:
            handle.write("net %s\n" % net)
        for instance, pin, net in work.connections:
            handle.write("connect %s %s %s\n" % (instance, pin, net))
        for instance, pin, old, net in work.moved_pins:
            handle.write("connect %s %s %s\n" % (instance, pin, net))
    existing = {net for net in work.touched if net not in work.new_nets}
    length = sum(float(row["length_um"]) for row in work.rows)
    goals = {"cells_added": 0, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0,
             "spare_cells_used": len(work.rows), "new_nets": len(work.new_nets),
             "existing_nets_changed": len(existing), "nets_rerouted": len(work.new_nets) + len(existing),
             "moved_pins": len(work.moved_pins), "estimated_wire_um": round(length)}
    json.dump(goals, open(arguments.goals, "w"), indent=1)
    kinds = defaultdict(int)
    for row in work.rows:
        kinds[row["kind"][len(PREFIX):]] += 1
    print("assignment: %d spare cells used (%s), %d new nets, %d existing nets changed, %d pins moved, "
          "about %.0f um of new wire" % (len(work.rows), ", ".join("%s %d" % k for k in sorted(kinds.items())),
                                         len(work.new_nets), len(existing), len(work.moved_pins), length))


def fmt(point):
    return "(%.0f, %.0f)" % point


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--goals", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wire-ff-per-um", type=float, default=0.14)
    parser.add_argument("--margin", type=float, default=1.0)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    global WIRE_FF_PER_UM, MARGIN
    WIRE_FF_PER_UM = arguments.wire_ff_per_um
    MARGIN = arguments.margin

    liberty = Liberty(arguments.liberty)
    design = Design(read_netlist(arguments.netlist), read_places(arguments.def_file), liberty)
    spares = []
    for name, (cell, pins) in design.cells.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        tie_net = pins.get("A") or pins.get("A0") or pins.get("D")
        spares.append(Spare(name, cell, design.place(name), tie_net))
    if not spares:
        raise SystemExit("assignment: no spare cells in %s" % arguments.netlist)
    work = Assignment(design, spares, liberty)
    print("assignment: %d spare cells, %d free" % (len(spares), sum(s.used is None for s in spares)))

    peak = "u_corr_peak."
    side = "u_ahb_regs.u_register_side."
    best = [design.q(peak + "best\\[%d\\]$_DFFE_PP_" % (bit + 1)) for bit in range(16)]
    mean = [design.q(peak + "mean_held\\[%d\\]$_DFFE_PP_" % (bit + 1)) for bit in range(16)]
    best_place = [design.place(peak + "best\\[%d\\]$_DFFE_PP_" % (bit + 1)) for bit in range(16)]
    mean_place = [design.place(peak + "mean_held\\[%d\\]$_DFFE_PP_" % (bit + 1)) for bit in range(16)]

    # the read merge: for each PEAK bit a pin of the cell that drives the read-data register's D, and the net there
    # with which the bit is merged (same: X | t with X low under a PEAK read; inverted: X & !t with X high)
    state = [design.q(side + "state\\[%d\\]$_DFFE_PP0P_" % k) for k in range(3)]
    write = design.q(side + "command_write$_DFFE_PP_")
    address = [design.q(side + "command_address\\[%d\\]$_DFFE_PP_" % k) for k in range(10)]
    read_n = find_read_n(design, side, state, write, address)
    # the pins and nets at which each bit can join the read value
    candidates = [merge_point(design, side, bit, state, write, address, read_n) for bit in range(32)]

    # decode of a register read at 0x040
    decode_at = centroid([design.place(design.driver[net][0]) for net in address[:8]])
    decode = {}
    plan = [("n1", "nor2", {"A": address[7], "B": address[6]}), ("n2", "nor2", {"A": address[5], "B": address[3]}),
            ("n3", "nor2", {"A": address[2], "B": address[1]}), ("n4", "nor2", {"A": address[0], "B": read_n}),
            ("m1", "nand2", {"A": "n1", "B": "n2"}), ("m2", "nand2", {"A": "n3", "B": "n4"}),
            ("k", "nor2", {"A": "m1", "B": "m2"}), ("read_peak_n", "nand2", {"A": address[4], "B": "k"}),
            ("read_peak", "inv", {"A": "read_peak_n"})]
    for label, kind, inputs in plan:
        spare = work.free([kind], decode_at)[0]
        decode[label] = work.new_net("decode_" + label)
        spare.used = "pending"
        decode[label + "_cell"] = spare
    for label, kind, inputs in plan:
        spare = decode[label + "_cell"]
        nets = {pin: decode.get(net, net) for pin, net in inputs.items()}
        spare.used = None
        work.use(spare, "decode %s" % label, nets, decode[label], 30.0)
    read_peak_n = decode["read_peak_n"]
    read_peak_n_at = decode["read_peak_n_cell"].place

    # capture flip-flops on the ungated clk_smp net, nearest the window maximum but outside the groups whose cells
    # take the 32 PEAK bits out of the peak unit
    source_at = centroid(best_place + mean_place)
    exit_groups = {s.group for s in spares if distance(s.place, source_at) <= 260.0}
    # the groups next north of them take the weak first repeaters of those bits on
    exit_groups |= {s.group for s in spares if distance(s.place, source_at) <= 370.0 and s.kind == "ff"}
    work.crowded = exit_groups
    capture_at = (source_at[0], source_at[1] + 400.0)
    flops = [s for s in work.free(["ff"], capture_at, limit=450.0) if s.domain == "clk_smp"
             and s.group not in exit_groups]
    capture = []
    for bit in range(16):
        chosen = None
        for flop in flops:
            if flop.used is not None:
                continue
            group = [s for s in spares if s.group == flop.group and s.used is None]
            kinds = {s.kind for s in group}
            if "nor2" in kinds and "a21oi" in kinds:
                chosen = (flop, "t3", [next(s for s in group if s.kind == "nor2"),
                                        next(s for s in group if s.kind == "a21oi")])
            elif "nand2" in kinds and "o21ai" in kinds:
                chosen = (flop, "t4", [next(s for s in group if s.kind == "nand2"),
                                        next(s for s in group if s.kind == "o21ai")])
            if chosen:
                break
        if chosen is None:
            raise SystemExit("assignment: no capture flip-flop with load-enable cells for bit %d" % bit)
        flop, template, cells = chosen
        for spare in [flop] + cells:
            spare.used = "pending"
        capture.append({"bit": bit, "flop": flop, "template": template, "cells": cells})
    print("assignment: exit groups %s, capture groups %s" % (sorted(exit_groups),
                                                              sorted({c["flop"].group for c in capture})))

    # each bit joins at the pin whose net has a free merge cell nearest within its estimate: a 2:1 multiplexer, else
    # an AOI21 or OAI21, else two NAND2 (same relation only); a net shared by several merges spends its estimate on
    # each of them
    spent = defaultdict(float)
    merges = []
    merge_cells = []
    for bit in range(32):
        best_choice = None
        for point in candidates[bit]:
            same = point["relation"] == "same"
            x_at = design.place(design.driver[point["net"]][0])
            moved_off = design.cells[point["instance"]][1][point["pin"]] == point["net"]
            left = point["budget"] - spent[point["net"]]
            for template in (["mux2"], ["a21oi"] if same else ["o21ai"], ["o21ai"] if same else ["a21oi"],
                             ["nand2", "nand2"] if same else []):
                if not template:
                    continue
                cells = []
                for kind in template:
                    options = [o for o in work.free([kind], x_at, limit=1000.0) if o not in cells]
                    if not options:
                        break
                    cells.append(options[0])
                if len(cells) != len(template):
                    continue
                reach_needed = distance(x_at, cells[0].place) + (0.0 if moved_off else 10.0)
                cost = (max(0.0, reach_needed - left), len(template), reach_needed)
                if best_choice is None or cost < best_choice[0]:
                    best_choice = (cost, point, template, cells, reach_needed)
        if best_choice is None:
            raise SystemExit("assignment: no merge cell for bit %d" % bit)
        cost, point, template, cells, reach_needed = best_choice
        spent[point["net"]] += reach_needed
        for spare in cells:
            spare.used = "pending"
        if cost[0] > 0:
            print("assignment: bit %d taps %s %.0f um beyond its estimate" % (bit, point["net"], cost[0]))
        merges.append(point)
        merge_cells.append({"bit": bit, "kind": "+".join(template), "cells": cells, "at": cells[0].place,
                            "point": point})
    for bit, point in enumerate(merges):
        print("assignment: bit %d merges at %s/%s with %s (%s, driven by %s)"
              % (bit, point["instance"], point["pin"], point["net"], point["relation"], point["driver_cell"]))

    # load enables: the peak unit's own enable of the mean register and its complement
    enable, enable_n = find_enable(design, peak)

    # first repeaters of the 32 bits out of the peak unit, which only a few groups reach within the slew limit
    sources = [("max%d" % bit, best[bit], design.box(best[bit]), design.budget(best[bit])) for bit in range(16)] \
        + [("peak%d" % (16 + bit), mean[bit], design.box(mean[bit]), design.budget(mean[bit])) for bit in range(16)]
    # where the estimate leaves some bits inside, the reach of the peak unit's own registers is stretched step by
    # step until every bit leaves; each stretch is a slew beyond the limit that only more spare cells would avoid
    stretch = 1.0
    while True:
        first_repeaters = work.exits([(label, net, box, reach * stretch) for label, net, box, reach in sources],
                                     exit_groups)
        if first_repeaters is not None:
            break
        stretch += 0.1
        if stretch > 4.0:
            raise SystemExit("assignment: the PEAK bits cannot leave the peak unit")
    work.stretch = stretch
    print("assignment: the peak unit's registers drive their first repeaters at %.1f times the estimated reach"
          % stretch)
    reserved = {spare.name for path in first_repeaters.values() for spare in path}
    for spare in spares:
        if spare.name in reserved:
            spare.used = "pending"
    print("assignment: every PEAK bit leaves the peak unit, through %d first repeaters" % len(reserved))

    # the 32 bits to their merges, in the polarity that each merge takes
    def leave(label, net, start, reach):
        path = first_repeaters.get(label, [])
        for spare in path:
            spare.used = None
        if not path:
            return net, start, reach, 0
        net, parity, last = work.follow(label, net, path)
        pins, _ = REPEATER[last.kind]
        return net, last.place, last.reach(liberty, 4.5 * (len(pins) - 1)), parity

    def to_merge(bit, net, start, reach):
        merge = merge_cells[bit]
        net, start, reach, parity0 = leave("peak%d" % bit, net, start, reach)
        same = merge["point"]["relation"] == "same"
        # true bit for: mux2 of a same net, a21oi, nand2; inverted for: mux2 of an inverted net, o21ai
        if merge["kind"] == "mux2":
            want = 0 if same else 1
        elif merge["kind"] == "o21ai":
            want = 1
        else:
            want = 0
        for spare in merge["cells"]:
            spare.used = None
        end_net, parity, end_at = work.route("peak%d" % bit, net, start, reach, merge["at"], 1e9, want=want,
                                             parity0=parity0)
        for spare in merge["cells"]:
            spare.used = "pending"
        merge["p"] = end_net


    # the mean field first, since its 16 bits leave the peak unit through the same few groups as the maximum's
    for bit in sorted(range(16), key=lambda b: -distance(mean_place[b], merge_cells[16 + b]["at"])):
        to_merge(16 + bit, mean[bit], design.box(mean[bit]), design.budget(mean[bit]))

    # capture: the window maximum's bit arrives inverted (SN) through its chain out of the peak unit
    for item in capture:
        bit = item["bit"]
        flop = item["flop"]
        first, second = item["cells"]
        q = "peak_maximum_%d" % bit
        work.new_nets.append(q)
        data = work.new_net("capture_d")
        feedback = work.new_net("capture_hold")
        for spare in [flop, first, second]:
            spare.used = None
        net, start, reach, parity0 = leave("max%d" % bit, best[bit], design.box(best[bit]), design.budget(best[bit]))
        for spare in [flop, first, second]:
            spare.used = "pending"
        sn_net, parity, _ = work.route("max%d" % bit, net, start, reach, second.place, 1e9, want=1,
                                       parity0=parity0)
        if item["template"] == "t3":
            work.use(first, "hold of PEAK[%d]" % bit, {"A": "@enable", "B": q}, feedback, 10.0)
            work.use(second, "load of PEAK[%d]" % bit, {"A1": "@enable", "A2": sn_net, "B1": feedback}, data, 10.0)
        else:
            work.use(first, "hold of PEAK[%d]" % bit, {"A": "@enable_n", "B": q}, feedback, 10.0)
            work.use(second, "load of PEAK[%d]" % bit, {"A1": "@enable_n", "A2": sn_net, "B1": feedback}, data,
                     10.0)
        work.use(flop, "PEAK[%d] (u_corr_peak.peak_maximum[%d])" % (bit, bit), {"D": data}, q,
                 distance(flop.place, second.place))
        item["q"] = q

    for item in sorted(capture, key=lambda item: -distance(item["flop"].place, merge_cells[item["bit"]]["at"])):
        to_merge(item["bit"], item["q"], item["flop"].place, item["flop"].reach(liberty, 2 * 4.5 + 10 * WIRE_FF_PER_UM))

    # merge cells, wired; an output that comes out inverted, or too far from its pin, goes on through repeaters
    for merge in merge_cells:
        point = merge["point"]
        bit = merge["bit"]
        same = point["relation"] == "same"
        pin_at = design.place(point["instance"])
        for spare in merge["cells"]:
            spare.used = None
        out = work.new_net("merge")
        if merge["kind"] == "mux2":
            spare = merge["cells"][0]
            work.use(spare, "merge of PEAK bit %d" % bit, {"A0": point["net"], "A1": merge["p"], "S": "@read_peak"},
                     out, 0.0)
            inverted = 0
        elif merge["kind"] == "a21oi":
            spare = merge["cells"][0]
            if same:
                # !((read & bit) | X), the complement of X | t
                work.use(spare, "merge of PEAK bit %d" % bit,
                         {"A1": "@read_peak", "A2": merge["p"], "B1": point["net"]}, out, 0.0)
                inverted = 1
            else:
                # !((read & bit) | !X) = X & !t
                work.use(spare, "merge of PEAK bit %d" % bit,
                         {"A1": "@read_peak", "A2": merge["p"], "B1": complement(work, point["net"])}, out, 0.0)
                inverted = 0
        elif merge["kind"] == "o21ai":
            spare = merge["cells"][0]
            if same:
                # !((!read | !bit) & !X) = t | X
                work.use(spare, "merge of PEAK bit %d" % bit,
                         {"A1": "@read_peak_n", "A2": merge["p"], "B1": complement(work, point["net"])}, out, 0.0)
                inverted = 0
            else:
                # !((!read | !bit) & X), the complement of X & !t
                work.use(spare, "merge of PEAK bit %d" % bit,
                         {"A1": "@read_peak_n", "A2": merge["p"], "B1": point["net"]}, out, 0.0)
                inverted = 1
        else:
            first, spare = merge["cells"]
            low = work.new_net("merge_n")
            work.use(first, "merge of PEAK bit %d" % bit, {"A": "@read_peak", "B": merge["p"]}, low,
                     distance(first.place, spare.place))
            work.use(spare, "merge output of PEAK bit %d" % bit, {"A": low, "B": complement(work, point["net"])},
                     out, 0.0)
            inverted = 0
        final, _, last_at = work.route("merge%d" % bit, out, spare.place, spare.reach(liberty, 4.5), pin_at, 1e9,
                                       want=inverted)
        row = next(r for r in work.rows if r["spare"] == spare.name)
        row["length_um"] = "%.0f" % distance(spare.place, pin_at if final == out else spare.place)
        work.move_pin(point["instance"], point["pin"], final)


    # trees for the enables and the read select
    def roots(parity_of_equal):
        equal, complement = find_enable.all
        found = []
        for parity, nets in ((parity_of_equal, equal), (1 - parity_of_equal, complement)):
            for net in nets:
                if design.budget(net) > 50.0:
                    found.append((parity, net, design.place(design.driver[net][0]), design.budget(net)))
        return found
    fan_out(work, "@enable", roots(0), "enable")
    fan_out(work, "@enable_n", roots(1), "enable_n")
    low_cell = decode["read_peak_n_cell"]
    high_cell = decode["read_peak_cell"]
    low = (read_peak_n, low_cell.place, low_cell.reach(liberty, 4.5))
    high = (decode["read_peak"], high_cell.place, high_cell.reach(liberty))
    fan_out(work, "@read_peak", [(1,) + low, (0,) + high], "read_peak")
    fan_out(work, "@read_peak_n", [(0,) + low, (1,) + high], "read_peak_n")

    write_outputs(work, arguments)


if __name__ == "__main__":
    main()
