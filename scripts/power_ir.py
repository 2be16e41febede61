#!/usr/bin/env python3
"""Workload power by macro and static drop by rail, from a sign-off run"""

import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CONFIG = Path("signoff/trigger_aligner.toml")
KINDS = {"fakeregfile_128x64": "delay banks", "fakeram_256x64": "delay banks", "fakeram7_64x256": "tap memories"}
VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(reason):
    print(f"power and ir: FAIL, {reason}")
    sys.exit(1)


def figure_values(figures):
    """Figures of the report as plain numbers; the report gives each as a value with its flags."""
    values = {}
    for name, figure in figures.items():
        value = figure.get("value") if isinstance(figure, dict) else figure
        if isinstance(value, (int, float)):
            values[name] = float(value)
    return values


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_limits(config):
    """Tables of a sign-off configuration and of the files that it includes"""
    tables = {}
    path, seen = config, set()
    while path is not None and path not in seen:
        seen.add(path)
        text = tomllib.loads(path.read_text())
        for name in ("limits", "power"):
            for key, value in text.get(name, {}).items():
                tables.setdefault(name, {}).setdefault(key, value)
        path = Path(text["include"]) if "include" in text else None
    return tables


def main():
    arguments = sys.argv[1:]
    config = CONFIG
    if len(arguments) == 3 and arguments[1] == "--config":
        config = Path(arguments[2])
        arguments = arguments[:1]
    if len(arguments) != 1:
        sys.exit("usage: power_ir.py SIGNOFF_DIR [--config SIGNOFF_CONFIG]")
    run = Path(arguments[0])

    # Read the limits of the specification and the sign-off report
    try:
        limits = read_limits(config)
        drop_limit = float(limits["limits"]["ir_drop_pct"])
        adders = {cell: float(mw) for cell, mw in limits["power"]["macro_mw"].items()}
    except (OSError, KeyError, ValueError) as error:
        fail(f"{config} and its includes give no ir_drop_pct or macro_mw ({error})")
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no sign-off report in {run} ({error})")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the sign-off run in {run} has no {name} check")
    figures = figure_values(report.get("figures", {}))
    for name in ("power", "ir"):
        figures.update(figure_values(checks[name].get("figures", {})))
    print(f"power and ir: sign-off run {run}, verdict {report.get('verdict')}, "
          f"power {checks['power'].get('status')}, ir {checks['ir'].get('status')}")
    problems = []
    for name in ("power", "ir"):
        if checks[name].get("status") != "pass":
            for item in checks[name].get("items", []):
                print(f"power and ir: {name} {item.get('name')}: {item.get('text')}")
            problems.append(f"the sign-off {name} check is '{checks[name].get('status')}'")

    # Sum the instance table, which holds the workload alone
    table = run / "power" / "instances.tsv"
    try:
        rows = list(csv.DictReader(table.open(), delimiter="\t"))
    except OSError as error:
        fail(f"no instance table ({error})")
    columns = ["internal_w", "switching_w", "leakage_w", "total_w"]
    if not rows or not {"instance", "cell", *columns} <= set(rows[0]):
        fail(f"{table} lacks one of the columns instance, cell, {', '.join(columns)}")
    macros = []
    workload_mw = 0.0
    parts_mw = {group: dict.fromkeys(columns, 0.0) for group in ("cells", "macros")}
    cell_leakage_mw = {}
    for row in rows:
        try:
            values_mw = {column: 1e3 * float(row[column]) for column in columns}
        except (TypeError, ValueError):
            fail(f"unread power in {table}: {row}")
        power_mw = values_mw["total_w"]
        workload_mw += power_mw
        group = "macros" if row["cell"] in KINDS else "cells"
        for column in columns:
            parts_mw[group][column] += values_mw[column]
        if group == "macros":
            macros.append((row["instance"], row["cell"], power_mw))
        else:
            vt = VT_SUFFIXES.get(row["cell"].rsplit("_", 1)[-1], "other")
            cell_leakage_mw[vt] = cell_leakage_mw.get(vt, 0.0) + values_mw["leakage_w"]
    if len(macros) != 18:
        fail(f"{len(macros)} macros in the instance table, expected 18")
    if workload_mw <= 0.0:
        fail(f"{table} sums to no power")

    # Print each macro's power and share of the workload, and what the drop analysis adds to it
    print(f"power and ir: {'instance':48} {'workload mW':>11} {'share':>7} {'with adder mW':>13}")
    for instance, cell, power_mw in sorted(macros, key=lambda m: (m[1], natural(m[0]))):
        print(f"power and ir: {instance:48} {power_mw:11.3f} {100 * power_mw / workload_mw:6.2f}% "
              f"{power_mw + adders.get(cell, 0.0):13.3f}")
    for cell, kind in KINDS.items():
        own = [m[2] for m in macros if m[1] == cell]
        if not own:
            continue
        print(f"power and ir: {len(own)} {kind}: {sum(own):.2f} mW of workload ({100 * sum(own) / workload_mw:.1f} %), "
              f"{sum(own) / len(own):.3f} mW each, plus {adders.get(cell, 0.0):g} mW each for the drop")

    # Split the workload into the standard cells and the macros, part by part
    print(f"power and ir: {'mW':8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for group in ("cells", "macros"):
        print(f"power and ir: {group:8} " + " ".join(f"{parts_mw[group][column]:9.3f}" for column in columns))
    print(f"power and ir: {'both':8} " + " ".join(f"{parts_mw['cells'][column] + parts_mw['macros'][column]:9.3f}"
                                                 for column in columns))
    leakage_mw = parts_mw["cells"]["leakage_w"] + parts_mw["macros"]["leakage_w"]
    print(f"power and ir: leakage {leakage_mw:.4f} mW, of it cells {parts_mw['cells']['leakage_w']:.4f} mW and macros "
          f"{parts_mw['macros']['leakage_w']:.4f} mW")
    print("power and ir: cells' leakage by threshold voltage: "
          + ", ".join(f"{vt} {mw:.4f} mW" for vt, mw in sorted(cell_leakage_mw.items())))
    for group in ("cells", "macros"):
        parts_sum_mw = sum(parts_mw[group][column] for column in columns[:3])
        if abs(parts_sum_mw - parts_mw[group]["total_w"]) > 1e-3 * max(parts_mw[group]["total_w"], 1e-6):
            problems.append(f"the {group}' internal, switching and leakage sum to {parts_sum_mw:.3f} mW, "
                            f"not their total {parts_mw[group]['total_w']:.3f} mW")
    if parts_mw["macros"]["leakage_w"] <= 0.0:
        problems.append(f"{table} gives the macros no leakage")

    # The report's power holds the macro adders as well
    adder_mw = sum(adders.get(m[1], 0.0) for m in macros)
    print(f"power and ir: workload {workload_mw:.2f} mW over {len(rows)} instances, {adder_mw:.1f} mW of macro adders")
    if "power_mw" in figures:
        print(f"power and ir: power for the drop {figures['power_mw']:.2f} mW in the report, of it macros "
              f"{figures.get('macro_power_mw', 0.0):.2f} mW")
        if abs(workload_mw + adder_mw - figures["power_mw"]) > 0.02 * figures["power_mw"]:
            problems.append(f"the table and the adders give {workload_mw + adder_mw:.2f} mW, "
                            f"not the report's {figures['power_mw']:.2f} mW")
    else:
        problems.append("the report has no figure power_mw")

    # Judge the drop of every rail against the specification's limit
    rails = {}
    if checks["ir"].get("status") != "error":
        for item in checks["ir"].get("items", []):
            match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
            if item.get("name", "").startswith("drop/") and match:
                rails[item["name"][5:]] = (float(match.group(1)), item.get("text"))
    for rail, (percent, text) in sorted(rails.items()):
        print(f"power and ir: rail {rail}: {text}")
        if percent > drop_limit:
            problems.append(f"{rail} drops {percent:g} %, more than {drop_limit:g} %")
    if not rails:
        problems.append("the ir check gives no drop per rail")
    if "ir_drop_pct" not in figures:
        problems.append("the report has no figure ir_drop_pct")
    elif figures["ir_drop_pct"] > drop_limit:
        problems.append(f"ir_drop_pct {figures['ir_drop_pct']:.3f} is more than {drop_limit:g} %")

    for problem in problems:
        print(f"power and ir: {problem}")
    if problems:
        fail(f"{len(problems)} problems, worst drop {figures.get('ir_drop_pct', 'unknown')} % against {drop_limit:g} %")
    print(f"power and ir: PASS, {workload_mw:.2f} mW of workload, {figures['power_mw']:.2f} mW with the macro adders, "
          f"worst drop {figures['ir_drop_pct']:.2f} % ({figures['ir_drop_mv']:.2f} mV) against {drop_limit:g} % "
          f"on {len(rails)} rails, leakage {parts_mw['cells']['leakage_w']:.4f} mW in cells and "
          f"{parts_mw['macros']['leakage_w']:.4f} mW in macros")


if __name__ == "__main__":
    main()
