#!/usr/bin/env bash
# Power of one bench window through the sign-off command
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh TREE CONFIG OUT"
tree=${1:?$usage}
config=${2:?$usage}
out=${3:?$usage}
threads=${POWER_THREADS:-2}
start=$SECONDS

# Take the export and layout copy of snapshot.sh
for file in inputs.txt commit.txt "$config"; do
    [ -s "$tree/$file" ] || { echo "power: missing $tree/$file, make the snapshot first"; exit 1; }
done
sed 's/^/power: input /' "$tree/inputs.txt"
echo "power: RTL, bench and configuration of commit $(cat "$tree/commit.txt")"

# Run the power check alone, in its own folder
mkdir -p "$(dirname "$out")"
out=$(realpath -m "$out")
echo "power: $config into $out on $threads cores"
status=0
(cd "$tree" && signoff run "$config" --only power -j "$threads" --out "$out") >"$out.log" 2>&1 || status=$?
grep -E "power|SIGNOFF" "$out.log" || true
[ "$status" -eq 0 ] || { echo "power: the sign-off command exited with $status"; exit 1; }
cp "$tree/inputs.txt" "$out.inputs"
echo "power: $config done in $((SECONDS - start)) s"
