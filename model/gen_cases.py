import argparse
import math
import os
import random
import struct

from model import binning
from model.binning import FACE_AXES, GRID, PassConfig


# raw fp32 pattern, written without conversion
class Bits(int):
    pass


NAN = Bits(0x7FC0_0000)
INFINITY = Bits(0x7F80_0000)
MINUS_INFINITY = Bits(0xFF80_0000)
MINUS_ZERO = Bits(0x8000_0000)


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def word(value):
    return int(value) if isinstance(value, Bits) else f32(value)


def beat(vertex, primitive, end_of_pass=False, ignored=0):
    x, y, z = (word(c) for c in vertex)
    return x | (y << 32) | (z << 64) | (primitive << 96) | (int(end_of_pass) << 120) | (ignored << 121)


# face geometry

def face_point(face, u, v, d):
    axis, sign, (u_axis, u_negated), (v_axis, v_negated) = FACE_AXES[face]
    point = [0.0, 0.0, 0.0]
    point[axis] = sign * d
    point[u_axis] = (-u if u_negated else u) * d
    point[v_axis] = (-v if v_negated else v) * d
    return tuple(point)


def tile_centre(index, jitter):
    return (index + 0.5 + jitter) / (GRID / 2) - 1.0


def point_in_tile(rng, face, column, row, d):
    u = tile_centre(column, rng.uniform(-0.3, 0.3))
    v = tile_centre(row, rng.uniform(-0.3, 0.3))
    return face_point(face, u, v, d)


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.beats = []
        self.configs = []
        self.windows = []

    def begin_pass(self, list_base, pool_base, pool_limit, near):
        self.configs.append(PassConfig(list_base, pool_base, pool_limit, word(near)))

    @property
    def near(self):
        return self.configs[-1].near

    @property
    def triangle_count(self):
        return len(self.beats) // 3

    def triangle(self, vertices, primitive, end_of_pass=False, filler=None):
        for index, vertex in enumerate(vertices):
            last = index == 2
            ignored = 0
            value = primitive
            if filler is not None:
                ignored = filler.getrandbits(7)
                if not last:
                    value = filler.getrandbits(24)
            self.beats.append(beat(vertex, value, end_of_pass and last, ignored))

    def rectangle_triangle(self, rng, face, x0, x1, y0, y1, primitive, end_of_pass=False, depth=(1.0, 50.0)):
        corners = [(x0, y0), (x1, y1), (rng.randint(x0, x1), rng.randint(y0, y1))]
        vertices = [point_in_tile(rng, face, column, row, rng.uniform(*depth)) for column, row in corners]
        self.triangle(vertices, primitive, end_of_pass)
        self.check_last(face, (x0, x1, y0, y1))

    def check_last(self, face, expected):
        raw = self.beats[-3:]
        triangle = next(binning.intake(raw))
        records = binning.face_setup(triangle, self.near)
        for other, record in enumerate(records):
            accepted = record is not None and not record.empty
            if other == face:
                rectangle = accepted and not record.widened and (record.x0, record.x1, record.y0, record.y1)
                good = rectangle == expected
            else:
                good = not accepted
            if not good:
                raise ValueError("%s triangle %d face %d: %s, expected %s"
                                 % (self.name, self.triangle_count - 1, other, record, expected))

    def window(self, label, first_triangle, last_triangle):
        self.windows.append((label, 3 * first_triangle, 3 * last_triangle + 2))


# directed

