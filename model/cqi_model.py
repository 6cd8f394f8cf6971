# ----------------------------------------------------------------------------
# cqi_model.py
# Bit-exact reference model of the CQI engine
# ----------------------------------------------------------------------------

import math

MAX_HYP = 12
MAX_SUBBANDS = 19
MI_FRAC_BITS = 12
T_FRAC_BITS = 10

MOD_BITS = (2, 4, 6, 8)
MOD_NAMES = ("QPSK", "16QAM", "64QAM", "256QAM")

# CQI 1..15 spectral efficiencies, used as default MI thresholds per layer and tone
CQI_EFFICIENCY = (0.1523, 0.2344, 0.3770, 0.6016, 0.8770, 1.1758, 1.4766, 1.9141,
                  2.4063, 2.7305, 3.3223, 3.9023, 4.5234, 5.1152, 5.5547)


# ============================================================================
# Integer helpers
# ============================================================================

def bitlen(value):
    return int(value).bit_length()


def rhe(value, shift):
    """Round value * 2^-shift to nearest, ties to even. shift <= 0 is an exact left shift."""
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def flt18(value):
    """Unsigned value as an 18-bit mantissa and a right shift: value ~ m * 2^x."""
    if value <= 0:
        return 0, 0
    shift = max(0, bitlen(value) - 18)
    mantissa = rhe(value, shift)
    if mantissa == (1 << 18):
        mantissa >>= 1
        shift += 1
    return mantissa, shift


# ============================================================================
# Tables
# ============================================================================

SEED = tuple(int(round(4096.0 / (1.0 + (index + 0.5) / 64.0))) for index in range(64))


def mi_curve(mod, t):
    """Modulation-limited MI in bits a symbol against t = log2(1 + SINR).

    A smooth minimum of the Gaussian-input capacity t and the modulation's bits,
    clamped to [0, bits]."""
    bits = MOD_BITS[mod]
    kappa = 2.0
    value = -math.log2(2.0 ** (-kappa * t) + 2.0 ** (-kappa * bits)) / kappa
    return min(float(bits), max(0.0, value))


def _mi_tables():
    base = []
    slope = []
    for mod in range(4):
        points = [int(round(mi_curve(mod, s / 2.0) * (1 << MI_FRAC_BITS))) for s in range(33)]
        base.append(tuple(points[0:32]))
        slope.append(tuple(points[s + 1] - points[s] for s in range(32)))
    return tuple(base), tuple(slope)


MI_BASE, MI_SLOPE = _mi_tables()

DEFAULT_THRESH = tuple(int(round(eff * (1 << MI_FRAC_BITS))) for eff in CQI_EFFICIENCY)


# ============================================================================
# Setup
# ============================================================================

class Hypothesis:
    def __init__(self, rank=4, n1=2, perm=(0, 1, 2, 3), mod1=2, mod2=2):
        self.rank = rank
        self.n1 = n1
        self.perm = tuple(perm)
        self.mod1 = mod1
        self.mod2 = mod2

    @property
    def n2(self):
        return self.rank - self.n1

    def word(self):
        perm_field = 0
        for position in range(4):
            perm_field |= (self.perm[position] & 3) << (2 * position)
        return ((self.rank - 1) | ((self.n1 - 1) & 3) << 2 | perm_field << 4
                | (self.mod1 & 3) << 12 | (self.mod2 & 3) << 14)

    @staticmethod
    def from_word(word):
        perm = tuple((word >> (4 + 2 * position)) & 3 for position in range(4))
        return Hypothesis(rank=(word & 3) + 1, n1=((word >> 2) & 3) + 1, perm=perm,
                          mod1=(word >> 12) & 3, mod2=(word >> 14) & 3)


