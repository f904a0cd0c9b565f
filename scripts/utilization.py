#!/usr/bin/env python3
"""Starting utilization of lahti_bcd: synthesized cells and macros over the core of the frozen die."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from die_size import ROW_HEIGHT, SITE_WIDTH, instances, liberty_areas, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    libs = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [os.path.join(platform, f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib") for size in ("512x64", "256x64", "64x64")]
    areas = liberty_areas(libs)
    counts, _ = instances(arguments.netlist)
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"utilization: no area for {missing}")
    macro = lambda cell: cell.startswith("RM_IHPSG13")
    macro_area = sum(areas[cell] * count for cell, count in counts.items() if macro(cell))
    macro_count = sum(count for cell, count in counts.items() if macro(cell))
    standard_area = sum(areas[cell] * count for cell, count in counts.items() if not macro(cell))
    standard_count = sum(counts.values()) - macro_count

    text = open(arguments.settings).read()
    match = re.search(r"^set\s+die_size\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", text, re.M)
    if not match:
        sys.exit(f"utilization: no die_size in {arguments.settings}")
    die_width, die_height = float(match.group(1)), float(match.group(2))
    margin = float(read_settings(arguments.settings)["core_margin"])

    # the core's edges snap inward to the site grid and to whole rows
    left = math.ceil(margin / SITE_WIDTH - 1e-9) * SITE_WIDTH
    right = math.floor((die_width - margin) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    rows = math.floor((die_height - 2 * margin) / ROW_HEIGHT + 1e-9)
    core_width = right - left
    core_height = rows * ROW_HEIGHT
    utilization = 100 * (standard_area + macro_area) / (core_width * core_height)

    print(f"standard-cell area  {standard_area:12,.0f} um2 in {standard_count:,} cells")
    print(f"macro area          {macro_area:12,.0f} um2 in {macro_count} macros")
    print(f"core                {core_width:.2f} x {core_height:.2f} um, {rows} rows, {core_width * core_height:,.0f} um2")
    passed = abs(utilization - arguments.target) <= arguments.tolerance
    print(f"utilization {utilization:.2f} % (target {arguments.target:.1f} +- {arguments.tolerance:.1f}): {'pass' if passed else 'FAIL'}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