def directed():
    case = Case("directed", "Hand-picked triangles. The passes end on a triangle that only +X accepts, on "
                            "one that every face rejects, on a NaN and on an infinity. Signed zeros, "
                            "subnormals, values beyond 2^126, tile edges, side planes, widened and "
                            "whole-face rectangles.")
    rng = random.Random(11)

    case.begin_pass(0x0001_0000, 0x0010_0000, 0x0014_0000, 0.1)
    for face in range(6):
        case.rectangle_triangle(rng, face, face, face + 1, 2 * face, 2 * face + 2, 0x100 + face)
    case.rectangle_triangle(rng, 2, 3, 3, 12, 12, 0x110)
    case.triangle([(-0.99, -0.99, 1.0), (0.99, 0.99, 1.0), (-0.99, 0.99, 1.0)], 0x111)
    case.triangle([(0.0, 0.0, 0.05), (0.1, 0.1, 1.0), (-0.1, 0.1, 1.0)], 0x112)
    case.triangle([(1.0, 0.0, 0.0), (0.0, 1.0, 0.0), (0.0, 0.0, 1.0)], 0xFF_FFFF)
    case.triangle([(1.0, 1.0, 0.5), (1.0, 1.0, -0.5), (2.0, 2.0, 0.0)], 0x113)
    case.triangle([(1.0, -0.25, 0.75), (1.0, 0.5, -0.75), (1.0, 0.0, 0.25)], 0x114)
    case.triangle([(4.0, -3.0, 1.0), (4.0, 2.0, -2.0), (4.0, 1.0, 3.0)], 0x115)
    case.triangle([(1.5, 0.375, -0.75), (1.5, -0.75, 0.375), (1.5, 0.0, 0.0)], 0x116)
    case.triangle([(2.0, 1e-40, -1e-40), (2.0, 0.5, 0.5), (2.0, -0.5, 0.25)], 0x117)
    case.triangle([(1.0, NAN, 1.0), (2.0, 0.0, 0.0), (2.0, 1.0, 0.0)], 0x118)
    case.triangle([(2.0 ** 127, 2.0 ** 125, -2.0 ** 125), (1.5 * 2.0 ** 127, 2.0 ** 126, 2.0 ** 124),
                   (2.0 ** 127, 1e-30, 1e-38)], 0x119)
    case.triangle([(3e38, -1e38, 1e38), (3e38, 1e38, 1.5e38), (2.5e38, 0.0, -1e38)], 0x11A)
    case.triangle([(5.0, 1.0, 1.0), (5.0, INFINITY, 1.0), (6.0, 1.0, 2.0)], 0x11B)
    case.triangle([(0.1, 0.05, 0.05), (1.0, 0.05, 0.05), (1.0, -0.05, 0.0)], 0x11C)
    case.triangle([(10.0, 1.0, 1.0), (10.0, 2.0, 1.0), (10.0, 1.0, 2.0)], 0x11D, end_of_pass=True)

    case.begin_pass(0x0005_0080, 0x0020_0000, 0x0020_4000, MINUS_ZERO)
    case.triangle([(MINUS_ZERO, 1.0, 1.0), (0.0, 2.0, 1.0), (1.0, 1.0, MINUS_ZERO)], 0x200)
    case.triangle([(1e-30, 1.0, -1.0), (1e-30, 1.0, 1.0), (2e-30, 0.5, 0.0)], 0x201)
    case.triangle([(1e-40, 3.0, 0.0), (MINUS_ZERO, 3.0, 1.0), (0.0, 3.0, -1.0)], 0x202)
    case.triangle([(2.0, 2.0, 2.0), (-2.0, 2.0, 2.0), (0.0, 3.0, MINUS_ZERO)], 0x203)
    case.triangle([(-1.0, -1.0, -1.0), (-2.0, -1.0, -1.5), (-1.0, -2.0, -1.5)], 0x204)
    for face in range(6):
        case.rectangle_triangle(rng, face, 15 - face, 15, 0, 2, 0x210 + face)
    case.triangle([(MINUS_INFINITY, 0.0, 0.0), (1.0, 1.0, 1.0), (1.0, 1.0, 2.0)], 0x205)
    case.triangle([(0.0, 0.0, 0.0), (MINUS_ZERO, 0.0, 0.0), (0.0, 0.0, MINUS_ZERO)], 0x206, end_of_pass=True)

    case.begin_pass(0x8000_0000, 0x8004_0000, 0x8008_0000, Bits(0xBF00_0000))
    case.triangle([(0.5, 0.1, 0.1), (1.0, 0.1, 0.1), (1.0, 0.2, 0.1)], 0x300)
    case.triangle([(Bits(0x3F00_0001), 0.1, 0.1), (1.0, 0.1, 0.1), (1.0, 0.2, 0.1)], 0x301)
    case.triangle([(0.25, 0.25, 0.25), (-0.25, 0.25, 0.25), (0.25, -0.25, 0.5)], 0x302)
    case.triangle([(2.0, 1.0, -1.0), (3.0, 1.0, 1.0), (2.0, 1.0, NAN)], 0x303)
    case.rectangle_triangle(rng, 3, 0, 15, 7, 8, 0x304, depth=(2.0, 3.0))
    case.rectangle_triangle(rng, 5, 9, 9, 0, 15, 0x305, depth=(2.0, 3.0))
    case.triangle([(1.0, NAN, 1.0), (2.0, 1.0, 1.0), (2.0, 1.0, 2.0)], 0x306, end_of_pass=True)

    case.begin_pass(0x0001_0000, 0x0010_0000, 0x0010_4000, 0.1)
    case.triangle([(1.0, 1.0, 1.0), (2.0, 1.0, 1.0), (1.0, 1.0, INFINITY)], 0x400, end_of_pass=True)
    return case


