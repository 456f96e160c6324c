#!/usr/bin/env python3
"""Replay testbench traces through the reference model and compare the reports."""

import argparse
import bisect
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hba  # noqa: E402

BUILD = ROOT / "build" / "model"

TRACE = re.compile(r"TRACE\s+(UPD|RPT|CFG|RESET)\s+(\S+)\s+(\S+)")


class Mismatch(Exception):
    def __init__(self, message, event, indices):
        super().__init__(message)
        self.event = event
        self.indices = set(indices)


def parse_number(text):
    text = text.strip()
    if text.lower().startswith(("0x", "'h")):
        return int(text[2:].replace("_", ""), 16)
    if re.fullmatch(r"[0-9]+", text):
        return int(text)
    return int(text.replace("_", ""), 16)


def parse_trace(lines):
    events = []
    for number, line in enumerate(lines, 1):
        found = TRACE.search(line)
        if not found:
            continue
        kind, first, second = found.groups()
        if kind in ("UPD", "RPT"):
            events.append((kind, number, int(first), int(second, 16)))
        elif kind == "CFG":
            events.append((kind, number, parse_number(first), parse_number(second)))
        else:
            events.append((kind, number, first, int(second)))
    return events


def describe(word):
    return " ".join(f"{name}={value:#x}" for name, value in hba.unpack_report(word).items())


def difference(expected, observed):
    wanted = hba.unpack_report(expected)
    seen = hba.unpack_report(observed)
    return ", ".join(
        f"{name} expected {wanted[name]:#x} observed {seen[name]:#x}"
        for name in wanted if wanted[name] != seen[name]
    )


def report_index(word):
    return hba.host_index(hba.unpack_report(word)["address"])


