#!/usr/bin/env python3
"""Standard cells of the synthesized netlist against the specification's planned 46,000."""

import argparse
import glob
import os
import re
import sys

PLANNED_CELLS = 46000
CEILING_RATIO = 1.5
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    print(f"check_cells: FAIL, {message}")
    sys.exit(1)


def kit_classes():
    """LEF class of every cell and macro in the installed ASAP7 kit."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))
    if not lefs:
        fail(f"no LEF files under {flow_home}/platforms/asap7/lef")
    classes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def netlist_instances(path):
    """Instance count by cell type for each module of a structural netlist."""
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\\?[^\s(;]+", words[1]).group(0)
            modules[current] = {}
        elif words[0] == "endmodule":
            current = None
        elif current and words[0] not in KEYWORDS and len(words) >= 2 and re.match(r"^\s*\S+\s+\S+\s*\(", line):
            modules[current][words[0]] = modules[current].get(words[0], 0) + 1
    return modules


def flatten(modules, top):
    counts = {}
    for cell, number in modules[top].items():
        if cell in modules:
            for inner, inner_number in flatten(modules, cell).items():
                counts[inner] = counts.get(inner, 0) + number * inner_number
        else:
            counts[cell] = counts.get(cell, 0) + number
    return counts


def stat_cells(path):
    """Cell count by type from a Yosys stat report of a flat netlist."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+(?:\S+\s+)?([A-Za-z_]\w*)$", line)
            if match and match.group(2) not in ("wires", "cells", "ports"):
                counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/01_synth.v")
    parser.add_argument("--stat", help="Yosys stat report, by default the one beside the netlist")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    modules = netlist_instances(args.netlist)
    if not modules:
        fail(f"no module in {args.netlist}")
    instantiated = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in {args.netlist}: {' '.join(tops)}")
    counts = flatten(modules, tops[0])

    classes = kit_classes()
    unknown = sorted(cell for cell in counts if cell not in classes)
    if unknown:
        fail(f"cells that the kit does not have, so the netlist is not mapped: {' '.join(unknown[:10])}")

    # Fill and taps are counted apart, although a synthesized netlist holds none.
    macros = sum(number for cell, number in counts.items() if classes[cell] == "BLOCK")
    physical = sum(number for cell, number in counts.items() if classes[cell] in ("CORE SPACER", "CORE WELLTAP"))
    standard = sum(number for cell, number in counts.items() if classes[cell].startswith("CORE")) - physical
    flops = sum(number for cell, number in counts.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", cell))
    latches = sum(number for cell, number in counts.items() if re.match(r"(DHL|DLL)", cell))
    gates = sum(number for cell, number in counts.items() if cell.startswith("ICG"))
    ratio = standard / args.planned
    print(f"netlist {args.netlist}, top {tops[0]}")
    print(f"standard cells {standard}, planned {args.planned}, deviation {100.0 * (ratio - 1.0):+.1f}%, "
          f"ratio {ratio:.3f} against a ceiling of {CEILING_RATIO}")
    print(f"flops {flops}, latches {latches}, clock gates {gates}, macros {macros}, fill and taps {physical}")

    stat = args.stat or os.path.splitext(args.netlist)[0] + ".stat.rpt"
    if os.path.isfile(stat):
        reported = stat_cells(stat)
        differences = sorted(cell for cell in set(reported) | set(counts) if reported.get(cell, 0) != counts.get(cell, 0))
        if differences:
            for cell in differences[:10]:
                print(f"  {cell}: stat report {reported.get(cell, 0)}, netlist {counts.get(cell, 0)}")
            fail(f"the stat report {stat} does not describe this netlist")
        print(f"stat report {stat} agrees, cell by cell")
    else:
        print(f"no stat report at {stat}, counted from the netlist alone")

    if ratio > CEILING_RATIO:
        fail(f"{standard} standard cells is over {CEILING_RATIO} times the planned {args.planned}")
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
