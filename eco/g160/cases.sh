#!/usr/bin/env bash
# The grade changes the ID register alone, as ECO 2 did, so its cases are held to ECO 2's rule:
# generated again with the copy's model, they may differ from the base copy's in ID reads only.
set -euo pipefail

exec bash "$(dirname "$0")/../eco2/cases.sh" "$@"
