"""Block scrambler: the 7-bit LFSR x^7 + x^4 + 1 over message bytes, MSB first."""


def keystream_byte(register):
    """Return (key byte, next register) for one byte of the sequence."""
    key = 0
    for _ in range(8):
        sequence = ((register >> 6) ^ (register >> 3)) & 1
        register = ((register << 1) | sequence) & 0x7F
        key = (key << 1) | sequence
    return key, register


def scramble(data_bytes, seed):
    """Scramble or descramble a byte stream that starts at the seed."""
    register = seed & 0x7F
    out = bytearray()
    for value in data_bytes:
        key, register = keystream_byte(register)
        out.append(value ^ key)
    return bytes(out)
