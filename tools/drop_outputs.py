#!/usr/bin/env python3
"""Drop output ports from the top module of a flat netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--spares", help="spare cells of a metal-only change (spares_used.txt), renamed as their registers")
    parser.add_argument("--reference", help="netlist whose register names the renamed spares take")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Give each spare flip-flop that a metal-only change put to use the name
    # of its register in the reference, so that the proof pairs them by name
    if args.spares:
        with open(args.reference) as source:
            reference = source.read()
        renamed = 0
        with open(args.spares) as listing:
            for line in listing:
                words = line.split()
                if len(words) < 3 or not words[0].endswith("$eco"):
                    continue
                register = words[0][:-len("$eco")]
                names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", reference)))
                if len(names) != 1:
                    sys.exit(f"drop_outputs: {len(names)} instances of register {register} in {args.reference}")
                spare = words[2]
                text, count = re.subn(r"(?<![\w$.\\])" + re.escape(spare) + r"(?=\s*\()",
                                     lambda match: "\\" + names[0] + " ", text)
                if count != 1:
                    sys.exit(f"drop_outputs: spare {spare} occurs {count} times as an instance in {args.netlist}")

                # the output net takes the register's name too
                start = text.index("\\" + names[0] + " ")
                output = re.search(r"\.Q\(\s*([^\s()]+)\s*\)", text[start:text.index(";", start)])
                if not output:
                    sys.exit(f"drop_outputs: spare {spare} has no connected Q")
                net = output.group(1)
                text, count = re.subn(r"(?<![\w$.\\])" + re.escape(net) + r"(?![\w$\[])",
                                      lambda match: "\\" + register + " ", text)
                if count < 2:
                    sys.exit(f"drop_outputs: net {net} of spare {spare} occurs {count} times in {args.netlist}")
                renamed += 1
        print(f"drop_outputs: {renamed} spare flip-flops take their registers' names")

    # Find the header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_outputs: module {args.top} has no end")
    body = text[body_start:body_end]

    # Turn each dropped output into a wire, so its driver stays connected
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: {port} of {args.top} is not declared as an output on a line of its own")

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + body + text[body_end:]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"drop_outputs: wrote {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
