#!/bin/bash
# Formal proof of one mutant against the RTL
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/mutants/prove.sh CASE_FOLDER WORK_FOLDER [RTL_ROOT]" >&2
    exit 2
fi
case_dir=$1
work=$2
root=${3:-.}
name=$(basename "$case_dir")
time_limit=900

fail() {
    echo "mutant_proof: $name: NOT PROVED: $*"
    exit 1
}

# Check the case and the tools
for file in mutant.patch miter.sv proof.sby; do
    [ -f "$case_dir/$file" ] || fail "missing $case_dir/$file"
done
for tool in sby yosys patch; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
# The patch names its file below the RTL root, which is the repository for release 1.0 and the
# patched copy under build/ for later releases.
target=$(sed -n '1s/^--- \(rtl\/[a-z_]*\.sv\)$/\1/p' "$case_dir/mutant.patch")
[ -n "$target" ] || fail "the patch names no RTL file on its first line"
if [ "$root" = . ]; then
    rtl_file=$target
else
    rtl_file=$root/$target
fi
[ -f "$rtl_file" ] || fail "$rtl_file not found"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
# Work in the resolved folder, since patch writes no file through a symbolic link
work=$(cd -P "$work" && pwd) || fail "cannot enter $work"

# Copy the RTL without its concurrent assertions
# The SystemVerilog reader of the proof takes immediate assertions only. The RTL's own
# assertions belong to the testbench, and every one of them is a single line.
strip_assertions() {
    local source=$1
    local copy=$2
    local expected
    expected=$(grep -c 'assert property' "$source")
    sed '/^[[:space:]]*assert property (.*);$/d' "$source" > "$copy"
    [ "$(grep -c 'assert property' "$copy")" -eq 0 ] || fail "an assertion of $source spans lines"
    [ $(($(wc -l < "$source") - $(wc -l < "$copy"))) -eq "$expected" ] || fail "stripping $source removed other lines"
}

for file in "$root"/rtl/*.sv; do
    strip_assertions "$file" "$work/$(basename "$file")"
done

# Make the mutant
patch -s -o "$work/mutant_full.sv" "$rtl_file" "$case_dir/mutant.patch" > "$work/patch.log" 2>&1 ||
    fail "the patch does not apply to $rtl_file (see $work/patch.log)"
strip_assertions "$work/mutant_full.sv" "$work/mutant.sv"
cp "$case_dir/miter.sv" "$case_dir/proof.sby" "$work/"
echo "mutant_proof: $name: $rtl_file with $(grep -c '^[-+][^-+]' "$case_dir/mutant.patch") changed lines, work in $work"

# Prove
start=$SECONDS
(cd "$work" && timeout "$time_limit" sby -f proof.sby > sby.log 2>&1)
elapsed=$((SECONDS - start))
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$work/sby.log" | tail -n 1)
depth=$(sed -n 's/^depth \([0-9]*\)$/\1/p' "$case_dir/proof.sby")
engine=$(sed -n '/^\[engines\]/{n;p;q}' "$case_dir/proof.sby")

# Report
grep -E 'summary: (engine|  failed assertion|successful)' "$work/sby.log" | sed 's/^.*summary: /mutant_proof: '"$name"': /'
case $status in
    PASS)
        echo "mutant_proof: $name: PROVED by k-induction at depth $depth ($engine) in $elapsed s"
        ;;
    FAIL)
        fail "counterexample after $elapsed s (trace under $work/proof/engine_0)"
        ;;
    "")
        fail "no verdict within $time_limit s (see $work/sby.log)"
        ;;
    *)
        fail "$status after $elapsed s (see $work/sby.log)"
        ;;
esac
