#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, with their start points and the units of lahti_bcd they lie in."""
import argparse
import glob
import json
import os
import re
import sys

LISTS = [
    ("func", "slow", "setup", 5),
    ("func", "fast", "hold", 5),
    ("shift", "slow", "setup", 1),
    ("shift", "fast", "hold", 1),
    ("func", "slow", "recovery", 1),
    ("shift", "slow", "recovery", 1),
]


def modules(design):
    spec = json.load(open(design))
    children = {}
    for path in spec["files"]:
        text = re.sub(r"//.*", "", open(path).read())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = {}
            for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", body.group(2), re.M):
                found[match.group(2)] = match.group(1)
            children[body.group(1)] = found
    return spec["top"], children


def unit(pin, top, children):
    if "/" not in pin:
        return "port"
    module = top
    path = []
    found = None
    for part in pin.rsplit("/", 1)[0].split("."):
        path.append(part)
        name = re.sub(r"\[\d+\]$", "", part)
        if name in children.get(module, {}):
            module = children[module][name]
            found = f"{'.'.join(path)} ({module})"
    return found or top


def corner_folder(out, mode, role):
    found = sorted(glob.glob(os.path.join(out, "timing", mode, f"{role}_*")))
    if len(found) != 1:
        raise ValueError(f"expected one {role} corner of mode {mode} under {out}/timing, found {len(found)}")
    return found[0]


def endpoints(folder, check):
    path = os.path.join(folder, "sta.tsv")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} ends before its last line")
    worst = {}
    for row in rows:
        if row[0] != "slack" or row[2] != check:
            continue
        slack, end, start = float(row[4]), row[5], row[6]
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start)
    if not worst:
        raise ValueError(f"{path} holds no {check} endpoint")
    return sorted((slack, end, start) for end, (slack, start) in worst.items())


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="sign-off output folder, such as build/signoff/lahti_bcd")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(os.path.join(arguments.out, "report.json")):
            raise ValueError(f"no report.json in {arguments.out}")
        top, children = modules(arguments.design)
        sections = []
        for mode, role, check, count in LISTS:
            folder = corner_folder(arguments.out, mode, role)
            sections.append((mode, os.path.basename(folder), check, endpoints(folder, check)[:count]))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"worst_paths: {error}")

    for mode, corner, check, rows in sections:
        title = f"{check.capitalize()}, mode {mode}, {corner}"
        print(title)
        print("-" * len(title))
        print()
        print(table(["Slack ns", "Endpoint", "Unit", "Start point", "Start unit"],
                    [[f"{slack:.3f}", end, unit(end, top, children), start, unit(start, top, children)]
                     for slack, end, start in rows]))
        print()


if __name__ == "__main__":
    main()
