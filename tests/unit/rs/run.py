#!/usr/bin/env python3
"""Build and run the rs_decoder unit testbench against the model."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rs import (RsBlock, chien_forney, erasure_positions, key_equation,  # noqa: E402
                      rs_decode, rs_encode, syndromes)

BUILD = ROOT / "build" / "unit_rs"
BENCH = Path(__file__).resolve().parent / "rs_decoder_tb.sv"
MACROS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
SOURCES = [
    ROOT / "rtl/rs_decoder.sv",
    ROOT / "rtl/rs_input.sv",
    ROOT / "rtl/rs_engine.sv",
    ROOT / "rtl/rs_output.sv",
    ROOT / "rtl/gf_multiply.sv",
    ROOT / "rtl/gf_square.sv",
    ROOT / "rtl/gf_scale.sv",
    ROOT / "rtl/sky130/clock_gate.sv",
    ROOT / "tests/unit/clock_gate_cell.sv",
    ROOT / "rtl/sky130/memory_256x32.sv",
    MACROS / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
]

BLOCK, PASS, BIT, BYTE, STATUS, END_PASS, BUFFER, FINISH = 1, 2, 3, 4, 5, 6, 7, 9

# Engine schedule from the take to the result for n = 255, 2t - 2 erasures and one error
ENGINE_BOUND = {8: 385, 4: 329}


# CODEWORD DAMAGE

def damage(rng, codeword, t, threshold, erasures, errors, weak_extra=0, wrong=0.7):
    """Received bytes and byte reliabilities: erasures weak (some wrong), errors strong and wrong."""
    n = len(codeword)
    received = bytearray(codeword)
    reliabilities = [3] * n
    floor = threshold if threshold > 0 else 0
    for position in range(n):
        reliabilities[position] = rng.randrange(floor, 4) if floor < 4 else 3
    chosen = rng.sample(range(n), min(n, erasures + errors + weak_extra))
    weak = chosen[:erasures] + chosen[erasures + errors:]
    for position in weak:
        reliabilities[position] = rng.randrange(0, threshold) if threshold > 0 else 0
        if rng.random() < wrong:
            received[position] ^= rng.randrange(1, 256)
    for position in chosen[erasures:erasures + errors]:
        received[position] ^= rng.randrange(1, 256)
    return bytes(received), reliabilities


def placed(rng, codeword, threshold, weak, wrong):
    """Weak bytes and wrong bytes at the given positions; a wrong byte that is not weak is a strong error."""
    received = bytearray(codeword)
    reliabilities = [rng.randrange(threshold, 4) for _ in codeword]
    for position in weak:
        reliabilities[position] = rng.randrange(0, max(threshold, 1))
    for position in wrong:
        received[position] ^= rng.randrange(1, 256)
    return bytes(received), reliabilities


def garbage(rng, n):
    return bytes(rng.randrange(256) for _ in range(n)), [rng.randrange(4) for _ in range(n)]


def bit_records(rng, received, reliabilities, gap_style, extra_bits):
    """Bits MSB first; the byte's reliability goes on one bit, the others get equal or higher values."""
    records = []
    for codeword_bytes, codeword_rel in zip(received, reliabilities):
        for value, reliability in zip(codeword_bytes, codeword_rel):
            weakest = rng.randrange(8)
            for position in range(8):
                bit = (value >> (7 - position)) & 1
                level = reliability if position == weakest else rng.randrange(reliability, 4)
                records.append((BIT, bit, level, gap(rng, gap_style)))
    for _ in range(extra_bits):
        records.append((BIT, rng.randrange(2), rng.randrange(4), gap(rng, gap_style)))
    return records


def gap(rng, style):
    if style == "sova":
        return 3
    if style == "dense":
        return 0
    return rng.choice([0, 0, 1, 3, 3, 3, 7])


# SCENARIOS

