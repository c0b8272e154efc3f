#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import equalizer  # noqa: E402

BUILD = ROOT / "build" / "unit_eq" / "equalizer"
BENCH = Path(__file__).resolve().parent / "equalizer_tb.sv"
MACROS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
SOURCES = [
    ROOT / "rtl/equalizer.sv",
    ROOT / "rtl/interleaver_walk.sv",
    ROOT / "rtl/soft_demapper.sv",
    ROOT / "rtl/sky130/clock_gate.sv",
    ROOT / "tests/unit/clock_gate_cell.sv",
    ROOT / "rtl/sky130/memory_256x32.sv",
    ROOT / "rtl/sky130/memory_512x32.sv",
    MACROS / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    MACROS / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
MAX_STEPS = 3072
READY_ALWAYS, READY_SOVA, READY_RANDOM = 0, 1, 2

# carriers, symbols, modulation, ready pattern, sample amplitude, estimate style
CASES = [
    (72, 28, 3, READY_SOVA, 40, "channel"),
    (72, 28, 3, READY_RANDOM, 128, "extreme"),
    (1, 16, 1, READY_SOVA, 40, "channel"),
    (1, 16, 1, READY_ALWAYS, 128, "extreme"),
    (72, 28, 2, READY_SOVA, 40, "channel"),
    (64, 32, 2, READY_RANDOM, 60, "channel"),
    (72, 28, 1, READY_ALWAYS, 40, "channel"),
    (1, 2048, 3, READY_SOVA, 40, "channel"),
    (2, 1024, 1, READY_RANDOM, 40, "channel"),
    (3, 5, 1, READY_ALWAYS, 40, "channel"),
    (5, 1, 1, READY_ALWAYS, 40, "channel"),
    (7, 1, 2, READY_RANDOM, 40, "channel"),
    (13, 3, 3, READY_SOVA, 128, "extreme"),
    (71, 17, 3, READY_RANDOM, 40, "channel"),
    (4, 1, 3, READY_ALWAYS, 40, "channel"),
]


def estimate_word(rng, style):
    if style == "extreme":
        coef_re = rng.choice([-2048, 2047, rng.randrange(-2048, 2048)])
        coef_im = rng.choice([-2048, 2047, rng.randrange(-2048, 2048)])
        scale = rng.choice([0, 1, 127, rng.randrange(128)])
    else:
        coef_re = rng.randrange(-400, 401)
        coef_im = rng.randrange(-400, 401)
        scale = rng.randrange(4, 100)
    return (scale << 24) | ((coef_im & 0xFFF) << 12) | (coef_re & 0xFFF)


def write_case(index, case, rng, corrupt):
    carriers, symbols, modulation, ready, amplitude, style = case
    samples = [[(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude))
                for _ in range(symbols)] for _ in range(carriers)]
    estimates = [estimate_word(rng, style) for _ in range(carriers)]
    pairs = equalizer.equalize(samples, estimates, carriers, symbols, modulation)

    words = [0] * 1024
    for carrier in range(carriers):
        for symbol in range(symbols):
            address = carrier * symbols + symbol
            i, q = samples[carrier][symbol]
            half = ((q & 0xFF) << 8) | (i & 0xFF)
            words[address >> 1] |= half << (16 * (address & 1))
    expected = [((llr1 & 0x3F) << 6) | (llr0 & 0x3F) for llr0, llr1 in pairs]
    if corrupt and index == 0:
        expected[len(expected) // 2] ^= 0x001

    (BUILD / f"samples_{index}.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (BUILD / f"estimates_{index}.hex").write_text("".join(f"{w:08x}\n" for w in estimates + [0] * (72 - carriers)))
    (BUILD / f"expected_{index}.hex").write_text("".join(f"{w:03x}\n" for w in expected + [0] * (MAX_STEPS - len(expected))))
    steps = len(pairs)
    return [modulation, carriers, symbols, symbols * modulation, steps, index & 1, ready, 0]


def build():
    obj = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-BLKSEQ", "-Wno-MULTIDRIVEN",
               "--top-module", "equalizer_tb", "--Mdir", str(obj), "-o", "equalizer_tb",
               str(BENCH)] + [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("equalizer bench: build failed")
        print("0 passed, 1 failed")
        raise SystemExit(1)
    return obj / "equalizer_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one expected LLR to see the bench fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    table = []
    for index, case in enumerate(CASES):
        table += write_case(index, case, rng, args.corrupt)
    (BUILD / "cases.hex").write_text("".join(f"{w:x}\n" for w in table))

    binary = build()
    result = subprocess.run([str(binary), f"+cases={len(CASES)}", f"+vectors={BUILD}"],
                            capture_output=True, text=True, cwd=BUILD, timeout=1200)
    log = result.stdout + result.stderr
    (BUILD / "run.log").write_text(log)

    reports = {}
    for line in log.splitlines():
        match = re.match(r"CASE (\d+) pairs (\d+) mismatches (\d+) cycles (\d+) starved (\d+) extra (\d+)$", line)
        if match:
            reports[int(match.group(1))] = [int(x) for x in match.groups()[1:]]
    passed = 0
    failed = 0
    for index, case in enumerate(CASES):
        carriers, symbols, modulation, ready = case[:4]
        steps = carriers * symbols * modulation // 2
        name = f"{carriers}x{symbols} m={modulation} ready={ready}"
        if index not in reports:
            print(f"FAIL {name}: no report from the bench")
            failed += 1
            continue
        pairs, mismatches, cycles, starved, extra = reports[index]
        problems = []
        if pairs != steps:
            problems.append(f"{pairs} pairs of {steps}")
        if mismatches:
            problems.append(f"{mismatches} mismatches")
        if extra:
            problems.append(f"{extra} pairs after done")
        if ready == READY_SOVA and starved:
            problems.append(f"SOVA starved {starved} cycles")
        if ready == READY_SOVA and cycles > 4 * steps + 40:
            problems.append(f"{cycles} cycles for {steps} steps")
        if problems:
            print(f"FAIL {name}: " + ", ".join(problems))
            failed += 1
        else:
            print(f"ok   {name}: {steps} pairs in {cycles} cycles")
            passed += 1
    other = [line for line in log.splitlines() if "Error" in line or "FAIL" in line or "Assertion" in line]
    for line in other[:20]:
        print(line)
    if result.returncode != 0 or other or "BENCH END" not in log:
        print("bench exited with an error or without its end marker")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
