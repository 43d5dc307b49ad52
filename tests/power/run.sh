#!/usr/bin/env bash
# Power of one bench window through the sign-off command
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh CONFIG OUT BUILD_INPUT..."
config=${1:?$usage}
out=${2:?$usage}
shift 2
inputs=("$@")
[ "${#inputs[@]}" -gt 0 ] || { echo "$usage"; exit 1; }
threads=${POWER_THREADS:-2}
start=$SECONDS

# Refuse a missing input, and note when each was written
[ -s "$config" ] || { echo "power: missing $config"; exit 1; }
for file in "${inputs[@]}"; do
    case $file in
        build/*) ;;
        *) echo "power: input $file is not under build/"; exit 1 ;;
    esac
    [ -s "$file" ] || { echo "power: missing input $file"; exit 1; }
done
stamps() {
    for file in "${inputs[@]}"; do
        echo "$file $(stat -c '%y' "$file" | cut -c1-19)"
    done
}
before=$(stamps)

# Run from an export of one commit with a copy of the layout, so that neither edits in the
# tree nor a new layout run reach the figures
commit=$(git rev-parse --short "${POWER_COMMIT:-HEAD}")
mkdir -p "$(dirname "$out")"
out=$(realpath -m "$out")
tree=$out.tree
rm -rf "$tree"
mkdir -p "$tree"
git archive "$commit" | tar -x -C "$tree"
for file in "${inputs[@]}"; do
    mkdir -p "$tree/$(dirname "$file")"
    cp "$file" "$tree/$file"
done
if [ "$before" != "$(stamps)" ]; then
    echo "power: an input changed while it was copied, run again"
    exit 1
fi
echo "$before" | sed 's/^/power: input /'
echo "$before" >"$out.inputs"
echo "power: RTL, bench and configuration of commit $commit"

# Run the power check alone, in its own folder
echo "power: $config into $out on $threads cores"
status=0
(cd "$tree" && signoff run "$config" --only power -j "$threads" --out "$out") >"$out.log" 2>&1 || status=$?
grep -E "power|SIGNOFF" "$out.log" || true
[ "$status" -eq 0 ] || { echo "power: the sign-off command exited with $status"; exit 1; }
rm -rf "$tree"
echo "power: $config done in $((SECONDS - start)) s"
