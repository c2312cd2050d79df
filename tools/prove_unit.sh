#!/bin/bash
# usage: prove_unit.sh SPEC RTL_DIR WORK_DIR BUDGET_S
# SPEC lines: unit|top MODULE, clock PORT, source FILE, patch FILE, connect PORT NET, ram INSTANCE,
# check|assume|lemma|invariant|free FILE, mutant same, apart PATTERN.., expect equivalent|differs|holds
set -u

spec=$1
rtl=$2
work=$3
budget=$4

root=$(pwd)
here=$(realpath "$(dirname "$spec")")
proof=$(basename "$spec" .proof)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
--lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
--lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

fail() {
  echo "PROOF $proof: FAIL, $*"
  exit 1
}

field() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$spec"
}

top=$(field unit)
[ -n "$top" ] || top=$(field top)
clock=$(field clock)
patch_file=$(field patch)
apart=$(field apart)
connects=$(awk '$1 == "connect" { printf "%s=%s ", $2, $3 }' "$spec")
rams=$(field ram)
expected=$(field expect)
sources=
for file in $(field source); do
  sources="$sources $(realpath "$here/$file")"
done
[ -n "$top" ] && [ -n "$expected" ] || fail "no unit or top and no expect in $spec"
[ -n "$clock" ] || clock=core_clk
properties=
for role in free lemma invariant check assume; do
  for file in $(field $role); do
    properties="$properties $role=$(realpath "$here/$file")"
  done
done

mkdir -p "$work"
work=$(realpath "$work")/$proof
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
start=$(date +%s)

# both sides as word cells, the kit's RAMs and clock gate as library cells
cp -r "$rtl" "$work/golden/rtl"
gatesyn ref --threads 4 --top "$top" $libraries --remove-port scan_out \
  -o "$work/golden_words.v" "$work"/golden/rtl/*.v $sources > "$work/golden_ref.log" 2>&1 || fail "reference of the RTL (golden_ref.log)"
if [ -n "$patch_file" ] || [ "$(field mutant)" = same ]; then
  cp -r "$rtl" "$work/mutant/rtl"
  if [ -n "$patch_file" ]; then
    (cd "$work/mutant" && patch -p1 --no-backup-if-mismatch < "$here/$patch_file") > "$work/patch.log" 2>&1 \
      || fail "patch does not apply (patch.log)"
  fi
  gatesyn ref --threads 4 --top "$top" $libraries --remove-port scan_out \
    -o "$work/mutant_words.v" "$work"/mutant/rtl/*.v $sources > "$work/mutant_ref.log" 2>&1 || fail "reference of the mutant (mutant_ref.log)"
fi

if [ -n "$apart" ]; then export PROOF_APART="$apart"; else unset PROOF_APART; fi
PROOF_DIR=$work PROOF_TOP=$top PROOF_CLOCK=$clock PROOF_CONNECT="$connects" PROOF_RAM_MODEL="$rams" \
  PROOF_PROPERTIES="$properties" yosys -q -l "$work/miter.log" -y tools/unit_miter.py > /dev/null 2>&1 \
  || fail "miter (miter.log)"

# yosys-abc hangs with a long TMPDIR
abc() {
  (cd "$work" && TMPDIR=/tmp timeout "$budget" yosys-abc -c "$2" > "abc_$1.log" 2>&1)
  grep -ao 'Status = [-0-9]*' "$work/abc_$1.log" | tail -1 | cut -d' ' -f3
}

# Signal correspondence first, unless the register correspondence is stated
# in the property. A network left without registers is decided by
# combinational proof, any other by property-directed reachability.
solve() {
  local step=$1 drop=$2 reduce="scorr;"
  [ -n "$apart" ] && [ "$step" = property ] && reduce=
  abc ${step}_reduce "read_aiger miter.aig; strash; $drop scleanup; $reduce print_stats; write_aiger ${step}_reduced.aig" > /dev/null
  [ -s "$work/${step}_reduced.aig" ] || return
  local latches=$(grep -ao 'lat = *[0-9]*' "$work/abc_${step}_reduce.log" | tail -1 | grep -o '[0-9]*$')
  if [ "$latches" = 0 ]; then
    abc $step "read_aiger ${step}_reduced.aig; strash; iprove; print_status"
  else
    abc $step "read_aiger ${step}_reduced.aig; strash; pdr -T $budget; print_status"
  fi
}

# outputs in the order of the AIGER map
property_index=$(awk '$1 == "output" && $4 == "proof_property" { print $2 }' "$work/miter.map")
lemma_index=$(awk '$1 == "output" && $4 == "proof_lemma" { print $2 }' "$work/miter.map")
[ -n "$property_index" ] || fail "no property output (miter.map)"

# A lemma is proved on its own output first. The property may then rest on
# it, since a substituted net equals its original in every state that the
# lemma allows.
drop=
if [ -n "$lemma_index" ]; then
  status=$(solve lemma "zeropo -N $property_index;")
  [ "$status" = 1 ] || fail "lemma not proved (status '${status}', abc_lemma.log) after $(( $(date +%s) - start )) s"
  drop="zeropo -N $lemma_index;"
fi
status=$(solve property "$drop")

# a difference gets a trace on the unreduced miter
if [ "$status" = 0 ]; then
  abc trace "read_aiger miter.aig; strash; $drop bmc3 -T $budget; print_status; write_cex -n trace.txt" > /dev/null
fi
seconds=$(( $(date +%s) - start ))

case "$expected:$status" in
  equivalent:1|holds:1)
    echo "PROOF $proof: PASS, $expected in $seconds s" ;;
  differs:0)
    [ -s "$work/trace.txt" ] || fail "a difference without a trace after $seconds s"
    echo "PROOF $proof: PASS, differs in $seconds s, trace in $work/trace.txt" ;;
  *)
    fail "expected $expected, status '${status}' after $seconds s (abc_property.log)" ;;
esac
