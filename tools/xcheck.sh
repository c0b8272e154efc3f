#!/usr/bin/env bash
set -euo pipefail

[ $# -ge 3 ] || { echo "usage: $0 OUT rtl FILES... | $0 OUT netlist STAGE(.v|.odb|.def)" >&2; exit 1; }
out=$1
kind=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
source "$here/poppy_kit.sh"

mkdir -p "$out"
rm -f "$out/xcheck.log"

# DESIGN
case "$kind" in
  rtl)
    [ $# -gt 0 ] || { echo "xcheck: no RTL files given" >&2; exit 1; }
    design="$*"
    ;;
  netlist)
    [ -f "$1" ] || { echo "xcheck: no netlist $1" >&2; exit 1; }
    netlist_from "$1" "$out"
    design=$NETLIST
    ;;
  *)
    echo "xcheck: unknown kind $kind" >&2
    exit 1
    ;;
esac
for file in $design; do
  [ -f "$file" ] || { echo "xcheck: no file $file" >&2; exit 1; }
done
sram_models "$out"

# RUN
status=0
"$POPPY" sim $POPPY_GATE_OPTIONS --top xcheck_tb \
  $CELL_MODELS $SRAM_MODELS $design "$here/../tests/xcheck/xcheck_tb.sv" ${XCHECK_PLUSARGS:-} > "$out/xcheck.log" 2>&1 || status=$?
grep '^xcheck:' "$out/xcheck.log" || true
if [ $status -ne 0 ] || ! grep -q '^xcheck: all control outputs known after reset' "$out/xcheck.log"; then
  grep -v '^xcheck:' "$out/xcheck.log" | grep -i -E 'error|fatal|timeout' | tail -10 >&2 || true
  echo "xcheck: FAIL on the $kind (simulator exit $status, log $out/xcheck.log)" >&2
  exit 1
fi
echo "xcheck: PASS on the $kind"
