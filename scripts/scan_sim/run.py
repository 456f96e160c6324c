#!/usr/bin/env python3
"""Scan shift simulation of the block netlist, in Icarus Verilog, against the flow's chain file."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MACRO_MODELS = os.path.join(os.path.dirname(os.path.dirname(HERE)), "tb", "models")
CLOCKS = ["clk"] * 8 + ["pclk"]
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

# Shifts beyond the longest chain of each clock. Every chain is compared over at least this many
# bits once it is full, which is what separates a chain from one that is a few flops shorter.
EXTRA_SHIFTS = 128

# Every chain flop is recorded over the last shifts of its clock. The pattern gives each flop of a chain
# its own sequence there, so that one flop out of the listed order is seen.
SNAPSHOTS = 32


def fail(message):
    print(f"scan_sim: FAIL, {message}")
    sys.exit(1)


def run(command, log_path, timeout, cwd=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"{os.path.basename(command[0])} ended with return code {result.returncode}, see {log_path}")
    return text


def read_chains(path):
    with open(path) as handle:
        chains = json.load(handle)
    chains = sorted(chains, key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(CLOCKS))):
        fail(f"{path} lists chains {[chain['chain'] for chain in chains]}, the block has 0 to {len(CLOCKS) - 1}")
    for chain, clock in zip(chains, CLOCKS):
        index = chain["chain"]
        wanted = (clock, f"scan_in[{index}]", f"scan_out[{index}]")
        if (chain["clock"], chain["scan_in"], chain["scan_out"]) != wanted:
            fail(f"chain {index} is listed on {chain['clock']} from {chain['scan_in']} to {chain['scan_out']}, "
                 f"the block has it on {' from '.join(wanted[:2])} to {wanted[2]}")
        if not chain["flops"]:
            fail(f"chain {index} lists no flops")
    return chains


def check_netlist(path, chains):
    """Every scan flop of the netlist in exactly one chain, and the cells that need a model."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        fail(f"{path} holds no cell instances")

    problems = []
    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in seen:
                problems.append(f"{name} is listed in chain {seen[name]} and chain {chain['chain']}")
            seen[name] = chain["chain"]
            master = instances.get(name)
            if master is None:
                problems.append(f"chain {chain['chain']} lists {name}, which the netlist does not hold")
            elif not SCAN_FLOP.match(master):
                problems.append(f"chain {chain['chain']} lists {name}, a {master}")
    unlisted = sorted(name for name, master in instances.items() if SCAN_FLOP.match(master) and name not in seen)
    problems += [f"scan flop {name} is in no chain" for name in unlisted]
    for problem in problems[:20]:
        print(problem)
    if problems:
        fail(f"{len(problems)} differences between the chain file and the scan flops of the netlist")
    print(f"netlist: {len(instances)} cells, {len(seen)} scan flops, every one in a chain")
    return set(instances.values())


def kit_libraries(kit):
    result = subprocess.run(["tclsh"], input=f"source {kit}\nputs [join $kit::lib_tt \\n]\n",
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"could not read the Liberty list from {kit}: {result.stderr.strip()}")
    libraries = result.stdout.split()
    missing = [path for path in libraries if not os.path.exists(path)]
    if not libraries or missing:
        fail(f"missing Liberty files {' '.join(missing)}" if missing else f"{kit} lists no TT Liberty files")
    return libraries


def cell_models(libraries, masters, out, timeout):
    """Functional models of the kit cells from Liberty, with our own clock gates, and the macros' models."""
    path = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(libraries)}; write_verilog -noattr {path}"
    run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log"), timeout)
    with open(path) as handle:
        modelled = set(re.findall(r"^module (\w+)\(", handle.read(), flags=re.M))
    gates = os.path.join(HERE, "clock_gate_cells.v")
    with open(gates) as handle:
        modelled |= set(re.findall(r"^module (\w+)", handle.read(), flags=re.M))
    macros = [os.path.join(MACRO_MODELS, f"{master}.sv") for master in sorted(masters)
              if master.startswith("fakeram")]
    modelled |= {os.path.splitext(os.path.basename(name))[0] for name in macros if os.path.exists(name)}
    missing = sorted(masters - modelled)
    if missing:
        fail(f"no simulation model of {' '.join(missing)}")
    return [path, gates] + macros


