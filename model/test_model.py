import cmath
import filecmp
import math
import random
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import make_cases
import yambio_model as model

ofdm = make_cases.ofdm
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    summaries, built = make_cases.generate(folder)
    return folder, built


def small_case(noise_evm=0.0, rb_count=10, first_sc=20, symbols=6, seed=1,
               channel=make_cases.phasor(0.9, 25), offsets=(8, 32, 8, 40), width=16):
    """A training slot and a measured slot of the same layout."""
    rng = np.random.default_rng(seed)
    carrier = ofdm.Carrier(first_sc=first_sc, rb_count=rb_count, cp_normal=36, cp_long=44,
                           channel=channel)
    rows = [[5] * rb_count]
    rows += [make_cases.random_codes(rng, rb_count, (1, 2, 3)) for _ in range(symbols - 1)]
    plans = (make_cases.slot_plans(make_cases.training_rows(rows, rb_count))
             + make_cases.slot_plans(rows))
    config = make_cases.nominal_config(carrier, offsets)
    noise = ofdm.noise_for_evm(noise_evm, carrier.level, carrier.channel)
    case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * rb_count))
    # the measurement's accuracy is checked at the full width of 16 bits
    engine = model.Engine(config, width=width)
    records = engine.run(case.samples, case.descriptors)
    return engine, case, records


# The FFT's rounding floor grows 6 dB a bit below 16, and adds to the
# signal's own 1% in the NR workload.
FLOOR_SUBCARRIER = {16: 0.015, 15: 0.025, 14: 0.04}
NR_WORKLOAD_EVM = {16: (0.009, 0.011), 15: (0.010, 0.012), 14: (0.012, 0.016)}


def value(code):
    return float(model.code_value(code))


def unit_equalizer_run(built, monkeypatch):
    """The case again with every subcarrier sliced at the unit equalizer and Cm."""
    with monkeypatch.context() as patch:
        patch.setattr(model.WindowBackend, "equalizer", lambda self, j: model.UNIT_EQUALIZER)
        patch.setattr(model, "mean_coefficient", lambda re, im, xx: model.UNIT_EQUALIZER)
        engine = model.Engine(built["config"])
        records = engine.run(built["case"].samples, built["case"].descriptors)
    return engine, records


def unit_cm_run(built, monkeypatch):
    with monkeypatch.context() as patch:
        patch.setattr(model, "mean_coefficient", lambda re, im, xx: model.UNIT_EQUALIZER)
        engine = model.Engine(built["config"])
        records = engine.run(built["case"].samples, built["case"].descriptors)
    return engine, records


SLOT_EQUALIZERS = model.slot_equalizers


# a reduction that never keeps an earlier equalizer
def reset_idle_equalizers(sums, previous, valid):
    return SLOT_EQUALIZERS(sums, previous, False)


def unit_bit(record):
    return bool(record.summary1 >> 7 & 1)


def trace_words(record):
    return record.words[1:-2]


def slot_range(built, slot):
    starts = [number for number, symbol in enumerate(built["engine"].symbols) if symbol["opens"]]
    starts.append(len(built["engine"].symbols))
    return range(starts[slot], starts[slot + 1])


def wrong_in_slot(built, slot):
    """(symbol, window, pass, subcarrier) of every wrong decision of a slot."""
    wrong = []
    for number in slot_range(built, slot):
        points = built["case"].truth[number].points
        for window, backend in enumerate(built["engine"].backends):
            step = backend.trace[number]
            for passes, decisions in ((1, step["pass1"]),
                                      (2, [(j, x) for j, _, x in step["pass2"]])):
                wrong += [(number, window, passes, j) for j, x in decisions if x != points[j]]
    return wrong


# float reference of the measurement, with the sent points instead of decisions

def float_slot_evm(engine, case, late, first=0):
    sxx = szz = szx = None
    slot_gain = None
    for symbol, truth in list(zip(engine.symbols, case.truth))[first:]:
        window = engine.window_samples(case.samples, symbol["start"], symbol["long"], late)
        spectrum = np.fft.fft(np.array([complex(re, im) for re, im in window])) / 512
        bins = np.array([sc.bin for sc in symbol["subcarriers"]])
        used = np.array([point is not None for point in truth.points])
        x = np.array([complex(*point) if point else 0 for point in truth.points])
        y = spectrum[bins]
        p = np.sum(y[used] * np.conj(x[used]))
        q = np.sum(np.abs(x[used]) ** 2)
        if slot_gain is None:
            slot_gain = q / abs(p)
            sxx = np.zeros(len(x))
            szz = np.zeros(len(x))
            szx = np.zeros(len(x), dtype=complex)
        z = y * np.conj(p) / abs(p) * slot_gain
        sxx += np.where(used, np.abs(x) ** 2, 0)
        szz += np.where(used, np.abs(z) ** 2, 0)
        szx += np.where(used, z * np.conj(x), 0)
    active = sxx > 0
    evm2 = (sxx[active] * szz[active] - np.abs(szx[active]) ** 2) / np.abs(szx[active]) ** 2
    return math.sqrt(np.sum(sxx[active] * evm2) / np.sum(sxx[active]))


# twiddles and fft

def test_twiddle_table_matches_formula():
    table = model.twiddle_table()
    for k in range(256):
        angle = 2 * math.pi * k / 512
        assert model.twiddle(table, k) == (math.floor(16384 * math.cos(angle) + 0.5),
                                           math.floor(-16384 * math.sin(angle) + 0.5))
    writes = model.twiddle_writes(table)
    assert len(writes) == 128
    assert writes[0] == 0x00004000
    assert writes[1] == model.pack_complex(*table[64])
    assert writes[127] == model.pack_complex(*table[127])


@pytest.mark.parametrize("width", [16, 14])
def test_fft_against_numpy(width):
    table = model.twiddle_table()
    generator = random.Random(width)
    for _ in range(4):
        x = [(generator.randint(-9000, 9000), generator.randint(-9000, 9000))
             for _ in range(512)]
        bins, saturated = model.fft(x, table, width)
        shifted = np.array([complex(re >> (16 - width), im >> (16 - width)) for re, im in x])
        reference = np.fft.fft(shifted) / 512
        error = np.array([complex(*b) for b in bins]) - reference
        assert not saturated
        assert np.max(np.abs(error.real)) < 3
        assert np.max(np.abs(error.imag)) < 3
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1


def test_fft_saturation_flag():
    table = model.twiddle_table()
    tone = [(round(40000 * math.cos(2 * math.pi * 17 * n / 512)),
             round(40000 * math.sin(2 * math.pi * 17 * n / 512))) for n in range(512)]
    clipped = [(model.sat(re, 16), model.sat(im, 16)) for re, im in tone]
    _, saturated = model.fft(clipped, table)
    assert saturated
    _, saturated = model.fft([(re // 2, im // 2) for re, im in clipped], table)
    assert not saturated


# ratio16

def test_ratio16_against_fractions():
    generator = random.Random(5)
    for _ in range(4000):
        numerator = generator.getrandbits(generator.randint(1, 70)) + 1
        denominator = generator.getrandbits(generator.randint(1, 70)) + 1
        exact = Fraction(numerator, denominator)
        code = model.ratio16(numerator, denominator)
        if exact < Fraction(2) ** -47:
            assert code in (0x0000, 1 << 10)
            continue
        if exact >= Fraction(2) ** 15:
            assert code in (model.TOP_CODE, (62 << 10) | 0x3FF)
            continue
        result = model.code_value(code)
        assert exact * (1 - Fraction(1, 512)) < result <= exact * (1 + Fraction(1, 16384))


def test_ratio16_special_values():
    assert model.ratio16(0, 5) == 0x0000
    assert model.ratio16(0, 0) == 0x0000
    assert model.ratio16(7, 0) == model.TOP_CODE
    assert model.ratio16(1, 1) == 48 << 10
    assert model.ratio16(1, 4) == 46 << 10
    assert model.ratio16(3, 2) == (48 << 10) | 512
    assert model.ratio16(1, 1 << 60) == 0x0000
    assert model.ratio16(1 << 60, 1) == model.TOP_CODE
    codes = [model.ratio16(n, 1000) for n in range(1, 3000)]
    assert codes == sorted(codes)


# back-end pieces

def test_slicer_levels():
    for code, (levels, step) in model.MODULATIONS.items():
        if code == model.REFERENCE:
            continue
        points = [(2 * i + 1 - levels) * step for i in range(levels)]
        for point in points:
            for offset in (-step + 1, 0, step - 1):
                assert model.decide_axis(point + offset, levels, step) == point
        assert model.decide_axis(10 ** 6, levels, step) == points[-1]
        assert model.decide_axis(-10 ** 6, levels, step) == points[0]


def test_solve_against_float():
    generator = random.Random(9)
    for _ in range(500):
        p = complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) * 10 ** generator.uniform(2, 10)
        q = int(abs(p) * generator.uniform(0.5, 200))
        angle = generator.uniform(-math.pi, math.pi)
        u_before = (int(16384 * math.cos(angle)), int(16384 * math.sin(angle)))
        gain_before = generator.randrange(1 << 14, 1 << 15)
        shift_before = generator.randrange(8, 20)
        solution = model.solve(int(p.real), int(p.imag), q, u_before, gain_before, shift_before)
        (u_re, u_im), gain, shift = solution
        p = complex(int(p.real), int(p.imag))
        before = complex(*u_before) / 16384 * gain_before / 2 ** shift_before
        expected = before * np.conj(p) / abs(p) * q / abs(p)
        obtained = complex(u_re, u_im) / 16384 * gain / 2 ** shift
        assert 1 << 14 <= gain < 1 << 15 and abs(u_re) <= 16384 and abs(u_im) <= 16384
        assert abs(obtained - expected) < 2e-3 * abs(expected)
    assert model.solve(0, 0, 1000, (16384, 0), 1 << 14, 14) is None
    assert model.solve(100, 5, 0, (16384, 0), 1 << 14, 14) is None


def test_equalizer_against_float():
    generator = random.Random(11)
    for _ in range(3000):
        xx = generator.randint(2 ** 24, 2 ** 32 - 1)
        c = complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) * xx / 4
        zx_re = max(min(int(c.real), 2 ** 31 - 1), -2 ** 31)
        zx_im = max(min(int(c.imag), 2 ** 31 - 1), -2 ** 31)
        if zx_re == 0 and zx_im == 0:
            continue
        expected = 2 ** 10 * xx * complex(zx_re, -zx_im) / (zx_re ** 2 + zx_im ** 2)
        if max(abs(expected.real), abs(expected.imag)) > 32000:
            continue
        e = model.equalizer(model.Sums(zx_re, zx_im, 0, xx, False))
        assert abs(complex(*e) - expected) <= 2e-3 * abs(expected) + 1


def test_equalizer_special_values():
    # one reference point, 2 x 2896^2, passes the bound, and 42 inner 256QAM points do not
    sums = [model.Sums(2 ** 22, 0, 0, 2 ** 24, False),
            model.Sums(2 ** 21, 0, 0, 2 * 2896 ** 2, False),
            model.Sums(2 ** 21, 0, 0, 2 ** 23, False),
            model.Sums(2 ** 21, 0, 0, 2 ** 23 - 1, False),
            model.Sums(2 ** 21, 0, 0, 42 * 2 * 314 ** 2, False),
            model.Sums(0, 0, 90, 2 ** 30, False),
            model.Sums(2 ** 22, 0, 0, 2 ** 30, True),
            model.Sums()]
    assert [model.computes_equalizer(entry) for entry in sums] == [True] * 3 + [False] * 5

    # k = 8, zr = 2^14, r = 2048 and t = -13, so a gain of 1 gives 4096
    assert model.equalizer(model.Sums(2 ** 22, 0, 0, 2 ** 24, False)) == (4096, 0)
    assert model.equalizer(model.Sums(0, -2 ** 22, 0, 2 ** 24, False)) == (0, 4096)

    # k = 10, zr = -17090 (floored), zi = 1220, Sm = 36621, Mm = 35834, r = 2092 and
    # t = -13, so E = rnd((-35752280, -2552240), 13), where floor would give -4365
    assert model.equalizer(model.Sums(-17500123, 1250077, 0, 75000011, False)) == (-4364, -312)
    assert model.equalizer(model.Sums(1, 0, 0, 2 ** 32 - 1, False)) == (32767, 0)
    assert model.equalizer(model.Sums(-1, 0, 0, 2 ** 32 - 1, False)) == (-32768, 0)

    unit = model.UNIT_EQUALIZER
    assert unit == (4096, 0) and model.EQUALIZER_SHIFT == 12
    generator = random.Random(12)
    for _ in range(1000):
        y = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        assert model.apply(y, unit, model.EQUALIZER_SHIFT) == y


def test_mean_coefficient_against_float():
    generator = random.Random(13)
    for _ in range(3000):
        total_xx = generator.randint(1, 2 ** 41 - 1)
        c = complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) * total_xx / 4
        total_re, total_im = int(c.real), int(c.imag)
        if total_re == 0 and total_im == 0:
            continue
        expected = 2 ** 14 * complex(total_re, total_im) / total_xx
        cm = model.mean_coefficient(total_re, total_im, total_xx)
        assert abs(complex(*cm) - expected) <= 2e-3 * abs(expected) + 1


