#!/usr/bin/env bash
# Feeds the floorplan and scan target check with broken copies of a placed design and its
# settings, and expects each to fail on the item that was broken.
set -euo pipefail

good_def=$1
good_config=$2
shift 2
defaults=()
for config in "$@"; do
    defaults+=(--config "$config")
done
level=${LEVEL:-nbt_coil_group}
checker="$(dirname "$0")/floorplan_targets.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

test -s "$good_def"
test -s "$good_config"

caught=0
missed=0

expect_failure() {
    local name=$1 item=$2 def=$3 config=$4 pending=${5:-$work/no_pending}
    local output status=0
    output=$(python3 "$checker" --level "$level" --def "$def" --config "$config" "${defaults[@]}" --pending "$pending" 2>&1) || status=$?
    local before=PASS
    if grep -q "^FAIL $item" "$work/baseline.txt"; then
        before=FAIL
    fi
    if [ $status -ne 0 ] && grep -q "^FAIL $item" <<< "$output"; then
        echo "caught $name: exit $status, $item failed (it read $before on the good input)"
        caught=$((caught + 1))
    else
        echo "missed $name: exit $status, $item read $(grep "^[A-Z]* $item" <<< "$output" | head -n 1 || echo nothing)"
        missed=$((missed + 1))
    fi
}

python3 "$checker" --level "$level" --def "$good_def" --config "$good_config" "${defaults[@]}" --pending "$work/no_pending" > "$work/baseline.txt" || true
grep -q "passed, .* failed" "$work/baseline.txt"

# pin moved to the north edge
top=$(sed -n 's/^DIEAREA ( [-0-9]* [-0-9]* ) ( [-0-9]* \([-0-9]*\) ).*/\1/p' "$good_def")
awk -v top="$top" '
    /^PINS/ { pins = 1 }
    pins && !moved && /USE SIGNAL/ { signal = 1 }
    pins && signal && !moved && /(PLACED|FIXED) \(/ { sub(/\( *-?[0-9]+ +-?[0-9]+ *\)/, "( 5000 " top " )"); moved = 1 }
    { print }' "$good_def" > "$work/pin.def"
expect_failure pin_north pin_sides "$work/pin.def" "$good_config"

# real state RAM turned to R0
sed -E '/u_state_re/ s/(PLACED|FIXED) (\( *-?[0-9]+ +-?[0-9]+ *\)) FS/\1 \2 N/' "$good_def" > "$work/orient.def"
expect_failure orientation_flipped "macro_orientation/.*u_state_re" "$work/orient.def" "$good_config"

# one scan input disconnected
victim=$(grep -o '( [^ ]* SCD )' "$good_def" | sed -n 50p)
test -n "$victim"
awk -v victim="$victim" '{ at = index($0, victim); if (at && !done) { $0 = substr($0, 1, at - 1) substr($0, at + length(victim)); done = 1 } print }' "$good_def" > "$work/chain.def"
expect_failure chain_cut "chain" "$work/chain.def" "$good_config"

# standard cell dropped beside the imaginary state RAM, inside its keep-out
python3 - "$good_def" "$work/keepout.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
macro = re.search(r"^\s*-\s+\S*u_state_im\S*\s+RM_IHPSG13\S*\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
cell = re.search(r"^(\s*-\s+\S+\s+sg13g2_(?:sdf|buf|nand|nor|inv)\S*\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", text, re.M)
spot = f"( {int(macro[1]) - 5 * units} {macro[2]} )"
open(sys.argv[2], "w").write(text[:cell.start()] + cell[1] + spot + text[cell.end():])
PYTHON
expect_failure cell_in_keepout keepouts "$work/keepout.def" "$good_config"

# upper half of the rows removed, which doubles the utilization
awk 'NR == FNR { if ($1 == "ROW" && $5 > top) top = $5; next }
     !($1 == "ROW" && $5 > top / 2)' "$good_def" "$good_def" > "$work/rows.def"
expect_failure rows_removed utilization "$work/rows.def" "$good_config"

# signals allowed onto TopMetal1
{ echo "export MAX_ROUTING_LAYER = TopMetal1"; grep -v MAX_ROUTING_LAYER "$good_config"; } > "$work/layers.mk"
expect_failure signals_on_topmetal1 routing_layers/settings "$good_def" "$work/layers.mk"

# pending row over an item that passes
echo "floorplan_targets/$level/pin_sides  pins not yet on their edge" > "$work/stale_pending"
expect_failure stale_pending_row pending/ "$good_def" "$good_config" "$work/stale_pending"

# inputs that cannot be read
head -n 200 "$good_def" > "$work/truncated.def"
expect_failure truncated_def unreadable "$work/truncated.def" "$good_config"
expect_failure missing_def unreadable "$work/absent.def" "$good_config"
expect_failure missing_config unreadable "$good_def" "$work/absent.mk"

echo "$caught passed, $missed failed"
test $missed -eq 0