# random

def random_direction(rng):
    while True:
        point = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(c * c for c in point))
        if 0.1 < length <= 1.0:
            return [c / length for c in point]


SPECIALS = (0.0, MINUS_ZERO, 1e-40, -3e-39, 2.0 ** 127, -2.5e38, 1e-37, -1e-30)


def random_vertex(rng, centre, spread, special_rate):
    vertex = [c + spread * rng.gauss(0.0, 1.0) for c in centre]
    if rng.random() < special_rate:
        vertex[rng.randrange(3)] = rng.choice(SPECIALS)
    return vertex


def grid_triangle(rng):
    axis = rng.randrange(3)
    major = rng.choice((1.0, 2.0, 4.0, 0.5)) * rng.choice((1.0, -1.0))
    vertices = []
    for _ in range(3):
        vertex = [major * rng.randint(-8, 8) / 8.0 for _ in range(3)]
        vertex[axis] = major
        vertices.append(vertex)
    return vertices


class RandomScene:
    def __init__(self, rng, hot_spots=3, special_rate=0.015, weights=(75, 23, 2), grid_rate=0.05):
        self.rng = rng
        self.hot = [[rng.uniform(1.0, 20.0) * c for c in random_direction(rng)] for _ in range(hot_spots)]
        self.special_rate = special_rate
        self.weights = weights
        self.grid_rate = grid_rate

    def triangle(self):
        rng = self.rng
        if rng.random() < self.grid_rate:
            return grid_triangle(rng)
        kind = rng.choices(("small", "medium", "large"), weights=self.weights)[0]
        if kind == "small" and self.hot and rng.random() < 0.6:
            centre = [c * rng.uniform(0.98, 1.02) for c in rng.choice(self.hot)]
        else:
            centre = [rng.uniform(0.5, 30.0) * c for c in random_direction(rng)]
        distance = math.sqrt(sum(c * c for c in centre))
        spread = distance * {"small": 0.02, "medium": 0.12, "large": 0.6}[kind]
        return [random_vertex(rng, centre, spread, self.special_rate) for _ in range(3)]

    def stream(self, case, count, primitive_base, reject_rate=0.01):
        rng = self.rng
        for index in range(count):
            vertices = self.triangle()
            if rng.random() < reject_rate:
                vertices[rng.randrange(3)][rng.randrange(3)] = rng.choice((NAN, INFINITY, MINUS_INFINITY))
            case.triangle(vertices, (primitive_base + index) & 0xFF_FFFF, index == count - 1, filler=rng)


# three spare chunks for each of the six faces
POOL_MARGIN = 18


def pool_for(case, slack):
    lists = binning.run(case.beats, case.configs)[-1].lists
    return sum(binning.pool_chunks_needed(len(values)) for values in lists) + slack


def random_case():
    case = Case("random", "Random triangles around the origin in mixed sizes and exponents, with new "
                          "bases, pool and near distance at every pass. Bits 127 to 121 of every beat "
                          "and the primitive index of the first two beats of a triangle are random.")
    rng = random.Random(2024)

    case.begin_pass(0x0010_0000, 0x0020_0000, 0x0028_0000, 0.25)
    RandomScene(rng).stream(case, 300, rng.getrandbits(24))

    case.begin_pass(0x1234_5680, 0x0010_0080, 0x0018_0080, 0.0625)
    RandomScene(rng).stream(case, 300, rng.getrandbits(24))

    # exactly three spare chunks per face on top of what the lists need
    case.begin_pass(0xC000_0000, 0x0030_0000, 0x0030_0000, 1.0)
    RandomScene(rng).stream(case, 300, rng.getrandbits(24))
    chunks = pool_for(case, POOL_MARGIN)
    case.configs[-1] = case.configs[-1]._replace(pool_limit=0x0030_0000 + 128 * chunks)
    return case


