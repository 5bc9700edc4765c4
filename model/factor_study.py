"""Slot codes of the model against the EVM of the points sent, over many signals.

Case "noise" is one block of a 24-block range at 1.6% to 2.0% EVM, case "step" a step of
+1 or -1 dB onto data between slots on one block, each with a random flat channel.
A slot code counts as high above 1.25 times the root sum of squares of the EVM of the
points sent and the measurement floor at the signal's level.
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


def run(rb_count, rows, amplitude, seed, noise_evm, width, slots, channel, first_sc, offsets):
    rng = np.random.default_rng(seed)
    carrier = make_cases.nr_carrier(rb_count=rb_count, channel=channel, level=1 / 16,
                                    first_sc=first_sc)
    plans = []
    for slot in range(slots):
        slot_rows = rows(slot)
        plans += make_cases.slot_plans(slot_rows)
        for number, plan in enumerate(plans[-len(slot_rows):]):
            plan.amplitude = amplitude(slot)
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
    signal, enable, width, blocks = job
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
    signal, enable, width, blocks = job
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


def main():
    parser = argparse.ArgumentParser(description="count slot codes above the sent-EVM bound")
    parser.add_argument("case", choices=("noise", "step"))
    parser.add_argument("--signals", type=int, default=6)
    parser.add_argument("--enables", type=int, default=3)
    parser.add_argument("--width", type=int, default=14, choices=(14, 16))
    parser.add_argument("--blocks", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every high code")
    args = parser.parse_args()
    jobs = [(signal, enable, args.width, args.blocks)
            for signal in range(args.signals) for enable in range(args.enables)]
    function = noise_case if args.case == "noise" else step_case
    with Pool(args.jobs) as pool:
        results = pool.map(function, jobs)
    total = high = 0
    worst = 0.0
    for (signal, enable, _, _), codes in zip(jobs, results):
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
