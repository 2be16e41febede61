#!/usr/bin/env python3
"""Summary of an eqcheck report"""

import json
import sys


OUTCOMES = {"EQUIVALENT": "proved equal", "NOT-EQUIVALENT": "not equal", "INCONCLUSIVE": "no answer"}


def counts(points):
    skipped = sum(points["skipped"].values())
    return (f"open {points['open']}, broken {points['broken']}, one-sided {points['one_sided']}, "
            f"skipped {skipped}"), points["open"] + points["broken"] + points["one_sided"] + skipped


def main():
    args = sys.argv[1:]
    final = "--final" in args
    args = [arg for arg in args if arg != "--final"]
    if len(args) != 1:
        sys.exit("usage: equiv_report.py [--final] REPORT_JSON")
    path = args[0]
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"equiv: FAIL, the report can't be read: {error}")
        return 1

    try:
        golden, candidate = report["designs"]
        if golden["role"] != "golden" or candidate["role"] != "candidate":
            raise ValueError("designs are not golden and candidate")
        points = golden["compare_points"]
        comparison = report["comparison"]
        counted = report["counted"]
        verdict, exit_code = report["verdict"], report["exit_code"]
        wall, budget = report["resources"]["wall_s"], report["budgets"]["wall_s"]
        golden_open, golden_undecided = counts(points)
        candidate_open, candidate_undecided = counts(candidate["compare_points"])
    except (KeyError, TypeError, ValueError) as error:
        print(f"equiv: FAIL, the report {path} lacks a section: {error!r}")
        return 1

    # Print the verdict and the compare points by kind
    outcome = OUTCOMES.get(verdict, f"refused or could not run ({verdict})")
    print(f"equiv: {outcome}, exit {exit_code}, {wall:.1f} s of a {budget} s budget")
    print(f"equiv: compare points compared {comparison['compare_points_compared']} of "
          f"{comparison['compare_points_comparable']} comparable, {points['collected']} in the RTL: "
          f"{points['top_outputs']} outputs, {points['sequential_inputs']} library cell inputs, "
          f"{points['other']} macro pins; {golden_open}")
    print(f"equiv: netlist side: {candidate_open}")
    print(f"equiv: stores (state bits): {counted['stores'][0]} in the RTL, {counted['stores'][1]} in the netlist; "
          f"instances dropped: {counted['instances_dropped'][0]} in the RTL, {counted['instances_dropped'][1]} "
          f"in the netlist")
    for line in report.get("assumes", []):
        print(f"equiv: assumed: {line}")

    # List each point that the tool left open or found different
    for reason in report.get("reasons", []):
        objects = ", ".join(str(item) for item in reason.get("objects", []))
        print(f"equiv: {reason['code']}: {reason['detail']}" + (f" ({objects})" if objects else ""))
    for difference in comparison.get("differences", []):
        print(f"equiv: differs at {difference.get('golden')} (netlist {difference.get('candidate')}) after "
              f"{difference.get('frames')} time frames")

    failures = []
    if verdict != "EQUIVALENT" or exit_code != 0:
        failures.append(f"{outcome} (exit {exit_code})")
    if final:
        if comparison["compare_points_compared"] != points["collected"]:
            failures.append(f"{comparison['compare_points_compared']} of {points['collected']} compare points compared")
        if golden_undecided or candidate_undecided:
            failures.append("compare points left open, broken, one-sided or skipped")
        if any(counted["instances_dropped"]):
            failures.append(f"instances dropped: {counted['instances_dropped']}")
        if counted["sinks_let_off"] or report.get("sink_only_pins_ignored"):
            failures.append("pins let off the comparison")
    if failures:
        print(f"equiv: FAIL, {'; '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