def shifted(bits, offset, width):
    return (bits >> offset) & ((1 << width) - 1)


def signatures(bits, shifts, length, inverting):
    """What each flop shows at QN over the last snapshots, oldest first in the lowest bit."""
    mask = (1 << SNAPSHOTS) - 1
    flipped = [mask if inverting and position % 2 == 0 else 0 for position in range(length)]
    return [shifted(bits, shifts - SNAPSHOTS - position, SNAPSHOTS) ^ flipped[position] for position in range(length)]


def make_pattern(shifts, length, inverting, seed):
    """Random bits, drawn again until no shorter chain and no inversion can reproduce the compared
    window at scan_out, the window holds both values, and no two flops share a signature."""
    generator = random.Random(seed)
    window = shifts - length + 1
    mask = (1 << window) - 1
    while True:
        bits = generator.getrandbits(shifts + 1)
        wanted = shifted(bits, 0, window)
        copies = {shifted(bits, offset, window) for offset in range(1, length + 1)}
        copies |= {copy ^ mask for copy in copies} | {wanted ^ mask}
        unique = len(set(signatures(bits, shifts, length, inverting))) == length
        if wanted not in copies and 0 < wanted < mask and unique:
            return [(bits >> index) & 1 for index in range(shifts + 1)]


def arrival(samples, pattern, shifts):
    """The smallest delay and inversion at which the pattern fits every sample from then on."""
    for delay in range(shifts + 1):
        for inverted in (0, 1):
            if all(samples[step] == str(pattern[step - delay] ^ inverted) for step in range(delay, shifts + 1)):
                return delay, inverted
    return None


