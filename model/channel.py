import cmath
import math
from dataclasses import dataclass, field

from model import mapping
from model.iliamna_fec import estimate_word, sample_word

SAMPLE_LIMIT = 127
COEF_LIMIT = 2047
SCALE_LIMIT = 127


@dataclass
class Channel:
    snr_db: float = 30.0                # Es/N0 of a carrier at unit gain
    gain_range: tuple = (0.8, 1.2)
    phase_range: tuple = (-180.0, 180.0)
    interference: dict = field(default_factory=dict)   # carrier: tone amplitude
    burst_symbols: tuple = ()
    burst_sigma: float = 0.0
    cell_sigma: dict = field(default_factory=dict)     # (carrier, symbol): extra noise sigma
    cell_fade: dict = field(default_factory=dict)      # (carrier, symbol): gain factor
    gain_error: float = 0.05            # initial estimate, relative gain error bound
    phase_error: float = 5.0            # initial estimate, phase error bound in degrees


@dataclass
class Reception:
    samples: list
    gains: list
    sigma: float
    estimates: list


def noise_sigma(snr_db):
    symbol_energy = mapping.AMPLITUDE ** 2
    return math.sqrt(symbol_energy / (2.0 * 10.0 ** (snr_db / 10.0)))


def quantise(value):
    return max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, round(value)))


def llr_scale(gain, sigma, modulation):
    """Three times the carrier's true Es/N0, the scale that the re-estimator aims at."""
    points = mapping.POINTS[modulation].values()
    energy = sum(re * re + im * im for re, im in points) / len(points)
    ratio = abs(gain) ** 2 * energy / (2.0 * sigma * sigma)
    return max(1, min(SCALE_LIMIT, round(3.0 * ratio)))


def correction_word(gain, scale):
    correction = 256.0 / gain
    coef_re = max(-COEF_LIMIT - 1, min(COEF_LIMIT, round(correction.real)))
    coef_im = max(-COEF_LIMIT - 1, min(COEF_LIMIT, round(correction.imag)))
    return estimate_word(coef_re, coef_im, scale)


def receive(points, modulation, settings, generator):
    """Pass points[carrier][symbol] through the channel; return samples and initial estimates."""
    carriers = len(points)
    symbols = len(points[0])
    sigma = noise_sigma(settings.snr_db)

    gains = []
    for _ in range(carriers):
        magnitude = generator.uniform(*settings.gain_range)
        phase = math.radians(generator.uniform(*settings.phase_range))
        gains.append(cmath.rect(magnitude, phase))

    tones = {}
    for carrier, amplitude in settings.interference.items():
        tones[carrier] = (amplitude, generator.uniform(0, 2 * math.pi), generator.uniform(0.05, 0.45))

    samples = [[None] * symbols for _ in range(carriers)]
    for symbol in range(symbols):
        for carrier in range(carriers):
            re, im = points[carrier][symbol]
            gain = gains[carrier] * settings.cell_fade.get((carrier, symbol), 1.0)
            value = gain * complex(re, im)
            spread = sigma
            if symbol in settings.burst_symbols:
                spread = math.hypot(spread, settings.burst_sigma)
            spread = math.hypot(spread, settings.cell_sigma.get((carrier, symbol), 0.0))
            value += complex(generator.gauss(0.0, spread), generator.gauss(0.0, spread))
            if carrier in tones:
                amplitude, phase, frequency = tones[carrier]
                value += cmath.rect(amplitude, phase + 2 * math.pi * frequency * symbol)
            samples[carrier][symbol] = (quantise(value.real), quantise(value.imag))

    estimates = []
    for carrier in range(carriers):
        error = (1.0 + generator.uniform(-settings.gain_error, settings.gain_error)) * cmath.rect(
            1.0, math.radians(generator.uniform(-settings.phase_error, settings.phase_error)))
        estimates.append(correction_word(gains[carrier] * error, llr_scale(gains[carrier], sigma, modulation)))
    return Reception(samples, gains, sigma, estimates)


def sample_words(samples):
    """Sample words in port order: symbol by symbol, carriers ascending, last flag on the final one."""
    carriers = len(samples)
    symbols = len(samples[0])
    words = []
    for symbol in range(symbols):
        for carrier in range(carriers):
            i, q = samples[carrier][symbol]
            words.append(sample_word(i, q, carrier, symbol == symbols - 1 and carrier == carriers - 1))
    return words
