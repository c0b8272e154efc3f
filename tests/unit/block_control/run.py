#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent / "block_control_tb.sv"
RESET_LINE = "      pass_start      <= 1'b0;\n"
RESULT = re.compile(r"^RESULT cases (\d+) hits (\d+) checks (\d+) errors (\d+)$", re.M)
RESET_CASES = 3


def mutate(design, folder):
    """Copy of block_control.sv without the asynchronous reset of pass_start, or None with the reason."""
    text = design.read_text()
    count = text.count(RESET_LINE)
    if count != 1:
        return None, f"reset line of pass_start found {count} times in {design}, expected once"

    # The line must sit in the reset branch of the pass sequence, or the mutant would be a different one.
    position = text.index(RESET_LINE)
    before = text[:position]
    section = before.rfind("// PASS SEQUENCE")
    branch = before.rfind("if (!rst_n) begin")
    if section < 0 or branch < section or "end else begin" in before[branch:]:
        return None, "reset line of pass_start is not in the reset branch of the pass sequence"

    folder.mkdir(parents=True, exist_ok=True)
    mutant = folder / "block_control.sv"
    mutant.write_text(text.replace(RESET_LINE, "", 1))
    return mutant, ""


def build_and_run(design, folder, jobs):
    """Status, detail, log and times of one run. Status is PASS, FAIL (the bench decided) or ERROR."""
    folder.mkdir(parents=True, exist_ok=True)
    obj = folder / "obj"
    times = {}

    # BUILD
    # The run is a few thousand cycles, so the C++ is compiled without optimisation to shorten the build.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "block_control_tb",
               "--Mdir", str(obj), "-o", "block_control_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(BENCH), str(design)]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        return "ERROR", "verilator not found", "", times
    except subprocess.TimeoutExpired:
        return "ERROR", "build time-out after 900 s", "", times
    times["build"] = time.monotonic() - start
    (folder / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = obj / "block_control_tb"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        return "ERROR", errors[0] if errors else f"build failed, verilator exit {result.returncode}", "", times

    # RUN
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, cwd=folder, timeout=120)
    except subprocess.TimeoutExpired:
        return "ERROR", "run time-out after 120 s", "", times
    times["run"] = time.monotonic() - start
    log = result.stdout + result.stderr
    (folder / "run.log").write_text(log)

    # VERDICT
    lines = log.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    summary = RESULT.search(log)
    if verdicts == ["BENCH PASS"] and result.returncode == 0 and not mismatches and summary:
        cases, hits, checks, errors = (int(value) for value in summary.groups())
        if cases == RESET_CASES and errors == 0:
            return "PASS", f"{cases} reset cases, {hits} pulses hit, {checks} checks", log, times
        return "ERROR", f"incomplete run: {summary.group(0)}", log, times
    if verdicts and verdicts[0].startswith("BENCH FAIL"):
        detail = f"{verdicts[0]}, exit {result.returncode}, {len(mismatches)} mismatch lines"
        if mismatches:
            detail += f", first {mismatches[0]}"
        return "FAIL", detail, log, times
    return "ERROR", f"no verdict, exit {result.returncode}", log, times


def timing(times):
    return ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items())


def main():
    parser = argparse.ArgumentParser(description="Reset tests of block_control and the pass_start reset mutant.")
    parser.add_argument("--source", type=Path, default=ROOT, help="sources root with rtl/ (default: this project)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_block_control",
                        help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    only = parser.add_mutually_exclusive_group()
    only.add_argument("--mutant", action="store_true", help="run only the mutant, which must fail")
    only.add_argument("--clean", action="store_true", help="run only the unmutated design, which must pass")
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    work = arguments.work.resolve()
    design = source / "rtl" / "block_control.sv"
    if not design.is_file() or not BENCH.is_file():
        print(f"block_control bench: FAIL, missing {design if not design.is_file() else BENCH}")
        return 1
    work.mkdir(parents=True, exist_ok=True)
    good = True

    # UNMUTATED
    if not arguments.mutant:
        status, detail, _, times = build_and_run(design, work / "unmutated", arguments.jobs)
        print(f"unmutated: {status} ({timing(times)}) {detail}", flush=True)
        good &= status == "PASS"

    # MUTANT
    # Only a bench verdict of FAIL with a pass_start mismatch counts, so a crash or a time-out is never a catch.
    if not arguments.clean:
        mutant, reason = mutate(design, work / "mutant")
        if mutant is None:
            print(f"mutant: ERROR, {reason}")
            good = False
        else:
            status, detail, log, times = build_and_run(mutant, work / "mutant", arguments.jobs)
            named = re.search(r"^MISMATCH .*: pass_start is 1, expected 0$", log, re.M)
            if status == "FAIL" and named:
                print(f"mutant: FAIL as required, mutant caught ({timing(times)}) {detail}")
            else:
                print(f"mutant: {status}, mutant not caught ({timing(times)}) {detail}")
                good = False

    print(f"block_control bench: {'PASS' if good else 'FAIL'}, sources {source}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
