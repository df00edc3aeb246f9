#!/usr/bin/env bash
# ==========================================================================
# signoff.sh : whole sign-off of every level and the own checks
# ==========================================================================
# The layouts are built by make before this runs. The levels run in two
# lanes side by side, each level as a list of steps that go on when one
# fails; the last line counts the steps of all of them.
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
OUT=build/signoff
[ "${RELEASE:-0}" = 1 ] && OUT=build/release
mkdir -p "$OUT/logs"
STEP_SUMMARY="^(PASS|FAIL|SIGNOFF)|passed, .* failed"

# The command's verdict is its last line. OPEN passes here only because every
# miss is listed in signoff/pending, which the README reports.
verdict() {
    local want=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF ($want)"
}

# RECORD=1 renews runs/signoff.csv, which is then committed. RELEASE=1 applies
# the release bars, at which nothing may be open.
options=()
[ "${RECORD:-0}" = 1 ] && options=(--record)
accepted="PASS|OPEN"
if [ "${RELEASE:-0}" = 1 ]; then
    options+=(--release)
    accepted="PASS"
fi

# Steps of one member: the base with its own checks, then, but for the
# derivative and the power-recovered slice, the fragment-rule revision.
# Arguments: GRADE (empty for the 1.1 GHz slice) and the suffix of its step
# names.
grade_steps() {
    local grade=$1 suffix=$2
    local level=pce${grade:+_$grade}
    local build=build/$level
    local eco_build=build/${level}_eco
    local run_make=(make --no-print-directory GRADE=$grade)

    # ---- Base ----------------------------------------------------------------
    step signoff$suffix verdict "$accepted" signoff/$level.toml --out $OUT/$level "${options[@]}"
    step idle_power_run$suffix verdict PARTIAL signoff/$level.toml --only power -D workload=test=idle --out $OUT/$level-idle
    # The power-recovered slice also has bounds on its idle total and on its
    # standard-cell power at one key a cycle.
    # The 28-candidate and wide-trie derivatives bound their idle totals.
    local power_bounds=()
    [ "$grade" = lp ] && power_bounds=(--max-idle-mw 35.0 --max-full-cells-mw 14.55)
    [ "$grade" = c28 ] && power_bounds=(--max-idle-mw 38.0)
    [ "$grade" = wt ] && power_bounds=(--max-idle-mw 38.0)
    step idle_power$suffix "$PYTHON" scripts/power_ratio.py --full $OUT/$level/report.json --idle $OUT/$level-idle/report.json "${power_bounds[@]}"
    step vt_share$suffix "$PYTHON" scripts/check_vt_share.py --def $build/final/pce.def
    step floorplan$suffix "${run_make[@]}" floorplan-check
    step reset_x$suffix "${run_make[@]}" reset-x
    step scan_shift$suffix "${run_make[@]}" scan-shift SCAN_NETLIST=$build/final/pce.v
    step handoff$suffix "${run_make[@]}" handoff-check
    listed_step sram_clocks$suffix own-sram-clock-lead:$level "${run_make[@]}" sram-clock-offsets

    # The power-recovered slice's and its derivatives' cases, SRAM gates,
    # leakage at both corners and power table
    if [ "$grade" = lp ] || [ "$grade" = c28 ] || [ "$grade" = wt ]; then
        step cases$suffix bash scripts/check_${grade}_cases.sh
        step sram_gates$suffix "${run_make[@]}" sram-gates
        step leakage$suffix "${run_make[@]}" leakage
        step power_table$suffix "${run_make[@]}" power-table POWER_RUNS="$OUT/$level $OUT/$level-idle"
    fi

    # The derivative and the power-recovered slice have the fragment rule in
    # their RTL, so they have no spares, no match-net reserve and no revision.
    [ "$grade" = c16 ] || [ "$grade" = lp ] || [ "$grade" = c28 ] || [ "$grade" = wt ] && return
    step eco_provisions$suffix "${run_make[@]}" eco-provisions PROVISIONS_NETLIST=$build/final/pce.v PROVISIONS_DEF=$build/final/pce.def
    step match_slack$suffix "${run_make[@]}" match-slack

    # ---- Fragment-rule revision ----------------------------------------------
    step eco$suffix "${run_make[@]}" eco
    step signoff_eco$suffix verdict "$accepted" signoff/${level}_eco.toml --out $OUT/${level}_eco "${options[@]}"
    step idle_power_run_eco$suffix verdict PARTIAL signoff/${level}_eco.toml --only power -D workload=test=idle --out $OUT/${level}_eco-idle
    step idle_power_eco$suffix "$PYTHON" scripts/power_ratio.py --full $OUT/${level}_eco/report.json --idle $OUT/${level}_eco-idle/report.json
    step vt_share_eco$suffix "$PYTHON" scripts/check_vt_share.py --def $eco_build/final/pce.def
    step reset_x_eco$suffix "${run_make[@]}" eco-reset-x
    step scan_shift_eco$suffix "${run_make[@]}" eco-scan-shift
    step handoff_eco$suffix "${run_make[@]}" eco-handoff-check
    step match_slack_eco$suffix "${run_make[@]}" eco-match-slack
    step sram_clocks_eco$suffix "${run_make[@]}" eco-sram-clock-offsets
}

