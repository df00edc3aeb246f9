#!/usr/bin/env bash
# ==========================================================================
# check_scan_shift.sh : shift simulation through every scan chain
# ==========================================================================
# Usage: check_scan_shift.sh [NETLIST [CHAIN_REPORT]]
#
# NETLIST_SIM names the gate-level simulator command, which tools/ sets. It
# must take -f FILE, --top NAME and plusargs, and exit non-zero on $error.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/pce/place/pce.v}")
report=$(realpath -m "${2:-$root/build/pce/reports/scan_chains.txt}")
cd "$root"

fail() {
    echo "check_scan_shift: $*" >&2
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ -n "${NETLIST_SIM:-}" ] || fail "NETLIST_SIM is not set, so the check cannot run"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$report" ] || fail "$report is missing"
echo "netlist $netlist"
echo "chains  $report"

# ---- Chain lengths ---------------------------------------------------------
# The stitcher's report gives each chain's flops in order. Every flop of the
# netlist must be a scan flop in exactly one chain.
lengths=$("${PYTHON:-python3}" - "$report" "$netlist" <<'EOF'
import re, sys
report, netlist = sys.argv[1:]
heads = {}
listed = {}
chain = None
for line in open(report):
    head = re.match(r"chain (\d+): (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
    if head:
        chain = int(head.group(1))
        if head.group(3) != head.group(1) or head.group(4) != head.group(1):
            sys.exit("chain %d does not run from its own scan_in to its own scan_out" % chain)
        heads[chain] = int(head.group(2))
        listed[chain] = []
    elif line.startswith("  ") and chain is not None:
        listed[chain].append(line.strip())
if sorted(heads) != list(range(8)):
    sys.exit("the report holds chains %s, not 0 to 7" % sorted(heads))
for chain in heads:
    if len(listed[chain]) != heads[chain]:
        sys.exit("chain %d lists %d flops under a count of %d" % (chain, len(listed[chain]), heads[chain]))
names = [name.replace("\\[", "[").replace("\\]", "]") for chain in heads for name in listed[chain]]
if len(set(names)) != len(names):
    sys.exit("a flop is listed twice")
text = open(netlist).read()
plain = re.findall(r"^\s*((?:DFF|DHL|DLL|SDFL)\w*)\s", text, re.M)
if plain:
    sys.exit("%d flops or latches are not scan flops, %s the first" % (len(plain), plain[0]))
flops = {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", text, re.M)}
if flops != set(names):
    sys.exit("%d scan flops of the netlist are in no chain, %d listed flops are not in the netlist"
             % (len(flops - set(names)), len(set(names) - flops)))
print(" ".join("+length%d=%d" % (chain, heads[chain]) for chain in sorted(heads)))
EOF
) || fail "chain report and netlist disagree"
echo "lengths $lengths"

# ---- Cell models -----------------------------------------------------------
# The kit ships models of its RVT cells only, with empty modules for taps and
# fillers. The LVT and SLVT cells have the same functions, so their models are
# renamed copies, made for each run. Each level's runs work in a folder
# beside its stage folders, so that levels checked side by side keep apart.
work=$(dirname "$(dirname "$netlist")")/scan_shift
cells=$work/cells
rm -rf "$work"
mkdir -p "$cells"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=$(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v 2>/dev/null) || true
[ "$(echo "$kit" | wc -w)" -ge 6 ] || fail "the RVT cell models in $stdcell are incomplete"
for flavour in L SL; do
    for model in $kit; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$cells/${flavour}_$(basename "$model")"
    done
done

# ---- File list -------------------------------------------------------------
list=$work/files.f
{
    printf '%s\n' $kit
    ls "$cells"/*.v
    ls tb/models/fakeram*.sv
    echo "$netlist"
    echo tb/scan_shift_tb.sv
} > "$list"
while read -r path; do
    [ -f "$path" ] || fail "$path is missing"
done < "$list"

# ---- Run -------------------------------------------------------------------
log=$work/shift.log
start=$(date +%s)
# shellcheck disable=SC2086
if $NETLIST_SIM -f "$list" --top scan_shift_tb $lengths > "$log" 2>&1 \
    && grep -qx 'SCAN SHIFT PASS' "$log"; then
    status=0
else
    status=1
fi
grep -E '^chain [0-9]' "$log" || true
echo "simulation $(( $(date +%s) - start )) s, log $log"

if [ $status -eq 0 ]; then
    echo "SCAN SHIFT PASS"
else
    grep -iE 'error|fatal' "$log" | head -20 || true
    echo "SCAN SHIFT FAIL"
fi
exit $status
