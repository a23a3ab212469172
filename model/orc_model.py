#!/usr/bin/env python3
# ============================================================================
# orc_model.py : reference model of the clusterer
# ============================================================================

import heapq
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes and codes (as in rtl/orc_pkg.sv)
# ----------------------------------------------------------------------------
QUERY_CONTEXTS = 4
BUCKET         = 8
TILES          = 4
TILE_SLOTS     = 1024
TILE_NODES     = 1024
FRAME_POINTS   = 4096
FRONTIER_DEPTH = 512
BOX_ENTRIES    = 256
LEVELS         = 16

REC_LABEL    = 0
REC_BOX_LOW  = 1
REC_BOX_HIGH = 2
REC_END      = 3

CODE_MAX         = 0xFFFF
DROPPED_SATURATE = 2047
RADIUS_MAX       = 511
MIN_POINTS_MASK  = 0x1FFF

NODE_LEAF = 1 << 31


# ============================================================================
# Point code and hash
# ============================================================================

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def code_coord(value):
    return (value & 0xFFFF) ^ 0x8000


def interleave(ux, uy, uz):
    code = 0
    for bit in range(16):
        code |= ((ux >> bit) & 1) << (3 * bit)
        code |= ((uy >> bit) & 1) << (3 * bit + 1)
        code |= ((uz >> bit) & 1) << (3 * bit + 2)
    return code


def deinterleave(code):
    ux = uy = uz = 0
    for bit in range(16):
        ux |= ((code >> (3 * bit)) & 1) << bit
        uy |= ((code >> (3 * bit + 1)) & 1) << bit
        uz |= ((code >> (3 * bit + 2)) & 1) << bit
    return ux, uy, uz


def point_of(code):
    return tuple(signed16(value ^ 0x8000) for value in deinterleave(code))


def morton(x, y, z):
    """Morton code of a point given in signed coordinates."""
    return interleave(code_coord(x), code_coord(y), code_coord(z))


def fold(value):
    return (value ^ (value >> 2) ^ (value >> 4)) & 3


def swap(value):
    return ((value & 1) << 1) | ((value >> 1) & 1)


def home_of_cell(cx, cy, cz):
    return fold(cx) ^ swap(fold(cy)) ^ fold(cz)


def home_tile(ux, uy, uz):
    """Home tile of a point given in code coordinates."""
    return home_of_cell(ux >> 10, uy >> 10, uz >> 10)


# ============================================================================
# Records
# ============================================================================

def pack_point(x, y, z):
    return ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_point(word):
    return signed16(word), signed16(word >> 16), signed16(word >> 32)


def label_record(label, x, y, z):
    return (REC_LABEL << 62) | (label << 48) | pack_point(x, y, z)


def box_low_record(label, lo):
    return (REC_BOX_LOW << 62) | (label << 48) | pack_point(*lo)


def box_high_record(count, hi):
    return (REC_BOX_HIGH << 62) | (count << 48) | pack_point(*hi)


def end_record(overflow, dropped, dropped_boxes, boxes, clusters, points):
    flags = sum(1 << tile for tile in range(TILES) if overflow[tile])
    return ((REC_END << 62) | (flags << 58)
            | (min(dropped, DROPPED_SATURATE) << 47)
            | (dropped_boxes << 35) | (boxes << 26)
            | (clusters << 13) | points)


def decode_record(word):
    kind = word >> 62
    if kind == REC_LABEL:
        return ("label", (word >> 48) & 0xFFF, unpack_point(word))
    if kind == REC_BOX_LOW:
        return ("box_low", (word >> 48) & 0xFFF, unpack_point(word))
    if kind == REC_BOX_HIGH:
        return ("box_high", (word >> 48) & 0x1FFF, unpack_point(word))
    flags = (word >> 58) & 0xF
    return ("end", None, {
        "overflow": [(flags >> tile) & 1 for tile in range(TILES)],
        "dropped": (word >> 47) & 0x7FF,
        "dropped_boxes": (word >> 35) & 0xFFF,
        "boxes": (word >> 26) & 0x1FF,
        "clusters": (word >> 13) & 0x1FFF,
        "points": word & 0x1FFF,
    })