def test_mean_coefficient_special_values():
    assert model.mean_coefficient(0, 0, 0) == model.UNIT_EQUALIZER
    assert model.mean_coefficient(2 ** 30, 0, 2 ** 32) == (4096, 0)

    # k = 22, zr = -17501, zi = 1250, Tm = 37500, r = 1789 and t = -11, so
    # Cm = rnd((-31309289, 2236250), 11), where floor would give 1091
    cm = model.mean_coefficient(-70001 * 2 ** 20, 5003 * 2 ** 20, 300001 * 2 ** 18)
    assert cm == (-15288, 1092)


def test_slot_equalizers_keep_and_mean():
    computed = model.Sums(2 ** 22, 0, 0, 2 ** 24, False)
    tilted = model.Sums(-17500123, 1250077, 0, 75000011, False)
    sums = [computed, model.Sums(2 ** 21, 0, 0, 2 ** 23 - 1, False), model.Sums(),
            model.Sums(2 ** 22, 0, 0, 2 ** 30, True), tilted]
    previous = [(1, 2), (3, 4), (5, 6), (7, 8), (9, 10)]

    # the weak, unused and overrange subcarriers keep the word of the slot before, and the
    # one of a single point's power takes the mean of (4096, 0) and the word before
    equalizers, cm = model.slot_equalizers(sums, previous, True)
    assert equalizers == [(2049, 1), (3, 4), (5, 6), (7, 8), (-4364, -312)]
    assert cm == model.mean_coefficient(2 ** 22 - 17500123, 1250077, 2 ** 24 + 75000011)

    # while the flag is clear they take the unit equalizer
    equalizers, _ = model.slot_equalizers(sums, previous, False)
    assert equalizers[1:4] == [model.UNIT_EQUALIZER] * 3

    _, cm = model.slot_equalizers(sums[1:4], previous[1:4], True)
    assert cm == model.UNIT_EQUALIZER


def test_reduction_marks_and_weights():
    sums = [model.Sums(),
            model.Sums(1000, 0, 10, 160, True),
            model.Sums(1000, 0, 1000, 1000, False),
            model.Sums(1000, 100, 1100, 1000, False)]
    result = model.reduce_window(sums)
    assert result.codes[0] == model.UNUSED_CODE
    assert result.codes[1] == model.OVERRANGE_CODE
    assert result.overrange
    assert result.codes[2] == 0x0000
    exact = Fraction(1000 * 1100 - 1000 ** 2 - 100 ** 2, 1000 ** 2 + 100 ** 2)
    assert abs(model.code_value(result.codes[3]) / exact - 1) < Fraction(1, 512)
    slot = model.code_value(result.slot_code)
    assert abs(slot / (model.code_value(result.codes[3]) / 2) - 1) < Fraction(1, 512)


# descriptors and pairing

