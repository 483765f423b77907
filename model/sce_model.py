from dataclasses import dataclass, field

# SIZES AND CODES
COORD_BITS = 10
COORD_LIMIT = 1 << COORD_BITS
KEY_BITS = 30
PARENT_BITS = 27
LANES = 4
LANE_VOXELS = 256
TILE_LIMIT = 1024
FENCE_STRIDE = 8
ABOVE = 1 << PARENT_BITS          # split key of an empty lane: above every parent key
KIND_TILE = 0x01
KIND_WEIGHTS = 0x02
WEIGHT_BEATS = 224
TAPS = 27
CHANNELS = 8
SEQUENCE_MODULO = 1 << 16

MASK32 = (1 << 32) - 1
MASK96 = (1 << 96) - 1


# MORTON KEYS
def dilate(value):
    result = 0
    for bit in range(COORD_BITS):
        result |= ((value >> bit) & 1) << (3 * bit)
    return result


def contract(key):
    result = 0
    for bit in range(COORD_BITS):
        result |= ((key >> (3 * bit)) & 1) << bit
    return result


def morton(x, y, z):
    return dilate(x) | (dilate(y) << 1) | (dilate(z) << 2)


def coordinates(key):
    return contract(key), contract(key >> 1), contract(key >> 2)


def parent_of(key):
    return key >> 3


def octant_of(key):
    return key & 7


def tap_offsets(tap):
    return tap % 3 - 1, (tap // 3) % 3 - 1, tap // 9 - 1


def tap_of(dx, dy, dz):
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)


def neighbor_key(key, tap):
    """Key of the neighbor at a tap, or None outside the coordinate range."""
    x, y, z = coordinates(key)
    dx, dy, dz = tap_offsets(tap)
    nx, ny, nz = x + dx, y + dy, z + dz
    if not all(0 <= c < COORD_LIMIT for c in (nx, ny, nz)):
        return None
    return morton(nx, ny, nz)


# ARITHMETIC HELPERS
def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def pack_feature(channels):
    word = 0
    for index, value in enumerate(channels):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_feature(word):
    return [signed(word >> (8 * index), 8) for index in range(CHANNELS)]


# TILE AND WEIGHTS
@dataclass
class Voxel:
    key: int
    feature: list
    halo: bool = False
    spare: int = 0                 # bit 94, which the engine ignores


@dataclass
class Tile:
    voxels: list
    bank: int = 0
    count: int = None              # header N; None means the number of voxels
    header_noise: int = 0          # ignored header bits, set to test that they are ignored

    def header_count(self):
        return len(self.voxels) if self.count is None else self.count


@dataclass
class Weights:
    taps: list                     # taps[t][o][i], signed 8-bit
    bias: list                     # signed 32-bit per output channel
    multiplier: list               # unsigned 16-bit per output channel
    shift: list                    # 0 to 63 per output channel
    field_noise: list = field(default_factory=lambda: [0] * CHANNELS)   # bits [31:22] of row 55
    beat_noise: list = field(default_factory=lambda: [0] * WEIGHT_BEATS)  # bits [95:64] of each beat
    header_noise: int = 0

    def rows(self):
        """The 56 rows of 256 bits of a bank."""
        rows = []
        for tap in range(TAPS):
            for half in range(2):
                row = 0
                for quarter in range(4):
                    output = 4 * half + quarter
                    row |= pack_feature(self.taps[tap][output]) << (64 * quarter)
                rows.append(row)
        row = 0
        for channel in range(CHANNELS):
            row |= (self.bias[channel] & MASK32) << (32 * channel)
        rows.append(row)
        row = 0
        for channel in range(CHANNELS):
            value = (self.multiplier[channel] & 0xFFFF) | ((self.shift[channel] & 0x3F) << 16)
            value |= (self.field_noise[channel] & 0x3FF) << 22
            row |= value << (32 * channel)
        rows.append(row)
        return rows


# LOAD CHANNEL BEATS
def header_beat(kind, fields=0, noise=0):
    """Header with its kind in [95:88]; noise fills bits the engine ignores."""
    return ((kind & 0xFF) << 88) | (noise & ((1 << 88) - 1)) | fields


def tile_header(tile):
    noise = tile.header_noise & ~((1 << 11) - 1) & ~(1 << 16)
    return header_beat(KIND_TILE, (tile.header_count() & 0x7FF) | ((tile.bank & 1) << 16), noise)


def voxel_beat(voxel):
    return (int(voxel.halo) << 95) | ((voxel.spare & 1) << 94) | (voxel.key << 64) | pack_feature(voxel.feature)


def tile_beats(tile):
    return [tile_header(tile)] + [voxel_beat(voxel) for voxel in tile.voxels]