# ============================================================================
# Load
# ============================================================================

@dataclass
class Tile:
    index: int
    slots: list = field(default_factory=list)     # Morton codes, slot order
    points: list = field(default_factory=list)    # signed (x, y, z), slot order
    nodes: list = field(default_factory=list)     # node words, entry order
    node_level: list = field(default_factory=list)
    node_origin: list = field(default_factory=list)
    build_cycles: int = 0

    def code_coords(self, slot):
        x, y, z = self.points[slot]
        return code_coord(x), code_coord(y), code_coord(z)


@dataclass
class Frame:
    radius: int
    min_points: int
    tiles: list
    accepted: int
    dropped: int
    overflow: list
    spill: list        # spill[home][receiver]
    inputs: int


def load(points, radius, min_points):
    """Distribute the points of one frame over the tiles in store order."""
    tiles = [Tile(index) for index in range(TILES)]
    overflow = [False] * TILES
    spill = [[False] * TILES for _ in range(TILES)]
    accepted = 0
    dropped = 0

    for x, y, z in points:
        if accepted == FRAME_POINTS:
            dropped += 1
            continue
        ux, uy, uz = code_coord(x), code_coord(y), code_coord(z)
        home = home_tile(ux, uy, uz)
        target = home
        if len(tiles[home].slots) == TILE_SLOTS:
            counts = [len(tile.slots) for tile in tiles]
            target = counts.index(min(counts))
            overflow[home] = True
            spill[home][target] = True
        tiles[target].slots.append(interleave(ux, uy, uz))
        tiles[target].points.append((signed16(x), signed16(y), signed16(z)))
        accepted += 1

    return Frame(radius & RADIUS_MAX, min_points & MIN_POINTS_MASK, tiles,
                 accepted, dropped, overflow, spill, len(points))


# ============================================================================
# Build
# ============================================================================

# Build pass costs, in cycles
BUILD_COUNT_PER_SLOT   = 1
BUILD_PERMUTE_READ     = 1
BUILD_PERMUTE_WRITE    = 1
BUILD_NODE_WRITE       = 1
BUILD_LEVEL_TURNAROUND = 4


def child_of(code, level):
    return (code >> (3 * (15 - level))) & 7


def permute(slots, lo, counts, level):
    start = []
    total = lo
    for c in range(8):
        start.append(total)
        total += counts[c]
    following = list(start)

    for c in range(8):
        while following[c] < start[c] + counts[c]:
            p = slots[following[c]]
            while child_of(p, level) != c:
                d = child_of(p, level)
                q = slots[following[d]]
                slots[following[d]] = p
                following[d] += 1
                p = q
            slots[following[c]] = p
            following[c] += 1
    return start


def build_tile(tile):
    """Build the octree of one tile in place, exactly as the hardware does."""
    codes = tile.slots
    entries = [(0, 0, len(codes), (0, 0, 0))]
    words = []
    level_cost = {}
    next_free = 1
    index = 0

    while index < len(entries):
        level, lo, hi, origin = entries[index]
        count = hi - lo
        cost = BUILD_NODE_WRITE
        word = NODE_LEAF | (count << 10) | (lo & 0x3FF)

        if count > BUCKET and level < LEVELS:
            counts = [0] * 8
            for slot in range(lo, hi):
                counts[child_of(codes[slot], level)] += 1
            cost += count * BUILD_COUNT_PER_SLOT
            occupied = [c for c in range(8) if counts[c]]

            if next_free + len(occupied) <= TILE_NODES:
                before = codes[lo:hi]
                start = permute(codes, lo, counts, level)
                moved = sum(1 for old, new in zip(before, codes[lo:hi]) if old != new)
                cost += count * BUILD_PERMUTE_READ + moved * BUILD_PERMUTE_WRITE
                size = 1 << (15 - level)
                mask = 0
                for c in occupied:
                    mask |= 1 << c
                    child_origin = (origin[0] + (c & 1) * size,
                                    origin[1] + ((c >> 1) & 1) * size,
                                    origin[2] + ((c >> 2) & 1) * size)
                    entries.append((level + 1, start[c], start[c] + counts[c],
                                    child_origin))
                word = (next_free << 8) | mask
                next_free += len(occupied)

        words.append(word)
        level_cost[level] = level_cost.get(level, BUILD_LEVEL_TURNAROUND) + cost
        index += 1

    tile.points = [point_of(code) for code in codes]
    tile.nodes = words
    tile.node_level = [entry[0] for entry in entries]
    tile.node_origin = [entry[3] for entry in entries]
    tile.build_cycles = sum(level_cost.values())
    return tile


