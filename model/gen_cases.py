#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py  Test vector generator for tests/cases
# ===========================================================================

import math
import os
import random
import struct
import sys

sys.path.insert(1, os.path.dirname(os.path.abspath(__file__)))

import csu_fp as fp
import csu_model as model
from csu_model import CLIP, CULL, NONE, SETUP, NUM_FACES

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), 'tests', 'cases')

NEAR_HALF      = 0x3F000000
NEAR_QUARTER   = 0x3E800000
NEAR_2E_3      = 0x3B03126F
POSITIVE_NAN   = 0x7FC00000
NEGATIVE_NAN   = 0xFFC00001
POSITIVE_INF   = 0x7F800000
NEGATIVE_INF   = 0xFF800000
DENORMAL_SMALL = 0x00000001
DENORMAL_LARGE = 0x807FFFFF

# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------


def bits(value):
    return struct.unpack('>I', struct.pack('>f', value))[0]


def from_frame(face, frame):
    vertex = [0, 0, 0]
    for (axis, flip), value in zip(model.FACE_TABLE[face], frame):
        vertex[axis] = -value if flip else value
    return tuple(vertex)


def from_frame_bits(face, frame):
    vertex = [0, 0, 0]
    for (axis, flip), value in zip(model.FACE_TABLE[face], frame):
        vertex[axis] = model.negate(value) if flip else value
    return tuple(vertex)


def to_bits(vertices):
    return [tuple(bits(coord) for coord in vertex) for vertex in vertices]


def face_triangle(rng, face, centre, size, depth, jitter=0.05):
    # Small triangle around centre (face units) at distance depth
    vertices = []
    for corner in range(3):
        angle = rng.uniform(0.0, 6.2832)
        radius = size * rng.uniform(0.5, 1.0)
        a = centre[0] + radius * math.cos(angle + corner * 2.0944)
        b = centre[1] + radius * math.sin(angle + corner * 2.0944)
        d = depth * rng.uniform(1.0 - jitter, 1.0 + jitter)
        vertices.append(from_frame(face, (a * d, b * d, d)))
    return to_bits(vertices)


def random_depth(rng, low=0.5, high=100.0):
    return low * (high / low) ** rng.random()


def pixel_size(rng, face_exp, low, high):
    # Triangle radius in face units for a radius in pixels
    pixels = low * (high / low) ** rng.random()
    return pixels / (1 << (face_exp - 1))


def edge_centre(rng, edge, across):
    along = rng.uniform(-0.9, 0.9)
    offset = rng.uniform(-across, across)
    side = 1.0 if edge & 1 else -1.0
    if edge < 2:
        return (side + offset, along)
    return (along, side + offset)


def corner_centre(rng, across):
    return (rng.choice((-1.0, 1.0)) + rng.uniform(-across, across),
            rng.choice((-1.0, 1.0)) + rng.uniform(-across, across))


def inner_centre(rng, size, margin=0.02):
    limit = 1.0 - size - margin
    return (rng.uniform(-limit, limit), rng.uniform(-limit, limit))


def swap_winding(vertices):
    return [vertices[0], vertices[2], vertices[1]]


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------


class Case:

    def __init__(self, name, near=model.DEFAULT_NEAR,
                 face_exp=model.DEFAULT_FACE_SIZE, prim_base=0,
                 face_mask=model.DEFAULT_FACE_MASK, counts=False):
        self.name = name
        self.near = near
        self.face_exp = face_exp
        self.face_mask = face_mask
        self.counts = counts
        self.prim_base = prim_base
        self.words = []
        self.result = model.CaseResult(near, face_exp, face_mask)
        self.record_counts = [0] * NUM_FACES

    def trial(self, vertices, cull_mode=0):
        prim_id = (self.prim_base + len(self.words)) & model.PRIM_ID_MASK
        word = model.encode_triangle(vertices, prim_id, cull_mode)
        return word, model.process_triangle(word, self.near, self.face_exp,
                                            self.face_mask)

    def accept(self, word, outcome):
        self.words.append(word)
        self.result.add(outcome)
        for face in range(NUM_FACES):
            if outcome.outcomes[face] in (SETUP, CLIP):
                self.record_counts[face] += 1

    def add(self, vertices, cull_mode=0):
        word, outcome = self.trial(vertices, cull_mode)
        self.accept(word, outcome)
        return outcome

    def write(self):
        model.write_case(os.path.join(CASES_DIR, self.name), self.words,
                         self.result, self.counts)


