#!/bin/bash
# usage: prove_mutant.sh NUMBER equivalent|differs WORK_DIR BUDGET_S
set -u

number=$1
expected=$2
work=$3
budget=$4

root=$(pwd)
patch_file=$root/tests/mutants/$number.patch
lemma_file=$root/tests/mutants/$number.lemma.v
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/nbt_top.json'))['files']))")
libraries="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
--lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
--lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

fail() {
  echo "MUTANT $number: FAIL, $*"
  exit 1
}

[ -f "$patch_file" ] || fail "no patch $patch_file"
mkdir -p "$work"
work=$(realpath "$work")/$number
rm -rf "$work"
mkdir -p "$work/mutant"
start=$(date +%s)

# mutant copy of the RTL
cp -r rtl "$work/mutant/rtl"
(cd "$work/mutant" && patch -p1 --no-backup-if-mismatch < "$patch_file") > "$work/patch.log" 2>&1 \
  || fail "patch does not apply (patch.log)"

# both sides as word cells, the kit's RAMs and clock gate as library cells
gatesyn ref --threads 4 --top nbt_top $libraries --remove-port scan_out \
  -o "$work/golden_words.v" $sources > "$work/golden_ref.log" 2>&1 || fail "reference of the RTL (golden_ref.log)"
(cd "$work/mutant" && gatesyn ref --threads 4 --top nbt_top $libraries --remove-port scan_out \
  -o "$work/mutant_words.v" $sources) > "$work/mutant_ref.log" 2>&1 || fail "reference of the mutant (mutant_ref.log)"

# sequential miter on core_clk from a zero start
lemma=
[ -f "$lemma_file" ] && lemma=$lemma_file
PROOF_DIR=$work PROOF_LEMMA=$lemma yosys -q -l "$work/miter.log" -y tools/mutant_miter.py > /dev/null 2>&1 \
  || fail "miter (miter.log)"

# yosys-abc hangs with a long TMPDIR
abc() {
  (cd "$work" && TMPDIR=/tmp timeout "$budget" yosys-abc -c "$2" > "abc_$1.log" 2>&1)
  grep -o 'Status = [-0-9]*' "$work/abc_$1.log" | tail -1 | cut -d' ' -f3
}

# The lemma is proved on its own output first. The miter may then rest on
# it, since a substituted net equals its original in every state that the
# lemma allows.
if [ -n "$lemma" ]; then
  status=$(abc lemma "read_aiger miter.aig; strash; zeropo -N 0; &get; &scl; &lcorr; &scorr; &put; pdr -T $budget; print_status")
  [ "$status" = 1 ] || fail "lemma not proved (status '${status}', abc_lemma.log) after $(( $(date +%s) - start )) s"
  drop="zeropo -N 1;"
else
  drop=
fi
status=$(abc miter "read_aiger miter.aig; strash; $drop dprove -T $budget; print_status; write_cex -n trace.txt")
seconds=$(( $(date +%s) - start ))

case "$expected:$status" in
  equivalent:1)
    echo "MUTANT $number: PASS, equal at the ports from a zero start in $seconds s" ;;
  differs:0)
    [ -s "$work/trace.txt" ] || fail "a difference without a trace after $seconds s"
    echo "MUTANT $number: PASS, differs at the ports in $seconds s, trace in $work/trace.txt" ;;
  *)
    fail "expected $expected, status '${status}' after $seconds s (abc_miter.log)" ;;
esac
