#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Stimulus and expected reports for the testbench
# ----------------------------------------------------------------------------

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import cqi_model as model  # noqa: E402

CASE_DIR = os.path.join(HERE, "cases")
LINE_BITS = 160

# Header line fields
HEAD_REGS = 0
HEAD_BEATS = 16
HEAD_REPORT = 32
HEAD_DROPPED = 48
HEAD_FRAME_ERR = 64
HEAD_TAG_ERR = 65
HEAD_VALID = 66
HEAD_NUM_TH = 80

# Register addresses
ADDR_PASS_CFG = 0x04
ADDR_SIGMA2 = 0x05
ADDR_THRESH = 0x08
ADDR_HYP_CFG = 0x10


# ============================================================================
# Register setup
# ============================================================================

def setup_writes(setup, num_hyp_field=None, num_tones_field=None, sb_size_field=None, hyp_words=None):
    """Full list of (address, data) writes for every captured register."""
    num_hyp = setup.num_hyp if num_hyp_field is None else num_hyp_field
    num_tones = setup.num_tones if num_tones_field is None else num_tones_field
    sb_size = setup.sb_size if sb_size_field is None else sb_size_field
    writes = [(ADDR_PASS_CFG, (num_tones & 0x1FF) | (num_hyp & 0xF) << 16 | (sb_size & 0x1F) << 24),
              (ADDR_SIGMA2, setup.sigma2 & 0xFFFFFF)]
    thresholds = list(setup.thresholds) + [0]
    for index in range(8):
        writes.append((ADDR_THRESH + index, thresholds[2 * index] | thresholds[2 * index + 1] << 16))
    for h in range(model.MAX_HYP):
        word = setup.hypotheses[h].word() if hyp_words is None else hyp_words[h]
        writes.append((ADDR_HYP_CFG + h, word))
    return writes


# ============================================================================
# Channels and beats
# ============================================================================

def random_channel(rng, scale):
    channel = [[None] * 4 for _ in range(4)]
    for row in range(4):
        for col in range(4):
            re = int(round(rng.gauss(0.0, scale)))
            im = int(round(rng.gauss(0.0, scale)))
            channel[row][col] = (max(-2048, min(2047, re)), max(-2048, min(2047, im)))
    return channel


def random_words(rng, count, low=40.0, high=900.0):
    """Channel words with a spread of gains, so the reports cover many CQI values."""
    words = []
    for _ in range(count):
        scale = math.exp(rng.uniform(math.log(low), math.log(high)))
        words.append(model.pack_channel(random_channel(rng, scale)))
    return words


def collinear_channel(rng, scale, spread):
    """Four nearly equal columns: small pivots, so L and its inverse saturate."""
    base = [(rng.gauss(0.0, scale), rng.gauss(0.0, scale)) for _ in range(4)]
    channel = [[None] * 4 for _ in range(4)]
    for row in range(4):
        for col in range(4):
            re = int(round(base[row][0] + rng.gauss(0.0, spread)))
            im = int(round(base[row][1] + rng.gauss(0.0, spread)))
            channel[row][col] = (max(-2048, min(2047, re)), max(-2048, min(2047, im)))
    return channel


def corner_channel(rng, index):
    """Full-scale, zero-column, all-zero, tiny and collinear channels in turn."""
    kind = index % 5
    if kind == 0:
        return [[(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)] for _ in range(4)]
    if kind == 1:
        channel = random_channel(rng, 900.0)
        zero = rng.randrange(4)
        for row in range(4):
            channel[row][zero] = (0, 0)
        return channel
    if kind == 2:
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == 3:
        return [[(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)] for _ in range(4)]
    return collinear_channel(rng, 1200.0, 1.0)


def tag(tone, hyp):
    return (tone & 0x1FF) << 4 | (hyp & 0xF)


def frame(word, tone, hyp, length=3, last_at=2, user=None):
    """Beats of one TH: (tlast, tuser, tdata); user overrides the tag on every beat."""
    value = tag(tone, hyp) if user is None else user
    beats = []
    for beat in range(length):
        data = (word >> (128 * (beat % 3))) & ((1 << 128) - 1)
        beats.append((int(beat == last_at), value, data))
    return beats


def clean_beats(setup, words):
    beats = []
    for tone in range(setup.num_tones):
        for hyp in range(setup.num_hyp):
            beats.extend(frame(words[tone * setup.num_hyp + hyp], tone, hyp))
    return beats


# ============================================================================
# Ingress framing rules
# ============================================================================

def ingress(setup, beats, allow_leftover=False):
    """Stored words, void set and error flags of a pass fed with these beats."""
    total = setup.num_th
    expected = 0
    stored = {}
    void = set()
    frame_err = False
    tag_err = False
    position = 0
    while expected < total and position < len(beats):
        end = position
        while end < len(beats) and not beats[end][0]:
            end += 1
        if end == len(beats):
            raise ValueError("beats end inside a frame")
        group = beats[position:end + 1]
        position = end + 1

        user = group[0][1]
        hyp = user & 0xF
        tone = (user >> 4) & 0x1FF
        index = tone * setup.num_hyp + hyp
        tag_ok = (user >> 13) == 0 and hyp < setup.num_hyp and tone < setup.num_tones and index >= expected
        if not tag_ok:
            tag_err = True
            continue
        if index > expected:
            void.update(range(expected, index))
            tag_err = True
            expected = index
        if len(group) != 3:
            frame_err = True
            continue
        stored[index] = group[0][2] | group[1][2] << 128 | group[2][2] << 256
        void.discard(index)
        expected = index + 1
    if expected < total:
        raise ValueError("pass does not complete: %d of %d" % (expected, total))
    if position != len(beats) and not allow_leftover:
        raise ValueError("%d beats left after the pass ends" % (len(beats) - position))
    return stored, void, frame_err, tag_err, position


# ============================================================================
# Case files
# ============================================================================

def line(value):
    return "%040x" % (value & ((1 << LINE_BITS) - 1))


