from dataclasses import dataclass, field

import numpy as np

FFT_SIZE = 512
REFERENCE = 5
REFERENCE_STEP = 2896

# the steps give every modulation a mean power of 4096^2 per point
MEAN_POWER = 4096 ** 2

# code: (levels per axis, step)
MODULATIONS = {1: (2, 2896), 2: (4, 1295), 3: (8, 632), 4: (16, 314)}


@dataclass
class Carrier:
    first_sc: int
    rb_count: int
    cp_normal: int
    cp_long: int
    level: float = 1 / 16
    channel: complex = 1.0
    subcarrier_gains: dict = field(default_factory=dict)

    @property
    def subcarriers(self):
        return 12 * min(self.rb_count, 25)

    def bins(self, dc_skip):
        count = self.subcarriers
        return [(self.first_sc + j + (1 if dc_skip and j >= count // 2 else 0)) % FFT_SIZE
                for j in range(count)]


@dataclass
class SymbolPlan:
    codes: list
    long: bool = False
    number: int = 0
    first: bool = False
    last: bool = False
    dc_skip: bool = False
    amplitude: float = 1.0
    peak: float = None
    filler: list = field(default_factory=list)
    reference_words: int = None
    extra_words: list = field(default_factory=list)
    reference_signs: dict = field(default_factory=dict)
    rb_gains: dict = field(default_factory=dict)
    subcarrier_gains: dict = field(default_factory=dict)


@dataclass
class SymbolTruth:
    start: int
    long: bool
    points: list


def random_point(code, rng):
    levels, step = MODULATIONS[code]
    axis = rng.integers(0, levels, size=2)
    return tuple(int((2 * i + 1 - levels) * step) for i in axis)


def reference_point(signs, i):
    re = -REFERENCE_STEP if signs >> (2 * i + 1) & 1 else REFERENCE_STEP
    im = -REFERENCE_STEP if signs >> (2 * i) & 1 else REFERENCE_STEP
    return re, im


def descriptor_words(plan, signs_by_rb, rb_count):
    header = (plan.number & 0xF) | plan.first << 4 | plan.last << 5 | plan.dc_skip << 6
    codes = list(plan.codes) + [0] * (32 - len(plan.codes))
    words = [header]
    for index in range(4):
        word = 0
        for slot in range(8):
            word |= (codes[8 * index + slot] & 0xF) << (4 * slot)
        words.append(word)
    references = [signs_by_rb[rb] for rb in range(min(rb_count, 25)) if codes[rb] == REFERENCE]
    if plan.reference_words is not None:
        references = references[:plan.reference_words]
    return words + references + list(plan.extra_words)


def make_symbol(carrier, plan, rng):
    """Return the frequency-domain bins, the descriptor words and the points per subcarrier."""
    rb_count = min(carrier.rb_count, 25)
    bins = carrier.bins(plan.dc_skip)
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    points = []
    signs_by_rb = {}
    for rb in range(rb_count):
        if plan.codes[rb] == REFERENCE:
            signs = plan.reference_signs.get(rb)
            if signs is None:
                signs = int(rng.integers(0, 1 << 24))
            signs_by_rb[rb] = signs

    words = descriptor_words(plan, signs_by_rb, rb_count)

    # a reference block without its word is sent with positive signs
    given = [rb for rb in range(rb_count) if plan.codes[rb] == REFERENCE]
    if plan.reference_words is not None:
        for rb in given[plan.reference_words:]:
            signs_by_rb[rb] = 0

    for j, b in enumerate(bins):
        rb = j // 12
        code = plan.codes[rb]
        point = None
        if code == REFERENCE:
            point = reference_point(signs_by_rb[rb], j % 12)
        elif code in MODULATIONS:
            point = random_point(code, rng)
        elif rb in plan.filler:
            spectrum[b] = carrier.level * complex(*random_point(1, rng))
        if point is not None:
            gain = (carrier.subcarrier_gains.get(j, 1.0) * plan.rb_gains.get(rb, 1.0)
                    * plan.subcarrier_gains.get(j, 1.0))
            spectrum[b] = carrier.level * gain * complex(*point)
        points.append(point)

    spectrum *= carrier.channel * plan.amplitude
    return spectrum, words, points


def symbol_waveform(spectrum, cp):
    useful = np.fft.ifft(spectrum) * FFT_SIZE
    return np.concatenate([useful[FFT_SIZE - cp:], useful])


def quantize(waveform):
    levels = np.floor(np.stack([waveform.real, waveform.imag]) + 0.5)
    clipped = int(np.count_nonzero((levels > 32767) | (levels < -32768)))
    levels = np.clip(levels, -32768, 32767).astype(np.int64)
    return levels[0], levels[1], clipped


@dataclass
class Case:
    samples: list
    descriptors: list
    truth: list
    clipped: int


def make_case(carrier, plans, rng, noise=0.0, preroll=64, preroll_plan=None):
    """Build the tagged sample stream and descriptor stream of a case."""
    pieces = []
    tags = []
    truth = []
    position = 0

    # pre-roll: the tail of a symbol, then one normal-prefix symbol the engine drops
    if preroll_plan is not None:
        spectrum, _, _ = make_symbol(carrier, preroll_plan, rng)
        tail = symbol_waveform(spectrum, carrier.cp_normal)[-preroll:] if preroll else []
        pieces.append(np.asarray(tail, dtype=complex))
        tags.extend([0] * len(tail))
        position += len(tail)
        spectrum, _, _ = make_symbol(carrier, preroll_plan, rng)
        waveform = symbol_waveform(spectrum, carrier.cp_normal)
        pieces.append(waveform)
        tags.extend([1] + [0] * (len(waveform) - 1))
        position += len(waveform)

    descriptors = []
    for plan in plans:
        spectrum, words, points = make_symbol(carrier, plan, rng)
        cp = carrier.cp_long if plan.long else carrier.cp_normal
        waveform = symbol_waveform(spectrum, cp)
        if plan.peak is not None:
            waveform *= plan.peak / np.max(np.abs(np.stack([waveform.real, waveform.imag])))
        pieces.append(waveform)
        tags.extend([1 | (2 if plan.long else 0)] + [0] * (len(waveform) - 1))
        truth.append(SymbolTruth(position, plan.long, points))
        position += len(waveform)
        for index, word in enumerate(words):
            descriptors.append((index == len(words) - 1, word & 0xFFFFFFFF))

    stream = np.concatenate(pieces)
    if noise > 0:
        stream = stream + noise * (rng.standard_normal(len(stream))
                                   + 1j * rng.standard_normal(len(stream)))
    i_values, q_values, clipped = quantize(stream)
    samples = [(tag, (int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF))
               for tag, i, q in zip(tags, i_values, q_values)]
    return Case(samples, descriptors, truth, clipped)


def noise_for_evm(evm, level, channel=1.0):
    """Per-axis noise that gives the wanted EVM at this level."""
    bin_power = evm ** 2 * (level * abs(channel)) ** 2 * MEAN_POWER
    return float(np.sqrt(FFT_SIZE * bin_power / 2))


def gain_register(factor):
    """Mantissa in [2^14, 2^15) and shift for a real gain factor."""
    shift = 0
    while factor * 2 ** (shift + 1) < 2 ** 15 and shift < 31:
        shift += 1
    mantissa = int(round(factor * 2 ** shift))
    if mantissa >= 2 ** 15:
        mantissa = int(round(factor * 2 ** (shift - 1)))
        shift -= 1
    return mantissa, shift
