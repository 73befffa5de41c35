#!/bin/bash
# Speckle run over many seeds
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: SIMULATE='SIMULATOR OPTIONS' [DESIGN=FILE] [MISSES=list|fail] tests/speckle_seeds.sh WORK_FOLDER SEED..." >&2
    exit 2
fi
work=$1
shift
seeds=("$@")
simulate=${SIMULATE:?SIMULATE must hold the simulator command}
design=${DESIGN:-design.json}
misses=${MISSES:-list}
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
time_limit=300
case $misses in
    list | fail) ;;
    *) echo "speckle_seeds: MISSES must be list or fail, not $misses" >&2; exit 2 ;;
esac

fail() {
    echo "speckle_seeds: FAIL: $*"
    exit 1
}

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
# A plus sign marks RTL or bench files that differ from it, patches beside another design file included.
commit=$(git rev-parse --short HEAD 2> /dev/null) || commit=unknown
watched=(rtl tb "$design")
[ "$(dirname "$design")" = . ] || watched+=("$(dirname "$design")")
if [ -n "$(git status --porcelain -- "${watched[@]}" 2> /dev/null)" ]; then
    commit="$commit+"
fi
echo "speckle_seeds: $design, commit $commit, seeds ${seeds[*]}, logs in $work"

# Run each seed
# A word is misled when it reports half a sample or more. The bench allows 1 in 20 and asks for 100 words.
table=$work/seeds.txt
printf '%-6s %-6s %-8s %s\n' seed words misled result > "$table"
broken=0
within=0
for seed in "${seeds[@]}"; do
    log=$work/seed_$seed.log
    echo "speckle_seeds: seed $seed"
    # shellcheck disable=SC2086
    timeout "$time_limit" $simulate "$work/sram_model.v" $sources +test=speckle "+seed=$seed" > "$log" 2>&1
    status=$?
    figures=$(sed -n 's/^speckle: \([0-9]*\) words at zero shift .*, \([0-9]*\) of them report half a sample or more$/\1 \2/p' "$log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
    if [ -z "$figures" ] || [ -z "$verdict" ]; then
        echo "speckle_seeds: seed $seed gave no figures (simulator exit $status), see $log"
        printf '%-6s %-6s %-8s %s\n' "$seed" - - "no result" >> "$table"
        broken=$((broken + 1))
        continue
    fi
    read -r words misled <<< "$figures"
    other=$(grep '^ERROR' "$log" | grep -vc 'stimulus: \(more than 1 in 20\|too few bright speckles\)')
    if [ "$other" -gt 0 ]; then
        result="fail, $other other errors"
        broken=$((broken + 1))
    elif [ "$words" -lt 100 ]; then
        result="miss, fewer than 100 words"
    elif [ $((misled * 20)) -gt "$words" ]; then
        result="miss, over 1 in 20"
    else
        result=pass
        within=$((within + 1))
    fi

    # Hold the verdict to the bench's own
    if { [ "$result" = pass ] && [ "$verdict" != "BENCH PASS" ]; } ||
       { [ "$result" != pass ] && [ "$verdict" != "BENCH FAIL" ]; }; then
        result="$result, but the bench says $verdict"
        broken=$((broken + 1))
    fi
    printf '%-6s %-6s %-8s %s\n' "$seed" "$words" "$misled" "$result" >> "$table"
    echo "speckle_seeds: seed $seed: $words words, $misled misled by half a sample or more, $result"
done

# Report
echo "speckle_seeds: $design, commit $commit"
cat "$table"
echo "speckle_seeds: $within of ${#seeds[@]} seeds pass"
[ "$broken" -eq 0 ] || fail "$broken seeds gave no usable result"
if [ "$misses" = fail ] && [ "$within" -lt "${#seeds[@]}" ]; then
    fail "$((${#seeds[@]} - within)) of ${#seeds[@]} seeds miss"
fi
