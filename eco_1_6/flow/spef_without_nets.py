#!/usr/bin/env python3
# SPEF without the nets that a patch touched

import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a SPEF file and leave out the named nets.")
parser.add_argument("spef")
parser.add_argument("nets", help="file with one net name a line")
parser.add_argument("out")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


with open(args.nets) as handle:
    wanted = {plain(line.strip()) for line in handle if line.strip()}

# Map the name indices, then copy every D_NET block whose net is not wanted
names = {}
dropped = set()
copied = 0
in_map = False
skipping = False
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and words and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
            names[words[0]] = plain(words[1])
        elif words[:1] == ["*D_NET"]:
            in_map = False
            name = names.get(words[1], plain(words[1]))
            skipping = name in wanted
            if skipping:
                dropped.add(name)
            else:
                copied += 1
        if not skipping:
            target.write(line)
        if skipping and words[:1] == ["*END"]:
            skipping = False

missing = wanted - dropped
print(f"spef_without_nets: {copied} nets copied, {len(dropped)} left out of {args.spef}")
# A touched net that the base did not have is new, and only those may be missing
for name in sorted(missing):
    print(f"spef_without_nets: {name} is not in {args.spef}")
if not names:
    print(f"spef_without_nets: FAIL, {args.spef} has no name map", file=sys.stderr)
    sys.exit(1)
