#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 3 ] || { echo "usage: $0 STAGE(.odb|.def|.v) CHAINS.tsv OUT" >&2; exit 1; }
stage=$1
chains=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
source "$here/poppy_kit.sh"

mkdir -p "$out"
rm -f "$out/scan_shift.log"
[ -f "$stage" ] || { echo "scan shift: no netlist $stage" >&2; exit 1; }
[ -f "$chains" ] || { echo "scan shift: no chain order $chains" >&2; exit 1; }

# CHAIN LENGTHS
header=$(head -1 "$chains")
[ "$header" = "$(printf 'chain\tposition\tinstance\tclock')" ] || { echo "scan shift: unexpected header in $chains" >&2; exit 1; }
lengths=$(awk -F'\t' '
  NR == 1 { next }
  NF != 4 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ { print "bad line " NR > "/dev/stderr"; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " position " $2 " out of order" > "/dev/stderr"; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in count)) { print "chain " chain " missing" > "/dev/stderr"; exit 1 }
      printf "+length%d=%d ", chain, count[chain]
    }
  }' "$chains")
echo "scan shift: $lengths"

# NETLIST AND MODELS
netlist_from "$stage" "$out"
sram_models "$out"

# SHIFT
status=0
"$POPPY" sim $POPPY_GATE_OPTIONS --top scan_shift_tb \
  $CELL_MODELS $SRAM_MODELS "$NETLIST" "$here/../tests/scan/scan_shift_tb.sv" \
  $lengths > "$out/scan_shift.log" 2>&1 || status=$?
grep '^scan shift:' "$out/scan_shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^scan shift: all 8 chains pass' "$out/scan_shift.log"; then
  grep -v '^scan shift:' "$out/scan_shift.log" | grep -i -E 'error|fatal|timeout' | tail -10 >&2 || true
  echo "scan shift: FAIL (simulator exit $status, log $out/scan_shift.log)" >&2
  exit 1
fi
echo "scan shift: PASS"
