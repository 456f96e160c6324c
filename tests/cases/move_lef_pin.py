#!/usr/bin/env python3
"""Writes an abstract with one pin's shapes moved to another edge of the outline, for the views check."""

import re
import sys

lef_path, pin, edge = sys.argv[1:4]
text = open(lef_path).read()
width, height = (float(word) for word in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())


def move(match):
    x0, y0, x1, y1 = (float(word) for word in match.group(2).split())
    if edge == "east":
        x0, x1 = width - (x1 - x0), width
    elif edge == "west":
        x0, x1 = 0.0, x1 - x0
    elif edge == "north":
        y0, y1 = height - (y1 - y0), height
    else:
        y0, y1 = 0.0, y1 - y0
    return f"{match.group(1)}{x0:g} {y0:g} {x1:g} {y1:g} ;"


block = re.search(rf"^  PIN {re.escape(pin)}$.*?^  END {re.escape(pin)}$", text, re.S | re.M)
if not block:
    sys.exit(f"no pin {pin} in {lef_path}")
moved = re.sub(r"(\bRECT\s+)(\S+\s+\S+\s+\S+\s+\S+)\s*;", move, block.group(0))
sys.stdout.write(text[:block.start()] + moved + text[block.end():])