def build(frame):
    for tile in frame.tiles:
        build_tile(tile)
    return frame


# ============================================================================
# Query box, tile mask and descent
# ============================================================================

def query_box(centre, radius):
    """Clamped box of a query, as (lo, hi) tuples of code coordinates."""
    lo = tuple(max(value - radius, 0) for value in centre)
    hi = tuple(min(value + radius, CODE_MAX) for value in centre)
    return lo, hi


def tile_mask(box, spill):
    lo, hi = box
    homes = set()
    for cx in range(lo[0] >> 10, (hi[0] >> 10) + 1):
        for cy in range(lo[1] >> 10, (hi[1] >> 10) + 1):
            for cz in range(lo[2] >> 10, (hi[2] >> 10) + 1):
                homes.add(home_of_cell(cx, cy, cz))
    mask = set(homes)
    for home in homes:
        for receiver in range(TILES):
            if spill[home][receiver]:
                mask.add(receiver)
    return sorted(mask)


def within(a, b, radius):
    dx = abs(a[0] - b[0])
    dy = abs(a[1] - b[1])
    dz = abs(a[2] - b[2])
    if dx > radius or dy > radius or dz > radius:
        return False
    return dx * dx + dy * dy + dz * dz <= radius * radius


def descend(tile, box):
    """Node reads of one query and its leaves as (read number, first slot, count)."""
    lo, hi = box
    reads = 0
    leaves = []
    stack = [0]

    while stack:
        entry = stack.pop()
        word = tile.nodes[entry]
        reads += 1
        if word & NODE_LEAF:
            count = (word >> 10) & 0x7FF
            if count:
                leaves.append((reads, word & 0x3FF, count))
            continue

        level = tile.node_level[entry]
        origin = tile.node_origin[entry]
        size = 1 << (15 - level)
        mask = word & 0xFF
        first = (word >> 8) & 0x3FF
        picked = []
        rank = 0
        for c in range(8):
            if not mask & (1 << c):
                continue
            cell = (origin[0] + (c & 1) * size,
                    origin[1] + ((c >> 1) & 1) * size,
                    origin[2] + ((c >> 2) & 1) * size)
            if all(cell[a] <= hi[a] and cell[a] + size - 1 >= lo[a] for a in range(3)):
                picked.append(first + rank)
            rank += 1
        stack.extend(reversed(picked))

    return reads, leaves


# ============================================================================
# Clustering
# ============================================================================

@dataclass
class Cluster:
    label: int
    members: list = field(default_factory=list)   # (tile, slot), record order
    lo: tuple = None
    hi: tuple = None

    def add(self, point, where):
        self.members.append(where)
        if self.lo is None:
            self.lo = point
            self.hi = point
        else:
            self.lo = tuple(min(a, b) for a, b in zip(self.lo, point))
            self.hi = tuple(max(a, b) for a, b in zip(self.hi, point))


@dataclass
class Result:
    frame: Frame
    clusters: list
    records: list
    boxes: int
    dropped_boxes: int
    frontier_drops: int
    sweeps: int


