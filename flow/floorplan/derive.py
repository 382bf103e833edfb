#!/usr/bin/env python3
"""Derive a level's outline, macro positions and pin bands from its synthesized area."""

import argparse
import json
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
# Block origins at the top sit on a multiple of every signal pitch, so that pins land on the top's tracks.
GRID_X = 0.576
GRID_Y = 0.192

GROWTH = 1.15
LANE_UTILIZATION = 0.52
EXTRACTOR_UTILIZATION = 0.44
EXTRACTOR_REVISION_LIMIT = 0.47
# The routed extractor holds more than the need below, by the tree's buffers and the hold repair's delay
# cells: 47.3% routed on an outline derived for 44.0% in the twelfth route (44.5% placed), as in the fourth
# (44.4% placed). Its width for the second revision is taken at that routed size, since the limit there
# holds for the routed block.
EXTRACTOR_ROUTE_GROWTH = 1.075
STRIP_FRACTION = 0.04
EDGE_MARGIN = 5.0
CHANNEL = 10.0
PIN_KEEPOUT = 5.0
# The four window valid bits sit together at the north end of the east bands, 0.5 um apart.
VALID_BAND = 2.0
TOP_REGION_MIN = 99.0
PAIR_COLUMN = 20.0
MIN_ROW_LENGTH = 14.0

# The lane is 110 um wide, not the first cut's 87.5, because the first synthesis gave it 2.3 times the
# planned area. At 87.5 um the lanes grew to 262 um tall and the die to 530 x 388 um; at 110 um the die
# comes back to about twice as wide as tall, and a FIFO pair (86.5 um) still fits above each lane.
PLAN_LANE = (110.0, 151.0)
PLAN_DIE = (550.0, 270.0)


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def near(value, step):
    return round(value / step) * step


def lef_size(path, name):
    text = pathlib.Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"no SIZE for {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def synth_areas(stat_path, macros):
    """Standard cell area and cell count from Yosys's stat, with the macros taken out."""
    chip = None
    cells = None
    macro_lib_area = 0.0
    macro_count = 0
    for line in pathlib.Path(stat_path).read_text().splitlines():
        fields = line.split()
        if "Chip area for module" in line:
            chip = float(fields[-1])
        elif len(fields) == 3 and fields[2] == "cells" and cells is None:
            cells = int(fields[0])
        elif len(fields) == 3 and fields[2] in macros:
            macro_count += int(fields[0])
            if fields[1] != "-":
                macro_lib_area += float(fields[1])
    if chip is None or cells is None:
        sys.exit(f"cannot read the area from {stat_path}")
    return chip - macro_lib_area, cells - macro_count