class Checker:
    """Feeds one trace to the model and matches the model's reports with the observed ones.

    Sweep visits are placed by search. A visit matters only at an index that holds a host of an older
    epoch, and only relative to the next update at that index: before it, the visit reports the old host
    and the update finds the entry empty, after it, the update reports the old host and the visit finds
    nothing. Outcomes stay within one index, so when a report differs we go back to the last choice made
    for the index involved and take the other side. A visit that makes no report has the same outcome on
    either side and is taken whenever it is reached.
    """

    def __init__(self, events):
        self.events = events
        self.segments = [[]]
        self.segment_end = []
        self.updates_at = {}
        for position, event in enumerate(events):
            if event[0] == "RESET" and event[2] == "core" and event[3] == 1:
                self.segments.append([])
                self.segment_end.append(position)
            elif event[0] == "RPT":
                self.segments[-1].append(event)
            elif event[0] == "UPD":
                index = hba.host_index(hba.unpack_update(event[3])["src_addr"])
                self.updates_at.setdefault(index, []).append(position)
        self.segment_end.append(len(events))
        self.model = hba.Slice()
        self.event = 0
        self.segment = 0
        self.position = 0
        self.base = 0
        self.missing = []
        self.deferred = frozenset()
        self.in_reset = False
        self.sweep_cycle = None
        self.updates = 0
        self.reports = 0
        self.sweep_reports = 0
        self.skipped = 0
        self.withdrawn = 0
        self.choices = []
        self.backtracks = 0
        self.current_update_index = None
        self.work = 0
        self.early = frozenset()
        self.apb_reset_seen = False
        self.work_limit = 20 * len(events) + 10000
        self.gave_up = False

    # search state

    FIELDS = ("event", "segment", "position", "base", "deferred", "in_reset", "sweep_cycle", "updates",
              "reports", "sweep_reports", "skipped", "withdrawn", "early", "apb_reset_seen")

    def save(self):
        return ({name: getattr(self, name) for name in self.FIELDS}, list(self.missing), self.model.snapshot())

    def load(self, saved):
        values, missing, model = saved
        for name, value in values.items():
            setattr(self, name, value)
        self.missing = list(missing)
        self.model.restore(model)

    def backtrack(self, error):
        """Return to the latest choice for an index that the difference involves. A deferred visit holds
        back every later visit, so the deferred indices count as involved."""
        if self.work > self.work_limit:
            self.gave_up = True
            return False
        involved = error.indices | self.deferred
        for number in range(len(self.choices) - 1, -1, -1):
            saved, index = self.choices[number]
            if index in involved:
                del self.choices[number:]
                self.load(saved)
                self.deferred = self.deferred | {index}
                self.backtracks += 1
                return True
        return False

    # observed reports of the current segment

    def observed(self, offset=0):
        reports = self.segments[self.segment]
        if self.position + offset < len(reports):
            return reports[self.position + offset]
        return None

    def hint(self, seen):
        stale = self.model.next_stale()
        if stale is not None and self.model.preview_visit(stale) == seen[3] and not self.visit_allowed(stale):
            return (
                f"\n  it matches the sweep visit of index {stale:#x}, but the sweep bound allows that report from "
                f"cycle {self.sweep_cycle + stale + 2} on"
            )
        return ""

    def take(self, report, context):
        """Match one model report with the next observed one."""
        seen = self.observed()
        if seen is None:
            self.missing.append((report, context))
            self.position += 1
            return
        if seen[3] != report.word:
            raise Mismatch(
                f"report {self.position + 1} of segment {self.segment} (trace line {seen[1]}, cycle {seen[2]}) "
                f"after {context}: {difference(report.word, seen[3])}\n"
                f"  expected {describe(report.word)}\n  observed {describe(seen[3])}{self.hint(seen)}",
                self.event, {report.index, report_index(seen[3])},
            )
        if report.origin == "sweep":
            if not self.visit_allowed(report.index):
                raise Mismatch(
                    f"sweep report of index {report.index:#x} taken at cycle {seen[2]} (trace line {seen[1]}), "
                    f"before cycle {self.sweep_cycle + report.index + 2}, the earliest that the sweep bound allows",
                    self.event, {report.index},
                )
            self.sweep_reports += 1
        self.position += 1
        self.reports += 1

    def collect(self, context):
        """Match every model report made since the last call."""
        while self.base < len(self.model.reports):
            self.take(self.model.reports[self.base], context)
            self.base += 1

    # sweep placement

    def visit_allowed(self, index, offset=0):
        seen = self.observed(offset)
        return seen is not None and seen[2] >= self.sweep_cycle + index + 2

    def updated_later(self, index):
        """Whether an update at the index follows in this segment."""
        later = self.updates_at.get(index, [])
        number = bisect.bisect_right(later, self.event)
        return number < len(later) and later[number] < self.segment_end[self.segment]

    def sweep_ahead(self):
        """Take the sweep visits whose reports come next."""
        model = self.model
        while True:
            stale = model.next_stale()
            if stale is None or stale in self.deferred:
                return
            word = model.preview_visit(stale)
            if word is None:
                model.visit_through(stale)
                continue
            seen = self.observed()
            if seen is None or seen[3] != word or not self.visit_allowed(stale):
                return
            if self.updated_later(stale) or self.current_update_index == stale:
                self.choices.append((self.save(), stale))
            model.visit_through(stale)
            self.collect(f"sweep visit of index {stale:#x}")

    # events

    def step(self):
        kind, line, first, second = self.events[self.event]
        model = self.model
        self.current_update_index = None
        if kind == "UPD":
            if self.in_reset:
                self.skipped += 1
                return
            address = hba.unpack_update(second)["src_addr"]
            if not model.registers[hba.REG_CTRL] & 1 and not self.apb_reset_seen:
                self.enable_early()
            routed = hba.host_slice(address) == model.settings.slice
            index = hba.host_index(address) if routed else None
            self.current_update_index = index
            context = f"update at trace line {line} (cycle {first}, source {address:#010x})"
            self.sweep_ahead()
            self.updates += 1
            before = model.sweep_count
            model.update(second)
            if model.sweep_count != before:
                self.sweep_cycle = first
            if index in self.deferred:
                self.deferred = self.deferred - {index}
            self.collect(context)
        elif kind == "CFG":
            if self.event not in self.early:
                self.write(self.event)
        elif kind == "RESET" and first == "core":
            if second == 0:
                self.in_reset = True
            else:
                self.end_segment(last=False)
                model.core_reset()
                self.segment += 1
                self.position = 0
                self.base = 0
                self.missing = []
                self.deferred = frozenset()
                self.in_reset = False
                self.apb_reset_seen = False
        elif kind == "RESET" and first == "apb":
            if second == 0:
                model.apb_reset()
                self.apb_reset_seen = True

    def write(self, position):
        _, line, offset, value = self.events[position]
        model = self.model
        if offset in hba.WRITABLE and not model.registers[hba.REG_CTRL] & 1:
            self.sweep_ahead()
            self.deferred = frozenset()
            model.finish_sweep()
            self.collect(f"end of sweep before write at trace line {line}")
        model.write(offset, value)
        self.apb_reset_seen = False

    def enable_early(self):
        """Apply the coming write that sets ENABLE. The bench prints a write when its acknowledge returns,
        and updates can be taken between the write reaching the core and that line. After an APB reset
        and before any write, an update is one that was taken before the reset crossed, so it is left
        alone."""
        for position in range(self.event + 1, len(self.events)):
            kind, _, offset, value = self.events[position]
            if kind == "RESET":
                return
            if kind == "CFG":
                if offset == hba.REG_CTRL and value & 1 and position not in self.early:
                    self.write(position)
                    self.early = self.early | {position}
                return

    def end_segment(self, last):
        self.sweep_ahead()
        left = len(self.segments[self.segment]) - self.position
        if left > 0:
            seen = self.observed()
            stale = self.model.next_stale()
            word = self.model.preview_visit(stale) if stale is not None else None
            if word is not None and word != seen[3]:
                raise Mismatch(
                    f"report {self.position + 1} of segment {self.segment} (trace line {seen[1]}, cycle {seen[2]}) "
                    f"at the end of the segment, where the sweep visit of index {stale:#x} comes next: "
                    f"{difference(word, seen[3])}\n  expected {describe(word)}\n  observed {describe(seen[3])}",
                    self.event, {stale, report_index(seen[3])},
                )
            raise Mismatch(
                f"observed report at trace line {seen[1]} (cycle {seen[2]}) that the model does not make "
                f"(segment {self.segment})\n  observed {describe(seen[3])}{self.hint(seen)}",
                self.event, {report_index(seen[3])},
            )
        if self.missing and last:
            report, context = self.missing[0]
            raise Mismatch(
                f"the trace ends with {len(self.missing)} model reports not observed, the first after {context}\n"
                f"  expected {describe(report.word)}",
                self.event, {report.index},
            )
        self.withdrawn += len(self.missing)

    def run(self):
        first_error = None
        while True:
            try:
                while self.event < len(self.events):
                    self.step()
                    self.event += 1
                    self.work += 1
                self.current_update_index = None
                self.end_segment(last=True)
                return
            except Mismatch as error:
                # The difference reached with the most reports matched is the one to show.
                error.progress = (self.segment, self.position)
                if first_error is None or error.progress > first_error.progress:
                    first_error = error
                if not self.backtrack(error):
                    if self.gave_up:
                        first_error.args = (f"{first_error.args[0]}\n  (the search for sweep positions stopped after "
                                            f"{self.backtracks} revisions)",)
                    raise first_error

    def notes(self):
        notes = []
        if self.withdrawn:
            notes.append(f"{self.withdrawn} model reports withdrawn by core resets")
        if self.skipped:
            notes.append(f"{self.skipped} updates accepted during a core reset were left out")
        if self.model.next_stale() is not None:
            notes.append("trace ends while the sweep still has hosts of an older epoch to visit")
        if self.backtracks:
            notes.append(f"{self.backtracks} sweep placements revised")
        return notes


