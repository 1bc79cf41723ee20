# ============================================================================
# mc_model.py : bit-exact reference model of Sumbing-MC
# ============================================================================

import dataclasses

from model.av1_tables import (
    MASK_MASTER_SIZE,
    QUANT_DIST_LOOKUP,
    SUBPEL_FILTERS,
    WEDGE_BITS,
    WEDGE_CODEBOOK,
    WEDGE_HORIZONTAL,
    WEDGE_MASTER_OBLIQUE_EVEN,
    WEDGE_MASTER_OBLIQUE_ODD,
    WEDGE_MASTER_VERTICAL,
    WEDGE_OBLIQUE27,
    WEDGE_OBLIQUE63,
    WEDGE_OBLIQUE117,
    WEDGE_OBLIQUE153,
    WEDGE_VERTICAL,
)

# ----------------------------------------------------------------------------
# Arithmetic constants
# ----------------------------------------------------------------------------

BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
FILTER_BITS = 7
INTER_ROUND0 = 3
INTER_ROUND1_SINGLE = 11
INTER_ROUND1_COMPOUND = 7
POST_ROUND_SINGLE = 2 * FILTER_BITS - INTER_ROUND0 - INTER_ROUND1_SINGLE
POST_ROUND_COMPOUND = 2 * FILTER_BITS - INTER_ROUND0 - INTER_ROUND1_COMPOUND

# Compound intermediates are kept as (value - STORE_BIAS) in 16-bit two's
# complement. The bias centres the range derived by value_ranges().
STORE_BIAS = 8192
STORE_BITS = 16

# ----------------------------------------------------------------------------
# Codes and memory layout
# ----------------------------------------------------------------------------

PLANE_Y = 0
PLANE_CB = 1
PLANE_CR = 2

COMP_AVERAGE = 0
COMP_DISTANCE = 1
COMP_WEDGE = 2
COMP_DIFFWTD = 3

TILE_WIDTH = 24
TILE_HEIGHT = 8
TILE_BYTES = 256
BEAT_BYTES = 32
WORD_SAMPLES = 6
SETS = 16
WAYS = 4

ERROR_REGION = 0x1F_0000
MEMORY_SIZE = 0x20_0000

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID = 0x0000
REG_CONFIG = 0x0004
REG_CONTROL = 0x0008
REG_STATUS = 0x000C
REG_LUMA_SIZE = 0x0010
REG_PITCH = 0x0014
REG_BLOCKS = 0x0018
REG_HITS = 0x001C
REG_MISSES = 0x0020
REG_SLOT_BASE = 0x0100
REG_SLOT_STRIDE = 0x20
SLOTS = 8

ID_VALUE = 0x4D43_0100

STATUS_AXI_ERROR = 0x1
STATUS_IDLE = 0x2
STATUS_FILL_FIRST = 0x4

# Revisions. Only the metal-only revision has STATUS bit 2.
REVISION_BASE = 0
REVISION_ECO = 1
REVISION_METAL = 2

# readable bits of each read-write register
RW_MASKS = {
    REG_LUMA_SIZE: 0x1FFF_1FFF,
    REG_PITCH: 0x03FF_03FF,
}
SLOT_MASKS = (0xFFFF_FF00, 0x0000_00FF) * 3


def slot_register(slot, plane, high):
    return REG_SLOT_BASE + REG_SLOT_STRIDE * slot + 8 * plane + 4 * high


# ----------------------------------------------------------------------------
# Common functions
# ----------------------------------------------------------------------------