def weights_beats(weights, bank):
    noise = weights.header_noise & ~1
    beats = [header_beat(KIND_WEIGHTS, bank & 1, noise)]
    for row in weights.rows():
        for quarter in range(4):
            beats.append((row >> (64 * quarter)) & ((1 << 64) - 1))
    for index in range(WEIGHT_BEATS):
        beats[1 + index] |= (weights.beat_noise[index] & MASK32) << 64
    return beats


def decode_weights(beats):
    """Weights as the engine sees them after a block of 224 data beats."""
    rows = []
    for row in range(56):
        word = 0
        for quarter in range(4):
            word |= (beats[4 * row + quarter] & ((1 << 64) - 1)) << (64 * quarter)
        rows.append(word)
    taps = [[None] * CHANNELS for _ in range(TAPS)]
    for tap in range(TAPS):
        for half in range(2):
            for quarter in range(4):
                taps[tap][4 * half + quarter] = unpack_feature(rows[2 * tap + half] >> (64 * quarter))
    bias = [signed(rows[54] >> (32 * channel), 32) for channel in range(CHANNELS)]
    multiplier = [(rows[55] >> (32 * channel)) & 0xFFFF for channel in range(CHANNELS)]
    shift = [(rows[55] >> (32 * channel + 16)) & 0x3F for channel in range(CHANNELS)]
    return Weights(taps, bias, multiplier, shift)


# LOADING RULE
@dataclass
class Split:
    lanes: list                    # voxel indices of each lane, in load order
    overflow: bool
    split_keys: list               # split1..split3, ABOVE for an empty lane


