# ----------------------------------------------------------------------------
# test_model.py
# Reference model against floating-point MMSE SINR
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import cqi_model as model  # noqa: E402

# Mitchell's log2(1 + f) ~ f is low by at most this much, so t is high by at most this much
MITCHELL_BOUND = 0.08607

# Allowance for the 18-bit Gram, the Q1.10 reciprocal and the Q4.10 result
FIXED_POINT_SLACK = 0.01

# Above this condition number the 16-bit L saturates and the bound no longer holds
CONDITION_LIMIT = 100.0

FINDING_SIGMA2 = 104858                     # 0.025 * 2^22


# ============================================================================
# Floating-point reference
# ============================================================================

def inverse(matrix):
    size = len(matrix)
    work = [list(row) + [complex(int(i == j)) for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [value / scale for value in work[col]]
        for row in range(size):
            if row != col:
                factor = work[row][col]
                work[row] = [a - factor * b for a, b in zip(work[row], work[col])]
    return [row[size:] for row in work]


def gram_float(channel, hyp, sigma2):
    columns = [hyp.perm[k] for k in range(hyp.rank)]
    gram = []
    for i in columns:
        row = []
        for k in columns:
            total = 0j
            for r in range(4):
                total += complex(*channel[r][i]).conjugate() * complex(*channel[r][k])
            row.append(total)
        gram.append(row)
    for k in range(hyp.rank):
        gram[k][k] += sigma2
    return gram


def condition(gram):
    """Ratio of the largest to the smallest eigenvalue, by power iteration on G and G^-1."""
    def largest(matrix):
        vector = [1.0 + 0.1 * i for i in range(len(matrix))]
        value = 0.0
        for _ in range(200):
            product = [sum(matrix[i][j] * vector[j] for j in range(len(matrix))) for i in range(len(matrix))]
            value = math.sqrt(sum(abs(x) ** 2 for x in product))
            vector = [x / value for x in product]
        return value
    return largest(gram) * largest(inverse(gram))


def reference_t(channel, hyp, sigma2):
    """log2(1 + SINR) per factor position: codeword 1 with every layer, codeword 2 alone."""
    gram = gram_float(channel, hyp, sigma2)
    full = inverse(gram)
    result = [None] * 4
    for k in range(hyp.n2, hyp.rank):
        result[k] = -math.log2(sigma2 * full[k][k].real)
    if hyp.n2:
        leading = inverse([row[:hyp.n2] for row in gram[:hyp.n2]])
        for k in range(hyp.n2):
            result[k] = -math.log2(sigma2 * leading[k][k].real)
    return result, condition(gram)


def check_th(channel, hyp, sigma2):
    """Compare the model's t with the reference; returns the positions compared."""
    model_t = model.th_result(model.pack_channel(channel), hyp, sigma2)["t"]
    float_t, cond = reference_t(channel, hyp, sigma2)
    compared = 0
    if cond > CONDITION_LIMIT:
        return compared
    for k in range(hyp.rank):
        if not 0.05 < float_t[k] < 15.9:
            continue
        error = model_t[k] / 1024.0 - float_t[k]
        assert -FIXED_POINT_SLACK <= error <= MITCHELL_BOUND + FIXED_POINT_SLACK, (
            "position %d: model t %.4f, float t %.4f, error %.4f" % (k, model_t[k] / 1024.0, float_t[k], error))
        compared += 1
    return compared


def random_channel(rng, scale):
    return [[(max(-2048, min(2047, round(rng.gauss(0.0, scale)))),
              max(-2048, min(2047, round(rng.gauss(0.0, scale))))) for _ in range(4)] for _ in range(4)]


# ============================================================================
# Tests
# ============================================================================

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_channels(seed):
    rng = random.Random(seed)
    compared = 0
    for _ in range(120):
        scale = math.exp(rng.uniform(math.log(100.0), math.log(900.0)))
        channel = random_channel(rng, scale)
        rank = rng.randint(1, 4)
        perm = [0, 1, 2, 3]
        rng.shuffle(perm)
        hyp = model.Hypothesis(rank=rank, n1=rng.randint(1, rank), perm=perm)
        snr_db = rng.uniform(-3.0, 25.0)
        sigma2 = min((1 << 24) - 1, max(1, int(8.0 * scale * scale * 10.0 ** (-snr_db / 10.0))))
        compared += check_th(channel, hyp, sigma2)
    assert compared > 150


def finding_channel():
    channel = [[(0, 0)] * 4 for _ in range(4)]
    channel[0][0] = (1024, 0)
    channel[0][1] = (1024, 0)
    channel[1][1] = (1024, 0)
    return channel


def test_finding1_codeword2():
    """Rank 2, h1 on codeword 1 (column 0), h2 on codeword 2 (column 1): SINR2 = 0.5 / 0.025."""
    hyp = model.Hypothesis(rank=2, n1=1, perm=(1, 0, 2, 3))
    t_value = model.th_result(model.pack_channel(finding_channel()), hyp, FINDING_SIGMA2)["t"][0] / 1024.0
    target = math.log2(21.0)
    assert target - FIXED_POINT_SLACK <= t_value <= target + MITCHELL_BOUND + FIXED_POINT_SLACK
    assert abs(t_value - math.log2(1.0 + 10.9)) > 0.5


def test_finding1_against_float():
    hyp = model.Hypothesis(rank=2, n1=1, perm=(1, 0, 2, 3))
    assert check_th(finding_channel(), hyp, FINDING_SIGMA2) == 2


def test_reciprocal():
    for pivot in list(range(1, 4096)) + list(range(4096, 1 << 17, 97)):
        exponent, mantissa = model.reciprocal(pivot)
        assert abs(mantissa * pivot / 2.0 ** (10 + exponent) - 1.0) < 2.0 ** -9


def test_setup_sigma2():
    assert model.PassSetup(sigma2=1).valid()
    assert model.PassSetup(sigma2=(1 << 24) - 1).valid()
    assert not model.PassSetup(sigma2=0).valid()
    assert not model.PassSetup(num_tones=1, num_hyp=1, sb_size=1, sigma2=0).valid()
