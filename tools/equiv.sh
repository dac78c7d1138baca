#!/usr/bin/env bash
set -u -o pipefail

top=$EQUIV_TOP
tools_dir=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "$EQUIV_WORK")
inputs=$work/inputs

fail() {
    echo "FAIL equiv $top: $*"
    exit 1
}

test -s "$EQUIV_NETLIST" || fail "no netlist '$EQUIV_NETLIST'"
test -s "$EQUIV_HINTS/hints.lec" || fail "no hints in '$EQUIV_HINTS'"
test -s "$EQUIV_LIBRARIES" || fail "no library list '$EQUIV_LIBRARIES'"

# INPUTS
# The netlist is copied first, since the flow may rewrite it during the proof.
# The checker refuses paths through links and inputs beside its job file, so
# everything lies below the real work folder.
rm -rf "$work"
mkdir -p "$inputs"
cp "$EQUIV_NETLIST" "$inputs/layout.v"
cp -r "$(realpath "$EQUIV_HINTS")" "$inputs/hints"
echo "equiv $top: netlist $EQUIV_NETLIST ($(sha256sum < "$inputs/layout.v" | cut -c1-12))"

if [ -n "${EQUIV_SYNTH_NETLIST:-}" ]; then
    if cmp -s "$EQUIV_SYNTH_NETLIST" "$EQUIV_FLOW_SYNTH_NETLIST"; then
        echo "equiv $top: hints from a synthesis that matches $EQUIV_FLOW_SYNTH_NETLIST"
    else
        echo "equiv $top: note: hints from a synthesis that differs from $EQUIV_FLOW_SYNTH_NETLIST"
    fi
fi

# Scan outputs leave both designs, and box scan inputs are tied as in the RTL.
prepare=(python3 "$tools_dir/equiv/prepare_netlist.py" "$inputs/layout.v" "$inputs/netlist.v")
reference_options=()
for port in $EQUIV_REMOVE_PORTS; do
    prepare+=(--remove-port "$port")
    reference_options+=(--remove-port "$port")
done
for pin in ${EQUIV_TIE_PINS:-}; do
    prepare+=(--tie-pin "$pin")
done
"${prepare[@]}" || fail "netlist copy"
rm "$inputs/layout.v"

# REFERENCE
mapfile -t libraries < "$EQUIV_LIBRARIES"
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for box in ${EQUIV_BLACKBOXES:-}; do
    reference_options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${reference_options[@]}" --threads "$EQUIV_THREADS" \
    --findings "$inputs/reference.findings" -o "$inputs/reference.v" $EQUIV_SOURCES \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "reference"; }

# The stages name the boxes without defining them, so each gets their ports.
if [ -n "${EQUIV_BLACKBOXES:-}" ]; then
    for stage in "$inputs"/hints/*.v; do
        cat "$inputs/reference.v.boxes" >> "$stage"
    done
fi

# Where the RTL leaves values open, the netlist may take any of them.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/reference.findings"; then
    golden_x=dont_care
fi
awk '{ print $1 }' "$inputs/reference.findings" | sort | uniq -c | sed "s/^ */equiv $top: findings /"

# JOB
quote_list() {
    local item list=""
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    echo "$list"
}
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBRARIES@|$(quote_list "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $EQUIV_CLOCKS)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    -e "s|@EXTRA@|${EQUIV_JOB_KEYS:-}|" \
    "$tools_dir/equiv/job.yaml" > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass. Exit 2 (no answer, such as a spent budget) fails too.
start=$SECONDS
cd "$work"
timeout --kill-after=60 $((EQUIV_BUDGET + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$((SECONDS - start))
tail -15 eqcheck.out
case $status in
    0) echo "PASS equiv $top: equivalent in $seconds s" ;;
    1) fail "not equivalent after $seconds s, see $work/eqcheck.out and difference.vcd" ;;
    2) fail "no answer after $seconds s (budget $EQUIV_BUDGET s), see $work/eqcheck.out" ;;
    124|137) fail "stopped after $seconds s, past the budget" ;;
    *) fail "checker exit $status after $seconds s, see $work/eqcheck.out" ;;
esac