def test_descriptor_parsing():
    codes = [5, 1, 0, 5, 9, 5] + [0] * 19 + [5, 5]
    words = [0x5A, 0, 0, 0, 0]
    for rb, code in enumerate(codes):
        words[1 + rb // 8] |= code << (4 * (rb % 8))
    words += [0x111, 0x222]
    descriptor = model.Descriptor.parse(words, 25)
    assert (descriptor.number, descriptor.first, descriptor.last, descriptor.dc_skip) == \
        (0xA, True, False, True)
    assert descriptor.codes == codes[:25]
    assert descriptor.references[0] == 0x111
    assert descriptor.references[3] == 0x222
    assert descriptor.references[5] == 0
    padded = model.Descriptor.parse(words + [0x333] * 30, 25)
    assert padded.references[5] == 0x333
    short = model.Descriptor.parse(words, 4)
    assert short.codes == codes[:4]


def test_pairing_drops_until_first_and_long_start():
    engine, case, records = small_case(symbols=3)
    starts = [index for index, (tag, _) in enumerate(case.samples) if tag & 1]
    long_starts = [index for index, (tag, _) in enumerate(case.samples) if tag == 3]
    assert starts[0] < long_starts[0]
    assert [symbol["start"] for symbol in engine.symbols] == starts[1:]

    stray = [(True, 0x00000003)]
    again = model.Engine(engine.config)
    again.run(case.samples, stray + case.descriptors)
    assert [symbol["start"] for symbol in again.symbols] == starts[1:]
    assert again.symbols[0]["descriptor"].first


def test_window_rotation_gives_same_bins():
    engine, case, records = small_case(symbols=2, offsets=(11, 25, 0, 44))
    for symbol in engine.symbols:
        bins_a = symbol["outputs"][0][0]
        bins_b = symbol["outputs"][1][0]
        assert bins_a == bins_b
    assert records[-1].window_a.codes == records[-1].window_b.codes


# whole-slot behaviour

def test_noise_free_flat_channel_is_near_zero():
    engine, case, records = small_case(noise_evm=0.0)
    record = records[-1]
    assert not unit_bit(record)
    for window in (record.window_a, record.window_b):
        assert all(value(code) < 0.005 ** 2 for code in window.codes)
        assert value(window.slot_code) < 0.003 ** 2


def test_known_noise_against_float_evm():
    noise_evm = 0.02
    engine, case, records = small_case(noise_evm=noise_evm, rb_count=12, symbols=14, seed=3)
    record = records[-1]
    assert len(records) == 2 and not unit_bit(record)
    for late, window in ((False, record.window_a), (True, record.window_b)):
        measured = math.sqrt(value(window.slot_code))
        reference = float_slot_evm(engine, case, late, first=14)
        assert abs(measured / reference - 1) < 0.03
        assert abs(measured / (noise_evm * math.sqrt(13 / 14)) - 1) < 0.15


def test_record_layout():
    engine, case, records = small_case(symbols=4)
    record = records[0]
    words = record.words
    assert len(words) == 120 + 3
    assert words[0] == 0xE5000000 | 120
    assert words[-2] == record.window_b.slot_code << 16 | record.window_a.slot_code
    assert words[-1] & 0x38 == 0
    assert words[-1] & 0x80
    assert (words[-1] >> 8) & 0xF == 4
    assert [unit_bit(record) for record in records] == [True, False]
    stream = model.expected_stream(records)
    assert [index for index, (last, _) in enumerate(stream) if last] == \
        [len(words) - 1, len(stream) - 1]


def test_slot_gain_waits_for_first_loading_symbol(generated):
    _, built = generated
    engine = built["alloc_r2"]["engine"]
    for backend in engine.backends:
        trace = backend.trace
        assert not trace[0]["loaded"] and not trace[1]["loaded"]
        assert trace[2]["loaded"]
        # the slot gain is the gain of the first solve that loaded
        first = next(solve for solve in trace[2]["solves"] if solve["loaded"])
        assert trace[2]["slot_gain"] == (first["gain"], first["shift"])
        assert trace[6]["slot_gain"] == trace[2]["slot_gain"]
        assert not trace[7]["loaded"]
        assert (trace[7]["u"], trace[7]["gain"]) == (trace[6]["u"], trace[6]["gain"])
        assert trace[14]["slot_gain"] == (trace[14]["gain"], trace[14]["shift"])
    assert len(built["alloc_r2"]["records"]) == 2


def test_amplitude_steps_measure_five_percent(generated):
    _, built = generated
    records = built["amplitude_c2"]["records"]
    for record in records:
        for window in (record.window_a, record.window_b):
            assert 0.048 < math.sqrt(value(window.slot_code)) < 0.052


def test_amplitude_cm_takes_first_symbol_offset(generated):
    _, built = generated
    item = built["amplitude_c2"]
    for record, first_high in zip(item["records"], make_cases.AMPLITUDE_FIRST_HIGH):
        expected = (0.95 / 1.05 + 1) / 2 if first_high else (1.05 / 0.95 + 1) / 2
        for window in (record.window_a, record.window_b):
            assert abs(complex(*window.mean_coefficient) / 4096 - expected) < 0.01


def test_amplitude_decisions_stay_right(generated):
    _, built = generated
    item = built["amplitude_c2"]
    first = [symbol["descriptor"].codes for symbol in item["engine"].symbols if symbol["opens"]]
    assert first == [[5] * 24] + [[4] * 24] * 3
    assert make_cases.wrong_decisions(item) == [0, 0, 0, 0]


def test_amplitude_case_needs_cm(generated, monkeypatch):
    # without Cm the equalizers take up the first symbol's offset and decide wrongly
    _, built = generated
    item = built["amplitude_c2"]
    engine, _ = unit_cm_run(item, monkeypatch)
    counts = make_cases.wrong_decisions({"engine": engine, "case": item["case"]})
    assert any(counts[1:])


def test_decision_factor_takes_cm(generated):
    _, built = generated
    item = built["amplitude_c2"]
    records = item["records"]
    for window, backend in enumerate(item["engine"].backends):
        trace = backend.trace
        for number, step in enumerate(trace):
            slot = number // 14
            cm = model.UNIT_EQUALIZER
            if slot > 0:
                cm = (records[slot - 1].window_a, records[slot - 1].window_b)[window] \
                    .mean_coefficient
            factor = ((step["u"][0] * step["gain"]) >> 14, (step["u"][1] * step["gain"]) >> 14)
            assert step["decision_factor"] == model.apply(factor, cm, 12)

        # pass 1 decides with the factor of the symbol before and the slot's own Cm, which
        # the release loads ahead of a slot's first symbol, and pass 2 with its own
        # decision factor
        for number in (14, 17, 28, 30, 42, 47):
            slot = number // 14
            result = (records[slot - 1].window_a, records[slot - 1].window_b)[window]
            bins = item["engine"].symbols[number]["outputs"][window][0]
            subcarriers = item["engine"].symbols[number]["subcarriers"]
            pass1, pass2 = trace[number]["equalized"]
            before = trace[number - 1]
            factor = ((before["u"][0] * before["gain"]) >> 14,
                      (before["u"][1] * before["gain"]) >> 14)
            slicing = model.apply(factor, result.mean_coefficient, 12)
            assert (slicing == before["decision_factor"]) == (number % 14 != 0)
            for j, y_equalized in pass1:
                y = model.apply(bins[subcarriers[j].bin], slicing, before["shift"])
                assert y_equalized == model.apply(y, result.equalizers[j], 12)
            for j, z_equalized in pass2:
                y = model.apply(bins[subcarriers[j].bin], trace[number]["decision_factor"],
                                trace[number]["shift"])
                assert z_equalized == model.apply(y, result.equalizers[j], 12)


def test_single_symbol_subcarrier_clamps_d(generated):
    _, built = generated
    records = built["single_c5"]["records"]
    lone = range(12 * make_cases.SINGLE_RB, 12 * make_cases.SINGLE_RB + 12)
    assert all(records[0].window_a.codes[j] == model.UNUSED_CODE for j in lone)
    record = records[1]
    negative = [j for j in lone if record.window_a.raw_d[j] < 0]
    assert negative
    assert all(record.window_a.codes[j] == 0x0000 for j in negative)


def test_fullscale_tone_saturates_fft_without_overrange(generated):
    _, built = generated
    record = built["fullscale_r7"]["records"][0]
    assert record.saturated_a and record.saturated_b
    assert record.summary1 & 0x46 == 0x06
    backend = built["fullscale_r7"]["engine"].backends[0]
    levels = [max(abs(z[0]), abs(z[1])) for step in backend.trace
              for j, z, x in step["pass2"] if j == make_cases.FULLSCALE_TONE]
    assert len(levels) == 14 and min(levels) > 30000
    sums = backend.sums[make_cases.FULLSCALE_TONE]
    assert sums.zz > 3 * 2 ** 29 and not sums.overrange


def test_overrange_slot_marks_the_tone(generated):
    _, built = generated
    record = built["overrange_r20"]["records"][0]
    assert record.summary1 & 0x40
    assert (record.summary1 >> 8) & 0xF == 15
    for window in (record.window_a, record.window_b):
        assert window.codes[make_cases.FULLSCALE_TONE] == model.OVERRANGE_CODE
        assert window.overrange
    sums = built["overrange_r20"]["engine"].backends[0].sums[make_cases.FULLSCALE_TONE]
    assert sums.zz == 2 ** 31 - 1


def test_floored_sums_leave_two(generated):
    _, built = generated
    item = built["floored_d2"]
    training, record = item["records"]
    assert (set(training.window_a.codes), unit_bit(training), unit_bit(record)) == \
        ({model.UNUSED_CODE}, True, False)
    for window in (record.window_a, record.window_b):
        assert window.raw_d[0] == 2

    # the reference block lies on zero bins, so pass 1 finds P = 0 while unmeasured
    for backend in item["engine"].backends:
        assert not any(step["loaded"] for step in backend.trace)
    for symbol, (bins, _) in zip(item["engine"].symbols[1:], make_cases.FLOORED_SYMBOLS):
        for spectrum, _ in symbol["outputs"]:
            assert all(spectrum[k] == value for k, value in bins.items())
            assert sum(1 for value in spectrum if value != (0, 0)) == len(bins)


def test_crowded_window_b_solves_empty(generated):
    _, built = generated
    engine = built["crowded_s5"]["engine"]
    starts = [symbol["start"] for symbol in engine.symbols]
    assert len(starts) == make_cases.CROWDED_SYMBOLS
    assert all(later - earlier == make_cases.CROWDED_SPACING
               for earlier, later in zip(starts, starts[1:]))
    quiet = make_cases.CROWDED_QUIET
    assert all(step["loaded"] for step in engine.backends[0].trace)
    assert [step["loaded"] for step in engine.backends[1].trace] == \
        [number != quiet for number in range(len(starts))]


def test_training_slot_sums_references_only(generated):
    _, built = generated
    for name in ("enable_first", "ripple_band_256", "alloc_r2"):
        item = built[name]
        for number in slot_range(item, 0):
            codes = item["engine"].symbols[number]["descriptor"].codes
            for backend in item["engine"].backends:
                counted = [j for j, _, _ in backend.trace[number]["pass2"]]
                used = [j for j, sc in enumerate(item["engine"].symbols[number]["subcarriers"])
                        if sc.used]
                assert counted == [j for j in used if codes[j // 12] == model.REFERENCE]
                assert len(backend.trace[number]["pass1"]) == len(used)
        for number in slot_range(item, 1):
            for backend in item["engine"].backends:
                assert len(backend.trace[number]["pass2"]) == len(backend.trace[number]["pass1"])

    # symbol 0 of nr_workload carries data alone, and still clears the sums that the
    # last slot of an earlier enable left
    item = built["nr_workload"]
    again = item["engine"].run(item["case"].samples, item["case"].descriptors)
    assert [record.words for record in again] == [record.words for record in item["records"]]


def test_training_record_marks_unreferenced_blocks(generated):
    # blocks 8 to 11 of alloc_r2 carry data but no reference in the training slot
    _, built = generated
    record = built["alloc_r2"]["records"][0]
    for window in (record.window_a, record.window_b):
        assert [window.codes[j] == model.UNUSED_CODE for j in range(240)] == \
            [8 <= j // 12 < 12 for j in range(240)]


def test_one_reference_point_trains(generated):
    # nr_workload references every block in symbol 2 and the even blocks again in symbol 11,
    # so the odd blocks train from a single point, which leaves no residual
    _, built = generated
    record = built["nr_workload"]["records"][0]
    for window in (record.window_a, record.window_b):
        for j, equalizer in enumerate(window.equalizers):
            if (j // 12) % 2 == 1:
                assert window.codes[j] == 0x0000
            assert equalizer != model.UNIT_EQUALIZER
            assert abs(complex(*equalizer) / 4096 - 1) < 0.05


def test_ripple_subcarrier_trained_from_references(generated):
    _, built = generated
    item = built["ripple_c1"]
    j = make_cases.RIPPLE_SUBCARRIER
    record = item["records"][0]
    assert unit_bit(record)

    # the training slot decides the data with the unit equalizer, so levels 11 and 13 of
    # the subcarrier come out one level high, but only the references reach its sums
    assert value(record.window_a.codes[j]) < FLOOR_SUBCARRIER[model.WORD_WIDTH] ** 2
    for window in (record.window_a, record.window_b):
        assert abs(complex(*window.equalizers[j]) / 4096 * 1.1 - 1) < 0.01
    assert {(passes, k) for _, _, passes, k in wrong_in_slot(item, 0)} == {(1, j)}


def test_ripple_subcarrier_at_floor_from_second_slot(generated):
    _, built = generated
    item = built["ripple_c1"]
    j = make_cases.RIPPLE_SUBCARRIER
    records = item["records"]
    assert len(records) == make_cases.RIPPLE_SLOTS

    # the equalizer stays at the inverse gain through the decision-directed slots
    for record in records[1:]:
        for window in (record.window_a, record.window_b):
            assert abs(complex(*window.equalizers[j]) / 4096 * 1.1 - 1) < 0.01

    counts = make_cases.wrong_decisions(item)
    assert counts == [6, 0, 0]
    assert make_cases.floor_slot(counts) == 1
    dc = make_cases.dc_subcarrier(item)
    for record in records[1:]:
        assert not unit_bit(record)
        for window in (record.window_a, record.window_b):
            others = [code for k, code in enumerate(window.codes) if k not in (j, dc)]
            assert window.codes[j] <= max(others)
            assert value(window.codes[j]) < FLOOR_SUBCARRIER[model.WORD_WIDTH] ** 2


def test_band_64_at_floor_from_second_slot(generated, monkeypatch):
    _, built = generated
    item = built["ripple_band_64"]
    counts = make_cases.wrong_decisions(item)
    assert counts == [16, 0, 0]
    assert make_cases.floor_slot(counts) == 1
    records = item["records"]
    assert [unit_bit(record) for record in records] == [True, False, False]
    for record in records[1:]:
        assert math.sqrt(value(record.window_a.slot_code)) < 0.01


def test_band_64_needs_equalizer(generated, monkeypatch):
    # without the equalizer every later slot has wrong decisions
    _, built = generated
    item = built["ripple_band_64"]
    engine, unit_records = unit_equalizer_run(item, monkeypatch)
    assert trace_words(unit_records[0]) == trace_words(item["records"][0])
    unit_counts = make_cases.wrong_decisions({"engine": engine, "case": item["case"]})
    assert all(unit_counts[1:])


def test_band_256_at_floor_after_training(generated):
    _, built = generated
    item = built["ripple_band_256"]
    assert abs(make_cases.mean_equalizer(item["records"][0]) - 1) < 0.01

    # one reference symbol trains every subcarrier, four subcarriers at a time, which also
    # spreads the offset of bin 0 over its group, so that slot 1 decides every point right
    record = item["records"][0]
    assert unit_bit(record)
    assert {code for window in (record.window_a, record.window_b) for code in window.codes} == {0}
    assert not wrong_in_slot(item, 1)
    counts = make_cases.wrong_decisions(item)
    assert counts == [2990, 0, 0, 0]
    assert make_cases.floor_slot(counts) == 1
    for record in item["records"][1:]:
        assert math.sqrt(value(record.window_a.slot_code)) < 0.011


def test_band_256_needs_equalizer(generated, monkeypatch):
    _, built = generated
    item = built["ripple_band_256"]
    engine, _ = unit_equalizer_run(item, monkeypatch)
    unit_counts = make_cases.wrong_decisions({"engine": engine, "case": item["case"]})
    assert all(count > 1000 for count in unit_counts)


def test_enable_first_slot_uses_unit_equalizer(generated, monkeypatch):
    _, built = generated
    item = built["enable_first"]
    records = item["records"]
    assert [unit_bit(record) for record in records] == [True, False]
    counts = make_cases.wrong_decisions(item)
    assert counts == [354, 0]

    _, unit_records = unit_equalizer_run(item, monkeypatch)
    assert unit_records[0].words == records[0].words
    assert trace_words(unit_records[1]) != trace_words(records[1])

    # a second enable clears the valid flag, so both passes give the same words
    engine = item["engine"]
    again = engine.run(item["case"].samples, item["case"].descriptors)
    assert [record.words for record in again] == [record.words for record in records]

    # the case tells a valid flag that survives the enable
    with monkeypatch.context() as patch:
        enable = model.WindowBackend.enable

        def keep_valid(self):
            valid = getattr(self, "equalizer_valid", False)
            enable(self)
            self.equalizer_valid = valid

        patch.setattr(model.WindowBackend, "enable", keep_valid)
        stale = model.Engine(item["config"])
        stale.run(item["case"].samples, item["case"].descriptors)
        stale_records = stale.run(item["case"].samples, item["case"].descriptors)
    assert not unit_bit(stale_records[0])
    assert trace_words(stale_records[0]) != trace_words(records[0])


def test_channel_step_followed(generated, monkeypatch):
    _, built = generated
    item = built["channel_step"]
    assert item["case"].clipped == 0
    records = item["records"]

    # the idle block reads unused and keeps the equalizers of the slot before
    idle = range(12 * make_cases.IDLE_RB, 12 * make_cases.IDLE_RB + 12)
    before, during = records[make_cases.IDLE_SLOT - 1], records[make_cases.IDLE_SLOT]
    for window in ("window_a", "window_b"):
        assert all(getattr(during, window).codes[j] == model.UNUSED_CODE for j in idle)
        kept = [getattr(during, window).equalizers[j] for j in idle]
        assert kept == [getattr(before, window).equalizers[j] for j in idle] and \
            model.UNIT_EQUALIZER not in kept

    counts = make_cases.wrong_decisions(item)
    assert len(counts) == make_cases.STEP_SLOTS
    assert counts == [42, 0, 0, 0, 0]
    assert [unit_bit(record) for record in records] == [True] + [False] * 4

    # the flat step moves the slot gain by 1 dB
    trace = item["engine"].backends[0].trace
    first = 14 * make_cases.FLAT_STEP_SLOT
    gains = [step["slot_gain"][0] / 2 ** step["slot_gain"][1] for step in trace]
    assert abs(20 * math.log10(gains[first - 1] / gains[first]) - make_cases.STEP_DB) < 0.05

    # an equalizer reset by the idle slot would decide the block wrongly when it returns
    with monkeypatch.context() as patch:
        patch.setattr(model, "slot_equalizers", reset_idle_equalizers)
        engine = model.Engine(item["config"])
        engine.run(item["case"].samples, item["case"].descriptors)
    reset = {"engine": engine, "case": item["case"]}
    assert {k // 12 for _, _, _, k in wrong_in_slot(reset, make_cases.IDLE_SLOT + 1)} == \
        {make_cases.IDLE_RB}

    # without the equalizer the slots after both steps have wrong decisions
    engine, unit_records = unit_equalizer_run(item, monkeypatch)
    unit_counts = make_cases.wrong_decisions({"engine": engine, "case": item["case"]})
    assert unit_counts[make_cases.FLAT_STEP_SLOT] > 0
    assert unit_counts[make_cases.RIPPLE_STEP_SLOT] > 0


# channels that the cases do not carry

def band_run(ripple_db=make_cases.BAND_RIPPLE_DB, step_db=0.0, slots=4, references=2,
             seed=200):
    """256QAM on a rippled band whose upper half steps by step_db from slot 2."""
    carrier = make_cases.nr_carrier(channel=make_cases.phasor(0.9, 20))
    carrier.subcarrier_gains = make_cases.band_channel(carrier, ripple_db,
                                                       make_cases.BAND_CYCLES,
                                                       make_cases.BAND_DELAY)
    upper = {j: 10 ** (step_db / 20) for j in range(144, 288)}
    rows = [[5] * 24] + [[4] * 24] * 13
    training = list(rows)
    for number in make_cases.TRAINING_SYMBOLS[:references]:
        training[number] = [5] * 24
    plans = make_cases.slot_plans(training)
    for slot in range(1, slots):
        plans += make_cases.slot_plans(rows)
        if slot >= 2:
            for plan in plans[-14:]:
                plan.subcarrier_gains = upper
    rng = np.random.default_rng(seed)
    config = make_cases.nominal_config(carrier, (8, 32, 8, 40))
    case = ofdm.make_case(carrier, plans, rng, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 25))
    engine = model.Engine(config)
    records = engine.run(case.samples, case.descriptors)
    return {"engine": engine, "case": case, "records": records, "config": config,
            "carrier": carrier}


def slot_evm(records):
    return [math.sqrt(value(record.window_a.slot_code)) for record in records]


def wrong_off_dc(item):
    """Wrong decisions per slot on every subcarrier but the one on bin 0."""
    dc = make_cases.dc_subcarrier(item)
    return [sum(1 for _, _, _, k in wrong_in_slot(item, slot) if k != dc)
            for slot in range(len(item["records"]))]


def test_half_db_ripple_256_at_floor_from_second_slot():
    item = band_run(ripple_db=1.0)
    assert make_cases.wrong_decisions(item)[0] > 1000
    assert wrong_off_dc(item)[1:] == [0, 0, 0]
    assert all(evm < 0.011 for evm in slot_evm(item["records"][1:]))


def test_one_reference_symbol_trains():
    # symbol 0 is the slot's only reference symbol, and every subcarrier's equalizer comes
    # out within 3% of the inverse of its ripple, against up to 6% for the unit equalizer
    item = band_run(ripple_db=1.0, references=1)
    gains = make_cases.band_channel(item["carrier"], 1.0, make_cases.BAND_CYCLES,
                                    make_cases.BAND_DELAY)
    dc = make_cases.dc_subcarrier(item)
    record = item["records"][0]
    for window in (record.window_a, record.window_b):
        products = [complex(*equalizer) / 4096 * gains[j]
                    for j, equalizer in enumerate(window.equalizers) if j != dc]
        mean = sum(products) / len(products)
        assert max(abs(product / mean - 1) for product in products) < 0.03
    assert wrong_off_dc(item)[1:] == [0, 0, 0]
    assert all(evm < 0.011 for evm in slot_evm(item["records"][1:]))


def flat_step_run(step_db=1.0, slots=5, seed=401):
    """256QAM in every symbol on the rippled band, one level step at slot 2."""
    carrier = make_cases.band_carrier()
    plans = []
    for slot in range(slots):
        rows = [[4] * 24] * 14
        plans += make_cases.slot_plans(make_cases.training_rows(rows) if slot == 0 else rows)
    for plan in plans[28:]:
        plan.amplitude = 10 ** (step_db / 20)
    rng = np.random.default_rng(seed)
    config = make_cases.nominal_config(carrier, (8, 32, 8, 40))
    case = ofdm.make_case(carrier, plans, rng, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 25))
    engine = model.Engine(config)
    records = engine.run(case.samples, case.descriptors)
    return {"engine": engine, "case": case, "records": records, "config": config}


def test_flat_step_256_with_data_in_first_symbol():
    # pass 1 of the first symbol after the step decides its outer points wrongly, but its
    # trusted inner points give the right factor, so pass 2 and every later symbol decide right
    item = flat_step_run()
    counts = make_cases.wrong_decisions(item)
    assert counts[2] > 100 and counts[3:] == [0, 0]
    first = slot_range(item, 2)[0]
    dc = make_cases.dc_subcarrier(item)
    assert {(number - first, passes) for number, _, passes, k in wrong_in_slot(item, 2)
            if k != dc} == {(0, 1)}
    assert all(evm < 0.01 for evm in slot_evm(item["records"][2:]))


def test_half_band_step_256_followed_within_two_slots():
    item = band_run(step_db=1.0, slots=6)
    counts = wrong_off_dc(item)
    assert counts[1] == 0 and counts[2] > 100 and counts[3:] == [0, 0, 0]
    assert all(evm < 0.01 for evm in slot_evm(item["records"][3:]))


def test_half_band_step_256_beyond_margin_followed_over_slots():
    # 1.2 dB on half the band is +-0.6 dB about the new mean, beyond the margin of the
    # outer points. The errors fall from slot to slot and are gone three slots later.
    item = band_run(step_db=1.2, slots=6)
    counts = wrong_off_dc(item)
    assert counts[2] > 1000 and counts[2:] == sorted(counts[2:], reverse=True)
    assert counts[-1] == 0
    assert all(evm < 0.07 for evm in slot_evm(item["records"]))


def test_nr_workload_sizes(generated):
    _, built = generated
    item = built["nr_workload"]
    assert len(item["records"]) == 3
    assert all(len(record.words) == 288 + 3 for record in item["records"])
    first_long = next(index for index, (tag, _) in enumerate(item["case"].samples) if tag == 3)
    assert 600 <= first_long
    low, high = NR_WORKLOAD_EVM[model.WORD_WIDTH]
    for record in item["records"][1:]:
        assert low < math.sqrt(value(record.window_a.slot_code)) < high

    # the training slot's figure comes from two references on the even blocks and one
    # on the odd blocks, which leaves no residual
    assert 0.5 * low < math.sqrt(value(item["records"][0].window_a.slot_code)) < low


def test_committed_cases_are_current(generated):
    folder, _ = generated
    names = sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES_DIR) for path in CASES_DIR.rglob("*")
                       if path.is_file())
    assert names == committed
    for name in names:
        assert filecmp.cmp(folder / name, CASES_DIR / name, shallow=False), name


def test_inverted_factor_meets_threshold_when_clamped(monkeypatch):
    item = make_cases.build_case("inverted_p25")
    trace = item["engine"].backends[1].trace

    # symbol 0 solves on its references alone, at the unit factor, and symbol 1 keeps the factor
    step = trace[1]
    assert (step["loaded"], trace[2]["loaded"]) == (True, False)
    assert step["decision_factor"] == (-32762, 0)
    assert step["shift"] == 11

    # (237, 237) slices 0.7 short of the threshold that -32,768 meets. Symbol 1 ranks its
    # starts on the 64QAM block alone, where the corner turned +5 scaled 9/8 fits its zero
    # bins best, and decides bin 128 at levels 5 and 7
    assert dict(step["equalized"][1])[128] == (-3791, -3791)
    assert model.apply((237, 237), (-32768, 0), 11) == (-3792, -3792)
    assert trace[2]["search"]["ranked"] == [make_cases.INVERTED_DATA_RB]
    assert trace[2]["search"]["chosen"] == "turned+5 scaled9/8"
    assert next(x for j, _, x in trace[2]["pass2"] if j == 128) == (-3160, -4424)

    # the low end of the clamp moved up by 8, as in the RTL's Z_MIN with bit 3 inverted
    formed = model.WindowBackend.formed_decision_factor

    def clamped(backend):
        (re, im), shift = formed(backend)
        return ((-32768 if -32768 < re < -32760 else re), im), shift

    monkeypatch.setattr(model.WindowBackend, "formed_decision_factor", clamped)
    changed = make_cases.build_case("inverted_p25")["records"][1]
    record = item["records"][1]
    assert changed.window_b.slot_code != record.window_b.slot_code
    assert changed.window_b.codes[128] != record.window_b.codes[128]


# few trusted points and the range of GAIN_INIT

# at 16 bits the nominal gain register gives the factor that the signal needs
WIDTH_UNDER_TEST = 16


def one_block_run(noise_evm, gain_factor=1.0, seed=7):
    rng = np.random.default_rng(seed)
    carrier = make_cases.nr_carrier(channel=make_cases.phasor(0.9, 20))
    plans = make_cases.slot_plans(make_cases.training_rows([[5] * 24] + [[4] * 24] * 13))
    for _ in range(3):
        rows = [[5] * 24]
        for _ in range(13):
            first = int(rng.integers(0, 24))
            rows.append([4 if rb == first else 0 for rb in range(24)])
        plans += make_cases.slot_plans(rows)
    config = make_cases.nominal_config(carrier, (8, 32, 8, 40))
    mantissa, shift = config.gain_mantissa, config.gain_shift
    config.gain_mantissa, config.gain_shift = ofdm.gain_register(mantissa / 2 ** shift * gain_factor)
    noise = ofdm.noise_for_evm(noise_evm, carrier.level, carrier.channel)
    case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 24))
    engine = model.Engine(config, width=WIDTH_UNDER_TEST)
    records = engine.run(case.samples, case.descriptors)
    return engine, case, records


