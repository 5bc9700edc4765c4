import math
from dataclasses import dataclass, field
from fractions import Fraction

WORD_WIDTH = 14
FFT_SIZE = 512
MAX_RESOURCE_BLOCKS = 25
MAX_DESCRIPTOR_WORDS = 30

UNUSED_CODE = 0xFFFF
OVERRANGE_CODE = 0xFFFE
TOP_CODE = 0xFBFF

REFERENCE = 5
REFERENCE_STEP = 2896

# code: (levels per axis, step)
MODULATIONS = {
    1: (2, 2896),
    2: (4, 1295),
    3: (8, 632),
    4: (16, 314),
    REFERENCE: (2, REFERENCE_STEP),
}

REGISTER_ADDRESS = {
    "CTRL": 0x000,
    "CONFIG": 0x004,
    "FIRST_SC": 0x008,
    "CP_LENGTH": 0x00C,
    "GAIN_INIT": 0x010,
    "TWIDDLE_ADDR": 0x014,
    "TWIDDLE_DATA": 0x018,
}

RECORD_MARK = 0xE5

# Q4.12
UNIT_EQUALIZER = (4096, 0)
EQUALIZER_SHIFT = 12

# half a point of mean power, so one reference point passes
EQUALIZER_MIN_XX = 1 << 23

# below two reference points of power, a new equalizer is averaged with the one before
EQUALIZER_BLEND_XX = 1 << 25
# one reference point's power, below which the training slot takes a pair's mean
EQUALIZER_PAIR_XX = 1 << 24


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    bottom = -(1 << (bits - 1))
    return min(max(value, bottom), top)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def top16(value):
    bits = value.bit_length()
    return value >> (bits - 16) if bits >= 16 else value << (16 - bits)


def scale(value, shift):
    return value << shift if shift >= 0 else rnd(value, -shift)


