from dataclasses import dataclass

from model import convolutional
from model import interleaver
from model import mapping
from model import rs
from model import scrambler
from model.iliamna_fec import Descriptor


# BLOCK ENCODER

@dataclass
class TransmittedBlock:
    descriptor: Descriptor
    messages: list
    codewords: list
    coded: list
    points: list


def encode(descriptor, messages):
    """Scramble, RS encode, convolutionally encode, interleave and map one block."""
    carriers, symbols, modulation = descriptor.carriers, descriptor.symbols, descriptor.modulation
    lengths = descriptor.message_lengths
    if [len(message) for message in messages] != lengths:
        raise ValueError("message lengths do not match the descriptor")

    stream = scrambler.scramble(bytes(value for message in messages for value in message), descriptor.seed)
    codewords = []
    start = 0
    for length in lengths:
        codewords.append(list(rs.rs_encode(list(stream[start:start + length]), descriptor.t)))
        start += length

    coded = convolutional.encode_block(codewords, carriers, symbols, modulation)

    points = [[None] * symbols for _ in range(carriers)]
    for carrier in range(carriers):
        for symbol in range(symbols):
            bits = [coded[interleaver.inverse(carrier, symbol, bit, carriers, symbols, modulation)]
                    for bit in range(modulation)]
            points[carrier][symbol] = mapping.point(bits, modulation)
    return TransmittedBlock(descriptor, [list(message) for message in messages], codewords, coded, points)


def random_messages(descriptor, generator):
    return [[generator.randrange(256) for _ in range(length)] for length in descriptor.message_lengths]


def code_ranges(descriptor):
    """Coded bit range [first, end) of each codeword, its tail included."""
    ranges = []
    start = 0
    for length in descriptor.lengths:
        ranges.append((16 * start, 16 * (start + length) + 12))
        start += length
    return ranges
