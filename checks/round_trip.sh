#!/usr/bin/env bash
set -euo pipefail

if [ $# -eq 0 ]; then
    echo "usage: round_trip.sh pass:PATCH|fail:PATCH ..." >&2
    exit 2
fi

cd "$(dirname "$0")/.."
out=${ROUND_TRIP_OUT:-build/round_trip}
threads=${ROUND_TRIP_THREADS:-4}
label=${ROUND_TRIP_NAME:-round trip}
source=${ROUND_TRIP_SOURCE:-.}
run="+test=round_trip +period_ns=${ROUND_TRIP_PERIOD_NS:-7.142}"

# a patched copy's bench reads the cases of its own model
if [ "$source" != . ]; then
    run="$run +cases=$source/tests/cases"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
ls "${models[@]}" > /dev/null

# bench and RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["bench"]["files"] + design["files"]))')
test ${#sources[@]} -gt 1

rm -rf "$out"
mkdir -p "$out"
failed=0

for entry in "$@"; do
    expect=${entry%%:*}
    patch_file=${entry#*:}
    name=$(basename "$patch_file" .patch)
    work=$out/$name
    if [ "$expect" != pass ] && [ "$expect" != fail ]; then
        echo "$name: FAIL, expectation '$expect' is neither pass nor fail"
        failed=1
        continue
    fi

    mkdir -p "$work"
    cp -r "$source/rtl" "$work/rtl"
    if ! patch -s -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
        echo "$name: FAIL, the patch does not apply (see $work/patch.log)"
        failed=1
        continue
    fi
    files=()
    for file in "${sources[@]}"; do
        case $file in
            rtl/*) files+=("$work/$file") ;;
            *) files+=("$source/$file") ;;
        esac
    done

    # Assertions are left out, so only the residuals can fail the run. The C++ is compiled
    # without optimization, which builds in a third of the time for a run of about 2 s.
    if ! verilator --binary --timing --no-assert -Wno-fatal -j "$threads" --top-module nbt_tb \
        -Mdir "$work/obj" -o nbt_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${files[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
        echo "$name: FAIL, the bench does not build (see $work/build.log)"
        failed=1
        continue
    fi

    status=0
    timeout 300 "$work/obj/nbt_tb" $run > "$work/run.log" 2>&1 || status=$?
    mismatches=$(grep -c "residual mismatch" "$work/run.log" || true)
    other_errors=$(grep "^ERROR" "$work/run.log" | grep -v -c "residual mismatch" || true)
    passed=0
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$work/run.log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$work/run.log"; then
        passed=1
    fi
    summary=$(grep -m 1 -e "^round trip:" -e "residual mismatch" "$work/run.log" || echo "no result line")

    if [ "$expect" = pass ] && [ $passed -eq 1 ]; then
        echo "$name: pass as expected, $summary"
    elif [ "$expect" = fail ] && [ $passed -eq 0 ] && [ "$mismatches" -gt 0 ] && [ "$other_errors" -eq 0 ] \
        && ! grep -q "%Error" "$work/run.log"; then
        echo "$name: fail as expected, $mismatches residual mismatches reported, first: ${summary#ERROR at }"
    else
        echo "$name: FAIL, expected $expect, run exit $status with $mismatches residual mismatches and $other_errors other errors (see $work/run.log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$work/run.log" | sed 's/^/    /' || true
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "$label: PASS"
else
    echo "$label: FAIL"
fi
exit $failed