class Plan:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.macros = []
        self.bands = []
        self.strip_from = None

    def say(self, text):
        self.lines.append(text)
        print(text)

    def outline(self, core_width, core_height):
        self.core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
        self.die = (0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN)

    def write(self, out):
        out.mkdir(parents=True, exist_ok=True)
        die = " ".join(f"{v:.3f}" for v in self.die)
        core = " ".join(f"{v:.3f}" for v in self.core)
        (out / "outline.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
        (out / "outline.json").write_text(json.dumps({"die": self.die, "core": self.core}, indent=1) + "\n")
        (out / "derivation.txt").write_text("\n".join(self.lines) + "\n")

        macros = ["source $::env(PFD_SCRIPTS)/floorplan_util.tcl", ""]
        groups = {}
        for master, index, x, y, orientation, count in self.macros:
            if master not in groups:
                variable = re.sub(r"\W", "_", master)
                groups[master] = variable
                macros.append(f"set {variable} [pfd::instances {master}]")
                macros.append(f"pfd::expect ${variable} {count} {master}")
            macros.append(f"pfd::place [lindex ${groups[master]} {index}] {x:.3f} {y:.3f} {orientation}")
        if self.strip_from is not None:
            macros.append(f"pfd::remove_rows_above {self.strip_from:.3f}")
        (out / "macros.tcl").write_text("\n".join(macros) + "\n")

        pins = ["source $::env(PFD_SCRIPTS)/floorplan_util.tcl", ""]
        for edge, segments, patterns in self.bands:
            spec = " ".join("{%.3f %.3f {%s}}" % (a, b, " ".join(layers)) for a, b, layers in segments)
            pins.append(f"pfd::place_band {edge} {{{spec}}} {{{' '.join(patterns)}}}")
        pins.append("")
        pins.append("foreach bterm [[ord::get_db_block] getBTerms] {")
        pins.append("  if { [$bterm getFirstPinPlacementStatus] == \"NONE\" } {")
        pins.append("    utl::error FLW 923 \"[$bterm getName] has no planned edge.\"")
        pins.append("  }")
        pins.append("}")
        (out / "pins.tcl").write_text("\n".join(pins) + "\n")


def lane(args, platform):
    plan = Plan("pfd_lane")
    stack = lef_size(f"{platform}/lef/fakeram_256x128.lef", "fakeram_256x128")
    context = lef_size(f"{platform}/lef/fakeram_256x64.lef", "fakeram_256x64")
    std, cells = synth_areas(args.stat, {"fakeram_256x128", "fakeram_256x64"})
    macro_area = 2 * stack[0] * stack[1] + context[0] * context[1]
    need = std * GROWTH + macro_area
    core_area = need / LANE_UTILIZATION

    core_width = down(PLAN_LANE[0] - 2 * CORE_MARGIN, SITE_WIDTH)
    core_height = up(core_area / core_width, ROW_HEIGHT)
    column_height = 2 * stack[1] + CORE_MARGIN
    if core_height < column_height + MIN_ROW_LENGTH:
        core_height = up(column_height + MIN_ROW_LENGTH, ROW_HEIGHT)
    plan.outline(core_width, core_height)

    plan.say(f"pfd_lane: {cells} cells, {std:.1f} um2 of standard cells after synthesis")
    plan.say(f"  macros 2 x {stack[0]} x {stack[1]} + {context[0]} x {context[1]} = {macro_area:.1f} um2")
    plan.say(f"  core = ({std:.1f} x {GROWTH} + {macro_area:.1f}) / {LANE_UTILIZATION} = {core_area:.1f} um2")
    plan.say(f"  core width {core_width:.3f} um (die {plan.die[2]:.3f}), height {core_area:.1f} / {core_width:.3f}"
             f" -> {core_height:.3f} um (die {plan.die[3]:.3f})")
    plan.say(f"  utilization at that outline {need / (core_width * core_height) * 100:.1f}%")

    # The two stacks stand in one column on the west edge, facing east. Side by side, the first one faced
    # a channel that the second closed, and with M5 as the top layer nothing crosses an SRAM
    # horizontally. The three SRAMs stacked need more than the lane's height, so the context SRAM
    # stands in the north-east corner facing west, and the east pins stay below it.
    x0, y0 = plan.core[0], plan.core[1]
    plan.macros.append(("fakeram_256x128", 0, x0, y0, "MY", 2))
    plan.macros.append(("fakeram_256x128", 1, x0, up(y0 + stack[1] + CORE_MARGIN, ROW_HEIGHT), "MY", 2))
    context_x = down(plan.core[2] - context[0], SITE_WIDTH)
    context_y = down(plan.core[3] - context[1], ROW_HEIGHT)
    plan.macros.append(("fakeram_256x64", 0, context_x, context_y, "R0", 1))

    width, height = plan.die[2], plan.die[3]
    plan.bands.append(("north", [(2.0, width - 2.0, ["M5"])], ["in_*", "cfg_*", "stat_*"]))
    plan.bands.append(("east", [(2.0, context_y - PIN_KEEPOUT, ["M4"])], ["out_*"]))
    plan.bands.append(("south", [(2.0, width - 2.0, ["M5"])],
                       ["scan_in*", "core_rst_n", "core_clk", "scan_en", "test_mode", "scan_out*"]))
    return plan


def top_height(lane_outline):
    lane_height = PLAN_LANE[1]
    if lane_outline and pathlib.Path(lane_outline).exists():
        lane_height = json.loads(pathlib.Path(lane_outline).read_text())["die"][3]
    return max(PLAN_DIE[1], up(2 * EDGE_MARGIN + lane_height + CHANNEL + TOP_REGION_MIN, ROW_HEIGHT))


def extractor(args, platform):
    plan = Plan("pfd_extractor")
    staging = lef_size(f"{platform}/lef/fakeram7_64x256.lef", "fakeram7_64x256")
    std, cells = synth_areas(args.stat, {"fakeram7_64x256"})
    macro_area = 8 * staging[0] * staging[1]
    need = std * GROWTH + macro_area

    die_height = top_height(args.lane_outline)
    strip = STRIP_FRACTION * die_height
    core_height = down(die_height - 2 * EDGE_MARGIN - 2 * CORE_MARGIN, ROW_HEIGHT)
    base_width = need / (EXTRACTOR_UTILIZATION * core_height)
    revision_width = need * EXTRACTOR_ROUTE_GROWTH / (EXTRACTOR_REVISION_LIMIT * (core_height - strip))
    pair_width = 2 * staging[0] + PAIR_COLUMN
    least_width = MIN_ROW_LENGTH + pair_width + 2 * MIN_ROW_LENGTH
    core_width = up(max(base_width, revision_width, least_width), SITE_WIDTH)
    plan.outline(core_width, core_height)
    area = core_width * core_height

    plan.say(f"pfd_extractor: {cells} cells, {std:.1f} um2 of standard cells after synthesis")
    plan.say(f"  macros 8 x {staging[0]} x {staging[1]} = {macro_area:.1f} um2,"
             f" need ({std:.1f} x {GROWTH} + {macro_area:.1f}) = {need:.1f} um2")
    plan.say(f"  core height {core_height:.3f} um: die {die_height:.2f} less two {EDGE_MARGIN} um margins")
    plan.say(f"  width at {EXTRACTOR_UTILIZATION:.0%}: {base_width:.2f} um, for {EXTRACTOR_REVISION_LIMIT:.0%}"
             f" routed (x {EXTRACTOR_ROUTE_GROWTH}) without the {strip:.2f} um north strip: {revision_width:.2f} um,"
             f" taken {core_width:.3f} um")
    routed = need * EXTRACTOR_ROUTE_GROWTH
    plan.say(f"  utilization {need / area * 100:.1f}% placed and {routed / area * 100:.1f}% routed at base, "
             f"{routed / (core_width * (core_height - strip)) * 100:.1f}% routed in the second revision")

    # Staging pairs
    # Pair k serves lane k: the lower copy mirrored so that both pin edges face the shared column.
    keep = plan.die[3] - strip
    x0 = up(plan.core[0] + MIN_ROW_LENGTH, SITE_WIDTH)
    x1 = up(x0 + staging[0] + PAIR_COLUMN, SITE_WIDTH)
    y0 = plan.core[1]
    top = keep - 2.0
    gap = (top - y0 - 4 * staging[1]) / 3
    slots = []
    for k in range(4):
        y = down(y0 + k * (staging[1] + gap), ROW_HEIGHT) if k else y0
        plan.macros.append(("fakeram7_64x256", 2 * k, x0, y, "MY", 8))
        plan.macros.append(("fakeram7_64x256", 2 * k + 1, x1, y, "R0", 8))
        slots.append((y, y + staging[1]))
    plan.say(f"  staging pairs at x = {x0:.3f} and {x1:.3f} um, rows {gap:.2f} um apart")
    plan.strip_from = keep

    width, height = plan.die[2], plan.die[3]
    pin_top = keep - PIN_KEEPOUT
    bounds = [2.0] + [(slots[k][1] + slots[k + 1][0]) / 2 for k in range(3)] + [pin_top]
    for k in range(4):
        plan.bands.append(("west", [(bounds[k], bounds[k + 1], ["M4", "M6"])], [f"ln{k}_*"]))
    # The top's window counters also read mat*_valid, west of the extractor, and the top has no horizontal
    # track over it. Global route finds the way round through the north margin only when the pins lie near
    # it, so they take the north end of the band.
    plan.bands.append(("east", [(pin_top - VALID_BAND, pin_top, ["M4", "M6"])], ["mat*_valid"]))
    plan.bands.append(("east", [(2.0, pin_top - VALID_BAND, ["M4", "M6"])], ["mat*"]))
    plan.bands.append(("south", [(2.0, width - 2.0, ["M5"])],
                       ["scan_in*", "core_rst_n", "core_clk", "scan_en", "test_mode", "scan_out*"]))
    return plan


def cluster(args, platform):
    plan = Plan("pfd_cluster")
    lane_size = lef_size(args.lane_lef, "pfd_lane")
    extractor_size = lef_size(args.extractor_lef, "pfd_extractor")
    fifo = lef_size(f"{platform}/lef/fakeram7_64x256.lef", "fakeram7_64x256")
    std, cells = synth_areas(args.stat, {"fakeram7_64x256", "pfd_lane", "pfd_extractor"})

    width = up(2 * EDGE_MARGIN + 4 * lane_size[0] + 4 * CHANNEL + extractor_size[0], SITE_WIDTH)
    height = up(max(2 * EDGE_MARGIN + extractor_size[1],
                    2 * EDGE_MARGIN + lane_size[1] + CHANNEL + TOP_REGION_MIN), ROW_HEIGHT)
    plan.outline(width - 2 * CORE_MARGIN, height - 2 * CORE_MARGIN)
    strip = STRIP_FRACTION * height
    keep = height - strip

    lane_x = [near(EDGE_MARGIN + k * (lane_size[0] + CHANNEL), GRID_X) for k in range(4)]
    lane_y = near(EDGE_MARGIN, GRID_Y)
    extractor_x = near(lane_x[3] + lane_size[0] + CHANNEL, GRID_X)
    extractor_y = lane_y
    region_y = lane_y + lane_size[1] + CHANNEL

    blocks = 4 * lane_size[0] * lane_size[1] + extractor_size[0] * extractor_size[1]
    fifo_area = 8 * fifo[0] * fifo[1]
    core_area = (plan.core[2] - plan.core[0]) * (plan.core[3] - plan.core[1])
    plan.say(f"pfd_cluster: {cells} cells of its own, {std:.1f} um2 of standard cells after synthesis")
    plan.say(f"  die {width:.3f} x {height:.3f} um: lanes {lane_size[0]} x {lane_size[1]},"
             f" extractor {extractor_size[0]} x {extractor_size[1]}, {CHANNEL} um channels, {EDGE_MARGIN} um edges")
    plan.say(f"  lanes at x = {', '.join(f'{x:.3f}' for x in lane_x)}, y = {lane_y:.3f};"
             f" extractor at x = {extractor_x:.3f}")
    plan.say(f"  top region x {EDGE_MARGIN} to {extractor_x - CHANNEL:.3f}, y {region_y:.3f} to {height - EDGE_MARGIN:.3f}")
    plan.say(f"  utilization (blocks + FIFO macros + {std:.1f} x {GROWTH}) / core ="
             f" {(blocks + fifo_area + std * GROWTH) / core_area * 100:.1f}%")

    for k in range(4):
        plan.macros.append(("pfd_lane", k, lane_x[k], lane_y, "R0", 4))
    plan.macros.append(("pfd_extractor", 0, extractor_x, extractor_y, "R0", 1))

    # FIFO pairs
    # Each pair sits right above its lane, both pin edges facing the shared column.
    pair_width = 2 * fifo[0] + PAIR_COLUMN
    fifo_y = up(region_y + CHANNEL / 2, ROW_HEIGHT)
    for k in range(4):
        x0 = near(lane_x[k] + (lane_size[0] - pair_width) / 2, SITE_WIDTH)
        plan.macros.append(("fakeram7_64x256", 2 * k, x0, fifo_y, "MY", 8))
        plan.macros.append(("fakeram7_64x256", 2 * k + 1, near(x0 + fifo[0] + PAIR_COLUMN, SITE_WIDTH),
                            fifo_y, "R0", 8))
    plan.strip_from = keep

    pin_top = keep - PIN_KEEPOUT
    beside_lane = lane_y + lane_size[1] + CHANNEL / 2
    extractor_top = min(pin_top, extractor_y + extractor_size[1] - strip - PIN_KEEPOUT)
    plan.bands.append(("south", [(EDGE_MARGIN, width - EDGE_MARGIN, ["M5", "M7"])],
                       ["scan_in*", "core_rst_n", "axi_rst_n", "core_clk", "axi_clk", "scan_en", "test_mode",
                        "scan_out*"]))
    plan.bands.append(("west", [(60.0, beside_lane, ["M6"]), (beside_lane, pin_top, ["M4", "M6"])], ["ing*"]))
    # Valid bits at the north end, level with the extractor's own
    plan.bands.append(("east", [(extractor_top - VALID_BAND, extractor_top, ["M4", "M6"])], ["mat*_valid"]))
    plan.bands.append(("east", [(extractor_y + 2.0, extractor_top - VALID_BAND, ["M4", "M6"])], ["mat*"]))
    plan.bands.append(("north", [(EDGE_MARGIN, extractor_x - CHANNEL, ["M5", "M7"])], ["axi_*", "irq"]))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["pfd_lane", "pfd_extractor", "pfd_cluster"])
    parser.add_argument("--stat", required=True, help="Yosys stat report of the level")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lane-outline", help="outline.json of the lane, for the die height")
    parser.add_argument("--lane-lef")
    parser.add_argument("--extractor-lef")
    args = parser.parse_args()

    build = {"pfd_lane": lane, "pfd_extractor": extractor, "pfd_cluster": cluster}[args.level]
    build(args, args.platform).write(args.out)


if __name__ == "__main__":
    main()
