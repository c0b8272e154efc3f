"""Reed-Solomon errors-and-erasures decoder, bit-exact with rs_decoder."""

from model.scrambler import scramble

PRIMITIVE = 0x11D
LOCATOR_SIZE = 17  # coefficients 0 to 16 of the locator registers
EVALUATOR_SIZE = 16


# GF(2^8)

def _tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= PRIMITIVE
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


GF_EXP, GF_LOG = _tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_power(exponent):
    return GF_EXP[exponent % 255]


def gf_inverse(a):
    """a^254, so 0 maps to 0 as in the hardware."""
    if a == 0:
        return 0
    return GF_EXP[255 - GF_LOG[a]]


# ENCODER

def generator_polynomial(t):
    """Coefficients of g(x), highest power first."""
    polynomial = [1]
    for power in range(1, 2 * t + 1):
        root = gf_power(power)
        product = polynomial + [0]
        for index, coefficient in enumerate(polynomial):
            product[index + 1] ^= gf_multiply(coefficient, root)
        polynomial = product
    return polynomial


def rs_encode(message, t):
    """Systematic codeword: the message followed by 2t parity bytes."""
    generator = generator_polynomial(t)
    remainder = [0] * (2 * t)
    for value in message:
        feedback = value ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(2 * t):
                remainder[index] ^= gf_multiply(feedback, generator[index + 1])
    return bytes(message) + bytes(remainder)


# DECODER

def syndromes(received, t):
    """S_1 .. S_2t by Horner's rule, byte 0 first."""
    values = [0] * (2 * t)
    for byte in received:
        for j in range(2 * t):
            values[j] = gf_multiply(values[j], gf_power(j + 1)) ^ byte
    return values


def erasure_positions(reliabilities, t, threshold):
    """Positions to erase and the fallback flag.

    At most 2t - 1 weak bytes are erased, so that a check byte is left to detect a further error. With 2t or
    more weak bytes the codeword falls back to errors only.
    """
    weak = [i for i, reliability in enumerate(reliabilities) if reliability < threshold]
    fallback = len(weak) >= 2 * t
    return (weak if not fallback else []), fallback


def key_equation(syndrome, erasures, n, t):
    """Inversionless Berlekamp-Massey with erasures, in 17-entry registers.

    Returns the scaled locator, the evaluator and the register L.
    """
    count = len(erasures)
    locator = [1] + [0] * (LOCATOR_SIZE - 1)
    for position in erasures:
        x = gf_power(n - 1 - position)
        for j in range(LOCATOR_SIZE - 1, 0, -1):
            locator[j] ^= gf_multiply(x, locator[j - 1])
    auxiliary = list(locator)
    length = count
    gamma = 1

    def window(r, j):
        index = r - j
        return syndrome[index - 1] if 1 <= index <= 2 * t else 0

    for r in range(count + 1, 2 * t + 1):
        delta = 0
        for j in range(LOCATOR_SIZE):
            delta ^= gf_multiply(locator[j], window(r, j))
        update = [0] + [gf_multiply(delta, auxiliary[j - 1]) for j in range(1, LOCATOR_SIZE)]
        new_locator = [gf_multiply(gamma, locator[j]) ^ update[j] for j in range(LOCATOR_SIZE)]
        if delta != 0 and 2 * length <= r - 1 + count:
            auxiliary = list(locator)
            length = r - length + count
            gamma = delta
        else:
            auxiliary = [0] + auxiliary[:-1]
        locator = new_locator

    evaluator = [0] * EVALUATOR_SIZE
    for i in range(2 * t):
        value = 0
        for j in range(LOCATOR_SIZE):
            value ^= gf_multiply(locator[j], window(i + 1, j))
        evaluator[i] = value
    return locator, evaluator, length


