#!/usr/bin/env python3
# mtp reference model

import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field
from fractions import Fraction

DESCRIPTOR = 0
BLOCK = 1
LEVEL = 2
END = 3
RECORD_BEATS = {DESCRIPTOR: 2, BLOCK: 2, LEVEL: 1, END: 1}

RESET_LIMITS = 0x00004040
COORDINATE_MIN = -(1 << 20)
COORDINATE_MAX = (1 << 20) - 1

# The self-test sets this to -1 to show that it catches a wrong merge sense.
merge_sense = 1


class StreamError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# Record fields

@dataclass
class Descriptor:
    positions: list
    directions: list
    neighbors: list
    neighbor_valid: list
    address: int
    scale: int
    bias: int


# D1 starts on the second beat, so the directions are not evenly spaced.
DIRECTION_OFFSETS = (189, 256, 319)


def unpack_point(value):
    return tuple(signed(bits(value, 21 * axis + 20, 21 * axis), 21) for axis in range(3))


def pack_point(point):
    return sum((coordinate & 0x1FFFFF) << (21 * axis) for axis, coordinate in enumerate(point))


def decode_descriptor(word):
    return Descriptor(
        positions=[unpack_point(bits(word, 63 * c + 62, 63 * c)) for c in range(3)],
        directions=[unpack_point(bits(word, offset + 62, offset)) for offset in DIRECTION_OFFSETS],
        neighbors=[bits(word, 382 + 8 * e + 7, 382 + 8 * e) for e in range(3)],
        neighbor_valid=[bool(bits(word, 406 + e, 406 + e)) for e in range(3)],
        address=bits(word, 423, 416),
        scale=bits(word, 431, 424),
        bias=signed(bits(word, 439, 432), 8),
    )


def encode_descriptor(descriptor):
    word = 0
    for c in range(3):
        word |= pack_point(descriptor.positions[c]) << (63 * c)
        word |= pack_point(descriptor.directions[c]) << DIRECTION_OFFSETS[c]
    for e in range(3):
        word |= descriptor.neighbors[e] << (382 + 8 * e)
        word |= int(descriptor.neighbor_valid[e]) << (406 + e)
    word |= descriptor.address << 416
    word |= descriptor.scale << 424
    word |= (descriptor.bias & 0xFF) << 432
    return word


# Ignored bits
DESCRIPTOR_SPARE = (bits(-1, 255, 252) << 252) | (bits(-1, 415, 409) << 409) | (bits(-1, 511, 440) << 440)
BLOCK_SPARE = bits(-1, 511, 495) << 495
LEVEL_ENTRY_SPARE = bits(-1, 29, 12) << 12


def decode_block(word):
    return [bits(word, 11 * k + 10, 11 * k) for k in range(45)]


def encode_block(displacements):
    return sum(value << (11 * k) for k, value in enumerate(displacements))


def encode_level_entry(address, level, decimation, batch_start=False):
    return address | level << 8 | int(decimation) << 11 | int(batch_start) << 30 | 1 << 31


# Numbers

def round_coordinate(total):
    rounded = (total + (1 << 22) - (1 if total < 0 else 0)) >> 23
    return min(max(rounded, COORDINATE_MIN), COORDINATE_MAX)


def setup_corners(descriptor):
    positions = []
    directions = []
    for corner in range(3):
        position = tuple(p * 128 + descriptor.bias * d
                         for p, d in zip(descriptor.positions[corner], descriptor.directions[corner]))
        direction = tuple(descriptor.scale * d for d in descriptor.directions[corner])
        assert all(fits(value, 29) for value in position + direction)
        positions.append(position)
        directions.append(direction)
    return positions, directions


def grid_value(corners, level, point):
    i, j = point
    value = corners[0] * 32 + (i * (corners[1] - corners[0]) + j * (corners[2] - corners[0])) * (1 << (5 - level))
    assert fits(value, 34)
    return value


