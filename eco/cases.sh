#!/usr/bin/env bash
# Regenerates the cases of the patched copy with its own model, and fails when a case that the
# frozen design has changes, so that a patched model can only add cases.
set -euo pipefail

source=$1
frozen=$(cd "$(dirname "$0")/.." && pwd)/tests/cases

if cmp -s "$source/model/nbt_model.py" "$(dirname "$0")/../model/nbt_model.py" \
    && cmp -s "$source/model/gen_cases.py" "$(dirname "$0")/../model/gen_cases.py"; then
    echo "cases: the model is not patched, the frozen cases stand"
    exit 0
fi

python3 "$source/model/gen_cases.py" --output "$source/tests/cases" > "$source/gen_cases.log"
changed=0
for file in $(cd "$frozen" && find . -type f ! -name README.rst | sort); do
    if ! cmp -s "$frozen/$file" "$source/tests/cases/$file"; then
        echo "cases: FAIL, the patched model changes ${file#./}"
        changed=1
    fi
done
test $changed -eq 0
echo "cases: every frozen case is unchanged, $(ls "$source/tests/cases" | wc -l) entries"
