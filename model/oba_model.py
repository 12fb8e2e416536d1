"""Bit-accurate transaction-level reference model of Cusimanse-OBA."""

from dataclasses import dataclass, field, replace

# constellations
ORDERS = tuple(range(1, 13))
MEAN_ENERGY = {1: 1, 2: 2, 3: 6, 4: 10, 5: 20, 6: 42, 7: 82, 8: 170, 9: 330, 10: 682, 11: 1322, 12: 2730}
SLICER_SCALE = {1: 2048, 2: 2896, 3: 5017, 4: 6476, 5: 9159, 6: 13273, 7: 18545, 8: 26703, 9: 37204,
                10: 53484, 11: 74464, 12: 107007}
LATTICE = {
    1: ("bpsk",),
    2: ("square", 2),
    3: ("rect", 4, 2),
    4: ("square", 4),
    5: ("cross", 6, 1),
    6: ("square", 8),
    7: ("cross", 12, 2),
    8: ("square", 16),
    9: ("cross", 24, 4),
    10: ("square", 32),
    11: ("cross", 48, 8),
    12: ("square", 64),
}
LOG2_LUT = (0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244)

NOISE_SUM_MAX = (1 << 32) - 1
ERROR_SUM_MAX = (1 << 21) - 1
DISTANCE_MAX = 65535

CHANNELS = 7
MAX_MINISLOTS = 240
BANK_ENTRIES = 4096
ID_VALUE = 0x0BA70001


def constellation_points(k):
    """Lattice points (u, v) of order k."""
    kind = LATTICE[k]
    if kind[0] == "bpsk":
        return [(-1, 0), (1, 0)]
    if kind[0] == "rect":
        levels_u, levels_v = kind[1], kind[2]
        return [(u, v) for u in range(-levels_u + 1, levels_u, 2) for v in range(-levels_v + 1, levels_v, 2)]
    if kind[0] == "square":
        levels = kind[1]
        axis = range(-levels + 1, levels, 2)
        return [(u, v) for u in axis for v in axis]
    size, corner = kind[1], kind[2]
    axis = range(-size + 1, size, 2)
    limit = size - 2 * corner + 1
    return [(u, v) for u in axis for v in axis if not (abs(u) >= limit and abs(v) >= limit)]


