#!/usr/bin/env python3
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sce_model as model  # noqa: E402

SCRIPT = "tests/cases/generate.py"

# Entry tags in the first hex digit of every line
TAG_BEAT = 0
TAG_MARK = 1                       # end of a segment
TAG_END_ANY_RESULTS = 2            # end beat after results that are undefined (order flag)
TAG_PROBES_ANY = 2                 # probe counts of a tile with keys out of order, not checked


# RANDOM CONTENTS
def random_int8(rng, extremes=0.1):
    if rng.random() < extremes:
        return rng.choice([-128, 127, -1, 0, 1])
    return rng.randint(-128, 127)


def random_feature(rng):
    return [random_int8(rng) for _ in range(model.CHANNELS)]


def random_weights(rng, neighbors=9, noise=False, lift=0.0):
    """Weights whose outputs mostly fall inside 0 to 127. A lift raises every bias by that many
    standard deviations of the sum, so that sparse tiles still give outputs above 0."""
    taps = [[[random_int8(rng) for _ in range(8)] for _ in range(8)] for _ in range(model.TAPS)]
    bias, multiplier, shift = [], [], []
    spread = math.sqrt(neighbors * 8) * 74 * 74
    for channel in range(model.CHANNELS):
        scale = rng.randint(1000, 65535)
        multiplier.append(scale)
        ideal = int(round(math.log2(spread * scale / 12)))
        shift.append(max(0, min(63, ideal + rng.randint(-1, 1))))
        bias.append(int(rng.gauss(lift * spread, spread / 3)))
    weights = model.Weights(taps, bias, multiplier, shift)
    if noise:
        weights.field_noise = [rng.getrandbits(10) for _ in range(8)]
        weights.beat_noise = [rng.getrandbits(32) for _ in range(model.WEIGHT_BEATS)]
        weights.header_noise = rng.getrandbits(88)
    return weights


def extreme_weights(rng):
    """Shifts 0, 1, 47, 48 and 63 and biases that make acc + bias wrap."""
    weights = random_weights(rng, noise=True)
    weights.shift[0] = 0
    weights.multiplier[0] = 1
    weights.shift[1] = 1
    weights.shift[2] = 47
    weights.multiplier[2] = 65535
    weights.bias[2] = (1 << 31) - 1
    weights.shift[3] = 63
    weights.bias[4] = (1 << 31) - 3000
    weights.bias[5] = -(1 << 31) + 3000
    weights.shift[6] = 48
    weights.multiplier[6] = 65535
    weights.bias[6] = -(1 << 31)
    weights.multiplier[7] = 0
    return weights


# TILE SHAPES
def make_tile(points, rng, halo=lambda point: False, bank=0, spare_noise=False):
    voxels = []
    for point in points:
        voxel = model.Voxel(model.morton(*point), random_feature(rng), halo(point))
        if spare_noise:
            voxel.spare = rng.getrandbits(1)
        voxels.append(voxel)
    voxels.sort(key=lambda voxel: voxel.key)
    return model.Tile(voxels, bank)


def plane_points(axis, level, first, second, width, height):
    """A width x height patch of the plane where coordinate 'axis' equals level."""
    points = []
    for u in range(first, first + width):
        for v in range(second, second + height):
            point = [u, v]
            point.insert(axis, level)
            points.append(tuple(point))
    return points


def planar_tile(rng, axis, level, first, second, width=32, height=31, halo_share=0.0, bank=0):
    """Planar patch whose border ring is halo, so every center has nine occupied neighbors."""
    points = plane_points(axis, level, first, second, width, height)
    others = [a for a in range(3) if a != axis]
    inner = set()
    for point in points:
        u, v = point[others[0]], point[others[1]]
        if first < u < first + width - 1 and second < v < second + height - 1:
            if rng.random() >= halo_share:
                inner.add(point)
    return make_tile(points, rng, lambda point: point not in inner, bank)


def box_points(low, high):
    return [(x, y, z) for x in range(low[0], high[0]) for y in range(low[1], high[1])
            for z in range(low[2], high[2])]


