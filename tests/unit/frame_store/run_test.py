#!/usr/bin/env python3
"""Frame store unit test: writes a port script, runs the testbench in Verilator and checks its log."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit_ctrl", "frame_store")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_sram_macros", "verilog",
                     "sky130_sram_2kbyte_1rw1r_32x512_8.v")
SOURCES = [
    os.path.join(ROOT, "rtl", name)
    for name in ("skid_buffer.sv", "descriptor_parser.sv", "sample_writer.sv", "frame_store.sv")
] + [os.path.join(ROOT, "rtl", "sky130", "memory_512x32.sv"), MACRO,
     os.path.join(ROOT, "tests", "unit", "frame_store", "frame_store_tb.sv")]

ESTIMATE_WORDS = 72
BANK_SAMPLES = 2048

REASON_INVALID = 1
REASON_SHORT = 2
REASON_LONG = 3
REASON_MISMATCH = 4
REASON_UNDECLARED = 5


# WORD FORMATS

def header_a(modulation, carriers, symbols, rs_code=0, pass_limit=3, reserved=0):
    return ((1 << 31) | (reserved << 24) | (pass_limit << 22) | (rs_code << 21)
            | (symbols << 9) | (carriers << 2) | modulation)


def header_b(length0, length1, seed, reserved=0):
    return (1 << 31) | (1 << 30) | (reserved << 23) | (seed << 16) | (length1 << 8) | length0


def sample_word(i, q, carrier, last):
    return (last << 23) | (carrier << 16) | ((q & 0xFF) << 8) | (i & 0xFF)


# REFERENCE MODEL

class Model:
    """Framing, checks and placement of the frame store, item by item in port order."""

    def __init__(self):
        self.state = "A"
        self.index = 0
        self.fields = dict(modulation=0, carriers=0, symbols=0, rs_code=0, pass_limit=0,
                           length0=0, length1=0, seed=0)
        self.mode = "IDLE"
        self.carrier = 0
        self.symbol = 0
        self.mismatch = False
        self.image = {}
        self.closing_item = None
        self.set = 0
        self.bank = 0
        self.closes = []
        self.eq_writes = []
        self.last_described_close = -1
        self.word_after_close = {}

    def pending(self):
        return self.state == "COMPLETE"

    def descriptor(self, item, word):
        assert not self.pending(), f"script offers item {item} while a descriptor is pending"
        self.word_after_close[item] = self.last_described_close
        fields = self.fields
        if word >> 31 and not (word >> 30) & 1:
            fields.update(modulation=word & 3, carriers=(word >> 2) & 0x7F, symbols=(word >> 9) & 0xFFF,
                          rs_code=(word >> 21) & 1, pass_limit=(word >> 22) & 3)
            self.state = "B"
        elif word >> 31:
            if self.state == "B":
                fields.update(length0=word & 0xFF, length1=(word >> 8) & 0xFF, seed=(word >> 16) & 0x7F)
                self.index = 0
                self.state = "COMPLETE" if fields["carriers"] == 0 else "ESTIMATES"
        elif self.state == "B":
            self.state = "A"
        elif self.state == "ESTIMATES":
            if self.index < ESTIMATE_WORDS:
                self.eq_writes.append(((self.set << 7) | self.index, word))
            if self.index == fields["carriers"] - 1:
                self.state = "COMPLETE"
            self.index = (self.index + 1) & 0x7F

    def derived(self):
        f = self.fields
        area = f["carriers"] * f["symbols"]
        steps = area * f["modulation"] // 2
        minimum = 9 if f["rs_code"] else 17
        good = (f["modulation"] != 0 and f["pass_limit"] != 0 and 1 <= f["carriers"] <= 72
                and f["symbols"] != 0 and f["seed"] != 0 and area <= BANK_SAMPLES
                and f["length0"] >= minimum and (f["length1"] == 0 or f["length1"] >= minimum)
                and 8 * (f["length0"] + f["length1"]) + 6 <= steps)
        columns = (f["symbols"] * f["modulation"]) & 0x1FFF
        return good, columns, steps & 0xFFF

    def close(self, item, described, short, long, mismatch):
        good_descriptor, columns, steps = self.derived()
        if not described:
            reason = REASON_UNDECLARED
        elif not good_descriptor:
            reason = REASON_INVALID
        elif short:
            reason = REASON_SHORT
        elif long:
            reason = REASON_LONG
        elif mismatch:
            reason = REASON_MISMATCH
        else:
            reason = 0
        record = dict(good=int(reason == 0), reason=reason, item=item)
        if reason == 0:
            record.update(self.fields, bank=self.bank, columns=columns, steps=steps, image=dict(self.image))
            self.bank ^= 1
            self.set ^= 1
        self.closes.append(record)
        if described:
            self.state = "A"
            self.last_described_close = len(self.closes) - 1
        self.mode = "DISCARD_LONG" if long else "IDLE"

    def sample(self, item, word):
        last = (word >> 23) & 1
        carrier = (word >> 16) & 0x7F
        f = self.fields
        if self.mode in ("IDLE", "RUN"):
            in_run = self.mode == "RUN" or self.pending()
            if not in_run:
                if last:
                    self.close(item, False, False, False, False)
                else:
                    self.mode = "DISCARD"
                return
            if self.mode == "IDLE":
                self.mode = "RUN"
                self.carrier = 0
                self.symbol = 0
                self.mismatch = False
                self.image = {}
            address = (self.carrier * f["symbols"] + self.symbol) % BANK_SAMPLES
            self.image[address] = word & 0xFFFF
            self.mismatch |= carrier != self.carrier
            at_count = (f["carriers"] != 0 and f["symbols"] != 0
                        and self.carrier == f["carriers"] - 1 and self.symbol == f["symbols"] - 1)
            if at_count or last:
                self.close(item, True, not at_count, at_count and not last, self.mismatch)
            elif self.carrier == f["carriers"] - 1:
                self.carrier = 0
                self.symbol += 1
            else:
                self.carrier = (self.carrier + 1) & 0x7F
        elif self.mode == "DISCARD":
            if last:
                self.close(item, False, False, False, False)
        elif self.mode == "DISCARD_LONG":
            if last:
                self.mode = "IDLE"


# SCRIPT

class Script:
    def __init__(self, seed):
        self.items = []
        self.random = random.Random(seed)

    def descriptor(self, words, barrier=True):
        for position, word in enumerate(words):
            self.items.append((int(barrier and position == 0), 0, word))

    def estimates(self, count):
        return [self.random.getrandbits(31) for _ in range(count)]

    def block(self, modulation, carriers, symbols, rs_code, length0, length1, seed=0x35, pass_limit=3,
              barrier=True):
        self.descriptor([header_a(modulation, carriers, symbols, rs_code, pass_limit),
                         header_b(length0, length1, seed)] + self.estimates(carriers), barrier)

    def samples(self, carriers, symbols, count=None, last_at=None, wrong_carrier_at=None):
        total = carriers * symbols if count is None else count
        last_at = total - 1 if last_at is None else last_at
        for position in range(total):
            carrier = position % carriers if carriers else 0
            if position == wrong_carrier_at:
                carrier = (carrier + 1) & 0x7F
            word = sample_word(self.random.randrange(-128, 128), self.random.randrange(-128, 128),
                               carrier, int(position == last_at))
            self.items.append((0, 1, word))


def build_script(seed):
    script = Script(seed)

    # Good blocks at the bound of the step check, and back to back without barriers
    script.block(1, 12, 13, 1, 9, 0)
    script.samples(12, 13)
    script.block(2, 5, 40, 1, 15, 9, barrier=False)
    script.samples(5, 40)
    script.block(3, 7, 9, 1, 9, 0, barrier=False)
    script.samples(7, 9)

    # Steps exceeded by one byte
    script.block(1, 12, 13, 1, 10, 0)
    script.samples(12, 13)

    # Short, long and mismatched runs
    script.block(2, 10, 20, 0, 17, 0)
    script.samples(10, 20, last_at=10 * 20 - 6, count=10 * 20 - 5)
    script.block(2, 10, 20, 0, 17, 0)
    script.samples(10, 20, count=10 * 20 + 7, last_at=10 * 20 + 6)
    script.block(2, 10, 20, 0, 17, 0, barrier=False)
    script.samples(10, 20, wrong_carrier_at=77)

    # Samples without a descriptor
    script.samples(10, 1)
    script.samples(3, 1, count=1)

    # Descriptor faults, each followed by a good block
    script.descriptor([header_a(2, 10, 20, 0, 3)] + script.estimates(4))
    script.descriptor([header_a(2, 10, 20, 0, 3), header_b(17, 0, 3)] + script.estimates(3))
    script.descriptor([header_b(17, 0, 3)] + script.estimates(2), barrier=False)
    script.block(2, 10, 20, 0, 17, 17, barrier=False)
    script.samples(10, 20)

    # Header fields out of range
    script.block(0, 10, 20, 0, 17, 0)
    script.samples(10, 20)
    script.block(2, 10, 20, 0, 17, 0, pass_limit=0)
    script.samples(10, 20)
    script.block(2, 10, 20, 0, 17, 0, seed=0)
    script.samples(10, 20)
    script.block(2, 10, 20, 0, 17, 8)
    script.samples(10, 20)
    script.block(2, 73, 4, 0, 17, 0)
    script.samples(73, 4)
    script.block(1, 72, 29, 0, 17, 0)
    script.samples(72, 29)
    script.descriptor([header_a(2, 0, 20, 0, 3), header_b(17, 0, 3)])
    script.samples(5, 3)
    script.descriptor([header_a(2, 4, 0, 0, 3), header_b(17, 0, 3)] + script.estimates(4))
    script.samples(4, 2)

    # Full banks: one carrier, two carriers, and carrier-major over both memories
    script.block(3, 1, 2048, 0, 255, 120)
    script.samples(1, 2048)
    script.block(1, 2, 1024, 1, 100, 27, barrier=False)
    script.samples(2, 1024)
    script.block(3, 64, 32, 0, 255, 120)
    script.samples(64, 32)
    script.block(2, 72, 28, 0, 200, 51, barrier=False)
    script.samples(72, 28)

    # A one-sample run closes on the count while the decoder is busy
    script.block(1, 1, 1, 1, 9, 0, barrier=False)
    script.samples(1, 1)
    script.block(1, 2, 1, 1, 9, 0)
    script.samples(2, 1, count=1)
    script.block(1, 12, 13, 1, 9, 0, barrier=False)
    script.samples(12, 13)
    return script.items


def expected(items):
    model = Model()
    for item, (_, kind, word) in enumerate(items):
        if kind:
            model.sample(item, word)
        else:
            model.descriptor(item, word)
    return model


# RUN

def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "--top-module", "frame_store_tb", "--Mdir", os.path.join(BUILD, "obj"),
               "-Wno-BLKSEQ", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-MULTIDRIVEN",
               "-Wno-INITIALDLY", "--assert", "-o", "frame_store_tb"] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def run(items, seed, busy):
    with open(os.path.join(BUILD, "script.hex"), "w") as handle:
        for barrier, kind, word in items:
            handle.write(f"{(barrier << 33) | (kind << 32) | word:09x}\n")
    binary = os.path.join(BUILD, "obj", "frame_store_tb")
    result = subprocess.run([binary, f"+seed={seed}", f"+busy={busy}", f"+items={len(items)}"], cwd=BUILD,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"FAIL: testbench exit code {result.returncode}")
    with open(os.path.join(BUILD, "events.txt")) as handle:
        return [line.split() for line in handle if line.strip()]


def check(model, events, items, wrong_expected):
    failures = []
    closes = [event for event in events if event[0] == "C"]
    writes = [(int(event[1]), int(event[2], 16)) for event in events if event[0] == "W"]
    transfers = {int(event[2]): int(event[1]) for event in events if event[0] in ("S", "D")}
    idle_changes = [(int(event[1]), int(event[2])) for event in events if event[0] == "I"]
    end = [event for event in events if event[0] == "E"]

    expected_writes = list(model.eq_writes)
    if wrong_expected:
        address, data = expected_writes[0]
        expected_writes[0] = (address, data ^ 1)

    if not end:
        failures.append("log has no end line")
    elif int(end[0][2]) != 0:
        failures.append(f"testbench reported {end[0][2]} errors")
    if len(transfers) != len(items):
        failures.append(f"{len(transfers)} of {len(items)} items moved")

    # Closes
    if len(closes) != len(model.closes):
        failures.append(f"{len(closes)} closes, expected {len(model.closes)}")
    keys = ("bank", "modulation", "carriers", "symbols", "columns", "steps", "rs_code", "pass_limit",
            "length0", "length1", "seed")
    for number, (event, record) in enumerate(zip(closes, model.closes)):
        values = [int(value) for value in event[1:]]
        if values[1:3] != [record["good"], record["reason"]]:
            failures.append(f"close {number}: good {values[1]} reason {values[2]}, "
                            f"expected {record['good']} {record['reason']}")
        elif record["good"] and values[3:] != [record[key] for key in keys]:
            failures.append(f"close {number}: fields {values[3:]}, expected {[record[key] for key in keys]}")

    # EQ writes
    if writes != expected_writes:
        mismatches = [n for n, pair in enumerate(zip(writes, expected_writes)) if pair[0] != pair[1]]
        failures.append(f"EQ writes differ: {len(writes)} written, {len(expected_writes)} expected, "
                        f"first difference at {mismatches[:1]}")

    # Bank contents of every good block through the three read paths
    good = [record for record in model.closes if record["good"]]
    reads = {}
    for event in events:
        if event[0] == "R":
            reads[(event[1], int(event[2]), int(event[3]))] = int(event[4], 16)
    for ordinal, record in enumerate(good):
        area = record["carriers"] * record["symbols"]
        for port in ("E", "0", "1"):
            for address in range(area):
                word = reads.get((port, ordinal, address // 2))
                value = None if word is None else (word >> (16 * (address % 2))) & 0xFFFF
                if value != record["image"][address]:
                    failures.append(f"block {ordinal} port {port} sample {address}: read {value}, "
                                    f"expected {record['image'][address]:04x}")
                    break

    # The closing sample of a good block moves only if the decoder was idle a cycle before
    held = 0
    waits = {int(event[2]): int(event[3]) for event in events if event[0] == "S"}
    for record in good:
        if waits.get(record["item"], 0) > 8:
            held += 1
        moved = transfers.get(record["item"])
        if moved is None:
            continue
        idle = 1
        for changed, value in idle_changes:
            if changed < moved:
                idle = value
        if not idle:
            failures.append(f"closing sample {record['item']} moved at cycle {moved} while the decoder was busy")

    # No descriptor word moves before the run of the pending descriptor has closed
    for item, close_index in model.word_after_close.items():
        if close_index >= 0 and item in transfers and close_index < len(closes):
            if transfers[item] <= int(closes[close_index][1]):
                failures.append(f"descriptor word {item} moved at {transfers[item]}, "
                                f"before close {close_index} at {closes[close_index][1]}")
    if held == 0:
        failures.append("no good block had its closing sample held, so the hold went untested")
    return failures, len(closes), len(good), len(writes), held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--busy", type=int, default=3000, help="extra busy cycles after each good block")
    parser.add_argument("--wrong-expected", action="store_true",
                        help="alter one expected EQ word, so the check must fail")
    arguments = parser.parse_args()

    items = build_script(arguments.seed)
    model = expected(items)
    build()
    events = run(items, arguments.seed, arguments.busy)
    failures, closes, good, writes, held = check(model, events, items, arguments.wrong_expected)
    for failure in failures[:20]:
        print("FAIL:", failure)
    print(f"frame_store: {len(items)} items, {closes} closes ({good} good, {held} held), {writes} EQ writes, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
