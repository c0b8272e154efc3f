import argparse
import os
from dataclasses import dataclass, field

from model import convolutional
from model import equalizer
from model import reestimator
from model import rs
from model import scrambler
from model import sova

DEFAULT_CONTROL = 0x0049
MAX_CARRIERS = 72
MAX_CELLS = 2048

KIND_CODEWORD = 0
KIND_DROPPED = 1
KIND_ABORT = 2

REASON_INVALID = 1
REASON_SHORT = 2
REASON_LONG = 3
REASON_CARRIER = 4
REASON_NO_DESCRIPTOR = 5


# CONTROL REGISTER

@dataclass
class Control:
    threshold: int = 1
    diff_shift: int = 2
    fixed_passes: int = 0
    gate_enable: int = 1

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, (word >> 2) & 7, (word >> 5) & 1, (word >> 6) & 1)


# DESCRIPTOR WORDS

@dataclass
class Descriptor:
    modulation: int
    carriers: int
    symbols: int
    rs_code: int
    pass_limit: int
    length0: int
    length1: int
    seed: int
    estimates: list = field(default_factory=list)

    @property
    def t(self):
        return 8 if self.rs_code == 0 else 4

    @property
    def cells(self):
        return self.carriers * self.symbols

    @property
    def steps(self):
        return self.carriers * self.symbols * self.modulation // 2

    @property
    def lengths(self):
        return [self.length0] + ([self.length1] if self.length1 else [])

    @property
    def message_lengths(self):
        return [length - 2 * self.t for length in self.lengths]

    def header_a(self):
        return ((1 << 31) | (self.modulation & 3) | ((self.carriers & 0x7F) << 2)
                | ((self.symbols & 0xFFF) << 9) | ((self.rs_code & 1) << 21) | ((self.pass_limit & 3) << 22))

    def header_b(self):
        return (3 << 30) | (self.length0 & 0xFF) | ((self.length1 & 0xFF) << 8) | ((self.seed & 0x7F) << 16)

    def words(self):
        return [self.header_a(), self.header_b()] + [word & 0x7FFFFFFF for word in self.estimates]

    def valid(self):
        t = self.t
        if self.modulation == 0 or self.pass_limit == 0:
            return False
        if not 1 <= self.carriers <= MAX_CARRIERS or self.symbols == 0 or self.cells > MAX_CELLS:
            return False
        if self.seed == 0:
            return False
        if not 2 * t + 1 <= self.length0 <= 255:
            return False
        if self.length1 != 0 and not 2 * t + 1 <= self.length1 <= 255:
            return False
        return 8 * (self.length0 + self.length1) + 6 <= self.steps


def estimate_word(coef_re, coef_im, llr_scale):
    return (coef_re & 0xFFF) | ((coef_im & 0xFFF) << 12) | ((llr_scale & 0x7F) << 24)


def split_header_a(word, descriptor):
    descriptor.modulation = word & 3
    descriptor.carriers = (word >> 2) & 0x7F
    descriptor.symbols = (word >> 9) & 0xFFF
    descriptor.rs_code = (word >> 21) & 1
    descriptor.pass_limit = (word >> 22) & 3


def split_header_b(word, descriptor):
    descriptor.length0 = word & 0xFF
    descriptor.length1 = (word >> 8) & 0xFF
    descriptor.seed = (word >> 16) & 0x7F


# SAMPLE WORDS

def sample_word(i, q, carrier, last):
    return (i & 0xFF) | ((q & 0xFF) << 8) | ((carrier & 0x7F) << 16) | ((1 if last else 0) << 23)


def split_sample(word):
    i = word & 0xFF
    q = (word >> 8) & 0xFF
    i = i - 256 if i & 0x80 else i
    q = q - 256 if q & 0x80 else q
    return i, q, (word >> 16) & 0x7F, (word >> 23) & 1


# STATUS WORDS

def codeword_status(block, final, fallback, corrected, pass_number, failed):
    return ((KIND_CODEWORD << 14) | ((block & 15) << 10) | ((1 if final else 0) << 9)
            | ((1 if fallback else 0) << 8) | ((corrected & 31) << 3) | ((pass_number & 3) << 1) | (1 if failed else 0))


def dropped_status(block, reason):
    return (KIND_DROPPED << 14) | ((block & 15) << 10) | (reason & 15)


def abort_status():
    return KIND_ABORT << 14


def split_status(word):
    return {
        "kind": word >> 14,
        "block": (word >> 10) & 15,
        "final": (word >> 9) & 1,
        "fallback": (word >> 8) & 1,
        "corrected": (word >> 3) & 31,
        "pass": (word >> 1) & 3,
        "failed": word & 1,
        "reason": word & 15,
    }


