#!/usr/bin/env python3
"""Hold a placed or routed DEF of lahti_bcd to its floorplan and scan targets."""
import argparse
import collections
import fnmatch
import os
import re
import sys

MACROS = {
    "u_llr_bank0": ("west", "top", "N"),
    "u_survivor": ("west", None, "N"),
    "u_llr_bank1": ("west", "bottom", "FS"),
    "u_path_mem0": ("east", "top", "N"),
    "u_path_mem1": ("east", None, "N"),
    "u_path_mem2": ("east", None, "FS"),
    "u_path_mem3": ("east", "bottom", "FS"),
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION = (0.40, 0.70)
ASPECT = (1.999, 2.001)
TOLERANCE = 1.0
MANUFACTURING_GRID = 0.005


def read_settings(path):
    """Literal 'set name value' commands of the flow settings, braced lists across lines too."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            value = text[start + 1:end]
        else:
            value = text[start:text.index("\n", start)].strip()
            if value.startswith(("$", "[")):
                continue
        settings[match.group(1)] = " ".join(value.split())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, site))
    parts = sections(text)
    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[unescape(name)] = (master, "UNPLACED", None, None, None)
    pins = {}
    for entry in parts.get("PINS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "xy": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "size": ((int(layer.group(4)) - int(layer.group(2))) / units, (int(layer.group(5)) - int(layer.group(3))) / units)
            if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }
    nets = {}
    routed_layers = collections.defaultdict(set)
    for entry in parts.get("NETS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            routed_layers[layer].add(name)
    regions = {}
    for match in re.finditer(r"^\s+- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", parts.get("REGIONS", ""), re.M):
        regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "regions": regions}


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def overlaps(a, b, slack=1e-3):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def check_outline(design, settings, checker):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    checker.note(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        checker.fail(f"die aspect {aspect:.3f} is not 2:1")
    if "die_size" in settings:
        wanted = [float(value) for value in settings["die_size"].split()]
        if abs(wanted[0] - width) > TOLERANCE or abs(wanted[1] - height) > TOLERANCE:
            checker.fail(f"die {width:.2f} x {height:.2f} differs from the settings {wanted}")


def core_box(design):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + 3.78
    return left, bottom, right, top


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if not master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


def check_macros(design, settings, sizes, checker, core):
    boxes = macro_boxes(design, sizes)
    halo = float(settings.get("macro_halo", 20))
    by_instance = {}
    for instance in MACROS:
        found = [name for name in boxes if name == instance or name.startswith(instance + ".")]
        if len(found) != 1:
            checker.fail(f"{instance}: expected one macro, found {len(found)}")
            continue
        by_instance[instance] = boxes[found[0]]
    left, bottom, right, top = core
    for instance, (column, corner, orient) in MACROS.items():
        if instance not in by_instance:
            continue
        x0, y0, x1, y1, placed_orient, status = by_instance[instance]
        if placed_orient != orient:
            checker.fail(f"{instance}: orientation {placed_orient}, expected {orient}")
        if status != "FIXED":
            checker.fail(f"{instance}: placement status {status}, expected FIXED")
        for value in (x0, y0):
            if abs(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID - value) > 1e-6:
                checker.fail(f"{instance}: origin ({x0}, {y0}) is off the manufacturing grid")
        west_offset = float(settings.get("survivor_west_channel", 0)) if instance == "u_survivor" else 0.0
        if column == "west" and abs(x0 - left - west_offset) > TOLERANCE:
            checker.fail(f"{instance}: west edge at {x0:.2f}, expected {left + west_offset:.2f}")
        east_offset = float(settings.get("path_mem_east_channel", 0)) if instance in ("u_path_mem1", "u_path_mem2") else 0.0
        if column == "east" and abs(x1 - right + east_offset) > TOLERANCE:
            checker.fail(f"{instance}: east edge at {x1:.2f}, expected {right - east_offset:.2f}")
        if corner == "top" and abs(y1 - top) > TOLERANCE:
            checker.fail(f"{instance}: top at {y1:.2f}, core top at {top:.2f}")
        if corner == "bottom" and abs(y0 - bottom) > TOLERANCE:
            checker.fail(f"{instance}: bottom at {y0:.2f}, core bottom at {bottom:.2f}")
    gaps = [
        ("u_survivor", "u_llr_bank0", float(settings.get("survivor_gap", 200))),
        ("u_path_mem1", "u_path_mem0", float(settings.get("channel_height", 80))),
        ("u_path_mem3", "u_path_mem2", float(settings.get("channel_height", 80))),
    ]
    for lower, upper, wanted in gaps:
        if lower in by_instance and upper in by_instance:
            gap = by_instance[upper][1] - by_instance[lower][3]
            if abs(gap - wanted) > TOLERANCE:
                checker.fail(f"{lower} to {upper}: gap {gap:.2f} um, expected {wanted:.2f}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                checker.fail(f"macros {first} and {second} overlap")
    # no standard cell inside a halo
    halos = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    intruders = collections.Counter()
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in boxes or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        for macro, keep_out in halos.items():
            if overlaps(cell, keep_out):
                intruders[macro] += 1
    for macro, count in sorted(intruders.items()):
        checker.fail(f"{count} cells lie within the {halo:g} um halo of {macro}")
    return boxes


def check_utilization(design, sizes, checker, core, boxes):
    left, bottom, right, top = core
    core_area = (right - left) * (top - bottom)
    cell_area = 0.0
    unplaced = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if status == "UNPLACED":
            unplaced += 1
        width, height = sizes.get(master, (0, 0))
        cell_area += width * height
    utilization = cell_area / core_area
    checker.note(f"core {right - left:.2f} x {top - bottom:.2f} um, cells and macros {cell_area:.0f} um2, utilization {utilization:.3f}")
    if unplaced:
        checker.fail(f"{unplaced} cells are not placed")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        checker.fail(f"utilization {utilization:.3f} is outside {UTILIZATION}")


def side_of(xy, die):
    x, y = xy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, settings, checker):
    wanted = {}
    for side, key in (("west", "west_pins"), ("east", "east_result_pins"), ("east", "east_register_pins"), ("south", "south_pins")):
        for pattern in settings.get(key, "").split():
            wanted[pattern] = side
    top = settings.get("signal_layers", "Metal1-Metal5").split("-")[-1]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            checker.fail(f"pin {name} is not placed")
            continue
        side = side_of(pin["xy"], design["die"])
        expected = [value for pattern, value in wanted.items() if fnmatch.fnmatchcase(name, pattern)]
        if not expected:
            checker.fail(f"pin {name} has no side in the settings")
        elif side != expected[0]:
            checker.fail(f"pin {name} is on the {side} edge, expected {expected[0]}")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top):
            checker.fail(f"pin {name} is on {pin['layer']}, above {top}")


def check_pin_table(design, table, checker):
    """Every signal pin where the pin table of the earlier release puts it, with the same layer and size."""
    command = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
    wanted = {}
    for line in open(table):
        if line.startswith("#") or not line.strip():
            continue
        match = command.match(line.strip())
        if not match:
            checker.fail(f"pin table: unread line {line.strip()}")
            continue
        name, layer, x, y, width, height = match.groups()
        wanted[name] = (layer, (float(x), float(y)), (float(width), float(height)))
    found = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) ^ set(found)):
        checker.fail(f"pin {name} is {'missing' if name in wanted else 'not in the pin table'}")
    moved = 0
    for name in sorted(set(wanted) & set(found)):
        layer, xy, size = wanted[name]
        pin = found[name]
        if pin["layer"] != layer or pin["xy"] is None or pin["size"] is None \
                or any(abs(a - b) > 1e-3 for a, b in zip(pin["xy"] + pin["size"], xy + size)):
            moved += 1
            if moved <= 5:
                checker.fail(f"pin {name} is {pin['layer']} {pin['xy']} {pin['size']}, the table gives {layer} {xy} {size}")
    if moved > 5:
        checker.fail(f"{moved} pins differ from the pin table in all")
    checker.note(f"{len(wanted)} signal pins compared with {table}, {moved} differ")


def check_fence(design, settings, checker):
    """Every register on cfg_clk inside the register port fence, and each synchronizer's two stages close together."""
    regions = design["regions"]
    if "cfg_front_end" not in regions:
        checker.fail("no register port fence")
        return
    x1, y1, x2, y2 = regions["cfg_front_end"]
    components = design["components"]
    clock_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if pin == "CLK":
                clock_net[inst] = net
    fenced = outside = 0
    for name, (master, status, x, y, _) in components.items():
        if not re.match(r"sg13g2_s?dfr", master) or name.startswith(SPARE_PREFIX):
            continue
        net = clock_net.get(name, "")
        if not net.startswith("cfg_clk") and not name.startswith(("u_link_reset.", "u_cfg_reset.", "u_cfg_port.u_ack_sync.")):
            continue
        if x is not None and x1 <= x <= x2 and y1 <= y <= y2:
            fenced += 1
        else:
            outside += 1
            checker.fail(f"{name} on {net} lies outside the register port fence")
    checker.note(f"register port fence: {fenced} registers inside, {outside} outside")
    limit = float(settings.get("sync_stage_distance", "100"))
    for name, (master, status, x, y, _) in sorted(components.items()):
        match = re.match(r"(.*\.)stage1(\$.*)?$", name)
        if not match or not re.match(r"sg13g2_s?dfr", master):
            continue
        partners = [other for other, value in components.items()
                    if other.startswith(match.group(1) + "stage2") and re.match(r"sg13g2_s?dfr", value[0])]
        if len(partners) != 1:
            checker.fail(f"{name} has {len(partners)} second stages")
            continue
        px, py = components[partners[0]][2:4]
        distance = abs(px - x) + abs(py - y)
        checker.note(f"synchronizer {match.group(1)[:-1]}: stages {distance:.0f} um apart")
        if distance > limit:
            checker.fail(f"synchronizer {match.group(1)[:-1]}: stages {distance:.0f} um apart, over {limit:.0f} um")


def check_routing_layers(design, settings, checker):
    top = settings.get("signal_layers", "Metal1-Metal5").split("-")[-1]
    if top != "Metal5":
        checker.fail(f"signal layers end at {top}, expected Metal5")
    for layer, nets in design["routed_layers"].items():
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
            checker.fail(f"{len(nets)} signal nets use {layer}, such as {sorted(nets)[0]}")


SPARE_PREFIX = "spare_"


def check_scan(design, settings, checker):
    components = design["components"]
    pairs = settings.get("scan_flops", "").split()
    plain_to_scan = dict(zip(pairs[0::2], pairs[1::2]))
    scan_masters = set(plain_to_scan.values())
    first_stage = re.compile(settings.get("sync_first_stage", r"^(.*\.)?stage1(\[[0-9]+\])?\$").replace("\\\\?", ""))
    chain_clocks = settings.get("scan_chain_clocks", "").split()

    pins_of = collections.defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of[inst][pin] = net
    loads = collections.defaultdict(list)
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
                continue
            master = components.get(inst, ("",))[0]
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI") or master.startswith("RM_IHPSG13") and pin.startswith("A_DOUT"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_buffer(inst):
        master = components.get(inst, ("",))[0]
        return master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")

    def is_inverter(inst):
        return components.get(inst, ("",))[0].startswith("sg13g2_inv")

    def clock_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                net = pins_of[inst].get("CLK")
            elif is_buffer(inst) or master.startswith("sg13g2_inv"):
                net = pins_of[inst].get("A")
            else:
                return None
        return None

    def scan_loads(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverter pairs."""
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            current, inverted = stack.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inverted))
                elif pin == "SCD":
                    found.append((inst, pin, inverted))
                elif is_buffer(inst) and pin == "A" and pins_of[inst].get("X"):
                    stack.append((pins_of[inst]["X"], inverted))
                elif is_inverter(inst) and pin == "A" and pins_of[inst].get("Y"):
                    stack.append((pins_of[inst]["Y"], 1 - inverted))
        return found

    flops = {name: value[0] for name, value in components.items()
             if value[0] in scan_masters or value[0] in plain_to_scan}
    plain = sorted(name for name, master in flops.items() if master in plain_to_scan)
    for name in plain:
        if not first_stage.match(name):
            checker.fail(f"flop {name} is not a scan flop")
    scan = {name for name, master in flops.items() if master in scan_masters}
    if not scan:
        checker.fail("no scan flops")
        return

    # spare flops stay off the chains: each must have its data, scan and enable inputs on tie cells and its Q open
    def tied(inst, pin):
        driver = drivers.get(pins_of[inst].get(pin))
        return driver is not None and components.get(driver[0], ("",))[0] in ("sg13g2_tielo", "sg13g2_tiehi")

    spares = {name for name in scan if name.startswith(SPARE_PREFIX)}
    for name in sorted(spares):
        q = pins_of[name].get("Q")
        if not all(tied(name, pin) for pin in ("D", "SCD", "SCE", "RESET_B")) or (q and loads.get(q)):
            checker.fail(f"spare flop {name} is not tied off with its Q open")
    if spares:
        checker.note(f"{len(spares)} spare flops, tied off and on no chain")
    scan -= spares

    # scan enable tree
    unreached = 0
    for name in scan:
        net = pins_of[name].get("SCE")
        root, inverted = None, 0
        for _ in range(64):
            driver = drivers.get(net) if net else None
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                root = pin
                break
            if is_inverter(inst):
                inverted = 1 - inverted
            elif not is_buffer(inst):
                break
            net = pins_of[inst].get("A")
        if root != "scan_en" or inverted:
            unreached += 1
    if unreached:
        checker.fail(f"{unreached} scan enables are not driven from scan_en through buffers and inverter pairs")
    fanout_limit = 8
    for net, terminals in design["nets"].items():
        sinks = [pin for inst, pin in terminals if pin == "SCE"]
        if len(sinks) > fanout_limit:
            checker.fail(f"scan enable net {net} drives {len(sinks)} pins, over {fanout_limit}")

    # chains
    chained = set()
    for index, clock in enumerate(chain_clocks):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        if net is None:
            checker.fail(f"chain {index}: no port {port}")
            continue
        order = []
        current = net
        ended = None
        while True:
            found = scan_loads(current)
            if len(found) != 1:
                checker.fail(f"chain {index}: {len(found)} scan loads after {order[-1] if order else port}")
                break
            inst, pin, inverted = found[0]
            if inverted:
                checker.fail(f"chain {index}: {inst} takes an inverted scan input")
            if inst == "PIN":
                ended = pin
                break
            if inst in chained or inst in order:
                checker.fail(f"chain {index}: {inst} is stitched twice")
                break
            order.append(inst)
            current = pins_of[inst].get("Q")
            if current is None:
                checker.fail(f"chain {index}: {inst} has no Q net")
                break
        if ended != f"scan_out[{index}]":
            checker.fail(f"chain {index}: ends at {ended}, expected scan_out[{index}]")
        roots = collections.Counter(clock_root(pins_of[inst].get("CLK")) for inst in order)
        if set(roots) != {clock}:
            checker.fail(f"chain {index}: clocks {dict(roots)}, expected {clock} alone")
        if order and first_stage.match(order[-1]):
            checker.fail(f"chain {index}: ends on the synchronizer stage {order[-1]}")
        chained.update(order)
        checker.note(f"chain {index} on {clock}: {len(order)} flops")
    missing = scan - chained
    if missing:
        checker.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-table", default="flow/pins.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, name + ".lef") for name in settings["sram_names"].split()]
    sizes = read_lef_sizes(lefs)
    design = parse_def(arguments.def_file)
    checker = Checker()

    core = core_box(design)
    check_outline(design, settings, checker)
    boxes = check_macros(design, settings, sizes, checker, core)
    check_utilization(design, sizes, checker, core, boxes)
    check_pins(design, settings, checker)
    check_pin_table(design, arguments.pin_table, checker)
    check_fence(design, settings, checker)
    check_routing_layers(design, settings, checker)
    check_scan(design, settings, checker)

    for note in checker.notes:
        print(f"note: {note}")
    for failure in checker.failures:
        print(f"FAIL: {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures in {arguments.def_file}")
        return 1
    print(f"check_floorplan: {arguments.def_file} holds to the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
