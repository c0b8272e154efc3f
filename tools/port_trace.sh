#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 3 ] || { echo "usage: $0 BEFORE AFTER OUT (each a commit or a source folder)" >&2; exit 1; }
before=$1
after=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
source "$here/poppy_kit.sh"
sram_models "$out"

# SOURCES
# Each version's RTL, bench and cases come from its commit or its source folder; the trace monitor is this checkout's.
for version in before after; do
  source=${!version}
  rm -rf "$out/$version"
  mkdir -p "$out/$version/tests"
  if [ -d "$source" ]; then
    for path in rtl tb tests/cases design.json; do
      [ -e "$source/$path" ] || { echo "port trace: $source/$path is missing" >&2; exit 1; }
    done
    cp -r "$source/rtl" "$source/tb" "$source/design.json" "$out/$version/"
    cp -r "$source/tests/cases" "$out/$version/tests/"
  else
    git -C "$root" archive "$source" rtl tb tests/cases design.json | tar -x -C "$out/$version"
  fi
done

# RUNS
# Every run of the design file, on both versions, with the output changes printed; the traces must be equal.
runs=$(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$root/design.json")
failed=0
index=0
while IFS= read -r plusargs; do
  index=$((index + 1))
  for version in before after; do
    tree="$out/$version"
    design=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"])); print(" ".join(d["bench"]["files"]))' "$tree/design.json")
    status=0
    (cd "$tree" && "$POPPY" sim $POPPY_GATE_OPTIONS --top "$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' design.json)" \
      $CELL_MODELS $SRAM_MODELS $(sed -n 1p <<< "$design") $(sed -n 2p <<< "$design") "$root/tests/trace/port_trace.sv" $plusargs) \
      > "$out/run_${index}_$version.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run_${index}_$version.log"; then
      echo "port trace: FAIL $plusargs did not pass on the $version version (log $out/run_${index}_$version.log)"
      failed=$((failed + 1))
    fi
    grep '^TRACE ' "$out/run_${index}_$version.log" > "$out/run_${index}_$version.trace" || true
  done
  lines=$(wc -l < "$out/run_${index}_after.trace")
  if [ "$lines" -eq 0 ]; then
    echo "port trace: FAIL $plusargs printed no output change"
    failed=$((failed + 1))
  elif cmp -s "$out/run_${index}_before.trace" "$out/run_${index}_after.trace"; then
    echo "port trace: equal $plusargs ($lines output changes)"
  else
    echo "port trace: FAIL $plusargs differs, first at: $(diff "$out/run_${index}_before.trace" "$out/run_${index}_after.trace" | sed -n 2p)"
    failed=$((failed + 1))
  fi
done <<< "$runs"
echo "port trace: $failed failed"
[ $failed -eq 0 ]
