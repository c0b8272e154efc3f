#!/usr/bin/env python3
"""Build and run the memory hold testbench on the four memory wrappers of both kits."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent / "memory_hold_tb.sv"
CELL_MODEL = ROOT / "tests/unit/clock_gate_cell.sv"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SKY130_MACROS = PDK / "sky130A/libs.ref/sky130_sram_macros/verilog"
IHP_MACROS = PDK / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
IHP_CELLS = PDK / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

WRAPPERS = ["sky130/memory_512x32", "sky130/memory_256x32", "ihp/memory_512x32", "ihp/memory_256x32"]
HOLD_CYCLES = 4096
SKY130_MACRO = {512: "sky130_sram_2kbyte_1rw1r_32x512_8.v", 256: "sky130_sram_1kbyte_1rw1r_32x256_8.v"}


def inputs(source, wrapper):
    """Source files, library files and defines of one wrapper's build."""
    kit, name = wrapper.split("/")
    words = int(re.match(r"memory_(\d+)x32", name).group(1))
    defines = ["MEMORY_512"] if words == 512 else []
    files = [BENCH, source / "rtl" / kit / f"{name}.sv", source / "rtl" / kit / "clock_gate.sv"]
    libraries = []
    if kit == "sky130":
        files += [CELL_MODEL, SKY130_MACROS / SKY130_MACRO[words]]
    else:
        # The simulator ignores the macro's timing checks, so its functional view is built.
        defines += ["KIT_IHP", "FUNCTIONAL"]
        files += [IHP_CELLS / "sg13g2_udp.v", IHP_MACROS / f"RM_IHPSG13_2P_{words}x32_c2_bm_bist.v",
                  IHP_MACROS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
        libraries += [IHP_CELLS / "sg13g2_stdcell.v"]
    return words, files, libraries, defines


def run_wrapper(source, work, wrapper, jobs, seed):
    """Status and detail of one wrapper: PASS, FAIL (built and ran), BUILD FAILED or MISSING FILE."""
    words, files, libraries, defines = inputs(source, wrapper)
    missing = [str(path) for path in files + libraries if not path.is_file()]
    if missing:
        return "MISSING FILE", ", ".join(missing)

    folder = work / wrapper.replace("/", "_")
    folder.mkdir(parents=True, exist_ok=True)
    obj = folder / "obj"

    # BUILD
    # The run takes well under a second, so the C++ is compiled without optimisation to shorten the mutant runs.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
               "--top-module", "memory_hold_tb", "--Mdir", str(obj), "-o", "memory_hold_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"+define+{define}" for define in defines]
    command += [str(path) for path in files]
    for library in libraries:
        command += ["-v", str(library)]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = obj / "memory_hold_tb"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        return "BUILD FAILED", errors[0] if errors else f"verilator exit {result.returncode}"

    # RUN
    try:
        result = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True, text=True, cwd=folder,
                                timeout=300)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out after 300 s"
    log = result.stdout + result.stderr
    (folder / "run.log").write_text(log)

    # VERDICT
    lines = log.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    errors = [line.strip() for line in lines if "%Error" in line]
    summary = re.search(r"^RESULT words (\d+) reads (\d+) pin_checks (\d+) held_cycles (\d+) .* errors (\d+)$", log,
                        re.M)
    if verdicts != ["BENCH PASS"] or result.returncode != 0 or mismatches or errors or not summary:
        detail = f"{verdicts[0] if verdicts else 'no verdict'}, exit {result.returncode}"
        if mismatches:
            detail += f", {len(mismatches)} mismatch lines, first {mismatches[0]}"
        if errors:
            detail += f", {errors[0]}"
        return "FAIL", detail
    seen_words, reads, pin_checks, held, failures = (int(value) for value in summary.groups())
    if seen_words != words or reads != 4 * words or held != HOLD_CYCLES or pin_checks < held or failures:
        return "FAIL", f"incomplete run: {summary.group(0)}"
    return "PASS", f"{reads} reads, {held} held cycles, {pin_checks} pin checks"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=ROOT, help="sources root with rtl/ (default: this project)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_memory", help="build and log folder")
    parser.add_argument("--wrapper", action="append", choices=WRAPPERS, help="run only this wrapper (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrappers = arguments.wrapper or WRAPPERS
    passed = 0
    for wrapper in wrappers:
        start = time.monotonic()
        status, detail = run_wrapper(source, work, wrapper, arguments.jobs, arguments.seed)
        passed += status == "PASS"
        print(f"{wrapper}: {status} ({time.monotonic() - start:.1f} s) {detail}", flush=True)

    verdict = "PASS" if passed == len(wrappers) else "FAIL"
    print(f"memory hold bench: {verdict}, {passed} of {len(wrappers)} wrappers passed, sources {source}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
