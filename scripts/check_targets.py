#!/usr/bin/env python3
"""Targets of the specification that signoff does not measure: Vt mix, partition utilization, channels and clock balance."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
LEVELS = ["pfd_lane", "pfd_extractor", "pfd_cluster"]
CHECKS = ["slvt", "utilization", "channels", "clock"]
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]

SLVT_LIMIT_PCT = 32.0
UTILIZATION_TARGET_PCT = {"pfd_lane": 52.0, "pfd_extractor": 44.0}
UTILIZATION_TOLERANCE_PCT = 2.0
REVISION_2_LIMIT_PCT = 48.0
STRIP_SHARE = 0.04
PLAN_DIE_HEIGHT_UM = 270.0
CHANNEL_LIMIT_UM = 12.0
PARTITION_MASTERS = {"pfd_lane", "pfd_extractor"}
PERIOD_PS = 1250.0

# The specification asks for one skew budget across the hierarchy but gives no figure. We hold the spread of
# core_clk arrivals to 5% of the period, the share that sign-off allows at port registers on ASAP7.
SKEW_LIMIT_PS = 0.05 * PERIOD_PS

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(L|R|SL))\s", re.M)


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


# Vt mix
def default_netlist(level):
    for path in (ROOT / "build" / "signoff" / level / "layout" / "final.v",
                 RESULTS / level / "base" / "6_final.v",
                 RESULTS / level / "base" / "1_2_yosys.v"):
        if path.exists():
            return path
    return ROOT / "build" / "signoff" / level / "layout" / "final.v"


def check_slvt(report, level, netlist):
    if not netlist.exists():
        report.item(False, f"{level} SLVT share: no netlist at {netlist}")
        return
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, vt in CELL.findall(netlist.read_text()):
        if not PHYSICAL_ONLY.match(master):
            counts[vt] += 1
    total = sum(counts.values())
    print(f"read {netlist}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if total == 0:
        report.item(False, f"{level} SLVT share: no standard cell in {netlist}")
        return
    share = 100 * counts["SL"] / total
    report.item(share <= SLVT_LIMIT_PCT, f"{level} SLVT share {share:.1f}% of {total} cells (at most {SLVT_LIMIT_PCT:g}%)")


# Layouts
# One OpenROAD session a database prints its core and die, its masters by use, and its hardened blocks.
SURVEY = r"""
if {$::env(SURVEY_DEF) ne ""} {
  foreach lef $::env(SURVEY_LEFS) { read_lef $lef }
  read_def $::env(SURVEY_DEF)
} else {
  read_db $::env(SURVEY_ODB)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }
proc box {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
puts "core [box [$block getCoreArea]]"
puts "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set kind($name) [$master getType]
    set size($name) "[um [$master getWidth]] [um [$master getHeight]]"
  }
  incr count($name)
  if {[$master isBlock]} {
    puts "block [$inst getName] $name [box [$inst getBBox]]"
  }
}
foreach name [array names count] {
  puts "master $name $kind($name) $size($name) $count($name)"
}
"""


def default_odb(level):
    for stage in STAGES:
        path = RESULTS / level / "base" / stage
        if path.exists():
            return path
    return RESULTS / level / "base" / STAGES[-1]


def platform_lefs(extra):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    return lefs + list(extra)


def survey(layout, lefs):
    """Core, die, masters and blocks of an .odb, or of a .def read with the platform's and the given LEFs."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SURVEY)
    environment = dict(os.environ, SURVEY_ODB="", SURVEY_DEF="", SURVEY_LEFS=" ".join(str(p) for p in lefs))
    environment["SURVEY_DEF" if layout.suffix == ".def" else "SURVEY_ODB"] = str(layout)
    run = subprocess.run(["openroad", "-no_splash", "-exit", script.name], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.unlink(script.name)
    found = {"masters": {}, "blocks": {}}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("core", "die") and len(words) == 5:
            found[words[0]] = [float(w) for w in words[1:]]
        elif words[0] == "master" and len(words) == 6:
            found["masters"][words[1]] = (words[2], float(words[3]), float(words[4]), int(words[5]))
        elif words[0] == "block" and len(words) == 7 and words[2] in PARTITION_MASTERS:
            found["blocks"][words[1]] = [float(w) for w in words[3:]]
    if run.returncode != 0 or "core" not in found:
        tail = " ".join(run.stdout.strip().splitlines()[-2:])
        raise RuntimeError(f"openroad could not read {layout}: {tail}")
    return found


def utilization(found, core_height=None):
    """Standard cells, taps and macros over the core, in percent; fill and decap left out."""
    xmin, ymin, xmax, ymax = found["core"]
    height = core_height if core_height is not None else ymax - ymin
    used = sum(width * cell_height * count for name, (kind, width, cell_height, count) in found["masters"].items()
               if not re.match(r"^(FILLER|DECAP)", name) and kind != "CORE_SPACER")
    return 100 * used / ((xmax - xmin) * height)


def check_utilization(report, layouts, levels, lefs, revision_2):
    die_height = None
    if "pfd_cluster" in layouts and layouts["pfd_cluster"].exists():
        try:
            xmin, ymin, xmax, ymax = survey(layouts["pfd_cluster"], lefs)["die"]
            die_height = ymax - ymin
        except RuntimeError:
            pass
    for level in levels:
        target = UTILIZATION_TARGET_PCT[level]
        layout = layouts.get(level)
        if layout is None or not layout.exists():
            report.item(False, f"{level} utilization: no database at {layout}")
            continue
        try:
            found = survey(layout, lefs)
        except RuntimeError as error:
            report.item(False, f"{level} utilization: {error}")
            continue
        share = utilization(found)
        print(f"read {layout}: core {found['core'][2] - found['core'][0]:.2f} x {found['core'][3] - found['core'][1]:.2f} um")
        report.item(abs(share - target) <= UTILIZATION_TOLERANCE_PCT,
                    f"{level} utilization {share:.1f}% (target {target:g} +- {UTILIZATION_TOLERANCE_PCT:g})")

        # Second revision: the extractor loses a strip of 4% of the die's height from its north edge
        if level != "pfd_extractor":
            continue
        if revision_2 is not None:
            try:
                share = utilization(survey(revision_2, lefs))
                report.item(share <= REVISION_2_LIMIT_PCT,
                            f"pfd_extractor utilization in the second revision {share:.1f}% from {revision_2} "
                            f"(at most {REVISION_2_LIMIT_PCT:g}%)")
            except RuntimeError as error:
                report.item(False, f"pfd_extractor second revision: {error}")
            continue
        basis = "the top's die height" if die_height else f"the plan's {PLAN_DIE_HEIGHT_UM:g} um, since no top database was read"
        strip = STRIP_SHARE * (die_height or PLAN_DIE_HEIGHT_UM)
        core_height = found["core"][3] - found["core"][1] - strip
        share = utilization(found, core_height)
        report.item(share <= REVISION_2_LIMIT_PCT,
                    f"pfd_extractor utilization in the second revision {share:.1f}% (at most {REVISION_2_LIMIT_PCT:g}%), "
                    f"projected on a core {strip:.1f} um lower, {STRIP_SHARE:.0%} of {basis}")


# Channels
def check_channels(report, layout, lefs):
    if layout is None or not layout.exists():
        report.item(False, f"channels: no top database at {layout}")
        return
    try:
        blocks = survey(layout, lefs)["blocks"]
    except RuntimeError as error:
        report.item(False, f"channels: {error}")
        return
    print(f"read {layout}: blocks {', '.join(sorted(blocks))}")
    if len(blocks) < 2:
        report.item(False, f"channels: {len(blocks)} partitions found in {layout}")
        return

    # Each block's nearest neighbour to the east and to the north, among those that face it
    channels = []
    for name, (ax0, ay0, ax1, ay1) in blocks.items():
        east = [(bx0 - ax1, other) for other, (bx0, by0, bx1, by1) in blocks.items()
                if other != name and bx0 >= ax1 and min(ay1, by1) > max(ay0, by0)]
        north = [(by0 - ay1, other) for other, (bx0, by0, bx1, by1) in blocks.items()
                 if other != name and by0 >= ay1 and min(ax1, bx1) > max(ax0, bx0)]
        for side in (east, north):
            if side:
                gap, other = min(side)
                channels.append((gap, name, other))
    if not channels:
        report.item(False, "channels: no two blocks face each other")
        return
    for gap, name, other in sorted(channels, key=lambda entry: (entry[1], entry[2])):
        report.item(gap <= CHANNEL_LIMIT_UM, f"channel {name} to {other} {gap:.2f} um (at most {CHANNEL_LIMIT_UM:g})")


# Clock
def check_clock(report, clock_reports):
    for path in clock_reports:
        if not path.exists():
            report.item(False, f"clock: could not run, no clock report at {path} (flat_timing.tcl writes it once the levels are routed)")
            continue
        lines = path.read_text().splitlines()
        header = lines[0] if lines else ""
        print(f"read {path}: {header.lstrip('# ')}")
        if "parasitics read" not in header:
            report.item(False, f"clock: could not run, {path} was timed without parasitics, so the trees are not in it")
            continue
        groups = {}
        for line in lines[1:]:
            pin, latency = line.split("\t")
            instance = pin.split("/")[0] if re.match(r"u_(lane\d|extractor)/", pin) else "top"
            groups.setdefault(instance, []).append(1000 * float(latency))
        if "top" not in groups or len(groups) < 2:
            report.item(False, f"clock: {path} holds {', '.join(sorted(groups)) or 'no registers'}, not the whole hierarchy")
            continue
        every = [value for values in groups.values() for value in values]
        skew = max(every) - min(every)
        found = re.search(r" at (\w+),", header)
        corner = found.group(1) if found else path.parent.name
        report.item(skew <= SKEW_LIMIT_PS,
                    f"core_clk skew at {corner} across {len(every)} clock pins {skew:.1f} ps (at most {SKEW_LIMIT_PS:g})")
        top_mean = statistics.mean(groups["top"])
        for instance in sorted(groups):
            values = groups[instance]
            mean = statistics.mean(values)
            report.item(abs(mean - top_mean) <= SKEW_LIMIT_PS,
                        f"core_clk insertion at {corner} in {instance}: mean {mean:.1f} ps, {min(values):.1f} to "
                        f"{max(values):.1f} ps, {mean - top_mean:+.1f} ps from the top's own registers")


def pairs(entries, option):
    found = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"{option} takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        found[level] = Path(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", default=",".join(CHECKS), help=f"checks to run, of {','.join(CHECKS)}")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of a level (default: signoff's final.v, else the flow's 6_final.v or 1_2_yosys.v)")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=PATH",
                        help="an .odb or a .def of a level (default: its latest database from 3_place on)")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="more LEF files for a .def")
    parser.add_argument("--revision-2", type=Path, help="the extractor's database of the second revision")
    parser.add_argument("--clock-report", action="append", type=Path,
                        help="core_clk latencies from flat_timing.tcl (default: its SS and FF reports)")
    options = parser.parse_args()

    only = options.only.split(",")
    unknown = set(only) - set(CHECKS)
    if unknown:
        sys.exit(f"unknown checks: {', '.join(sorted(unknown))}")
    netlists = {level: default_netlist(level) for level in LEVELS} | pairs(options.netlist, "--netlist")
    layouts = {level: default_odb(level) for level in LEVELS} | pairs(options.layout, "--layout")
    lefs = platform_lefs(options.lef)
    report = Report()

    if "slvt" in only:
        for level in LEVELS:
            if options.netlist and level not in pairs(options.netlist, "--netlist"):
                continue
            check_slvt(report, level, netlists[level])
    if "utilization" in only:
        given = pairs(options.layout, "--layout")
        levels = [level for level in UTILIZATION_TARGET_PCT if not given or level in given]
        check_utilization(report, layouts, levels, lefs, options.revision_2)
    if "channels" in only:
        check_channels(report, layouts["pfd_cluster"], lefs)
    if "clock" in only:
        reports = options.clock_report or [ROOT / "build" / "checks" / "flat_timing" / corner / "core_clk_latency.tsv"
                                           for corner in ("SS", "FF")]
        check_clock(report, reports)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
