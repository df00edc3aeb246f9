#!/usr/bin/env bash
# ==========================================================================
# check_wt_cases.sh : wide-trie cases against their generator and the model
# ==========================================================================
# The derivative's cases must equal the generator's output byte for byte.
# Six of them must equal the power-recovered slice's cases, and the other
# six must begin with the slice's case of the same name. The pce_wt model
# must also replay every slice case against its locked results, with only
# the results of bit-82 packets on the trie tables excepted.
set -euo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
GENERATOR=model/wt/gen_wt_cases.py
MODEL=model/wt/pce_wt_model.py
COMMITTED=tests/cases/wt
SLICE=tests/cases/lp
SAME="workload idle reset widths priority fragment"
EXTENDED="config hitless staging prefixes random leaves"
CASES="$SAME $EXTENDED"

fail() {
    echo "check_wt_cases: $1"
    echo "check_wt_cases: FAIL"
    exit 1
}

for tool in "$PYTHON" cmp; do
    command -v "$tool" > /dev/null || fail "$tool is missing"
done
for path in "$GENERATOR" "$MODEL" "$COMMITTED" "$SLICE"; do
    [ -e "$path" ] || fail "$path is missing"
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Generator and replay at once
"$PYTHON" "$GENERATOR" "$scratch/cases" > "$scratch/generator.log" 2>&1 &
generator=$!
replayed=0
"$PYTHON" "$MODEL" "$SLICE" > "$scratch/replay.log" 2>&1 || replayed=$?
failed=0
if ! wait "$generator"; then
    echo "check_wt_cases: the generator failed"
    tail -5 "$scratch/generator.log"
    failed=1
fi
if [ "$replayed" -ne 0 ]; then
    echo "check_wt_cases: the model's replay of $SLICE failed"
    grep -v ' PASS$' "$scratch/replay.log" | head -10
    failed=1
fi
passed=$(grep -c ' PASS$' "$scratch/replay.log" || true)
if [ "$passed" -ne 12 ]; then
    echo "check_wt_cases: the replay passed $passed cases of $SLICE, not 12"
    failed=1
fi
[ "$failed" -eq 0 ] || fail "no cases to compare"

# Every case file, and no file that the generator does not write
for name in $CASES; do
    for suffix in stim exp; do
        if [ ! -f "$COMMITTED/$name.$suffix" ]; then
            echo "check_wt_cases: $COMMITTED/$name.$suffix is missing"
            failed=1
        elif ! cmp -s "$scratch/cases/$name.$suffix" "$COMMITTED/$name.$suffix"; then
            echo "check_wt_cases: $name.$suffix differs from the generator's"
            failed=1
        fi
    done
done
extra=$(ls "$COMMITTED" | grep -vxE "capacity\.txt|($(echo $CASES | tr ' ' '|'))\.(stim|exp)" \
    || true)
if [ -n "$extra" ]; then
    echo "check_wt_cases: $COMMITTED holds files the generator does not write: $extra"
    failed=1
fi

# The slice's cases, whole or at the start
for name in $SAME; do
    for suffix in stim exp; do
        if ! cmp -s "$COMMITTED/$name.$suffix" "$SLICE/$name.$suffix"; then
            echo "check_wt_cases: $name.$suffix differs from $SLICE"
            failed=1
        fi
    done
done
"$PYTHON" - "$COMMITTED" "$SLICE" $EXTENDED <<'EOF' || failed=1
import sys
from pathlib import Path

sys.path.insert(0, "model")
sys.path.insert(0, "model/wt")
from pce_model import LATENCY  # noqa: E402
from pce_wt_model import high_half_packets, read_stimulus  # noqa: E402

LAST_LINE = 1 << 135
committed, folder = Path(sys.argv[1]), Path(sys.argv[2])
failed = False
for name in sys.argv[3:]:
    stimulus = (folder / (name + ".stim")).read_text().split()
    expected = (folder / (name + ".exp")).read_text().split()
    wide_stimulus = (committed / (name + ".stim")).read_text().split()
    wide_expected = (committed / (name + ".exp")).read_text().split()
    packets = high_half_packets(read_stimulus(folder / (name + ".stim")))
    excepted = {edge + LATENCY for edge in packets}
    last = len(stimulus) - 1
    if len(wide_stimulus) <= len(stimulus):
        print("check_wt_cases: %s.stim does not go on after the slice's case" % name)
        failed = True
        continue
    lines = [line for line in range(last) if wide_stimulus[line] != stimulus[line]]
    if int(wide_stimulus[last], 16) != int(stimulus[last], 16) & ~LAST_LINE:
        lines.append(last)
    lines += [line for line in range(len(expected))
              if wide_expected[line] != expected[line] and line not in excepted]
    if lines:
        print("check_wt_cases: %s differs from the slice's case at line %d" % (name, min(lines)))
        failed = True
sys.exit(1 if failed else 0)
EOF

[ "$failed" -eq 0 ] || fail "the committed cases are not the generator's"
echo "check_wt_cases: $(grep -c ' cycles ' "$scratch/generator.log") cases equal the generator's"
echo "check_wt_cases: $SAME equal $SLICE; $EXTENDED begin with it"
echo "check_wt_cases: $(grep 'bit-82' "$scratch/replay.log" | awk '$4 > 0 {print $1}' | xargs)" \
    "replayed with bit-82 results excepted, the other cases whole"
echo "check_wt_cases: PASS"
