#!/usr/bin/env python3
"""Deliberate test fault: a copy of a timing view with every clock-to-output
table of one port moved by a number of ps (negative: earlier), for the
port-arc comparison to catch.

usage: early_view_arc.py VIEW.lib PORT PS OUT.lib
"""
import re
import sys

view, port, amount, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(view).read()
start = text.find(f'pin("{port}")')
if start < 0:
    sys.exit(f"early_view_arc: no pin {port} in {view}")
depth, index = 0, text.index("{", start)
while True:
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            break
    index += 1
pin = text[start:index + 1]


def move(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?", lambda number: f"{float(number.group(0)) + amount:.4f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


moved, count = re.subn(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", move, pin, flags=re.S)
if not count:
    sys.exit(f"early_view_arc: no clock-to-output table at {port}")
open(out, "w").write(text[:start] + moved + text[index + 1:])
print(f"early_view_arc: {count} tables of {port} moved by {amount} ps in {out}")
