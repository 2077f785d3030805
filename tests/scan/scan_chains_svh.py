#!/usr/bin/env python3
"""Scan chain probes for the shift testbench."""

import argparse
import re
import sys

CLOCKS = {"clk": 0, "reg_clk": 1}
PORT_WIDTH = 9


class DescriptionError(Exception):
    pass


def port_index(name, kind, line_number):
    match = re.fullmatch(kind + r"\[(\d+)\]", name)
    if not match or int(match.group(1)) >= PORT_WIDTH:
        raise DescriptionError(f"line {line_number}: '{name}' is no {kind} port")
    return int(match.group(1))


def read_description(path):
    chains = []
    header = {}
    chain = None
    with open(path, encoding="ascii") as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if chain is not None and keyword not in ("flop", "end"):
                raise DescriptionError(f"line {line_number}: chain {chain['index']} has no end line")
            if keyword in ("design", "chains") and len(words) == 2:
                header[keyword] = words[1]
            elif keyword == "enable" and len(words) == 3:
                header[keyword] = (words[1], words[2])
            elif keyword == "chain" and len(words) == 7:
                index, scan_in, scan_out, clock, edge, length = words[1:]
                if not index.isdigit() or not length.isdigit():
                    raise DescriptionError(f"line {line_number}: bad chain line")
                if clock not in CLOCKS:
                    raise DescriptionError(f"line {line_number}: unknown clock '{clock}'")
                if edge not in ("rise", "fall"):
                    raise DescriptionError(f"line {line_number}: unknown edge '{edge}'")
                chain = {
                    "index": int(index),
                    "in": port_index(scan_in, "scan_in", line_number),
                    "out": port_index(scan_out, "scan_out", line_number),
                    "clock": clock,
                    "edge": edge,
                    "length": int(length),
                    "flops": [],
                }
            elif keyword == "flop" and len(words) == 3 and chain is not None:
                if words[1] != str(len(chain["flops"]) + 1):
                    raise DescriptionError(
                        f"line {line_number}: position {words[1]} follows {len(chain['flops'])}")
                chain["flops"].append(words[2])
            elif keyword == "end" and len(words) == 2 and chain is not None:
                if words[1] != str(chain["index"]):
                    raise DescriptionError(f"line {line_number}: end {words[1]} closes chain {chain['index']}")
                if len(chain["flops"]) != chain["length"]:
                    raise DescriptionError(
                        f"chain {chain['index']} lists {len(chain['flops'])} flip-flops, its length is {chain['length']}")
                chains.append(chain)
                chain = None
            else:
                raise DescriptionError(f"line {line_number}: cannot read '{line.strip()}'")
    if chain is not None:
        raise DescriptionError(f"chain {chain['index']} has no end line")
    for key in ("design", "enable", "chains"):
        if key not in header:
            raise DescriptionError(f"no {key} line")
    if header["enable"] != ("scan_en", "1"):
        raise DescriptionError(f"the testbench shifts with scan_en at 1, the description says {header['enable']}")
    if not header["chains"].isdigit() or int(header["chains"]) != len(chains):
        raise DescriptionError(f"{len(chains)} chains, the chains line says {header['chains']}")
    for key in ("index", "in", "out"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            raise DescriptionError(f"two chains share a {key} value")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        raise DescriptionError("a flip-flop stands on two chains or twice on one")
    return header, chains


def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_include(chains, path):
    flops = [(number, position, name) for number, chain in enumerate(chains)
             for position, name in enumerate(chain["flops"], 1)]
    with open(path, "w", encoding="ascii") as handle:
        handle.write("// Scan chain probes, written by tests/scan/scan_chains_svh.py\n\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\n")
        handle.write(f"localparam int CHAIN_NUMBER [CHAINS] = {array(c['index'] for c in chains)};\n")
        handle.write(f"localparam int CHAIN_IN [CHAINS] = {array(c['in'] for c in chains)};\n")
        handle.write(f"localparam int CHAIN_OUT [CHAINS] = {array(c['out'] for c in chains)};\n")
        handle.write(f"localparam int CHAIN_CLOCK [CHAINS] = {array(CLOCKS[c['clock']] for c in chains)};\n")
        handle.write(f"localparam bit CHAIN_RISE [CHAINS] = {array(int(c['edge'] == 'rise') for c in chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = {array(c['length'] for c in chains)};\n")
        handle.write(f"localparam int FLOP_CHAIN [FLOPS] = {array(f[0] for f in flops)};\n")
        handle.write(f"localparam int FLOP_POSITION [FLOPS] = {array(f[1] for f in flops)};\n")
        handle.write("localparam string FLOP_NAME [FLOPS] = '{\n")
        handle.write(",\n".join(f'  "{name}"' for _, _, name in flops))
        handle.write("\n};\n\n")
        handle.write("wire flop_state [FLOPS];\n")
        for index, (_, _, name) in enumerate(flops):
            handle.write(f"assign flop_state[{index}] = dut.\\{name} .Q;\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description")
    parser.add_argument("include")
    arguments = parser.parse_args()
    try:
        header, chains = read_description(arguments.description)
    except (DescriptionError, OSError, UnicodeDecodeError) as error:
        print(f"scan: FAIL, {arguments.description}: {error}")
        return 1
    write_include(chains, arguments.include)
    for chain in chains:
        print(f"scan: chain {chain['index']} scan_in[{chain['in']}] to scan_out[{chain['out']}] "
              f"on {chain['clock']} {chain['edge']}, {chain['length']} flip-flops")
    print(f"scan: {len(chains)} chains of {header['design']}, "
          f"{sum(c['length'] for c in chains)} flip-flops, probes in {arguments.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
