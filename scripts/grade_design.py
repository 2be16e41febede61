#!/usr/bin/env python3
"""Design file of a speed grade: a release's design file with its own core period and constraints."""
import json
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: grade_design.py SOURCE CLOCK PERIOD_NS SDC OUTPUT")
    source, clock, period, sdc, output = sys.argv[1:]
    with open(source) as file:
        design = json.load(file)

    # Set the clock's period and target
    clocks = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(clocks) != 1:
        sys.exit(f"grade design: {source} has {len(clocks)} clocks named {clock}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    design["flow"]["sdc"] = [sdc]

    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"grade design: {output}, {clock} at {float(period):.3f} ns, constraints {sdc}")


if __name__ == "__main__":
    main()
