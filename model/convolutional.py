GENERATOR0 = 0o171
GENERATOR1 = 0o133
MEMORY = 6


def parity(value):
    return bin(value).count("1") & 1


def branch_bits(state, bit):
    register = (bit << MEMORY) | state
    return parity(register & GENERATOR0), parity(register & GENERATOR1)


def next_state(state, bit):
    return ((bit << MEMORY) | state) >> 1


def encode(bits, state=0):
    coded = []
    for bit in bits:
        coded.extend(branch_bits(state, bit))
        state = next_state(state, bit)
    return coded


def bytes_to_bits(data):
    bits = []
    for value in data:
        for position in range(7, -1, -1):
            bits.append((value >> position) & 1)
    return bits


def bits_to_bytes(bits):
    data = []
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        data.append(value)
    return data


def block_steps(carriers, symbols, modulation):
    return carriers * symbols * modulation // 2


def info_bits(codewords, steps):
    bits = bytes_to_bits([value for codeword in codewords for value in codeword])
    if len(bits) + MEMORY > steps:
        raise ValueError("codewords do not fit the block")
    return bits + [0] * (steps - len(bits))


def encode_block(codewords, carriers, symbols, modulation):
    steps = block_steps(carriers, symbols, modulation)
    coded = encode(info_bits(codewords, steps))
    positions = carriers * symbols * modulation
    return coded + [0] * (positions - len(coded))
