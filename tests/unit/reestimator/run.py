#!/usr/bin/env python3
"""Build and run the re-estimator unit testbench against the model."""

import argparse
import cmath
import math
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import interleaver  # noqa: E402
from model import mapping  # noqa: E402
from model import reestimator  # noqa: E402

BUILD = ROOT / "build" / "unit_reest"
BENCH = Path(__file__).resolve().parent / "reestimator_tb.sv"
MACROS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
SOURCES = [
    ROOT / "rtl/reestimator.sv",
    ROOT / "rtl/reencoder.sv",
    ROOT / "rtl/deinterleave_walk.sv",
    ROOT / "rtl/channel_estimator.sv",
    ROOT / "rtl/estimate_solver.sv",
    ROOT / "rtl/estimate_divider.sv",
    ROOT / "rtl/sky130/clock_gate.sv",
    ROOT / "tests/unit/clock_gate_cell.sv",
    ROOT / "rtl/sky130/memory_256x32.sv",
    ROOT / "rtl/sky130/memory_512x32.sv",
    MACROS / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
    MACROS / "sky130_sram_2kbyte_1rw1r_32x512_8.v",
]

# carriers, symbols, modulation, length0, length1, failed codewords, estimate set, channel
CASES = [
    (72, 28, 3, 200, 177, 1, 0, "spread"),
    (72, 28, 2, 150, 101, 1, 1, "spread"),
    (72, 28, 3, 255, 122, 2, 1, "plain"),
    (1, 2048, 3, 255, 100, 2, 1, "plain"),
    (2, 1024, 3, 120, 200, 1, 0, "plain"),
    (3, 682, 3, 255, 120, 0, 1, "plain"),
    (72, 28, 1, 100, 25, 0, 0, "spread"),
    (5, 27, 3, 17, 0, 1, 0, "plain"),
    (72, 1, 3, 12, 0, 0, 1, "spread"),
    (64, 32, 3, 255, 116, 3, 0, "extreme"),
    (13, 9, 2, 9, 0, 0, 1, "extreme"),
]
CYCLE_BUDGET = 1400


def carrier_gains(count, style, generator):
    gains = []
    for carrier in range(count):
        if style == "plain":
            magnitude = generator.uniform(0.7, 1.4)
            sigma = generator.uniform(2.0, 10.0)
        elif style == "spread":
            magnitude = generator.uniform(0.08, 2.2)
            sigma = generator.choice([0.0, 1.0, 4.0, 12.0, 30.0])
        else:
            magnitude = generator.choice([0.0, 0.02, 0.1, 0.13, 2.5, 3.0, generator.uniform(0.5, 1.5)])
            sigma = generator.choice([0.0, 0.0, 3.0, 60.0, 200.0])
        gains.append((cmath.rect(magnitude, generator.uniform(-math.pi, math.pi)), sigma))
    return gains


