def forward(k, carriers, symbols, modulation):
    """Return (carrier, symbol, bit) of coded bit k."""
    columns = symbols * modulation
    row = k % carriers
    column = k // carriers
    shifted_column = (column + 3 * row) % columns
    shifted_row = (row + 5 * shifted_column) % carriers
    return shifted_row, shifted_column // modulation, shifted_column % modulation


def inverse(carrier, symbol, bit, carriers, symbols, modulation):
    """Return the coded bit k found at bit `bit` of (carrier, symbol)."""
    columns = symbols * modulation
    shifted_column = symbol * modulation + bit
    row = (carrier - 5 * shifted_column) % carriers
    column = (shifted_column - 3 * row) % columns
    return column * carriers + row


def self_test():
    cases = [(c, s, m) for c in (1, 2, 3, 5, 7, 16, 71, 72) for s in (1, 2, 3, 4, 9, 28) for m in (1, 2, 3)]
    cases += [(1, 2048, 3), (72, 28, 3), (64, 32, 2), (2, 1024, 1)]
    for carriers, symbols, modulation in cases:
        size = carriers * symbols * modulation
        seen = set()
        for k in range(size):
            place = forward(k, carriers, symbols, modulation)
            carrier, symbol, bit = place
            assert 0 <= carrier < carriers and 0 <= symbol < symbols and 0 <= bit < modulation
            assert inverse(carrier, symbol, bit, carriers, symbols, modulation) == k
            seen.add(place)
        assert len(seen) == size
    return len(cases)


if __name__ == "__main__":
    count = self_test()
    print(f"interleaver: {count} geometries bijective and inverse")
