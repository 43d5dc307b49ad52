#!/usr/bin/env bash
# Export of one commit with a copy of the layout, for the power runs
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: snapshot.sh TREE BUILD_INPUT..."
tree=${1:?$usage}
shift
inputs=("$@")
[ "${#inputs[@]}" -gt 0 ] || { echo "$usage"; exit 1; }

# Refuse a missing input, and note when each was written
for file in "${inputs[@]}"; do
    case $file in
        build/*) ;;
        *) echo "snapshot: input $file is not under build/"; exit 1 ;;
    esac
    [ -s "$file" ] || { echo "snapshot: missing input $file"; exit 1; }
done
stamps() {
    for file in "${inputs[@]}"; do
        echo "$file $(stat -c '%y' "$file" | cut -c1-19)"
    done
}
before=$(stamps)

# Export the commit and copy the layout files into its build folder
commit=$(git rev-parse --short "${POWER_COMMIT:-HEAD}")
rm -rf "$tree"
mkdir -p "$tree"
git archive "$commit" | tar -x -C "$tree"
for file in "${inputs[@]}"; do
    mkdir -p "$tree/$(dirname "$file")"
    cp "$file" "$tree/$file"
done

# A layout run that rewrote a file meanwhile leaves a mixed copy
if [ "$before" != "$(stamps)" ]; then
    echo "snapshot: an input changed while it was copied, run again"
    rm -rf "$tree"
    exit 1
fi
echo "$before" >"$tree/inputs.txt"
echo "$commit" >"$tree/commit.txt"
sed 's/^/snapshot: input /' "$tree/inputs.txt"
echo "snapshot: commit $commit with the layout above in $tree"
