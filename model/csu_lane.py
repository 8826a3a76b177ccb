#!/usr/bin/env python3
# ===========================================================================
# csu_lane.py  Bit-exact model of one setup lane
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from csu_fp import (SIGN, fadd, fmul, fsub, is_zero, itof, recip,  # noqa: E402
                    scale, tofix)

OPERATOR_COUNT = {
    "recip": 4,
    "fmul": 15,
    "fsub": 4,
    "itof": 5,
    "tofix": 6,
    "integer_subtract": 10,
    "integer_multiply_24x24": 2,
}

CULL_NONE, CULL_NEGATIVE, CULL_POSITIVE, CULL_ALL = range(4)


# ---------------------------------------------------------------------------
# Face frames
# ---------------------------------------------------------------------------

# (axis, negate) for u, v and d; axis 0 is x, 1 is y, 2 is z
FACE_AXES = (
    ((2, 1), (1, 1), (0, 0)),
    ((2, 0), (1, 1), (0, 1)),
    ((0, 0), (2, 0), (1, 0)),
    ((0, 0), (2, 1), (1, 1)),
    ((0, 0), (1, 1), (2, 0)),
    ((0, 1), (1, 1), (2, 1)),
)


def flush_denormal(a):
    if (a >> 23) & 0xFF == 0 and a & 0x7FFFFF:
        return 0
    return a


def face_frame(face, vertices):
    """Nine face-frame words (u0, v0, d0, .. d2) from the 288 raw vertex bits."""
    words = []
    for vertex in range(3):
        coordinates = [flush_denormal((vertices >> (32 * (3 * vertex + axis))) & 0xFFFFFFFF)
                       for axis in range(3)]
        for axis, negate in FACE_AXES[face]:
            words.append(coordinates[axis] ^ (SIGN if negate else 0))
    return tuple(words)


# ---------------------------------------------------------------------------
# Record packing
# ---------------------------------------------------------------------------

def field(value, width):
    return value & ((1 << width) - 1)


def pack_fields(entries):
    record = 0
    for offset, width, value in entries:
        record |= field(value, width) << offset
    return record


def clip_record(face, prim_id):
    return pack_fields([(448, 30, prim_id), (478, 3, face), (481, 1, 1)])


def floor_pixel(value):
    return value >> 8


def ceil_pixel(value):
    return -((-value) >> 8)


def clamp(value, low, high):
    return max(low, min(high, value))


# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

def culled(area, cull_mode):
    if area == 0 or cull_mode == CULL_ALL:
        return True
    if cull_mode == CULL_NEGATIVE:
        return area < 0
    if cull_mode == CULL_POSITIVE:
        return area > 0
    return False


def setup(face, verts_uvd, prim_id, cull_mode, clip, near_bits, face_exp):
    if clip:
        return ("record", clip_record(face, prim_id))

    u = verts_uvd[0::3]
    v = verts_uvd[1::3]
    d = verts_uvd[2::3]

    w = [recip(d[i]) for i in range(3)]
    x = [tofix(fmul(u[i], w[i]), face_exp) for i in range(3)]
    y = [tofix(fmul(v[i], w[i]), face_exp) for i in range(3)]

    dx1, dy1 = x[1] - x[0], y[1] - y[0]
    dx2, dy2 = x[2] - x[0], y[2] - y[0]
    area = dx1 * dy2 - dx2 * dy1
    if culled(area, cull_mode):
        return ("cull", None)

    edge_a = [y[(i + 1) % 3] - y[(i + 2) % 3] for i in range(3)]
    edge_b = [x[(i + 2) % 3] - x[(i + 1) % 3] for i in range(3)]

    half = 1 << (face_exp - 1)
    xmin = clamp(floor_pixel(min(x)), -half, half)
    xmax = clamp(ceil_pixel(max(x)), -half, half)
    ymin = clamp(floor_pixel(min(y)), -half, half)
    ymax = clamp(ceil_pixel(max(y)), -half, half)

    r = recip(scale(itof(area), -16))
    g1 = fsub(w[1], w[0])
    g2 = fsub(w[2], w[0])
    fx1, fy1 = scale(itof(dx1), -8), scale(itof(dy1), -8)
    fx2, fy2 = scale(itof(dx2), -8), scale(itof(dy2), -8)
    wdx = fmul(fsub(fmul(g1, fy2), fmul(g2, fy1)), r)
    wdy = fmul(fsub(fmul(g2, fx1), fmul(g1, fx2)), r)
    z0 = fmul(near_bits, w[0])
    zdx = fmul(near_bits, wdx)
    zdy = fmul(near_bits, wdy)

    entries = [(0, 24, x[0]), (24, 24, y[0])]
    for i in range(3):
        entries += [(48 + 48 * i, 24, edge_a[i]), (72 + 48 * i, 24, edge_b[i])]
    entries += [(192, 16, xmin), (208, 16, xmax), (224, 16, ymin), (240, 16, ymax)]
    for index, word in enumerate((w[0], wdx, wdy, z0, zdx, zdy)):
        entries.append((256 + 32 * index, 32, word))
    entries += [(448, 30, prim_id), (478, 3, face), (482, 1, 1 if area < 0 else 0)]
    return ("record", pack_fields(entries))


