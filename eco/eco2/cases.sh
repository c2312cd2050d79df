#!/usr/bin/env bash
# Regenerates the cases of ECO 2's copy with its own model and compares them with the cases of
# the copy it starts from. The only difference allowed is the value read from the ID register
# (address 0x0000) in a register check, since the metal revision changes nothing else.
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: cases.sh PATCHED_SOURCE BASE_SOURCE" >&2
    exit 2
fi
source=$1
base=$2/tests/cases
ls "$base" > /dev/null

python3 "$source/model/gen_cases.py" --output "$source/tests/cases" > "$source/gen_cases.log"

changed=0
id_lines=0
for file in $(cd "$base" && find . -type f ! -name README.rst | sort); do
    file=${file#./}
    if cmp -s "$base/$file" "$source/tests/cases/$file"; then
        continue
    fi
    if [ "$(basename "$file")" != registers.hex ] \
        || [ "$(wc -l < "$base/$file")" -ne "$(wc -l < "$source/tests/cases/$file")" ]; then
        echo "cases: FAIL, the patched model changes $file"
        changed=1
        continue
    fi

    # register checks are address (4 hex digits) and value (8 hex digits), one a line
    others=$(paste -d ' ' "$base/$file" "$source/tests/cases/$file" \
        | awk '$1 != $2 && !($1 ~ /^0000[0-9a-f]{8}$/ && $2 ~ /^0000[0-9a-f]{8}$/)' | wc -l)
    lines=$(paste -d ' ' "$base/$file" "$source/tests/cases/$file" | awk '$1 != $2' | wc -l)
    if [ "$others" -gt 0 ]; then
        echo "cases: FAIL, the patched model changes $others register checks of $file other than ID"
        changed=1
    fi
    id_lines=$((id_lines + lines - others))
done
for file in $(cd "$source/tests/cases" && find . -type f ! -name README.rst | sort); do
    if [ ! -e "$base/${file#./}" ]; then
        echo "cases: FAIL, the patched model adds ${file#./}"
        changed=1
    fi
done
test $changed -eq 0
if [ $id_lines -eq 0 ]; then
    echo "cases: FAIL, no ID read changed, the model is not patched"
    exit 1
fi
echo "cases: every case of the base copy is unchanged but $id_lines ID reads, $(ls "$source/tests/cases" | wc -l) entries"