def displace(positions, directions, level, point, displacement):
    vertex = []
    for axis in range(3):
        grid_position = grid_value([corner[axis] for corner in positions], level, point)
        grid_direction = grid_value([corner[axis] for corner in directions], level, point)
        total = grid_position * 2048 + grid_direction * displacement
        assert fits(total, 46)
        vertex.append(round_coordinate(total))
    return tuple(vertex)


# Grid and blocks

def segments(level):
    return 1 << min(level, 3)


def block_shapes(level):
    if level <= 3:
        return [("U", 0, 0)]
    side = 1 << (level - 3)
    shapes = []
    for q in range(side):
        for p in range(side - q):
            shapes.append(("U", p, q))
            if p + q <= side - 2:
                shapes.append(("I", p, q))
    return shapes


def to_base(shape, point):
    kind, p, q = shape
    i, j = point
    if kind == "U":
        return (8 * p + i, 8 * q + j)
    return (8 * p + 8 - i, 8 * q + 8 - j)


def local_number(nb, point):
    i, j = point
    return j * (nb + 1) - j * (j - 1) // 2 + i


def local_vertices(nb):
    return [(i, j) for j in range(nb + 1) for i in range(nb + 1 - j)]


def local_triangles(nb):
    triangles = []
    for j in range(nb):
        for i in range(nb - j):
            triangles.append(((i, j), (i + 1, j), (i, j + 1)))
            if i <= nb - 2 - j:
                triangles.append(((i + 1, j), (i + 1, j + 1), (i, j + 1)))
    return triangles


# Crack fixing

def decimated_edges(level, decimation, neighbor_levels):
    if not decimation:
        return set()
    return {e for e in range(3) if neighbor_levels[e] is not None and neighbor_levels[e] == level - 1}


def local_decimated_edges(level, shape, base_edges):
    if level <= 3:
        return set(base_edges)
    kind, p, q = shape
    side = 1 << (level - 3)
    edges = set()
    if kind == "U":
        if q == 0 and 0 in base_edges:
            edges.add(0)
        if p + q == side - 1 and 1 in base_edges:
            edges.add(1)
        if p == 0 and 2 in base_edges:
            edges.add(2)
    return edges


def merge_targets(nb, edges):
    targets = {}
    if 0 in edges:
        for i in range(1, nb, 2):
            targets[(i, 0)] = (i - merge_sense, 0)
    if 1 in edges:
        for t in range(1, nb, 2):
            targets[(nb - t, t)] = (nb - t + merge_sense, t - merge_sense)
    if 2 in edges:
        for j in range(1, nb, 2):
            targets[(0, j)] = (0, j + merge_sense)
    return targets


def fix_cracks(nb, edges):
    targets = merge_targets(nb, edges)
    kept = [point for point in local_vertices(nb) if point not in targets]
    slot = {point: number for number, point in enumerate(kept)}
    triangles = []
    for triangle in local_triangles(nb):
        merged = [targets.get(point, point) for point in triangle]
        if len(set(merged)) == 3:
            triangles.append(tuple(slot[point] for point in merged))
    return kept, triangles


def unit_counts(nb, decimated):
    return (nb + 1) * (nb + 2) // 2 - decimated * nb // 2, nb * nb - decimated * nb // 2


# Units

@dataclass
class TriangleSetup:
    index: int
    address: int
    level: int
    edges: set
    positions: list
    directions: list
    blocks_taken: int = 0


@dataclass
class Unit:
    triangle: int
    address: int
    level: int
    block: int
    points: list
    vertices: list
    triangles: list


def build_unit(setup, block, displacements):
    nb = segments(setup.level)
    shape = block_shapes(setup.level)[block]
    kept, triangles = fix_cracks(nb, local_decimated_edges(setup.level, shape, setup.edges))
    points = []
    vertices = []
    for point in kept:
        base = to_base(shape, point)
        displacement = displacements[local_number(nb, point)]
        points.append(base)
        vertices.append(displace(setup.positions, setup.directions, setup.level, base, displacement))
    return Unit(setup.index, setup.address, setup.level, block, points, vertices, triangles)


