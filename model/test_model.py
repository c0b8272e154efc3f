import math
import os
import random
import sys
import tempfile
import traceback

from model import channel
from model import convolutional
from model import equalizer
from model import interleaver
from model import make_cases
from model import mapping
from model import rs
from model import scrambler
from model.iliamna_fec import (Descriptor, IliamnaFec, decode_block, received_codewords, sample_matrix,
                               sample_word, split_sample, split_status)

GEOMETRIES = [
    (1, 8, 64, [31]),
    (1, 16, 128, [70, 56]),
    (2, 16, 64, [120]),
    (2, 72, 28, [200, 51]),
    (3, 72, 28, [255, 122]),
    (3, 3, 682, [255, 127]),
]


# HELPERS

def make_block(tag, modulation, carriers, symbols, lengths, rs_code=0, pass_limit=3, settings=None, shape=None):
    block = make_cases.good_block(tag, "", modulation, carriers, symbols, lengths, rs_code, pass_limit, settings,
                                  shape, [])
    return block.descriptor, block.sent, block.sample_words


def byte_values(outputs):
    return [output[1] for output in outputs if output[0] == "byte"]


def statuses(outputs):
    return [split_status(output[1]) for output in outputs if output[0] == "status"]


def independent_syndromes(codeword, t):
    """Syndromes by bitwise GF(2^8) arithmetic, apart from the RS model's tables."""
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a <<= 1
            if a & 0x100:
                a ^= 0x11D
            b >>= 1
        return product

    values = []
    root = 1
    for _ in range(2 * t):
        root = multiply(root, 2)
        value = 0
        for byte in codeword:
            value = multiply(value, root) ^ byte
        values.append(value)
    return values


# ENCODER SIDE

def test_convolutional_impulse():
    coded = convolutional.encode([1] + [0] * 6)
    assert coded[0::2] == [1, 1, 1, 1, 0, 0, 1]
    assert coded[1::2] == [1, 0, 1, 1, 0, 1, 1]
    assert convolutional.encode([0] * 20) == [0] * 40


def test_convolutional_terminates():
    generator = random.Random(3)
    bits = [generator.randrange(2) for _ in range(200)] + [0] * 6
    state = 0
    for bit in bits:
        state = convolutional.next_state(state, bit)
    assert state == 0


def test_mapping_labels():
    for modulation in (1, 2, 3):
        points = mapping.POINTS[modulation]
        assert len(points) == 1 << modulation
        for label, (re, im) in points.items():
            bits = [(label >> position) & 1 for position in range(modulation)]
            assert mapping.hard_bits(re, im, modulation) == bits
            assert abs(abs(complex(re, im)) - 64) < 1.0


def test_psk8_gray():
    order = sorted(mapping.POINTS[3].items(), key=lambda item: math.atan2(item[1][1], item[1][0]) % (2 * math.pi))
    labels = [label for label, _ in order]
    for index, label in enumerate(labels):
        assert bin(label ^ labels[index - 1]).count("1") == 1


def test_scrambler_sequence():
    register = 0x5A
    expected = []
    for _ in range(16):
        bit = ((register >> 6) ^ (register >> 3)) & 1
        register = ((register << 1) | bit) & 0x7F
        expected.append(bit)
    key = scrambler.scramble(bytes(2), 0x5A)
    assert convolutional.bytes_to_bits(key) == expected


def test_codewords_have_zero_syndromes():
    for rs_code in (0, 1):
        descriptor, sent, _ = make_block(f"syndromes/{rs_code}", 3, 72, 28, [255, 122], rs_code=rs_code)
        for codeword in sent.codewords:
            assert independent_syndromes(codeword, descriptor.t) == [0] * (2 * descriptor.t)


def test_interleaved_points_carry_coded_bits():
    descriptor, sent, _ = make_block("points", 3, 5, 12, [9], rs_code=1)
    for k in range(2 * descriptor.steps):
        carrier, symbol, bit = interleaver.forward(k, 5, 12, 3)
        re, im = sent.points[carrier][symbol]
        assert mapping.hard_bits(re, im, 3)[bit] == sent.coded[k]


