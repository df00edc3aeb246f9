#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : whole sign-off of the slice and the project's own checks
# ==========================================================================
# The layout is built by make before this runs. Each check runs even when an
# earlier one failed; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
OUT=build/signoff
[ "${RELEASE:-0}" = 1 ] && OUT=build/release
LOGS=$OUT/logs
mkdir -p "$LOGS"
STEP_SUMMARY="^(PASS|FAIL|SIGNOFF)|passed, .* failed"
source scripts/steps.sh

# The command's verdict is its last line. OPEN passes here only because every
# miss is listed in signoff/pending, which the README reports.
verdict() {
    local want=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF ($want)"
}

# ---- The sign-off command --------------------------------------------------
# RECORD=1 renews runs/signoff.csv, which is then committed. RELEASE=1 applies
# the release bars, at which nothing may be open.
options=()
[ "${RECORD:-0}" = 1 ] && options=(--record)
accepted="PASS|OPEN"
if [ "${RELEASE:-0}" = 1 ]; then
    options+=(--release)
    accepted="PASS"
fi
step signoff      verdict "$accepted" signoff/pce.toml --out $OUT/pce "${options[@]}"
step idle_power_run verdict PARTIAL signoff/pce.toml --only power -D workload=test=idle --out $OUT/pce-idle

# ---- The project's own checks ----------------------------------------------
step idle_power   "$PYTHON" scripts/power_ratio.py --full $OUT/pce/report.json --idle $OUT/pce-idle/report.json
step vt_share     "$PYTHON" scripts/check_vt_share.py --def build/pce/final/pce.def
step floorplan    make --no-print-directory floorplan-check
step reset_x      make --no-print-directory reset-x
step scan_shift   make --no-print-directory scan-shift SCAN_NETLIST=build/pce/final/pce.v
step eco_provisions make --no-print-directory eco-provisions PROVISIONS_NETLIST=build/pce/final/pce.v PROVISIONS_DEF=build/pce/final/pce.def
step handoff      make --no-print-directory handoff-check
step match_slack  make --no-print-directory match-slack
step sram_clocks  make --no-print-directory sram-clock-offsets

# ---- Fragment-rule revision ------------------------------------------------
step eco          make --no-print-directory eco
step signoff_eco  verdict "$accepted" signoff/pce_eco.toml --out $OUT/pce_eco "${options[@]}"
step idle_power_run_eco verdict PARTIAL signoff/pce_eco.toml --only power -D workload=test=idle --out $OUT/pce_eco-idle
step idle_power_eco "$PYTHON" scripts/power_ratio.py --full $OUT/pce_eco/report.json --idle $OUT/pce_eco-idle/report.json
step vt_share_eco "$PYTHON" scripts/check_vt_share.py --def build/pce_eco/final/pce.def
step reset_x_eco  make --no-print-directory eco-reset-x
step scan_shift_eco make --no-print-directory eco-scan-shift
step handoff_eco  make --no-print-directory eco-handoff-check
step match_slack_eco make --no-print-directory eco-match-slack
step sram_clocks_eco make --no-print-directory eco-sram-clock-offsets

tally
