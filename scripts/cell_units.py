#!/usr/bin/env python3
"""Sort the cells of a placed or routed DEF of lahti_bcd into design units and measure where they lie."""
import argparse
import collections
import json
import re
import sys

UNITS = ["polar", "viterbi", "ingest", "sched", "result", "cfg"]
UNIT_NAMES = {
    "polar": "polar engine",
    "viterbi": "Viterbi engine",
    "ingest": "ingest and bank ports",
    "sched": "scheduler",
    "result": "result unit",
    "cfg": "register port",
}
OWNERS = {
    "u_polar": "polar",
    "u_path_mem0": "polar",
    "u_path_mem1": "polar",
    "u_path_mem2": "polar",
    "u_path_mem3": "polar",
    "u_viterbi": "viterbi",
    "u_survivor": "viterbi",
    "u_ingest": "ingest",
    "u_llr_port0": "ingest",
    "u_llr_port1": "ingest",
    "u_llr_bank0": "ingest",
    "u_llr_bank1": "ingest",
    "u_sched": "sched",
    "u_result": "result",
    "u_cfg_port": "cfg",
    "u_cfg_reset": "cfg",
    "u_link_reset": "cfg",
}
PIN_GROUPS = ["llr_", "res_", "cfg_"]
FREEZE_FLOPS = ["u_ingest.freeze", "u_llr_port0.frozen_before", "u_llr_port1.frozen_before"]
SCAN_PINS = {"SCD", "SCE"}
ANONYMOUS = re.compile(r"_\d+_$")
FLOP = re.compile(r"\$_[A-Z0-9]*DFF")


