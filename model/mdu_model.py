#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mdu_model.py  Bit-exact reference model of the mode decision
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

LAMBDA = [
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 2, 2, 2, 2,
    3, 3, 3, 4, 4, 4, 5, 6, 6, 7,
    8, 9, 10, 11, 13, 14, 16, 18, 20, 23,
    25, 29, 32, 36, 40, 45, 51, 57, 64, 72,
    81, 91,
]

MF = [
    (13107, 5243, 8066),
    (11916, 4660, 7490),
    (10082, 4194, 6554),
    (9362, 3647, 5825),
    (8192, 3355, 5243),
    (7282, 2893, 4559),
]

V = [
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
]

# raster index of the block with decoding index k (the table is its own inverse)
DEC_TO_RASTER = [0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15]
RASTER_TO_DEC = [DEC_TO_RASTER.index(r) for r in range(16)]

POS_CLASS = [0 if (i % 2 == 0 and j % 2 == 0) else 1 if (i % 2 and j % 2) else 2
             for i in range(4) for j in range(4)]

SHAPE_PRICE = [1, 3, 3, 9]
PRICE_I16 = 7
PRICE_I4 = 5

# partitions as (x, y, width, height) inside the MB
PARTITIONS = [
    [(0, 0, 16, 16)],
    [(0, 0, 16, 8), (0, 8, 16, 8)],
    [(0, 0, 8, 16), (8, 0, 8, 16)],
    [(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)],
]

MB_INTER, MB_I16, MB_I4 = 0, 1, 2

DEFAULT_REGS = {
    "FRAME": (135 << 16) | 240,
    "REFRESH": 1,
    "SLICE": 1,
    "QP": (51 << 16) | (10 << 8) | 28,
    "RATE": (6 << 24) | (4 << 16) | 300,
}
REG_ORDER = ["FRAME", "REFRESH", "SLICE", "QP", "RATE"]


# ----------------------------------------------------------------------------
# Configuration capture
# ----------------------------------------------------------------------------

def capture_config(frame, refresh, slice_reg, qp, rate):
    width = frame & 0xFF
    height = (frame >> 16) & 0xFF
    lag = (rate >> 16) & 0xF
    width = min(max(width, 1), 240)
    height = min(max(height, 1), 135)
    # one-MB frames are taken as 2 x 1, like the core's field limits
    if width == 1 and height == 1:
        width = 2
    return {
        "W": width,
        "H": height,
        "R": refresh & 0xFF,
        "S": max(slice_reg & 0xFF, 1),
        "qp_init": min(qp & 0x3F, 51),
        "qp_min": min((qp >> 8) & 0x3F, 51),
        "qp_max": min((qp >> 16) & 0x3F, 51),
        "T": rate & 0xFFFF,
        "K": min(max(lag, 2), 8),
        "shift": (rate >> 24) & 0xF,
    }


# ----------------------------------------------------------------------------
# Arithmetic kernels
# ----------------------------------------------------------------------------

def exp_golomb_bits(d):
    k = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((k + 1).bit_length() - 1) + 1


def satd4(src, pred):
    d = [src[i] - pred[i] for i in range(16)]
    t = [0] * 16
    for r in range(4):
        a, b, c, e = d[4 * r], d[4 * r + 1], d[4 * r + 2], d[4 * r + 3]
        s01, d01, s23, d23 = a + b, a - b, c + e, c - e
        t[4 * r] = s01 + s23
        t[4 * r + 1] = s01 - s23
        t[4 * r + 2] = d01 - d23
        t[4 * r + 3] = d01 + d23
    total = 0
    for col in range(4):
        a, b, c, e = t[col], t[4 + col], t[8 + col], t[12 + col]
        s01, d01, s23, d23 = a + b, a - b, c + e, c - e
        total += abs(s01 + s23) + abs(s01 - s23) + abs(d01 - d23) + abs(d01 + d23)
    return (total + 1) >> 1


def hadamard4(m):
    # exact H m H with H the SATD matrix, m row major
    t = [0] * 16
    for r in range(4):
        a, b, c, e = m[4 * r], m[4 * r + 1], m[4 * r + 2], m[4 * r + 3]
        t[4 * r] = a + b + c + e
        t[4 * r + 1] = a + b - c - e
        t[4 * r + 2] = a - b - c + e
        t[4 * r + 3] = a - b + c - e
    out = [0] * 16
    for col in range(4):
        a, b, c, e = t[col], t[4 + col], t[8 + col], t[12 + col]
        out[col] = a + b + c + e
        out[4 + col] = a + b - c - e
        out[8 + col] = a - b - c + e
        out[12 + col] = a - b + c - e
    return out


