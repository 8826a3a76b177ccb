#!/usr/bin/env python3
# ===========================================================================
# check_model.py  Self-checks of the model and the test cases
# ===========================================================================

import os
import random
import struct
import sys

sys.path.insert(1, os.path.dirname(os.path.abspath(__file__)))

import csu_lane
import csu_model as model
from csu_model import CLIP, CULL, SETUP, NUM_FACES

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), 'tests', 'cases')
CASE_NAMES = ('workload', 'single', 'oneface', 'mixed', 'guard_small',
              'guard_large', 'reconfig')
MAX_ENTRIES = 4096

failures = []
passes = [0]


def check(condition, message):
    if condition:
        passes[0] += 1
    else:
        failures.append(message)
        print('FAIL  ' + message)


def bits(value):
    return struct.unpack('>I', struct.pack('>f', value))[0]


def raw(*points):
    return [tuple(point) for point in points]


# ---------------------------------------------------------------------------
# Hand-worked classifications
# ---------------------------------------------------------------------------

NEG_ZERO = 0x80000000
DENORMAL = 0x00000001

# (name, vertices as bit patterns, face, expected class, near, face_exp)
HAND_CASES = [
    ('u > d on every vertex',
     raw((bits(2), 0, bits(1)), (bits(3), 0, bits(1)), (bits(2), bits(0.5), bits(1.5))),
     4, CULL, model.DEFAULT_NEAR, 10),
    ('u < -d on every vertex',
     raw((bits(-2), 0, bits(1)), (bits(-3), 0, bits(1)), (bits(-2), bits(0.5), bits(1.5))),
     4, CULL, model.DEFAULT_NEAR, 10),
    ('v > d on every vertex',
     raw((0, bits(-2), bits(1)), (bits(0.5), bits(-3), bits(1)), (0, bits(-2), bits(1.5))),
     4, CULL, model.DEFAULT_NEAR, 10),
    ('v < -d on every vertex',
     raw((0, bits(2), bits(1)), (bits(0.5), bits(3), bits(1)), (0, bits(2), bits(1.5))),
     4, CULL, model.DEFAULT_NEAR, 10),
    ('d < n on every vertex',
     raw((0, 0, bits(0.05)), (bits(0.01), 0, bits(0.09)), (0, bits(0.01), 0x3DCCCCCC)),
     4, CULL, model.DEFAULT_NEAR, 10),
    ('vertex on the u = d plane is not outside',
     raw((bits(1), 0, bits(1)), (bits(3), 0, bits(1)), (bits(2), bits(0.5), bits(1.5))),
     4, SETUP, model.DEFAULT_NEAR, 10),
    ('near plane crossing',
     raw((0, 0, bits(0.05)), (bits(0.1), 0, bits(1)), (0, bits(0.1), bits(1))),
     4, CLIP, model.DEFAULT_NEAR, 10),
    ('vertex at d = n is in front',
     raw((0, 0, model.DEFAULT_NEAR), (bits(0.1), 0, bits(1)), (0, bits(0.1), bits(1))),
     4, SETUP, model.DEFAULT_NEAR, 10),
    ('guard band, u exactly at 32 d',
     raw((bits(32.0), 0, bits(1)), (0, 0, bits(1)), (0, bits(0.5), bits(1))),
     4, CLIP, model.DEFAULT_NEAR, 10),
    ('guard band, u one step below 32 d',
     raw((0x41FFFFFF, 0, bits(1)), (0, 0, bits(1)), (0, bits(0.5), bits(1))),
     4, SETUP, model.DEFAULT_NEAR, 10),
    ('guard band, v at -32 d',
     raw((0, bits(32.0), bits(1)), (0, 0, bits(1)), (bits(0.5), 0, bits(1))),
     4, CLIP, model.DEFAULT_NEAR, 10),
    ('guard band at F = 4, u one step below 2048 d = 1024',
     raw((0x447FFFFF, 0, bits(0.5)), (0, 0, bits(1)), (0, bits(0.5), bits(1))),
     4, SETUP, model.DEFAULT_NEAR, 4),
    ('guard band at F = 4, u at 2048 d = 1024',
     raw((0x44800000, 0, bits(0.5)), (0, 0, bits(1)), (0, bits(0.5), bits(1))),
     4, CLIP, model.DEFAULT_NEAR, 4),
    ('guard band at F = 12, u at 8 d',
     raw((bits(8.0), 0, bits(1)), (0, 0, bits(1)), (0, bits(0.5), bits(1))),
     4, CLIP, model.DEFAULT_NEAR, 12),
    ('guard band limit past infinity counts as inside',
     raw((0x7F7FFFFF, 0, 0x7F000000), (0, 0, 0x7F000000), (0, bits(1e37), 0x7F000000)),
     4, SETUP, model.DEFAULT_NEAR, 10),
    ('-0 equals +0 in u > d',
     raw((NEG_ZERO, 0, NEG_ZERO), (bits(1), 0, bits(-2)), (bits(2), bits(0.1), bits(-3))),
     0, CLIP, model.DEFAULT_NEAR, 10),
    ('denormal flushed before u > d',
     raw((DENORMAL, 0, 0), (bits(2), bits(1), bits(1)), (bits(3), bits(2), bits(0.5))),
     2, CLIP, model.DEFAULT_NEAR, 10),
]