def judge(chain, shifts, pattern, samples, flops):
    length = len(chain["flops"])
    inverted = length % 2 if chain["inverting"] else 0
    unknown = [step for step in range(length, shifts + 1) if samples[step] not in "01"]
    wrong = [step for step in range(length, shifts + 1) if samples[step] != str(pattern[step - length] ^ inverted)]
    notes = []
    if unknown:
        notes.append(f"scan_out[{chain['chain']}] is {samples[unknown[0]]} after {unknown[0]} shift clocks "
                     f"({len(unknown)} unknown samples)")
    elif wrong:
        found = arrival(samples, pattern, shifts)
        if found is None:
            notes.append(f"the pattern never appears at scan_out[{chain['chain']}]")
        elif found[0] != length:
            notes.append(f"the pattern arrives after {found[0]} shift clocks, expected {length}")
        else:
            notes.append(f"the pattern arrives {'inverted' if found[1] != inverted else 'true'}, "
                         f"expected {'inverted' if inverted else 'true'}")

    # Flop k holds the bit shifted in k + 1 clocks earlier, inverted once per flop up to itself.
    bits = sum(bit << index for index, bit in enumerate(pattern[:shifts + 1]))
    expected = ["".join(str((signature >> step) & 1) for step in range(SNAPSHOTS))
                for signature in signatures(bits, shifts, length, chain["inverting"])]
    positions = {signature: position for position, signature in enumerate(expected)}
    steps = range(shifts - SNAPSHOTS + 1, shifts + 1)
    misplaced = []
    for position, name in enumerate(chain["flops"]):
        seen = "".join(flops.get((chain["chain"], position, step), "?") for step in steps)
        if seen == expected[position]:
            continue
        if seen == expected[position].translate(str.maketrans("01", "10")):
            misplaced.append(f"flop {position} {name} shows the inverse of its bits")
        elif seen in positions:
            misplaced.append(f"flop {position} {name} shows the bits of flop {positions[seen]}")
        else:
            misplaced.append(f"flop {position} {name} shows {seen}, expected {expected[position]}")
    if misplaced:
        notes.append(f"{len(misplaced)} of {length} flops differ from their place in the chain file, "
                     f"first {misplaced[0]}")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/13_final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.json")
    parser.add_argument("--kit", default=os.environ.get("KIT", "build/flow/kit/kit.tcl"))
    parser.add_argument("--out", default="build/scan_sim/run")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()

    for tool in ("tclsh", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on PATH")
    for label, path in (("netlist", args.netlist), ("chain file", args.chains), ("kit set-up", args.kit)):
        if not os.path.isfile(path):
            fail(f"no {label} {path}")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    chains = read_chains(args.chains)
    masters = check_netlist(args.netlist, chains)
    models = cell_models(kit_libraries(args.kit), masters, out, args.timeout)

    # cell models
    check = os.path.join(out, "cell_check.vvp")
    run(["iverilog", "-g2012", "-o", check, "-s", "cell_check", os.path.join(HERE, "cell_check.sv")] + models[:2],
        os.path.join(out, "cell_check_compile.log"), args.timeout)
    text = run(["vvp", "-n", check], os.path.join(out, "cell_check.log"), args.timeout, cwd=out)
    print("\n".join(line for line in text.splitlines() if line.startswith("cell check")))
    if "cell check: 0 errors" not in text:
        fail("the cell models do not match the kit's functions")

    # pattern and flop probes
    shifts = {}
    for clock in set(CLOCKS):
        shifts[clock] = max(len(chain["flops"]) for chain in chains if chain["clock"] == clock) + EXTRA_SHIFTS
    total = max(shifts.values())
    patterns = []
    for chain in chains:
        bits = make_pattern(shifts[chain["clock"]], len(chain["flops"]), chain["inverting"], chain["chain"])
        patterns.append(bits + [0] * (total + 1 - len(bits)))
    with open(os.path.join(out, "pattern.mem"), "w") as handle:
        for step in range(total + 1):
            handle.write("".join(str(patterns[index][step]) for index in reversed(range(len(chains)))) + "\n")
    with open(os.path.join(out, "flops.svh"), "w") as handle:
        for clock in sorted(shifts):
            handle.write(f"  task automatic report_{clock}_flops(input int shift);\n")
            for chain in chains:
                if chain["clock"] != clock:
                    continue
                for position, name in enumerate(chain["flops"]):
                    handle.write(f'    $display("flop %0d {chain["chain"]} {position} %b", shift, dut.\\{name} .QN);\n')
            handle.write("  endtask\n\n")

    # simulation
    simulation = os.path.join(out, "hba_scan_sim.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "hba_scan_sim", f"-I{out}",
               f"-Phba_scan_sim.CLK_SHIFTS={shifts['clk']}", f"-Phba_scan_sim.PCLK_SHIFTS={shifts['pclk']}",
               f"-Phba_scan_sim.SNAPSHOTS={SNAPSHOTS}",
               os.path.join(HERE, "hba_scan_sim.sv"), args.netlist] + models
    run(command, os.path.join(out, "compile.log"), args.timeout)
    print(f"compiled in {time.time() - started:.0f} s")
    text = run(["vvp", "-n", simulation], os.path.join(out, "simulation.log"), args.timeout, cwd=out)
    if "shift done" not in text.splitlines():
        fail("the simulation stopped before the end of the shift")

    samples = {}
    flops = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            samples[int(fields[1])] = fields[2]
        elif len(fields) == 5 and fields[0] == "flop":
            flops[(int(fields[2]), int(fields[3]), int(fields[1]))] = fields[4]
    if sorted(samples) != list(range(total + 1)):
        fail("the simulation log lacks some shift samples")

    failed = 0
    for chain in chains:
        index = chain["chain"]
        column = [samples[step][len(chains) - 1 - index] for step in range(total + 1)]
        notes = judge(chain, shifts[chain["clock"]], patterns[index], column, flops)
        verdict = "FAIL, " + "; ".join(notes) if notes else "PASS"
        print(f"chain {index} on {chain['clock']}: {len(chain['flops'])} flops, {verdict}")
        failed += bool(notes)
    print(f"{total} shift clocks in {time.time() - started:.0f} s")
    if failed:
        fail(f"{failed} of {len(chains)} chains")
    print("scan_sim: PASS")


if __name__ == "__main__":
    main()
