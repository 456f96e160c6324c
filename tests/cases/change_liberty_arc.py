#!/usr/bin/env python3
"""Writes a Liberty model with one output's clock-to-output delays lengthened, for the model comparison."""

import re
import sys

liberty_path, pin, clock, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(liberty_path).read()

start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"no pin {pin} in {liberty_path}")
end = text.find("\n    pin(", start + 1)
group = text[start:end if end > 0 else len(text)]
timing = re.search(rf'timing\(\) {{\s*related_pin : "{re.escape(clock)}";\s*timing_type : rising_edge;.*?\n      }}', group, re.S)
if not timing:
    sys.exit(f"no clock-to-output arc from {clock} on {pin}")


def lengthen(match):
    values = ",".join(f"{float(word) + delta:.5f}" for word in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


changed = re.sub(r'(cell_(?:rise|fall)\(\w+\) {\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', lengthen, timing.group(0))
if changed == timing.group(0):
    sys.exit(f"no delay table on the arc from {clock} to {pin}")
group = group[:timing.start()] + changed + group[timing.end():]
sys.stdout.write(text[:start] + group + text[start + len(text[start:end if end > 0 else len(text)]):])
