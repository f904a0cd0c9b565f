#!/usr/bin/env python3
"""The metal revision's tie cells in a netlist, each driving its own net with the readers of ID[3:1]."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist

# tie cell, its pin, its net and how many bits of the revision read it
TIES = {
    "u_sched.u_metal_revision.u_high": ("sg13g2_tiehi", "L_HI", "u_sched.u_metal_revision.high", 1),
    "u_sched.u_metal_revision.u_low": ("sg13g2_tielo", "L_LO", "u_sched.u_metal_revision.low", 2),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    cells, loads, drivers = read_netlist(arguments.netlist)
    failures = []
    readers = 0
    for name, (master, pin, net, bits) in TIES.items():
        if name not in cells:
            failures.append(f"{name} is not in the netlist")
            continue
        cell, pins = cells[name]
        if cell != master:
            failures.append(f"{name} is a {cell}, not a {master}")
        if pins.get(pin) != net:
            failures.append(f"{name}/{pin} drives {pins.get(pin, 'no net')}, not {net}")
        found = loads.get(net, [])
        if len(found) < bits:
            failures.append(f"{net} has {len(found)} readers, the revision needs {bits}")
        readers += len(found)
        for reader, reader_pin in found:
            if cells[reader][0].startswith(("sg13g2_tie", "sg13g2_buf", "sg13g2_inv")):
                failures.append(f"{net} reaches {reader}/{reader_pin}, a {cells[reader][0]}")

    for failure in failures:
        print(f"metal revision: {failure}")
    if failures:
        print("metal revision: FAIL")
        return 1
    print(f"metal revision: pass, both tie cells and their nets, {readers} readers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
