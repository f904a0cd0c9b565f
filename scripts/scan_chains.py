#!/usr/bin/env python3
"""Trace the scan chains of a lahti_bcd netlist from scan_in[i] to scan_out[i]."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
FLOP = re.compile(r"sg13g2_s\w*dfr\w*|sg13g2_sdf\w*")

# cells that pass the chain on, with their inversion
REPEATERS = {"buf": False, "dlygate": False, "inv": True}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def repeater(cell):
    for prefix, inverts in REPEATERS.items():
        if cell.startswith("sg13g2_" + prefix):
            return inverts
    return None


def read_netlist(path):
    loads = collections.defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "X", "Y", "Q_N"):
                loads[net].append((name, pin))
    return cells, loads


def follow(net, cells, loads):
    """Scan inputs and output ports reached from a net through repeaters, with their inversion."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            inverts = repeater(cell)
            if inverts is not None:
                output = pins.get("X", pins.get("Y"))
                if output:
                    pending.append((output, inverted ^ inverts))
            elif pin == "SCD" and FLOP.fullmatch(cell):
                found.append(("flop", name, inverted))
    return found


def trace(index, cells, loads):
    net = f"scan_in[{index}]"
    flops = []
    inverted = False
    clocks = set()
    while True:
        found = follow(net, cells, loads)
        flops_found = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        if len(flops_found) > 1:
            raise ValueError(f"chain {index} forks after {len(flops)} flops into {[item[1] for item in flops_found]}")
        if flops_found:
            _, name, step_inverted = flops_found[0]
            if name in flops:
                raise ValueError(f"chain {index} loops at {name}")
            flops.append(name)
            inverted ^= step_inverted
            clocks.add(cells[name][1].get("CLK"))
            net = cells[name][1]["Q"]
            continue
        if len(ports) != 1 or ports[0][1] != f"scan_out[{index}]":
            raise ValueError(f"chain {index} ends after {len(flops)} flops at {[item[1] for item in ports] or net}")
        inverted ^= ports[0][2]
        return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the testbench plusargs to this file")
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist)
    scan_flops = sum(1 for cell, _ in cells.values() if cell.startswith("sg13g2_sdf"))
    plusargs = []
    total = 0
    try:
        for index in range(arguments.chains):
            flops, inverted = trace(index, cells, loads)
            total += len(flops)
            print(f"chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"first {flops[0]}, last {flops[-1]}")
            plusargs += [f"+chain_length_{index}={len(flops)}", f"+chain_invert_{index}={int(inverted)}"]
    except ValueError as error:
        sys.exit(f"scan chains: {error}")
    print(f"{total} flops on {arguments.chains} chains, {scan_flops} scan flops in the netlist")
    if total != scan_flops:
        sys.exit("scan chains: some scan flops are on no chain")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
