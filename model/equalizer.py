from model import interleaver

COEF_SHIFT = 8
SCALE_SHIFT = 6
EQUALIZED_LIMIT = 2047
LLR_LIMIT = 31


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, limit):
    return max(-limit, min(limit, value))


def split_estimate(word):
    coef_re = signed(word, 12)
    coef_im = signed(word >> 12, 12)
    llr_scale = (word >> 24) & 0x7F
    return coef_re, coef_im, llr_scale


def equalize_point(i, q, coef_re, coef_im):
    y_re = (i * coef_re - q * coef_im) >> COEF_SHIFT
    y_im = (i * coef_im + q * coef_re) >> COEF_SHIFT
    return saturate(y_re, EQUALIZED_LIMIT), saturate(y_im, EQUALIZED_LIMIT)


def metric(y_re, y_im, bit):
    if bit == 0:
        return y_re
    if bit == 1:
        return y_im
    return abs(y_im) - abs(y_re)


def bit_llr(i, q, word, bit):
    coef_re, coef_im, llr_scale = split_estimate(word)
    y_re, y_im = equalize_point(i, q, coef_re, coef_im)
    return saturate((metric(y_re, y_im, bit) * llr_scale) >> SCALE_SHIFT, LLR_LIMIT)


def walk(carriers, symbols, modulation, count):
    """Yield (carrier, symbol, bit) for coded bits 0 .. count - 1 with the RTL's modular counters."""
    columns = symbols * modulation
    step = 3 % columns
    step_symbol, step_bit = divmod(step, modulation)
    five = 5 % carriers
    step_row = (5 * step) % carriers
    wrap_row = (5 * columns) % carriers

    row = 0
    column_symbol, column_bit, column_row = 0, 0, 0
    shifted_symbol, shifted_bit, shifted_row = 0, 0, 0
    for _ in range(count):
        carrier = row + shifted_row
        if carrier >= carriers:
            carrier -= carriers
        yield carrier, shifted_symbol, shifted_bit

        if row == carriers - 1:
            row = 0
            column_bit += 1
            if column_bit == modulation:
                column_bit = 0
                column_symbol += 1
            column_row += five
            if column_row >= carriers:
                column_row -= carriers
            shifted_symbol, shifted_bit, shifted_row = column_symbol, column_bit, column_row
        else:
            row += 1
            bit_sum = shifted_bit + step_bit
            carry = bit_sum >= modulation
            shifted_bit = bit_sum - modulation if carry else bit_sum
            shifted_symbol += step_symbol + carry
            shifted_row += step_row
            if shifted_row >= carriers:
                shifted_row -= carriers
            if shifted_symbol >= symbols:
                shifted_symbol -= symbols
                shifted_row -= wrap_row
                if shifted_row < 0:
                    shifted_row += carriers


def equalize(samples, estimates, carriers, symbols, modulation):
    """Return the (llr0, llr1) pair of every trellis step of one pass."""
    steps = carriers * symbols * modulation // 2
    llrs = []
    for k in range(2 * steps):
        carrier, symbol, bit = interleaver.forward(k, carriers, symbols, modulation)
        i, q = samples[carrier][symbol]
        llrs.append(bit_llr(i, q, estimates[carrier], bit))
    return list(zip(llrs[0::2], llrs[1::2]))


def self_test():
    cases = [(c, s, m) for c in (1, 2, 3, 4, 5, 6, 13, 71, 72) for s in (1, 2, 3, 4, 5, 28) for m in (1, 2, 3)]
    cases += [(1, 2048, 3), (1, 16, 1), (72, 28, 3), (3, 682, 3)]
    for carriers, symbols, modulation in cases:
        size = carriers * symbols * modulation
        expected = [interleaver.forward(k, carriers, symbols, modulation) for k in range(size)]
        assert list(walk(carriers, symbols, modulation, size)) == expected, (carriers, symbols, modulation)
    assert bit_llr(127, 0, (64 << 24) | 256, 0) == 31
    assert bit_llr(-128, -128, (127 << 24) | (2047 << 12) | 2047, 1) == -31
    return len(cases)


if __name__ == "__main__":
    count = self_test()
    print(f"equalizer: walk matches the interleaver on {count} geometries")