def setups_only(outcome):
    return all(kind in (SETUP, NONE) for kind in outcome.outcomes)


def setup_faces(outcome):
    return [face for face in range(NUM_FACES) if outcome.outcomes[face] == SETUP]


# ---------------------------------------------------------------------------
# workload
# ---------------------------------------------------------------------------


def make_workload():
    rng = random.Random(1001)
    case = Case('workload', prim_base=0x0100000)
    target = 2000
    slack = 6

    while len(case.words) < target:
        low = min(case.record_counts)
        candidates = [face for face in range(NUM_FACES)
                      if case.record_counts[face] <= low + slack]
        face = rng.choice(candidates)
        pick = rng.random()
        depth = random_depth(rng)
        if pick < 0.64:
            size = pixel_size(rng, case.face_exp, 1.5, 24.0)
            if rng.random() < 0.05:
                size = pixel_size(rng, case.face_exp, 24.0, 160.0)
            centre, wanted = inner_centre(rng, size), 1
        elif pick < 0.93:
            size = pixel_size(rng, case.face_exp, 3.0, 24.0)
            centre, wanted = edge_centre(rng, rng.randrange(4), size * 0.5), 2
        else:
            size = pixel_size(rng, case.face_exp, 3.0, 24.0)
            centre, wanted = corner_centre(rng, size * 0.3), 3

        word, outcome = case.trial(face_triangle(rng, face, centre, size, depth))
        faces = setup_faces(outcome)
        if not setups_only(outcome) or len(faces) != wanted:
            continue
        if any(case.record_counts[reached] > low + slack + 2 for reached in faces):
            continue
        case.accept(word, outcome)
    return case


# ---------------------------------------------------------------------------
# single and oneface
# ---------------------------------------------------------------------------


def one_face_triangle(case, rng, face, large_share):
    while True:
        if rng.random() < large_share:
            size = pixel_size(rng, case.face_exp, 24.0, 400.0)
        else:
            size = pixel_size(rng, case.face_exp, 1.0, 24.0)
        size = min(size, 0.45)
        vertices = face_triangle(rng, face, inner_centre(rng, size), size,
                                 random_depth(rng, 0.2, 1000.0))
        cull_mode = rng.choice((0, 0, 1, 2))
        for attempt in range(2):
            word, outcome = case.trial(vertices, cull_mode)
            if setup_faces(outcome) == [face] and setups_only(outcome):
                return word, outcome
            vertices = swap_winding(vertices)


def make_single():
    rng = random.Random(1002)
    case = Case('single', prim_base=0x0200000)
    for index in range(600):
        case.accept(*one_face_triangle(case, rng, index % NUM_FACES, 0.15))
    return case


def make_oneface():
    rng = random.Random(1003)
    case = Case('oneface', prim_base=0x0300000)
    for index in range(400):
        case.accept(*one_face_triangle(case, rng, 2, 0.3))
    return case


# ---------------------------------------------------------------------------
# mixed
# ---------------------------------------------------------------------------


def six_face_triangle(rng):
    while True:
        radius = random_depth(rng, 1.0, 50.0)
        vertices = []
        for corner in range(3):
            vertices.append(tuple(rng.uniform(-radius, radius) for axis in range(3)))
        vertices = to_bits(vertices)
        word = model.encode_triangle(vertices, 0, 0)
        classes = model.classify(model.decode_triangle(word)[0],
                                 model.DEFAULT_NEAR, model.DEFAULT_FACE_SIZE)
        if CULL not in classes:
            return vertices


def nonfinite_triangle(rng):
    vertices = [list(vertex) for vertex in
                face_triangle(rng, rng.randrange(NUM_FACES), (0.0, 0.0), 0.05, 5.0)]
    special = rng.choice((POSITIVE_NAN, NEGATIVE_NAN, POSITIVE_INF, NEGATIVE_INF,
                          0x7F800001, 0xFFFFFFFF))
    vertices[rng.randrange(3)][rng.randrange(3)] = special
    return [tuple(vertex) for vertex in vertices]


