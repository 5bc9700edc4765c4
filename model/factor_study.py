"""Slot codes of the model against the EVM of the points sent, over many signals.

Case "noise" is one block of a 24-block range at 1.6% to 2.0% EVM, case "step" a step of
+1 or -1 dB onto data between slots on one block, each with a random flat channel.
A slot code counts as high above 1.25 times the root sum of squares of the EVM of the
points sent and the measurement floor at the signal's level. "rows" runs the cases of
the design review's rows F10 and F18 to F22 as the model tests draw them, and counts
slot codes above 1.2 times the points sent.
"""
import argparse
import cmath
import math
import random
from multiprocessing import Pool

import numpy as np

import make_cases
import ofdm_signal as ofdm
import yambio_model as model

FLOOR = {14: 0.009, 16: 0.0022}
SLOT_RATIO = 1.25


def run(rb_count, rows, amplitude, seed, noise_evm, width, slots, channel, first_sc, offsets,
        turn=None):
    rng = np.random.default_rng(seed)
    carrier = make_cases.nr_carrier(rb_count=rb_count, channel=channel, level=1 / 16,
                                    first_sc=first_sc)
    plans = []
    for slot in range(slots):
        slot_rows = rows(slot)
        plans += make_cases.slot_plans(slot_rows)
        for number, plan in enumerate(plans[-len(slot_rows):]):
            plan.amplitude = amplitude(slot) * (1.0 if turn is None else turn(slot, number))
    config = make_cases.nominal_config(carrier, offsets)
    noise = ofdm.noise_for_evm(noise_evm, carrier.level, carrier.channel)
    case = ofdm.make_case(carrier, plans, rng, noise=noise, preroll=64,
                          preroll_plan=ofdm.SymbolPlan(codes=[1] * 25))
    engine = model.Engine(config, width=width)
    records = engine.run(case.samples, case.descriptors)
    return {"engine": engine, "case": case, "records": records, "config": config,
            "carrier": carrier, "plans": plans}


def high_codes(item, width, amplitude):
    """(slot, window, measured, sent, bound) of every slot code after the training slot."""
    sent = make_cases.sent_evm(item, fixed_point=False)
    codes = []
    for slot in range(1, len(sent)):
        record = item["records"][slot]
        floor = FLOOR[width] / (abs(item["carrier"].channel) * abs(amplitude(slot)))
        for window, result in enumerate((record.window_a, record.window_b)):
            points = math.sqrt(sent[slot][window][1])
            bound = SLOT_RATIO * math.sqrt(points ** 2 + floor ** 2)
            measured = math.sqrt(model.code_value(result.slot_code))
            codes.append((slot, window, measured, points, bound))
    return codes


def channel(draw):
    return draw.uniform(0.7, 1.3) * cmath.exp(1j * math.radians(draw.uniform(-180, 180)))


def noise_case(job):
    signal, enable, width, blocks = job[:4]
    draw = random.Random(signal)
    gain = channel(draw)
    noise = draw.uniform(0.016, 0.020)
    first_sc = draw.randrange(0, 512 - 288)
    place = random.Random(signal * 1000 + enable * 7 + width)

    def rows(slot):
        first = place.randrange(24 - blocks + 1)
        return [[5] * 24] + [[4 if first <= rb < first + blocks else 0 for rb in range(24)]] * 13
    item = run(24, rows, lambda slot: 1.0, signal * 100 + enable, noise, width, 8, gain,
               first_sc, (8, 28, 8, 36))
    return high_codes(item, width, lambda slot: 1.0)


def step_case(job):
    signal, enable, width, blocks = job[:4]
    draw = random.Random(signal + 500)
    gain = channel(draw)
    noise = draw.uniform(0.0045, 0.0051)
    db = 1.0 if enable % 2 == 0 else -1.0

    def amplitude(slot):
        return 10 ** (db / 20) if slot >= 2 else 1.0

    def rows(slot):
        return [[5] * blocks if number == 0 and slot == 0 else [4] * blocks
                for number in range(14)]
    item = run(blocks, rows, amplitude, signal * 100 + enable + 50000, noise, width, 5, gain,
               make_cases.NR_FIRST_SC, (8, 32, 8, 40))
    return high_codes(item, width, amplitude)


