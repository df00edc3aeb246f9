#!/usr/bin/env bash
# ==========================================================================
# ci.sh : checks that run on every landing
# ==========================================================================
# Each step runs even when an earlier one failed, so that one run shows
# every miss. Chains of steps that share no build stage run side by side,
# and the last line counts the steps of all of them.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
export PYTHON
LOGS=build/ci
mkdir -p "$LOGS"
rm -f $LOGS/*.count

# A sign-off run passes only with its expected verdict on the last line.
signoff_step() {
    local verdict=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF $verdict"
}

# Generated cases must equal what the generator writes now.
cases_current() {
    "$PYTHON" model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# The committed spare set must equal what the mapping of the revision gives.
# Arguments: the grade (empty for 1.1 GHz) and its spare set.
spare_set_current() {
    make --no-print-directory GRADE=$1 spare-set && git diff --exit-code --stat -- $2
}

# A chain's steps go to its own log, and its count to a file that the tally
# reads. Arguments: the chain's name and the function that holds its steps.
chain() {
    local name=$1 steps=$2
    (
        source scripts/steps.sh
        $steps
        echo "$passed $failed ${failures[*]:-}" > $LOGS/$name.count
    ) > $LOGS/$name.out 2>&1
}

# ---- Model, cases and the slice's flow through global placement -----------
model_steps() {
    step model        "$PYTHON" model/test_model.py
}

cases_steps() {
    step cases        cases_current
}

slice_flow_steps() {
    step flow         make --no-print-directory ci-flow
}

# ---- 1.1 GHz slice and its fragment-rule revision -------------------------
slice_steps() {
    step function     signoff_step PARTIAL signoff/pce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
    step reset_x      make --no-print-directory reset-x
    step equivalence  make --no-print-directory equivalence
    step early        signoff_step PARTIAL signoff/pce.toml --early build/pce/place/pce.def --out build/signoff/ci-early
    step floorplan    make --no-print-directory floorplan-check
    step eco_provisions make --no-print-directory eco-provisions
    step scan_shift   make --no-print-directory scan-shift
    step eco_synth    make --no-print-directory eco-synth

    # The base's and the revision's layouts, beside the revision's early checks
    chain slice_layout slice_layout_steps &
    step spare_set    spare_set_current "" flow/spare_set.txt
    step eco_function signoff_step PARTIAL signoff/pce_eco.toml --only design,bench,coverage --out build/signoff/ci-eco-function
    step eco_early    signoff_step PARTIAL signoff/pce_eco.toml --early build/pce_eco/synth/pce.v --out build/signoff/ci-eco-early
    step c16_cases    bash scripts/check_c16_cases.sh
    step lp_cases     bash scripts/check_lp_cases.sh
    wait
}

slice_layout_steps() {
    step eco_layout   make --no-print-directory eco
}

# ---- 1.2 GHz grade, through global placement, and its layouts -------------
g12_steps() {
    step g12_function signoff_step PARTIAL signoff/pce_g12.toml --only lock,design,bench --out build/signoff/ci-g12-function
    step g12_flow     make --no-print-directory GRADE=g12 ci-flow
    step g12_equivalence make --no-print-directory GRADE=g12 equivalence
    step g12_early    signoff_step PARTIAL signoff/pce_g12.toml --early build/pce_g12/place/pce.def --out build/signoff/ci-g12-early
    step g12_floorplan make --no-print-directory GRADE=g12 floorplan-check
    step g12_eco_provisions make --no-print-directory GRADE=g12 eco-provisions
    step g12_scan_shift make --no-print-directory GRADE=g12 scan-shift
    step g12_eco_synth make --no-print-directory GRADE=g12 eco-synth

    chain g12_layout g12_layout_steps &
    step g12_spare_set spare_set_current g12 flow/g12/spare_set.txt
    step g12_eco_early signoff_step PARTIAL signoff/pce_g12_eco.toml --early build/pce_g12_eco/synth/pce.v --out build/signoff/ci-g12-eco-early
    wait
}

g12_layout_steps() {
    step g12_eco_layout make --no-print-directory GRADE=g12 eco
}

# ---- 16-candidate derivative, through global placement, and its layout ----
c16_steps() {
    step c16_function signoff_step PARTIAL signoff/pce_c16.toml --only lock,design,bench --out build/signoff/ci-c16-function
    step c16_flow     make --no-print-directory GRADE=c16 ci-flow
    step c16_equivalence make --no-print-directory GRADE=c16 equivalence
    step c16_early    signoff_step PARTIAL signoff/pce_c16.toml --early build/pce_c16/place/pce.def --out build/signoff/ci-c16-early
    step c16_floorplan make --no-print-directory GRADE=c16 floorplan-check
    step c16_scan_shift make --no-print-directory GRADE=c16 scan-shift
    step c16_layout   make --no-print-directory GRADE=c16 final
}

# ---- Power-recovered slice, through global placement, and its layout ------
lp_steps() {
    step lp_function  signoff_step PARTIAL signoff/pce_lp.toml --only lock,design,bench --out build/signoff/ci-lp-function
    step lp_flow      make --no-print-directory GRADE=lp ci-flow
    step lp_equivalence make --no-print-directory GRADE=lp equivalence
    step lp_early     signoff_step PARTIAL signoff/pce_lp.toml --early build/pce_lp/place/pce.def --out build/signoff/ci-lp-early
    step lp_floorplan make --no-print-directory GRADE=lp floorplan-check
    step lp_scan_shift make --no-print-directory GRADE=lp scan-shift
    step lp_layout    make --no-print-directory GRADE=lp final
}

# ---- 28-candidate derivative, through global placement, and its layout -----
c28_steps() {
    step c28_function signoff_step PARTIAL signoff/pce_c28.toml --only lock,design,bench --out build/signoff/ci-c28-function
    step c28_cases    bash scripts/check_c28_cases.sh
    step c28_flow     make --no-print-directory GRADE=c28 ci-flow
    step c28_equivalence make --no-print-directory GRADE=c28 equivalence
    step c28_early    signoff_step PARTIAL signoff/pce_c28.toml --early build/pce_c28/place/pce.def --out build/signoff/ci-c28-early
    step c28_floorplan make --no-print-directory GRADE=c28 floorplan-check
    step c28_scan_shift make --no-print-directory GRADE=c28 scan-shift
    step c28_layout   make --no-print-directory GRADE=c28 final
}

# ---- Wide-trie derivative, through global placement ------------------------
wt_steps() {
    step wt_function  signoff_step PARTIAL signoff/pce_wt.toml --only lock,design,bench --out build/signoff/ci-wt-function
    step wt_cases     bash scripts/check_wt_cases.sh
    step wt_flow      make --no-print-directory GRADE=wt ci-flow
    step wt_equivalence make --no-print-directory GRADE=wt equivalence
    step wt_early     signoff_step PARTIAL signoff/pce_wt.toml --early build/pce_wt/place/pce.def --out build/signoff/ci-wt-early
    step wt_floorplan make --no-print-directory GRADE=wt floorplan-check
    step wt_scan_shift make --no-print-directory GRADE=wt scan-shift
}

# ---- Port equivalence of the listed mutants -------------------------------
mutant_steps() {
    step mutant_proofs bash scripts/prove_mutants.sh
}

# The case generator rewrites tests/cases while the slice is placed, and
# every other chain starts once both are done, since the revisions copy the
# cases and the grade's floorplan reads the slice's placement.
chain model model_steps &
chain cases cases_steps &
chain slice_flow slice_flow_steps &
wait
chain slice slice_steps &
chain g12 g12_steps &
chain c16 c16_steps &
chain lp lp_steps &
chain c28 c28_steps &
chain wt wt_steps &
chain mutants mutant_steps &
wait

passed=0
failed=0
failures=()
for name in model cases slice_flow slice slice_layout g12 g12_layout c16 lp c28 wt mutants; do
    cat $LOGS/$name.out
    if [ ! -f $LOGS/$name.count ]; then
        echo "FAIL  $name: its steps ended without a count"
        failed=$((failed + 1))
        failures+=("$name")
        continue
    fi
    read -r chain_passed chain_failed chain_failures < $LOGS/$name.count
    passed=$((passed + chain_passed))
    failed=$((failed + chain_failed))
    [ -n "$chain_failures" ] && failures+=($chain_failures)
done
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
