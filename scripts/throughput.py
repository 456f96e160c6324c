#!/usr/bin/env python3
"""Throughput and window holds at each legal window depth over several seeds, from the bench's uniform run
(hosts at every index) or its workload run (hot, warm and cold hosts, a new draw of them for each seed)."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEPTH = re.compile(r"(parameter int WINDOW_DEPTH = )\d+")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split("\0") if name]


def make_tree(folder, depth, test, seeds):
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
    design["bench"]["plusargs"] = [f"+test={test} +seed={seed}" for seed in seeds]
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def run_depth(build, depth, test, seeds, jobs):
    folder = build / f"depth{depth}"
    tree = folder / "tree"
    make_tree(tree, depth, test, seeds)
    out = folder / "signoff"
    command = ["signoff", "run", "signoff/hba.toml", "--only", "bench", "-j", str(jobs), "--out", str(out)]
    with open(folder / "signoff.log", "w") as log:
        subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)

    report = json.loads((out / "report.json").read_text())
    items = report["checks"]["bench"]["items"]
    runs = {item["name"]: item["status"] for item in items if item["name"].startswith("run/")}
    rows = []
    for seed in seeds:
        name = f"test={test},seed={seed}"
        log = out / "bench" / f"run.{name}.log"
        figures = dict(FIGURE.findall(log.read_text(errors="replace"))) if log.exists() else {}
        rows.append({
            "seed": seed,
            "passed": runs.get(f"run/{name}") == "pass",
            "rate": float(figures[f"{test}_updates_per_us"]) if f"{test}_updates_per_us" in figures else None,
            "holds": int(figures[f"{test}_window_holds"]) if f"{test}_window_holds" in figures else None,
            "report_holds": figures.get(f"{test}_report_holds", "-"),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "throughput"))
    parser.add_argument("--depths", default="3,4,5,6")
    parser.add_argument("--seeds", default="1,2,3,4", help="a list such as 1,2,3 or a range such as 1-36")
    parser.add_argument("--test", choices=["uniform", "workload"], default="uniform")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    depths = [int(value) for value in arguments.depths.split(",")]
    if "-" in arguments.seeds:
        first, last = (int(value) for value in arguments.seeds.split("-"))
        seeds = list(range(first, last + 1))
    else:
        seeds = [int(value) for value in arguments.seeds.split(",")]

    results = {depth: run_depth(build, depth, arguments.test, seeds, arguments.jobs) for depth in depths}

    lines = ["depth  seed  passed  updates/us  window holds  report holds"]
    for depth, rows in results.items():
        for row in rows:
            rate = f"{row['rate']:.2f}" if row["rate"] is not None else "-"
            holds = str(row["holds"]) if row["holds"] is not None else "-"
            lines.append(f"{depth:>5}  {row['seed']:>4}  {'yes' if row['passed'] else 'no':>6}  {rate:>10}  {holds:>12}  {row['report_holds']:>12}")
    lines.append("")
    lines.append("depth  runs  updates/us min  max      mean     window holds min  max  mean")
    failed = False
    for depth, rows in results.items():
        rates = [row["rate"] for row in rows if row["rate"] is not None]
        holds = [row["holds"] for row in rows if row["holds"] is not None]
        failed |= not all(row["passed"] for row in rows)
        if len(rates) == len(rows) and len(holds) == len(rows):
            lines.append(f"{depth:>5}  {len(rows):>4}  {min(rates):>14.2f}  {max(rates):<7.2f}  "
                         f"{sum(rates) / len(rates):<7.2f}  {min(holds):>16}  {max(holds):>3}  {sum(holds) / len(holds):.1f}")
        else:
            failed = True
            lines.append(f"{depth:>5}  figures missing from {len(rows) - min(len(rates), len(holds))} of {len(rows)} runs")
    table = "\n".join(lines)
    print(table)
    (build / f"{arguments.test}.txt").write_text(table + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
