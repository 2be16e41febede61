#!/usr/bin/env python3
"""Workload power by macro and static drop by rail, from a sign-off run"""

import csv
import json
import re
import sys
import tomllib
from pathlib import Path

LIMITS = Path("signoff/trigger_aligner.limits.toml")
KINDS = {"fakeregfile_128x64": "delay banks", "fakeram7_64x256": "tap memories"}


def fail(reason):
    print(f"power and ir: FAIL, {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_ir.py SIGNOFF_DIR")
    run = Path(sys.argv[1])

    # Read the limits of the specification and the sign-off report
    try:
        limits = tomllib.loads(LIMITS.read_text())
        drop_limit = float(limits["limits"]["ir_drop_pct"])
        adders = {cell: float(mw) for cell, mw in limits["power"]["macro_mw"].items()}
    except (OSError, KeyError, ValueError) as error:
        fail(f"{LIMITS} gives no ir_drop_pct or macro_mw ({error})")
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no sign-off report in {run} ({error})")
    checks = report.get("checks", {})
    figures = dict(report.get("figures", {}))
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the sign-off run in {run} has no {name} check")
        figures.update(checks[name].get("figures", {}))
    print(f"power and ir: sign-off run {run}, verdict {report.get('verdict')}, "
          f"power {checks['power'].get('status')}, ir {checks['ir'].get('status')}")
    problems = []
    for name in ("power", "ir"):
        if checks[name].get("status") != "pass":
            for item in checks[name].get("items", []):
                print(f"power and ir: {name} {item.get('name')}: {item.get('text')}")
            problems.append(f"the sign-off {name} check is '{checks[name].get('status')}'")

    # Sum the instance table by macro
    table = run / "power" / "instances.tsv"
    try:
        rows = list(csv.DictReader(table.open(), delimiter="\t"))
    except OSError as error:
        fail(f"no instance table ({error})")
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        fail(f"{table} has no instance, cell and total_w columns")
    macros = []
    table_mw = 0.0
    for row in rows:
        try:
            power_mw = 1e3 * float(row["total_w"])
        except ValueError:
            fail(f"unread power in {table}: {row}")
        table_mw += power_mw
        if row["cell"] in KINDS:
            macros.append((row["instance"], row["cell"], power_mw))
    if len(macros) != 18:
        fail(f"{len(macros)} macros in the instance table, expected 18")

    # Take the report's total, or the table's where the power check gave none
    if "power_mw" in figures:
        total_mw = float(figures["power_mw"])
        print(f"power and ir: workload {total_mw:.2f} mW in the report, {table_mw:.2f} mW over {len(rows)} instances "
              f"of the table")
        if abs(table_mw - total_mw) > 0.02 * total_mw:
            problems.append(f"the instance table sums to {table_mw:.2f} mW, not the report's {total_mw:.2f} mW")
    else:
        total_mw = table_mw
        problems.append("the report has no figure power_mw")
        print(f"power and ir: no power figure in the report; the instance table sums to {table_mw:.2f} mW "
              f"over {len(rows)} instances, which is no sign-off figure")

    # Print each macro's power and share, and what the drop analysis adds to it
    print(f"power and ir: {'instance':52} {'workload mW':>11} {'share':>7} {'with adder mW':>13}")
    for instance, cell, power_mw in sorted(macros, key=lambda m: (m[1], natural(m[0]))):
        print(f"power and ir: {instance:52} {power_mw:11.3f} {100 * power_mw / total_mw:6.2f}% "
              f"{power_mw + adders.get(cell, 0.0):13.3f}")
    for cell, kind in KINDS.items():
        own = [m[2] for m in macros if m[1] == cell]
        print(f"power and ir: {len(own)} {kind}: {sum(own):.2f} mW of workload ({100 * sum(own) / total_mw:.1f} %), "
              f"{sum(own) / len(own):.3f} mW each, plus {adders.get(cell, 0.0):g} mW each for the drop")
    applied_mw = total_mw + sum(adders.get(m[1], 0.0) for m in macros)
    print(f"power and ir: power for the drop analysis {applied_mw:.2f} mW "
          f"(workload {total_mw:.2f} mW and {applied_mw - total_mw:.1f} mW of macro adders)")

    # Judge the drop of every rail against the specification's limit
    rails = {}
    for item in checks["ir"].get("items", []):
        match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
        if match and checks["ir"].get("status") != "error":
            rails[item.get("name")] = (float(match.group(1)), item.get("text"))
    for rail, (percent, text) in sorted(rails.items()):
        print(f"power and ir: rail {rail}: {text}")
        if percent > drop_limit:
            problems.append(f"{rail} drops {percent:g} %, more than {drop_limit:g} %")
    if not rails:
        problems.append("the ir check gives no drop per rail")
    if "ir_drop_pct" not in figures:
        problems.append("the report has no figure ir_drop_pct")
    elif float(figures["ir_drop_pct"]) > drop_limit:
        problems.append(f"ir_drop_pct {figures['ir_drop_pct']} is more than {drop_limit:g} %")
    for problem in problems:
        print(f"power and ir: {problem}")
    if problems:
        fail(f"{len(problems)} problems, worst drop {figures.get('ir_drop_pct', 'unknown')} % against {drop_limit:g} %")
    print(f"power and ir: PASS, {total_mw:.2f} mW of workload, worst drop {figures['ir_drop_pct']} % "
          f"({figures['ir_drop_mv']} mV) against {drop_limit:g} % on {len(rails)} rails")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
