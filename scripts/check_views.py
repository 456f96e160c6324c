#!/usr/bin/env python3
"""Own check of the block's hand-off views: layout, abstract, netlist, constraints, and the Liberty and parasitics of each corner."""

import argparse
import bisect
import fnmatch
import itertools
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CLOCK_EDGES = ("rising_edge", "falling_edge")


class ViewError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|\n|[^\s{}():;,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = tokenize(path.read_text())
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_newlines()
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path.name}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                raise ViewError(f"{path.name}: group {group.kind}({group.name()}) is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token in "{}():;,":
                raise ViewError(f"{path.name}: unexpected '{token}' at token {position}")
            position += 1
            skip_newlines()
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                # A simple attribute ends at its semicolon or, as OpenSTA writes area, at the line's end.
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "\n"):
                    words.append(tokens[position])
                    position += 1
                position += 1
                group.attributes.setdefault(token, []).append(" ".join(words))
            elif following == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(tokens[position])
                    position += 1
                expect(")")
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(token, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(token, []).append(args)
            else:
                raise ViewError(f"{path.name}: attribute {token} has no value at token {position}")

    skip_newlines()
    if position >= len(tokens) or tokens[position] != "library":
        raise ViewError(f"{path.name}: not a Liberty library")
    position += 1
    expect("(")
    args = []
    while position < len(tokens) and tokens[position] != ")":
        args.append(tokens[position])
        position += 1
    expect(")")
    expect("{")
    library = Group("library", args)
    body(library)
    return library


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def table_at(table, load):
    """The table's value at one output load, by linear interpolation along index_1."""
    values = [number for row in table.attributes.get("values", [[]])[0] for number in numbers(row)]
    if "index_1" not in table.attributes:
        return values[0]
    if "index_2" in table.attributes:
        raise ViewError(f"{table.kind} table has two indices, expected load only")
    index = numbers(table.attributes["index_1"][0][0])
    if len(index) != len(values):
        raise ViewError(f"{table.kind} table has {len(values)} values for {len(index)} loads")
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if pin.value("direction") is None and bus.value("direction") is not None:
                pin.attributes["direction"] = [bus.value("direction")]
            pins[pin.name()] = pin
    return pins


def liberty_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            for table in timing.groups:
                key = (name, timing.value("related_pin", ""), timing.value("timing_type", "combinational"),
                       timing.value("timing_sense", ""), table.kind)
                values = tuple(tuple(numbers(row)) for row in table.attributes.get("values", [[]])[0])
                arcs[key] = values
    return arcs


def clock_to_output(pins, load):
    delays = {}
    for name, pin in pins.items():
        if pin.value("direction") != "output":
            continue
        for timing in pin.children("timing"):
            if timing.value("timing_type") not in CLOCK_EDGES:
                continue
            tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if not tables:
                continue
            key = (name, timing.value("related_pin"), timing.value("timing_type"))
            delays[key] = max(table_at(table, load) for table in tables)
    return delays


# abstract, netlist, parasitics

def read_lef(path, cell):
    text = path.read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$(.*?)^\s*END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path.name}: no MACRO {cell}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
    pins = {}
    supplies = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        shapes = layer_rectangles(body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), shapes)
            continue
        pins[name] = (direction.group(1).lower() if direction else "", shapes)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
    obstructions = layer_rectangles(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, supplies, obstructions


def layer_rectangles(body):
    """(layer, (x0, y0, x1, y1)) for each RECT, and (layer, None) for each POLYGON."""
    shapes = []
    layer = None
    for match in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([^;]+);|\bPOLYGON\b", body):
        if match.group(1):
            layer = match.group(1)
        elif match.group(2):
            shapes.append((layer, tuple(float(word) for word in match.group(2).split()[-4:])))
        else:
            shapes.append((layer, None))
    return shapes


def pin_edge(rectangle, size):
    x0, y0, x1, y1 = rectangle
    width, height = size
    edges = []
    if x0 <= 0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    if y0 <= 0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "corner" if edges else "inside"


def read_gds_names(path):
    """Structure names of a GDSII stream, after checking that it opens with HEADER and closes with ENDLIB."""
    names = []
    with path.open("rb") as stream:
        data = stream.read()
    position = 0
    first = last = None
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4:
            break
        if first is None:
            first = kind
        if kind == 0x06:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        last = kind
        position += length
        if kind == 0x04:
            break
    if first != 0x00 or last != 0x04:
        raise ViewError(f"{path.name}: not a complete GDSII stream")
    return names


def read_netlist(path, cell):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if modules != [cell]:
        raise ViewError(f"{path.name}: expected the one module {cell}, found {modules}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    fill = len(re.findall(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(", text, re.M))
    return ports, fill


