#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: eco2_case.sh CASE_PATCH BASE_SOURCE PATCHED_SOURCE" >&2
    exit 2
fi

cd "$(dirname "$0")/.."
case_patch=$1
base=$2
patched=$3
out=${ECO_CASE_OUT:-build/eco2_case}
threads=${ECO_CASE_THREADS:-4}
label=${ECO_CASE_NAME:-eco2 case}
run="+test=registers +period_ns=${ECO_CASE_PERIOD_NS:-7.142}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
ls "${models[@]}" "$case_patch" "$base/ready" "$patched/ready" > /dev/null

# ID values of the two copies, as their benches expect them
id_value() {
    sed -n "s/^ *localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" "$1/tb/nbt_tb.sv" | tr -d _ | tr 'A-F' 'a-f'
}
base_id=$(id_value "$base")
patched_id=$(id_value "$patched")
if [ ${#base_id} -ne 8 ] || [ ${#patched_id} -ne 8 ] || [ "$base_id" = "$patched_id" ]; then
    echo "$label: FAIL, ID values of the benches not found or equal ('$base_id', '$patched_id')"
    exit 1
fi

# bench and RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["bench"]["files"] + design["files"]))')
test ${#sources[@]} -gt 1

rm -rf "$out"
mkdir -p "$out"
failed=0

# base copy's RTL, model and cases with the bench patch alone
frozen=$out/base_source
mkdir -p "$frozen/tests"
cp -r "$base/rtl" "$base/tb" "$base/model" "$frozen/"
cp -r "$base/tests/cases" "$frozen/tests/cases"
if ! patch -s -p1 -d "$frozen" --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1; then
    echo "base: FAIL, the case patch does not apply (see $out/patch.log)"
    exit 1
fi
if [ "$(id_value "$frozen")" != "$patched_id" ]; then
    echo "base: FAIL, the case patch does not set the bench's ID value to $patched_id"
    exit 1
fi

# one bench run: name, source folder, expectation
bench() {
    local name=$1 source=$2 expect=$3
    local work=$out/$name
    local files=()
    for file in "${sources[@]}"; do
        files+=("$source/$file")
    done
    mkdir -p "$work"

    # The C++ is compiled without optimization, which builds in a third of the time.
    if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module nbt_tb \
        -Mdir "$work/obj" -o nbt_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${files[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
        echo "$name: FAIL, the bench does not build (see $work/build.log)"
        failed=1
        return
    fi

    local status=0
    timeout 600 "$work/obj/nbt_tb" $run "+cases=$source/tests/cases" > "$work/run.log" 2>&1 || status=$?
    local log=$work/run.log

    # Every error of the base run must be a read of ID that returns the old value where the
    # bench expects the new one.
    local errors id_errors
    errors=$(grep -c -e "^ERROR" -e "%Error" "$log" || true)
    id_errors=$(grep -c "^ERROR at .*: read of 000[0-3] returned $base_id, expected $patched_id (mask ffffffff)$" "$log" || true)
    local passed=0
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ "$errors" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=1
    fi
    local first
    first=$(grep -m 1 -e "^ERROR" -e "%Error" "$log" || echo "no error line")

    if ! grep -q "^case registers:" "$log"; then
        echo "$name: FAIL, the run never loaded the registers case (exit $status, see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    elif [ "$expect" = pass ] && [ $passed -eq 1 ]; then
        echo "$name: pass as expected, $(grep -m 1 "^BENCH PASS" "$log")"
    elif [ "$expect" = id ] && [ $passed -eq 0 ] && [ "$id_errors" -gt 0 ] && [ "$id_errors" -eq "$errors" ]; then
        echo "$name: fail as expected, $id_errors reads of ID, first: ${first#ERROR at }"
    else
        echo "$name: FAIL, expected $expect, run exit $status with $errors errors, $id_errors of them reads of ID (see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    fi
}

bench base "$frozen" id
bench patched "$patched" pass

if [ $failed -eq 0 ]; then
    echo "$label: PASS"
else
    echo "$label: FAIL"
fi
exit $failed
