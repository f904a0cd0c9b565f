#!/usr/bin/env python3
"""Standard-cell growth of lahti_bcd from the synthesized netlist to the finished layout, by stage and cell class."""
import argparse
import collections
import re
import sys

STAGES = ["synthesis", "floorplan", "scan swap", "power grid", "placement", "clock tree", "routing", "routing ECO",
          "finish"]

CLASSES = [
    "synthesis logic and flops",
    "synthesis buffers",
    "scan flops",
    "port buffers",
    "placement buffering",
    "placement sizing",
    "slew, capacitance and fanout repair",
    "tie cells",
    "clock tree buffers",
    "macro clock delay buffers",
    "setup repair, sizing",
    "setup repair, buffers and logic",
    "hold cells",
    "antenna diodes",
    "unclassified",
    "fill",
    "tap",
    "decap",
]
NOT_LOGIC = {"fill", "tap", "decap"}

NUMBERED = re.compile(r"^(rebuffer|remap|fanout|load_slew|max_cap|wire|hold|input|output)(\d+)$")
LIMIT_NAMES = {"fanout", "load_slew", "max_cap", "wire"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_lef(paths):
    areas = {}
    blocks = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(master)
            elif master and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None
    return areas, blocks


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise ValueError(f"{path}: no cell instances")
    return cells


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            cells[plain(words[1])] = words[2]
    if not cells:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def read_nets(path):
    pins = collections.defaultdict(dict)
    nets = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.lstrip()
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            current = plain(words[1])
            nets[current] = []
            stripped = words[2] if len(words) > 2 else ""
        elif current is None:
            continue
        head = re.split(r"[+;]", stripped, maxsplit=1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            inst = plain(inst)
            nets[current].append((inst, pin))
            if inst != "PIN":
                pins[inst][pin] = current
        if len(head) > 1:
            current = None
    return nets, pins


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None


def fixed_class(name, master):
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if "tap" in master:
        return "tap"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree buffers"
    if re.search(r"_clock_delay\d*$", name):
        return "macro clock delay buffers"
    if re.match(r"^(input|output)\d+$", name) or re.search(r"_port\d*$", name):
        return "port buffers"
    if re.match(r"^hold\d+$", name):
        return "hold cells"
    return None


def stage_bounds(new_cells):
    # the resizer numbers its cells from one counter, so within the routing stage the first number of setup-only
    # names ends the limit repair that ran before, and the first hold cell begins the repairs after setup
    numbers = collections.defaultdict(list)
    for name in new_cells:
        match = NUMBERED.match(name)
        if match:
            numbers[match.group(1)].append(int(match.group(2)))
    setup = [n for kind in ("rebuffer", "remap") for n in numbers[kind]]
    return min(setup) if setup else None, min(numbers["hold"]) if numbers["hold"] else None


def new_class(stage, name, master, bounds):
    known = fixed_class(name, master)
    if known:
        return known
    if stage == "synthesis":
        return "synthesis buffers" if re.match(r"sg13g2_buf_\d+$", master) else "synthesis logic and flops"
    match = NUMBERED.match(name)
    if not match:
        return "unclassified"
    kind, number = match.group(1), int(match.group(2))
    if kind == "rebuffer":
        return "placement buffering" if stage == "placement" else "setup repair, buffers and logic"
    if kind == "remap":
        return "setup repair, buffers and logic"
    if kind in LIMIT_NAMES:
        if stage == "placement":
            return "slew, capacitance and fanout repair"
        if stage == "clock tree":
            return "setup repair, buffers and logic"
        setup_start, hold_start = bounds
        if setup_start is None or number < setup_start or (hold_start is not None and number > hold_start):
            return "slew, capacitance and fanout repair"
        return "setup repair, buffers and logic"
    return "unclassified"


def removed_class(stage, name, master):
    known = fixed_class(name, master)
    if known in ("tie cells", "fill", "decap", "tap", "antenna diodes"):
        return known
    if stage == "placement":
        return "placement buffering"
    if stage in ("clock tree", "routing", "routing ECO"):
        return "setup repair, buffers and logic"
    return "unclassified"


def resized_class(stage, name, master):
    # fill is laid anew after an ECO, and a filler may come back under its old name with another width
    known = fixed_class(name, master)
    if known in ("fill", "decap", "tap"):
        return known
    if stage == "scan swap":
        return "scan flops"
    if stage == "placement":
        return "placement sizing"
    if stage in ("clock tree", "routing", "routing ECO"):
        return "setup repair, sizing"
    return "unclassified"


def standard_total(cells, areas, blocks):
    logic = [master for master in cells.values() if master not in blocks and fixed_class("", master) not in NOT_LOGIC]
    return len(logic), sum(areas[master] for master in logic)


def table(header, rows, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(row, widths, aligns)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def signed(value, digits=0):
    return f"{value:+,.{digits}f}" if round(value, digits) else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, then macro LEFs")
    parser.add_argument("--top-nets", type=int, default=10)
    parser.add_argument("stages", nargs=len(STAGES), metavar="FILE",
                        help="synthesized netlist, then the DEF of each stage: " + ", ".join(STAGES[1:]))
    arguments = parser.parse_args()

    try:
        areas, blocks = read_lef(arguments.lef)
        snapshots = [read_netlist(arguments.stages[0])] + [read_components(path) for path in arguments.stages[1:]]
    except (OSError, ValueError) as error:
        sys.exit(f"area_growth: {error}")
    unknown = sorted({master for cells in snapshots for master in cells.values() if master not in areas})
    if unknown:
        sys.exit(f"area_growth: no LEF SIZE for {', '.join(unknown)}")

    growth = collections.defaultdict(collections.Counter)
    born = {}
    for index, (stage, cells) in enumerate(zip(STAGES, snapshots)):
        before = snapshots[index - 1] if index else {}
        new = {name: master for name, master in cells.items() if name not in before and master not in blocks}
        bounds = stage_bounds(new)
        for name, master in new.items():
            kind = new_class(stage, name, master, bounds)
            born[name] = kind
            growth[stage, kind]["added"] += 1
            growth[stage, kind]["area"] += areas[master]
        for name, master in before.items():
            if master in blocks:
                continue
            if name not in cells:
                kind = removed_class(stage, name, master)
                growth[stage, kind]["removed"] += 1
                growth[stage, kind]["area"] -= areas[master]
            elif cells[name] != master:
                kind = resized_class(stage, name, master)
                growth[stage, kind]["resized"] += 1
                growth[stage, kind]["area"] += areas[cells[name]] - areas[master]

    # the classes must add up to the stage totals read from each file
    totals = [standard_total(cells, areas, blocks) for cells in snapshots]
    for index, stage in enumerate(STAGES):
        count = sum(c["added"] - c["removed"] for (s, kind), c in growth.items() if s == stage and kind not in NOT_LOGIC)
        area = sum(c["area"] for (s, kind), c in growth.items() if s == stage and kind not in NOT_LOGIC)
        previous = totals[index - 1] if index else (0, 0.0)
        if count != totals[index][0] - previous[0] or abs(area - (totals[index][1] - previous[1])) > 0.01:
            sys.exit(f"area_growth: classes of stage {stage} do not add up to its totals")

    synthesis_count, synthesis_area = totals[0]
    print("Standard-cell growth by stage")
    print("-----------------------------")
    print()
    rows = []
    for index, stage in enumerate(STAGES):
        count, area = totals[index]
        fill = sum(1 for master in snapshots[index].values() if fixed_class("", master) in NOT_LOGIC)
        rows.append([stage, f"{count:,}", f"{area:,.0f}", f"{100 * (area / synthesis_area - 1):+.1f} %", f"{fill:,}"])
    print(table(["Stage", "Cells", "Area um2", "Over synthesis", "Fill, tap, decap"], rows, "lrrrr"))
    print()
    print("Cells and area exclude the macros and the fill, tap and decap cells, which are counted apart.")
    print()

    print("Growth by stage and class")
    print("-------------------------")
    print()
    rows = []
    for stage in STAGES:
        for kind in CLASSES:
            entry = growth.get((stage, kind))
            if not entry:
                continue
            rows.append([stage, kind, f"{entry['added']:,}", f"{entry['removed']:,}", f"{entry['resized']:,}",
                         signed(entry["added"] - entry["removed"]), signed(entry["area"])])
    print(table(["Stage", "Class", "Added", "Removed", "Resized", "Cells", "Area um2"], rows, "llrrrrr"))
    print()

    print("Growth by class")
    print("---------------")
    print()
    logic_growth = totals[-1][1] - synthesis_area
    rows = []
    for kind in CLASSES:
        entries = [growth[stage, kind] for stage in STAGES[1:] if (stage, kind) in growth]
        if not entries and kind not in NOT_LOGIC:
            continue
        count = sum(e["added"] - e["removed"] for e in entries)
        area = sum(e["area"] for e in entries)
        share = "" if kind in NOT_LOGIC else f"{100 * area / logic_growth:.1f} %"
        rows.append([kind, signed(count), signed(area), share])
    final_count, final_area = totals[-1]
    rows.append(["all but fill, tap and decap", signed(final_count - synthesis_count), signed(logic_growth), "100.0 %"])
    print(table(["Class", "Cells", "Area um2", "Share"], rows, "lrrr"))
    print()
    print("Timing-driven placement drops the buffers of synthesis and builds buffer trees both for setup and for the "
          "slew, capacitance and fanout limits, and sizes cells, as does the limit repair after it. Neither names nor "
          "masters tell these purposes apart, so they stand as placement buffering and placement sizing. Setup and "
          "limit repair both name buffers fanout, load_slew and max_cap. In the clock tree stage only setup repair "
          "runs. In the routing stage the resizer's one counter separates them: limit repair numbers its cells "
          "before the first rebuffer or remap cell of setup repair, and the repair of the routed layout after the "
          "first hold cell. Setup repair sizing includes the few cells that hold repair sized. The library has no "
          "tap cell, and the flow places no decap cells.")
    print()
    print(f"From {synthesis_count:,} cells and {synthesis_area:,.0f} um2 after synthesis to {final_count:,} cells and "
          f"{final_area:,.0f} um2 finished ({100 * (final_area / synthesis_area - 1):+.1f} %).")
    print()

    nets, pins = read_nets(arguments.stages[-1])
    final = snapshots[-1]

    def root(inst):
        seen = 0
        net = pins[inst].get("A")
        while net and seen < 100:
            seen += 1
            drivers = [name for name, pin in nets.get(net, []) if pin in ("X", "Y") and name in born
                       and born[name] not in ("synthesis logic and flops", "synthesis buffers") and is_buffer(final[name])]
            if not drivers:
                return net
            net = pins[drivers[0]].get("A")
        return net

    def driver(net):
        for name, pin in nets.get(net, []):
            if name == "PIN":
                return f"port {pin}"
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                return f"{name}/{pin}"
        return "unknown driver"

    trees = collections.defaultdict(collections.Counter)
    for name, master in final.items():
        kind = born.get(name)
        if kind in ("slew, capacitance and fanout repair", "placement buffering") and name in pins:
            net = root(name)
            trees[net][kind] += 1
            trees[net]["area"] += areas[master]
    ranked = sorted(trees.items(), key=lambda item: (-item[1]["slew, capacitance and fanout repair"], -item[1]["area"]))

    print("Nets with the most repair buffers")
    print("---------------------------------")
    print()
    rows = []
    for net, counts in ranked[:arguments.top_nets]:
        source = driver(net)
        label = net if not re.match(r"^(_\d+_|net\d+)$", net) else f"{net} ({source})"
        rows.append([label, counts["slew, capacitance and fanout repair"], counts["placement buffering"],
                     f"{counts['area']:,.0f}"])
    print(table(["Net (driver)", "Limit repair", "Placement buffering", "Area um2"], rows, "lrrr"))
    print()
    print("Buffers are counted in the finished layout and traced back through added buffers to the net that they split.")


if __name__ == "__main__":
    main()