def split_tile(keys, count=None):
    """Share of the tile's voxels per lane, by the loading rule."""
    count = len(keys) if count is None else count
    lanes = [[] for _ in range(LANES)]
    overflow = count > TILE_LIMIT
    quota = -(-count // LANES)
    lane = 0
    for index, key in enumerate(keys):
        if (index > 0 and lane < LANES - 1 and len(lanes[lane]) >= quota
                and parent_of(key) != parent_of(keys[index - 1])):
            lane += 1
        if len(lanes[lane]) == LANE_VOXELS:
            overflow = True
        lanes[lane].append(index)
    split_keys = []
    for lane in range(1, LANES):
        split_keys.append(parent_of(keys[lanes[lane][0]]) if lanes[lane] else ABOVE)
    return Split(lanes, overflow, split_keys)


# LANE CONTENTS
@dataclass
class Entry:
    parent: int
    first_child: int
    child_mask: int
    halo_mask: int

    def word(self):
        return (self.parent | (self.first_child << 27) | (self.child_mask << 35)
                | (self.halo_mask << 43))


@dataclass
class Lane:
    voxels: list                   # tile voxel indices; position is the F0 address
    entries: list

    def fences(self):
        fences = []
        for slot in range(LANE_VOXELS // FENCE_STRIDE):
            index = slot * FENCE_STRIDE
            fences.append(self.entries[index].parent if index < len(self.entries) else ABOVE)
        return fences


def build_lanes(tile, split):
    lanes = []
    for members in split.lanes:
        entries = []
        for address, index in enumerate(members):
            voxel = tile.voxels[index]
            parent = parent_of(voxel.key)
            if not entries or entries[-1].parent != parent:
                entries.append(Entry(parent, address, 0, 0))
            entries[-1].child_mask |= 1 << octant_of(voxel.key)
            if voxel.halo:
                entries[-1].halo_mask |= 1 << octant_of(voxel.key)
        lanes.append(Lane(members, entries))
    return lanes


# SEARCH
@dataclass
class Answer:
    tap: int
    key: int                       # None outside the coordinate range
    owner: int = None              # lane that receives the request
    entry: int = None              # parent entry index in the owner, when the parent is found
    hit: bool = False
    address: int = None            # F0 address in the owner on a hit
    window: tuple = None           # entries left to the binary search after the fences
    probes: int = 0                # key-bank probes of a search by lower middle
    requester: int = None

    @property
    def remote(self):
        return self.owner is not None and self.owner != self.requester


def owner_lane(parent, split_keys):
    return sum(1 for split_key in split_keys if split_key <= parent)


def fence_window(lane, parent):
    fences = lane.fences()
    below = [slot for slot, fence in enumerate(fences) if fence <= parent]
    if not below:
        return None
    slot = below[-1]
    first = slot * FENCE_STRIDE
    if fences[slot] == parent:
        return (first, first)
    last = min(first + FENCE_STRIDE - 1, len(lane.entries) - 1)
    if first + 1 > last:
        return None
    return (first + 1, last)


def count_probes(lane, window, parent):
    low, high = window
    probes = 0
    while low <= high:
        middle = (low + high) // 2
        probes += 1
        if lane.entries[middle].parent == parent:
            break
        if lane.entries[middle].parent < parent:
            low = middle + 1
        else:
            high = middle - 1
    return probes


def search(lanes, split_keys, requester, center_key, tap):
    key = neighbor_key(center_key, tap)
    answer = Answer(tap, key, requester=requester)
    if key is None:
        return answer
    parent, octant = parent_of(key), octant_of(key)
    answer.owner = owner_lane(parent, split_keys)
    lane = lanes[answer.owner]
    answer.window = fence_window(lane, parent)
    if answer.window is None:
        return answer
    answer.probes = count_probes(lane, answer.window, parent)
    low, high = answer.window
    for index in range(low, high + 1):
        entry = lane.entries[index]
        if entry.parent == parent:
            answer.entry = index
            if entry.child_mask >> octant & 1:
                answer.hit = True
                below = entry.child_mask & ((1 << octant) - 1)
                answer.address = entry.first_child + bin(below).count("1")
            break
    return answer


# REQUANTIZATION
def requantize(accumulator, bias, multiplier, shift):
    total = wrap32(accumulator + bias)
    product = total * multiplier
    if shift:
        product = (product + (1 << (shift - 1))) >> shift
    return max(0, min(127, product))


# ONE TILE
@dataclass
class TileResult:
    beats: list                    # result beats, then the end beat
    overflow: bool
    order: bool
    split: Split
    lanes: list = None
    answers: dict = None           # (lane, F0 address of the center) -> list of 27 answers
    outputs: dict = None           # center key -> y after ReLU


def end_beat(sequence, count, overflow, order):
    return ((0b10 << 94) | ((sequence & 0xFFFF) << 32) | (int(order) << 17)
            | (int(overflow) << 16) | (count & 0x7FF))


def result_beat(parent, feature):
    return (0b01 << 94) | ((parent << 3) << 64) | pack_feature(feature)


def keys_in_order(keys):
    return all(later > earlier for earlier, later in zip(keys, keys[1:]))


def run_tile(tile, weights, sequence, with_answers=False):
    keys = [voxel.key for voxel in tile.voxels]
    order = not keys_in_order(keys)
    split = split_tile(keys, tile.header_count())
    if split.overflow:
        return TileResult([end_beat(sequence, 0, True, order)], True, order, split)

    lanes = build_lanes(tile, split)
    features = {voxel.key: voxel.feature for voxel in tile.voxels}
    outputs = {}
    answers = {} if with_answers else None
    for lane_number, lane in enumerate(lanes):
        for address, index in enumerate(lane.voxels):
            voxel = tile.voxels[index]
            if voxel.halo:
                continue
            accumulator = [0] * CHANNELS
            for tap in range(TAPS):
                neighbor = neighbor_key(voxel.key, tap)
                if neighbor is None or neighbor not in features:
                    continue
                inputs = features[neighbor]
                for output in range(CHANNELS):
                    row = weights.taps[tap][output]
                    accumulator[output] += sum(row[i] * inputs[i] for i in range(CHANNELS))
            outputs[voxel.key] = [
                requantize(wrap32(accumulator[o]), weights.bias[o], weights.multiplier[o], weights.shift[o])
                for o in range(CHANNELS)]
            if with_answers:
                answers[(lane_number, address)] = [
                    search(lanes, split.split_keys, lane_number, voxel.key, tap) for tap in range(TAPS)]

    pooled = {}
    for key in sorted(outputs):
        parent = parent_of(key)
        if parent in pooled:
            pooled[parent] = [max(a, b) for a, b in zip(pooled[parent], outputs[key])]
        else:
            pooled[parent] = list(outputs[key])
    beats = [result_beat(parent, pooled[parent]) for parent in sorted(pooled)]
    beats.append(end_beat(sequence, len(beats), False, order))
    return TileResult(beats, False, order, split, lanes, answers, outputs)


# BLOCK STREAM
class Engine:
    """Store beats of a stream of load blocks, from a core reset on."""

    def __init__(self):
        self.banks = [None, None]
        self.sequence = 0
        self.tiles_ended = 0
        self.status = {"done": False, "overflow": False, "order": False, "header": False}

    def reset_core(self):
        self.sequence = 0
        self.tiles_ended = 0
        self.status = dict.fromkeys(self.status, False)

    def load_weights(self, weights, bank):
        self.banks[bank] = decode_weights(weights_beats(weights, bank)[1:])
        return []

    def unknown_header(self):
        self.status["header"] = True
        return []

    def run_tile(self, tile, with_answers=False):
        weights = self.banks[tile.bank]
        if weights is None and tile.voxels and tile.header_count() <= TILE_LIMIT:
            raise ValueError("tile uses a bank that was never loaded")
        result = run_tile(tile, weights, self.sequence, with_answers)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULO
        self.tiles_ended += 1
        self.status["done"] = True
        self.status["overflow"] |= result.overflow
        self.status["order"] |= result.order
        return result
