#!/bin/sh
# One equivalence job

set -eu

if [ $# -lt 4 ]; then
  echo "usage: $0 FOLDER NETLIST REFERENCE STAGES [CONSTANT=VALUE..]" >&2
  exit 2
fi
folder=$1
netlist=$2
reference=$3
stages=$4
shift 4
name=$(basename "$folder")
expect=${EQCHECK_EXPECT:-0}
budget=${EQCHECK_BUDGET:-600}

for input in "$netlist" "$reference" "$reference.boxes" "$stages/ladder.txt" "$EQCHECK_TEMPLATE"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: $name: $input is missing" >&2
    exit 1
  fi
done

# Start from an empty folder, so that no earlier verdict survives
rm -rf "$folder"
mkdir -p "$folder/inputs"
case $(cd "$folder" && pwd -P) in
  "$folder") ;;
  *) echo "eqcheck: $name: $folder passes through a symbolic link, which eqcheck refuses" >&2; exit 1 ;;
esac

# Copy the inputs one folder below the job
cp "$netlist" "$folder/inputs/net.v"
cp "$reference" "$folder/inputs/ref.v"
cp "$reference.boxes" "$folder/inputs/ref.v.boxes"
cp -r "$stages" "$folder/inputs/stages"

# Fill in the job template
liberty=$(for lib in $EQCHECK_LIBERTY; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(for clock in $EQCHECK_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
constants=""
if [ $# -gt 0 ]; then
  constants="constants: {$(printf '%s, ' "$@" | sed -e 's/=/: /g' -e 's/, $//')}"
fi
sed -e "s|@NAME@|$name|" \
    -e "s|@TOP@|$EQCHECK_TOP|" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$EQCHECK_THREADS|" \
    -e "s|@BUDGET@|$budget|" \
    "$EQCHECK_TEMPLATE" > "$folder/job.yaml"

# Run the proof
echo "eqcheck: $name: proving $netlist against the RTL (budget ${budget} s)"
start=$(date +%s)
set +e
(cd "$folder" && "$EQCHECK" --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' "$folder/eqcheck.out" | tail -1)
[ -n "$verdict" ] || verdict=NONE
grep -E 'Verdict:|Found difference|diagnosis: suspect' "$folder/eqcheck.out" | sed -E "s/^(\[[^]]*\] ){3}/eqcheck: $name: /" || true
printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$verdict" "$status" "$seconds" "${EQCHECK_SOURCE:-$netlist}" > "$folder/result.tsv"

# Judge the exit code. Only 0 is a proof, and 2 (no answer) never passes.
if [ "$expect" = 0 ]; then
  if [ "$status" -ne 0 ]; then
    echo "eqcheck: $name: FAIL, exit $status after $seconds s (log in $folder)" >&2
    tail -5 "$folder/eqcheck.out" >&2
    exit 1
  fi
  echo "eqcheck: $name: PASS in $seconds s"
else
  if [ "$status" -ne "$expect" ]; then
    echo "eqcheck: $name: FAIL, exit $status where the changed netlist must give $expect (log in $folder)" >&2
    exit 1
  fi
  echo "eqcheck: $name: PASS, the changed netlist was refused with exit $status in $seconds s"
fi
