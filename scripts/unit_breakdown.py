#!/usr/bin/env python3
"""Cells, flops and clock gates of each of the top's units, from a Yosys stat report with the units kept."""
import re
import sys
from collections import OrderedDict

LEAF = re.compile(r"_ASAP7_|^fakeram")


def read_modules(path):
    text = open(path).read()
    modules = OrderedDict()
    pattern = r"^=== (\S+) ===\n(.*?)Chip area for module '\\\S+': ([\d.]+)"
    for match in re.finditer(pattern, text, re.S | re.M):
        cells = {}
        for line in match.group(2).splitlines():
            cell = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
            if cell and LEAF.search(cell.group(2)):
                cells[cell.group(2)] = int(cell.group(1))
        modules[match.group(1)] = cells
    if not modules:
        sys.exit(f"{path}: no module statistics found")
    return modules


def unit_name(module):
    if "$" not in module:
        return f"top glue ({module})"
    return module.split("$", 1)[1].replace("pfd_cluster.", "")


def main():
    modules = read_modules(sys.argv[1])
    rows = []
    for module, cells in modules.items():
        logic = {name: count for name, count in cells.items() if not name.startswith("fakeram")}
        rows.append((
            unit_name(module),
            sum(logic.values()),
            sum(count for name, count in logic.items() if name.startswith(("DFF", "SDF"))),
            sum(count for name, count in logic.items() if name.startswith("ICG")),
            sum(count for name, count in logic.items() if name.startswith(("BUF", "INV"))),
        ))
    total = sum(row[1] for row in rows)
    print(f"{'unit':36s} {'cells':>7s} {'flops':>6s} {'ICG':>4s} {'buf/inv':>7s} {'share':>6s}")
    for row in sorted(rows, key=lambda row: -row[1]):
        print(f"{row[0]:36s} {row[1]:7d} {row[2]:6d} {row[3]:4d} {row[4]:7d} {100 * row[1] / total:5.1f}%")
    print(f"{'total':36s} {total:7d} {sum(row[2] for row in rows):6d} "
          f"{sum(row[3] for row in rows):4d} {sum(row[4] for row in rows):7d}")


if __name__ == "__main__":
    main()
