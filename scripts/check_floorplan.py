#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets of the plan."""

import argparse
import dataclasses
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Sides by port name: the first pattern that matches gives the edge
TEST_PINS = [("core_clk", "S"), ("core_rst_n", "S"), ("scan_*", "S"), ("test_mode", "S")]
LEVELS = {
    "pfd_lane": {
        "utilization": 52.0,
        "top_layer": "M5",
        "chains": "LANE_CHAINS",
        "sides": TEST_PINS + [("in_*", "N"), ("cfg_*", "N"), ("stat_*", "N"), ("out_*", "E")],
    },
    "pfd_extractor": {
        "utilization": 44.0,
        "top_layer": "M6",
        "chains": "EXTRACTOR_CHAINS",
        "sides": TEST_PINS + [("ln*", "W"), ("mat*", "E")],
    },
    "pfd_cluster": {
        "utilization": None,
        "top_layer": "M7",
        "chains": "TOP_CHAINS",
        "sides": TEST_PINS + [("axi_clk", "S"), ("axi_rst_n", "S"), ("ing*", "W"), ("mat*", "E"), ("axi_*", "N"), ("irq", "N")],
    },
}
UTILIZATION_TOLERANCE = 2.0
MOST_FLOPS_IN_CHAIN = 500
STRIP_SHARE = 0.04
STRIP_PIN_MARGIN_UM = 5.0
EDGE_TOLERANCE_UM = 1.0
UPRIGHT = {"R0", "MY"}
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")


@dataclasses.dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict  # signal pin: INPUT, OUTPUT or INOUT

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_tap(self):
        return "WELLTAP" in self.kind

    @property
    def is_flop(self):
        return "CLK" in self.pins and not self.name.startswith("ICG")

    @property
    def is_scan_flop(self):
        return self.is_flop and "SI" in self.pins and "SE" in self.pins


@dataclasses.dataclass
class Instance:
    name: str
    master: Master
    box: tuple
    orient: str
    placed: bool


@dataclasses.dataclass
class Port:
    name: str
    direction: str
    shapes: list  # (layer, box)


@dataclasses.dataclass
class Layout:
    die: tuple
    core: tuple
    instances: dict
    ports: dict
    nets: dict  # net: [(instance name or None for a port, pin)]
    rows: list


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# Readers
def read_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def box(rect):
        return (rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)

    masters = {}
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            pins = {term.getName(): term.getIoType() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")}
            masters[master.getName()] = Master(master.getName(), master.getType(), master.getWidth() / units, master.getHeight() / units, pins)
        instances[inst.getName()] = Instance(inst.getName(), masters[master.getName()], box(inst.getBBox()), inst.getOrient(), inst.isPlaced())

    ports = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(shape.getTechLayer().getName(), box(shape)) for pin in term.getBPins() for shape in pin.getBoxes()]
        ports[term.getName()] = Port(term.getName(), term.getIoType(), shapes)

    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        ends = [(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()]
        ends += [(None, term.getName()) for term in net.getBTerms()]
        nets[net.getName()] = ends
    rows = [box(row.getBBox()) for row in block.getRows()]
    return Layout(box(block.getDieArea()), box(block.getCoreArea()), instances, ports, nets, rows)


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as file:
            text = re.sub(r"#[^\n]*", "", file.read())
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction[1] if direction else "INOUT"
            kind = "_".join(kind[1].split()) if kind else "CORE"
            masters[name] = Master(name, kind, float(size[1]), float(size[2]), pins)
    return masters, sites


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def transform(rect, point, orient):
    """A pin shape, given relative to its placement point, in die coordinates."""
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orient]
    return (turned[0] + point[0], turned[1] + point[1], turned[2] + point[0], turned[3] + point[1])


