# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import random
import re
from pathlib import Path

import pytest

import gen_cases
import orc_model as model

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"


# ============================================================================
# Morton code
# ============================================================================

def test_morton_corners():
    assert model.morton(-32768, -32768, -32768) == 0
    assert model.morton(32767, 32767, 32767) == (1 << 48) - 1
    assert model.morton(0, 0, 0) == 7 << 45
    assert model.morton(-32767, -32768, -32768) == 1
    assert model.morton(-32768, -32767, -32768) == 2
    assert model.morton(-32768, -32768, -32767) == 4
    assert model.morton(-32768 + 0x8001, -32768, -32768) == (1 << 45) | 1


def test_morton_against_bit_strings():
    rng = random.Random(11)
    for _ in range(500):
        x, y, z = (rng.randint(-32768, 32767) for _ in range(3))
        bits = [f"{(value & 0xFFFF) ^ 0x8000:016b}" for value in (x, y, z)]
        text = "".join(bits[2][i] + bits[1][i] + bits[0][i] for i in range(16))
        assert model.morton(x, y, z) == int(text, 2)
        assert model.point_of(model.morton(x, y, z)) == (x, y, z)


def test_child_index():
    code = model.morton(0, -32768, 32767)
    assert model.child_of(code, 0) == 0b101
    assert model.child_of(code, 15) == 0b100


# ============================================================================
# Hash
# ============================================================================

def parity_hash(cx, cy, cz):
    low = high = 0
    for bit in (0, 2, 4):
        low ^= ((cx >> bit) & 1) ^ ((cy >> (bit + 1)) & 1) ^ ((cz >> bit) & 1)
        high ^= ((cx >> (bit + 1)) & 1) ^ ((cy >> bit) & 1) ^ ((cz >> (bit + 1)) & 1)
    return (high << 1) | low


def test_hash_hand_values():
    assert model.home_of_cell(0, 0, 0) == 0
    assert model.home_of_cell(1, 0, 0) == 1
    assert model.home_of_cell(0, 1, 0) == 2
    assert model.home_of_cell(0, 0, 2) == 2
    assert model.home_of_cell(16, 0, 0) == 1
    assert model.home_of_cell(0, 32, 0) == 1
    assert model.home_of_cell(63, 63, 63) == 3
    assert model.home_of_cell(5, 10, 20) == 0
    assert model.home_of_cell(6, 1, 33) == 2
    assert model.home_tile(0x8000, 0x8000, 0x8000) == 1
    assert model.home_tile(0x83FF, 0x7C00, 0x0400) == 1


def test_hash_all_cells():
    for number in range(1 << 18):
        cx, cy, cz = number & 63, (number >> 6) & 63, number >> 12
        assert model.home_of_cell(cx, cy, cz) == parity_hash(cx, cy, cz)


def hash_mutants():
    mutants = [("no swap", lambda cx, cy, cz:
                model.fold(cx) ^ model.fold(cy) ^ model.fold(cz))]
    for axis in range(3):
        for bit in range(6):
            def dropped(cx, cy, cz, axis=axis, bit=bit):
                cell = [cx, cy, cz]
                cell[axis] &= ~(1 << bit)
                return parity_hash(*cell)

            def moved(cx, cy, cz, axis=axis, bit=bit):
                output = parity_hash(cx, cy, cz)
                value = ([cx, cy, cz][axis] >> bit) & 1
                return output ^ (value * 3)

            mutants.append((f"axis {axis} bit {bit} dropped", dropped))
            mutants.append((f"axis {axis} bit {bit} on the other output", moved))
    return mutants


@pytest.mark.parametrize("name,mutant", hash_mutants(), ids=[m[0] for m in hash_mutants()])
def test_hash_mistake_changes_records(name, mutant, monkeypatch):
    radius, min_points, points = gen_cases.box_limit(256)
    reference = model.run_frame(points, radius, min_points).records
    monkeypatch.setattr(model, "home_of_cell", mutant)
    assert model.run_frame(points, radius, min_points).records != reference


# ============================================================================
# Build
# ============================================================================

def test_permutation_order():
    # Child at level 15 is the low three code bits
    names = ["a", "b", "c", "d", "e", "f"]
    children = [3, 1, 0, 3, 2, 1]
    slots = [(index << 3) | child for index, child in enumerate(children)]
    counts = [children.count(c) for c in range(8)]
    model.permute(slots, 0, counts, 15)
    assert [names[code >> 3] for code in slots] == ["c", "f", "b", "e", "a", "d"]


