#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# cells and macros of the kit are shared by both copies
KEPT_PREFIXES = ("sg13g2_", "RM_IHPSG13_")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def port_list(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;", strip_comments(text), re.S)
    if not match:
        return None
    return [" ".join(port.split()) for port in match.group(1).split(",")]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a design's RTL with every module renamed.")
    parser.add_argument("--design", required=True, help="design.json that lists the RTL files")
    parser.add_argument("--rtl-dir", required=True, help="folder that the files listed under rtl/ are read from")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", help="file whose top module must have exactly the ports of the design's top")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    sources = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] == "rtl":
            path = Path(args.rtl_dir, *path.parts[1:])
        else:
            path = Path(args.design).parent / path
        sources.append(path)

    texts = {}
    modules = []
    for path in sources:
        if path.name in {source.name for source in texts}:
            sys.exit(f"{path}: two listed files have the name {path.name}")
        texts[path] = path.read_text()
        for module in re.findall(r"^\s*module\s+(\w+)", strip_comments(texts[path]), re.M):
            if module in modules:
                sys.exit(f"{path}: module {module} is declared twice")
            if not module.startswith(KEPT_PREFIXES):
                modules.append(module)

    if top not in modules:
        sys.exit(f"{args.design}: no listed file declares the top module {top}")

    # a wrapper with other ports would leave an output unchecked or an input undriven
    if args.ports:
        top_text = next(text for text in texts.values() if port_list(text, top) is not None)
        expected = port_list(top_text, top)
        found = port_list(Path(args.ports).read_text(), top)
        if found != expected:
            found = found or []
            missing = [port for port in expected if port not in found]
            extra = [port for port in found if port not in expected]
            detail = f"missing {missing}, extra {extra}" if missing or extra else "the order differs"
            sys.exit(f"{args.ports}: the ports of {top} differ from those in {args.rtl_dir} ({detail})")

    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        target = out / path.name
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        print(target)


if __name__ == "__main__":
    main()
