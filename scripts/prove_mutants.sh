#!/usr/bin/env bash
# ==========================================================================
# prove_mutants.sh : port equivalence of listed mutants by model checking
# ==========================================================================
# Each patch in tests/mutants/ is one mutant of the fragment-rule revision.
# Its first line names the verdict that the proof must reach, equivalent or
# differs. The revision is built afresh from rtl/ and eco/fragment_rule.patch.
# The equivalence checker left the survivor undecided after its full budget,
# so these proofs run on yosys (read_slang) and ABC's property directed
# reachability. Scan enable is held low, as functional mode requires.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

PYTHON=${PYTHON:-python3}
YOSYS=${YOSYS:-yosys}
ABC=${ABC:-yosys-abc}
PDR_SECONDS=${PDR_SECONDS:-900}
WORK=${WORK:-build/mutants}
MUTANTS=${MUTANTS:-$(ls tests/mutants/*.patch 2>/dev/null || true)}

for command in "$YOSYS" "$ABC" patch; do
    if ! command -v "$command" > /dev/null; then
        echo "prove_mutants: $command is not installed, so the proofs cannot run"
        echo "MUTANT PROOFS FAIL"
        exit 1
    fi
done
if [ -z "$MUTANTS" ]; then
    echo "prove_mutants: no mutant patch in tests/mutants"
    echo "MUTANT PROOFS FAIL"
    exit 1
fi

# ---- One mutant ----------------------------------------------------------
# Arguments: the patch. Prints the verdict: equivalent, differs or undecided.
prove() {
    local patch name dir
    patch=$(realpath "$1")
    name=$(basename "$patch" .patch)
    dir=$WORK/$name
    rm -rf "$dir"
    mkdir -p "$dir/gold" "$dir/mutant"

    cp -r rtl "$dir/gold/"
    (cd "$dir/gold" && patch -p1 -s < "$root/eco/fragment_rule.patch") || return 1
    cp -r "$dir/gold/rtl" "$dir/mutant/"
    (cd "$dir/mutant" && patch -p1 -s < "$patch") || return 1

    "$PYTHON" scripts/mutant_miter.py front design.json "$dir/gold/rtl" "$dir/mutant/rtl" "$dir" || return 1
    "$YOSYS" -q -l "$dir/front.log" -s "$dir/front.ys" > /dev/null 2>&1 || { tail -5 "$dir/front.log" >&2; return 1; }
    "$PYTHON" scripts/mutant_miter.py close "$dir/front.json" "$dir/model.json" > "$dir/close.log" || return 1
    "$YOSYS" -q -l "$dir/back.log" -s "$dir/back.ys" > /dev/null 2>&1 || { tail -5 "$dir/back.log" >&2; return 1; }

    # Signal correspondence first merges the flip-flops that stay equal. When
    # it leaves no logic and the output at constant 0, it has proved the miter.
    "$ABC" -c "read_aiger $dir/model.aig; print_stats; &get; &scorr; &put; print_stats; write_aiger $dir/reduced.aig" \
        > "$dir/scorr.log" 2>&1 || return 1
    local header output
    header=$(head -1 "$dir/reduced.aig" | cut -d' ' -f 4,5,6)
    output=$(sed -n 2p "$dir/reduced.aig")
    if [ "$header" = "0 1 0" ] && [ "$output" = "0" ]; then
        echo "Property proved by signal correspondence alone." > "$dir/pdr.log"
        echo equivalent
        return
    fi

    "$ABC" -c "read_aiger $dir/reduced.aig; print_stats; pdr -T $PDR_SECONDS" > "$dir/pdr.log" 2>&1 || true
    if grep -q "^Property proved" "$dir/pdr.log"; then
        echo equivalent
    elif grep -q "was asserted in frame" "$dir/pdr.log"; then
        echo differs
    else
        echo undecided
    fi
}

# ---- All mutants ---------------------------------------------------------
failed=0
for patch in $MUTANTS; do
    expected=$(head -1 "$patch")
    start=$SECONDS
    if ! verdict=$(prove "$patch"); then
        verdict="not run"
    fi
    detail=$(grep -h -E "^Invariant|was asserted in frame|^Property|^Reached timeout" "$WORK/$(basename "$patch" .patch)/pdr.log" 2>/dev/null | tr -s ' ' | paste -sd ';' || true)
    echo "prove_mutants: $(basename "$patch" .patch): $verdict, expected $expected, $((SECONDS - start)) s: $detail"
    if [ "$verdict" != "$expected" ]; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
fi
echo "MUTANT PROOFS PASS"
