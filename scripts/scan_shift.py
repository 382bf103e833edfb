#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a level's stitched netlist, in Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
PARTITIONS = {"u_lane0": "pfd_lane", "u_lane1": "pfd_lane", "u_lane2": "pfd_lane", "u_lane3": "pfd_lane",
              "u_extractor": "pfd_extractor"}
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
SRAM_MODELS = ["fakeram_256x128", "fakeram_256x64"]
PATTERN_BITS = 64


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


# Netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb)
        self.widths = {}      # wire or port name: (msb, lsb)
        self.instances = []   # (master, name, {pin: [bits]})
        self.assigns = []     # (lhs bits, rhs bits)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def expand(tokens, position, module):
    """Bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expand(tokens, position, module)
            bits += part
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base) if not re.search(r"[xXzZ]", value) else 0
        return [f"'{(number >> i) & 1}" for i in reversed(range(int(size)))], position + 1
    name = token
    if tokens[position + 1] == "[":
        msb = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            lsb = int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)], position + 6
        return [bit_name(name, msb)], position + 4
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, i) for i in range(msb, lsb + step, step)], position + 1
    return [name], position + 1


def read_netlist(path):
    text = path.read_text()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = (token, msb, lsb)
            position = end + 1
        elif token == "assign":
            equal = tokens.index("=", position)
            end = tokens.index(";", position)
            lhs, _ = expand(tokens, position + 1, module)
            rhs, _ = expand(tokens, equal + 1, module)
            module.assigns.append((lhs, rhs))
            position = end + 1
        elif module is not None:
            # An instance: MASTER NAME ( .PIN(expr), ... );
            master, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = expand(tokens, position, module)
                pins[pin] = bits
                position += 1
            module.instances.append((master, name, pins))
            position += 2
        else:
            position += 1
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [bit_name(name, i) for i in range(msb, lsb + step, step)]


# Chains
class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for lhs, rhs in module.assigns:
                for target, source in zip(lhs, rhs):
                    drivers[target] = ("assign", source)
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    if self.direction(master, pin) != "output":
                        continue
                    pin_list = self.pin_bits(master, pin, len(bits))
                    for inner, bit in zip(pin_list, bits):
                        drivers[bit] = ("cell", master, name, pins, inner)
            self.drivers[module.name] = drivers

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, ("input",))[0]
        return self.directions.get(master, {}).get(pin, "input")

    def pin_bits(self, master, pin, count):
        if master in self.modules and pin in self.modules[master].ports:
            return port_bits(self.modules[master], pin)
        if count == 1:
            return [pin]
        return [bit_name(pin, i) for i in reversed(range(count))]

    def trace(self, module_name, bit, flops, inversions):
        """Walk from a net back to an input port of the module: (port bit, flops, inversions) or an error text."""
        module = self.modules[module_name]
        for _ in range(200000):
            base = bit.split("[")[0]
            if base in module.ports and module.ports[base][0] == "input":
                return bit, flops, inversions
            if bit.startswith("'"):
                return f"tied to {bit[1:]}", flops, inversions
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                return f"{bit} has no driver in {module_name}", flops, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, master, name, pins, pin = driver
            if master in self.modules:
                origin, flops, inversions = self.trace(master, pin, flops, inversions)
                if " " in origin:
                    return f"{origin} (inside {name})", flops, inversions
                pin_name = origin.split("[")[0]
                index = port_bits(self.modules[master], pin_name).index(origin)
                bit = pins[pin_name][index]
                continue
            if re.match(r"SDF[HL]", master):
                flops += 1
                inversions += pin == "QN"
                source = pins.get("SI", [])
                if not source:
                    return f"SI of {name} is open", flops, inversions
                bit = source[0]
            elif re.match(r"(BUF|HB|CKBUF)", master):
                bit = pins["A"][0]
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                bit = pins["A"][0]
            else:
                return f"broken at {name} ({master}, pin {pin})", flops, inversions
        return f"no end found from {bit}", flops, inversions

    def count(self, module_name, pattern):
        total = 0
        for master, _, _ in self.modules[module_name].instances:
            if master in self.modules:
                total += self.count(master, pattern)
            elif re.match(pattern, master):
                total += 1
        return total


# Cell models
def cell_models(work, netlists_text, report):
    liberty = [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}"
               for vt in ("LVT", "RVT", "SLVT") for group in LIBERTY_GROUPS]
    missing = [str(path) for path in liberty if not path.exists()]
    if missing:
        report.item(False, f"kit Liberty missing: {', '.join(missing)}")
        return None
    cells = work / "cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    run = subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        report.item(False, f"yosys could not turn the kit's Liberty into models: {run.stdout[-400:]}")
        return None
    print(f"read {len(liberty)} Liberty files of the kit (TT, LVT, RVT and SLVT) into {cells.name} with yosys read_liberty")

    defined = set(re.findall(r"^module (\S+?)\(", cells.read_text(), flags=re.M))
    extra = []

    # read_liberty leaves out the clock gates, so they get a latch model here. The latch
    # is written with a nonblocking assignment, like the flops, to avoid a race at the edge.
    for master in sorted(set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", netlists_text, flags=re.M))):
        extra.append(f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                     f"  reg enable;\n"
                     f"  always @(CLK or ENA or SE)\n"
                     f"    if (!CLK) enable <= ENA | SE;\n"
                     f"  assign GCLK = CLK & enable;\n"
                     f"endmodule\n")
        defined.add(master)

    # Cells without signal pins (taps, fill, decap)
    for master in sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\);", netlists_text, flags=re.M)) - defined):
        extra.append(f"module {master}();\nendmodule\n")
        defined.add(master)

    (work / "cells_extra.v").write_text("\n".join(extra))
    files = [cells, work / "cells_extra.v", ROOT / "models" / "fakeram7_64x256.sv"]
    for name in SRAM_MODELS:
        source = PLATFORM / "verilog" / f"{name}.v"
        target = work / f"{name}.v"
        target.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", source.read_text(),
                                 flags=re.S | re.M))
        files.append(target)
    return files


def cell_directions(cells):
    directions = {}
    master = None
    for line in cells.read_text().splitlines():
        found = re.match(r"module (\S+?)\(", line)
        if found:
            master = found.group(1)
            directions[master] = {}
            continue
        found = re.match(r"\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+);", line)
        if found and master:
            directions[master][found.group(2)] = found.group(1)
    directions.update({name: {"rd_out": "output"} for name in SRAM_MODELS + ["fakeram7_64x256"]})
    return directions


def default_odb(level):
    for stage in STAGES:
        path = RESULTS / level / "base" / stage
        if path.exists():
            return path
    return RESULTS / level / "base" / "3_place.odb"


def write_netlist(odb, target, edit, work):
    script = work / f"write_{target.stem}.tcl"
    lines = [f"read_db {odb.resolve()}"]
    if edit:
        lines.append(f"source {edit.resolve()}")
    lines.append(f"write_verilog {target}")
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], cwd=work,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / f"write_{target.stem}.log").write_text(run.stdout)
    return run.returncode == 0 and target.exists(), run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["pfd_lane", "pfd_extractor", "pfd_cluster"])
    parser.add_argument("--odb", type=Path, help="stitched database of the level (default: its latest from 3_place on)")
    parser.add_argument("--partition-odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's database for the top (default: its latest from 3_place on)")
    parser.add_argument("--edit", type=Path, help="Tcl run on the level's database before its netlist is written")
    parser.add_argument("--work", type=Path, help="scratch folder (default build/checks/scan_shift/LEVEL)")
    options = parser.parse_args()

    work = (options.work or ROOT / "build" / "checks" / "scan_shift" / options.level).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    report = Report()

    # Netlists from the databases
    databases = {options.level: options.odb or default_odb(options.level)}
    if options.level == "pfd_cluster":
        given = dict(entry.split("=", 1) for entry in options.partition_odb)
        for level in sorted(set(PARTITIONS.values())):
            databases[level] = Path(given[level]) if level in given else default_odb(level)
    netlists = []
    for level, odb in databases.items():
        if not odb.exists():
            report.item(False, f"{level}: no database at {odb}")
            continue
        target = work / f"{level}.v"
        good, log = write_netlist(odb, target, options.edit if level == options.level else None, work)
        if not good:
            report.item(False, f"{level}: write_verilog failed on {odb}: {log.strip().splitlines()[-1:]}")
            continue
        print(f"read {odb}, wrote {target.name}" + (f" after {options.edit}" if options.edit and level == options.level else ""))
        netlists.append(target)
    if report.failed:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    text = "\n".join(path.read_text() for path in netlists)
    files = cell_models(work, text, report)
    if files is None:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if options.level not in modules:
        report.item(False, f"module {options.level} not found in {netlists[0]}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    top = modules[options.level]
    tracer = Tracer(modules, cell_directions(work / "cells.v"))

    # Chains from the netlist
    outputs = port_bits(top, "scan_out")
    inputs = port_bits(top, "scan_in")
    chains = {}
    chained = 0
    for out_bit in outputs:
        origin, flops, inversions = tracer.trace(options.level, out_bit, 0, 0)
        if origin not in inputs:
            report.item(False, f"{out_bit}: no chain from a scan_in ({origin}, after {flops} flops)")
            continue
        if flops == 0:
            report.item(False, f"{out_bit}: {origin} reaches it through no flop")
            continue
        chains[out_bit] = (origin, flops, inversions % 2)
        chained += flops
    flop_total = tracer.count(options.level, r"SDF[HL]")
    plain_flops = tracer.count(options.level, r"DFF")
    print(f"traced {len(chains)} chains of {len(outputs)} scan_out pins, {chained} of {flop_total} scan flops, "
          f"longest {max((c[1] for c in chains.values()), default=0)}")
    report.item(plain_flops == 0, f"every flop is a scan flop ({plain_flops} flops without scan)")
    report.item(chained == flop_total, f"every scan flop is on one chain ({chained} on chains, {flop_total} in the netlist)")
    if not chains:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # Pattern and wrapper
    width = len(outputs)
    cycles = max(c[1] for c in chains.values()) + PATTERN_BITS
    generator = random.Random(1749)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(work / "pattern.txt", "w") as stream:
        for row in pattern:
            stream.write("".join(str(b) for b in reversed(row)) + "\n")

    clocks = ["core_clk"] + (["axi_clk"] if "axi_clk" in top.ports else [])
    connections = [f".{clock}(shift_clock)" for clock in clocks]
    connections += [".core_rst_n(1'b1)"] + ([".axi_rst_n(1'b1)"] if "axi_rst_n" in top.ports else [])
    connections += [".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    (work / "scan_shift_dut.v").write_text(
        f"module scan_shift_dut(input shift_clock, input scan_en, input test_mode,\n"
        f"  input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);\n"
        f"  {options.level} u_level({', '.join(connections)});\n"
        f"endmodule\n")

    # Simulation
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
               f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}"]
    command += [str(f) for f in files + netlists] + [str(work / "scan_shift_dut.v"), str(BENCH)]
    build = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "iverilog.log").write_text(build.stdout)
    if build.returncode != 0:
        print("\n".join([line for line in build.stdout.splitlines() if "error" in line.lower()][:20]))
        report.item(False, f"iverilog stopped (exit {build.returncode}), log in {work / 'iverilog.log'}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    run = subprocess.run(["vvp", "-n", str(image), f"+pattern={work / 'pattern.txt'}", f"+out={work / 'shifted.txt'}"],
                         cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    (work / "vvp.log").write_text(run.stdout)
    shifted_file = work / "shifted.txt"
    if run.returncode != 0 or not shifted_file.exists():
        report.item(False, f"the simulation did not finish (vvp exit {run.returncode}), log in {work / 'vvp.log'}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    shifted = [line.strip() for line in shifted_file.read_text().splitlines() if line.strip()]
    print(f"shifted {cycles} cycles at 10 ns with scan_en = 1 and test_mode = 1 ({len(shifted)} samples)")

    # Compare: bit t at scan_out is the pattern bit from t - (flops - 1) cycles earlier, inverted by each QN and inverter
    for out_bit in outputs:
        if out_bit not in chains:
            continue
        origin, flops, parity = chains[out_bit]
        out_index = width - 1 - outputs.index(out_bit)
        in_index = width - 1 - inputs.index(origin)
        wrong = 0
        first_wrong = None
        for t in range(flops - 1, cycles):
            sample = shifted[t][width - 1 - out_index] if t < len(shifted) else "x"
            expected = str(pattern[t - flops + 1][in_index] ^ parity)
            if sample != expected:
                wrong += 1
                first_wrong = first_wrong if first_wrong is not None else t
        sense = "inverting" if parity else "non-inverting"
        text = f"{origin} to {out_bit}: {flops} flops, {sense}, {cycles - flops + 1} bits"
        if wrong:
            text += f", {wrong} wrong from cycle {first_wrong}"
        report.item(wrong == 0, text)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
