"""Bit-exact reference model of the voxel feature encoder, one tile at a time."""

from dataclasses import dataclass, field

CHANNELS = 32
FEATURES = 7
MAX_POINTS = 2048
BANKS = 4
SLOTS = 256
WEIGHT_SETS = 8
WEIGHT_MACROS = 2
WEIGHT_ROWS = 64
WEIGHT_WORDS = 8
WEIGHT_MEMORY_WORDS = WEIGHT_MACROS * WEIGHT_ROWS * WEIGHT_WORDS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def rotate_left8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


# Point beat

@dataclass(frozen=True)
class Point:
    x: int
    y: int
    z: int
    intensity: int
    ring: int = 0

    def tdata(self):
        return ((self.x & 0xFFFF)
                | (self.y & 0xFFFF) << 16
                | (self.z & 0xFFFF) << 32
                | (self.intensity & 0xFF) << 48
                | (self.ring & 0xFF) << 56)

    @classmethod
    def from_tdata(cls, tdata):
        return cls(signed(tdata, 16),
                   signed(tdata >> 16, 16),
                   signed(tdata >> 32, 16),
                   (tdata >> 48) & 0xFF,
                   (tdata >> 56) & 0xFF)


def split_stream(beats):
    """Cut a list of (tlast, tdata) beats into tiles of points at every TLAST."""
    tiles = []
    current = []
    for tlast, tdata in beats:
        current.append(Point.from_tdata(tdata))
        if tlast:
            tiles.append(current)
            current = []
    if current:
        raise ValueError("stream ends without TLAST")
    return tiles


# Committed configuration of one tile

@dataclass(frozen=True)
class TileConfig:
    origin: tuple = (0, 0, 0)
    recip: tuple = (0, 0, 0)
    feat_shift: tuple = (0,) * FEATURES
    out_shift: int = 0
    weight_set: int = 0

    def registers(self):
        """ORIGIN_X .. OUT_CFG as firmware writes them (offsets 0x020 to 0x03C)."""
        feat = 0
        for i, shift in enumerate(self.feat_shift):
            feat |= (shift & 0xF) << (4 * i)
        return ([o & 0xFFFF for o in self.origin]
                + [r & 0xFFFF for r in self.recip]
                + [feat, (self.out_shift & 0x1F) | (self.weight_set & 0x7) << 8])

    @classmethod
    def from_registers(cls, regs):
        return cls(tuple(signed(r, 16) for r in regs[0:3]),
                   tuple(r & 0xFFFF for r in regs[3:6]),
                   tuple((regs[6] >> (4 * i)) & 0xF for i in range(FEATURES)),
                   regs[7] & 0x1F,
                   (regs[7] >> 8) & 0x7)


# Weight memory

class WeightMemory:
    """The two 64x256 weight macros as the 1,024 words of the AHB weight window."""

    def __init__(self, words):
        if len(words) != WEIGHT_MEMORY_WORDS:
            raise ValueError("weight memory needs %d words" % WEIGHT_MEMORY_WORDS)
        self.words = [w & 0xFFFFFFFF for w in words]
        self._layers = {}

    @staticmethod
    def word_index(macro, row, word):
        return macro * WEIGHT_ROWS * WEIGHT_WORDS + row * WEIGHT_WORDS + word

    def row(self, macro, row):
        bits = 0
        for w in range(WEIGHT_WORDS):
            bits |= self.words[self.word_index(macro, row, w)] << (32 * w)
        return bits

    def layer(self, weight_set):
        """Weights [channel][feature] and biases [channel] of one weight set."""
        if weight_set not in self._layers:
            weights = [None] * CHANNELS
            for k in range(4):
                for macro in range(WEIGHT_MACROS):
                    bits = self.row(macro, 8 * weight_set + k)
                    for j in range(4):
                        lane = bits >> (56 * j)
                        weights[8 * k + 4 * macro + j] = tuple(
                            signed(lane >> (8 * i), 8) for i in range(FEATURES))
            biases = []
            for half in range(2):
                bits = self.row(0, 8 * weight_set + 4 + half)
                biases += [signed(bits >> (16 * j), 16) for j in range(16)]
            self._layers[weight_set] = (weights, biases)
        return self._layers[weight_set]


