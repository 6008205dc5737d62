import random
from collections import namedtuple

FACES = 6
GRID = 16
TILES = GRID * GRID
LISTS = FACES * TILES

TERMINATOR = 0xFFFF_FFFF
CHUNK_BYTES = 128
CHUNK_DATA = 31

WIDENED_FLAG = 1 << 24

# axis, sign, (u axis, u negated), (v axis, v negated); axes x, y, z = 0, 1, 2
FACE_AXES = (
    (0, +1, (2, True), (1, True)),
    (0, -1, (2, False), (1, True)),
    (1, +1, (0, False), (2, False)),
    (1, -1, (0, False), (2, True)),
    (2, +1, (0, False), (1, True)),
    (2, -1, (0, True), (1, True)),
)

Triangle = namedtuple("Triangle", "vertices primitive end_of_pass reject")
Record = namedtuple("Record", "end_of_pass empty widened primitive x0 x1 y0 y1")
PassConfig = namedtuple("PassConfig", "list_base pool_base pool_limit near")
Pass = namedtuple("Pass", "config triangles lists")


# fp32 fields

def sign_bit(value):
    return value >> 31


def exponent(value):
    return (value >> 23) & 0xFF


def fraction(value):
    return value & 0x7F_FFFF


def magnitude(value):
    return value & 0x7FFF_FFFF


# intake

def flush(value):
    if exponent(value) == 0:
        return 0
    return value


def is_special(value):
    return exponent(value) == 0xFF


def unpack_beat(beat):
    vertex = tuple((beat >> (32 * axis)) & 0xFFFF_FFFF for axis in range(3))
    primitive = (beat >> 96) & 0xFF_FFFF
    end_of_pass = bool((beat >> 120) & 1)
    return vertex, primitive, end_of_pass


def assemble(beats):
    if len(beats) % 3:
        raise ValueError("stream ends inside a triangle")
    for first in range(0, len(beats), 3):
        unpacked = [unpack_beat(beat) for beat in beats[first:first + 3]]
        vertices = tuple(vertex for vertex, _, _ in unpacked)
        _, primitive, end_of_pass = unpacked[2]
        yield vertices, primitive, end_of_pass


def intake(beats):
    for raw_vertices, primitive, end_of_pass in assemble(beats):
        reject = any(is_special(c) for vertex in raw_vertices for c in vertex)
        if reject and not end_of_pass:
            continue
        vertices = tuple(tuple(flush(c) for c in vertex) for vertex in raw_vertices)
        yield Triangle(vertices, primitive, end_of_pass, reject)


# signed compare

def key(value):
    return -magnitude(value) if sign_bit(value) else magnitude(value)


def greater(a, b):
    return key(a) > key(b)


def negate(value):
    if value == 0:
        return 0
    return value ^ 0x8000_0000


# near and side planes

def major_distance(vertex, face):
    axis, sign = FACE_AXES[face][:2]
    a = vertex[axis]
    return a if sign > 0 else negate(a)


def behind(d, near):
    return bool(sign_bit(d)) or d == 0 or magnitude(d) <= magnitude(near)


def outside(vertex, face):
    axis = FACE_AXES[face][0]
    d = major_distance(vertex, face)
    b, c = (vertex[other] for other in range(3) if other != axis)
    return (greater(b, d), greater(negate(b), d), greater(c, d), greater(negate(c), d))


def face_rejects(vertices, face, near):
    if all(behind(major_distance(v, face), near) for v in vertices):
        return True
    tests = [outside(v, face) for v in vertices]
    return any(all(t[j] for t in tests) for j in range(4))


# reciprocal

# round(2^19 / (257 + 2i)) in integers
def seed(i):
    divisor = 256 + 2 * i + 1
    return ((1 << 20) + divisor) // (2 * divisor)


SEED_TABLE = tuple(seed(i) for i in range(128))


def reciprocal(value):
    if not 1 <= exponent(value) <= 254:
        raise ValueError("reciprocal of a value that is not normal: %08x" % value)
    f = fraction(value)
    s = SEED_TABLE[f >> 16]
    m = (1 << 15) | (f >> 8)
    p = m * s
    e1 = (1 << 27) - p
    et = e1 >> 11
    r = s * et
    return min(r >> 15, 2048)


# projections

def projection(b, a):
    if b == 0:
        return 0
    big_b = (1 << 11) | (fraction(b) >> 12)
    p = big_b * reciprocal(magnitude(a))
    k = exponent(b) - exponent(a) - 10
    if k >= 0:
        scaled = p << k
    elif -k >= 24:
        scaled = 0
    else:
        scaled = p >> -k
    return min(scaled, 16383)


def shared_projections(vertex):
    return {(b, a): projection(vertex[b], vertex[a])
            for a in range(3) for b in range(3) if b != a}


def face_coordinate(b, negated, u):
    neg = bool(sign_bit(b)) != negated
    return -u if neg else u


def tile_coordinate(c):
    return min(max((c + 4096) >> 9, 0), GRID - 1)


def vertex_tile(vertex, face):
    axis, _, (u_axis, u_negated), (v_axis, v_negated) = FACE_AXES[face]
    u = projection(vertex[u_axis], vertex[axis])
    v = projection(vertex[v_axis], vertex[axis])
    column = tile_coordinate(face_coordinate(vertex[u_axis], u_negated, u))
    row = tile_coordinate(face_coordinate(vertex[v_axis], v_negated, v))
    return column, row


