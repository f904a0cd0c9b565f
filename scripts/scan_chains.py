#!/usr/bin/env python3
"""Trace the scan chains of a lahti_bcd netlist from scan_in[i] to scan_out[i]."""
import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
FLOP = re.compile(r"sg13g2_s\w*dfr\w*|sg13g2_sdf\w*")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]\s]+)", re.M)
CASE = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]\s]+)", re.M)

# cells that pass the chain on, with their inversion
REPEATERS = {"buf": False, "dlygate": False, "inv": True}

# outputs and the input that each passes on along a clock path
CLOCK_STAGES = {"X": "A", "Y": "A", "GCLK": "CLK"}

# the flops reset on a low RESET_B, which scan mode takes straight from these pins
SHIFT_HOLDS = {"rst_n": 1, "cfg_rst_n": 1}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def repeater(cell):
    for prefix, inverts in REPEATERS.items():
        if cell.startswith("sg13g2_" + prefix):
            return inverts
    return None


def read_netlist(path):
    loads = collections.defaultdict(list)
    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "Q_N", "GCLK", "L_LO", "L_HI"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


def clock_source(net, cells, drivers):
    """Clock port that drives a net through buffers, inverters and clock gates, and whether it arrives inverted."""
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = cells[name]
        if pin not in CLOCK_STAGES:
            raise ValueError(f"clock net {net} is driven by {name} ({cell}), which is no clock buffer or gate")
        inverted ^= cell.startswith("sg13g2_inv")
        net = pins[CLOCK_STAGES[pin]]
    return net, inverted


def read_modes(sdc_files):
    """Clock periods and the ports held by case analysis in each mode's constraints."""
    modes = {}
    for item in sdc_files:
        mode, path = item.split("=", 1)
        text = open(path).read()
        clocks = {name: {"port": port, "period_ns": float(period)} for name, period, port in CLOCK.findall(text)}
        held = {port: int(value) for value, port in CASE.findall(text)}
        if not clocks:
            raise ValueError(f"no clock in {path}")
        modes[mode] = {"constraints": path, "clocks": clocks, "case_analysis": held}
    return modes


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
            net = cells[name][1]["Q"]
            continue
        if len(ports) != 1 or ports[0][1] != f"scan_out[{index}]":
            raise ValueError(f"chain {index} ends after {len(flops)} flops at {[item[1] for item in ports] or net}")
        inverted ^= ports[0][2]
        return flops, inverted


def chain_clock(index, flops, cells, drivers):
    sources = {clock_source(cells[name][1]["CLK"], cells, drivers) for name in flops}
    if len(sources) != 1:
        raise ValueError(f"chain {index} mixes clocks {sorted(sources)}")
    port, inverted = sources.pop()
    return port, "falling" if inverted else "rising"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the testbench plusargs to this file")
    parser.add_argument("--json", help="write the description of the chains for the tester to this file")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, whose clocks and case analysis go into the description")
    parser.add_argument("--used", help="a metal-only change's gate list, whose spare flops are in use off the chains")
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        with open(arguments.used) as gate_list:
            for line in gate_list:
                fields = line.split()
                if fields and fields[0] == "gate":
                    used.add(fields[2])

    cells, loads, drivers = read_netlist(arguments.netlist)
    scan_flops = sum(1 for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf") and not name.startswith("spare_"))
    spares = [name for name, (cell, pins) in cells.items() if cell.startswith("sg13g2_sdf") and name.startswith("spare_")]
    # a used spare flop keeps its scan inputs tied, so it stays off the chains
    in_use = [name for name in spares if name in used]
    for name in in_use:
        pins = cells[name][1]
        if drivers.get(pins.get("SCE"), ("", ""))[1] != "L_LO" or drivers.get(pins.get("SCD"), ("", ""))[1] != "L_LO":
            sys.exit(f"scan chains: used spare flop {name} does not keep SCE and SCD tied low")
    missing = sorted(name for name in used if name.startswith("spare_") and "sdf" in name and name not in cells)
    if missing:
        sys.exit(f"scan chains: used spare flops not in the netlist: {', '.join(missing)}")
    for name in spares:
        if name in used:
            continue
        pins = cells[name][1]
        tie_driven = all(drivers.get(pins.get(pin), ("", ""))[1] in ("L_LO", "L_HI") for pin in ("D", "SCD", "SCE", "RESET_B"))
        if not tie_driven or (pins.get("Q") and loads.get(pins["Q"])):
            sys.exit(f"scan chains: spare flop {name} is not tied off with its Q open")
    plusargs = []
    chains = []
    total = 0
    try:
        modes = read_modes(arguments.sdc)
        for index in range(arguments.chains):
            flops, inverted = trace(index, cells, loads)
            total += len(flops)
            print(f"chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"first {flops[0]}, last {flops[-1]}")
            plusargs += [f"+chain_length_{index}={len(flops)}", f"+chain_invert_{index}={int(inverted)}"]
            if arguments.json:
                clock, edge = chain_clock(index, flops, cells, drivers)
                chains.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                               "clock": clock, "edge": edge, "length": len(flops), "inverting": inverted,
                               "flops_from_scan_in": flops})
    except (ValueError, OSError) as error:
        sys.exit(f"scan chains: {error}")
    print(f"{total} flops on {arguments.chains} chains, {scan_flops} scan flops in the netlist "
          f"and {len(spares)} spare flops, {len(spares) - len(in_use)} tied off"
          + (f" and {len(in_use)} in use off the chains ({', '.join(in_use)})" if in_use else ""))
    if total != scan_flops:
        sys.exit("scan chains: some scan flops are on no chain")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write(" ".join(plusargs) + "\n")
    if arguments.json:
        if "shift" in modes:
            modes["shift"]["held_by_tester"] = SHIFT_HOLDS
        description = {
            "design": "lahti_bcd",
            "generated_by": f"scripts/scan_chains.py from {arguments.netlist}",
            "modes": modes,
            "chains": chains,
        }
        if in_use:
            description["flops_off_chains"] = [{"flop": name, "loads": "functional input in shift mode, not controlled"
                                                " at capture"} for name in in_use]
        with open(arguments.json, "w") as output:
            json.dump(description, output, indent=1)
            output.write("\n")


if __name__ == "__main__":
    main()
