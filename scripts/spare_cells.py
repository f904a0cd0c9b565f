#!/usr/bin/env python3
"""Census of the spare-cell groups in a layout: each group whole, tied off, its outputs open, its flops clocked,
and the spares that a metal fix used connected as its gate list says."""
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


def read_gate_list(path):
    """Spares as {spare: (gate, {pin: net})}, moved pins, tapped nets and unreadable lines of a gate list."""
    gates, moves, taps, errors = {}, [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 4:
            pins = dict(item.partition("=")[::2] for item in words[3:])
            if len(pins) != len(words) - 3 or not all(pins) or not all(pins.values()):
                errors.append(f"{path}:{number}: pins not given once each as PIN=NET")
            elif words[2] in gates:
                errors.append(f"{path}:{number}: {words[2]} already used by {gates[words[2]][0]}")
            else:
                gates[words[2]] = (words[1], pins)
        elif words[0] == "move" and len(words) == 4 and "/" in words[2]:
            instance, _, pin = words[2].rpartition("/")
            moves.append((words[1], instance, pin, words[3]))
        elif words[0] == "net" and len(words) == 4 and "/" in words[2]:
            instance, _, pin = words[2].rpartition("/")
            taps.append((words[1], instance, pin, words[3]))
        else:
            errors.append(f"{path}:{number}: unreadable line")
    if not gates:
        errors.append(f"{path}: no gate lines")
    return gates, moves, taps, errors


def net_found(where, net, nets, failures):
    if "@" in net:
        failures.append(f"{where}: net name {net} holds an @")
    if net not in nets:
        failures.append(f"{where}: net {net} is not in the layout")
        return False
    return True


def counted(counts, mix):
    order = list(mix) + sorted(set(counts) - set(mix))
    return ", ".join(f"{master.replace('sg13g2_', '')} {counts[master]}" for master in order if counts[master]) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--reference", help="an earlier stage's DEF, whose spare cells must all be here")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", metavar="GATE_LIST",
                        help="a metal fix's gate list, whose spares must be connected as it says")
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
    used, moves, taps = {}, [], []
    if arguments.used:
        if not os.path.isfile(arguments.used):
            sys.exit(f"spare cells: no gate list {arguments.used}")
        used, moves, taps, errors = read_gate_list(arguments.used)
        failures += errors
    groups = groups_of(components)
    spares = {name: master for members in groups.values() for name, (master, *_) in members.items()}
    for name, (gate, _) in sorted(used.items()):
        if name not in spares:
            failures.append(f"{name} of gate {gate} is not a spare cell of the layout")
        elif spares[name] in TIES or spares[name].startswith("sg13g2_antenna"):
            failures.append(f"{name} of gate {gate} is a {spares[name]}, not a logic spare")

    # pins of each spare master, from the spares of the same master
    master_pins = collections.defaultdict(set)
    for name, master in spares.items():
        master_pins[master] |= set(pins_of[name])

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
            if name in used:
                gate, named = used[name]
                for pin, net in named.items():
                    found = net_found(f"{name}/{pin} of gate {gate}", net, design["nets"], failures)
                    if found and pins_of[name].get(pin) != net:
                        failures.append(f"{name}/{pin} of gate {gate} is on {pins_of[name].get(pin, 'no net')}, "
                                        f"not on {net}")
                    if pin not in OUTPUTS and pin != "CLK":
                        tied += 1
                for pin in sorted(master_pins[master] - set(named) - set(pins_of[name]) - set(OUTPUTS)):
                    failures.append(f"{name}/{pin} of gate {gate} is open")
                    tied += 1
            for pin, net in pins_of[name].items():
                if name in used and pin in used[name][1]:
                    continue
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

    for gate, instance, pin, net in moves:
        if instance not in components:
            failures.append(f"{instance} of gate {gate} is not in the layout")
        elif net_found(f"{instance}/{pin} of gate {gate}", net, design["nets"], failures) \
                and pins_of[instance].get(pin) != net:
            failures.append(f"{instance}/{pin} of gate {gate} is on {pins_of[instance].get(pin, 'no net')}, "
                            f"not on {net}")

    for net, instance, pin, master in taps:
        if not net_found(f"tapped net {net}", net, design["nets"], failures):
            continue
        if instance not in components or pins_of[instance].get(pin) != net:
            failures.append(f"tapped net {net} is not driven by {instance}/{pin}")
        elif components[instance][0] != master:
            failures.append(f"tapped net {net} is driven by a {components[instance][0]}, not by a {master}")

    if arguments.reference:
        before = {name for names in groups_of(parse_def(arguments.reference)["components"]).values() for name in names}
        now = {name for names in groups.values() for name in names}
        for name in sorted(before - now)[:10]:
            failures.append(f"{name} of {arguments.reference} is gone")
        if before - now:
            failures.append(f"{len(before - now)} spare cells of {arguments.reference} are gone")

    summary = f"spare cells: {len(groups)} groups, {cells} cells with their ties, {flops} flops on clock nets"
    if not arguments.used:
        print(summary)
    else:
        kinds = collections.Counter(spares[name] for name in used if name in spares)
        left = collections.Counter(master for name, master in spares.items() if master not in TIES and name not in used)
        print(f"{summary}, {sum(kinds.values())} used ({counted(kinds, mix)}), "
              f"{sum(left.values())} left ({counted(left, mix)})")
        unloaded = sorted(name for name, master in spares.items()
                          if master in TIES and not any(loads[net] for net in pins_of[name].values()))
        print(f"spare cells: tie cells without a load: {' '.join(unloaded) or 'none'}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"spare cells: {len(failures)} failures in {arguments.def_file}")
    print(f"spare cells: pass")


if __name__ == "__main__":
    main()
