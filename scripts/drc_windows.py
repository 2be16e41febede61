#!/usr/bin/env python3
"""DRC windows reached by sign-off's draws"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db
import numpy as np

# Sign-off cuts the die's GDS outline into equal columns and lines of at most 10 um. Each clip holds
# every shape that touches its window grown by 0.6 um, and one tap cell, which may lie further out.
WINDOW_UM = 10
MARGIN_UM = 0.6
TAP_UM = 1.0

# Rerouted wiring is taken as centre lines, via origins and patches grown by 0.05 um, which covers the
# default widths of M1 to M7 (0.032 um at most) and the via metal (0.027 um from the origin at most)
GROW_UM = 0.05
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def say(text):
    print(f"drc windows: {text}", flush=True)


def fail(reason):
    say(f"FAIL, {reason}")
    sys.exit(1)


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def touches(box, left, bottom, right, top):
    """Whether a marker box touches a rectangle, or each of arrays of them."""
    slack = 0.001
    return ((box[2] >= left - slack) & (box[0] <= right + slack) & (box[3] >= bottom - slack) & (box[1] <= top + slack))


def stock_found(runs, area):
    """Stock markers of the runs that touch an area, each once, by rule and box to 0.1 nm."""
    return {(rule, tuple(round(value, 4) for value in box)) for run in runs
            for rule, box in run["stock_markers"] if touches(box, *area)}


def name(column, line):
    return f"x{column}y{line}"


class Grid:
    def __init__(self, box):
        self.columns = math.ceil(round(box.width() / WINDOW_UM, 6))
        self.lines = math.ceil(round(box.height() / WINDOW_UM, 6))
        self.xs = np.linspace(box.left, box.right, self.columns + 1)
        self.ys = np.linspace(box.bottom, box.top, self.lines + 1)
        self.count = self.columns * self.lines

    def locate(self, points):
        """Column and line of each point (x, y in um), -1 off the die; the top and right edges belong to the last window."""
        columns = np.clip(np.searchsorted(self.xs, points[:, 0], side="right") - 1, 0, self.columns - 1)
        lines = np.clip(np.searchsorted(self.ys, points[:, 1], side="right") - 1, 0, self.lines - 1)
        off = (points[:, 0] < self.xs[0]) | (points[:, 0] > self.xs[-1]) | (points[:, 1] < self.ys[0]) | (points[:, 1] > self.ys[-1])
        return np.where(off, -1, columns), np.where(off, -1, lines)


def clip_boxes(label, path):
    """Bounding box of every shape of a clip, in um."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{label}: cannot read the clip {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{label}: {path} has {len(tops)} top cells, not one")
    boxes = []
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{label}: the clip {path} holds no shapes")
    return np.array(boxes, dtype=float) * layout.dbu


def fit(label, path, grid):
    """The one window whose zone every shape of the clip touches, but for at most one tap cell."""
    boxes = clip_boxes(label, path)
    left, bottom, right, top = boxes.T

    # Count the shapes that miss each window's grown area
    slack = 0.001
    x_out = (right[None, :] < grid.xs[:-1, None] - MARGIN_UM - slack) | (left[None, :] > grid.xs[1:, None] + MARGIN_UM + slack)
    y_out = (top[None, :] < grid.ys[:-1, None] - MARGIN_UM - slack) | (bottom[None, :] > grid.ys[1:, None] + MARGIN_UM + slack)
    both = x_out.astype(np.float32) @ y_out.T.astype(np.float32)
    outside = x_out.sum(1)[:, None] + y_out.sum(1)[None, :] - both

    # Keep each candidate whose stray shapes fit in one tap cell
    fits = []
    for column, line in zip(*np.nonzero(outside <= 200)):
        stray = boxes[x_out[column] | y_out[line]]
        if not len(stray) or (np.ptp(stray[:, [0, 2]]) <= TAP_UM and np.ptp(stray[:, [1, 3]]) <= TAP_UM):
            fits.append((int(column), int(line), len(stray)))
    if len(fits) != 1:
        found = ", ".join(f"{name(c, l)} ({n} stray shapes)" for c, l, n in fits) or "none"
        fail(f"{label}: the clip {path} ({len(boxes)} shapes) fits {len(fits)} windows, not one: {found}")
    return fits[0][:2]


