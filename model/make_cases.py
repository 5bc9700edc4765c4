#!/usr/bin/env python3
import argparse
import cmath
import math
from pathlib import Path

import numpy as np

import ofdm_signal as ofdm
import yambio_model as model

HERE = Path(__file__).resolve().parent


SymbolPlan = ofdm.SymbolPlan

NR_FIRST_SC = 512 - 144
LTE_FIRST_SC = 512 - 150


def phasor(gain, degrees):
    return gain * cmath.exp(1j * math.radians(degrees))


def slot_plans(rows, long_symbols=(0,), dc_skip=False):
    plans = []
    for number, codes in enumerate(rows):
        plans.append(SymbolPlan(codes=list(codes), long=number in long_symbols, number=number,
                                first=number == 0, last=number == len(rows) - 1,
                                dc_skip=dc_skip))
    return plans


# One reference symbol trains the equalizers. Most cases carry a second one, so that their
# training record has a residual to report.
TRAINING_SYMBOLS = (0, 7)
SINGLE_REFERENCE = (0,)


def training_rows(rows, rb_count=24, symbols=None):
    rows = list(rows)
    for number in TRAINING_SYMBOLS if symbols is None else symbols:
        if number < len(rows):
            rows[number] = [5] * rb_count + list(rows[number][rb_count:])
    return rows


def random_codes(rng, count, choices=(1, 2, 3, 4)):
    return [int(code) for code in rng.choice(choices, size=count)]


def nominal_config(carrier, offsets, rb_field=None, gain=None):
    if gain is None:
        gain = ofdm.gain_register(1 / (carrier.level * abs(carrier.channel)))
    return model.Config(
        early_normal=offsets[0], late_normal=offsets[1],
        early_long=offsets[2], late_long=offsets[3],
        rb_field=carrier.rb_count if rb_field is None else rb_field,
        first_sc=carrier.first_sc, cp_normal=carrier.cp_normal, cp_long=carrier.cp_long,
        gain_mantissa=gain[0], gain_shift=gain[1],
    )


def nr_carrier(**settings):
    settings.setdefault("first_sc", NR_FIRST_SC)
    settings.setdefault("rb_count", 24)
    return ofdm.Carrier(cp_normal=36, cp_long=44, **settings)


# cases