def behind_triangle(rng):
    # Every coordinate below the near distance, so every face is behind
    limit = 0.099
    return to_bits([tuple(rng.uniform(-limit, limit) for axis in range(3))
                    for corner in range(3)])


def near_crossing_triangle(rng):
    face = rng.randrange(NUM_FACES)
    far = random_depth(rng, 0.5, 20.0)
    vertices = []
    behind = rng.choice((1, 2))
    for corner in range(3):
        a, b = rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)
        d = rng.uniform(0.0, 0.09) if corner < behind else far * rng.uniform(0.9, 1.1)
        vertices.append(from_frame(face, (a * max(d, far), b * max(d, far), d)))
    rng.shuffle(vertices)
    return to_bits(vertices)


def degenerate_triangle(rng):
    face = rng.randrange(NUM_FACES)
    depth = random_depth(rng)
    pick = rng.randrange(3)
    if pick == 0:
        vertices = face_triangle(rng, face, inner_centre(rng, 0.1), 0.05, depth)
        return [vertices[0], vertices[1], vertices[0]]
    if pick == 1:
        vertex = face_triangle(rng, face, inner_centre(rng, 0.1), 0.05, depth)[0]
        return [vertex, vertex, vertex]
    size = 2.0 ** -14
    return face_triangle(rng, face, inner_centre(rng, 0.1), size, depth, 0.0)


def edge_vertex_triangle(rng):
    # One or more vertices exactly on an edge plane (|u| = d or |v| = d)
    face = rng.randrange(NUM_FACES)
    depth = bits(float(rng.randrange(1, 64)))
    frames = []
    for corner in range(3):
        along = bits(rng.uniform(-0.8, 0.8) * model.decode_value(depth))
        edge = depth if rng.random() < 0.5 else model.negate(depth)
        frames.append((edge, along, depth) if rng.random() < 0.5 else (along, edge, depth))
    if rng.random() < 0.5:
        frames[2] = (bits(rng.uniform(-0.5, 0.5) * model.decode_value(depth)),
                     bits(rng.uniform(-0.5, 0.5) * model.decode_value(depth)), depth)
    return [from_frame_bits(face, frame) for frame in frames]


def zero_denormal_triangle(rng):
    face = rng.randrange(NUM_FACES)
    vertices = [list(vertex) for vertex in
                face_triangle(rng, face, inner_centre(rng, 0.2), 0.2, random_depth(rng))]
    specials = (0x00000000, 0x80000000, DENORMAL_SMALL, DENORMAL_LARGE,
                0x00400000, 0x80000001)
    for count in range(rng.randrange(1, 4)):
        vertices[rng.randrange(3)][rng.randrange(3)] = rng.choice(specials)
    return [tuple(vertex) for vertex in vertices]


def make_mixed():
    rng = random.Random(1004)
    case = Case('mixed', prim_base=0x0400000)
    makers = (
        ('six',      35, lambda: (six_face_triangle(rng), rng.randrange(4))),
        ('edge',     60, lambda: (face_triangle(rng, rng.randrange(NUM_FACES),
                                                edge_centre(rng, rng.randrange(4), 0.02),
                                                pixel_size(rng, 10, 4.0, 60.0),
                                                random_depth(rng)), 0)),
        ('corner',   40, lambda: (face_triangle(rng, rng.randrange(NUM_FACES),
                                                corner_centre(rng, 0.01),
                                                pixel_size(rng, 10, 4.0, 60.0),
                                                random_depth(rng)), 0)),
        ('nonfinite', 25, lambda: (nonfinite_triangle(rng), 0)),
        ('behind',   20, lambda: (behind_triangle(rng), 0)),
        ('near',     60, lambda: (near_crossing_triangle(rng), rng.randrange(4))),
        ('winding', 120, lambda: (face_triangle(rng, rng.randrange(NUM_FACES),
                                                inner_centre(rng, 0.1),
                                                pixel_size(rng, 10, 2.0, 50.0),
                                                random_depth(rng)),
                                  rng.randrange(4))),
        ('degenerate', 40, lambda: (degenerate_triangle(rng), rng.randrange(3))),
        ('edgevertex', 50, lambda: (edge_vertex_triangle(rng), 0)),
        ('zero',     50, lambda: (zero_denormal_triangle(rng), rng.randrange(3))),
    )
    plan = [maker for name, count, maker in makers for index in range(count)]
    rng.shuffle(plan)
    for maker in plan:
        vertices, cull_mode = maker()
        case.add(vertices, cull_mode)
    return case


