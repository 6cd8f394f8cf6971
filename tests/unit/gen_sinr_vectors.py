#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_sinr_vectors.py
# SINR unit test vectors from the reference model
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cqi_model as model  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "unit_sinr")
OUT_FILE = os.path.join(OUT_DIR, "sinr_vectors.hex")

RECORD_BITS = 344
TYPE_TH = 0x1
TYPE_SETUP = 0x2
TYPE_END = 0xF

# All (rank, codeword 1 layers) pairs, then two repeats with other orders
SPLITS = [(1, 1), (2, 1), (2, 2), (3, 1), (3, 2), (3, 3),
          (4, 1), (4, 2), (4, 3), (4, 4), (4, 2), (3, 1)]


# ============================================================================
# Records
# ============================================================================

def pack16(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def th_record(lower, recips, tag, expected, near=None):
    word = 0
    for k, value in enumerate(expected):
        word |= (value & 0x3FFF) << (14 * k)
    word |= pack16([re for re, im in lower]) << 56
    word |= pack16([im for re, im in lower]) << 152
    word |= pack16([(e & 31) << 11 | (m & 0x7FF) for e, m in recips]) << 248
    word |= (tag & 0x7FF) << 312
    if near is not None:
        word |= (near & 0x3FFF) << 323
        word |= 1 << 337
    word |= TYPE_TH << 340
    return word


def setup_record(hypotheses, sigma2, stall):
    word = 0
    for h, hyp in enumerate(hypotheses):
        word |= (hyp.word() & 0xFFFF) << (16 * h)
    word |= (sigma2 & 0xFFFFFF) << 192
    word |= int(stall) << 216
    word |= TYPE_SETUP << 340
    return word


# ============================================================================
# Cases
# ============================================================================

def random_channel(rng, scale):
    channel = [[None] * 4 for _ in range(4)]
    for row in range(4):
        for col in range(4):
            re = max(-2048, min(2047, int(round(rng.gauss(0.0, scale)))))
            im = max(-2048, min(2047, int(round(rng.gauss(0.0, scale)))))
            channel[row][col] = (re, im)
    return channel


def random_hypotheses(rng):
    hypotheses = []
    for rank, n1 in SPLITS:
        perm = list(range(4))
        rng.shuffle(perm)
        hypotheses.append(model.Hypothesis(rank=rank, n1=n1, perm=perm))
    return hypotheses


def random_tag(rng, hyp):
    return (rng.getrandbits(1) << 10) | (rng.randrange(19) << 5) | (hyp << 1)


class Writer:
    def __init__(self):
        self.records = []
        self.count = 0
        self.skipped = 0

    def setup(self, hypotheses, sigma2, stall=False):
        self.hypotheses = hypotheses
        self.sigma2 = sigma2
        self.records.append(setup_record(hypotheses, sigma2, stall))

    def factors(self, lower, recips, h, tag, near=None):
        try:
            expected = model.layer_t(lower, recips, self.hypotheses[h], self.sigma2)
        except ValueError:
            self.skipped += 1
            return None
        self.records.append(th_record(lower, recips, tag, expected, near))
        self.count += 1
        return expected

    def channel(self, channel, h, tag):
        hyp = self.hypotheses[h]
        diag, off, shift = model.gram(channel, hyp, self.sigma2)
        lower, recips = model.ldl(diag, off, shift)
        return self.factors(lower, recips, h, tag)


def channel_group(writer, rng, sigma2, count, stall=False):
    writer.setup(random_hypotheses(rng), sigma2, stall)
    for _ in range(count):
        h = rng.randrange(12)
        scale = rng.choice([30.0, 150.0, 400.0, 900.0, 1400.0])
        tag = random_tag(rng, h) & ~1
        writer.channel(random_channel(rng, scale), h, tag)


def raw_group(writer, rng, sigma2, count, extreme):
    writer.setup(random_hypotheses(rng), sigma2)
    for _ in range(count):
        h = rng.randrange(12)
        lower = []
        for _ in range(6):
            if extreme:
                re = rng.choice([-32768, 32767, -32767, 0, rng.randrange(-32768, 32768)])
                im = rng.choice([-32768, 32767, -32767, 0, rng.randrange(-32768, 32768)])
            else:
                re = rng.randrange(-32768, 32768) >> rng.randrange(16)
                im = rng.randrange(-32768, 32768) >> rng.randrange(16)
            lower.append((re, im))
        recips = []
        for _ in range(4):
            mant = rng.choice([0, 1, 512, 1024, 2047, rng.randrange(2048), rng.randrange(512, 1025)])
            recips.append((rng.randrange(32), mant))
        writer.factors(lower, recips, h, random_tag(rng, h) & ~1)


def review_case(writer):
    # Rank 2: h2 = (0.5, 0.5, 0, 0) on codeword 2 at factor position 0,
    # h1 = (0.5, 0, 0, 0) on codeword 1 at position 1
    sigma2 = int(round(0.025 * (1 << 22)))
    hypotheses = [model.Hypothesis(rank=2, n1=1, perm=(1, 0, 2, 3))] * 12
    writer.setup(hypotheses, sigma2)
    channel = [[(0, 0)] * 4 for _ in range(4)]
    channel[0][0] = (1024, 0)
    channel[0][1] = (1024, 0)
    channel[1][1] = (1024, 0)
    target = int(round(math.log2(21.0) * 1024))
    diag, off, shift = model.gram(channel, hypotheses[0], sigma2)
    lower, recips = model.ldl(diag, off, shift)
    expected = writer.factors(lower, recips, 0, 0, near=target)
    print("review case: t = %s, codeword 2 target %d" % (expected, target))
    assert abs(expected[0] - target) <= 100


def main():
    rng = random.Random(20240611)
    writer = Writer()

    review_case(writer)
    channel_group(writer, rng, 0x1000, 600)
    channel_group(writer, rng, 0x1000, 200, stall=True)
    channel_group(writer, rng, 1, 100)
    channel_group(writer, rng, (1 << 24) - 1, 100)
    channel_group(writer, rng, 0, 40)
    channel_group(writer, rng, 0x20, 100)
    raw_group(writer, rng, 0x1000, 200, extreme=True)
    raw_group(writer, rng, 0x3FFFF, 200, extreme=False)
    raw_group(writer, rng, (1 << 24) - 1, 100, extreme=True)

    # Void TH only carry their tag
    writer.setup(random_hypotheses(rng), 0x1000)
    for _ in range(20):
        h = rng.randrange(12)
        writer.channel(random_channel(rng, 400.0), h, random_tag(rng, h) | 1)

    writer.records.append(TYPE_END << 340)
    os.makedirs(OUT_DIR, exist_ok=True)
    with open(OUT_FILE, "w") as handle:
        handle.write("// Generated by tests/unit/gen_sinr_vectors.py from model/cqi_model.py, do not edit\n")
        for record in writer.records:
            handle.write("%086x\n" % record)
    print("%d TH records, %d inputs skipped (model raised ValueError)" % (writer.count, writer.skipped))


if __name__ == "__main__":
    main()