def read_lef(paths):
    sizes, outputs, classes = {}, collections.defaultdict(set), {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, outputs, classes


def def_statements(lines):
    """Yield the words of each statement of a DEF section, up to its closing semicolon."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    units = 1000.0
    components, pins, nets = {}, {}, []
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[0] == "COMPONENTS":
                for statement in def_statements(handle):
                    name, cell = statement[1], statement[2]
                    for key in ("PLACED", "FIXED"):
                        if key in statement:
                            at = statement.index(key)
                            x, y = float(statement[at + 2]) / units, float(statement[at + 3]) / units
                            components[name] = (cell, x, y, statement[at + 5])
            elif words[0] == "PINS":
                for statement in def_statements(handle):
                    if "PLACED" in statement or "FIXED" in statement:
                        key = "PLACED" if "PLACED" in statement else "FIXED"
                        at = statement.index(key)
                        pins[statement[1]] = (float(statement[at + 2]) / units, float(statement[at + 3]) / units)
            elif words[0] == "NETS":
                for statement in def_statements(handle):
                    connections = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        connections.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    nets.append((statement[1], use, connections))
    return die, components, pins, nets


def plain(name):
    return name.replace("\\", "")


def named_unit(name):
    prefix = plain(name).split(".", 1)[0]
    return OWNERS.get(prefix)


def kind(name, cell, cell_class):
    if cell_class == "BLOCK":
        return "macro"
    if plain(name).startswith("spare_"):
        return "spare"
    if "fill" in cell or "antenna" in cell or "decap" in cell or cell_class in ("CORE_SPACER", "CORE_ANTENNACELL"):
        return "fill"
    plain_name = plain(name)
    if ANONYMOUS.match(plain_name):
        return "logic"
    if "tie" in cell:
        return "tie"
    if plain_name.startswith("u_") and "." in plain_name:
        return "named"
    if plain_name.startswith("clkbuf") or "clock_delay" in plain_name or "clkload" in plain_name:
        return "clock"
    return "repair"


def assign(components, nets, outputs, classes):
    """Give every cell a unit: its own name first, then the nearest named cells that it feeds, then those feeding it."""
    label, kinds = {}, {}
    for name, (cell, _, _, _) in components.items():
        kinds[name] = kind(name, cell, classes.get(cell))
        if kinds[name] in ("named", "macro"):
            label[name] = named_unit(name)

    drivers, sinks = collections.defaultdict(list), collections.defaultdict(list)
    for _, use, connections in nets:
        if use in ("CLOCK", "POWER", "GROUND"):
            continue
        ends = [(inst, pin) for inst, pin in connections if inst in components and kinds[inst] != "fill"]
        sources = [inst for inst, pin in ends if pin in outputs.get(components[inst][0], ())]
        loads = [inst for inst, pin in ends if pin not in outputs.get(components[inst][0], ()) and pin not in SCAN_PINS]
        for load in loads:
            drivers[load].extend(sources)
        for source in sources:
            sinks[source].extend(loads)

    def spread(edges):
        frontier = [name for name in components if label.get(name)]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in edges.get(name, ()):
                    if other not in label:
                        votes[other][label[name]] += 1
            frontier = []
            for other, counter in votes.items():
                best = max(counter.values())
                label[other] = next(unit for unit in UNITS if counter[unit] == best)
                frontier.append(other)

    spread(drivers)
    spread(sinks)
    return label, kinds


def box(points):
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    n = len(points)
    low, high = int(0.05 * (n - 1)), int(0.95 * (n - 1))
    return {
        "cells": n,
        "bbox": [xs[0], ys[0], xs[-1], ys[-1]],
        "central90": [xs[low], ys[low], xs[high], ys[high]],
        "centroid": [sum(xs) / n, sum(ys) / n],
    }


def measure(die, components, pins, label, kinds, sizes):
    def centre(name):
        cell, x, y, orient = components[name]
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    cells = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    for name, unit in label.items():
        if unit is not None and kinds[name] in ("named", "logic"):
            cells[unit].append(centre(name))
    for name, (cell, _, _, _) in components.items():
        if kinds[name] == "named" and FLOP.search(name):
            registers[plain(name).split(".", 1)[0]].append(centre(name))

    pin_groups = {}
    for group in PIN_GROUPS:
        ys = [y for pin, (_, y) in pins.items() if pin.startswith(group)]
        xs = {round(x, 2) for pin, (x, _) in pins.items() if pin.startswith(group)}
        pin_groups[group + "*"] = {"count": len(ys), "x": sorted(xs), "y": [min(ys), max(ys)]}
    llr = [xy for pin, xy in pins.items() if pin.startswith("llr_")]
    freeze = {}
    for stem in FREEZE_FLOPS:
        match = [name for name in components if plain(name).startswith(stem + "$")]
        if len(match) != 1:
            sys.exit(f"cell_units: expected one flop {stem}, found {len(match)}")
        x, y = centre(match[0])
        freeze[stem] = {
            "instance": plain(match[0]),
            "centre": [x, y],
            "nearest_llr_pin": min(abs(x - px) + abs(y - py) for px, py in llr),
        }

    counts = collections.Counter(kinds.values())
    inferred = collections.Counter(label.get(name) for name, k in kinds.items() if k == "logic")
    return {
        "die": die,
        "pins": pin_groups,
        "kinds": dict(counts),
        "logic_without_unit": inferred.get(None, 0),
        "units": {unit: dict(box(cells[unit]), name=UNIT_NAMES[unit], inferred_logic=inferred.get(unit, 0))
                  for unit in UNITS if cells[unit]},
        "registers": {instance: box(points) for instance, points in sorted(registers.items())},
        "freeze": freeze,
    }


def write_report(result, handle):
    x0, y0, x1, y1 = result["die"]
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um", file=handle)
    for group, pins in result["pins"].items():
        x = ", ".join(f"{value:.2f}" for value in pins["x"])
        print(f"{pins['count']:3} {group} pins at x {x}, y {pins['y'][0]:.2f} to {pins['y'][1]:.2f}", file=handle)
    print("cells: " + ", ".join(f"{k} {n}" for k, n in sorted(result["kinds"].items())), file=handle)
    print(f"logic cells that reach no unit: {result['logic_without_unit']}", file=handle)

    def table(title, entries):
        print("", file=handle)
        print(f"{title:24} {'cells':>6}  {'centroid x, y':>16}  {'to east edge':>12}  "
              f"{'bounding box x0 y0 x1 y1':>32}  {'central 90% x0 y0 x1 y1':>32}", file=handle)
        for name, entry in entries:
            centroid = "{:7.1f} {:7.1f}".format(*entry["centroid"])
            bbox = "{:7.1f} {:7.1f} {:7.1f} {:7.1f}".format(*entry["bbox"])
            central = "{:7.1f} {:7.1f} {:7.1f} {:7.1f}".format(*entry["central90"])
            east = x1 - entry["centroid"][0]
            print(f"{name:24} {entry['cells']:6}  {centroid:>16}  {east:12.1f}  {bbox:>32}  {central:>32}", file=handle)

    table("registers of", result["registers"].items())
    table("all cells of", [(unit["name"], unit) for unit in result["units"].values()])
    print("", file=handle)
    for stem, entry in result["freeze"].items():
        print(f"{stem:26} at {entry['centre'][0]:7.1f} {entry['centre'][1]:7.1f}, "
              f"{entry['nearest_llr_pin']:6.1f} um (Manhattan) from the nearest llr_* pin", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", help="write one line 'unit kind instance' for each drawn cell")
    parser.add_argument("--report", help="write the placement figures of each unit")
    parser.add_argument("--json", help="write the same figures as JSON")
    args = parser.parse_args()

    sizes, outputs, classes = read_lef(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    if not components or not nets:
        sys.exit(f"cell_units: no components or nets in {args.def_file}")
    missing = sorted({cell for cell, _, _, _ in components.values() if cell not in sizes})
    if missing:
        sys.exit(f"cell_units: no LEF for {', '.join(missing[:5])}")
    label, kinds = assign(components, nets, outputs, classes)
    result = measure(die, components, pins, label, kinds, sizes)

    if args.units:
        with open(args.units, "w") as handle:
            for name in sorted(components):
                if kinds[name] in ("fill", "macro"):
                    continue
                unit = label.get(name) if kinds[name] in ("named", "logic") else kinds[name] if kinds[name] == "spare" else None
                print(unit or "other", kinds[name], name, file=handle)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if args.report:
        with open(args.report, "w") as handle:
            write_report(result, handle)
    write_report(result, sys.stdout)


if __name__ == "__main__":
    main()
