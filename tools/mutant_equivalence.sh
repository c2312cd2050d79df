#!/bin/bash
# usage: mutant_equivalence.sh NUMBER equivalent|differs WORK_DIR BUDGET_S THREADS boxes|models
set -u

number=$1
expected=$2
work=$3
budget=$4
threads=$5
rams=$6

root=$(pwd)
patch_file=$root/tests/mutants/$number.patch
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/nbt_top.json'))['files']))")

fail() {
  echo "MUTANT $number: FAIL, $*"
  exit 1
}

[ -f "$patch_file" ] || fail "no patch $patch_file"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")/$number
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# RAMs as the kit's behavioral model on both sides, or as library cells
# that the checker compares at their pins
libraries=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
case $rams in
  boxes)
    libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" ;;
  models)
    models=$kit/sg13g2_sram/verilog
    verilator -E -P -DFUNCTIONAL $models/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
      $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$work/models.v" 2> "$work/models.log" \
      || fail "kit RAM models (models.log)"
    sources="$sources $work/models.v" ;;
  *)
    fail "RAMs must be boxes or models" ;;
esac

# mutant copy of the RTL
cp -r rtl "$work/mutant/rtl"
(cd "$work/mutant" && patch -p1 --no-backup-if-mismatch < "$patch_file") > "$work/patch.log" 2>&1 \
  || fail "patch does not apply (patch.log)"

# both sides as Yosys word cells, with the kit's cells and RAMs as library cells
library_options=$(for library in $libraries; do echo "--lib $library"; done)
gatesyn ref --threads "$threads" --top nbt_top $library_options --remove-port scan_out \
  -o "$work/golden_words.v" $sources > "$work/golden_ref.log" 2>&1 || fail "reference of the RTL (golden_ref.log)"
(cd "$work/mutant" && gatesyn ref --threads "$threads" --top nbt_top $library_options --remove-port scan_out \
  -o "$work/mutant_words.v" $sources) > "$work/mutant_ref.log" 2>&1 || fail "reference of the mutant (mutant_ref.log)"

# The checker takes gate cells on both sides. The x of an out-of-range
# shift becomes 0 on both sides alike.
for side in golden mutant; do
  yosys -q -l "$work/${side}_gates.log" -p "read_verilog -sv -icells $work/${side}_words.v; hierarchy -top nbt_top; \
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/$side.v" > /dev/null 2>&1 \
    || fail "gate view of the $side ($side""_gates.log)"
  cp "$work/${side}_words.v.boxes" "$work/in/$side.v.boxes"
done

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/mutant.v.boxes']
verilog_design1_top: 'nbt_top'
verilog_design2_top: 'nbt_top'
liberty_files: [${quoted%, }]
mode: reset
fine_cells: both
clock: [core_clk, axi_clk]
control_rule: off
reset: {core_rst_n: 0, axi_rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $budget
threads: $threads
report_json: report.json
trace_vcd: trace.vcd
EOF

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.log" | tail -1 | cut -c1-200)

case "$expected:$status" in
  equivalent:0)
    echo "MUTANT $number: PASS, equivalent at the ports from reset in $seconds s" ;;
  differs:1)
    [ -s "$work/trace.vcd" ] || fail "a difference without a trace after $seconds s"
    echo "MUTANT $number: PASS, differs at the ports in $seconds s, trace in $work/trace.vcd" ;;
  *)
    fail "expected $expected, exit $status after $seconds s: $verdict" ;;
esac