SIX_FACE = raw((bits(10), bits(10), bits(10)), (bits(-10), 0, bits(-10)),
               (0, bits(-10), 0))


def check_hand_cases():
    for name, vertices, face, expected, near, face_exp in HAND_CASES:
        classes = model.classify(vertices, near, face_exp)
        check(classes[face] == expected,
              'hand case "%s": face %d is %s, expected %s'
              % (name, face, classes[face], expected))

    classes = model.classify(SIX_FACE, model.DEFAULT_NEAR, model.DEFAULT_FACE_SIZE)
    check(classes == [CLIP] * NUM_FACES,
          'hand case "six-face triangle": %s' % classes)

    base = raw((bits(1), 0, 0), (bits(1), bits(0.1), 0), (bits(1), 0, bits(0.1)))
    for special in (0x7FC00000, 0xFF800001, 0x7F800000, 0xFF800000):
        vertices = [list(vertex) for vertex in base]
        vertices[1][2] = special
        classes = model.classify([tuple(vertex) for vertex in vertices],
                                 model.DEFAULT_NEAR, model.DEFAULT_FACE_SIZE)
        check(classes == [CULL] * NUM_FACES,
              'hand case "non-finite 0x%08X reaches no face": %s' % (special, classes))
    check(model.classify(base, model.DEFAULT_NEAR, 10)[0] == SETUP,
          'hand case "finite twin of the non-finite case": face 0 setup')

    # Counters on a short hand-made case
    crossing = HAND_CASES[6][1]
    single = raw((0, 0, bits(1)), (bits(0.1), 0, bits(1)), (0, bits(0.1), bits(1)))
    nan = [list(vertex) for vertex in single]
    nan[2][0] = 0x7FC00000
    words = [model.encode_triangle(crossing, 1, 3),
             model.encode_triangle(single, 2, 3),
             model.encode_triangle(single, 3, 0),
             model.encode_triangle([tuple(vertex) for vertex in nan], 4, 0),
             model.encode_triangle(SIX_FACE, 5, 3)]
    result = model.run_case(words)
    check([len(records) for records in result.faces] == [1, 1, 1, 1, 3, 1],
          'counters case: face record counts %s' % [len(r) for r in result.faces])
    check((result.drop_count, result.clip_count, result.cull_count,
           result.record_count) == (1, 7, 1, 8),
          'counters case: drop %d clip %d cull %d total %d'
          % (result.drop_count, result.clip_count, result.cull_count,
             result.record_count))

    # Denormal flush and negation in the frames
    frame = model.face_frame(1, (0x00000005, 0x80000003, bits(2.0)))
    check(frame == (bits(2.0), 0x80000000, 0x80000000),
          'face frame of denormals: %s' % [hex(value) for value in frame])
    frame = model.face_frame(5, (0, NEG_ZERO, bits(-1.5)))
    check(frame == (NEG_ZERO, 0, bits(1.5)),
          'face frame of zeros: %s' % [hex(value) for value in frame])

    # Register storage rules
    check(model.near_register(0xBF000000) == 0x3F000000, 'NEAR sign bit cleared')
    check(model.near_register(0x80000000) == 0x00800000, 'NEAR zero exponent')
    check(model.near_register(0x00000123) == 0x00800000, 'NEAR denormal')
    check(model.face_size_register(2) == 4 and model.face_size_register(15) == 12
          and model.face_size_register(7) == 7, 'FACE_SIZE clamp')
    check(model.face_mask_register(0xFFFFFFFF) == 0x3F and model.face_mask_register(0x40) == 0
          and model.face_mask_register(0x15) == 0x15, 'FACE_MASK bits 31 to 6')

    # Counters under a mask: with face 0 alone only the six-face triangle
    # reaches a face, and the area cull on face 4 is no longer counted
    result = model.run_case(words, face_mask=0x01)
    check([len(records) for records in result.faces] == [1, 0, 0, 0, 0, 0],
          'masked counters case: face record counts %s' % [len(r) for r in result.faces])
    check((result.drop_count, result.clip_count, result.cull_count) == (4, 1, 0),
          'masked counters case: drop %d clip %d cull %d'
          % (result.drop_count, result.clip_count, result.cull_count))
    result = model.run_case(words, face_mask=0)
    check(result.record_count == 0 and result.drop_count == len(words)
          and result.clip_count == 0 and result.cull_count == 0,
          'mask 0 drops every triangle')


