#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_RANGE = (44.0, 48.0)
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
MACRO_SPACING = 60.0
PIN_EDGE_REACH = 2.0
SIGNAL_LAYERS = ("li1", "met1", "met2", "met3", "met4")
SIDES = [
    ("west", r"clk_smp|rst_smp_n|smp_.*"),
    ("east", r"clk_fec|rst_fec_n|sym_.*"),
    ("north", r"clk_ahb|rst_ahb_n|desc_.*|ahb_.*"),
    ("south", r"scan_.*"),
]
# the macros that bound the pin groups' stretches (flow/pins.tcl), and a pin's reach from a macro's edge
SLOT_MACROS = {"replay_lo": "u_replay_lo.u_sram", "replay_hi": "u_replay_hi.u_sram",
               "fifo_lo": "u_sym_fifo.u_fifo_lo.u_sram", "fifo_hi": "u_sym_fifo.u_fifo_hi.u_sram",
               "drift_table": "u_drift_table.u_sram"}
PIN_REACH = 20.0
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}
CLOCK_MUX = re.compile(r"(?:^|\.)u_clk_(smp|fec|ahb)_mux\.")
FIRST_STAGE = re.compile(r"\.stage1(\$|$)")


def read_lefs(paths):
    """Cell sizes, classes and signal pin edges of each macro."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = found[1], found[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)", body)
            width, height = float(size[1]), float(size[2])
            edges = set()
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin[2]):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2]):
                    x1, y1, x2, y2 = map(float, rect.groups())
                    if x1 < PIN_EDGE_REACH:
                        edges.add("left")
                    if x2 > width - PIN_EDGE_REACH:
                        edges.add("right")
                    if y1 < PIN_EDGE_REACH:
                        edges.add("bottom")
                    if y2 > height - PIN_EDGE_REACH:
                        edges.add("top")
            cells[name] = {"width": width, "height": height, "class": kind[1] if kind else "", "edges": edges}
    return cells


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not found:
        return []
    return [part.strip() for part in found[1].split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in found.groups()[1:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * max(step_y, 1)) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": float(place[1]) / units if place else None,
            "y": float(place[2]) / units if place else None,
            "orientation": place[3] if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)", statement)
        direction = re.search(r"DIRECTION\s+(\S+)", statement)
        use = re.search(r"USE\s+(\S+)", statement)
        shape = re.search(r"LAYER\s+\S+\s+\(\s*[-\d]+\s+[-\d]+\s*\)\s*\(\s*[-\d]+\s+[-\d]+\s*\)", statement)
        pins[words[1]] = {
            "direction": direction[1] if direction else "",
            "shape": " ".join(shape[0].split()) if shape else "",
            "supply": bool(use and use[1] in ("POWER", "GROUND")),
            "layers": layers,
            "x": float(place[1]) / units if place else None,
            "y": float(place[2]) / units if place else None,
        }
    nets = {}
    routed_layers = defaultdict(set)
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            routed_layers[name].add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("pass  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def utilization(checker, design, cells, planned=UTILIZATION_RANGE):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        cell = cells[component["master"]]
        area = cell["width"] * cell["height"]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        elif not re.search(r"__(tapvpwrvgnd|fill|decap)", component["master"]):
            cell_area += area
    basis = 100 * cell_area / (core_area - macro_area)
    whole = 100 * (cell_area + macro_area) / core_area
    low, high = planned
    checker.check(low <= basis <= high,
                  f"utilization {basis:.1f}% of the core less macros (plan: {low:.0f}-{high:.0f}%), "
                  f"{whole:.1f}% with macros; core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")


def outline(checker, design, cells, aspect_range):
    """The die's width over its height within the planned range, and the band between the macro rows."""
    x_low, y_low, x_high, y_high = design["die"]
    width, height = x_high - x_low, y_high - y_low
    aspect = width / height
    low, high = aspect_range
    checker.check(low <= aspect <= high, f"die {width:.2f} x {height:.2f} um, {width * height:.0f} um2, "
                                         f"aspect {aspect:.3f} (plan: {low:.2f}-{high:.2f})")
    macros = placed_macros(design, cells)
    middle = (y_low + y_high) / 2
    south = [macro["box"][3] for macro in macros if macro["box"][1] < middle]
    north = [macro["box"][1] for macro in macros if macro["box"][1] >= middle]
    if not south or not north:
        checker.check(False, "band: no macro row on the south or the north side")
        return
    band = min(north) - max(south)
    checker.check(band > 0, f"band between the macro rows {band:.1f} um high (south row's top at {max(south):.1f} um, "
                            f"north row's foot at {min(north):.1f} um)")


