#!/usr/bin/env bash
# Compares a grade's constraints with the 140 MHz ones they were copied from: with the grade's
# own opening comment dropped and its periods put back, the two files must be equal.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: grade_constraints.sh BASE.sdc GRADE.sdc CORE_PERIOD AXI_PERIOD" >&2
    exit 2
fi
base=$1
grade=$2
core=$3
axi=$4

# the grade's copy starts where the base's first line appears
first=$(head -n 1 "$base")
start=$(grep -n -x -F -m 1 "$first" "$grade" | cut -d: -f1 || true)
if [ -z "$start" ]; then
    echo "grade constraints: FAIL, $grade does not hold the first line of $base"
    exit 1
fi
restored=$(tail -n +"$start" "$grade" \
    | sed -e "s/^    set core_period $core\$/    set core_period 7.142/" -e "s/^    set axi_period $axi\$/    set axi_period 14.284/")
if [ "$restored" != "$(cat "$base")" ]; then
    echo "grade constraints: FAIL, $grade differs from $base in more than its periods"
    diff <(echo "$restored") "$base" | head -10
    exit 1
fi
if [ "$(tail -n +"$start" "$grade")" == "$(cat "$base")" ]; then
    echo "grade constraints: FAIL, $grade keeps the periods of $base"
    exit 1
fi
echo "grade constraints: PASS, $grade is $base at core $core ns and AXI $axi ns"
