#!/usr/bin/env python3
"""Static IR drop across the hierarchy: the top's drop at each partition's supply pins plus the partition's own, per rail."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0
PARTITIONS = {"u_lane0": "pfd_lane", "u_lane1": "pfd_lane", "u_lane2": "pfd_lane", "u_lane3": "pfd_lane",
              "u_extractor": "pfd_extractor"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, good, text):
        print(f"{'PASS' if good else 'FAIL'} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def own_drops(path):
    """Each rail's drop in percent from a level's report.json, as its ir check judged it."""
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check (was the run whole?)")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"the ir check in {path} measured no rail ({check.get('status')}: "
                         f"{'; '.join(i.get('text', '') for i in check.get('items', []))[:200]})")
    return drops


def read_voltages(path):
    with open(path) as stream:
        rows = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in csv.DictReader(stream)]
    if not rows:
        raise ValueError("no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff",
                        help="folder of the signoff runs, one subfolder a level (default build/signoff)")
    options = parser.parse_args()
    report = Report()

    # Partitions' own drops
    own = {}
    for level in sorted(set(PARTITIONS.values())):
        path = options.signoff / level / "report.json"
        try:
            own[level] = own_drops(path)
            print(f"read {path}: " + ", ".join(f"{rail} {pct:.3g}%" for rail, pct in sorted(own[level].items())))
        except (OSError, ValueError) as error:
            report.item(False, f"{level}: no own drop, since {error}. A routed run of the level must come first.")
    if report.failed:
        return report.close()

    # Top's drop at the partitions' pins
    folder = options.signoff / "pfd_cluster" / "ir"
    rails = sorted(set().union(*(drops.keys() for drops in own.values())))
    voltages = {}
    for rail in rails:
        path = folder / f"{rail}.voltage.csv"
        try:
            voltages[rail] = read_voltages(path)
        except (OSError, ValueError, KeyError) as error:
            report.item(False, f"{rail}: no voltages of the top at {path} ({error}). A routed run of pfd_cluster must come first.")
    if report.failed:
        return report.close()

    # The feed points sit at the nominal voltage: the supply on a power rail, zero on a ground rail.
    supply = max(voltage for rows in voltages.values() for _, voltage in rows)
    for rail, rows in voltages.items():
        power = max(voltage for _, voltage in rows) > supply / 2
        nominal = supply if power else min(voltage for _, voltage in rows)
        at_pins = {}
        for instance, voltage in rows:
            if instance in PARTITIONS:
                at_pins[instance] = max(at_pins.get(instance, 0.0), abs(nominal - voltage))
        print(f"read {folder / (rail + '.voltage.csv')}: {'power' if power else 'ground'} rail of {supply:.4g} V, "
              f"pins of {len(at_pins)} of {len(PARTITIONS)} partition instances")
        for instance, level in PARTITIONS.items():
            if instance not in at_pins:
                report.item(False, f"{instance} {rail}: the top's voltages have no pin of {instance}")
                continue
            if rail not in own[level]:
                report.item(False, f"{instance} {rail}: {level} reports no drop on {rail}")
                continue
            top_pct = 100 * at_pins[instance] / supply
            total = top_pct + own[level][rail]
            report.item(total <= LIMIT_PCT,
                        f"{instance} {rail}: {top_pct:.3f}% at its pins + {own[level][rail]:.3f}% inside = "
                        f"{total:.3f}% (at most {LIMIT_PCT:g}%)")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