def cluster(frame):
    """Connected components under the radius, labelled in seed order."""
    tiles = frame.tiles
    radius = frame.radius
    coords = [[tile.code_coords(slot) for slot in range(len(tile.slots))]
              for tile in tiles]
    claimed = [[False] * len(tile.slots) for tile in tiles]
    expanded = [[False] * len(tile.slots) for tile in tiles]
    clusters = []
    frontier_drops = 0
    sweeps = 0

    def claim(current, frontier, tile, slot):
        nonlocal frontier_drops
        claimed[tile][slot] = True
        current.add(tiles[tile].points[slot], (tile, slot))
        if len(frontier) < FRONTIER_DEPTH:
            frontier.append((tile, slot))
            return False
        frontier_drops += 1
        return True

    for seed_tile in range(TILES):
        for seed_slot in range(len(tiles[seed_tile].slots)):
            if claimed[seed_tile][seed_slot]:
                continue

            current = Cluster(len(clusters))
            frontier = deque()
            dropping = claim(current, frontier, seed_tile, seed_slot)

            while True:
                while frontier:
                    owner, slot = frontier.popleft()
                    expanded[owner][slot] = True
                    centre = coords[owner][slot]
                    box = query_box(centre, radius)
                    for tile in tile_mask(box, frame.spill):
                        _, leaves = descend(tiles[tile], box)
                        for _, first, count in leaves:
                            for other in range(first, first + count):
                                if claimed[tile][other]:
                                    continue
                                if within(centre, coords[tile][other], radius):
                                    dropping |= claim(current, frontier, tile, other)

                if not dropping:
                    break

                # Sweep: claimed and unexpanded points in tile and slot order
                dropping = False
                sweeps += 1
                for tile in range(TILES):
                    for slot in range(len(tiles[tile].slots)):
                        if claimed[tile][slot] and not expanded[tile][slot]:
                            if len(frontier) < FRONTIER_DEPTH:
                                frontier.append((tile, slot))
                            else:
                                frontier_drops += 1
                                dropping = True

            clusters.append(current)

    return clusters, frontier_drops, sweeps


def run_frame(points, radius, min_points):
    """Records of one frame: labels by cluster, boxes in label order, end record."""
    frame = build(load(points, radius, min_points))
    clusters, frontier_drops, sweeps = cluster(frame)
    smallest = max(frame.min_points, 1)

    records = []
    box_records = []
    dropped_boxes = 0
    for current in clusters:
        for tile, slot in current.members:
            records.append(label_record(current.label, *frame.tiles[tile].points[slot]))
        if len(current.members) >= smallest:
            if len(box_records) < 2 * BOX_ENTRIES:
                box_records.append(box_low_record(current.label, current.lo))
                box_records.append(box_high_record(len(current.members), current.hi))
            else:
                dropped_boxes += 1

    boxes = len(box_records) // 2
    records += box_records
    records.append(end_record(frame.overflow, frame.dropped, dropped_boxes, boxes,
                              len(clusters), frame.accepted))
    return Result(frame, clusters, records, boxes, dropped_boxes, frontier_drops, sweeps)


# ============================================================================
# Frame figures
# ============================================================================

def neighbour_counts(points, radius):
    """Other points within the radius of each point, exact."""
    import numpy as np
    coords = np.asarray(points, dtype=np.int64).reshape(-1, 3)
    result = np.zeros(len(coords), dtype=np.int64)
    limit = radius * radius
    for start in range(0, len(coords), 512):
        block = coords[start:start + 512]
        squares = ((block[:, None, :] - coords[None, :, :]) ** 2).sum(axis=2)
        result[start:start + 512] = (squares <= limit).sum(axis=1) - 1
    return result.tolist()


