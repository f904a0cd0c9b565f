#!/usr/bin/env python3
"""Count the cells of a netlist and derive the 2:1 die of lahti_bcd from their area."""
import argparse
import collections
import math
import os
import re
import sys

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if name and match:
                areas[name] = float(match.group(1))
                name = None
    return areas


def instances(netlist):
    counts = collections.Counter()
    names = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\(", open(netlist).read(), re.M):
        counts[match.group(1)] += 1
        names[match.group(1)].append(match.group(2).lstrip("\\"))
    return counts, names


def read_settings(path):
    text = open(path).read()
    settings = {}
    for key in ("core_margin", "scan_flops", "sync_first_stage"):
        match = re.search(r"^set\s+" + key + r"\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S)
        if match:
            settings[key] = match.group(1).strip("{}")
    return settings


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    libs = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [os.path.join(platform, f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib") for size in ("512x64", "256x64", "64x64")]
    areas = liberty_areas(libs)
    counts, names = instances(arguments.netlist)
    settings = read_settings(arguments.settings)

    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"die_size: no area for {missing}")

    def area(predicate):
        return sum(areas[cell] * count for cell, count in counts.items() if predicate(cell))

    def number(predicate):
        return sum(count for cell, count in counts.items() if predicate(cell))

    macro = lambda cell: cell.startswith("RM_IHPSG13")
    standard = lambda cell: not macro(cell)
    buffer = lambda cell: cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate")
    tie = lambda cell: cell.startswith("sg13g2_tie")
    flop = lambda cell: re.match(r"sg13g2_s?dfrbp", cell) is not None

    pairs = settings.get("scan_flops", "").split()
    scan_twin = dict(zip(pairs[0::2], pairs[1::2]))
    first_stage = re.compile(settings.get("sync_first_stage", r"stage1").replace("\\\\?", ""))
    scan_growth = 0.0
    for cell, twin in scan_twin.items():
        for name in names.get(cell, []):
            if not first_stage.match(name):
                scan_growth += areas[twin] - areas[cell]

    standard_area = area(standard)
    macro_area = area(macro)
    rows = [
        ("cells", number(lambda cell: True)),
        ("logic cells (no buffers or ties)", number(lambda cell: standard(cell) and not buffer(cell) and not tie(cell))),
        ("buffers", number(buffer)),
        ("flops", number(flop)),
        ("macros", number(macro)),
        ("standard-cell area um2", round(standard_area)),
        ("standard-cell area without buffers um2", round(standard_area - area(buffer))),
        ("scan flop growth um2", round(scan_growth)),
        ("macro area um2", round(macro_area)),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value:>12,}")

    # the die is exactly twice as wide as it is tall, and the core holds whole rows
    core_area = (standard_area + macro_area) / arguments.utilization
    margin = float(settings.get("core_margin", 7.56))
    die_height = (3 * margin + math.sqrt(margin * margin + 2 * core_area)) / 2
    die_height = snap(die_height - 2 * margin, ROW_HEIGHT) + 2 * margin
    die_width = 2 * die_height
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    scan_utilization = (standard_area + scan_growth + macro_area) / (core_width * core_height)
    print(f"core {core_width:.2f} x {core_height:.2f} um, {(standard_area + macro_area) / (core_width * core_height):.1%} "
          f"used after synthesis ({scan_utilization:.1%} with scan flops)")
    print(f"set die_size {{{die_width:.2f} {die_height:.2f}}}")


if __name__ == "__main__":
    main()
