#!/usr/bin/env python3
"""Design file of an ECO's patched copy: every path that the copy holds points into it."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY_DIR OUTPUT")
    copy, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy, "design.json")) as file:
        design = json.load(file)

    # Point a path into the copy where the copy holds it
    def moved(path):
        inside = os.path.join(copy, path)
        return inside if os.path.exists(inside) else path

    missing = [path for path in design["files"] if not os.path.exists(os.path.join(copy, path))]
    if missing:
        sys.exit(f"eco design: the copy lacks {', '.join(missing)}")
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco design: {output}, {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
