#!/usr/bin/env python3
"""Build tb/pfd_lane_tb.sv in Verilator at each HEADER_SLOTS and run the lane cases on it."""

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl/pfd_pkg.sv", "rtl/pfd_clock_gate.sv", "rtl/pfd_sram_256x128.sv", "rtl/pfd_sram_256x64.sv"]
MODELS = ["models/fakeram_256x128.sv", "models/fakeram_256x64.sv", "models/ICGx1_ASAP7_75t_R.sv"]
BENCH = "tb/pfd_lane_tb.sv"
CASES = ["lane_ports", "lane_lengths", "lane_errors", "lane_cuts", "lane_packing", "lane_mix", "lane_latency",
         "lane_front"]
SHOWN_ERRORS = 6


def rate_cases(slots):
    names = ["lane_rate%d" % slots, "lane_rate%d_shift" % slots, "lane_rate%d_nested" % slots,
             "lane_rate%d_chunked" % slots]
    return [name for name in names if (ROOT / "tests" / "cases" / name).is_dir()]


def build(slots, work, jobs):
    sources = SOURCES + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("pfd_lane*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs), "--top-module", "pfd_lane_tb",
               "-GHEADER_SLOTS=%d" % slots, "-Mdir", str(work), "-o", "sim"] + sources + MODELS + [BENCH]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    notes = [line for line in result.stdout.splitlines() if line.startswith("%Warning") and "port connection" in line]
    return result.returncode == 0 and (work / "sim").exists(), notes


def run(slots, work, name):
    result = subprocess.run([str(work / "sim"), "+case=" + name], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=120)
    (work / (name + ".log")).write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, nargs="+", default=[2, 3], choices=[1, 2, 3])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "lane_bench")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs in all")
    parser.add_argument("--case", nargs="+", help="run only these cases")
    options = parser.parse_args()

    works = {slots: options.out / ("slots%d" % slots) for slots in options.slots}
    for work in works.values():
        work.mkdir(parents=True, exist_ok=True)

    # Builds side by side, sharing the compile jobs
    workers = max(1, min(len(works), options.jobs))
    per_build = max(1, options.jobs // workers)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        builds = dict(zip(works, pool.map(lambda slots: build(slots, works[slots], per_build), works)))

    failed = []
    total = 0
    for slots, work in works.items():
        built, notes = builds[slots]
        for note in notes:
            print("HEADER_SLOTS %d: %s" % (slots, note))
        if not built:
            print("FAIL  HEADER_SLOTS %d: Verilator stopped, log in %s" % (slots, work / "build.log"))
            failed.append("build at %d" % slots)
            continue
        for name in options.case or CASES + rate_cases(slots):
            total += 1
            passed, lines = run(slots, work, name)
            figures = [line.split(" ", 2)[2] for line in lines if line.startswith("FIGURE ")]
            print("%s  HEADER_SLOTS %d  %-18s %s" % ("PASS" if passed else "FAIL", slots, name, "; ".join(figures)))
            if not passed:
                failed.append("%s at %d" % (name, slots))
                shown = [line for line in lines if line.startswith("ERROR")][:SHOWN_ERRORS]
                shown += [line for line in lines if line.startswith("flow ")]
                for line in shown + [line for line in lines if line.startswith("BENCH FAIL")][-1:]:
                    print("      " + line)

    if failed:
        print("lane bench: FAIL, %d of %d runs failed (%s)" % (len(failed), total, ", ".join(failed)))
        return 1
    print("lane bench: PASS, %d runs at HEADER_SLOTS %s" % (total, " and ".join(str(s) for s in options.slots)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