# ---------------------------------------------------------------------------
# guard_small and guard_large
# ---------------------------------------------------------------------------


def guard_limit(depth, face_exp):
    return depth + ((15 - face_exp) << 23)


def make_guard(name, face_exp, near, seed, prim_base):
    rng = random.Random(seed)
    case = Case(name, near=near, face_exp=face_exp, prim_base=prim_base)
    near_value = model.decode_value(near)
    depths = [near, near + 1, bits(near_value * 3.0), bits(1.0), bits(37.5),
              bits(near_value * 1000.0)]

    for face in range(NUM_FACES):
        for depth in depths:
            limit = guard_limit(depth, face_exp)
            for coord in range(2):
                for sign in (0, model.SIGN_BIT):
                    for step in (-2, -1, 0, 1):
                        edge = (limit + step) | sign
                        other = bits(rng.uniform(-0.5, 0.5) * model.decode_value(depth))
                        frame = (edge, other, depth) if coord == 0 else (other, edge, depth)
                        size = 0.3
                        rest_depth = model.decode_value(depth) * rng.uniform(1.0, 2.0)
                        rest = [from_frame(face, (rng.uniform(-size, size) * rest_depth,
                                                  rng.uniform(-size, size) * rest_depth,
                                                  rest_depth))
                                for corner in range(2)]
                        vertices = [from_frame_bits(face, frame)] + to_bits(rest)
                        rng.shuffle(vertices)
                        case.add(vertices, rng.randrange(3))

        # Just below the near plane
        for depth in (near - 1, near - 2):
            frame = (bits(0.25 * near_value), bits(-0.25 * near_value), depth)
            far = model.decode_value(near) * 4.0
            rest = [from_frame(face, (rng.uniform(-0.3, 0.3) * far,
                                      rng.uniform(-0.3, 0.3) * far, far))
                    for corner in range(2)]
            case.add([from_frame_bits(face, frame)] + to_bits(rest), 0)

        # Limit past the largest exponent counts as inside
        huge = 0x7E800000 + rng.randrange(0x100)
        frame = (0x7F7FFFFF, bits(rng.uniform(-1.0, 1.0)), huge)
        rest = [from_frame(face, (rng.uniform(-1e37, 1e37), rng.uniform(-1e37, 1e37),
                                  model.decode_value(huge) * 1.5))
                for corner in range(2)]
        case.add([from_frame_bits(face, frame)] + to_bits(rest), 0)
    return case


# ---------------------------------------------------------------------------
# reconfig
# ---------------------------------------------------------------------------


def make_reconfig():
    rng = random.Random(1007)
    case = Case('reconfig', near=NEAR_QUARTER, face_exp=8, prim_base=0x0700000)
    for index in range(200):
        face = rng.randrange(NUM_FACES)
        pick = index % 4
        if pick == 0:
            # One vertex between the default and the new near distance
            vertices = [from_frame(face, (rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2),
                                          rng.uniform(0.11, 0.24)))]
            vertices += [from_frame(face, (rng.uniform(-1.0, 1.0), rng.uniform(-1.0, 1.0),
                                           rng.uniform(2.0, 3.0))) for corner in range(2)]
            vertices = to_bits(vertices)
        elif pick == 1:
            # One vertex between the two guard bands
            depth = rng.uniform(1.0, 4.0)
            ratio = rng.uniform(33.0, 120.0) * rng.choice((-1.0, 1.0))
            vertices = [from_frame(face, (ratio * depth, rng.uniform(-0.5, 0.5) * depth, depth))]
            vertices += [from_frame(face, (rng.uniform(-0.5, 0.5) * depth,
                                           rng.uniform(-0.5, 0.5) * depth, depth))
                         for corner in range(2)]
            vertices = to_bits(vertices)
        elif pick == 2:
            vertices = face_triangle(rng, face, edge_centre(rng, rng.randrange(4), 0.05),
                                     pixel_size(rng, 8, 2.0, 20.0), random_depth(rng))
        else:
            vertices = face_triangle(rng, face, inner_centre(rng, 0.2),
                                     pixel_size(rng, 8, 1.0, 30.0), random_depth(rng))
        case.add(vertices, rng.randrange(3))
    return case


