"""Re-encoder and channel re-estimator, bit-exact with the RTL."""

import cmath
import math
import random

from model import convolutional
from model import interleaver
from model import mapping

# POINT ENERGY BY MODULATION
POINT_ENERGY = {1: 4096, 2: 4050, 3: 4057}

COEF_LIMIT = 2047
SCALE_LIMIT = 127


def block_steps(carriers, symbols, modulation):
    return carriers * symbols * modulation // 2


def reencode(block_bytes, carriers, symbols, modulation):
    """Coded bits 0 .. 2N - 1 of the corrected block."""
    steps = block_steps(carriers, symbols, modulation)
    bits = convolutional.bytes_to_bits(block_bytes)
    bits += [0] * (steps - len(bits))
    return convolutional.encode(bits[:steps])


def coded_words(coded_bits):
    """Coded words as written into SURV, DIFF0 and DIFF1, up to the word of position 2N."""
    count = len(coded_bits) // 32 + 1
    words = []
    for index in range(count):
        value = 0
        for position in range(32):
            k = 32 * index + position
            if k < len(coded_bits) and coded_bits[k]:
                value |= 1 << position
        words.append(value)
    return words


def failed_flags(failed):
    if isinstance(failed, int):
        return [bool(failed & 1), bool(failed & 2)]
    flags = [bool(value) for value in failed]
    return (flags + [False, False])[:2]


def skipped_steps(length0, length1, failed):
    """Half-open trellis step ranges whose points are not used."""
    flags = failed_flags(failed)
    ranges = []
    if flags[0]:
        ranges.append((0, 8 * length0 + 6))
    if flags[1] and length1:
        ranges.append((8 * length0, 8 * (length0 + length1) + 6))
    return ranges


def carrier_sums(samples, coded_bits, carriers, symbols, modulation, length0, length1, failed):
    """Per carrier (n, A_re, A_im, E) over the points that are used."""
    ranges = skipped_steps(length0, length1, failed)
    sums = []
    for carrier in range(carriers):
        count = 0
        a_re = 0
        a_im = 0
        energy = 0
        for symbol in range(symbols):
            bits = []
            skip = False
            for bit in range(modulation):
                k = interleaver.inverse(carrier, symbol, bit, carriers, symbols, modulation)
                step = k // 2
                if any(low <= step < high for low, high in ranges):
                    skip = True
                bits.append(coded_bits[k] if k < len(coded_bits) else 0)
            if skip:
                continue
            i, q = samples[carrier][symbol]
            p_re, p_im = mapping.point(bits, modulation)
            count += 1
            a_re += i * p_re + q * p_im
            a_im += q * p_re - i * p_im
            energy += i * i + q * q
        sums.append((count, a_re, a_im, energy))
    return sums


def divide(numerator, denominator, quotient_bits):
    """Restoring division as the RTL runs it; requires numerator < denominator << quotient_bits."""
    assert 0 <= numerator < denominator << quotient_bits
    remainder = numerator >> quotient_bits
    quotient = 0
    for index in range(quotient_bits - 1, -1, -1):
        remainder = (remainder << 1) | ((numerator >> index) & 1)
        bit = remainder >= denominator
        if bit:
            remainder -= denominator
        quotient = (quotient << 1) | bit
    return quotient


def solve(count, a_re, a_im, energy, modulation):
    """Estimate word (coef_re, coef_im, llr_scale) from one carrier's sums, count > 0."""
    negative_re = a_re < 0
    negative_im = a_im < 0
    magnitude_re = abs(a_re)
    magnitude_im = abs(a_im)
    scale_energy = count * POINT_ENERGY[modulation]

    # NORMALIZATION
    span = ((magnitude_re | magnitude_im) << 4) | scale_energy | energy
    shift = max(0, span.bit_length() - 17)
    u = magnitude_re >> shift
    v = magnitude_im >> shift
    d = scale_energy >> shift
    e = energy >> shift

    # PRODUCTS
    power = u * u + v * v
    numerator_re = d * u
    numerator_im = d * v
    noise = e * d - power

    # CORRECTION
    magnitudes = []
    for numerator in (numerator_re, numerator_im):
        if numerator == 0:
            magnitudes.append(0)
        elif numerator >= 8 * power:
            magnitudes.append(COEF_LIMIT)
        else:
            quotient = divide(numerator << 9, power, 12)
            magnitudes.append(min((quotient + 1) >> 1, COEF_LIMIT))
    coef_re = -magnitudes[0] if negative_re else magnitudes[0]
    coef_im = magnitudes[1] if negative_im else -magnitudes[1]

    # LLR SCALE
    if power == 0:
        scale = 1
    elif noise <= 0 or 6 * power >= noise << 8:
        scale = SCALE_LIMIT
    else:
        quotient = divide(6 * power, noise, 8)
        scale = max(1, min((quotient + 1) >> 1, SCALE_LIMIT))

    return (coef_re & 0xFFF) | ((coef_im & 0xFFF) << 12) | (scale << 24)


