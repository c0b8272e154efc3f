#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
RTL = ["rtl/register_ring.sv", "rtl/ring_core_bridge.sv", "rtl/sky130/synchronizer.sv", "rtl/sky130/reset_synchronizer.sv"]
BUILD = ROOT / "build" / "unit_eq" / "ring"


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="expect a wrong ID value to see the bench fail")
    parser.add_argument("--source", default=str(ROOT), help="root of the sources under test")
    parser.add_argument("--work", default=str(BUILD), help="folder for the build and logs")
    args = parser.parse_args()
    BUILD = Path(args.work).resolve()
    sources = [Path(__file__).resolve().parent / "ring_tb.sv"] + [Path(args.source) / path for path in RTL]

    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ring_tb", "--Mdir", str(BUILD / "obj"), "-o", "ring_tb"]
    command += [str(s) for s in sources]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("0 passed, 1 failed")
        return 1

    # The stale start bit reaches the last stage 37 edges after the reset in the first run and 39 edges in the second.
    checks = 0
    errors = 0
    for plusargs in (["+stale_release=3"] + (["+corrupt"] if args.corrupt else []), ["+stale_release=1"]):
        result = run_bench(plusargs)
        if result is None:
            print(f"ring bench {' '.join(plusargs)} ended without its summary")
            print(f"{checks - errors} passed, {errors + 1} failed")
            return 1
        print(f"ring bench {' '.join(plusargs)}: {result[0]} checks, {result[1]} errors")
        checks += result[0]
        errors += result[1]
    print(f"{checks - errors} passed, {errors} failed")
    return 1 if errors else 0


def run_bench(plusargs):
    run = subprocess.run([str(BUILD / "obj" / "ring_tb")] + plusargs, capture_output=True, text=True,
                         cwd=BUILD, timeout=600)
    log = run.stdout + run.stderr
    name = "run_" + "_".join(arg.strip("+").replace("=", "") for arg in plusargs) + ".log"
    (BUILD / name).write_text(log)
    for line in log.splitlines():
        if line.startswith("FAIL") or "Assertion" in line or "%Error" in line:
            print(line)
    match = re.search(r"RING BENCH END checks (\d+) errors (\d+)", log)
    if run.returncode != 0 or not match:
        return None
    return int(match.group(1)), int(match.group(2))


if __name__ == "__main__":
    sys.exit(main())