def test_one_block_256_reads_its_noise():
    # 256QAM on one block has about three trusted points, too few for the common
    # phase, so the solve takes every decision
    engine, case, records = one_block_run(0.03)
    for slot, record in enumerate(records[1:], start=1):
        expected = float_slot_evm_range(engine, case, 14 * slot, 14 * slot + 14)
        measured = math.sqrt(value(record.window_a.slot_code))
        assert expected * 0.9 < measured < expected * 1.2


def float_slot_evm_range(engine, case, first, last):
    symbols, truths = engine.symbols, case.truth
    engine.symbols, case.truth = symbols[first:last], truths[first:last]
    try:
        return float_slot_evm(engine, case, False)
    finally:
        engine.symbols, case.truth = symbols, truths


@pytest.mark.parametrize("gain_factor", [1 / 512, 1 / 64, 8, 16, 64, 1024])
def test_gain_init_leaves_reference_slots_unchanged(gain_factor):
    # a slot that begins with references measures its first factor on them alone,
    # so that any GAIN_INIT gives the records of the nominal one
    _, _, nominal = one_block_run(0.01)
    _, _, records = one_block_run(0.01, gain_factor)
    for record, reference in zip(records, nominal, strict=True):
        assert record.words == reference.words


# EVM of the points sent

# the bench's bounds, in percent
FFT_FLOOR = 0.9
BIN0_ALLOWANCE = 6.0


