"""Flat gate netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;=:{}\[\]]")


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self._read(path)
        self._connect(directions)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _read(self, path):
        with open(path) as source:
            tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(source.read())]
        statement = []
        for token in tokens:
            if token != ";":
                statement.append(token)
                continue
            self._statement(statement)
            statement = []
        if not self.instances:
            raise ValueError(f"{path}: no cell instances")

    def _statement(self, words):
        # Skip the module header and wire declarations
        while words and words[0] in ("endmodule",):
            words = words[1:]
        if not words or words[0] in ("module", "wire", "reg", "supply0", "supply1"):
            return
        if words[0] in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                high, low = (int(x) for x in names[0][1:-1].split(":"))
                width = (high, low)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = words[0]
                else:
                    self.ports[name] = words[0]
            return
        if words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                raise ValueError(f"unread assign: {' '.join(words)}")
            self.alias[words[1]] = words[3]
            return
        # Cell instance: CELL NAME ( .PIN ( NET ) , ... )
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                if words[position + 2] != "(":
                    raise ValueError(f"unread connection of {name}")
                if words[position + 3] == ")":
                    position += 4
                    continue
                if words[position + 3] == "{":
                    close = words.index("}", position + 3)
                    bits = [w for w in words[position + 4:close] if w != ","]
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                    position = close + 2
                    continue
                if words[position + 4] != ")":
                    raise ValueError(f"unread connection {name}/{pin}: {' '.join(words[position:position + 8])}")
                pins[pin] = words[position + 3]
                position += 5
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def _connect(self, directions):
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise ValueError(f"no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))


def lef_directions(paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions
