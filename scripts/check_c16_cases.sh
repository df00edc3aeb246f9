#!/usr/bin/env bash
# ==========================================================================
# check_c16_cases.sh : derivative cases against their generator
# ==========================================================================
# The derivative's cases must equal the generator's output at its own
# candidate count, and at 24 candidates the generator must write the
# fragment-rule revision's cases. The revision's cases come from make
# eco-sources, so the check fails while they are missing.
set -euo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
GENERATOR=model/c16/gen_c16_cases.py
COMMITTED=tests/cases/c16
REVISION=build/pce_eco/src/tests/cases
CASES="workload idle config hitless staging reset widths prefixes priority random leaves fragment"

for folder in "$COMMITTED" "$REVISION"; do
    if [ ! -d "$folder" ]; then
        echo "check_c16_cases: $folder is missing"
        echo "check_c16_cases: FAIL"
        exit 1
    fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Both sizes at once, each in one process
"$PYTHON" "$GENERATOR" "$scratch/derivative" > "$scratch/derivative.log" 2>&1 &
derivative=$!
"$PYTHON" "$GENERATOR" --candidates 24 "$scratch/revision" > "$scratch/revision.log" 2>&1 &
revision=$!
failed=0
for run in "$derivative:derivative" "$revision:revision"; do
    if ! wait "${run%%:*}"; then
        echo "check_c16_cases: the generator failed for the ${run#*:} cases"
        tail -5 "$scratch/${run#*:}.log"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "check_c16_cases: FAIL"
    exit 1
fi

# Compare the twelve cases, and no other file may stand in the committed folder
compare() {
    local generated=$1 reference=$2 label=$3
    local name suffix
    for name in $CASES; do
        for suffix in stim exp; do
            if ! cmp -s "$generated/$name.$suffix" "$reference/$name.$suffix"; then
                echo "check_c16_cases: $label: $name.$suffix differs from $reference"
                failed=1
            fi
        done
    done
}

compare "$scratch/derivative" "$COMMITTED" "$(head -1 "$scratch/derivative.log")"
compare "$scratch/revision" "$REVISION" "$(head -1 "$scratch/revision.log")"
extra=$(ls "$COMMITTED" | grep -vxE "($(echo $CASES | tr ' ' '|'))\.(stim|exp)" || true)
if [ -n "$extra" ]; then
    echo "check_c16_cases: $COMMITTED holds files the generator does not write: $extra"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "check_c16_cases: FAIL"
    exit 1
fi
echo "check_c16_cases: PASS"
