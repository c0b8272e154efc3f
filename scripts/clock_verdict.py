#!/usr/bin/env python3
"""Verdict of the clock report: every missed clock target fails unless its row stands in the pending list."""
import argparse
import sys

# RELEASE 2.0 TREE
# A later tree must also be no worse than release 2.0's, which release 2.1 kept (specification, section "Clock tree").
RELEASE_2_0 = {("slow", "insertion_ns"): 4.342, ("slow", "skew_ns"): 0.413, ("fast", "skew_ns"): 0.164}
CORNER_KEYS = {"slow": "ss", "fast": "ff"}


def read_rows(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["figure", "value", "bound", "verdict"]:
            raise SystemExit(f"clock verdict: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"clock verdict: {path}:{number}: cannot read '{line.rstrip()}'")
            rows[fields[0]] = fields[1:]
    return rows


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+", help="CORNER=clock_CORNER.tsv")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)
    misses = []
    for item in arguments.reports:
        corner, path = item.split("=", 1)
        rows = read_rows(path)
        for figure in ("insertion_ns", "skew_ns", "sram_offset_ns", "sink_slew_ns"):
            if figure not in rows:
                raise SystemExit(f"clock verdict: {path} has no {figure} row")
        for figure, (value, bound, verdict) in rows.items():
            if ":" in figure or verdict not in ("PASS", "FAIL"):
                continue
            name = figure[:-3]
            if verdict == "FAIL":
                misses.append((f"clock_report_{name}_{CORNER_KEYS[corner]}", f"clock_report_{name}",
                               f"{corner} {name} {value} ns over {bound} ns"))
        for (release_corner, figure), bound in RELEASE_2_0.items():
            if release_corner == corner and float(rows[figure][0]) > bound:
                misses.append(("clock_report_release_2_0", "clock_report_release_2_0",
                               f"{corner} {figure[:-3]} {rows[figure][0]} ns over release 2.0's {bound} ns"))
    failed = False
    for key, short_key, text in misses:
        if key in pending or short_key in pending:
            print(f"clock verdict: {text}: pending ({key if key in pending else short_key})")
        else:
            print(f"clock verdict: {text}: FAIL, not in the pending list")
            failed = True
    print(f"clock verdict: {'FAIL' if failed else 'PASS'}, {len(misses)} missed targets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