# Clusters

@dataclass
class Cluster:
    batch: int
    units: list = field(default_factory=list)
    vertices: list = field(default_factory=list)
    triangles: list = field(default_factory=list)
    sequence: int = 0
    closed_by_end: bool = False


def cluster_beats(cluster):
    vertex_count = len(cluster.vertices)
    triangle_count = len(cluster.triangles)
    first = cluster.units[0]
    header = (vertex_count | triangle_count << 8 | len(cluster.units) << 16 | first.address << 24
              | first.block << 32 | first.level << 36 | cluster.sequence << 48)
    length = max(-(-vertex_count // 4), -(-triangle_count // 8) + 1)
    beats = []
    for row in range(length):
        low = 0
        for m, vertex in enumerate(cluster.vertices[4 * row:4 * row + 4]):
            low |= pack_point(vertex) << (64 * m)
        if row == 0:
            high = header
        else:
            high = 0
            for m, triangle in enumerate(cluster.triangles[8 * (row - 1):8 * row]):
                high |= (triangle[0] | triangle[1] << 6 | triangle[2] << 12 | 1 << 31) << (32 * m)
        user = int(row == 0) | int(cluster.closed_by_end) << 1
        beats.append((user, int(row == length - 1), low | high << 256))
    return beats


# Decoder and packer

class Model:
    def __init__(self, cluster_limits=RESET_LIMITS):
        self.vertex_limit = min(bits(cluster_limits, 6, 0), 64)
        self.triangle_limit = min(bits(cluster_limits, 14, 8), 64)
        self.level_table = {}
        self.discarding = True
        self.discarded = 0
        self.framing_error = False
        self.record = []
        self.kind = None
        self.batch = -1
        self.triangle_count = 0
        self.current = None
        self.open = None
        self.setups = []
        self.units = []
        self.clusters = []
        self.beats = []

    def take(self, user, last, data):
        if self.discarding:
            if user != LEVEL or not bits(data, 30, 30):
                self.discarded += 1
                return
            self.discarding = False
        if not self.record:
            self.kind = user
        self.record.append(data)
        length = RECORD_BEATS[self.kind]
        if bool(last) != (len(self.record) == length):
            self.framing_error = True
        if len(self.record) == length:
            word = sum(beat << (256 * n) for n, beat in enumerate(self.record))
            self.record = []
            self.dispatch(self.kind, word)

    def dispatch(self, kind, word):
        if kind == LEVEL:
            self.take_levels(word)
        elif kind == DESCRIPTOR:
            self.take_descriptor(word)
        elif kind == BLOCK:
            self.take_block(word)
        else:
            self.take_end()

    def take_levels(self, word):
        if bits(word, 30, 30):
            self.batch += 1
        for entry in range(8):
            value = bits(word, 32 * entry + 31, 32 * entry)
            if bits(value, 31, 31):
                self.level_table[bits(value, 7, 0)] = (min(bits(value, 10, 8), 5), bits(value, 11, 11))

    def read_level(self, address):
        if address not in self.level_table:
            raise StreamError(f"level-table entry {address} read before it was written")
        return self.level_table[address]

    def take_descriptor(self, word):
        if self.current is not None:
            raise StreamError(f"descriptor {self.triangle_count} before the blocks of the one before it")
        descriptor = decode_descriptor(word)
        level, decimation = self.read_level(descriptor.address)
        neighbor_levels = [self.read_level(descriptor.neighbors[e])[0] if descriptor.neighbor_valid[e] else None
                           for e in range(3)]
        positions, directions = setup_corners(descriptor)
        self.current = TriangleSetup(self.triangle_count, descriptor.address, level,
                                     decimated_edges(level, decimation, neighbor_levels), positions, directions)
        self.setups.append(self.current)
        self.triangle_count += 1

    def take_block(self, word):
        setup = self.current
        if setup is None:
            raise StreamError("block without a descriptor")
        unit = build_unit(setup, setup.blocks_taken, decode_block(word))
        setup.blocks_taken += 1
        if setup.blocks_taken == len(block_shapes(setup.level)):
            self.current = None
        self.units.append(unit)
        self.place(unit)

    def take_end(self):
        if self.current is not None:
            raise StreamError("end of batch inside a base triangle")
        if self.open is not None:
            self.close(by_end=True)

    def place(self, unit):
        if self.open is not None:
            fits_vertices = len(self.open.vertices) + len(unit.vertices) <= self.vertex_limit
            fits_triangles = len(self.open.triangles) + len(unit.triangles) <= self.triangle_limit
            if not (fits_vertices and fits_triangles):
                self.close(by_end=False)
        if self.open is None:
            self.open = Cluster(self.batch)
        offset = len(self.open.vertices)
        self.open.units.append(unit)
        self.open.vertices.extend(unit.vertices)
        self.open.triangles.extend(tuple(offset + slot for slot in triangle) for triangle in unit.triangles)

    def close(self, by_end):
        cluster = self.open
        self.open = None
        assert len(cluster.vertices) <= 64 and len(cluster.triangles) <= 64 and len(cluster.units) < 32
        cluster.sequence = len(self.clusters) % 65536
        cluster.closed_by_end = by_end
        self.clusters.append(cluster)
        self.beats.extend(cluster_beats(cluster))


def run(beats, cluster_limits=RESET_LIMITS):
    model = Model(cluster_limits)
    for user, last, data in beats:
        model.take(user, last, data)
    return model


# Self-test helpers

def mesh_displacement(corner_ids, level, point, seed):
    size = 1 << level
    i, j = point
    weights = (size - i - j, i, j)
    key = sorted((corner_ids[c], Fraction(weights[c], size)) for c in range(3) if weights[c])
    value = zlib.crc32(f"{seed}:{key}".encode())
    if value % 11 == 0:
        return 2047
    if value % 11 == 1:
        return 0
    return (value >> 8) % 2048


def block_displacements(corner_ids, level, block, seed, filler=None):
    nb = segments(level)
    shape = block_shapes(level)[block]
    values = [mesh_displacement(corner_ids, level, to_base(shape, point), seed) for point in local_vertices(nb)]
    while len(values) < 45:
        values.append(filler.randrange(2048) if filler else 0)
    return values


def triangle_units(descriptor, level, edges, corner_ids, seed, index=0):
    positions, directions = setup_corners(descriptor)
    setup = TriangleSetup(index, descriptor.address, level, set(edges), positions, directions)
    return [build_unit(setup, block, block_displacements(corner_ids, level, block, seed))
            for block in range(len(block_shapes(level)))]


def signed_area(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def on_edge(level, point, edge):
    i, j = point
    return (j == 0, i + j == (1 << level), i == 0)[edge]


def edge_key(corner_ids, level, point):
    size = 1 << level
    i, j = point
    weights = (size - i - j, i, j)
    return tuple(sorted((corner_ids[c], Fraction(weights[c], size)) for c in range(3) if weights[c]))


def random_point(rng, extreme=False):
    if extreme:
        return tuple(rng.choice((COORDINATE_MIN, COORDINATE_MAX, COORDINATE_MAX - rng.randrange(64)))
                     for _ in range(3))
    return tuple(rng.randint(COORDINATE_MIN, COORDINATE_MAX) for _ in range(3))


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def group(self, name, results):
        failures = [message for ok, message in results if not ok]
        self.passed += len(results) - len(failures)
        self.failed += len(failures)
        print(f"{name}: {len(results) - len(failures)} of {len(results)} passed", flush=True)
        for message in failures[:5]:
            print(f"  FAIL {message}", flush=True)


# Self-test groups

def test_counts():
    results = []
    for level in range(6):
        for mask in range(8 if level else 1):
            base_edges = {e for e in range(3) if mask >> e & 1}
            for block, shape in enumerate(block_shapes(level)):
                nb = segments(level)
                edges = local_decimated_edges(level, shape, base_edges)
                kept, triangles = fix_cracks(nb, edges)
                expected = unit_counts(nb, len(edges))
                results.append(((len(kept), len(triangles)) == expected,
                                f"level {level} edges {sorted(base_edges)} block {block}: "
                                f"{len(kept)} vertices, {len(triangles)} triangles, formula {expected}"))
    for level in range(6):
        for neighbor in range(8):
            edges = decimated_edges(level, True, [neighbor, neighbor, neighbor])
            expected = {0, 1, 2} if neighbor == level - 1 else set()
            results.append((edges == expected, f"level {level} neighbors at {neighbor}: decimated {edges}"))
        results.append((decimated_edges(level, False, [level - 1] * 3) == set(),
                        f"level {level} decimated with its enable clear"))
        results.append((decimated_edges(level, True, [None] * 3) == set(),
                        f"level {level} decimated against invalid neighbors"))
    return results


def test_winding():
    results = []
    for level in range(6):
        for mask in range(8 if level else 1):
            base_edges = {e for e in range(3) if mask >> e & 1}
            bad = 0
            total = 0
            for shape in block_shapes(level):
                nb = segments(level)
                kept, triangles = fix_cracks(nb, local_decimated_edges(level, shape, base_edges))
                for triangle in triangles:
                    local = [kept[slot] for slot in triangle]
                    base = [to_base(shape, point) for point in local]
                    total += 1
                    if signed_area(*local) <= 0 or signed_area(*base) <= 0:
                        bad += 1
            results.append((bad == 0, f"level {level} edges {sorted(base_edges)}: {bad} of {total} "
                                      "triangles degenerate or wound the other way"))
    return results


def test_merge_order():
    # Expected results worked out by hand from the merge table for one level-1 block.
    expected = {
        (0,): ([(0, 0), (2, 0), (0, 1), (1, 1), (0, 2)], [(0, 3, 2), (0, 1, 3), (2, 3, 4)]),
        (1,): ([(0, 0), (1, 0), (2, 0), (0, 1), (0, 2)], [(0, 1, 3), (1, 2, 3), (3, 2, 4)]),
        (2,): ([(0, 0), (1, 0), (2, 0), (1, 1), (0, 2)], [(0, 1, 4), (1, 3, 4), (1, 2, 3)]),
        (0, 1, 2): ([(0, 0), (2, 0), (0, 2)], [(0, 1, 2)]),
    }
    results = []
    for edges, (vertices, triangles) in expected.items():
        kept, merged = fix_cracks(2, set(edges))
        results.append((kept == vertices and merged == triangles,
                        f"level 1 edges {list(edges)}: got {kept} {merged}"))
    return results


def test_shared_edges():
    rng = random.Random(7)
    results = []
    for level in range(1, 6):
        for fine_edge in range(3):
            for coarse_edge in range(3):
                for extra in range(4):
                    other = [e for e in range(3) if e != fine_edge]
                    fine_edges = {fine_edge} | {other[n] for n in range(2) if extra >> n & 1}
                    results.append(check_pair(rng, level, fine_edge, coarse_edge, fine_edges))
    return results


def check_pair(rng, level, fine_edge, coarse_edge, fine_edges):
    shared_a = 10
    shared_b = 11
    scale = rng.choice((0, 1, 128, 255, rng.randrange(256)))
    bias = rng.choice((-128, 0, 127, rng.randrange(-128, 128)))
    corners = {gid: (random_point(rng, rng.random() < 0.3), random_point(rng, rng.random() < 0.3))
               for gid in (shared_a, shared_b, 12, 13)}

    fine_ids = [12] * 3
    fine_ids[fine_edge] = shared_a
    fine_ids[(fine_edge + 1) % 3] = shared_b
    coarse_ids = [13] * 3
    coarse_ids[coarse_edge] = shared_b
    coarse_ids[(coarse_edge + 1) % 3] = shared_a

    sides = []
    for ids, side_level, edge, edges in ((fine_ids, level, fine_edge, fine_edges),
                                         (coarse_ids, level - 1, coarse_edge, set())):
        descriptor = Descriptor([corners[g][0] for g in ids], [corners[g][1] for g in ids],
                                [0, 0, 0], [True] * 3, 0, scale, bias)
        values = {}
        segments_on_edge = set()
        consistent = True
        for unit in triangle_units(descriptor, side_level, edges, ids, seed=3):
            for point, vertex in zip(unit.points, unit.vertices):
                if on_edge(side_level, point, edge):
                    key = edge_key(ids, side_level, point)
                    consistent &= values.setdefault(key, vertex) == vertex
            for triangle in unit.triangles:
                for first, second in ((0, 1), (1, 2), (2, 0)):
                    a = unit.points[triangle[first]]
                    b = unit.points[triangle[second]]
                    if on_edge(side_level, a, edge) and on_edge(side_level, b, edge):
                        segments_on_edge.add(frozenset((edge_key(ids, side_level, a), edge_key(ids, side_level, b))))
        sides.append((values, segments_on_edge, consistent))

    (fine_values, fine_segments, fine_consistent), (coarse_values, coarse_segments, coarse_consistent) = sides
    ok = (fine_consistent and coarse_consistent and fine_values == coarse_values
          and fine_segments == coarse_segments and len(coarse_values) == (1 << (level - 1)) + 1)
    return ok, (f"level {level} edge {fine_edge} against level {level - 1} edge {coarse_edge}, "
                f"fine edges {sorted(fine_edges)}: {len(fine_values)} and {len(coarse_values)} edge vertices")


def test_fields():
    points = [(1, -2, 3), (-4, 5, -6), (7, -8, 9), (10, -11, 12), (-13, 14, -15), (16, -17, 1048575)]
    word = DESCRIPTOR_SPARE
    for low, point in zip((0, 63, 126, 189, 256, 319), points):
        word |= pack_point(point) << low
    word |= 0xA1 << 382 | 0xB2 << 390 | 0xC3 << 398 | 0b101 << 406 | 0xD4 << 416 | 200 << 424 | 0x80 << 432
    expected = Descriptor(points[:3], points[3:], [0xA1, 0xB2, 0xC3], [True, False, True], 0xD4, 200, -128)
    results = [(decode_descriptor(word) == expected, f"descriptor decodes as {decode_descriptor(word)}")]
    results.append((encode_descriptor(expected) | DESCRIPTOR_SPARE == word, "descriptor encoding"))

    # Check that fields and ignored bits tile the descriptor
    full = Descriptor([(-1, -1, -1)] * 3, [(-1, -1, -1)] * 3, [255] * 3, [True] * 3, 255, 255, -1)
    ones = encode_descriptor(full)
    results.append((ones & DESCRIPTOR_SPARE == 0 and ones | DESCRIPTOR_SPARE == (1 << 512) - 1,
                    "descriptor fields and ignored bits overlap or leave a gap"))

    block = decode_block(BLOCK_SPARE | 2047 << 484 | 5 << 11 | 1)
    results.append((block == [1, 5] + [0] * 42 + [2047], f"block decodes as {block}"))

    model = Model()
    entries = (0x33 | 6 << 8 | 1 << 11 | 0x2AAAA << 12 | 1 << 31) << (32 * 5) | (0x44 | 2 << 8) << (32 * 6)
    model.take_levels(entries)
    results.append((model.level_table == {0x33: (5, 1)}, f"level record writes {model.level_table}"))
    return results


def test_rounding():
    half = 1 << 22
    one = 1 << 23
    cases = [
        (half, 1), (-half, -1), (3 * half, 2), (-3 * half, -2),
        (half - 1, 0), (-half + 1, 0), (3 * half - 1, 1), (-3 * half + 1, -1), (0, 0), (-1, 0),
        (COORDINATE_MAX * one + half - 1, COORDINATE_MAX), (COORDINATE_MAX * one + half, COORDINATE_MAX),
        (COORDINATE_MIN * one - half + 1, COORDINATE_MIN), (COORDINATE_MIN * one - half, COORDINATE_MIN),
        ((1 << 44), COORDINATE_MAX), (-(1 << 44), COORDINATE_MIN),
    ]
    results = [(round_coordinate(total) == expected, f"round({total}) = {round_coordinate(total)}, not {expected}")
               for total, expected in cases]

    # Compare with a rounding written from the definition
    rng = random.Random(11)
    mismatches = 0
    for _ in range(20000):
        total = rng.choice((rng.randrange(-(1 << 45), 1 << 45), rng.randrange(-64, 64) * half + rng.randrange(-2, 3)))
        magnitude = (Fraction(abs(total), one) + Fraction(1, 2)).__floor__()
        reference = min(max(magnitude if total >= 0 else -magnitude, COORDINATE_MIN), COORDINATE_MAX)
        mismatches += round_coordinate(total) != reference
    results.append((mismatches == 0, f"{mismatches} of 20000 random sums round differently from the definition"))

    # Saturate a whole vertex
    for sign, expected in ((1, COORDINATE_MAX), (-1, COORDINATE_MIN)):
        corner = tuple(sign * COORDINATE_MAX for _ in range(3))
        descriptor = Descriptor([corner] * 3, [corner] * 3, [0, 0, 0], [False] * 3, 0, 255, 127)
        positions, directions = setup_corners(descriptor)
        vertex = displace(positions, directions, 3, (2, 3), 2047)
        results.append((vertex == (expected,) * 3, f"extreme vertex with sign {sign} gives {vertex}"))
    return results


def test_forward_differencing():
    rng = random.Random(5)
    results = []
    modulus = 1 << 34
    for level in range(6):
        bad = 0
        for trial in range(20):
            extreme = trial % 2 == 0
            descriptor = Descriptor([random_point(rng, extreme) for _ in range(3)],
                                    [random_point(rng, extreme) for _ in range(3)],
                                    [0, 0, 0], [False] * 3, 0, rng.choice((255, rng.randrange(256))),
                                    rng.choice((-128, 127, rng.randrange(-128, 128))))
            positions, directions = setup_corners(descriptor)
            for corners in [[c[axis] for c in positions] for axis in range(3)] + \
                           [[c[axis] for c in directions] for axis in range(3)]:
                step_i = ((corners[1] - corners[0]) << (5 - level)) % modulus
                step_j = ((corners[2] - corners[0]) << (5 - level)) % modulus
                row_start = (corners[0] * 32) % modulus
                for j in range((1 << level) + 1):
                    accumulator = row_start
                    for i in range((1 << level) + 1 - j):
                        bad += signed(accumulator, 34) != grid_value(corners, level, (i, j))
                        accumulator = (accumulator + step_i) % modulus
                    row_start = (row_start + step_j) % modulus
        results.append((bad == 0, f"level {level}: {bad} grid values differ after modulo-2^34 stepping"))
    return results


def test_stream():
    results = []
    corners = [(100, -200, 300), (-1048576, 1048575, 0), (5, 6, -7)]

    def descriptor_beats(address, offset):
        descriptor = Descriptor([(c[0] + offset, c[1], c[2]) for c in corners], [(9, 9, 9)] * 3,
                                [address, address, address], [True, True, True], address, 0, 0)
        word = encode_descriptor(descriptor) | DESCRIPTOR_SPARE
        return [(DESCRIPTOR, 0, bits(word, 255, 0)), (DESCRIPTOR, 1, bits(word, 511, 256))]

    def block_beats(level_values):
        word = encode_block(level_values) | BLOCK_SPARE
        return [(BLOCK, 0, bits(word, 255, 0)), (BLOCK, 1, bits(word, 511, 256))]

    def level_beat(entries, start):
        word = 0
        for n, (address, level) in enumerate(entries):
            word |= encode_level_entry(address, level, True, start and n == 0) << (32 * n)
        return [(LEVEL, 1, word)]

    junk = descriptor_beats(5, 0)[1:] + level_beat([(5, 2)], False) + [(END, 1, 0)]
    batch = (level_beat([(5, 0), (6, 0)], True) + descriptor_beats(5, 0) + block_beats([2047] * 45)
             + descriptor_beats(6, 1) + block_beats([0] * 45) + [(END, 1, 1 << 30)])
    model = run(junk + batch)
    results.append((model.discarded == len(junk), f"{model.discarded} beats discarded, not {len(junk)}"))

    # Check that level-0 triangles with zero scale and bias give their corners back
    vertices = corners + [(c[0] + 1, c[1], c[2]) for c in corners]
    header = 6 | 2 << 8 | 2 << 16 | 5 << 24 | 0 << 32 | 0 << 36 | 0 << 48
    row0 = sum(pack_point(v) << (64 * m) for m, v in enumerate(vertices[:4])) | header << 256
    row1 = sum(pack_point(v) << (64 * m) for m, v in enumerate(vertices[4:]))
    row1 |= ((0 | 1 << 6 | 2 << 12 | 1 << 31) | (3 | 4 << 6 | 5 << 12 | 1 << 31) << 32) << 256
    results.append((model.beats == [(3, 0, row0), (2, 1, row1)], "two level-0 triangles in one cluster"))

    # Split the same batch by a vertex limit, and read 127 as 64
    split = run(batch, 0x4005)
    users = [user for user, _, _ in split.beats]
    results.append((len(split.clusters) == 2 and users == [1, 0, 3, 2],
                    f"vertex limit 5 gives {len(split.clusters)} clusters, tuser {users}"))
    results.append((Model(0x7F7F).vertex_limit == 64 and Model(0x7F7F).triangle_limit == 64,
                    "limit fields of 127 are taken as 64"))

    # Clamp levels 6 and 7 to 5 and count the sequence on
    level_six = (level_beat([(7, 6), (8, 7)], True) + descriptor_beats(7, 0)
                 + sum((block_beats([n] * 45) for n in range(16)), []) + [(END, 1, 0)])
    model = run(batch + level_six)
    headers = [bits(data, 511, 256) for user, _, data in model.beats if user & 1]
    levels = [bits(h, 38, 36) for h in headers[1:]]
    blocks = [bits(h, 35, 32) for h in headers[1:]]
    sequence = [bits(h, 63, 48) for h in headers]
    results.append((levels == [5] * 16 and blocks == list(range(16)) and sequence == list(range(17)),
                    f"level field 6: levels {levels}, blocks {blocks}, sequence {sequence}"))
    results.append((model.level_table[8] == (5, 1), f"entry 8 holds {model.level_table[8]}"))
    return results


def selftest():
    tally = Tally()
    tally.group("unit counts against merge and remove", test_counts())
    tally.group("winding and degeneracy", test_winding())
    tally.group("merge order", test_merge_order())
    tally.group("shared edges between levels L and L-1", test_shared_edges())
    tally.group("record fields", test_fields())
    tally.group("rounding and saturation", test_rounding())
    tally.group("forward differencing modulo 2^34", test_forward_differencing())
    tally.group("record stream", test_stream())
    print(f"{tally.passed} passed, {tally.failed} failed")
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser(description="mtp reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--flip-merge-sense", action="store_true",
                        help="merge dropped edge vertices the wrong way, to see the self-test fail")
    arguments = parser.parse_args()
    if arguments.flip_merge_sense:
        global merge_sense
        merge_sense = -1
    if not arguments.selftest:
        parser.print_help()
        return 2
    return 0 if selftest() else 1


if __name__ == "__main__":
    sys.exit(main())
