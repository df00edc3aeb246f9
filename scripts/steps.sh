# ==========================================================================
# steps.sh : named check steps with a closing tally
# ==========================================================================
# Sourced by ci.sh and signoff.sh, which set LOGS and STEP_SUMMARY first.
# STEP_SUMMARY is the number of log lines shown after a step, or a regular
# expression of the lines to show.

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "==== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $LOGS/$name.log:"
        tail -25 "$LOGS/$name.log"
        return 0
    fi
    if [ -n "${STEP_SUMMARY:-}" ]; then
        grep -E "$STEP_SUMMARY" "$LOGS/$name.log" | tail -40
    fi
}

# A step whose own row in signoff/pending (own-KEY:LEVEL) lists it as a miss
# must fail, and is counted apart. One that passes fails, so that its row
# leaves the list.
missed=0
misses=()

listed_step() {
    local name=$1 key=$2
    shift 2
    if ! grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
        step "$name" "$@"
        return 0
    fi
    echo "==== $name: $* (listed as $key in signoff/pending)"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name: it passes, so its row $key leaves signoff/pending"
    else
        missed=$((missed + 1))
        misses+=("$name")
        echo "MISS  $name, listed as $key in signoff/pending; last lines of $LOGS/$name.log:"
        tail -5 "$LOGS/$name.log"
    fi
}

tally() {
    [ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
