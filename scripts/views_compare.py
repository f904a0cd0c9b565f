#!/usr/bin/env python3
"""Compare the port figures of the lahti_bcd timing model with those of the flat block at one corner."""
import argparse
import re
import sys

FIGURES = ("setup slack", "clock to output, late", "hold slack", "clock to output, early")
GROUPS = [
    ("llr_*", "input", r"llr_.*"),
    ("res_ready", "input", r"res_ready"),
    ("res_* out", "output", r"res_.*"),
    ("cfg_* in", "input", r"cfg_(req|write|addr|wdata).*"),
    ("cfg_* out", "output", r"cfg_(ack|rdata).*"),
    ("scan_in", "input", r"scan_in.*"),
    ("scan_out", "output", r"scan_out.*"),
    ("scan_en, mode", "input", r"scan_(en|mode)"),
    ("resets", "input", r"(cfg_)?rst_n"),
    ("clocks", "input", r"(cfg_)?clk"),
]


def read_figures(path):
    """{port: (direction, [setup, late, hold, early])} with None where nothing is timed."""
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}: unreadable line {line.strip()!r}")
        figures[words[0]] = (words[1], [None if word == "-" else float(word) for word in words[2:]])
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures


def budgeted_ports(sdc):
    return set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", open(sdc).read(), re.M))


def group_of(port, direction):
    for name, group_direction, pattern in GROUPS:
        if direction == group_direction and re.fullmatch(pattern, port):
            return name
    return None


def worst(values, index):
    present = [value for value in values if value is not None]
    if not present:
        return None
    return max(present) if index == 1 else min(present)


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("flat", help="figures of the flat block under the budgets counted from the clock pins")
    parser.add_argument("model", help="figures of the model under the same budgets")
    parser.add_argument("reference", help="figures of the flat block under the constraints view itself")
    parser.add_argument("budgets", help="budgets counted from the clock pins")
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest difference allowed, in ns")
    arguments = parser.parse_args()

    try:
        flat = read_figures(arguments.flat)
        model = read_figures(arguments.model)
        reference = read_figures(arguments.reference)
        budgeted = budgeted_ports(arguments.budgets)
    except (OSError, ValueError) as error:
        sys.exit(f"views_compare: {error}")
    failures = []
    if set(flat) != set(model) or set(flat) != set(reference):
        failures.append("the three runs list different ports")
    if not budgeted:
        failures.append(f"no port budget in {arguments.budgets}")

    # the budgets counted from the clock pins must time the flat block exactly as the constraints view does
    for port, (_, values) in flat.items():
        if port in reference and any(
                (a is None) != (b is None) or (a is not None and abs(a - b) > 0.0005)
                for a, b in zip(values, reference[port][1])):
            failures.append(f"{port}: the budgets counted from the clock pins time the flat block differently")

    rows = {}
    unjudged = []
    for port, (direction, values) in sorted(flat.items()):
        if port not in model:
            continue
        group = group_of(port, direction)
        if group is None:
            failures.append(f"{port} ({direction}) belongs to no group of ports")
            continue
        model_values = model[port][1]
        row = rows.setdefault(group, {"ports": 0, "flat": [[] for _ in FIGURES], "model": [[] for _ in FIGURES],
                                      "difference": 0.0})
        row["ports"] += 1
        for index, (a, b) in enumerate(zip(values, model_values)):
            row["flat"][index].append(a)
            row["model"][index].append(b)
            if (a is None) != (b is None):
                difference = float("inf")
            else:
                difference = 0.0 if a is None else b - a
            if abs(difference) > abs(row["difference"]):
                row["difference"] = difference
            if abs(difference) > arguments.tolerance:
                message = f"{port}: {FIGURES[index]} {text(a)} ns flat, {text(b)} ns model"
                if port in budgeted:
                    failures.append(message)
                else:
                    unjudged.append(message)

    print(f"corner {arguments.corner}: worst figure of each group in ns, flat block and model")
    header = f"{'ports':<14}{'count':>6}" + "".join(f"{name:>26}" for name in FIGURES) + f"{'largest difference':>20}"
    print(header)
    for name, _, _ in GROUPS:
        if name not in rows:
            continue
        row = rows[name]
        cells = [f"{text(worst(row['flat'][index], index))} / {text(worst(row['model'][index], index))}"
                 for index in range(len(FIGURES))]
        print(f"{name:<14}{row['ports']:>6}" + "".join(f"{cell:>26}" for cell in cells)
              + f"{text(row['difference']):>20}")
    for message in unjudged:
        print(f"not judged, no port budget: {message}")
    for message in failures[:30]:
        print(f"views_compare: {message}")
    if failures:
        sys.exit(f"corner {arguments.corner}: FAIL, {len(failures)} differences over {arguments.tolerance} ns")
    print(f"corner {arguments.corner}: PASS, {len(budgeted)} budgeted ports within {arguments.tolerance} ns")


if __name__ == "__main__":
    main()
