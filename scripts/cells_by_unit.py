#!/usr/bin/env python3
"""Count leaf cells under each instance of the top of a hierarchical netlist."""

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cells_by_unit.py NETLIST TOP")
    text = open(sys.argv[1]).read()
    top = sys.argv[2]

    # Collect each module's instances
    modules = {}
    pattern = re.compile(r"^\s+(\\?\S+)\s+(\\\S+ |[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        modules[name] = [(cell, instance.strip()) for cell, instance in pattern.findall(body)
                         if cell not in ("input", "output", "wire", "inout", "assign", "module")]
    if top not in modules:
        sys.exit(f"cells_by_unit: no module {top} in {sys.argv[1]}")

    # Count leaf cells and macros below each module
    memo = {}

    def leaves(module):
        if module not in memo:
            cells = macros = 0
            for cell, _ in modules[module]:
                if cell in modules:
                    below = leaves(cell)
                    cells += below[0]
                    macros += below[1]
                elif cell.startswith("RM_IHPSG13"):
                    macros += 1
                else:
                    cells += 1
            memo[module] = (cells, macros)
        return memo[module]

    # Group by instance of the top
    rows = defaultdict(lambda: [0, 0])
    for cell, instance in modules[top]:
        if cell in modules:
            count = leaves(cell)
        else:
            count = (0, 1) if cell.startswith("RM_IHPSG13") else (1, 0)
            instance = "(top level)"
        group = re.sub(r"^\\", "", instance).split("/")[0].split(".")[0]
        rows[group][0] += count[0]
        rows[group][1] += count[1]

    total = 0
    for group in sorted(rows, key=lambda name: -rows[name][0]):
        print(f"{group:28s} {rows[group][0]:7d} {rows[group][1]:3d}")
        total += rows[group][0]
    if total == 0:
        sys.exit("cells_by_unit: no cells found")
    print(f"{'total':28s} {total:7d} {sum(row[1] for row in rows.values()):3d}")


if __name__ == "__main__":
    main()
