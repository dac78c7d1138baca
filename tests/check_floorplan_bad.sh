#!/usr/bin/env bash
# The floorplan check must reject a slice whose stream buffer is turned upside
# down and pushed onto its neighbour.
set -u
cd "$(dirname "$0")/.."

log=build/floorplan_test/rotated_macro.log
mkdir -p "$(dirname "$log")"
FLOORPLAN_DEF=tests/cases/floorplan/rotated_macro.def \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
status=$?

if [ "$status" -ne 0 ] && grep -q '^FAIL macro_orientation: u_stream_0 is R180; u_stream_0 overlaps u_stream_1$' "$log"; then
    echo "PASS check_floorplan_bad: rejected the rotated and moved macro (exit $status)"
    exit 0
fi
echo "FAIL check_floorplan_bad: exit $status, see $log"
grep '^FAIL\|^PASS' "$log"
exit 1
