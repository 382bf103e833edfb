#!/usr/bin/env python3
"""Four-state simulation of pfd_cluster in Icarus: no control output may be X or Z after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
BENCH = ROOT / "tests" / "four_state_tb.sv"
SRAM_MODELS = ["fakeram_256x128", "fakeram_256x64"]
CELL_LIBRARY = "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def rtl_files(source_root):
    design = json.loads((ROOT / "designs" / "pfd_cluster.json").read_text())
    files = []
    for pattern in design["files"]:
        for path in sorted(source_root.glob(pattern)):
            if path not in files:
                files.append(path)
    return files


# Icarus cannot parse the kit's edge-sensitive specify paths, and the timing
# checks are no use without delays, so the specify blocks are left out.
def strip_specify(text):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)


def kit_models(kit, work):
    models = []
    for name in SRAM_MODELS:
        source = kit / f"{name}.v"
        print(f"read {source}")
        target = work / f"{name}.v"
        target.write_text(strip_specify(source.read_text()))
        models.append(target)

    # The clock gate keeps its specify block, whose delayed signals Icarus joins to the pins.
    source = kit / CELL_LIBRARY
    print(f"read {source} ({CLOCK_GATE} and its latch primitive)")
    text = source.read_text()
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, flags=re.S | re.M)
    gate = re.search(rf"^module {CLOCK_GATE} \(.*?^endmodule", text, flags=re.S | re.M)
    if not latch or not gate:
        raise RuntimeError(f"{CLOCK_GATE} or altos_latch not found in {source}")
    target = work / "clock_gate_cell.v"
    target.write_text("`timescale 1ns/10ps\n" + latch.group(0) + "\n\n" + gate.group(0) + "\n")
    models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state",
                        help="scratch folder (default build/checks/four_state)")
    parser.add_argument("--patch", type=Path,
                        help="a patch applied with -p1 to a scratch copy of rtl/ before the run")
    parser.add_argument("--kit", type=Path, default=KIT, help="the kit's Verilog folder")
    options = parser.parse_args()

    work = options.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    passed = 0
    failed = 0
    try:
        source_root = ROOT
        if options.patch:
            shutil.copytree(ROOT / "rtl", work / "rtl")
            shutil.copytree(ROOT / "designs", work / "designs")
            print(f"apply {options.patch} to a copy of rtl/ in {work}")
            subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(options.patch.resolve())],
                           check=True, stdout=subprocess.PIPE, text=True)
            source_root = work
        files = rtl_files(source_root)
        print(f"read {len(files)} RTL files of pfd_cluster from {source_root / 'rtl'}")
        print(f"read {ROOT / 'models' / 'fakeram7_64x256.sv'}")
        files += [ROOT / "models" / "fakeram7_64x256.sv"] + kit_models(options.kit, work)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # Build
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + [str(f) for f in files] + [str(BENCH)]
    build = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "iverilog.log").write_text(build.stdout)
    if build.returncode != 0:
        errors = [line for line in build.stdout.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        print(f"FAIL iverilog stopped (exit {build.returncode}), log in {work / 'iverilog.log'}")
        print("0 passed, 1 failed")
        return 1
    print(f"built {image.name} with iverilog -g2012")

    # Run
    run = subprocess.run(["vvp", "-n", str(image)], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True, timeout=1800)
    (work / "vvp.log").write_text(run.stdout)
    closing = None
    for line in run.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ", "four-state:")):
            print(line)
            passed += line.startswith("PASS ")
            failed += line.startswith("FAIL ")
        elif re.fullmatch(r"\d+ passed, \d+ failed", line):
            closing = line
    if closing is None or run.returncode != 0:
        print(f"FAIL the bench did not finish (vvp exit {run.returncode}), log in {work / 'vvp.log'}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
