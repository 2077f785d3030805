#!/usr/bin/env python3
"""Copy of a Liberty view with one arc moved, as a bad input for the view check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", default="rise_constraint")
    parser.add_argument("--add-ns", type=float, required=True)
    parser.add_argument("--entry", type=int, nargs=2, metavar=("ROW", "COLUMN"),
                        help="move this one entry of the table alone (negative counts from the end)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = Path(args.liberty).read_text().splitlines(keepends=True)
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)')
    number_pattern = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
    in_pin = False
    timing_type = None
    state = "search"
    edited = 0
    table_lines = []
    for number, line in enumerate(lines):
        if not in_pin:
            in_pin = bool(pin_start.match(line))
            continue
        if re.match(r'^\s*pin\s*\(', line):
            break
        if re.match(r'^\s*timing\s*\(\s*\)', line):
            timing_type = None
        match = re.match(r'^\s*timing_type\s*:\s*(\w+)', line)
        if match:
            timing_type = match.group(1)

        # Find the one table
        if state == "search" and timing_type == args.timing_type and re.match(r'^\s*' + args.table + r'\s*\(', line):
            state = "table"
        elif state == "table" and ("values" in line or table_lines):
            table_lines.append(number)
            if ");" in line:
                break
    if not table_lines:
        print(f"check_views_edit: no {args.table} of {args.timing_type} on pin {args.pin}")
        return 1

    def moved(value):
        return f"{float(value.group(0)) + args.add_ns:.5f}"

    # Move one entry, or every value of the one table
    if args.entry:
        row, column = args.entry
        try:
            number = table_lines[row]
            found = list(number_pattern.finditer(lines[number]))
            match = found[column]
        except IndexError:
            print(f"check_views_edit: {args.table} of {args.timing_type} on {args.pin} has no entry {row} {column}")
            return 1
        line = lines[number]
        lines[number] = line[:match.start()] + moved(match) + line[match.end():]
        print(f"check_views_edit: entry {row} {column}: {match.group(0)} becomes {moved(match)}")
        edited = 1
    else:
        for number in table_lines:
            lines[number] = number_pattern.sub(moved, lines[number])
        edited = len(table_lines)
    Path(args.output).write_text("".join(lines))
    print(f"check_views_edit: moved {args.table} of {args.timing_type} on {args.pin} by {args.add_ns} ns "
          f"({edited} lines) into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
