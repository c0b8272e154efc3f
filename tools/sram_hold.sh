#!/usr/bin/env bash
set -euo pipefail

[ $# -eq 3 ] || [ $# -eq 4 ] || { echo "usage: $0 STAGE(.odb|.def|.v) CHAINS.tsv OUT [ordered|reset_high]" >&2; exit 1; }
stage=$1
chains=$2
out=$3
exit_order=${4:-ordered}
here=$(cd "$(dirname "$0")" && pwd)
source "$here/poppy_kit.sh"

case "$exit_order" in
  ordered|reset_high) ;;
  *) echo "sram hold: unknown exit order $exit_order" >&2; exit 1 ;;
esac
mkdir -p "$out"
log=$out/sram_hold.log
rm -f "$log"
[ -f "$stage" ] || { echo "sram hold: no netlist $stage" >&2; exit 1; }
[ -f "$chains" ] || { echo "sram hold: no chain order $chains" >&2; exit 1; }

# CHAIN LENGTHS
header=$(head -1 "$chains")
[ "$header" = "$(printf 'chain\tposition\tinstance\tclock')" ] || { echo "sram hold: unexpected header in $chains" >&2; exit 1; }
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
echo "sram hold: $lengths"

# NETLIST AND MODELS
netlist_from "$stage" "$out"
sram_models "$out"

# SHIFT, EXIT AND COMPARE
# The bench's own watchdog counts simulated time, so a run that stops advancing time is ended by the wall clock.
status=0
timeout 1800 "$POPPY" sim $POPPY_GATE_OPTIONS --top sram_hold_tb \
  $CELL_MODELS $SRAM_MODELS "$NETLIST" "$here/../tests/testmode/sram_hold_tb.sv" \
  $lengths +exit=$exit_order > "$log" 2>&1 || status=$?
grep 'sram hold:' "$log" || true
verdict=$(grep -E 'sram hold: (PASS|FAIL)$' "$log" | tail -1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "sram hold: PASS" ]; then
  grep -v 'sram hold:' "$log" | grep -i -E 'error|fatal|timeout' | tail -10 >&2 || true
  echo "sram hold: FAIL with exit $exit_order (simulator exit $status, log $log)" >&2
  exit 1
fi
echo "sram hold: PASS with exit $exit_order"
