#!/usr/bin/env bash
# Four-state gate-level run from an unknown start: the cell models' timing is left out, so
# every register starts at X and only the resets can clear it.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: four_state_sim.sh FILE_LIST TOP THREADS" >&2
    exit 2
fi

exec poppy sim -f "$1" --top "$2" -nospecify --threads "$3" --seed 1