def forward4(x):
    # W = Cf X Cf^T, rows first, exact
    t = [0] * 16
    for r in range(4):
        a, b, c, d = x[4 * r], x[4 * r + 1], x[4 * r + 2], x[4 * r + 3]
        s03, d03, s12, d12 = a + d, a - d, b + c, b - c
        t[4 * r] = s03 + s12
        t[4 * r + 1] = 2 * d03 + d12
        t[4 * r + 2] = s03 - s12
        t[4 * r + 3] = d03 - 2 * d12
    w = [0] * 16
    for col in range(4):
        a, b, c, d = t[col], t[4 + col], t[8 + col], t[12 + col]
        s03, d03, s12, d12 = a + d, a - d, b + c, b - c
        w[col] = s03 + s12
        w[4 + col] = 2 * d03 + d12
        w[8 + col] = s03 - s12
        w[12 + col] = d03 - 2 * d12
    return w


def limit_step(qp, previous, row_start):
    # QP of an MB from the rate formula's value and the QP of the MB before
    if row_start:
        return qp
    return min(max(qp, previous - 2), previous + 2)


def quant_offset(qp, intra):
    qbits = 15 + qp // 6
    return (1 << qbits) // 3 if intra else (1 << qbits) // 6


def quantize4(w, qp, intra):
    qbits = 15 + qp // 6
    mf = MF[qp % 6]
    f = quant_offset(qp, intra)
    levels = [0] * 16
    for i in range(16):
        v = w[i]
        mag = (abs(v) * mf[POS_CLASS[i]] + f) >> qbits
        levels[i] = -mag if v < 0 else mag
    return levels


def dequantize4(levels, qp):
    q = qp // 6
    scale = V[qp % 6]
    return [(levels[i] * scale[POS_CLASS[i]]) << q for i in range(16)]


def inverse4(d):
    # horizontal pass on every row, then vertical pass on every column
    f = [0] * 16
    for r in range(4):
        d0, d1, d2, d3 = d[4 * r], d[4 * r + 1], d[4 * r + 2], d[4 * r + 3]
        e0, e1 = d0 + d2, d0 - d2
        e2, e3 = (d1 >> 1) - d3, d1 + (d3 >> 1)
        f[4 * r] = e0 + e3
        f[4 * r + 1] = e1 + e2
        f[4 * r + 2] = e1 - e2
        f[4 * r + 3] = e0 - e3
    out = [0] * 16
    for col in range(4):
        f0, f1, f2, f3 = f[col], f[4 + col], f[8 + col], f[12 + col]
        g0, g1 = f0 + f2, f0 - f2
        g2, g3 = (f1 >> 1) - f3, f1 + (f3 >> 1)
        out[col] = (g0 + g3 + 32) >> 6
        out[4 + col] = (g1 + g2 + 32) >> 6
        out[8 + col] = (g1 - g2 + 32) >> 6
        out[12 + col] = (g0 - g3 + 32) >> 6
    return out


def reconstruct4(pred, residual):
    return [min(max(pred[i] + residual[i], 0), 255) for i in range(16)]


def block_bits(levels, skip_dc=False):
    bits = 1
    for i in range(1 if skip_dc else 0, 16):
        v = levels[i]
        if v:
            bits += 1 + min(abs(v), 15)
    return bits


def code_block(src, pred, qp, intra):
    # residual coding of one 4x4 block: levels and reconstruction
    w = forward4([src[i] - pred[i] for i in range(16)])
    levels = quantize4(w, qp, intra)
    recon = reconstruct4(pred, inverse4(dequantize4(levels, qp)))
    return levels, recon


