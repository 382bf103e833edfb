#!/usr/bin/env python3
"""Build the cluster testbench and the lane testbench in Verilator, run the tests that signoff does
not run, and hold their results to the known misses listed in signoff/pending under bench/TEST."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import lane_bench

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "pfd_cluster.json"
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram_256x128.sv", "models/fakeram_256x64.sv",
          "models/ICGx1_ASAP7_75t_R.sv"]

# Bench tests outside the signoff runs, so that a known miss hides no other failure. A name
# lane_WORDN_... is a lane case, run on the lane testbench built at HEADER_SLOTS = N.
TESTS = ["front_levels", "nested_frames", "nested_records", "nested_chunks"]
TESTS += ["lane_nested%d_%s" % (slots, kind) for slots in (1, 2, 3) for kind in ("frames", "records", "chunks")]
LANE_TEST = re.compile(r"lane_[a-z]+([123])_")

# The first number of a row is the figure listed for its miss
NUMBER = re.compile(r"\d[\d,]*(\.\d+)?")

# signoff reads the rows keyed NAME:CHECK and leaves the project's own to us
PREFIX = "bench/"


def read_pending(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if not key.startswith(PREFIX):
            continue
        if not reason.strip():
            raise ValueError("%s line %d: %s has no figure or reason" % (path, number, key))
        rows[key[len(PREFIX):]] = reason.strip()
    return rows


def build(design, work, jobs, root=ROOT):
    """Build the bench from the sources under root, which is the project or a copy of it."""
    files = []
    for pattern in design["files"] + design["bench"]["files"]:
        matches = sorted(str(path.relative_to(root)) for path in root.glob(pattern))
        if not matches:
            raise FileNotFoundError("no file matches %s" % pattern)
        files += [name for name in matches if name not in files]
    # The tests are short, so the C++ is compiled without optimization to keep the build short
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--top-module", design["bench"]["top"], "-Mdir", str(work), "-o", "sim",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command += files + MODELS
    result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    return result.returncode == 0 and (work / "sim").exists()


def listed_figure(reason):
    match = NUMBER.search(reason)
    return float(match.group(0).replace(",", "")) if match else None


def run(work, test, period_ns):
    """Return pass, fail or broken, with the bench's own lines."""
    command = [str(work / "sim"), "+test=" + test, "+period_ns=%g" % period_ns]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=120)
    except subprocess.TimeoutExpired:
        return "broken", ["no end after 120 s"]
    (work / (test + ".log")).write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if any("unknown test" in line for line in lines):
        return "broken", lines
    if lines and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines):
        return "pass", lines
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail", lines
    return "broken", lines


def run_lane(work, test, slots):
    """The same for a lane case."""
    if not (ROOT / "tests" / "cases" / test).is_dir():
        return "broken", ["no case tests/cases/%s" % test]
    try:
        passed, lines = lane_bench.run(slots, work, test)
    except subprocess.TimeoutExpired:
        return "broken", ["no end after 120 s"]
    if passed:
        return "pass", lines
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail", lines
    return "broken", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "known_misses")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--test", nargs="+", help="run these tests instead of the usual ones")
    options = parser.parse_args()

    try:
        rows = read_pending(options.pending)
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        print("known misses: FAIL")
        return 1

    # Every listed test runs, so that a row cannot outlive its miss
    tests = options.test or TESTS + sorted(name for name in rows if name not in TESTS)
    if not tests:
        print("known misses: PASS, no test listed")
        return 0
    design = json.loads(DESIGN.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    options.out.mkdir(parents=True, exist_ok=True)

    # The cluster bench, and the lane bench at each HEADER_SLOTS that a lane case needs
    lane_slots = {test: int(LANE_TEST.match(test).group(1)) for test in tests if LANE_TEST.match(test)}
    works = {None: options.out}
    works.update({slots: options.out / ("lane_slots%d" % slots) for slots in sorted(set(lane_slots.values()))})
    built = {}
    for slots, work in works.items():
        work.mkdir(parents=True, exist_ok=True)
        try:
            if slots is None:
                built[slots] = build(design, work, options.jobs)
            else:
                built[slots] = lane_bench.build(slots, work, options.jobs)[0]
        except OSError as error:
            print("FAIL  %s" % error)
            built[slots] = False
        if not built[slots]:
            print("FAIL  the bench was not built, log in %s" % (work / "build.log"))
            print("known misses: FAIL")
            return 1

    failed = []
    listed = 0
    for test in tests:
        if test in lane_slots:
            outcome, lines = run_lane(works[lane_slots[test]], test, lane_slots[test])
        else:
            outcome, lines = run(options.out, test, period_ns)
        values = [line.split() for line in lines if line.startswith("FIGURE ")]
        figures = "; ".join(" ".join(value[1:]) for value in values)
        errors = [line for line in lines if line.startswith("ERROR")][:3]
        if outcome == "fail" and test in rows:
            # A listed miss must give its figure, and no worse than the row's
            measured = float(values[0][2]) if values and len(values[0]) > 2 else None
            limit = listed_figure(rows[test])
            if measured is None or limit is None:
                outcome = "broken"
                lines.append("no figure to hold to the row")
            elif measured > limit:
                print("FAIL  %-20s %s, worse than the row's %g: %s" % (test, figures, limit, rows[test]))
                failed.append(test)
                continue
            elif measured < limit:
                figures += ", better than the row's %g, so its figures need updating" % limit
        if outcome == "broken":
            shown = [line for line in lines if line.startswith("BENCH FAIL")][:1] or lines[-1:] or ["no output"]
            print("FAIL  %-20s did not run to a verdict: %s" % (test, shown[0]))
            failed.append(test)
        elif outcome == "fail" and test in rows:
            print("MISS  %-20s %s (listed: %s)" % (test, figures, rows[test]))
            listed += 1
        elif outcome == "fail":
            print("FAIL  %-20s fails and has no row %s%s in %s: %s" % (test, PREFIX, test, options.pending, figures))
            for line in errors:
                print("      " + line)
            failed.append(test)
        elif test in rows:
            print("FAIL  %-20s passes (%s): met, remove the row" % (test, figures))
            failed.append(test)
        else:
            print("PASS  %-20s %s" % (test, figures))

    if failed:
        print("known misses: FAIL, %d of %d tests (%s)" % (len(failed), len(tests), ", ".join(failed)))
        return 1
    print("known misses: PASS, %d run, %d listed as missed" % (len(tests), listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
