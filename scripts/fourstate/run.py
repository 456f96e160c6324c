#!/usr/bin/env python3
"""Four-state reset run of the slice top in Icarus Verilog."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DRIVER = os.path.join(HERE, "hba_fourstate.sv")
COMPARE = re.compile(r"===|!==|==|!=|<=|>=|(?<![<])<(?![<=])|(?<![>=-])>(?![>=])")
VERDICT = "fourstate"


def fail(message):
    print(f"{VERDICT}: FAIL, {message}")
    sys.exit(1)


def rtl_files(args):
    if args.rtl:
        return args.rtl, [], [], "the command line"
    if os.path.exists("design.json"):
        with open("design.json") as handle:
            design = json.load(handle)
        return design["files"], design.get("inc") or [], design.get("defines") or [], "design.json"
    files = sorted(glob.glob("rtl/*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages], [], [], "rtl/*.sv, no design.json yet"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def package_constants(texts):
    names = set()
    for text in texts.values():
        for body in re.findall(r"\bpackage\s+\w+\s*;(.*?)\bendpackage", text, flags=re.S):
            names.update(re.findall(r"\b(?:localparam|parameter)\b[^=;]*?\b([A-Za-z_]\w*)\s*=", body))
    return names


def port_expressions(text):
    """Yields (line, port, expression) for every named connection .port(expression)."""
    for match in re.finditer(r"\.\s*([A-Za-z_]\w*)\s*\(", text):
        depth = 1
        position = match.end()
        while position < len(text) and depth > 0:
            if text[position] == "(":
                depth += 1
            elif text[position] == ")":
                depth -= 1
            position += 1
        line = text.count("\n", 0, match.start()) + 1
        yield line, match.group(1), text[match.end():position - 1]


def compared_constants(texts, constants):
    """Port connections that compare with a package constant, which Icarus 13 evaluates wrongly."""
    places = []
    for name, text in texts.items():
        for line, port, expression in port_expressions(text):
            if not COMPARE.search(expression):
                continue
            used = [word for word in re.findall(r"(?:\w+::)?([A-Za-z_]\w*)", expression) if word in constants]
            if used:
                places.append(f"{name}:{line} .{port}({' '.join(expression.split())})")
    return places


def kit_cells(texts, out):
    """Writes Icarus models of the kit cells that the RTL instantiates, renamed from the kit's RVT models."""
    wanted = set()
    for text in texts.values():
        wanted.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\w+\s*\(", text, flags=re.M))
    if not wanted:
        return None
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/*RVT*.v")))
    if not models:
        fail(f"no RVT cell models under {flow_home}/platforms/asap7/verilog/stdcell")
    blocks = ["`timescale 1ns/10ps"]
    primitives = {}
    for cell in sorted(wanted):
        base = re.sub(r"_ASAP7_75t_(?:L|SL|R)$", "", cell)
        found = None
        for model in models:
            with open(model) as handle:
                text = handle.read()
            match = re.search(rf"^module {base}_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M)
            if match:
                found = match.group(0)
                for primitive in re.finditer(r"^primitive (\w+).*?^endprimitive", text, flags=re.S | re.M):
                    primitives.setdefault(primitive.group(1), primitive.group(0))
                break
        if found is None:
            fail(f"the kit has no RVT model of {cell}")
        blocks.append(found.replace(f"{base}_ASAP7_75t_R", cell, 1))
        print(f"kit cell {cell} from {base}_ASAP7_75t_R in {os.path.basename(model)}")
    path = os.path.join(out, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks[:1] + list(primitives.values()) + blocks[1:]) + "\n")
    return path


def elaborate(files, includes, defines, out):
    """Diagnostic only: the RTL as Yosys elaborates it, kept hierarchical, with kit cells and macros as black boxes."""
    stubs = os.path.join(out, "black_boxes.v")
    with open(stubs, "w") as handle:
        handle.write("(* blackbox *) module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK); endmodule\n")
    netlist = os.path.join(out, "hba_elaborated.v")
    models = sorted(glob.glob("tb/models/*.sv"))
    script = "; ".join(
        [f"read_verilog -sv -lib {' '.join(models)} {stubs}",
         " ".join(["read_slang --top hba"] + [f"-I {name}" for name in includes] + [f"-D {name}" for name in defines]
                  + files),
         "hierarchy -top hba", "proc", "opt_clean", f"write_verilog -noattr {netlist}"])
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "elaborate.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("Yosys could not elaborate the RTL")
    return [netlist]


def main():
    global VERDICT
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--rtl", nargs="*", help="RTL files instead of design.json")
    parser.add_argument("--elaborate", action="store_true", help="diagnostic run on the Yosys elaboration")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for tool in ["iverilog", "vvp"] + (["yosys"] if args.elaborate else []):
        if shutil.which(tool) is None:
            fail(f"no {tool} on PATH")

    files, includes, defines, source = rtl_files(args)
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        fail(f"missing RTL files {' '.join(missing)}")
    print(f"RTL from {source}: {len(files)} files")

    texts = {}
    for name in files:
        with open(name) as handle:
            texts[name] = strip_comments(handle.read())

    # Icarus 13 misevaluates these, so a run that contains one proves nothing.
    places = compared_constants(texts, package_constants(texts))
    for place in places:
        print(f"comparison with a package constant in a port connection: {place}")
    if places:
        fail(f"{len(places)} port connections that Icarus 13 misevaluates")

    models = sorted(glob.glob("tb/models/*.sv"))
    cells = kit_cells(texts, args.out)
    if args.elaborate:
        VERDICT = "fourstate diagnostic on the Yosys elaboration, not the RTL as written"
        files = elaborate(files, includes, defines, args.out)
    simulation = os.path.abspath(os.path.join(args.out, "hba_fourstate.vvp"))
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "hba_fourstate"]
    command += [f"-I{name}" for name in includes] + [f"-D{name}" for name in defines]
    command += [DRIVER] + files + models + ([cells] if cells else [])
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(args.out, "compile.log")) as log:
            errors = [line.rstrip() for line in log
                      if "error" in line or ("sorry" in line and "constant selects" not in line)]
        print("\n".join(errors[:40]))
        if len(errors) > 40:
            print(f"... {len(errors) - 40} more in {args.out}/compile.log")
        fail("Icarus could not compile the RTL")

    try:
        with open(os.path.join(args.out, "run.log"), "w") as log:
            result = subprocess.run(["vvp", "-n", simulation], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    with open(os.path.join(args.out, "run.log")) as log:
        lines = [line.rstrip() for line in log if line.strip()]
    print("\n".join(line for line in lines if not line.startswith("VCD")))
    if result.returncode != 0:
        fail(f"the simulation ended with return code {result.returncode}")
    if "FOURSTATE PASS" not in lines or "FOURSTATE FAIL" in lines:
        fail("unknown values after reset, or the run did not exercise the ports")
    print(f"{VERDICT}: PASS")


if __name__ == "__main__":
    main()