def read_def(path, lefs):
    text = Path(path).read_text(errors="replace")
    masters, sites = read_lefs(lefs)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    numbers = [float(value) / units for value in re.search(r"DIEAREA\s+(.*?);", text, re.S)[1].replace("(", " ").replace(")", " ").split()]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    rows = []
    for site, x, y, count_x, count_y in re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        width, height = sites.get(site, (0.0, 0.0))
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + width * int(count_x), y + height * int(count_y)))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)) if rows else die

    def section(name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        return statements(found[1]) if found else []

    instances = {}
    for entry in section("COMPONENTS"):
        words = entry.lstrip("- ").split()
        name, master_name = words[0], words[1]
        master = masters.get(master_name)
        if master is None:
            raise SystemExit(f"{path}: {master_name} is in no LEF given")
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        orient = DEF_ORIENTS[place[4]] if place else "R0"
        x, y = (float(place[2]) / units, float(place[3]) / units) if place else (0.0, 0.0)
        width, height = (master.height, master.width) if "90" in orient else (master.width, master.height)
        instances[name] = Instance(name, master, (x, y, x + width, y + height), orient, bool(place))

    ports = {}
    nets = {}
    for entry in section("PINS"):
        name = entry.lstrip("- ").split()[0]
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        use = re.search(r"USE\s+(\w+)", entry)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if place:
                rect = [float(value) / units for value in (x1, y1, x2, y2)]
                shapes.append((layer, transform(rect, (float(place[1]) / units, float(place[2]) / units), place[3])))
        ports[name] = Port(name, direction[1] if direction else "INOUT", shapes)
    for entry in section("NETS"):
        head = entry.lstrip("- ").split("+")[0]
        name = head.split()[0]
        ends = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            ends.append((None, pin) if owner == "PIN" else (owner, pin))
        nets[name] = ends
    return Layout(die, core, instances, ports, nets, rows)


# Settings
def read_settings(config):
    """Plain assignments of the flow's make files: the shared file first, then the level's own."""
    values = {}
    for path in (config.parent.parent / "common.mk", config):
        if not path.is_file():
            continue
        for name, value in re.findall(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", path.read_text(), re.M):
            values[name] = value
    return values


def package_constant(name):
    text = (ROOT / "rtl" / "pfd_pkg.sv").read_text()
    constants = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text))

    def value(word):
        expression = constants[word]
        return eval(re.sub(r"[A-Za-z_]\w*", lambda match: str(value(match[0])), expression), {"__builtins__": {}})

    return value(name)


def pending_rows(level):
    """Open items of this check in the project's pending list, under keys such as floorplan/pfd_lane/chain_length."""
    rows = {}
    for name in ("signoff/pending", "tb/pending"):
        path = ROOT / name
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan/") and fnmatch.fnmatchcase(f"floorplan/{level}/", words[0].rsplit("/", 1)[0] + "/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# Checks
class Report:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.used = set()
        self.passed = 0
        self.open = 0
        self.failed = 0

    def item(self, name, good, detail):
        row = next((key for key in self.rows if fnmatch.fnmatchcase(f"floorplan/{self.level}/{name}", key)), None)
        if good:
            print(f"PASS  {name:<14} {detail}")
            self.passed += 1
        elif row:
            print(f"OPEN  {name:<14} {detail} [pending: {self.rows[row]}]")
            self.used.add(row)
            self.open += 1
        else:
            print(f"FAIL  {name:<14} {detail}")
            self.failed += 1

    def close(self):
        for row in sorted(set(self.rows) - self.used):
            print(f"FAIL  pending        nothing fails under the pending row {row}: remove the row")
            self.failed += 1
        print(f"floorplan check {self.level}: {self.passed} passed, {self.open} open, {self.failed} failed")
        return 1 if self.failed else 0


def side_of(box, die):
    tolerance = EDGE_TOLERANCE_UM
    if box[0] <= die[0] + tolerance:
        return "W"
    if box[2] >= die[2] - tolerance:
        return "E"
    if box[1] <= die[1] + tolerance:
        return "S"
    if box[3] >= die[3] - tolerance:
        return "N"
    return None


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found[1]) if found else 99


def check_utilization(report, level, layout):
    target = LEVELS[level]["utilization"]
    used = sum(area(one.box) for one in layout.instances.values()
               if one.master.is_block or one.master.is_tap or (one.master.kind.startswith("CORE") and one.master.pins))
    share = 100 * used / area(layout.core)
    if target is None:
        report.item("utilization", True, f"{share:.1f}% (the plan sets no target at this level)")
        return
    good = abs(share - target) <= UTILIZATION_TOLERANCE
    report.item("utilization", good, f"{share:.1f}% of the core, target {target:g} +- {UTILIZATION_TOLERANCE:g}")