def figures(result):
    frame = result.frame
    sizes = [len(current.members) for current in result.clusters]
    accepted = [frame.tiles[tile].points[slot]
                for current in result.clusters for tile, slot in current.members]
    counts = neighbour_counts(accepted, frame.radius) if accepted else []
    clustered = []
    position = 0
    for size in sizes:
        if size > 1:
            clustered += counts[position:position + size]
        position += size
    isolated = sum(1 for size in sizes if size == 1)
    return {
        "points": frame.accepted,
        "dropped_points": frame.dropped,
        "tile_points": [len(tile.slots) for tile in frame.tiles],
        "overflow": [int(flag) for flag in frame.overflow],
        "objects": sum(1 for size in sizes if size > 1),
        "isolated_share": isolated / frame.accepted if frame.accepted else 0.0,
        "mean_neighbours": sum(clustered) / len(clustered) if clustered else 0.0,
        "clusters": len(sizes),
        "largest_cluster": max(sizes, default=0),
        "boxes": result.boxes,
        "dropped_boxes": result.dropped_boxes,
        "frontier_drops": result.frontier_drops,
        "sweeps": result.sweeps,
    }


# ============================================================================
# Cycle estimate
# ============================================================================
# A coarse event model of one frame, counted from the first point accepted to
# the end record accepted, with lb_ready always high. Its assumptions:
#
#   Load      one point a cycle at the port, dropped points included, and
#             INTAKE_LATENCY cycles from the port to the tile store.
#   Build     the four tiles build in parallel, the slowest sets the time.
#             Each node that is split costs a counting pass of one slot a
#             cycle and a permutation pass that reads every slot once and
#             writes every slot whose code changes, one access a cycle. Every
#             node word is one write, and every level costs
#             BUILD_LEVEL_TURNAROUND cycles.
#   Seed      SEED_LATENCY cycles a request, plus one cycle for every claimed
#             slot that the seed pointer steps over. A no-seed answer costs
#             one request as well.
#   Query     popped from the frontier FRONTIER_LATENCY cycles after its push,
#             at most one issued a cycle, and only when every tile of its mask
#             has a free context. A context descends 4 cycles a node read, so
#             with at most 6 contexts on two node banks the banks never bind
#             and bank conflicts are ignored. Each tile has one scanner, one
#             point a cycle, shared by its contexts in order of leaf arrival.
#             A result leaves SCAN_LATENCY cycles after its scan.
#   Results   the merge and labeler take one record a cycle over all tiles
#             (points, seeds and done records), RESULT_LATENCY cycles after
#             the tile sent it. A context is free again when its done record
#             has been merged. Claims go to the query issued first.
#   Frontier  the occupancy that decides a drop is the number of entries
#             pushed and not yet popped when the query is issued, which
#             overstates it a little.
#   Close     CLOSE_LATENCY cycles after the last done record of a cluster.
#             A sweep reads two slots a cycle in each tile.
#   Output    two records a box and the end record, one a cycle, after
#             OUTPUT_LATENCY cycles.

INTAKE_LATENCY   = 4
BUILD_LATENCY    = 4
SEED_LATENCY     = 7
FRONTIER_LATENCY = 3
QUERY_LATENCY    = 3
LEVEL_CYCLES     = 4
SCAN_LATENCY     = 5
RESULT_LATENCY   = 2
CLOSE_LATENCY    = 3
OUTPUT_LATENCY   = 3


class CycleTable:
    """Cycles of a resource that serves one request a cycle."""

    def __init__(self):
        self.following = {}

    def take(self, cycle):
        path = []
        while cycle in self.following:
            path.append(cycle)
            cycle = self.following[cycle]
        for visited in path:
            self.following[visited] = cycle + 1
        self.following[cycle] = cycle + 1
        return cycle


