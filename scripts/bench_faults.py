#!/usr/bin/env python3
"""Build the cluster testbench on copies of the RTL that each hold one known fault, and check that
the run named for the fault fails with the error that it names.

The faults are listed in tests/cases/faults/faults.json. Each entry gives a file, a text that must
occur in it exactly once, the text that replaces it, the bench test to run and a part of the error
line that the test must print. A fault whose text is not found, a bench that is not built, a run
that passes, hangs or fails without that error fails the check."""

import argparse
import concurrent.futures
import hashlib
import json
import shutil
import sys
from pathlib import Path

import known_misses

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "faults" / "faults.json"
KEYS = ("name", "file", "old", "new", "test", "error")

# What the bench build reads: the sources, the bench and the macro models
COPIED = ("rtl", "tb", "models")


def inject(fault, source):
    """Copy the sources into source and put the fault in; return a reason when it cannot be put in."""
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, source / folder)
    path = source / fault["file"]
    if not path.is_file():
        return "no file %s" % fault["file"]
    text = path.read_text()
    found = text.count(fault["old"])
    if found != 1:
        return "the text to replace occurs %d times in %s" % (found, fault["file"])
    path.write_text(text.replace(fault["old"], fault["new"]))
    return None


def tree_key(fault):
    """A digest of the copied sources, the bench's file list and the fault, so that entries with one tree share a build."""
    digest = hashlib.sha256()
    for folder in COPIED:
        for path in sorted((ROOT / folder).rglob("*")):
            if path.is_file():
                digest.update(str(path.relative_to(ROOT)).encode() + b"\0" + path.read_bytes() + b"\0")
    digest.update((ROOT / "designs" / "pfd_cluster.json").read_bytes() + b"\0")
    for key in ("file", "old", "new"):
        digest.update(fault[key].encode() + b"\0")
    return digest.hexdigest()[:16]


def check(fault, out, design, period_ns, jobs):
    """Return None when the bench catches the fault as listed, else the reason it does not."""
    missing = [key for key in KEYS if not isinstance(fault.get(key), str)]
    if missing:
        return "entry without %s" % ", ".join(missing)
    work = out / tree_key(fault)
    built = work / "bench"
    done = work / "built"
    if not done.exists():
        reason = inject(fault, work / "source")
        if reason:
            return reason
        if built.exists():
            shutil.rmtree(built)
        built.mkdir(parents=True)
        try:
            if not known_misses.build(design, built, jobs, root=work / "source"):
                return "the bench was not built, log in %s" % (built / "build.log")
        except OSError as error:
            return "the bench was not built: %s" % error
        done.write_text(fault["name"] + "\n")
    outcome, lines = known_misses.run(built, fault["test"], period_ns)
    errors = [line for line in lines if line.startswith("ERROR")]
    if outcome == "pass":
        return "test %s passes with the fault" % fault["test"]
    if outcome == "broken":
        shown = [line for line in lines if line.startswith("BENCH FAIL")][:1] or lines[-1:] or ["no output"]
        return "test %s did not run to a verdict: %s" % (fault["test"], shown[0])
    if not any(fault["error"] in line for line in errors):
        first = errors[0] if errors else "no ERROR line"
        return "test %s fails, but not with the listed error (first: %s)" % (fault["test"], first)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", type=Path, default=FAULTS)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "bench_faults")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
    parser.add_argument("--workers", type=int, default=2, help="faults built side by side")
    options = parser.parse_args()

    try:
        faults = json.loads(options.faults.read_text())
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        print("bench faults: FAIL")
        return 1
    if not isinstance(faults, list) or not faults:
        print("FAIL  %s lists no fault" % options.faults)
        print("bench faults: FAIL")
        return 1
    design = json.loads((ROOT / "designs" / "pfd_cluster.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Faults on one tree share a build, so each tree's faults are checked in turn by one worker
    groups = {}
    reasons = {}
    for index, fault in enumerate(faults):
        if not isinstance(fault, dict):
            reasons[index] = "not an entry"
        elif any(not isinstance(fault.get(key), str) for key in KEYS):
            reasons[index] = check(fault, out, design, period_ns, options.jobs)
        else:
            groups.setdefault(tree_key(fault), []).append(index)

    def check_group(indices):
        return {index: check(faults[index], out, design, period_ns, options.jobs) for index in indices}

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.workers)) as pool:
        for result in pool.map(check_group, groups.values()):
            reasons.update(result)

    failed = []
    for index, fault in enumerate(faults):
        name = fault.get("name", "#%d" % index) if isinstance(fault, dict) else "#%d" % index
        reason = reasons[index]
        if reason:
            print("FAIL    %-20s %s" % (name, reason))
            failed.append(name)
        else:
            print("CAUGHT  %-20s by test %s: %s" % (name, fault["test"], fault["error"]))

    if failed:
        print("bench faults: FAIL, %d of %d not caught as listed (%s)" % (len(failed), len(faults), ", ".join(failed)))
        return 1
    print("bench faults: PASS, %d caught" % len(faults))
    return 0


if __name__ == "__main__":
    sys.exit(main())
