#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: $0 STAGE(.v|.odb|.def) OUT" >&2; exit 1; }
[ -f "$1" ] || { echo "activity: no netlist $1" >&2; exit 1; }
stage=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
source "$here/poppy_kit.sh"

rm -f "$out/activity.log" "$out/activity.tsv" "$out/activity.txt"

# BENCH
# The workload run as the design file lists it, with the core clock period that sign-off passes to the bench.
bench=$(python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if "+test=workload" not in bench["plusargs"]:
    sys.exit("the design file lists no workload run")
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
if len(period) != 1 or bench["inc"]:
    sys.exit("the design file gives no single core clock, or include folders the run does not pass")
print(bench["top"])
print(" ".join(bench["files"]))
print(f"+test=workload +period_ns={period[0]}")
EOF
)
top=$(sed -n 1p <<< "$bench")
files=$(sed -n 2p <<< "$bench")
plusargs=$(sed -n 3p <<< "$bench")

netlist_from "$stage" "$out"
sram_models "$out"

# RUN
# The bench reads its cases from the repository's root.
status=0
start=$SECONDS
(cd "$root" && "$POPPY" sim $POPPY_GATE_OPTIONS --top "$top" $CELL_MODELS $SRAM_MODELS "$NETLIST" $files \
  tests/activity/clock_activity.sv tests/activity/activity_bind.sv $plusargs) > "$out/activity.log" 2>&1 || status=$?
echo "activity: workload run on $stage in $((SECONDS - start)) s"
grep -E '^(FIGURE|BENCH)' "$out/activity.log" || true
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/activity.log"; then
  grep -v '^activity:' "$out/activity.log" | grep -i -E 'error|fatal|fail|timeout' | tail -10 >&2 || true
  echo "activity: FAIL, the workload run did not pass (simulator exit $status, log $out/activity.log)" >&2
  exit 1
fi

# REPORT
python3 "$root/scripts/activity.py" --netlist "$NETLIST" --log "$out/activity.log" --out "$out" --scope "$top.dut"