def sent_bounds(sent, slot, on_bin0):
    floor = FFT_FLOOR ** 2
    if slot:
        return math.sqrt(max(sent ** 2 - floor / 2, 0.0)), math.sqrt(sent ** 2 + 2 * floor)
    low = math.sqrt(max((sent - FFT_FLOOR) ** 2 - 2 * floor, 0.0))
    high = math.sqrt((sent + FFT_FLOOR) ** 2 + 2 * floor + (BIN0_ALLOWANCE ** 2 if on_bin0 else 0))
    return max(low, sent / 2), high


@pytest.mark.parametrize("name", make_cases.SENT_EVM_CASES)
def test_fixed_point_bins_meet_sent_bounds(generated, name):
    # the 14-bit bins measured with the points sent stand in for an engine whose decisions
    # are right, so a case that they fail would fail such an engine too
    _, built = generated
    item = built[name]
    dc = make_cases.dc_subcarrier(item)
    outside = []
    for number in range(1, len(item["records"])):
        for window in (0, 1):
            sent = item["sent"][number][window]
            fixed = item["sent_fixed"][number][window]
            places = [(j, sent[0][j], fixed[0][j]) for j in range(len(sent[0]))]
            places.append(("slot", sent[1], fixed[1]))
            for place, sent_value, fixed_value in places:
                if sent_value is None:
                    assert fixed_value is None
                    continue
                sent_code = make_cases.float_code(sent_value)
                fixed_code = make_cases.float_code(fixed_value)
                if max(sent_code, fixed_code) >= 0xFC00:
                    if fixed_code != sent_code:
                        outside.append((number, window, place, hex(fixed_code)))
                    continue
                measured = model.code_percent(fixed_code)
                low, high = sent_bounds(model.code_percent(sent_code), place == "slot", place == dc)
                if not low <= measured <= high:
                    outside.append((number, window, place, round(measured, 2)))
    assert outside == []


def codes_outside_sent_bounds(item):
    """(record, window, place, percent) of every code of the model's records outside the bounds."""
    dc = make_cases.dc_subcarrier(item)
    outside = []
    for number in range(1, len(item["records"])):
        record = item["records"][number]
        for window, result in enumerate((record.window_a, record.window_b)):
            sent = item["sent"][number][window]
            places = list(zip(range(len(sent[0])), sent[0], result.codes))
            places.append(("slot", sent[1], result.slot_code))
            for place, sent_value, code in places:
                sent_code = make_cases.float_code(sent_value)
                if max(sent_code, code) >= 0xFC00:
                    if code != sent_code:
                        outside.append((number, window, place, hex(code)))
                    continue
                measured = model.code_percent(code)
                low, high = sent_bounds(model.code_percent(sent_code), place == "slot", place == dc)
                if not low <= measured <= high:
                    outside.append((number, window, place, round(measured, 2)))
    return outside


@pytest.mark.parametrize("name", make_cases.SENT_EVM_CASES)
def test_model_records_meet_sent_bounds(generated, name):
    _, built = generated
    assert codes_outside_sent_bounds(built[name]) == []


def test_phase_turns_left_to_the_fit(generated):
    # the turns of 3 degrees would read about 5% if they stayed in the measurement
    _, built = generated
    item = built["phase_step_2rb"]
    turns = {round(math.degrees(cmath.phase(plan.amplitude)), 6) for plan in item["plans"]}
    assert turns == {-make_cases.PHASE_STEP, make_cases.PHASE_STEP}
    for record in item["sent"][1:]:
        for _, slot in record:
            assert 0.003 < math.sqrt(slot) < 0.007


@pytest.mark.parametrize("name, times", [("gain_init_16", 16), ("gain_init_64", 64)])
def test_gain_init_cases_start_high(generated, name, times):
    _, built = generated
    config = built[name]["config"]
    nominal = make_cases.SENT_GAIN[0] / 2 ** make_cases.SENT_GAIN[1]
    assert config.gain_mantissa / 2 ** config.gain_shift == times * nominal


# narrow symbols against the EVM of the points sent

def stepped_run(rb_count, slots=3, seed=1, noise_evm=0.005, phase=0.0, level=0.0,
                rows=None, amplitude=None, gain_factor=1.0):
    """A reference symbol and 13 of 256QAM a slot, each symbol turned by +phase or -phase
    degrees and scaled by 1 + level or 1 - level, seven of each in random order."""
    rng = np.random.default_rng(seed)
    carrier = make_cases.nr_carrier(rb_count=rb_count, channel=1.0, level=1 / 16)
    plans = []
    for slot in range(slots):
        slot_rows = rows(slot) if rows else [[5] * rb_count] + [[4] * rb_count] * 13
        plans += make_cases.slot_plans(slot_rows)
        count = len(slot_rows)
        signs = np.array([1] * (count // 2) + [-1] * (count - count // 2))
        rng.shuffle(signs)
        for number, plan in enumerate(plans[-count:]):
            if amplitude is not None:
                plan.amplitude = amplitude(slot, len(plans) - count + number)
            else:
                sign = int(signs[number])
                plan.amplitude = (1 + level * sign) * cmath.exp(1j * math.radians(phase * sign))
    config = make_cases.nominal_config(carrier, (8, 32, 8, 40))
    mantissa, shift = config.gain_mantissa, config.gain_shift
    config.gain_mantissa, config.gain_shift = ofdm.gain_register(mantissa / 2 ** shift * gain_factor)
    noise = ofdm.noise_for_evm(noise_evm, carrier.level, carrier.channel)
    case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 25))
    engine = model.Engine(config, width=WIDTH_UNDER_TEST)
    records = engine.run(case.samples, case.descriptors)
    return {"engine": engine, "case": case, "records": records, "config": config,
            "carrier": carrier, "plans": plans}


SENT_RATIO = 1.2


def slots_above_sent(item):
    """(slot, window, measured %, sent %) of every slot after the training slot that reads
    above 1.2 times the EVM of the points sent."""
    sent = make_cases.sent_evm(item, fixed_point=True)
    assert len(sent) == len(item["records"])
    high = []
    for slot in range(1, len(sent)):
        record = item["records"][slot]
        for window, result in enumerate((record.window_a, record.window_b)):
            expected = math.sqrt(sent[slot][window][1])
            measured = math.sqrt(value(result.slot_code))
            if measured > SENT_RATIO * expected:
                high.append((slot, window, round(100 * measured, 2), round(100 * expected, 2)))
    return high


def drift(degrees):
    return lambda slot, number: cmath.exp(1j * math.radians(degrees * number))


def slot_level(db, from_slot=2):
    return lambda slot, number: 10 ** (db / 20) if slot >= from_slot else 1.0


def data_after_training(rb_count):
    """References in symbol 0 of the training slot alone."""
    return lambda slot: [[5] * rb_count if number == 0 and slot == 0 else [4] * rb_count
                         for number in range(14)]


def data_ahead_of_references(rb_count):
    """256QAM in symbol 0 of the first slot, references in its symbols 1 and 7."""
    def rows(slot):
        references = (1, 7) if slot == 0 else (0,)
        return [[5] * rb_count if number in references else [4] * rb_count
                for number in range(14)]
    return rows


def few_blocks_of_24(blocks, seed):
    """References on all 24 blocks in symbol 0, then 256QAM on a random run of blocks."""
    rng = random.Random(seed)

    def rows(slot):
        result = [[5] * 24]
        for _ in range(13):
            first = rng.randrange(24 - blocks + 1)
            result.append([4 if first <= rb < first + blocks else 0 for rb in range(24)])
        return result
    return rows


@pytest.mark.parametrize("rb_count", [1, 2, 4, 8, 9, 10])
@pytest.mark.parametrize("phase, level", [(3.0, 0.0), (0.0, 0.05)])
def test_narrow_steps_read_their_noise(rb_count, phase, level):
    item = stepped_run(rb_count, seed=2, noise_evm=0.01, phase=phase, level=level)
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("rb_count", [1, 2, 8])
@pytest.mark.parametrize("degrees", [0.25, 0.5, 1.0])
def test_narrow_drift_reads_its_noise(rb_count, degrees):
    item = stepped_run(rb_count, seed=5, amplitude=drift(degrees))
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("rb_count", [1, 2, 8])
@pytest.mark.parametrize("db", [1.0, -1.0])
def test_narrow_level_step_after_references(rb_count, db):
    item = stepped_run(rb_count, slots=4, seed=5, amplitude=slot_level(db))
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("rb_count", [1, 2, 8])
@pytest.mark.parametrize("db", [1.0, -1.0])
def test_narrow_level_step_onto_data(rb_count, db):
    item = stepped_run(rb_count, slots=4, seed=5, amplitude=slot_level(db),
                       rows=data_after_training(rb_count))
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("rb_count", [1, 2, 9, 24])
@pytest.mark.parametrize("gain_factor", [1 / 64, 8, 16, 1024])
def test_data_ahead_of_references_at_any_gain_init(rb_count, gain_factor):
    # the first symbol is decided with GAIN_INIT, and the slots after the training slot
    # must not inherit that factor through the slot gain or the mean sums
    item = stepped_run(rb_count, seed=3, noise_evm=0.01, gain_factor=gain_factor,
                       rows=data_ahead_of_references(rb_count))
    assert make_cases.wrong_decisions(item)[0] > 0
    assert slots_above_sent(item) == []


# listed misses of the design review

@pytest.mark.parametrize("blocks", [1, 2, 8])
def test_few_blocks_of_wide_range_follow_steps(blocks):
    item = stepped_run(24, seed=1, phase=3.0, rows=few_blocks_of_24(blocks, 1))
    assert slots_above_sent(item) == []


def test_one_block_phase_steps_read_their_noise():
    item = stepped_run(1, slots=4, seed=17, phase=3.0)
    assert slots_above_sent(item) == []


def drifting_steps(degrees, seed):
    """A drift of the common phase plus a random turn of +3 or -3 degrees a symbol."""
    signs = np.random.default_rng(seed).choice([-1, 1], size=200)
    return lambda slot, number: cmath.exp(1j * math.radians(degrees * number + 3.0 * signs[number]))


@pytest.mark.parametrize("rb_count", [1, 2, 8])
def test_narrow_drift_with_steps_reads_its_noise(rb_count):
    item = stepped_run(rb_count, seed=2, amplitude=drifting_steps(0.5, 2))
    assert slots_above_sent(item) == []


def slot_levels(step):
    return lambda slot, number: 1.0 if slot < 2 else (1 + step, 1.0, 1 - step, 1.0)[(slot - 2) % 4]


@pytest.mark.parametrize("slots, seed, amplitude", [(6, 5, slot_levels(0.1)),
                                                    (4, 7, slot_level(1.0))],
                         ids=["steps_of_10_percent", "plus_1_db"])