class PassSetup:
    def __init__(self, num_tones=273, num_hyp=12, sb_size=15, sigma2=0x1000,
                 thresholds=DEFAULT_THRESH, hypotheses=None):
        self.num_tones = num_tones
        self.num_hyp = num_hyp
        self.sb_size = sb_size
        self.sigma2 = sigma2
        self.thresholds = tuple(thresholds)
        if hypotheses is None:
            hypotheses = [Hypothesis() for _ in range(MAX_HYP)]
        self.hypotheses = list(hypotheses) + [Hypothesis() for _ in range(MAX_HYP - len(hypotheses))]

    @property
    def num_subbands(self):
        return (self.num_tones + self.sb_size - 1) // self.sb_size

    @property
    def num_th(self):
        return self.num_tones * self.num_hyp

    def valid(self):
        if self.num_tones < 1 or not 1 <= self.num_hyp <= MAX_HYP or self.sb_size < 1:
            return False
        if self.sigma2 == 0:
            return False
        if MAX_SUBBANDS * self.sb_size < self.num_tones:
            return False
        return all(self.hypotheses[h].n1 <= self.hypotheses[h].rank for h in range(self.num_hyp))

    def tones_in_subband(self, subband):
        first = subband * self.sb_size
        return max(0, min(self.sb_size, self.num_tones - first))


# ============================================================================
# Channel words
# ============================================================================

def pack_channel(channel):
    """channel[row][col] = (re, im), 12-bit integers. Returns the 384-bit word."""
    word = 0
    for entry in range(16):
        re, im = channel[entry // 4][entry % 4]
        word |= ((re & 0xFFF) | (im & 0xFFF) << 12) << (24 * entry)
    return word


def unpack_channel(word):
    channel = [[None] * 4 for _ in range(4)]
    for entry in range(16):
        field = (word >> (24 * entry)) & 0xFFFFFF
        re = field & 0xFFF
        im = (field >> 12) & 0xFFF
        re -= (re & 0x800) << 1
        im -= (im & 0x800) << 1
        channel[entry // 4][entry % 4] = (re, im)
    return channel


# ============================================================================
# Gram former
# ============================================================================

OFF_ORDER = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))


def gram(channel, hyp, sigma2):
    """Scaled Gram matrix in factor order: (diag[4], off[6] as (re, im), shift)."""
    rank = hyp.rank
    full_diag = []
    for position in range(rank):
        column = hyp.perm[position]
        power = sum(channel[row][column][0] ** 2 + channel[row][column][1] ** 2 for row in range(4))
        full_diag.append(power + sigma2)
    full_off = []
    for (i, k) in OFF_ORDER:
        if i >= rank:
            full_off.append((0, 0))
            continue
        col_i = hyp.perm[i]
        col_k = hyp.perm[k]
        re = 0
        im = 0
        for row in range(4):
            a_re, a_im = channel[row][col_i]
            b_re, b_im = channel[row][col_k]
            # conj(a) * b
            re += a_re * b_re + a_im * b_im
            im += a_re * b_im - a_im * b_re
        full_off.append((re, im))

    shift = max(0, bitlen(max(full_diag)) - 17)
    diag = [usat(rhe(value, shift), 17) for value in full_diag] + [1 << 16] * (4 - rank)
    off = [(sat(rhe(re, shift), 18), sat(rhe(im, shift), 18)) for (re, im) in full_off]
    return diag, off, shift


# ============================================================================
# Reciprocal and factor unit
# ============================================================================

def reciprocal(pivot):
    """Pivot reciprocal: (e, y1) with 1/pivot ~ y1 * 2^-(10 + e)."""
    pivot = max(pivot, 1)
    exponent = bitlen(pivot) - 1
    normal = pivot << (16 - exponent)
    index = (normal >> 10) & 63
    seed = SEED[index]
    product = rhe(normal * seed, 12)
    correction = (1 << 17) - product
    result = rhe(seed * correction, 18)
    result = max(0, min(1024, result))
    return exponent, result