def test_build_words():
    points = [(0, 0, 0)] * 12 + [(-5, 7, 9)]
    tile = model.Tile(0, [model.morton(*p) for p in points], list(points))
    model.build_tile(tile)
    leaves = [(index, word) for index, word in enumerate(tile.nodes) if word & model.NODE_LEAF]
    assert len(leaves) == 2
    assert {tile.node_level[index] for index, _ in leaves} == {1, 16}
    counts = sorted((word >> 10) & 0x7FF for _, word in leaves)
    assert counts == [1, 12]
    # Root: children 6 (-5, 7, 9) and 7 (0, 0, 0), first child at entry 1
    assert tile.nodes[0] == (1 << 8) | 0xC0
    assert tile.nodes[1] == model.NODE_LEAF | (1 << 10) | 0
    assert tile.nodes[-1] == model.NODE_LEAF | (12 << 10) | 1
    assert len(tile.nodes) == 18


def test_build_node_limit():
    rng = random.Random(12)
    points = [tuple(rng.randint(-32768, 32767) for _ in range(3)) for _ in range(1024)]
    tile = model.Tile(0, [model.morton(*p) for p in points], list(points))
    model.build_tile(tile)
    assert len(tile.nodes) <= model.TILE_NODES
    assert sorted(tile.points) == sorted(points)
    covered = sorted(slot for word in tile.nodes if word & model.NODE_LEAF
                     for slot in range(word & 0x3FF, (word & 0x3FF) + ((word >> 10) & 0x7FF)))
    assert covered == list(range(1024))


# ============================================================================
# Clustering
# ============================================================================

HAND_POINTS = [(100, 0, 0), (0, 0, 0), (0, 0, 35), (20, 0, 0), (10, 0, 0)]
HAND_RECORDS = [
    0x0000000000000064,          # label 0: (100, 0, 0)
    0x0001000000000000,          # label 1: (0, 0, 0), the seed
    0x000100000000000A,          # label 1: (10, 0, 0)
    0x0001000000000014,          # label 1: (20, 0, 0)
    0x0002002300000000,          # label 2: (0, 0, 35)
    0x4001000000000000,          # box low of label 1
    0x8003000000000014,          # box high, 3 points
    0xC000000004006005,          # end: 1 box, 3 clusters, 5 points
]


def test_hand_worked_clustering():
    # All five points lie in tile 1 with no split, so slots keep stream order
    result = model.run_frame(HAND_POINTS, 10, 2)
    assert [len(tile.slots) for tile in result.frame.tiles] == [0, 5, 0, 0]
    assert result.records == HAND_RECORDS


@pytest.mark.xfail(strict=True, reason="the point at x 11 lies beyond the radius")
def test_hand_worked_clustering_wrong_input():
    wrong = list(HAND_POINTS)
    wrong[4] = (11, 0, 0)
    assert model.run_frame(wrong, 10, 2).records == HAND_RECORDS


