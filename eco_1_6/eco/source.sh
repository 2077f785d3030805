#!/bin/sh
# Patched copy of the sources for the metal-only change

set -e
cd "$(dirname "$0")/.."
out=${ECO_SOURCE:-build/eco/src}

# copy the frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests model design.json "$out"/

# apply the patches in name order; with none, the copy equals the sources
found=0
for patch in eco/*.patch; do
  [ -e "$patch" ] || continue
  echo "eco: applying $patch to $out"
  patch -s -p1 -d "$out" < "$patch"
  found=$((found + 1))
done
echo "eco: $found patches applied"

# point the sign-off's design file at the copy, from the project's root
python3 - "$out" <<'PY'
import json
import os
import sys

out = os.path.relpath(sys.argv[1])
with open(f"{out}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["inc"] = [f"{out}/{name}" for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = [f"{out}/{name}" for name in bench[key]]
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY

# write the 135 MHz grade's design file of the copy
python3 scripts/grade_design.py --design "$out/design.json" --period 7.40 --out "$out/design_135.json"

# list the patched RTL from the project's root, for synthesis
relative=$(python3 -c "import os, sys; print(os.path.relpath(sys.argv[1]))" "$out")
sed -e 's,//.*,,' -e 's,#.*,,' "$out/rtl/files.f" | awk -v out="$relative" 'NF { print out "/" $1 }' > "$out/synth_files.f"
echo "eco: wrote $out"