def estimate_cycles(points, radius, min_points, contexts=QUERY_CONTEXTS):
    """Coarse cycle count of one frame at the given number of query contexts."""
    frame = build(load(points, radius, min_points))
    tiles = frame.tiles
    coords = [[tile.code_coords(slot) for slot in range(len(tile.slots))]
              for tile in tiles]
    claimed = [[False] * len(tile.slots) for tile in tiles]
    expanded = [[False] * len(tile.slots) for tile in tiles]

    merge = CycleTable()
    scanners = [CycleTable() for _ in range(TILES)]
    free_contexts = [[0] * contexts for _ in range(TILES)]
    stats = {"queries": 0, "node_reads": 0, "scanned": 0, "sweeps": 0,
             "drops": 0, "scanned_by_tile": [0] * TILES}

    # Load and build
    load_end = frame.inputs - 1
    build_start = load_end + INTAKE_LATENCY + BUILD_LATENCY
    build_end = build_start + max(tile.build_cycles for tile in tiles) + BUILD_LATENCY
    now = build_end

    def query(owner, slot, ready, frontier, sequence):
        nonlocal issue_free, last_done
        centre = coords[owner][slot]
        box = query_box(centre, frame.radius)
        mask = tile_mask(box, frame.spill)
        issue = max(ready, issue_free)
        for tile in mask:
            issue = max(issue, free_contexts[tile][0])
        issue_free = issue + 1
        accept = issue + QUERY_LATENCY
        expanded[owner][slot] = True
        stats["queries"] += 1
        dropping = False

        for tile in mask:
            reads, leaves = descend(tiles[tile], box)
            stats["node_reads"] += reads
            finish = accept + LEVEL_CYCLES * reads
            scan = accept
            for read, first, count in leaves:
                scan = max(scan, accept + LEVEL_CYCLES * read)
                for other in range(first, first + count):
                    scan = scanners[tile].take(scan)
                    stats["scanned"] += 1
                    stats["scanned_by_tile"][tile] += 1
                    if claimed[tile][other]:
                        continue
                    if not within(centre, coords[tile][other], frame.radius):
                        continue
                    claimed[tile][other] = True
                    merged = merge.take(scan + SCAN_LATENCY + RESULT_LATENCY)
                    if len(frontier) < FRONTIER_DEPTH:
                        sequence[0] += 1
                        heapq.heappush(frontier, (merged + 1 + FRONTIER_LATENCY,
                                                  sequence[0], tile, other))
                    else:
                        stats["drops"] += 1
                        dropping = True
                finish = max(finish, scan + SCAN_LATENCY)
            done = merge.take(finish + 1 + RESULT_LATENCY)
            heapq.heapreplace(free_contexts[tile], done + 1)
            last_done = max(last_done, done)
        return dropping

    # Cluster phase
    seed_pointer = [0] * TILES
    issue_free = now
    for seed_tile in range(TILES):
        while True:
            start = seed_pointer[seed_tile]
            while (seed_pointer[seed_tile] < len(tiles[seed_tile].slots)
                   and claimed[seed_tile][seed_pointer[seed_tile]]):
                seed_pointer[seed_tile] += 1
            answer = now + SEED_LATENCY + (seed_pointer[seed_tile] - start)
            now = merge.take(answer) + 1
            if seed_pointer[seed_tile] == len(tiles[seed_tile].slots):
                break

            slot = seed_pointer[seed_tile]
            claimed[seed_tile][slot] = True
            frontier = [(now + FRONTIER_LATENCY, 0, seed_tile, slot)]
            sequence = [0]
            last_done = now
            issue_free = max(issue_free, now)

            while True:
                dropping = False
                while frontier:
                    ready, _, owner, other = heapq.heappop(frontier)
                    dropping |= query(owner, other, ready, frontier, sequence)
                now = max(now, last_done) + CLOSE_LATENCY
                if not dropping:
                    break

                stats["sweeps"] += 1
                sweep_end = now
                for tile in range(TILES):
                    read = now + 2
                    for unexpanded in range(len(tiles[tile].slots)):
                        read = now + 2 + unexpanded // 2
                        if claimed[tile][unexpanded] and not expanded[tile][unexpanded]:
                            merged = merge.take(read + RESULT_LATENCY)
                            if len(frontier) < FRONTIER_DEPTH:
                                sequence[0] += 1
                                heapq.heappush(frontier, (merged + 1 + FRONTIER_LATENCY,
                                                          sequence[0], tile, unexpanded))
                            else:
                                stats["drops"] += 1
                    sweep_end = max(sweep_end, merge.take(read + 1 + RESULT_LATENCY))
                now = sweep_end + 1
                issue_free = max(issue_free, now)
                last_done = now

    # Output
    result = run_frame(points, radius, min_points)
    frame_end = now + OUTPUT_LATENCY + 2 * result.boxes
    return {
        "contexts": contexts,
        "load": load_end + 1,
        "build": build_end - load_end,
        "cluster": now - build_end,
        "output": frame_end - now + 1,
        "total": frame_end + 1,
        **stats,
    }


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip()
        if line and not line.startswith("@"):
            words.append(int(line, 16))
    return words


