#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: mend_case.sh CASE_PATCH BASE_SOURCE MENDED_SOURCE PERIOD_NS" >&2
    exit 2
fi

case_patch=$(realpath "$1")
base=$(realpath "$2")
mended=$(realpath "$3")
period=$4
cd "$(dirname "$0")/.."
out=${MEND_CASE_OUT:-build/mend_case}
threads=${MEND_CASE_THREADS:-4}
label=${MEND_CASE_NAME:-mend case}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
ls "${models[@]}" "$case_patch" "$base/ready" "$mended/ready" > /dev/null
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$label: FAIL, period '$period' is not a number of nanoseconds"
    exit 1
fi

# ID values of the two copies, as their benches expect them
id_value() {
    sed -n "s/^ *localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" "$1/tb/nbt_tb.sv" | tr -d _ | tr 'A-F' 'a-f'
}
base_id=$(id_value "$base")
mended_id=$(id_value "$mended")
if [ ${#base_id} -ne 8 ] || [ ${#mended_id} -ne 8 ] || [ "$base_id" = "$mended_id" ]; then
    echo "$label: FAIL, ID values of the benches not found or equal ('$base_id', '$mended_id')"
    exit 1
fi

# bench and RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["bench"]["files"] + design["files"]))')
test ${#sources[@]} -gt 1

rm -rf "$out"
mkdir -p "$out"
failed=0

# base copy's RTL, model and cases with the case patch alone
frozen=$out/base_source
mkdir -p "$frozen/tests"
cp -r "$base/rtl" "$base/tb" "$base/model" "$frozen/"
cp -r "$base/tests/cases" "$frozen/tests/cases"
if ! patch -s -p1 -d "$frozen" --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1; then
    echo "base: FAIL, the case patch does not apply (see $out/patch.log)"
    exit 1
fi
if [ "$(id_value "$frozen")" != "$base_id" ]; then
    echo "base: FAIL, the case patch changes the bench's ID value $base_id"
    exit 1
fi

# The mended copy must run the same bench, which differs in its ID value alone.
if ! diff <(grep -v "localparam logic \[31:0\] ID_VALUE" "$frozen/tb/nbt_tb.sv") \
          <(grep -v "localparam logic \[31:0\] ID_VALUE" "$mended/tb/nbt_tb.sv") > "$out/bench.diff"; then
    echo "mended: FAIL, its bench is not the base bench with the case patch (see $out/bench.diff)"
    exit 1
fi

build() {
    local name=$1 source=$2
    local files=()
    for file in "${sources[@]}"; do
        files+=("$source/$file")
    done
    mkdir -p "$out/$name"

    # The C++ is compiled without optimization, which builds in a third of the time.
    verilator --binary --timing -Wno-fatal -j "$threads" --top-module nbt_tb \
        -Mdir "$out/$name/obj" -o nbt_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${files[@]}" "${models[@]}" > "$out/$name/build.log" 2>&1
}

# one bench run: copy name, source folder, test, expectation
bench() {
    local name=$1 source=$2 test=$3 expect=$4
    local log=$out/$name/$test.log
    local status=0
    timeout 600 "$out/$name/obj/nbt_tb" "+test=$test" "+period_ns=$period" "+cases=$source/tests/cases" > "$log" 2>&1 || status=$?

    local errors rate_errors first_error trials_start trial_lines passed first started
    errors=$(grep -c -e "^ERROR" -e "%Error" "$log" || true)
    rate_errors=$(grep -c -e "^ERROR at .*: register traffic, .*expected one update per 64 cycles$" \
                         -e "^ERROR at .*: register traffic, .* frames start other than 64 cycles after the one before" "$log" || true)
    first_error=$(grep -n -m 1 -e "^ERROR" -e "%Error" "$log" | cut -d: -f1 || true)
    trials_start=$(grep -n -m 1 "^case workload:" "$log" | cut -d: -f1 || true)
    trial_lines=$(grep -c -e "^errors above in the early-read trial" -e "^errors above in the release-write trial" "$log" || true)
    passed=0
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ "$errors" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=1
    fi
    first=$(grep -m 1 -e "^ERROR" -e "%Error" "$log" || echo "no error line")
    if [ "$test" = register_traffic ]; then
        started=$(grep -c "^register traffic, " "$log" || true)
    else
        started=$(grep -c -e "^early-read trials of " -e "^errors above in the early-read trial" "$log" || true)
    fi

    if [ "$started" -eq 0 ]; then
        echo "$name $test: FAIL, the run never reached its trials (exit $status, see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    elif [ "$expect" = pass ] && [ $passed -eq 1 ]; then
        echo "$name $test: pass as expected, $(grep -m 1 "^BENCH PASS" "$log")"
    elif [ "$expect" = rate ] && [ $passed -eq 0 ] && [ "$rate_errors" -gt 0 ] && [ "$rate_errors" -eq "$errors" ]; then
        echo "$name $test: fail as expected, $rate_errors rate errors, first: ${first#ERROR at }"
    elif [ "$expect" = trials ] && [ $passed -eq 0 ] && [ "$errors" -gt 0 ] && [ "$trial_lines" -gt 0 ] \
         && [ -n "$trials_start" ] && [ "$first_error" -gt "$trials_start" ]; then
        echo "$name $test: fail as expected, $errors errors in $trial_lines trials, first: ${first#ERROR at }"
    else
        echo "$name $test: FAIL, expected $expect, run exit $status with $errors errors, $rate_errors of them rate errors, $trial_lines trials with errors (see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    fi
}

for copy in base mended; do
    source=$frozen
    if [ $copy = mended ]; then
        source=$mended
    fi
    if ! build $copy "$source"; then
        echo "$copy: FAIL, the bench does not build (see $out/$copy/build.log)"
        failed=1
        continue
    fi
    if [ $copy = base ]; then
        bench base "$frozen" register_traffic rate
        bench base "$frozen" phasor trials
    else
        bench mended "$mended" register_traffic pass
        bench mended "$mended" phasor pass
    fi
done

if [ $failed -eq 0 ]; then
    echo "$label: PASS"
else
    echo "$label: FAIL"
fi
exit $failed