def ldl(diag, off, shift):
    """Square-root-free LDL of the scaled Gram matrix.

    Returns L[6] as (re, im) Q4.11 and r[4] as (exponent, mantissa)."""
    a_diag = list(diag)
    a_off = {pair: value for pair, value in zip(OFF_ORDER, off)}
    lower = {}
    recips = []
    for k in range(4):
        exponent, mantissa = reciprocal(a_diag[k])
        recips.append((exponent + shift, mantissa))
        column = {i: a_off[(i, k)] for i in range(k + 1, 4)}

        for i in range(k + 1, 4):
            re, im = column[i]
            lower[(i, k)] = (sat(rhe(re * mantissa, exponent - 1), 16),
                             sat(rhe(im * mantissa, exponent - 1), 16))

        for i in range(k + 1, 4):
            re, im = column[i]
            square_m, square_x = flt18(re * re + im * im)
            a_diag[i] = sat(a_diag[i] - rhe(square_m * mantissa, 10 + exponent - square_x), 18)

        for i in range(k + 1, 4):
            for j in range(k + 1, i):
                l_re, l_im = lower[(i, k)]
                a_re, a_im = column[j]
                update_re = rhe(l_re * a_re + l_im * a_im, 11)
                update_im = rhe(l_im * a_re - l_re * a_im, 11)
                old_re, old_im = a_off[(i, j)]
                a_off[(i, j)] = (sat(old_re - update_re, 18), sat(old_im - update_im, 18))

    return [lower[pair] for pair in OFF_ORDER], recips


# ============================================================================
# SINR unit
# ============================================================================

def block_inverse(lower, first, last):
    """Strictly lower part of the inverse of the unit-lower block [first, last)."""
    inverse = {}
    for k in range(first, last):
        for j in range(k + 1, last):
            l_re, l_im = lower[(j, k)]
            acc_re = -(l_re << 11)
            acc_im = -(l_im << 11)
            for m in range(k + 1, j):
                a_re, a_im = lower[(j, m)]
                b_re, b_im = inverse[(m, k)]
                acc_re -= a_re * b_re - a_im * b_im
                acc_im -= a_re * b_im + a_im * b_re
            inverse[(j, k)] = (sat(rhe(acc_re, 11), 18), sat(rhe(acc_im, 11), 18))
    return inverse


def log2_q10(mantissa, exponent):
    """Mitchell's log2 of mantissa * 2^exponent in Q.10 (mantissa > 0)."""
    top = bitlen(mantissa) - 1
    normal = mantissa << (17 - top)
    fraction = (normal - (1 << 17)) >> 7
    return (top + exponent) * 1024 + fraction


def layer_t(lower_list, recips, hyp, sigma2):
    """t = log2(1 + SINR) in Q4.10 for each factor position (0 for padding)."""
    lower = {pair: value for pair, value in zip(OFF_ORDER, lower_list)}
    results = [0, 0, 0, 0]
    blocks = [(0, hyp.n2), (hyp.n2, hyp.rank)]
    for first, last in blocks:
        if last <= first:
            continue
        inverse = block_inverse(lower, first, last)
        for k in range(first, last):
            terms = []
            for j in range(k, last):
                if j == k:
                    square = 1 << 22
                else:
                    re, im = inverse[(j, k)]
                    square = re * re + im * im
                square_m, square_x = flt18(square)
                r_exp, r_mant = recips[j]
                terms.append((square_m * r_mant, square_x - 32 - r_exp))
            top = max((term_exp for mant, term_exp in terms if mant != 0), default=0)
            total = sum(rhe(mant, top - term_exp) for mant, term_exp in terms if mant != 0)
            if sigma2 == 0 or total == 0:
                results[k] = (1 << 14) - 1
                continue
            sig_m, sig_x = flt18(sigma2)
            sum_m, sum_x = flt18(total)
            prod_m, prod_x = flt18(sig_m * sum_m)
            log_p = log2_q10(prod_m, prod_x + sig_x + sum_x + top)
            results[k] = max(0, min((1 << 14) - 1, -log_p))
    return results


# ============================================================================
# MI mapper and quantizer
# ============================================================================

def mutual_information(t_value, mod):
    segment = t_value >> 9
    fraction = t_value & 511
    return MI_BASE[mod][segment] + rhe(MI_SLOPE[mod][segment] * fraction, 9)