def read_case(stem):
    radius, min_points, inputs, expected = read_hex(f"{stem}.cfg.hex")[:4]
    words = read_hex(f"{stem}.in.hex")
    if len(words) != inputs:
        raise ValueError(f"{stem}.in.hex holds {len(words)} points, the configuration {inputs}")
    points = [unpack_point(word) for word in words]
    if not words or not (words[-1] >> 48) & 1 or any((word >> 48) & 1 for word in words[:-1]):
        raise ValueError(f"{stem}.in.hex must hold one frame with last on its final point")
    return radius, min_points, points, expected


def write_case(stem, radius, min_points, points):
    result = run_frame(points, radius, min_points)
    lines = []
    for index, point in enumerate(points):
        last = 1 if index == len(points) - 1 else 0
        lines.append(f"{(last << 48) | pack_point(*point):016x}")
    Path(f"{stem}.in.hex").write_text("\n".join(lines) + "\n")
    Path(f"{stem}.exp.hex").write_text("".join(f"{word:016x}\n" for word in result.records))
    config = [radius, min_points, len(points), len(result.records)]
    Path(f"{stem}.cfg.hex").write_text("".join(f"{value:08x}\n" for value in config))
    return result


# ============================================================================
# Command
# ============================================================================

def format_record(word):
    kind, first, second = decode_record(word)
    if kind == "end":
        return (f"{word:016x}  end       points {second['points']} clusters {second['clusters']}"
                f" boxes {second['boxes']} dropped_boxes {second['dropped_boxes']}"
                f" dropped {second['dropped']} overflow {second['overflow']}")
    x, y, z = second
    name = {"label": "label   ", "box_low": "box_low ", "box_high": "box_high"}[kind]
    field_name = "count" if kind == "box_high" else "label"
    return f"{word:016x}  {name}  {field_name} {first:4d}  x {x:6d} y {y:6d} z {z:6d}"


def main(argv):
    if len(argv) != 2:
        print("usage: orc_model.py tests/cases/NAME", file=sys.stderr)
        return 2
    stem = argv[1]
    for suffix in (".cfg.hex", ".in.hex", ".exp.hex"):
        if stem.endswith(suffix):
            stem = stem[:-len(suffix)]
    radius, min_points, points, expected = read_case(stem)
    result = run_frame(points, radius, min_points)

    for word in result.records:
        print(format_record(word))

    print(f"radius {radius} min_points {min_points} inputs {len(points)}")
    for name, value in figures(result).items():
        if isinstance(value, float):
            value = f"{value:.3f}"
        print(f"  {name:<16s} {value}")
    for contexts in (2, 4, 6):
        estimate = estimate_cycles(points, radius, min_points, contexts)
        print(f"estimate at {contexts} contexts: {estimate['total']} cycles"
              f" (load {estimate['load']}, build {estimate['build']},"
              f" cluster {estimate['cluster']}, output {estimate['output']},"
              f" queries {estimate['queries']}, node reads {estimate['node_reads']},"
              f" scanned {estimate['scanned']}, sweeps {estimate['sweeps']})")

    status = 0
    if Path(f"{stem}.exp.hex").exists():
        stored = read_hex(f"{stem}.exp.hex")
        same = stored == result.records and expected == len(stored)
        print(f"expected records {len(stored)}: {'match' if same else 'DIFFER'}")
        status = 0 if same else 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
