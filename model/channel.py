import cmath
import math

# CONSTELLATIONS
# Ring radius relative to the outer ring, points and phase offset (2^-16 turn)
RINGS = {
    0: ((1.0, 4, 0x2000),),
    1: ((1.0, 8, 0x1000),),
    2: ((1.0 / 2.7, 4, 0x2000), (1.0, 12, 0x0AAB)),
    3: ((1.0 / 5.27, 4, 0x2000), (2.84 / 5.27, 12, 0x0AAB), (1.0, 16, 0x0800)),
}

OUTER_RADIUS = {0: 256, 1: 256, 2: 300, 3: 340}

SPAN = 12


def ring_settings(mode, outer=None):
    """Radii (2^-9) and phase offsets (2^-16 turn) of a constellation, three of each."""
    outer = OUTER_RADIUS[mode] if outer is None else outer
    radii = [int(round(outer * relative)) for relative, _, _ in RINGS[mode]]
    phases = [phase for _, _, phase in RINGS[mode]]
    while len(radii) < 3:
        radii.append(0)
        phases.append(0)
    return radii, phases


def points(mode, outer=None):
    radii, phases = ring_settings(mode, outer)
    result = []
    for ring, (_, count, _) in enumerate(RINGS[mode]):
        for index in range(count):
            turn = phases[ring] / 65536 + index / count
            result.append(radii[ring] * cmath.exp(2j * math.pi * turn))
    return result


def cma_modulus(mode, outer=None):
    """CMA_R (2^-12) for the constellation, E|a|^4 / E|a|^2 in units of the soft symbol."""
    values = points(mode, outer)
    second = sum(abs(a) ** 2 for a in values) / len(values)
    fourth = sum(abs(a) ** 4 for a in values) / len(values)
    return min(0xFFFF, int(round(fourth / second / 512 ** 2 * 4096)))


# PULSE AND CHANNEL
def raised_cosine(t, rolloff=0.35):
    if abs(abs(2 * rolloff * t) - 1) < 1e-9:
        return rolloff / 2 * math.sin(math.pi / (2 * rolloff))
    sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2)


class Beam:
    """Symbol source, T/2 channel with echoes, carrier phase and noise of one beam."""

    def __init__(self, rng, mode, outer=None, snr_db=25.0, phase_deg=10.0, echo=0.2, gain=0.9):
        self.mode = mode
        self.alphabet = points(mode, outer)
        power = sum(abs(a) ** 2 for a in self.alphabet) / len(self.alphabet)
        self.sigma = math.sqrt(power / 2 / 10 ** (snr_db / 10)) * gain

        echo_delay = rng.choice((1.0, 1.5, 2.0))
        echo_gain = echo * cmath.exp(2j * math.pi * rng.random())
        pre_gain = 0.4 * echo * cmath.exp(2j * math.pi * rng.random())
        carrier = gain * cmath.exp(1j * math.radians(phase_deg))
        self.response = {}
        for offset in range(-SPAN, SPAN + 1):
            t = offset / 2
            h = raised_cosine(t) + echo_gain * raised_cosine(t - echo_delay)
            h += pre_gain * raised_cosine(t + 0.5)
            self.response[offset] = carrier * h

    def dwell(self, rng, samples):
        """Samples of one dwell (symbol m peaks on sample 2m+1) and the symbols sent."""
        symbols = (samples + 1) // 2
        guard = SPAN // 2 + 1
        sent = [rng.choice(self.alphabet) for _ in range(symbols + 2 * guard)]

        result = []
        for j in range(samples):
            value = complex(rng.gauss(0, self.sigma), rng.gauss(0, self.sigma))
            for m in range((j - 1 - SPAN) // 2, (j - 1 + SPAN) // 2 + 2):
                offset = j - 2 * m - 1
                if -SPAN <= offset <= SPAN:
                    value += sent[m + guard] * self.response[offset]
            result.append((quantize(value.real), quantize(value.imag)))
        return result, sent[guard:guard + symbols]


def quantize(value):
    return max(-512, min(511, int(math.floor(value + 0.5))))