def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def ceil_div(a, b):
    return -(-a // b)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

DESCRIPTOR_FIELDS = (
    # name, low bit, width
    ("x",           0,   13),
    ("y",           13,  13),
    ("w_code",      26,  3),
    ("h_code",      29,  3),
    ("plane",       32,  2),
    ("compound",    34,  1),
    ("comp_type",   35,  2),
    ("ref_slot0",   37,  3),
    ("ref_slot1",   40,  3),
    ("filter_x",    43,  2),
    ("filter_y",    45,  2),
    ("mask_invert", 47,  1),
    ("wedge_index", 48,  4),
    ("dist_index",  52,  2),
    ("dist_order",  54,  1),
    ("mv0_row",     64,  16),
    ("mv0_col",     80,  16),
    ("mv1_row",     96,  16),
    ("mv1_col",     112, 16),
)
SIGNED_FIELDS = ("mv0_row", "mv0_col", "mv1_row", "mv1_col")


@dataclasses.dataclass
class Descriptor:
    x: int = 0
    y: int = 0
    w_code: int = 0
    h_code: int = 0
    plane: int = PLANE_Y
    compound: int = 0
    comp_type: int = COMP_AVERAGE
    ref_slot0: int = 0
    ref_slot1: int = 0
    filter_x: int = 0
    filter_y: int = 0
    mask_invert: int = 0
    wedge_index: int = 0
    dist_index: int = 0
    dist_order: int = 0
    mv0_row: int = 0
    mv0_col: int = 0
    mv1_row: int = 0
    mv1_col: int = 0

    @property
    def width(self):
        return 4 << self.w_code

    @property
    def height(self):
        return 4 << self.h_code

    @property
    def masked(self):
        return bool(self.compound) and self.comp_type in (COMP_WEDGE, COMP_DIFFWTD)

    def encode(self):
        word = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            if name in SIGNED_FIELDS:
                if not -(1 << 15) <= value < (1 << 15):
                    raise ValueError(f"{name} {value} out of range")
                value &= 0xFFFF
            elif not 0 <= value < (1 << width):
                raise ValueError(f"{name} {value} out of range")
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        fields = {}
        for name, low, width in DESCRIPTOR_FIELDS:
            value = (word >> low) & ((1 << width) - 1)
            if name in SIGNED_FIELDS:
                value = to_signed16(value)
            fields[name] = value
        return cls(**fields)


def size_code(size):
    return {4: 0, 8: 1, 16: 2, 32: 3, 64: 4}[size]


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

class Memory:
    def __init__(self):
        self.beats = {}
        self.plane_cache = {}

    def write_beat(self, address, value):
        if address % BEAT_BYTES or not 0 <= address < MEMORY_SIZE:
            raise ValueError(f"beat address {address:#x}")
        self.beats[address // BEAT_BYTES] = value
        self.plane_cache.clear()

    def read_beat(self, address):
        return self.beats.get(address // BEAT_BYTES, 0)

    def write_plane(self, base, pitch, samples, filler):
        """Store a plane as tiles; filler(x, y) gives samples beyond the plane."""
        height = len(samples)
        width = len(samples[0])
        if pitch * TILE_WIDTH < width:
            raise ValueError("pitch too small for plane")
        for ty in range(ceil_div(height, TILE_HEIGHT)):
            for tx in range(ceil_div(width, TILE_WIDTH)):
                tile = base + (ty * pitch + tx) * TILE_BYTES
                for row in range(TILE_HEIGHT):
                    y = ty * TILE_HEIGHT + row
                    beat = 0
                    for column in range(TILE_WIDTH):
                        x = tx * TILE_WIDTH + column
                        if x < width and y < height:
                            value = samples[y][x]
                        else:
                            value = filler(x, y)
                        if not 0 <= value <= SAMPLE_MAX:
                            raise ValueError("sample out of range")
                        word, lane = divmod(column, WORD_SAMPLES)
                        beat |= value << (64 * word + 10 * lane)
                    self.write_beat(tile + row * BEAT_BYTES, beat)

    def read_plane(self, base, pitch, width, height):
        key = (base, pitch, width, height)
        if key not in self.plane_cache:
            plane = []
            for y in range(height):
                ty, row = divmod(y, TILE_HEIGHT)
                line = []
                for x in range(width):
                    tx, column = divmod(x, TILE_WIDTH)
                    address = base + (ty * pitch + tx) * TILE_BYTES + row * BEAT_BYTES
                    word, lane = divmod(column, WORD_SAMPLES)
                    beat = self.read_beat(address)
                    line.append((beat >> (64 * word + 10 * lane)) & SAMPLE_MAX)
                plane.append(line)
            self.plane_cache[key] = plane
        return self.plane_cache[key]

    def hex_lines(self):
        lines = []
        previous = None
        for index in sorted(self.beats):
            if previous is None or index != previous + 1:
                lines.append(f"@{index:x}")
            lines.append(f"{self.beats[index]:064x}")
            previous = index
        return lines


# ----------------------------------------------------------------------------
# Wedge masks
# ----------------------------------------------------------------------------

def _build_master_masks():
    size = MASK_MASTER_SIZE
    masks = [[[0] * size for _ in range(size)] for _ in range(6)]
    for j in range(size):
        shift = size // 4
        for i in range(0, size, 2):
            even = clip3(0, size - 1, j - shift)
            shift -= 1
            odd = clip3(0, size - 1, j - shift)
            masks[WEDGE_OBLIQUE63][i][j] = WEDGE_MASTER_OBLIQUE_EVEN[even]
            masks[WEDGE_OBLIQUE63][i + 1][j] = WEDGE_MASTER_OBLIQUE_ODD[odd]
            masks[WEDGE_VERTICAL][i][j] = WEDGE_MASTER_VERTICAL[j]
            masks[WEDGE_VERTICAL][i + 1][j] = WEDGE_MASTER_VERTICAL[j]
    for i in range(size):
        for j in range(size):
            value = masks[WEDGE_OBLIQUE63][i][j]
            masks[WEDGE_OBLIQUE27][j][i] = value
            masks[WEDGE_OBLIQUE117][i][size - 1 - j] = 64 - value
            masks[WEDGE_OBLIQUE153][size - 1 - j][i] = 64 - value
            masks[WEDGE_HORIZONTAL][j][i] = masks[WEDGE_VERTICAL][i][j]
    return masks


_MASTER_MASKS = None


def wedge_shape(width, height):
    if height > width:
        return 0
    if height < width:
        return 1
    return 2


def wedge_mask(width, height, index, sign):
    global _MASTER_MASKS
    if WEDGE_BITS.get((width, height), 0) == 0:
        raise ValueError(f"no wedge for {width}x{height}")
    if _MASTER_MASKS is None:
        _MASTER_MASKS = _build_master_masks()
    direction, xcode, ycode = WEDGE_CODEBOOK[wedge_shape(width, height)][index]
    master = _MASTER_MASKS[direction]
    xoff = MASK_MASTER_SIZE // 2 - ((xcode * width) >> 3)
    yoff = MASK_MASTER_SIZE // 2 - ((ycode * height) >> 3)

    # sign of the stored slice
    total = sum(master[yoff][xoff + i] for i in range(width))
    total += sum(master[yoff + i][xoff] for i in range(1, height))
    count = width + height - 1
    average = (total + (count - 1) // 2) // count
    flip_sign = 1 if average < 32 else 0

    invert = sign != flip_sign
    return [[64 - master[yoff + i][xoff + j] if invert else master[yoff + i][xoff + j]
             for j in range(width)] for i in range(height)]


def difference_mask(preds0, preds1, mask_type):
    shift = (BIT_DEPTH - 8) + POST_ROUND_COMPOUND
    mask = []
    for row0, row1 in zip(preds0, preds1):
        line = []
        for a, b in zip(row0, row1):
            m = clip3(0, 64, 38 + round2(abs(a - b), shift) // 16)
            line.append(64 - m if mask_type else m)
        mask.append(line)
    return mask


def subsample_mask(luma_mask, width, height):
    return [[round2(luma_mask[2 * i][2 * j] + luma_mask[2 * i][2 * j + 1]
                    + luma_mask[2 * i + 1][2 * j] + luma_mask[2 * i + 1][2 * j + 1], 2)
             for j in range(width)] for i in range(height)]


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def filter_index(code, size):
    if code not in (0, 1, 2):
        raise ValueError(f"filter code {code}")
    if size <= 4:
        return 5 if code == 1 else 4
    return code


def position16(origin, mv, subsampled):
    return (origin << 4) + ((2 * mv) >> subsampled)


def interpolate(plane, last_x, last_y, pos_x, pos_y, width, height,
                filter_x, filter_y, round1, ranges=None):
    """One reference of a block, before InterPostRound (section 7.11.3.4)."""
    taps_x = SUBPEL_FILTERS[filter_index(filter_x, width)][pos_x & 15]
    taps_y = SUBPEL_FILTERS[filter_index(filter_y, height)][pos_y & 15]
    x0 = pos_x >> 4
    y0 = pos_y >> 4

    # horizontal pass
    columns = [clip3(0, last_x, x0 + i - 3) for i in range(width + 7)]
    intermediate = []
    for r in range(height + 7):
        source = plane[clip3(0, last_y, y0 + r - 3)]
        samples = [source[x] for x in columns]
        intermediate.append([
            round2(sum(taps_x[t] * samples[c + t] for t in range(8)), INTER_ROUND0)
            for c in range(width)])

    # vertical pass
    preds = []
    for r in range(height):
        rows = intermediate[r:r + 8]
        preds.append([
            round2(sum(taps_y[t] * rows[t][c] for t in range(8)), round1)
            for c in range(width)])

    if ranges is not None:
        flat = [v for row in intermediate for v in row]
        ranges.note("horizontal", min(flat), max(flat))
        flat = [v for row in preds for v in row]
        ranges.note("vertical", min(flat), max(flat))
    return preds


class RangeLog:
    def __init__(self):
        self.low = {}
        self.high = {}

    def note(self, name, low, high):
        self.low[name] = min(low, self.low.get(name, low))
        self.high[name] = max(high, self.high.get(name, high))


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class McModel:
    def __init__(self, memory, lanes=4, revision=REVISION_BASE):
        self.memory = memory
        self.lanes = lanes
        self.revision = revision
        self.ranges = RangeLog()
        self.reset_core()

    # register file
    def reset_core(self):
        self.registers = {}
        self.blocks = 0
        self.axi_error = 0
        self.fill_first = 0
        self.luma_mask = None

    def write_register(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFF_FFFF
        if address == REG_STATUS:
            if data & STATUS_AXI_ERROR:
                self.axi_error = 0
            if self.revision == REVISION_METAL:
                self.fill_first = int(bool(data & STATUS_FILL_FIRST))
        elif address in RW_MASKS:
            self.registers[address] = data & RW_MASKS[address]
        elif REG_SLOT_BASE <= address < REG_SLOT_BASE + SLOTS * REG_SLOT_STRIDE:
            offset = (address - REG_SLOT_BASE) % REG_SLOT_STRIDE
            if offset < 24:
                self.registers[address] = data & SLOT_MASKS[offset // 4]

    def arbitrate(self, fill_valid, read_valid, shared, fill_count, losses):
        return bank_grant(self.revision, fill_valid, read_valid, shared, fill_count, losses,
                          self.fill_first)

    def read_register(self, address):
        """Expected read data at idle, or None where it is not predicted."""
        address &= 0xFFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.lanes
        if address == REG_STATUS:
            return self.axi_error | STATUS_IDLE | (STATUS_FILL_FIRST if self.fill_first else 0)
        if address == REG_BLOCKS:
            return self.blocks & 0xFFFF_FFFF
        if address in (REG_HITS, REG_MISSES, REG_CONTROL):
            return None
        return self.registers.get(address, 0)

    def plane_geometry(self, plane):
        size = self.registers.get(REG_LUMA_SIZE, 0)
        pitch = self.registers.get(REG_PITCH, 0)
        width = size & 0x1FFF
        height = (size >> 16) & 0x1FFF
        if plane == PLANE_Y:
            return width, height, pitch & 0x3FF
        return (width + 1) >> 1, (height + 1) >> 1, (pitch >> 16) & 0x3FF

    def slot_base(self, slot, plane):
        low = self.registers.get(slot_register(slot, plane, 0), 0)
        high = self.registers.get(slot_register(slot, plane, 1), 0)
        return (high << 32) | low

    def reference_plane(self, slot, plane):
        width, height, pitch = self.plane_geometry(plane)
        if width == 0 or height == 0:
            raise ValueError("plane size not programmed")
        base = self.slot_base(slot, plane)
        end = base + ceil_div(height, TILE_HEIGHT) * pitch * TILE_BYTES
        if end > MEMORY_SIZE:
            raise ValueError(f"slot {slot} plane {plane} outside the memory image")
        if base < ERROR_REGION < end:
            raise ValueError(f"slot {slot} plane {plane} straddles the error region")
        if base >= ERROR_REGION:
            self.axi_error = 1
        return self.memory.read_plane(base, pitch, width, height), width - 1, height - 1

    def predict_reference(self, desc, slot, mv_row, mv_col, round1):
        plane, last_x, last_y = self.reference_plane(slot, desc.plane)
        subsampled = 0 if desc.plane == PLANE_Y else 1
        pos_x = position16(desc.x, mv_col, subsampled)
        pos_y = position16(desc.y, mv_row, subsampled)
        return interpolate(plane, last_x, last_y, pos_x, pos_y, desc.width, desc.height,
                           desc.filter_x, desc.filter_y, round1, self.ranges)

    def block_mask(self, desc, preds0, preds1):
        width, height = desc.width, desc.height
        if desc.plane == PLANE_Y:
            if desc.comp_type == COMP_WEDGE:
                mask = wedge_mask(width, height, desc.wedge_index, desc.mask_invert)
            else:
                mask = difference_mask(preds0, preds1, desc.mask_invert)
            self.luma_mask = mask
            return mask
        stored = self.luma_mask
        if stored is None or len(stored) != 2 * height or len(stored[0]) != 2 * width:
            raise ValueError("chroma mask without a matching luma block")
        return subsample_mask(stored, width, height)

    def predict(self, desc):
        """Samples of one block, as rows of the block."""
        if desc.width > 64 or desc.height > 64:
            raise ValueError("block larger than 64")
        if not desc.compound:
            preds = self.predict_reference(desc, desc.ref_slot0, desc.mv0_row, desc.mv0_col,
                                           INTER_ROUND1_SINGLE)
            output = [[clip3(0, SAMPLE_MAX, round2(v, POST_ROUND_SINGLE)) for v in row]
                      for row in preds]
        else:
            preds0 = self.predict_reference(desc, desc.ref_slot0, desc.mv0_row, desc.mv0_col,
                                            INTER_ROUND1_COMPOUND)
            preds1 = self.predict_reference(desc, desc.ref_slot1, desc.mv1_row, desc.mv1_col,
                                            INTER_ROUND1_COMPOUND)
            for preds in (preds0, preds1):
                for row in preds:
                    for value in row:
                        stored = value - STORE_BIAS
                        if not -(1 << (STORE_BITS - 1)) <= stored < (1 << (STORE_BITS - 1)):
                            raise AssertionError("compound intermediate exceeds stored form")
            output = self.blend(desc, preds0, preds1)
        self.blocks += 1
        return output

    def blend(self, desc, preds0, preds1):
        shift = POST_ROUND_COMPOUND
        if desc.comp_type == COMP_AVERAGE:
            return [[clip3(0, SAMPLE_MAX, round2(a + b, 1 + shift))
                     for a, b in zip(row0, row1)] for row0, row1 in zip(preds0, preds1)]
        if desc.comp_type == COMP_DISTANCE:
            weight0, weight1 = distance_weights(desc.dist_index, desc.dist_order)
            return [[clip3(0, SAMPLE_MAX, round2(weight0 * a + weight1 * b, 4 + shift))
                     for a, b in zip(row0, row1)] for row0, row1 in zip(preds0, preds1)]
        mask = self.block_mask(desc, preds0, preds1)
        return [[clip3(0, SAMPLE_MAX, round2(m * a + (64 - m) * b, 6 + shift))
                 for m, a, b in zip(row_m, row0, row1)]
                for row_m, row0, row1 in zip(mask, preds0, preds1)]


def distance_weights(dist_index, dist_order):
    larger, smaller = QUANT_DIST_LOOKUP[dist_index]
    return (larger, smaller) if dist_order else (smaller, larger)


# ----------------------------------------------------------------------------
# Output order and beats
# ----------------------------------------------------------------------------

def output_order(samples, lanes):
    height = len(samples)
    width = len(samples[0])
    sequence = []
    for left in range(0, width, lanes):
        right = min(width, left + lanes)
        for r in range(height):
            sequence.extend(samples[r][left:right])
    return sequence


def pack_beats(samples, lanes):
    """(pred_data, pred_last) of each beat of one block."""
    sequence = output_order(samples, lanes)
    beats = []
    for start in range(0, len(sequence), 4):
        data = 0
        for k, value in enumerate(sequence[start:start + 4]):
            data |= value << (10 * k)
        beats.append((data, int(start + 4 >= len(sequence))))
    return beats


# ----------------------------------------------------------------------------
# Cycle estimate
# ----------------------------------------------------------------------------

def reference_cycles(width, height, lanes):
    return ceil_div(width, lanes) * (height + 7)


def block_cycles(desc, lanes):
    return (2 if desc.compound else 1) * reference_cycles(desc.width, desc.height, lanes)


class TileCacheEstimate:
    """Least recently used tags of the tile cache, to count misses.

    The counts are exact while no set has taken more than WAYS allocations
    since the cache was last emptied. Every way not allocated since then is
    invalid and older than every way that was, so each miss takes a fresh way
    and no line is evicted, whatever the pins and the victim bypass do.

    An eviction keeps the counts exact while settled is set. The caller sets
    it only for a block that starts on an idle core and whose window stays
    in one tile, so no way is pinned at its first lookup, no victim bypass
    applies, and the miss takes the least recently used way of its set.
    """

    def __init__(self):
        self.lookups = 0
        self.missed = 0
        self.counts_exact = True
        self.settled = False
        self.settled_tags = set()
        self.reset()

    def reset(self):
        self.sets = [[] for _ in range(SETS)]
        self.allocations = [0] * SETS
        self.exact = True

    def spoil(self):
        """The tag state, and so every count from here on, is no longer known."""
        self.exact = False
        self.counts_exact = False

    def invalidate_slot(self, slot):
        for ways in self.sets:
            ways[:] = [tag for tag in ways if tag[0] != slot]

    def lookup(self, tag):
        tx, ty = tag[2], tag[3]
        index = ((ty & 3) << 2) | (tx & 3)
        ways = self.sets[index]
        self.lookups += 1
        if self.settled:
            self.settled_tags.add(tag)
        if tag in ways:
            ways.remove(tag)
            ways.append(tag)
            return True
        self.missed += 1
        self.allocations[index] += 1
        if self.allocations[index] > WAYS and not self.settled:
            self.spoil()
        if len(ways) == WAYS:
            ways.pop(0)
        ways.append(tag)
        return False

    def reference_misses(self, slot, plane, width, height, plane_width, plane_height,
                         pos_x, pos_y, lanes):
        misses = 0
        x0 = (pos_x >> 4) - 3
        y0 = (pos_y >> 4) - 3
        for left in range(0, width, lanes):
            first = clip3(-(lanes + 6), plane_width - 1, x0 + left)
            low = clip3(0, plane_width - 1, first)
            high = clip3(0, plane_width - 1, first + lanes + 6)
            columns = sorted({low // TILE_WIDTH, high // TILE_WIDTH})
            for r in range(height + 7):
                ty = clip3(0, plane_height - 1, y0 + r) // TILE_HEIGHT
                for tx in columns:
                    if not self.lookup((slot, plane, tx, ty)):
                        misses += 1
        return misses


# ----------------------------------------------------------------------------
# Bank arbitration
# ----------------------------------------------------------------------------

LOSS_LIMIT = 3
FORCE_LEVEL = 3


@dataclasses.dataclass(frozen=True)
class Grant:
    fill: bool
    read: bool
    losses: int


def bank_grant(revision, fill_valid, read_valid, shared, fill_count, losses, fill_first=0):
    """Grants of one cycle and the refusal count after its edge.

    shared is true when a bank of the head beat is among the banks that the
    head row reads. The base revision has no refusal count and returns 0.
    """
    if revision == REVISION_BASE:
        conflict = fill_valid and shared
        return Grant(fill_valid, read_valid and not conflict, 0)

    conflict = fill_valid and read_valid and shared
    force = fill_count >= FORCE_LEVEL or losses == LOSS_LIMIT
    if revision == REVISION_METAL and fill_first:
        force = True
    fill = fill_valid and (not conflict or force)
    read = read_valid and not (conflict and force)
    if fill:
        losses = 0
    elif fill_valid and losses < LOSS_LIMIT:
        losses += 1
    return Grant(fill, read, losses)


def rready_next(fill_count, capture_valid, rready):
    """axi_rready of the next cycle, as every revision registers it."""
    return fill_count + int(capture_valid) + int(rready) <= 3


# ----------------------------------------------------------------------------
# Value ranges
# ----------------------------------------------------------------------------

DESCRIPTOR_FILTERS = (0, 1, 2, 4, 5)


def horizontal_range(taps):
    low = sum(t for t in taps if t < 0) * SAMPLE_MAX
    high = sum(t for t in taps if t > 0) * SAMPLE_MAX
    return round2(low, INTER_ROUND0), round2(high, INTER_ROUND0)


def vertical_range(taps, low, high, round1):
    top = sum(t * (high if t > 0 else low) for t in taps)
    bottom = sum(t * (low if t > 0 else high) for t in taps)
    return round2(bottom, round1), round2(top, round1)


def value_ranges():
    """Exact ranges over every filter and phase for 10-bit reference samples."""
    result = {}
    horizontal = {}
    for fx in DESCRIPTOR_FILTERS:
        for px in range(16):
            horizontal[(fx, px)] = horizontal_range(SUBPEL_FILTERS[fx][px])
    result["horizontal"] = (min(v[0] for v in horizontal.values()),
                            max(v[1] for v in horizontal.values()))
    for name, round1 in (("compound", INTER_ROUND1_COMPOUND), ("single", INTER_ROUND1_SINGLE)):
        low = high = 0
        for (fx, px), (hlow, hhigh) in horizontal.items():
            for fy in DESCRIPTOR_FILTERS:
                for py in range(16):
                    vlow, vhigh = vertical_range(SUBPEL_FILTERS[fy][py], hlow, hhigh, round1)
                    if vlow < low:
                        low, low_case = vlow, (fx, px, fy, py)
                    if vhigh > high:
                        high, high_case = vhigh, (fx, px, fy, py)
        result[name] = (low, high)
        result[name + "_cases"] = (low_case, high_case)
    return result


def print_ranges():
    ranges = value_ranges()
    names = {0: "regular", 1: "smooth", 2: "sharp", 4: "regular 4-tap", 5: "smooth 4-tap"}

    def case(text):
        fx, px, fy, py = text
        return f"x {names[fx]} phase {px}, y {names[fy]} phase {py}"

    low, high = ranges["horizontal"]
    print(f"horizontal intermediate       {low:7d} .. {high:7d}")
    low, high = ranges["compound"]
    print(f"compound vertical output      {low:7d} .. {high:7d}")
    print(f"  minimum at {case(ranges['compound_cases'][0])}")
    print(f"  maximum at {case(ranges['compound_cases'][1])}")
    low, high = ranges["single"]
    print(f"single vertical output        {low:7d} .. {high:7d}  (before clip)")
    low, high = ranges["compound"]
    stored_low, stored_high = low - STORE_BIAS, high - STORE_BIAS
    print(f"stored form value - {STORE_BIAS}       {stored_low:7d} .. {stored_high:7d}"
          f"  (16-bit two's complement {-(1 << 15)} .. {(1 << 15) - 1})")
    print(f"margins                       {stored_low + (1 << 15):7d} below, "
          f"{(1 << 15) - 1 - stored_high:d} above")


if __name__ == "__main__":
    print_ranges()
