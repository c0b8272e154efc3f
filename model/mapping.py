import math

AMPLITUDE = 64

# 8PSK labels (b0, b1, b2) for angles (2n + 1) x 22.5 deg, n = 0 to 7
PSK8_LABELS = ["001", "000", "100", "101", "111", "110", "010", "011"]


def label_value(bits):
    return sum(bit << position for position, bit in enumerate(bits))


def _points(modulation, amplitude):
    table = {}
    if modulation == 1:
        table[0] = (amplitude, 0)
        table[1] = (-amplitude, 0)
    elif modulation == 2:
        side = round(amplitude / math.sqrt(2))
        for label in range(4):
            table[label] = (-side if label & 1 else side, -side if label & 2 else side)
    elif modulation == 3:
        for n, text in enumerate(PSK8_LABELS):
            angle = math.radians((2 * n + 1) * 22.5)
            label = label_value([int(character) for character in text])
            table[label] = (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))
    else:
        raise ValueError("modulation must be 1, 2 or 3")
    return table


POINTS = {modulation: _points(modulation, AMPLITUDE) for modulation in (1, 2, 3)}


def point(bits, modulation):
    return POINTS[modulation][label_value(bits)]


def metrics(re, im, modulation):
    values = [re, im, abs(im) - abs(re)]
    return values[:modulation]


def hard_bits(re, im, modulation):
    return [1 if value < 0 else 0 for value in metrics(re, im, modulation)]