# Each level's steps run in a shell of their own, whose output and count are
# read back once all have ended.
run_grade() {
    local grade=$1 suffix=$2 name=$3
    (
        LOGS=$OUT/logs
        source scripts/steps.sh
        grade_steps "$grade" "$suffix"
        echo "$passed $failed $missed ${failures[*]:-}" > $OUT/logs/$name.count
        echo "${misses[*]:-}" > $OUT/logs/$name.misses
    ) > $OUT/logs/$name.out 2>&1
}

# The derivatives' power beside the power-recovered slice's, once all have
# run
compare_power() {
    (
        LOGS=$OUT/logs
        source scripts/steps.sh
        step power_table_c28_lp make --no-print-directory GRADE=c28 power-table \
          POWER_RUNS="$OUT/pce_c28 $OUT/pce_c28-idle $OUT/pce_lp $OUT/pce_lp-idle" \
          POWER_LABELS="pce_c28,one key a cycle;pce_c28,no keys;pce_lp,one key a cycle;pce_lp,no keys" \
          POWER_TABLE=build/pce_c28/reports/power_table_c28_lp.txt
        echo "$passed $failed 0 ${failures[*]:-}" > $OUT/logs/power_c28_lp.count
    ) > $OUT/logs/power_c28_lp.out 2>&1
    (
        LOGS=$OUT/logs
        source scripts/steps.sh
        step power_table_wt_lp make --no-print-directory GRADE=wt power-table \
          POWER_RUNS="$OUT/pce_wt $OUT/pce_wt-idle $OUT/pce_lp $OUT/pce_lp-idle" \
          POWER_LABELS="pce_wt,one key a cycle;pce_wt,no keys;pce_lp,one key a cycle;pce_lp,no keys" \
          POWER_TABLE=build/pce_wt/reports/power_table_wt_lp.txt
        echo "$passed $failed 0 ${failures[*]:-}" > $OUT/logs/power_wt_lp.count
    ) > $OUT/logs/power_wt_lp.out 2>&1
}

# Three sign-off runs side by side need more memory than the build machine
# has (48 GB), so the levels run in two lanes of about equal length: the
# 1.1 GHz grade with the 16- and 28-candidate derivatives, beside the 1.2 GHz
# grade, the power-recovered slice and the wide-trie derivative.
rm -f $OUT/logs/*.count $OUT/logs/*.misses
(
    run_grade "" "" grade_1g1
    run_grade c16 _c16 derivative_c16
    run_grade c28 _c28 derivative_c28
) &
(
    run_grade g12 _g12 grade_1g2
    run_grade lp _lp power_lp
    run_grade wt _wt derivative_wt
) &
wait
compare_power

passed=0
failed=0
missed=0
failures=()
misses=()
for name in grade_1g1 grade_1g2 derivative_c16 power_lp derivative_c28 derivative_wt power_c28_lp power_wt_lp; do
    cat $OUT/logs/$name.out
    if [ ! -f $OUT/logs/$name.count ]; then
        echo "FAIL  $name: its steps ended without a count"
        failed=$((failed + 1))
        failures+=("$name")
        continue
    fi
    read -r grade_passed grade_failed grade_missed grade_failures < $OUT/logs/$name.count
    passed=$((passed + grade_passed))
    failed=$((failed + grade_failed))
    missed=$((missed + grade_missed))
    [ -n "$grade_failures" ] && failures+=($grade_failures)
    [ -f $OUT/logs/$name.misses ] && misses+=($(cat $OUT/logs/$name.misses))
done
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
[ $missed -eq 0 ] || echo "listed misses: ${misses[*]}"
echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
