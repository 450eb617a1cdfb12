#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Stimulus and expected decisions for the testbench
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mdu_model as model

STREAM_MBS = 400
STREAM_SEED = 4127
SCENE_WIDTH = 8

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

def regs(width=240, height=135, refresh=1, slice_rows=1, qp_init=28, qp_min=10,
         qp_max=51, target=300, lag=4, shift=6):
    return [(height << 16) | width, refresh, slice_rows,
            (qp_max << 16) | (qp_min << 8) | qp_init,
            (shift << 24) | (lag << 16) | target]


SMALL = regs(width=8, height=4, refresh=2, slice_rows=2, lag=3, target=250, shift=5, qp_init=30)

# name, first set, second set, F2, MBs, first stream MB, seed of the actual bits
CASES = [
    ("workload", regs(), None, 0, 96, 0, 11),
    ("small", SMALL, None, 0, 96, 0, 12),
    ("wrap", regs(width=6, height=3, refresh=2, slice_rows=2, lag=2), None, 0, 90, 100, 13),
    ("restart", SMALL, None, 0, 64, 128, 14),
    ("cfgchange", regs(width=8, height=4, qp_init=26, refresh=1, slice_rows=1, lag=4),
     regs(width=8, height=4, qp_init=34, refresh=3, slice_rows=2, lag=6, target=400), 2, 96, 0, 15),
    ("skew", SMALL, None, 0, 64, 192, 16),
    ("lowqp", regs(width=8, height=4, refresh=2, slice_rows=2, qp_init=3, qp_min=0, qp_max=9,
                   lag=2, target=2000, shift=8), None, 0, 64, 256, 17),
    # From frame 2 on, the wide case has 65x2 frames. Their refresh column
    # ends at x = 32, and a check in their first row can address the second
    # map word. QP 1 leaves odd dequantized coefficients.
    ("wide", regs(width=8, height=1, refresh=3, slice_rows=1, qp_init=1, qp_min=1, qp_max=1,
                  lag=3, target=3000, shift=8),
     regs(width=65, height=2, refresh=27, slice_rows=2, qp_init=1, qp_min=1, qp_max=1,
          lag=3, target=3000, shift=8), 2, 116, 8, 19),
    # Cheap MBs with a few expensive ones and a small shift make the rate
    # formula's QP jump far more than 2 inside a row. In qprow the rows end
    # far from qp_init, so most row starts step by 5 or more.
    ("qpstep", regs(width=8, height=4, refresh=2, slice_rows=2, qp_init=28, lag=2, target=60, shift=3),
     None, 0, 64, 320, 21),
    ("qprow", regs(width=8, height=4, refresh=2, slice_rows=2, qp_init=30, lag=2, target=100, shift=5),
     None, 0, 64, 192, 23),
]

# stream MBs of the wrap case carry mostly far vectors
FAR_RANGE = range(100, 190)


# ----------------------------------------------------------------------------
# Pixel content
# ----------------------------------------------------------------------------

def clip(value):
    return 0 if value < 0 else 255 if value > 255 else int(value)


