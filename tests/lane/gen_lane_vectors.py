#!/usr/bin/env python3
# ===========================================================================
# gen_lane_vectors.py  Setup lane test vectors from the lane model
# ===========================================================================

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import csu_lane  # noqa: E402

LATENCY_GAP = 40
NEAR_CHOICES = (0x3DCCCCCD, 0x3F800000, 0x3A83126F, 0x00800000, 0x3C23D70A, 0x41200000)
KIND_RECORD, KIND_CULL = 0, 1

# vector word, most significant field first
FIELDS = (("marker", 1), ("gap", 8), ("face_exp", 4), ("near", 32), ("cull_mode", 2),
          ("prim_id", 30), ("vertices", 288), ("clip", 1), ("face", 3), ("kind", 2),
          ("record", 512))
WORD_BITS = sum(width for _, width in FIELDS)
WORD_DIGITS = (WORD_BITS + 3) // 4


# ---------------------------------------------------------------------------
# Number helpers
# ---------------------------------------------------------------------------

def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    if (bits >> 23) & 0xFF == 0:
        return -0.0 if bits >> 31 else 0.0
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def pack_vertices(words):
    raw = 0
    for index, word in enumerate(words):
        raw |= (word & 0xFFFFFFFF) << (32 * index)
    return raw


# ---------------------------------------------------------------------------
# Face classification, as the classifiers decide it
# ---------------------------------------------------------------------------

def inside_guard(u_bits, d_bits, face_exp):
    limit = d_bits + ((15 - face_exp) << 23)
    if limit >= 0x7F800000:
        return True
    return (u_bits & 0x7FFFFFFF) < limit


def classify(raw, face, near_bits, face_exp):
    """'cull', 'clip' or 'setup' for one face."""
    words = [(raw >> (32 * i)) & 0xFFFFFFFF for i in range(9)]
    if not all(finite(w) for w in words):
        return "cull"
    frame = csu_lane.face_frame(face, raw)
    u = [value_of(frame[3 * i]) for i in range(3)]
    v = [value_of(frame[3 * i + 1]) for i in range(3)]
    d = [value_of(frame[3 * i + 2]) for i in range(3)]
    near = value_of(near_bits)
    if (all(u[i] > d[i] for i in range(3)) or all(u[i] < -d[i] for i in range(3))
            or all(v[i] > d[i] for i in range(3)) or all(v[i] < -d[i] for i in range(3))
            or all(d[i] < near for i in range(3))):
        return "cull"
    behind = [d[i] < near for i in range(3)]
    if any(behind):
        return "clip"
    for i in range(3):
        d_bits = frame[3 * i + 2]
        if not (inside_guard(frame[3 * i], d_bits, face_exp)
                and inside_guard(frame[3 * i + 1], d_bits, face_exp)):
            return "clip"
    return "setup"


# ---------------------------------------------------------------------------
# Triangle sources
# ---------------------------------------------------------------------------

def to_bits_tuple(points):
    return [bits_of(c) for p in points for c in p]


def random_direction(rng):
    while True:
        p = [rng.uniform(-1, 1) for _ in range(3)]
        norm = sum(c * c for c in p) ** 0.5
        if 0.05 < norm <= 1:
            return [c / norm for c in p]


def scene_triangle(rng):
    centre = [c * 10 ** rng.uniform(-1.5, 2.5) for c in random_direction(rng)]
    size = 10 ** rng.uniform(-6, 1.5) * max(abs(c) for c in centre)
    shape = rng.random()
    points = []
    for _ in range(3):
        points.append([centre[k] + rng.gauss(0, 1) * size for k in range(3)])
    if shape < 0.05:
        points[2] = list(points[0])
    elif shape < 0.1:
        t = rng.random()
        points[2] = [points[0][k] + t * (points[1][k] - points[0][k]) for k in range(3)]
    return to_bits_tuple(points)


FACE_AXIS = {0: (2, 1, 0, -1, -1, 1), 1: (2, 1, 0, 1, -1, -1), 2: (0, 2, 1, 1, 1, 1),
             3: (0, 2, 1, 1, -1, -1), 4: (0, 1, 2, 1, -1, 1), 5: (0, 1, 2, -1, -1, -1)}


def from_frame(face, frames):
    """Vertices (x, y, z) whose face frame is the given (u, v, d) list."""
    axis_u, axis_v, axis_d, sign_u, sign_v, sign_d = FACE_AXIS[face]
    points = []
    for u, v, d in frames:
        p = [0.0, 0.0, 0.0]
        p[axis_u] = sign_u * u
        p[axis_v] = sign_v * v
        p[axis_d] = sign_d * d
        points.append(p)
    return to_bits_tuple(points)