# ---------------------------------------------------------------------------
# Face table against the cube-map direction lookup
# ---------------------------------------------------------------------------

# Major axis, then (axis, sign) for sc and tc, as in the usual cube-map lookup
CUBE_LOOKUP = {
    (0, +1): (0, (2, -1), (1, -1)),
    (0, -1): (1, (2, +1), (1, -1)),
    (1, +1): (2, (0, +1), (2, +1)),
    (1, -1): (3, (0, +1), (2, -1)),
    (2, +1): (4, (0, +1), (1, -1)),
    (2, -1): (5, (0, -1), (1, -1)),
}


def check_face_table():
    rng = random.Random(7)
    mismatches = 0
    exclusive = 0
    for trial in range(3000):
        direction = [rng.uniform(-1.0, 1.0) for axis in range(3)]
        direction = [struct.unpack('>f', struct.pack('>f', value))[0]
                     for value in direction]
        magnitudes = [abs(value) for value in direction]
        major = magnitudes.index(max(magnitudes))
        if magnitudes.count(max(magnitudes)) > 1 or magnitudes[major] == 0:
            continue
        sign = 1 if direction[major] > 0 else -1
        face, (s_axis, s_sign), (t_axis, t_sign) = CUBE_LOOKUP[(major, sign)]
        expected = (bits(s_sign * direction[s_axis]), bits(t_sign * direction[t_axis]),
                    bits(magnitudes[major]))
        vertex = tuple(bits(value) for value in direction)
        if model.face_frame(face, vertex) != expected:
            mismatches += 1

        # A small triangle well inside one face reaches that face alone
        sc = s_sign * direction[s_axis] / magnitudes[major]
        tc = t_sign * direction[t_axis] / magnitudes[major]
        if abs(sc) < 0.9 and abs(tc) < 0.9 and magnitudes[major] > 0.2:
            triangle = []
            for corner in range(3):
                point = [value * 10.0 for value in direction]
                point[s_axis] += 0.05 * (corner == 1)
                point[t_axis] += 0.05 * (corner == 2)
                triangle.append(tuple(bits(value) for value in point))
            classes = model.classify(triangle, model.DEFAULT_NEAR, 10)
            wanted = [SETUP if index == face else CULL for index in range(NUM_FACES)]
            if classes != wanted:
                mismatches += 1
            exclusive += 1
    check(mismatches == 0, 'face table against cube-map lookup: %d mismatches'
          % mismatches)

    # Lane swizzle against the model frames
    differ = 0
    for trial in range(500):
        vertices = [tuple(rng.choice((rng.getrandbits(32), DENORMAL, NEG_ZERO, 0))
                          for axis in range(3)) for corner in range(3)]
        word = model.encode_triangle(vertices, 0, 0)
        for face in range(NUM_FACES):
            frames = tuple(value for vertex in vertices
                           for value in model.face_frame(face, vertex))
            differ += csu_lane.face_frame(face, word & ((1 << 288) - 1)) != frames
    check(differ == 0, 'lane face_frame differs from the model in %d frames' % differ)
    check(exclusive > 1000, 'face table: only %d single-face triangles tried' % exclusive)