def read_report(label, folder, inputs):
    """The drc check of a sign-off run: status, seconds, figures, notes and the rules that failed."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{label}: no report {path}")
    try:
        report = json.load(open(path))
        check = report["checks"]["drc"]
        violations = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        status, seconds, items, notes = check["status"], check["seconds"], check["items"], check["notes"]
        hashes = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{label}: {path} has no drc check with figures, items and notes ({error!r})")
    for file, expected in inputs.items():
        if hashes.get(file) != expected:
            fail(f"{label}: judged another {file} (sha256 {str(hashes.get(file))[:12]}, now {expected[:12]})")
    drawn = [NOTE.search(note) for note in notes]
    drawn = [(int(m.group(1)), int(m.group(2))) for m in drawn if m]
    if len(drawn) != 1:
        fail(f"{label}: {path} has no note of the windows that the deck ran on")
    failed = [item for item in items if item["status"] != "pass"]
    return dict(status=status, seconds=seconds, violations=violations, stock=stock, windows=drawn[0][0],
                total=drawn[0][1], failed=failed)


def read_markers(label, folder):
    """Every marker in violations.txt: (rule, box in um)."""
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        fail(f"{label}: no marker list {path}")
    markers = []
    for number, text in enumerate(open(path), 1):
        words = text.split()
        try:
            if len(words) != 5:
                raise ValueError
            markers.append((words[0], [float(word) for word in words[1:]]))
        except ValueError:
            fail(f"{label}: unparsed line {number} of {path}: {text.strip()}")
    return markers


def read_run(label, folder, grid, inputs):
    """Windows that one run checked, with its drc verdict and real markers."""
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        fail(f"{label}: no drc folder {drc}")
    run = read_report(label, folder, inputs)
    if run["total"] != grid.count:
        fail(f"{label}: the note gives {run['total']} windows and the GDS outline {grid.count}")
    clips = sorted(int(m.group(1)) for m in (re.fullmatch(r"window(\d+)\.gds", f) for f in os.listdir(drc)) if m)
    if clips != list(range(run["windows"])):
        missing = sorted(set(range(run["windows"])) - set(clips))
        fail(f"{label}: {len(clips)} clips in {drc} for the {run['windows']} windows of the note"
             + (f", no window{missing[0]}.gds" if missing else ""))

    # Place each clip, and see its deck finish
    run["checked"] = {}
    for number in clips:
        stem = os.path.join(drc, f"window{number}")
        log = stem + ".log"
        if not os.path.isfile(log) or "DECK FINISHED" not in open(log, errors="replace").read():
            fail(f"{label}: the deck did not finish on window{number} ({log})")
        try:
            ElementTree.parse(stem + ".lyrdb")
        except (OSError, ElementTree.ParseError) as error:
            fail(f"{label}: cannot read the markers {stem}.lyrdb: {error}")
        column, line = fit(label, stem + ".gds", grid)
        if (column, line) in run["checked"].values():
            fail(f"{label}: window{number}.gds covers {name(column, line)} again")
        run["checked"][number] = (column, line)
        if number % 14 == 13:
            say(f"{label}: placed {number + 1} of {len(clips)} clips")

    # Sign-off keeps only the markers that touch a window, so each must touch one of those placed
    markers = read_markers(label, folder)
    boxes = np.array([box for _, box in markers]).reshape(-1, 4)
    columns, lines = np.array(list(run["checked"].values())).T
    touch = ((boxes[:, None, 2] >= grid.xs[columns] - 0.001) & (boxes[:, None, 0] <= grid.xs[columns + 1] + 0.001)
             & (boxes[:, None, 3] >= grid.ys[lines] - 0.001) & (boxes[:, None, 1] <= grid.ys[lines + 1] + 0.001))
    if not touch.any(axis=1).all():
        rule, box = markers[int(np.argmin(touch.any(axis=1)))]
        fail(f"{label}: the marker {rule} at {box} touches none of the windows placed from the clips")
    say(f"{label}: all {len(markers)} markers of violations.txt touch the windows placed from the clips")

    # Take the real markers of the failed rules
    rules = {item["name"].split("/", 1)[1] for item in run["failed"] if item["name"].startswith("rule/")}
    run["markers"] = [(rule, box) for rule, box in markers if rule in rules]
    run["stock_markers"] = [(rule, box) for rule, box in markers if rule not in rules]
    run["stock_rules"] = Counter(rule for rule, _ in run["stock_markers"])
    if sum(run["stock_rules"].values()) != run["stock"]:
        fail(f"{label}: {sum(run['stock_rules'].values())} markers of other rules in violations.txt, {run['stock']} stock markers in the report")
    if len(run["markers"]) != run["violations"]:
        fail(f"{label}: {len(run['markers'])} markers of failed rules in violations.txt, {run['violations']} in the report")
    return run


class Unparsed(Exception):
    """A token of a net that the reader does not know, at its index."""


def route(tokens, at, special, points, vias, patches, shapes=None):
    """One routing statement from its layer on, into point lists and optionally shape boxes; returns the index past it."""
    at += 1
    if special:
        int(tokens[at])
        at += 1
        while tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
    else:
        while tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            at += 1 if tokens[at] == "TAPER" else 2
    last, drawn = None, False
    while tokens[at] not in ("NEW", "+", ";"):
        word = tokens[at]
        if word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            at += 1 if virtual else 0
            if tokens[at] != "(":
                raise Unparsed(at, f"expected a point after {word}")
            end = tokens.index(")", at)
            x, y = tokens[at + 1:at + 3]
            if end - at not in (3, 4):
                raise Unparsed(at, "a point of other than two or three numbers")
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and not virtual:
                points.append(((last[0] + point[0]) / 2, (last[1] + point[1]) / 2))
                if shapes is not None:
                    shapes.append((min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1])))
            last, drawn, at = point, True, end + 1
        elif word == "RECT":
            if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                raise Unparsed(at, "a RECT of other than four numbers")
            x1, y1, x2, y2 = (int(value) for value in tokens[at + 2:at + 6])
            patches.append((last[0] + (x1 + x2) / 2, last[1] + (y1 + y2) / 2))
            if shapes is not None:
                shapes.append((last[0] + min(x1, x2), last[1] + min(y1, y2), last[0] + max(x1, x2), last[1] + max(y1, y2)))
            at += 7
        elif word == "MASK":
            at += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./$]*", word) and drawn:
            at += 1
            steps = [(0, 0)]
            if tokens[at] == "DO":
                columns, lines, dx, dy = int(tokens[at + 1]), int(tokens[at + 3]), int(tokens[at + 5]), int(tokens[at + 6])
                steps = [(i * dx, j * dy) for i in range(columns) for j in range(lines)]
                at += 7
            vias.extend((last[0] + dx, last[1] + dy) for dx, dy in steps)
            if shapes is not None:
                shapes.extend((last[0] + dx, last[1] + dy, last[0] + dx, last[1] + dy) for dx, dy in steps)
        else:
            raise Unparsed(at, f"unexpected {word}")
    if not drawn:
        raise Unparsed(at, "a route with no point")
    return at


def read_def(path, start=None):
    """Die area and the centres of wire segments, vias and patches of NETS and SPECIALNETS, in um, with a wiring
    digest of every net of NETS; given the digests of a start DEF, also the shape boxes of each net whose wiring
    differs from it."""
    found = {section: ([], [], []) for section in ("NETS", "SPECIALNETS")}
    wiring, rerouted = {}, {}
    units = die = section = None
    statement, numbers = [], []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    die = [int(n) for n in re.findall(r"-?\d+", line)]
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    say(f"reading {section} of {path} from line {number}")
                continue
            if not words:
                continue
            if words[:2] == ["END", section]:
                if statement:
                    fail(f"unparsed line {numbers[0]} of {path}: a statement with no ';'")
                section = None
                continue
            if not statement:
                if words[:1] != ["-"]:
                    fail(f"unparsed line {number} of {path}: {line.strip()[:100]}")
            statement.extend(words)
            numbers.extend([number] * len(words))
            if not statement or statement[-1] != ";":
                continue
            try:
                at = 2
                while statement[at] == "(":
                    at = statement.index(")", at) + 1
                parts, shapes = [], []
                while statement[at] != ";":
                    if statement[at] == "+" and statement[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD") or statement[at] == "NEW":
                        begin = at + 1 if statement[at] == "NEW" else at + 2 + (statement[at + 1] == "SHIELD")
                        at = route(statement, begin, section == "SPECIALNETS", *found[section], shapes)
                        parts.append(" ".join(statement[begin:at]))
                    elif statement[at] == "+" and statement[at + 1] in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                        at += 3
                    else:
                        raise Unparsed(at, f"unexpected {statement[at]}")
            except Unparsed as error:
                place, reason = error.args
                fail(f"unparsed line {numbers[min(place, len(numbers) - 1)]} of {path}, net {statement[1]}: {reason}")
            except (ValueError, IndexError) as error:
                fail(f"unparsed net {statement[1]} on lines {numbers[0]} to {numbers[-1]} of {path}: {error}")

            # Compare the net's wiring as a set of routing statements, since a rewrite may order them anew
            if section == "NETS":
                wiring[statement[1]] = hashlib.blake2b("\n".join(sorted(parts)).encode(), digest_size=16).digest()
                if start is not None and start.get(statement[1]) != wiring[statement[1]]:
                    rerouted[statement[1]] = np.array(shapes, dtype=float).reshape(-1, 4) / (units or 1)
            statement, numbers = [], []
    if units is None or die is None or section is not None or not found["NETS"][0]:
        fail(f"{path} has no UNITS, DIEAREA or complete NETS section")
    centres = {key: [np.array(kind, dtype=float).reshape(-1, 2) / units for kind in value] for key, value in found.items()}
    return units, die, centres, wiring, rerouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--gds", required=True, help="the layout's GDS")
    parser.add_argument("--start-def", help="the DEF that an ECO started from: every window that holds a net rerouted since must be judged, with no marker")
    parser.add_argument("--start-run", action="append", default=[], metavar="NAME=FOLDER",
                        help="a sign-off run on the start DEF, whose stock markers those of the runs are compared with")
    parser.add_argument("--least", type=int, metavar="N", help="a new base layout: the runs together must judge at least N windows")
    parser.add_argument("--need", nargs="+", action="extend", default=[], metavar="WINDOW",
                        help="a window that some run must judge, or windows joined by '/' of which one must be judged; "
                             "end the list with -- before the runs")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a sign-off run and its --out folder")
    arguments = parser.parse_args()
    if arguments.start_run and not arguments.start_def:
        fail("--start-run needs --start-def")
    if arguments.least is not None and arguments.least < 1:
        fail(f"--least {arguments.least} asks for no window")
    runs, start_runs = {}, {}
    for entry, chosen in [(entry, runs) for entry in arguments.runs] + [(entry, start_runs) for entry in arguments.start_run]:
        label, _, folder = entry.partition("=")
        if not label or not folder:
            fail(f"a run is NAME=FOLDER, not {entry}")
        if not os.path.isdir(folder):
            fail(f"{label}: no folder {folder}")
        if label in runs or label in start_runs:
            fail(f"the run name {label} is given twice")
        chosen[label] = folder
    for path in (arguments.def_file, arguments.gds) + ((arguments.start_def,) if arguments.start_def else ()):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Cut the GDS outline into sign-off's windows
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {str(error).splitlines()[0]}")
    outline = layout.top_cell().dbbox()
    grid = Grid(outline)
    say(f"die {outline.width():.3f} x {outline.height():.3f} um in {arguments.gds}, {grid.columns} columns x {grid.lines} lines "
        f"of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um, {grid.count} windows")
    inputs = {os.path.relpath(path): digest(path) for path in (arguments.def_file, arguments.gds)}
    coverage = arguments.least is not None or bool(arguments.need)
    if coverage:
        for path, sha in inputs.items():
            say(f"sha256 {sha} {path}")

    # Read the needed windows, each a group of which one must be judged
    needed = []
    for entry in arguments.need:
        group = []
        for window in entry.split("/"):
            found = re.fullmatch(r"x(\d+)y(\d+)", window)
            if not found or int(found.group(1)) >= grid.columns or int(found.group(2)) >= grid.lines:
                fail(f"--need {entry}: {window} is no window of the {grid.columns} x {grid.lines} grid (a run given after --need needs -- before it)")
            group.append((int(found.group(1)), int(found.group(2))))
        needed.append((entry, group))

    # Read the routing of the DEF, and the wiring of the start DEF
    start = None
    if arguments.start_def:
        start_units, start_die, _, start, _ = read_def(arguments.start_def)
        say(f"start DEF {arguments.start_def}: {len(start)} nets, sha256 {digest(arguments.start_def)[:12]}")
    units, die, routing, wiring, rerouted = read_def(arguments.def_file, start)
    if not np.allclose([die[0] / units, die[1] / units, die[2] / units, die[3] / units],
                       [outline.left, outline.bottom, outline.right, outline.top]):
        fail(f"the DEF's die {[d / units for d in die]} is not the GDS outline {outline}")
    if start is not None and [d / start_units for d in start_die] != [d / units for d in die]:
        fail(f"the start DEF's die {[d / start_units for d in start_die]} is not the DEF's {[d / units for d in die]}")

    # Place the shapes of the rerouted nets on windows
    held = {}
    if start is not None:
        if not rerouted:
            fail(f"no net of {arguments.def_file} differs in wiring from {arguments.start_def}")
        new = sum(net not in start for net in rerouted)
        gone = sum(net not in wiring for net in start)
        say(f"rerouted nets: {len(rerouted)} of the {len(wiring)} nets of NETS differ in wiring from the start DEF "
            f"({new} new, {len(rerouted) - new} redrawn), and {gone} of its nets are gone")
        for net, boxes in sorted(rerouted.items()):
            if len(boxes) and not ((boxes[:, 0] >= outline.left) & (boxes[:, 1] >= outline.bottom)
                                   & (boxes[:, 2] <= outline.right) & (boxes[:, 3] <= outline.top)).all():
                fail(f"rerouted net {net} has shapes off the die")
            boxes = rerouted[net] = np.clip(boxes + np.array([-GROW_UM, -GROW_UM, GROW_UM, GROW_UM]),
                                            [outline.left, outline.bottom] * 2, [outline.right, outline.top] * 2)
            first, last = grid.locate(boxes[:, :2]), grid.locate(boxes[:, 2:])
            windows = set()
            for column0, line0, column1, line1 in zip(*first, *last):
                windows |= {(c, l) for c in range(column0, column1 + 1) for l in range(line0, line1 + 1)}
            for window in windows:
                held.setdefault(window, []).append(net)
            say(f"  {net:36} {len(boxes):4} shapes in {' '.join(name(*w) for w in sorted(windows)) or 'no window, it has no wiring'}")
        say(f"windows with rerouted nets: {len(held)}: {' '.join(name(*w) for w in sorted(held))}")

    # Read each run's report and clips
    results, reached, union = {}, np.zeros((grid.columns, grid.lines), dtype=int), set()
    for label, folder in runs.items():
        say(f"{label}: reading {folder}")
        run = results[label] = read_run(label, folder, grid, inputs)
        windows = sorted(run["checked"].values())
        added = set(windows) - union
        union |= set(windows)
        for column, line in windows:
            reached[column, line] += 1
        say(f"{label}: drc {run['status']} in {run['seconds']:.0f} s, {len(windows)} of {grid.count} windows ({len(added)} new), "
            f"{run['violations']} markers judged, {run['stock']} stock markers not judged")
        say(f"{label}: windows {' '.join(name(*w) for w in windows)}")
        say(f"{label}: stock markers by rule: {', '.join(f'{rule} {n}' for rule, n in run['stock_rules'].most_common())}")
        for item in run["failed"]:
            say(f"{label}: {item['name']} {item['status']}: {item['text']}")
        for rule, box in run["markers"]:
            column, line = grid.locate(np.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]]))
            say(f"{label}: marker {rule} at {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} um in {name(column[0], line[0])}")

    # Count the stock markers of the union by rule, a marker that several runs found once
    say(f"union of {len(runs)} runs: {len(union)} of {grid.count} windows ({100 * len(union) / grid.count:.1f} %)")
    stock = Counter(rule for rule, _ in stock_found(results.values(), (-math.inf, -math.inf, math.inf, math.inf)))
    say(f"stock markers in the {len(union)} windows judged, each once: {sum(stock.values())}, "
        f"{sum(stock.values()) / len(union):.1f} a window")
    say("stock markers a window judged, by rule: " + ", ".join(f"{rule} {n / len(union):.2f}" for rule, n in stock.most_common()))

    # Map how many runs reached each window, top line first
    say("runs that reached each window, north at the top ('.' for none, '+' for ten or more):")
    for line in reversed(range(grid.lines)):
        row = "".join("." if n == 0 else "+" if n > 9 else str(n) for n in reached[:, line])
        say(f"  y{line:<2} {row}")

    # Count the routed shapes of the DEF in the windows no run reached
    missed = reached == 0
    counts = {}
    for section, kinds in routing.items():
        counts[section] = []
        for centres in kinds:
            columns, lines = grid.locate(centres)
            if (columns < 0).any():
                fail(f"{(columns < 0).sum()} {section} shapes have their centre off the die")
            per_window = np.zeros((grid.columns, grid.lines), dtype=int)
            np.add.at(per_window, (columns, lines), 1)
            counts[section].append(per_window)
    for section in routing:
        segments, vias, patches = (int(c[missed].sum()) for c in counts[section])
        total = [int(c.sum()) for c in counts[section]]
        shares = [100 * part / max(whole, 1) for part, whole in zip((segments, vias, patches), total)]
        say(f"{section} in the {int(missed.sum())} windows never reached: {segments} of {total[0]} wire segments ({shares[0]:.1f} %), "
            f"{vias} of {total[1]} vias ({shares[1]:.1f} %), {patches} of {total[2]} patches ({shares[2]:.1f} %)")
    say("windows never reached, by routed wire segments and vias of NETS:")
    segments, vias, _ = counts["NETS"]
    for column, line in sorted(zip(*np.nonzero(missed)), key=lambda w: -segments[w] - vias[w]):
        say(f"  {name(column, line):7} {grid.xs[column]:7.3f} {grid.ys[line]:7.3f} to {grid.xs[column + 1]:7.3f} {grid.ys[line + 1]:7.3f} um"
            f"  {segments[column, line]:5} segments {vias[column, line]:5} vias")

    # Read the runs on the start layout
    before = {}
    for label, folder in start_runs.items():
        say(f"{label}: reading {folder}, a run on the start DEF")
        before[label] = read_run(label, folder, grid, {os.path.relpath(arguments.start_def): digest(arguments.start_def)})
        say(f"{label}: {len(before[label]['checked'])} windows, {before[label]['stock']} stock markers")
        say(f"{label}: windows {' '.join(name(*w) for w in sorted(before[label]['checked'].values()))}")

    # Judge the windows with rerouted nets
    unjudged, marked, added, removed = [], [], Counter(), Counter()
    if held:
        say("windows with rerouted nets, the runs that judged them and their markers:")
        for window in sorted(held):
            column, line = window
            area = (grid.xs[column], grid.ys[line], grid.xs[column + 1], grid.ys[line + 1])
            judges = [label for label, run in results.items() if window in run["checked"].values()]
            judged = []
            for label, run in results.items():
                judged.extend(f"{label} {rule}" for rule, box in run["markers"] if touches(box, *area))
            now = stock_found([results[label] for label in judges], area)
            shapes = np.concatenate([rerouted[net] for net in held[window]])
            stock = Counter(rule for rule, _ in now)
            near = Counter(rule for rule, box in now if touches(box, *shapes.T).any())
            if not judges:
                unjudged.append(window)
            if judged:
                marked.append(window)
            say(f"  {name(*window):7} {len(held[window]):3} nets  judged by {', '.join(judges) or 'NONE'}  "
                f"{len(judged)} judged markers{': ' + ', '.join(judged) if judged else ''}  "
                f"{sum(stock.values())} stock markers, {sum(near.values())} of them on rerouted wiring"
                + (f" ({', '.join(f'{rule} {n}' for rule, n in near.most_common())})" if near else ""))

            # Compare its stock markers with those of the start layout
            earlier = [label for label, run in before.items() if window in run["checked"].values()]
            if earlier and judges:
                then = stock_found([before[label] for label in earlier], area)
                gained, lost = Counter(rule for rule, _ in now - then), Counter(rule for rule, _ in then - now)
                added.update(gained)
                removed.update(lost)
                say(f"          against {', '.join(earlier)}: {sum(gained.values())} stock markers more"
                    + (f" ({', '.join(f'{rule} {n}' for rule, n in gained.most_common())})" if gained else "")
                    + f", {sum(lost.values())} fewer" + (f" ({', '.join(f'{rule} {n}' for rule, n in lost.most_common())})" if lost else ""))
                for rule, box in sorted(now - then):
                    nets = [net for net in held[window] if touches(box, *rerouted[net].T).any()]
                    say(f"            more: {rule} at {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} um, "
                        f"{'on ' + ', '.join(nets) if nets else 'on no rerouted net'}")
        say(f"windows with rerouted nets judged: {len(held) - len(unjudged)} of {len(held)}"
            + (f", not judged: {' '.join(name(*w) for w in unjudged)}" if unjudged else ""))
        if before:
            compared = sum(1 for window in held if any(window in run["checked"].values() for run in before.values())
                           and any(window in run["checked"].values() for run in results.values()))
            say(f"stock markers against the start layout, in the {compared} windows with rerouted nets that both judged: "
                f"{sum(added.values())} more ({', '.join(f'{rule} {n}' for rule, n in added.most_common()) or 'none'}), "
                f"{sum(removed.values())} fewer ({', '.join(f'{rule} {n}' for rule, n in removed.most_common()) or 'none'})")

    # Judge the coverage of a new base layout
    unmet = []
    if coverage:
        say("draws: run, windows, new windows, judged markers, stock markers, seconds")
        seen = set()
        for label, run in results.items():
            windows = set(run["checked"].values())
            say(f"  {label:28} {len(windows):3} {len(windows - seen):3} {run['violations']:5} {run['stock']:7} {run['seconds']:7.0f}")
            seen |= windows
        say(f"  {'union':28} {len(union):3}")
        for entry, group in needed:
            judges = {window: [label for label, run in results.items() if window in run["checked"].values()] for window in group}
            say(f"  need {entry:16} " + "; ".join(f"{name(*window)} judged by {', '.join(labels) or 'none'}" for window, labels in judges.items()))
            if not any(judges.values()):
                unmet.append(entry)
        say(f"needed windows judged: {len(needed) - len(unmet)} of {len(needed)}" + (f", not judged: {' '.join(unmet)}" if unmet else ""))

    # Judge the draws
    failed = [label for label, run in results.items() if run["status"] != "pass" or run["violations"]]
    summary = (f"{len(union)} of {grid.count} windows reached by {len(runs)} runs, {int(missed.sum())} never, holding "
               f"{int(segments[missed].sum())} wire segments and {int(vias[missed].sum())} vias of NETS")
    problems = []
    if failed:
        problems.append(f"drc failed or found markers in {', '.join(failed)}")
    if unjudged:
        problems.append(f"{len(unjudged)} of {len(held)} windows with rerouted nets not judged ({' '.join(name(*w) for w in unjudged)})")
    if marked:
        problems.append(f"judged markers in {len(marked)} windows with rerouted nets ({' '.join(name(*w) for w in marked)})")
    if arguments.least is not None and len(union) < arguments.least:
        problems.append(f"the runs judged {len(union)} windows, fewer than the {arguments.least} of --least")
    if unmet:
        problems.append(f"{len(unmet)} of {len(needed)} needed windows not judged ({' '.join(unmet)})")
    if problems:
        fail(f"{'; '.join(problems)}; {summary}")
    met = ", and every window with rerouted nets was judged" if held else ""
    if needed:
        met += f"; {len(needed)} of {len(needed)} needed windows judged"
    if arguments.least is not None:
        met += f"; {len(union)} windows judged, at least {arguments.least} asked"
    say(f"done, no run found a marker that sign-off judges{met}; {summary}")


if __name__ == "__main__":
    main()