class Writer:
    def __init__(self):
        self.records = []
        self.block_count = 0
        self.corrupted = False

    def block(self, rng, lengths, t, threshold, passes, ready_mode=1, gap_style="mixed", require=None,
              expect=None):
        """passes: one list per pass of (received, reliabilities) per codeword.

        require, when given, is the model's codeword_failed mask expected after each pass, so that a
        scenario whose damage happened to decode (or miscorrect) differently is redrawn by the caller.
        expect, when given, is the corrected count and fallback flag of each codeword after the last pass.
        """
        seed = rng.randrange(1, 128)
        number = self.block_count % 16
        model = RsBlock(lengths, t, seed, number, threshold)
        records = []
        records.append((BLOCK, lengths[0], lengths[1], int(t == 4), seed, number, threshold))
        for index, words in enumerate(passes):
            pass_number = index + 1
            last = pass_number == len(passes)
            records.append((PASS, pass_number, int(last), ready_mode))
            received = [w[0] for w in words]
            reliabilities = [w[1] for w in words]
            records += bit_records(rng, received, reliabilities, gap_style, rng.randrange(0, 20))
            for message, word in model.run_pass(pass_number, last, received, reliabilities):
                for position, value in enumerate(message):
                    records.append((BYTE, value, int(position == len(message) - 1)))
                records.append((STATUS, word, 0))
            offset = 0
            for k, stored in enumerate(model.buffer):
                for position, value in enumerate(stored):
                    records.append((BUFFER, offset + position, value))
                offset += len(stored)
            records.append((END_PASS, int(model.complete), model.codeword_failed()))
            if require is not None and model.codeword_failed() != require[index]:
                raise ValueError("scenario drew a different outcome")
        if expect is not None and list(zip(model.corrected, model.fallback)) != expect:
            raise ValueError("scenario drew a different count or fallback flag")
        self.records += records
        self.block_count += 1
        return model

    def corrupt_one(self, rng):
        indices = [i for i, r in enumerate(self.records) if r[0] == STATUS]
        index = rng.choice(indices)
        record = list(self.records[index])
        record[1] ^= 1 << 3
        self.records[index] = tuple(record)
        self.corrupted = True

    def text(self):
        lines = []
        for record in self.records + [(FINISH,)]:
            padded = list(record) + [0] * (8 - len(record))
            lines.append(" ".join(str(v) for v in padded))
        return "\n".join(lines) + "\n"


def capacity_case(rng, t, threshold):
    """A short codeword whose locator has L roots in its positions but 2L - rho > 2t."""
    while True:
        n = rng.randrange(2 * t + 1, 40)
        codeword = message(rng, n, t)
        reliabilities = [rng.choice([0, 1, 3, 3, 3, 3]) for _ in range(n)]
        received = bytearray(codeword)
        for position in rng.sample(range(n), rng.randrange(t + 1, n)):
            received[position] ^= rng.randrange(1, 256)
        erasures, _ = erasure_positions(reliabilities, t, threshold)
        syndrome = syndromes(received, t)
        if not any(syndrome):
            continue
        locator, evaluator, length = key_equation(syndrome, erasures, n, t)
        roots, _ = chien_forney(locator, evaluator, n)
        if roots == length and 2 * length > 2 * t + len(erasures):
            return bytes(received), reliabilities


def redraw(make):
    """Run a scenario until the model reaches its intended outcome."""
    for _ in range(50):
        try:
            return make()
        except ValueError:
            continue
    raise SystemExit("rs bench: a scenario never reached its intended outcome")


def message(rng, n, t):
    return rs_encode(bytes(rng.randrange(256) for _ in range(n - 2 * t)), t)


def miscorrected_case():
    """The first draw of a fixed sequence that decodes to a codeword other than the one sent.

    Each draw is an RS(255,247) codeword with 8 weak bytes, all wrong, and one strong error. With seed 7 this
    is the eighth draw, which decodes in fallback with 4 corrections to a codeword 13 bytes away from the sent one.
    """
    rng = random.Random(7)
    for draw in range(100):
        sent = rs_encode(bytes(rng.randrange(256) for _ in range(247)), 4)
        received = bytearray(sent)
        reliabilities = [3] * 255
        positions = rng.sample(range(255), 9)
        for position in positions[:8]:
            reliabilities[position] = 0
            received[position] ^= rng.randrange(1, 256)
        received[positions[8]] ^= rng.randrange(1, 256)
        ok, decoded, _, _ = rs_decode(bytes(received), reliabilities, 4, 1)
        if ok and decoded != sent:
            distance = sum(a != b for a, b in zip(decoded, sent))
            if draw != 7 or distance != 13:
                raise ValueError("scenario drew a different outcome")
            return sent, bytes(received), reliabilities
    raise ValueError("scenario drew a different outcome")


