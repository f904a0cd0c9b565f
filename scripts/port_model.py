#!/usr/bin/env python3
"""Setup and clock-to-output of a block's ports in its Liberty timing model, against limits."""
import argparse
import fnmatch
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def groups(text, keyword):
    """(name, body) of each group 'keyword(name) { ... }' at any depth, with balanced braces."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced {keyword} group {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    for index in range(1, len(axis)):
        if point <= axis[index]:
            share = (point - axis[index - 1]) / (axis[index] - axis[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    raise ValueError(f"{point} lies beyond the table's axis {axis}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--ports", default="cfg_*")
    parser.add_argument("--clock", default="cfg_clk")
    parser.add_argument("--setup-max", type=float, required=True, help="ns, at every input")
    parser.add_argument("--output-max", type=float, required=True, help="ns, at every output")
    parser.add_argument("--load", type=float, default=0.020, help="pF at the outputs")
    parser.add_argument("--data-slew", type=float, default=0.174, help="ns, largest data transition judged at inputs")
    arguments = parser.parse_args()

    text = open(arguments.liberty).read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = (variables, indexes)

    failed = False
    judged = 0
    for port, body in groups(text, "pin"):
        if port == arguments.clock or not fnmatch.fnmatch(port, arguments.ports):
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        worst = None
        first = None
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing).group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            if related != arguments.clock:
                continue
            wanted = {"input": ("setup_rising", ("rise_constraint", "fall_constraint")),
                      "output": ("rising_edge", ("cell_rise", "cell_fall"))}[direction]
            if kind != wanted[0]:
                continue
            for table in wanted[1]:
                for template, values_text in groups(timing, table):
                    variables, indexes = templates[template]
                    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values_text)]
                    first = max(first, rows[0][0]) if first is not None else rows[0][0]
                    if direction == "input":
                        # the sharpest clock, every data transition up to the limit
                        axis = indexes["index_2"]
                        value = max(interpolate(axis, rows[0], slew) for slew in axis if slew <= arguments.data_slew)
                    else:
                        # the sharpest clock, at the load of the specification
                        value = interpolate(indexes["index_2"], rows[0], arguments.load)
                    worst = value if worst is None else max(worst, value)
        if worst is None:
            print(f"{port:16s} {direction:6s} no {('setup' if direction == 'input' else 'clock-to-output')} arc from {arguments.clock}")
            failed = True
            continue
        limit = arguments.setup_max if direction == "input" else arguments.output_max
        verdict = "pass" if worst <= limit else "FAIL"
        failed |= verdict == "FAIL"
        judged += 1
        label = "setup" if direction == "input" else "clock to output"
        print(f"{port:16s} {label:16s} {worst:6.3f} ns (first table entry {first:6.3f}), limit {limit:.2f}: {verdict}")
    if judged == 0:
        sys.exit("port model: no port judged")
    print(f"port model: {judged} ports, {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
