"""Stage margins: each stage's setup margin and worst slack beside sign-off's worst setup slack."""

import argparse
import json
import pathlib
import re
import sys

STAGES = [
    ("synthesis", "synth", "margin_ps", "01_synth"),
    ("placement", "place", "setup_margin", "08_detail_place"),
    ("clock tree", "cts", "setup_margin", "09_clock"),
    ("routing", "route", "setup_margin", "10_global_route"),
]


def fail(message):
    print(f"stage margins: {message}", file=sys.stderr)
    sys.exit(1)


def setting(setup_text, group, key):
    match = re.search(rf"^set {group}\({key}\)\s+(\S+)", setup_text, re.M)
    if not match:
        fail(f"no {group}({key}) in the block settings")
    return float(match.group(1))


def stage_slack(report):
    if not report.exists():
        fail(f"missing stage report {report}")
    match = re.search(r"^setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps \(([^)]*)\)", report.read_text(), re.M)
    if not match:
        fail(f"no setup line in {report}")
    return float(match.group(1)), match.group(3)


def signoff_setup(report_json, mode):
    if not report_json.exists():
        fail(f"missing sign-off report {report_json}")
    checks = json.loads(report_json.read_text()).get("checks", {})
    if "slack" not in checks:
        fail(f"sign-off report {report_json} has no slack check")
    slacks = {}
    for item in checks["slack"].get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and parts[0] == "setup" and parts[1] == mode:
            match = re.search(r"(-?[0-9]+(?:\.[0-9]+)?)\s*(ns|ps)", item.get("text", ""))
            if not match:
                fail(f"unparsed slack item {item}")
            value = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
            slacks[parts[2]] = value
    if not slacks:
        fail(f"no setup/{mode}/CORNER items in {report_json}")
    corner = min(slacks, key=slacks.get)
    return slacks[corner], corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", default="flow/hba/setup.tcl")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    setup_text = pathlib.Path(args.setup).read_text()
    final, corner = signoff_setup(pathlib.Path(args.signoff), args.mode)
    print(f"sign-off setup WNS {final:.1f} ps ({args.mode}, {corner})")
    print()
    print(f"{'stage':<12} {'report':<18} {'margin':>7} {'WNS':>7} {'loss':>7} {'margin-loss':>11}  result")
    misses = 0
    for label, group, key, report in STAGES:
        margin = setting(setup_text, group, key)
        slack, parasitics = stage_slack(pathlib.Path(args.build) / f"{report}.rpt")
        loss = slack - final
        spare = margin - loss
        ok = 0 <= spare <= 25
        misses += not ok
        print(f"{label:<12} {report:<18} {margin:7.1f} {slack:7.1f} {loss:7.1f} {spare:11.1f}  "
              f"{'met' if ok else 'missed'} ({parasitics})")
    print()
    print(f"{misses} of {len(STAGES)} stages outside a margin that covers the loss by 0 to 25 ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
