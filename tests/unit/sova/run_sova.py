#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import sova  # noqa: E402

BUILD = ROOT / "build" / "unit_sova"
BENCH = Path(__file__).resolve().parent / "tb_sova.sv"
RTL = [
    "rtl/sova_decoder.sv",
    "rtl/sova_acs_array.sv",
    "rtl/sova_acs_unit.sv",
    "rtl/sova_best_state.sv",
    "rtl/sova_memory_writer.sv",
    "rtl/sova_traceback.sv",
    "rtl/sova_output_buffer.sv",
    "rtl/sky130/memory_256x32.sv",
]
MACRO = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"

GENERATORS = (0o171, 0o133)


def encode(bits):
    state = 0
    coded = []
    for bit in bits:
        register = (bit << 6) | state
        for generator in GENERATORS:
            coded.append(bin(register & generator).count("1") & 1)
        state = register >> 1
    return coded


def quantize(value):
    return max(-31, min(31, int(round(value))))


def make_case(name, steps, shift, amplitude, sigma, gaps, seed, random_llrs=False):
    rng = random.Random(seed)
    if random_llrs:
        llrs = [(rng.randint(-31, 31), rng.randint(-31, 31)) for _ in range(steps)]
    else:
        info = max(0, steps - 6)
        bits = [rng.randint(0, 1) for _ in range(info)] + [0] * (steps - info)
        coded = encode(bits)
        llrs = []
        for step in range(steps):
            pair = []
            for position in (2 * step, 2 * step + 1):
                sign = -1 if coded[position] else 1
                pair.append(quantize(sign * amplitude + rng.gauss(0.0, sigma)))
            llrs.append(tuple(pair))
    expected = sova.sova_decode(llrs, shift)
    return {"name": name, "steps": steps, "shift": shift, "gaps": gaps, "llrs": llrs, "expected": expected}


def cases():
    return [
        make_case("full_shift2_noisy", 3072, 2, 10, 8.0, 0, 1),
        make_case("full_shift0_noisy", 3072, 0, 10, 9.0, 0, 2),
        make_case("full_shift3_gaps", 3072, 3, 12, 6.0, 1, 3),
        make_case("full_shift7_random", 3072, 7, 0, 0.0, 0, 4, random_llrs=True),
        make_case("short_1", 1, 2, 10, 4.0, 0, 15),
        make_case("short_2", 2, 2, 10, 4.0, 0, 16),
        make_case("short_8", 8, 2, 10, 4.0, 0, 5),
        make_case("short_50_gaps", 50, 1, 10, 8.0, 1, 6),
        make_case("short_78", 78, 3, 10, 8.0, 0, 7),
        make_case("edge_79", 79, 2, 10, 8.0, 0, 8),
        make_case("edge_80", 80, 2, 10, 8.0, 0, 9),
        make_case("edge_111", 111, 2, 10, 8.0, 0, 10),
        make_case("edge_112", 112, 0, 10, 8.0, 0, 11),
        make_case("edge_143", 143, 2, 10, 8.0, 1, 12),
        make_case("medium_1000_saturated", 1000, 4, 31, 0.0, 0, 13),
        make_case("medium_1001_noisy", 1001, 5, 10, 11.0, 1, 14),
    ]


def write_vectors(path, case_list, inject):
    with open(path, "w") as handle:
        handle.write(f"{len(case_list)}\n")
        for number, case in enumerate(case_list):
            handle.write(f"{case['steps']} {case['shift']} {case['gaps']}\n")
            for step, ((llr0, llr1), (bit, reliability)) in enumerate(zip(case["llrs"], case["expected"])):
                if inject and number == 0 and step == 100:
                    reliability ^= 1
                handle.write(f"{llr0 & 63:02x} {llr1 & 63:02x} {bit} {reliability}\n")


def build():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not Path(pdk, MACRO).is_file():
        sys.exit("FAIL: SRAM model not found (PDK_ROOT)")
    if shutil.which("verilator") is None:
        sys.exit("FAIL: verilator not on PATH")
    objects = BUILD / "obj"
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--assert",
        "-j", "4", "--Mdir", str(objects), "--top-module", "tb_sova",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-BLKSEQ", "-Wno-INITIALDLY",
        str(BENCH), *[str(ROOT / name) for name in RTL], str(Path(pdk, MACRO)),
    ]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-4000:])
        sys.exit("FAIL: simulator build failed")
    return objects / "Vtb_sova"


def compare(case_list, results_path):
    lines = results_path.read_text().split("\n") if results_path.is_file() else []
    lines = [line for line in lines if line.strip()]
    records = {}
    for line in lines:
        fields = line.split()
        if fields[0] != "bit" or len(fields) != 5:
            print(f"FAIL: unparsed result line: {line}")
            return 1
        records.setdefault(int(fields[1]), []).append((int(fields[3]), int(fields[4])))
    failures = 0
    for number, case in enumerate(case_list):
        got = records.get(number, [])
        if len(got) != case["steps"]:
            print(f"FAIL: {case['name']}: {len(got)} bits out, {case['steps']} expected")
            failures += 1
            continue
        wrong = sum(1 for a, b in zip(got, case["expected"]) if a != tuple(b))
        if wrong:
            print(f"FAIL: {case['name']}: {wrong} bits differ from the model")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="store_true", help="corrupt one expected reliability")
    parser.add_argument("--window-fault", type=int, default=0, help="send the read of this cycle to step 0")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    case_list = cases()
    for case in case_list:
        levels = [0, 0, 0, 0]
        for _, reliability in case["expected"]:
            levels[reliability] += 1
        print(f"case {case['name']}: steps {case['steps']} shift {case['shift']} reliabilities {levels}")

    vectors = BUILD / "vectors.txt"
    results = BUILD / "results.txt"
    write_vectors(vectors, case_list, arguments.inject)
    if results.exists():
        results.unlink()
    binary = build()
    options = [f"+vectors={vectors}", f"+results={results}"]
    if arguments.window_fault:
        options.append(f"+window_fault={arguments.window_fault}")
    run = subprocess.run([str(binary), *options],
                         cwd=BUILD, capture_output=True, text=True, timeout=600)
    (BUILD / "sim.log").write_text(run.stdout + run.stderr)
    sys.stdout.write(run.stdout)
    sys.stdout.write(run.stderr)

    failures = compare(case_list, results)
    if run.returncode != 0 or "SOVA BENCH PASS" not in run.stdout:
        print("FAIL: bench did not pass")
        failures += 1
    if failures:
        print(f"SOVA UNIT FAIL ({failures})")
        return 1
    print("SOVA UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
