#!/bin/bash
# Reset run from random start states
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: SIMULATE='SIMULATOR OPTIONS' RANDOM_START='OPTIONS WITH SEED' [DESIGN=FILE] [WATCHED='FILE...'] [MISSES=list|fail] tests/reset_seeds.sh WORK_FOLDER SEED..." >&2
    exit 2
fi
work=$1
shift
seeds=("$@")
simulate=${SIMULATE:?SIMULATE must hold the simulator command}
random_start=${RANDOM_START:?RANDOM_START must hold the simulator options of a random start, with SEED for the seed}
design=${DESIGN:-design.json}
misses=${MISSES:-list}
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
time_limit=120
case $misses in
    list | fail) ;;
    *) echo "reset_seeds: MISSES must be list or fail, not $misses" >&2; exit 2 ;;
esac

fail() {
    echo "reset_seeds: FAIL: $*"
    exit 1
}

# Check the seeds and the random start
for seed in "${seeds[@]}"; do
    [[ $seed =~ ^[0-9]+$ ]] || fail "seed $seed is not a whole number"
done
[[ $random_start == *SEED* ]] || fail "RANDOM_START has no SEED to replace: $random_start"

# Read the RTL and bench files
sources=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' "$design") ||
    fail "cannot read $design"
for file in $sources "$sram_model"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# Copy the SRAM model without its messages
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$work/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram_model.v" || fail "cannot quiet the SRAM model"

# Name the commit
# A plus sign marks a watched file that differs from it. WATCHED lists the sources and patches
# that the design's copy is made from.
commit=$(git rev-parse --short HEAD 2> /dev/null) || commit=unknown
read -r -a watched <<< "${WATCHED:-rtl tb}"
watched+=("$design")
if [ -n "$(git status --porcelain -- "${watched[@]}" 2> /dev/null)" ]; then
    commit="$commit+"
fi
echo "reset_seeds: $design, commit $commit, seeds ${seeds[*]}, logs in $work"

# Run each seed
# A seed passes when the run reaches the bench's verdict, which is BENCH PASS, with no ERROR line and a
# clean exit. A failed assertion prints an ERROR line and its time on an indented line after it.
table=$work/seeds.txt
printf '%-6s %-9s %-8s %s\n' seed result seconds "first error" > "$table"
broken=0
passed=0
for seed in "${seeds[@]}"; do
    log=$work/seed_$seed.log
    echo "reset_seeds: seed $seed"
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout "$time_limit" $simulate ${random_start//SEED/$seed} "$work/sram_model.v" $sources \
        +test=resets "+seed=$seed" > "$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    first_error=$(awk '
        found { if ($0 ~ /^[ \t]/) { sub(/^[ \t]+/, ""); line = line " " $0 } exit }
        /^ERROR/ { line = $0; found = 1 }
        END { if (found) print line }' "$log" | tr -s ' ')
    if [ "$status" -eq 124 ]; then
        result="no result"
        first_error="time-out after $time_limit s"
        broken=$((broken + 1))
    elif [ -z "$verdict" ] || ! grep -q "^test resets, seed $seed," "$log"; then
        result="no result"
        first_error="no verdict for the resets run at this seed (simulator exit $status)"
        broken=$((broken + 1))
    elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ] && [ -z "$first_error" ]; then
        result=pass
        first_error=-
        passed=$((passed + 1))
    else
        result=fail
        [ -n "$first_error" ] || first_error="$verdict, simulator exit $status"
    fi
    printf '%-6s %-9s %-8s %s\n' "$seed" "$result" "$seconds" "$first_error" >> "$table"
    if [ "$result" = pass ]; then
        echo "reset_seeds: seed $seed: pass in $seconds s"
    else
        echo "reset_seeds: seed $seed: $result in $seconds s, $first_error"
    fi
done

# Report
echo "reset_seeds: $design, commit $commit"
cat "$table"
echo "reset_seeds: $passed of ${#seeds[@]} seeds pass"
[ "$broken" -eq 0 ] || fail "$broken seeds gave no result"
if [ "$misses" = fail ] && [ "$passed" -lt "${#seeds[@]}" ]; then
    fail "$((${#seeds[@]} - passed)) of ${#seeds[@]} seeds fail"
fi
