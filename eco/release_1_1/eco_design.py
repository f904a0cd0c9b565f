#!/usr/bin/env python3
"""Write the design description of the patched copy with paths from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="root of the patched copy")
    parser.add_argument("output")
    args = parser.parse_args()

    root = os.path.normpath(args.source)
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(root, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{line} +cases={cases}" for line in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
