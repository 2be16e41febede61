"""DEF and LEF reader for the layout checks"""

import os
import re
from collections import namedtuple

Master = namedtuple("Master", "kind width height outputs")
Component = namedtuple("Component", "master status x y orient")

# Orientations that turn a cell by 90 degrees, so that its width lies along y
TURNED = {"E", "W", "FE", "FW"}
POINT = re.compile(r"-?\d+|\*")


class Unparsed(Exception):
    """A file that the reader cannot take as a whole layout."""


def read_lef(paths):
    """Class, width and height in um, and the output pins, of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unparsed(f"no file {path}")
        name = kind = size = pin = None
        outputs = set()
        found = 0
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name, kind, size, pin, outputs = words[1], None, None, None, set()
                elif name and words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[:1] == ["DIRECTION"] and words[1] in ("OUTPUT", "INOUT"):
                    outputs.add(pin)
                elif name and words[:1] == ["CLASS"]:
                    kind = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if kind is None or size is None:
                        raise Unparsed(f"{path}: macro {name} has no CLASS or SIZE")
                    masters[name] = Master(kind, *size, frozenset(outputs))
                    found += 1
                    name = None
        if not found:
            raise Unparsed(f"{path} holds no macro")
    return masters


def centre(component, master, units):
    """Centre of a placed cell in um."""
    width, height = master.width, master.height
    if component.orient in TURNED:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


class Layout:
    """Components of a DEF, and with nets=True the pins and routed wire length of every net of NETS."""

    def __init__(self, path, nets=False):
        if not os.path.isfile(path):
            raise Unparsed(f"no file {path}")
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.pins = {}
        self.wire = {}
        self.routed = set()
        self._read(nets)

    def _read(self, nets):
        declared = {}
        ended = set()
        section = None
        statement = []
        first_line = 0
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(n) for n in re.findall(r"-?\d+", line)][:4]
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[:2] == ["END", "DESIGN"]:
                        ended.add("DESIGN")
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise Unparsed(f"{self.path}: the statement from line {first_line} has no ';'")
                    ended.add(section)
                    section = None
                    continue
                if section not in ("COMPONENTS", "PINS", "NETS") or section == "NETS" and not nets:
                    continue

                # Gather one statement up to its ';'
                if not statement:
                    if words[0] != "-":
                        raise Unparsed(f"{self.path}: unparsed line {number}: {line.strip()[:100]}")
                    first_line = number
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                try:
                    if section == "COMPONENTS":
                        self._component(statement)
                    elif section == "PINS":
                        direction = statement.index("DIRECTION") if "DIRECTION" in statement else None
                        self.ports[statement[1]] = statement[direction + 1] if direction else "INPUT"
                    else:
                        self._net(statement)
                except (Unparsed, ValueError, IndexError) as error:
                    raise Unparsed(f"{self.path}: unparsed statement on line {first_line}: {error}")
                statement = []

        # A file cut short loses its last sections or the end of one
        wanted = ["COMPONENTS"] + (["NETS"] if nets else [])
        for name in wanted + ["DESIGN"]:
            if name not in ended:
                raise Unparsed(f"{self.path} has no END {name}, so it is cut short or not a whole layout")
        if self.units is None or self.die is None:
            raise Unparsed(f"{self.path} has no UNITS or DIEAREA")
        if len(self.components) != declared["COMPONENTS"]:
            raise Unparsed(f"{self.path}: {len(self.components)} components read, {declared['COMPONENTS']} declared")
        if nets and len(self.pins) != declared["NETS"]:
            raise Unparsed(f"{self.path}: {len(self.pins)} nets read, {declared['NETS']} declared")

    def _component(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        at = 3
        while words[at] != ";":
            if words[at] != "+":
                raise Unparsed(f"unexpected {words[at]} in component {name}")
            keyword = words[at + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise Unparsed(f"component {name} has no location")
                status, x, y, orient = keyword, int(words[at + 3]), int(words[at + 4]), words[at + 6]
                at += 7
            elif keyword == "UNPLACED":
                at += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                at += 3
            elif keyword == "HALO":
                at += 6 if words[at + 2] != "SOFT" else 7
            else:
                raise Unparsed(f"unexpected + {keyword} in component {name}")
        self.components[name] = Component(master, status, x, y, orient)

    def _net(self, words):
        name = words[1]
        pins = []
        at = 2
        while words[at] == "(":
            if words[at + 3] != ")":
                raise Unparsed(f"net {name}: a connection of other than two words")
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        length = 0
        routed = False
        while words[at] != ";":
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER") or words[at] == "NEW":
                at += 1 if words[at] == "NEW" else 2
                at, piece = self._route(words, at, name)
                length += piece
                routed = True
            elif words[at] == "+" and words[at + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                at += 3
            else:
                raise Unparsed(f"net {name}: unexpected {words[at]}")
        self.pins[name] = pins
        self.wire[name] = length
        if routed:
            self.routed.add(name)

    @staticmethod
    def _route(words, at, name):
        """Length of one routing statement from its layer on, in database units, and the index past it."""
        at += 1
        while words[at] in ("TAPER", "TAPERRULE", "STYLE"):
            at += 1 if words[at] == "TAPER" else 2
        last = None
        length = 0
        while words[at] not in ("NEW", "+", ";"):
            word = words[at]
            if word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                at += 1 if virtual else 0
                end = words.index(")", at)
                values = words[at + 1:end]
                if words[at] != "(" or len(values) not in (2, 3) or not all(POINT.fullmatch(v) for v in values):
                    raise Unparsed(f"net {name}: a point that is not ( x y ) or ( x y extension )")
                if last is None and "*" in values[:2]:
                    raise Unparsed(f"net {name}: a route that starts at a '*'")
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if last is not None and not virtual:
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                at = end + 1
            elif word == "RECT":
                if words[at + 1] != "(" or words[at + 6] != ")":
                    raise Unparsed(f"net {name}: a RECT of other than four numbers")
                at += 7
            elif word == "MASK":
                at += 2
            elif last is not None and re.fullmatch(r"[A-Za-z_][\w\[\]./$]*", word):
                # A via, possibly in an array
                at += 1
                if words[at] == "DO":
                    at += 7
            else:
                raise Unparsed(f"net {name}: unexpected {word}")
        if last is None:
            raise Unparsed(f"net {name}: a route with no point")
        return at, length
