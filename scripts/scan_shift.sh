#!/bin/bash
# Scan shift through every chain
set -uo pipefail

netlist=${1:-build/final/xcor.v}
chains=${2:-build/place/scan_chains.txt}
work=${3:-build/checks/scan_shift}
simulate=${SIMULATE:-tools/sim_checks.sh}
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
chain_count=8

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

# Check the inputs
for file in "$netlist" "$chains" "$sram_model" tests/scan_shift_tb.sv "$simulate"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Read the chain lengths
# Each header gives the chain's clock and length, and the member lines below it must agree.
lengths=$(awk '
    /^chain / { chain = $2; length_of[chain] = $4; members[chain] = 0; next }
    NF == 1   { members[chain]++ }
    END       { for (chain in length_of) print chain, length_of[chain], members[chain] }
' "$chains" | sort -n)
[ "$(echo "$lengths" | grep -c .)" -eq "$chain_count" ] || fail "$chains does not list $chain_count chains"
plusargs=()
while read -r chain length members; do
    [ "$length" = "$members" ] || fail "chain $chain header says $length flops, $members listed"
    echo "scan_shift: chain $chain, $length flops"
    plusargs+=("+length$chain=$length")
done <<< "$lengths"

# Copy the SRAM model without its messages
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$work/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram_model.v" || fail "cannot quiet the SRAM model"

# Simulate with a time limit
log=$work/scan_shift.log
echo "scan_shift: simulating $netlist, log in $log"
start=$SECONDS
time_limit=600
timeout "$time_limit" "$simulate" netlist "$work" scan_shift_tb "$work/sram_model.v" "$netlist" tests/scan_shift_tb.sv \
    "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "scan_shift: simulator exit $status after $((SECONDS - start)) s"

# Report each chain
grep -E '^chain [0-9]+ (PASS|FAIL)' "$log"
passed=$(grep -cE '^chain [0-9]+ PASS' "$log")
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chain_count" ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
    tail -n 20 "$log"
    fail "$passed of $chain_count chains passed"
fi
echo "scan_shift: PASS, $chain_count chains"