def scenarios(writer, rng):
    # Random single-pass blocks of both codes, full and shortened, within and beyond capacity
    for index in range(24):
        t = rng.choice([4, 8])
        length0 = rng.choice([255, 2 * t + 1, rng.randrange(2 * t + 1, 256)])
        length1 = rng.choice([0, 255, 2 * t + 1, rng.randrange(2 * t + 1, 256)])
        if length0 + length1 > 383:
            length1 = 383 - length0 if 383 - length0 >= 2 * t + 1 else 0
        threshold = rng.choice([0, 1, 2, 3])
        words = []
        for n in (length0, length1):
            if n == 0:
                continue
            codeword = message(rng, n, t)
            if rng.random() < 0.25:
                errors = rng.randrange(t + 1, 2 * t + 3)
                erasures = 0
            else:
                erasures = rng.randrange(0, 2 * t + 1) if threshold else 0
                errors = rng.randrange(0, (2 * t - erasures) // 2 + 1)
            erasures = min(erasures, n)
            errors = min(errors, n - erasures)
            words.append(damage(rng, codeword, t, threshold, erasures, errors))
        writer.block(rng, [length0, length1], t, threshold, [words],
                     ready_mode=index % 2, gap_style=rng.choice(["sova", "dense", "mixed"]))

    # Review case R9: 17 weak bytes with 3 errors on RS(255,239)
    codeword = message(rng, 255, 8)
    received, reliabilities = damage(rng, codeword, 8, 2, 17, 0)
    received = bytearray(codeword)
    weak = [p for p, r in enumerate(reliabilities) if r < 2]
    for position in weak[:3]:
        received[position] ^= 0x5A
    writer.block(rng, [255, 0], 8, 2, [[(bytes(received), reliabilities)]], require=[0b00])

    # Review case R9: 9 weak bytes with 1 error on RS(255,247)
    codeword = message(rng, 255, 4)
    received, reliabilities = damage(rng, codeword, 4, 3, 9, 0)
    received = bytearray(codeword)
    weak = [p for p, r in enumerate(reliabilities) if r < 3]
    received[weak[0]] ^= 0x81
    writer.block(rng, [255, 0], 4, 3, [[(bytes(received), reliabilities)]], require=[0b00])

    # 2t - 1 erasures, all wrong: the most corrected bytes, 15 on RS(255,239) and 7 on RS(255,247)
    for t in (8, 4):
        for n in (255, 2 * t + 1):
            codeword = message(rng, n, t)
            weak = rng.sample(range(n), 2 * t - 1)
            writer.block(rng, [n, 0], t, 3, [[placed(rng, codeword, 3, weak, weak)]],
                         require=[0], expect=[(2 * t - 1, False)])

    # Exactly 2t weak bytes: errors only with the fallback flag, so t wrong decode and t + 1 wrong fail
    for t in (8, 4):
        codeword = message(rng, 200, t)
        weak = rng.sample(range(200), 2 * t)
        writer.block(rng, [200, 0], t, 1, [[placed(rng, codeword, 1, weak, weak[:t])]],
                     require=[0], expect=[(t, True)])
        redraw(lambda: writer.block(rng, [200, 0], t, 1, [[placed(rng, codeword, 1, weak, weak[:t + 1])]],
                                    require=[1], expect=[(0, True)]))

    # 2t - 1 erasures and one strong error always fail, with the error in a message or a check byte
    for t in (8, 4):
        check = list(range(255 - 2 * t, 255))
        error = rng.randrange(255 - 2 * t)
        cases = [(255, error, rng.sample([p for p in range(255) if p != error], 2 * t - 1))]
        error = rng.choice(check)
        cases.append((255, error, [p for p in check if p != error]))
        cases.append((2 * t + 1, 0, rng.sample(range(1, 2 * t + 1), 2 * t - 1)))
        cases.append((2 * t + 1, 2 * t, rng.sample(range(2 * t), 2 * t - 1)))
        for n, error, weak in cases:
            codeword = message(rng, n, t)
            wrong = [error] + [p for p in weak if rng.random() < 0.7]
            writer.block(rng, [n, 0], t, 2, [[placed(rng, codeword, 2, weak, wrong)]],
                         require=[1], expect=[(0, False)])

    # 17 weak bytes and more, where the erasure count saturates: errors only with the fallback flag
    for t in (8, 4):
        for count in (17, 33, 100):
            codeword = message(rng, 255, t)
            weak = rng.sample(range(255), count)
            writer.block(rng, [255, 0], t, 2, [[placed(rng, codeword, 2, weak, weak[:t])]],
                         require=[0], expect=[(t, True)])

    # Threshold 0 erases no byte of reliability 0, and threshold 3 erases every byte of reliability 2
    for t in (8, 4):
        codeword = message(rng, 255, t)
        weak = rng.sample(range(255), 2 * t)
        writer.block(rng, [255, 0], t, 0, [[placed(rng, codeword, 0, weak, weak[:t])]],
                     require=[0], expect=[(t, False)])
        weak = rng.sample(range(255), 2 * t - 1)
        received, reliabilities = placed(rng, codeword, 3, weak, weak)
        reliabilities = [2 if reliability < 3 else 3 for reliability in reliabilities]
        writer.block(rng, [255, 0], t, 3, [[(received, reliabilities)]], require=[0], expect=[(2 * t - 1, False)])

    # Limit of the bounded-distance decoder, outside the guarantee of the erasure rule: 2t weak bytes, all wrong,
    # and one strong error are 2t + 1 errors for the errors-only decode, which here miscorrects under a good status
    sent, received, reliabilities = miscorrected_case()
    model = writer.block(rng, [255, 0], 4, 1, [[(received, reliabilities)]], require=[0], expect=[(4, True)])
    if model.buffer[0] == sent:
        raise ValueError("scenario drew a different outcome")

    # Kept codeword: codeword 0 fails in pass 1 and decodes in pass 2, codeword 1 keeps its pass-1 bytes
    for t in (8, 4):
        first = message(rng, 230, t)
        second = message(rng, 150, t)
        redraw(lambda: writer.block(rng, [230, 150], t, 2, [
            [damage(rng, first, t, 2, 0, t + 3), damage(rng, second, t, 2, 2 * t - 2, 1)],
            [damage(rng, first, t, 2, 4, 1), garbage(rng, 150)],
        ], require=[0b01, 0b00]))

    # Three passes: codeword 1 decodes in pass 2, codeword 0 fails every pass and goes out failed
    first = message(rng, 120, 8)
    second = message(rng, 100, 8)
    redraw(lambda: writer.block(rng, [120, 100], 8, 1, [
        [damage(rng, first, 8, 1, 0, 12), damage(rng, second, 8, 1, 0, 11)],
        [damage(rng, first, 8, 1, 0, 10), damage(rng, second, 8, 1, 3, 2)],
        [damage(rng, first, 8, 1, 2, 9), garbage(rng, 100)],
    ], require=[0b11, 0b01, 0b01]))

    # Codeword 0 decodes in pass 1 and goes out, codeword 1 only in the last pass, failed
    first = message(rng, 60, 4)
    second = message(rng, 200, 4)
    redraw(lambda: writer.block(rng, [60, 200], 4, 1, [
        [damage(rng, first, 4, 1, 3, 2), damage(rng, second, 4, 1, 0, 7)],
        [garbage(rng, 60), damage(rng, second, 4, 1, 0, 6)],
    ], require=[0b10, 0b10]))

    # Short codeword 1 right behind a full codeword 0, bits every cycle, so it waits for the engine
    first = message(rng, 255, 8)
    second = message(rng, 17, 8)
    writer.block(rng, [255, 17], 8, 1, [
        [damage(rng, first, 8, 1, 0, 8), damage(rng, second, 8, 1, 1, 7)],
    ], ready_mode=0, gap_style="dense")

    # Locators with L roots that the 2L - rho <= 2t rule still rejects (reached with erasures only)
    for t, threshold in ((4, 2), (8, 2), (4, 2)):
        received, reliabilities = capacity_case(rng, t, threshold)
        writer.block(rng, [len(received), 0], t, threshold, [[(received, reliabilities)]], require=[1])

    # Fallback with an uncorrectable codeword: more weak bytes than 2t and too many errors
    codeword = message(rng, 100, 4)
    redraw(lambda: writer.block(rng, [100, 0], 4, 3, [[damage(rng, codeword, 4, 3, 12, 5)]], require=[0b01]))

    # Latency at the SOVA rate with the output always ready: full codeword, then the most engine cycles
    # (2t - 2 erasures and one error, all wrong, for 2t - 1 corrections)
    for t in (8, 4):
        first = message(rng, 128, t)
        second = message(rng, 255, t)
        writer.block(rng, [128, 255], t, 0, [
            [damage(rng, first, t, 0, 0, t), damage(rng, second, t, 0, 0, t)],
        ], ready_mode=0, gap_style="sova")
        writer.block(rng, [128, 255], t, 2, [
            [damage(rng, first, t, 2, 2 * t - 2, 1, wrong=1.0), damage(rng, second, t, 2, 2 * t - 2, 1, wrong=1.0)],
        ], ready_mode=0, gap_style="sova", require=[0], expect=[(2 * t - 1, False), (2 * t - 1, False)])


def coverage(records):
    """Counts of the status word cases that the vectors reached."""
    coded = []
    code = 8
    for record in records:
        if record[0] == BLOCK:
            code = 4 if record[3] else 8
        elif record[0] == STATUS:
            coded.append((code, record[1]))
    words = [w for _, w in coded]
    failed = sum(w & 1 for w in words)
    fallback = sum((w >> 8) & 1 for w in words)
    fallback_ok = sum(1 for w in words if (w >> 8) & 1 and not w & 1)
    later = sum(1 for w in words if (w >> 1) & 3 > 1)
    most = {t: [(w >> 3) & 0x1F for code, w in coded if code == t and not w & 1] for t in (8, 4)}
    return (f"status words {len(words)}: failed {failed}, fallback {fallback} ({fallback_ok} decoded), "
            f"output after pass 1 {later}, most corrected {max(most[8])} for t = 8 ({most[8].count(15)} times) "
            f"and {max(most[4])} for t = 4 ({most[4].count(7)} times)")


def engine_times(log):
    """Worst engine time of each code, from the take to the result, less the cycles a correction write waited."""
    worst = {t: 0 for t in ENGINE_BOUND}
    for match in re.finditer(r"^ENGINE t (\d+) length \d+ ok \d+ fallback \d+ count \d+ cycles (\d+) waits (\d+)$",
                             log, re.M):
        t, cycles, waits = (int(value) for value in match.groups())
        worst[t] = max(worst[t], cycles - waits)
    return worst


# BUILD AND RUN

def build():
    obj = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-BLKSEQ", "-Wno-MULTIDRIVEN",
               "--top-module", "rs_decoder_tb", "--Mdir", str(obj), "-o", "rs_decoder_tb",
               str(BENCH)] + [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("rs bench: build failed")
    return obj / "rs_decoder_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", action="store_true", help="flip one expected status bit to see the bench fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    writer = Writer()
    scenarios(writer, rng)
    if args.corrupt:
        writer.corrupt_one(rng)
    vectors = BUILD / "vectors.txt"
    vectors.write_text(writer.text())
    expected_checks = sum(1 for r in writer.records if r[0] in (BYTE, STATUS, BUFFER)) \
        + 2 * sum(1 for r in writer.records if r[0] == END_PASS)

    binary = build()
    result = subprocess.run([str(binary), f"+vectors={vectors}"], capture_output=True, text=True,
                            cwd=BUILD, timeout=1800)
    log = result.stdout + result.stderr
    (BUILD / "run.log").write_text(log)

    for line in log.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    latencies = [line for line in log.splitlines() if line.startswith("LATENCY") and "ready_mode 0" in line]
    for line in latencies:
        print(line)
    worst = engine_times(log)
    print("engine cycles " + ", ".join(f"t = {t}: worst {worst[t]}, bound {ENGINE_BOUND[t]}" for t in ENGINE_BOUND))
    match = re.search(r"RESULT checks (\d+) errors (\d+)", log)
    if result.returncode != 0 or not match:
        print(log[-3000:])
        raise SystemExit(f"rs bench: FAIL (exit {result.returncode})")
    checks, errors = int(match.group(1)), int(match.group(2))
    if errors != 0 or checks != expected_checks:
        raise SystemExit(f"rs bench: FAIL, {errors} mismatches, {checks} of {expected_checks} checks")
    if worst != ENGINE_BOUND:
        raise SystemExit("rs bench: FAIL, engine time above the bound or the worst case not reached")
    print(f"rs bench: PASS, {writer.block_count} blocks, {checks} checks")
    print(coverage(writer.records))


if __name__ == "__main__":
    main()
