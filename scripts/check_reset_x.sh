#!/usr/bin/env bash
# ==========================================================================
# check_reset_x.sh : four-state reset check of the slice outputs
# ==========================================================================
# FOUR_STATE_SIM names the simulator command, which tools/ sets. It must
# take -f FILE, --top NAME and plusargs, and exit non-zero on $error.
# DESIGN_FILE names the design description, design.json unless set.
set -euo pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
cd "$root"

if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "check_reset_x: FOUR_STATE_SIM is not set, so the check cannot run" >&2
    echo "RESET X FAIL"
    exit 1
fi

# ---- File list -----------------------------------------------------------
design=${DESIGN_FILE:-design.json}
work=build/reset_x/$(basename "$design" .json)
mkdir -p "$work"
list=$work/files.f

"${PYTHON:-python3}" - "$design" > "$list" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
EOF
if [ -d tb/models ]; then
    find tb/models -maxdepth 1 \( -name '*.sv' -o -name '*.v' \) | sort >> "$list"
fi
# Models of cells that only later levels instantiate
if [ -d tb/cells ]; then
    find tb/cells -maxdepth 1 \( -name '*.sv' -o -name '*.v' \) | sort >> "$list"
fi
echo tb/reset_x_tb.sv >> "$list"

while read -r path; do
    if [ ! -f "$path" ]; then
        echo "check_reset_x: $path is missing" >&2
        echo "RESET X FAIL"
        exit 1
    fi
done < "$list"

# ---- Runs ----------------------------------------------------------------
status=0
for start in x random; do
    log=$work/$start.log
    if $FOUR_STATE_SIM -f "$list" --top reset_x_tb +start=$start > "$log" 2>&1 \
        && grep -qx 'RESET X PASS' "$log"; then
        echo "start $start: pass"
    else
        echo "start $start: fail, see $log"
        grep -E 'ERROR|error|RESET X' "$log" | head -20
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "RESET X PASS"
else
    echo "RESET X FAIL"
fi
exit $status