def range_case(job):
    """Data on a run of `blocks` of ten at a new place each slot, each data symbol turned by
    +3 or -3 degrees (seven each way a slot), references only in the first symbol after the
    enable, and a step of +1 dB (even enables) or -1 dB (odd ones) from slot 2 on."""
    signal, enable, width, blocks = job[:4]
    rb_count = job[4] if len(job) > 4 else 10
    draw = random.Random(signal + 900)
    gain = channel(draw)
    noise = draw.uniform(0.0046, 0.0050)
    first_sc = draw.randrange(0, 512 - 12 * rb_count)
    db = 1.0 if enable % 2 == 0 else -1.0
    place = random.Random(signal * 1000 + enable * 7 + width + 90000)
    turns = random.Random(signal * 1000 + enable * 7 + 70000)

    def amplitude(slot):
        return 10 ** (db / 20) if slot >= 2 else 1.0

    def turn(slot, number):
        if number == 0 and slot == 0:
            return 1.0
        return cmath.exp(1j * math.radians(3.0 * turned[slot][number]))

    turned = []
    for slot in range(5):
        signs = [1] * 7 + [-1] * 7
        turns.shuffle(signs)
        turned.append(signs)

    def rows(slot):
        first = place.randrange(rb_count - blocks + 1)
        data = [4 if first <= rb < first + blocks else 0 for rb in range(rb_count)]
        return [[5] * rb_count if number == 0 and slot == 0 else data for number in range(14)]
    item = run(rb_count, rows, amplitude, signal * 100 + enable + 90000, noise, width, 5, gain,
               first_sc, (8, 28, 8, 36), turn=turn)
    return high_codes(item, width, amplitude)


# the cases of design review rows F10 to F22, as the model tests draw them
def rows_run(job):
    import test_model as tests
    row, args = job
    if row == "F18":
        item = tests.stepped_run(1, slots=4, seed=args, noise_evm=0.01, phase=3.0)
    elif row == "F19":
        rb_count, seed = args
        item = tests.stepped_run(rb_count, seed=seed, amplitude=tests.drifting_steps(0.25, seed))
    elif row == "F20":
        db, seed = args
        item = tests.stepped_run(1, slots=4, seed=seed, amplitude=tests.slot_level(db),
                                 rows=tests.data_after_training(1))
    elif row == "F21":
        item = tests.stepped_run(1, slots=36, seed=args, noise_evm=0.01, phase=3.0)
    elif row == "F22":
        db, seed = args
        turn = tests.turned_slots(seed + 1000)
        level = tests.slot_level(db)
        item = tests.stepped_run(1, slots=5, seed=seed,
                                 amplitude=lambda slot, number: level(slot, number) * turn(slot, number),
                                 rows=tests.data_after_training(1))
    else:
        blocks, seed = args
        item = tests.stepped_run(24, seed=seed, phase=3.0, rows=tests.few_blocks_of_24(blocks, seed))
    return len(tests.slots_above_sent(item))


ROWS = {
    "F10": [(blocks, seed) for blocks in (1, 2, 4, 8) for seed in range(1, 11)],
    "F18": list(range(1000, 1100)),
    "F19": [(rb_count, seed) for rb_count in (1, 2, 8) for seed in range(1, 31)],
    "F20": [(db, seed) for db in (1.0, -1.0) for seed in range(1, 11)],
    "F21": list(range(4)),
    "F22": [(db, seed) for db in (1.0, -1.0) for seed in range(40)],
}


def rows(jobs):
    with Pool(jobs) as pool:
        for row, cases in ROWS.items():
            counts = pool.map(rows_run, [(row, args) for args in cases])
            print(f"{row}: {sum(1 for count in counts if count)} of {len(cases)} runs read a "
                  f"slot code above 1.2 times the points sent, {sum(counts)} codes")


def main():
    parser = argparse.ArgumentParser(description="count slot codes above the sent-EVM bound")
    parser.add_argument("case", choices=("noise", "step", "range", "rows"))
    parser.add_argument("--signals", type=int, default=6)
    parser.add_argument("--enables", type=int, default=3)
    parser.add_argument("--width", type=int, default=14, choices=(14, 16))
    parser.add_argument("--blocks", type=int, default=1)
    parser.add_argument("--rb-count", type=int, default=10, help="range of the range case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every high code")
    args = parser.parse_args()
    if args.case == "rows":
        rows(args.jobs)
        return 0
    jobs = [(signal, enable, args.width, args.blocks, args.rb_count)
            for signal in range(args.signals) for enable in range(args.enables)]
    function = {"noise": noise_case, "step": step_case, "range": range_case}[args.case]
    with Pool(args.jobs) as pool:
        results = pool.map(function, jobs)
    total = high = 0
    worst = 0.0
    for (signal, enable, *_), codes in zip(jobs, results):
        for slot, window, measured, points, bound in codes:
            total += 1
            worst = max(worst, measured / bound)
            if measured > bound:
                high += 1
                if args.list:
                    print(f"signal {signal} enable {enable} slot {slot} window {'AB'[window]}: "
                          f"{100 * measured:.2f}% for {100 * points:.2f}% sent, "
                          f"bound {100 * bound:.2f}%")
    print(f"{args.case}, {args.blocks} block(s), WORD_WIDTH {args.width}: {high} of {total} "
          f"slot codes high, worst {worst:.2f} times the bound")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