# ---------------------------------------------------------------------------
# bounds
# ---------------------------------------------------------------------------

# Products within this fraction of a last place of their rounding point
TIE_WINDOW = 2.0 ** -12


def product_offset(a, b):
    # Signed distance of the exact product from its rounding point, in last places
    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    shift = product.bit_length() - 24
    remainder = product & ((1 << shift) - 1)
    return (remainder - (1 << (shift - 1))) / float(1 << shift)


def normal(a):
    return 0 < (a >> 23) & 0xFF < 0xFF


def near_tie(a, b):
    return normal(a) and normal(b) and abs(product_offset(a, b)) <= TIE_WINDOW


def other_rounding(a, b):
    # The product rounded the other way, one place up or down in magnitude
    result = fp.fmul(a, b)
    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    shift = product.bit_length() - 24
    remainder = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    down = remainder < half or (remainder == half and not (product >> shift) & 1)
    return result + 1 if down else result - 1


def slope_operands(frame, face_exp):
    # Operands of the two plane slope products, which reach the record as
    # they are rounded
    u, v, d = frame[0::3], frame[1::3], frame[2::3]
    w = [fp.recip(depth) for depth in d]
    x = [fp.tofix(fp.fmul(u[i], w[i]), face_exp) for i in range(3)]
    y = [fp.tofix(fp.fmul(v[i], w[i]), face_exp) for i in range(3)]
    dx1, dy1, dx2, dy2 = x[1] - x[0], y[1] - y[0], x[2] - x[0], y[2] - y[0]
    area = dx1 * dy2 - dx2 * dy1
    if area == 0:
        return None
    r = fp.recip(fp.scale(fp.itof(area), -16))
    g1, g2 = fp.fsub(w[1], w[0]), fp.fsub(w[2], w[0])
    fx1, fy1, fx2, fy2 = (fp.scale(fp.itof(k), -8) for k in (dx1, dy1, dx2, dy2))
    num_x = fp.fsub(fp.fmul(g1, fy2), fp.fmul(g2, fy1))
    num_y = fp.fsub(fp.fmul(g2, fx1), fp.fmul(g1, fx2))
    return {'wdx': (num_x, r), 'wdy': (num_y, r)}


def behind_side_triangle(rng, face, behind, plane, beyond):
    # Every vertex past one side plane, one of them behind the eye (d < 0),
    # where u > d holds for any u above -|d|. With beyond false the vertex
    # behind the eye is not past the plane, so the face is clipped instead.
    frames = []
    for index in range(3):
        if index == behind:
            depth = random_depth(rng, 0.2, 5.0)
            if beyond:
                side = depth * rng.uniform(0.05, 0.95) * rng.choice((-1.0, 1.0))
            else:
                side = -depth * rng.uniform(1.05, 3.0)
            frames.append((side, depth * rng.uniform(-0.5, 0.5), -depth))
        else:
            depth = random_depth(rng, 0.5, 20.0)
            frames.append((depth * rng.uniform(1.1, 3.0), depth * rng.uniform(-0.5, 0.5), depth))
    flip = -1.0 if plane & 1 else 1.0
    frames = [(flip * side, other, depth) for side, other, depth in frames]
    if plane >= 2:
        frames = [(other, side, depth) for side, other, depth in frames]
    return to_bits([from_frame(face, frame) for frame in frames])


def box_edge_triangle(rng, face, field, order):
    # One vertex exactly on a pixel boundary and one a fraction of a pixel
    # past it, with d a power of two so that X and Y are exact. Field 0 to 3
    # is xmin, xmax, ymin, ymax, and order gives the vertex of each role.
    half = 1 << (model.DEFAULT_FACE_SIZE - 1)
    pixel = rng.choice((0, 1, -1, half, -half, rng.randrange(-half + 1, half)))
    past = rng.choice((1, 2, 16, 31, 32, rng.randrange(1, 256)))
    direction = 1 if field & 1 else -1
    main = [256 * pixel, 256 * pixel + direction * past,
            256 * pixel - direction * 256 * rng.uniform(1.0, 100.0)]
    other = [rng.randrange(-256 * half, 256 * half) for role in range(3)]
    while len(set(other)) < 3:
        other = [rng.randrange(-256 * half, 256 * half) for role in range(3)]
    scale = 2.0 ** -(model.DEFAULT_FACE_SIZE + 7)
    vertices = [None] * 3
    for role, index in enumerate(order):
        depth = 2.0 ** rng.randrange(-1, 6)
        x, y = int(main[role]), other[role]
        if field >= 2:
            x, y = y, x
        vertices[index] = from_frame(face, (x * depth * scale, y * depth * scale, depth))
    return to_bits(vertices)