# workload

WORKLOAD_BLOCKS = ((2, 3), (9, 1), (4, 10), (11, 8), (0, 12), (6, 6))
BLOCK_COLUMNS = 5
BLOCK_ROWS = 4

# each tile of a block ends up with its own count, from 1 to 20
STAIRCASE = ([(0, 4, 0, 3)] + [(0, k, 0, 3) for k in (3, 2, 1, 0) for _ in range(4)]
             + [(0, 4, 0, m) for m in (2, 1, 0)])

# six rectangles that cover a block once
PARTITION = ((0, 1, 0, 1), (2, 3, 0, 1), (4, 4, 0, 1), (0, 1, 2, 3), (2, 3, 2, 3), (4, 4, 2, 3))


def workload():
    case = Case("workload", "Sustained stream for the throughput figures, in the windows given below.")
    rng = random.Random(31)
    case.begin_pass(0x0100_0000, 0x0200_0000, 0x0220_0000, 0.1)
    primitive = 0

    def block_triangle(face, box, end_of_pass=False):
        nonlocal primitive
        column, row = WORKLOAD_BLOCKS[face]
        x0, x1, y0, y1 = box
        case.rectangle_triangle(rng, face, column + x0, column + x1, row + y0, row + y1, primitive, end_of_pass)
        primitive += 1

    for box in STAIRCASE:
        for face in range(6):
            block_triangle(face, box)

    first = case.triangle_count
    sequences = []
    for face in range(6):
        sequence = []
        for _ in range(4):
            sequence.extend(rng.sample(PARTITION, len(PARTITION)))
        sequences.append(sequence)
    for boxes in zip(*sequences):
        for face, box in enumerate(boxes):
            block_triangle(face, box)
    case.window("triangle_interval", first, case.triangle_count - 1)

    first = case.triangle_count
    for _ in range(24):
        for face in range(6):
            block_triangle(face, (0, BLOCK_COLUMNS - 1, 0, BLOCK_ROWS - 1))
    case.window("append_interval", first, case.triangle_count - 1)

    block_triangle(0, (0, 0, 0, 0), end_of_pass=True)
    return case


# rollover

def distinct_tiles(rng, count, exclude):
    return rng.sample([t for t in range(binning.TILES) if t != exclude], count)


def rollover():
    case = Case("rollover", "One list that takes 124 entries, is evicted as a victim and reopens at "
                            "once, then both faces of a pair on the same tiles.")
    rng = random.Random(47)
    primitive = 0x1000
    counts = {}

    def single(face, tile, end_of_pass=False):
        nonlocal primitive
        column, row = tile % GRID, tile // GRID
        case.rectangle_triangle(rng, face, column, column, row, row, primitive, end_of_pass)
        counts[face, tile] = counts.get((face, tile), 0) + 1
        primitive += 1

    # 32 other lists push the hot list out of a line, and it comes back at once
    def evict_and_reopen(faces, tile):
        evicting = distinct_tiles(rng, 45, tile)
        for other in evicting[:32]:
            for face in faces:
                single(face, other)
        for face in faces:
            single(face, tile)
        for other in evicting[32:]:
            for face in faces:
                single(face, other)
                single(face, tile)

    def fill(face, tile, remainder, end_of_pass=False):
        while (counts[face, tile] + end_of_pass) % binning.CHUNK_DATA != remainder:
            single(face, tile)
        if end_of_pass:
            single(face, tile, end_of_pass=True)

    # pass 0: one list on +Y, data ending on entry 30
    case.begin_pass(0x0040_0000, 0x0050_0000, 0x0058_0000, 0.1)
    counts.clear()
    tile = 0x57
    for index in range(100):
        single(2, tile)
    evict_and_reopen((2,), tile)
    fill(2, tile, 0, end_of_pass=True)

    # pass 1: both faces of a pair on the same tiles, so they share every tail word
    case.begin_pass(0x0060_0000, 0x0070_0000, 0x0078_0000, 0.1)
    counts.clear()
    tile = 0x9C
    for index in range(30):
        single(2, tile)
        single(3, tile)
    evict_and_reopen((2, 3), tile)
    fill(2, tile, 0)
    fill(3, tile, 30, end_of_pass=True)
    return case


