#!/usr/bin/env python3
# Clock gate check on the monitored workload log

import argparse
import re
import sys

# new register clock gates and their source clocks
GATES = {}
for bank in range(4):
    for gate in ("u_addr_gate", "u_din_gate", "u_dout_gate"):
        GATES[f"u_ct_banks.g_bank[{bank}].u_sram.{gate}"] = "clk"
for bank in range(3):
    for gate in ("u_rd_gate", "u_wr_gate", "u_dout_gate"):
        GATES[f"u_work_banks.u_w{bank}.{gate}"] = "clk"
for unit, path in (("rtu0_clk", "u_rtu0"), ("rtu1_clk", "g_unit1.u_rtu1")):
    for gate in ("u_top_gate", "u_sum_gate", "u_cmul.u_slice_gate", "u_cmul.u_sum_gate"):
        GATES[f"{path}.{gate}"] = unit
GATES["u_cfg_port.u_hold_gate"] = "reg_clk"
GATES["u_cfg_port.u_rdata_gate"] = "reg_clk"
GATES["u_cfg_port.u_access_gate"] = "clk"
GATES["u_cfg_port.u_respond_gate"] = "clk"
GATES["u_loader.u_sample_gate"] = "clk"

GATE_LINE = re.compile(r"^GATE (\S+) edges (\d+) loads (\d+) cycles (\d+) spare (\d+) missed (\d+)$")
COUNT_LINE = re.compile(r"^GATES (\d+)$")


def read_log(path, problems):
    counts = {}
    total = None
    bench = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"no log: {error}")
        return counts
    for line in lines:
        if line.startswith("BENCH "):
            bench = line.split()[1]
        if not line.startswith("GATE"):
            continue
        if total is not None:
            problems.append(f"line after the gate count: {line}")
            continue
        match = COUNT_LINE.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = GATE_LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        name = match.group(1)
        if name in counts:
            problems.append(f"gate {name} reported twice")
        counts[name] = dict(zip(("edges", "loads", "cycles", "spare", "missed"),
                                map(int, match.groups()[1:])))
    if bench != "PASS":
        problems.append(f"the workload did not pass (BENCH {bench or 'line missing'})")
    if total is None:
        problems.append("the gate counts are cut off (no GATES line)")
    elif total != len(counts):
        problems.append(f"the log holds {len(counts)} gate lines but counts {total}")
    return counts


def check(counts, problems):
    for name in GATES:
        if name not in counts:
            problems.append(f"gate {name} is missing from the log")
    for name in counts:
        if name not in GATES:
            problems.append(f"gate {name} is not in the expected list")

    # compare every gate with the loads of its group
    for name, count in counts.items():
        edges = count["edges"]
        loads = count["loads"]
        if edges != loads:
            problems.append(f"gate {name}: {edges} edges against {loads} loads")
        elif count["spare"] or count["missed"]:
            problems.append(f"gate {name}: {count['spare']} edges without a load and "
                            f"{count['missed']} loads without an edge")
        if loads == 0:
            problems.append(f"gate {name}: no load in the workload, so the gate is not exercised")
        if edges >= count["cycles"]:
            problems.append(f"gate {name}: never closes ({edges} edges in {count['cycles']} cycles)")

    # hold each clock's gates to one cycle count
    cycles = {}
    for name, count in counts.items():
        cycles.setdefault(GATES.get(name, "unknown"), set()).add(count["cycles"])
    for clock, values in sorted(cycles.items()):
        if len(values) > 1:
            problems.append(f"gates on {clock} count different cycles: {sorted(values)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--list", action="store_true", help="print the expected gates and stop")
    arguments = parser.parse_args()
    if arguments.list:
        print("\n".join(GATES))
        return 0
    if not arguments.log:
        parser.error("a log is needed")

    print(f"gates: checking {len(GATES)} clock gates in {arguments.log}")
    problems = []
    counts = read_log(arguments.log, problems)
    if counts:
        check(counts, problems)

    # print each gate's duty
    width = max(len(name) for name in GATES)
    print(f"{'gate':<{width}}  {'clock':<8}  {'edges':>7}  {'loads':>7}  {'cycles':>7}  duty")
    for name in GATES:
        if name not in counts:
            continue
        count = counts[name]
        duty = count["edges"] / count["cycles"] if count["cycles"] else 0.0
        print(f"{name:<{width}}  {GATES[name]:<8}  {count['edges']:>7}  {count['loads']:>7}  "
              f"{count['cycles']:>7}  {duty:.6f}")
    for name in GATES:
        if name in counts and counts[name]["cycles"]:
            print(f"FIGURE {name}.duty {counts[name]['edges'] / counts[name]['cycles']:.6f}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL gates: {len(problems)} problems in {arguments.log}")
        return 1
    print(f"PASS gates: all {len(GATES)} clock gates open exactly in the cycles that their registers load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
