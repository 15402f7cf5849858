from typing import NamedTuple

STATES = 16
SYMBOLS = 4
SAMPLE_BITS = 6
TAP_BITS = 6
METRIC_MODULUS = 1024
METRIC_SIGN_BIT = 9
LEVEL_MIN = -64
LEVEL_MAX = 63

WINDOW_STEPS = 256
SETTLE_STEPS = 32
MERGE_STEPS = 32
DECIDED_STEPS = WINDOW_STEPS - SETTLE_STEPS - MERGE_STEPS
BEAT_PAIRS = 8
TAIL_STEPS = 32
MAX_DELAY = 32
FLUSH_CYCLES = 24
NUM_ENGINES = 6
SLOTS = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


class Taps(NamedTuple):
    main_a: int
    post_a: int
    xtalk_a: int
    main_b: int
    post_b: int
    xtalk_b: int

    # {xb, pb, mb, xa, pa, ma}, main_a in bits 5:0
    def pack(self):
        fields = (self.main_a, self.post_a, self.xtalk_a, self.main_b, self.post_b, self.xtalk_b)
        word = 0
        for position, tap in enumerate(fields):
            word |= to_unsigned(tap, TAP_BITS) << (TAP_BITS * position)
        return word

    @classmethod
    def unpack(cls, word):
        return cls(*(to_signed(word >> (TAP_BITS * position), TAP_BITS) for position in range(6)))


RESET_TAPS = Taps(8, 0, 0, 8, 0, 0)


def amplitude(symbol):
    return 2 * symbol - 3


def saturate(level):
    return min(max(level, LEVEL_MIN), LEVEL_MAX)


def level_a(taps, a, a_previous, b):
    return saturate(taps.main_a * amplitude(a) + taps.post_a * amplitude(a_previous) + taps.xtalk_a * amplitude(b))


def level_b(taps, b, b_previous, a):
    return saturate(taps.main_b * amplitude(b) + taps.post_b * amplitude(b_previous) + taps.xtalk_b * amplitude(a))


def distance(sample, level):
    if sample is None:
        return 0
    return abs(sample - level)


def branch_metric(taps, sample_a, sample_b, previous_state, state):
    a_previous, b_previous = divmod(previous_state, SYMBOLS)
    a, b = divmod(state, SYMBOLS)
    return distance(sample_a, level_a(taps, a, a_previous, b)) + distance(sample_b, level_b(taps, b, b_previous, a))


def branch_metrics(taps, sample_a, sample_b):
    # metrics[state][previous_state]
    return [[branch_metric(taps, sample_a, sample_b, previous, state) for previous in range(STATES)]
            for state in range(STATES)]


def less(u, v):
    return (u - v) % METRIC_MODULUS >> METRIC_SIGN_BIT == 1


def select(values):
    # pairwise tree, the lower index wins a tie at every node
    indices = list(range(len(values)))
    while len(indices) > 1:
        indices = [right if less(values[right], values[left]) else left
                   for left, right in zip(indices[0::2], indices[1::2])]
    return indices[0]


def acs_step(metrics, taps, sample_a, sample_b):
    new_metrics = []
    pointers = []
    for state, branches in enumerate(branch_metrics(taps, sample_a, sample_b)):
        candidates = [(metrics[previous] + branches[previous]) % METRIC_MODULUS for previous in range(STATES)]
        previous = select(candidates)
        new_metrics.append(candidates[previous])
        pointers.append(previous)
    return new_metrics, pointers


def trace_back(survivors, state):
    path = [None] * len(survivors)
    for step in range(len(survivors) - 1, SETTLE_STEPS - 1, -1):
        path[step] = state
        state = survivors[step][state]
    return path


def decide_window(taps, samples_a, samples_b):
    metrics = [0] * STATES
    survivors = []
    for sample_a, sample_b in zip(samples_a, samples_b, strict=True):
        metrics, pointers = acs_step(metrics, taps, sample_a, sample_b)
        survivors.append(pointers)
    path = trace_back(survivors, select(metrics))
    return path[SETTLE_STEPS:SETTLE_STEPS + DECIDED_STEPS]


_window_cache = {}


def decide_window_cached(taps, samples_a, samples_b):
    key = (taps, tuple(samples_a), tuple(samples_b))
    if key not in _window_cache:
        _window_cache[key] = decide_window(taps, samples_a, samples_b)
    return _window_cache[key]


def deskew(lane_a, lane_b, delay_a, delay_b):
    if not (0 <= delay_a <= MAX_DELAY and 0 <= delay_b <= MAX_DELAY):
        raise ValueError("deskew delay out of range")
    pairs = len(lane_a)
    length = pairs + TAIL_STEPS
    steps_a = [None] * length
    steps_b = [None] * length
    steps_a[delay_a:delay_a + pairs] = lane_a
    steps_b[delay_b:delay_b + pairs] = lane_b
    return steps_a, steps_b


