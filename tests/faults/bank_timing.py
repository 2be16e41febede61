"""Deliberate bad input for bank_timing: bank 5 read, or written, through wires 30 times as long"""

import os
import re
import sys

MACRO = r"u_delay_line\.g_bank\[5\]\.u_delay_bank\.u_macro"
SCALE = 30.0
# Pins of the nets to scale, and their count, for the read data or the single port's write request
PINS = {"read": ("rdata_out|rd_out", 64, "read data"), "write": ("wd_in|we_in", 65, "write request")}

if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["read"], ["write"]):
    sys.exit("usage: bank_timing.py SPEF [read|write]")
path = sys.argv[1]
side = sys.argv[2] if len(sys.argv) == 3 else "read"
pins, expected, label = PINS[side]


def scaled(line, column):
    words = line.split()
    words[column] = f"{float(words[column]) * SCALE:g}"
    return " ".join(words) + "\n"


# Find the macro's name in the map
macro = None
with open(path) as spef:
    for line in spef:
        if line.rstrip().endswith(" " + MACRO):
            macro = line.split()[0]
            break
        if line.startswith("*D_NET"):
            break
if macro is None:
    sys.exit(f"bad input: no {MACRO} in the name map of {path}")

# Scale the resistance and capacitance of every net that the macro's read data drives
nets = 0
with open(path) as spef, open(path + ".bad", "w") as output:
    block = []
    for line in spef:
        if line.startswith("*D_NET") or block:
            block.append(line)
        else:
            output.write(line)
        if not line.startswith("*END"):
            continue
        if any(re.match(rf"\*I {re.escape(macro)}:({pins})\b", text) for text in block):
            nets += 1
            section = None
            for number, text in enumerate(block):
                if text.startswith("*"):
                    section = text.split()[0]
                    if section == "*D_NET":
                        block[number] = scaled(text, 2)
                elif section in ("*CAP", "*RES") and text.strip():
                    block[number] = scaled(text, -1)
        output.writelines(block)
        block = []
if nets != expected:
    sys.exit(f"bad input: {nets} {label} nets of {MACRO}, expected {expected}")
os.replace(path + ".bad", path)
print(f"bad input: {nets} {label} nets of bank 5 with {SCALE:g} times their R and C in {path}")