# ---------------------------------------------------------------------------
# Records from the lane
# ---------------------------------------------------------------------------


def field(record, low, width):
    return (record >> low) & ((1 << width) - 1)


def check_records():
    rng = random.Random(11)
    clip_seen = setup_seen = 0
    for trial in range(400):
        vertices = [tuple(bits(rng.uniform(-3.0, 3.0)) for axis in range(3))
                    for corner in range(3)]
        if rng.random() < 0.1:
            vertices[0] = (DENORMAL, NEG_ZERO, vertices[0][2])
        prim_id = rng.getrandbits(30)
        word = model.encode_triangle(vertices, prim_id, 0)
        check(model.decode_triangle(word) == (vertices, prim_id, 0),
              'triangle word round trip')
        result = model.process_triangle(word)
        for face in range(NUM_FACES):
            record = result.records[face]
            if record is None:
                continue
            check(record >> model.RECORD_BITS == 0, 'record wider than 512 bits')
            check(field(record, 448, 30) == prim_id, 'record primitive ID')
            check(field(record, 478, 3) == face, 'record face number')
            if result.outcomes[face] == CLIP:
                clip_seen += 1
                expected = prim_id << 448 | face << 478 | 1 << 481
                check(record == expected, 'clip record of face %d, triangle %d'
                      % (face, trial))
            else:
                setup_seen += 1
                check(field(record, 481, 1) == 0 and field(record, 483, 29) == 0,
                      'setup record flag bits')
    check(clip_seen > 50 and setup_seen > 50,
          'record check saw %d clip and %d setup records' % (clip_seen, setup_seen))


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------


def hex_widths(folder):
    widths = {'tri.hex': 80, 'info.hex': 8}
    widths.update({'face%d.hex' % face: 128 for face in range(NUM_FACES)})
    if os.path.isfile(os.path.join(folder, 'count.hex')):
        widths['count.hex'] = 8
    bad = []
    for name, width in widths.items():
        with open(os.path.join(folder, name)) as stream:
            for line in stream.read().splitlines():
                if len(line) != width or line.strip('0123456789abcdefABCDEF'):
                    bad.append(name)
                    break
    return bad


def load_case(name):
    folder = os.path.join(CASES_DIR, name)
    words, info, faces = model.read_case(folder)
    result = model.run_case(words, info[7], info[8], model.case_face_mask(info))
    return folder, words, info, faces, result


def check_case_common(name):
    folder, words, info, faces, result = load_case(name)
    check(not hex_widths(folder), '%s: bad hex lines in %s' % (name, hex_widths(folder)))
    check(len(info) == 16 and info[13] <= 0x3F and info[14:] == [0, 0],
          '%s: info.hex layout' % name)
    check(result.faces == faces, '%s: face files differ from the model' % name)
    check(result.info_words() == info, '%s: info.hex differs from the model: %s'
          % (name, [hex(value) for value in info]))
    check(info[0] == len(words) <= MAX_ENTRIES, '%s: triangle count' % name)
    check(all(len(records) <= MAX_ENTRIES for records in faces),
          '%s: a face exceeds %d records' % (name, MAX_ENTRIES))
    check(info[12] == sum(info[1:7]), '%s: total records' % name)
    return words, info, result


def check_workload():
    words, info, result = check_case_common('workload')
    counts = info[1:7]
    mean = sum(counts) / NUM_FACES
    spread = max(abs(count - mean) / mean for count in counts)
    average = sum(counts) / info[0]
    print('      workload: %d triangles, records %s, spread %.1f%%, %.3f faces a triangle'
          % (info[0], counts, 100 * spread, average))
    check(1800 <= info[0] <= 2200, 'workload: %d triangles' % info[0])
    check(spread <= 0.05, 'workload: spread over faces %.1f%%' % (100 * spread))
    check(1.2 <= average <= 1.4, 'workload: %.3f faces a triangle' % average)
    check(info[7] == model.DEFAULT_NEAR and info[8] == model.DEFAULT_FACE_SIZE,
          'workload: configuration')
    check(info[9] == 0 and info[10] == 0 and info[11] == 0,
          'workload: drops, clips or culls present')
    check(all(model.decode_triangle(word)[2] == 0 for word in words),
          'workload: cull mode not 0')


