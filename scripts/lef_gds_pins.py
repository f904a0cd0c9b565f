#!/usr/bin/env python3
"""Compare the pins of the lahti_bcd abstract with the pin shapes and labels of its GDS, by name, layer and position."""
import argparse
import collections
import os
import sys

import klayout.db as db

PIN_DATATYPE = 2
LABEL_DATATYPE = 25
MICRONS = 0.001


def lef_pins(lef, platform, top):
    """{name: {(layer, box)}} of the abstract's pin shapes, as KLayout's LEF reader maps them."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
    config.pin_property_name = "pin"
    config.dbu = MICRONS
    layout = db.Layout()
    layout.read(lef, options)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"lef_gds_pins: no macro {top} in {lef}")
    pins = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        for shape in cell.shapes(index).each():
            pins[shape.property("pin")].add((info.layer, shape.box))
    return pins


def gds_pins(gds, top):
    """Pin shapes by layer and labels as (name, layer, position) in the top cell of the GDS."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"lef_gds_pins: no cell {top} in {gds}")
    if abs(layout.dbu - MICRONS) > 1e-9:
        sys.exit(f"lef_gds_pins: {gds} has a database unit of {layout.dbu} um")
    shapes = set()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.datatype == PIN_DATATYPE and not shape.is_text():
                shapes.add((info.layer, shape.box))
            elif info.datatype == LABEL_DATATYPE and shape.is_text():
                labels.append((shape.text_string, info.layer, shape.text_pos))
    return shapes, labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", default="lahti_bcd")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    pins = lef_pins(arguments.lef, platform, arguments.top)
    shapes, labels = gds_pins(arguments.gds, arguments.top)
    failures = []

    labelled = set()
    for name, layer, position in labels:
        labelled.add(name)
        where = f"label {name} on layer {layer} at {position.to_dtype(MICRONS)}"
        if name not in pins:
            failures.append(f"{where} has no pin in the abstract")
        elif not any(pin_layer == layer and box.contains(position) for pin_layer, box in pins[name]):
            failures.append(f"{where} lies on no shape of its pin in the abstract")
    for name in sorted(set(pins) - labelled):
        failures.append(f"pin {name} has no label in the GDS")

    lef_shapes = {shape for found in pins.values() for shape in found}
    for layer, box in sorted(lef_shapes - shapes, key=str):
        failures.append(f"abstract pin shape {box.to_dtype(MICRONS)} on layer {layer} is not a pin shape in the GDS")
    for layer, box in sorted(shapes - lef_shapes, key=str):
        failures.append(f"GDS pin shape {box.to_dtype(MICRONS)} on layer {layer} is not in the abstract")

    for failure in failures[:40]:
        print(f"lef_gds_pins: {failure}")
    if failures:
        sys.exit(f"lef_gds_pins: FAIL, {len(failures)} differences")
    print(f"lef_gds_pins: PASS, {len(pins)} pins with {len(lef_shapes)} shapes and {len(labels)} labels agree "
          f"in name, layer and position")


if __name__ == "__main__":
    main()