def chien_forney(locator, evaluator, n):
    """Roots in the codeword's positions and the nonzero error values, last byte first."""
    roots = 0
    corrections = []
    for p in range(n):
        total = 0
        odd = 0
        for j in range(LOCATOR_SIZE):
            term = gf_multiply(locator[j], gf_power(-j * p))
            total ^= term
            if j & 1:
                odd ^= term
        weighted = 0
        for i in range(EVALUATOR_SIZE):
            weighted ^= gf_multiply(evaluator[i], gf_power(-(i + 1) * p))
        if total == 0:
            roots += 1
            value = gf_multiply(weighted, gf_inverse(odd))
            if value != 0:
                corrections.append((n - 1 - p, value))
    return roots, corrections


def decode_with_erasures(received, erasures, t):
    """Errors-and-erasures decode with the given erasure positions.

    Returns (ok, corrected_bytes, corrected_count). A failed codeword keeps
    its received bytes and reports a count of 0.
    """
    received = bytes(received)
    n = len(received)
    syndrome = syndromes(received, t)
    if not any(syndrome):
        return True, received, 0
    locator, evaluator, length = key_equation(syndrome, erasures, n, t)
    roots, corrections = chien_forney(locator, evaluator, n)
    if roots != length or 2 * length > 2 * t + len(erasures):
        return False, received, 0
    corrected = bytearray(received)
    for position, value in corrections:
        corrected[position] ^= value
    return True, bytes(corrected), len(corrections)


def rs_decode(received, reliabilities, t, threshold):
    """Decode one codeword as the RTL does.

    Returns (ok, corrected_bytes, corrected_count, fallback).
    """
    erasures, fallback = erasure_positions(reliabilities, t, threshold)
    ok, corrected, count = decode_with_erasures(received, erasures, t)
    return ok, corrected, count, fallback


# UNIT BEHAVIOUR OVER A BLOCK

def status_word(block_number, final, fallback, corrected, pass_number, failed):
    return ((block_number & 0xF) << 10) | (int(final) << 9) | (int(fallback) << 8) \
        | ((corrected & 0x1F) << 3) | ((pass_number & 0x3) << 1) | int(failed)


class RsBlock:
    """Kept codewords, output order and descrambling of rs_decoder over the passes of one block."""

    def __init__(self, lengths, t, seed, block_number, threshold):
        self.lengths = [length for length in lengths if length]
        self.t = t
        self.seed = seed
        self.block_number = block_number
        self.threshold = threshold
        count = len(self.lengths)
        self.kept = [False] * count
        self.buffer = [bytes(length) for length in self.lengths]
        self.corrected = [0] * count
        self.fallback = [False] * count
        self.next_output = 0
        self.stream_offset = [sum(length - 2 * t for length in self.lengths[:k]) for k in range(count)]

    @property
    def complete(self):
        return self.next_output == len(self.lengths)

    def codeword_failed(self):
        return sum(1 << k for k in range(len(self.lengths)) if not self.kept[k])

    def run_pass(self, pass_number, last_pass, received, reliabilities):
        """received[k], reliabilities[k] for every codeword; returns [(message bytes, status word)]."""
        failed = [False] * len(self.lengths)
        for k in range(len(self.lengths)):
            if self.kept[k]:
                continue
            ok, corrected, count, fallback = rs_decode(received[k], reliabilities[k], self.t, self.threshold)
            self.buffer[k] = corrected
            self.fallback[k] = fallback
            if ok:
                self.kept[k] = True
                self.corrected[k] = count
            else:
                failed[k] = True
        outputs = []
        while self.next_output < len(self.lengths):
            k = self.next_output
            if not (self.kept[k] or (last_pass and failed[k])):
                break
            message = self.buffer[k][:self.lengths[k] - 2 * self.t]
            offset = self.stream_offset[k]
            key = scramble(bytes(offset + len(message)), self.seed)[offset:]
            plain = bytes(a ^ b for a, b in zip(message, key))
            word = status_word(self.block_number, k == len(self.lengths) - 1, self.fallback[k],
                               self.corrected[k] if self.kept[k] else 0, pass_number, not self.kept[k])
            outputs.append((plain, word))
            self.next_output += 1
        return outputs