def reestimate_writes(samples, coded_bits, carriers, symbols, modulation, length0, length1, failed):
    """EQ writes in order, as (carrier, word), for carriers with at least one point."""
    writes = []
    sums = carrier_sums(samples, coded_bits, carriers, symbols, modulation, length0, length1, failed)
    for carrier, (count, a_re, a_im, energy) in enumerate(sums):
        if count:
            writes.append((carrier, solve(count, a_re, a_im, energy, modulation)))
    return writes


def reestimate(samples, coded_bits, carriers, symbols, modulation, length0, length1, failed, old_estimates):
    """New estimate words; a carrier without a usable point keeps its old word."""
    estimates = list(old_estimates)
    for carrier, word in reestimate_writes(samples, coded_bits, carriers, symbols, modulation,
                                           length0, length1, failed):
        estimates[carrier] = word
    return estimates


def split_word(word):
    def signed(value):
        return value - 4096 if value & 0x800 else value
    return signed(word & 0xFFF), signed((word >> 12) & 0xFFF), (word >> 24) & 0x7F


# SELF TEST

def _noisy_carrier(gain, sigma, modulation, count, generator):
    samples = []
    bits_list = []
    for _ in range(count):
        bits = [generator.randrange(2) for _ in range(modulation)]
        point = complex(*mapping.point(bits, modulation))
        value = gain * point + complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
        i = max(-128, min(127, round(value.real)))
        q = max(-128, min(127, round(value.imag)))
        samples.append((i, q))
        bits_list.append(bits)
    return samples, bits_list


def _carrier_word(samples, bits_list, modulation):
    count = len(samples)
    a_re = a_im = energy = 0
    for (i, q), bits in zip(samples, bits_list):
        p_re, p_im = mapping.point(bits, modulation)
        a_re += i * p_re + q * p_im
        a_im += q * p_re - i * p_im
        energy += i * i + q * q
    return solve(count, a_re, a_im, energy, modulation)


def self_test():
    generator = random.Random(7)

    # clean channel, known gain and phase
    for modulation in (1, 2, 3):
        for magnitude in (0.5, 0.8, 1.0, 1.3, 1.9):
            for degrees in (-170, -60, 0, 35, 100):
                gain = cmath.rect(magnitude, math.radians(degrees))
                samples, bits_list = _noisy_carrier(gain, 0.0, modulation, 28, generator)
                coef_re, coef_im, _ = split_word(_carrier_word(samples, bits_list, modulation))
                # against the exact quotient of the same sums: fixed-point rounding only
                a_value = sum(complex(i, q) * complex(*mapping.point(bits, modulation)).conjugate()
                              for (i, q), bits in zip(samples, bits_list))
                exact = 256.0 * len(samples) * POINT_ENERGY[modulation] / a_value
                assert abs(coef_re - exact.real) <= 1.0 and abs(coef_im - exact.imag) <= 1.0, \
                    (modulation, gain, coef_re, coef_im, exact)
                # against the channel: sample rounding of at most half a unit on a point of 64 |gain|
                expected = 256.0 / gain
                assert abs(complex(coef_re, coef_im) - expected) <= 1.0 + abs(expected) * 1.5 / (64 * magnitude), \
                    (modulation, gain, coef_re, coef_im, expected)

    # LLR scale falls as noise rises
    for modulation in (1, 2, 3):
        previous = None
        for sigma in (1.0, 4.0, 8.0, 16.0, 32.0):
            total = 0
            for _ in range(8):
                samples, bits_list = _noisy_carrier(cmath.rect(1.0, 0.4), sigma, modulation, 200, generator)
                total += split_word(_carrier_word(samples, bits_list, modulation))[2]
            if previous is not None:
                assert total <= previous, (modulation, sigma, total, previous)
            previous = total
        assert previous < 8 * 20

    # the scale is three times Es/N0
    samples, bits_list = _noisy_carrier(1.0, 16.0, 3, 2000 // 2, generator)
    scale = split_word(_carrier_word(samples, bits_list, 3))[2]
    snr = 4057 / (2 * 16.0 ** 2)
    assert abs(scale - 3 * snr) <= 0.15 * 3 * snr, (scale, snr)

    # re-encoding matches the convolutional model
    block = [generator.randrange(256) for _ in range(20)]
    coded = reencode(block, 4, 50, 2)
    assert coded == convolutional.encode_block([block], 4, 50, 2)[:len(coded)]
    return True


if __name__ == "__main__":
    self_test()
    print("reestimator model: self test passed")
