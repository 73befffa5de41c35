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
# assertions belong to the testbench. Each one starts a line and ends with the first ");" that
# ends a line, at most eight lines on, and holds no other semicolon.
strip_assertions() {
    local source=$1
    local copy=$2
    local expected
    local counts
    local statements
    local removed
    expected=$(grep -c 'assert property' "$source")
    : > "$copy"
    counts=$(awk -v copy="$copy" '
        open { removed++; if (/\);$/) open = 0; else if (/;/ || ++lines >= 8) exit 1; next }
        /^[[:space:]]*assert property \(/ { statements++; removed++; lines = 1; if (!/\);$/) { if (/;/) exit 1; open = 1 }; next }
        { print > copy }
        END { if (open) exit 1; print statements + 0, removed + 0 }' "$source") ||
        fail "an assertion of $source does not end with \");\" within eight lines"
    read -r statements removed <<< "$counts"
    [ "$statements" -eq "$expected" ] || fail "an assertion of $source does not start a line"
    [ "$(grep -c 'assert property' "$copy")" -eq 0 ] || fail "an assertion of $source was left in"
    [ $(($(wc -l < "$source") - $(wc -l < "$copy"))) -eq "$removed" ] || fail "stripping $source removed other lines"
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