def check_halos(report, layout, settings):
    """The keep-out around each macro is the gap that the flow leaves in the rows, so no row may enter it."""
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        report.item("halos", False, "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set to numbers in the flow's settings")
        return
    macros = [one for one in layout.instances.values() if one.master.is_block]
    crowded = []
    for macro in macros:
        keep_out = (macro.box[0] - halo_x, macro.box[1] - halo_y, macro.box[2] + halo_x, macro.box[3] + halo_y)
        rows = [row for row in layout.rows if overlap(row, keep_out)]
        if rows:
            crowded.append(f"{macro.name} ({len(rows)} rows)")
    report.item("halos", not crowded, f"{len(macros) - len(crowded)} of {len(macros)} macros keep {halo_x:g} x {halo_y:g} um free of rows"
                + (f"; rows inside: {', '.join(crowded[:3])}" if crowded else ""))


def check_orientation(report, layout):
    macros = [one for one in layout.instances.values() if one.master.is_block]
    turned = [f"{one.name} ({one.orient})" for one in macros if one.orient not in UPRIGHT]
    report.item("orientation", not turned, f"{len(macros) - len(turned)} of {len(macros)} macros in R0 or MY"
                + (f"; turned: {', '.join(turned[:4])}" if turned else ""))


def check_pins(report, level, layout):
    sides = LEVELS[level]["sides"]
    wrong = []
    for port in layout.ports.values():
        wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(port.name, pattern)), None)
        found = {side_of(box, layout.die) for _, box in port.shapes}
        if wanted is None:
            wrong.append(f"{port.name} has no planned edge")
        elif not port.shapes:
            wrong.append(f"{port.name} is not placed")
        elif found != {wanted}:
            wrong.append(f"{port.name} on {'/'.join(sorted(map(str, found)))}, planned {wanted}")
    report.item("pin_sides", not wrong, f"{len(layout.ports) - len(wrong)} of {len(layout.ports)} pins on their planned edge"
                + (f": {'; '.join(wrong[:4])}" if wrong else ""))


def check_strip(report, layout):
    """The second revision cuts the north strip, so the west and east pins and the kept blocks stay below it."""
    height = layout.die[3] - layout.die[1]
    pin_limit = layout.die[1] + (1 - STRIP_SHARE) * height - STRIP_PIN_MARGIN_UM
    high = [port.name for port in layout.ports.values() for _, box in port.shapes
            if side_of(box, layout.die) in ("W", "E") and box[3] > pin_limit + 1e-6]
    report.item("strip_pins", not high, f"west and east pins at y <= {pin_limit:.2f} um (0.96 H - 5)"
                + (f"; above it: {', '.join(sorted(set(high))[:4])}" if high else ""))
    strip = layout.die[1] + (1 - STRIP_SHARE) * height
    lanes = [one for one in layout.instances.values() if one.master.name == "pfd_lane"]
    inside = [one.name for one in lanes if one.box[3] > strip + 1e-6]
    report.item("strip_blocks", bool(lanes) and not inside, f"{len(lanes) - len(inside)} of {len(lanes)} lanes below y = {strip:.2f} um"
                + (f"; in the strip: {', '.join(inside)}" if inside else ""))


def check_layers(report, level, layout, settings):
    wanted = LEVELS[level]["top_layer"]
    given = settings.get("MAX_ROUTING_LAYER")
    report.item("layers", given == wanted, f"MAX_ROUTING_LAYER is {given}, planned {wanted}")
    above = sorted({port.name for port in layout.ports.values() for layer, _ in port.shapes if layer_number(layer) > layer_number(wanted)})
    report.item("pin_layers", not above, f"pins on {wanted} or below" + (f"; above it: {', '.join(above[:4])}" if above else ""))


