#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: eco_case.sh CASE_PATCH PATCHED_SOURCE" >&2
    exit 2
fi

cd "$(dirname "$0")/.."
case_patch=$1
patched=$2
out=${ECO_CASE_OUT:-build/eco_case}
threads=${ECO_CASE_THREADS:-4}
run="+test=phasor +period_ns=7.142"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
ls "${models[@]}" "$case_patch" "$patched/ready" > /dev/null

# bench and RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["bench"]["files"] + design["files"]))')
test ${#sources[@]} -gt 1

rm -rf "$out"
mkdir -p "$out"
failed=0

# frozen RTL with the case alone
frozen=$out/frozen_source
mkdir -p "$frozen/tests"
cp -r rtl tb model "$frozen/"
cp -r tests/cases "$frozen/tests/cases"
if ! patch -s -p1 -d "$frozen" --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1; then
    echo "frozen: FAIL, the case patch does not apply (see $out/patch.log)"
    exit 1
fi
if ! bash eco/cases.sh "$frozen" > "$out/cases.log" 2>&1; then
    echo "frozen: FAIL, the case patch's model changes the frozen cases (see $out/cases.log)"
    exit 1
fi

# one bench run: name, source folder, expectation, extra Verilator options
bench() {
    local name=$1 source=$2 expect=$3
    shift 3
    local work=$out/$name
    local files=()
    for file in "${sources[@]}"; do
        files+=("$source/$file")
    done
    mkdir -p "$work"

    # The C++ is compiled without optimization, which builds in a third of the time.
    if ! verilator --binary --timing "$@" -Wno-fatal -j "$threads" --top-module nbt_tb \
        -Mdir "$work/obj" -o nbt_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${files[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
        echo "$name: FAIL, the bench does not build (see $work/build.log)"
        failed=1
        return
    fi

    local status=0
    timeout 300 "$work/obj/nbt_tb" $run "+cases=$source/tests/cases" > "$work/run.log" 2>&1 || status=$?
    local log=$work/run.log

    # Only lines after the case is loaded may fail, so the run's older trials stay clean.
    local start
    start=$(grep -n -m 1 "^case release_write:" "$log" | cut -d: -f1 || true)
    local early=0 assertion=0 mismatches=0
    if [ -n "$start" ]; then
        early=$(head -n "$start" "$log" | grep -c -e "^ERROR" -e "%Error" || true)
        assertion=$(tail -n +"$start" "$log" | grep -c "%Error: .*nbt_frame_sequencer.v:[0-9]*: Assertion failed" || true)
        mismatches=$(tail -n +"$start" "$log" | grep -c "^ERROR.*matches neither outcome" || true)
    fi
    local passed=0
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        passed=1
    fi
    local first
    first=$(grep -m 1 -e "^ERROR" -e "%Error" "$log" || echo "no error line")

    if [ -z "$start" ]; then
        echo "$name: FAIL, the run never loaded the release_write case (exit $status, see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    elif [ "$expect" = pass ] && [ $passed -eq 1 ]; then
        echo "$name: pass as expected, $(grep -m 1 "^release-write trials:" "$log")"
    elif [ "$expect" = assertion ] && [ $passed -eq 0 ] && [ "$early" -eq 0 ] && [ "$assertion" -gt 0 ]; then
        echo "$name: fail as expected, in the release-write trials: $first"
    elif [ "$expect" = residuals ] && [ $passed -eq 0 ] && [ "$early" -eq 0 ] && [ "$mismatches" -gt 0 ] \
        && ! grep -q "%Error" "$log"; then
        echo "$name: fail as expected, $mismatches residuals of the release-write trials match neither outcome, first: ${first#ERROR at }"
    else
        echo "$name: FAIL, expected $expect, run exit $status with $early errors before the case, $mismatches residuals matching neither outcome and $assertion assertions (see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    fi
}

bench frozen_assertions "$frozen" assertion
bench frozen_residuals "$frozen" residuals --no-assert
bench patched "$patched" pass

if [ $failed -eq 0 ]; then
    echo "eco case: PASS"
else
    echo "eco case: FAIL"
fi
exit $failed
