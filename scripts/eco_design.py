#!/usr/bin/env python3
import json
import os
import sys


# RTL and bench files come from the copy, and the bench data, model,
# specification and flow stay where they are.
def relocate(paths, copy):
    moved = []
    for path in paths:
        candidate = os.path.join(copy, path)
        moved.append(candidate if os.path.isfile(candidate) else path)
    return moved


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_FOLDER")
    source, copy = sys.argv[1:]
    with open(source) as file:
        design = json.load(file)
    design["files"] = relocate(design["files"], copy)
    design["bench"]["files"] = relocate(design["bench"]["files"], copy)
    for path in design["files"] + design["bench"]["files"]:
        if not path.startswith(copy + "/"):
            sys.exit(f"eco_design.py: {path} has no copy in {copy}")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
