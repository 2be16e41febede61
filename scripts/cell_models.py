#!/usr/bin/env python3
"""Simulation models of the kit's cells in every threshold flavour."""

import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def main():
    model_dir = Path(sys.argv[1])
    output = Path(sys.argv[2])
    sources = sorted(model_dir.glob("asap7sc7p5t_*.v")) + [model_dir / "empty.v"]
    if len(sources) < 6:
        sys.exit(f"cell models: only {len(sources)} model files in {model_dir}")

    # Split the kit's files into primitives and modules, keeping each name once
    primitives = {}
    modules = {}
    block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)
    for source in sources:
        text = source.read_text()
        for match in block.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))

    # Write one copy of each cell per flavour, under that flavour's suffix
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    count = 0
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        stem = name[: -len("R")]
        for flavour in FLAVOURS:
            lines.append(text.replace(name, stem + flavour, 1))
            count += 1
    output.write_text("\n".join(lines) + "\n")
    print(f"cell models: {count} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, in {output}")


if __name__ == "__main__":
    main()
