#!/usr/bin/env python3
"""Copy a flat netlist without one output port, leaving its drivers open."""
import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");") + 2
    header = re.sub(r",\s*" + re.escape(port) + r"\b", "", text[:header_end])
    body = text[header_end:]
    body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", "", body, flags=re.M)
    body = re.sub(r"^\s*assign\s+" + re.escape(port) + r"\[\d+\]\s*=.*;\n", "", body, flags=re.M)
    # a driver of the port keeps its cell, with the output left open
    body = re.sub(r"(\.\w+\()\s*" + re.escape(port) + r"(\[\d+\])?\s*\)", r"\1)", body)
    if re.search(r"\b" + re.escape(port) + r"\b", body):
        sys.exit(f"remove_port: {port} is still used in the body of {source}")
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