def test_one_block_level_steps_onto_data(slots, seed, amplitude):
    item = stepped_run(1, slots=slots, seed=seed, amplitude=amplitude, rows=data_after_training(1))
    assert slots_above_sent(item) == []


def test_thirteen_blocks_phase_steps_read_their_noise():
    item = stepped_run(13, slots=4, seed=5, noise_evm=0.01, phase=3.0)
    assert slots_above_sent(item) == []


def turned_slots(seed):
    """A sign of +3 or -3 degrees for symbols 1 to 13 of each slot, seven one way."""
    rng = np.random.default_rng(seed)
    signs = {}

    def turn(slot, number):
        if slot not in signs:
            row = np.array([1] * 7 + [-1] * 6)
            rng.shuffle(row)
            signs[slot] = [0] + list(row)
        return cmath.exp(1j * math.radians(3.0 * signs[slot][number - 14 * slot]))
    return turn


def test_one_block_phase_steps_at_one_percent():
    high = []
    for seed in range(4):
        high += slots_above_sent(stepped_run(1, slots=36, seed=seed, noise_evm=0.01, phase=3.0))
    assert high == []


@pytest.mark.parametrize("db", [1.0, -1.0])
def test_one_block_level_step_onto_data_with_phase_steps(db):
    high = []
    for seed in range(12):
        turn = turned_slots(seed + 1000)
        level = slot_level(db)

        def amplitude(slot, number):
            return level(slot, number) * turn(slot, number)
        high += slots_above_sent(stepped_run(1, slots=5, seed=seed, amplitude=amplitude,
                                             rows=data_after_training(1)))
    assert high == []


# checks against the start of two rounds

def one_block_of_24(seed):
    """References on all 24 blocks in symbol 0, then 256QAM on one block drawn per slot."""
    rng = random.Random(seed)

    def rows(slot):
        block = rng.randrange(24)
        return [[5] * 24] + [[4 if rb == block else 0 for rb in range(24)]] * 13
    return rows


@pytest.mark.parametrize("seed", [0, 3, 4, 7, 12])
def test_one_block_of_24_at_two_percent_reads_its_noise(seed):
    # each draw read high before the first-round check, where a lone trusted point moved
    # the factor by noise
    item = stepped_run(24, slots=6, seed=seed, noise_evm=0.018, rows=one_block_of_24(seed))
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("db, seed", [(1.0, 4), (1.0, 11), (-1.0, 4), (-1.0, 11)])
def test_one_block_level_step_onto_data_finds_its_start(db, seed):
    # at +1 dB both draws locked slot 2 while its first symbol, with no trusted decision,
    # could start only from the factor before or the held one
    item = stepped_run(1, slots=5, seed=seed, amplitude=slot_level(db),
                       rows=data_after_training(1))
    assert slots_above_sent(item) == []


@pytest.mark.parametrize("gain, shift", [(16384, 14), (18724, 9), (29127, 14), (32767, 3),
                                         (16384, 31), (32767, 0)])
def test_scaled_gain_keeps_the_value(gain, shift):
    for up, factor in ((True, Fraction(9, 8)), (False, Fraction(7, 8))):
        scaled, scaled_shift = model.scaled_gain(gain, shift, up)
        assert 1 << 14 <= scaled < 1 << 15
        clamped = (shift == 31 and not up) or (shift == 0 and up)
        if clamped:
            assert scaled_shift == shift
        else:
            error = Fraction(scaled, 2 ** scaled_shift) / Fraction(gain, 2 ** shift) - factor
            assert abs(error) < Fraction(1, 1 << 13)


@pytest.mark.parametrize("up", [False, True])
def test_low_gain_step_takes_renormalized_starts(generated, monkeypatch, up):
    # at the step up of level_step_low_gain_1rb the scaled 7/8 start lies below 2^14, and at
    # its step down the scaled 9/8 start reaches 2^15. Moving the shift of such a scaled start
    # the wrong way must change the records, so that the case shows that shift at the ports
    _, built = generated
    item = built["level_step_low_gain_1rb"]
    scaled_gain = model.scaled_gain
    moved = []

    def wrong_shift(gain, shift, scaled_up):
        scaled, scaled_shift = scaled_gain(gain, shift, scaled_up)
        if scaled_up == up and scaled_shift != shift:
            moved.append((gain, shift))
            scaled_shift = (2 * shift - scaled_shift) % 32
        return scaled, scaled_shift

    with monkeypatch.context() as patch:
        patch.setattr(model, "scaled_gain", wrong_shift)
        engine = model.Engine(item["config"])
        records = engine.run(item["case"].samples, item["case"].descriptors)
    assert moved
    assert [record.words for record in records] != [record.words for record in item["records"]]


# the decision factor and the kept start

def measured_backend(u, gain, shift, mean_coefficient=model.UNIT_EQUALIZER):
    backend = model.WindowBackend(model.Config(rb_field=1))
    backend.unmeasured = False
    backend.solves = []
    backend.u, backend.gain, backend.shift = u, gain, shift
    backend.release([model.UNIT_EQUALIZER] * 12, mean_coefficient)
    return backend


def test_decision_factor_keeps_its_top_bits():
    # F Cm = 34,392 at shift 9 takes Fd = 17,196 at shift 8, and the outer point that the
    # clipped 32,767 would slice at 4,288 and decide at level 13 slices at 4,501
    backend = measured_backend((16384, 0), 32760, 9, (4300, 0))
    measured = backend.measure([(67, 67)], [model.Subcarrier(0, 4)])
    assert measured["equalized"] == [(0, (4501, 4501))]
    assert measured["decisions"] == [(0, (4710, 4710))]


F_EDGES = [(16384, 0), (-16384, 0), (0, -16384), (11585, 11585), (-11585, 11586)]
CM_EDGES = [(32767, 0), (-32768, -32768), (32767, -32768), (4300, 0), (4096, 0), (0, 0),
            (-1, 1)]


@pytest.mark.parametrize("shift", [0, 1, 3, 4, 9, 31])
def test_decision_factor_fits_every_factor_and_cm(shift):
    for u in F_EDGES:
        for gain in (16384, 32767):
            for cm in CM_EDGES:
                backend = measured_backend(u, gain, shift, cm)
                factor = backend.factor(gain)
                (re, im), decision_shift = backend.formed_decision_factor()
                exact = (factor[0] * cm[0] - factor[1] * cm[1],
                         factor[0] * cm[1] + factor[1] * cm[0])
                drop = shift - decision_shift
                assert 0 <= drop <= min(shift, model.DECISION_DROP)
                if cm == model.UNIT_EQUALIZER:
                    assert ((re, im), drop) == (factor, 0)
                if cm == (0, 0):
                    assert ((re, im), drop) == ((0, 0), 0)
                if shift >= model.DECISION_DROP:
                    # within one step of Fd, so no component is clipped
                    for value, product in ((re, exact[0]), (im, exact[1])):
                        assert abs(Fraction(product, 1 << (12 + drop)) - value) <= 1
                        assert -(1 << 15) <= value < 1 << 15


def high_gain_steps(seed):
    # 256QAM on four blocks, seven symbols a slot 5% above the mean and seven below, at a level
    # that puts the gain mantissa near 2^15
    rng = np.random.default_rng(seed)
    mantissa = 32600
    level = make_cases.SENT_LEVEL * make_cases.SENT_GAIN[0] / mantissa
    carrier = make_cases.nr_carrier(first_sc=make_cases.STEP_FIRST_SC, rb_count=4, level=level)
    plans = make_cases.stepped_slots(rng, 4, (1 + make_cases.GAIN_STEP, 1 - make_cases.GAIN_STEP))
    config = make_cases.nominal_config(carrier, make_cases.SENT_OFFSETS,
                                       gain=(mantissa, make_cases.SENT_GAIN[1]))
    noise = ofdm.noise_for_evm(0.005, carrier.level)
    case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 4))
    engine = model.Engine(config)
    return engine, engine.run(case.samples, case.descriptors)