# exhaust

def exhaust():
    case = Case("exhaust", "A pool of four chunks, a pool limit below its base, then the same lists "
                           "with room to spare.")
    rng = random.Random(59)
    primitive = 0x2000

    def rect(face, x0, x1, y0, y1, end_of_pass=False):
        nonlocal primitive
        case.rectangle_triangle(rng, face, x0, x1, y0, y1, primitive, end_of_pass)
        primitive += 1

    groups = [
        (0, (2, 3, 2, 3), 50),
        (3, (9, 9, 14, 14), 100),
        (5, (4, 6, 11, 11), 40),
        (1, (12, 12, 1, 2), 35),
    ]

    def interleave(groups):
        remaining = [count for _, _, count in groups]
        while any(remaining):
            for index, (face, box, _) in enumerate(groups):
                if remaining[index]:
                    rect(face, *box)
                    remaining[index] -= 1

    # pass 0: a pool of four chunks
    case.begin_pass(0x0080_0000, 0x0090_0000, 0x0090_0200, 0.1)
    interleave(groups)
    rect(4, 7, 7, 7, 7, end_of_pass=True)

    # pass 1: limit below base, so no pool chunk at all
    # 31 entries truncate with nothing dropped, 30 entries end on a terminator at entry 30
    case.begin_pass(0x00A0_0000, 0x00B0_0000, 0x00A0_0000, 0.1)
    interleave([
        (1, (5, 5, 3, 3), 31),
        (2, (4, 4, 4, 4), 30),
        (4, (1, 1, 8, 8), 32),
        (4, (2, 2, 8, 8), 62),
    ])
    rect(0, 0, 0, 0, 0, end_of_pass=True)

    # pass 2: same lists as pass 0 with room to spare
    case.begin_pass(0x0080_0000, 0x0090_0000, 0x0098_0000, 0.1)
    for index in range(40):
        for face, box, _ in groups:
            rect(face, *box)
    rect(4, 7, 7, 7, 7, end_of_pass=True)
    return case


# reset

def reset_case():
    case = Case("reset", "Two short passes for the reset tests.")
    rng = random.Random(71)
    for index, (list_base, pool_base) in enumerate(((0x0001_0000, 0x0004_0000), (0x000C_0000, 0x0010_0000))):
        case.begin_pass(list_base, pool_base, pool_base + 0x4_0000, 0.25)
        scene = RandomScene(rng, hot_spots=2, special_rate=0.0, weights=(85, 15, 0), grid_rate=0.0)
        scene.stream(case, 50, 0x3000 + 0x100 * index, reject_rate=0.0)
    return case


CASES = (directed, random_case, workload, rollover, exhaust, reset_case)


# files

def write_words(path, words, digits):
    with open(path, "w") as handle:
        for value in words:
            handle.write("%0*x\n" % (digits, value))


def summary(case, passes):
    entries = sum(len(values) for item in passes for values in item.lists)
    released = sum(len(item.triangles) for item in passes)
    return {
        "passes": len(passes),
        "beats": len(case.beats),
        "triangles": case.triangle_count,
        "dropped": case.triangle_count - released,
        "entries": entries,
        "pool": [(sum(binning.pool_chunks_needed(len(values)) for values in item.lists),
                  binning.pool_capacity(item.config)) for item in passes],
    }


def check_regions(case):
    for config in case.configs:
        list_end = config.list_base + binning.CHUNK_BYTES * binning.LISTS
        pool_end = config.pool_base + binning.CHUNK_BYTES * binning.pool_capacity(config)
        if pool_end > config.pool_base and config.pool_base < list_end and config.list_base < pool_end:
            raise ValueError("%s: pool overlaps the list region in %s" % (case.name, config))


def check_margin(case, passes):
    if case.name == "exhaust":
        return
    for index, item in enumerate(passes):
        needed = sum(binning.pool_chunks_needed(len(values)) for values in item.lists)
        if binning.pool_capacity(item.config) < needed + POOL_MARGIN:
            raise ValueError("%s pass %d: pool of %d chunks for %d needed" % (case.name, index,
                             binning.pool_capacity(item.config), needed))


