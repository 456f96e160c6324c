#!/usr/bin/env python3
"""Copy of a block netlist with one scan chain damaged, for the rejects of the shift simulation."""

import argparse
import json
import os
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instance_span(text, name):
    pattern = rf"^\s*\w+\s+(?:\\{re.escape(name)}\s|{re.escape(name)}\b)\s*\(.*?\);"
    match = re.search(pattern, text, flags=re.M | re.S)
    if match is None:
        sys.exit(f"faulty_netlist: no instance {name} in the netlist")
    return match.span()


def scan_input(text, span):
    match = SCAN_INPUT.search(text, *span)
    if match is None:
        sys.exit(f"faulty_netlist: no SI connection in {text[span[0]:span[1]].split('(')[0].strip()}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, help="flop from the scan input, the middle one by default")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            sys.exit(f"faulty_netlist: no file {path}")
    with open(args.chains) as handle:
        listed = [chain["flops"] for chain in json.load(handle) if chain["chain"] == args.chain]
    if not listed:
        sys.exit(f"faulty_netlist: no chain {args.chain} in {args.chains}")
    flops = listed[0]
    position = len(flops) // 2 if args.position is None else args.position
    if not 0 <= position < len(flops) - (args.fault == "swap"):
        sys.exit(f"faulty_netlist: chain {args.chain} has no flop {position} to {args.fault}")
    with open(args.netlist) as handle:
        text = handle.read()

    # Edits run from the end of the file backwards so that earlier offsets stay valid.
    if args.fault == "swap":
        first = scan_input(text, instance_span(text, flops[position]))
        second = scan_input(text, instance_span(text, flops[position + 1]))
        edits = [(first.span(1), second.group(1)), (second.span(1), first.group(1))]
        print(f"chain {args.chain}: scan inputs of flops {position} and {position + 1} exchanged "
              f"({flops[position]} now on {second.group(1).strip()}, {flops[position + 1]} on {first.group(1).strip()})")
    else:
        link = scan_input(text, instance_span(text, flops[position]))
        edits = [(link.span(0), ".SI()")]
        print(f"chain {args.chain}: scan input of flop {position} ({flops[position]}) left open, "
              f"was {link.group(1).strip()}")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
