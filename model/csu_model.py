#!/usr/bin/env python3
# ===========================================================================
# csu_model.py  Copperhead-CSU reference model
# ===========================================================================

import os
import struct
import sys

sys.path.insert(1, os.path.dirname(os.path.abspath(__file__)))

import csu_lane

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

NUM_FACES         = 6
FACE_NAMES        = ('+X', '-X', '+Y', '-Y', '+Z', '-Z')
DEFAULT_NEAR      = 0x3DCCCCCD
DEFAULT_FACE_SIZE = 10
DEFAULT_FACE_MASK = 0x3F
TRIANGLE_BITS     = 320
RECORD_BITS       = 512
PRIM_ID_MASK      = (1 << 30) - 1

SIGN_BIT          = 0x80000000
MAGNITUDE_MASK    = 0x7FFFFFFF
EXPONENT_MASK     = 0x7F800000
INFINITY_PATTERN  = 0x7F800000

# Face frame table, one (axis, negate) pair for each of u, v and d
X, Y, Z = 0, 1, 2
FACE_TABLE = (
    ((Z, True),  (Y, True),  (X, False)),
    ((Z, False), (Y, True),  (X, True)),
    ((X, False), (Z, False), (Y, False)),
    ((X, False), (Z, True),  (Y, True)),
    ((X, False), (Y, True),  (Z, False)),
    ((X, True),  (Y, True),  (Z, True)),
)

SETUP = 'setup'
CLIP  = 'clip'
CULL  = 'cull'
NONE  = 'none'

# ---------------------------------------------------------------------------
# Register values
# ---------------------------------------------------------------------------


def near_register(written):
    value = written & MAGNITUDE_MASK
    if value & EXPONENT_MASK == 0:
        value = 0x00800000
    return value


def face_size_register(written):
    return min(max(written & 0xF, 4), 12)


def face_mask_register(written):
    return written & DEFAULT_FACE_MASK


# ---------------------------------------------------------------------------
# Triangle word
# ---------------------------------------------------------------------------


def decode_triangle(word):
    coords = [(word >> (32 * index)) & 0xFFFFFFFF for index in range(9)]
    vertices = [tuple(coords[3 * vertex:3 * vertex + 3]) for vertex in range(3)]
    prim_id = (word >> 288) & PRIM_ID_MASK
    cull_mode = (word >> 318) & 3
    return vertices, prim_id, cull_mode


def encode_triangle(vertices, prim_id, cull_mode):
    word = 0
    for index, coord in enumerate(c for vertex in vertices for c in vertex):
        word |= (coord & 0xFFFFFFFF) << (32 * index)
    word |= (prim_id & PRIM_ID_MASK) << 288
    word |= (cull_mode & 3) << 318
    return word


# ---------------------------------------------------------------------------
# FP32 bit patterns
# ---------------------------------------------------------------------------


def decode_value(bits):
    return struct.unpack('>f', struct.pack('>I', bits))[0]


def is_nonfinite(bits):
    return bits & EXPONENT_MASK == EXPONENT_MASK


def flush_denormal(bits):
    if bits & EXPONENT_MASK == 0 and bits & 0x007FFFFF:
        return 0
    return bits


def negate(bits):
    return bits ^ SIGN_BIT


def order_key(bits):
    # Ordered key for finite patterns, with -0 equal to +0
    magnitude = bits & MAGNITUDE_MASK
    return -magnitude if bits & SIGN_BIT else magnitude


# ---------------------------------------------------------------------------
# Face frames
# ---------------------------------------------------------------------------


def face_frame(face, vertex):
    frame = []
    for axis, flip in FACE_TABLE[face]:
        bits = flush_denormal(vertex[axis])
        frame.append(negate(bits) if flip else bits)
    return tuple(frame)


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------


def inside_guard_band(u, v, d, face_exp):
    limit = (d & MAGNITUDE_MASK) + ((15 - face_exp) << 23)
    if limit >= INFINITY_PATTERN:
        return True
    return (u & MAGNITUDE_MASK) < limit and (v & MAGNITUDE_MASK) < limit


def classify_face(frames, near, face_exp):
    keys = [tuple(order_key(bits) for bits in frame) for frame in frames]
    near_key = order_key(near)

    # Plane culls
    if all(u > d for u, v, d in keys) or all(u < -d for u, v, d in keys):
        return CULL
    if all(v > d for u, v, d in keys) or all(v < -d for u, v, d in keys):
        return CULL
    behind = [d < near_key for u, v, d in keys]
    if all(behind):
        return CULL

    # Near crossing and guard band
    if any(behind):
        return CLIP
    for u, v, d in frames:
        if not inside_guard_band(u, v, d, face_exp):
            return CLIP
    return SETUP


def classify(vertices, near, face_exp):
    if any(is_nonfinite(coord) for vertex in vertices for coord in vertex):
        return [CULL] * NUM_FACES
    classes = []
    for face in range(NUM_FACES):
        frames = [face_frame(face, vertex) for vertex in vertices]
        classes.append(classify_face(frames, near, face_exp))
    return classes


# ---------------------------------------------------------------------------
# Triangle and case
# ---------------------------------------------------------------------------


