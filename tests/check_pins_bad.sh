#!/usr/bin/env bash
# The pin comparison must pass the good revision B, name the pin in each faulty
# one, and fail as unable to run on a broken or absent file.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/pins
failed=0

# CASE RUNNER
# expect NAME EXIT_STATUS DEF_OF_B DIFF_LINE_COUNT LINE...
expect() {
    local name=$1 status=$2 revision=$3 count=$4
    shift 4
    local output actual found problem=""
    output=$(python3 scripts/compare_pins.py "$cases/engine_a.def" "$revision" 2>&1)
    actual=$?
    found=$(grep -c '^DIFF ' <<< "$output")

    [ "$actual" -eq "$status" ] || problem="exit $actual, expected $status"
    [ "$found" -eq "$count" ] || problem="${problem:+$problem; }$found DIFF lines, expected $count"
    for line in "$@"; do
        grep -qF -- "$line" <<< "$output" || problem="${problem:+$problem; }no line '$line'"
    done

    if [ -z "$problem" ]; then
        echo "PASS check_pins_bad $name: exit $actual"
    else
        echo "FAIL check_pins_bad $name: $problem"
        sed 's/^/    /' <<< "$output"
        failed=$((failed + 1))
    fi
}

# GOOD PAIR
expect good 0 $cases/engine_b_good.def 0 \
    "PASS compare_pins: 48 signal pins keep edge, layer, position and order"

# FAULTY REVISIONS
expect moved 1 $cases/engine_b_moved.def 1 \
    "DIFF r_tdata[35] position: A (216576 0) (216608 70), B (217088 0) (217120 70)"

expect swapped 1 $cases/engine_b_swapped.def 3 \
    "DIFF w_tdata[119] position: A (0 156608) (70 156640), B (0 150464) (70 150496)" \
    "DIFF w_tdata[143] position: A (0 150464) (70 150496), B (0 156608) (70 156640)" \
    "DIFF w_tdata[119] order on west: A 7 of 12, B 6 of 12"

expect layer 1 $cases/engine_b_layer.def 1 \
    "DIFF a_data[106] layer: A M6, B M4"

expect missing 1 $cases/engine_b_missing.def 1 \
    "DIFF reg_addr[3] pin: A present, B absent"

# INPUTS THAT CANNOT BE COMPARED
expect truncated 2 $cases/engine_b_truncated.def 0 \
    "FAIL compare_pins: $cases/engine_b_truncated.def: PINS section has no END PINS"

expect absent 2 $cases/engine_b_absent.def 0 \
    "FAIL compare_pins: cannot read $cases/engine_b_absent.def"

if [ "$failed" -ne 0 ]; then
    echo "FAIL check_pins_bad: $failed of 7 cases did not behave as expected"
    exit 1
fi
echo "PASS check_pins_bad: all 7 cases behaved as expected"
