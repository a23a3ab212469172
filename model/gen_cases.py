#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test cases of the clusterer from fixed seeds
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import orc_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

LOW  = -32768
HIGH = 32767


# ============================================================================
# Helpers
# ============================================================================

class Spacing:
    """Points kept further apart than a gap, on a grid of gap-sized cells."""

    def __init__(self, gap):
        self.gap = gap
        self.size = max(gap, 1)
        self.cells = {}

    def key(self, point):
        return tuple(value // self.size for value in point)

    def clear(self, point):
        kx, ky, kz = self.key(point)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for dz in (-1, 0, 1):
                    for other in self.cells.get((kx + dx, ky + dy, kz + dz), ()):
                        if sum((a - b) ** 2 for a, b in zip(point, other)) <= self.gap ** 2:
                            return False
        return True

    def add(self, point):
        self.cells.setdefault(self.key(point), []).append(point)


def clamp(value):
    return max(LOW, min(HIGH, value))


def cell_point(rng, cell, margin=0):
    """A random point inside a coarse cell, given in cell coordinates."""
    return tuple(((c << 10) + rng.randint(margin, 1023 - margin)) - 32768 for c in cell)


def ball(rng, centre, radius, count):
    points = []
    while len(points) < count:
        offset = [rng.randint(-radius, radius) for _ in range(3)]
        if sum(value * value for value in offset) <= radius * radius:
            points.append(tuple(clamp(c + o) for c, o in zip(centre, offset)))
    return points


def scatter(rng, spacing, count, low, high):
    points = []
    while len(points) < count:
        point = tuple(rng.randint(a, b) for a, b in zip(low, high))
        if spacing.clear(point):
            spacing.add(point)
            points.append(point)
    return points


# ============================================================================
# Workload: the reference frame
# ============================================================================

WORKLOAD_SEED      = 1
WORKLOAD_RADIUS    = 64
WORKLOAD_MIN       = 4
WORKLOAD_OBJECTS   = 36
WORKLOAD_ISOLATED  = 410
WORKLOAD_SPACING   = 34
WORKLOAD_SPAN_XY   = 24000
WORKLOAD_SPAN_Z    = 1500
ISOLATED_SPAN_XY   = 32000
ISOLATED_SPAN_Z    = 4000


def object_surface(rng, count, spacing):
    """Points on the top and four sides of a box, at a fixed area per point."""
    shape = [rng.uniform(1.0, 3.0) for _ in range(3)]
    unit_area = shape[0] * shape[1] + 2 * shape[2] * (shape[0] + shape[1])
    scale = math.sqrt(count * spacing * spacing / unit_area)
    width, depth, height = (value * scale for value in shape)
    faces = [width * depth, width * height, width * height, depth * height, depth * height]

    points = []
    for _ in range(count):
        pick = rng.uniform(0.0, sum(faces))
        face = 0
        while face < 4 and pick > faces[face]:
            pick -= faces[face]
            face += 1
        u, v = rng.random(), rng.random()
        points.append([
            (u * width, v * depth, height),
            (u * width, 0.0, v * height),
            (u * width, depth, v * height),
            (0.0, u * depth, v * height),
            (width, u * depth, v * height),
        ][face])
    return points, (width, depth, height)


def workload():
    rng = random.Random(WORKLOAD_SEED)
    radius = WORKLOAD_RADIUS
    clustered = model.FRAME_POINTS - WORKLOAD_ISOLATED
    weights = [rng.uniform(0.4, 1.6) for _ in range(WORKLOAD_OBJECTS)]
    sizes = [int(clustered * weight / sum(weights)) for weight in weights]
    sizes[0] += clustered - sum(sizes)

    # Objects, each at least two radii clear of every other
    placed = []
    points = []
    for size in sizes:
        local, extent = object_surface(rng, size, WORKLOAD_SPACING)
        while True:
            origin = (rng.uniform(-WORKLOAD_SPAN_XY, WORKLOAD_SPAN_XY - extent[0]),
                      rng.uniform(-WORKLOAD_SPAN_XY, WORKLOAD_SPAN_XY - extent[1]),
                      rng.uniform(-WORKLOAD_SPAN_Z, WORKLOAD_SPAN_Z - extent[2]))
            bounds = [(origin[a] - 2 * radius, origin[a] + extent[a] + 2 * radius)
                      for a in range(3)]
            if all(any(bounds[a][1] < other[a][0] or other[a][1] < bounds[a][0]
                       for a in range(3)) for other in placed):
                placed.append(bounds)
                break
        points += [tuple(round(o + p) for o, p in zip(origin, point)) for point in local]

    # Isolated points, beyond the radius of every other point
    spacing = Spacing(radius)
    for point in points:
        spacing.add(point)
    points += scatter(rng, spacing, WORKLOAD_ISOLATED,
                      (-ISOLATED_SPAN_XY, -ISOLATED_SPAN_XY, -ISOLATED_SPAN_Z),
                      (ISOLATED_SPAN_XY, ISOLATED_SPAN_XY, ISOLATED_SPAN_Z))

    rng.shuffle(points)
    return radius, WORKLOAD_MIN, points


# ============================================================================
# Directed cases
# ============================================================================

def big_cluster():
    rng = random.Random(2)
    radius = 200

    # 600 points within 100 of a coarse-cell corner whose eight cells
    # hash to all four tiles, so every query claims from four tiles
    points = ball(rng, (1024, 1024, 1024), 100, 600)
    points += ball(rng, (-5000, 3000, 200), 100, 40)
    spacing = Spacing(radius + 100)
    spacing.add((1024, 1024, 1024))
    spacing.add((-5000, 3000, 200))
    points += scatter(rng, spacing, 20, (-12000, -12000, -2000), (12000, 12000, 2000))
    rng.shuffle(points)
    return radius, 4, points


def cells_of_home(home, span):
    return [(cx, cy, cz) for cx in span for cy in span for cz in span
            if model.home_of_cell(cx, cy, cz) == home]


def overflow_tile():
    rng = random.Random(3)
    radius = 64
    spacing = Spacing(2 * radius + 70)
    points = []

    # 1,100 points homed to tile 2 in groups of 10 to 30
    loaded = cells_of_home(2, range(30, 35))[:6]
    homed = 0
    while homed < 1100:
        size = min(rng.randint(10, 30), 1100 - homed)
        centre = cell_point(rng, rng.choice(loaded), margin=70)
        if not spacing.clear(centre):
            continue
        spacing.add(centre)
        points += ball(rng, centre, 60, size)
        homed += size

    # A few points homed to tiles 0 and 1, so the spill target varies
    for home, count in ((0, 30), (1, 20)):
        cells = cells_of_home(home, range(30, 35))[:2]
        while count:
            centre = cell_point(rng, rng.choice(cells), margin=70)
            if not spacing.clear(centre):
                continue
            spacing.add(centre)
            size = min(count, 10)
            points += ball(rng, centre, 60, size)
            count -= size

    rng.shuffle(points)
    return radius, 4, points


def two_boxes():
    rng = random.Random(4)
    radius = 64
    points = ball(rng, (-3000, 2500, 100), 30, 12)
    points += ball(rng, (7000, -9000, -300), 30, 7)
    points += ball(rng, (12000, 12000, 0), 30, 3)
    spacing = Spacing(radius + 100)
    for point in points:
        spacing.add(point)
    points += scatter(rng, spacing, 4, (-20000, -20000, -2000), (20000, 20000, 2000))
    rng.shuffle(points)
    return radius, 4, points


def hash_cells(rng, count):
    """Coarse cells that take every value on each axis and every single bit."""
    cells = []
    for axis in range(3):
        for value in range(64):
            cell = [rng.randrange(64) for _ in range(3)]
            cell[axis] = value
            cells.append(tuple(cell))
    for bit in range(18):
        number = 1 << bit
        cells.append((number & 63, (number >> 6) & 63, number >> 12))
        number ^= (1 << 18) - 1
        cells.append((number & 63, (number >> 6) & 63, number >> 12))
    while len(cells) < count:
        cells.append(tuple(rng.randrange(64) for _ in range(3)))
    return cells[:count]


def box_limit(clusters):
    """Isolated points and small groups, one to a coarse cell of hash_cells."""
    rng = random.Random(8)
    radius = 64
    spacing = Spacing(3 * radius)
    groups = []
    for index, cell in enumerate(hash_cells(rng, 257)):
        while True:
            centre = cell_point(rng, cell, margin=radius)
            if spacing.clear(centre):
                break
        spacing.add(centre)
        group = [centre]
        if index % 8 == 7:
            group += ball(rng, centre, radius // 2, rng.randint(1, 3))
        groups.append(group)

    points = [point for group in groups[:clusters] for point in group]
    random.Random(9).shuffle(points)
    return radius, 1, points


def face_points():
    rng = random.Random(5)
    points = []

    # Groups on the six faces
    for axis in range(3):
        for side in (LOW, HIGH):
            inward = 1 if side == LOW else -1
            base = [rng.randint(-20000, 20000) for _ in range(3)]
            base[axis] = side
            for step in (0, 0, 1, 7, 511, 512):
                point = list(base)
                point[axis] = side + inward * step
                points.append(tuple(point))
            along = list(base)
            along[(axis + 1) % 3] += 511
            points.append(tuple(along))

    # Groups at the eight corners
    for corner in range(8):
        base = [HIGH if (corner >> axis) & 1 else LOW for axis in range(3)]
        inward = [-1 if value == HIGH else 1 for value in base]
        for step in ((0, 0, 0), (0, 0, 0), (1, 1, 1), (295, 295, 295),
                     (296, 296, 296), (511, 0, 0)):
            points.append(tuple(b + i * s for b, i, s in zip(base, inward, step)))

    rng.shuffle(points)
    return points


def faces(radius):
    return radius, 1, face_points()


def dup_points():
    rng = random.Random(6)
    points = []
    for size in (12, 9, 8, 3, 2, 2, 1, 1, 1):
        point = tuple(rng.randint(-30000, 30000) for _ in range(3))
        points += [point] * size
        points.append((point[0] + 1, point[1], point[2]))
    rng.shuffle(points)
    return 0, 2, points


def one_point():
    return 64, 0, [(-1, 0, 1)]


def dropped_points():
    rng = random.Random(7)
    radius = 20

    # Sixteen sheets of 16 x 16 points at the radius apart, each centred on a
    # coarse-cell corner whose four cells in its plane hash to four tiles
    corners = [(2 * k + 1) * 1024 - 32768 for k in range(32)]
    points = []
    for sheet in range(16):
        centre = [rng.choice(corners) for _ in range(3)]
        normal = sheet % 3
        for u in range(16):
            for v in range(16):
                point = list(centre)
                point[(normal + 1) % 3] += radius * u - 150
                point[(normal + 2) % 3] += radius * v - 150
                points.append(tuple(point))
    rng.shuffle(points)

    points += [tuple(rng.randint(LOW, HIGH) for _ in range(3)) for _ in range(2100)]
    return radius, 4, points


def sphere(count):
    units = []
    for index in range(count):
        height = 1 - 2 * (index + 0.5) / count
        ring = math.sqrt(1 - height * height)
        angle = index * math.pi * (3 - math.sqrt(5))
        units.append((ring * math.cos(angle), ring * math.sin(angle), height))
    return units


def sweep_tails():
    rng = random.Random(12)
    radius = 200
    centre = (-3072, 7168, 2048)

    def at(unit, distance):
        return tuple(round(c + distance * u) for c, u in zip(centre, unit))

    # A core of 400 points within 15 of a coarse-cell corner whose eight
    # cells hash to all four tiles, and a shell of points 180 from it. A
    # query from the core claims the core and the shell at once and
    # overfills the frontier, so some shell points lose their push.
    core = ball(rng, centre, 15, 400)

    # Thirty gate points on the shell, each with a tail 190 further out.
    # The tails stand more than the radius apart, and the rest of the shell
    # keeps 16 degrees clear of every gate, so a tail whose gate lost its
    # push is found only by the sweep.
    gates = sphere(30)
    tails = [at(unit, 370) for unit in gates]
    shell = [at(unit, 180) for unit in gates]
    clear = math.cos(math.radians(16))
    for unit in sphere(700):
        if all(sum(a * b for a, b in zip(unit, gate)) < clear for gate in gates):
            shell.append(at(unit, 180))

    for index, tail in enumerate(tails):
        near = [other for other in core + shell + tails
                if other != tail and model.within(tail, other, radius)]
        assert near == [shell[index]], index

    points = core + shell + tails
    rng.shuffle(points)
    return radius, 4, points


def node_limit():
    rng = random.Random(13)
    radius = 2
    spacing = Spacing(40)
    cells = cells_of_home(0, range(20, 44))
    points = []

    # Groups of nine, 2 apart, all homed to tile 0, enough of them that the
    # build runs out of node entries and leaves crowded nodes as buckets.
    while len(points) < 1020:
        centre = cell_point(rng, rng.choice(cells), margin=8)
        if not spacing.clear(centre):
            continue
        spacing.add(centre)
        for dx in (-2, 0, 2):
            for dy in (-2, 0, 2):
                if len(points) < 1020:
                    points.append((centre[0] + dx, centre[1] + dy, centre[2]))

    rng.shuffle(points)
    return radius, 2, points


def from_code(ux, uy, uz):
    """Signed point of the given code coordinates."""
    return tuple(model.signed16(value ^ 0x8000) for value in (ux, uy, uz))


def box_edges():
    rng = random.Random(14)
    radius = 3
    points = []

    # One structure to a coarse cell of its tile, every third cell on each
    # axis, so that no box reaches another structure.
    for tile in range(4):
        cells = cells_of_home(tile, range(2, 62, 3))
        rng.shuffle(cells)
        cells = iter(cells)

        # Lower box bound on x and on y. In a 64-unit cube a point A lies at
        # the top of the lower 32-unit half and C just across, lower in z, so
        # that C seeds first. A is then found only through its 32-unit cell,
        # which ends in the lowest 32 units of the box of C. Nine points in
        # the far corner split the cube down to those cells.
        for axis in (0, 1):
            origin = [(cell << 10) + 64 * rng.randint(2, 12) for cell in next(cells)]
            lower = [16, 16, 32]
            upper = [16, 16, 31]
            lower[axis] = 31
            upper[axis] = 33
            group = [lower, upper]
            group += [[48 + 5 * i, 48 + 5 * j, 56] for i in range(3) for j in range(3)]
            points += [from_code(*(o + p for o, p in zip(origin, offset))) for offset in group]

        # Out test. Two points 512 apart on one axis share a leaf, and the
        # squares of the low difference bits alone would take them in.
        for axis in range(3):
            for sign in (1, -1):
                if axis == 2 and sign < 0:
                    continue
                cx, cy, cz = next(cells)
                first = [(cell << 10) + rng.randint(20, 480) for cell in (cx, cy, cz)]
                if sign < 0:
                    first[2] = (cz << 10) + 511
                second = list(first)
                if sign > 0:
                    second[axis] += 512
                else:
                    # the seed is the point 512 further out, lower at bit 9 of z
                    first[axis] += 512
                    second[2] += 1
                points += [from_code(*first), from_code(*second)]

    rng.shuffle(points)
    return radius, 2, points


def late_entries():
    rng = random.Random(15)
    radius = 20
    points = []

    def tile3_point(low, span):
        cells = [(cx, cy, cz) for cx in range(low[0], low[0] + span)
                 for cy in range(low[1], low[1] + span)
                 for cz in range(low[2], low[2] + span)
                 if model.home_of_cell(cx, cy, cz) == 3]
        cell = rng.choice(cells)
        return from_code(*((value << 10) + rng.randint(64, 960) for value in cell))

    # Tile 3 only. Nine points under every level-2 node, one in each of its
    # level-3 cells, make 512 level-3 entries, so every level-4 entry is 585
    # or later and has bit 9 set.
    hub_cells = {(0, 0, 0, 1, 0, 1), (1, 2, 3, 0, 1, 1), (3, 1, 2, 1, 1, 0), (2, 3, 1, 0, 0, 0)}
    hub_origins = []
    children = [(i, j, k) for i in range(2) for j in range(2) for k in range(2)]
    for a in range(4):
        for b in range(4):
            for c in range(4):
                extra = rng.choice(children)
                for child in children:
                    origin = [16 * p + 8 * q for p, q in zip((a, b, c), child)]
                    if (a, b, c) + child in hub_cells:
                        hub_origins.append(origin)
                        continue
                    points.append(tile3_point(origin, 8))
                    if child == extra:
                        points.append(tile3_point(origin, 8))

    # Four level-3 nodes with a hub. The hub H and its points C1 and C2 lie
    # in the level-4 child below the x and z midlines, the tails A1 and A2
    # across both, each within the radius of its own C alone. The query of a
    # C reaches its tail only by popping the level-3 frame. The hub seeds,
    # so the queries of C1 and C2 overlap and one of them runs in the second
    # context. Four points in the upper y half keep each node internal.
    groups = []
    for origin in hub_origins:
        cx, cz = origin[0] + 3, origin[2] + 3
        cy = next(y for y in range(origin[1], origin[1] + 4)
                  if model.home_of_cell(cx, y, cz) == 3)
        x, y, z = (cx + 1) << 10, (cy << 10) + 512, (cz + 1) << 10
        groups.append([from_code(x - 8, y, z - 8),
                       from_code(x - 1, y - 15, z - 1), from_code(x - 1, y + 15, z - 1),
                       from_code(x + 12, y - 15, z + 12), from_code(x + 12, y + 15, z + 12)])
        points += groups[-1]
        for _ in range(4):
            points.append(tile3_point((origin[0], origin[1] + 4, origin[2]), 4))

    # The hub must come first in slot order after the build. Where a point of
    # its group comes first, the two swap places in the input.
    rng.shuffle(points)
    for _ in range(8):
        tile = model.build(model.load(points, radius, 3)).tiles[3]
        late = [group for group in groups
                if min(group, key=tile.points.index) != group[0]]
        if not late:
            break
        for group in late:
            first = min(group, key=tile.points.index)
            here, there = points.index(group[0]), points.index(first)
            points[here], points[there] = first, group[0]
    assert not late
    assert min(index for index, level in enumerate(tile.node_level) if level == 4) >= 512
    return radius, 3, points


def sweep_expanded():
    rng = random.Random(16)
    radius = 200

    # 400 groups of four, each at a corner line where the coarse cells of
    # the four tiles meet, and all in the lower half on x. Each is seeded in
    # tile 0 and leaves one claimed and expanded point in every tile.
    lines = [(cx, cy) for cx in range(0, 31, 2) for cy in range(0, 63, 2)]
    rng.shuffle(lines)
    points = []
    for cx, cy in lines[:50]:
        x = ((cx + 1) << 10) - 32768
        y = ((cy + 1) << 10) - 32768
        for level in range(-32000, 32000, 8000):
            z = level + rng.randint(0, 7000)
            step = rng.randint(20, 40)
            points += [(x - step, y - step, z), (x + step - 1, y - step, z),
                       (x - step, y + step - 1, z), (x + step - 1, y + step - 1, z)]

    # Then the cluster of big_cluster, 560 points seeded last. Its first
    # query overfills the frontier, and the sweep that follows finds over
    # 512 claimed points in every tile, all expanded but the dropped ones.
    points += ball(rng, (1024, 1024, 1024), 100, 560)
    rng.shuffle(points)
    return radius, 5, points


def stack_pops():
    rng = random.Random(17)
    radius = 20
    points = []

    def clear_of(point, others, distance):
        return all(not model.within(point, other, distance) for other in others)

    def crowd(count, anchors, low, high, keep_clear):
        """Points grown from the anchors, each within the radius of one before it."""
        grown = list(anchors)
        while len(grown) < len(anchors) + count:
            base = rng.choice(grown)
            point = tuple(value + rng.randint(-radius, radius) for value in base)
            code = [model.code_coord(value) for value in point]
            if (all(a <= c <= b for a, c, b in zip(low, code, high)) and model.within(point, base, radius)
                    and point not in grown and clear_of(point, keep_clear, radius)):
                grown.append(point)
        return grown

    # A context's stack frame holds the children still to visit. Each gate G
    # below reaches its tail T, whose only neighbour it is, only by popping
    # one frame of its query's stack. G belongs to a crowd whose queries run
    # in both contexts beside G's and fill the bucket queue, so that the
    # descent of G's query is held back by varied numbers of cycles and G
    # runs in either context.

    # Level-4 frame. G and T lie 3 units either side of a corner where the z
    # midline of a level-4 node meets coarse-cell edges on x and y, and the
    # two cells share a home tile. The query of G finds T only by popping
    # the level-4 frame into child 4, after the crowd in child 0.
    pairs = []
    for _ in range(24):
        while True:
            k, m, n = (rng.randint(1, 14) for _ in range(3))
            corner = ((4 * k + 1) << 10, (4 * m + 1) << 10, (4 * n + 2) << 10)
            gate = from_code(*(value - 3 for value in corner))
            tail = from_code(*(value + 3 for value in corner))
            if clear_of(gate, points, 8 * radius):
                break
        assert model.home_of_cell(4 * k, 4 * m, 4 * n + 1) == model.home_of_cell(4 * k + 1, 4 * m + 1, 4 * n + 2)
        link = from_code(corner[0] - 3, corner[1] - 3, corner[2] - 20)
        points += [tail] + crowd(rng.randint(30, 50), [gate, link], [value - 30 for value in corner],
                                 [value - 1 for value in corner], [tail])
        pairs.append((gate, tail))

    # Level-9 frame. In a 128-unit node, four gates in child 0 each have a
    # tail just across the y midline in child 2, and a crowd below the gates
    # in y joins them. The query of a gate finds its tail only by popping the
    # level-9 frame after children 0 and 1.
    for tile in (0, 1, 2, 3, 0, 1, 2, 3):
        while True:
            cell = rng.choice(cells_of_home(tile, range(4, 60)))
            origin = [(value << 10) + 128 * rng.randint(1, 6) for value in cell]
            if clear_of(from_code(*(value + 64 for value in origin)), points, 12 * radius):
                break
        gates, tails, anchors = [], [], []
        for x, z in ((10, 10), (50, 10), (10, 50), (50, 50)):
            gates.append(from_code(origin[0] + x, origin[1] + 58, origin[2] + z))
            tails.append(from_code(origin[0] + x + 2, origin[1] + 70, origin[2] + z + 2))
            anchors.append(from_code(origin[0] + x, origin[1] + 44, origin[2] + z))
        points += gates + tails + crowd(rng.randint(80, 120), anchors,
                                        [o + d for o, d in zip(origin, (0, 30, 0))],
                                        [o + d for o, d in zip(origin, (72, 49, 63))], tails)
        pairs += list(zip(gates, tails))

    # Root midline, first context. A seed 3 units below zero on one axis and
    # its neighbour 3 units above, in a tile of higher index, so that the
    # seed's query is the first in the neighbour's tile. The upper child of
    # the root starts 17 units below the top of the seed's box.
    crossings = []
    for axis in (0, 1, 2, 0, 1, 2):
        while True:
            base = [rng.randint(-30000, 30000) for _ in range(3)]
            base[axis] = -3
            seed = tuple(base)
            base[axis] = 3
            other = tuple(base)
            seed_tile = model.home_tile(*(model.code_coord(v) for v in seed))
            other_tile = model.home_tile(*(model.code_coord(v) for v in other))
            inside = all(40 < (model.code_coord(seed[a]) & 1023) < 984 for a in range(3) if a != axis)
            if inside and seed_tile < other_tile and clear_of(seed, points, 8 * radius):
                break
        points += [seed, other]
        crossings.append((seed, other))

    assert len(set(points)) == len(points)
    rng.shuffle(points)

    # Each tail's only neighbour is its gate, and each crossing is a pair
    def neighbours(point):
        return [other for other in points if other != point and model.within(point, other, radius)]

    for gate, tail in pairs:
        assert neighbours(tail) == [gate]
    for first, second in crossings:
        assert neighbours(first) == [second] and neighbours(second) == [first]
    frame = model.build(model.load(points, radius, 2))
    assert all(not tile.nodes[0] & model.NODE_LEAF for tile in frame.tiles)
    return radius, 2, points


def frame_pops():
    """Pairs across the midline of a node of each level from 8 to 14."""
    rng = random.Random(29)
    radius = 2
    points = []
    origins = []
    cells = cells_of_home(0, range(4, 60))

    # Each group lies in one node of level L (size s = 2^(16-L)) in tile 0.
    # Its gate G is 1 unit below the node's midline on one axis and its tail T
    # 1 unit above it, so that T is G's only neighbour and lies in a later
    # child. A chain of crowd points joins G in the lower child, clear of T,
    # so that the node holds more than a bucket and is split, and the
    # cluster's queries overlap in both contexts. The cluster seeds in the
    # lower child, and G's query reaches T only by popping the level-L frame
    # of its stack; T's own query comes later and finds G claimed, so a lost
    # pop leaves T a cluster of its own.
    for level in range(8, 15):
        size = 1 << (16 - level)
        half = size // 2
        for _ in range(6):
            while True:
                cell = rng.choice(cells)
                origin = [(value << 10) + size * rng.randint(1, 1024 // size - 2) for value in cell]
                if all(max(abs(a - b) for a, b in zip(origin, other)) > 64 for other in origins):
                    break
            origins.append(origin)
            axis = rng.randrange(3)
            gate_code = [value + 1 for value in origin]
            gate_code[axis] = origin[axis] + half - 1
            tail_code = list(gate_code)
            tail_code[axis] = origin[axis] + half + 1
            low = list(origin)
            high = [value + half - 1 for value in origin]
            gate = from_code(*gate_code)
            tail = from_code(*tail_code)
            grown = [gate]
            while len(grown) < min(8, half ** 3 - 1) + 1:
                base = rng.choice(grown)
                point = tuple(value + rng.randint(-radius, radius) for value in base)
                code = [model.code_coord(value) for value in point]
                if (all(a <= c <= b for a, c, b in zip(low, code, high)) and model.within(point, base, radius)
                        and point not in grown and not model.within(point, tail, radius)):
                    grown.append(point)
            points += [tail] + grown

    assert len(set(points)) == len(points)
    rng.shuffle(points)
    return radius, 2, points


def low_corner():
    """Small clusters and single points at the lowest corner of the space."""
    rng = random.Random(31)

    # Every point lies within 64, the reset radius, of (-32768, -32768,
    # -32768), which is code 0 in tile 0, the centre that a context holds
    # after a core reset. Whatever word the leaf banks last read in a core
    # reset is then in range of that centre, so a scanner token that a frame
    # start left valid after the reset claims and returns a point of the old
    # frame.
    points = set()
    while len(points) < 200:
        points.add(tuple(-32768 + rng.randint(0, 36) for _ in range(3)))
    points = sorted(points)
    rng.shuffle(points)
    return 4, 4, points


CASES = {
    "workload":       workload,
    "big_cluster":    big_cluster,
    "overflow_tile":  overflow_tile,
    "two_boxes":      two_boxes,
    "box_limit_256":  lambda: box_limit(256),
    "box_limit_257":  lambda: box_limit(257),
    "faces_r0":       lambda: faces(0),
    "faces_r511":     lambda: faces(511),
    "dup_points":     dup_points,
    "one_point":      one_point,
    "dropped_points": dropped_points,
    "sweep_tails":    sweep_tails,
    "node_limit":     node_limit,
    "box_edges":      box_edges,
    "late_entries":   late_entries,
    "sweep_expanded": sweep_expanded,
    "stack_pops":     stack_pops,
    "frame_pops":     frame_pops,
    "low_corner":     low_corner,
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the clusterer.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--estimate", action="store_true",
                        help="print the cycle estimate of every case, not only the workload")
    parser.add_argument("names", nargs="*", default=list(CASES))
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    for name in options.names:
        radius, min_points, points = CASES[name]()
        result = model.write_case(options.out / name, radius, min_points, points)
        summary = model.figures(result)
        print(f"{name}: radius {radius} min_points {min_points} inputs {len(points)}"
              f" records {len(result.records)} clusters {summary['clusters']}"
              f" boxes {summary['boxes']} dropped_boxes {summary['dropped_boxes']}"
              f" tile_points {summary['tile_points']} overflow {summary['overflow']}"
              f" frontier_drops {summary['frontier_drops']} sweeps {summary['sweeps']}")

        if name == "workload":
            for key in ("objects", "isolated_share", "mean_neighbours", "clusters", "boxes"):
                value = summary[key]
                print(f"  {key:<16s} {value:.3f}" if isinstance(value, float)
                      else f"  {key:<16s} {value}")
        if name == "workload" or options.estimate:
            for contexts in (2, 4, 6):
                estimate = model.estimate_cycles(points, radius, min_points, contexts)
                print(f"  estimate at {contexts} contexts: {estimate['total']} cycles"
                      f" (load {estimate['load']}, build {estimate['build']},"
                      f" cluster {estimate['cluster']}, output {estimate['output']},"
                      f" scanned {estimate['scanned']}, node reads {estimate['node_reads']})")

if __name__ == "__main__":
    main()