def tie_coordinate_triangle(case, rng, face, vertex, axis):
    # u or v of one vertex with its product by w = 1/d next to a rounding
    # point, where rounding the other way changes X or Y
    while True:
        depth = bits(random_depth(rng, 0.5, 50.0))
        w = fp.recip(depth)
        ratio = 0.25 * (124.0 ** rng.random()) * rng.choice((-1.0, 1.0))
        coordinate = bits(ratio * model.decode_value(depth))
        if not near_tie(coordinate, w):
            continue
        product = fp.fmul(coordinate, w)
        if fp.tofix(product, case.face_exp) == fp.tofix(other_rounding(coordinate, w), case.face_exp):
            continue
        other = bits(rng.uniform(-0.5, 0.5) * model.decode_value(depth))
        frame = (coordinate, other, depth) if axis == 0 else (other, coordinate, depth)
        size = pixel_size(rng, case.face_exp, 2.0, 60.0)
        rest = face_triangle(rng, face, inner_centre(rng, size), size, random_depth(rng))
        vertices = list(rest)
        vertices[vertex] = from_frame_bits(face, frame)
        word, outcome = case.trial(vertices)
        if outcome.outcomes[face] == SETUP:
            return word, outcome


def make_bounds():
    rng = random.Random(1008)
    case = Case('bounds', prim_base=0x0800000)

    # Side planes with a vertex behind the eye
    for face in range(NUM_FACES):
        for behind in range(3):
            for plane in range(4):
                for beyond in (True, False):
                    case.add(behind_side_triangle(rng, face, behind, plane, beyond))

    # Bounding box edges in every role order
    orders = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]
    for face in range(NUM_FACES):
        for field in range(4):
            for order in orders:
                case.add(box_edge_triangle(rng, face, field, order))

    # X and Y next to a rounding point, for each vertex and axis
    for index in range(216):
        case.accept(*tie_coordinate_triangle(case, rng, index % NUM_FACES,
                                             (index // 2) % 3, index % 2))

    # Slopes next to a rounding point. The depth products are left out,
    # because the default NEAR mantissa keeps them about 0.025 of a last
    # place or more from their rounding points.
    wanted = {'wdx': 64, 'wdy': 64}
    while any(wanted.values()):
        face = rng.randrange(NUM_FACES)
        size = pixel_size(rng, case.face_exp, 2.0, 200.0)
        vertices = face_triangle(rng, face, inner_centre(rng, size), size, random_depth(rng))
        frame = tuple(coordinate for vertex in vertices
                      for coordinate in model.face_frame(face, vertex))
        operands = slope_operands(frame, case.face_exp)
        if operands is None:
            continue
        hits = [name for name, count in wanted.items() if count and near_tie(*operands[name])]
        if not hits:
            continue
        word, outcome = case.trial(vertices)
        if outcome.outcomes[face] != SETUP:
            continue
        case.accept(word, outcome)
        for name in hits:
            wanted[name] -= 1
    return case


# ---------------------------------------------------------------------------
# extremes
# ---------------------------------------------------------------------------


def extreme_depth(rng, kind):
    if kind == 'tiny':
        return 2.0 ** -rng.uniform(60.0, 125.0)
    if kind == 'huge':
        return 2.0 ** rng.uniform(100.0, 127.9)
    return random_depth(rng, 0.5, 100.0)


def make_extremes():
    # NEAR at the smallest normal number lets depths span the whole exponent
    # range, so that w, the gradients and the depth plane overflow to
    # infinity, turn NaN or flush to zero.
    rng = random.Random(1009)
    case = Case('extremes', near=0x00800000, face_exp=12, prim_base=0x0900000)
    kinds = ('tiny', 'tiny', 'normal', 'huge')
    while len(case.words) < 300:
        face = rng.randrange(NUM_FACES)
        frames = []
        for corner in range(3):
            depth = extreme_depth(rng, rng.choice(kinds))
            frames.append((depth * rng.uniform(-0.9, 0.9), depth * rng.uniform(-0.9, 0.9), depth))
        case.add(to_bits([from_frame(face, frame) for frame in frames]), rng.randrange(3))

    # d of exactly 2^127, whose reciprocal flushes to zero, and the largest d
    for face in range(NUM_FACES):
        for depth in (0x7F000000, 0x7F7FFFFF):
            frame = (bits(rng.uniform(-0.9, 0.9) * model.decode_value(depth)),
                     bits(rng.uniform(-0.9, 0.9) * model.decode_value(depth)), depth)
            rest = [from_frame(face, (rng.uniform(-0.5, 0.5) * depth, rng.uniform(-0.5, 0.5) * depth,
                                      depth)) for depth in (1.0, 1e-30)]
            case.add([from_frame_bits(face, frame)] + to_bits(rest))
    return case


# ---------------------------------------------------------------------------
# depth_ties
# ---------------------------------------------------------------------------


def make_depth_ties():
    # NEAR of 0.75 has the significand 1.5, so about a third of the depth
    # products z0, zdx and zdy are exact ties, rounded to even.
    rng = random.Random(1010)
    case = Case('depth_ties', near=0x3F400000, face_exp=9, prim_base=0x0A00000)
    for index in range(200):
        case.accept(*one_face_triangle(case, rng, index % NUM_FACES, 0.3))
    return case


# ---------------------------------------------------------------------------
# masks
# ---------------------------------------------------------------------------

# Each face disabled alone, every face, one face left, and three mixed masks
MASKS = (0x3F, 0x3E, 0x3D, 0x3B, 0x37, 0x2F, 0x1F, 0x00,
         0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x15, 0x2A, 0x0C)


def mask_pool():
    # Setups, clips and area culls on every face, triangles on two, three
    # and six faces, and triangles that reach no face, in a shuffled order
    rng = random.Random(1011)
    case = Case('masks/3f', prim_base=0x0B00000, counts=True)
    plan = []
    for face in range(NUM_FACES):
        plan += [('single', face, 0)] * 10 + [('single', face, 3)] * 3
        plan += [('near', face, 0)] * 3
    plan += [('edge', None, 0)] * 24 + [('corner', None, 0)] * 12
    plan += [('six', None, 0)] * 6 + [('nonfinite', None, 0)] * 4
    plan += [('behind', None, 0)] * 4
    rng.shuffle(plan)

    for kind, face, cull_mode in plan:
        if kind == 'single':
            size = pixel_size(rng, case.face_exp, 2.0, 30.0)
            vertices = face_triangle(rng, face, inner_centre(rng, size), size,
                                     random_depth(rng))
        elif kind == 'near':
            while True:
                vertices = near_crossing_triangle(rng)
                word, outcome = case.trial(vertices)
                if outcome.outcomes[face] == CLIP:
                    break
        elif kind == 'edge':
            vertices = face_triangle(rng, rng.randrange(NUM_FACES),
                                     edge_centre(rng, rng.randrange(4), 0.02),
                                     pixel_size(rng, 10, 4.0, 40.0), random_depth(rng))
        elif kind == 'corner':
            vertices = face_triangle(rng, rng.randrange(NUM_FACES),
                                     corner_centre(rng, 0.01),
                                     pixel_size(rng, 10, 4.0, 40.0), random_depth(rng))
        elif kind == 'six':
            vertices = six_face_triangle(rng)
        elif kind == 'nonfinite':
            vertices = nonfinite_triangle(rng)
        else:
            vertices = behind_triangle(rng)
        case.add(vertices, cull_mode)
    return case.words


def make_masks():
    words = mask_pool()
    cases = []
    for face_mask in MASKS:
        case = Case('masks/%02x' % face_mask, face_mask=face_mask, counts=True)
        for word in words:
            case.accept(word, model.process_triangle(word, case.near, case.face_exp,
                                                     face_mask))
        cases.append(case)
    return cases


# ---------------------------------------------------------------------------
# rate
# ---------------------------------------------------------------------------


def neighbour_face(face, point):
    # Face across the boundary at a frame point (u, v) with |u| or |v| at 1
    vertex = from_frame(face, (point[0], point[1], 1.0))
    major = model.FACE_TABLE[face][2][0]
    for axis in range(3):
        if axis != major and abs(vertex[axis]) == 1.0:
            return 2 * axis + (0 if vertex[axis] > 0 else 1)
    raise ValueError('no boundary at %r on face %d' % (point, face))


def cube_edges():
    # The twelve edges, each with the faces beside it and the (face, local
    # edge) pairs that name it
    edges = {}
    for face in range(NUM_FACES):
        for local in range(4):
            side = 1.0 if local & 1 else -1.0
            point = (side, 0.0) if local < 2 else (0.0, side)
            faces = frozenset((face, neighbour_face(face, point)))
            edges.setdefault(faces, []).append(('edge', face, local))
    assert len(edges) == 12 and all(len(views) == 2 for views in edges.values())
    return sorted(edges.items(), key=lambda item: sorted(item[0]))


def cube_corners():
    corners = {}
    for face in range(NUM_FACES):
        for signs in ((-1.0, -1.0), (-1.0, 1.0), (1.0, -1.0), (1.0, 1.0)):
            faces = frozenset((face, neighbour_face(face, (signs[0], 0.0)),
                               neighbour_face(face, (0.0, signs[1]))))
            corners.setdefault(faces, []).append(('corner', face, signs))
    assert len(corners) == 8 and all(len(views) == 3 for views in corners.values())
    return sorted(corners.items(), key=lambda item: sorted(item[0]))


def face_interiors():
    return [(frozenset((face,)), [('single', face, None)]) for face in range(NUM_FACES)]


def rate_triangle(rng, case, place):
    # Small triangle with setups on exactly the faces of one edge, corner or
    # face interior, under cull mode 0
    faces, views = place
    while True:
        kind, face, where = rng.choice(views)
        size = pixel_size(rng, case.face_exp, 3.0, 24.0)
        if kind == 'edge':
            centre = edge_centre(rng, where, size * 0.5)
        elif kind == 'corner':
            across = size * 0.3
            centre = (where[0] + rng.uniform(-across, across),
                      where[1] + rng.uniform(-across, across))
        else:
            centre = inner_centre(rng, size)
        word, outcome = case.trial(face_triangle(rng, face, centre, size, random_depth(rng)))
        if setups_only(outcome) and set(setup_faces(outcome)) == faces:
            return word, outcome


# The testbench draws each offered triangle at random from one of these
# pools. Every place of a pool holds the same number of triangles, so every
# face holds the same number of records and a uniform draw spreads them
# evenly.
def make_rate_case(name, seed, prim_base, places):
    rng = random.Random(seed)
    case = Case(name, prim_base=prim_base)
    rng.shuffle(places)
    for place in places:
        case.accept(*rate_triangle(rng, case, place))
    assert len(set(case.record_counts)) == 1, case.record_counts
    return case


def make_rate():
    return [make_rate_case('rate/edge', 1012, 0x0C00000, cube_edges() * 20),
            make_rate_case('rate/corner', 1013, 0x0D00000, cube_corners() * 30),
            make_rate_case('rate/split', 1014, 0x0E00000, cube_edges() * 10 + face_interiors() * 20)]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

BUILDERS = {
    'workload':    make_workload,
    'single':      make_single,
    'oneface':     make_oneface,
    'mixed':       make_mixed,
    'guard_small': lambda: make_guard('guard_small', 4, NEAR_HALF, 1005, 0x0500000),
    'guard_large': lambda: make_guard('guard_large', 12, NEAR_2E_3, 1006, 0x0600000),
    'reconfig':    make_reconfig,
    'bounds':      make_bounds,
    'extremes':    make_extremes,
    'depth_ties':  make_depth_ties,
    'masks':       make_masks,
    'rate':        make_rate,
}


def main(names):
    for name in names or BUILDERS:
        built = BUILDERS[name]()
        for case in built if isinstance(built, list) else [built]:
            case.write()
            result = case.result
            print('%-12s triangles %5d  records %5d  faces %s  drop %d  clip %d  cull %d'
                  % (case.name, result.triangles, result.record_count,
                     [len(records) for records in result.faces],
                     result.drop_count, result.clip_count, result.cull_count))


if __name__ == '__main__':
    main(sys.argv[1:])