def test_sample_words_symbol_major():
    _, _, words = make_block("order", 2, 16, 64, [120])
    for index, word in enumerate(words):
        _, _, carrier, last = split_sample(word)
        assert carrier == index % 16
        assert last == (index == len(words) - 1)


# ROUND TRIPS

def test_round_trips():
    for modulation, carriers, symbols, lengths in GEOMETRIES:
        for rs_code in (0, 1):
            tag = f"round/{modulation}/{carriers}/{rs_code}"
            descriptor, sent, words = make_block(tag, modulation, carriers, symbols, lengths, rs_code=rs_code)
            model = IliamnaFec()
            outputs = model.run_block(descriptor.words(), words)
            assert byte_values(outputs) == [value for message in sent.messages for value in message], tag
            words_out = statuses(outputs)
            assert len(words_out) == len(lengths)
            for index, status in enumerate(words_out):
                assert status["kind"] == 0 and status["failed"] == 0 and status["pass"] == 1
                assert status["final"] == (index == len(lengths) - 1)
            lasts = [output[2] for output in outputs if output[0] == "byte"]
            assert sum(lasts) == len(lengths) and lasts[-1]


def test_llr_order():
    for modulation, lengths in ((2, [200, 51]), (3, [255, 122])):
        descriptor, sent, words = make_block(f"llr/{modulation}", modulation, 72, 28, lengths)
        samples = sample_matrix(descriptor, words)
        llrs = equalizer.equalize(samples, descriptor.estimates, 72, 28, modulation)
        signs = [1 if llr < 0 else 0 for pair in llrs for llr in pair]
        assert 0 not in [llr for pair in llrs for llr in pair]
        assert signs == sent.coded[:2 * descriptor.steps]


def test_noisy_block_corrects():
    settings = channel.Channel(snr_db=2.2)
    descriptor, sent, words = make_block("qpsk/1/0", 2, 72, 28, [200, 51], settings=settings)
    model = IliamnaFec()
    outputs = model.run_block(descriptor.words(), words)
    assert byte_values(outputs) == [value for message in sent.messages for value in message]
    assert sum(status["corrected"] for status in statuses(outputs)) > 0


# ERASURE LIMIT

def weak_codeword(t, seed, weak, wrong):
    """A 40-byte codeword and its received copy with weak bytes below threshold 3, the first few of them wrong."""
    generator = random.Random(seed)
    codeword = rs.rs_encode([generator.randrange(256) for _ in range(40 - 2 * t)], t)
    positions = sorted(generator.sample(range(40), weak))
    received = bytearray(codeword)
    reliabilities = [3] * 40
    for index, position in enumerate(positions):
        reliabilities[position] = generator.randrange(3)
        if index < wrong:
            received[position] ^= generator.randrange(1, 256)
    return codeword, received, reliabilities, positions


def test_double_weak_falls_back():
    for t in (8, 4):
        for seed in range(4):
            codeword, received, reliabilities, weak = weak_codeword(t, seed, 2 * t, t - 1)
            strong = random.Random(seed).choice([position for position in range(40) if position not in weak])
            received[strong] ^= 0x35
            assert rs.erasure_positions(reliabilities, t, 3) == ([], True)
            ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 3)
            assert ok and fallback and corrected == codeword and count == t, (t, seed)

            # Erasing all 2t weak bytes leaves no check byte, so the strong error is miscorrected.
            ok, corrected, _ = rs.decode_with_erasures(received, weak, t)
            assert ok and corrected != codeword, (t, seed)


def test_error_beside_erasures_fails():
    for t in (8, 4):
        codeword, received, reliabilities, weak = weak_codeword(t, 10 + t, 2 * t - 1, t)
        assert rs.erasure_positions(reliabilities, t, 3) == (weak, False)
        strong = [position for position in range(40) if position not in weak]
        for position in (strong[0], strong[len(strong) // 2], strong[-1]):
            for value in range(1, 256):
                changed = bytearray(received)
                changed[position] ^= value
                ok, corrected, count, fallback = rs.rs_decode(changed, reliabilities, t, 3)
                assert not ok and not fallback and corrected == changed and count == 0, (t, position, value)


def test_weak_bytes_alone_decode():
    for t in (8, 4):
        for weak_count, wrong, expected_fallback in ((2 * t - 1, 2 * t - 1, False), (2 * t, t, True)):
            codeword, received, reliabilities, _ = weak_codeword(t, 20 + weak_count, weak_count, wrong)
            ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 3)
            assert ok and corrected == codeword and count == wrong and fallback == expected_fallback, (t, weak_count)


def test_threshold_zero_erases_nothing():
    for t in (8, 4):
        codeword, received, _, _ = weak_codeword(t, 30 + t, 2 * t, t)
        reliabilities = [0] * 40
        assert rs.erasure_positions(reliabilities, t, 0) == ([], False)
        ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 0)
        assert ok and not fallback and corrected == codeword and count == t, t


