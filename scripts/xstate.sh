#!/bin/bash
# Four-state simulation of the RTL after reset
set -uo pipefail

source_root=${1:-.}
work=${2:-build/checks/xstate}
simulate=${SIMULATE:-tools/sim_checks.sh}
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
    echo "xstate: FAIL: $*"
    exit 1
}

# Read the RTL files
# The list comes from design.json, or the design file in DESIGN_FILE, and each file is taken below
# the source root.
design=${DESIGN_FILE:-design.json}
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "cannot read $design"
sources=()
for file in $files; do
    [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
    sources+=("$source_root/$file")
done
for file in "$sram_model" tests/xstate_tb.sv "$simulate"; do
    [ -f "$file" ] || fail "missing $file"
done
echo "xstate: ${#sources[@]} RTL files from $source_root"
mkdir -p "$work" || fail "cannot make $work"

# Copy the SRAM model without its messages
# Its memory starts unknown, as every register does.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$work/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram_model.v" || fail "cannot quiet the SRAM model"

# Simulate with a time limit
log=$work/xstate.log
echo "xstate: simulating, log in $log"
start=$SECONDS
time_limit=600
timeout "$time_limit" "$simulate" rtl "$work" xstate_tb "$work/sram_model.v" "${sources[@]}" tests/xstate_tb.sv > "$log" 2>&1
status=$?
echo "xstate: simulator exit $status after $((SECONDS - start)) s"

# Report
grep -E '^xstate: |^ERROR: .*xstate_tb' "$log"
other_errors=$(grep -E '^ERROR' "$log" | grep -vc 'xstate_tb')
if [ "$status" -ne 0 ] || ! grep -q '^XSTATE PASS' "$log"; then
    if [ "$other_errors" -gt 0 ]; then
        echo "xstate: $other_errors other errors in the log, the first:"
        grep -E '^ERROR' "$log" | grep -v 'xstate_tb' | head -n 3
    else
        tail -n 5 "$log"
    fi
    fail "unknown control output, too little traffic or no clean run"
fi
echo "xstate: PASS"