class TriangleResult:

    def __init__(self, classes, outcomes, records, face_mask=DEFAULT_FACE_MASK):
        self.classes = classes
        self.outcomes = outcomes
        self.records = records
        self.face_mask = face_mask

    @property
    def reached(self):
        return [face for face in range(NUM_FACES)
                if self.classes[face] != CULL and self.face_mask >> face & 1]

    @property
    def dropped(self):
        return not self.reached


# A face that FACE_MASK disables is not reached: it gets no record and
# counts in no counter, whatever its class
def process_triangle(word, near=DEFAULT_NEAR, face_exp=DEFAULT_FACE_SIZE,
                     face_mask=DEFAULT_FACE_MASK):
    vertices, prim_id, cull_mode = decode_triangle(word)
    classes = classify(vertices, near, face_exp)
    outcomes = [NONE] * NUM_FACES
    records = [None] * NUM_FACES
    for face in range(NUM_FACES):
        if classes[face] == CULL or not face_mask >> face & 1:
            continue
        frames = tuple(bits for vertex in vertices
                       for bits in face_frame(face, vertex))
        clip = classes[face] == CLIP
        kind, record = csu_lane.setup(face, frames, prim_id, cull_mode, clip,
                                      near, face_exp)
        if kind == 'record':
            outcomes[face] = CLIP if clip else SETUP
            records[face] = record
        elif kind == 'cull' and not clip:
            outcomes[face] = CULL
        else:
            raise ValueError('lane returned %r for face %d' % (kind, face))
    return TriangleResult(classes, outcomes, records, face_mask)


class CaseResult:

    def __init__(self, near, face_exp, face_mask=DEFAULT_FACE_MASK):
        self.near = near
        self.face_exp = face_exp
        self.face_mask = face_mask
        self.triangles = 0
        self.faces = [[] for face in range(NUM_FACES)]
        self.drop_count = 0
        self.clip_count = 0
        self.cull_count = 0
        self.per_triangle = []

    @property
    def record_count(self):
        return sum(len(records) for records in self.faces)

    def add(self, result):
        self.triangles += 1
        self.per_triangle.append(result)
        if result.dropped:
            self.drop_count += 1
        for face in range(NUM_FACES):
            outcome = result.outcomes[face]
            if outcome == CULL:
                self.cull_count += 1
            elif outcome != NONE:
                self.faces[face].append(result.records[face])
                if outcome == CLIP:
                    self.clip_count += 1

    # Line 13 holds the disabled faces, so a case at the reset mask has 0
    def info_words(self):
        words = [self.triangles]
        words += [len(records) for records in self.faces]
        words += [self.near, self.face_exp, self.drop_count,
                  self.clip_count, self.cull_count, self.record_count,
                  ~self.face_mask & DEFAULT_FACE_MASK]
        words += [0] * (16 - len(words))
        return [word & 0xFFFFFFFF for word in words]

    # One word a triangle: bit 0 dropped, bits [6:4] area culls
    def count_words(self):
        return [int(triangle.dropped) | triangle.outcomes.count(CULL) << 4
                for triangle in self.per_triangle]


def run_case(words, near=DEFAULT_NEAR, face_exp=DEFAULT_FACE_SIZE,
             face_mask=DEFAULT_FACE_MASK):
    result = CaseResult(near, face_exp, face_mask)
    for word in words:
        result.add(process_triangle(word, near, face_exp, face_mask))
    return result


def case_face_mask(info):
    return ~info[13] & DEFAULT_FACE_MASK


# ---------------------------------------------------------------------------
# Hex files
# ---------------------------------------------------------------------------


def format_hex(value, bits):
    return '%0*x' % (bits // 4, value)


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream.read().split()]


def read_case(folder):
    words = read_hex(os.path.join(folder, 'tri.hex'))
    info = read_hex(os.path.join(folder, 'info.hex'))
    faces = [read_hex(os.path.join(folder, 'face%d.hex' % face))
             for face in range(NUM_FACES)]
    return words, info, faces


def write_case(folder, words, result, counts=False):
    os.makedirs(folder, exist_ok=True)

    def write(name, values, bits):
        with open(os.path.join(folder, name), 'w') as stream:
            for value in values:
                stream.write(format_hex(value, bits) + '\n')

    write('tri.hex', words, TRIANGLE_BITS)
    for face in range(NUM_FACES):
        write('face%d.hex' % face, result.faces[face], RECORD_BITS)
    write('info.hex', result.info_words(), 32)
    if counts:
        write('count.hex', result.count_words(), 32)


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------


def summary():
    lines = ['Copperhead-CSU reference model',
             '  %-28s %s' % ('faces', ' '.join(FACE_NAMES)),
             '  %-28s 0x%08X' % ('default NEAR', DEFAULT_NEAR),
             '  %-28s %d' % ('default FACE_SIZE', DEFAULT_FACE_SIZE),
             '  %-28s 0x%02X' % ('default FACE_MASK', DEFAULT_FACE_MASK),
             '  operators of one lane setup']
    for name, count in csu_lane.OPERATOR_COUNT.items():
        lines.append('    %-26s %d' % (name, count))
    return '\n'.join(lines)


if __name__ == '__main__':
    if sys.argv[1:] == ['--summary']:
        print(summary())
    else:
        sys.exit('usage: csu_model.py --summary')