# OUTPUT ORDER

def test_failed_codeword_goes_out_as_received():
    descriptor, sent, words = make_block("failed0", 1, 16, 128, [70, 56], shape=make_cases.jam_codeword(0, 300.0))
    samples = sample_matrix(descriptor, words)
    result = decode_block(descriptor, samples, IliamnaFec().control, keep_trace=True)
    words_out = statuses(result.outputs)
    assert [status["failed"] for status in words_out] == [1, 0]
    assert [status["pass"] for status in words_out] == [3, 3]
    assert words_out[0]["corrected"] == 0
    assert result.codewords[1].decoded_pass == 1
    assert result.passes == 3

    received = convolutional.bits_to_bytes([bit for bit, _ in result.bits[-1][:8 * 70]])
    keystream = scrambler.scramble(bytes(54 + 40), descriptor.seed)
    expected = [value ^ key for value, key in zip(received[:54], keystream)]
    assert byte_values(result.outputs)[:54] == expected
    assert byte_values(result.outputs)[54:] == sent.messages[1]


def test_output_order_matches_rs_unit():
    for tag, codeword in (("order0", 0), ("order1", 1)):
        descriptor, sent, words = make_block(tag, 1, 16, 128, [70, 56], shape=make_cases.jam_codeword(codeword, 300.0))
        samples = sample_matrix(descriptor, words)
        result = decode_block(descriptor, samples, IliamnaFec().control, keep_trace=True)
        unit = rs.RsBlock(descriptor.lengths, descriptor.t, descriptor.seed, 0, 1)
        expected = []
        for pass_number, bits in enumerate(result.bits, start=1):
            received = received_codewords(descriptor, bits)
            for message, word in unit.run_pass(pass_number, pass_number == descriptor.pass_limit,
                                               [values for values, _ in received],
                                               [reliabilities for _, reliabilities in received]):
                expected.extend(("byte", value, index == len(message) - 1) for index, value in enumerate(message))
                expected.append(("status", word))
        assert result.outputs == expected, tag


def test_fixed_passes():
    descriptor, sent, words = make_block("fixed", 1, 8, 64, [31])
    model = IliamnaFec(0x0069)
    outputs = model.run_block(descriptor.words(), words)
    assert model.results[-1].passes == 3
    assert [status["pass"] for status in statuses(outputs)] == [1]
    model = IliamnaFec()
    model.run_block(descriptor.words(), words)
    assert model.results[-1].passes == 1


# FRAMING

def framing_outputs(runs):
    """Feed (descriptor words, sample words) runs; return every status word."""
    model = IliamnaFec()
    for descriptor_words, sample_words in runs:
        model.run_block(descriptor_words, sample_words)
    return statuses(model.outputs), model


def with_last(word, last):
    i, q, carrier, _ = split_sample(word)
    return sample_word(i, q, carrier, last)


def test_framing_rules():
    descriptor, sent, words = make_block("framing", 1, 8, 64, [31])
    good = (descriptor.words(), words)
    invalid = Descriptor(**{**descriptor.__dict__, "pass_limit": 0})
    short = words[:100]
    short[-1] = with_last(short[-1], True)
    long = list(words)
    long[-1] = with_last(long[-1], False)
    long += [sample_word(0, 0, 0, False), sample_word(0, 0, 1, True)]
    mismatch = list(words)
    i, q, carrier, last = split_sample(mismatch[9])
    mismatch[9] = sample_word(i, q, 0, last)

    runs = [good, (invalid.words(), words), good, (descriptor.words(), short), good,
            (descriptor.words(), long), good, ([], words), good, (descriptor.words(), mismatch), good]
    found, model = framing_outputs(runs)
    kinds = [(status["kind"], status["reason"] if status["kind"] == 1 else status["failed"]) for status in found]
    assert kinds == [(0, 0), (1, 1), (0, 0), (1, 2), (0, 0), (1, 3), (0, 0), (1, 5), (0, 0), (1, 4), (0, 0)]
    assert [status["block"] for status in found] == list(range(11))
    assert byte_values(model.outputs) == sent.messages[0] * 6


