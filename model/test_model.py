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
    rng = np.random.default_rng(seed)
    carrier = ofdm.Carrier(first_sc=first_sc, rb_count=rb_count, cp_normal=36, cp_long=44,
                           channel=channel)
    rows = [[5] * rb_count]
    rows += [make_cases.random_codes(rng, rb_count, (1, 2, 3)) for _ in range(symbols - 1)]
    plans = make_cases.slot_plans(rows)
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


# float reference of the measurement, with the sent points instead of decisions

def float_slot_evm(engine, case, late):
    sxx = szz = szx = None
    slot_gain = None
    for symbol, truth in zip(engine.symbols, case.truth):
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
        (u_re, u_im), gain, shift = model.solve(int(p.real), int(p.imag), q)
        p = complex(int(p.real), int(p.imag))
        expected = np.conj(p) / abs(p) * q / abs(p)
        obtained = complex(u_re, u_im) / 16384 * gain / 2 ** shift
        assert 0 < gain < 2 ** 15 and abs(u_re) <= 16384 and abs(u_im) <= 16384
        assert abs(obtained - expected) < 2e-3 * abs(expected)
    assert model.solve(0, 0, 1000) is None
    assert model.solve(100, 5, 0) is None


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
    assert records[0].window_a.codes == records[0].window_b.codes


# whole-slot behaviour

def test_noise_free_flat_channel_is_near_zero():
    engine, case, records = small_case(noise_evm=0.0)
    record = records[0]
    for window in (record.window_a, record.window_b):
        assert all(value(code) < 0.005 ** 2 for code in window.codes)
        assert value(window.slot_code) < 0.003 ** 2


def test_known_noise_against_float_evm():
    noise_evm = 0.02
    engine, case, records = small_case(noise_evm=noise_evm, rb_count=12, symbols=14, seed=3)
    record = records[0]
    for late, window in ((False, record.window_a), (True, record.window_b)):
        measured = math.sqrt(value(window.slot_code))
        reference = float_slot_evm(engine, case, late)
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
    assert (words[-1] >> 8) & 0xF == 4
    stream = model.expected_stream(records)
    assert [last for last, _ in stream].count(True) == 1
    assert stream[-1][0]


def test_slot_gain_waits_for_first_loading_symbol(generated):
    _, built = generated
    engine = built["alloc_r2"]["engine"]
    for backend in engine.backends:
        trace = backend.trace
        assert not trace[0]["loaded"] and not trace[1]["loaded"]
        assert trace[2]["loaded"]
        assert trace[2]["slot_gain"] == (trace[2]["gain"], trace[2]["shift"])
        assert trace[6]["slot_gain"] == trace[2]["slot_gain"]
        assert not trace[7]["loaded"]
        assert (trace[7]["u"], trace[7]["gain"]) == (trace[6]["u"], trace[6]["gain"])
        assert trace[14]["slot_gain"] == (trace[14]["gain"], trace[14]["shift"])
    assert len(built["alloc_r2"]["records"]) == 2


def test_amplitude_steps_measure_five_percent(generated):
    _, built = generated
    record = built["amplitude_c2"]["records"][0]
    for window in (record.window_a, record.window_b):
        assert 0.048 < math.sqrt(value(window.slot_code)) < 0.052


def test_single_symbol_subcarrier_clamps_d(generated):
    _, built = generated
    record = built["single_c5"]["records"][0]
    lone = range(12 * make_cases.SINGLE_RB, 12 * make_cases.SINGLE_RB + 12)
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
    for window in (item["records"][0].window_a, item["records"][0].window_b):
        assert window.raw_d[0] == 2
    for backend in item["engine"].backends:
        assert not any(step["loaded"] for step in backend.trace)
    for symbol, (bins, _) in zip(item["engine"].symbols, make_cases.FLOORED_SYMBOLS):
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


def test_ripple_subcarrier_follows_decisions(generated):
    _, built = generated
    case = built["ripple_c1"]["case"]
    record = built["ripple_c1"]["records"][0]
    j = make_cases.RIPPLE_SUBCARRIER

    # float evaluation with the decisions of a common-gain slicer
    z = []
    x = []
    for number, truth in enumerate(case.truth):
        for axis in truth.points[j]:
            z.append(1.1 * axis)
            x.append(axis if number == 0 else model.decide_axis(round(1.1 * axis), 16, 314))
    z = np.array(z)
    x = np.array(x)
    gain = np.sum(z * x) / np.sum(x * x)
    expected = math.sqrt(np.sum((z - gain * x) ** 2) / np.sum((gain * x) ** 2))

    measured = math.sqrt(value(record.window_a.codes[j]))
    assert abs(measured / expected - 1) < 0.05
    others = [code for k, code in enumerate(record.window_a.codes) if k != j]
    assert max(value(code) for code in others) < FLOOR_SUBCARRIER[model.WORD_WIDTH] ** 2


def test_nr_workload_sizes(generated):
    _, built = generated
    item = built["nr_workload"]
    assert len(item["records"]) == 3
    assert all(len(record.words) == 288 + 3 for record in item["records"])
    first_long = next(index for index, (tag, _) in enumerate(item["case"].samples) if tag == 3)
    assert 600 <= first_long
    for record in item["records"]:
        low, high = NR_WORKLOAD_EVM[model.WORD_WIDTH]
        assert low < math.sqrt(value(record.window_a.slot_code)) < high


def test_committed_cases_are_current(generated):
    folder, _ = generated
    names = sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES_DIR) for path in CASES_DIR.rglob("*")
                       if path.is_file())
    assert names == committed
    for name in names:
        assert filecmp.cmp(folder / name, CASES_DIR / name, shallow=False), name