# BLOCK DECODE

@dataclass
class CodewordResult:
    decoded: bool = False
    data: list = None
    corrected: int = 0
    fallback: bool = False
    decoded_pass: int = 0


@dataclass
class BlockResult:
    outputs: list
    passes: int
    codewords: list
    estimates: list
    llrs: list = field(default_factory=list)
    bits: list = field(default_factory=list)


def sample_matrix(descriptor, sample_words):
    """samples[carrier][symbol] from words in arrival (symbol-major) order."""
    samples = [[None] * descriptor.symbols for _ in range(descriptor.carriers)]
    for index, word in enumerate(sample_words):
        symbol, carrier = divmod(index, descriptor.carriers)
        i, q, _, _ = split_sample(word)
        samples[carrier][symbol] = (i, q)
    return samples


def received_codewords(descriptor, bits):
    codewords = []
    start = 0
    for length in descriptor.lengths:
        chunk = bits[8 * start:8 * (start + length)]
        values = convolutional.bits_to_bytes([bit for bit, _ in chunk])
        reliabilities = [min(reliability for _, reliability in chunk[8 * n:8 * n + 8]) for n in range(length)]
        codewords.append((values, reliabilities))
        start += length
    return codewords


def decode_block(descriptor, samples, control, block_number=0, keep_trace=False):
    """Decode one good block; return its byte and status outputs in port order."""
    carriers, symbols, modulation = descriptor.carriers, descriptor.symbols, descriptor.modulation
    t = descriptor.t
    count = len(descriptor.lengths)
    keystream = scrambler.scramble(bytes(sum(descriptor.message_lengths)), descriptor.seed)
    message_starts = [sum(descriptor.message_lengths[:n]) for n in range(count)]

    estimates = list(descriptor.estimates)
    results = [CodewordResult() for _ in range(count)]
    outputs = []
    next_output = 0
    trace_llrs = []
    trace_bits = []
    trace_estimates = [list(estimates)]
    passes = 0

    for pass_number in range(1, descriptor.pass_limit + 1):
        passes = pass_number
        last_pass = pass_number == descriptor.pass_limit

        # PASS BODY
        llrs = equalizer.equalize(samples, estimates, carriers, symbols, modulation)
        bits = sova.sova_decode(llrs, control.diff_shift)
        if keep_trace:
            trace_llrs.append(llrs)
            trace_bits.append(bits)
        received = received_codewords(descriptor, bits)
        block_bytes = []
        for n, (values, reliabilities) in enumerate(received):
            result = results[n]
            if not result.decoded:
                ok, corrected, corrected_count, fallback = rs.rs_decode(values, reliabilities, t, control.threshold)
                result.fallback = bool(fallback)
                if ok:
                    result.decoded = True
                    result.data = list(corrected)
                    result.corrected = corrected_count
                    result.decoded_pass = pass_number
            block_bytes.extend(result.data if result.decoded else values)

        # OUTPUT ORDER
        while next_output < count:
            result = results[next_output]
            if not result.decoded and not last_pass:
                break
            data = result.data if result.decoded else received[next_output][0]
            start = message_starts[next_output]
            length = descriptor.message_lengths[next_output]
            for index in range(length):
                value = data[index] ^ keystream[start + index]
                outputs.append(("byte", value, index == length - 1))
            outputs.append(("status", codeword_status(
                block_number, next_output == count - 1, result.fallback,
                result.corrected if result.decoded else 0, pass_number, not result.decoded)))
            next_output += 1

        if last_pass or (next_output == count and not control.fixed_passes):
            break

        # RE-ESTIMATION
        failed = [not result.decoded for result in results]
        coded = reestimator.reencode(block_bytes, carriers, symbols, modulation)
        estimates = reestimator.reestimate(samples, coded, carriers, symbols, modulation,
                                           descriptor.length0, descriptor.length1, failed, estimates)
        trace_estimates.append(list(estimates))

    return BlockResult(outputs, passes, results, trace_estimates, trace_llrs, trace_bits)


# FRAMING

