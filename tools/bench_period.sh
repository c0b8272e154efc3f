#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: $0 PERIOD_NS OUT" >&2; exit 1; }
period=$1
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
source "$here/poppy_kit.sh"

# BENCH
# Every run of the design file on the RTL, with the core clock at the given period and the ring clock as listed.
runs=$(python3 - "$root/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if bench["inc"] or not bench["plusargs"]:
    sys.exit("the design file gives include folders the run does not pass, or no run")
print(bench["top"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
PY
)
top=$(sed -n 1p <<< "$runs")
design=$(sed -n 2p <<< "$runs")
files=$(sed -n 3p <<< "$runs")
sram_models "$out"

# RUNS
failed=0
passed=0
index=0
while IFS= read -r plusargs; do
  index=$((index + 1))
  log="$out/run_$index.log"
  status=0
  (cd "$root" && "$POPPY" sim $POPPY_GATE_OPTIONS --top "$top" $CELL_MODELS $SRAM_MODELS $design $files \
    $plusargs "+period_ns=$period") > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    passed=$((passed + 1))
    echo "bench at $period ns: PASS $plusargs $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "bench at $period ns: FAIL $plusargs (simulator exit $status, log $log)"
    grep -i -E 'error|fatal|fail|timeout' "$log" | tail -5 || true
  fi
done < <(sed -n '4,$p' <<< "$runs")
echo "bench at $period ns: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