def codeword_mi(t_values, hyp):
    """(codeword 1 MI sum, codeword 2 MI sum) for one TH."""
    cw1 = 0
    cw2 = 0
    for position in range(hyp.rank):
        if position < hyp.n2:
            cw2 += mutual_information(t_values[position], hyp.mod2)
        else:
            cw1 += mutual_information(t_values[position], hyp.mod1)
    return cw1, cw2


def quantize(total, count, thresholds):
    """CQI 0..15 by a four-step binary search over T[1..15]."""
    cqi = 0
    for step in (8, 4, 2, 1):
        candidate = cqi + step
        if total >= thresholds[candidate - 1] * count:
            cqi = candidate
    return cqi


def subband_code(difference):
    if difference >= 2:
        return 2
    if difference < 0:
        return 3
    return difference


def spatial_code(difference):
    if difference >= 3:
        return 3
    if difference <= -4:
        return 4
    if difference < 0:
        return 8 + difference
    return difference


# ============================================================================
# Whole pass
# ============================================================================

def th_result(word, hyp, sigma2):
    """Per-TH intermediate values, for unit tests and debugging."""
    channel = unpack_channel(word)
    diag, off, shift = gram(channel, hyp, sigma2)
    lower, recips = ldl(diag, off, shift)
    t_values = layer_t(lower, recips, hyp, sigma2)
    cw1, cw2 = codeword_mi(t_values, hyp)
    return {"diag": diag, "off": off, "shift": shift, "lower": lower, "recips": recips,
            "t": t_values, "mi": (cw1, cw2)}


def run_pass(setup, words, void=frozenset(), sequence=0):
    """Report words of one pass.

    words[n] is the 384-bit channel of TH n = tone * num_hyp + hyp; TH in `void`
    were dropped at the ingress and contribute nothing."""
    mask32 = (1 << 32) - 1
    subband_sums = {}
    wideband = [[0, 0] for _ in range(MAX_HYP)]
    for tone in range(setup.num_tones):
        subband = tone // setup.sb_size
        for h in range(setup.num_hyp):
            index = tone * setup.num_hyp + h
            if index in void:
                continue
            hyp = setup.hypotheses[h]
            cw1, cw2 = th_result(words[index], hyp, setup.sigma2)["mi"]
            entry = subband_sums.setdefault((h, subband), [0, 0])
            entry[0] = min(mask32, entry[0] + cw1)
            entry[1] = min(mask32, entry[1] + cw2)
            wideband[h][0] = min(mask32, wideband[h][0] + cw1)
            wideband[h][1] = min(mask32, wideband[h][1] + cw2)

    num_sb = setup.num_subbands
    dropped = len([n for n in void if n < setup.num_th])
    report = [(0xC << 28) | (setup.num_hyp << 24) | (num_sb << 16) | ((sequence & 0xFF) << 8)
              | min(255, dropped)]
    thresholds = setup.thresholds
    for h in range(setup.num_hyp):
        hyp = setup.hypotheses[h]
        two = hyp.n2 > 0
        cqi1 = quantize(wideband[h][0], setup.num_tones * hyp.n1, thresholds)
        cqi2 = quantize(wideband[h][1], setup.num_tones * hyp.n2, thresholds) if two else 0
        spatial = spatial_code(cqi1 - cqi2) if two else 0
        report.append(cqi1 | cqi2 << 4 | spatial << 8 | int(two) << 11 | h << 12
                      | (hyp.rank - 1) << 16 | (hyp.n1 - 1) << 18)
        vector = 0
        for subband in range(num_sb):
            tones = setup.tones_in_subband(subband)
            sums = subband_sums.get((h, subband), [0, 0])
            sb1 = quantize(sums[0], tones * hyp.n1, thresholds)
            vector |= subband_code(sb1 - cqi1) << (2 * subband)
            if two:
                sb2 = quantize(sums[1], tones * hyp.n2, thresholds)
                vector |= subband_code(sb2 - cqi2) << (38 + 2 * subband)
        report.append(vector & mask32)
        report.append((vector >> 32) & mask32)
        report.append((vector >> 64) & 0xFFF)
    return report
