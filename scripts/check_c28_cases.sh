#!/usr/bin/env bash
# ==========================================================================
# check_c28_cases.sh : 28-candidate cases against their generator
# ==========================================================================
# The derivative's cases must equal the generator's output at the count of
# its size package. At 24 candidates the same generator must write the
# power-recovered slice's cases, and with the fragment rule off the
# top-level cases, byte for byte.
set -euo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
GENERATOR=model/c28/gen_c28_cases.py
COMMITTED=tests/cases/c28
SLICE=tests/cases/lp
TOP=tests/cases
CASES="workload idle config hitless staging reset widths prefixes priority random leaves fragment"
BASE_CASES="workload idle config hitless staging reset widths prefixes priority random leaves"

fail() {
    echo "check_c28_cases: $1"
    echo "check_c28_cases: FAIL"
    exit 1
}

for tool in "$PYTHON" cmp; do
    command -v "$tool" > /dev/null || fail "$tool is missing"
done
for path in "$GENERATOR" "$COMMITTED" "$SLICE" "$TOP"; do
    [ -e "$path" ] || fail "$path is missing"
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Three sets at once, each in one process
"$PYTHON" "$GENERATOR" "$scratch/derivative" > "$scratch/derivative.log" 2>&1 &
derivative=$!
"$PYTHON" "$GENERATOR" --candidates 24 "$scratch/slice" > "$scratch/slice.log" 2>&1 &
slice=$!
"$PYTHON" "$GENERATOR" --candidates 24 --base "$scratch/top" > "$scratch/top.log" 2>&1 &
top=$!
failed=0
for run in "$derivative:derivative" "$slice:slice" "$top:top"; do
    if ! wait "${run%%:*}"; then
        echo "check_c28_cases: the generator failed for the ${run#*:} cases"
        tail -5 "$scratch/${run#*:}.log"
        failed=1
    fi
done
[ "$failed" -eq 0 ] || fail "no cases to compare"

# Every case file, and no file that the generator does not write
compare() {
    local generated=$1 reference=$2 label=$3 names=$4
    local name suffix
    for name in $names; do
        for suffix in stim exp; do
            if [ ! -f "$reference/$name.$suffix" ]; then
                echo "check_c28_cases: $label: $reference/$name.$suffix is missing"
                failed=1
            elif ! cmp -s "$generated/$name.$suffix" "$reference/$name.$suffix"; then
                echo "check_c28_cases: $label: $name.$suffix differs from $reference"
                failed=1
            fi
        done
    done
}

compare "$scratch/derivative" "$COMMITTED" "$(head -1 "$scratch/derivative.log")" "$CASES"
compare "$scratch/slice" "$SLICE" "$(head -1 "$scratch/slice.log")" "$CASES"
compare "$scratch/top" "$TOP" "$(head -1 "$scratch/top.log")" "$BASE_CASES"
extra=$(ls "$COMMITTED" | grep -vxE "($(echo $CASES | tr ' ' '|'))\.(stim|exp)" || true)
if [ -n "$extra" ]; then
    echo "check_c28_cases: $COMMITTED holds files the generator does not write: $extra"
    failed=1
fi

[ "$failed" -eq 0 ] || fail "the committed cases are not the generator's"
echo "check_c28_cases: $(head -1 "$scratch/derivative.log"): the 24 files equal the generator's"
echo "check_c28_cases: candidates 24: the slice's 24 files and the 22 top-level files too"
echo "check_c28_cases: PASS"