def guard_edge_triangle(rng, face, face_exp, near):
    band = 2.0 ** (15 - face_exp)
    frames = []
    for _ in range(3):
        d = near * 10 ** rng.uniform(0, 3)
        edge = band * (1 - rng.choice([2 ** -22, 2 ** -20, 2 ** -12, 0.001, 0.5]))
        u = rng.choice([-1, 1]) * d * (edge if rng.random() < 0.6 else rng.uniform(0, band))
        v = rng.choice([-1, 1]) * d * (edge if rng.random() < 0.4 else rng.uniform(0, band))
        frames.append((u, v, d))
    return from_frame(face, frames)


def pixel_triangle(rng, face, face_exp, near):
    """Small triangles near the face centre with pixel-sized edges."""
    size = 2.0 ** (face_exp - 1)
    d = near * 10 ** rng.uniform(0, 2)
    base = [rng.uniform(-1, 1), rng.uniform(-1, 1)]
    frames = []
    for _ in range(3):
        du = rng.choice([0, 1, 2, 0.5, 1 / 256, 7]) / size * rng.choice([-1, 1])
        dv = rng.choice([0, 1, 3, 0.25, 1 / 256]) / size * rng.choice([-1, 1])
        frames.append(((base[0] + du) * d, (base[1] + dv) * d, d))
    return from_frame(face, frames)


SPECIAL_WORDS = (0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
                 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x4B7FFFFF, 0x3DCCCCCD)


def arbitrary_word(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(SPECIAL_WORDS)
    if choice < 0.6:
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


# ---------------------------------------------------------------------------
# Vector list
# ---------------------------------------------------------------------------

def make_vector(rng, face, raw, clip, cull_mode, near, face_exp, gap):
    prim_id = rng.getrandbits(30)
    kind, record = csu_lane.setup_raw(face, raw, prim_id, cull_mode, clip, near, face_exp)
    return {"marker": 1, "gap": gap, "face_exp": face_exp, "near": near,
            "cull_mode": cull_mode, "prim_id": prim_id, "vertices": raw, "clip": clip,
            "face": face, "kind": KIND_CULL if kind == "cull" else KIND_RECORD,
            "record": record or 0}


def random_gap(rng):
    return 0 if rng.random() < 0.7 else rng.choice((1, 2, 3, 5, 11))


def generate(seed, scene_count, arbitrary_count):
    rng = random.Random(seed)
    vectors = []
    configs = [(face_exp, near) for face_exp in range(4, 13) for near in rng.sample(NEAR_CHOICES, 2)]
    rng.shuffle(configs)
    per_config = max(1, scene_count // len(configs))
    for face_exp, near in configs:
        first = True
        made = 0
        tries = 0
        while made < per_config and tries < 50 * per_config:
            tries += 1
            source = rng.random()
            if source < 0.6:
                words = scene_triangle(rng)
                faces = range(6)
            else:
                face = rng.randrange(6)
                if source < 0.8:
                    words = guard_edge_triangle(rng, face, face_exp, value_of(near))
                else:
                    words = pixel_triangle(rng, face, face_exp, value_of(near))
                faces = [face]
            raw = pack_vertices(words)
            for face in faces:
                decision = classify(raw, face, near, face_exp)
                if decision == "cull":
                    continue
                cull_mode = rng.choice((0, 0, 1, 2, 3)) if rng.random() < 0.5 else 0
                gap = LATENCY_GAP if first else random_gap(rng)
                first = False
                vectors.append(make_vector(rng, face, raw, int(decision == "clip"), cull_mode,
                                           near, face_exp, gap))
                made += 1
    first = True
    for _ in range(arbitrary_count):
        face_exp = rng.randint(4, 12) if first else vectors[-1]["face_exp"]
        near = rng.choice(NEAR_CHOICES) if first else vectors[-1]["near"]
        raw = pack_vertices([arbitrary_word(rng) for _ in range(9)])
        vectors.append(make_vector(rng, rng.randrange(6), raw, int(rng.random() < 0.2),
                                   rng.randrange(4), near, face_exp,
                                   LATENCY_GAP if first else random_gap(rng)))
        first = rng.random() < 0.01
    return vectors


def encode(vector):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (vector[name] & ((1 << width) - 1))
    return "%0*x" % (WORD_DIGITS, word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenes", type=int, default=4000)
    parser.add_argument("--arbitrary", type=int, default=1000)
    parser.add_argument("--out", default=os.path.join(HERE, "..", "cases", "lane", "lane_vectors.hex"))
    args = parser.parse_args()
    vectors = generate(args.seed, args.scenes, args.arbitrary)
    with open(args.out, "w") as handle:
        handle.write("// generated by tests/lane/gen_lane_vectors.py --seed %d --scenes %d "
                     "--arbitrary %d\n" % (args.seed, args.scenes, args.arbitrary))
        for vector in vectors:
            handle.write(encode(vector) + "\n")
    kinds = {}
    for vector in vectors:
        key = "cull" if vector["kind"] == KIND_CULL else ("clip" if vector["clip"] else "setup")
        kinds[key] = kinds.get(key, 0) + 1
    print("%d vectors (%s), %d bits each" % (
        len(vectors), ", ".join("%s %d" % item for item in sorted(kinds.items())), WORD_BITS))


if __name__ == "__main__":
    main()