def check_lines(lines, name):
    """Check one run's output. Returns (passed, message)."""
    events = parse_trace(lines)
    if not any(event[0] == "UPD" for event in events):
        return False, f"MODEL FAIL {name}: no TRACE UPD lines, nothing to compare"
    checker = Checker(events)
    try:
        checker.run()
    except Mismatch as error:
        return False, f"MODEL FAIL {name}: first difference: {error}"
    notes = "".join(f"\n  note: {note}" for note in checker.notes())
    return True, (
        f"MODEL PASS {name}: {checker.updates} updates, {checker.reports} reports "
        f"({checker.sweep_reports} from sweeps) matched{notes}"
    )


def design():
    path = ROOT / "design.json"
    return json.loads(path.read_text()) if path.exists() else {}


def packages_first(paths):
    return sorted(paths, key=lambda path: (not path.endswith("_pkg.sv"), path))


def bench_runs(bench):
    """The runs that design.json names, else the tests that the bench dispatches on."""
    if bench.get("plusargs"):
        return list(bench["plusargs"])
    text = (ROOT / "tb" / "hba_tb.sv").read_text()
    return [f"+test={name}" for name in re.findall(r'^\s*"(\w+)":\s*test_\w+\(\);', text, re.M)]


# The kit models its clock gate only with primitives and timing checks, so the bench gets a plain one.
CLOCK_GATE = """module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(sources):
    text = "".join((ROOT / path).read_text(errors="replace") for path in sources)
    if "ICGx1_ASAP7_75t_L" not in text or "module ICGx1_ASAP7_75t_L" in text:
        return []
    path = BUILD / "cells.sv"
    BUILD.mkdir(parents=True, exist_ok=True)
    path.write_text(CLOCK_GATE)
    return [str(path)]


def build(settings, bench):
    if bench.get("files"):
        sources = list(settings.get("files") or []) + list(bench["files"])
        includes = list(settings.get("inc") or []) + list(bench.get("inc") or [])
    else:
        sources = packages_first(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
        sources += packages_first(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv"))
        includes = ["tb"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
    sources += [path for path in models if path not in sources]
    sources += cell_models(sources)
    top = bench.get("top") or "hba_tb"
    # Verilator puts most of the bench into one C++ file of about 30 MB. At the default optimization it
    # takes over 20 minutes to compile on one thread and at -O0 under two, while each run stays a few seconds.
    command = [
        "verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "--top-module", top,
        "-Mdir", str(BUILD / "obj"), "-o", top, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ]
    command += ["--timescale", bench.get("timescale") or "1ns/1ps"]
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    command += [f"+define+{name}" for name in defines]
    command += [f"-I{path}" for path in includes] + sources
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"MODEL FAIL: the bench does not build, see {BUILD / 'build.log'}")
    return BUILD / "obj" / top


def run_bench(binary, plusargs, period):
    name = re.sub(r"[^A-Za-z0-9_.=,-]", "", plusargs.replace(" ", ",").replace("+", ""))
    log = BUILD / "logs" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(binary)] + shlex.split(plusargs) + ["+trace", f"+period_ns={period}"]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return name, log, code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", default=[], help="check an existing bench log")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run, e.g. '+test=workload'")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench binary under build/model")
    parser.add_argument("--period", default="1.0", help="clk period in ns")
    arguments = parser.parse_args()

    checks = []
    for path in arguments.log:
        checks.append((Path(path).name, Path(path), 0))
    if not arguments.log:
        settings = design()
        bench = settings.get("bench") or {}
        runs = arguments.run or bench_runs(bench)
        if not runs:
            raise SystemExit("MODEL FAIL: no runs given, and neither design.json nor the bench names any")
        if arguments.no_build:
            binary = BUILD / "obj" / (bench.get("top") or "hba_tb")
        else:
            binary = build(settings, bench)
        for plusargs in runs:
            checks.append(run_bench(binary, plusargs, arguments.period))

    failed = 0
    for name, log, code in checks:
        lines = log.read_text(errors="replace").splitlines()
        passed, message = check_lines(lines, name)
        if code != 0:
            message += f"\n  note: the bench exited with {code}"
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        if not verdicts or verdicts[-1] != "BENCH PASS":
            message += f"\n  note: the bench's own verdict is {verdicts[-1] if verdicts else 'missing'}"
        print(message, flush=True)
        failed += not passed
    print(f"model check: {len(checks) - failed} of {len(checks)} runs match")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
