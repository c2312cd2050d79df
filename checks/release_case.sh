#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: release_case.sh CASE_PATCH BASE_SOURCE MENDED_SOURCE PERIOD_NS" >&2
    exit 2
fi

case_patch=$(realpath "$1")
base=$(realpath "$2")
mended=$(realpath "$3")
period=$4
cd "$(dirname "$0")/.."
out=${RELEASE_CASE_OUT:-build/release_case}
threads=${RELEASE_CASE_THREADS:-4}
label=${RELEASE_CASE_NAME:-release case}
bench_file=tb/nbt_reset_release_tb.sv
trials_expected=27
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

# RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["files"]))')
test ${#sources[@]} -gt 1

rm -rf "$out"
mkdir -p "$out"
failed=0

# copy of the earlier release with the case patch alone
frozen=$out/base_source
mkdir -p "$frozen"
cp -r "$base/rtl" "$base/tb" "$frozen/"
if [ -e "$frozen/$bench_file" ]; then
    echo "base: FAIL, $bench_file is already in the base copy"
    exit 1
fi
if ! patch -s -p1 -d "$frozen" --no-backup-if-mismatch < "$case_patch" > "$out/patch.log" 2>&1; then
    echo "base: FAIL, the case patch does not apply (see $out/patch.log)"
    exit 1
fi
if ! cmp -s "$frozen/$bench_file" "$mended/$bench_file"; then
    echo "mended: FAIL, its $bench_file is not the one of the case patch"
    exit 1
fi

build() {
    local name=$1 source=$2
    local files=()
    for file in "${sources[@]}"; do
        files+=("$source/$file")
    done
    mkdir -p "$out/$name"
    verilator --binary --timing -Wno-fatal -j "$threads" --top-module nbt_reset_release_tb \
        -Mdir "$out/$name/obj" -o nbt_reset_release_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$source/$bench_file" "${files[@]}" "${models[@]}" > "$out/$name/build.log" 2>&1
}

# The base copy must fail in every trial of a forced order with the access from E1, in no trial
# of the same edge or of the core reset, and in nothing but trials. The mended copy must pass.
judge() {
    local name=$1 expect=$2
    local log=$out/$name/run.log
    local status=0
    timeout 300 "$out/$name/obj/nbt_reset_release_tb" "+period_ns=$period" > "$log" 2>&1 || status=$?

    local trials failures early_failures plain_failures errors trial_errors
    trials=$(grep -c "^trial " "$log" || true)
    failures=$(grep -c "^trial .*: FAIL" "$log" || true)
    early_failures=$(grep -c -e "^trial axi reset, reset synchronizer first, .* from E1+0: FAIL" \
                             -e "^trial axi reset, clear synchronizer first, .* from E1+0: FAIL" "$log" || true)
    plain_failures=$(grep -c -e "^trial axi reset, same edge, .*: FAIL" -e "^trial core reset, .*: FAIL" "$log" || true)
    errors=$(grep -c -e "^ERROR" -e "%Error" "$log" || true)
    trial_errors=$(awk '/^trial .*: FAIL, [0-9]+ errors$/ { total += $(NF - 1) } END { print total + 0 }' "$log")

    if [ "$trials" -ne $trials_expected ]; then
        echo "$name: FAIL, $trials of $trials_expected trials ran (exit $status, see $log)"
        grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$log" | sed 's/^/    /' || true
        failed=1
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && [ "$(tail -n 5 "$log" | grep -c "^BENCH PASS")" -eq 1 ] && [ "$errors" -eq 0 ] && [ "$failures" -eq 0 ]; then
            echo "$name: pass as expected, $trials trials"
        else
            echo "$name: FAIL, expected to pass, $failures trials failed with $errors errors (see $log)"
            grep "^trial .*: FAIL" "$log" | head -n 5 | sed 's/^/    /' || true
            failed=1
        fi
    elif grep -q "^BENCH FAIL" "$log" && [ "$early_failures" -eq 4 ] && [ "$plain_failures" -eq 0 ] \
         && [ "$errors" -gt 0 ] && [ "$trial_errors" -eq "$errors" ]; then
        echo "$name: fail as expected, $failures of $trials trials, every forced order with the access from E1 among them"
        grep "^trial .*: FAIL" "$log" | sed 's/^/    /'
    else
        echo "$name: FAIL, expected the forced orders to fail: $failures failed, $early_failures from E1, $plain_failures of the same edge or the core, $errors errors (see $log)"
        grep "^trial .*: FAIL" "$log" | head -n 5 | sed 's/^/    /' || true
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
        judge base fail
    else
        judge mended pass
    fi
    grep -e "^  axi_reset_n rose" -e "^  core_reset_n rose" -e "taken" "$out/$copy/run.log" | sort | uniq -c | sed 's/^/    /'
done

if [ $failed -eq 0 ]; then
    echo "$label: PASS"
else
    echo "$label: FAIL"
fi
exit $failed
