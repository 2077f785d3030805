#!/usr/bin/env python3
# Pins of a block's LEF: write them as a table, or compare them with one

import argparse
import re
import sys


def read_pins(path):
    """Return the macro's size and, for each pin, its direction, use and shapes."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO found")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE in MACRO {macro.group(1)}")
    rows = [f"MACRO {macro.group(1)} SIZE {float(size.group(1)):.3f} {float(size.group(2)):.3f}"]
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    if not pins:
        raise ValueError(f"{path}: no PIN in MACRO {macro.group(1)}")
    for name, pin in pins:
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        rows.append(f"PIN {name} {direction.group(1) if direction else '-'} {use.group(1) if use else 'SIGNAL'}")
        layer = None
        shapes = 0
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if layer is None or len(numbers) != 4:
                    raise ValueError(f"{path}: pin {name}: cannot read '{line}'")
                rows.append(f"  {name} {layer} " + " ".join(f"{value:.3f}" for value in numbers))
                shapes += 1
            elif line.startswith(("POLYGON", "VIA")):
                raise ValueError(f"{path}: pin {name}: shape '{line.split()[0]}' is not compared")
        if shapes == 0:
            raise ValueError(f"{path}: pin {name} has no shape")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF")
    parser.add_argument("--write", help="write its pin table to this file")
    parser.add_argument("--against", help="pin table to compare with")
    args = parser.parse_args()
    if bool(args.write) == bool(args.against):
        parser.error("give --write or --against")

    try:
        rows = read_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"pins: FAIL, {error}")
        return 1
    pin_count = sum(1 for row in rows if row.startswith("PIN "))

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(f"# Pins of {args.lef}, written by scripts/lef_pins.py\n")
            handle.write("\n".join(rows) + "\n")
        print(f"pins: wrote {pin_count} pins to {args.write}")
        return 0

    try:
        with open(args.against) as handle:
            reference = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"pins: FAIL, {error}")
        return 1
    missing = sorted(set(reference) - set(rows))
    extra = sorted(set(rows) - set(reference))
    for row in missing:
        print(f"pins: only in {args.against}: {row.strip()}")
    for row in extra:
        print(f"pins: only in {args.lef}: {row.strip()}")
    if missing or extra or len(rows) != len(reference):
        print(f"pins: FAIL, {len(missing)} lines only in the reference, {len(extra)} only in the LEF")
        return 1
    print(f"pins: PASS, size and {pin_count} pins with every shape equal to {args.against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