def placed_macros(design, cells):
    macros = []
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if not cell["class"].startswith("BLOCK"):
            continue
        orientation = component["orientation"]
        width, height = cell["width"], cell["height"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        edges = set(cell["edges"])
        turn = {"FS": {"top": "bottom", "bottom": "top"}, "FN": {"left": "right", "right": "left"},
                "S": {"top": "bottom", "bottom": "top", "left": "right", "right": "left"}}.get(orientation, {})
        edges = {turn.get(edge, edge) for edge in edges}
        macros.append({"name": name, "orientation": orientation, "edges": edges,
                       "box": (component["x"], component["y"], component["x"] + width, component["y"] + height)})
    return macros


def macro_rules(checker, design, cells):
    macros = placed_macros(design, cells)
    for macro in macros:
        checker.check(macro["orientation"] in ORIENTATIONS,
                      f"macro {macro['name']} is {ORIENTATIONS.get(macro['orientation'], macro['orientation'])}")
    for index, one in enumerate(macros):
        for two in macros[index + 1:]:
            a, b = one["box"], two["box"]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_y > 0 and overlap_x <= 0:
                left, right = (one, two) if a[0] < b[0] else (two, one)
                gap = right["box"][0] - left["box"][2]
                faced = "right" in left["edges"] or "left" in right["edges"]
            elif overlap_x > 0 and overlap_y <= 0:
                low, high = (one, two) if a[1] < b[1] else (two, one)
                gap = high["box"][1] - low["box"][3]
                faced = "top" in low["edges"] or "bottom" in high["edges"]
            elif overlap_x > 0 and overlap_y > 0:
                checker.check(False, f"macros {one['name']} and {two['name']} overlap")
                continue
            else:
                continue
            if faced and gap < MACRO_SPACING - 1e-3:
                checker.check(False, f"macros {one['name']} and {two['name']} face with pins {gap:.1f} um apart")
            elif faced:
                checker.check(True, f"macros {one['name']} and {two['name']} {gap:.1f} um apart")


def pin_sides(checker, design):
    x_low, y_low, x_high, y_high = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        expected = next((side for side, pattern in SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if expected is None or pin["x"] is None:
            wrong.append(f"{name} (not placed or no side planned)")
            continue
        distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"], "south": pin["y"] - y_low,
                     "north": y_high - pin["y"]}
        side = min(distances, key=distances.get)
        if side != expected:
            wrong.append(f"{name} on the {side} side, planned {expected}")
    signals = sum(not pin["supply"] for pin in design["pins"].values())
    checker.check(not wrong, f"{signals} pins on their planned sides"
                  + (": " + ", ".join(wrong[:8]) if wrong else ""))


def routing_layers(checker, design, settings):
    highest = settings.get("MAX_ROUTING_LAYER", "")
    checker.check(highest in SIGNAL_LAYERS, f"signal routing ends at {highest or 'no layer'} (plan: met4)")
    above = [name for name, pin in design["pins"].items()
             if not pin["supply"] and set(pin["layers"]) - set(SIGNAL_LAYERS)]
    above += [name for name, layers in design["routed_layers"].items()
              if name not in ("VPWR", "VGND") and layers - set(SIGNAL_LAYERS)]
    checker.check(not above, "no signal pin or wire above met4" + (": " + ", ".join(above[:8]) if above else ""))


def scan_chains(checker, design, cells, settings):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin in OUTPUT_PINS or instance == "PIN" and \
                    design["pins"].get(pin, {}).get("direction") == "INPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def domain(instance):
        for _ in range(64):
            net = pin_net.get((instance, "CLK")) or pin_net.get((instance, "GATE_N")) or pin_net.get((instance, "A"))
            if net is None or net not in drivers:
                return None
            instance = drivers[net][0]
            found = CLOCK_MUX.search(instance + ".")
            if found:
                return "clk_" + found[1]
        return None

    def next_scan_stage(net):
        """The scan inputs, lockup latches and output ports that a net feeds, through buffers."""
        targets = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        targets.append((instance, pin))
                elif pin == "SCD" or pin == "D" and "__dlxtn" in components[instance]["master"]:
                    targets.append((instance, pin))
                elif re.search(r"__(buf|clkbuf)_", components[instance]["master"]):
                    pending.append(pin_net.get((instance, "X")))
        return targets

    expected = int(settings.get("SCAN_CHAINS", 8))
    found_chains = 0
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        flops = []
        ending = None
        while net is not None and len(flops) < 200000:
            targets = next_scan_stage(net)
            if len(targets) != 1:
                break
            instance, pin = targets[0]
            if instance == "PIN":
                ending = pin
                break
            if pin == "SCD":
                flops.append(instance)
            net = pin_net.get((instance, "Q"))
        if ending != f"scan_out[{index}]" or not flops:
            checker.check(False, f"chain {index} from {port} does not reach scan_out[{index}] ({len(flops)} flops traced)")
            continue
        found_chains += 1
        first, last = flops[0], flops[-1]
        ends_good = all(domain(flop) == "clk_smp" and not FIRST_STAGE.search(flop) for flop in (first, last))
        checker.check(ends_good, f"chain {index}: {len(flops)} flops, {first} ({domain(first)}) to "
                                 f"{last} ({domain(last)})")
    checker.check(found_chains == expected, f"{found_chains} scan chains of {expected}")


def slot(checker, design, cells, settings, slot_path):
    """Pins as copied from the slot's layout, macro places against it, and each pin group within the stretch of edge
    that the macros leave it, as flow/pins.tcl draws the stretches."""
    source = read_def(slot_path)
    signals = [name for name, pin in source["pins"].items() if not pin["supply"]]
    differ = [name for name in signals if name not in design["pins"]
              or (design["pins"][name]["x"], design["pins"][name]["y"], design["pins"][name]["shape"])
              != (source["pins"][name]["x"], source["pins"][name]["y"], source["pins"][name]["shape"])]
    checker.check(not differ, f"{len(signals) - len(differ)} of {len(signals)} signal pins as in {slot_path}"
                  + (": " + ", ".join(differ[:8]) if differ else ""))
    moved = []
    for name, component in design["components"].items():
        if not cells[component["master"]]["class"].startswith("BLOCK"):
            continue
        before = source["components"].get(name)
        if before is None or (before["x"], before["y"], before["orientation"]) != \
                (component["x"], component["y"], component["orientation"]):
            moved.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) {component['orientation']}")
    print(("note  " if moved else "pass  ") + "macros " + ("moved from the slot's places: " + ", ".join(moved)
                                                          if moved else "at the slot's places"))
    boxes = {macro["name"]: macro["box"] for macro in placed_macros(design, cells)}
    missing = [name for name in SLOT_MACROS.values() if name not in boxes]
    if missing:
        checker.check(False, "stretches: no macro " + ", ".join(missing))
        return
    box = {role: boxes[name] for role, name in SLOT_MACROS.items()}
    die_height = design["die"][3]
    centre = (box["drift_table"][2] + box["fifo_hi"][0]) / 2
    span = float(settings.get("NORTH_PIN_SPAN", 160))
    stretches = {
        "west": (box["replay_lo"][3] + PIN_REACH, die_height - PIN_REACH),
        "east": (box["fifo_lo"][3] + PIN_REACH, box["fifo_hi"][1] - PIN_REACH),
        "north": (centre - span / 2, centre + span / 2),
        "south": (box["replay_hi"][2] + PIN_REACH, box["fifo_lo"][0] - PIN_REACH),
    }
    for side, pattern in SIDES:
        low, high = stretches[side]
        along = "y" if side in ("west", "east") else "x"
        group = [name for name in signals if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))
                 and name != "clk_smp" and name in design["pins"]]
        outside = [name for name in group if not low <= design["pins"][name][along] <= high]
        checker.check(not outside, f"{len(group)} {side} pins within their stretch of {low:.2f} to {high:.2f} um"
                      + (": " + ", ".join(outside[:8]) + (f" and {len(outside) - 8} more" if len(outside) > 8 else "")
                         if outside else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", default="%g-%g" % UTILIZATION_RANGE,
                        help="planned utilization of the core less macros, in %% (LOW-HIGH)")
    parser.add_argument("--aspect", help="planned range of the die's width over its height (LOW-HIGH); "
                                         "reported with the band between the macro rows")
    parser.add_argument("--slot", help="routed DEF of the layout whose slot the design takes: pins as copied from it, "
                                       "macro places, and each pin group within its stretch of edge")
    arguments = parser.parse_args()
    cells = read_lefs(arguments.lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    checker = Checker()
    utilization(checker, design, cells, tuple(float(value) for value in arguments.utilization.split("-")))
    if arguments.aspect:
        outline(checker, design, cells, tuple(float(value) for value in arguments.aspect.split("-")))
    macro_rules(checker, design, cells)
    pin_sides(checker, design)
    routing_layers(checker, design, settings)
    scan_chains(checker, design, cells, settings)
    if arguments.slot:
        slot(checker, design, cells, settings, arguments.slot)
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failed")
        sys.exit(1)
    print("floorplan check: passed")


if __name__ == "__main__":
    main()
