#!/usr/bin/env python3
"""SLVT share of the standard-cell instances of a database, DEF or netlist, against the specification's 32%."""

import os
import re
import shutil
import subprocess
import sys

SLVT_CAP = 0.32
EXCLUDED = {"BLOCK": "macros", "CORE SPACER": "fill and decap cells", "CORE WELLTAP": "taps"}


def fail(message):
    print(f"check_vt: FAIL, {message}")
    sys.exit(1)


def database_masters(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    masters = {}
    for instance in chip.getBlock().getInsts():
        master = instance.getMaster()
        key = (master.getName(), master.getType().replace("_", " ", 1))
        masters[key] = masters.get(key, 0) + 1
    return masters


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    counts = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def text_masters(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_cells
    if path.endswith(".def"):
        counts = def_components(path)
    else:
        modules = check_cells.netlist_instances(path)
        instantiated = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            fail(f"{len(tops)} top modules in {path}")
        counts = check_cells.flatten(modules, tops[0])
    classes = check_cells.kit_classes()
    unknown = sorted(cell for cell in counts if cell not in classes)
    if unknown:
        fail(f"cells that the kit does not have: {' '.join(unknown[:10])}")
    return {(cell, classes[cell]): number for cell, number in counts.items()}


def main():
    if len(sys.argv) != 2:
        fail("give one .odb, .def or Verilog netlist")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"no file {path}")

    # A database needs OpenROAD's Python, so the script runs itself again under it.
    if path.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            if shutil.which("openroad") is None:
                fail("no openroad on PATH, which reads the database")
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), path],
                                    capture_output=True, text=True)
            print("\n".join(line for line in result.stdout.splitlines() if "ORD-0039" not in line))
            if result.returncode != 0 or "check_vt: PASS" not in result.stdout:
                if "check_vt: FAIL" not in result.stdout:
                    print(result.stderr)
                    fail(f"OpenROAD could not read {path}")
                sys.exit(1)
            return
        masters = database_masters(path)
    else:
        masters = text_masters(path)

    excluded = dict.fromkeys(EXCLUDED, 0)
    standard = 0
    slvt = 0
    for (name, kind), number in masters.items():
        if not kind.startswith("CORE") or kind in EXCLUDED:
            excluded[kind] = excluded.get(kind, 0) + number
            continue
        standard += number
        if name.endswith("_SL"):
            slvt += number
    if standard == 0:
        fail(f"no standard-cell instance in {path}")

    share = slvt / standard
    print(f"input {path}")
    print("excluded: " + ", ".join(f"{number} {EXCLUDED.get(kind, 'other')} ({kind})" for kind, number in excluded.items()))
    print(f"SLVT {slvt} of {standard} standard-cell instances, {100.0 * share:.2f}%, cap {100.0 * SLVT_CAP:.0f}%")
    if share > SLVT_CAP:
        fail(f"SLVT share {100.0 * share:.2f}% is above {100.0 * SLVT_CAP:.0f}%")
    print("check_vt: PASS")


if __name__ == "__main__":
    main()