class IliamnaFec:
    """Port-level model: descriptor and sample words in, bytes and status words out."""

    def __init__(self, control=DEFAULT_CONTROL, keep_trace=False):
        self.control = Control.from_word(control)
        self.keep_trace = keep_trace
        self.outputs = []
        self.results = []
        self.block_number = 0
        self.partial = None
        self.expected_estimates = 0
        self.pending = None
        self.run = None
        self.run_words = []
        self.run_mismatch = False
        self.discarding = False
        self.discard_reason = None

    def core_reset(self):
        """Core reset once every earlier output is taken: framing state is lost and an abort word leads."""
        self.block_number = 0
        self.partial = None
        self.expected_estimates = 0
        self.pending = None
        self.run = None
        self.run_words = []
        self.run_mismatch = False
        self.discarding = False
        self.discard_reason = None
        self.outputs.append(("status", abort_status()))

    # DESCRIPTOR PORT
    def descriptor_word(self, word):
        if self.pending is not None:
            raise RuntimeError("descriptor word offered while a complete descriptor waits")
        if word >> 30 == 2:
            self.partial = Descriptor(0, 0, 0, 0, 0, 0, 0, 0)
            split_header_a(word, self.partial)
            self.expected_estimates = None
            return
        if word >> 30 == 3:
            if self.partial is not None and self.expected_estimates is None:
                split_header_b(word, self.partial)
                self.expected_estimates = self.partial.carriers
                self._complete_if_done()
            return
        if self.partial is not None and self.expected_estimates:
            self.partial.estimates.append(word & 0x7FFFFFFF)
            self.expected_estimates -= 1
            self._complete_if_done()
        elif self.partial is not None and self.expected_estimates is None:
            self.partial = None

    def _complete_if_done(self):
        if self.expected_estimates == 0:
            self.pending = self.partial
            self.partial = None

    # SAMPLE PORT
    def sample_word(self, word):
        _, _, carrier, last = split_sample(word)

        if self.discarding:
            if last:
                self.discarding = False
                if self.discard_reason is not None:
                    self._drop(self.discard_reason)
            return

        if self.run is None:
            if self.pending is None:
                if last:
                    self._drop(REASON_NO_DESCRIPTOR)
                else:
                    self.discarding = True
                    self.discard_reason = REASON_NO_DESCRIPTOR
                return
            self.run = self.pending
            self.pending = None
            self.run_words = []
            self.run_mismatch = False

        descriptor = self.run
        position = len(self.run_words)
        count = descriptor.cells
        if carrier != position % max(descriptor.carriers, 1):
            self.run_mismatch = True
        self.run_words.append(word)
        closed_by_count = count > 0 and len(self.run_words) >= count
        if not (closed_by_count or last):
            return

        # Where several rules apply to one run, the lowest reason code is reported.
        self.run = None
        if not descriptor.valid():
            reason = REASON_INVALID
        elif not closed_by_count:
            reason = REASON_SHORT
        elif not last:
            reason = REASON_LONG
        elif self.run_mismatch:
            reason = REASON_CARRIER
        else:
            reason = None

        if reason is None:
            self._decode(descriptor, self.run_words)
        elif closed_by_count and not last:
            self._drop(reason)
            self.discarding = True
            self.discard_reason = None
        else:
            self._drop(reason)

    def _drop(self, reason):
        self.outputs.append(("status", dropped_status(self.block_number, reason)))
        self.results.append(None)
        self.block_number = (self.block_number + 1) % 16

    def _decode(self, descriptor, words):
        samples = sample_matrix(descriptor, words)
        result = decode_block(descriptor, samples, self.control, self.block_number, self.keep_trace)
        self.outputs.extend(result.outputs)
        self.results.append(result)
        self.block_number = (self.block_number + 1) % 16

    def run_block(self, descriptor_words, sample_words):
        """Feed one block's words, descriptor first; return the outputs it produced."""
        start = len(self.outputs)
        for word in descriptor_words:
            self.descriptor_word(word)
        for word in sample_words:
            self.sample_word(word)
        return self.outputs[start:]


# CASE REPLAY

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Replay a case folder through the model and print each pass.")
    parser.add_argument("case", help="folder holding block00, block01 and so on")
    parser.add_argument("--control", type=lambda text: int(text, 0), default=DEFAULT_CONTROL)
    arguments = parser.parse_args()

    model = IliamnaFec(arguments.control, keep_trace=True)
    blocks = sorted(name for name in os.listdir(arguments.case) if name.startswith("block"))
    for name in blocks:
        folder = os.path.join(arguments.case, name)
        outputs = model.run_block(read_hex(os.path.join(folder, "descriptor.hex")),
                                  read_hex(os.path.join(folder, "samples.hex")))
        result = model.results[-1]
        words = " ".join(f"{output[1]:04x}" for output in outputs if output[0] == "status")
        print(f"{name}: status {words}")
        if result is None:
            continue
        for pass_number, estimates in enumerate(result.estimates, start=1):
            print(f"  estimates for pass {pass_number}: {' '.join(f'{word:08x}' for word in estimates)}")
        for index, codeword in enumerate(result.codewords):
            print(f"  codeword {index}: decoded {codeword.decoded} in pass {codeword.decoded_pass}, "
                  f"corrected {codeword.corrected}, fallback {codeword.fallback}")


if __name__ == "__main__":
    main()
