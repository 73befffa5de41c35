#!/bin/bash
# Mutant proofs that a changed copy of the RTL leaves standing
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tests/grade90b1/mutant_scope.sh GRADE_RTL_FOLDER COPY_RTL_FOLDER CASE_FOLDER..." >&2
    exit 2
fi
grade=$1
copy=$2
shift 2

fail() {
    echo "mutant_scope: FAIL: $*"
    exit 1
}

# Find the files that differ
# Every file must be in both folders, so that a file added or dropped counts as changed too.
[ -d "$grade" ] || fail "missing $grade"
[ -d "$copy" ] || fail "missing $copy"
report=$(diff -rq "$grade" "$copy")
status=$?
[ "$status" -le 1 ] || fail "diff ended with exit $status"
if echo "$report" | grep -v '^$' | grep -qv '^Files .* differ$'; then
    echo "$report"
    fail "the folders do not hold the same files"
fi
changed=$(echo "$report" | sed -n 's|^Files .*/\([a-z_]*\.sv\) and .* differ$|\1|p')
[ -n "$changed" ] || fail "no file of $copy differs from $grade"
echo "mutant_scope: $copy differs from $grade in" $changed

# Check each proof's files
# A proof reads the files of its [files] section and mutates the file that its patch names.
cases=0
for case_dir in "$@"; do
    for file in mutant.patch proof.sby; do
        [ -f "$case_dir/$file" ] || fail "missing $case_dir/$file"
    done
    mutated=$(sed -n '1s/^--- rtl\/\([a-z_]*\.sv\)$/\1/p' "$case_dir/mutant.patch")
    [ -n "$mutated" ] || fail "$case_dir/mutant.patch names no RTL file on its first line"
    read_files=$(sed -n '/^\[files\]/,/^\[/p' "$case_dir/proof.sby" | grep '^xcor_[a-z_]*\.sv$')
    [ -n "$read_files" ] || fail "$case_dir/proof.sby lists no RTL file"
    for file in $changed; do
        for used in $mutated $read_files; do
            [ "$file" != "$used" ] || fail "$(basename "$case_dir") uses $file, which differs from the grade's"
        done
    done
    cases=$((cases + 1))
done
echo "mutant_scope: PASS: none of $cases proofs reads or mutates a changed file"