def nr_workload(rng):
    carrier = nr_carrier(channel=phasor(0.85, 30))
    plans = []
    for slot in range(3):
        rows = []
        for number in range(14):
            if number == 0:
                codes = [1] * 24
            elif number == 1:
                codes = [0 if rb in (5, 17) else 1 for rb in range(24)]
            elif number == 2:
                codes = [5] * 24
            elif number == 11:
                codes = [5 if rb % 2 == 0 else 4 for rb in range(24)]
            else:
                codes = random_codes(rng, 24)
            rows.append(codes)
        plans += slot_plans(rows)
    config = nominal_config(carrier, (8, 32, 8, 40))
    noise = ofdm.noise_for_evm(0.01, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 152


def lte_slot(rng):
    carrier = ofdm.Carrier(first_sc=LTE_FIRST_SC, rb_count=25, cp_normal=36, cp_long=40,
                           channel=phasor(0.95, -40))
    rows = [
        [5] * 25,
        [1] * 25,
        [2] * 25,
        [3] * 25,
        [5 if rb % 2 == 0 else 1 for rb in range(25)],
        [4] * 25,
        random_codes(rng, 25),
        [5] * 25,
    ]
    for _ in range(5):
        rows.append(random_codes(rng, 25, (0, 1, 2, 3, 4)))
    rows.append(random_codes(rng, 25))
    plans = slot_plans(rows, long_symbols=(0, 7), dc_skip=True)
    config = nominal_config(carrier, (0, 36, 0, 40))
    noise = ofdm.noise_for_evm(0.015, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 64


def windows_r1(rng):
    carrier = nr_carrier(first_sc=LTE_FIRST_SC, rb_count=25, channel=phasor(1.0, 12))

    # codes above the clamped block count must be ignored
    beyond = [3, 5, 9, 15, 1, 2, 4]
    rows = [[5] * 25 + beyond] + [[4] * 25 + beyond] * 13
    plans = slot_plans(training_rows(rows, 25)) + slot_plans(rows)
    plans[14].extra_words = [0xDEADBEEF]
    config = nominal_config(carrier, (11, 25, 11, 33), rb_field=31)
    return config, carrier, plans, 0.0, 64


def alloc_r2(rng):
    carrier = nr_carrier(first_sc=400, rb_count=20, channel=phasor(0.8, 20))

    def block(code, first, count):
        return [code if first <= rb < first + count else 0 for rb in range(20)]

    beyond = [3, 3, 3, 3, 3]
    first_slot = [
        [6 if rb == 3 else 15 if rb == 9 else 12 if rb == 14 else 0 for rb in range(20)],
        [0] * 20,
        block(5, 0, 8),
        block(2, 6, 8),
        block(1, 12, 8),
        block(3, 0, 8),
        [code if 6 <= rb < 14 else 0 for rb, code in enumerate(random_codes(rng, 20))],
        [0] * 20,
        block(5, 12, 8),
        block(2, 0, 8),
        block(4, 6, 8),
        block(1, 12, 8),
        block(3, 0, 10),
        block(2, 10, 10),
    ]
    plans = slot_plans([row + beyond for row in first_slot])
    plans[0].filler = list(range(20))
    plans[1].filler = list(range(10, 20))
    plans[1].codes[22] = 5
    plans[7].filler = list(range(20))
    plans[8].reference_words = 6

    second_slot = [[5] * 10 + [1] * 10]
    for number in range(1, 14):
        start = (0, 5, 10)[number % 3]
        second_slot.append([code if start <= rb < start + 10 else 0
                            for rb, code in enumerate(random_codes(rng, 20))])
    second = slot_plans([row + beyond for row in second_slot])
    second[5].extra_words = [0x0BADF00D + index for index in range(28)]
    plans += second

    config = nominal_config(carrier, (4, 36, 4, 44))
    noise = ofdm.noise_for_evm(0.007, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 64


FULLSCALE_RB = 13
FULLSCALE_TONE = 12 * FULLSCALE_RB + 5


def tone_slot(rng, symbols, clipped):
    # the other subcarriers of the block are 42 dB down, so the tone sets the gain
    gains = {j: 1 / 128 for j in range(12 * FULLSCALE_RB, 12 * FULLSCALE_RB + 12)}
    gains[FULLSCALE_TONE] = 1.0
    carrier = nr_carrier(channel=phasor(1.0, 0), subcarrier_gains=gains)
    rows = [[5 if rb == FULLSCALE_RB else 0 for rb in range(24)]] * symbols
    plans = slot_plans(rows)
    signs = int(rng.integers(0, 1 << 24))
    for number, plan in enumerate(plans):
        plan.number = number % 16
        plan.reference_signs = {FULLSCALE_RB: signs}
        plan.peak = 32000 * (1.3 if number in clipped else 1.0)
    config = nominal_config(carrier, (8, 32, 8, 40), gain=(0x4000, 14))
    return config, carrier, plans, 0.0, 64


def fullscale_r7(rng):
    return tone_slot(rng, 14, (5, 9))


OVERRANGE_SYMBOLS = 20


def overrange_r20(rng):
    # Szz of the tone passes 2^31 - 1 at symbol 17, and the symbol count stops at 15
    return tone_slot(rng, OVERRANGE_SYMBOLS, ())


AMPLITUDE_FIRST_HIGH = (True, False, True, False)


def amplitude_c2(rng):
    carrier = nr_carrier(channel=phasor(0.9, -15))
    plans = []
    for slot, first_high in enumerate(AMPLITUDE_FIRST_HIGH):
        # a later slot opens with 256QAM, which pass 1 decides with the Cm just loaded
        first = [5] * 24 if slot == 0 else [4] * 24
        rows = [first] + [random_codes(rng, 24, (1, 2, 3)) for _ in range(13)]
        slot_plan = slot_plans(training_rows(rows) if slot == 0 else rows)
        for number, plan in enumerate(slot_plan):
            plan.amplitude = 1.05 if (number % 2 == 0) == first_high else 0.95
        plans += slot_plan
    config = nominal_config(carrier, (8, 32, 8, 40),
                            gain=ofdm.gain_register(1 / (carrier.level * 0.9 * 1.05)))
    return config, carrier, plans, 0.0, 64


SINGLE_RB = 7


def single_c5(rng):
    carrier = nr_carrier(channel=phasor(0.9, 35))
    rows = [[0 if rb == SINGLE_RB else 5 for rb in range(24)]]
    for number in range(1, 14):
        codes = random_codes(rng, 24, (2, 3))
        codes[SINGLE_RB] = 3 if number == 9 else 0
        rows.append(codes)
    training = training_rows(rows)
    for number in TRAINING_SYMBOLS:
        training[number][SINGLE_RB] = 0
    plans = slot_plans(training) + slot_plans(rows)

    # a small phase offset on the lone block makes the floored sums go negative
    plans[14 + 9].rb_gains = {SINGLE_RB: phasor(1.0, -2)}
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, plans, 0.0, 64


RIPPLE_SUBCARRIER = 100
RIPPLE_SLOTS = 3


def data_slots(code, slots, references=TRAINING_SYMBOLS):
    rows = [[5] * 24] + [[code] * 24] * 13
    plans = slot_plans(training_rows(rows, symbols=references))
    for _ in range(1, slots):
        plans += slot_plans(rows)
    return plans


def ripple_c1(rng):
    carrier = nr_carrier(channel=phasor(1.0, 5), subcarrier_gains={RIPPLE_SUBCARRIER: 1.1})
    plans = data_slots(4, RIPPLE_SLOTS)
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, plans, 0.0, 64


def signed_bin(k):
    return k - ofdm.FFT_SIZE if k >= ofdm.FFT_SIZE // 2 else k


def band_channel(carrier, ripple_db, cycles, delay):
    """A sine ripple in dB over the used subcarriers and a phase of 2 pi delay k / 512 on bin k."""
    gains = {}
    count = carrier.subcarriers
    for j, k in enumerate(carrier.bins(False)):
        level = ripple_db / 2 * math.sin(2 * math.pi * cycles * j / count)
        gains[j] = 10 ** (level / 20) * cmath.exp(2j * math.pi * delay * signed_bin(k) / 512)
    return gains


BAND_RIPPLE_DB = 2.0
BAND_CYCLES = 1.5
BAND_DELAY = 0.05


def band_carrier():
    carrier = nr_carrier(channel=phasor(0.9, 20))
    carrier.subcarrier_gains = band_channel(carrier, BAND_RIPPLE_DB, BAND_CYCLES, BAND_DELAY)
    return carrier


def ripple_band_256(rng):
    carrier = band_carrier()
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, data_slots(4, 4, SINGLE_REFERENCE), 0.0, 64


def ripple_band_64(rng):
    carrier = band_carrier()
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, data_slots(3, 3), 0.0, 64


def enable_first(rng):
    carrier = nr_carrier(channel=phasor(0.8, -50))
    carrier.subcarrier_gains = band_channel(carrier, 1.5, 1, 0.03)
    plans = []
    for slot in range(2):
        rows = [[5] * 24] + [random_codes(rng, 24) for _ in range(13)]
        plans += slot_plans(training_rows(rows) if slot == 0 else rows)
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, plans, 0.0, 64


STEP_SLOTS = 5
FLAT_STEP_SLOT = 2
RIPPLE_STEP_SLOT = 3
STEP_DB = 1.0

# at the ripple's upper peak, 1.5 dB above the mean once the upper half has stepped
IDLE_RB = 20
IDLE_SLOT = 3


def channel_step(rng):
    # the whole band steps by 1 dB, and one slot later the upper half of the band alone
    carrier = band_carrier()
    upper = {j: 10 ** (STEP_DB / 20) for j in range(carrier.subcarriers // 2, carrier.subcarriers)}
    plans = data_slots(3, STEP_SLOTS)
    for number, plan in enumerate(plans):
        slot = number // 14
        if slot >= FLAT_STEP_SLOT:
            plan.amplitude = 10 ** (STEP_DB / 20)
        if slot >= RIPPLE_STEP_SLOT:
            plan.subcarrier_gains = upper
        if slot == IDLE_SLOT:
            plan.codes = [0 if rb == IDLE_RB else code for rb, code in enumerate(plan.codes)]
    config = nominal_config(carrier, (8, 32, 8, 40))
    return config, carrier, plans, 0.0, 64


# explicit streams

def silence(count):
    return [(0, 0)] * count


def packed(value):
    return (int(value.real) & 0xFFFF) << 16 | (int(value.imag) & 0xFFFF)


# the samples carry the waveform in their top WORD_WIDTH bits, so the FFT input is exact
def exact_symbol(bins, cp):
    spectrum = np.zeros(ofdm.FFT_SIZE, dtype=complex)
    for k, value in bins.items():
        spectrum[k] = complex(*value)
    waveform = ofdm.symbol_waveform(spectrum, cp) * 2 ** (16 - model.WORD_WIDTH)
    i_values, q_values, clipped = ofdm.quantize(waveform)
    assert clipped == 0
    return [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in zip(i_values, q_values)]


def descriptor_stream(plans, rb_count):
    stream = []
    for plan in plans:
        words = ofdm.descriptor_words(plan, dict(plan.reference_signs), rb_count)
        stream += [(index == len(words) - 1, word & 0xFFFFFFFF) for index, word in enumerate(words)]
    return stream


def dropped_preroll(cp):
    return silence(64) + [(1, 0)] + silence(511 + cp)


FLOORED_RB = 0
FLOORED_REFERENCE_RB = 21

# The waveform is constant, so the FFT gives bin 0 alone and without rounding. The reference
# block lies on zero bins. While the back-end is unmeasured, pass 1 takes the references alone,
# so both symbols find P = 0 and no factor loads. Subcarrier 0 then sums (2524, 0) against a
# 16QAM point and (612, 0) against a 256QAM point, which leaves D = 2 after the floors.
FLOORED_SYMBOLS = [
    ({0: (2524, 0)}, {FLOORED_RB: 2}),
    ({0: (612, 0)}, {FLOORED_RB: 4}),
]


def floored_d2(rng):
    config = model.Config(early_normal=4, late_normal=20, early_long=4, late_long=28,
                          rb_field=25, first_sc=0, cp_normal=36, cp_long=44,
                          gain_mantissa=0x4000, gain_shift=14)
    samples = dropped_preroll(config.cp_normal)

    # an empty training slot, so that subcarrier 0 reaches the sums of the next slot
    plans = [SymbolPlan(codes=[0] * 25, long=True, number=0, first=True, last=True)]
    words = exact_symbol(FLOORED_SYMBOLS[0][0], config.cp_long)
    samples += [(3, words[0])] + [(0, word) for word in words[1:]]
    for number, (bins, codes) in enumerate(FLOORED_SYMBOLS):
        row = [codes.get(rb, 0) for rb in range(25)]
        row[FLOORED_REFERENCE_RB] = 5
        long = number == 0
        plans.append(SymbolPlan(codes=row, long=long, number=number, first=number == 0,
                                last=number == len(FLOORED_SYMBOLS) - 1,
                                reference_signs={FLOORED_REFERENCE_RB: 0}))
        words = exact_symbol(bins, config.cp_long if long else config.cp_normal)
        samples += [(3 if long else 1, words[0])] + [(0, word) for word in words[1:]]
    samples += silence(64)
    case = ofdm.Case(samples, descriptor_stream(plans, 25), [], 0)
    return config, plans, case


INVERTED_DATA_RB = 10
INVERTED_REFERENCE_BLOCKS = (21, 22, 23)

# Fd.re 6 above the bottom of its range, and a 64QAM point sliced 0.7 short of a threshold that
# Fd.re = -32,768 meets exactly. Bins 128 and 256 of a waveform that repeats every four samples
# come out of the FFT exactly. Symbol 0 is the first measured symbol after the enable, so pass 1
# takes the three reference blocks alone, at the unit factor. Bin 256 lies opposite its points and
# the other reference bins are zero, so P = -2 x 2896 x 6517 is real, and Q = 36 x 2 x 2896^2 has
# 18,428 in its top 15 bits. One or two reference blocks would need a bin beyond the input range
# for this F. The solve gives F = Fd = (-32762, 0) with a shift of 11, and pass 2 slices (237, 237)
# to -3791.3 per axis, short of the threshold 3792 = 237 x 16. In symbol 1 the reference bins are
# zero and bin 128 is beyond the trusted bound, so the trusted decisions find P = 0 and the factor
# stays. Symbol 1 decides bin 128 at levels 5 and 7 from the start that fits its 64QAM block
# best, so the residual of bin 128 depends on the decision of symbol 0.
INVERTED_SYMBOLS = [
    {128: (237, 237), 256: (-6517, -6517)},
    {128: (198, 198)},
]


def inverted_p25(rng):
    config = model.Config(early_normal=4, late_normal=20, early_long=4, late_long=28,
                          rb_field=25, first_sc=0, cp_normal=36, cp_long=44,
                          gain_mantissa=0x4000, gain_shift=14)
    samples = dropped_preroll(config.cp_normal)

    # an empty training slot, so that the 64QAM block reaches the sums of the next slot
    plans = [SymbolPlan(codes=[0] * 25, long=True, number=0, first=True, last=True)]
    words = exact_symbol(INVERTED_SYMBOLS[0], config.cp_long)
    samples += [(3, words[0])] + [(0, word) for word in words[1:]]
    signs = {rb: 0 for rb in INVERTED_REFERENCE_BLOCKS}
    for number, bins in enumerate(INVERTED_SYMBOLS):
        row = [5 if rb in signs else 3 if rb == INVERTED_DATA_RB else 0 for rb in range(25)]
        long = number == 0
        plans.append(SymbolPlan(codes=row, long=long, number=number, first=number == 0,
                                last=number == len(INVERTED_SYMBOLS) - 1,
                                reference_signs=signs))
        words = exact_symbol(bins, config.cp_long if long else config.cp_normal)
        samples += [(3 if long else 1, words[0])] + [(0, word) for word in words[1:]]
    samples += silence(64)
    case = ofdm.Case(samples, descriptor_stream(plans, 25), [], 0)
    return config, plans, case


CROWDED_SPACING = 160
CROWDED_SYMBOLS = 14
CROWDED_QUIET = 5
CROWDED_RB = 8


def crowded_s5(rng):
    # symbol starts 160 samples apart keep the symbol FIFO full. Window B of symbol 5 sees
    # only zeros, so its solve finds P = 0 and ends early, and reader B takes the next start
    # before reader A does.
    config = model.Config(early_normal=8, late_normal=12, early_long=8, late_long=12,
                          rb_field=CROWDED_RB, first_sc=512 - 48, cp_normal=36, cp_long=44,
                          gain_mantissa=0x4000, gain_shift=14)
    samples = dropped_preroll(config.cp_normal)
    first = len(samples)
    length = (CROWDED_SYMBOLS - 1) * CROWDED_SPACING + config.late_normal + 512 + 64
    values = rng.integers(-2000, 2001, size=(length, 2))
    stream = [complex(int(re), int(im)) for re, im in values]
    quiet = CROWDED_QUIET * CROWDED_SPACING
    for n in range(quiet + config.early_normal, quiet + config.late_normal):
        stream[n] = complex(1500, -1500)
    for n in range(quiet + config.late_normal, quiet + config.late_normal + 512):
        stream[n] = 0
    tags = [0] * length
    for number in range(CROWDED_SYMBOLS):
        tags[number * CROWDED_SPACING] = 3 if number == 0 else 1
    samples += [(tag, packed(value)) for tag, value in zip(tags, stream)]

    # every symbol is a reference symbol, because the training slot sums references only
    plans = []
    for number in range(CROWDED_SYMBOLS):
        signs = {rb: int(rng.integers(0, 1 << 24)) for rb in range(CROWDED_RB)}
        plans.append(SymbolPlan(codes=[5] * CROWDED_RB + [0] * (25 - CROWDED_RB),
                                long=number == 0, number=number, first=number == 0,
                                last=number == CROWDED_SYMBOLS - 1, reference_signs=signs))
    assert first >= 600
    case = ofdm.Case(samples, descriptor_stream(plans, CROWDED_RB), [], 0)
    return config, plans, case


# the stream of crowded_s5 with its subcarriers one resource block higher, for a second
# configuration of the same samples
SHIFTED_FIRST_SC = 512 - 48 + 12


def crowded_shift(rng):
    config, plans, case = crowded_s5(rng)
    config.first_sc = SHIFTED_FIRST_SC
    return config, plans, case


# bins at 0.08 of full scale, with the gain that maps them to the unit 4096 at WORD_WIDTH 14
SENT_LEVEL = 0.08
SENT_GAIN = (0x6400, 9)
SENT_OFFSETS = (8, 28, 8, 36)
SENT_PHASE = 1.0
SENT_SLOTS = 3


def sent_carrier(**settings):
    settings.setdefault("first_sc", LTE_FIRST_SC)
    settings.setdefault("rb_count", 25)
    return nr_carrier(level=SENT_LEVEL, channel=cmath.exp(1j * SENT_PHASE), **settings)


PARTIAL_SYMBOL = 5
PARTIAL_BLOCKS = 8
PARTIAL_DELAY = 0.1


def ripple_delay_channel(carrier, phases):
    """Ripple of sin(2 pi 3 f + p1) + 0.5 sin(2 pi 7 f + p2) dB and a delay of 0.1 sample."""
    gains = {}
    for j, k in enumerate(carrier.bins(False)):
        f = signed_bin(k) / ofdm.FFT_SIZE
        level = (math.sin(2 * math.pi * 3 * f + phases[0])
                 + 0.5 * math.sin(2 * math.pi * 7 * f + phases[1]))
        gains[j] = 10 ** (level / 20) * cmath.exp(-2j * math.pi * f * PARTIAL_DELAY)
    return gains


def partial_band_256(rng):
    # one symbol of every later slot fills only the lowest blocks, so its own common phase
    # lies away from the band's
    carrier = sent_carrier()
    carrier.subcarrier_gains = ripple_delay_channel(carrier, rng.uniform(0, 2 * math.pi, 2))
    rows = [[5] * 25] + [[4] * 25] * 13
    plans = slot_plans(training_rows(rows, 25))
    partial = [4 if rb < PARTIAL_BLOCKS else 0 for rb in range(25)]
    for _ in range(1, SENT_SLOTS):
        plans += slot_plans(rows[:PARTIAL_SYMBOL] + [partial] + rows[PARTIAL_SYMBOL + 1:])
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.01, carrier.level)
    return config, carrier, plans, noise, 64


GAIN_STEP = 0.05


def stepped_slots(rng, rb_count, steps):
    # seven symbols of each slot take the first step and seven the second, in an order drawn
    # per slot
    rows = [[5] * rb_count] + [[4] * rb_count] * 13
    plans = []
    for _ in range(SENT_SLOTS):
        slot_plan = slot_plans(rows)
        order = rng.permutation([0] * 7 + [1] * 7)
        for plan, index in zip(slot_plan, order):
            plan.amplitude = steps[index]
        plans += slot_plan
    return plans


def gain_step_256(rng):
    carrier = sent_carrier()
    plans = stepped_slots(rng, 25, (1 + GAIN_STEP, 1 - GAIN_STEP))
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


# one to four resource blocks clear of bin 0, which leave a symbol few points for its common
# factor
STEP_FIRST_SC = 100
PHASE_STEP = 3.0


def phase_step_2rb(rng):
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=2)
    plans = stepped_slots(rng, 2, (phasor(1.0, PHASE_STEP), phasor(1.0, -PHASE_STEP)))
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


def phase_step_11rb(rng):
    # eleven blocks, one more than a narrow symbol holds, at 1% of noise
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=11)
    plans = stepped_slots(rng, 11, (phasor(1.0, PHASE_STEP), phasor(1.0, -PHASE_STEP)))
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.01, carrier.level)
    return config, carrier, plans, noise, 64


def data_first_gain(rng):
    # two slots of 256QAM and no reference after an enable whose GAIN_INIT is 6 times the gain
    # that the level needs, where the case before ran at the nominal one, so that both the
    # mantissa and the shift differ
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=2)
    plans = slot_plans([[4, 4]] * 14) + slot_plans([[4, 4]] * 14)
    config = nominal_config(carrier, SENT_OFFSETS,
                            gain=ofdm.gain_register(SENT_GAIN[0] / 2 ** SENT_GAIN[1] * 6))
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


def narrow_gain_step(rng, rb_count):
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=rb_count)
    plans = stepped_slots(rng, rb_count, (1 + GAIN_STEP, 1 - GAIN_STEP))
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


def gain_step_1rb(rng):
    return narrow_gain_step(rng, 1)


def gain_step_4rb(rng):
    return narrow_gain_step(rng, 4)


def high_gain_init(rng, times):
    carrier = sent_carrier()
    rows = [[5] * 25] + [[4] * 25] * 13
    plans = []
    for _ in range(SENT_SLOTS):
        plans += slot_plans(rows)
    gain = (SENT_GAIN[0], SENT_GAIN[1] - int(math.log2(times)))
    config = nominal_config(carrier, SENT_OFFSETS, gain=gain)
    noise = ofdm.noise_for_evm(0.01, carrier.level)
    return config, carrier, plans, noise, 64


def gain_init_16(rng):
    return high_gain_init(rng, 16)


def gain_init_64(rng):
    return high_gain_init(rng, 64)