def check_single():
    words, info, result = check_case_common('single')
    faces = []
    for triangle in result.per_triangle:
        reached = triangle.reached
        faces.append(reached[0] if len(reached) == 1 else None)
    check(faces == [index % NUM_FACES for index in range(len(words))],
          'single: faces do not rotate 0 to 5')
    check(550 <= info[0] <= 650, 'single: %d triangles' % info[0])
    check(info[10] == 0 and info[11] == 0 and info[12] == info[0],
          'single: setup records only')


def check_oneface():
    words, info, result = check_case_common('oneface')
    check(all(triangle.reached == [2] for triangle in result.per_triangle),
          'oneface: a triangle reaches a face other than 2')
    check(350 <= info[0] <= 450 and info[3] == info[0] and info[12] == info[0],
          'oneface: counts %s' % info[:13])


def check_mixed():
    words, info, result = check_case_common('mixed')
    reach = [len(triangle.reached) for triangle in result.per_triangle]
    modes_culled = set()
    degenerate = 0
    for word, triangle in zip(words, result.per_triangle):
        mode = model.decode_triangle(word)[2]
        if CULL in triangle.outcomes:
            modes_culled.add(mode)
            if mode == 0:
                degenerate += 1
    nonfinite = sum(any(model.is_nonfinite(coord) for vertex in
                        model.decode_triangle(word)[0] for coord in vertex)
                    for word in words)
    print('      mixed: reach counts %s, drops %d, clips %d, culls %d'
          % ([reach.count(count) for count in range(7)], info[9], info[10], info[11]))
    check(400 <= info[0] <= 600, 'mixed: %d triangles' % info[0])
    check(all(reach.count(count) > 0 for count in (0, 1, 2, 3, 6)),
          'mixed: a reach count of 0, 1, 2, 3 or 6 faces is missing')
    check(nonfinite > 0 and info[9] > nonfinite, 'mixed: drops of each kind')
    check(info[10] > 0, 'mixed: no clip records')
    check(modes_culled >= {0, 1, 2, 3}, 'mixed: culls under modes %s' % modes_culled)
    check(degenerate > 0, 'mixed: no degenerate cull under mode 0')

    # Special coordinates and vertices on edge planes
    coords = [coord for word in words for vertex in model.decode_triangle(word)[0]
              for coord in vertex]
    check(0x80000000 in coords and 0 in coords, 'mixed: no +0 or -0 coordinate')
    check(any(coord & 0x7F800000 == 0 and coord & 0x007FFFFF for coord in coords),
          'mixed: no denormal coordinate')
    on_edge = 0
    for word in words:
        for vertex in model.decode_triangle(word)[0]:
            for face in range(NUM_FACES):
                u, v, d = model.face_frame(face, vertex)
                if model.order_key(d) > 0 and d in (u & model.MAGNITUDE_MASK,
                                                    v & model.MAGNITUDE_MASK):
                    on_edge += 1
    check(on_edge > 0, 'mixed: no vertex on a face edge plane')


def check_guard(name, face_exp):
    words, info, result = check_case_common(name)
    check(info[8] == face_exp and info[7] != model.DEFAULT_NEAR,
          '%s: configuration' % name)
    near = info[7]
    inside = [0] * NUM_FACES
    outside = [0] * NUM_FACES
    for word, triangle in zip(words, result.per_triangle):
        vertices = model.decode_triangle(word)[0]
        for face in range(NUM_FACES):
            frames = [model.face_frame(face, vertex) for vertex in vertices]
            if any(model.order_key(d) < model.order_key(near) for u, v, d in frames):
                continue
            for u, v, d in frames:
                limit = d + ((15 - face_exp) << 23)
                edge = max(u & model.MAGNITUDE_MASK, v & model.MAGNITUDE_MASK)
                if edge == limit - 1 and triangle.classes[face] == SETUP:
                    inside[face] += 1
                if edge == limit and triangle.classes[face] == CLIP:
                    outside[face] += 1
    check(min(inside) > 0 and min(outside) > 0,
          '%s: vertices one step inside %s and at the limit %s on every face'
          % (name, inside, outside))


