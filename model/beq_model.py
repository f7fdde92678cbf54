import math
from collections import deque, namedtuple

# REGISTER MAP
ADDR_MODE = 0x00
ADDR_CMA_LEN = 0x01
ADDR_CMA_R = 0x02
ADDR_STEP = 0x03
ADDR_RADIUS = (0x04, 0x05, 0x06)
ADDR_PHASE = (0x08, 0x09, 0x0A)
ADDR_DROPPED = 0x10
ADDR_STATUS = 0x11
ADDR_TAPS = 0x12

RESET_VALUES = {
    ADDR_MODE: 0,
    ADDR_CMA_LEN: 0x0400,
    ADDR_CMA_R: 0x0400,
    ADDR_STEP: 0x24,
    0x04: 0x100,
    0x05: 0,
    0x06: 0,
    0x08: 0x2000,
    0x09: 0,
    0x0A: 0,
}

WRITE_MASKS = {
    ADDR_MODE: 0x0003,
    ADDR_CMA_LEN: 0xFFFF,
    ADDR_CMA_R: 0xFFFF,
    ADDR_STEP: 0x0077,
    0x04: 0x07FF,
    0x05: 0x07FF,
    0x06: 0x07FF,
    0x08: 0xFFFF,
    0x09: 0xFFFF,
    0x0A: 0xFFFF,
}

# Points on rings 0, 1, 2 for each MODE
RING_POINTS = {
    0: (4,),
    1: (8,),
    2: (4, 12),
    3: (4, 12, 16),
}

COUNT_MAX = 0xFFFF
DROPPED_MAX = 0xFFFF

SoftSymbol = namedtuple("SoftSymbol", "first beam i q")
SymbolDetail = namedtuple("SymbolDetail", "beam index count cma y d e step")


# ARITHMETIC
def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# TABLES
CORDIC_ANGLES = tuple(
    math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(12)
)

SINE_TABLE = tuple(
    math.floor(16384 * math.sin(2 * math.pi * j / 1024) + 0.5) for j in range(257)
)


def sinq(b):
    quadrant = (b >> 8) & 3
    j = b & 255
    if quadrant == 0:
        return SINE_TABLE[j]
    if quadrant == 1:
        return SINE_TABLE[256 - j]
    if quadrant == 2:
        return -SINE_TABLE[j]
    return -SINE_TABLE[256 - j]


def cosq(b):
    return sinq((b + 256) % 1024)


# SLICER
def cordic_angle(y_r, y_i):
    x = 4 * y_r
    v = 4 * y_i
    z = 0
    if x < 0:
        x, v, z = -x, -v, 32768

    for i, angle in enumerate(CORDIC_ANGLES):
        if v >= 0:
            x, v, z = x + (v >> i), v - (x >> i), z + angle
        else:
            x, v, z = x - (v >> i), v + (x >> i), z - angle

    return z % 65536


def ring_index(power, mode, radii):
    if mode < 2:
        return 0
    q = 4 * power
    ring = int(q >= (radii[0] + radii[1]) ** 2)
    if mode == 3:
        ring += int(q >= (radii[1] + radii[2]) ** 2)
    return ring