def setup_raw(face, vertices, prim_id, cull_mode, clip, near_bits, face_exp):
    """The lane as the RTL sees it, from the raw 288 vertex bits."""
    return setup(face, face_frame(face, vertices), prim_id, cull_mode, clip,
                 near_bits, face_exp)


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def self_test():
    one, two, half = 0x3F800000, 0x40000000, 0x3F000000
    near = 0x3DCCCCCD
    ok = True

    def expect(name, condition):
        nonlocal ok
        if not condition:
            print("FAIL", name)
            ok = False

    triangle = (0, 0, one, half, 0, one, 0, half, one)
    kind, record = setup(4, triangle, 77, CULL_NONE, 0, near, 10)
    expect("setup kind", kind == "record")
    expect("X0 at centre", field(record, 24) == 0)
    expect("X1 from B2", field(record >> 168, 24) == 0.5 * 512 * 256)
    expect("primitive", field(record >> 448, 30) == 77)
    expect("face", field(record >> 478, 3) == 4)
    expect("positive area", (record >> 482) & 1 == 0)
    expect("bounding box", field(record >> 208, 16) == 256)
    expect("w0", field(record >> 256, 32) == one)
    expect("z0", field(record >> 352, 32) == near)
    expect("flat 1/w", field(record >> 288, 32) == 0 and field(record >> 320, 32) == 0)
    expect("cull mode 1 keeps", setup(4, triangle, 1, CULL_NEGATIVE, 0, near, 10)[0] == "record")
    expect("cull mode 2 culls", setup(4, triangle, 1, CULL_POSITIVE, 0, near, 10)[0] == "cull")
    flipped = triangle[3:6] + triangle[0:3] + triangle[6:9]
    expect("negative area", (setup(4, flipped, 1, CULL_NONE, 0, near, 10)[1] >> 482) & 1)
    expect("degenerate", setup(4, triangle[:3] * 3, 1, CULL_NONE, 0, near, 10)[0] == "cull")
    kind, record = setup(5, triangle, 3, CULL_ALL, 1, near, 10)
    expect("clip record", kind == "record" and field(record, 448) == 0
           and field(record >> 448, 30) == 3)
    expect("clip flag", (record >> 481) & 1 == 1 and field(record >> 478, 3) == 5)

    raw = 0
    coordinates = [0x3F800000, 0x40000000, 0x40400000, 0x00000001, SIGN, 0xC0800000,
                   0x3E800000, 0x3F000000, 0x3F400000]
    for index, word in enumerate(coordinates):
        raw |= word << (32 * index)
    frame = face_frame(0, raw)
    expect("swizzle +X", frame[0:3] == (0xC0400000, 0xC0000000, 0x3F800000))
    frame = face_frame(2, raw)
    expect("denormal flush", frame[3:6] == (0, 0xC0800000, SIGN))
    expect("zero test", is_zero(frame[3]))
    print("csu_lane self-test: %s" % ("pass" if ok else "FAIL"))
    return ok


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