# Quantizer and hash

def quantize(coord, origin, recip):
    distance = coord - origin
    return clamp((distance * recip) >> 16, 0, 255)


def index_clamped(coord, origin, recip):
    """True where the index before the clamp lies below 0 or above 255."""
    index = ((coord - origin) * recip) >> 16
    return not 0 <= index <= 255


def point_clamped(point, config):
    return any(index_clamped(coord, config.origin[axis], config.recip[axis])
               for axis, coord in enumerate((point.x, point.y, point.z)))


def voxel_key(point, config):
    ix = quantize(point.x, config.origin[0], config.recip[0])
    iy = quantize(point.y, config.origin[1], config.recip[1])
    iz = quantize(point.z, config.origin[2], config.recip[2])
    return iz << 16 | iy << 8 | ix


def key_indexes(key):
    return key & 0xFF, (key >> 8) & 0xFF, (key >> 16) & 0xFF


def make_key(ix, iy, iz):
    return iz << 16 | iy << 8 | ix


def bank_of(key):
    ix, iy, iz = key_indexes(key)
    return (ix ^ iy ^ iz) & 0x3


def home_slot(key):
    ix, iy, iz = key_indexes(key)
    return ix ^ rotate_left8(iy, 3) ^ rotate_left8(iz, 5)


# Encoder arithmetic

def truncating_mean(total, count):
    """Division rounded toward zero, as the sweep does it."""
    mean = abs(total) // count
    return -mean if total < 0 else mean


def sat8(value):
    """Returns (clamped value, saturated)."""
    clamped = clamp(value, -128, 127)
    return clamped, clamped != value


def point_features(point, mean, shifts):
    """Returns the seven INT8 features of a point and whether any saturated."""
    raw = (point.x, point.y, point.z, point.intensity,
           point.x - mean[0], point.y - mean[1], point.z - mean[2])
    features = []
    saturated = False
    for value, shift in zip(raw, shifts):
        feature, hit = sat8(value >> shift)
        features.append(feature)
        saturated |= hit
    return features, saturated


def channel_output(accumulator, out_shift):
    """ReLU, shift and INT16 saturation. Returns (value, saturated)."""
    shifted = max(accumulator, 0) >> out_shift
    return min(shifted, 32767), shifted > 32767


def linear_layer(features, weights, biases, out_shift):
    outputs = []
    saturated = False
    for channel in range(CHANNELS):
        accumulator = biases[channel]
        for weight, feature in zip(weights[channel], features):
            accumulator += weight * feature
        value, hit = channel_output(accumulator, out_shift)
        outputs.append(value)
        saturated |= hit
    return outputs, saturated


# Tile

@dataclass
class TileResult:
    beats: int
    aborted: bool = False
    abort_point: int = None
    abort_reason: str = ""
    voxels: dict = field(default_factory=dict)
    saturated: bool = False
    clamped_points: int = 0
    bank_voxels: list = field(default_factory=lambda: [0] * BANKS)

    @property
    def voxel_count(self):
        return len(self.voxels)


def run_tile(config, memory, points):
    """Runs one tile (every beat up to and including TLAST) through both passes."""
    result = TileResult(beats=len(points))
    if not points:
        raise ValueError("a tile has at least one point")

    # Pass 1: keys, directory occupancy, sums, clamped points
    keys = []
    sums = {}
    clamped = 0
    for index, point in enumerate(points):
        if index == MAX_POINTS:
            result.aborted = True
            result.abort_point = index
            result.abort_reason = "point limit"
            break
        key = voxel_key(point, config)
        if key not in sums:
            bank = bank_of(key)
            if result.bank_voxels[bank] == SLOTS:
                result.aborted = True
                result.abort_point = index
                result.abort_reason = "bank %d overflow" % bank
                break
            result.bank_voxels[bank] += 1
            sums[key] = [0, 0, 0, 0]
        total = sums[key]
        total[0] += point.x
        total[1] += point.y
        total[2] += point.z
        total[3] += 1
        keys.append(key)
        clamped += point_clamped(point, config)
    if result.aborted:
        return result
    result.clamped_points = clamped

    # Sweep
    means = {key: tuple(truncating_mean(total[a], total[3]) for a in range(3))
             for key, total in sums.items()}

    # Pass 2: encode and scatter-max
    weights, biases = memory.layer(config.weight_set)
    voxels = {key: [0] * CHANNELS for key in sums}
    for point, key in zip(points, keys):
        features, feature_saturated = point_features(point, means[key], config.feat_shift)
        outputs, output_saturated = linear_layer(features, weights, biases, config.out_shift)
        result.saturated |= feature_saturated or output_saturated
        row = voxels[key]
        for channel in range(CHANNELS):
            if outputs[channel] > row[channel]:
                row[channel] = outputs[channel]

    result.voxels = {key: tuple(row) for key, row in voxels.items()}
    return result