def write_case(name, setup, beats, writes=None, run=True, note="", store_beats=True):
    """One $readmemh file: header, register writes, beats, expected report (sequence 0).
    Without store_beats the file leaves the beats out, and the bench feeds them from another case."""
    if writes is None:
        writes = setup_writes(setup)
    report = []
    dropped = 0
    frame_err = False
    tag_err = False
    valid = setup.valid()
    if valid and run:
        stored, void, frame_err, tag_err, _ = ingress(setup, beats)
        words = [stored.get(index, 0) for index in range(setup.num_th)]
        report = model.run_pass(setup, words, frozenset(void), 0)
        dropped = len(void)
    stored_beats = beats if store_beats else []
    head = (len(writes) << HEAD_REGS | len(stored_beats) << HEAD_BEATS | len(report) << HEAD_REPORT
            | dropped << HEAD_DROPPED | int(frame_err) << HEAD_FRAME_ERR | int(tag_err) << HEAD_TAG_ERR
            | int(valid) << HEAD_VALID | (setup.num_th & 0xFFFF) << HEAD_NUM_TH)
    path = os.path.join(CASE_DIR, name + ".hex")
    with open(path, "w") as out:
        out.write("// Generated by tests/gen_cases.py from model/cqi_model.py; do not edit\n")
        out.write("// %s\n" % (note or name))
        out.write(line(head) + "\n")
        for address, data in writes:
            out.write(line(address << 32 | data) + "\n")
        for tlast, user, data in stored_beats:
            out.write(line(tlast << 144 | user << 128 | data) + "\n")
        for word in report:
            out.write(line(word) + "\n")
    return report


def random_hypothesis(rng):
    rank = rng.randint(1, 4)
    n1 = rng.randint(1, rank)
    perm = [0, 1, 2, 3]
    rng.shuffle(perm)
    return model.Hypothesis(rank=rank, n1=n1, perm=perm, mod1=rng.randint(0, 3), mod2=rng.randint(0, 3))


def random_thresholds(rng):
    values = sorted(rng.randint(200, 30000) for _ in range(15))
    return tuple(values)


# ============================================================================
# Cases
# ============================================================================