def point_angle(theta, phase, points):
    relative = (theta - phase) % 65536
    index = ((relative * points + 32768) >> 16) % points
    return (phase + (2 * index * 65536 + points) // (2 * points)) % 65536


def decide(y_r, y_i, mode, radii, phases):
    ring = ring_index(y_r * y_r + y_i * y_i, mode, radii)
    angle = point_angle(cordic_angle(y_r, y_i), phases[ring], RING_POINTS[mode][ring])
    b = rhu(angle, 6) % 1024
    radius = radii[ring]
    return sat(rhu(radius * cosq(b), 14), 12), sat(rhu(radius * sinq(b), 14), 12)


# ERRORS
def cma_error(y_r, y_i, modulus):
    power = y_r * y_r + y_i * y_i
    m = sat(rhu(64 * modulus - power, 9), 12)
    return sat(rhu(y_r * m, 9), 12), sat(rhu(y_i * m, 9), 12)


def dd_error(y_r, y_i, mode, radii, phases):
    d_r, d_i = decide(y_r, y_i, mode, radii, phases)
    return (sat(d_r - y_r, 12), sat(d_i - y_i, 12)), (d_r, d_i)


# EQUALIZER
def initial_taps(ntaps):
    taps_r = [0] * ntaps
    taps_i = [0] * ntaps
    taps_r[ntaps // 2] = 65536
    return taps_r, taps_i


class Equalizer:
    def __init__(self, ntaps=16):
        if ntaps not in (12, 16):
            raise ValueError("NTAPS must be 12 or 16")
        self.ntaps = ntaps
        self.observer = None
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.dropped = 0
        self.saved = {}
        self.active = False
        self.beam = 0
        self.taps_r, self.taps_i = initial_taps(self.ntaps)
        self.count = 0
        self._open_dwell()

    def _open_dwell(self):
        self.line_r = [0] * self.ntaps
        self.line_i = [0] * self.ntaps
        self.position = 0
        self.symbol_index = 0
        self.pending = deque()

    # REGISTER PORT
    def write(self, address, data):
        address &= 0x3F
        if address == ADDR_DROPPED:
            self.dropped = 0
        elif address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    def read(self, address):
        address &= 0x3F
        if address == ADDR_DROPPED:
            return self.dropped
        if address == ADDR_STATUS:
            return (int(self.active) << 8) | self.beam
        if address == ADDR_TAPS:
            return self.ntaps
        return self.registers.get(address, 0)

    @property
    def radii(self):
        return tuple(self.registers[a] for a in ADDR_RADIUS)

    @property
    def phases(self):
        return tuple(self.registers[a] for a in ADDR_PHASE)

    def _drop(self):
        self.dropped = min(self.dropped + 1, DROPPED_MAX)

    # DWELL BOUNDARY
    def _boundary(self, beam):
        if self.position % 2:
            self._drop()

        if self.active:
            self.saved[self.beam] = (tuple(self.taps_r), tuple(self.taps_i), self.count)

        if beam in self.saved:
            taps_r, taps_i, self.count = self.saved[beam]
            self.taps_r, self.taps_i = list(taps_r), list(taps_i)
        else:
            self.taps_r, self.taps_i = initial_taps(self.ntaps)
            self.count = 0

        self.active = True
        self.beam = beam
        self._open_dwell()

    # SAMPLE STREAM
    def push(self, start, beam, sample_i, sample_q):
        if not (-512 <= sample_i < 512 and -512 <= sample_q < 512):
            raise ValueError("sample out of the 10-bit range")

        if start:
            self._boundary(beam & 0x3F)
        elif not self.active:
            self._drop()
            return []

        self.line_r.insert(0, sample_i)
        self.line_i.insert(0, sample_q)
        del self.line_r[-1]
        del self.line_i[-1]
        self.position += 1

        if self.position % 2:
            return []
        return [self._symbol()]

    # SYMBOL
    def _symbol(self):
        ntaps = self.ntaps

        # Correction of symbol n-4 lands before the filter reads symbol n
        if len(self.pending) == 4:
            delta_r, delta_i = self.pending.popleft()
            for k in range(ntaps):
                self.taps_r[k] = sat(self.taps_r[k] + delta_r[k], 18)
                self.taps_i[k] = sat(self.taps_i[k] + delta_i[k], 18)

        # Filter
        x_r = list(self.line_r)
        x_i = list(self.line_i)
        acc_r = 0
        acc_i = 0
        for k in range(ntaps):
            wf_r = self.taps_r[k] >> 6
            wf_i = self.taps_i[k] >> 6
            acc_r += wf_r * x_r[k] - wf_i * x_i[k]
            acc_i += wf_r * x_i[k] + wf_i * x_r[k]
        y_r = sat(rhu(acc_r, 10), 12)
        y_i = sat(rhu(acc_i, 10), 12)

        # Mode by count
        count = self.count
        cma = count < self.registers[ADDR_CMA_LEN]
        self.count = min(count + 1, COUNT_MAX)

        # Error
        step_field = self.registers[ADDR_STEP]
        if cma:
            e_r, e_i = cma_error(y_r, y_i, self.registers[ADDR_CMA_R])
            decision = None
            step = 8 + (step_field & 7)
        else:
            mode = self.registers[ADDR_MODE]
            (e_r, e_i), decision = dd_error(y_r, y_i, mode, self.radii, self.phases)
            step = 8 + ((step_field >> 4) & 7)

        # Correction e * conj(x), applied four symbols later
        shift = step + 2
        delta_r = [rhu(e_r * x_r[k] + e_i * x_i[k], shift) for k in range(ntaps)]
        delta_i = [rhu(e_i * x_r[k] - e_r * x_i[k], shift) for k in range(ntaps)]
        self.pending.append((delta_r, delta_i))

        index = self.symbol_index
        self.symbol_index += 1
        if self.observer is not None:
            detail = SymbolDetail(self.beam, index, count, cma, (y_r, y_i), decision, (e_r, e_i), step)
            self.observer(detail)
        return SoftSymbol(index == 0, self.beam, y_r, y_i)