# turns of 3 degrees between symbols
TURNED_SYMBOLS = 13
FEW_BLOCKS = (1, 2, 4, 8)
FEW_BLOCKS_SLOTS = 5
PHASE_STEP_SLOTS = 6
LEVEL_STEP_SLOTS = 5
LEVEL_STEP_SLOT = 2
LEVEL_STEP_DB = 1.0


def turn_symbols(rng, slot_plan):
    # symbols 1 to 13 are turned by +3 or -3 degrees, six each way and the last drawn,
    # in an order drawn per slot
    signs = [1] * 6 + [-1] * 6 + [int(rng.choice((1, -1)))]
    for plan, sign in zip(slot_plan[1:], rng.permutation(signs)):
        plan.amplitude *= phasor(1.0, sign * PHASE_STEP)


def few_blocks_24(rng):
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=24)
    plans = []
    for slot in range(FEW_BLOCKS_SLOTS):
        blocks = FEW_BLOCKS[slot % len(FEW_BLOCKS)]
        first = int(rng.integers(0, 24 - blocks + 1))
        run = [4 if first <= rb < first + blocks else 0 for rb in range(24)]
        slot_plan = slot_plans([[5] * 24] + [run] * TURNED_SYMBOLS)
        turn_symbols(rng, slot_plan)
        plans += slot_plan
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


def phase_step_1rb(rng):
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=1)
    plans = []
    for _ in range(PHASE_STEP_SLOTS):
        slot_plan = slot_plans([[5]] + [[4]] * TURNED_SYMBOLS)
        turn_symbols(rng, slot_plan)
        plans += slot_plan
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.01, carrier.level)
    return config, carrier, plans, noise, 64


def level_step_1rb(rng):
    # references in the first symbol of the case alone, so that the step is found on data
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=1)
    plans = []
    for slot in range(LEVEL_STEP_SLOTS):
        slot_plan = slot_plans([[5] if slot == 0 else [4]] + [[4]] * TURNED_SYMBOLS)
        if slot >= LEVEL_STEP_SLOT:
            for plan in slot_plan:
                plan.amplitude = 10 ** (LEVEL_STEP_DB / 20)
        turn_symbols(rng, slot_plan)
        plans += slot_plan
    config = nominal_config(carrier, SENT_OFFSETS, gain=SENT_GAIN)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


# one block of 24 at a noise level where the noise can put a lone trusted point 2^-4 off
NOISE_BLOCK_SLOTS = 5
NOISE_BLOCK_CHANNEL = (0.8, -40.0)
NOISE_BLOCK_EVM = 0.018


