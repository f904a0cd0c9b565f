#!/usr/bin/env python3
"""Census of the spare-cell groups in a layout: each group whole, tied off, its outputs open, its flops clocked."""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import parse_def, read_settings

OUTPUTS = ("Y", "X", "Q", "Q_N", "L_LO", "L_HI")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def groups_of(components):
    groups = collections.defaultdict(dict)
    for name, value in components.items():
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            groups[match.group(1)][name] = value
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="an earlier stage's DEF, whose spare cells must all be here")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    words = settings["spare_group"].split()
    mix = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    fanout = int(settings["spare_tie_fanout"])
    design = parse_def(arguments.def_file)
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    loads = collections.Counter()
    driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of[inst][pin] = net
            if inst != "PIN" and pin in OUTPUTS:
                driver[net] = inst
            else:
                loads[net] += 1

    failures = []
    groups = groups_of(components)
    if not groups:
        failures.append("no spare cells")
    cells = flops = 0
    for group, members in sorted(groups.items()):
        counts = collections.Counter(master for master, *_ in members.values() if master not in TIES)
        if counts != collections.Counter(mix):
            failures.append(f"{group}: holds {dict(counts)}, expected {mix}")
        tied = 0
        for name, (master, status, x, y, _) in members.items():
            cells += 1
            if status not in ("PLACED", "FIXED"):
                failures.append(f"{name} is {status}")
            if master in TIES or master.startswith("sg13g2_antenna"):
                continue
            for pin, net in pins_of[name].items():
                if pin in OUTPUTS:
                    if loads[net]:
                        failures.append(f"{name}/{pin} drives {loads[net]} loads")
                elif pin == "CLK":
                    root = driver.get(net, "a port")
                    if root in members:
                        failures.append(f"{name}/CLK is tied")
                    flops += 1
                else:
                    tie = driver.get(net)
                    if tie not in members or members[tie][0] not in TIES:
                        failures.append(f"{name}/{pin} is on {net}, not on a tie cell of {group}")
                    tied += 1
        ties = sum(1 for master, *_ in members.values() if master in TIES)
        if ties > math.ceil(tied / fanout) + 1:
            failures.append(f"{group}: {ties} tie cells for {tied} inputs")

    if arguments.reference:
        before = {name for names in groups_of(parse_def(arguments.reference)["components"]).values() for name in names}
        now = {name for names in groups.values() for name in names}
        for name in sorted(before - now)[:10]:
            failures.append(f"{name} of {arguments.reference} is gone")
        if before - now:
            failures.append(f"{len(before - now)} spare cells of {arguments.reference} are gone")

    print(f"spare cells: {len(groups)} groups, {cells} cells with their ties, {flops} flops on clock nets")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"spare cells: {len(failures)} failures in {arguments.def_file}")
    print(f"spare cells: pass")


if __name__ == "__main__":
    main()