def make_case(index, case, generator):
    carriers, symbols, modulation, length0, length1, failed, estimate_set, style = case
    steps = reestimator.block_steps(carriers, symbols, modulation)
    assert 8 * (length0 + length1) + 6 <= steps

    # transmitted block and the bytes left in RSBUF (a failed codeword keeps some errors)
    sent = [generator.randrange(256) for _ in range(length0 + length1)]
    held = list(sent)
    for codeword, (low, high) in enumerate([(0, length0), (length0, length0 + length1)]):
        if failed >> codeword & 1 and high > low:
            for _ in range(20):
                held[generator.randrange(low, high)] ^= 1 << generator.randrange(8)
    sent_coded = reestimator.reencode(sent, carriers, symbols, modulation)
    coded = reestimator.reencode(held, carriers, symbols, modulation)

    # samples through a per-carrier channel
    samples = []
    for carrier, (gain, sigma) in enumerate(carrier_gains(carriers, style, generator)):
        row = []
        for symbol in range(symbols):
            bits = []
            for bit in range(modulation):
                k = interleaver.inverse(carrier, symbol, bit, carriers, symbols, modulation)
                bits.append(sent_coded[k] if k < len(sent_coded) else 0)
            value = gain * complex(*mapping.point(bits, modulation))
            value += complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
            row.append((max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag)))))
        samples.append(row)

    old = [generator.randrange(1 << 31) for _ in range(256)]
    writes = reestimator.reestimate_writes(samples, coded, carriers, symbols, modulation, length0, length1, failed)
    base = 128 * estimate_set
    final = list(old)
    new = reestimator.reestimate(samples, coded, carriers, symbols, modulation, length0, length1, failed,
                                 old[base:base + carriers])
    final[base:base + carriers] = new

    # memory images
    fs = [0] * 1024
    for carrier in range(carriers):
        for symbol in range(symbols):
            address = carrier * symbols + symbol
            i, q = samples[carrier][symbol]
            fs[address // 2] |= (((q & 0xFF) << 8) | (i & 0xFF)) << (16 * (address % 2))
    rsbuf = [generator.randrange(1 << 32) for _ in range(256)]
    for position, value in enumerate(held):
        shift = 0 if position % 2 == 0 else 16
        rsbuf[position // 2] = (rsbuf[position // 2] & ~(0xFF << shift)) | (value << shift)
    words = reestimator.coded_words(coded)

    folder = BUILD / f"case{index}"
    folder.mkdir(parents=True, exist_ok=True)
    parameters = [modulation, carriers, symbols, symbols * modulation, steps, length0, length1,
                  estimate_set, failed, len(words), len(writes)]
    write_hex(folder / "parameters.hex", parameters + [0] * (16 - len(parameters)), 8)
    write_hex(folder / "fs.hex", fs, 8)
    write_hex(folder / "rsbuf.hex", rsbuf, 8)
    write_hex(folder / "eq.hex", old, 8)
    write_hex(folder / "eq_final.hex", final, 8)
    write_hex(folder / "coded.hex", words, 8)
    write_hex(folder / "eq_writes.hex", [((base + carrier) << 32) | word for carrier, word in writes], 10)
    used = sum(1 for carrier in range(carriers) if any(c == carrier for c, _ in writes))
    return len(writes), carriers - used


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build():
    obj = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY",
               "--top-module", "reestimator_tb", "--Mdir", str(obj), "-o", "reestimator_tb",
               str(BENCH)] + [str(source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        sys.exit("build failed")
    return obj / "reestimator_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one expected EQ word to see the bench fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=0, help="add this many random geometries")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = list(CASES)
    while len(cases) < len(CASES) + arguments.random:
        carriers = generator.randrange(1, 73)
        modulation = generator.randrange(1, 4)
        symbols = generator.randrange(1, 2048 // carriers + 1)
        room = (reestimator.block_steps(carriers, symbols, modulation) - 6) // 8
        t = generator.choice([4, 8])
        if room < 2 * t + 1:
            continue
        length0 = generator.randrange(2 * t + 1, min(room, 255) + 1)
        length1 = 0
        if room - length0 >= 2 * t + 1 and generator.randrange(2):
            length1 = generator.randrange(2 * t + 1, min(room - length0, 255) + 1)
        failed = generator.randrange(4) if length1 else generator.randrange(2)
        style = generator.choice(["plain", "spread", "extreme"])
        cases.append((carriers, symbols, modulation, length0, length1, failed, generator.randrange(2), style))
    BUILD.mkdir(parents=True, exist_ok=True)
    for index, case in enumerate(cases):
        count, kept = make_case(index, case, generator)
        print(f"case {index}: {case[:3]} failed {case[5]}: {count} EQ writes, {kept} carriers keep their estimate")
    if arguments.corrupt:
        path = BUILD / "case0" / "eq_writes.hex"
        lines = path.read_text().split()
        lines[5] = f"{int(lines[5], 16) ^ (1 << 3):010x}"
        path.write_text("\n".join(lines) + "\n")
        print("expected EQ write 5 of case 0 corrupted")

    binary = build()
    result = subprocess.run([str(binary), f"+cases={len(cases)}", f"+vectors={BUILD}"],
                            capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    (BUILD / "run.log").write_text(output)
    failures = 0
    cycles = {}
    for line in output.splitlines():
        if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line:
            failures += 1
            if failures <= 20:
                print(line)
        match = re.match(r"CASE (\d+) .* cycles (\d+)", line)
        if match:
            cycles[int(match.group(1))] = int(match.group(2))
            print(line)
    passed = "PASS" in output and failures == 0 and result.returncode == 0 and len(cycles) == len(cases)
    for index, case in enumerate(cases):
        carriers, symbols, modulation = case[:3]
        if carriers * symbols * modulation >= 6000 and cycles.get(index, CYCLE_BUDGET + 1) > CYCLE_BUDGET:
            print(f"case {index}: {cycles.get(index)} cycles over the budget of {CYCLE_BUDGET}")
            passed = False
    print("reestimator unit bench:", "PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
