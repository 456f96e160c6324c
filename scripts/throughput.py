#!/usr/bin/env python3
"""Uniform-host throughput and window holds at each legal window depth, from the bench's uniform run."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEPTH = re.compile(r"(parameter int WINDOW_DEPTH = )\d+")
FIGURE = re.compile(r"^FIGURE (uniform_updates_per_us|uniform_window_holds) (\S+)$", re.M)


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split("\0") if name]


def make_tree(folder, depth, seeds):
    """A copy of the checkout whose only changes are the default depth and the bench's runs."""
    if folder.exists():
        shutil.rmtree(folder)
    for name in tracked_files():
        source = ROOT / name
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(source.read_bytes())

    top = folder / "rtl" / "hba.sv"
    text, count = DEPTH.subn(rf"\g<1>{depth}", top.read_text())
    if count != 1:
        raise SystemExit(f"{top}: expected one WINDOW_DEPTH default, found {count}")
    top.write_text(text)

    design = json.loads((folder / "design.json").read_text())
    design["bench"]["plusargs"] = [f"+test=uniform +seed={seed}" for seed in seeds]
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def run_depth(build, depth, seeds):
    folder = build / f"depth{depth}"
    tree = folder / "tree"
    make_tree(tree, depth, seeds)
    out = folder / "signoff"
    command = ["signoff", "run", "signoff/hba.toml", "--only", "bench", "-j", "2", "--out", str(out)]
    with open(folder / "signoff.log", "w") as log:
        subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)

    report = json.loads((out / "report.json").read_text())
    items = report["checks"]["bench"]["items"]
    runs = {item["name"]: item["status"] for item in items if item["name"].startswith("run/")}
    rows = []
    for seed in seeds:
        name = f"test=uniform,seed={seed}"
        log = out / "bench" / f"run.{name}.log"
        figures = dict(FIGURE.findall(log.read_text(errors="replace"))) if log.exists() else {}
        rows.append({
            "seed": seed,
            "passed": runs.get(f"run/{name}") == "pass",
            "rate": float(figures["uniform_updates_per_us"]) if "uniform_updates_per_us" in figures else None,
            "holds": int(figures["uniform_window_holds"]) if "uniform_window_holds" in figures else None,
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "throughput"))
    parser.add_argument("--depths", default="3,4,5,6")
    parser.add_argument("--seeds", default="1,2,3,4")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    depths = [int(value) for value in arguments.depths.split(",")]
    seeds = [int(value) for value in arguments.seeds.split(",")]

    results = {depth: run_depth(build, depth, seeds) for depth in depths}

    lines = ["depth  seed  passed  updates/us  window holds"]
    for depth, rows in results.items():
        for row in rows:
            rate = f"{row['rate']:.2f}" if row["rate"] is not None else "-"
            holds = str(row["holds"]) if row["holds"] is not None else "-"
            lines.append(f"{depth:>5}  {row['seed']:>4}  {'yes' if row['passed'] else 'no':>6}  {rate:>10}  {holds:>12}")
    lines.append("")
    lines.append("depth  updates/us min  max      window holds min  max")
    failed = False
    for depth, rows in results.items():
        rates = [row["rate"] for row in rows if row["rate"] is not None]
        holds = [row["holds"] for row in rows if row["holds"] is not None]
        failed |= not all(row["passed"] for row in rows)
        if rates and holds:
            lines.append(f"{depth:>5}  {min(rates):>14.2f}  {max(rates):<7.2f}  {min(holds):>16}  {max(holds)}")
        else:
            lines.append(f"{depth:>5}  no figures")
    table = "\n".join(lines)
    print(table)
    (build / "throughput.txt").write_text(table + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
