#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: fault_case.sh PATCH BENCH_FILE BENCH_TOP TEXT" >&2
    exit 2
fi

cd "$(dirname "$0")/.."
patch_file=$1
bench_file=$2
bench_top=$3
text=$4
out=${FAULT_CASE_OUT:-build/fault_case}
threads=${FAULT_CASE_THREADS:-4}
label=${FAULT_CASE_NAME:-fault case}
source=${FAULT_CASE_SOURCE:-.}
run="${FAULT_CASE_RUN:-} +period_ns=${FAULT_CASE_PERIOD_NS:-7.142}"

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

# RTL in the order of the top's design description
read -r -a sources < <(python3 -c 'import json; design = json.load(open("designs/nbt_top.json")); print(" ".join(design["files"]))')
test ${#sources[@]} -gt 1
ls "$bench_file" > /dev/null

rm -rf "$out"
mkdir -p "$out"
cp -r "$source/rtl" "$out/rtl"
if ! patch -s -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1; then
    echo "$label: FAIL, the patch does not apply (see $out/patch.log)"
    exit 1
fi
if diff -r -q "$source/rtl" "$out/rtl" > /dev/null; then
    echo "$label: FAIL, the patch changes nothing"
    exit 1
fi
files=("$bench_file")
for file in "${sources[@]}"; do
    case $file in
        rtl/*) files+=("$out/$file") ;;
        *) echo "$label: FAIL, $file of the design description is not under rtl/"; exit 1 ;;
    esac
done

# Assertions are left out, so only the bench's own checks can stop the run.
if ! verilator --binary --timing --no-assert -Wno-fatal -j "$threads" --top-module "$bench_top" \
    -Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${files[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
    echo "$label: FAIL, the bench does not build (see $out/build.log)"
    exit 1
fi

status=0
timeout 300 "$out/obj/bench" $run > "$out/run.log" 2>&1 || status=$?
first=$(grep -m 1 "^ERROR" "$out/run.log" || true)

if [ $status -eq 0 ] && grep -q "^BENCH FAIL" "$out/run.log" && ! grep -q "%Error" "$out/run.log" \
    && [[ "$first" == *"$text"* ]]; then
    echo "$label: PASS, the run stops on the fault, first: ${first#ERROR at }"
    exit 0
fi
echo "$label: FAIL, expected the run to stop with '$text' first, run exit $status (see $out/run.log)"
grep -m 3 -e "^ERROR" -e "%Error" -e "BENCH" "$out/run.log" | sed 's/^/    /' || true
exit 1
