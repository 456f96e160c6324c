"""Clock arrivals on the global route's estimate against our extraction of the routed block.

Reads two tables written by scripts/clock_arrivals.tcl, one with MODE=estimate on the global-route database
and one with MODE=extract on the detailed-routed database, and reports at SS:
- the change of arrival at every register and SRAM clock pin (extraction minus estimate): median, 1st and
  99th percentile, extremes, and the spread between them, which is what reaches setup and hold;
- the change of each tree net's wire delay (arrival at a load pin less arrival at its driver) and of each tree
  cell's delay, the largest first, with the net's wire capacitance on both, so that the net or cell that
  moves a group of registers can be named.
It fails on a missing or unparsed table, on an empty one, and when fewer than 95% of the clock pins of the
estimate are found in the extraction.
"""

import argparse
import statistics
import sys


def read(path):
    sinks, inputs, outputs = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_correlation: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("sink", "in", "out"):
            sys.exit(f"clock_correlation: {path}:{number}: unparsed line: {line!r}")
        kind, pin, arrival, slew, net, wire = fields
        try:
            record = (float(arrival), float(slew), net, float(wire))
        except ValueError:
            sys.exit(f"clock_correlation: {path}:{number}: unparsed number: {line!r}")
        {"sink": sinks, "in": inputs, "out": outputs}[kind][pin] = record
    if not sinks or not outputs:
        sys.exit(f"clock_correlation: {path}: {len(sinks)} clock pins and {len(outputs)} tree nets")
    return sinks, inputs, outputs


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def stage_changes(estimate, extract):
    """Wire and cell delay changes of the tree, extraction minus estimate, in ps."""
    _, est_in, est_out = estimate
    _, ext_in, ext_out = extract
    drivers = {record[2]: pin for pin, record in est_out.items()}
    changes = []
    for pin, record in est_in.items():
        if pin not in ext_in:
            continue
        driver = drivers.get(record[2])
        if driver in est_out and driver in ext_out:
            est_wire = record[0] - est_out[driver][0]
            ext_wire = ext_in[pin][0] - ext_out[driver][0]
            changes.append((ext_wire - est_wire, "wire", f"{record[2]} to {pin}", est_wire, ext_wire,
                            record[1], ext_in[pin][1], est_out[driver][3], ext_out[driver][3]))
        cell = pin.rsplit("/", 1)[0]
        for output in (cell + "/Y", cell + "/GCLK"):
            if output in est_out and output in ext_out:
                est_cell = est_out[output][0] - record[0]
                ext_cell = ext_out[output][0] - ext_in[pin][0]
                changes.append((ext_cell - est_cell, "cell", output, est_cell, ext_cell,
                                record[1], ext_in[pin][1], est_out[output][3], ext_out[output][3]))
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extract", required=True)
    parser.add_argument("--run", required=True, help="what was compared, for the report's first line")
    parser.add_argument("--list", type=int, default=12, help="tree stages listed at each end")
    args = parser.parse_args()

    estimate = read(args.estimate)
    extract = read(args.extract)
    common = [pin for pin in estimate[0] if pin in extract[0]]
    if len(common) < 0.95 * len(estimate[0]):
        sys.exit(f"clock_correlation: only {len(common)} of {len(estimate[0])} clock pins found in the extraction")
    changes = [extract[0][pin][0] - estimate[0][pin][0] for pin in common]
    low, high = percentile(changes, 0.01), percentile(changes, 0.99)

    print(f"clock correlation, {args.run}, SS, late rising arrival, extraction minus estimate")
    print(f"clock pins: {len(common)}")
    print(f"arrival change (ps): median {statistics.median(changes):+.1f}, 1st percentile {low:+.1f}, "
          f"99th percentile {high:+.1f}, from {min(changes):+.1f} to {max(changes):+.1f}")
    print(f"arrival spread, 1st to 99th percentile (ps): {high - low:.1f}")
    print(f"mean arrival (ps): estimate {statistics.mean(estimate[0][p][0] for p in common):.1f}, "
          f"extraction {statistics.mean(extract[0][p][0] for p in common):.1f}")

    stages = sorted(stage_changes(estimate, extract))
    if not stages:
        sys.exit("clock_correlation: no tree stage found in both tables")
    print(f"tree stages compared: {len(stages)}")
    print("change  kind  stage  (delay estimate -> extraction, input slew, net wire capacitance)")
    shown = stages[:args.list] + [None] + stages[-args.list:] if len(stages) > 2 * args.list else stages
    for stage in shown:
        if stage is None:
            print("...")
            continue
        change, kind, name, est, ext, est_slew, ext_slew, est_wire, ext_wire = stage
        print(f"{change:+6.1f}  {kind}  {name}  ({est:.1f} -> {ext:.1f} ps, slew {est_slew:.1f} -> "
              f"{ext_slew:.1f} ps, wire {est_wire:.1f} -> {ext_wire:.1f} fF)")


if __name__ == "__main__":
    main()