def brute_force_components(points, radius):
    parent = list(range(len(points)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, a in enumerate(points):
        for j in range(i + 1, len(points)):
            if sum((p - q) ** 2 for p, q in zip(a, points[j])) <= radius * radius:
                parent[find(i)] = find(j)
    groups = {}
    for index, point in enumerate(points):
        groups.setdefault(find(index), []).append(point)
    return sorted(sorted(group) for group in groups.values())


@pytest.mark.parametrize("seed", range(4))
def test_components_against_brute_force(seed):
    rng = random.Random(seed)
    radius = rng.choice([0, 1, 40, 200, 511])
    centres = [tuple(rng.randint(-32768, 32767) for _ in range(3)) for _ in range(6)]
    points = [tuple(max(-32768, min(32767, c + rng.randint(-600, 600))) for c in rng.choice(centres))
              for _ in range(400)]
    points += [rng.choice(points) for _ in range(20)]
    result = model.run_frame(points, radius, 1)
    found = sorted(sorted(result.frame.tiles[tile].points[slot] for tile, slot in cluster.members)
                   for cluster in result.clusters)
    assert found == brute_force_components(points, radius)

    # Labels follow the first unclaimed point in tile and slot order
    order = {}
    for cluster in result.clusters:
        for tile, slot in cluster.members:
            order[(tile, slot)] = cluster.label
    seen = -1
    for key in sorted(order):
        assert order[key] <= seen + 1
        seen = max(seen, order[key])


def test_spill_goes_to_fewest_points():
    cell = next(c for c in gen_cases.cells_of_home(2, range(64)))
    base = [(c << 10) - 32768 for c in cell]
    rng = random.Random(13)
    points = [tuple(b + rng.randint(0, 1023) for b in base) for _ in range(1030)]
    other = next(c for c in gen_cases.cells_of_home(0, range(64)))
    points = [tuple((c << 10) - 32768 for c in other)] * 3 + points
    frame = model.load(points, 64, 4)
    assert [len(tile.slots) for tile in frame.tiles] == [3, 3, 1024, 3]
    assert frame.overflow == [False, False, True, False]
    assert frame.spill[2] == [False, True, False, True]


def test_frontier_overflow_sweeps():
    radius, min_points, points = gen_cases.big_cluster()
    result = model.run_frame(points, radius, min_points)
    assert result.frontier_drops > 0 and result.sweeps >= 1
    assert max(len(cluster.members) for cluster in result.clusters) > model.FRONTIER_DEPTH
    labels = [word for word in result.records if word >> 62 == model.REC_LABEL]
    assert sorted(model.unpack_point(word) for word in labels) == sorted(points)


# ============================================================================
# Boxes
# ============================================================================

@pytest.mark.parametrize("clusters", [256, 257])
def test_box_limit(clusters):
    radius, min_points, points = gen_cases.box_limit(clusters)
    result = model.run_frame(points, radius, min_points)
    end = model.decode_record(result.records[-1])[2]
    assert end["clusters"] == clusters
    assert end["boxes"] == 256
    assert end["dropped_boxes"] == clusters - 256
    lows = [model.decode_record(word)[1] for word in result.records
            if word >> 62 == model.REC_BOX_LOW]
    assert lows == list(range(256))


def test_min_points_zero_acts_as_one():
    result = model.run_frame([(-1, 0, 1)], 64, 0)
    assert [word >> 62 for word in result.records] == [0, 1, 2, 3]
    assert model.decode_record(result.records[2]) == ("box_high", 1, (-1, 0, 1))


# ============================================================================
# Clamp at the faces
# ============================================================================

def test_query_box_clamps():
    assert model.query_box((65535, 0, 300), 511) == ((65024, 0, 0), (65535, 511, 811))
    assert model.query_box((65535, 65535, 65535), 0) == ((65535,) * 3, (65535,) * 3)


def test_face_points_join():
    points = [(32767, 100, 100), (32760, 100, 100), (-32768, 5, 5), (-32768 + 20, 5, 5)]
    result = model.run_frame(points, 20, 1)
    assert sorted(len(cluster.members) for cluster in result.clusters) == [2, 2]


def test_face_case_boxes():
    radius, min_points, points = gen_cases.faces(511)
    result = model.run_frame(points, radius, min_points)
    assert len(result.clusters) == 14
    highs = [model.decode_record(word)[2] for word in result.records
             if word >> 62 == model.REC_BOX_HIGH]
    assert (32767, 32767, 32767) in highs
    assert all(all(-32768 <= v <= 32767 for v in high) for high in highs)


# ============================================================================
# Records and case files
# ============================================================================

def test_end_record_saturates():
    word = model.end_record([True, False, False, True], 2100, 3, 256, 4096, 4096)
    fields = model.decode_record(word)[2]
    assert fields["dropped"] == 2047
    assert fields["overflow"] == [1, 0, 0, 1]
    assert (fields["boxes"], fields["clusters"], fields["points"]) == (256, 4096, 4096)


def test_package_constants():
    text = (REPO / "rtl" / "orc_pkg.sv").read_text()
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)", text))
    for name in ("BUCKET", "TILES", "TILE_SLOTS", "TILE_NODES", "FRAME_POINTS",
                 "FRONTIER_DEPTH", "BOX_ENTRIES", "LEVELS"):
        assert int(values[name]) == getattr(model, name), name


def test_cases_are_current(tmp_path):
    names = sorted(gen_cases.CASES)
    for name in names:
        radius, min_points, points = gen_cases.CASES[name]()
        model.write_case(tmp_path / name, radius, min_points, points)
        for suffix in (".cfg.hex", ".in.hex", ".exp.hex"):
            stored = CASES / f"{name}{suffix}"
            assert stored.read_bytes() == (tmp_path / f"{name}{suffix}").read_bytes(), stored


def test_workload_recipe():
    radius, min_points, points, _ = model.read_case(CASES / "workload")
    summary = model.figures(model.run_frame(points, radius, min_points))
    assert summary["points"] == model.FRAME_POINTS
    assert summary["objects"] >= 30
    assert 0.09 <= summary["isolated_share"] <= 0.11
    assert 8 <= summary["mean_neighbours"] <= 16


def test_dropped_points_case():
    radius, min_points, points, _ = model.read_case(CASES / "dropped_points")
    end = model.decode_record(model.run_frame(points, radius, min_points).records[-1])[2]
    assert len(points) > model.FRAME_POINTS + model.DROPPED_SATURATE
    assert end["points"] == model.FRAME_POINTS
    assert end["dropped"] == model.DROPPED_SATURATE


def test_estimate_orders_contexts():
    radius, min_points, points = gen_cases.two_boxes()
    totals = [model.estimate_cycles(points, radius, min_points, c)["total"] for c in (2, 4, 6)]
    assert totals[0] >= totals[1] >= totals[2] > len(points)
