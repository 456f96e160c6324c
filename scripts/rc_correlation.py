"""Per-layer R and C fitted from extraction against the values the estimate was given, and estimated against
extracted wire delay."""

import argparse
import re
import statistics
import sys

import numpy


def read_rows(path):
    """Net rows (name -> R ohm, C F, layer values), load rows (pin -> delay s, net) and layer rows
    (layer -> R kohm/um or kohm per via, C fF/um) of one session's table."""
    nets = {}
    loads = {}
    applied = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        layers = header[4:]
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                values = [float(value) for value in fields[2:]]
                nets[fields[1]] = (values[0], values[1], dict(zip(layers, values[2:])))
            elif fields[0] == "load":
                loads[fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "layer":
                applied[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise SystemExit(f"rc correlation: unparsed row in {path}: {line.strip()}")
    return layers, nets, loads, applied


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="table of the estimate session")
    parser.add_argument("--extract", required=True, help="table of the extraction session")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    _, estimated_nets, estimated_loads, applied = read_rows(arguments.estimate)
    layers, extracted_nets, extracted_loads, _ = read_rows(arguments.extract)
    names = sorted(set(estimated_nets) & set(extracted_nets))
    if len(names) < 0.9 * len(extracted_nets):
        raise SystemExit(f"rc correlation: only {len(names)} of {len(extracted_nets)} routed nets have an estimate")
    zero = sum(1 for name in names if estimated_nets[name][1] == 0.0)
    if zero > 0.1 * len(names):
        raise SystemExit(f"rc correlation: {zero} of {len(names)} nets have no estimated capacitance")
    # (name, [estimated R, estimated C, extracted R, extracted C], layer lengths), R in kohm and C in fF
    nets = [(name, [estimated_nets[name][0] / 1e3, estimated_nets[name][1] * 1e15,
                    extracted_nets[name][0] / 1e3, extracted_nets[name][1] * 1e15], extracted_nets[name][2])
            for name in names]
    loads = [(pin, estimated_loads[pin][0], delay, net) for pin, (delay, net) in extracted_loads.items()
             if pin in estimated_loads]
    metals = [layer for layer in layers if re.fullmatch(r"M\d", layer)]
    cuts = [layer for layer in layers if re.fullmatch(r"V\d", layer)]
    used = [layer for layer in metals if sum(lengths[layer] for _, _, lengths in nets) > 0]
    used_cuts = [layer for layer in cuts if sum(lengths[layer] for _, _, lengths in nets) > 0]
    # A layer that the estimate had no value for would be compared against zero.
    unset = [layer for layer in used if min(applied.get(layer, (0.0, 0.0))) <= 0.0]
    unset += [layer for layer in used_cuts if applied.get(layer, (0.0, 0.0))[0] <= 0.0]
    if unset:
        raise SystemExit(f"rc correlation: no R or C given to the estimate for {' '.join(unset)} in {arguments.estimate}")

    # Least squares over every routed signal net: C = sum of c * length, R = sum of r * length + vias.
    lengths = numpy.array([[net[2][layer] for layer in used] for net in nets])
    vias = numpy.array([[net[2][layer] for layer in used_cuts] for net in nets])
    extracted_r = numpy.array([net[1][2] for net in nets])
    extracted_c = numpy.array([net[1][3] for net in nets])
    capacitance, *_ = numpy.linalg.lstsq(lengths, extracted_c, rcond=None)
    resistance, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), extracted_r, rcond=None)

    print(f"RC correlation of {arguments.run or arguments.extract}: {len(nets)} routed signal nets")
    print()
    print("per-layer values, as given to the estimate, against a fit to extraction")
    print(f"{'layer':6} {'length um':>11} {'R used':>10} {'R fit':>10} {'R diff':>8} {'C used':>9} {'C fit':>9} {'C diff':>8}")
    worst = 0.0
    for index, layer in enumerate(used):
        total = lengths[:, index].sum()
        used_r, used_c = applied[layer]
        fit_r = resistance[index]
        fit_c = capacitance[index]
        worst = max(worst, abs(used_r / fit_r - 1), abs(used_c / fit_c - 1))
        print(f"{layer:6} {total:11.0f} {used_r:10.4e} {fit_r:10.4e} {100 * (used_r / fit_r - 1):+7.1f}% "
              f"{used_c:9.4f} {fit_c:9.4f} {100 * (used_c / fit_c - 1):+7.1f}%")
    for index, layer in enumerate(used_cuts):
        count = vias[:, index].sum()
        used_r = applied[layer][0]
        fit_r = resistance[len(used) + index]
        print(f"{layer:6} {count:11.0f} {used_r:10.4e} {fit_r:10.4e} {100 * (used_r / fit_r - 1):+7.1f}%")
    print("(R in kohm/um, C in fF/um; vias by count, R in kohm per via; diff is used against fit)")
    print(f"largest layer difference {100 * worst:.1f}%")
    print()

    # wire delay to each load of nets longer than the threshold
    long_nets = {name for name, _, layer_lengths in nets
                 if sum(layer_lengths[layer] for layer in metals) > arguments.min_length}

    routed = [name for name in long_nets if estimated_nets[name][2]]
    if routed:
        print(f"global route against detailed route, {len(routed)} nets over {arguments.min_length:.0f} um")
        print(f"{'layer':6} {'global':>10} {'detailed':>10} {'ratio':>7}")
        for layer in used + used_cuts:
            planned = sum(estimated_nets[name][2].get(layer, 0.0) for name in routed)
            built = sum(extracted_nets[name][2][layer] for name in routed)
            print(f"{layer:6} {planned:10.0f} {built:10.0f} {planned / built:7.3f}")
        print("(metal in um, cuts by via count)")
        print()

    errors = []
    for pin, estimated, extracted, net in loads:
        if net in long_nets and extracted > 0:
            errors.append((estimated - extracted) / extracted)
    if not errors:
        print("no loads on nets over the length threshold")
        return 1
    magnitudes = [abs(error) for error in errors]
    print(f"wire delay, global-route estimate against extraction, {len(errors)} loads on "
          f"{len(long_nets)} nets over {arguments.min_length:.0f} um")
    median = statistics.median(magnitudes)
    tail = percentile(magnitudes, 0.95)
    print(f"  median error {100 * median:.1f}%, 95th percentile {100 * tail:.1f}%, "
          f"median signed {100 * statistics.median(errors):+.1f}%")
    print()
    met = worst <= 0.05 and median <= 0.05 and tail <= 0.15
    print("specification (layers within 5%, wire delay within 5% at the median and 15% at the 95th percentile): "
          + ("met" if met else "missed"))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