def check_reconfig():
    words, info, result = check_case_common('reconfig')
    check(info[7] == 0x3E800000 and info[8] == 8, 'reconfig: configuration')
    changed = 0
    for word, triangle in zip(words, result.per_triangle):
        vertices = model.decode_triangle(word)[0]
        default = model.classify(vertices, model.DEFAULT_NEAR, model.DEFAULT_FACE_SIZE)
        changed += default != triangle.classes
    print('      reconfig: %d of %d triangles classify differently at the defaults'
          % (changed, len(words)))
    check(150 <= info[0] <= 250 and changed >= len(words) // 4,
          'reconfig: %d triangles changed by the configuration' % changed)


# The mask cases are one set of triangles under every mask. A face keeps
# exactly its records of the full mask or none, and the count file agrees
# with the counters.
def check_masks():
    names = sorted(os.listdir(os.path.join(CASES_DIR, 'masks')))
    check(len(names) >= 14, 'masks: only %d cases' % len(names))
    full = load_case('masks/3f')
    check(full[2][13] == 0, 'masks/3f: disabled faces %d' % full[2][13])
    seen = set()
    for name in names:
        folder = 'masks/' + name
        words, info, result = check_case_common(folder)
        face_mask = model.case_face_mask(info)
        seen.add(face_mask)
        check(name == '%02x' % face_mask, '%s: holds mask %02x' % (folder, face_mask))
        check(words == full[1], '%s: triangles differ from masks/3f' % folder)
        for face in range(NUM_FACES):
            wanted = full[3][face] if face_mask >> face & 1 else []
            check(result.faces[face] == wanted, '%s: face %d records' % (folder, face))
        counts = model.read_hex(os.path.join(CASES_DIR, folder, 'count.hex'))
        check(counts == result.count_words(), '%s: count.hex differs from the model' % folder)
        check(sum(word & 1 for word in counts) == info[9]
              and sum(word >> 4 for word in counts) == info[11],
              '%s: count.hex against DROP_COUNT and CULL_COUNT' % folder)
    wanted = {0x00, 0x3F} | {0x3F ^ 1 << face for face in range(NUM_FACES)} \
        | {1 << face for face in range(NUM_FACES)}
    check(wanted <= seen, 'masks: missing %s' % sorted(wanted - seen))

    # Classes that the masks must see on every face
    info = full[2]
    check(info[9] > 0 and info[10] > 0 and info[11] > 0,
          'masks/3f: drops, clips and culls %s' % info[9:12])
    for face in range(NUM_FACES):
        kinds = set(triangle.outcomes[face] for triangle in full[4].per_triangle)
        check({SETUP, CLIP, CULL} <= kinds, 'masks/3f: face %d outcomes %s' % (face, kinds))
    reach = [len(triangle.reached) for triangle in full[4].per_triangle]
    check(all(reach.count(count) > 0 for count in (0, 1, 2, 3, 6)),
          'masks/3f: a reach count of 0, 1, 2, 3 or 6 faces is missing')


def check_cases():
    for name in CASE_NAMES:
        if not os.path.isfile(os.path.join(CASES_DIR, name, 'info.hex')):
            check(False, 'case %s is missing' % name)
            return
    check_workload()
    check_single()
    check_oneface()
    check_mixed()
    check_guard('guard_small', 4)
    check_guard('guard_large', 12)
    check_reconfig()
    check_masks()

    size = sum(os.path.getsize(os.path.join(root, name))
               for root, dirs, names in os.walk(CASES_DIR) for name in names)
    check(size < 10 * 1024 * 1024, 'tests/cases holds %d bytes' % size)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    groups = (('hand-worked classification', check_hand_cases),
              ('face table', check_face_table),
              ('lane records', check_records),
              ('generated cases', check_cases))
    for title, group in groups:
        before = len(failures)
        try:
            group()
        except Exception as error:
            failures.append('%s raised %r' % (title, error))
            print('FAIL  %s raised %r' % (title, error))
        print('%-4s  %s' % ('ok' if len(failures) == before else 'FAIL', title))
    if failures:
        print('check_model: FAIL, %d of %d checks failed'
              % (len(failures), len(failures) + passes[0]))
        sys.exit(1)
    print('check_model: PASS, %d checks' % passes[0])


if __name__ == '__main__':
    main()