def code_i16(src_blocks, pred_blocks, qp):
    # intra 16x16 with the DC Hadamard path, blocks in raster order
    q, r = qp // 6, qp % 6
    qbits = 15 + q
    f = quant_offset(qp, True)
    coeffs = [forward4([s[i] - p[i] for i in range(16)])
              for s, p in zip(src_blocks, pred_blocks)]
    ac_levels = [quantize4(w, qp, True) for w in coeffs]

    # WD[i][j] holds block (column i, row j); kept transposed consistently
    wd = [coeffs[4 * (k % 4) + k // 4][0] for k in range(16)]
    yd = [v >> 1 for v in hadamard4(wd)]
    mf0 = MF[r][0]
    dc_levels = []
    for v in yd:
        mag = (abs(v) * mf0 + 2 * f) >> (qbits + 1)
        dc_levels.append(-mag if v < 0 else mag)
    c = hadamard4(dc_levels)
    scale = 16 * V[r][0]
    if q >= 6:
        dcy = [(v * scale) << (q - 6) for v in c]
    else:
        dcy = [(v * scale + (1 << (5 - q))) >> (6 - q) for v in c]

    recon_blocks = []
    for b in range(16):
        d = dequantize4(ac_levels[b], qp)
        d[0] = dcy[4 * (b % 4) + b // 4]
        recon_blocks.append(reconstruct4(pred_blocks[b], inverse4(d)))
    bits = block_bits(dc_levels) + sum(block_bits(lv, skip_dc=True) for lv in ac_levels)
    return recon_blocks, bits


# ----------------------------------------------------------------------------
# MB and block layout helpers
# ----------------------------------------------------------------------------

def mb_blocks(mb):
    # 16x16 row-major pixels to 16 raster blocks of 16 pixels
    blocks = []
    for b in range(16):
        bx, by = 4 * (b % 4), 4 * (b // 4)
        blk = []
        for r in range(4):
            base = 16 * (by + r) + bx
            blk.extend(mb[base:base + 4])
        blocks.append(blk)
    return blocks


def blocks_to_mb(blocks):
    mb = [0] * 256
    for b in range(16):
        bx, by = 4 * (b % 4), 4 * (b // 4)
        blk = blocks[b]
        for r in range(4):
            base = 16 * (by + r) + bx
            mb[base:base + 4] = blk[4 * r:4 * r + 4]
    return mb


# ----------------------------------------------------------------------------
# Intra 4x4 prediction
# ----------------------------------------------------------------------------
# Neighbor vector: 0 = p[-1,-1], 1..8 = p[0..7,-1], 9..12 = p[-1,0..3]

def _nb(x, y):
    if x < 0 and y < 0:
        return 0
    if y < 0:
        return 1 + x
    return 9 + y


def _build_i4_taps():
    taps = {}

    def t2(a, b):
        return ((_nb(*a), 1), (_nb(*b), 1)), 1, 1

    def t3(a, b, c):
        return ((_nb(*a), 1), (_nb(*b), 2), (_nb(*c), 1)), 2, 2

    taps[0] = [(((_nb(x, -1), 1),), 0, 0) for y in range(4) for x in range(4)]
    taps[1] = [(((_nb(-1, y), 1),), 0, 0) for y in range(4) for x in range(4)]

    ddl = []
    for y in range(4):
        for x in range(4):
            if x == 3 and y == 3:
                ddl.append((((_nb(6, -1), 1), (_nb(7, -1), 3)), 2, 2))
            else:
                ddl.append(t3((x + y, -1), (x + y + 1, -1), (x + y + 2, -1)))
    taps[3] = ddl

    ddr = []
    for y in range(4):
        for x in range(4):
            if x > y:
                ddr.append(t3((x - y - 2, -1), (x - y - 1, -1), (x - y, -1)))
            elif x < y:
                ddr.append(t3((-1, y - x - 2), (-1, y - x - 1), (-1, y - x)))
            else:
                ddr.append(t3((0, -1), (-1, -1), (-1, 0)))
    taps[4] = ddr

    vr = []
    for y in range(4):
        for x in range(4):
            z = 2 * x - y
            if z >= 0 and z % 2 == 0:
                vr.append(t2((x - (y >> 1) - 1, -1), (x - (y >> 1), -1)))
            elif z > 0:
                vr.append(t3((x - (y >> 1) - 2, -1), (x - (y >> 1) - 1, -1), (x - (y >> 1), -1)))
            elif z == -1:
                vr.append(t3((-1, 0), (-1, -1), (0, -1)))
            else:
                vr.append(t3((-1, y - 1), (-1, y - 2), (-1, y - 3)))
    taps[5] = vr

    hd = []
    for y in range(4):
        for x in range(4):
            z = 2 * y - x
            if z >= 0 and z % 2 == 0:
                hd.append(t2((-1, y - (x >> 1) - 1), (-1, y - (x >> 1))))
            elif z > 0:
                hd.append(t3((-1, y - (x >> 1) - 2), (-1, y - (x >> 1) - 1), (-1, y - (x >> 1))))
            elif z == -1:
                hd.append(t3((-1, 0), (-1, -1), (0, -1)))
            else:
                hd.append(t3((x - 1, -1), (x - 2, -1), (x - 3, -1)))
    taps[6] = hd

    vl = []
    for y in range(4):
        for x in range(4):
            if y % 2 == 0:
                vl.append(t2((x + (y >> 1), -1), (x + (y >> 1) + 1, -1)))
            else:
                vl.append(t3((x + (y >> 1), -1), (x + (y >> 1) + 1, -1), (x + (y >> 1) + 2, -1)))
    taps[7] = vl

    hu = []
    for y in range(4):
        for x in range(4):
            z = x + 2 * y
            if z < 5 and z % 2 == 0:
                hu.append(t2((-1, y + (x >> 1)), (-1, y + (x >> 1) + 1)))
            elif z < 5:
                hu.append(t3((-1, y + (x >> 1)), (-1, y + (x >> 1) + 1), (-1, y + (x >> 1) + 2)))
            elif z == 5:
                hu.append((((_nb(-1, 2), 1), (_nb(-1, 3), 3)), 2, 2))
            else:
                hu.append((((_nb(-1, 3), 1),), 0, 0))
    taps[8] = hu
    return taps


I4_TAPS = _build_i4_taps()


def predict_i4(mode, nb, have_top, have_left):
    if mode == 2:
        if have_top and have_left:
            dc = (sum(nb[1:5]) + sum(nb[9:13]) + 4) >> 3
        elif have_left:
            dc = (sum(nb[9:13]) + 2) >> 2
        elif have_top:
            dc = (sum(nb[1:5]) + 2) >> 2
        else:
            dc = 128
        return [dc] * 16
    out = []
    for taps, rnd, sh in I4_TAPS[mode]:
        acc = rnd
        for idx, wgt in taps:
            acc += wgt * nb[idx]
        out.append(acc >> sh)
    return out


# ----------------------------------------------------------------------------
# Intra 16x16 prediction
# ----------------------------------------------------------------------------

def predict_i16(mode, top, left, corner, have_top, have_left):
    if mode == 0:
        return [top[x] for y in range(16) for x in range(16)]
    if mode == 1:
        return [left[y] for y in range(16) for x in range(16)]
    if mode == 2:
        if have_top and have_left:
            dc = (sum(top) + sum(left) + 16) >> 5
        elif have_left:
            dc = (sum(left) + 8) >> 4
        elif have_top:
            dc = (sum(top) + 8) >> 4
        else:
            dc = 128
        return [dc] * 256

    # plane, p[-1,-1] stands in at x' = 7 and y' = 7
    def above(i):
        return corner if i < 0 else top[i]

    def beside(i):
        return corner if i < 0 else left[i]

    h = sum((i + 1) * (above(8 + i) - above(6 - i)) for i in range(8))
    v = sum((i + 1) * (beside(8 + i) - beside(6 - i)) for i in range(8))
    a = 16 * (left[15] + top[15])
    b = (5 * h + 32) >> 6
    c = (5 * v + 32) >> 6
    out = []
    for y in range(16):
        for x in range(16):
            out.append(min(max((a + b * (x - 7) + c * (y - 7) + 16) >> 5, 0), 255))
    return out


# ----------------------------------------------------------------------------
# Descriptor fields
# ----------------------------------------------------------------------------

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_desc(desc):
    return (_signed(desc, 14), _signed(desc >> 14, 12),
            _signed(desc >> 26, 14), _signed(desc >> 40, 12))


def pack_desc(mvx, mvy, mvpx, mvpy):
    return ((mvx & 0x3FFF) | ((mvy & 0xFFF) << 14)
            | ((mvpx & 0x3FFF) << 26) | ((mvpy & 0xFFF) << 40))


# ----------------------------------------------------------------------------
# State
# ----------------------------------------------------------------------------

class CoreState:
    def __init__(self):
        self.n = 0
        self.frame = -1
        self.x = 0
        self.y = 0
        self.cfg = None
        self.column = 0
        self.next_column = 0
        self.maps = [[0] * 256, [0] * 256]
        self.current_map = 1
        self.accumulator = 0
        self.line = {}
        self.left_pixels = [0] * 16
        self.corner = 0
        self.left_modes = None
        self.deficit = 0
        self.applied = 0
        self.qp = 0
        self.est = []
        self.act = []


def _map_bit(words, index):
    return (words[index >> 7] >> (index & 127)) & 1


# ----------------------------------------------------------------------------
# Refresh check
# ----------------------------------------------------------------------------

def _touched(start, size, mv, limit):
    lo = start + (mv >> 2)
    hi = lo + size - 1
    if mv & 3:
        lo -= 2
        hi += 3
    lo = min(max(lo, 0), limit - 1)
    hi = min(max(hi, 0), limit - 1)
    return range(lo >> 4, (hi >> 4) + 1)


def shape_rejected(shape, descs, x, y, width, height, ref_map):
    for part, (px, py, pw, ph) in enumerate(PARTITIONS[shape]):
        mvx, mvy, _, _ = unpack_desc(descs[part])
        cols = _touched(16 * x + px, pw, mvx, 16 * width)
        rows = _touched(16 * y + py, ph, mvy, 16 * height)
        for my in rows:
            for mx in cols:
                if not _map_bit(ref_map, my * width + mx):
                    return True
    return False


def vector_price(shape, descs):
    bits = 0
    for part in range(len(PARTITIONS[shape])):
        mvx, mvy, mvpx, mvpy = unpack_desc(descs[part])
        bits += exp_golomb_bits(mvx - mvpx) + exp_golomb_bits(mvy - mvpy)
    return bits


# ----------------------------------------------------------------------------
# Intra 4x4 loop
# ----------------------------------------------------------------------------

def intra4_loop(src_blocks, top, top_right, corner, left, avail, qp, lam,
                left_modes, block5_limit):
    have_a, have_b, have_c, have_d = avail
    recon = [None] * 16
    modes_raster = [0] * 16
    levels_raster = [None] * 16
    total = 0
    mode_bits = 0
    limit_hit = False

    for k in range(16):
        rb = DEC_TO_RASTER[k]
        bx, by = rb % 4, rb // 4

        # neighbor pixels
        nb = [0] * 13
        have_left = bx > 0 or have_a
        have_top = by > 0 or have_b
        if bx > 0 and by > 0:
            have_corner = True
        elif by > 0:
            have_corner = have_a
        elif bx > 0:
            have_corner = have_b
        else:
            have_corner = have_d
        if by == 0:
            have_right = have_c if bx == 3 else have_b
        else:
            have_right = bx < 3 and RASTER_TO_DEC[rb - 3] < k

        if have_top:
            if by > 0:
                row = recon[rb - 4]
                nb[1:5] = row[12:16]
            else:
                nb[1:5] = top[4 * bx:4 * bx + 4]
            if have_right:
                if by > 0:
                    nb[5:9] = recon[rb - 3][12:16]
                elif bx == 3:
                    nb[5:9] = top_right[0:4]
                else:
                    nb[5:9] = top[4 * bx + 4:4 * bx + 8]
            else:
                nb[5:9] = [nb[4]] * 4
        if have_left:
            if bx > 0:
                blk = recon[rb - 1]
                nb[9:13] = [blk[3], blk[7], blk[11], blk[15]]
            else:
                nb[9:13] = left[4 * by:4 * by + 4]
        if have_corner:
            if bx > 0 and by > 0:
                nb[0] = recon[rb - 5][15]
            elif by > 0:
                nb[0] = left[4 * by - 1]
            elif bx > 0:
                nb[0] = top[4 * bx - 1]
            else:
                nb[0] = corner

        # allowed modes
        allowed = [2]
        if have_top:
            allowed += [0, 3, 7]
        if have_left:
            allowed += [1, 8]
        if have_top and have_left and have_corner:
            allowed += [4, 5, 6]
        limited = []
        if k == 5 and block5_limit:
            limited = [m for m in allowed if m in (3, 7)]
            allowed = [m for m in allowed if m not in (3, 7)]
        allowed.sort()

        # most probable mode
        if by == 0:
            mpm = 2
        else:
            if bx > 0:
                mode_a = modes_raster[rb - 1]
            elif have_a:
                mode_a = left_modes[by] if left_modes is not None else 2
            else:
                mode_a = None
            mode_b = modes_raster[rb - 4]
            mpm = 2 if mode_a is None else min(mode_a, mode_b)

        best = None
        src = src_blocks[rb]
        for m in allowed:
            pred = predict_i4(m, nb, have_top, have_left)
            cost = satd4(src, pred) + lam * (1 if m == mpm else 4)
            if best is None or cost < best[0]:
                best = (cost, m, pred)
        cost, mode, pred = best
        for m in limited:
            pred_limited = predict_i4(m, nb, have_top, have_left)
            if satd4(src, pred_limited) + lam * (1 if m == mpm else 4) < cost:
                limit_hit = True
        total += cost
        mode_bits += 1 if mode == mpm else 4
        levels, rec = code_block(src, pred, qp, True)
        recon[rb] = rec
        modes_raster[rb] = mode
        levels_raster[rb] = levels

    return total, modes_raster, levels_raster, recon, mode_bits, limit_hit


# ----------------------------------------------------------------------------
# One MB
# ----------------------------------------------------------------------------

def _start_frame(state, cfg_first, cfg_second, second_from):
    state.frame += 1
    if second_from and state.frame >= second_from:
        state.cfg = cfg_second
    else:
        state.cfg = cfg_first
    state.column = state.next_column if state.frame > 0 else 0
    state.current_map ^= 1
    state.accumulator = 0


def process_mb(state, src_mb, me_mb, cfg_first, cfg_second, second_from, act_source):
    if state.x == 0 and state.y == 0:
        _start_frame(state, cfg_first, cfg_second, second_from)
    cfg = state.cfg
    n, x, y = state.n, state.x, state.y
    width, height = cfg["W"], cfg["H"]
    column, refresh = state.column, cfg["R"]

    # rate correction and QP
    if x == 0:
        state.deficit = 0
    while state.applied <= n - cfg["K"]:
        m = state.applied
        if n - m <= x:
            state.deficit += state.act[m] - state.est[m]
        state.applied += 1
    formula_qp = min(max(cfg["qp_init"] + (state.deficit >> cfg["shift"]), cfg["qp_min"]), cfg["qp_max"])
    qp = limit_step(formula_qp, state.qp, x == 0)
    state.qp = qp
    lam = LAMBDA[qp]

    # availability and neighbor pixels
    have_a = x > 0
    have_b = y % cfg["S"] != 0
    have_c = have_b and x < width - 1
    have_d = have_b and x > 0
    top = state.line.get(x) if have_b else None
    top_right = state.line.get(x + 1) if have_c else None
    corner = state.corner if have_d else None
    left = state.left_pixels if have_a else None
    left_modes = state.left_modes if have_a else None

    forced = refresh > 0 and column <= x < column + refresh
    clean = x < column
    block5_limit = x + 1 == column + refresh and have_c

    src_blocks = mb_blocks(src_mb)

    # intra 4x4
    i4_cost, i4_modes, i4_levels, i4_recon, i4_mode_bits, limit_hit = intra4_loop(
        src_blocks, top, top_right, corner, left, (have_a, have_b, have_c, have_d),
        qp, lam, left_modes, block5_limit)
    i4_cost += PRICE_I4 * lam

    # intra 16x16
    i16_allowed = [2]
    if have_b:
        i16_allowed.append(0)
    if have_a:
        i16_allowed.append(1)
    if have_a and have_b and have_d:
        i16_allowed.append(3)
    i16_allowed.sort()
    i16_best = None
    for m in i16_allowed:
        pred = predict_i16(m, top, left, corner, have_b, have_a)
        pred_blocks = mb_blocks(pred)
        cost = sum(satd4(src_blocks[b], pred_blocks[b]) for b in range(16)) + PRICE_I16 * lam
        if i16_best is None or cost < i16_best[0]:
            i16_best = (cost, m, pred_blocks)

    # inter shapes and refresh check
    preds, descs = me_mb
    rejected = 0
    inter = []
    for s in range(4):
        if clean and shape_rejected(s, descs[s], x, y, width, height, state.maps[state.current_map ^ 1]):
            rejected |= 1 << s
        pred_blocks = mb_blocks(preds[s])
        mv_bits = vector_price(s, descs[s])
        cost = (sum(satd4(src_blocks[b], pred_blocks[b]) for b in range(16))
                + lam * (SHAPE_PRICE[s] + mv_bits))
        inter.append((cost, s, pred_blocks, mv_bits))

    # decision
    best = None
    if not forced:
        for cost, s, pred_blocks, mv_bits in inter:
            if not (rejected >> s) & 1 and (best is None or cost < best[0]):
                best = (cost, MB_INTER, s)
    if best is None or i16_best[0] < best[0]:
        best = (i16_best[0], MB_I16, i16_best[1])
    if i4_cost < best[0]:
        best = (i4_cost, MB_I4, 0)
    win_cost, mb_type, sub = best

    # statistics only
    considered = [i4_cost, i16_best[0]]
    if not forced:
        considered += [c for c, s, _, _ in inter if not (rejected >> s) & 1]
    tie = considered.count(win_cost) > 1
    best_inter = min(c for c, _, _, _ in inter)
    restricted = mb_type != MB_INTER and best_inter < win_cost

    # final coding of the winner
    if mb_type == MB_I4:
        recon = i4_recon
        est = PRICE_I4 + i4_mode_bits + sum(block_bits(lv) for lv in i4_levels)
    elif mb_type == MB_I16:
        recon, coef_bits = code_i16(src_blocks, i16_best[2], qp)
        est = PRICE_I16 + coef_bits
    else:
        pred_blocks, mv_bits = inter[sub][2], inter[sub][3]
        recon = []
        coef_bits = 0
        for b in range(16):
            levels, rec = code_block(src_blocks[b], pred_blocks[b], qp, False)
            recon.append(rec)
            coef_bits += block_bits(levels)
        est = SHAPE_PRICE[sub] + mv_bits + coef_bits
    est = min(est, 4095)

    # rate charge
    state.deficit += est - cfg["T"]
    state.est.append(est)
    if not -(1 << 25) <= state.deficit < (1 << 25):
        raise ValueError("MB %d: deficit %d leaves 26 bits" % (n, state.deficit))

    # record
    modes_field = 0
    if mb_type == MB_I4:
        for k in range(16):
            modes_field |= i4_modes[DEC_TO_RASTER[k]] << (4 * k)
    record = ((n & 0xFF) | (x << 8) | (y << 16) | (mb_type << 24) | (sub << 26)
              | (qp << 28) | (int(forced) << 34) | (int(x == 0 and y == 0) << 35)
              | (rejected << 36) | (est << 40) | (modes_field << 64))

    # line buffer and left neighbor
    # The next MB's above-left pixel is the old word x, read before this write.
    recon_mb = blocks_to_mb(recon)
    state.corner = state.line.get(x, [0] * 16)[15]
    state.line[x] = recon_mb[240:256]
    state.left_pixels = [recon_mb[16 * r + 15] for r in range(16)]
    state.left_modes = ([i4_modes[4 * r + 3] for r in range(4)] if mb_type == MB_I4 else None)

    # map bit
    index = y * width + x
    if x < column + refresh:
        state.accumulator |= 1 << (index & 127)
    last = x == width - 1 and y == height - 1
    if (index & 127) == 127 or last:
        state.maps[state.current_map][index >> 7] = state.accumulator
        state.accumulator = 0
    if last:
        state.next_column = column + refresh if column + refresh < width else 0

    # actual bits of this MB
    if callable(act_source):
        state.act.append(act_source(n, est))
    else:
        state.act.append(act_source[n])

    # next position
    state.n += 1
    state.x += 1
    if state.x == width:
        state.x = 0
        state.y += 1
        if state.y == height:
            state.y = 0

    return {
        "record": record, "n": n, "x": x, "y": y, "frame": state.frame,
        "type": mb_type, "sub": sub, "qp": qp, "formula_qp": formula_qp, "forced": forced, "clean": clean,
        "rejected": rejected, "est": est, "i4_modes": i4_modes, "column": column,
        "tie": tie, "restricted": restricted, "block5_limit": block5_limit, "limit_hit": limit_hit,
    }


def run(cfg_first, cfg_second, second_from, src_mbs, me_mbs, count, act_source):
    state = CoreState()
    results = []
    for n in range(count):
        results.append(process_mb(state, src_mbs[n], me_mbs[n], cfg_first, cfg_second,
                                  second_from, act_source))
    return results, state


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith(("#", "//"))]


def word_to_row(word):
    return [(word >> (8 * i)) & 0xFF for i in range(16)]


def load_streams(folder):
    src_words = read_hex(os.path.join(folder, "stream_src.hex"))
    me_words = read_hex(os.path.join(folder, "stream_me.hex"))
    src_mbs = []
    for i in range(len(src_words) // 16):
        mb = []
        for r in range(16):
            mb.extend(word_to_row(src_words[16 * i + r]))
        src_mbs.append(mb)
    me_mbs = []
    mask = (1 << 128) - 1
    for i in range(len(me_words) // 64):
        preds, descs = [], []
        for s in range(4):
            mb = []
            shape_descs = []
            for b in range(16):
                word = me_words[64 * i + 16 * s + b]
                mb.extend(word_to_row(word & mask))
                if b < len(PARTITIONS[s]):
                    shape_descs.append(word >> 128)
            preds.append(mb)
            descs.append(shape_descs)
        me_mbs.append((preds, descs))
    return src_mbs, me_mbs


def configs_from_words(words):
    first = capture_config(*words[0:5])
    count, first_mb, second_from = words[5], words[6], words[7]
    second = capture_config(*words[8:13])
    return first, second, second_from, count, first_mb


def decode_record(record):
    modes = [(record >> (64 + 4 * k)) & 0xF for k in range(16)]
    return ("tag %3d mb (%3d,%3d) type %d sub %d qp %2d forced %d first %d rejected %x est %4d modes %s"
            % (record & 0xFF, (record >> 8) & 0xFF, (record >> 16) & 0xFF, (record >> 24) & 3,
               (record >> 26) & 3, (record >> 28) & 0x3F, (record >> 34) & 1, (record >> 35) & 1,
               (record >> 36) & 0xF, (record >> 40) & 0xFFF, "".join("%x" % m for m in modes)))


def check_case(case_dir, trace=False):
    stream_dir = os.path.dirname(os.path.abspath(case_dir))
    src_mbs, me_mbs = load_streams(stream_dir)
    first, second, second_from, count, first_mb = configs_from_words(
        read_hex(os.path.join(case_dir, "cfg.hex")))
    act = read_hex(os.path.join(case_dir, "act.hex"))
    expected = read_hex(os.path.join(case_dir, "dec.hex"))
    results, _ = run(first, second, second_from, src_mbs[first_mb:], me_mbs[first_mb:], count, act)
    errors = 0
    for res, want in zip(results, expected):
        if trace:
            print("%4d %s act %d" % (res["n"], decode_record(res["record"]), act[res["n"]]))
        if res["record"] != want:
            errors += 1
            if errors <= 5:
                print("MB %d: model %032x file %032x" % (res["n"], res["record"], want))
    if len(expected) != count:
        errors += 1
        print("dec.hex holds %d records, cfg.hex says %d" % (len(expected), count))
    print("%s: %d MBs, %d mismatches" % (case_dir, count, errors))
    return errors == 0


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # lambda table
    expect("lambda length", len(LAMBDA), 52)
    expect("lambda qp 28", LAMBDA[28], 6)
    expect("lambda qp 51", LAMBDA[51], 91)
    expect("lambda monotonic", all(a <= b for a, b in zip(LAMBDA, LAMBDA[1:])), True)
    expect("lambda sum", sum(LAMBDA), 834)

    # MF x V stays within 16 of 2^17 times 1, 0.64 and 0.8 for every r
    for r in range(6):
        for cls, target in enumerate((131072, 83886, 104858)):
            expect("MF x V r=%d class %d" % (r, cls), abs(MF[r][cls] * V[r][cls] - target) <= 16, True)

    # decoding order
    expect("decoding order", DEC_TO_RASTER, [0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15])
    expect("decoding order inverse", [DEC_TO_RASTER[RASTER_TO_DEC[r]] for r in range(16)], list(range(16)))
    no_right = [k for k in range(16)
                if DEC_TO_RASTER[k] // 4 > 0
                and not (DEC_TO_RASTER[k] % 4 < 3 and RASTER_TO_DEC[DEC_TO_RASTER[k] - 3] < k)]
    expect("blocks without above-right", no_right, [3, 7, 11, 13, 15])

    # Exp-Golomb lengths
    expect("exp-golomb", [exp_golomb_bits(d) for d in (0, 1, -1, 2, -2, 3, -3, 4, -7, 8)],
           [1, 3, 3, 5, 5, 5, 5, 7, 7, 9])
    expect("exp-golomb far", exp_golomb_bits(-16382), 29)

    # QP step limit
    expect("step up", limit_step(35, 28, False), 30)
    expect("step down", limit_step(20, 28, False), 26)
    expect("step inside", [limit_step(q, 28, False) for q in (26, 27, 29, 30)], [26, 27, 29, 30])
    expect("step at row start", limit_step(40, 28, True), 40)
    expect("step below 2", limit_step(0, 1, False), 0)

    # flat residual 10 at QP 28
    w = forward4([10] * 16)
    expect("flat forward", w, [160] + [0] * 15)
    levels = quantize4(w, 28, True)
    expect("flat level", levels, [2] + [0] * 15)
    expect("flat dequant", dequantize4(levels, 28), [512] + [0] * 15)
    expect("flat inverse", inverse4(dequantize4(levels, 28)), [8] * 16)

    # single residual 20 at (0, 0), QP 0
    x = [20] + [0] * 15
    w = forward4(x)
    expect("impulse forward", w, [20, 40, 20, 20, 40, 80, 40, 40, 20, 40, 20, 20, 20, 40, 20, 20])
    levels = quantize4(w, 0, True)
    expect("impulse levels", levels, [8, 10, 8, 5, 10, 13, 10, 6, 8, 10, 8, 5, 5, 6, 5, 3])
    deq = dequantize4(levels, 0)
    expect("impulse dequant", deq, [80, 130, 80, 65, 130, 208, 130, 96, 80, 130, 80, 65, 65, 96, 65, 48])
    expect("impulse inverse", inverse4(deq), [20] + [0] * 15)
    neg = quantize4([-v for v in w], 0, False)
    expect("inter rounding", neg, [-8, -10, -8, -5, -10, -12, -10, -6, -8, -10, -8, -5, -5, -6, -5, -3])

    # intra 16x16 DC path, flat residual 10 at QP 28
    src = [[110] * 16 for _ in range(16)]
    pred = [[100] * 16 for _ in range(16)]
    recon, bits = code_i16(src, pred, 28)
    expect("i16 dc recon", recon, [[110] * 16] * 16)
    expect("i16 dc bits", bits, 1 + 11 + 16)

    # left half +10, right half -10: one DC level of 10 at vertical frequency 1
    src = [[110 if b % 4 < 2 else 90] * 16 for b in range(16)]
    recon, bits = code_i16(src, pred, 28)
    expect("i16 split recon", recon, src)
    expect("i16 split bits", bits, 1 + 11 + 16)

    # refresh check on an 8x4 frame whose reference map covers columns 0 and 1
    ref = [0] * 256
    ref[0] = sum(1 << (y * 8 + x) for y in range(4) for x in range(2))
    checks = [
        (0, 0, (80, 0), True),
        (0, 0, (64, 0), False),
        (0, 0, (61, 0), True),
        (0, 0, (-8000, 0), False),
        (0, 0, (8000, 0), True),
        (0, 0, (0, -2000), False),
        (2, 1, (0, 1), False),
        (2, 1, (1, 0), True),
    ]
    # MB (x, 1), shape 2 moves only its right partition
    for shape, mb_x, (mvx, mvy), want in checks:
        descs = [pack_desc(mvx, mvy, 0, 0)] * len(PARTITIONS[shape])
        if shape == 2:
            descs = [pack_desc(0, 0, 0, 0), pack_desc(mvx, mvy, 0, 0)]
        expect("refresh check shape %d mv (%d, %d)" % (shape, mvx, mvy),
               shape_rejected(shape, descs, mb_x, 1, 8, 4, ref), want)

    # SATD of a single impulse
    expect("satd impulse", satd4([5] + [0] * 15, [0] * 16), 40)

    if failures:
        for line in failures:
            print("FAIL " + line)
        print("selftest: %d failures" % len(failures))
        return False
    print("selftest: all checks passed")
    return True


def main():
    parser = argparse.ArgumentParser(description="Ubrique-MDU reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--check", nargs="*", metavar="CASE_DIR",
                        help="recompute a generated case and compare with its dec.hex")
    parser.add_argument("--trace", action="store_true", help="print every decision of the checked cases")
    args = parser.parse_args()
    ok = True
    ran = False
    if args.selftest:
        ok = selftest() and ok
        ran = True
    if args.check:
        for case_dir in args.check:
            ok = check_case(case_dir, args.trace) and ok
        ran = True
    if not ran:
        parser.print_help()
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