def noise_block_24(rng):
    carrier = nr_carrier(first_sc=STEP_FIRST_SC, rb_count=24, level=SENT_LEVEL,
                         channel=phasor(*NOISE_BLOCK_CHANNEL))
    plans = []
    for _ in range(NOISE_BLOCK_SLOTS):
        block = int(rng.integers(0, 24))
        run = [4 if rb == block else 0 for rb in range(24)]
        plans += slot_plans([[5] * 24] + [run] * TURNED_SYMBOLS)
    gain = ofdm.gain_register(SENT_GAIN[0] / 2 ** SENT_GAIN[1] / NOISE_BLOCK_CHANNEL[0])
    config = nominal_config(carrier, SENT_OFFSETS, gain=gain)
    noise = ofdm.noise_for_evm(NOISE_BLOCK_EVM, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 64


# levels of the slots in dB, a step up onto slot 2, down onto slot 3 and up again
DATA_STEP_LEVELS = (0.0, 0.0, 1.0, 0.0, 1.0)


def data_steps(carrier, levels, gain):
    """References in symbol 0 of slot 0 alone, 256QAM elsewhere, each slot at its level in dB."""
    plans = []
    for slot, db in enumerate(levels):
        slot_plan = slot_plans([[5] if slot == 0 else [4]] + [[4]] * TURNED_SYMBOLS)
        for plan in slot_plan:
            plan.amplitude = 10 ** (db / 20)
        plans += slot_plan
    config = nominal_config(carrier, SENT_OFFSETS, gain=gain)
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    return config, carrier, plans, noise, 64


def level_step_data_1rb(rng):
    carrier = sent_carrier(first_sc=STEP_FIRST_SC, rb_count=1)
    return data_steps(carrier, DATA_STEP_LEVELS, SENT_GAIN)


# the gain mantissa of the start low in its range: below 8/7 of 2^14, so that 7/8 of it
# takes the next shift, and after a step of 1 dB up 9/8 of the new one reaches 2^15
LOW_GAIN_MANTISSA = 17600
LOW_GAIN_LEVELS = (0.0, 1.0, 0.0)


def level_step_low_gain_1rb(rng):
    level = SENT_LEVEL * SENT_GAIN[0] / LOW_GAIN_MANTISSA
    carrier = nr_carrier(first_sc=STEP_FIRST_SC, rb_count=1, level=level,
                         channel=cmath.exp(1j * SENT_PHASE))
    return data_steps(carrier, LOW_GAIN_LEVELS, (LOW_GAIN_MANTISSA, SENT_GAIN[1]))


# drawn signals: a flat channel of random gain and phase, and a range at a random place inside
# the FFT, with GAIN_INIT for the signal's level
DRAWN_GAIN = (0.7, 1.3)
DRAWN_TURNS = 7
DRIFT_DEGREES = 0.5
CLIP_STEP = 0.05


def drawn_carrier(rng, rb_count):
    gain = rng.uniform(*DRAWN_GAIN)
    degrees = rng.uniform(-180.0, 180.0)
    first_sc = int(rng.integers(1, ofdm.FFT_SIZE - 12 * rb_count + 1))
    carrier = nr_carrier(first_sc=first_sc, rb_count=rb_count, level=SENT_LEVEL,
                         channel=phasor(gain, degrees))
    # the 14-bit bins are a quarter of the 16-bit ones
    gain_init = ofdm.gain_register(4 / (SENT_LEVEL * gain))
    return carrier, nominal_config(carrier, SENT_OFFSETS, gain=gain_init)


def drawn_noise(carrier, rng, low, high):
    return ofdm.noise_for_evm(rng.uniform(low, high), carrier.level, carrier.channel)


def turn_data(rng, slot_plan):
    # seven data symbols of the slot each way, in a drawn order
    data = [plan for plan in slot_plan if 4 in plan.codes]
    signs = rng.permutation([1] * DRAWN_TURNS + [-1] * DRAWN_TURNS)[:len(data)]
    for plan, sign in zip(data, signs):
        plan.amplitude *= phasor(1.0, sign * PHASE_STEP)


def turned_level(rng, db, slots=3):
    carrier, config = drawn_carrier(rng, 1)
    noise = drawn_noise(carrier, rng, 0.0045, 0.0052)
    plans = []
    for slot in range(slots):
        slot_plan = slot_plans([[5] if slot == 0 else [4]] + [[4]] * TURNED_SYMBOLS)
        for plan in slot_plan:
            plan.amplitude = 10 ** (db / 20) if slot >= LEVEL_STEP_SLOT else 1.0
        turn_data(rng, slot_plan)
        plans += slot_plan
    return config, carrier, plans, noise, 64


def drift_steps(rng, rb_count, slots=2):
    carrier, config = drawn_carrier(rng, rb_count)
    noise = drawn_noise(carrier, rng, 0.0046, 0.0051)
    plans = []
    for _ in range(slots):
        slot_plan = slot_plans([[5] * rb_count] + [[4] * rb_count] * TURNED_SYMBOLS)
        turn_data(rng, slot_plan)
        plans += slot_plan
    for number, plan in enumerate(plans):
        plan.amplitude *= phasor(1.0, DRIFT_DEGREES * number)
    return config, carrier, plans, noise, 64


def phase_noise_1rb(rng, slots=2):
    carrier, config = drawn_carrier(rng, 1)
    noise = drawn_noise(carrier, rng, 0.0093, 0.0097)
    plans = []
    for _ in range(slots):
        slot_plan = slot_plans([[5]] + [[4]] * TURNED_SYMBOLS)
        turn_data(rng, slot_plan)
        plans += slot_plan
    return config, carrier, plans, noise, 64


def drawn_block_24(rng, slots=3):
    carrier, config = drawn_carrier(rng, 24)
    noise = drawn_noise(carrier, rng, 0.016, 0.020)
    plans = []
    for _ in range(slots):
        block = int(rng.integers(0, 24))
        plans += slot_plans([[5] * 24] + [[4 if rb == block else 0 for rb in range(24)]]
                            * TURNED_SYMBOLS)
    return config, carrier, plans, noise, 64


TURNED_RANGE_RB = 10
TURNED_RANGE_SLOTS = 4


def turned_range(rng, db, rb_count=TURNED_RANGE_RB, blocks=None, slots=TURNED_RANGE_SLOTS):
    # references on the whole range in the first symbol alone, then 256QAM on a run of blocks
    # (2 to 8 unless given) at a new place each slot, each data symbol turned, and a level step
    # at slot 2
    carrier, config = drawn_carrier(rng, rb_count)
    noise = drawn_noise(carrier, rng, 0.0046, 0.0050)
    if blocks is None:
        blocks = int(rng.integers(2, 9))
    plans = []
    for slot in range(slots):
        first = int(rng.integers(0, rb_count - blocks + 1))
        data = [4 if first <= rb < first + blocks else 0 for rb in range(rb_count)]
        rows = [[5] * rb_count if slot == 0 else data] + [data] * TURNED_SYMBOLS
        slot_plan = slot_plans(rows)
        for plan in slot_plan:
            plan.amplitude = 10 ** (db / 20) if slot >= LEVEL_STEP_SLOT else 1.0
        turn_data(rng, slot_plan)
        plans += slot_plan
    return config, carrier, plans, noise, 64


def drawn_level_steps(rng, rb_count, slots=SENT_SLOTS):
    # seven symbols of each slot, the reference symbol among them, 5% high and seven 5% low
    carrier, config = drawn_carrier(rng, rb_count)
    plans = []
    for _ in range(slots):
        slot_plan = slot_plans([[5] * rb_count] + [[4] * rb_count] * TURNED_SYMBOLS)
        for plan, high in zip(slot_plan, rng.permutation([1] * 7 + [0] * 7)):
            plan.amplitude = 1 + CLIP_STEP if high else 1 - CLIP_STEP
        plans += slot_plan
    noise = ofdm.noise_for_evm(0.005, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 64


BLANK_RB = 6


def blank_opening(rng):
    # a slot that opens with every block unused, after slots of data and ahead of one
    carrier, config = drawn_carrier(rng, BLANK_RB)
    data = [4] * BLANK_RB
    plans = []
    for first in ([5] * BLANK_RB, [5] * BLANK_RB, [0] * BLANK_RB, [5] * BLANK_RB):
        plans += slot_plans([first] + [data] * TURNED_SYMBOLS)
    noise = ofdm.noise_for_evm(0.005, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 64


# sustained narrow symbols on a range of ten blocks

NARROW_RB = 10
NARROW_SLOTS = 4
NARROW_FEW_BLOCKS = 3
NARROW_NOISE = 0.005
NARROW_CASES = ("narrow_workload", "narrow_few_blocks")


def narrow_carrier():
    return nr_carrier(first_sc=ofdm.FFT_SIZE - 6 * NARROW_RB, rb_count=NARROW_RB,
                      channel=phasor(0.85, 30))


def narrow_workload(rng):
    # after the training slot each slot opens with references on nine of the ten blocks, the
    # longest path of the start search
    carrier = narrow_carrier()
    data = [[4] * NARROW_RB] * 13
    plans = slot_plans([[5] * NARROW_RB] + data)
    for _ in range(1, NARROW_SLOTS):
        plans += slot_plans([[5] * (NARROW_RB - 1) + [0]] + data)
    config = nominal_config(carrier, (8, 32, 8, 40))
    noise = ofdm.noise_for_evm(NARROW_NOISE, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 152


def narrow_few_blocks(rng):
    # the training slot covers every block, and each later slot opens with one reference block
    # and sends 256QAM on three drawn blocks in every other symbol
    carrier = narrow_carrier()
    plans = slot_plans([[5] * NARROW_RB] + [[4] * NARROW_RB] * 13)
    for _ in range(1, NARROW_SLOTS):
        reference = int(rng.integers(0, NARROW_RB))
        rows = [[5 if rb == reference else 0 for rb in range(NARROW_RB)]]
        for _ in range(13):
            blocks = set(int(rb) for rb in rng.choice(NARROW_RB, NARROW_FEW_BLOCKS, replace=False))
            rows.append([4 if rb in blocks else 0 for rb in range(NARROW_RB)])
        plans += slot_plans(rows)
    config = nominal_config(carrier, (8, 32, 8, 40))
    noise = ofdm.noise_for_evm(NARROW_NOISE, carrier.level, carrier.channel)
    return config, carrier, plans, noise, 152


CASES = [
    ("nr_workload", nr_workload, 101),
    ("lte_slot", lte_slot, 102),
    ("windows_r1", windows_r1, 103),
    ("alloc_r2", alloc_r2, 104),
    ("fullscale_r7", fullscale_r7, 105),
    ("amplitude_c2", amplitude_c2, 106),
    ("single_c5", single_c5, 107),
    ("ripple_c1", ripple_c1, 108),
    ("overrange_r20", overrange_r20, 109),
    ("floored_d2", floored_d2, 110),
    ("crowded_s5", crowded_s5, 111),
    ("ripple_band_256", ripple_band_256, 112),
    ("ripple_band_64", ripple_band_64, 113),
    ("enable_first", enable_first, 114),
    ("channel_step", channel_step, 115),
    ("crowded_shift", crowded_shift, 111),
    ("inverted_p25", inverted_p25, 116),
    ("partial_band_256", partial_band_256, 117),
    ("gain_step_256", gain_step_256, 118),
    ("phase_step_2rb", phase_step_2rb, 119),
    ("gain_step_1rb", gain_step_1rb, 120),
    ("gain_step_4rb", gain_step_4rb, 121),
    ("gain_init_16", gain_init_16, 122),
    ("gain_init_64", gain_init_64, 123),
    ("few_blocks_24", few_blocks_24, 124),
    ("phase_step_1rb", phase_step_1rb, 127),
    ("level_step_1rb", level_step_1rb, 126),
    ("phase_step_11rb", phase_step_11rb, 134),
    ("data_first_gain", data_first_gain, 128),
    ("noise_block_24", noise_block_24, 131),
    ("level_step_data_1rb", level_step_data_1rb, 157),
    ("level_step_low_gain_1rb", level_step_low_gain_1rb, 132),
    ("turned_level_1rb_a", lambda rng: turned_level(rng, LEVEL_STEP_DB), 203),
    ("turned_level_1rb_b", lambda rng: turned_level(rng, -LEVEL_STEP_DB), 212),
    ("turned_level_1rb_c", lambda rng: turned_level(rng, -LEVEL_STEP_DB), 215),
    ("drift_steps_1rb", lambda rng: drift_steps(rng, 1), 301),
    ("drift_steps_2rb", lambda rng: drift_steps(rng, 2), 304),
    ("drift_steps_8rb", lambda rng: drift_steps(rng, 8), 308),
    ("phase_noise_1rb_a", phase_noise_1rb, 435),
    ("phase_noise_1rb_b", phase_noise_1rb, 470),
    ("phase_noise_1rb_c", phase_noise_1rb, 497),
    ("drawn_block_24_a", drawn_block_24, 503),
    ("drawn_block_24_b", drawn_block_24, 509),
    ("drawn_block_24_c", drawn_block_24, 559),
    ("level_steps_1rb", lambda rng: drawn_level_steps(rng, 1), 601),
    ("level_steps_2rb", lambda rng: drawn_level_steps(rng, 2), 602),
    ("level_steps_4rb_a", lambda rng: drawn_level_steps(rng, 4), 162),
    ("level_steps_4rb_b", lambda rng: drawn_level_steps(rng, 4), 555),
    ("blank_opening_6rb", blank_opening, 701),
    ("turned_range_a", lambda rng: turned_range(rng, -LEVEL_STEP_DB), 904),
    ("turned_range_b", lambda rng: turned_range(rng, LEVEL_STEP_DB), 909),
    ("turned_range_c", lambda rng: turned_range(rng, -LEVEL_STEP_DB), 918),
    ("turned_range_d", lambda rng: turned_range(rng, LEVEL_STEP_DB), 912),
    ("turned_range_wide_a", lambda rng: turned_range(rng, LEVEL_STEP_DB, rb_count=24), 941),
    ("turned_range_wide_b", lambda rng: turned_range(rng, -LEVEL_STEP_DB, rb_count=24), 944),
    ("narrow_workload", narrow_workload, 801),
    ("narrow_few_blocks", narrow_few_blocks, 802),
]


def build_case(name, width=model.WORD_WIDTH):
    builder, seed = {case: (function, seed) for case, function, seed in CASES}[name]
    rng = np.random.default_rng(seed)
    built = builder(rng)
    if len(built) == 3:
        config, plans, case = built
        carrier = None
        noise = 0.0
    else:
        config, carrier, plans, noise, preroll = built
        preroll_plan = SymbolPlan(codes=random_codes(rng, 25, (1, 2)))
        case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=preroll,
                              preroll_plan=preroll_plan)
    engine = model.Engine(config, width=width)
    records = engine.run(case.samples, case.descriptors)
    return {"name": name, "config": config, "carrier": carrier, "plans": plans,
            "noise": noise, "case": case, "engine": engine, "records": records}


def wrong_decisions(built):
    """Decisions that differ from the sent point, per slot, over both passes and both windows."""
    counts = []
    engine = built["engine"]
    for number, (symbol, truth) in enumerate(zip(engine.symbols, built["case"].truth)):
        if symbol["opens"]:
            counts.append(0)
        for backend in engine.backends:
            step = backend.trace[number]
            decisions = step["pass1"] + [(j, x) for j, _, x in step["pass2"]]
            counts[-1] += sum(1 for j, x in decisions if x != truth.points[j])
    return counts


def floor_slot(counts):
    """First slot from which no decision is wrong, or None."""
    for slot in range(len(counts)):
        if not any(counts[slot:]):
            return slot
    return None


def dc_subcarrier(built):
    return (ofdm.FFT_SIZE - built["config"].first_sc) % ofdm.FFT_SIZE


def mean_equalizer(record):
    values = [abs(complex(*value)) / 4096 for value, code
              in zip(record.window_a.equalizers, record.window_a.codes) if code < 0xFC00]
    return sum(values) / len(values)


# EVM of the points sent

SENT_EVM_CASES = ("partial_band_256", "gain_step_256", "phase_step_2rb", "gain_step_1rb",
                  "gain_step_4rb", "gain_init_16", "gain_init_64", "few_blocks_24",
                  "phase_step_1rb", "level_step_1rb", "phase_step_11rb", "noise_block_24",
                  "level_step_data_1rb", "level_step_low_gain_1rb")

# drawn signals held to the points sent, the level steps to a ratio of the points sent with
# the floor
DRAWN_CASES = ("level_steps_1rb", "level_steps_2rb", "level_steps_4rb_a", "level_steps_4rb_b")
# drawn narrow signals that the start search reads inside the bounds
SEARCH_CASES = ("turned_level_1rb_a", "turned_level_1rb_b", "turned_level_1rb_c",
                "drift_steps_1rb", "drift_steps_2rb", "drift_steps_8rb",
                "phase_noise_1rb_a", "phase_noise_1rb_b", "phase_noise_1rb_c",
                "turned_range_a", "turned_range_b", "turned_range_c", "turned_range_d",
                "drawn_block_24_a", "drawn_block_24_b", "drawn_block_24_c")
# drawn signals that the model, and so the RTL, reads outside the bounds, run apart from the
# sign-off's bench as listed misses
OPEN_CASES = ("turned_range_wide_a", "turned_range_wide_b")
HELD_CASES = DRAWN_CASES + SEARCH_CASES + OPEN_CASES
RATIO_CASES = ("level_steps_1rb", "level_steps_2rb", "level_steps_4rb_a", "level_steps_4rb_b")
RATIO_BOUNDS = (0.8, 1.25)

# floor of the 14-bit FFT in percent EVM at SENT_LEVEL, and the offset in bin 0
SENT_FLOOR = 0.9
BIN0_ALLOWANCE = 6.0


def known_channel(carrier, plan, j):
    gain = (carrier.subcarrier_gains.get(j, 1.0) * plan.rb_gains.get(j // 12, 1.0)
            * plan.subcarrier_gains.get(j, 1.0))
    # a symbol's own turn is common phase error, which the fit removes
    return carrier.channel * abs(plan.amplitude) * gain


def window_bins(built, number, late, fixed_point):
    """Bins of one window, from the model's FFT or from a floating-point FFT of its samples."""
    engine = built["engine"]
    symbol = engine.symbols[number]
    if fixed_point:
        bins = symbol["outputs"][late][0]
        return np.array([complex(*value) for value in bins])
    samples = engine.window_samples(built["case"].samples, symbol["start"], symbol["long"], late)
    return np.fft.fft(np.array([complex(*value) for value in samples]))


def sent_evm(built, fixed_point=False):
    """Per record and window, the EVM squared of every subcarrier (None if unused) and of the slot.

    Each symbol is turned by its common phase, fitted against the known channel times the points
    sent, so that a symbol on part of the band has the phase reference of a full one.
    """
    engine = built["engine"]
    carrier = built["carrier"]
    count = built["config"].subcarriers
    records = []
    training = True
    sums = None
    for number, (symbol, truth) in enumerate(zip(engine.symbols, built["case"].truth)):
        plan = built["plans"][number]
        if symbol["opens"]:
            sums = [[[0j, 0.0, 0.0] for _ in range(count)] for _ in range(2)]
        for late in (False, True):
            bins = window_bins(built, number, late, fixed_point)
            used = [(j, sc.bin, complex(*truth.points[j]))
                    for j, sc in enumerate(symbol["subcarriers"]) if sc.used]
            fit = sum(bins[b] * np.conj(known_channel(carrier, plan, j) * x) for j, b, x in used)
            turn = np.exp(-1j * np.angle(fit))
            for j, b, x in used:
                if training and symbol["subcarriers"][j].code != ofdm.REFERENCE:
                    continue
                z = bins[b] * turn
                entry = sums[late][j]
                entry[0] += z * np.conj(x)
                entry[1] += abs(z) ** 2
                entry[2] += abs(x) ** 2
        if symbol["descriptor"].last:
            windows = []
            for window in sums:
                values = []
                weighted = total = 0.0
                for zx, zz, xx in window:
                    if xx == 0:
                        values.append(None)
                        continue
                    value = max(xx * zz - abs(zx) ** 2, 0.0) / abs(zx) ** 2
                    values.append(value)
                    weighted += xx * value
                    total += xx
                windows.append((values, weighted / total if total else None))
            records.append(windows)
            training = False
    return records


def float_code(value):
    """16-bit EVM code of an EVM squared, truncated as ratio16 truncates."""
    if value is None:
        return model.UNUSED_CODE
    if value <= 0:
        return 0x0000
    mantissa, exponent = math.frexp(value)
    e = exponent - 1 + 48
    if e <= 0:
        return 0x0000
    if e >= 63:
        return model.TOP_CODE
    return (e << 10) + int((2 * mantissa - 1) * 1024)


def sent_evm_entries(built, records):
    """Header, trace and slot words of every record, in the framing of expected.hex."""
    entries = []
    count = built["config"].subcarriers
    for number, (window_a, window_b) in enumerate(records):
        entries.append(model.RECORD_MARK << 24 | (number & 0xFF) << 16 | count)
        for value_a, value_b in zip(window_a[0], window_b[0]):
            entries.append(float_code(value_b) << 16 | float_code(value_a))
        entries.append(1 << 32 | float_code(window_b[1]) << 16 | float_code(window_a[1]))
    return entries


def sent_floor(built):
    """The floor at the case's bins, which rises as their level falls below SENT_LEVEL."""
    carrier = built["carrier"]
    return SENT_FLOOR * max(1.0, SENT_LEVEL / (carrier.level * abs(carrier.channel)))


def sent_bounds(sent, slot, on_bin0, floor, ratio):
    """Bounds in percent of a code whose points sent read sent percent."""
    extra = BIN0_ALLOWANCE ** 2 if on_bin0 and not slot else 0.0
    if ratio:
        total = math.sqrt(sent ** 2 + floor ** 2 + extra)
        return RATIO_BOUNDS[0] * total, RATIO_BOUNDS[1] * total
    if slot:
        return math.sqrt(max(sent ** 2 - floor ** 2 / 2, 0.0)), math.sqrt(sent ** 2 + 2 * floor ** 2)
    low = math.sqrt(max((sent - floor) ** 2 - 2 * floor ** 2, 0.0))
    high = math.sqrt((sent + floor) ** 2 + 2 * floor ** 2 + extra)
    return max(low, sent / 2), high


def codes_outside(built, codes_of):
    """(record, window, place, percent, sent percent) of the codes outside their bounds, and the
    number held, where codes_of(record, window) gives the trace codes and the slot code."""
    dc = dc_subcarrier(built)
    floor = sent_floor(built)
    ratio = built["name"] in RATIO_CASES
    outside = []
    held = 0
    for number in range(1, len(built["records"])):
        for window in (0, 1):
            sent = built["sent"][number][window]
            traces, slot_code = codes_of(number, window)
            places = list(zip(range(len(sent[0])), sent[0], traces))
            places.append(("slot", sent[1], slot_code))
            for place, sent_value, code in places:
                sent_code = float_code(sent_value)
                if sent_code == model.UNUSED_CODE and code == model.UNUSED_CODE:
                    continue
                held += 1
                if max(sent_code, code) >= 0xFC00:
                    if code != sent_code:
                        outside.append((number, window, place, code, sent_code))
                    continue
                measured = model.code_percent(code)
                low, high = sent_bounds(model.code_percent(sent_code), place == "slot",
                                        place == dc, floor, ratio)
                if not low <= measured <= high:
                    outside.append((number, window, place, measured,
                                    model.code_percent(sent_code)))
    return outside, held


def model_codes(built):
    def codes_of(number, window):
        result = (built["records"][number].window_a, built["records"][number].window_b)[window]
        return result.codes, result.slot_code
    return codes_of


def fixed_codes(built):
    def codes_of(number, window):
        traces, slot = built["sent_fixed"][number][window]
        return [float_code(value) for value in traces], float_code(slot)
    return codes_of


def evm_percent(value):
    return "unused" if value is None else f"{100 * math.sqrt(value):.2f}"


# files

def hex_lines(entries, digits):
    lines = [f"{len(entries):0{digits}x}"]
    lines += [f"{entry:0{digits}x}" for entry in entries]
    return "\n".join(lines) + "\n"


def write_case(folder, built):
    folder.mkdir(parents=True, exist_ok=True)
    registers = built["config"].registers()
    config_entries = [model.REGISTER_ADDRESS[name] << 32 | registers[name]
                      for name in ("CONFIG", "FIRST_SC", "CP_LENGTH", "GAIN_INIT")]
    sample_entries = [tag << 32 | data for tag, data in built["case"].samples]
    descriptor_entries = [int(last) << 32 | word for last, word in built["case"].descriptors]
    expected_entries = [int(last) << 32 | word
                        for last, word in model.expected_stream(built["records"])]
    (folder / "config.hex").write_text(hex_lines(config_entries, 11))
    (folder / "samples.hex").write_text(hex_lines(sample_entries, 9))
    (folder / "descriptors.hex").write_text(hex_lines(descriptor_entries, 9))
    (folder / "expected.hex").write_text(hex_lines(expected_entries, 9))
    return len(sample_entries), len(descriptor_entries), len(expected_entries)


def percent(code):
    if code == model.UNUSED_CODE:
        return "unused"
    if code == model.OVERRANGE_CODE:
        return "overrange"
    return f"{model.code_percent(code):.2f}"


def used_codes(codes):
    return [code for code in codes if code < 0xFC00]


README_HEAD = """\
Test cases
==========

This folder is generated by ``model/make_cases.py`` from the reference model
(``model/yambio_model.py``) and the signal generator (``model/ofdm_signal.py``), and
must not be edited by hand. After a change to either, regenerate it from the
repository root with::

    python3 model/make_cases.py

The run is deterministic, because every case draws from its own fixed seed.
The expected results hold for ``WORD_WIDTH`` @WIDTH@.

Every case folder holds four files for the testbench, and the cases measured
against the points sent a fifth, each of them plain hex readable by
``$readmemh``, one value a line. The first line is the number of entries that
follow, in the same digit width.

.. list-table::
   :header-rows: 1

   * - file
     - entry
   * - ``config.hex``
     - ``{addr[11:0], data[31:0]}``, the writes to ``CONFIG``, ``FIRST_SC``,
       ``CP_LENGTH`` and ``GAIN_INIT`` made before the enable
   * - ``samples.hex``
     - ``{2'b00, tag[1:0], data[31:0]}``, the sample stream in order
   * - ``descriptors.hex``
     - ``{3'b000, last, data[31:0]}``, the descriptor words in order
   * - ``expected.hex``
     - ``{3'b000, last, data[31:0]}``, every result word of the case in order
   * - ``sent_evm.hex``
     - ``{3'b000, last, data[31:0]}``, the EVM of the points sent (see
       EVM of the points sent)

``twiddle.hex`` holds the 128 ``TWIDDLE_DATA`` writes that follow
``TWIDDLE_ADDR`` = 0 and is shared by all cases. Summary 1 bits [5:3] are
written as 0 and must be masked, because they depend on timing. Bit 7 (unit
equalizer) is set in the first record after every enable and is compared.
The model sets it when either back-end's equalizer-valid flag is clear, and
the two flags are equal by construction.

Training slot
-------------

The first slot after every enable is the training slot. It is sliced with the
unit equalizer and Cm = 1, and its sums take the reference subcarriers only.
Its record therefore gives the EVM of the references, and every subcarrier
without a reference in the slot reads 0xFFFF. A subcarrier with one reference
point reads 0x0000, because one point leaves no residual.

A reference point has a power of 2 x 2896^2 = @REFERENCE_POWER@, which passes
the bound of 2^23 that the reduction needs for a new equalizer, so one
reference symbol trains every subcarrier that it covers. ``ripple_band_256``
trains from its symbol 0 alone, as a slot with a single DMRS symbol does, and
every subcarrier of its training record reads 0x0000. The training slots of
``windows_r1``, ``amplitude_c2``, ``single_c5``, ``ripple_c1``,
``ripple_band_64``, ``enable_first`` and ``channel_step`` carry reference
symbols in symbols @TRAINING_SYMBOLS@, with every resource block coded 5 (in
``single_c5`` all but block @SINGLE_RB@), so that their training records
report a residual. In ``nr_workload`` the even blocks have two reference
points in the training slot and the odd blocks one.

Cases
-----

Every case starts with at least 600 samples (untagged samples and one
normal-prefix symbol) that the engine drops while it waits for the first
long-prefix start. The EVM columns give the slot codes of each record,
decoded to percent, for window A and window B.

.. list-table::
   :header-rows: 1

   * - case
     - samples
     - symbols
     - result words
     - slot EVM A (%)
     - slot EVM B (%)
     - summary 1
     - content
"""

README_TAIL = """
Notes on single cases
---------------------

In the noise-free NR cases the subcarrier on bin 0 (subcarrier 144, or 150 in
``windows_r1``) reports {dc_low}% to {dc_high}% after the training slot, while
the median of the other subcarriers is about {dc_median}%. Every butterfly
rounds halves upwards, and the small offset that this leaves collects in bin
0, where the equalizer cannot remove it.

``windows_r1`` sends its slot twice. The first, with a second reference
symbol, trains the equalizers, and the second is measured with them.

In ``fullscale_r7`` the reference tone on subcarrier {tone} reaches
{tone_level} per axis at the output of the accumulation
factor, so its sums run close to their limits without overrange. Symbols 5 and 9 are driven 30%
beyond full scale, are clipped at the input and saturate both FFT paths, so
summary 1 bits 1 and 2 are set. The other eleven subcarriers of the block are
42 dB below the tone, and the clipping products in those two symbols raise
them to at most {weak}%, which dominates the slot figure.

In ``single_c5`` a training slot without block {single_rb} comes first, so that
block reads 0xFFFF in record 0. In the second slot it carries data in symbol 9
alone. Its exact D is 0, but the floored sums make it negative on {negative} of
its subcarriers in at least one window, and these must report code 0x0000.

In ``overrange_r20`` the tone of ``fullscale_r7`` is sent for a slot of 20
symbols, and only the last is marked last in slot. Szz of the tone saturates
at symbol 17, so the tone reports 0xFFFE in both windows, summary 1 bit 6 is
set and the symbol count in bits [11:8] stops at 15.

``floored_d2`` is built from exact bins. A slot of one symbol without a used
subcarrier comes first, so that the second slot is decided with the unit
equalizer and Cm = 1 and its data reaches the sums. The waveform is constant,
so bin 0 is the only nonzero bin and the FFT computes it without rounding. The
reference block of the second slot lies on zero bins, and while the factor is
unmeasured pass 1 takes the references alone, so P = 0 in both symbols, no
factor is loaded and Za equals the bin. Subcarrier 0 sums (2524, 0)
against the 16QAM point (1295, 1295) and (612, 0) against the 256QAM point
(314, 314). The exact D is 0, and the floored sums leave D = {floored_d}, so
the normalizer of the reduction meets a numerator whose leading one is in its
lowest bits.

In ``crowded_s5`` the symbol starts are {crowded_spacing} samples apart, so
the symbol FIFO stays full and the writer waits at every tagged sample. Every
symbol is a reference symbol, so the single training slot sums every
subcarrier. The 512 samples of window B of symbol {crowded_quiet} are zero,
while window A begins with four nonzero samples. Window B then finds P = 0
and skips the factor solve, finishes the symbol first and takes the next
symbol start before window A does.

``inverted_p25`` is built from exact bins in the same way, with an empty slot
first. Symbol 0 of the second slot is the first with references, so its solve
takes the three reference blocks alone, measured on the bins as they are. The
reference bin on subcarrier 256 lies opposite its points, so P is real, and
Q = {inverted_q} has {inverted_q_norm} in its top 15 bits. The solve gives F = {inverted_factor}
with a shift of {inverted_shift}, and Fd equals F because Cm = 1. Pass 2 then
slices the 64QAM point on subcarrier 128 to {inverted_slice}, one below the
threshold of 3792 that a factor of -32,768 would meet exactly, and decides it
at level 5. Symbol 1 ranks its starts on the 64QAM block alone, where the
start turned by +5 degrees and scaled by 9/8 fits its zero bins best, decides
the subcarrier at levels 5 and 7 and loads no solve, so its trace word and the
slot code depend on the one decision of symbol 0.

Equalizer cases
---------------

Wrong decisions are counted against the sent points over both passes and both
windows. A slot after the training slot has {decisions} decisions on data. The
training slot decides its data in pass 1 only ({training_decisions}
decisions), and those decisions reach P and Q but not the sums. The floor
column gives the first slot from which no decision is wrong.

.. list-table::
   :header-rows: 1

   * - case
     - wrong decisions per slot
     - at the floor from slot
     - slot EVM A (%)
{floor_rows}

In ``ripple_c1`` subcarrier {ripple} has a gain of 1.1 (0.83 dB) while every
other subcarrier has 1.0. The training slot decides the 256QAM levels 11 and
13 of that subcarrier one level too high in pass 1, but its sums hold the two
references, from which its equalizer comes out as {ripple_equalizer}. From
record 1 on the subcarrier reports {ripple_later}% (window A), while no
subcarrier other than the one on bin 0 reports more than {neighbour}%.

``ripple_band_64`` and ``ripple_band_256`` share one channel. Its level has a
sine ripple of {band_ripple} dB peak to peak over the 288 subcarriers
({band_cycles} periods), and bin k has a phase of 2 pi 0.05 k / 512, with k
counted from -256 to 255, which reaches {band_phase} degrees at the band edges.
The training slot leaves equalizers with a mean magnitude of {band256_mean_e}.
In 256QAM the single reference of each subcarrier trains the equalizers
four subcarriers at a time, which also spreads the offset of bin 0 over its
group (Specification, Equalizer), and record 1 has {band256_dc} wrong
decisions. From record {band256_floor} on no decision is wrong.

In ``amplitude_c2`` the symbols of a slot alternate 5% above and 5% below the
mean, and the first symbol of records {amplitude_high} is high, of records
{amplitude_low} low. The slot gain then lies 5% off the slot's mean, and Cm
takes that offset up ({amplitude_cm}), so the equalizers correct only the
channel's shape. The first symbol of records 1 to 3 carries 256QAM. Its pass 1
decides with the factor of the symbol before and the Cm loaded at the
release, and would be 10% off with the Cm of the slot before. Every record
reports about 5%, and no decision is wrong.

``enable_first`` is sliced with the unit equalizer in record 0
({enable_wrong} wrong decisions in pass 1, summary 1 bit 7 set) and with the
equalizers of record 0 in record 1, which has no wrong decision. The
testbench must run it twice, with the engine disabled and enabled again
between the passes, and compare both passes with the same expected file. A
valid flag that survived the disable would slice record 0 of the second pass
with the equalizers of record 1 and sum its data, which changes its trace
words and clears bit 7.

``channel_step`` has the channel of ``ripple_band_64``, in 64QAM. The whole
band steps up by 1 dB at record {flat_step}, and the upper half of the band by
another 1 dB at record {ripple_step}. The common factor removes the flat step
at once. The half-band step leaves about 0.5 dB either side of the new mean,
which is within the 64QAM decision margin, so record {ripple_step} is decided
right with the equalizers of record {flat_step}. Resource block {idle_rb} is
unused in record {idle_slot} and reads 0xFFFF there. It keeps the equalizers of
record {idle_before}, which still decide it right in record {idle_after}, where
it lies 1.5 dB above the mean. The unit equalizer would decide it wrongly.

EVM of the points sent
----------------------

The cases of the table below are measured a second way, from the points
sent rather than from the engine's decisions. All of them run at 15.36 Msps,
548 samples a normal-prefix symbol, with window offsets 8 and 28 (long 8 and
36) and the reset ``CP_LENGTH``. DC skip is off. Unless noted below, their
bins lie at 0.08 of full scale, which ``GAIN_INIT`` 0x96400 maps to the unit
4096 at ``WORD_WIDTH`` 14, and every slot has references in symbol 0 and
256QAM in symbols 1 to 13. The noise is given as a share of the
constellation's rms, added after the channel.

.. list-table::
   :header-rows: 1

   * - case
     - ``CONFIG``
     - ``FIRST_SC``
     - ``GAIN_INIT``
     - subcarrier on bin 0
     - noise (%)
{sent_config_rows}

In ``partial_band_256`` bin k has the channel e^(j 1.0) 10^(r / 20)
e^(-j 2 pi 0.1 f), with f = k / 512 (k counted from -256 to 255) and a ripple
r = sin(2 pi 3 f + p1) + 0.5 sin(2 pi 7 f + p2) dB, whose phases are drawn
from the case's seed. The training slot has a second reference symbol in
symbol 7. In slots 1 and 2 symbol {partial_symbol} uses blocks 0 to
{partial_last_rb} alone. The common phase that such a symbol finds from its
own blocks differs from the band's by the channel's delay and ripple over
those blocks, while its subcarriers are measured against the whole slot.

The other cases but ``noise_block_24`` have the flat channel e^(j 1.0). In
``gain_step_256`` seven symbols of every slot are sent 5% above the level and seven 5% below, in an
order drawn for each slot. The amplitude steps stay in the measurement, so
every subcarrier and every slot reads about 5%. ``gain_step_1rb`` and
``gain_step_4rb`` send the same steps on one and four resource blocks, which
leave a symbol few points from which to find its common factor.

In ``phase_step_2rb`` seven symbols of every slot are turned by +3 degrees and
seven by -3 degrees, in an order drawn for each slot, on two resource blocks.
The turn of a symbol is common phase error and not part of the channel, so
the measurement removes it with the symbol's common phase, and every code
reads the noise and the rounding alone, as the 14-bit bins do in the table
below. An engine whose sums keep the turns reports about 5%, the sine of 3
degrees.

``phase_step_1rb``, ``level_step_1rb`` and ``few_blocks_24`` leave symbol 0
of every slot as it is and turn symbols 1 to 13 by +3 or -3 degrees, six each
way and the thirteenth drawn, in an order drawn for each slot.
``phase_step_1rb`` sends these turns on one resource block with 1% of noise.
``level_step_1rb`` has references in symbol 0 of slot 0 alone and 256QAM in
every other symbol, including the first symbol of each later slot, and from
slot {level_slot} on every symbol is sent {level_db:.0f} dB above the level
before. The step is therefore found on data, at a slot that begins with a
symbol of 256QAM.

``few_blocks_24`` has 24 resource blocks from bin 100, more than a narrow
range holds. Symbol 0 of every slot carries references on all 24 blocks, and
symbols 1 to 13 carry 256QAM on one run of adjacent blocks, the same
throughout the slot, with the other blocks unused. The run is 1, 2, 4 and 8
blocks long in turn from slot 0, at a place drawn for each slot
({few_runs}). Symbols 1 to 13 are narrow, since they use ten blocks or
fewer, and their pass 1 skips the unused blocks.

``phase_step_11rb`` sends the turns of ``phase_step_2rb`` on eleven resource
blocks, one more than a narrow symbol holds, with 1% of noise. Its symbols
take two rounds of pass 1 from the factor before.

``noise_block_24`` has the range of ``few_blocks_24`` and the flat channel
{noise_gain} e^(-j {noise_degrees:.0f} degrees), so its bins lie at {noise_level} of full
scale, and ``GAIN_INIT`` 0x{noise_register:05X} maps them to the unit 4096.
Symbol 0 of every slot carries references on all 24 blocks, and symbols 1 to
13 carry 256QAM on one block, the same throughout the slot, with the other
blocks unused. The block is drawn for each slot
({noise_blocks}). Nothing steps, and the
noise gives the data block {noise_sent}% of EVM of the points sent. The
slot codes also weigh the 23 blocks with a single reference point in the
slot, which read 0, and so lie below that figure.

``level_step_data_1rb`` has the signal of ``level_step_1rb`` without the
turns, so that only the level moves: references in symbol 0 of slot 0 alone
and 256QAM in every other symbol. Slots 2 and 4 are sent 1 dB above slots 0,
1 and 3, so the level steps up, down and up again between slots.

Both cases read codes outside the bounds of the testbench on the model of
commit baa1f1c, which is bit-exact with the RTL of that commit. Codes held
counts the trace and slot codes of both windows after the training record.

.. list-table::
   :header-rows: 1

   * - case
     - codes held
     - model of commit baa1f1c
   * - ``noise_block_24``
     - 2,312
     - 3 codes outside (3 trace), slot 2, window A, subcarriers 84, 87 and 95
       at 2.97%, 3.36% and 3.23% against 1.27%, 1.40% and 1.50% sent
   * - ``level_step_data_1rb``
     - 104
     - 17 codes outside (15 trace, 2 slot), slot 2 at 3.15% and 3.46%
       against 0.45% sent

``level_step_low_gain_1rb`` has the signal of ``level_step_data_1rb`` at
{low_level} of full scale, with ``GAIN_INIT`` 0x{low_register:05X}, the gain that this
level needs, and three slots, of which slot 1 is sent 1 dB above slots 0
and 2. The gain mantissa that slots 0 and 2 need, {low_mantissa:,}, lies below
8/7 of 2^14 ({low_limit}), so 7/8 of it lies below 2^14. At the step up, the
start scaled by 7/8 (Specification, Back-end, Narrow symbols) is therefore
doubled and takes the next shift. After the step the level
needs a mantissa of {low_after:,} at that shift, and 9/8 of it, {low_upper:,}, reaches
2^15, so at the step down the start scaled by 9/8 is halved and takes the
shift before.

``gain_init_16`` and ``gain_init_64`` write ``GAIN_INIT`` 0x56400 and
0x36400, 16 and 64 times the gain that the level needs, and send no steps.
The start shows at most in the training record, which is not checked. The
records after it must read as with the right ``GAIN_INIT``.

``sent_evm.hex`` has the framing of ``expected.hex`` without summary 1. Each
record has a header word as in the result record, one word for each
subcarrier with the window A code in bits [15:0] and the window B code in bits
[31:16], and a word with the slot codes of both windows, marked last. The
codes use the format of the result record and are computed in floating point.
Each window's 512 samples, taken as the engine takes them, are transformed
by a floating-point FFT. Every symbol is turned by its common phase, the
angle of the sum of Y conj(H X) over its used subcarriers, where H is the
channel that the generator applied, with the symbol's amplitude but without
its turn, and X the point sent. A symbol on part of
the band therefore gets the same phase reference as a full one. The sums
Szx, Szz and Sxx of the specification are then formed with the points sent
in place of the decisions and one gain for the slot, and the subcarrier and
slot codes follow as in the slot-end reduction, without its integer
rounding. The training record takes the reference subcarriers alone, as the
engine does, and the testbench checks only the records after it.

The table gives the slot EVM of the points sent (A, B), the range of its
subcarriers in both windows without the one on bin 0, the same measurement
on the bins of the model's 14-bit FFT, and the slot codes of ``expected.hex``.

.. list-table::
   :header-rows: 1

   * - case
     - record
     - points sent (%)
     - subcarriers (%)
     - 14-bit bins (%)
     - expected.hex (%)
{sent_rows}

The 14-bit FFT adds its rounding in quadrature. The offset that its rounding
leaves in bin 0 raises subcarrier 150 further, on top of the points sent, in
the cases whose range holds bin 0.
{sent_dc}

Drawn signals
-------------

The cases below draw their signal from their seed: a flat channel of gain
{drawn_gain} and any phase, a range at a place inside the FFT (so that bin 0
lies outside it), noise in a given band and ``GAIN_INIT`` for the signal's
level. The bins lie at 0.08 of full scale times the channel's gain. The window
offsets and prefixes are those of the cases above. Where a case turns its
data symbols, seven of each slot are turned by +3 degrees and the others by
-3 degrees, in a drawn order.

.. list-table::
   :header-rows: 1

   * - case
     - ``CONFIG``
     - ``FIRST_SC``
     - ``GAIN_INIT``
     - channel
     - noise (%)
     - floor (%)
{drawn_config_rows}

``turned_level_1rb_a`` to ``_c`` have references in symbol 0 of slot 0
alone and 256QAM in every other symbol, and every symbol of slot
{level_slot} is sent {level_db:.0f} dB above (``_a``) or below (``_b``,
``_c``) the level before. ``drift_steps_1rb``, ``_2rb`` and ``_8rb`` turn
every symbol by a further {drift} degrees a symbol from the first symbol of
the case on, references included. ``phase_noise_1rb_a`` to ``_c`` send the
turns on one block with about 1% of noise. ``drawn_block_24_a`` to ``_c``
have references on all 24 blocks in symbol 0 and 256QAM on one block in
symbols 1 to 13, drawn for each slot, with the other blocks unused. These
twelve were chosen from runs of consecutive seeds as draws that the model
read outside the bounds while a narrow symbol chose between two starts by
the distance of its decisions. The start search by the fit reads the first
nine inside their bounds. The last three read outside in record 1 until the
training slot's equalizers of one reference point took the mean of their
pair (Specification, Equalizer), and now read inside.
``turned_range_a`` to ``_d`` have references on all ten blocks in symbol 0
of slot 0 alone and 256QAM on a run of 2 to 8 blocks, drawn once for the
case, at a drawn place in each slot. Each data symbol is turned, and every
symbol from slot {level_slot} on is sent {level_db:.0f} dB below (``_a``,
``_c``) or above (``_b``, ``_d``) the level before. They were chosen from
consecutive seeds as draws that the model read outside the bounds while the
starts were ranked on two blocks and loaded between the ranking passes, so
that a slot's first symbol reached no corner start. ``turned_range_wide_a``
and ``_b`` send the same on a range of 24 blocks, where a slot's first
symbol is wide and searches no start. The model still reads these two
outside, and they form the open run, which the sign-off's bench leaves out.
``level_steps_1rb`` to ``level_steps_4rb_b`` send seven symbols of each
slot, the reference symbol among them, {clip_step}% above the level and
seven {clip_step}% below, in a drawn order, with 0.5% of noise. The channels
of ``level_steps_4rb_a`` and ``_b`` put the gain mantissa near 2^15 at
shift 9 and the common phase near an axis, so that a component of F Cm
passes 32,767 in slot 2 and the decision factor Fd is formed one bit lower,
with its shift one less (Specification, Equalizer).

The floor in the table is F of the bounds in the testbench's notes, 0.9% at
0.08 of full scale and scaled up as the bins fall below it, and it is written
to the case's ``floor.hex`` in thousandths of a percent. The level steps are
held to {ratio_low} to {ratio_high} times the root sum of squares of the
points sent and the floor, in every trace and slot code. The 14-bit bins measured with the points sent
stand in for an engine whose decisions are right, and they meet these bounds
in every case. The model's records read the codes below against them, and
the RTL, which is bit-exact with the model in these cases, reads the same.

.. list-table::
   :header-rows: 1

   * - case
     - codes held
     - outside, model
     - largest
{drawn_outside_rows}

``blank_opening_6rb`` is held to ``expected.hex`` alone. Slots 0, 1 and 3
carry references in symbol 0 and 256QAM in symbols 1 to 13 on all six
blocks, and symbol 0 of slot 2 has every block unused. That symbol opens a
slot and is narrow, so it ranks its starts (Specification, Back-end, Narrow
symbols). Its ranking passes decide no subcarrier, every start has the top
fit code, and the factor before stays the best start. Both rounds then solve
zero sums, which load nothing. The factor is then that start, which becomes
the slot gain of slot 2 and the start of its symbol 1.

``narrow_workload`` and ``narrow_few_blocks`` hold the window paths near
the longest that the start search allows on a range of {narrow_rb} blocks
(Specification, Throughput). Both have {narrow_slots} slots at {narrow_noise}% EVM
of noise, and their first slot carries references on every block in symbol
0 and 256QAM on every block in symbols 1 to 13. In ``narrow_workload`` every
later slot opens with references on nine of the blocks and code 0 on the
last, the longest path of the start search, and sends 256QAM on every block
in symbols 1 to 13. In ``narrow_few_blocks`` each later slot opens with
references on one drawn block and sends 256QAM on {narrow_few} drawn blocks in
symbols 1 to 13. Symbol 0 of the first slot is decided while the factor is
unmeasured and ranks no starts. The model's search traces give these
symbols, counted once for each back-end:

.. list-table::
   :header-rows: 1

   * - case
     - symbol
     - used blocks
     - starts ranked
     - path (cycles)
     - symbols
{narrow_rows}
"""


EQUALIZER_CASES = ("ripple_c1", "ripple_band_256", "ripple_band_64", "enable_first",
                   "channel_step", "amplitude_c2")


def readme(summaries, details):
    head = README_HEAD.replace("@WIDTH@", str(model.WORD_WIDTH))
    for key in ("reference_power", "training_symbols", "single_rb"):
        head = head.replace(f"@{key.upper()}@", str(details[key]))
    lines = [head.rstrip("\n")]
    for item in summaries:
        lines.append(f"   * - ``{item['name']}``")
        lines.append(f"     - {item['samples']}")
        lines.append(f"     - {item['symbols']}")
        lines.append(f"     - {item['words']}")
        lines.append(f"     - {item['slot_a']}")
        lines.append(f"     - {item['slot_b']}")
        lines.append(f"     - {item['summary1']}")
        lines.append(f"     - {item['content']}")
    lines.append(README_TAIL.format(**details))
    return "\n".join(lines)


CONTENT = {
    "nr_workload": "NR 30 kHz, 24 RBs about DC, three slots of mixed QPSK to 256QAM "
                   "with reference blocks, 1% EVM of noise, flat channel",
    "lte_slot": "LTE 5 MHz, 25 RBs with DC skip, windows at 0 and the full prefix, "
                "all five codes, 1.5% EVM of noise",
    "windows_r1": "NR, windows at 11 and 25 (long 11 and 33), 256QAM, noise-free, "
                  "block count field 31 acting as 25, a training slot and a measured slot",
    "alloc_r2": "NR, allocation from symbol 2, hopping blocks, an empty symbol 7, "
                "then a second slot",
    "fullscale_r7": "NR, full-scale reference tone for a slot, two clipped symbols",
    "amplitude_c2": "NR, noise-free, four slots whose symbols alternate 5% high and 5% "
                    "low, the first symbol high in slots 0 and 2 and low in slots 1 and 3, "
                    "256QAM in the first symbol of slots 1 to 3",
    "single_c5": "NR, noise-free, a training slot, then one block used in a single symbol",
    "ripple_c1": "NR, 256QAM, noise-free, one subcarrier with a gain of 1.1",
    "overrange_r20": "NR, the full-scale reference tone of fullscale_r7 for a slot of 20 "
                     "symbols, whose sums saturate",
    "floored_d2": "bin 0 set exactly, an empty slot, then a slot of two symbols "
                  "with no factor loaded that leaves D = 2 on subcarrier 0",
    "crowded_s5": "random samples against reference symbols, 14 symbol starts 160 samples "
                  "apart, window B of symbol 5 silent",
    "ripple_band_256": "NR, 256QAM, noise-free, 2 dB peak-to-peak ripple and a phase slope of "
                       "0.05 sample across the band, one reference symbol in every slot",
    "ripple_band_64": "NR, 64QAM, noise-free, the channel of ripple_band_256",
    "enable_first": "NR, mixed QPSK to 256QAM, noise-free, 1.5 dB peak-to-peak ripple and a "
                    "phase slope of 0.03 sample, to be run twice with a new enable between",
    "channel_step": "NR, 64QAM, noise-free, the channel of ripple_band_256 stepping 1 dB at "
                    "slot 2 and 1 dB on the upper half of the band at slot 3, block 20 "
                    "unused in slot 3",
    "crowded_shift": "the streams of crowded_s5 with FIRST_SC one resource block higher, "
                     "for a second configuration of the same samples",
    "inverted_p25": "bins 128 and 256 set exactly, an empty slot, then a slot whose "
                    "reference bin turns F to (-32762, 0) and slices a 64QAM point one below "
                    "a threshold",
    "partial_band_256": "NR, 25 RBs at 0.08 of full scale, 256QAM, 1% EVM of noise, up to 1.5 dB "
                        "of ripple and a delay of 0.1 sample, symbol 5 of slots 1 and 2 on "
                        "blocks 0 to 7 alone",
    "gain_step_256": "NR, 25 RBs at 0.08 of full scale, 256QAM, 0.5% EVM of noise, flat channel, "
                     "seven symbols of each slot 5% high and seven 5% low in a drawn order",
    "phase_step_2rb": "NR, 2 RBs from bin 100 at 0.08 of full scale, 256QAM, 0.5% EVM of noise, "
                     "flat channel, seven symbols of each slot turned by +3 degrees and seven by "
                     "-3 degrees in a drawn order",
    "gain_step_1rb": "the amplitude steps of gain_step_256 on 1 RB from bin 100",
    "gain_step_4rb": "the amplitude steps of gain_step_256 on 4 RBs from bin 100",
    "gain_init_16": "NR, 25 RBs at 0.08 of full scale, 256QAM, 1% EVM of noise, flat channel, "
                    "GAIN_INIT 16 times the gain that the level needs",
    "gain_init_64": "the signal of gain_init_16 with GAIN_INIT 64 times the gain that the level "
                    "needs",
    "few_blocks_24": "NR, 24 RBs from bin 100 at 0.08 of full scale, 0.5% EVM of noise, flat "
                     "channel, references on every block in symbol 0 and 256QAM on a run of 1, 2, "
                     "4 or 8 blocks in symbols 1 to 13, each turned by +3 or -3 degrees",
    "phase_step_1rb": "NR, 1 RB from bin 100 at 0.08 of full scale, 1% EVM of noise, flat channel, "
                      "references in symbol 0, 256QAM in symbols 1 to 13, each turned by +3 or "
                      "-3 degrees",
    "data_first_gain": "NR, 2 RBs from bin 100 at 0.08 of full scale, 0.5% EVM of noise, two slots "
                       "of 256QAM without references, GAIN_INIT 6 times the gain that the level "
                       "needs",
    "phase_step_11rb": "the phase steps of phase_step_2rb on 11 RBs from bin 100, with 1% EVM of "
                       "noise",
    "level_step_1rb": "NR, 1 RB from bin 100 at 0.08 of full scale, 0.5% EVM of noise, flat "
                      "channel, references in the first symbol alone, the turns of "
                      "phase_step_1rb and every symbol 1 dB higher from slot 2",
    "noise_block_24": "NR, 24 RBs from bin 100 at 0.064 of full scale, 1.8% EVM of noise, flat "
                      "channel of gain 0.8, references on every block in symbol 0 and 256QAM on "
                      "one block in symbols 1 to 13",
    "level_step_data_1rb": "the signal of level_step_1rb without its turns",
    "level_step_low_gain_1rb": "the signal of level_step_data_1rb at 0.116 of full scale, GAIN_INIT "
                               "mantissa 17,600, slot 1 1 dB higher",
    "turned_level_1rb_a": "NR, 1 RB, drawn channel and place, references in the first symbol "
                          "alone, each data symbol turned by +3 or -3 degrees, slot 2 1 dB higher",
    "turned_level_1rb_b": "the signal of turned_level_1rb_a on a new draw, slot 2 1 dB lower",
    "turned_level_1rb_c": "the signal of turned_level_1rb_b on a new draw",
    "drift_steps_1rb": "NR, 1 RB, drawn channel and place, references in symbol 0, a drift of "
                       "0.5 degrees a symbol and each data symbol turned by +3 or -3 degrees",
    "drift_steps_2rb": "the signal of drift_steps_1rb on 2 RBs",
    "drift_steps_8rb": "the signal of drift_steps_1rb on 8 RBs",
    "phase_noise_1rb_a": "NR, 1 RB, drawn channel and place, about 0.95% EVM of noise, each "
                         "data symbol turned by +3 or -3 degrees",
    "phase_noise_1rb_b": "the signal of phase_noise_1rb_a on a new draw",
    "phase_noise_1rb_c": "the signal of phase_noise_1rb_a on a new draw",
    "drawn_block_24_a": "NR, 24 RBs, drawn channel and place, 1.6% to 2.0% EVM of noise, "
                        "256QAM on one drawn block of the 24 in symbols 1 to 13",
    "drawn_block_24_b": "the signal of drawn_block_24_a on a new draw",
    "drawn_block_24_c": "the signal of drawn_block_24_a on a new draw",
    "level_steps_1rb": "NR, 1 RB, drawn channel and place, seven symbols of each slot 5% high "
                       "and seven 5% low",
    "level_steps_2rb": "the signal of level_steps_1rb on 2 RBs",
    "level_steps_4rb_a": "the signal of level_steps_1rb on 4 RBs, on a draw whose decision "
                         "factor saturates",
    "level_steps_4rb_b": "the signal of level_steps_4rb_a on a new draw",
    "blank_opening_6rb": "NR, 6 RBs, drawn channel and place, 256QAM, slot 2 opening with every "
                         "block unused",
    "narrow_workload": "NR, 10 RBs about DC, four slots of references in symbol 0 (on nine "
                       "blocks after the first slot) and 256QAM on every block, 0.5% EVM of "
                       "noise, flat channel",
    "turned_range_a": "NR, 10 RBs, drawn channel and place, references in the first symbol "
                      "alone, 256QAM on a drawn run of 2 to 8 blocks at a new place each slot, "
                      "each data symbol turned by +3 or -3 degrees, slot 2 1 dB lower",
    "turned_range_b": "the signal of turned_range_a on a new draw, slot 2 1 dB higher",
    "turned_range_c": "the signal of turned_range_a on a new draw",
    "turned_range_d": "the signal of turned_range_b on a new draw",
    "turned_range_wide_a": "the signal of turned_range_b on 24 RBs",
    "turned_range_wide_b": "the signal of turned_range_a on 24 RBs",
    "narrow_few_blocks": "the signal of narrow_workload with slots 1 to 3 opening on one "
                         "reference block and 256QAM on three drawn blocks",
}


def generate(out_dir):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    twiddles = model.twiddle_writes(model.twiddle_table())
    (out_dir / "twiddle.hex").write_text(hex_lines(twiddles, 8))

    summaries = []
    details = {}
    built_cases = {}
    for name, _, _ in CASES:
        built = build_case(name)
        built_cases[name] = built
        samples, descriptors, words = write_case(out_dir / name, built)
        if name in HELD_CASES:
            floor = round(1000 * sent_floor(built))
            (out_dir / name / "floor.hex").write_text(hex_lines([floor], 9))
        if name in SENT_EVM_CASES + HELD_CASES:
            built["sent"] = sent_evm(built)
            built["sent_fixed"] = sent_evm(built, fixed_point=True)
            entries = sent_evm_entries(built, built["sent"])
            (out_dir / name / "sent_evm.hex").write_text(hex_lines(entries, 9))
        records = built["records"]
        summaries.append({
            "name": name,
            "samples": samples,
            "symbols": len(built["plans"]),
            "words": words,
            "slot_a": ", ".join(percent(r.window_a.slot_code) for r in records),
            "slot_b": ", ".join(percent(r.window_b.slot_code) for r in records),
            "summary1": ", ".join(f"0x{r.summary1:03X}" for r in records),
            "content": CONTENT[name],
            "descriptors": descriptors,
            "records": records,
        })

    record = built_cases["fullscale_r7"]["records"][0]
    backend = built_cases["fullscale_r7"]["engine"].backends[0]
    levels = [max(abs(z[0]), abs(z[1])) for step in backend.trace
              for j, z, x in step["pass2"] if j == FULLSCALE_TONE]
    details["tone"] = FULLSCALE_TONE
    details["tone_level"] = f"{min(levels)} to {max(levels)} in magnitude"
    block = range(12 * FULLSCALE_RB, 12 * FULLSCALE_RB + 12)
    details["weak"] = percent(max(record.window_a.codes[j] for j in block))

    record = built_cases["single_c5"]["records"][1]
    lone = range(12 * SINGLE_RB, 12 * SINGLE_RB + 12)
    negative = sum(1 for j in lone
                   if (record.window_a.raw_d[j] or 0) < 0 or (record.window_b.raw_d[j] or 0) < 0)
    details["single_rb"] = SINGLE_RB
    details["negative"] = negative
    details["reference_power"] = f"{2 * 2896 ** 2:,}"
    details["training_symbols"] = " and ".join(str(number) for number in TRAINING_SYMBOLS)

    dc_codes = []
    other_codes = []
    for name in ("windows_r1", "ripple_c1"):
        dc = dc_subcarrier(built_cases[name])
        for record in built_cases[name]["records"][1:]:
            for window in (record.window_a, record.window_b):
                dc_codes.append(window.codes[dc])
                other_codes += [code for j, code in enumerate(window.codes)
                                if j not in (dc, RIPPLE_SUBCARRIER)]
    details["dc_low"] = percent(min(dc_codes))
    details["dc_high"] = percent(max(dc_codes))
    other_codes = sorted(used_codes(other_codes))
    details["dc_median"] = percent(other_codes[len(other_codes) // 2])

    rows = []
    for name in EQUALIZER_CASES:
        counts = wrong_decisions(built_cases[name])
        rows.append(f"   * - ``{name}``")
        rows.append(f"     - {', '.join(f'{count:,}' for count in counts)}")
        rows.append(f"     - {floor_slot(counts)}")
        rows.append("     - " + ", ".join(percent(record.window_a.slot_code)
                                         for record in built_cases[name]["records"]))
    details["floor_rows"] = "\n".join(rows)
    details["decisions"] = f"{2 * 2 * 13 * 288:,}"
    details["training_decisions"] = f"{2 * 12 * 288:,}"

    item = built_cases["ripple_c1"]
    records = item["records"]
    details["ripple"] = RIPPLE_SUBCARRIER
    equalizer = complex(*records[0].window_a.equalizers[RIPPLE_SUBCARRIER]) / 4096
    details["ripple_equalizer"] = f"{abs(equalizer):.4f} (1 / 1.1 = 0.9091)"
    details["ripple_later"] = " and ".join(percent(record.window_a.codes[RIPPLE_SUBCARRIER])
                                           for record in records[1:])
    dc = dc_subcarrier(item)
    others = [code for record in records[1:]
              for window in (record.window_a, record.window_b)
              for j, code in enumerate(window.codes) if j not in (dc, RIPPLE_SUBCARRIER)]
    details["neighbour"] = percent(max(used_codes(others)))

    band256 = built_cases["ripple_band_256"]
    gains = band256["carrier"].subcarrier_gains
    levels = [abs(gain) for gain in gains.values()]
    details["band_ripple"] = f"{20 * math.log10(max(levels) / min(levels)):.1f}"
    details["band_cycles"] = BAND_CYCLES
    details["band_phase"] = f"{360 * BAND_DELAY * 144 / 512:.1f}"
    details["band256_mean_e"] = f"{mean_equalizer(band256['records'][0]):.3f}"
    counts = wrong_decisions(band256)
    details["band256_dc"] = counts[1]
    details["band256_floor"] = floor_slot(counts)

    records = built_cases["amplitude_c2"]["records"]
    details["amplitude_high"] = " and ".join(
        str(slot) for slot, high in enumerate(AMPLITUDE_FIRST_HIGH) if high)
    details["amplitude_low"] = " and ".join(
        str(slot) for slot, high in enumerate(AMPLITUDE_FIRST_HIGH) if not high)
    details["amplitude_cm"] = ", ".join(
        f"{record.window_a.mean_coefficient[0] / 4096:.3f}" for record in records)

    details["enable_wrong"] = f"{wrong_decisions(built_cases['enable_first'])[0]:,}"
    details["flat_step"] = FLAT_STEP_SLOT
    details["ripple_step"] = RIPPLE_STEP_SLOT
    details["idle_rb"] = IDLE_RB
    details["idle_slot"] = IDLE_SLOT
    details["idle_before"] = IDLE_SLOT - 1
    details["idle_after"] = IDLE_SLOT + 1

    details["floored_d"] = built_cases["floored_d2"]["records"][1].window_a.raw_d[0]
    details["crowded_spacing"] = CROWDED_SPACING
    backend = built_cases["inverted_p25"]["engine"].backends[1]
    step = backend.trace[1]
    references = {j for j, sc in enumerate(built_cases["inverted_p25"]["engine"].symbols[1]["subcarriers"])
                  if sc.code == model.REFERENCE}
    q = sum(x[0] ** 2 + x[1] ** 2 for j, x in step["pass1"] if j in references)
    details["inverted_q"] = f"{q:,}"
    details["inverted_q_norm"] = f"{q >> (q.bit_length() - 15):,}"
    details["inverted_factor"] = "({}, {})".format(*step["decision_factor"])
    details["inverted_shift"] = step["shift"]
    details["inverted_slice"] = "({}, {})".format(
        *next(z for j, z in step["equalized"][1] if j == 128))
    details["crowded_quiet"] = CROWDED_QUIET
    details.update(sent_details(built_cases))
    details.update(drawn_details(built_cases))
    details.update(narrow_details(built_cases))

    (out_dir / "README.rst").write_text(readme(summaries, details))
    return summaries, built_cases


def sent_details(built_cases):
    rows = []
    for name in SENT_EVM_CASES:
        built = built_cases[name]
        dc = dc_subcarrier(built)
        for number, record in enumerate(built["records"]):
            sent = built["sent"][number]
            fixed = built["sent_fixed"][number]
            traces = [value for window in sent for j, value in enumerate(window[0])
                      if value is not None and j != dc]
            spread = "none used"
            if traces:
                spread = f"{evm_percent(min(traces))} to {evm_percent(max(traces))}"
            rows.append(f"   * - ``{name}``")
            rows.append(f"     - {number}")
            rows.append(f"     - {evm_percent(sent[0][1])}, {evm_percent(sent[1][1])}")
            rows.append(f"     - {spread}")
            rows.append(f"     - {evm_percent(fixed[0][1])}, {evm_percent(fixed[1][1])}")
            rows.append(f"     - {percent(record.window_a.slot_code)}, "
                        f"{percent(record.window_b.slot_code)}")
    dc_rows = []
    for name in SENT_EVM_CASES:
        built = built_cases[name]
        dc = dc_subcarrier(built)
        if dc >= built["config"].subcarriers:
            continue
        pairs = [(built["sent"][number][window][0][dc], built["sent_fixed"][number][window][0][dc])
                 for number in range(1, len(built["records"])) for window in (0, 1)]
        dc_rows.append(f"In ``{name}`` it reads "
                       f"{evm_percent(min(sent for sent, _ in pairs))}% to "
                       f"{evm_percent(max(sent for sent, _ in pairs))}% sent and "
                       f"{evm_percent(min(fixed for _, fixed in pairs))}% to "
                       f"{evm_percent(max(fixed for _, fixed in pairs))}% from the 14-bit bins.")
    config_rows = []
    for name in SENT_EVM_CASES:
        built = built_cases[name]
        registers = built["config"].registers()
        dc = dc_subcarrier(built)
        noise = built["noise"] / ofdm.noise_for_evm(1.0, built["carrier"].level,
                                                   built["carrier"].channel)
        config_rows.append(f"   * - ``{name}``")
        config_rows.append(f"     - 0x{registers['CONFIG']:08X}")
        config_rows.append(f"     - {registers['FIRST_SC']}")
        config_rows.append(f"     - 0x{registers['GAIN_INIT']:05X}")
        config_rows.append(f"     - {dc if dc < built['config'].subcarriers else 'none'}")
        config_rows.append(f"     - {100 * noise:.1f}")
    few = built_cases["few_blocks_24"]
    runs = []
    for slot in range(FEW_BLOCKS_SLOTS):
        used = [rb for rb, code in enumerate(few["plans"][14 * slot + 1].codes) if code]
        place = f"block {used[0]}" if len(used) == 1 else f"blocks {used[0]} to {used[-1]}"
        runs.append(f"{place} in slot {slot}")
    noisy = built_cases["noise_block_24"]
    blocks = []
    data = []
    for slot in range(NOISE_BLOCK_SLOTS):
        block = next(rb for rb, code in enumerate(noisy["plans"][14 * slot + 1].codes) if code)
        blocks.append(f"block {block} in slot {slot}")
        if slot:
            data += [sum(window[0][12 * block:12 * block + 12]) / 12
                     for window in noisy["sent"][slot]]
    low_after = round(2 * LOW_GAIN_MANTISSA * 10 ** (-LOW_GAIN_LEVELS[1] / 20))
    return {"sent_rows": "\n".join(rows), "sent_dc": "\n".join(dc_rows),
            "noise_gain": NOISE_BLOCK_CHANNEL[0], "noise_degrees": -NOISE_BLOCK_CHANNEL[1],
            "noise_level": f"{SENT_LEVEL * NOISE_BLOCK_CHANNEL[0]:.3f}",
            "noise_register": noisy["config"].registers()["GAIN_INIT"],
            "noise_blocks": ", ".join(blocks),
            "noise_sent": f"{evm_percent(min(data))}% to {evm_percent(max(data))}",
            "low_level": f"{SENT_LEVEL * SENT_GAIN[0] / LOW_GAIN_MANTISSA:.3f}",
            "low_register": built_cases["level_step_low_gain_1rb"]["config"].registers()["GAIN_INIT"],
            "low_mantissa": LOW_GAIN_MANTISSA, "low_limit": f"{8 / 7 * 2 ** 14:,.1f}",
            "low_after": low_after, "low_upper": low_after + (low_after >> 3),
            "few_runs": ", ".join(runs), "level_slot": LEVEL_STEP_SLOT, "level_db": LEVEL_STEP_DB,
            "sent_config_rows": "\n".join(config_rows),
            "partial_symbol": PARTIAL_SYMBOL, "partial_last_rb": PARTIAL_BLOCKS - 1,
            "sent_slots": SENT_SLOTS}


def drawn_details(built_cases):
    config_rows = []
    outside_rows = []
    for name in HELD_CASES + ("blank_opening_6rb",):
        built = built_cases[name]
        registers = built["config"].registers()
        carrier = built["carrier"]
        noise = built["noise"] / ofdm.noise_for_evm(1.0, carrier.level, carrier.channel)
        config_rows.append(f"   * - ``{name}``")
        config_rows.append(f"     - 0x{registers['CONFIG']:08X}")
        config_rows.append(f"     - {registers['FIRST_SC']}")
        config_rows.append(f"     - 0x{registers['GAIN_INIT']:05X}")
        config_rows.append(f"     - {abs(carrier.channel):.3f} at "
                           f"{math.degrees(cmath.phase(carrier.channel)):.1f} degrees")
        config_rows.append(f"     - {100 * noise:.2f}")
        config_rows.append(f"     - {sent_floor(built):.3f}" if name in HELD_CASES else "     - none")
        if name not in HELD_CASES:
            continue
        fixed, _ = codes_outside(built, fixed_codes(built))
        assert fixed == [], f"{name}: the 14-bit bins read {fixed[:3]} outside the bounds"
        outside, held = codes_outside(built, model_codes(built))
        slots = sum(1 for entry in outside if entry[2] == "slot")
        worst = max(outside, key=lambda entry: entry[3] / max(entry[4], 0.01), default=None)
        outside_rows.append(f"   * - ``{name}``")
        outside_rows.append(f"     - {held:,}")
        outside_rows.append(f"     - {len(outside)} ({len(outside) - slots} trace, {slots} slot)")
        if worst is None:
            outside_rows.append("     - none")
        else:
            place = "slot code" if worst[2] == "slot" else f"subcarrier {worst[2]}"
            outside_rows.append(f"     - record {worst[0]}, window {'AB'[worst[1]]}, {place}, "
                                f"{worst[3]:.2f}% for {worst[4]:.2f}% sent")
    return {"drawn_config_rows": "\n".join(config_rows),
            "drawn_outside_rows": "\n".join(outside_rows),
            "drawn_gain": f"{DRAWN_GAIN[0]} to {DRAWN_GAIN[1]}", "drift": DRIFT_DEGREES,
            "clip_step": round(100 * CLIP_STEP), "ratio_low": RATIO_BOUNDS[0],
            "ratio_high": RATIO_BOUNDS[1]}


def narrow_details(built_cases):
    rows = []
    for name in NARROW_CASES:
        engine = built_cases[name]["engine"]
        kinds = {}
        for number, symbol in enumerate(engine.symbols):
            used = len({j // 12 for j, sc in enumerate(symbol["subcarriers"]) if sc.used})
            for backend in engine.backends:
                search = backend.trace[number]["search"]
                if search is None:
                    continue
                key = (not symbol["opens"], used, search["count"], search["path_cycles"])
                kinds[key] = kinds.get(key, 0) + 1
        for (inside, used, count, cycles), symbols in sorted(kinds.items()):
            rows.append(f"   * - ``{name}``")
            rows.append(f"     - {'inside a slot' if inside else 'opening a slot'}")
            rows.append(f"     - {used}")
            rows.append(f"     - {count}")
            rows.append(f"     - {cycles:,}")
            rows.append(f"     - {symbols}")
    return {"narrow_rows": "\n".join(rows), "narrow_rb": NARROW_RB, "narrow_slots": NARROW_SLOTS,
            "narrow_noise": f"{NARROW_NOISE * 100:g}", "narrow_few": NARROW_FEW_BLOCKS}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=str(HERE.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    summaries, _ = generate(arguments.out)
    for item in summaries:
        print(f"{item['name']:14s} samples {item['samples']:6d} descriptor words "
              f"{item['descriptors']:5d} result words {item['words']:5d}")
        for record in item["records"]:
            traces = [code for window in (record.window_a, record.window_b)
                      for code in used_codes(window.codes)]
            spread = "none used"
            if traces:
                spread = f"{percent(min(traces))}% to {percent(max(traces))}%"
            print(f"    record {record.number}: slot A {percent(record.window_a.slot_code)}%"
                  f" B {percent(record.window_b.slot_code)}%, subcarriers {spread},"
                  f" summary 1 0x{record.summary1:03X}")


if __name__ == "__main__":
    main()