def check_chains(report, level, layout):
    """Follows every chain from its scan_in port through scan flops, buffers and blocks to a scan_out port."""
    pin_net = {}
    for net, ends in layout.nets.items():
        for owner, pin in ends:
            pin_net[owner, pin] = net

    def output_net(owner):
        master = layout.instances[owner].master
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and (owner, pin) in pin_net:
                return pin_net[owner, pin]
        return None

    def onward(net, depth=0):
        """The scan hops that a net leads to, through buffers: a flop's scan input, a block's scan input or a scan output."""
        hops = []
        for owner, pin in layout.nets.get(net, []):
            if owner is None:
                if layout.ports[pin].direction == "OUTPUT" and pin.startswith("scan_out"):
                    hops.append(("end", pin))
                continue
            master = layout.instances[owner].master
            if master.is_scan_flop and pin == "SI":
                hops.append(("flop", owner))
            elif master.is_block and pin.startswith("scan_in"):
                hops.append(("block", (owner, pin)))
            elif depth < 8 and PASS_THROUGH.match(master.name) and master.pins.get(pin) == "INPUT":
                hops += onward(output_net(owner), depth + 1)
        return hops

    starts = sorted((name for name, port in layout.ports.items() if name.startswith("scan_in") and port.direction == "INPUT"),
                    key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    chains, faults, chained = [], [], set()
    for start in starts:
        net, members, blocks, seen, end = pin_net.get((None, start)), [], 0, set(), None
        while net is not None and end is None:
            hops = [hop for hop in onward(net) if hop not in seen]
            hop = hops[0] if len(hops) == 1 else None
            if hop is None:
                faults.append(f"{start} {'forks' if hops else 'stops'} at net {net}")
                break
            seen.add(hop)
            kind, what = hop
            if kind == "end":
                end = what
            elif kind == "flop":
                members.append(what)
                net = output_net(what)
            else:
                blocks += 1
                owner, pin = what
                net = pin_net.get((owner, pin.replace("scan_in", "scan_out", 1)))
        if end is not None:
            if re.findall(r"\d+", end) != re.findall(r"\d+", start):
                faults.append(f"{start} ends at {end}")
            chains.append((start, len(members), blocks))
            chained.update(members)

    flops = [one.name for one in layout.instances.values() if one.master.is_flop]
    own = [chain for chain in chains if chain[1]]
    through = [chain for chain in chains if not chain[1] and chain[2]]
    wanted = package_constant(LEVELS[level]["chains"])
    longest = max((chain[1] for chain in chains), default=0)
    if not own and not through:
        report.item("chains", False, f"no chain is stitched from {len(starts)} scan_in ports ({'; '.join(faults[:2])})")
        return
    report.item("chains", len(own) == wanted and not faults, f"{len(own)} chains through this level's flops, planned {wanted}"
                + (f"; {'; '.join(faults[:3])}" if faults else ""))
    if level == "pfd_cluster":
        blocks_wanted = package_constant("CLUSTER_CHAINS") - wanted
        report.item("block_chains", len(through) == blocks_wanted, f"{len(through)} chains pass straight to the blocks, planned {blocks_wanted}")
    report.item("chain_length", longest <= MOST_FLOPS_IN_CHAIN, f"longest chain {longest} flops, at most {MOST_FLOPS_IN_CHAIN}")
    unchained = [name for name in flops if name not in chained]
    report.item("full_scan", not unchained, f"{len(chained)} of {len(flops)} flops on chains"
                + (f"; off the chains: {', '.join(sorted(unchained)[:3])}" if unchained else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database (run under openroad -python)")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's and the --lef views")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for a DEF, such as a block's abstract")
    parser.add_argument("--no-pending", action="store_true", help="leave out the project's open items, as for a test input")
    options = parser.parse_args()

    config = Path(options.config) if options.config else ROOT / "flow" / options.level / "config.mk"
    report = Report(options.level, {} if options.no_pending else pending_rows(options.level))
    if not config.is_file():
        report.item("settings", False, f"{config} does not exist")
        return report.close()
    settings = read_settings(config)

    if options.odb:
        layout = read_odb(options.odb)
    else:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        kit = sorted(platform.glob("asap7_tech_*.lef")) + sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(platform.glob("fakeram*.lef"))
        layout = read_def(options.def_file, kit + [Path(one) for one in options.lef])

    unplaced = [one.name for one in layout.instances.values() if not one.placed]
    report.item("placed", not unplaced, f"{len(layout.instances) - len(unplaced)} of {len(layout.instances)} instances placed")
    check_utilization(report, options.level, layout)
    check_halos(report, layout, settings)
    check_orientation(report, layout)
    check_pins(report, options.level, layout)
    if options.level == "pfd_cluster":
        check_strip(report, layout)
    check_layers(report, options.level, layout, settings)
    check_chains(report, options.level, layout)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