def build_all():
    rng = random.Random(20261220)
    os.makedirs(CASE_DIR, exist_ok=True)
    for stale in os.listdir(CASE_DIR):
        if stale.endswith(".hex"):
            os.remove(os.path.join(CASE_DIR, stale))
    reports = {}

    # Register defaults after a control reset
    defaults = model.PassSetup()
    write_case("defaults", defaults, [], run=False, note="register reset values")

    # Full pass at full rate
    hyps = [random_hypothesis(rng) for _ in range(model.MAX_HYP)]
    hyps[0] = model.Hypothesis()
    workload = model.PassSetup(num_tones=273, num_hyp=12, sb_size=15, sigma2=0x1000, hypotheses=hyps)
    words = random_words(rng, workload.num_th)
    reports["workload"] = write_case("workload", workload, clean_beats(workload, words),
                                     note="273 tones, 12 hypotheses, clean stream")

    # General small passes
    mid = model.PassSetup(num_tones=16, num_hyp=4, sb_size=3, sigma2=0x2400,
                          thresholds=random_thresholds(rng),
                          hypotheses=[random_hypothesis(rng) for _ in range(4)])
    mid_words = random_words(rng, mid.num_th)
    reports["mid"] = write_case("mid", mid, clean_beats(mid, mid_words), note="16 tones, 4 hypotheses")

    small = model.PassSetup(num_tones=9, num_hyp=3, sb_size=4, sigma2=0x0C00,
                            hypotheses=[random_hypothesis(rng) for _ in range(3)])
    small_words = random_words(rng, small.num_th)
    reports["small"] = write_case("small", small, clean_beats(small, small_words), note="9 tones, 3 hypotheses")

    # Same stream, every captured register changed
    small_alt = model.PassSetup(num_tones=9, num_hyp=3, sb_size=2, sigma2=0x3100,
                                thresholds=random_thresholds(rng),
                                hypotheses=[random_hypothesis(rng) for _ in range(3)])
    reports["small_alt"] = write_case("small_alt", small_alt, clean_beats(small_alt, small_words),
                                      note="stream of small, other setup")

    # Same setup as small, other thresholds only
    small_thresh = model.PassSetup(num_tones=9, num_hyp=3, sb_size=4, sigma2=0x0C00,
                                   thresholds=random_thresholds(rng), hypotheses=small.hypotheses)
    reports["small_thresh"] = write_case("small_thresh", small_thresh, clean_beats(small_thresh, small_words),
                                         note="small with other thresholds")

    tiny = model.PassSetup(num_tones=2, num_hyp=1, sb_size=1, sigma2=0x0800,
                           hypotheses=[model.Hypothesis(rank=2, n1=1, perm=(2, 0, 1, 3), mod1=1, mod2=3)])
    reports["tiny"] = write_case("tiny", tiny, clean_beats(tiny, random_words(rng, 2)), note="2 tones, 1 hypothesis")

    # Long enough for the ring to fill at full rate
    ring = model.PassSetup(num_tones=40, num_hyp=10, sb_size=3, sigma2=0x1400,
                           thresholds=random_thresholds(rng),
                           hypotheses=[random_hypothesis(rng) for _ in range(10)])
    reports["ring"] = write_case("ring", ring, clean_beats(ring, random_words(rng, ring.num_th)),
                                 note="400 TH, fills the ring")

    # Odd sizes
    one_hyp = model.PassSetup(num_tones=7, num_hyp=1, sb_size=3, sigma2=0x1800,
                              hypotheses=[model.Hypothesis(rank=3, n1=2, perm=(3, 1, 0, 2), mod1=3, mod2=1)])
    reports["one_hyp"] = write_case("one_hyp", one_hyp, clean_beats(one_hyp, random_words(rng, 7)),
                                    note="one hypothesis, 7 tones, subbands of 3")

    odd = model.PassSetup(num_tones=11, num_hyp=5, sb_size=4, sigma2=0x0600,
                          hypotheses=[random_hypothesis(rng) for _ in range(5)])
    reports["odd"] = write_case("odd", odd, clean_beats(odd, random_words(rng, odd.num_th)),
                                note="11 tones, 5 hypotheses, subbands of 4")

    single = model.PassSetup(num_tones=1, num_hyp=1, sb_size=1, sigma2=0x1000,
                             hypotheses=[model.Hypothesis(rank=1, n1=1, perm=(1, 0, 2, 3), mod1=0)])
    reports["single"] = write_case("single", single, clean_beats(single, random_words(rng, 1)),
                                   note="one TH")

    max_sb = model.PassSetup(num_tones=38, num_hyp=1, sb_size=2, sigma2=0x2000,
                             hypotheses=[model.Hypothesis(rank=2, n1=1, perm=(0, 3, 1, 2), mod1=2, mod2=1)])
    reports["max_sb"] = write_case("max_sb", max_sb, clean_beats(max_sb, random_words(rng, 38)),
                                   note="19 subbands")

    wide_sb = model.PassSetup(num_tones=5, num_hyp=2, sb_size=31, sigma2=0x0400,
                              hypotheses=[random_hypothesis(rng) for _ in range(2)])
    reports["wide_sb"] = write_case("wide_sb", wide_sb, clean_beats(wide_sb, random_words(rng, 10)),
                                    note="one subband of 31 tones, 5 used")

    # Ranks and codeword splits, with the finding-1 channel on tone 0
    finding = [[(0, 0)] * 4 for _ in range(4)]
    finding[0][0] = (1024, 0)
    finding[0][1] = (1024, 0)
    finding[1][1] = (1024, 0)
    finding_word = model.pack_channel(finding)
    split_hyps = []
    mod = 0
    for rank in range(1, 5):
        for n1 in range(1, rank + 1):
            perm = [0, 1, 2, 3]
            rng.shuffle(perm)
            split_hyps.append(model.Hypothesis(rank=rank, n1=n1, perm=perm, mod1=mod % 4, mod2=(mod + 1) % 4))
            mod += 1
    split_hyps[1] = model.Hypothesis(rank=2, n1=1, perm=(1, 0, 2, 3), mod1=2, mod2=2)
    split_hyps.append(model.Hypothesis(rank=4, n1=2, perm=(1, 1, 2, 2), mod1=3, mod2=0))
    split_hyps.append(model.Hypothesis(rank=3, n1=3, perm=(3, 2, 1, 0), mod1=1, mod2=3))
    ranks = model.PassSetup(num_tones=5, num_hyp=12, sb_size=2, sigma2=104858,
                            thresholds=random_thresholds(rng), hypotheses=split_hyps)
    ranks_words = random_words(rng, ranks.num_th)
    for hyp in range(12):
        ranks_words[hyp] = finding_word
    reports["ranks"] = write_case("ranks", ranks, clean_beats(ranks, ranks_words),
                                  note="every rank and codeword split, finding-1 channel on tone 0")

    finding_setup = model.PassSetup(num_tones=3, num_hyp=1, sb_size=1, sigma2=104858,
                                    hypotheses=[model.Hypothesis(rank=2, n1=1, perm=(1, 0, 2, 3), mod1=2, mod2=2)])
    reports["finding1"] = write_case("finding1", finding_setup, clean_beats(finding_setup, [finding_word] * 3),
                                     note="rank 2, codeword 2 on h2 = (0.5, 0.5, 0, 0), sigma2 = 0.025")

    # Nearly singular channels at small noise
    illcond_hyps = [model.Hypothesis(rank=4, n1=n1, perm=perm, mod1=3, mod2=2)
                    for n1, perm in ((1, (0, 1, 2, 3)), (2, (3, 2, 1, 0)), (3, (1, 3, 0, 2)), (4, (2, 0, 3, 1)))]
    illcond_hyps += [model.Hypothesis(rank=3, n1=1, perm=(0, 1, 2, 3), mod1=3, mod2=3)]
    illcond = model.PassSetup(num_tones=8, num_hyp=5, sb_size=4, sigma2=16,
                              thresholds=random_thresholds(rng), hypotheses=illcond_hyps)
    illcond_words = [model.pack_channel(collinear_channel(rng, 600.0, rng.choice((2.0, 8.0, 30.0))))
                     for _ in range(illcond.num_th)]
    reports["illcond"] = write_case("illcond", illcond, clean_beats(illcond, illcond_words),
                                    note="nearly collinear columns, saturating L and its inverse")

    # Extreme channels at the smallest and largest noise
    for name, sigma2 in (("corners_low", 1), ("corners_high", 0xFFFFFF)):
        corners = model.PassSetup(num_tones=6, num_hyp=12, sb_size=2, sigma2=sigma2,
                                  thresholds=random_thresholds(rng),
                                  hypotheses=[random_hypothesis(rng) for _ in range(12)])
        corner_words = [model.pack_channel(corner_channel(rng, index)) for index in range(corners.num_th)]
        reports[name] = write_case(name, corners, clean_beats(corners, corner_words),
                                   note="full-scale, zero, tiny and collinear channels, SIGMA2 %d" % sigma2)

    # Invalid setups: each start is consumed with SETUP_ERR and no report
    base = model.PassSetup(num_tones=4, num_hyp=2, sb_size=2, hypotheses=[model.Hypothesis()] * 2)
    bad_n1 = model.PassSetup(num_tones=4, num_hyp=2, sb_size=2,
                             hypotheses=[model.Hypothesis(), model.Hypothesis(rank=2, n1=3)])
    write_case("bad_n1", bad_n1, [], run=False, note="N1 above RANK on hypothesis 1")
    invalid = (("bad_hyp0", setup_writes(base, num_hyp_field=0), "NUM_HYP 0"),
               ("bad_hyp13", setup_writes(base, num_hyp_field=13), "NUM_HYP 13"),
               ("bad_tones0", setup_writes(base, num_tones_field=0), "NUM_TONES 0"),
               ("bad_sb0", setup_writes(base, sb_size_field=0), "SB_SIZE 0"),
               ("bad_nsb", setup_writes(base, num_tones_field=20, sb_size_field=1), "20 subbands"))
    for name, writes, note in invalid:
        check_invalid(name, writes)
        write_case(name, base, [], writes=writes, run=False, note=note)
    assert not bad_n1.valid()

    # An invalid split beyond NUM_HYP does not matter
    ignored_hyps = [model.Hypothesis(rank=3, n1=1, perm=(2, 1, 0, 3)), model.Hypothesis(rank=1, n1=1)]
    ignored_hyps += [model.Hypothesis(rank=1, n1=4)] * 10
    ignored = model.PassSetup(num_tones=3, num_hyp=2, sb_size=2, hypotheses=ignored_hyps)
    reports["ignored_hyp"] = write_case("ignored_hyp", ignored, clean_beats(ignored, random_words(rng, 6)),
                                        note="N1 above RANK on hypotheses past NUM_HYP")

    # Framing errors
    framing = model.PassSetup(num_tones=6, num_hyp=3, sb_size=2, sigma2=0x1400,
                              hypotheses=[random_hypothesis(rng) for _ in range(3)])
    fw = random_words(rng, framing.num_th + 4)
    beats = []
    beats += frame(fw[0], 0, 0)
    beats += frame(fw[1], 0, 1, length=2, last_at=1)            # tlast early on beat 1
    beats += frame(fw[1], 0, 1, length=1, last_at=0)            # its beat 2 alone
    beats += frame(fw[1], 0, 1)                                 # resent in order
    beats += frame(fw[2], 0, 2)
    beats += frame(fw[3], 1, 0, last_at=3)                      # tlast missing on beat 2
    beats += frame(fw[4], 1, 1)
    beats += frame(fw[5], 1, 2)                                 # 1/0 and 1/1 void
    beats += frame(fw[18], 2, 3)                                # hyp >= NUM_HYP
    beats += frame(fw[19], 6, 0)                                # tone >= NUM_TONES
    beats += frame(fw[20], 2, 0, user=tag(2, 0) | 1 << 13)      # bits [15:13]
    beats += frame(fw[21], 2, 0, user=tag(2, 0) | 1 << 15)
    beats += frame(fw[6], 2, 0)
    beats += frame(fw[7], 2, 1)
    beats += frame(fw[1], 0, 1)                                 # behind the expected index
    beats += frame(fw[10], 3, 1)                                # 2/2 and 3/0 void
    beats += frame(fw[12], 4, 0, length=4, last_at=3)           # too long, voids 3/2
    beats += frame(fw[12], 4, 0)
    beats += frame(fw[13], 4, 1)
    beats += frame(fw[16], 5, 1)                                # 4/2 and 5/0 void
    beats += frame(fw[17], 5, 2)
    reports["framing"] = write_case("framing", framing, beats, note="misplaced tlast, bad tags, gaps")
    stored, void, frame_err, tag_err, _ = ingress(framing, beats)
    assert sorted(void) == [3, 4, 8, 9, 11, 14, 15] and frame_err and tag_err, sorted(void)

    # Pass cut by a compute reset between beats, and the stream that follows it
    cut = model.PassSetup(num_tones=5, num_hyp=2, sb_size=2, sigma2=0x0A00,
                          hypotheses=[random_hypothesis(rng) for _ in range(2)])
    cw = random_words(rng, cut.num_th)
    cut_beats = clean_beats(cut, cw)
    write_case("cut_head", cut, cut_beats[:13], run=False, note="first 13 beats, then compute reset")
    resume = cut_beats[13:15] + cut_beats
    reports["cut_tail"] = write_case("cut_tail", cut, resume, note="beats 1 and 2 of TH 4, then the whole stream")
    stored, void, frame_err, tag_err, _ = ingress(cut, resume)
    assert frame_err and tag_err

    # The final TH first arrives malformed, then whole
    last_bad = model.PassSetup(num_tones=3, num_hyp=2, sb_size=2, sigma2=0x0C00,
                               hypotheses=[random_hypothesis(rng) for _ in range(2)])
    lw = random_words(rng, last_bad.num_th)
    last_beats = clean_beats(last_bad, lw)[:15]
    last_beats += frame(lw[5], 2, 1, length=2, last_at=1)
    last_beats += frame(lw[5], 2, 1, length=1, last_at=0)
    last_beats += frame(lw[5], 2, 1)
    reports["last_bad"] = write_case("last_bad", last_bad, last_beats, note="final TH short, then resent")

    # More dropped TH than the header field holds
    mass = model.PassSetup(num_tones=30, num_hyp=12, sb_size=2, sigma2=0x1000,
                           hypotheses=[random_hypothesis(rng) for _ in range(12)])
    mw = random_words(rng, mass.num_th)
    mass_beats = frame(mw[0], 0, 0)
    for index in range(300, mass.num_th):
        mass_beats += frame(mw[index], index // 12, index % 12)
    reports["mass_drop"] = write_case("mass_drop", mass, mass_beats, note="299 TH dropped")

    # Tag errors only, with a dropped tail filled by voids
    gaps = model.PassSetup(num_tones=4, num_hyp=4, sb_size=3, sigma2=0x0900,
                           hypotheses=[random_hypothesis(rng) for _ in range(4)])
    gw = random_words(rng, gaps.num_th)
    gap_beats = []
    for index in (0, 1, 5, 6, 7, 12, 15):
        gap_beats += frame(gw[index], index // 4, index % 4)
    reports["gaps"] = write_case("gaps", gaps, gap_beats, note="tag gaps only")

    # Random small passes
    for number in range(6):
        num_hyp = rng.randint(1, 4)
        sb_size = rng.randint(1, 6)
        num_tones = rng.randint(1, min(12, 19 * sb_size))
        setup = model.PassSetup(num_tones=num_tones, num_hyp=num_hyp, sb_size=sb_size,
                                sigma2=rng.randint(0x200, 0x8000), thresholds=random_thresholds(rng),
                                hypotheses=[random_hypothesis(rng) for _ in range(num_hyp)])
        rw = random_words(rng, setup.num_th)
        stream = clean_beats(setup, rw)
        if number % 2 == 1 and setup.num_th > 2:
            skip = rng.randrange(1, setup.num_th)
            stream = stream[:3 * skip] + frame(rw[skip], 0, 0, length=2, last_at=1) + stream[3 * skip + 3:]
        reports["random%d" % number] = write_case("random%d" % number, setup, stream,
                                                  note="random setup %d" % number)

    build_knife(reports)
    build_high_tag(reports)
    build_probes(reports)
    build_round_zero(reports)
    build_sigma0(reports)
    build_sign_and_ends(reports)
    build_rate(reports, workload, words)
    return reports


# ============================================================================
# Pass rate after a short pass
# ============================================================================

RATE_SHORT_TONES = 40


def build_rate(reports, workload, words):
    """Setups and reports on the workload's channel, whose beats the bench feeds from the workload
    case: a 40-tone pass with SB_SIZE 3, then the full pass at each SB_SIZE from 15 to 31."""
    short = model.PassSetup(num_tones=RATE_SHORT_TONES, num_hyp=workload.num_hyp, sb_size=3,
                            sigma2=workload.sigma2, thresholds=workload.thresholds,
                            hypotheses=workload.hypotheses)
    short_words = words[:short.num_th]
    reports["rate_short"] = write_case("rate_short", short, clean_beats(short, short_words),
                                       note="first 40 tones of the workload, SB_SIZE 3",
                                       store_beats=False)
    for sb_size in range(15, 32):
        setup = model.PassSetup(num_tones=workload.num_tones, num_hyp=workload.num_hyp,
                                sb_size=sb_size, sigma2=workload.sigma2,
                                thresholds=workload.thresholds, hypotheses=workload.hypotheses)
        name = "rate_sb%d" % sb_size
        reports[name] = write_case(name, setup, clean_beats(setup, words),
                                   note="workload channel, SB_SIZE %d" % sb_size,
                                   store_beats=False)


# ============================================================================
# Knife-edge cases
# ============================================================================

def flt18_truncated(value):
    """flt18 without its rounding step."""
    if value <= 0:
        return 0, 0
    shift = max(0, model.bitlen(value) - 18)
    return value >> shift, shift


def codeword_sums(word, hyp, sigma2, factor_flt=None, flip_reciprocal=None, quotient=None, trailing=None):
    """MI sums of one TH, optionally with another flt18 in the factor loop, one
    pivot reciprocal's LSB inverted, or another pivot quotient or trailing update."""
    channel = model.unpack_channel(word)
    diag, off, shift = model.gram(channel, hyp, sigma2)
    saved = model.flt18
    if factor_flt is not None:
        model.flt18 = factor_flt
    try:
        if quotient is None and trailing is None:
            lower, recips = model.ldl(diag, off, shift)
        else:
            lower, recips = ldl_variant(diag, off, shift, quotient, trailing)
    finally:
        model.flt18 = saved
    if flip_reciprocal is not None:
        recips = list(recips)
        exponent, mantissa = recips[flip_reciprocal]
        recips[flip_reciprocal] = (exponent, mantissa ^ 1)
    t_values = model.layer_t(lower, recips, hyp, sigma2)
    return model.codeword_mi(t_values, hyp)


def knife_channel(rng, hyp, sigma2, probes, side=None):
    """Nearly collinear channel whose MI sums move under every probe.

    A probe (codeword, variant) is met when the sum of that codeword (or of
    either, for None) changes under the variant. With a side, each sum must also
    be a multiple of its layer count ("at") or one short of one ("below")."""
    for _ in range(20000):
        scale = rng.uniform(200.0, 1200.0)
        word = model.pack_channel(collinear_channel(rng, scale, rng.choice((1.0, 3.0, 10.0, 30.0))))
        sums = codeword_sums(word, hyp, sigma2)
        if side is not None:
            wanted = [0 if side == "at" else layers - 1 for layers in (hyp.n1, hyp.n2)]
            if any(layers and total % layers != rest
                   for total, layers, rest in zip(sums, (hyp.n1, hyp.n2), wanted)):
                continue
        met = True
        for codeword, variant in probes:
            moved = codeword_sums(word, hyp, sigma2, **variant)
            changed = moved != sums if codeword is None else moved[codeword] != sums[codeword]
            met = met and changed
        if met:
            return word
    raise ValueError("no knife-edge channel found")


def knife_thresholds(edges):
    """Sorted edges, then the top value for the unused thresholds."""
    values = sorted(set(edges))
    if len(values) > 15 or values[-1] > 0xFFFF:
        raise ValueError("%d knife edges do not fit the thresholds" % len(values))
    return tuple(values + [0xFFFF] * (15 - len(values)))


def knife_edges(sums, hyps, side):
    """Threshold of each codeword sum: T x layers equals it ("at") or exceeds it by one ("below")."""
    edges = []
    for pair, hyp in zip(sums, hyps):
        for total, layers in zip(pair, (hyp.n1, hyp.n2)):
            if layers:
                edges.append((total + (0 if side == "at" else 1)) // layers)
    return edges


def check_knife(setup, words, side):
    """Every codeword sum of the pass must sit on its edge, so that one LSB moves its CQI."""
    for h in range(setup.num_hyp):
        hyp = setup.hypotheses[h]
        totals = [0, 0]
        for tone in range(setup.num_tones):
            cw1, cw2 = codeword_sums(words[tone * setup.num_hyp + h], hyp, setup.sigma2)
            totals[0] += cw1
            totals[1] += cw2
        for total, layers in zip(totals, (hyp.n1, hyp.n2)):
            if layers == 0:
                continue
            count = setup.num_tones * layers
            cqi = model.quantize(total, count, setup.thresholds)
            moved = total - 1 if side == "at" else total + 1
            if model.quantize(moved, count, setup.thresholds) == cqi:
                raise ValueError("hypothesis %d sum %d is not on its edge (%s)" % (h, total, side))


def write_knife(reports, name, hyps, words, sigma2, side, note):
    sums = [codeword_sums(word, hyp, sigma2) for word, hyp in zip(words, hyps)]
    setup = model.PassSetup(num_tones=1, num_hyp=len(hyps), sb_size=1, sigma2=sigma2,
                            thresholds=knife_thresholds(knife_edges(sums, hyps, side)), hypotheses=hyps)
    check_knife(setup, words, side)
    reports[name] = write_case(name, setup, clean_beats(setup, words), note=note)


def build_knife(reports):
    """One TH a hypothesis, every codeword sum on a threshold or one below it."""
    rng = random.Random(20261221)
    sigma2 = 0x1000
    truncated = {"factor_flt": flt18_truncated}

    # Rank 2, one layer a codeword: the same stream serves both sides
    hyps = [model.Hypothesis(rank=2, n1=1, perm=perm, mod1=3, mod2=rng.randint(1, 3))
            for perm in ((0, 1, 2, 3), (1, 0, 2, 3), (2, 3, 0, 1), (3, 2, 1, 0), (1, 3, 0, 2), (2, 0, 3, 1),
                         (3, 1, 2, 0))]
    probes = [(0, truncated), (1, {"flip_reciprocal": 0})]
    words = [knife_channel(rng, hyp, sigma2, probes) for hyp in hyps]
    write_knife(reports, "knife_at", hyps, words, sigma2, "at", "rank 2, every codeword sum on a threshold")
    write_knife(reports, "knife_below", hyps, words, sigma2, "below",
                "rank 2, every codeword sum one below a threshold")

    # Ranks 3 and 4: each side has its own stream, with sums of the right residue
    splits = ((3, 1), (3, 2), (3, 3), (4, 1), (4, 2), (4, 3), (4, 4))
    hyps = []
    for rank, n1 in splits:
        perm = [0, 1, 2, 3]
        rng.shuffle(perm)
        hyps.append(model.Hypothesis(rank=rank, n1=n1, perm=perm, mod1=3, mod2=3))
    for side in ("at", "below"):
        words = [knife_channel(rng, hyp, sigma2, [(None, truncated)], side) for hyp in hyps]
        write_knife(reports, "knife_deep_%s" % side, hyps, words, sigma2, side,
                    "ranks 3 and 4, every codeword sum %s a threshold" % ("on" if side == "at" else "one below"))


# ============================================================================
# Factor-loop probes
# ============================================================================

def pivot_quotient(value, amount):
    return model.rhe(value, amount)


def trailing_update(l_re, l_im, a_re, a_im):
    return model.rhe(l_re * a_re + l_im * a_im, 11), model.rhe(l_im * a_re - l_re * a_im, 11)


def ldl_variant(diag, off, shift, quotient=None, trailing=None):
    """model.ldl with the pivot quotient |A|^2 / d and the trailing update replaceable.

    build_probes checks that it equals model.ldl with neither replaced."""
    quotient = quotient or pivot_quotient
    trailing = trailing or trailing_update
    a_diag = list(diag)
    a_off = {pair: value for pair, value in zip(model.OFF_ORDER, off)}
    lower = {}
    recips = []
    for k in range(4):
        exponent, mantissa = model.reciprocal(a_diag[k])
        recips.append((exponent + shift, mantissa))
        column = {i: a_off[(i, k)] for i in range(k + 1, 4)}

        for i in range(k + 1, 4):
            re, im = column[i]
            lower[(i, k)] = (model.sat(model.rhe(re * mantissa, exponent - 1), 16),
                             model.sat(model.rhe(im * mantissa, exponent - 1), 16))

        for i in range(k + 1, 4):
            re, im = column[i]
            square_m, square_x = model.flt18(re * re + im * im)
            a_diag[i] = model.sat(a_diag[i] - quotient(square_m * mantissa, 10 + exponent - square_x), 18)

        for i in range(k + 1, 4):
            for j in range(k + 1, i):
                update_re, update_im = trailing(*lower[(i, k)], *column[j])
                old_re, old_im = a_off[(i, j)]
                a_off[(i, j)] = (model.sat(old_re - update_re, 18), model.sat(old_im - update_im, 18))

    return [lower[pair] for pair in model.OFF_ORDER], recips


def quotient_floor(value, amount):
    return value >> amount if amount > 0 else value << -amount


def quotient_no_bit21(value, amount):
    """Pivot quotient whose saturation test misses bit 21, so that 2^21 + q with q below
    2^18 is subtracted as q instead of saturating the pivot."""
    floor = quotient_floor(value, amount)
    if floor >> 18 == 8:
        return (floor & 0x3FFFF) + model.rhe(value, amount) - floor
    return model.rhe(value, amount)


def trailing_even(l_re, l_im, a_re, a_im):
    """Trailing update with the LSB of L_re x A_im dropped from the imaginary sum."""
    return model.rhe(l_re * a_re + l_im * a_im, 11), model.rhe(l_im * a_re - ((l_re * a_im) & ~1), 11)


def trailing_plus_one(l_re, l_im, a_re, a_im):
    update_re, update_im = trailing_update(l_re, l_im, a_re, a_im)
    return update_re, update_im + 1


def near_pair_channel(rng, hyp):
    """Random channel whose first two factor columns are nearly collinear, so the second
    pivot is small against the entries that it divides."""
    channel = random_channel(rng, rng.choice((300.0, 900.0)))
    gain = complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0))
    spread = rng.choice((0.5, 1.0, 2.0, 4.0, 8.0))
    for row in range(4):
        value = complex(*channel[row][hyp.perm[0]]) * gain + complex(rng.gauss(0.0, spread), rng.gauss(0.0, spread))
        channel[row][hyp.perm[1]] = (max(-2048, min(2047, int(round(value.real)))),
                                     max(-2048, min(2047, int(round(value.imag)))))
    return channel


def nudged(rng, channel):
    """The channel with one to three entries moved by up to 3 LSB."""
    result = [list(row) for row in channel]
    for _ in range(rng.randint(1, 3)):
        row = rng.randrange(4)
        col = rng.randrange(4)
        re, im = result[row][col]
        result[row][col] = (max(-2048, min(2047, re + rng.randint(-3, 3))),
                            max(-2048, min(2047, im + rng.randint(-3, 3))))
    return result


def quotient_floors(word, hyp, sigma2):
    floors = []

    def record(value, amount):
        floors.append(quotient_floor(value, amount))
        return pivot_quotient(value, amount)

    diag, off, shift = model.gram(model.unpack_channel(word), hyp, sigma2)
    ldl_variant(diag, off, shift, quotient=record)
    return floors


def trailing_flips(word, hyp, sigma2):
    flips = []

    def record(l_re, l_im, a_re, a_im):
        update = trailing_update(l_re, l_im, a_re, a_im)
        flips.append(update != trailing_even(l_re, l_im, a_re, a_im))
        return update

    diag, off, shift = model.gram(model.unpack_channel(word), hyp, sigma2)
    ldl_variant(diag, off, shift, trailing=record)
    return any(flips)


def probe_channel(rng, hyp, sigma2, variant, base_ok, nudge_ok, nudges):
    """Channel whose MI sums move under the variant: a base channel that passes base_ok,
    then nudges of it until one passes nudge_ok and the sums move."""
    for _ in range(20000):
        channel = near_pair_channel(rng, hyp)
        if not base_ok(model.pack_channel(channel)):
            continue
        for _ in range(nudges):
            word = model.pack_channel(nudged(rng, channel))
            if nudge_ok(word) and codeword_sums(word, hyp, sigma2, **variant) != codeword_sums(word, hyp, sigma2):
                return word
    raise ValueError("no probe channel found")


def split_edge(total, moved, layers):
    """Threshold that one of the two sums of a one-tone codeword reaches and the other not."""
    low, high = sorted((total, moved))
    edge = high // layers
    if edge * layers <= low:
        raise ValueError("sums %d and %d share every threshold" % (total, moved))
    return edge


def pivot_probe(rng, hyp, sigma2):
    """A pivot quotient in [2^21, 2^21 + 2^18), which saturates the pivot."""
    def near(word):
        return any(2 ** 19 <= floor < 2 ** 24 for floor in quotient_floors(word, hyp, sigma2))

    def inside(word):
        return any(floor >> 18 == 8 for floor in quotient_floors(word, hyp, sigma2))

    return probe_channel(rng, hyp, sigma2, {"quotient": quotient_no_bit21}, near, inside, 400)


def trailing_probe(rng, hyp, sigma2):
    """An imaginary trailing sum one below or on a rounding tie, with an odd L_re x A_im."""
    def sensitive(word):
        return codeword_sums(word, hyp, sigma2, trailing=trailing_plus_one) != codeword_sums(word, hyp, sigma2)

    def flips(word):
        return trailing_flips(word, hyp, sigma2)

    return probe_channel(rng, hyp, sigma2, {"trailing": trailing_even}, sensitive, flips, 3000)


def build_probes(reports):
    """One tone, four hypotheses. The MI sums of two move when a saturating pivot quotient
    is taken modulo 2^21, and of the other two when the trailing update drops one product
    LSB. Each moved sum has a threshold between its two values."""
    rng = random.Random(20261222)
    sigma2 = 16
    probes = [(pivot_probe, {"quotient": quotient_no_bit21})] * 2
    probes += [(trailing_probe, {"trailing": trailing_even})] * 2
    hyps = []
    words = []
    edges = []
    for find, variant in probes:
        rank = rng.choice((3, 4))
        perm = [0, 1, 2, 3]
        rng.shuffle(perm)
        hyp = model.Hypothesis(rank=rank, n1=rng.randint(1, rank), perm=perm, mod1=3, mod2=3)
        word = find(rng, hyp, sigma2)
        diag, off, shift = model.gram(model.unpack_channel(word), hyp, sigma2)
        assert ldl_variant(diag, off, shift) == model.ldl(diag, off, shift)
        sums = codeword_sums(word, hyp, sigma2)
        moved = codeword_sums(word, hyp, sigma2, **variant)
        for total, shifted, layers in zip(sums, moved, (hyp.n1, hyp.n2)):
            if total != shifted:
                edges.append(split_edge(total, shifted, layers))
        hyps.append(hyp)
        words.append(word)

    setup = model.PassSetup(num_tones=1, num_hyp=len(hyps), sb_size=1, sigma2=sigma2,
                            thresholds=knife_thresholds(edges), hypotheses=hyps)
    for (_, variant), hyp, word in zip(probes, hyps, words):
        sums = codeword_sums(word, hyp, sigma2)
        moved = codeword_sums(word, hyp, sigma2, **variant)
        assert any(model.quantize(total, layers, setup.thresholds) != model.quantize(shifted, layers, setup.thresholds)
                   for total, shifted, layers in zip(sums, moved, (hyp.n1, hyp.n2)) if layers)
    reports["probe_factor"] = write_case("probe_factor", setup, clean_beats(setup, words),
                                         note="one tone, CQI moved by a pivot saturation or a trailing LSB")


# ============================================================================
# Gram rounding of small negative parts
# ============================================================================

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def real_parts_channel(rng):
    """Real Hadamard columns with small imaginary parts: the real part of every Gram
    off-diagonal is the sum of products of the small parts alone."""
    gains = [rng.randint(1300, 1900) for _ in range(4)]
    small = [[rng.randint(-4, 4) for _ in range(4)] for _ in range(4)]
    return [[(gains[col] * HADAMARD[col][row], small[col][row]) for col in range(4)] for row in range(4)]


def imaginary_parts_channel(rng, hyp, big, small):
    """Factor position big lies on Hadamard row 0 at full scale. The others lie on rows 1 and 2
    at mid scale, each with a small part on row 3, or (small) on row 3 alone. Every off-diagonal
    without the big position is then a product of small parts."""
    coefficients = {big: {0: complex(rng.randint(1700, 1900), 0)}}
    middle = [position for position in range(hyp.rank) if position not in (big, small)]
    for direction, position in zip((1, 2), middle):
        coefficients[position] = {direction: complex(rng.randint(300, 700), rng.randint(-300, 300)),
                                  3: complex(rng.randint(-4, 4), rng.randint(-4, 4))}
    if small is not None:
        coefficients[small] = {3: complex(rng.randint(-4, 4), rng.randint(-4, 4))}
    channel = random_channel(rng, 300.0)
    for position, terms in coefficients.items():
        for row in range(4):
            value = sum(weight * HADAMARD[direction][row] for direction, weight in terms.items())
            channel[row][hyp.perm[position]] = (int(value.real), int(value.imag))
    return channel


def raw_off(channel, hyp, entry):
    """Unscaled (re, im) of one off-diagonal in bundle order."""
    i, k = model.OFF_ORDER[entry]
    col_i = hyp.perm[i]
    col_k = hyp.perm[k]
    re = sum(channel[row][col_i][0] * channel[row][col_k][0] + channel[row][col_i][1] * channel[row][col_k][1]
             for row in range(4))
    im = sum(channel[row][col_i][0] * channel[row][col_k][1] - channel[row][col_i][1] * channel[row][col_k][0]
             for row in range(4))
    return re, im


def sums_with_off(channel, hyp, sigma2, entry=None, part=None):
    """MI sums of one TH, with one part of one scaled off-diagonal at the positive limit."""
    diag, off, shift = model.gram(channel, hyp, sigma2)
    if entry is not None:
        off = list(off)
        value = list(off[entry])
        value[part] = (1 << 17) - 1
        off[entry] = tuple(value)
    lower, recips = model.ldl(diag, off, shift)
    return model.codeword_mi(model.layer_t(lower, recips, hyp, sigma2), hyp)


def round_zero_channel(rng, rank, targets, draw, sigma2):
    """Channel and hypothesis whose target parts (entry, part) all lie in [-2^(s-1), -1] for
    the normalization shift s, and whose MI sums move when any of them is at the positive limit."""
    for _ in range(100000):
        perm = [0, 1, 2, 3]
        rng.shuffle(perm)
        hyp = model.Hypothesis(rank=rank, n1=rng.randint(1, rank), perm=perm, mod1=3, mod2=3)
        channel = draw(hyp)
        shift = model.gram(channel, hyp, sigma2)[2]
        if shift < 1 or not all(-(1 << (shift - 1)) <= raw_off(channel, hyp, entry)[part] <= -1
                                for entry, part in targets):
            continue
        sums = sums_with_off(channel, hyp, sigma2)
        if all(sums_with_off(channel, hyp, sigma2, entry, part) != sums for entry, part in targets):
            return hyp, channel
    raise ValueError("no round-to-zero channel found")


def build_round_zero(reports):
    """One tone. Each part of every off-diagonal position rounds to zero from below in some
    hypothesis, and each CQI sits on its threshold, so a part that is clamped to the positive
    limit instead moves a CQI down."""
    rng = random.Random(20261224)
    sigma2 = 16
    plan = [(4, [(entry, 0) for entry in range(6)], lambda hyp: real_parts_channel(rng))] * 2
    for rank, big, small in ((4, 0, 3), (4, 3, 0), (4, 1, 3), (3, 2, None), (3, 1, None)):
        entries = [entry for entry, (i, k) in enumerate(model.OFF_ORDER) if i < rank and big not in (i, k)]
        plan.append((rank, [(entry, 1) for entry in entries],
                     lambda hyp, big=big, small=small: imaginary_parts_channel(rng, hyp, big, small)))
    hyps = []
    channels = []
    targets = []
    for rank, parts, draw in plan:
        hyp, channel = round_zero_channel(rng, rank, parts, draw, sigma2)
        hyps.append(hyp)
        channels.append(channel)
        targets.append(parts)

    sums = [sums_with_off(channel, hyp, sigma2) for channel, hyp in zip(channels, hyps)]
    setup = model.PassSetup(num_tones=1, num_hyp=len(hyps), sb_size=1, sigma2=sigma2,
                            thresholds=knife_thresholds(knife_edges(sums, hyps, "at")), hypotheses=hyps)
    for channel, hyp, pair, parts in zip(channels, hyps, sums, targets):
        cqis = [model.quantize(total, layers, setup.thresholds) for total, layers in zip(pair, (hyp.n1, hyp.n2))]
        for entry, part in parts:
            moved = sums_with_off(channel, hyp, sigma2, entry, part)
            assert any(layers and model.quantize(total, layers, setup.thresholds) != cqi
                       for total, layers, cqi in zip(moved, (hyp.n1, hyp.n2), cqis))
    words = [model.pack_channel(channel) for channel in channels]
    reports["round_zero"] = write_case("round_zero", setup, clean_beats(setup, words),
                                       note="one tone, off-diagonal parts that round to zero from below")


def build_high_tag(reports):
    """Frames tagged with the expected index and one of bits [15:13] set, each followed by
    the same TH clean. Only these tags are wrong, so TAG_ERR is their own."""
    rng = random.Random(20261223)
    setup = model.PassSetup(num_tones=3, num_hyp=2, sb_size=2, sigma2=0x0C00,
                            hypotheses=[random_hypothesis(rng) for _ in range(2)])
    words = random_words(rng, setup.num_th)
    high_bits = {0: 13, 3: 14, 5: 15}
    beats = []
    for index, word in enumerate(words):
        tone, hyp = divmod(index, setup.num_hyp)
        if index in high_bits:
            beats += frame(word, tone, hyp, user=tag(tone, hyp) | 1 << high_bits[index])
        beats += frame(word, tone, hyp)
    reports["high_tag"] = write_case("high_tag", setup, beats, note="tag bits [15:13] at the expected index")
    stored, void, frame_err, tag_err, _ = ingress(setup, beats)
    assert tag_err and not frame_err and not void


def build_sigma0(reports):
    """Setup that the bench first starts with SIGMA2 0, which is refused, then as written
    with SIGMA2 1. The channels are small, so that the report depends on SIGMA2."""
    rng = random.Random(20261225)
    hyps = [random_hypothesis(rng) for _ in range(3)]
    setup = model.PassSetup(num_tones=6, num_hyp=3, sb_size=2, sigma2=1, hypotheses=hyps)
    words = random_words(rng, setup.num_th, low=1.0, high=8.0)
    refused = model.PassSetup(num_tones=6, num_hyp=3, sb_size=2, sigma2=0, hypotheses=hyps)
    assert setup.valid() and not refused.valid()
    other = model.PassSetup(num_tones=6, num_hyp=3, sb_size=2, sigma2=2, hypotheses=hyps)
    report = write_case("bad_sigma0", setup, clean_beats(setup, words),
                        note="SIGMA2 1, started first with SIGMA2 0 and refused")
    assert report != model.run_pass(other, words)
    reports["bad_sigma0"] = report


# ============================================================================
# Spatial sign, pass ends and held starts
# ============================================================================

def build_sign_and_ends(reports):
    """A negative spatial differential on a diagonal channel, a report swept by ABORT, a pass
    that loses its first tone, and a held start whose report depends on SIGMA2. Apart from the
    first, the hypotheses have one codeword, so that their reports do not hang on the sign."""
    rng = random.Random(20261226)

    # Rank 2, N1 = 1, QPSK over 256QAM: CQI1 8 and CQI2 15 give code 4 (-4 or less)
    sign_hyp = model.Hypothesis(rank=2, n1=1, perm=(0, 1, 2, 3), mod1=0, mod2=3)
    assert sign_hyp.word() == 0xCE41
    sign = model.PassSetup(num_tones=1, num_hyp=1, sb_size=1, sigma2=1, hypotheses=[sign_hyp])
    diagonal = [[(2047 if row == col else 0, 0) for col in range(4)] for row in range(4)]
    report = write_case("spatial_sign", sign, clean_beats(sign, [model.pack_channel(diagonal)]),
                        note="diagonal channel, CQI1 8 and CQI2 15")
    assert report[1] == 0x00010CF8
    reports["spatial_sign"] = report

    sweep_hyps = [model.Hypothesis(rank=4, n1=4, perm=(1, 3, 0, 2), mod1=2),
                  model.Hypothesis(rank=3, n1=3, perm=(2, 0, 1, 3), mod1=1)]
    sweep = model.PassSetup(num_tones=3, num_hyp=2, sb_size=3, sigma2=0x1200, hypotheses=sweep_hyps)
    reports["abort_sweep"] = write_case("abort_sweep", sweep,
                                        clean_beats(sweep, random_words(rng, sweep.num_th)),
                                        note="3 tones, 2 hypotheses, one subband")

    lost = model.PassSetup(num_tones=3, num_hyp=1, sb_size=1, sigma2=0x0A00,
                           hypotheses=[model.Hypothesis(rank=2, n1=2, perm=(3, 1, 2, 0), mod1=3)])
    lost_words = random_words(rng, lost.num_th)
    lost_beats = frame(lost_words[1], 1, 0) + frame(lost_words[2], 2, 0)
    reports["lost_tone"] = write_case("lost_tone", lost, lost_beats, note="tones 1 and 2, tone 0 dropped")
    _, void, frame_err, tag_err, _ = ingress(lost, lost_beats)
    assert void == {0} and tag_err and not frame_err

    # Small channels, so that a SIGMA2 of 0x2000 in place of 0x0800 moves the report
    held = model.PassSetup(num_tones=2, num_hyp=1, sb_size=1, sigma2=0x0800,
                           hypotheses=[model.Hypothesis(rank=2, n1=2, perm=(0, 1, 2, 3), mod1=3)])
    held_words = random_words(rng, held.num_th, low=40.0, high=80.0)
    report = write_case("held_start", held, clean_beats(held, held_words),
                        note="2 tones, 1 hypothesis, SIGMA2 0x0800")
    other = model.PassSetup(num_tones=2, num_hyp=1, sb_size=1, sigma2=0x2000, hypotheses=held.hypotheses)
    assert report != model.run_pass(other, held_words)
    reports["held_start"] = report


def check_invalid(name, writes):
    cfg = dict(writes)[ADDR_PASS_CFG]
    setup = model.PassSetup(num_tones=cfg & 0x1FF, num_hyp=(cfg >> 16) & 0xF, sb_size=(cfg >> 24) & 0x1F)
    if setup.valid():
        raise ValueError("%s is a valid setup" % name)


if __name__ == "__main__":
    results = build_all()
    for case, words in sorted(results.items()):
        cqis = [word & 0xF for word in words[1::4]]
        print("%-16s %4d words  CQI1 %s" % (case, len(words), cqis[:12]))
