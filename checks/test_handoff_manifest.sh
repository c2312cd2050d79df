#!/bin/bash
# A hand-off with one changed file, and one with a missing file, must both fail the manifest.
set -u
handoff=$1
manifest=$2
scratch=$3

if ! python3 flow/handoff_manifest.py check "$handoff" "$manifest" > /dev/null; then
    echo "handoff manifest test: FAIL, the hand-off itself does not match"
    exit 1
fi

rm -rf "$scratch"
mkdir -p "$scratch"
(cd "$handoff" && find . -type f) | sort | while read -r name; do
    mkdir -p "$scratch/changed/$(dirname "$name")" "$scratch/missing/$(dirname "$name")"
    ln -s "$(realpath "$handoff/$name")" "$scratch/changed/$name"
    ln -s "$(realpath "$handoff/$name")" "$scratch/missing/$name"
done
victim=$(cd "$handoff" && find . -name "*.sdc" | sort | head -n 1)
if [ -z "$victim" ]; then
    echo "handoff manifest test: FAIL, no SDC to change"
    exit 1
fi
rm "$scratch/changed/$victim" "$scratch/missing/$victim"
sed '$s/$/ /' "$handoff/$victim" > "$scratch/changed/$victim"

status=0
for case in changed missing; do
    python3 flow/handoff_manifest.py check "$scratch/$case" "$manifest" > "$scratch/$case.log"
    result=$?
    if [ $result -ne 1 ] || ! grep -q "^handoff: $case ${victim#./}$" "$scratch/$case.log"; then
        echo "handoff manifest test: FAIL, a $case ${victim#./} was not caught"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "handoff manifest test: PASS, a changed and a missing ${victim#./} both fail"
fi
exit $status
