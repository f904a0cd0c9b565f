#!/usr/bin/env python3
"""Cut the obstructions of the lahti_bcd abstract clear of its pins, and check the pins against the netlist view."""
import argparse
import re
import sys

MICRONS = 1000
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def dbu(text):
    return round(float(text) * MICRONS)


def microns(value):
    return f"{value / MICRONS:.3f}".rstrip("0").rstrip(".")


def routing_layers(tech_lef):
    """Routing layers from the bottom up, each with its least spacing in database units."""
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", open(tech_lef).read(), re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not spacing:
            spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
        layers.append((name, dbu(spacing.group(1))))
    return layers


def netlist_ports(netlist):
    """Bit names of the top module's ports, read from its declarations."""
    ports = []
    for line in open(netlist):
        if re.match(r"\s*(wire|sg13g2_|RM_IHPSG13_)", line):
            break
        declaration = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
        if not declaration:
            continue
        name = declaration.group(5)
        if declaration.group(2):
            high, low = int(declaration.group(3)), int(declaration.group(4))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    return ports


def read_macro(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(dbu(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (dbu(size.group(1)), dbu(size.group(2))), pins


def subtract(boxes, cut):
    """Boxes less one cut, as boxes."""
    x1, y1, x2, y2 = cut
    kept = []
    for box in boxes:
        left, bottom, right, top = box
        if x1 >= right or x2 <= left or y1 >= top or y2 <= bottom:
            kept.append(box)
            continue
        if left < x1:
            kept.append((left, bottom, x1, top))
        if x2 < right:
            kept.append((x2, bottom, right, top))
        middle_left, middle_right = max(left, x1), min(right, x2)
        if bottom < y1:
            kept.append((middle_left, bottom, middle_right, y1))
        if y2 < top:
            kept.append((middle_left, y2, middle_right, top))
    return kept


def side(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    return [name for name, touches in
            (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if touches]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw_lef", help="abstract as the layout tool wrote it")
    parser.add_argument("tech_lef")
    parser.add_argument("netlist", help="netlist view, whose ports the signal pins must match")
    parser.add_argument("output")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest layer that the block obstructs")
    arguments = parser.parse_args()

    text = open(arguments.raw_lef).read()
    size, pins = read_macro(text)
    layers = routing_layers(arguments.tech_lef)
    names = [name for name, _ in layers]
    if arguments.top_layer not in names:
        sys.exit(f"abstract_lef: no routing layer {arguments.top_layer} in {arguments.tech_lef}")
    obstructed = layers[:names.index(arguments.top_layer) + 1]
    free = set(names[names.index(arguments.top_layer) + 1:])

    failures = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            failures.append(f"{name} is not a {use} pin")
        elif not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {arguments.top_layer}:
            failures.append(f"{name} has shapes off {arguments.top_layer}")
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    ports = netlist_ports(arguments.netlist)
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        failures.append(f"no pin for ports {missing[:8]}")
    if extra:
        failures.append(f"pins without a port {extra[:8]}")
    placement = {}
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            failures.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        edges = side(box, size)
        if len(edges) != 1 or layer not in names[:names.index(arguments.top_layer)]:
            failures.append(f"{name} is not on one edge below {arguments.top_layer} ({layer}, {edges})")
            continue
        placement.setdefault((edges[0], layer), []).append(name)
    for pin in pins.values():
        if any(layer in free for layer, _ in pin["shapes"]):
            failures.append(f"a pin has shapes on {sorted(free)}")

    # each layer up to the supply straps is blocked but for its pins, which keep their spacing clear
    lines = ["  OBS"]
    for layer, spacing in obstructed:
        boxes = [(0, 0, size[0], size[1])]
        for pin in pins.values():
            for pin_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if pin_layer == layer:
                    boxes = subtract(boxes, (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing))
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in sorted(boxes)]
    lines.append("  END")
    text, count = re.subn(r"^  OBS\s*\n.*?^  END\s*$", "\n".join(lines), text, count=1, flags=re.M | re.S)
    if count != 1:
        failures.append("the abstract has no OBS section")

    if failures:
        for failure in failures:
            print(f"abstract_lef: {failure}")
        sys.exit(1)
    with open(arguments.output, "w") as output:
        output.write(text)
    summary = ", ".join(f"{len(found)} {edge} on {layer}" for (edge, layer), found in sorted(placement.items()))
    print(f"abstract_lef: {len(signals)} signal pins ({summary}), VDD and VSS on {arguments.top_layer} "
          f"({len(pins['VDD']['shapes'])} and {len(pins['VSS']['shapes'])} straps), "
          f"obstructions on {obstructed[0][0]} to {obstructed[-1][0]}")


if __name__ == "__main__":
    main()