def random_tile(rng, count, box_size, density_box=None, halo_share=0.3, bank=0):
    origin = [rng.randint(0, 1023 - box_size) for _ in range(3)]
    if density_box:
        origin = density_box
    candidates = box_points(origin, [c + box_size for c in origin])
    points = rng.sample(candidates, min(count, len(candidates)))
    halo = {point for point in points if rng.random() < halo_share}
    return make_tile(points, rng, lambda point: point in halo, bank, spare_noise=True)


def voxels_in_parents(rng, sizes, origin):
    voxels = []
    for index, size in enumerate(sizes):
        base = model.morton(origin[0] + 2 * (index % 256), origin[1] + 2 * (index // 256), origin[2])
        for octant in range(size):
            voxels.append(model.Voxel(base | octant, random_feature(rng)))
    voxels.sort(key=lambda voxel: voxel.key)
    return voxels


def fence_tile(rng, origin, bank=0):
    """One voxel at a random octant of each of 1,024 parents, so every lane holds 256 entries
    and uses all 32 fences."""
    points = []
    for px in range(16):
        for py in range(8):
            for pz in range(8):
                points.append((origin[0] + 2 * px + rng.getrandbits(1), origin[1] + 2 * py + rng.getrandbits(1),
                               origin[2] + 2 * pz + rng.getrandbits(1)))
    return make_tile(points, rng, bank=bank)


def contention_tile(rng, owner, share, patch=0, columns=25, rows=24, above="far", halo_anchor=False, bank=0):
    """Many requests at one owner lane. Every lane below it holds share voxels of a sparse plane
    at z = 511 and sends its nine taps with dz = +1 to the owner, which holds the plane z = 512
    from an anchor at the low corner. The owner's other voxels are a dense patch of the given
    width, or a sample of the positions below. Lanes above the owner stay far away ("far") or
    hold a sparse plane at x = 512 ("plane"), whose taps with dx = -1 also go to the owner."""
    area = 64
    grid = [(area + 2 * i, area + 2 * j) for i in range(columns) for j in range(rows)]
    grid.sort(key=lambda point: model.morton(point[0], point[1], 0))
    below = [(x, y, 511) for x, y in grid[:owner * share]]
    anchor = (area - 2, area - 2, 512)
    if patch:
        height = (share - 1) // patch
        cells = [(area + u, area + v) for u in range(patch) for v in range(height)]
        cells += [(area + u, area + height) for u in range(share - 1 - len(cells))]
    else:
        cells = rng.sample([(x, y) for x, y, _ in below], share - 1)
    owned = [anchor] + [(x, y, 512) for x, y in cells]
    count = (3 - owner) * share
    if above == "plane":
        plane = [(512, area + 2 * i, 512 + 2 * j) for i in range(columns) for j in range(rows)]
        plane.sort(key=lambda point: model.morton(*point))
        upper = plane[:count]
    else:
        upper = [(x, y, 900) for x, y in grid[:count]]
    return make_tile(below + owned + upper, rng, lambda point: halo_anchor and point == anchor, bank)


def single_center_tile(rng, level, first, second, width, height, bank=0):
    """Plane z = level (even) in which each parent holds exactly one center, at its low x and y,
    and halo voxels elsewhere, so a pooled result is that center's output alone."""
    points = plane_points(2, level, first, second, width, height)
    return make_tile(points, rng, lambda point: point[0] % 2 == 1 or point[1] % 2 == 1, bank)


def solid_tile(rng, origin, size, bank=0):
    """Solid cube with a halo shell, so every center finds all 27 neighbors."""
    low = origin
    high = [c + size for c in origin]

    def halo(point):
        return any(c in (l, h - 1) for c, l, h in zip(point, low, high))

    return make_tile(box_points(low, high), rng, halo, bank)


def walk_tile(rng, origin, run=90, bank=0):
    """Each lane's share is a parent with one center, a run of parents that hold one halo voxel
    each, a second such center and another run, so a center's responses are all back while the
    entry walk still looks for the next center or for the end of the lane."""
    parent = model.parent_of(model.morton(*origin))
    voxels = []
    for lane in range(model.LANES):
        for part in range(2):
            for octant in range(8):
                voxels.append(model.Voxel((parent << 3) | octant, random_feature(rng), octant != 0))
            parent += 1
            for _ in range(run):
                voxels.append(model.Voxel((parent << 3) | rng.randrange(8), random_feature(rng), True))
                parent += 1
    return model.Tile(voxels, bank)


# STREAM OF ONE RUN
class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = model.Engine()
        self.load = [[]]
        self.store = [[]]
        self.probes = [[]]
        self.tiles = 0
        self.centers = 0
        self.notes = []

    def comment(self, stream, text):
        stream[-1].append(("//", text))

    def weights(self, weights, bank):
        self.comment(self.load, f"weights for bank {bank}")
        for beat in model.weights_beats(weights, bank):
            self.load[-1].append((TAG_BEAT, beat))
        self.engine.load_weights(weights, bank)

    def unknown_header(self, kind):
        self.comment(self.load, f"header of unknown kind 0x{kind:02x}")
        self.load[-1].append((TAG_BEAT, model.header_beat(kind, 0, self.rng.getrandbits(88))))
        self.engine.unknown_header()

    def tile(self, tile, label=""):
        result = self.engine.run_tile(tile, with_answers=True)
        sequence = (self.engine.sequence - 1) % model.SEQUENCE_MODULO
        centers = sum(1 for voxel in tile.voxels if not voxel.halo)
        text = (f"tile {sequence}: {len(tile.voxels)} voxels, {centers} centers, bank {tile.bank}"
                + (f", {label}" if label else ""))
        self.comment(self.load, text)
        self.comment(self.store, text)
        for beat in model.tile_beats(tile):
            self.load[-1].append((TAG_BEAT, beat))
        if result.order:
            self.store[-1].append((TAG_END_ANY_RESULTS, result.beats[-1]))
        else:
            for beat in result.beats:
                self.store[-1].append((TAG_BEAT, beat))
        if not result.overflow:
            self.centers += centers
            self.comment(self.probes, text)
            if result.order:
                self.probes[-1].append((TAG_PROBES_ANY, 0))
            else:
                self.probes[-1].append((TAG_BEAT, probe_counts(result)))
        self.tiles += 1
        return result

    def segment(self):
        for stream in (self.load, self.store, self.probes):
            stream[-1].append((TAG_MARK, 0))
            stream.append([])

    def core_reset(self):
        self.engine.reset_core()

    def write(self, folder):
        self.segment()
        for suffix, stream, digits in (("load", self.load, 24), ("store", self.store, 24), ("probes", self.probes, 20)):
            path = os.path.join(folder, f"{self.name}_{suffix}.hex")
            with open(path, "w") as handle:
                handle.write(f"// Generated by {SCRIPT} from the reference model; do not edit\n")
                for segment in stream:
                    for tag, value in segment:
                        if tag == "//":
                            handle.write(f"// {value}\n")
                        else:
                            handle.write(f"{tag:x}{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")
        beats = sum(1 for segment in self.load for tag, _ in segment if tag != "//")
        results = sum(1 for segment in self.store for tag, _ in segment if tag != "//")
        print(f"{self.name:12s} {beats:6d} load entries {results:5d} store entries "
              f"{self.tiles:3d} tiles {self.centers:5d} centers")
        for note in self.notes:
            print(f"{'':12s} {note}")


def probe_counts(result):
    """Key-bank probes that each owner lane makes for the tile, 20 bits each, lane 0 lowest."""
    counts = [0] * model.LANES
    for answers in result.answers.values():
        for answer in answers:
            if answer.owner is not None:
                counts[answer.owner] += answer.probes
    assert max(counts) < 1 << 20
    return sum(count << (20 * lane) for lane, count in enumerate(counts))


def stale_window_hits(previous, result):
    """Searches of a tile that would find a parent left by the previous tile if their probe
    window ran on past the owner lane's last entry, and searches that would then read an
    entry that neither tile wrote."""
    hits = unknown = 0
    for answers in result.answers.values():
        for answer in answers:
            if answer.owner is None:
                continue
            entries = result.lanes[answer.owner].entries
            fences = result.lanes[answer.owner].fences()
            parent, octant = model.parent_of(answer.key), model.octant_of(answer.key)
            below = [slot for slot, fence in enumerate(fences) if fence <= parent]
            if not below:
                continue
            first = below[-1] * model.FENCE_STRIDE
            if fences[below[-1]] == parent or first + model.FENCE_STRIDE - 1 < len(entries):
                continue
            old = previous.lanes[answer.owner].entries
            low, high = first + 1, first + model.FENCE_STRIDE - 1
            while low <= high:
                middle = (low + high) // 2
                if middle >= len(old) and middle >= len(entries):
                    unknown += 1
                    break
                entry = entries[middle] if middle < len(entries) else old[middle]
                if entry.parent == parent:
                    if middle >= len(entries) and entry.child_mask >> octant & 1:
                        hits += 1
                    break
                if entry.parent < parent:
                    low = middle + 1
                else:
                    high = middle - 1
    return hits, unknown


def window_pair(rng, first, width, height, extras, level=201):
    """A plane patch, and before it the same patch with a few voxels in new parents just above
    its last key. Both tiles split alike, so lane 3 of the first holds those parents in the
    entries just above the last entry of the second, inside its last fence window."""
    points = plane_points(2, level, first, 160, width, height)
    patch = make_tile(points, rng)
    keys = {voxel.key for voxel in patch.voxels}
    last_parent = model.parent_of(max(keys))
    near = set()
    for x, y, z in points:
        for tap in range(model.TAPS):
            key = model.neighbor_key(model.morton(x, y, z), tap)
            if key is not None and key not in keys and model.parent_of(key) > last_parent:
                near.add(key)
    added = []
    for key in sorted(near):
        if len(added) < extras and all(model.parent_of(key) != model.parent_of(other) for other in added):
            added.append(key)
    fuller = model.Tile(sorted(patch.voxels + [model.Voxel(key, random_feature(rng)) for key in added],
                               key=lambda voxel: voxel.key))
    return fuller, patch


def request_matrix(result):
    """Requests from each lane (rows) to each owner lane (columns)."""
    matrix = [[0] * model.LANES for _ in range(model.LANES)]
    single_probe_remote = 0
    for (lane, _), answers in result.answers.items():
        for answer in answers:
            if answer.owner is None:
                continue
            matrix[lane][answer.owner] += 1
            if answer.remote and answer.hit and answer.probes == 1:
                single_probe_remote += 1
    return matrix, single_probe_remote


# RUNS
def workload(folder):
    case = Case("workload", 11)
    case.weights(random_weights(case.rng), 0)
    case.segment()
    planes = [(2, 300, 128, 160), (1, 77, 400, 96), (0, 640, 32, 512), (2, 301, 128, 160)]
    for axis, level, first, second in planes:
        case.tile(planar_tile(case.rng, axis, level, first, second), "planar")
    case.write(folder)


def random_run(folder, seed):
    case = Case(f"random{seed}", 100 + seed)
    rng = case.rng
    case.weights(random_weights(rng, neighbors=5, noise=True), 0)
    case.weights(extreme_weights(rng), 1)
    for index in range(6):
        count = rng.choice([rng.randint(1, 40), rng.randint(40, 400), rng.randint(300, 700)])
        box = max(3, int(round((count / rng.uniform(0.25, 0.7)) ** (1 / 3))))
        tile = random_tile(rng, count, box, bank=rng.getrandbits(1))
        tile.header_noise = rng.getrandbits(88)
        case.tile(tile, "random")
        if index == 2:
            case.unknown_header(rng.choice([0x00, 0x03, 0x80, 0xFF]))
        if index == 3:
            case.weights(random_weights(rng, neighbors=5, noise=True), 1 - tile.bank)
    case.write(folder)


def registers(folder):
    case = Case("registers", 21)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    case.segment()
    case.tile(planar_tile(rng, 2, 40, 200, 200, 8, 8), "small")
    case.segment()
    case.unknown_header(0x7F)
    case.segment()
    case.tile(model.Tile(voxels_in_parents(rng, [8] * 129, (0, 0, 0)), 0, count=1032), "overflow")
    case.segment()
    order = planar_tile(rng, 2, 41, 200, 200, 6, 6)
    order.voxels[10], order.voxels[11] = order.voxels[11], order.voxels[10]
    case.tile(order, "keys out of order")
    case.segment()
    case.tile(planar_tile(rng, 2, 42, 64, 64, 24, 20), "long")
    case.segment()
    case.tile(planar_tile(rng, 2, 43, 64, 64, 8, 8), "after enable")
    case.write(folder)


def swap(folder):
    case = Case("swap", 31)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    case.weights(random_weights(rng), 1)
    case.tile(planar_tile(rng, 2, 500, 0, 0, 24, 24, bank=0), "computes while bank 1 loads")
    case.weights(random_weights(rng), 1)
    case.tile(planar_tile(rng, 2, 501, 0, 0, 12, 12, bank=1), "uses the new bank 1")
    case.tile(planar_tile(rng, 2, 502, 0, 0, 12, 12, bank=1), "bank 1 in use")
    case.weights(random_weights(rng), 1)
    case.tile(planar_tile(rng, 2, 503, 0, 0, 12, 12, bank=1), "after the waiting bank 1 block")
    case.tile(planar_tile(rng, 2, 504, 0, 0, 12, 12, bank=0), "bank 0 unchanged")
    case.write(folder)


# tiles stopped by one-cycle resets: a solid cube, a plane, or an entry of CONTENTION_SHAPES
PULSE_SHAPES = ["solid", 0, "solid", 1, "plane", "solid"]


def core_reset(folder):
    case = Case("core_reset", 41)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    case.tile(planar_tile(rng, 1, 12, 300, 300, 6, 6), "before the reset")
    case.tile(planar_tile(rng, 1, 13, 300, 300, 24, 24), "reset while it loads")
    case.segment()
    case.core_reset()
    case.weights(random_weights(rng), 0)
    case.tile(planar_tile(rng, 1, 14, 300, 300, 20, 20), "reset while it drains")
    case.segment()
    case.core_reset()
    case.weights(random_weights(rng), 1)
    case.tile(planar_tile(rng, 1, 15, 300, 300, 16, 16, bank=1), "after both resets")

    # A one-cycle reset stops each pulse tile while its lanes search, and the next segment's
    # tile of single-center parents shows any search, response or pair that outlived it.
    for index, shape in enumerate(PULSE_SHAPES):
        bank = (index + 1) % 2
        if index > 0:
            case.segment()
            case.core_reset()
            case.weights(random_weights(rng, lift=1.0), bank)
            case.tile(single_center_tile(rng, 2 * index, 40, 40, 16, 16, bank), "single centers")
        if shape == "solid":
            pulsed = solid_tile(rng, (100 + 10 * index, 500, 60), 6, bank)
        elif shape == "plane":
            pulsed = planar_tile(rng, 2, 70 + index, 600, 600, 24, 24, bank=bank)
        else:
            owner, share, patch, columns, rows, above, halo_anchor = CONTENTION_SHAPES[shape]
            pulsed = contention_tile(rng, owner, share, patch, columns, rows, above, halo_anchor, bank)
        case.tile(pulsed, "one-cycle reset while it computes")
    case.segment()
    case.core_reset()
    case.weights(random_weights(rng, lift=1.0), 0)
    case.tile(single_center_tile(rng, 100, 40, 40, 16, 16), "single centers after the last reset")
    case.write(folder)


def axi_reset(folder):
    case = Case("axi_reset", 51)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    case.tile(planar_tile(rng, 0, 700, 20, 20, 6, 6), "before the reset")
    case.unknown_header(0x55)
    case.tile(planar_tile(rng, 0, 701, 20, 20, 24, 24), "runs through the reset")
    case.segment()
    case.tile(planar_tile(rng, 0, 702, 20, 20, 10, 10), "after ENABLE is set again")
    case.write(folder)


def edges(folder):
    case = Case("edges", 61)
    rng = case.rng
    case.weights(random_weights(rng, neighbors=12), 0)
    corner = box_points((0, 0, 0), (4, 4, 4))
    ground = plane_points(2, 0, 100, 100, 16, 16) + plane_points(2, 1, 104, 104, 4, 4)
    case.tile(make_tile(corner + ground, rng), "corner (0,0,0) and the face z = 0")
    edge = box_points((1022, 0, 200), (1024, 2, 232))
    case.tile(make_tile(edge, rng, lambda p: p[2] in (200, 231)), "edge x = 1023, y = 0")
    top = box_points((1020, 1020, 1020), (1024, 1024, 1024))
    face = plane_points(0, 1023, 500, 500, 12, 12)
    case.tile(make_tile(top + face, rng), "corner (1023,1023,1023) and the face x = 1023")
    window_pairs(case, random.Random(101))
    case.write(folder)


def wall_tile(rng, axis, size=24):
    """Layer 511 over the whole area and layer 512 over its first third in key order."""
    base = 64
    area = [(u, v) for u in range(base, base + size) for v in range(base, base + size)]
    area.sort(key=lambda uv: model.morton(uv[0], uv[1], 0))
    front = set(area[:len(area) // 3])

    def place(level, u, v):
        point = [u, v]
        point.insert(axis, level)
        return tuple(point)

    points = [place(511, u, v) for u, v in area] + [place(512, u, v) for u, v in front]

    def halo(point):
        others = [point[a] for a in range(3) if a != axis]
        return any(c in (base, base + size - 1) for c in others)

    return make_tile(points, rng, halo)


# owner lane, share, patch width, grid columns and rows, lanes above, halo anchor
CONTENTION_SHAPES = [
    (3, 100, 0, 25, 24, "far", False),
    (2, 180, 13, 25, 24, "far", False),
    (2, 65, 8, 12, 24, "plane", True),
    (2, 129, 16, 14, 28, "plane", True),
    (1, 65, 8, 12, 24, "plane", True),
    (0, 65, 8, 12, 24, "plane", True),
]


def wall(folder):
    case = Case("wall", 71)
    rng = case.rng
    case.weights(random_weights(rng, neighbors=6), 0)
    for axis in (0, 1):
        tile = wall_tile(rng, axis)
        result = case.tile(tile, f"wall across the split at {'xyz'[axis]} = 511 | 512")
        checked = model.run_tile(tile, case.engine.banks[0], 0, with_answers=True)
        matrix, single = request_matrix(checked)
        sizes = [len(lane) for lane in result.split.lanes]
        case.notes.append(f"axis {'xyz'[axis]}: lane sizes {sizes}, requests by owner "
                          f"{[sum(row[o] for row in matrix) for o in range(4)]}, "
                          f"lane 3 from the others {sum(matrix[r][3] for r in range(3))}, "
                          f"remote one-probe hits {single}")
    case.weights(random_weights(rng, neighbors=2, lift=1.0), 1)
    for owner, share, patch, columns, rows, above, halo_anchor in CONTENTION_SHAPES:
        tile = contention_tile(rng, owner, share, patch, columns, rows, above, halo_anchor, bank=1)
        result = case.tile(tile, f"requests crowd at lane {owner}")
        checked = model.run_tile(tile, case.engine.banks[1], 0, with_answers=True)
        matrix, _ = request_matrix(checked)
        case.notes.append(f"lane {owner} flooded: lane sizes {[len(lane) for lane in result.split.lanes]}, "
                          f"requests by owner {[sum(row[o] for row in matrix) for o in range(4)]}")
    case.write(folder)


def sequence(folder):
    case = Case("sequence", 81)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    case.tile(planar_tile(rng, 2, 90, 400, 400, 6, 6), "patch")
    case.tile(planar_tile(rng, 2, 90, 401, 400, 6, 6), "the patch moved by one voxel")
    full = lambda: planar_tile(rng, 2, 90, 384, 384, 32, 31, halo_share=0.6)
    case.tile(full(), "full")
    case.tile(make_tile([(400, 400, 90)], rng), "one voxel")
    case.tile(full(), "full")
    three = make_tile([(400, 400, 90), (402, 400, 90), (404, 401, 90)], rng)
    case.tile(three, "three parents")
    case.tile(full(), "full")
    twenty = voxels_in_parents(rng, [8, 8, 4], (400, 400, 90))
    case.tile(model.Tile(twenty), "20 voxels in three parents")
    case.weights(random_weights(rng, neighbors=2, lift=1.0), 1)
    case.tile(fence_tile(rng, (200, 300, 400), bank=1), "1,024 parents, every fence of every lane")
    case.tile(make_tile([(201, 301, 401)], rng, bank=1), "one voxel")
    case.tile(walk_tile(rng, (600, 200, 300), bank=1), "centers between runs of halo-only parents")
    case.write(folder)


# first voxel x, patch width and height, parents added to the tile before
WINDOW_PATCHES = [(97, 7, 7, 3), (96, 11, 11, 3), (98, 6, 13, 2)]


def window_pairs(case, rng):
    case.weights(random_weights(rng, lift=1.0), 0)
    for first, width, height, extras in WINDOW_PATCHES:
        fuller, patch = window_pair(rng, first, width, height, extras)
        before = case.tile(fuller, f"{extras} parents above the next tile's last entry of lane 3")
        after = case.tile(patch, "same patch without them")
        hits, unknown = stale_window_hits(before, after)
        entries = [len(lane.entries) for lane in after.lanes]
        assert before.split.lanes[:3] == after.split.lanes[:3] and entries[3] % model.FENCE_STRIDE != 0
        assert len(before.lanes[3].entries) == entries[3] + extras and hits > 0
        case.notes.append(f"{width} x {height} patch: entries per lane {entries}, searches that an uncut "
                          f"window would answer from the tile before {hits}, and from older entries {unknown}")


def errors(folder):
    case = Case("errors", 91)
    rng = case.rng
    case.weights(random_weights(rng), 0)
    long = make_tile(box_points((10, 10, 10), (21, 21, 19))[:1030], rng)
    case.tile(long, "N over 1,024")
    crowded = model.Tile(voxels_in_parents(rng, [1] + [8] * 127 + [7], (600, 600, 600)))
    case.tile(crowded, "lane 0 over 256 voxels")
    case.tile(planar_tile(rng, 2, 20, 10, 10, 8, 8), "after the rejected tiles")
    order = planar_tile(rng, 2, 21, 10, 10, 8, 8)
    order.voxels[30], order.voxels[31] = order.voxels[31], order.voxels[30]
    case.tile(order, "keys out of order")
    case.tile(planar_tile(rng, 2, 22, 10, 10, 8, 8), "after the order tile")
    for kind in (0x00, 0x03, 0xFF):
        case.unknown_header(kind)
    case.tile(model.Tile([]), "no voxel")
    halo = planar_tile(rng, 2, 23, 10, 10, 5, 4)
    for voxel in halo.voxels:
        voxel.halo = True
    case.tile(halo, "halo only")
    repeat = planar_tile(rng, 2, 24, 10, 10, 6, 6)
    repeat.voxels[7] = model.Voxel(repeat.voxels[6].key, random_feature(rng))
    case.tile(repeat, "a key repeated")
    case.tile(planar_tile(rng, 2, 25, 10, 10, 8, 8), "last")
    case.write(folder)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    workload(folder)
    random_run(folder, 1)
    random_run(folder, 2)
    registers(folder)
    swap(folder)
    core_reset(folder)
    axi_reset(folder)
    edges(folder)
    wall(folder)
    sequence(folder)
    errors(folder)


if __name__ == "__main__":
    main()