def write_case(case, folder):
    check_regions(case)
    passes = binning.run(case.beats, case.configs)
    check_margin(case, passes)
    prefix = os.path.join(folder, case.name)
    write_words(prefix + ".vtx", [len(case.beats)] + case.beats, 32)
    write_words(prefix + ".cfg", [value for config in case.configs for value in config], 8)
    write_words(prefix + ".exp", binning.expected_words(passes), 8)
    return summary(case, passes)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return "\n".join(lines) + "\n"


README_INTRODUCTION = """\
Test cases
==========

The stimulus and expected lists in this folder are generated by ``model/gen_cases.py`` from the
reference model ``model/binning.py`` with fixed seeds. ``make cases`` writes them and ``make
cases-check`` fails when they differ from a fresh run. The files hold data only, so that every
simulator can load them with ``$readmemh``, and the generator documents each case. A triangle is
dropped when a coordinate is NaN or infinite and it does not end its pass.

"""

README_FILES = """
Files
-----

"""

README_POOL = """
The expected lists are complete even where the pool runs out. A truncated list must hold a prefix of
its expected list, and the dropped-entry count must make up the difference.

Pool sizes
----------

A list of N entries takes N / 31 chunks from the pool, rounded down, because its link is written
with entry 30. A terminator that falls on entry 30 needs no link. In every case except ``exhaust``
the pool holds at least %d chunks more than the lists need, which is three spare chunks for each
face, so no list may be truncated. The third pass of ``random`` has exactly that margin.

"""

README_WORKLOAD = """
Workload windows
----------------

Beat numbers count from 0 at the first beat after the count line, and triangle t occupies beats 3t
to 3t + 2. Each face of ``workload`` has its own block of 5 x 4 tiles, and no list outside the blocks
is written. The first %d triangles open a line for every list of the pass and leave each list of a
face with a different entry count. Each window then adds the same number of entries to every list,
so that in the second window a face takes at most one link to a pool chunk per rectangle. The
end-of-pass triangle follows the second window.

"""

WINDOW_CONTENTS = {
    "triangle_interval": "rectangles of one to four tiles inside the blocks, faces in turn, so that every "
                         "append hits an open line and intake sets the pace",
    "append_interval": "rectangles of the whole block, faces in turn, so that every face is busy, every "
                       "append hits an open line and lines roll over",
}


def readme(results):
    cases = [["``%s``" % case.name, stats["passes"], stats["beats"], stats["triangles"], stats["dropped"],
              stats["entries"], case.summary] for case, stats in results]
    files = [
        ["``NAME.vtx``", "128", "beat count, then one vertex beat per line in stream order, with bit 120 "
                                "set on the last beat of each pass"],
        ["``NAME.cfg``", "32", "LIST_BASE, POOL_BASE, POOL_LIMIT and NEAR for each pass"],
        ["``NAME.exp``", "32", "pass count, then for each pass and for each list from 0 to 1535 the entry "
                               "count followed by the data entries in list order, without the terminator"],
    ]
    pools = [["``%s``" % case.name, ", ".join(str(n) for n, _ in stats["pool"]),
              ", ".join(str(c) for _, c in stats["pool"])] for case, stats in results]
    windows = [["``%s``" % label, "%d to %d" % (first, last), WINDOW_CONTENTS[label]]
               for case, _ in results for label, first, last in case.windows]
    return (README_INTRODUCTION
            + list_table(["case", "passes", "beats", "triangles", "dropped", "entries", "contents"], cases)
            + README_FILES
            + list_table(["file", "bits per word", "contents"], files)
            + README_POOL % POOL_MARGIN
            + list_table(["case", "pool chunks needed, by pass", "pool chunks available, by pass"], pools)
            + README_WORKLOAD % (len(STAIRCASE) * 6)
            + list_table(["window", "beats", "contents"], windows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    results = []
    for build in CASES:
        case = build()
        results.append((case, write_case(case, arguments.folder)))
    with open(os.path.join(arguments.folder, "README.rst"), "w") as handle:
        handle.write(readme(results))


if __name__ == "__main__":
    main()
