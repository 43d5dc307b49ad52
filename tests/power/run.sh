#!/usr/bin/env bash
# Power of one bench window through the sign-off command
set -euo pipefail

cd "$(dirname "$0")/../.."
usage="usage: run.sh TREE CONFIG OUT [SLICE_INSTANCE]"
tree=${1:?$usage}
config=${2:?$usage}
out=${3:?$usage}
instance=${4:-}
threads=${POWER_THREADS:-2}
start=$SECONDS

# Take the export and layout copy of snapshot.sh
for file in inputs.txt commit.txt "$config"; do
    [ -s "$tree/$file" ] || { echo "power: missing $tree/$file, make the snapshot first"; exit 1; }
done
sed 's/^/power: input /' "$tree/inputs.txt"
echo "power: RTL, bench and configuration of commit $(cat "$tree/commit.txt")"

# Give each run a linked copy of the tree, so that runs can go side by side
run_tree=$tree.$(basename "$out")
rm -rf "$run_tree"
cp -al "$tree" "$run_tree"

# Point the slice's bench instance at the asked slice in its copy.
# The sign-off command takes a hardened block's activity from the one instance that
# its design file names, and the four slices see different traffic.
if [ -n "$instance" ]; then
    case $instance in
        u_slice[0-3]) ;;
        *) echo "power: $instance is no slice instance"; exit 1 ;;
    esac
    design=$run_tree/designs/wdb_slice.json
    rm "$design"
    python3 - "$tree/designs/wdb_slice.json" "$design" "dut.$instance" <<'EOF'
import json
import sys

source, target, instance = sys.argv[1:]
design = json.load(open(source))
if design["bench"].get("instance") is None:
    sys.exit(f"power: {source} names no bench instance")
design["bench"]["instance"] = instance
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
    grep -q "\"instance\": \"dut.$instance\"" "$design" || { echo "power: $design does not name dut.$instance"; exit 1; }
    echo "power: activity of dut.$instance, from $design"
fi

# Run the power check alone, in its own folder
mkdir -p "$(dirname "$out")"
out=$(realpath -m "$out")
echo "power: $config into $out on $threads cores"
status=0
(cd "$run_tree" && signoff run "$config" --only power -j "$threads" --out "$out") >"$out.log" 2>&1 || status=$?
grep -E "power|SIGNOFF" "$out.log" || true
[ "$status" -eq 0 ] || { echo "power: the sign-off command exited with $status"; exit 1; }
cp "$run_tree/inputs.txt" "$out.inputs"
if [ -n "$instance" ]; then
    cp "$run_tree/designs/wdb_slice.json" "$out.design.json"
fi
echo "power: $config done in $((SECONDS - start)) s"
