#!/usr/bin/env bash
# ==========================================================================
# check_lp_cases.sh : power-recovered slice cases against the revision's
# ==========================================================================
# The power-recovered slice runs the fragment-rule revision's twelve cases.
# They are committed in their own folder, written by the derivative's
# generator at 24 candidates, and must equal the revision's, which make
# eco-sources writes. The check fails while either folder is missing.
set -euo pipefail
cd "$(dirname "$0")/.."

COMMITTED=tests/cases/lp
REVISION=build/pce_eco/src/tests/cases
CASES="workload idle config hitless staging reset widths prefixes priority random leaves fragment"

failed=0
for folder in "$COMMITTED" "$REVISION"; do
    if [ ! -d "$folder" ]; then
        echo "check_lp_cases: $folder is missing"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    for name in $CASES; do
        for suffix in stim exp; do
            if ! cmp -s "$COMMITTED/$name.$suffix" "$REVISION/$name.$suffix"; then
                echo "check_lp_cases: $name.$suffix differs from $REVISION"
                failed=1
            fi
        done
    done
    extra=$(ls "$COMMITTED" | grep -vxE "($(echo $CASES | tr ' ' '|'))\.(stim|exp)" || true)
    if [ -n "$extra" ]; then
        echo "check_lp_cases: $COMMITTED holds other files: $extra"
        failed=1
    fi
fi

if [ "$failed" -ne 0 ]; then
    echo "check_lp_cases: FAIL"
    exit 1
fi
echo "check_lp_cases: the twelve cases equal the revision's"
echo "check_lp_cases: PASS"
