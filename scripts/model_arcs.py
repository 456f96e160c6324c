"""Port arcs of the committed timing models, grouped as the integration notes list them.

For each corner's views/hba_CORNER.lib: the range over a group's pins of the setup and hold constraints to their
clock (the larger of rise and fall) and of clock-to-output at a 4 fF load (the larger of rise and fall,
interpolated in the model's load index). Fails on a missing model or a group with no arc.
"""

import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")
GROUPS = (
    ("upd_valid, upd_data", lambda pin: pin == "upd_valid" or pin.startswith("upd_data")),
    ("rpt_ready", lambda pin: pin == "rpt_ready"),
    ("upd_ready", lambda pin: pin == "upd_ready"),
    ("rpt_valid, rpt_data", lambda pin: pin == "rpt_valid" or pin.startswith("rpt_data")),
    ("apb_*", lambda pin: pin.startswith("apb_")),
)


def parse(path):
    pins, stack, pin, timing, table = {}, [], None, None, None
    for line in open(path):
        text = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opened:
            kind, argument = opened.groups()
            stack.append(kind)
            if kind == "pin":
                pin = argument
                pins.setdefault(pin, [])
            elif kind == "timing":
                timing = {"tables": {}}
                pins[pin].append(timing)
            elif timing is not None and kind in TABLES:
                table = [None, None]
                timing["tables"][kind] = table
            continue
        if text.startswith("}"):
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind in TABLES:
                table = None
            continue
        if timing is not None:
            attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', text)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2)
            if table is not None:
                index = re.match(r'index_1\("([^"]+)"\)', text)
                if index:
                    table[0] = [float(value) for value in index.group(1).split(",")]
                values = re.match(r'values\("([^"]+)"\)', text)
                if values:
                    table[1] = [float(value) for value in values.group(1).split(",")]
    return pins


def at(table, load):
    index, values = table
    if values is None:
        raise ValueError("table without values")
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            return values[low] + (load - index[low]) / (index[low + 1] - index[low]) * (values[low + 1] - values[low])
    return values[0] if load < index[0] else values[-1]


def main():
    for corner in ("ss", "tt", "ff"):
        try:
            pins = parse(f"views/hba_{corner}.lib")
        except OSError as error:
            sys.exit(f"model_arcs: {error}")
        for label, member in GROUPS:
            found = {}
            for name, timings in pins.items():
                if not member(name):
                    continue
                for timing in timings:
                    kind, tables = timing.get("timing_type"), timing["tables"]
                    if kind in ("setup_rising", "hold_rising"):
                        value = max(at(tables["rise_constraint"], 0), at(tables["fall_constraint"], 0))
                    elif kind == "rising_edge":
                        value = max(at(tables["cell_rise"], 4.0), at(tables["cell_fall"], 4.0))
                    else:
                        continue
                    key = (timing.get("related_pin"), kind)
                    low, high = found.get(key, (value, value))
                    found[key] = (min(low, value), max(high, value))
            if not found:
                sys.exit(f"model_arcs: {corner}: no arc for {label}")
            for (clock, kind), (low, high) in sorted(found.items()):
                print(f"{corner}  {label:20s}  {kind:12s} to {clock:4s}  {low:7.0f} to {high:7.0f} ps")


if __name__ == "__main__":
    main()
