#!/usr/bin/env bash
# ==========================================================================
# ci.sh : checks that run on every landing
# ==========================================================================
# Each step runs even when an earlier one failed, so that one run shows
# every miss. The last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
LOGS=build/ci
mkdir -p "$LOGS"
source scripts/steps.sh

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

# ---- Model and function ----------------------------------------------------
step model        "$PYTHON" model/test_model.py
step cases        cases_current
step function     signoff_step PARTIAL signoff/pce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step reset_x      make --no-print-directory reset-x

# ---- Flow through global placement -------------------------------------------
step flow         make --no-print-directory ci-flow
step equivalence  make --no-print-directory equivalence
step early        signoff_step PARTIAL signoff/pce.toml --early build/pce/place/pce.def --out build/signoff/ci-early
step floorplan    make --no-print-directory floorplan-check
step eco_provisions make --no-print-directory eco-provisions
step scan_shift   make --no-print-directory scan-shift

# ---- Fragment-rule revision, from its patched sources ----------------------
step eco_synth    make --no-print-directory eco-synth
step spare_set    spare_set_current "" flow/spare_set.txt
step eco_function signoff_step PARTIAL signoff/pce_eco.toml --only design,bench,coverage --out build/signoff/ci-eco-function
step eco_early    signoff_step PARTIAL signoff/pce_eco.toml --early build/pce_eco/synth/pce.v --out build/signoff/ci-eco-early

# ---- 1.2 GHz grade, through global placement ---------------------------------
step g12_function signoff_step PARTIAL signoff/pce_g12.toml --only lock,design,bench --out build/signoff/ci-g12-function
step g12_flow     make --no-print-directory GRADE=g12 ci-flow
step g12_equivalence make --no-print-directory GRADE=g12 equivalence
step g12_early    signoff_step PARTIAL signoff/pce_g12.toml --early build/pce_g12/place/pce.def --out build/signoff/ci-g12-early
step g12_floorplan make --no-print-directory GRADE=g12 floorplan-check
step g12_eco_provisions make --no-print-directory GRADE=g12 eco-provisions
step g12_scan_shift make --no-print-directory GRADE=g12 scan-shift
step g12_eco_synth make --no-print-directory GRADE=g12 eco-synth
step g12_spare_set spare_set_current g12 flow/g12/spare_set.txt
step g12_eco_early signoff_step PARTIAL signoff/pce_g12_eco.toml --early build/pce_g12_eco/synth/pce.v --out build/signoff/ci-g12-eco-early

tally