def test_run_without_count():
    descriptor, sent, words = make_block("nocount", 1, 8, 64, [31])
    empty = Descriptor(**{**descriptor.__dict__, "carriers": 0, "estimates": []})
    found, model = framing_outputs([(empty.words(), words), (descriptor.words(), words)])
    assert [status["kind"] for status in found] == [1, 0]
    assert found[0]["reason"] == 1
    assert byte_values(model.outputs) == sent.messages[0]


def test_descriptor_checks():
    descriptor, _, words = make_block("checks", 1, 8, 64, [31])
    changes = [{"modulation": 0}, {"pass_limit": 0}, {"carriers": 73}, {"symbols": 0}, {"seed": 0},
               {"length0": 16}, {"length1": 16}, {"length1": 17}, {"carriers": 72, "symbols": 29}]
    for change in changes:
        assert not Descriptor(**{**descriptor.__dict__, **change}).valid(), change
    assert descriptor.valid()
    assert Descriptor(**{**descriptor.__dict__, "rs_code": 1, "length0": 9}).valid()
    assert not Descriptor(**{**descriptor.__dict__, "rs_code": 1, "length0": 8}).valid()


def test_header_restarts_descriptor():
    descriptor, sent, words = make_block("restart", 1, 8, 64, [31])
    full = descriptor.words()
    stray_estimates = full[2:4]
    partial = full[:5]
    with_stray_b = full[:5] + [full[1] ^ 0x7F] + full[5:]
    found, model = framing_outputs([(stray_estimates + partial + with_stray_b, words)])
    assert [status["kind"] for status in found] == [0]
    assert byte_values(model.outputs) == sent.messages[0]

    no_b = full[:1] + full[2:]
    found, model = framing_outputs([(no_b, words)])
    assert [(status["kind"], status["reason"]) for status in found] == [(1, 5)]


def test_core_reset():
    descriptor, sent, words = make_block("reset", 1, 8, 64, [31])
    model = IliamnaFec()
    model.run_block(descriptor.words(), words)
    model.run_block(descriptor.words()[:7], [])
    model.core_reset()
    run = words[:200]
    run[-1] = with_last(run[-1], True)
    model.run_block(descriptor.words()[2:], run)
    model.run_block(descriptor.words(), words)
    found = statuses(model.outputs)
    assert [(status["kind"], status["block"]) for status in found] == [(0, 0), (2, 0), (1, 0), (0, 1)]
    assert found[2]["reason"] == 5
    assert model.outputs[len(sent.messages[0]) + 1] == ("status", 0x8000)


def test_descriptor_waits_for_its_run():
    descriptor, _, words = make_block("pending", 1, 8, 64, [31])
    model = IliamnaFec()
    for word in descriptor.words():
        model.descriptor_word(word)
    try:
        model.descriptor_word(descriptor.words()[0])
    except RuntimeError:
        return
    raise AssertionError("a second descriptor was taken while one waits")


# COMMITTED CASES

def test_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        for name in make_cases.CASES:
            _, errors = make_cases.run_case(name, folder)
            assert not errors, errors
        written = sorted(os.path.relpath(os.path.join(root, name), folder)
                         for root, _, names in os.walk(folder) for name in names)
        committed = sorted(os.path.relpath(os.path.join(root, name), make_cases.CASES_FOLDER)
                           for case in make_cases.CASES
                           for root, _, names in os.walk(os.path.join(make_cases.CASES_FOLDER, case))
                           for name in names)
        assert written == committed, "case files differ from the generator's"
        for path in written:
            with open(os.path.join(folder, path)) as fresh, open(os.path.join(make_cases.CASES_FOLDER, path)) as old:
                assert fresh.read() == old.read(), f"{path} is stale: run python3 -m model.make_cases"


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