def make_wave(rng):
    if rng.random() < 0.35:
        step = rng.randint(2, 5)
        levels = [rng.randint(20, 235) for _ in range(rng.randint(2, 4))]
        return lambda t: levels[(t // step) % len(levels)]
    base = rng.randint(70, 180)
    parts = [(rng.uniform(15, 60), rng.uniform(5.0, 16.0), rng.uniform(0, 2 * math.pi))
             for _ in range(rng.randint(1, 2))]

    def wave(t):
        return base + sum(a * math.sin(2 * math.pi * t / p + ph) for a, p, ph in parts)
    return wave


DIRECTIONS = {
    "vert": (1, 0), "horz": (0, 1), "ddl": (1, 1), "ddr": (1, -1),
    "vr": (2, -1), "hd": (1, -2), "vl": (2, 1), "hu": (1, 2),
}


def make_pattern(kind, rng):
    if kind == "flat":
        level = rng.randint(10, 245)
        return lambda X, Y: level
    if kind in ("hgrad", "vgrad", "plane"):
        base = rng.uniform(40, 200)
        gx = rng.uniform(-1.2, 1.2) if kind != "vgrad" else rng.uniform(-0.3, 0.3)
        gy = rng.uniform(-1.2, 1.2) if kind != "hgrad" else rng.uniform(-0.3, 0.3)
        return lambda X, Y: base + gx * (X - 64) + gy * (Y - 32)
    if kind in DIRECTIONS:
        a, b = DIRECTIONS[kind]
        wave = make_wave(rng)
        return lambda X, Y: wave(a * X + b * Y)
    if kind == "edge":
        a, b = rng.choice(list(DIRECTIONS.values()))
        offset = rng.randint(-40, 40)
        low, high = rng.randint(20, 110), rng.randint(140, 235)
        return lambda X, Y: high if a * X + b * Y + offset > 0 else low
    if kind == "noise":
        base = rng.randint(60, 190)
        amplitude = rng.choice([6, 12, 24, 40, 60])
        table = [rng.randint(-amplitude, amplitude) for _ in range(997)]
        return lambda X, Y: base + table[(X * 131 + Y * 71) % 997]
    if kind == "mix":
        blocks = {}
        choices = list(DIRECTIONS)

        def mixed(X, Y):
            key = (X // 4, Y // 4)
            if key not in blocks:
                blocks[key] = make_pattern(rng.choice(choices), rng)
            return blocks[key](X, Y)
        return mixed
    raise ValueError(kind)


PATTERN_WEIGHTS = [
    ("flat", 2), ("hgrad", 2), ("vgrad", 2), ("plane", 5), ("vert", 4), ("horz", 5),
    ("ddl", 2), ("ddr", 2), ("vr", 2), ("hd", 2), ("vl", 2), ("hu", 2),
    ("noise", 5), ("mix", 3), ("edge", 2),
]


def pattern_deck(rng):
    # a shuffled deck, refilled when empty, keeps every kind in regular use
    deck = []
    while True:
        if not deck:
            deck = [kind for kind, weight in PATTERN_WEIGHTS for _ in range(weight)]
            rng.shuffle(deck)
        yield deck.pop()


# MBs in the rightmost refresh column of width-8 frames, given down-left
# texture so that block 5 wants modes 3 and 7
BLOCK5_TARGETS = [9, 43, 49, 77, 93, 137, 171, 201, 235]


# MBs given smooth content shared with their left neighbor (and above and
# above-left ones below the first scene row) and unrelated candidates, so that
# intra 16x16 wins. Vertical and plane need the MB above, which slices of two
# rows give only on odd rows.
I16_TARGETS = [
    (6, "horz"), (12, "plane"), (23, "flat"), (27, "flat"), (29, "vert"), (34, "horz"),
    (46, "plane"), (59, "vert"), (61, "horz"), (74, "plane"), (90, "vert"), (140, "plane"),
    (158, "vert"), (174, "plane"), (189, "flat"), (204, "plane"), (220, "vert"),
    (238, "plane"), (253, "horz"),
]


def planted_overrides(rng):
    overrides = {}
    for number, target in enumerate(BLOCK5_TARGETS):
        kind = ("ddl", "vl")[number % 2]
        pattern = make_pattern(kind, rng)
        for index in (target, target - SCENE_WIDTH, target - SCENE_WIDTH + 1):
            overrides[index] = (kind, pattern)
    smooth_targets = set()
    for target, kind in I16_TARGETS:
        indices = [target, target - 1]
        if target % 32 >= SCENE_WIDTH:
            indices += [target - SCENE_WIDTH, target - SCENE_WIDTH - 1]
        if any(index in overrides for index in indices):
            raise ValueError("planted MB %d overlaps another" % target)
        pattern = make_pattern(kind, rng)
        for index in indices:
            overrides[index] = (kind, pattern)
        smooth_targets.add(target)
    return overrides, smooth_targets


def build_sources(rng, count):
    # Stream MBs are laid out in scenes of 8x4 MBs so that frames of width 8
    # see continuous content from the MB above and to the left.
    sources = []
    kinds = []
    overrides, smooth_targets = planted_overrides(random.Random(STREAM_SEED + 1))
    deck = pattern_deck(rng)
    groups = (count + 31) // 32
    for group in range(groups):
        region_size = (2, 4, 1)[group % 3]
        regions = {}
        mbs = []
        for index in range(32):
            u, v = index % SCENE_WIDTH, index // SCENE_WIDTH
            key = (u // region_size, v // region_size)
            if key not in regions:
                kind = next(deck)
                regions[key] = (kind, make_pattern(kind, rng))
            kind, pattern = overrides.get(32 * group + index, regions[key])
            pixels = [clip(round(pattern(16 * u + c, 16 * v + r))) for r in range(16) for c in range(16)]
            mbs.append(pixels)
            kinds.append(kind)
        sources.extend(mbs)
    return sources[:count], kinds[:count], smooth_targets


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def noisy(src, amplitude, rng):
    if amplitude == 0:
        return list(src)
    return [clip(p + rng.randint(-amplitude, amplitude)) for p in src]


def shifted(src, rng):
    dx, dy = rng.randint(-5, 5), rng.randint(-5, 5)
    out = []
    for r in range(16):
        for c in range(16):
            rr, cc = min(max(r + dy, 0), 15), min(max(c + dx, 0), 15)
            out.append(src[16 * rr + cc])
    return noisy(out, 2, rng)


def partition_amplitudes(shape, best, good, bad, rng):
    parts = len(model.PARTITIONS[shape])
    if shape == best:
        return [good] * parts
    amps = [rng.choice([good, bad, bad]) for _ in range(parts)]
    if all(a == good for a in amps):
        amps[rng.randrange(parts)] = bad
    return amps


def partition_noise(src, shape, amps, rng):
    out = list(src)
    for (px, py, pw, ph), amp in zip(model.PARTITIONS[shape], amps):
        for r in range(py, py + ph):
            for c in range(px, px + pw):
                i = 16 * r + c
                out[i] = clip(src[i] + rng.randint(-amp, amp))
    return out


def vector(rng, far_bias, near=0.7):
    roll = rng.random()
    if roll < far_bias:
        mvx = rng.choice([-1, 1]) * rng.randint(1500, 8191)
        mvy = rng.choice([-1, 1]) * rng.randint(200, 2047)
        if rng.random() < 0.5:
            mvx = rng.randint(200, 1200)
    elif roll < far_bias + 0.3:
        mvx = rng.randint(40, 700)
        mvy = rng.randint(-120, 120)
    else:
        mvx = rng.randint(-60, 60)
        mvy = rng.randint(-60, 60)
    if rng.random() < 0.25:
        mvx &= ~3
    if rng.random() < 0.25:
        mvy &= ~3
    mvx = max(min(mvx, 8191), -8192)
    mvy = max(min(mvy, 2047), -2048)
    if rng.random() < near:
        mvpx = mvx + rng.randint(-3, 3)
        mvpy = mvy + rng.randint(-3, 3)
    else:
        mvpx = rng.randint(-8192, 8191) if rng.random() < 0.3 else mvx + rng.randint(-300, 300)
        mvpy = rng.randint(-2048, 2047) if rng.random() < 0.3 else mvy + rng.randint(-200, 200)
    mvpx = max(min(mvpx, 8191), -8192)
    mvpy = max(min(mvpy, 2047), -2048)
    return model.pack_desc(mvx, mvy, mvpx, mvpy)


def build_candidates(rng, sources, kinds, smooth_targets):
    candidates = []
    for index, src in enumerate(sources):
        far_bias = 0.45 if index in FAR_RANGE else 0.12
        roll = rng.random()
        smooth = kinds[index] in ("flat", "hgrad", "vgrad", "plane", "vert", "horz")
        preds = []
        descs = None
        best = None
        if index in smooth_targets or (smooth and roll < 0.55):
            other = sources[rng.randrange(len(sources))]
            preds = [noisy(other, 3, rng) for _ in range(4)]
        elif kinds[index] == "flat" and roll < 0.75:
            # exact prediction with vector differences of one in each
            # component, so 16x16 costs 7 lambda like a perfect intra 16x16
            preds = [list(src)] + [noisy(src, 20, rng) for _ in range(3)]
            descs = [[model.pack_desc(8, -4, 7, -3)]]
            descs += [[vector(rng, 0) for _ in model.PARTITIONS[s]] for s in (1, 2, 3)]
        elif roll < 0.06:
            # 16x8 and 8x16 identical in pixels and price
            good = noisy(src, 1, rng)
            preds = [noisy(src, 12, rng), good, list(good), noisy(src, 12, rng)]
            pair = [model.pack_desc(5, 2, 4, 2), model.pack_desc(-6, 1, -5, 1)]
            descs = [[vector(rng, 0)], pair, list(pair), [vector(rng, 0) for _ in range(4)]]
        elif roll < 0.45:
            best = rng.randrange(4)
            good = rng.choice([0, 1, 2, 3, 4, 6])
            bad = rng.choice([8, 12, 16, 25])
            for shape in range(4):
                amps = partition_amplitudes(shape, best, good, bad, rng)
                preds.append(partition_noise(src, shape, amps, rng))
        elif roll < 0.65:
            amp = rng.choice([2, 3, 4, 6])
            preds = [noisy(src, amp, rng) for _ in range(4)]
        else:
            preds = [shifted(src, rng) for _ in range(4)]
        if descs is None:
            descs = [[vector(rng, far_bias, 0.95 if shape == best else 0.7) for _ in model.PARTITIONS[shape]]
                     for shape in range(4)]
        candidates.append((preds, descs))
    return candidates


# ----------------------------------------------------------------------------
# Actual bits
# ----------------------------------------------------------------------------

def act_drawer(seed):
    rng = random.Random(seed)
    state = {"factor": 1.0, "left": 0}

    def draw(n, est):
        # slow swings between cheap and expensive runs move the QP both ways
        if state["left"] == 0:
            state["factor"] = rng.choice([rng.uniform(0.6, 0.85), rng.uniform(1.2, 1.6), rng.uniform(0.85, 1.2)])
            state["left"] = rng.randint(4, 20)
        state["left"] -= 1
        value = int(est * state["factor"]) + rng.randint(-16, 16)
        return min(max(value, 0), 65535)
    return draw


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def row_word(pixels):
    word = 0
    for i, p in enumerate(pixels):
        word |= p << (8 * i)
    return word


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_streams(folder, sources, candidates):
    src_words = []
    for mb in sources:
        for r in range(16):
            src_words.append(row_word(mb[16 * r:16 * r + 16]))
    me_words = []
    for preds, descs in candidates:
        for shape in range(4):
            for b in range(16):
                desc = descs[shape][b] if b < len(descs[shape]) else 0
                me_words.append((desc << 128) | row_word(preds[shape][16 * b:16 * b + 16]))
    write_lines(os.path.join(folder, "stream_src.hex"), src_words, 32)
    write_lines(os.path.join(folder, "stream_me.hex"), me_words, 48)


README = """\
Generated test cases
====================

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model ``model/mdu_model.py`` and must not be edited by hand. To
change a case, change the generator and run it again::

    python3 model/gen_cases.py

The streams are shared by all cases. ``stream_src.hex`` holds 16 source beats
per MB (128 bits, pixel x at bits 8x+7 to 8x). ``stream_me.hex`` holds 64
candidate beats per MB as 192-bit words {me_desc, me_data}, with 0 in the
descriptor field on beats that carry no descriptor. The streams hold %d MBs.

Each case folder holds ``cfg.hex`` (FRAME, REFRESH, SLICE, QP and RATE register
values, the number of MBs, the first stream MB, the frame F2 from which the
second set applies or 0, then the second set, which repeats the first when F2
is 0), ``dec.hex`` (one expected 128-bit decision record per MB) and
``act.hex`` (the 16-bit actual bits to report for each MB). Every case starts
from a core reset, with its first stream MB as MB (0, 0) of frame 0.

The cases qpstep and qprow exercise the QP step limit inside a row and at row
starts. They are ordinary cases, run by the bench with the others.

The cases are listed below.

%s
"""


def case_table():
    lines = ["========== ===== ====== ====== ==============================================="]
    lines.append("Case       MBs   First  F2     Frames")
    lines.append(lines[0])
    for name, first, second, f2, count, start, _ in CASES:
        cfg = model.capture_config(*first)
        text = "%dx%d R=%d S=%d QP %d T=%d K=%d shift %d" % (
            cfg["W"], cfg["H"], cfg["R"], cfg["S"], cfg["qp_init"], cfg["T"], cfg["K"], cfg["shift"])
        if second:
            cfg = model.capture_config(*second)
            text += ", then %dx%d R=%d S=%d QP %d T=%d K=%d" % (
                cfg["W"], cfg["H"], cfg["R"], cfg["S"], cfg["qp_init"], cfg["T"], cfg["K"])
        lines.append("%-10s %-5d %-6d %-6d %s" % (name, count, start, f2, text))
    lines.append(lines[0])
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summarize(name, results):
    types = [0, 0, 0]
    i4_modes = [0] * 9
    i16_modes = [0] * 4
    shapes = [0] * 4
    rejected = [0] * 4
    rejected_mbs = forced = first = ties = restricted = limits = limit_hits = 0
    qps = [r["qp"] for r in results]
    ups = sum(1 for a, b in zip(qps, qps[1:]) if b > a)
    downs = sum(1 for a, b in zip(qps, qps[1:]) if b < a)

    # steps of the rate formula's QP from the QP of the MB before
    steps = {"limited up": 0, "limited down": 0, "row start up": 0, "row start down": 0}
    for before, r in zip(results, results[1:]):
        step = r["formula_qp"] - before["qp"]
        where = "row start" if r["x"] == 0 else "limited"
        if step >= 3:
            steps[where + " up"] += 1
        elif step <= -3:
            steps[where + " down"] += 1

    for r in results:
        types[r["type"]] += 1
        if r["type"] == model.MB_I4:
            for m in r["i4_modes"]:
                i4_modes[m] += 1
        elif r["type"] == model.MB_I16:
            i16_modes[r["sub"]] += 1
        else:
            shapes[r["sub"]] += 1
        for s in range(4):
            rejected[s] += (r["rejected"] >> s) & 1
        rejected_mbs += r["rejected"] != 0
        forced += r["forced"]
        first += r["x"] == 0 and r["y"] == 0
        ties += r["tie"]
        restricted += r["restricted"]
        limits += r["block5_limit"]
        limit_hits += r["limit_hit"]
    print("%s: %d MBs, %d frames" % (name, len(results), first))
    print("  types      inter %d  i16 %d  i4 %d" % tuple(types))
    print("  i4 modes   " + " ".join("%d:%d" % (m, c) for m, c in enumerate(i4_modes)))
    print("  i16 modes  " + " ".join("%d:%d" % (m, c) for m, c in enumerate(i16_modes)))
    print("  shapes     " + " ".join("%d:%d" % (s, c) for s, c in enumerate(shapes)))
    print("  rejected   %d MBs, by shape %s" % (rejected_mbs, " ".join(str(c) for c in rejected)))
    print("  forced     %d" % forced)
    print("  refresh    %d MBs went intra though an inter shape cost less" % restricted)
    print("  ties       %d MBs with an equal-cost runner-up" % ties)
    print("  block 5    %d MBs without modes 3 and 7, %d where one would have won" % (limits, limit_hits))
    print("  qp         %d..%d, %d rises, %d falls" % (min(qps), max(qps), ups, downs))
    print("  qp steps   " + "  ".join("%s %d" % item for item in steps.items()))
    ests = [r["est"] for r in results]
    print("  est        %d..%d, mean %d" % (min(ests), max(ests), sum(ests) // len(ests)))
    return {"types": types, "i4": i4_modes, "i16": i16_modes, "shapes": shapes,
            "rejected": rejected, "forced": forced, "ups": ups, "downs": downs, "ties": ties,
            "limit_hits": limit_hits, "steps": list(steps.values())}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write tests/cases from the reference model")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    rng = random.Random(STREAM_SEED)
    sources, kinds, smooth_targets = build_sources(rng, STREAM_MBS)
    candidates = build_candidates(rng, sources, kinds, smooth_targets)
    write_streams(out, sources, candidates)

    totals = None
    for name, first, second, f2, count, start, seed in CASES:
        second = second or first
        cfg_first = model.capture_config(*first)
        cfg_second = model.capture_config(*second)
        results, state = model.run(cfg_first, cfg_second, f2, sources[start:], candidates[start:],
                                   count, act_drawer(seed))
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "cfg.hex"), first + [count, start, f2] + second, 8)
        write_lines(os.path.join(folder, "dec.hex"), [r["record"] for r in results], 32)
        write_lines(os.path.join(folder, "act.hex"), state.act, 4)
        summary = summarize(name, results)
        if totals is None:
            totals = summary
        else:
            for key, value in summary.items():
                if isinstance(value, list):
                    totals[key] = [a + b for a, b in zip(totals[key], value)]
                else:
                    totals[key] += value

    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write(README % (STREAM_MBS, case_table()))

    missing = []
    for key, label in (("i4", "intra 4x4 mode"), ("i16", "intra 16x16 mode"), ("shapes", "inter shape"),
                       ("rejected", "rejected shape"), ("types", "MB type")):
        missing += ["%s %d" % (label, i) for i, c in enumerate(totals[key]) if c == 0]
    if totals["forced"] == 0:
        missing.append("forced intra")
    if totals["limit_hits"] == 0:
        missing.append("block 5 refresh restriction changing a mode")
    if totals["ups"] == 0 or totals["downs"] == 0:
        missing.append("QP change in both directions")
    for label, count in zip(("QP step limited upwards", "QP step limited downwards",
                             "row start stepping up by 3 or more", "row start stepping down by 3 or more"),
                            totals["steps"]):
        if count == 0:
            missing.append(label)
    if missing:
        print("coverage gaps: " + ", ".join(missing))
        return 1
    print("coverage: every mode, shape, rejection, QP direction and QP step occurs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
