#!/usr/bin/env bash
# Power of one bench window through the sign-off command
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh CONFIG OUT [INPUT...]"
config=${1:?$usage}
out=${2:?$usage}
shift 2
inputs=("$@")
threads=${POWER_THREADS:-2}
start=$SECONDS

# Note the layout that the run reads, and refuse a missing one
[ -s "$config" ] || { echo "power: missing $config"; exit 1; }
for file in "${inputs[@]}"; do
    [ -s "$file" ] || { echo "power: missing input $file"; exit 1; }
done
stamps() {
    for file in "${inputs[@]}"; do
        echo "$file $(stat -c '%y' "$file" | cut -c1-19)"
    done
}
before=$(stamps)
echo "$before" | sed 's/^/power: input /'

# Run from an export of one commit, so that edits in the tree do not reach the bench, with
# the same build folder
commit=$(git rev-parse --short "${POWER_COMMIT:-HEAD}")
tree=$(dirname "$out")/tree_$commit
if [ ! -d "$tree" ]; then
    mkdir -p "$tree.part"
    git archive "$commit" | tar -x -C "$tree.part"
    ln -s "$(realpath build)" "$tree.part/build"
    mv "$tree.part" "$tree"
fi
echo "power: RTL, bench and configuration of commit $commit"

# Run the power check alone, in its own folder
echo "power: $config into $out on $threads cores"
mkdir -p "$(dirname "$out")"
out=$(realpath -m "$out")
status=0
(cd "$tree" && signoff run "$config" --only power -j "$threads" --out "$out") >"$out.log" 2>&1 || status=$?
grep -E "power|SIGNOFF" "$out.log" || true
[ "$status" -eq 0 ] || { echo "power: the sign-off command exited with $status"; exit 1; }

# A layout run that rewrote an input meanwhile makes the figures of unknown origin
after=$(stamps)
if [ "$before" != "$after" ]; then
    echo "power: an input changed during the run:"
    diff <(echo "$before") <(echo "$after") || true
    exit 1
fi
echo "$before" >"$out.inputs"
echo "power: $config done in $((SECONDS - start)) s"