def bitrev9(n):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def pack_complex(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


# twiddles

def twiddle_table():
    table = []
    for k in range(128):
        angle = 2 * math.pi * k / FFT_SIZE
        re = math.floor(16384 * math.cos(angle) + 0.5)
        im = math.floor(-16384 * math.sin(angle) + 0.5)
        table.append((re, im))
    return table


def twiddle_writes(table):
    writes = []
    for m in range(64):
        writes.append(pack_complex(*table[m]))
        writes.append(pack_complex(*table[m + 64]))
    return writes


def twiddle(table, k):
    if k < 128:
        return table[k]
    re, im = table[k - 128]
    return im, -re


# fft path

def fft(samples, table, width=WORD_WIDTH):
    """Return the 512 bins of one window and whether any butterfly clamped."""
    data = [None] * FFT_SIZE
    for n, (re, im) in enumerate(samples):
        data[bitrev9(n)] = (re >> (16 - width), im >> (16 - width))

    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    saturated = False
    for stage in range(9):
        span = 1 << stage
        for base in range(0, FFT_SIZE, 2 * span):
            for j in range(span):
                if stage == 0:
                    w_re, w_im = 16384, 0
                else:
                    w_re, w_im = twiddle(table, j << (8 - stage))
                a_re, a_im = data[base + j]
                b_re, b_im = data[base + j + span]
                t_re = b_re * w_re - b_im * w_im
                t_im = b_re * w_im + b_im * w_re
                outputs = (
                    ((a_re << 14) + t_re + (1 << 14)) >> 15,
                    ((a_im << 14) + t_im + (1 << 14)) >> 15,
                    ((a_re << 14) - t_re + (1 << 14)) >> 15,
                    ((a_im << 14) - t_im + (1 << 14)) >> 15,
                )
                clamped = [min(max(v, bottom), top) for v in outputs]
                if clamped != list(outputs):
                    saturated = True
                data[base + j] = (clamped[0], clamped[1])
                data[base + j + span] = (clamped[2], clamped[3])
    return data, saturated


# configuration

@dataclass
class Config:
    early_normal: int = 0
    late_normal: int = 0
    early_long: int = 0
    late_long: int = 0
    rb_field: int = 0
    first_sc: int = 0
    cp_normal: int = 36
    cp_long: int = 44
    gain_mantissa: int = 0x4000
    gain_shift: int = 14

    @property
    def rb_count(self):
        return min(self.rb_field, MAX_RESOURCE_BLOCKS)

    @property
    def subcarriers(self):
        return 12 * self.rb_count

    def window(self, long, late):
        cp = self.cp_long if long else self.cp_normal
        if long:
            offset = self.late_long if late else self.early_long
        else:
            offset = self.late_normal if late else self.early_normal
        return cp, offset

    def registers(self):
        config = (self.early_normal | self.late_normal << 6 | self.early_long << 12
                  | self.late_long << 18 | self.rb_field << 24)
        return {
            "CONFIG": config,
            "FIRST_SC": self.first_sc,
            "CP_LENGTH": self.cp_normal | self.cp_long << 8,
            "GAIN_INIT": self.gain_mantissa | self.gain_shift << 16,
        }

    @classmethod
    def from_registers(cls, registers):
        config = registers.get("CONFIG", 0)
        cp_length = registers.get("CP_LENGTH", 0x2C24)
        gain_init = registers.get("GAIN_INIT", 0x000E4000)
        return cls(
            early_normal=config & 0x3F,
            late_normal=(config >> 6) & 0x3F,
            early_long=(config >> 12) & 0x3F,
            late_long=(config >> 18) & 0x3F,
            rb_field=(config >> 24) & 0x1F,
            first_sc=registers.get("FIRST_SC", 0) & 0x1FF,
            cp_normal=cp_length & 0x3F,
            cp_long=(cp_length >> 8) & 0x3F,
            gain_mantissa=gain_init & 0x7FFF,
            gain_shift=(gain_init >> 16) & 0x1F,
        )


# descriptors

@dataclass
class Descriptor:
    number: int
    first: bool
    last: bool
    dc_skip: bool
    codes: list
    references: list

    @classmethod
    def parse(cls, words, rb_count):
        words = list(words[:MAX_DESCRIPTOR_WORDS])
        header = words[0] if words else 0
        codes = []
        for rb in range(rb_count):
            index = 1 + rb // 8
            word = words[index] if index < len(words) else 0
            codes.append((word >> (4 * (rb % 8))) & 0xF)

        reference_words = iter(words[5:])
        references = []
        for code in codes:
            references.append(next(reference_words, 0) if code == REFERENCE else 0)

        return cls(
            number=header & 0xF,
            first=bool(header >> 4 & 1),
            last=bool(header >> 5 & 1),
            dc_skip=bool(header >> 6 & 1),
            codes=codes,
            references=references,
        )


@dataclass
class Subcarrier:
    bin: int
    code: int
    reference: tuple = None

    @property
    def used(self):
        return 1 <= self.code <= REFERENCE


def subcarrier_map(config, descriptor):
    count = config.subcarriers
    result = []
    for j in range(count):
        skip = 1 if descriptor.dc_skip and j >= count // 2 else 0
        rb = j // 12
        code = descriptor.codes[rb]
        reference = None
        if code == REFERENCE:
            i = j % 12
            signs = descriptor.references[rb]
            re = -REFERENCE_STEP if signs >> (2 * i + 1) & 1 else REFERENCE_STEP
            im = -REFERENCE_STEP if signs >> (2 * i) & 1 else REFERENCE_STEP
            reference = (re, im)
        result.append(Subcarrier((config.first_sc + j + skip) % FFT_SIZE, code, reference))
    return result


# back-end arithmetic

def apply(y, f, shift):
    re = sat(rnd(y[0] * f[0] - y[1] * f[1], shift), 16)
    im = sat(rnd(y[0] * f[1] + y[1] * f[0], shift), 16)
    return re, im


# most bits that Fd drops from F Cm, which needs at most 20 bits signed
DECISION_DROP = 4


def fits16(value):
    return -(1 << 15) <= value < 1 << 15


def decision_factor(f, cm, shift):
    """Fd = F Cm at shift s - e, where e drops the bits of F Cm above 16, and e is at most s."""
    re = rnd(f[0] * cm[0] - f[1] * cm[1], EQUALIZER_SHIFT)
    im = rnd(f[0] * cm[1] + f[1] * cm[0], EQUALIZER_SHIFT)
    drop = 0
    while drop < min(shift, DECISION_DROP) and not (fits16(re >> drop) and fits16(im >> drop)):
        drop += 1
    return (sat(re >> drop, 16), sat(im >> drop, 16)), shift - drop


def decide_axis(z, levels, step):
    c = min(levels // 2 - 1, abs(z) // (2 * step))
    x = (2 * c + 1) * step
    return -x if z < 0 else x


# |z| bound of a decision that pass 1 trusts, half the largest level of the order
TRUST_BOUND = {2: 1942, 3: 2212, 4: 2355}


def trusted(z, subcarrier):
    bound = TRUST_BOUND.get(subcarrier.code)
    return bound is None or (abs(z[0]) < bound and abs(z[1]) < bound)


def decide(z, subcarrier):
    if subcarrier.code == REFERENCE:
        return subcarrier.reference
    levels, step = MODULATIONS[subcarrier.code]
    return decide_axis(z[0], levels, step), decide_axis(z[1], levels, step)


def solve(p_re, p_im, q, u, gain, shift):
    """Return (u, gain, shift) from the pass 1 sums and the factor before, or None."""
    if q == 0 or (p_re == 0 and p_im == 0):
        return None
    k = max(abs(p_re), abs(p_im)).bit_length() - 15
    if k >= 0:
        p_re, p_im = p_re >> k, p_im >> k
    else:
        p_re, p_im = p_re << -k, p_im << -k
    r_re = (p_re * u[0] + p_im * u[1]) >> 14
    r_im = (p_im * u[0] - p_re * u[1]) >> 14
    m = math.isqrt(r_re * r_re + r_im * r_im)
    u_re = sign(r_re) * ((abs(r_re) << 14) // m)
    u_im = -sign(r_im) * ((abs(r_im) << 14) // m)
    j = q.bit_length() - 15
    q_norm = q >> j if j >= 0 else q << -j
    step = (q_norm << 14) // m

    # g' times the gain step, kept to 15 significant bits
    product = step * gain
    n = product.bit_length() - 15
    new_gain = product >> n if n >= 0 else product << -n
    new_shift = min(max(shift + k - j + 14 - n, 0), 31)
    return (u_re, u_im), new_gain, new_shift


# unit factor (u, g, s) and its F, which leaves a bin as it is
UNIT_BASE = ((16384, 0), 16384, 14)
UNIT_FACTOR = (16384, 0)

# a symbol of up to ten used resource blocks searches its start and runs pass 1 twice
NARROW_BLOCKS = 10

# least Qt with which the first of two rounds takes the trusted sums inside a slot
FIRST_ROUND_QT = 1 << 21


def scaled_gain(gain, shift, up):
    """g (1 + 1/8) or g (1 - 1/8), truncated and kept to 15 significant bits."""
    if up:
        gain += gain >> 3
        if gain >= 1 << 15:
            gain >>= 1
            shift = max(shift - 1, 0)
    else:
        gain -= gain >> 3
        if gain < 1 << 14:
            gain <<= 1
            shift = min(shift + 1, 31)
    return gain, shift


# fit of a pass

# significant bits of W, Q and P - Q in the fit, and of P
FIT_BITS = 24
FIT_POWER_BITS = 15


def normalized24(value):
    """(m, e) with value about m 2^e and m of 24 significant bits, (0, 0) for zero."""
    if value == 0:
        return 0, 0
    e = value.bit_length() - FIT_BITS
    return (value >> e if e >= 0 else value << -e), e


def fit_code(sums, error):
    """16-bit code of (W Q - |P - Q|^2) / |P|^2, the error of a pass's own decisions after
    one complex factor, 0xFBFF where the pass has no P or Q."""
    p_re, p_im, q = sums
    if q == 0 or (p_re == 0 and p_im == 0):
        return TOP_CODE
    w_m, w_e = normalized24(error)
    q_m, q_e = normalized24(q)
    first, first_e = w_m * q_m, w_e + q_e

    # W Q less |P - Q|^2, at the larger of the two exponents
    a, b = p_re - q, p_im
    if a == 0 and b == 0:
        numerator, numerator_e = first, first_e
    else:
        a_m, b_m, k = normalized(a, b, FIT_BITS)
        second, second_e = a_m * a_m + b_m * b_m, 2 * k
        if first_e >= second_e:
            numerator, numerator_e = first - (second >> (first_e - second_e)), first_e
        else:
            numerator, numerator_e = (first >> (second_e - first_e)) - second, second_e
    if numerator <= 0:
        return 0

    p_m_re, p_m_im, k_p = normalized(p_re, p_im, FIT_POWER_BITS)
    denominator = p_m_re * p_m_re + p_m_im * p_m_im
    return ratio16(numerator, denominator, numerator_e - 2 * k_p)


def fit_below(fit, best):
    """Whether the value of code fit is below 3/4 of the value of code best."""
    if fit == 0:
        return best != 0
    if best == 0:
        return False
    left = 4 * (1024 + (fit & 0x3FF))
    right = 3 * (1024 + (best & 0x3FF))
    exponent = (fit >> 10) - (best >> 10)
    if exponent >= 0:
        return left << exponent < right
    return left < right << -exponent


# starts of a narrow symbol

# cos and sin of 5 degrees in Q2.14
TURN_COS = 16322
TURN_SIN = 1428


def turned(factor, sine):
    (u_re, u_im), gain, shift = factor
    u = ((u_re * TURN_COS - u_im * sine) >> 14, (u_re * sine + u_im * TURN_COS) >> 14)
    return u, gain, shift


def scaled(factor, up):
    u, gain, shift = factor
    return (u,) + scaled_gain(gain, shift, up)


def start_groups(before, held, opens):
    """Priority groups of (name, factor, scaled) from the factor before and the held start."""
    turns = (("+5", TURN_SIN), ("-5", -TURN_SIN))
    scales = (("9/8", True), ("7/8", False))
    groups = {
        "before": [("before", before, False)],
        "held": [] if held is None else [("held", held, False)],
        "turned": [(f"turned{angle}", turned(before, sine), False) for angle, sine in turns],
        "scaled": [(f"scaled{ratio}", scaled(before, up), True) for ratio, up in scales],
        "corners": [(f"turned{angle} scaled{ratio}", scaled(turned(before, sine), up), True)
                    for angle, sine in turns for ratio, up in scales],
    }
    order = (("before", "scaled", "turned", "corners", "held") if opens
             else ("before", "held", "turned", "scaled", "corners"))
    return [groups[name] for name in order]


# window path of a narrow symbol in clk cycles, figures at most (Throughput)
PATH_BUDGET = 4000
LOAD_AND_FFT_CYCLES = 2688
PASS1_BLOCK_CYCLES = 12
PASS1_PIPELINE_CYCLES = 24
START_LOAD_CYCLES = 24
FIT_CYCLES = 40
SOLVE_CYCLES = 130
PASS2_BLOCK_CYCLES = 30
PASS2_PIPELINE_CYCLES = 20

# ranking passes run over the first used block of the symbol's highest order
RANKING_BLOCKS = 1

# descriptor codes from the highest modulation order down: 256QAM, 64QAM, 16QAM, QPSK and
# the reference blocks last
RANKING_ORDER = (4, 3, 2, 1, REFERENCE)


def ranking_blocks(subcarriers):
    """The first used block, in subcarrier order, of the highest order among the used blocks
    of a symbol."""
    codes = {j // 12: sc.code for j, sc in enumerate(subcarriers) if sc.used}
    if not codes:
        return []
    top = min(codes.values(), key=RANKING_ORDER.index)
    return sorted(rb for rb, code in codes.items() if code == top)[:RANKING_BLOCKS]


def narrow_path_cycles(used, written, starts, ranked):
    """Path of a narrow symbol of `used` blocks whose pass 2 runs over `written` blocks,
    with `starts` ranked on `ranked` blocks, the best start's pass over every used block
    run again."""
    pass1 = PASS1_BLOCK_CYCLES * used + PASS1_PIPELINE_CYCLES
    ranking = PASS1_BLOCK_CYCLES * ranked + PASS1_PIPELINE_CYCLES
    return (LOAD_AND_FFT_CYCLES
            + ranking + (starts - 1) * max(ranking, FIT_CYCLES) + FIT_CYCLES
            + START_LOAD_CYCLES + pass1 + SOLVE_CYCLES
            + pass1 + FIT_CYCLES + SOLVE_CYCLES
            + PASS2_BLOCK_CYCLES * written + PASS2_PIPELINE_CYCLES)


def budget_cut(groups, used, written, ranked):
    """The groups' starts, taken in order while the path stays within the budget."""
    starts = []
    for group in groups:
        if narrow_path_cycles(used, written, len(starts) + len(group), ranked) > PATH_BUDGET:
            break
        starts += group
    return starts


def start_table(held=True, range_blocks=NARROW_BLOCKS):
    """(B, (K, cycles) inside a slot, opening with rb_count B, opening with rb_count
    range_blocks) for B of 0 to 10, from the path and the priority groups. The ranking runs
    on one block, or on none where B is 0."""
    rows = []
    for used in range(NARROW_BLOCKS + 1):
        ranked = min(used, RANKING_BLOCKS)
        row = [used]
        for opens, written in ((False, used), (True, used), (True, range_blocks)):
            groups = start_groups(UNIT_BASE, UNIT_BASE if held else None, opens)
            count = len(budget_cut(groups, used, written, ranked))
            row.append((count, narrow_path_cycles(used, written, count, ranked)))
        rows.append(tuple(row))
    return rows


def print_start_table():
    for held in (True, False):
        print("held start present" if held else "no held start")
        print(" B  inside        opens, rb_count B  opens, rb_count 10")
        for used, inside, own, widest in start_table(held):
            cells = [f"{count:2d} ({cycles:,})" for count, cycles in (inside, own, widest)]
            print(f"{used:2d}  {cells[0]:12s}  {cells[1]:17s}  {cells[2]}")


@dataclass
class FactorMean:
    """Sums of the factors of a slot's symbols, gains at the shift of the first."""
    u_re: int = 0
    u_im: int = 0
    gain: int = 0
    shift: int = 0
    count: int = 0

    def add(self, u, gain, shift):
        if self.count == 0:
            self.shift = shift
        step = shift - self.shift
        if abs(step) > 1 or self.count == 15:
            return
        self.u_re += u[0]
        self.u_im += u[1]
        self.gain += gain >> 1 if step == 1 else gain << 1 if step == -1 else gain
        self.count += 1


@dataclass
class Sums:
    zx_re: int = 0
    zx_im: int = 0
    zz: int = 0
    xx: int = 0
    overrange: bool = False


def saturating_add(value, term, low, high):
    total = value + term
    if total > high:
        return high, True
    if total < low:
        return low, True
    return total, False


class WindowBackend:
    def __init__(self, config):
        self.config = config
        self.sums = [Sums() for _ in range(config.subcarriers)]

        # sums 0 words 300 to 449 keep their contents through a disable
        self.equalizers = [UNIT_EQUALIZER] * config.subcarriers
        self.enable()

    def enable(self):
        """State after an enable or rst_n."""
        config = self.config
        self.u = (16384, 0)
        self.gain = config.gain_mantissa
        self.shift = config.gain_shift
        self.slot_gain = (self.gain, self.shift)
        self.loaded_in_slot = False
        self.slot_saturated = False
        self.unmeasured = True
        self.previous_mean = FactorMean()
        self.current_mean = FactorMean()
        self.equalizer_valid = False
        self.mean_coefficient = UNIT_EQUALIZER
        self.slot_unit_equalizer = True
        self.decision_factor, self.decision_shift = self.formed_decision_factor()
        self.trace = []

    def factor(self, gain):
        return (self.u[0] * gain) >> 14, (self.u[1] * gain) >> 14

    def formed_decision_factor(self):
        return decision_factor(self.factor(self.gain), self.mean_coefficient, self.shift)

    def equalizer(self, j):
        return self.equalizers[j] if self.equalizer_valid else UNIT_EQUALIZER

    def counted(self, subcarrier):
        """Whether pass 2 adds the subcarrier to the sums."""
        if not subcarrier.used:
            return False
        return self.equalizer_valid or subcarrier.code == REFERENCE

    def release(self, equalizers, mean_coefficient):
        self.equalizers = list(equalizers)
        self.mean_coefficient = mean_coefficient
        self.equalizer_valid = True

        # pass 1 of the next slot's first symbol decides with the new Cm
        self.decision_factor, self.decision_shift = self.formed_decision_factor()

    def used_blocks(self, subcarriers):
        return sorted({j // 12 for j, sc in enumerate(subcarriers) if sc.used})

    def rounds(self, subcarriers, opens):
        """Rounds of pass 1: two from the best of the searched starts, two from the factor
        before, or one."""
        used = len({j // 12 for j, sc in enumerate(subcarriers) if sc.used})
        if self.narrow(subcarriers, opens):
            return "narrow"
        if used <= 16 and (self.config.rb_count <= 16 or not opens):
            return "middle"
        return "wide"

    def narrow(self, subcarriers, opens):
        """Whether the symbol searches its start and runs two rounds of pass 1."""
        used = {j // 12 for j, sc in enumerate(subcarriers) if sc.used}
        if len(used) > NARROW_BLOCKS:
            return False
        return self.config.rb_count <= NARROW_BLOCKS or not opens

    def solve_into_factor(self, sums, base, counts_for_slot, opens, kept=None):
        """Solve, load the factor and form Fd. Return whether the factor loaded.

        Where a solve of a kept start's sums loads nothing, the kept start is taken back.
        """
        solution = solve(*sums, *base)
        if counts_for_slot and opens:
            self.loaded_in_slot = False
        if solution is not None:
            self.u, self.gain, self.shift = solution
        elif kept is not None:
            self.u, self.gain, self.shift = kept
        if counts_for_slot:
            if opens or (solution is not None and not self.loaded_in_slot):
                self.slot_gain = (self.gain, self.shift)
            if solution is not None:
                self.loaded_in_slot = True
        self.decision_factor, self.decision_shift = self.formed_decision_factor()
        return solution is not None

    def measure(self, bins, subcarriers):
        """One pass 1 from the current factor: its sums, trusted sums, W and decisions."""
        slicing = self.decision_factor
        unmeasured = self.unmeasured
        p_re = p_im = q = 0
        trusted_re = trusted_im = trusted_q = trusted_count = 0
        error = 0
        decisions = []
        equalized = []
        for j, sc in enumerate(subcarriers):
            if not sc.used:
                continue
            y = bins[sc.bin]
            reference = sc.code == REFERENCE
            if unmeasured and reference:
                y_slice = apply(y, UNIT_FACTOR, UNIT_BASE[2])
            else:
                y_slice = apply(y, slicing, self.decision_shift)
            y_equalized = apply(y_slice, self.equalizer(j), EQUALIZER_SHIFT)
            x = decide(y_equalized, sc)
            decisions.append((j, x))
            equalized.append((j, y_equalized))
            error += (y_equalized[0] - x[0]) ** 2 + (y_equalized[1] - x[1]) ** 2
            cross_re = y_equalized[0] * x[0] + y_equalized[1] * x[1]
            cross_im = y_equalized[1] * x[0] - y_equalized[0] * x[1]
            power = x[0] * x[0] + x[1] * x[1]
            if not (unmeasured and reference):
                p_re += cross_re
                p_im += cross_im
                q += power
            if reference if unmeasured else trusted(y_equalized, sc):
                trusted_re += cross_re
                trusted_im += cross_im
                trusted_q += power
                trusted_count += 1
        assert -(1 << 37) <= p_re < (1 << 37) and -(1 << 37) <= p_im < (1 << 37)
        assert q < (1 << 34) and trusted_q < (1 << 34) and error < (1 << 42)
        return {"sums": (p_re, p_im, q), "trusted": (trusted_re, trusted_im, trusted_q),
                "count": trusted_count, "error": error,
                "decisions": decisions, "equalized": equalized}

    def round_solve(self, measured, opens, first_of_two):
        """The choice of sums and the solve after a pass 1. Return (loaded, trusted taken)."""
        trusted_re, trusted_im, trusted_q = measured["trusted"]
        trusted_count = measured["count"]
        unmeasured = self.unmeasured

        def off_by(shift):
            bound = trusted_q >> shift
            return not (abs(trusted_re - trusted_q) < bound and abs(trusted_im) < bound)

        # while unmeasured the references alone count, measured with the unit factor.
        # later the trusted decisions replace the others where they find the factor off:
        # in the first of two rounds from a single one where the symbol opens
        # a slot, and inside a slot where Qt is at least 2^21
        base = (self.u, self.gain, self.shift)
        take_trusted = False
        first_trusted = False
        if unmeasured:
            if trusted_count > 0:
                take_trusted = True
                base = UNIT_BASE
        elif (first_of_two and trusted_count >= 1 and off_by(4)
              and (opens or trusted_q >= FIRST_ROUND_QT)):
            take_trusted = True
            first_trusted = True
            # a step found at a slot's first symbol: the later symbols of the slot
            # start from the mean of this slot's symbols, not of the slot before
            if opens:
                self.previous_mean = FactorMean()
        elif trusted_count >= 16 and off_by(5):
            take_trusted = True
        sums = measured["trusted"] if take_trusted else measured["sums"]
        measuring = unmeasured and take_trusted
        loaded = self.solve_into_factor(sums, base, True, opens or measuring)
        if measuring and loaded:
            self.unmeasured = False
            self.previous_mean = FactorMean()
            self.current_mean = FactorMean()
        self.solves.append({"loaded": loaded, "gain": self.gain, "shift": self.shift})
        return loaded, first_trusted

    def load(self, factor):
        self.u, self.gain, self.shift = factor
        self.decision_factor, self.decision_shift = self.formed_decision_factor()

    def roll_means(self, opens):
        if opens and self.current_mean.count:
            self.previous_mean = self.current_mean
            self.current_mean = FactorMean()

    def held_start(self):
        """The held solve's factor, or None where no mean sums hold a symbol or it loads nothing."""
        mean = self.previous_mean if self.previous_mean.count else self.current_mean
        if not mean.count:
            return None
        return solve(mean.u_re, -mean.u_im, mean.gain, *UNIT_BASE[:2], mean.shift)

    def search(self, bins, subcarriers, opens):
        """Rank the starts of a narrow symbol by the fit of their passes on its ranking blocks,
        then run two rounds from the best."""
        self.roll_means(opens)
        if self.unmeasured:
            return self.two_rounds(bins, subcarriers, opens)

        blocks = self.used_blocks(subcarriers)
        written = self.config.rb_count if opens else len(blocks)
        ranked_blocks = ranking_blocks(subcarriers)
        before = (self.u, self.gain, self.shift)
        starts = budget_cut(start_groups(before, self.held_start(), opens), len(blocks), written,
                            len(ranked_blocks))

        ranked = [sc if j // 12 in ranked_blocks else Subcarrier(sc.bin, 0)
                  for j, sc in enumerate(subcarriers)]
        fits = []
        best = None
        for index, (_, factor, _) in enumerate(starts):
            self.load(factor)
            measured = self.measure(bins, ranked)
            fits.append(fit_code(measured["sums"], measured["error"]))
            if best is None or fit_below(fits[-1], fits[best]):
                best = index
        name, factor, scaled_start = starts[best]

        # a scaled start found a step of level, as the trusted sums do
        if opens and scaled_start:
            self.previous_mean = FactorMean()
        self.search_trace = {"starts": [start[0] for start in starts], "fits": fits,
                             "count": len(starts), "chosen": name, "ranked": ranked_blocks,
                             "path_cycles": narrow_path_cycles(len(blocks), written, len(starts),
                                                               len(ranked_blocks))}
        self.load(factor)
        return self.two_rounds(bins, subcarriers, opens)

    def two_rounds(self, bins, subcarriers, opens):
        """Two rounds of pass 1 from the loaded start, with the first-round check against it.

        Where the first round takes the trusted sums by the third row and the second round's
        pass fits worse than the start's, the symbol's factor is solved from the start's own
        P and Q instead.
        """
        measured = self.measure(bins, subcarriers)
        if self.unmeasured:
            loaded, _ = self.round_solve(measured, opens, True)
            measured = self.measure(bins, subcarriers)
            loaded, _ = self.round_solve(measured, opens, False)
            return measured, loaded
        start = (self.u, self.gain, self.shift)
        start_fit = fit_code(measured["sums"], measured["error"])
        loaded, first_trusted = self.round_solve(measured, opens, True)
        second = self.measure(bins, subcarriers)
        if first_trusted and fit_code(second["sums"], second["error"]) > start_fit:
            loaded = self.solve_into_factor(measured["sums"], start, True, opens, kept=start)
            self.solves.append({"loaded": loaded, "gain": self.gain, "shift": self.shift})
        else:
            loaded, _ = self.round_solve(second, opens, False)
        return second, loaded

    def symbol(self, bins, subcarriers, opens, saturated):
        if opens:
            self.slot_unit_equalizer = not self.equalizer_valid
            self.slot_saturated = False
        self.slot_saturated |= saturated

        # pass 1 once, twice from the best searched start for a narrow symbol, or twice from
        # the factor before for a middle one
        self.solves = []
        self.search_trace = None
        kind = self.rounds(subcarriers, opens)
        if kind == "narrow":
            measured, loaded = self.search(bins, subcarriers, opens)
        elif kind == "middle":
            self.roll_means(opens)
            measured, loaded = self.two_rounds(bins, subcarriers, opens)
        else:
            self.roll_means(opens)
            measured = self.measure(bins, subcarriers)
            loaded, _ = self.round_solve(measured, opens, False)
        decisions, equalized = measured["decisions"], measured["equalized"]
        self.current_mean.add(self.u, self.gain, self.shift)

        # pass 2
        slicing = self.decision_factor
        accumulating = self.factor(self.slot_gain[0])
        steps = []
        equalized_2 = []
        for j, sc in enumerate(subcarriers):
            if not self.counted(sc):
                if opens:
                    self.sums[j] = Sums()
                continue
            y = bins[sc.bin]
            z_slice = apply(y, slicing, self.decision_shift)
            z_equalized = apply(z_slice, self.equalizer(j), EQUALIZER_SHIFT)
            x = decide(z_equalized, sc)
            z = apply(y, accumulating, self.slot_gain[1])
            old = Sums() if opens else self.sums[j]
            zx_re, over_re = saturating_add(old.zx_re, (z[0] * x[0] + z[1] * x[1]) >> 2,
                                            -(1 << 31), (1 << 31) - 1)
            zx_im, over_im = saturating_add(old.zx_im, (z[1] * x[0] - z[0] * x[1]) >> 2,
                                            -(1 << 31), (1 << 31) - 1)
            zz, over_zz = saturating_add(old.zz, (z[0] * z[0] + z[1] * z[1]) >> 4,
                                         0, (1 << 31) - 1)
            xx, over_xx = saturating_add(old.xx, x[0] * x[0] + x[1] * x[1],
                                         0, (1 << 32) - 1)
            overrange = old.overrange or over_re or over_im or over_zz or over_xx
            self.sums[j] = Sums(zx_re, zx_im, zz, xx, overrange)
            steps.append((j, z, x))
            equalized_2.append((j, z_equalized))
        self.trace.append({"loaded": loaded, "solves": self.solves, "u": self.u, "gain": self.gain,
                           "shift": self.shift, "slot_gain": self.slot_gain,
                           "decision_factor": self.decision_factor,
                           "decision_shift": self.decision_shift, "search": self.search_trace,
                           "pass1": decisions, "pass2": steps,
                           "equalized": (equalized, equalized_2)})


# reduction

def ratio16(numerator, denominator, exponent=0):
    """Code of numerator 2^exponent / denominator."""
    if numerator == 0:
        return 0x0000
    if denominator == 0:
        return TOP_CODE
    n_bits = numerator.bit_length()
    d_bits = denominator.bit_length()
    q = (top16(numerator) << 16) // top16(denominator)
    if q >= 1 << 16:
        m11 = q >> 6
        x = n_bits - d_bits + exponent
    else:
        m11 = q >> 5
        x = n_bits - d_bits + exponent - 1
    e = x + 48
    if e <= 0:
        return 0x0000
    if e >= 63:
        return TOP_CODE
    return (e << 10) + m11 - 1024


def code_value(code):
    """Exact value of an EVM code as a Fraction (None for the marks)."""
    if code == 0:
        return Fraction(0)
    if code >= 0xFC00:
        return None
    e = code >> 10
    m = code & 0x3FF
    return Fraction(1024 + m) * Fraction(2) ** (e - 58)


def code_percent(code):
    value = code_value(code)
    if value is None:
        return None
    return 100 * math.sqrt(value)


def weighted_term(xx, code):
    if code == 0:
        return 0
    e = code >> 10
    product = xx * (1024 + (code & 0x3FF))
    return product << (e - 34) if e >= 34 else product >> (34 - e)


def normalized(re, im, bits=15):
    k = max(abs(re), abs(im)).bit_length() - bits
    if k >= 0:
        return re >> k, im >> k, k
    return re << -k, im << -k, k


def computes_equalizer(entry):
    return (entry.xx >= EQUALIZER_MIN_XX and not entry.overrange
            and (entry.zx_re != 0 or entry.zx_im != 0))


def equalizer(entry):
    """Q4.12 inverse of the coefficient 4 Szx / Sxx, for sums that pass computes_equalizer."""
    power = entry.zx_re ** 2 + entry.zx_im ** 2
    z_re, z_im, k = normalized(entry.zx_re, entry.zx_im)
    r = ((top16(entry.xx) << 16) // top16(power)) >> 5
    t = k + entry.xx.bit_length() - power.bit_length() - 1
    return sat(scale(z_re * r, t), 16), sat(scale(-z_im * r, t), 16)


def mean_coefficient(total_zx_re, total_zx_im, total_xx):
    """Q4.12 mean coefficient 4 Tzx / Txx."""
    if total_xx == 0:
        return UNIT_EQUALIZER
    z_re, z_im, k = normalized(total_zx_re, total_zx_im)
    r = ((1 << 31) // top16(total_xx)) >> 5
    t = k + 4 - total_xx.bit_length()
    return sat(scale(z_re * r, t), 16), sat(scale(z_im * r, t), 16)


def slot_equalizers(sums, previous, valid):
    """E(j) of every subcarrier and the window's Cm at the end of a slot."""
    equalizers = []
    sparse = []
    total_zx_re = total_zx_im = total_xx = 0
    for entry, old in zip(sums, previous):
        if computes_equalizer(entry):
            new = equalizer(entry)
            if valid and entry.xx < EQUALIZER_BLEND_XX:
                new = ((new[0] + old[0] + 1) >> 1, (new[1] + old[1] + 1) >> 1)
            equalizers.append(new)
            sparse.append(entry.xx < EQUALIZER_PAIR_XX)
            total_zx_re += entry.zx_re
            total_zx_im += entry.zx_im
            total_xx += entry.xx
        else:
            equalizers.append(old if valid else UNIT_EQUALIZER)
            sparse.append(False)
    # training slot: four subcarriers of two pair words whose equalizers all come from one
    # reference point take their mean
    if not valid:
        for base in range(0, len(equalizers) - 3, 4):
            if all(sparse[base:base + 4]):
                group = equalizers[base:base + 4]
                mean = ((sum(e[0] for e in group) + 2) >> 2, (sum(e[1] for e in group) + 2) >> 2)
                equalizers[base:base + 4] = [mean] * 4
    assert total_xx < 1 << 41
    assert -(1 << 40) <= total_zx_re < 1 << 40 and -(1 << 40) <= total_zx_im < 1 << 40
    return equalizers, mean_coefficient(total_zx_re, total_zx_im, total_xx)


@dataclass
class WindowResult:
    codes: list
    slot_code: int
    overrange: bool
    raw_d: list
    equalizers: list
    mean_coefficient: tuple


def reduce_window(sums, previous=None, valid=False):
    codes = []
    raw_d = []
    if previous is None:
        previous = [UNIT_EQUALIZER] * len(sums)
    equalizers, mean = slot_equalizers(sums, previous, valid)
    total_e = 0
    total_s = 0
    overrange = False
    for entry in sums:
        if entry.xx == 0:
            codes.append(UNUSED_CODE)
            raw_d.append(None)
            continue
        if entry.overrange:
            codes.append(OVERRANGE_CODE)
            raw_d.append(None)
            overrange = True
            continue
        power = entry.zx_re ** 2 + entry.zx_im ** 2
        d = entry.xx * entry.zz - power
        raw_d.append(d)
        code = ratio16(max(d, 0), power)
        codes.append(code)
        total_e = min(total_e + weighted_term(entry.xx, code), (1 << 64) - 1)
        total_s += entry.xx
    slot_code = UNUSED_CODE if total_s == 0 else ratio16(total_e, total_s << 24)
    return WindowResult(codes, slot_code, overrange, raw_d, equalizers, mean)


@dataclass
class Record:
    number: int
    symbols: int
    window_a: WindowResult
    window_b: WindowResult
    saturated_a: bool
    saturated_b: bool
    unit_equalizer: bool
    words: list = field(default_factory=list)

    @property
    def worse_b(self):
        return self.window_b.slot_code > self.window_a.slot_code

    @property
    def summary1(self):
        return (int(self.worse_b) | int(self.saturated_a) << 1 | int(self.saturated_b) << 2
                | int(self.window_a.overrange or self.window_b.overrange) << 6
                | int(self.unit_equalizer) << 7 | self.symbols << 8)


def build_record(number, symbols, window_a, window_b, saturated_a, saturated_b,
                 unit_equalizer):
    record = Record(number, symbols, window_a, window_b, saturated_a, saturated_b,
                    unit_equalizer)
    count = len(window_a.codes)
    words = [RECORD_MARK << 24 | (number & 0xFF) << 16 | count]
    for code_a, code_b in zip(window_a.codes, window_b.codes):
        words.append(code_b << 16 | code_a)
    words.append(window_b.slot_code << 16 | window_a.slot_code)
    words.append(record.summary1)
    record.words = words
    return record


# engine

def split_descriptors(stream):
    """Cut a stream of (last, word) pairs into descriptors."""
    descriptors = []
    current = []
    for last, word in stream:
        current.append(word)
        if last:
            descriptors.append(current)
            current = []
    return descriptors


class Engine:
    def __init__(self, config, width=WORD_WIDTH, table=None):
        self.config = config
        self.width = width
        self.table = table if table is not None else twiddle_table()
        self.backends = (WindowBackend(config), WindowBackend(config))

    def pair(self, samples, descriptors):
        """Return (start, long, descriptor words) for every symbol the engine processes."""
        pending = list(descriptors)
        while pending:
            header = pending[0][0] if pending[0] else 0
            if header >> 4 & 1:
                break
            pending.pop(0)

        paired = []
        synced = False
        for index, (tag, _) in enumerate(samples):
            if not tag & 1:
                continue
            long = bool(tag & 2)
            if not synced:
                if not (long and pending):
                    continue
                synced = True
            if not pending:
                break
            paired.append((index, long, pending.pop(0)))
        return paired

    def window_samples(self, samples, start, long, late):
        cp, offset = self.config.window(long, late)
        d = cp - offset
        base = start + offset
        if base + FFT_SIZE > len(samples):
            return None
        return [unpack_sample(samples[base + (n + d) % FFT_SIZE][1]) for n in range(FFT_SIZE)]

    def run(self, samples, descriptor_stream):
        """One enable: samples is a list of (tag, data), descriptor_stream of (last, word)."""
        config = self.config
        backends = self.backends
        for backend in backends:
            backend.enable()
        self.symbols = []
        records = []
        previous_last = True
        count = 0

        for start, long, words in self.pair(samples, split_descriptors(descriptor_stream)):
            windows = [self.window_samples(samples, start, long, late) for late in (False, True)]
            if None in windows:
                break
            descriptor = Descriptor.parse(words, config.rb_count)
            subcarriers = subcarrier_map(config, descriptor)
            opens = descriptor.first or previous_last
            count = 1 if opens else min(count + 1, 15)

            outputs = []
            for backend, window in zip(backends, windows):
                bins, saturated = fft(window, self.table, self.width)
                backend.symbol(bins, subcarriers, opens, saturated)
                outputs.append((bins, saturated))
            self.symbols.append({"start": start, "long": long, "descriptor": descriptor,
                                 "subcarriers": subcarriers, "outputs": outputs,
                                 "opens": opens})

            if descriptor.last:
                results = [reduce_window(backend.sums, backend.equalizers,
                                         backend.equalizer_valid) for backend in backends]

                # the back-ends' flags are equal by construction, and bit 7 takes their OR
                records.append(build_record(len(records), count, results[0], results[1],
                                            backends[0].slot_saturated,
                                            backends[1].slot_saturated,
                                            any(backend.slot_unit_equalizer
                                                for backend in backends)))
                for backend, result in zip(backends, results):
                    backend.release(result.equalizers, result.mean_coefficient)
            previous_last = descriptor.last
        return records


def expected_stream(records):
    stream = []
    for record in records:
        for index, word in enumerate(record.words):
            stream.append((index == len(record.words) - 1, word))
    return stream


if __name__ == "__main__":
    print_start_table()