def window_count(length):
    return -(-length // DECIDED_STEPS)


def window_first_step(k):
    return DECIDED_STEPS * k - SETTLE_STEPS


def lead_steps(delay_a, delay_b):
    # the deskew leads with a blank beat for every 8 symbols that both lanes are late, up to three
    return BEAT_PAIRS * min(3, min(delay_a, delay_b) // BEAT_PAIRS)


def windows_opened(length, delay_a=0, delay_b=0):
    # window k opens on the beat of its step 192k - 32 unless the deskew sent that beat after the
    # stream's end, which it knows only past its lead beats
    return window_count(length + lead_steps(delay_a, delay_b))


def windows_cancelled(length, delay_a=0, delay_b=0):
    return windows_opened(length, delay_a, delay_b) - window_count(length)


def window_samples(steps, k):
    first = window_first_step(k)
    return [steps[n] if 0 <= n < len(steps) else None for n in range(first, first + WINDOW_STEPS)]


def decide_stream(lane_a, lane_b, delay_a, delay_b, window_taps):
    steps_a, steps_b = deskew(lane_a, lane_b, delay_a, delay_b)
    decisions = []
    for k in range(window_count(len(steps_a))):
        decisions += decide_window_cached(window_taps(k), window_samples(steps_a, k), window_samples(steps_b, k))
    return collect(decisions, len(lane_a), delay_a, delay_b)


def collect(decisions, pairs, delay_a, delay_b):
    return [(decisions[i + delay_a] // SYMBOLS, decisions[i + delay_b] % SYMBOLS) for i in range(pairs)]


class Beat(NamedTuple):
    gap: int
    start: int
    lane_a: tuple
    lane_b: tuple

    # {gap[7:0], start, lane_b[47:0], lane_a[47:0]}
    def pack(self):
        word = self.gap << 97 | self.start << 96
        for i in range(BEAT_PAIRS):
            word |= to_unsigned(self.lane_a[i], SAMPLE_BITS) << (SAMPLE_BITS * i)
            word |= to_unsigned(self.lane_b[i], SAMPLE_BITS) << (48 + SAMPLE_BITS * i)
        return word

    @classmethod
    def unpack(cls, word):
        lane_a = tuple(to_signed(word >> (SAMPLE_BITS * i), SAMPLE_BITS) for i in range(BEAT_PAIRS))
        lane_b = tuple(to_signed(word >> (48 + SAMPLE_BITS * i), SAMPLE_BITS) for i in range(BEAT_PAIRS))
        return cls(word >> 97 & 0xff, word >> 96 & 1, lane_a, lane_b)


class DecisionBeat(NamedTuple):
    start: int
    lane_a: tuple
    lane_b: tuple

    # {start, lane_b[15:0], lane_a[15:0]}
    def pack(self):
        word = self.start << 32
        for i in range(BEAT_PAIRS):
            word |= self.lane_a[i] << (2 * i)
            word |= self.lane_b[i] << (16 + 2 * i)
        return word


def split_streams(beats):
    streams = []
    for index, beat in enumerate(beats):
        if index == 0 or beat.start or beat.gap >= FLUSH_CYCLES:
            streams.append([])
        streams[-1].append(beat)
    return streams


def stream_lanes(beats):
    lane_a = [sample for beat in beats for sample in beat.lane_a]
    lane_b = [sample for beat in beats for sample in beat.lane_b]
    return lane_a, lane_b


class Window(NamedTuple):
    stream: int
    index: int
    number: int
    engine: int
    slot: int
    cancelled: bool
    kept_number: int


def deal(stream_lengths, engines=NUM_ENGINES, first_number=0, first_kept_number=0, delay_a=0, delay_b=0):
    windows = []
    number = first_number
    kept_number = first_kept_number
    for stream, pairs in enumerate(stream_lengths):
        length = pairs + TAIL_STEPS
        for k in range(windows_opened(length, delay_a, delay_b)):
            cancelled = k >= window_count(length)
            windows.append(Window(stream, k, number, number % engines, number // engines % SLOTS,
                                  cancelled, None if cancelled else kept_number))
            number += 1
            kept_number += not cancelled
    return windows


def generation_taps(updates):
    # updates: (first window, taps) in the order applied, the first at window 0
    def taps_of(window):
        current = None
        for first, taps in updates:
            if first <= window:
                current = taps
        return current
    return taps_of


def run_case(beats, delay_a, delay_b, taps_of_window):
    streams = split_streams(beats)
    windows = deal([len(stream) * BEAT_PAIRS for stream in streams], delay_a=delay_a, delay_b=delay_b)
    output = []
    output_windows = []
    for stream_index, stream in enumerate(streams):
        kept = [w.kept_number for w in windows if w.stream == stream_index and not w.cancelled]
        lane_a, lane_b = stream_lanes(stream)
        decisions = decide_stream(lane_a, lane_b, delay_a, delay_b, lambda k: taps_of_window(kept[k]))
        for first in range(0, len(decisions), BEAT_PAIRS):
            group = decisions[first:first + BEAT_PAIRS]
            output.append(DecisionBeat(int(first == 0), tuple(a for a, _ in group), tuple(b for _, b in group)))
            output_windows.append(kept[(first + delay_a) // DECIDED_STEPS])
    return output, output_windows


def clip(value, bits=SAMPLE_BITS):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def channel(taps, symbols_a, symbols_b, noise_a=None, noise_b=None):
    # symbols_x[0] is the symbol before the first sample
    samples_a = []
    samples_b = []
    for n in range(1, len(symbols_a)):
        ya = level_a(taps, symbols_a[n], symbols_a[n - 1], symbols_b[n])
        yb = level_b(taps, symbols_b[n], symbols_b[n - 1], symbols_a[n])
        if noise_a is not None:
            ya += noise_a[n - 1]
            yb += noise_b[n - 1]
        samples_a.append(clip(ya))
        samples_b.append(clip(yb))
    return samples_a, samples_b