# integer helpers
def msb(x):
    return x.bit_length() - 1


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def shift_right(x, n):
    """Arithmetic shift right; a negative n shifts left."""
    return x >> n if n >= 0 else x << -n


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def fits_signed(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


def sat14(x):
    return clamp(x, -8192, 8191)


def log2q8(x):
    if x <= 0:
        raise ValueError("log2q8 of a value below 1")
    p = msb(x)
    fraction = (x >> (p - 4)) & 15 if p >= 4 else (x << (4 - p)) & 15
    return 256 * p + LOG2_LUT[fraction]


# activity detector arithmetic
def energy_bin(energy, shift):
    v = energy >> shift
    if v <= 1:
        return 0
    p = msb(v)
    h = (v >> (p - 1)) & 1
    return min(2 * p + h, 31)


def bin_lower_edge(b, shift):
    if b == 0:
        return 0
    p, h = b >> 1, b & 1
    if p == 0:
        return 1 << shift
    return ((1 << p) | (h << (p - 1))) << shift


def histogram_reference(histogram, rank, shift):
    """Reference energy read from a 32-bin histogram at the given rank."""
    total = sum(histogram)
    target = (total * rank) >> 8
    running = 0
    for b, count in enumerate(histogram):
        running += count
        if running > target:
            return bin_lower_edge(b, shift)
    raise ValueError("empty histogram")


def threshold_from(reference, factor):
    return min((reference * factor) >> 4, (1 << 32) - 1)


# slicer
def slice_error(yi, yq, k):
    eu, ev = slice_residual(yi, yq, k)
    return (eu * eu + ev * ev) >> 6


def slice_residual(yi, yq, k):
    """Saturated axis errors (eu, ev) of y sliced at order k, in lattice units with five fraction bits."""
    scale = SLICER_SCALE[k]
    u = (yi * scale) >> 16
    v = (yq * scale) >> 16
    du = 2 * (u >> 6) + 1
    dv = 2 * (v >> 6) + 1
    kind = LATTICE[k]
    if kind[0] == "bpsk":
        du = clamp(du, -1, 1)
        dv = 0
    elif kind[0] == "rect":
        du = clamp(du, -(kind[1] - 1), kind[1] - 1)
        dv = clamp(dv, -(kind[2] - 1), kind[2] - 1)
    elif kind[0] == "square":
        du = clamp(du, -(kind[1] - 1), kind[1] - 1)
        dv = clamp(dv, -(kind[1] - 1), kind[1] - 1)
    else:
        size, corner = kind[1], kind[2]
        du = clamp(du, -(size - 1), size - 1)
        dv = clamp(dv, -(size - 1), size - 1)
        limit = size - 2 * corner + 1
        if abs(du) >= limit and abs(dv) >= limit:
            inner = size - 2 * corner - 1
            if abs(u) < abs(v):
                du = inner if du > 0 else -inner
            else:
                dv = inner if dv > 0 else -inner
    return clamp(u - 32 * du, -128, 127), clamp(v - 32 * dv, -128, 127)


# channel estimator
@dataclass
class Coefficient:
    ci: int
    cq: int
    shift: int

    def word(self):
        return (self.ci & 0xFFFF) | (self.cq & 0xFFFF) << 16 | self.shift << 32


@dataclass
class MinislotEstimate:
    coefficients: list
    power: int
    slope: int
    shape: list
    pilots: int
    data: int
    group_power: list


def estimate_minislot(entries, width, symbols):
    """entries[s][j] = (i, q, pilot) of one window minislot; None when it has no pilots."""
    group_width = width // 4
    sums = [[0, 0, 0] for _ in range(4)]
    for s in range(symbols):
        for j in range(width):
            i, q, pilot = entries[s][j]
            if pilot:
                group = sums[j // group_width]
                group[0] += i
                group[1] += q
                group[2] += 1
    pilot_count = sum(g[2] for g in sums)
    full = [g[2] > 0 and (g[0] != 0 or g[1] != 0) for g in sums]
    if not any(full):
        return None

    # empty groups take the nearest full group, the lower one on a tie
    used = []
    for g in range(4):
        if full[g]:
            used.append(sums[g])
            continue
        nearest = min((abs(g - other), other) for other in range(4) if full[other])[1]
        used.append(sums[nearest])

    coefficients = []
    powers = []
    normalized = []
    for si, sq, count in used:
        largest = max(abs(si), abs(sq))
        e = msb(largest) - 10
        a = shift_right(si, e)
        b = shift_right(sq, e)
        d = a * a + b * b
        quotient = (count << 34) // d
        ci = a * quotient
        cq = -b * quotient
        t = 0
        while not (fits_signed(ci >> t, 16) and fits_signed(cq >> t, 16)):
            t += 1
        coefficients.append(Coefficient(ci >> t, cq >> t, max(24 + e - t, 0)))
        powers.append(to_signed(log2q8(d) + 512 * e - 2 * log2q8(count), 16))
        normalized.append((a, b))

    power = sum(powers) >> 2
    shape = [clamp((p - power) >> 4, -128, 127) for p in powers]
    a3, b3 = normalized[3]
    a0, b0 = normalized[0]
    zr = a3 * a0 + b3 * b0
    zi = b3 * a0 - a3 * b0
    if zr <= 0:
        slope = 127 if zi >= 0 else -127
    else:
        magnitude = min(abs(zi) * 128 // zr, 127)
        slope = magnitude if zi >= 0 else -magnitude
    return MinislotEstimate(coefficients, power, slope, shape, pilot_count, symbols * width - pilot_count, powers)


def equalize(i, q, coefficient):
    pi = i * coefficient.ci - q * coefficient.cq
    pq = i * coefficient.cq + q * coefficient.ci
    return sat14(pi >> coefficient.shift), sat14(pq >> coefficient.shift)


# hypothesis engine and decision
@dataclass
class MinislotResult:
    estimate: MinislotEstimate
    noise_sum: int
    error_sums: list
    order: int


def engine_sums(entries, width, symbols, estimate):
    group_width = width // 4
    noise = 0
    errors = [0] * 13
    for s in range(symbols):
        for j in range(width):
            i, q, pilot = entries[s][j]
            yi, yq = equalize(i, q, estimate.coefficients[j // group_width])
            if pilot:
                noise = min(noise + (((yi - 1024) ** 2 + yq * yq) >> 6), NOISE_SUM_MAX)
                continue
            for k in ORDERS:
                errors[k] = min(errors[k] + slice_error(yi, yq, k), ERROR_SUM_MAX)
    return noise, errors[1:]


def decide(error_sums, noise_sum, pilots, data, margin, floor_level):
    if data == 0:
        return 0
    data_log = log2q8(data)
    for k in ORDERS:
        error = error_sums[k - 1]
        if error == 0:
            return k
        error_level = log2q8(error) - data_log
        if error_level <= floor_level:
            return k
        if noise_sum > 0:
            noise_level = log2q8(noise_sum) - log2q8(pilots) + log2q8(16 * MEAN_ENERGY[k]) - 3584
            if error_level <= noise_level + margin:
                return k
    return 0


def analyse_minislot(entries, width, symbols, config):
    estimate = estimate_minislot(entries, width, symbols)
    if estimate is None:
        return None
    noise, errors = engine_sums(entries, width, symbols, estimate)
    order = decide(errors, noise, estimate.pilots, estimate.data, config.margin, config.floor_level)
    return MinislotResult(estimate, noise, errors, order)


def mer_errors(entries, width, symbols, estimate, order):
    group_width = width // 4
    total = 0
    for s in range(symbols):
        for j in range(width):
            i, q, pilot = entries[s][j]
            if pilot:
                continue
            yi, yq = equalize(i, q, estimate.coefficients[j // group_width])
            total += slice_error(yi, yq, order)
    return total


def mer_value(order, data, error):
    if order == 0:
        return 0
    if error == 0:
        return 0x7FFF
    return clamp(((log2q8(data * 16 * MEAN_ENERGY[order]) - log2q8(error)) * 771) >> 8, 0, 0x7FFE)


# modem table
def modem_entry(power, slope, shape):
    value = (power & 0xFFFF) | (slope & 0xFF) << 16
    for g in range(4):
        value |= (shape[g] & 0xFF) << (24 + 8 * g)
    return value


def modem_fields(entry):
    power = to_signed(entry & 0xFFFF, 16)
    slope = to_signed(entry >> 16 & 0xFF, 8)
    shape = [to_signed(entry >> (24 + 8 * g) & 0xFF, 8) for g in range(4)]
    return power, slope, shape


def attribute(estimate, table, limit):
    """(match, index) of the nearest valid entry; table maps index to a 64-bit entry."""
    best = None
    for index in range(64):
        if index not in table:
            continue
        power, slope, shape = modem_fields(table[index])
        distance = (abs(estimate.power - power) >> 4) + abs(estimate.slope - slope)
        distance += sum(abs(estimate.shape[g] - shape[g]) for g in range(4))
        distance = min(distance, DISTANCE_MAX)
        if best is None or distance < best[0]:
            best = (distance, index)
    if best is None:
        return 0, 0
    return int(best[0] <= limit), best[1]


# records
def occupancy_words(channel, frame, generation, noref, partial, short, minislots, threshold, occupied):
    header = 1 << 60 | channel << 57 | frame << 49 | generation << 45 | noref << 44 | partial << 43
    header |= short << 42 | minislots << 34 | threshold
    bits = 0
    for m in occupied:
        bits |= 1 << m
    mask = (1 << 64) - 1
    return [header, bits & mask, bits >> 64 & mask, bits >> 128 & mask, bits >> 192 & ((1 << 48) - 1)]


def burst_words(channel, frame, generation, first, last, order, match, modem, mer, estimate):
    header = 2 << 60 | channel << 57 | frame << 49 | generation << 45 | first << 37 | last << 29
    header |= order << 25 | match << 24 | modem << 18 | mer
    payload = (estimate.power & 0xFFFF) | (estimate.slope & 0xFF) << 16
    for g in range(4):
        payload |= (estimate.shape[g] & 0xFF) << (24 + 8 * g)
    return [header, payload]


def window_words(channel, frame, generation, bursts, analysed, start, count):
    header = 3 << 60 | channel << 57 | frame << 49 | generation << 45 | bursts << 37 | analysed << 30
    return [header | start << 22 | count << 15]


# configuration
@dataclass(frozen=True)
class ChannelConfig:
    enable: int = 0
    first: int = 0
    wide: int = 0
    minislots: int = 0
    symbols: int = 0
    pilot_mask: int = 0
    pilot_period: int = 0
    pilot_phase: int = 0

    @property
    def width(self):
        return 16 if self.wide else 8

    def is_pilot(self, symbol, column):
        period = self.pilot_period or 1
        return bool(self.pilot_mask >> column & 1) and symbol % period == self.pilot_phase


@dataclass(frozen=True)
class WindowConfig:
    enable: int = 0
    channel: int = 0
    start: int = 0
    count: int = 0


@dataclass(frozen=True)
class CoreConfig:
    generation: int = 0
    factor: int = 0x40
    rank: int = 0x80
    hist_shift: int = 0
    margin: int = 512
    floor_level: int = 0
    power_limit: int = 256
    slope_limit: int = 16
    match_limit: int = 64
    minislots: tuple = (0,) * CHANNELS


@dataclass(frozen=True)
class FeConfig:
    generation: int = 0
    window: WindowConfig = WindowConfig()
    channels: tuple = (ChannelConfig(),) * CHANNELS


REG_ID = 0x0000
REG_COMMIT = 0x0001
REG_STATUS = 0x0002
REG_WINDOW = 0x0004
REG_DETECT = 0x0005
REG_DECIDE = 0x0006
REG_BURST = 0x0007
REG_MATCH = 0x0008
REG_GEOMETRY = 0x0010
REG_PILOTS = 0x0011
REG_SKIPPED = 0x0040
REG_CAPTURED = 0x0041
REG_DROPPED = 0x0042
REG_PARTIAL = 0x0043
REG_ORPHANED = 0x0044
REG_ANALYSED = 0x0045
REG_BURSTS = 0x0046
REG_LOST = 0x0047
REG_MODEM = 0x0100
REG_MODEM_CLEAR = 0x0180

COUNTERS = {REG_SKIPPED: "skipped", REG_CAPTURED: "captured", REG_DROPPED: "dropped", REG_PARTIAL: "partial",
            REG_ORPHANED: "orphaned", REG_ANALYSED: "analysed", REG_BURSTS: "bursts", REG_LOST: "lost"}

REGISTER_MASKS = {REG_WINDOW: 0x807FFF07, REG_DETECT: 0x001FFFFF, REG_DECIDE: 0xFFFF03FF, REG_BURST: 0x00FF0FFF,
                  REG_MATCH: 0x0000FFFF}
REGISTER_RESET = {REG_WINDOW: 0, REG_DETECT: 0x00008040, REG_DECIDE: 0x00000200, REG_BURST: 0x00100100,
                  REG_MATCH: 0x00000040}
GEOMETRY_MASK = 0xBFFF1FFF
PILOTS_MASK = 0x0077FFFF


def geometry_value(config):
    return (config.first | config.wide << 12 | config.minislots << 16 | config.symbols << 24
            | config.enable << 31)


def pilots_value(config):
    return config.pilot_mask | config.pilot_period << 16 | config.pilot_phase << 20


def window_value(config):
    return config.channel | config.start << 8 | config.count << 16 | config.enable << 31


class RegisterFile:
    """Register file in clk_reg: what software has written, decoded into the two shadows."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(REGISTER_RESET)
        for c in range(CHANNELS):
            self.values[REG_GEOMETRY + 4 * c] = 0
            self.values[REG_PILOTS + 4 * c] = 0
        self.generation = 0
        self.modem_low = 0

    def is_config(self, address):
        return address in self.values

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.values[address] = data & REGISTER_MASKS[address]
        elif REG_GEOMETRY <= address < REG_GEOMETRY + 4 * CHANNELS and (address - REG_GEOMETRY) % 4 == 0:
            self.values[address] = data & GEOMETRY_MASK
        elif REG_PILOTS <= address < REG_PILOTS + 4 * CHANNELS and (address - REG_PILOTS) % 4 == 0:
            self.values[address] = data & PILOTS_MASK

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        return self.values.get(address, 0)

    def channel(self, c):
        geometry = self.values[REG_GEOMETRY + 4 * c]
        pilots = self.values[REG_PILOTS + 4 * c]
        return ChannelConfig(enable=geometry >> 31 & 1, first=geometry & 0xFFF, wide=geometry >> 12 & 1,
                             minislots=geometry >> 16 & 0xFF, symbols=geometry >> 24 & 0x3F,
                             pilot_mask=pilots & 0xFFFF, pilot_period=pilots >> 16 & 7, pilot_phase=pilots >> 20 & 7)

    def fe_config(self):
        window = self.values[REG_WINDOW]
        return FeConfig(generation=self.generation,
                        window=WindowConfig(enable=window >> 31 & 1, channel=window & 7, start=window >> 8 & 0xFF,
                                            count=window >> 16 & 0x7F),
                        channels=tuple(self.channel(c) for c in range(CHANNELS)))

    def core_config(self):
        detect = self.values[REG_DETECT]
        decide = self.values[REG_DECIDE]
        burst = self.values[REG_BURST]
        return CoreConfig(generation=self.generation, factor=detect & 0xFF, rank=detect >> 8 & 0xFF,
                          hist_shift=detect >> 16 & 0x1F, margin=decide & 0x3FF,
                          floor_level=to_signed(decide >> 16, 16), power_limit=burst & 0xFFF,
                          slope_limit=burst >> 16 & 0xFF, match_limit=self.values[REG_MATCH] & 0xFFFF,
                          minislots=tuple(self.channel(c).minislots for c in range(CHANNELS)))


# timing, in clk_fe cycles
FE_PER_CORE = 0.888889 / 1.220703
FE_PER_REG = 5.0 / 1.220703
RECORD_DELAY = (4.0, 80.0)
WINDOW_DELAY = (4.0, 80.0)
EVENT_DELAY = (2.0, 40.0)
BANK_FREE_DELAY = (2.0, 16.0)
STREAM_DELAY = (2.0, 60.0)
RELOAD_DELAY = (4.0 * FE_PER_REG, 60.0 * FE_PER_REG)
FLUSH_DELAY = (4.0, 120.0)

# While res_tready is low the stream holds only its output flops, the skid buffer and one waiting analysis record,
# and MER one closed burst, so an analysis that starts in a stall with this many burst records keeps its bank and
# the engine until the stall ends.
STALL_HELD_BURSTS = 4

# Action 8 holds the next record of a given type at the pins while the bench reads two counters, for at most this
# many clk_core cycles, which delays the analysis that sends it.
HOLD_LIMIT = 600


class AmbiguityError(Exception):
    """The outcome depends on timing that the specification leaves free."""


def analysis_time(entries, analysed):
    """Bank analysis time in clk_fe cycles, (lower, upper): the upper bound allows two slicers and slow stages."""
    lower = entries + 20 * analysed + 50
    upper = 8 * entries + 150 * analysed + 1000
    return lower * FE_PER_CORE, upper * FE_PER_CORE


@dataclass
class EnergyRecord:
    channel: int
    minislot: int
    energy: int
    frame: int
    generation: int
    restart: int = 0
    marker: int = 0
    last: int = 0
    short: int = 0
    time: float = 0.0


@dataclass
class Capture:
    channel: int
    frame: int
    generation: int
    start: int
    count: int
    width: int
    symbols: int
    config: ChannelConfig
    entries: list = field(default_factory=list)
    certain: bool = True
    bank: object = None

    @property
    def size(self):
        return self.count * self.width * self.symbols


@dataclass
class Record:
    kind: str
    words: list
    time: float
    optional: bool = False
    label: str = ""
    end: float = None
    unchecked: tuple = ()

    def __post_init__(self):
        if self.end is None:
            self.end = self.time


@dataclass
class Bank:
    index: int
    capture: Capture = None
    occupied: list = None
    full: tuple = None
    mapped: tuple = None
    doom: tuple = None
    free: tuple = (0.0, 0.0)
    free_floor: float = None
    touched: bool = False
    analysed: Capture = None


class ChannelState:
    def __init__(self):
        self.started = False
        self.config = ChannelConfig()
        self.frame = 0
        self.symbol = 0
        self.symbols_seen = 0
        self.pointer = 0
        self.generation = 0
        self.restart = False
        self.previous_generation = 0
        self.previous_restart = False
        self.previous_short = False
        self.slots = {}
        self.capture = None


class Timeline:
    """Values that change at uncertain times: a list of (lower, upper, value)."""

    def __init__(self, initial):
        self.changes = [(-1.0, -1.0, initial)]

    def set(self, lower, upper, value):
        self.changes.append((lower, upper, value))

    def at(self, time, key=lambda value: value):
        settled = self.changes[0][2]
        pending = []
        for lower, upper, value in self.changes:
            if upper <= time:
                settled = value
            elif lower <= time:
                pending.append(value)
        if any(key(value) != key(settled) for value in pending):
            raise AmbiguityError(f"a configuration load meets time {time:.0f}")
        return settled


class BlockModel:
    """The whole block at the transaction level, driven by one case's stimulus."""

    def __init__(self, fe_words, register_ops, controls):
        self.fe_words = fe_words
        self.register_ops = register_ops
        self.controls = sorted(controls, key=lambda c: c[0])
        self.fe_resets = [(t, arg) for t, action, arg in self.controls if action == 1]
        # action 7 waits for a word held by res_tready low, which the case places at its cycle
        self.core_resets = [(t, arg * FE_PER_CORE) for t, action, arg in self.controls if action in (2, 7)]
        self.stalls = [(t, t + arg * FE_PER_CORE) for t, action, arg in self.controls if action == 4]
        self.holds = [t for t, action, arg in self.controls if action == 8]

        # results
        self.records = []
        self.counters = {name: [] for name in COUNTERS.values()}
        self.register_log = []
        self.burst_log = []
        self.bank_log = []
        self.analyses = []
        self.reset_log = []
        self.map_log = []
        self.notes = []

        # configuration and register-side state
        self.fe_shadow = Timeline(FeConfig())
        self.core_shadow = Timeline(CoreConfig())
        self.commits = []
        self.modem_events = []
        self.modem_stored = {}
        self.unsure = []

        # block state
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.segment = None
        self.detector = [DetectorChannel() for _ in range(CHANNELS)]
        self.banks = [Bank(0), Bank(1)]
        self.engine = (0.0, 0.0)

    # register port
    def run_registers(self):
        registers = RegisterFile()
        history = Timeline((registers.fe_config(), registers.core_config()))
        reg_resets = sorted((t, arg) for t, action, arg in self.controls if action == 3)
        immediate = {t for t, action, arg in self.controls if action == 6}
        done = (0.0, 0.0)
        for op in self.register_ops:
            earliest, kind, address, data = op
            issue = (max(earliest, done[0]), max(earliest, done[1]) + FE_PER_REG)
            while reg_resets and reg_resets[0][0] <= issue[1]:
                reset_time, length = reg_resets.pop(0)
                if reset_time < done[1] + FE_PER_REG:
                    raise AmbiguityError(f"rst_reg_n at {reset_time:.0f} meets a register request")
                registers.reset()
                history.set(reset_time, reset_time, (registers.fe_config(), registers.core_config()))
                release = reset_time + length * FE_PER_REG
                if reset_time in immediate:
                    issue = (release, release + 2 * FE_PER_REG)
                else:
                    issue = (max(issue[0], release), max(issue[1], release + FE_PER_REG))
            remote = address in COUNTERS or REG_MODEM <= address <= REG_MODEM_CLEAR
            if address == REG_COMMIT and kind == 1:
                length = (6 * FE_PER_REG, 40 * FE_PER_REG)
            elif remote:
                length = (8 * FE_PER_REG, 40 * FE_PER_REG)
            else:
                length = (2 * FE_PER_REG, 4 * FE_PER_REG)
            done = (issue[0] + length[0], issue[1] + length[1])
            result = None
            if kind == 1:
                if address == REG_COMMIT:
                    registers.generation = (registers.generation + 1) & 15
                    self.fe_shadow.set(issue[0], done[1], registers.fe_config())
                    self.core_shadow.set(issue[0], done[1], registers.core_config())
                    self.commits.append((issue[0], done[1]))
                elif REG_MODEM <= address < REG_MODEM + 128:
                    index = (address - REG_MODEM) >> 1
                    if address & 1:
                        entry = registers.modem_low | data << 32
                        self.modem_events.append((issue[0], done[1], "write", index, entry))
                        self.modem_stored[index] = (done[1], entry)
                    else:
                        registers.modem_low = data
                elif address == REG_MODEM_CLEAR:
                    self.modem_events.append((issue[0], done[1], "clear", 0, 0))
                else:
                    registers.write(address, data)
                history.set(issue[0], done[1], (registers.fe_config(), registers.core_config()))
            else:
                if address == REG_STATUS:
                    result = ("status", registers.generation)
                elif address in COUNTERS:
                    result = ("counter", COUNTERS[address])
                elif REG_MODEM <= address < REG_MODEM + 128:
                    index = (address - REG_MODEM) >> 1
                    stored = self.modem_stored.get(index)
                    if stored is None:
                        result = ("unknown",)
                    else:
                        result = ("value", stored[1] >> 32 if address & 1 else stored[1] & 0xFFFFFFFF)
                else:
                    result = ("value", registers.read(address))
            self.register_log.append((op, issue, done, result))

        # a domain leaving reset is reloaded with the register file as it stands
        for reset_time, length in self.fe_resets:
            release = reset_time + length
            settings = history.at(release + RELOAD_DELAY[0])[0]
            self.fe_shadow.set(reset_time, reset_time, FeConfig())
            self.fe_shadow.set(release + RELOAD_DELAY[0], release + RELOAD_DELAY[1], settings)
        for reset_time, length in self.core_resets:
            release = reset_time + length
            settings = history.at(release + RELOAD_DELAY[0])[1]
            self.core_shadow.set(reset_time, reset_time, CoreConfig())
            self.core_shadow.set(release + RELOAD_DELAY[0], release + RELOAD_DELAY[1], settings)
        self.fe_shadow.changes.sort(key=lambda c: c[1])
        self.core_shadow.changes.sort(key=lambda c: c[1])
        for reset_time, length in self.core_resets:
            self.modem_events.append((reset_time, reset_time, "clear", 0, 0))
        self.modem_events.sort(key=lambda e: e[1])

    def modem_tables(self, lower, upper):
        """Every table that an attribution search between lower and upper can see, in order."""
        table = {}
        tables = []
        for event_lower, event_upper, kind, index, entry in self.modem_events:
            if event_lower > upper:
                break
            if event_upper > lower and not tables:
                tables.append(dict(table))
            if kind == "clear":
                table = {}
            else:
                table[index] = entry
            if tables:
                tables.append(dict(table))
        return tables or [table]

    def core_config(self, lower, upper, key=lambda c: c):
        first = self.core_shadow.at(lower, key)
        last = self.core_shadow.at(upper, key)
        if key(first) != key(last):
            raise AmbiguityError(f"a clk_core configuration load falls between {lower:.0f} and {upper:.0f}")
        return last

    def count(self, name, lower, upper, delta=1, certain=True):
        self.counters[name].append((lower, upper, delta, certain))

    # main loop
    def run(self):
        self.run_registers()
        resets = sorted([(t, "fe", length) for t, length in self.fe_resets]
                        + [(t, "core", length) for t, length in self.core_resets])
        blocked = []
        for t, word in self.fe_words:
            while resets and resets[0][0] <= t:
                reset_time, domain, length = resets.pop(0)
                if domain == "fe":
                    self.reset_fe(reset_time, length)
                    blocked.append((reset_time, reset_time + length + 4))
                else:
                    self.reset_core(reset_time, length)
            if blocked and blocked[-1][0] <= t < blocked[-1][1]:
                if t >= blocked[-1][1] - 5 and word >> 44 & 1:
                    raise AmbiguityError(f"frame mark at {t} just after rst_fe_n")
                continue
            self.ingest(t, word)
        self.close_segment(self.fe_words[-1][0] + 1 if self.fe_words else 0, final=True)

        # resets after the last front-end word
        for reset_time, domain, length in resets:
            if domain == "fe":
                self.reset_fe(reset_time, length)
            else:
                self.reset_core(reset_time, length)
        self.check_order()

    # ingest
    def ingest(self, t, word):
        channel = word >> 40 & 7
        if channel == 7:
            return
        symbol_mark = word >> 43 & 1
        frame_mark = word >> 44 & 1
        state = self.channels[channel]
        if symbol_mark or frame_mark:
            self.close_segment(t)
        if frame_mark:
            self.frame_mark(channel, t)
        elif symbol_mark:
            if not state.started:
                return
            state.symbol += 1
            if state.symbol < state.config.symbols:
                state.symbols_seen += 1
        config = state.config
        if not state.started or not config.enable or state.symbol >= config.symbols:
            return
        offset = (word >> 28 & 0xFFF) - config.first
        if offset < 0 or offset >= config.minislots * config.width:
            self.close_segment(t)
            return
        minislot, column = divmod(offset, config.width)
        i = to_signed(word, 14)
        q = to_signed(word >> 14, 14)
        pilot = config.is_pilot(state.symbol, column)
        segment = self.segment
        if segment is not None and (segment[0] != channel or segment[1] != minislot):
            self.close_segment(t)
            segment = None
        if segment is None:
            segment = self.segment = [channel, minislot, 0, False]
        if pilot:
            segment[2] += (i * i + q * q) >> 6
            segment[3] = True
        capture = state.capture
        if capture is not None and state.symbol < capture.symbols:
            if capture.start <= minislot < capture.start + capture.count:
                capture.entries.append((i, q, pilot))
                if len(capture.entries) == capture.size:
                    self.bank_filled(capture, t)

    def close_segment(self, t, final=False):
        segment = self.segment
        if segment is None:
            return
        self.segment = None
        channel, minislot, total, has_pilot = segment
        state = self.channels[channel]
        if minislot >= state.pointer:
            if not state.restart:
                record = EnergyRecord(channel, minislot, state.slots.get(minislot, 0) & 0xFFFFFFFF,
                                      (state.frame - 1) & 255, state.previous_generation,
                                      restart=int(state.previous_restart),
                                      last=int(minislot == state.config.minislots - 1),
                                      short=int(state.previous_short), time=t)
                if final:
                    self.notes.append(f"channel {channel} minislot {minislot}: its segment never closes")
                else:
                    self.detect(record)
            state.slots[minislot] = total
            state.pointer = minislot + 1
        elif has_pilot:
            state.slots[minislot] = (state.slots[minislot] + total) & 0xFFFFFFFF

    def frame_mark(self, channel, t):
        state = self.channels[channel]
        running = state.capture
        if state.started:
            state.previous_short = state.symbols_seen < state.config.symbols
            state.previous_restart = state.restart
            state.previous_generation = state.generation
        shadow = self.fe_shadow.at(t, lambda c: (c.generation, c.window, c.channels[channel]))
        settings = shadow.channels[channel]

        # the settings in use start from reset values, so a channel left at them never restarts
        restart = settings != state.config
        state.frame = (state.frame + 1) & 255
        state.started = True
        state.config = settings
        state.generation = shadow.generation
        state.restart = restart
        state.symbol = 0
        state.symbols_seen = 1
        state.pointer = 0
        state.capture = None
        if restart:
            self.detect(EnergyRecord(channel, 0, 0, state.frame, state.generation, marker=1, time=t))

        # window capture
        window = shadow.window
        if not (settings.enable and window.enable and window.channel == channel) \
                or window.start >= settings.minislots:
            self.end_capture(running, t)
            return
        count = min(window.count, settings.minislots - window.start)
        if count == 0:
            raise AmbiguityError("window count 0")
        symbols = min(settings.symbols, BANK_ENTRIES // (count * settings.width))
        decision, bank = self.claim(t)
        reusable = running is not None and len(running.entries) < running.size and running.bank.capture is running
        if reusable and decision != "yes":
            # With no bank surely free the frame takes the bank of the capture that ends incomplete here. Where a
            # bank may be free, the frame takes that one instead and the incomplete bank is freed, so the other
            # bank is only sure to be free once both could be.
            if not running.certain:
                raise AmbiguityError(f"channel {channel} frame {state.frame} may reuse a bank that may not be held")
            if decision == "maybe":
                bank.free = (bank.free[0], max(bank.free[1], t + WINDOW_DELAY[1] + BANK_FREE_DELAY[1]))
            bank = running.bank
            decision = "reuse"
        elif decision == "no":
            self.count("skipped", t, t)
            self.notes.append(f"t={t:.0f} channel {channel} frame {state.frame}: window frame skipped")
            self.end_capture(running, t)
            return
        self.end_capture(running, t)
        capture = Capture(channel, state.frame, state.generation, window.start, count, settings.width, symbols,
                          settings, certain=decision != "maybe", bank=bank)
        self.count("captured", t, t, certain=capture.certain)
        if decision == "maybe":
            self.count("skipped", t, t, certain=False)
            self.notes.append(f"t={t:.0f} channel {channel} frame {state.frame}: capture depends on timing")
        if decision == "reuse":
            self.notes.append(f"t={t:.0f} channel {channel} frame {state.frame}: takes the incomplete bank")

        # ingest runs one capture, so a capture of another channel ends at this header
        for other in self.channels:
            if other is not state and other.capture is not None:
                if not capture.certain and len(other.capture.entries) < other.capture.size:
                    raise AmbiguityError(f"a capture of channel {channel} that depends on timing may end another")
                self.end_capture(other.capture, t)
                other.capture = None
        state.capture = capture
        self.bank_header(capture, bank, t, reused=decision == "reuse")

    def end_capture(self, capture, t):
        """A capture ends at a header or end word: a bank that it left incomplete is discarded."""
        if capture is None or len(capture.entries) >= capture.size or capture.bank.capture is not capture:
            return
        self.bank_discard(capture.bank, (t + WINDOW_DELAY[0], t + WINDOW_DELAY[1]), "partial")

    # resets
    def check_quiet_maps(self, t):
        for channel, occupancy, time in self.map_log:
            if t - RECORD_DELAY[1] - STREAM_DELAY[1] <= time:
                raise AmbiguityError(f"a reset at {t:.0f} meets the occupancy record of frame {occupancy.frame}")

    def bank_states(self, t):
        """Per bank at time t: 'held', 'free' or 'unsure', and a description."""
        states = []
        for bank in self.banks:
            capture = bank.capture
            if capture is not None:
                full = bank.full is not None and bank.full[1] <= t
                mapped = bank.mapped is not None and bank.mapped[1] <= t
                state = "held" if capture.certain else "unsure"
                what = f"ch{capture.channel} frame {capture.frame} " + ("full" if full else "filling") \
                    + (", mapped" if mapped else "") + ("" if capture.certain else ", capture depends on timing")
            elif bank.free[0] > t:
                analysed = bank.analysed
                state = "held" if analysed.certain else "unsure"
                what = f"ch{analysed.channel} frame {analysed.frame} ready or in analysis, free at " \
                    f"{bank.free[0]:.0f} or later"
            elif bank.free[1] > t:
                state = "unsure"
                what = f"free between {bank.free[0]:.0f} and {bank.free[1]:.0f}"
            else:
                state = "free"
                what = "free"
            states.append((state, f"bank {bank.index} {state}: {what}"))
        return states

    def log_reset(self, t, domain):
        states = self.bank_states(t)
        self.reset_log.append((t, domain, [state for state, text in states]))
        self.notes.append(f"t={t:.0f} {domain}: " + "; ".join(text for state, text in states))

    def reset_fe(self, t, length):
        self.check_quiet_maps(t)
        self.log_reset(t, "rst_fe_n")
        release = t + length

        # The flush discards a filling bank, and one waiting for the occupancy that its frame's energy records can
        # no longer bring. A bank with its map and its fill was analysed at once.
        for bank in self.banks:
            if bank.capture is None:
                continue
            if bank.full is not None and bank.full[1] > t:
                raise AmbiguityError(f"rst_fe_n at {t:.0f} meets the end of a bank's fill")
            counter = "partial" if bank.full is None else "orphaned"
            self.bank_discard(bank, (t, release + FLUSH_DELAY[1]), counter)
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.segment = None
        self.reset_counters(("skipped", "captured", "lost"), t, release)
        for channel, detector in enumerate(self.detector):
            if detector.map is not None:
                detector.map.partial = True
                detector.map.touched = True
                detector.map.flushed = t + FLUSH_DELAY[0]
        self.unsure.append((t - RECORD_DELAY[1], release + FLUSH_DELAY[1], "fe", t, release))

    def reset_core(self, t, length):
        self.check_quiet_maps(t)
        self.log_reset(t, "rst_core_n")
        release = t + length

        # a bank analysis that cannot have started before the reset never sends a record
        lost = {id(record) for start, records in self.analyses if start >= t for record in records}
        self.records = [record for record in self.records if id(record) not in lost]
        self.analyses = [analysis for analysis in self.analyses if analysis[0] < t]
        for record in self.records:
            if record.time >= t - STREAM_DELAY[1] and record.kind == "occ":
                record.optional = True
            if record.kind == "ana" and record.end >= t - STREAM_DELAY[1]:
                record.optional = True
        for bank in self.banks:
            bank.capture = None
            bank.free = (t + BANK_FREE_DELAY[0], t + BANK_FREE_DELAY[1])
            bank.free_floor = None
        for state in self.channels:
            state.capture = None
        self.detector = [DetectorChannel() for _ in range(CHANNELS)]
        self.engine = (release, release)
        self.reset_counters(("dropped", "partial", "orphaned", "analysed", "bursts"), t, release)
        self.unsure.append((t - RECORD_DELAY[1], release + FLUSH_DELAY[1], "core", t, release))

    def reset_counters(self, names, t, release):
        for name in names:
            # counts still pending at the reset die with it
            events = [event for event in self.counters[name] if event[2] == "reset" or event[0] < t]
            for position, (lower, upper, delta, certain) in enumerate(events):
                if upper >= t - STREAM_DELAY[1] and delta != "reset":
                    events[position] = (lower, upper, delta, False)
            events.append((t, release, "reset", True))
            self.counters[name] = events

    # activity detector
    def detect(self, record):
        lower = record.time + RECORD_DELAY[0]
        upper = record.time + RECORD_DELAY[1]
        touched = False
        for window_lower, window_upper, kind, reset_time, release in self.unsure:
            if not (window_lower <= upper and lower <= window_upper):
                continue
            if kind == "core" and upper >= reset_time:
                if lower < release + FLUSH_DELAY[1] < upper or lower < release + FLUSH_DELAY[0] < upper \
                        or release + FLUSH_DELAY[0] <= lower <= release + FLUSH_DELAY[1]:
                    raise AmbiguityError(f"energy record at {record.time:.0f} meets the end of a FIFO flush")
                if lower < release + FLUSH_DELAY[0]:
                    return
                continue
            if kind == "fe" and lower >= reset_time and record.time >= reset_time:
                if release + FLUSH_DELAY[0] <= upper and lower <= release + FLUSH_DELAY[1]:
                    raise AmbiguityError(f"energy record at {record.time:.0f} meets the end of a FIFO flush")
                continue
            touched = True
        detector = self.detector[record.channel]
        if record.marker:
            if detector.map is not None:
                detector.map.partial = True
                self.send_map(record.channel, lower, upper)
            detector.histogram = [0] * 32
            detector.usable = False
            self.restart_event(record.channel, record.frame, lower + EVENT_DELAY[0], upper + EVENT_DELAY[1])
            return
        if detector.map is not None and detector.map.frame != record.frame:
            detector.map.partial = True
            self.send_map(record.channel, lower, upper)
        config = self.core_config(lower, upper, lambda c: (c.factor, c.rank, c.hist_shift, c.minislots))
        if detector.map is None:
            occupancy = OpenMap(record.frame, record.generation, record.short)
            if detector.usable and detector.generation == record.generation and not record.restart:
                reference = histogram_reference(detector.histogram, config.rank, config.hist_shift)
                occupancy.threshold = threshold_from(reference, config.factor)
                occupancy.reference = reference
                occupancy.noref = False
            detector.histogram = [0] * 32
            detector.map = occupancy
        occupancy = detector.map
        occupancy.touched |= touched
        occupancy.short |= record.short
        if record.minislot != occupancy.expected:
            occupancy.partial = True
        occupancy.expected = record.minislot + 1
        occupancy.energies[record.minislot] = record.energy
        detector.histogram[energy_bin(record.energy, config.hist_shift)] += 1
        if not occupancy.noref and record.energy > occupancy.threshold:
            occupancy.occupied.append(record.minislot)
        if record.last:
            self.send_map(record.channel, lower, upper)

    def send_map(self, channel, lower, upper):
        detector = self.detector[channel]
        occupancy = detector.map
        detector.map = None
        detector.usable = not occupancy.partial
        detector.generation = occupancy.generation
        minislots = self.core_config(lower, upper, lambda c: c.minislots[channel]).minislots[channel]
        occupied = [] if occupancy.noref else occupancy.occupied
        words = occupancy_words(channel, occupancy.frame, occupancy.generation, int(occupancy.noref),
                                int(occupancy.partial), int(occupancy.short), minislots, occupancy.threshold,
                                occupied)
        optional = occupancy.touched
        for stall_lower, stall_upper in self.stalls:
            if stall_lower - STREAM_DELAY[1] <= upper and lower <= stall_upper + STREAM_DELAY[1]:
                optional = True
                self.count("dropped", stall_lower, stall_upper + STREAM_DELAY[1], certain=False)
        label = f"occupancy ch{channel} frame {occupancy.frame}"
        record = Record("occ", words, lower, optional, label)

        # which records of a frame that a reset touched were graded depends on timing, so its map is not compared
        if occupancy.touched:
            record.unchecked = (1, 2, 3, 4)
        if occupancy.flushed is not None:
            record.time, record.end = occupancy.flushed, lower
        self.records.append(record)
        self.map_log.append((channel, occupancy, lower))
        self.occupancy_event(channel, occupancy, lower + EVENT_DELAY[0], upper + EVENT_DELAY[1])

    # frame store
    def claim(self, t):
        sure = [b for b in self.banks if b.capture is None and b.free[1] <= t]
        if sure:
            return "yes", sure[0]
        maybe = [b for b in self.banks if b.free[0] <= t and (b.capture is None or b.free[1] > t)]
        if maybe:
            return "maybe", maybe[0]
        return "no", None

    def bank_header(self, capture, bank, t, reused=False):
        floor = None
        if not reused and (bank.capture is not None or bank.free[1] > t):
            floor = bank.free[0]
        bank.capture = capture
        bank.free = (float("inf"), float("inf"))
        bank.free_floor = floor
        bank.full = None
        bank.mapped = None
        bank.doom = None
        bank.occupied = None
        bank.touched = False
        capture.bank = bank

    def bank_filled(self, capture, t):
        bank = capture.bank
        if bank.capture is not capture:
            return
        bank.full = (t + WINDOW_DELAY[0], t + WINDOW_DELAY[1])
        if bank.doom is not None:
            self.bank_discard(bank, (max(bank.doom[0], bank.full[0]), max(bank.doom[1], bank.full[1])), "orphaned")
        else:
            self.bank_try(bank)

    def bank_discard(self, bank, when, counter):
        certain = bank.capture.certain
        self.count(counter, when[0], when[1], certain=certain)
        self.notes.append(f"t={when[0]:.0f} bank of ch{bank.capture.channel} frame {bank.capture.frame}: {counter}")
        lower = when[0] + BANK_FREE_DELAY[0]
        if bank.free_floor is not None:
            lower = min(lower, bank.free_floor)
        bank.free = (lower, when[1] + BANK_FREE_DELAY[1])
        bank.capture = None

    def doom_bank(self, bank, lower, upper):
        if bank.doom is not None:
            return
        bank.doom = (lower, upper)
        if bank.full is not None:
            self.bank_discard(bank, (max(lower, bank.full[0]), max(upper, bank.full[1])), "orphaned")

    def occupancy_event(self, channel, occupancy, lower, upper):
        for bank in self.banks:
            capture = bank.capture
            if capture is None or capture.channel != channel or bank.mapped is not None:
                continue
            if occupancy.frame == capture.frame:
                if occupancy.noref or occupancy.partial:
                    self.doom_bank(bank, lower, upper)
                else:
                    occupied = set(occupancy.occupied)
                    bank.occupied = [capture.start + r in occupied for r in range(capture.count)]
                    bank.mapped = (lower, upper)
                    bank.touched = occupancy.touched
                    if bank.full is not None:
                        self.bank_try(bank)
            elif 0 < (occupancy.frame - capture.frame) & 255 < 128:
                self.doom_bank(bank, lower, upper)

    def restart_event(self, channel, frame, lower, upper):
        for bank in self.banks:
            capture = bank.capture
            if capture is not None and capture.channel == channel and capture.frame != frame \
                    and bank.mapped is None:
                self.doom_bank(bank, lower, upper)

    def bank_try(self, bank):
        if bank.full is None or bank.mapped is None or bank.doom is not None:
            return
        capture = bank.capture
        ready = (max(bank.full[0], bank.mapped[0]), max(bank.full[1], bank.mapped[1]))
        start = (max(ready[0], self.engine[0]), max(ready[1], self.engine[1]))
        config = self.core_config(start[0], start[1])
        analysed_entries = sum(bank.occupied) * capture.width * capture.symbols
        short, long = analysis_time(analysed_entries, sum(bank.occupied))
        end = (start[0] + short, start[1] + long)
        optional = not capture.certain or bank.touched

        # at the end of a stall at most two banks are held, so their analyses end within two upper bounds
        stalled = False
        held_until = 0.0
        for stall_lower, stall_upper in self.stalls:
            if stall_lower - STREAM_DELAY[1] <= end[1] and start[0] <= stall_upper:
                stalled = True
                resume = stall_upper + STREAM_DELAY[1] + 500 * FE_PER_CORE
                start_upper = max(ready[1], min(self.engine[1], resume + long))
                end = (end[0], max(start_upper, resume) + long)
            if stall_lower <= start[0] <= stall_upper:
                held_until = max(held_until, stall_upper)
        for hold in self.holds:
            if hold <= end[1]:
                end = (end[0], end[1] + HOLD_LIMIT * FE_PER_CORE)
        tables = self.modem_tables(start[0], end[1])
        records, bursts, analysed = self.analyse_bank(capture, bank.occupied, config, tables)

        # a bank whose analysis starts in the stall is held and analysed once it ends, so its records stay required
        if held_until and bursts >= STALL_HELD_BURSTS:
            end = (max(end[0], held_until), end[1])
        elif stalled:
            optional = True
        for record in records:
            record.optional |= optional
            record.time = start[0]
            record.end = end[1]
            self.records.append(record)
        self.count("analysed", end[0], end[1], certain=capture.certain)
        self.count("bursts", start[0], end[1], bursts, certain=capture.certain)
        self.analyses.append((start[0], records))
        self.engine = (end[0] if capture.certain else self.engine[0], end[1])
        lower = end[0] + BANK_FREE_DELAY[0]
        if bank.free_floor is not None:
            lower = min(lower, bank.free_floor)
        bank.free = (lower, end[1] + BANK_FREE_DELAY[1])
        bank.capture = None
        bank.analysed = capture
        self.bank_log.append((capture, bank.occupied, start, end, analysed, bursts, optional))

    # bank analysis
    def analyse_bank(self, capture, occupied, config, tables):
        width, symbols, count = capture.width, capture.symbols, capture.count
        row = count * width
        results = []
        for r in range(count):
            if not occupied[r]:
                results.append(None)
                continue
            entries = [[capture.entries[s * row + r * width + j] for j in range(width)] for s in range(symbols)]
            result = analyse_minislot(entries, width, symbols, config)
            results.append(None if result is None else (result, entries))

        bursts = []
        current = None
        previous = None
        for r in range(count):
            item = results[r]
            if current is not None:
                if item is None or item[0].order != current["order"] \
                        or abs(item[0].estimate.power - previous.estimate.power) > config.power_limit \
                        or abs(item[0].estimate.slope - previous.estimate.slope) > config.slope_limit:
                    bursts.append(current)
                    current = None
            if item is None:
                continue
            if current is None:
                current = {"first": r, "order": item[0].order, "estimate": item[0].estimate, "items": []}
            current["items"].append((r, item))
            current["last"] = r
            previous = item[0]
        if current is not None:
            bursts.append(current)

        records = []
        label = f"ch{capture.channel} frame {capture.frame}"
        for burst in bursts:
            order = burst["order"]
            data = sum(item[0].estimate.data for r, item in burst["items"])
            error = 0
            if order:
                for r, (result, entries) in burst["items"]:
                    error += mer_errors(entries, width, symbols, result.estimate, order)
            mer = mer_value(order, data, error)
            choices = []
            for table in tables:
                choice = attribute(burst["estimate"], table, config.match_limit)
                if choice not in choices:
                    choices.append(choice)
            for match, modem in choices:
                words = burst_words(capture.channel, capture.frame, capture.generation,
                                    capture.start + burst["first"], capture.start + burst["last"], order, match,
                                    modem, mer, burst["estimate"])
                records.append(Record("ana", words, 0.0, len(choices) > 1, f"burst {label}"))
            self.burst_log.append((capture, burst, mer, choices, data, error))
        analysed = sum(1 for item in results if item is not None)
        records.append(Record("ana", window_words(capture.channel, capture.frame, capture.generation, len(bursts),
                                                  analysed, capture.start, count), 0.0, False, f"window {label}"))
        return records, len(bursts), analysed

    # results
    def check_order(self):
        """An optional occupancy record must not be able to pass a required one."""
        listed = self.expected("occ")
        for record in listed:
            if not record.optional:
                continue
            for other in listed:
                if not other.optional and record.time < other.time < record.end:
                    raise AmbiguityError(f"optional {record.label} may pass {other.label}")

    def expected(self, kind):
        return sorted((r for r in self.records if r.kind == kind), key=lambda r: r.time)

    def counter_value(self, name, lower, upper):
        """The counter's value during [lower, upper], or None when it may change then."""
        value = 0
        unknown = False
        for event_lower, event_upper, delta, certain in sorted(self.counters[name], key=lambda e: e[0]):
            if event_lower <= upper and lower <= event_upper:
                return None
            if event_upper >= lower:
                continue
            if delta == "reset":
                value = 0
                unknown = False
            elif not certain:
                unknown = True
            else:
                value += delta
        return None if unknown else value & 0xFFFFFFFF

    def register_expectations(self):
        """Per register operation: None for a write or an unchecked read, else the expected data."""
        results = []
        for op, issue, done, result in self.register_log:
            if result is None or result[0] == "unknown":
                results.append(None)
            elif result[0] == "value":
                results.append(result[1])
            elif result[0] == "status":
                busy = issue[0] < RELOAD_DELAY[1] + 200
                busy |= any(t - 200 <= done[1] and issue[0] <= t + length + RELOAD_DELAY[1] + 200
                            for t, length in self.fe_resets + self.core_resets)
                results.append(None if busy else 0x60 | result[1])
            else:
                results.append(self.counter_value(result[1], issue[0], done[1]))
        return results


class DetectorChannel:
    def __init__(self):
        self.map = None
        self.usable = False
        self.generation = 0
        self.histogram = [0] * 32


class OpenMap:
    def __init__(self, frame, generation, short):
        self.frame = frame
        self.generation = generation
        self.short = short
        self.noref = True
        self.threshold = 0
        self.reference = None
        self.partial = False
        self.touched = False
        self.flushed = None
        self.expected = 0
        self.occupied = []
        self.energies = {}
