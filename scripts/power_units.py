#!/usr/bin/env python3
"""Power of a routed lahti_bcd by design unit and by kind, from the power engine's table of leaf cells."""
import argparse
import collections
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK"}
# pins that carry no data of the unit: clocks, resets and the scan path
CONTROL_PINS = CLOCK_PINS | {"RESET_B", "SET_B", "SCD", "SCE"}
CLOCK_PORTS = ["clk", "cfg_clk"]

UNITS = [
    "polar engine",
    "Viterbi engine",
    "LLR banks and ports",
    "ingest",
    "scheduler",
    "result unit",
    "register port, cfg side",
    "register port, core side",
]
OWNERS = {
    "u_polar": "polar engine",
    "u_path_mem0": "polar engine",
    "u_path_mem1": "polar engine",
    "u_path_mem2": "polar engine",
    "u_path_mem3": "polar engine",
    "u_polar_gate": "polar engine",
    "u_viterbi": "Viterbi engine",
    "u_survivor": "Viterbi engine",
    "u_viterbi_gate": "Viterbi engine",
    "u_llr_port0": "LLR banks and ports",
    "u_llr_port1": "LLR banks and ports",
    "u_llr_bank0": "LLR banks and ports",
    "u_llr_bank1": "LLR banks and ports",
    "u_ingest": "ingest",
    "u_sched": "scheduler",
    "u_result": "result unit",
}
RESETS = {
    "u_core_reset": "reset tree, rst_n core",
    "u_link_reset": "reset tree, rst_n link (cfg_clk)",
    "u_cfg_reset": "reset tree, cfg_rst_n",
}
RESET_PORTS = ["rst_n", "cfg_rst_n"]
PORT_UNITS = {"res_": "result unit", "cfg_": "register port, cfg side", "llr_": "ingest"}
PHYSICAL = ["fillers and taps", "spare cells", "tie cells"]
FLOP = re.compile(r"_s?df|_dl[hl]")
GATE = re.compile(r"lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL = re.compile(r"fill|decap|tap|antenna")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_table(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"power_units: {path} starts with {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_units: {path}:{number}: {len(fields)} fields")
            cells[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    if not cells:
        sys.exit(f"power_units: no cells in {path}")
    return cells


def read_netlist(path):
    """Leaf instances with their pins' nets, and the module's ports, of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"power_units: {path} is not a flat netlist of one module")
    start = text.find(";", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        sys.exit(f"power_units: no module in {path}")
    instances, ports = {}, {}
    for statement in text[start + 1:end].split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, names = port.groups()
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "assign", "reg", "supply0", "supply1"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, value in PIN.findall(body):
            if value.startswith("{"):
                nets = [plain(net) for net in value.strip("{}").split(",")]
            else:
                nets = [plain(value)] if value else []
            pins[pin] = [net for net in nets if net and "'" not in net]
        instances[plain(name)] = (cell, pins)
    if not instances:
        sys.exit(f"power_units: no instances in {path}")
    return instances, ports


class Design:
    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = ports
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def cell(self, name):
        return self.instances[name][0]

    def outputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [(pin, net) for pin, nets in self.instances[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    def kind(self, name):
        cell = self.cell(name)
        if cell.startswith("RM_"):
            return "sram"
        if name.startswith("spare_") and not any(self.loads.get(net) for net in self.outputs(name)):
            return "spare"
        if FILL.search(cell):
            return "fill"
        if "tie" in cell:
            return "tie"
        if GATE.search(cell):
            return "gate"
        if FLOP.search(cell):
            return "flop"
        if BUFFER.match(cell):
            return "buffer"
        return "logic"

    def fan_out(self, nets, passes):
        """Cells reached from the nets through cells that pass."""
        found, queue = [], list(nets)
        seen = set()
        while queue:
            net = queue.pop()
            for load, pin in self.loads.get(net, ()):
                if load is None or load in seen or not passes(load):
                    continue
                seen.add(load)
                found.append(load)
                queue.extend(self.outputs(load))
        return found

    def buffer_tree(self, nets):
        return self.fan_out(nets, lambda name: BUFFER.match(self.cell(name)))


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def gate_domain(name):
    return re.sub(r"(\.u_gate)?\.u_cell$", "", name) + " (gated)"


def classify(design):
    """Give every leaf cell a row of the units table and a sub-block."""
    unit, block, block_unit = {}, {}, {}
    kinds = {name: design.kind(name) for name in design.instances}

    def put(name, row, sub_block=None):
        unit[name] = row
        block[name] = sub_block or row
        block_unit.setdefault(block[name], row)

    # physical cells and macros
    for name, kind in kinds.items():
        if kind == "fill":
            put(name, "fillers and taps")
        elif kind == "spare":
            put(name, "spare cells")
        elif kind == "tie":
            put(name, "tie cells")
        elif kind == "sram":
            put(name, "SRAM " + name.split(".")[0], "SRAM " + name)

    # clock network: buffers, gates and the clock pin of each sink
    clock_root, clock_gate, children = {}, {}, collections.defaultdict(list)
    for port in CLOCK_PORTS:
        queue = [(port, None, None)]
        while queue:
            net, parent, gate = queue.pop()
            for load, pin in design.loads.get(net, ()):
                if load is None or load in clock_root:
                    continue
                kind = kinds[load]
                if kind == "buffer":
                    clock_root[load], clock_gate[load] = port, gate
                    children[parent].append(load)
                    queue.extend((out, load, gate) for out in design.outputs(load))
                elif kind == "gate" and pin == "CLK":
                    clock_root[load], clock_gate[load] = port, gate
                    children[parent].append(load)
                    queue.extend((out, load, load) for out in design.outputs(load))
                elif kind in ("flop", "sram", "spare") and pin in CLOCK_PINS:
                    clock_root[load], clock_gate[load] = port, gate
                    children[parent].append(load)
    clock_buffers = [name for name in clock_root if kinds[name] == "buffer"]

    # reset synchronizers with their trees, then the scan controls
    for sync, row in RESETS.items():
        for name in design.instances:
            if name.startswith(sync + "."):
                put(name, row)
        roots = [load for load, pin in design.loads.get(sync + ".stage2", ())
                 if load is not None and kinds[load] in ("logic", "buffer")]
        for name in roots + design.buffer_tree([net for root in roots for net in design.outputs(root)]):
            if name not in unit:
                put(name, row)
    for name in design.fan_out(RESET_PORTS, lambda name: name not in unit and kinds[name] in ("logic", "buffer")):
        put(name, "reset pins")
    for name in design.buffer_tree(["scan_en"]):
        if name not in unit:
            put(name, "scan_en tree")
    scan_ports = ["scan_mode"] + [port for port in design.ports if port.startswith("scan_in[")]
    for name in design.buffer_tree(scan_ports):
        if name not in unit:
            put(name, "scan chains and scan_mode")

    # named cells: register groups, the domain of a clock gate, and the register port split by clock
    for name, kind in kinds.items():
        if name in unit or name in clock_buffers:
            continue
        owner = name.split(".")[0]
        if owner == "u_cfg_port":
            if kind not in ("flop", "gate"):
                continue
            row = "register port, cfg side" if clock_root.get(name) == "cfg_clk" else "register port, core side"
        elif owner in OWNERS:
            row = OWNERS[owner]
        else:
            continue
        if kind == "gate":
            put(name, "clock gates, " + row, gate_domain(name))
            block_unit[gate_domain(name)] = row
        elif clock_gate.get(name):
            put(name, row, gate_domain(clock_gate[name]))
        else:
            put(name, row, register_group(name))

    # the rest of the logic by the registers that it feeds, then by those that feed it
    sram_blocks = {}
    for name, kind in kinds.items():
        if kind == "sram":
            sram_blocks[name] = name.split(".")[0] + " ports"
            block_unit[sram_blocks[name]] = OWNERS[name.split(".")[0]]
    open_cells = {name for name, kind in kinds.items()
                  if name not in unit and name not in clock_buffers and kind in ("logic", "buffer", "flop")}

    def label(name):
        if name in sram_blocks:
            return sram_blocks[name]
        value = block.get(name)
        return value if block_unit.get(value) in UNITS else None

    def port_label(port):
        for prefix, row in PORT_UNITS.items():
            if port.startswith(prefix):
                block_unit.setdefault(prefix + "* pins", row)
                return prefix + "* pins"
        return None

    def spread(neighbours):
        frontier = set(open_cells)
        while frontier:
            votes = {}
            for name in frontier:
                if name in block:
                    continue
                counter = collections.Counter()
                for other in neighbours(name):
                    if isinstance(other, tuple):
                        value = port_label(other[1])
                    else:
                        value = label(other)
                    if value:
                        counter[value] += 1
                if counter:
                    best = max(counter.values())
                    votes[name] = min(value for value, count in counter.items() if count == best)
            if not votes:
                break
            for name, value in votes.items():
                block[name] = value
                unit[name] = block_unit[value]
            frontier = {name for name in open_cells if name not in block}

    def fed(name):
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, ()):
                if pin in CONTROL_PINS:
                    continue
                yield (None, pin) if load is None else load

    def feeding(name):
        for pin, net in design.inputs(name):
            if pin in CONTROL_PINS or net not in design.drivers:
                continue
            driver, driver_pin = design.drivers[net]
            yield (None, driver_pin) if driver is None else driver

    # cells that only shift the scan chains
    for name in open_cells:
        ends = [pin for net in design.outputs(name) for load, pin in design.loads.get(net, ())]
        if ends and all(pin == "SCD" or pin.startswith("scan_out[") for pin in ends):
            put(name, "scan chains and scan_mode")

    spread(fed)
    spread(feeding)
    for name in open_cells:
        if name not in block:
            put(name, "other")

    # clock buffers by the units of the sinks below them
    sinks_below = {}

    def sink_units(name):
        if name not in sinks_below:
            if kinds[name] == "buffer":
                sinks_below[name] = set().union(*[sink_units(child) for child in children[name]])
            elif kinds[name] == "sram":
                sinks_below[name] = {OWNERS[name.split(".")[0]]}
            else:
                sinks_below[name] = {block_unit.get(block.get(name), unit.get(name, "other"))}
        return sinks_below[name]

    for name in clock_buffers:
        sinks = sink_units(name)
        row = "clock tree, " + (next(iter(sinks)) if len(sinks) == 1 else "trunk " + clock_root[name])
        if clock_gate[name]:
            put(name, row, gate_domain(clock_gate[name]))
        else:
            put(name, row)
    return unit, block, block_unit, kinds, clock_root, clock_gate


def order(rows):
    fixed = (UNITS + sorted(name for name in rows if name.startswith("SRAM "))
             + ["clock tree, trunk clk", "clock tree, trunk cfg_clk"]
             + ["clock tree, " + name for name in UNITS + ["spare cells"]] + ["clock gates, " + name for name in UNITS]
             + list(RESETS.values()) + ["reset pins", "scan_en tree", "scan chains and scan_mode"] + PHYSICAL + ["other"])
    return [name for name in fixed if name in rows] + sorted(name for name in rows if name not in fixed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of the power engine")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("--tsv", help="write the units table here")
    parser.add_argument("--blocks", type=int, default=10, help="sub-blocks to list")
    args = parser.parse_args()

    table = read_table(args.table)
    instances, ports = read_netlist(args.netlist)
    missing = sorted(set(table) - set(instances))
    extra = sorted(set(instances) - set(table))
    if missing or extra:
        sys.exit(f"power_units: {len(missing)} cells of {args.table} are not in {args.netlist} ({missing[:3]}), "
                 f"{len(extra)} cells of the netlist have no power ({extra[:3]})")
    unit, block, block_unit, kinds, clock_root, clock_gate = classify(Design(instances, ports))

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    blocks = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, set()])
    for name, (cell, power) in table.items():
        row = rows[unit[name]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += power[index]
        entry = blocks[block[name]]
        entry[0] += 1
        entry[1] += kinds[name] == "flop"
        for index in range(4):
            entry[index + 2] += power[index]
        if kinds[name] == "flop":
            entry[6].add("gated" if clock_gate.get(name) else "free-running clock")
    total = [sum(power[index] for _, power in table.values()) for index in range(4)]
    summed = [sum(row[index + 1] for row in rows.values()) for index in range(4)]
    if any(abs(a - b) > 1e-9 * max(1.0, abs(a)) for a, b in zip(total, summed)):
        sys.exit("power_units: the units do not add up to the table's total")

    names = order(rows)
    width = max(len(name) for name in names + ["unit"])
    print(f"{'unit':<{width}}  {'cells':>6}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total':>9}  {'share':>6}")
    print(f"{'':<{width}}  {'':>6}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'%':>6}")
    for name in names:
        cells, internal, switching, leakage, power = rows[name]
        print(f"{name:<{width}}  {cells:>6}  {internal * 1e3:>9.4f}  {switching * 1e3:>9.4f}  {leakage * 1e3:>9.4f}  "
              f"{power * 1e3:>9.4f}  {100 * power / total[3]:>6.2f}")
    print(f"{'total':<{width}}  {len(table):>6}  {total[0] * 1e3:>9.4f}  {total[1] * 1e3:>9.4f}  "
          f"{total[2] * 1e3:>9.4f}  {total[3] * 1e3:>9.4f}  {100.0:>6.2f}")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for name in names + ["total"]:
                cells, internal, switching, leakage, power = rows[name] if name != "total" else [len(table)] + total
                handle.write(f"{name}\t{cells}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{power:.6e}\n")

    flops = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind == "flop":
            entry = flops["gated" if clock_gate.get(name) else "free-running"]
            entry[0] += 1
            entry[1] += table[name][1][3]
    print("flops: " + ", ".join(f"{count} {clocking} ({power * 1e3:.4f} mW)"
                                for clocking, (count, power) in sorted(flops.items())))

    print()
    largest = sorted(blocks.items(), key=lambda item: -item[1][5])[:args.blocks]
    width = max(len(name) for name, _ in largest)
    unit_width = max(len(block_unit.get(name, name)) for name, _ in largest)
    print(f"{'sub-block':<{width}}  {'unit':<{unit_width}}  {'cells':>6}  {'flops':>5}  {'internal':>9}  "
          f"{'switching':>9}  {'total mW':>9}  clock")
    for name, (cells, flop_count, internal, switching, leakage, power, clocking) in largest:
        print(f"{name:<{width}}  {block_unit.get(name, name):<{unit_width}}  {cells:>6}  {flop_count:>5}  "
              f"{internal * 1e3:>9.4f}  {switching * 1e3:>9.4f}  {power * 1e3:>9.4f}  {', '.join(sorted(clocking)) or '-'}")


if __name__ == "__main__":
    main()