# rectangles and records

def rectangle(vertices, face):
    tiles = [vertex_tile(v, face) for v in vertices]
    columns = [t[0] for t in tiles]
    rows = [t[1] for t in tiles]
    return min(columns), max(columns), min(rows), max(rows)


def face_record(triangle, face, near):
    empty = Record(triangle.end_of_pass, True, False, triangle.primitive, 0, 0, 0, 0)
    if triangle.reject or face_rejects(triangle.vertices, face, near):
        return empty if triangle.end_of_pass else None
    if any(behind(major_distance(v, face), near) for v in triangle.vertices):
        return Record(triangle.end_of_pass, False, True, triangle.primitive, 0, GRID - 1, 0, GRID - 1)
    x0, x1, y0, y1 = rectangle(triangle.vertices, face)
    return Record(triangle.end_of_pass, False, False, triangle.primitive, x0, x1, y0, y1)


def face_setup(triangle, near):
    return [face_record(triangle, face, near) for face in range(FACES)]


def pack_record(record):
    return ((int(record.end_of_pass) << 42) | (int(record.empty) << 41)
            | (int(record.widened) << 40) | (record.primitive << 16)
            | (record.y1 << 12) | (record.y0 << 8) | (record.x1 << 4) | record.x0)


# entries and lists

def entry(primitive, widened):
    return (WIDENED_FLAG if widened else 0) | primitive


def list_number(face, tile):
    return face * TILES + tile


def walk(record):
    if record.empty:
        return
    value = entry(record.primitive, record.widened)
    for row in range(record.y0, record.y1 + 1):
        for column in range(record.x0, record.x1 + 1):
            yield row * GRID + column, value


def bin_pass(triangles, near):
    lists = [[] for _ in range(LISTS)]
    for triangle in triangles:
        for face, record in enumerate(face_setup(triangle, near)):
            if record is None:
                continue
            for tile, value in walk(record):
                lists[list_number(face, tile)].append(value)
    return lists


def split_passes(triangles):
    current = []
    for triangle in triangles:
        current.append(triangle)
        if triangle.end_of_pass:
            yield current
            current = []
    if current:
        raise ValueError("stream ends without an end of pass")


def run(beats, configs):
    passes = []
    for index, triangles in enumerate(split_passes(intake(beats))):
        config = configs[index]
        passes.append(Pass(config, triangles, bin_pass(triangles, config.near)))
    if len(passes) != len(configs):
        raise ValueError("%d passes in the stream, %d configurations" % (len(passes), len(configs)))
    return passes


# chunks and pool

def pool_chunks_needed(count):
    return count // CHUNK_DATA


def pool_capacity(config):
    if config.pool_limit <= config.pool_base:
        return 0
    return (config.pool_limit - config.pool_base) // CHUNK_BYTES


def list_address(config, n):
    return (config.list_base + CHUNK_BYTES * n) & 0xFFFF_FFFF


# Pool chunks go to the link requests in list order, or shuffled by order_seed.
# Every order is legal, so a check walks the links instead of comparing addresses.
def memory_image(lists, config, order_seed=None):
    requests = [n for n in range(LISTS) for _ in range(pool_chunks_needed(len(lists[n])))]
    if order_seed is not None:
        random.Random(order_seed).shuffle(requests)

    free = [config.pool_base + CHUNK_BYTES * k for k in range(pool_capacity(config))]
    granted = {n: [] for n in range(LISTS)}
    truncated = set()
    for n in requests:
        if n in truncated:
            continue
        if free:
            granted[n].append(free.pop(0))
        else:
            truncated.add(n)

    memory = {}
    for n in range(LISTS):
        chunks = [list_address(config, n)] + granted[n]
        for k, value in enumerate(lists[n]):
            chunk, slot = divmod(k, CHUNK_DATA)
            if chunk >= len(chunks):
                break
            memory[chunks[chunk] + 4 * slot] = value
            if slot == CHUNK_DATA - 1:
                link = chunks[chunk + 1] if chunk + 1 < len(chunks) else TERMINATOR
                memory[chunks[chunk] + 4 * CHUNK_DATA] = link
        if n not in truncated:
            chunk, slot = divmod(len(lists[n]), CHUNK_DATA)
            memory[chunks[chunk] + 4 * slot] = TERMINATOR
    return memory, truncated


def read_lists(memory, config):
    lists = []
    truncated = set()
    for n in range(LISTS):
        values = []
        chunk = list_address(config, n)
        slot = 0
        while True:
            word = memory[chunk + 4 * slot]
            if slot == CHUNK_DATA:
                if word == TERMINATOR:
                    truncated.add(n)
                    break
                chunk, slot = word, 0
                continue
            if word == TERMINATOR:
                break
            values.append(word)
            slot += 1
        lists.append(values)
    return lists, truncated


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(prefix):
    words = read_hex(prefix + ".vtx")
    beats = words[1:1 + words[0]]
    cfg = read_hex(prefix + ".cfg")
    configs = [PassConfig(*cfg[k:k + 4]) for k in range(0, len(cfg), 4)]
    return beats, configs


def expected_words(passes):
    words = [len(passes)]
    for item in passes:
        for values in item.lists:
            words.append(len(values))
            words.extend(values)
    return words
