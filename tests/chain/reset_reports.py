#!/usr/bin/env python3
"""Expected reports of the reset copy"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import kp_model as model  # noqa: E402

KEPT = 0
CUT = 1
LOST = 2
STATE_NAMES = {KEPT: "kept", CUT: "cut", LOST: "lost"}

# The testbench resets its copy while CPI 1 is framed and CPI 0's reports
# leave, so a case needs CPIs on both sides of that.
RESET_CPI = 1
LEAST_CPIS = RESET_CPI + 3


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def load_case(name):
    folder = ROOT / "tests" / "cases" / name
    replica = np.array(read_hex(folder / "replica.hex"))
    replica = np.stack([model.to_signed(replica >> 12, 12), model.to_signed(replica, 12)], axis=1)
    words = read_hex(folder / "cpis.hex")
    windows = read_hex(folder / "window.hex")
    samples = np.array(read_hex(folder / "samples.hex"))
    samples = np.stack([model.to_signed(samples >> 16, 16), model.to_signed(samples, 16)], axis=1)
    cpis = []
    first = 0
    for index, word in enumerate(words):
        pulses = (word >> 16) & 31
        cpis.append({
            "wave": word & 3,
            "apply": bool(word & 4),
            "threshold": (word >> 4) & 0xFFF,
            "window": windows[16 * index:16 * index + 16],
            "pulses": samples[first:first + 256 * pulses].reshape(pulses, 256, 2),
        })
        first += 256 * pulses
    return (replica[:256], replica[256:]), cpis, read_hex(folder / "reports.hex")


# Replay the host as the testbench drives it: the set of CPI 0 goes in before
# its tbi_cpi, and the set of CPI c + 1 right after the tbi_cpi of CPI c.
# With realign the copy is reset once in CPI reset_in, after the reports of
# the CPI before have left, and the host then writes the next CPI's set and
# the count of the CPI being framed plus 1. Late, that count write comes after
# the next tbi_cpi, and the host writes the count read again plus 1.
def replay(replicas, cpis, reset_in=None, strobe_lost=False, realign=None):
    channel = model.Channel(*replicas)
    states = []
    reports = []
    taken = 0
    if cpis[0]["apply"]:
        channel.write(cpis[0]["window"], cpis[0]["threshold"], True)
    for index, cpi in enumerate(cpis):
        # A second reset ends just before the tbi_cpi of the CPI after the
        # first, and a tbi_cpi sampled at the first edge after it is lost.
        if reset_in is not None and realign is None and index == reset_in + 1:
            channel.reset()
            taken = 0
        if strobe_lost and index == reset_in + 1:
            reports.append([])
            states.append(LOST)
        else:
            reports.append(channel.start_cpi(cpi["pulses"], cpi["wave"]))
            states.append(KEPT)
            taken += 1
        if realign == "late" and index == reset_in + 1:
            channel.write_count(index)
            channel.write_count(index + 1)
        if index + 1 < len(cpis) and cpis[index + 1]["apply"]:
            following = cpis[index + 1]
            channel.write(following["window"], following["threshold"], True)

        # The reset drops the CPI being framed and cuts the report stream of
        # the one before.
        if index == reset_in:
            channel.reset()
            taken = 0
            states[index] = LOST
            if index > 0 and realign is None:
                states[index - 1] = CUT
            if realign is not None:
                following = cpis[index + 1]
                channel.write(following["window"], following["threshold"], True)
            if realign == "early":
                channel.write_count(index + 1)
    # CPI_STATE at the end: bit 12 the corner-turn half, which toggles with
    # every CPI taken since the reset, and bits 3:0 the COUNT field
    return states, reports, ((taken & 1) << 12) | channel.count_read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("reset", choices=["compute", "port", "realign"])
    parser.add_argument("output", type=Path)
    parser.add_argument("--strobe-lost", action="store_true",
                        help="the tbi_cpi of the CPI after the reset comes in the first cycle after a second reset")
    parser.add_argument("--late", action="store_true",
                        help="with realign, the count is written after the next tbi_cpi and written again")
    parser.add_argument("--wrong-rejoin", action="store_true",
                        help="let the copy rejoin as if the compute reset had not happened, for a run that must fail")
    args = parser.parse_args()

    replicas, cpis, expected = load_case(args.case)
    if len(cpis) < LEAST_CPIS:
        sys.exit(f"reset_reports: case {args.case} has {len(cpis)} CPIs, the reset runs need {LEAST_CPIS}")

    # check that the model still gives the committed reports
    _, plain, plain_state = replay(replicas, cpis)
    if [word for reports in plain for word in reports] != expected:
        sys.exit(f"reset_reports: the model does not reproduce tests/cases/{args.case}/reports.hex")
    print(f"reset_reports: model reproduces the {len(expected)} reports of case {args.case}")

    # Only a compute reset touches the reports. A register-port reset leaves
    # the copy reporting as the others do.
    compute = args.reset == "compute"
    if (args.wrong_rejoin or args.strobe_lost) and not compute:
        sys.exit("reset_reports: --wrong-rejoin and --strobe-lost need a compute reset")
    if args.late and args.reset != "realign":
        sys.exit("reset_reports: --late needs realign")
    realign = ("late" if args.late else "early") if args.reset == "realign" else None
    states, reports, final_state = replay(replicas, cpis, None if args.reset == "port" else RESET_CPI,
                                          args.strobe_lost, realign)
    if args.wrong_rejoin:
        reports = reports[:RESET_CPI + 1] + plain[RESET_CPI + 1:]
        final_state = plain_state

    # write the number of CPIs, the final CPI_STATE fields, each CPI's state and count, then the reports
    lines = [
        f"// Generated by tests/chain/reset_reports.py from the reference model, case {args.case},"
        f" {'register-port' if args.reset == 'port' else 'compute'} reset in CPI {RESET_CPI}"
        + (f", re-aligned {'after' if args.late else 'before'} the tbi_cpi of CPI {RESET_CPI + 1}" if realign else "")
        + (f", tbi_cpi of CPI {RESET_CPI + 1} lost" if args.strobe_lost else "")
        + (", with a wrong rejoin" if args.wrong_rejoin else ""),
        "// CPIs, CPI_STATE bits 12 and 3:0 at the end, per CPI {state[17:16], reports[15:0]}, then the reports",
        f"{len(cpis):08x}",
        f"{final_state:08x}",
    ]
    lines += [f"{(state << 16) | len(r):08x}" for state, r in zip(states, reports)]
    lines += [f"{word:08x}" for r in reports for word in r]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    for index, (state, r) in enumerate(zip(states, reports)):
        print(f"reset_reports: CPI {index} {STATE_NAMES[state]}, {len(r)} reports"
              + (f", CPI count {r[0] >> 28}" if r else ""))
    print(f"reset_reports: wrote {args.output}")


if __name__ == "__main__":
    main()