def test_decision_factor_follows_f_cm_near_top_of_gain():
    engine, records = high_gain_steps(13)
    dropped = 0
    for window, backend in enumerate(engine.backends):
        for number, step in enumerate(backend.trace):
            cm = model.UNIT_EQUALIZER
            if number >= 14:
                cm = (records[number // 14 - 1].window_a,
                      records[number // 14 - 1].window_b)[window].mean_coefficient
            factor = ((step["u"][0] * step["gain"]) >> 14, (step["u"][1] * step["gain"]) >> 14)
            exact = (factor[0] * cm[0] - factor[1] * cm[1], factor[0] * cm[1] + factor[1] * cm[0])
            drop = step["shift"] - step.get("decision_shift", step["shift"])
            dropped += drop > 0
            for value, product in zip(step["decision_factor"], exact):
                assert abs(Fraction(product, 1 << (12 + drop)) - value) <= 1
    assert dropped


@pytest.mark.parametrize("rb_count", [5, 6, 7])
def test_empty_slot_opening_symbol_keeps_its_start(rb_count):
    # a symbol of code 0 alone opens slot 2, every start fits alike on no subcarrier so the
    # factor before is kept, and the sums of both rounds are zero and load nothing
    rng = np.random.default_rng(rb_count)
    carrier = make_cases.sent_carrier(first_sc=make_cases.STEP_FIRST_SC, rb_count=rb_count)
    rows = [[4] * rb_count] * 14
    plans = []
    for first in ([5] * rb_count, [5] * rb_count, [0] * rb_count, [4] * rb_count):
        plans += make_cases.slot_plans([first] + rows[1:])
    config = make_cases.nominal_config(carrier, make_cases.SENT_OFFSETS, gain=make_cases.SENT_GAIN)
    case = ofdm.make_case(carrier, plans, rng, noise=ofdm.noise_for_evm(0.005, carrier.level),
                          preroll=64, preroll_plan=ofdm.SymbolPlan(codes=[1] * rb_count))
    engine = model.Engine(config)
    engine.run(case.samples, case.descriptors)
    assert engine.symbols[28]["opens"] and not any(engine.symbols[28]["descriptor"].codes)
    for backend in engine.backends:
        before, empty = backend.trace[27], backend.trace[28]
        kept = (before["u"], before["gain"], before["shift"])
        assert len(empty["solves"]) == 2 and not any(s["loaded"] for s in empty["solves"])
        assert (empty["u"], empty["gain"], empty["shift"]) == kept
        assert empty["slot_gain"] == kept[1:]
        search = empty["search"]
        assert search["ranked"] == [] and search["count"] == 10
        assert search["fits"] == [model.TOP_CODE] * 10 and search["chosen"] == "before"
        assert search["path_cycles"] == 3504 + 30 * rb_count


def test_first_round_check_never_takes_a_start_whose_sums_load_nothing():
    # the reference opposite its point and the outer point cancel in P, while the trusted
    # references alone turn the factor over. The start's fit is the top code, which no
    # second round exceeds, so the second round solves its own sums
    backend = measured_backend((16384, 0), 16384, 14)
    subcarriers = [model.Subcarrier(0, model.REFERENCE, (2896, 2896)),
                   model.Subcarrier(1, model.REFERENCE, (2896, 2896)),
                   model.Subcarrier(2, 4)]
    bins = [(2896, 2896), (-5722, -5722), (2896, 2896)]
    start = backend.measure(bins, subcarriers)
    assert start["sums"][:2] == (0, 0)
    assert model.fit_code(start["sums"], start["error"]) == model.TOP_CODE
    second, loaded = backend.two_rounds(bins, subcarriers, False)
    assert backend.solves[0]["loaded"] and loaded
    assert backend.u[0] < 0
    assert model.solve(*second["sums"], backend.u, backend.gain, backend.shift) is not None


# start search

def test_fit_code_hand_worked():
    # worked by hand again for W, Q and P - Q at 24 bits and P at 15.
    # e2 = (500 3200 - (200^2 + 400^2)) / (3000^2 + 400^2) = 1,400,000 / 9,160,000 with no
    # bit lost, aligned at e1 = -27 over e2 = -30. top16 gives 43,750 and 35,781, the
    # quotient 80,131 takes m11 = 1,252 at x = 21 - 24 = -3, code (45 << 10) + 228
    assert model.fit_code((3000, 400, 3200), 500) == 46308
    # W 1,000,003 is kept whole, so N = 100,000,300,000 - 125,000,000 = 99,875,300,000
    # (37 bits) over |P|^2 = 8,125,000,000 (33 bits, from pm = (22,500, 1,250) 2^2).
    # top16 47,624 and 61,988 give 50,350, so m11 = 1,573 at x = 3, code (51 << 10) + 549
    assert model.fit_code((90000, 5000, 100000), 1000003) == 52773
    # W 50,000,003 (26 bits) keeps 12,500,000 2^2. first = 12,500,000 (100,000 2^7) at
    # e1 = -5, second = 1.25 10^8 2^20 at e2 = -20 shifts by 15 exactly, so
    # N = 159,996 10^9 (48 bits) 2^-5. top16 37,251 over 61,988 gives 39,383, so
    # m11 = 1,230 at x = 48 - 5 - (29 + 4) - 1 = 9, code (57 << 10) + 206 (615.0)
    assert model.fit_code((90000, 5000, 100000), 50000003) == 58574


def test_fit_code_aligns_to_the_larger_exponent():
    # worked by hand again for the alignment to the larger exponent.
    # a = b = 0 leaves N = W Q: 500 3200 / 3200^2 = 5/32, code (45 << 10) + 256
    assert model.fit_code((3200, 0, 3200), 500) == 46336
    # W = 2^24 - 1 (e1 = 1 with Q = 2 W) and a = 2^24 (am = 2^23, e2 = 2): first >> 1 floors
    # 2^47 - 2^24 + 1/2, so N = 2^46 - 2^24 at eN = 2. pm = 24,575 at kp = 11 gives
    # Dn = 603,930,625 (30 bits), top16 65,535 over 36,860 gives 116,519, m11 = 1,820 at
    # x = 48 - 52 = -4, code (44 << 10) + 796 (0.11108 against 0.11111 exact)
    assert model.fit_code((50331646, 0, 33554430), 16777215) == 45852
    # W = 2^41 and Q = 2^33 give first = 2^46 at e1 = 28, and a = 1 gives second = 2^46 at
    # e2 = -46: a shift by 74 gives 0, so N = 2^74 over Dn = 2^28 2^38, value 256, code
    # (56 << 10)
    assert model.fit_code((2 ** 33 + 1, 0, 2 ** 33), 2 ** 41) == 56 << 10


def test_fit_code_special_values():
    assert model.fit_code((0, 0, 3200), 500) == model.TOP_CODE
    assert model.fit_code((3000, 400, 0), 0) == model.TOP_CODE
    assert model.fit_code((0, 0, 0), 0) == model.TOP_CODE
    # decisions that one factor fits exactly
    assert model.fit_code((3200, 0, 3200), 0) == 0
    assert model.fit_code((1600, 1600, 3200), 1600) == 0
    # W Q = 1,100 below |P - Q|^2 = 10,000
    assert model.fit_code((1000, 0, 1100), 1) == 0
    assert model.fit_code((1000, 0, 1100), 0) == 0
    # W = 0 gives first = 0 at e1 = 10, and the second term at e2 = -46 shifts to 0
    assert model.fit_code((2 ** 33 + 1, 0, 2 ** 33), 0) == 0


def test_fit_code_follows_the_exact_fit():
    # W, Q and P - Q keep 24 bits, so N can lose about 2^-21 of the larger of its two
    # terms. P at 15 bits and the 10-bit mantissa of the code add under 2^-9 of the value
    rng = random.Random(46)
    for _ in range(500):
        q = rng.randrange(1, 1 << 34)
        p_re = rng.randrange(q // 2, 2 * q)
        p_im = rng.randrange(-q // 4, q // 4)
        error = rng.randrange(1 << rng.randrange(1, 42))
        power = p_re ** 2 + p_im ** 2
        offset = (p_re - q) ** 2 + p_im ** 2
        exact = Fraction(error * q - offset, power)
        allowed = Fraction(max(error * q, offset), power) / 2 ** 20 + abs(exact) / 2 ** 9
        assert abs(model.code_value(model.fit_code((p_re, p_im, q), error)) - max(exact, 0)) <= allowed


def realistic_pass(rng):
    """P, Q and W of one pass of 1 to 10 blocks of one order, from a start up to 1/8 off in
    level and 6 degrees in phase, at 0.5% to 20% of noise."""
    code = rng.choice((1, 2, 3, 4))
    levels, step = model.MODULATIONS[code]
    factor = rng.uniform(7 / 8, 9 / 8) * cmath.exp(1j * math.radians(rng.uniform(-6, 6)))
    noise = rng.uniform(0.005, 0.2) * model.REFERENCE_STEP
    p_re = p_im = q = error = 0
    for _ in range(12 * rng.randrange(1, 11)):
        sent = complex(*(step * (2 * rng.randrange(levels) - levels + 1) for _ in range(2)))
        y = sent * factor + noise * complex(rng.gauss(0, 1), rng.gauss(0, 1))
        y = (round(y.real), round(y.imag))
        x = model.decide(y, model.Subcarrier(0, code))
        p_re += y[0] * x[0] + y[1] * x[1]
        p_im += y[1] * x[0] - y[0] * x[1]
        q += x[0] * x[0] + x[1] * x[1]
        error += (y[0] - x[0]) ** 2 + (y[1] - x[1]) ** 2
    return (p_re, p_im, q), error


def test_fit_code_of_realistic_passes_within_its_resolution():
    # a start 1/8 off with every decision right cancels up to 9 bits of W Q, which the
    # 24-bit operands keep. With 15-bit ones these passes read up to 3.1% off
    rng = random.Random(46)
    for _ in range(1500):
        sums, error = realistic_pass(rng)
        p_re, p_im, q = sums
        exact = Fraction(error * q - (p_re - q) ** 2 - p_im ** 2, p_re ** 2 + p_im ** 2)
        assert exact > 0
        fit = model.code_value(model.fit_code(sums, error))
        assert abs(fit - exact) <= exact / 2 ** 9


FIT_PAIRS = [
    # code 0 has value 0
    (0, 0, False), (0, 1024, True), (0, model.TOP_CODE, True), (46308, 0, False),
    # one exponent: 4 (1024 + 511) < 3 (1024 + 1023), and 4 (1024 + 512) is not
    ((40 << 10) + 511, (40 << 10) + 1023, True),
    ((40 << 10) + 512, (40 << 10) + 1023, False),
    ((40 << 10) + 100, (40 << 10) + 100, False),
    # best one exponent higher: 4 (1024 + 511) < 6 1024, and 4 (1024 + 512) ties
    ((40 << 10) + 511, 41 << 10, True),
    ((40 << 10) + 512, 41 << 10, False),
    # one exponent lower than the best never, two or more higher always
    (41 << 10, (40 << 10) + 1023, False),
    ((40 << 10) + 1023, 42 << 10, True),
    ((30 << 10) + 1023, 42 << 10, True),
    (42 << 10, (40 << 10) + 1023, False),
]


@pytest.mark.parametrize("fit, best, below", FIT_PAIRS)
def test_fit_below_three_quarters(fit, best, below):
    assert model.fit_below(fit, best) is below
    assert (4 * model.code_value(fit) < 3 * model.code_value(best)) is below


def test_fit_below_matches_the_values():
    rng = random.Random(3)
    codes = [0, 1024, model.TOP_CODE] + [rng.randrange(1024, model.TOP_CODE - 2048)
                                         for _ in range(300)]
    for fit in codes:
        for best in rng.sample(codes, 20) + [fit, min(fit + 1, model.TOP_CODE),
                                             min(fit + 1024, model.TOP_CODE),
                                             min(fit + 2048, model.TOP_CODE)]:
            exact = 4 * model.code_value(fit) < 3 * model.code_value(best)
            assert model.fit_below(fit, best) is exact


@pytest.mark.parametrize("u, plus, minus", [
    ((16384, 0), (16322, 1428), (16322, -1428)),
    ((0, -16384), (1428, -16322), (-1428, -16322)),
    ((11585, 11585), (10531, 12550), (12550, 10531)),
    # floor of negative products
    ((-11585, 3000), (-11803, 1978), (-11280, 3998)),
])
def test_turned_starts(u, plus, minus):
    assert model.turned((u, 20000, 9), model.TURN_SIN) == (plus, 20000, 9)
    assert model.turned((u, 20000, 9), -model.TURN_SIN) == (minus, 20000, 9)


def test_start_groups_turn_before_scaling():
    before = ((11585, 11585), 30000, 14)
    held = ((16384, 0), 16384, 12)
    inside = model.start_groups(before, held, False)
    opening = model.start_groups(before, held, True)
    names = [[name for name, _, _ in group] for group in inside]
    assert names == [["before"], ["held"], ["turned+5", "turned-5"], ["scaled9/8", "scaled7/8"],
                     ["turned+5 scaled9/8", "turned+5 scaled7/8", "turned-5 scaled9/8",
                      "turned-5 scaled7/8"]]
    assert [[name for name, _, _ in group] for group in opening] == [
        names[0], names[3], names[2], names[4], names[1]]
    starts = {name: (factor, scaled) for group in inside for name, factor, scaled in group}
    assert starts["held"] == (held, False)
    # 33,750 halves to 16,875 at shift 13, 26,250 needs no doubling
    assert starts["scaled9/8"] == (((11585, 11585), 16875, 13), True)
    assert starts["scaled7/8"] == (((11585, 11585), 26250, 14), True)
    assert starts["turned-5 scaled7/8"] == (((12550, 10531), 26250, 14), True)
    assert starts["turned+5 scaled9/8"] == (((10531, 12550), 16875, 13), True)
    assert model.start_groups(before, None, False)[1] == []


def test_scaled_starts_hold_the_shift_at_its_ends():
    # 32,767 + 4,095 halves to 18,431 with the shift held at 0, and 16,384 - 2,048 doubles
    # to 28,672 with the shift held at 31
    top = dict((name, factor) for group in model.start_groups(((16384, 0), 32767, 0), None, True)
               for name, factor, _ in group)
    bottom = dict((name, factor) for group in model.start_groups(((16384, 0), 16384, 31), None,
                                                                 True)
                  for name, factor, _ in group)
    assert top["scaled9/8"] == ((16384, 0), 18431, 0)
    assert bottom["scaled7/8"] == ((16384, 0), 28672, 31)


# start counts and largest paths (inside a slot, opening with rb_count B, opening with
# rb_count 10) of the Specification's Throughput, with a held start
START_TABLE = [
    (0, (10, 3504), (10, 3504), (10, 3804)),
    (1, (10, 3570), (10, 3570), (10, 3840)),
    (2, (10, 3624), (10, 3624), (10, 3864)),
    (3, (10, 3678), (10, 3678), (10, 3888)),
    (4, (10, 3732), (10, 3732), (10, 3912)),
    (5, (10, 3786), (10, 3786), (10, 3936)),
    (6, (10, 3840), (10, 3840), (10, 3960)),
    (7, (10, 3894), (10, 3894), (10, 3984)),
    (8, (10, 3948), (10, 3948), (9, 3968)),
    (9, (6, 3842), (9, 3962), (9, 3992)),
    (10, (6, 3896), (5, 3856), (5, 3856)),
]


def test_start_counts_follow_the_path():
    assert model.start_table() == START_TABLE
    for used in range(11):
        for ranked in range(min(used, 1) + 1):
            assert (model.narrow_path_cycles(used, used, 3, ranked)
                    == 3104 + 12 * ranked + 54 * used + 3 * 40)


def test_start_counts_without_held_start():
    rows = {used: (inside, own, widest) for used, inside, own, widest in model.start_table(False)}
    # the held group leaves its place to the next group where that group fits
    assert [rows[used][0][0] for used in range(11)] == [9] * 10 + [5]
    assert rows[0] == ((9, 3464), (9, 3464), (9, 3764))
    assert rows[1] == ((9, 3530), (9, 3530), (9, 3800))
    assert rows[9][0] == (9, 3962)
    assert rows[10] == ((5, 3856), (5, 3856), (5, 3856))


def test_loads_inside_the_ranking_passes_reach_the_corners():
    # each start after the first costs the 40 cycles of its fit, the load running inside the
    # pass ahead of it, so a slot's first symbol of eight blocks on a range of ten reaches
    # the corners: 3,116 + 24 x 8 + 30 x 10 + 40 x 9 = 3,968
    assert (model.narrow_path_cycles(8, 10, 9, 1) - model.narrow_path_cycles(8, 10, 8, 1)
            == model.FIT_CYCLES)
    assert model.narrow_path_cycles(8, 10, 9, 1) == 3968
    groups = model.start_groups(model.UNIT_BASE, model.UNIT_BASE, True)
    names = [name for name, _, _ in model.budget_cut(groups, 8, 10, 1)]
    assert sum(1 for name in names if name.startswith("turned") and "scaled" in name) == 4
    assert "held" not in names
    # ten blocks reach the turned starts but no corner
    names = [name for name, _, _ in model.budget_cut(groups, 10, 10, 1)]
    assert len(names) == 5 and not any("scaled" in name and "turned" in name for name in names)


def test_search_traces_keep_the_budget(generated):
    _, built = generated
    searched = 0
    for item in built.values():
        rb_count = item["config"].rb_count
        for number, symbol in enumerate(item["engine"].symbols):
            used = len({j // 12 for j, sc in enumerate(symbol["subcarriers"]) if sc.used})
            written = rb_count if symbol["opens"] else used
            for backend in item["engine"].backends:
                search = backend.trace[number]["search"]
                if search is None:
                    continue
                searched += 1
                assert search["count"] == len(search["starts"]) == len(search["fits"])
                assert search["chosen"] in search["starts"]
                ranked = model.ranking_blocks(symbol["subcarriers"])
                assert search["ranked"] == ranked
                assert search["path_cycles"] == model.narrow_path_cycles(used, written,
                                                                         search["count"],
                                                                         len(ranked))
                assert search["path_cycles"] <= model.PATH_BUDGET
                held = "held" in search["starts"]
                groups = model.start_groups(model.UNIT_BASE, model.UNIT_BASE if held else None,
                                            symbol["opens"])
                cut = model.budget_cut(groups, used, written, len(ranked))
                assert search["starts"] == [name for name, _, _ in cut]
    assert searched > 1000


def blend_entries():
    # one reference point of power, the bound 2^25 and just below it, with E = (4075, 292),
    # (4073, 292) and (4123, 299) from their own sums
    one = model.Sums(zx_re=4193408, zx_im=-300000, zz=0, xx=16773632)
    bound = model.Sums(zx_re=2 * 4193408 + 3584, zx_im=-600000 - 256, zz=0, xx=1 << 25)
    below = model.Sums(zx_re=2 * 4193408 - 100000, zx_im=-600000, zz=0, xx=(1 << 25) - 1)
    return [one, bound, below, model.Sums()]


def test_equalizer_blend_of_lone_points():
    entries = blend_entries()
    previous = [(4000, -10), (4000, -10), (-3, -4), (4100, 7)]
    equalizers, _ = model.slot_equalizers(entries, previous, True)
    assert [model.equalizer(entry) for entry in entries[:3]] == [(4075, 292), (4073, 292),
                                                                 (4123, 299)]
    # (4075 + 4000 + 1) >> 1 rounds 4,037.5 up, and (299 - 4 + 1) >> 1 rounds 147.5 up
    assert equalizers == [(4038, 141), (4073, 292), (2060, 148), (4100, 7)]


def test_training_quad_of_lone_points_takes_its_mean():
    one, bound, below, empty = blend_entries()
    other = model.Sums(zx_re=4100000, zx_im=-250000, zz=0, xx=16773632)
    assert model.equalizer(other) == (4172, 255)
    # (2 x 4075 + 2 x 4172 + 2) >> 2 and (2 x 292 + 2 x 255 + 2) >> 2
    equalizers, _ = model.slot_equalizers([one, other, other, one], [(4000, -10)] * 4, False)
    assert equalizers == [(4124, 274)] * 4
    # two points of power, or a partner without an equalizer, keep every four their own
    equalizers, _ = model.slot_equalizers([one, other, below, one, one, other, empty, one],
                                          [(0, 0)] * 8, False)
    assert equalizers == [(4075, 292), (4172, 255), (4123, 299), (4075, 292),
                          (4075, 292), (4172, 255), model.UNIT_EQUALIZER, (4075, 292)]
    # the four are those of two pair words, so a group of four further on takes its own
    equalizers, _ = model.slot_equalizers([below, below, one, other, other, one, one, one],
                                          [(0, 0)] * 8, False)
    assert equalizers[:4] == [(4123, 299), (4123, 299), (4075, 292), (4172, 255)]
    assert equalizers[4:] == [((4172 + 3 * 4075 + 2) >> 2, (255 + 3 * 292 + 2) >> 2)] * 4
    # after training the blend with the slot before takes its place
    equalizers, _ = model.slot_equalizers([one, other, other, one], [(4000, -10)] * 4, True)
    assert equalizers == [(4038, 141), (4086, 123), (4086, 123), (4038, 141)]


def test_equalizer_blend_waits_for_valid_flag():
    entries = blend_entries()
    equalizers, _ = model.slot_equalizers(entries, [(4000, -10)] * 4, False)
    assert equalizers == [(4075, 292), (4073, 292), (4123, 299), model.UNIT_EQUALIZER]


@pytest.mark.parametrize("codes, ranked", [
    ([1, 1, 4, 4], [2]), ([5, 1, 4, 1, 4, 4], [2]), ([4, 2, 3, 3], [0]),
    ([0, 5, 0, 5], [1]), ([0, 0], [])])
def test_ranking_blocks_of_the_highest_order(codes, ranked):
    subcarriers = [model.Subcarrier(j, codes[j // 12], (2896, 2896)) for j in range(12 * len(codes))]
    assert model.ranking_blocks(subcarriers) == ranked


@pytest.mark.parametrize("lower", [1, model.REFERENCE])
def test_ranking_passes_over_low_order_blocks_to_256qam(lower):
    # a level step of 1/8 reaches two blocks of QPSK (or references) ahead of two of
    # 256QAM. Every start decides the first two blocks alike and fits them alike, so a
    # ranking on them keeps the factor before, which decides the 256QAM's outer points
    # wrongly. On the 256QAM blocks a start scaled by 7/8 wins
    rng = random.Random(lower)
    codes = [lower, lower, 4, 4]
    backend = model.WindowBackend(model.Config(rb_field=len(codes)))
    backend.unmeasured = False
    backend.release([model.UNIT_EQUALIZER] * 48, model.UNIT_EQUALIZER)
    subcarriers = []
    points = []
    bins = []
    for j in range(48):
        code = codes[j // 12]
        levels, step = model.MODULATIONS[code]
        point = tuple(step * (2 * rng.randrange(levels) - levels + 1) for _ in range(2))
        subcarriers.append(model.Subcarrier(j, code, point if code == model.REFERENCE else None))
        points.append(point)
        bins.append(tuple(round(1.125 * v + rng.gauss(0, 0.005 * 2896)) for v in point))

    backend.symbol(bins, subcarriers, False, False)
    search = backend.trace[-1]["search"]
    assert search["ranked"] == [2]
    assert search["count"] == 9
    assert search["chosen"].endswith("scaled7/8")
    assert [x for _, x in backend.trace[-1]["pass1"]] == points


# a channel step on a block that carries references alone, followed by the blend

QUIET_RB = 9
BLEND_STEP_SLOT = 2
OUTER_MARGIN = 1 / 15


def quiet_block_step_run(step, slots=7, seed=46):
    """Nine blocks of 256QAM with references in symbol 0, and one block with a reference
    in symbol 7 alone, whose channel falls by `step` from slot 2 on. The slot gain comes
    from symbol 0, which the step leaves as it is."""
    rng = np.random.default_rng(seed)
    carrier = make_cases.nr_carrier(rb_count=QUIET_RB + 1, channel=1.0, level=1 / 16)
    rows = [[5] * QUIET_RB + [0]] + [[4] * QUIET_RB + [0]] * 13
    rows[7] = [4] * QUIET_RB + [5]
    plans = []
    for slot in range(slots):
        plans += make_cases.slot_plans(rows)
        if slot >= BLEND_STEP_SLOT:
            for plan in plans[-14:]:
                plan.rb_gains = {QUIET_RB: 1 - step}
    config = make_cases.nominal_config(carrier, (8, 32, 8, 40))
    case = ofdm.make_case(carrier, plans, rng, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 25))
    engine = model.Engine(config, width=WIDTH_UNDER_TEST)
    return engine.run(case.samples, case.descriptors)


def quiet_block_residuals(step):
    """Worst |E h / E0 h0 - 1| on the quiet block of the equalizer in force in each slot from
    the step on, E0 h0 the mean over the blocks of data."""
    records = quiet_block_step_run(step)
    quiet = range(12 * QUIET_RB, 12 * QUIET_RB + 12)
    residuals = []
    for record in records[BLEND_STEP_SLOT - 1:-1]:
        worst = 0.0
        for window in (record.window_a, record.window_b):
            equalizers = [complex(*equalizer) for equalizer in window.equalizers]
            data = sum(equalizers[:12 * QUIET_RB]) / (12 * QUIET_RB)
            worst = max(worst, max(abs(equalizers[j] * (1 - step) / data - 1) for j in quiet))
        residuals.append(worst)
    return residuals


@pytest.mark.parametrize("step, slots", [(0.05, 0), (0.10, 1), (0.15, 2), (0.20, 2)])
def test_blend_halves_a_step_on_a_block_of_references(step, slots):
    # the slot of the step decides with the equalizer before it, and each slot end halves
    # what is left, so a step needs the least n with step / 2^n within the outer points'
    # margin of 1/15: none up to 6.7%, one slot up to 13.3% and two up to 26.7%
    residuals = quiet_block_residuals(step)
    assert abs(residuals[0] / step - 1) < 0.05
    for earlier, later in zip(residuals, residuals[1:4]):
        assert 0.45 < later / earlier < 0.55
    needed = next(n for n, residual in enumerate(residuals) if residual <= OUTER_MARGIN)
    assert needed == slots
    assert needed == max(0, math.ceil(math.log2(step / OUTER_MARGIN)))