def spef_design(path):
    with path.open() as spef:
        header = spef.readline()
        design = None
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            if line.startswith("*D_NET"):
                return header.strip(), design, True
    return header.strip(), design, False


# checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        if not passed:
            self.failures += 1
        print(("ok    " if passed else "FAIL  ") + text)
        return passed


def differences(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    return missing, extra


def listing(names):
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


def compare_pins(report, what, expected, found, supplies=()):
    missing, extra = differences(expected, found)
    directions = sorted(name for name in set(expected) & set(found) - set(supplies) if expected[name] != found[name])
    text = f"{what}: {len(found)} pins"
    if missing:
        text += f", missing {listing(missing)}"
    if extra:
        text += f", not in the abstract {listing(extra)}"
    if directions:
        text += f", direction differs on {listing(directions)}"
    return report.result(not (missing or extra or directions), text)


def check(folder, cell, corners, load, example, pin_sides, blocked_layers, supply_layer, modes, clock_ports):
    report = Report()
    lef_pins = None
    supplies = {}
    libraries = {}

    lef_path = folder / f"{cell}.lef"
    try:
        size, pins, supplies, obstructions = read_lef(lef_path, cell)
        lef_pins = {name: direction for name, (direction, shapes) in pins.items()}
        bare = sorted(name for name, (direction, shapes) in pins.items() if not shapes)
        report.result(bool(pins) and not bare,
                      f"{lef_path.name}: {len(pins)} signal pins" + (f", without shapes {listing(bare)}" if bare else ""))

        # pins on the edges of the floorplan
        wrong = []
        for name, (direction, shapes) in sorted(pins.items()):
            wanted = next((side for pattern, side in pin_sides if fnmatch.fnmatchcase(name, pattern)), None)
            found = sorted({pin_edge(rectangle, size) if rectangle else "inside" for layer, rectangle in shapes})
            if wanted is None or found != [wanted]:
                wrong.append(f"{name} on the {' and '.join(found)} edge, not the {wanted or 'unlisted'}")
        report.result(bool(pin_sides) and not wrong, f"{lef_path.name}: {len(wrong)} pins off their edge"
                      + (", " + listing(wrong) if wrong else f" of {len(pins)}"))

        # supply pins on the supply layer alone
        uses = {use for use, shapes in supplies.values()}
        layers = sorted({layer for use, shapes in supplies.values() for layer, rectangle in shapes})
        report.result(uses == {"POWER", "GROUND"} and layers == [supply_layer],
                      f"{lef_path.name}: supply pins " + ", ".join(f"{name} ({use.lower()})" for name, (use, shapes) in sorted(supplies.items()))
                      + f" on {', '.join(layers) or 'no layer'}")

        # whole-outline obstructions under the supply layer, none on it
        covered = {layer for layer, rectangle in obstructions
                   if rectangle and rectangle[0] <= 0 and rectangle[1] <= 0 and rectangle[2] >= size[0] and rectangle[3] >= size[1]}
        missing = [layer for layer in blocked_layers if layer not in covered]
        blocking = sorted({layer for layer, rectangle in obstructions if layer == supply_layer})
        report.result(not missing and not blocking,
                      f"{lef_path.name}: obstructions on {', '.join(sorted({layer for layer, rectangle in obstructions}))}"
                      + (f", {', '.join(missing)} not blocked whole" if missing else "")
                      + (f", {supply_layer} holds the supply pins" if blocking else ""))
    except (OSError, ViewError, ValueError) as error:
        report.result(False, f"{lef_path.name}: {error}")

    gds_path = folder / f"{cell}.gds"
    try:
        names = read_gds_names(gds_path)
        report.result(cell in names, f"{gds_path.name}: {len(names)} structures" + ("" if cell in names else f", none named {cell}"))
    except (OSError, ViewError) as error:
        report.result(False, f"{gds_path.name}: {error}")

    for mode in modes:
        sdc_path = folder / f"{cell}_{mode}.sdc"
        try:
            clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+(\w+)\]", sdc_path.read_text(), re.M)
            report.result(sorted(clocks) == sorted(clock_ports), f"{sdc_path.name}: clocks on {', '.join(clocks) or 'no port'}")
        except OSError as error:
            report.result(False, f"{sdc_path.name}: {error}")

    netlist_path = folder / f"{cell}.v"
    try:
        ports, fill = read_netlist(netlist_path, cell)
        if lef_pins is not None:
            compare_pins(report, f"{netlist_path.name} ports against the abstract", lef_pins, ports)
        report.result(fill == 0, f"{netlist_path.name}: {fill} fill and tap instances")
    except (OSError, ViewError) as error:
        report.result(False, f"{netlist_path.name}: {error}")

    for corner in corners:
        liberty_path = folder / f"{cell}_{corner}.lib"
        try:
            library = parse_liberty(liberty_path)
            cells = [group for group in library.children("cell") if group.name() == cell]
            if len(cells) != 1:
                raise ViewError(f"expected one cell {cell}, found {len(cells)}")
            report.result(library.name() == f"{cell}_{corner}", f"{liberty_path.name}: library {library.name()}")
            pins = liberty_pins(cells[0])
            # write_timing_model lists the supplies as plain pins, so only their names are compared.
            if lef_pins is not None:
                compare_pins(report, f"{liberty_path.name} against the abstract", {**lef_pins, **{name: "inout" for name in supplies}},
                             {name: pin.value("direction") for name, pin in pins.items()}, supplies)
            libraries[corner] = (liberty_arcs(pins), clock_to_output(pins, load))
        except (OSError, ViewError, ValueError, IndexError) as error:
            report.result(False, f"{liberty_path.name}: {error}")

        spef_path = folder / f"{cell}_{corner}.spef"
        try:
            header, design, nets = spef_design(spef_path)
            report.result(header.startswith("*SPEF") and design == cell and nets,
                          f"{spef_path.name}: design {design}, " + ("nets present" if nets else "no nets"))
        except OSError as error:
            report.result(False, f"{spef_path.name}: {error}")

    if len(libraries) != len(corners):
        report.result(False, "corner comparison: not every corner's Liberty could be read")
        return report.failures

    # clock-to-output, slow to fast
    delays = {corner: libraries[corner][1] for corner in corners}
    ordered = sorted(corners, key=lambda corner: CORNERS.index(corner) if corner in CORNERS else len(CORNERS))
    keys = set(delays[ordered[0]])
    report.result(bool(keys), f"{len(keys)} clock-to-output arcs at the {ordered[0]} corner")
    for corner in ordered[1:]:
        missing, extra = differences(delays[ordered[0]], delays[corner])
        report.result(not missing and not extra, f"{corner}: clock-to-output arcs as at {ordered[0]}"
                      + (f", missing {len(missing)}" if missing else "") + (f", extra {len(extra)}" if extra else ""))
    common = sorted(set.intersection(*(set(delays[corner]) for corner in ordered)))
    for slower, faster in zip(ordered, ordered[1:]):
        wrong = [key for key in common if not delays[faster][key] < delays[slower][key]]
        text = f"clock-to-output at {load:g} fF shorter at {faster} than at {slower} on {len(common) - len(wrong)} of {len(common)} arcs"
        if wrong:
            worst = max(wrong, key=lambda key: delays[faster][key] - delays[slower][key])
            text += (f", not on {len(wrong)}, worst {worst[0]} from {worst[1]}: "
                     f"{delays[faster][worst]:.1f} ps at {faster}, {delays[slower][worst]:.1f} ps at {slower}")
        report.result(bool(common) and not wrong, text)
    samples = [key for key in common if key[0] == example] or common[:1]
    for key in samples:
        print("      " + f"{key[0]} from {key[1]} ({key[2]}): "
              + ", ".join(f"{corner} {delays[corner][key]:.1f} ps" for corner in ordered))

    # arcs differ between corners
    for first, second in itertools.combinations(ordered, 2):
        arcs_first, arcs_second = libraries[first][0], libraries[second][0]
        shared = set(arcs_first) & set(arcs_second)
        same = sum(1 for key in shared if arcs_first[key] == arcs_second[key])
        report.result(arcs_first != arcs_second,
                      f"{first} and {second}: {same} of {len(shared)} shared timing tables equal"
                      + (", the arcs are identical" if arcs_first == arcs_second else ""))

    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder that holds the views, CELL.lef, CELL.v, CELL.gds, CELL_MODE.sdc, CELL_CORNER.lib and CELL_CORNER.spef")
    parser.add_argument("--cell", default="hba")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="ports that each mode's constraints clock")
    parser.add_argument("--pin-sides", default="", help="pattern and edge pairs, the first match counting, as 'upd_* west rpt_* east'")
    parser.add_argument("--blocked-layers", nargs="+", default=[f"M{index}" for index in range(1, 8)])
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF at which clock-to-output is compared")
    parser.add_argument("--example", default="rpt_data[0]", help="output whose clock-to-output is printed")
    args = parser.parse_args()

    words = args.pin_sides.split()
    if len(words) % 2:
        parser.error("--pin-sides needs pairs of pattern and edge")
    pin_sides = list(zip(words[::2], words[1::2]))
    failures = check(args.folder, args.cell, args.corners, args.load, args.example, pin_sides,
                     args.blocked_layers, args.supply_layer, args.modes, args.clocks)
    print(f"views in {args.folder}: " + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