# STATUS.CLAMPED, from release 2.1

def status_clamped(bit, load=None, clear=False, reset=False):
    """STATUS.CLAMPED after one core edge. `load` is the value that CLAMPED_POINTS takes
    at the edge (None where it keeps its value) and `clear` a STATUS write with bit 7 set
    acknowledged there. A set wins over a clear at the same edge."""
    if reset:
        return False
    if load:
        return True
    return bit and not clear


def clamped_after_tiles(results, bit=False):
    """STATUS.CLAMPED after a run of tiles with no STATUS write between them, None
    standing for a flush. Aborted tiles and flushes load no count and leave the bit."""
    for result in results:
        load = None if result is None or result.aborted else result.clamped_points
        bit = status_clamped(bit, load)
    return bit


# Drain timing of timed tiles

DRAIN_BASE_EDGES = 99
BANK_GAP_EDGES = 14

# Gaps between banks for the order 0, 1, 2, 3 below eight points, where a bank
# with one voxel shortens the gap after it
SHORT_TILE_GAPS = {1: (), 2: (11,), 3: (11, 14), 4: (11, 14, 14),
                   5: (14, 11, 14), 6: (14, 14, 11), 7: (14, 14, 14)}


def timed_order(keys):
    """The bank order that a timed tile repeats, or None if the keys do not make one."""
    if not 1 <= len(keys) <= 1024 or len(set(keys)) != len(keys):
        return None
    homes = [(bank_of(key), home_slot(key)) for key in keys]
    if len(set(homes)) != len(homes):
        return None
    banks = [bank_of(key) for key in keys]
    if set(banks) <= {0, 1} and all(a != b for a, b in zip(banks, banks[1:])):
        return tuple(banks[:2])
    if len(set(banks[:4])) == len(banks[:4]) and all(b == banks[i % 4] for i, b in enumerate(banks)):
        return tuple(banks[:4])
    return None


def drain_beat_edges(keys, source_gaps=False, channels_per_cycle=8):
    """(bank, edge) of every beat whose edge is fixed, counted from the edge that takes
    TLAST, in the order the beats leave. None for a tile that is not timed."""
    order = timed_order(keys)
    if order is None or (len(order) == 2 and source_gaps):
        return None
    points = len(keys)
    voxels = [0] * BANKS
    for key in keys:
        voxels[bank_of(key)] += 1

    # The drain asks bank 0 first, and an empty bank 0 delays the first beat
    # by a DRAIN_EMPTY round trip, so such a tile is not timed.
    if not voxels[0]:
        return None
    point_period = CHANNELS // channels_per_cycle
    first = point_period * points + 3 * max(voxels) + DRAIN_BASE_EDGES
    banks = [bank for bank in range(BANKS) if voxels[bank]]
    if all(voxels[bank] >= 2 for bank in banks):
        gaps = [BANK_GAP_EDGES] * (len(banks) - 1)
    elif points in SHORT_TILE_GAPS and all(bank_of(key) == i % 4 for i, key in enumerate(keys)):
        gaps = list(SHORT_TILE_GAPS[points])
    else:
        return [(banks[0], first)]

    edges = []
    edge = first
    for index, bank in enumerate(banks):
        if index:
            edge += gaps[index - 1] - 1
        for _ in range(4 * voxels[bank]):
            edges.append((bank, edge))
            edge += 1
    return edges
