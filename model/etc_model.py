# =============================================================================
# etc_model.py: bit-exact reference model of the encoder
# =============================================================================

from dataclasses import dataclass
from functools import lru_cache

# =============================================================================
# ETC1 constants
# =============================================================================

# Modifier pairs (a, b) of tables 0 to 7; index 0 to 3 selects +a, +b, -a, -b
MODIFIER_TABLES = (
    (2,  8),
    (5,  17),
    (9,  29),
    (13, 42),
    (18, 60),
    (24, 80),
    (33, 106),
    (47, 183),
)

INDIVIDUAL   = 0
DIFFERENTIAL = 1

INDIVIDUAL_BITS   = 4
DIFFERENTIAL_BITS = 5

DELTA_MIN = -4
DELTA_MAX = 3

# Comparison order of (flip, mode); earlier entries win ties
CHOICE_ORDER = (
    (0, INDIVIDUAL),
    (0, DIFFERENTIAL),
    (1, INDIVIDUAL),
    (1, DIFFERENTIAL),
)

# =============================================================================
# Stream constants
# =============================================================================

BIN_PIXELS     = 32
BIN_BLOCKS     = BIN_PIXELS // 4
BEATS_PER_ROW  = BIN_PIXELS // 4
BIN_BEATS      = BIN_PIXELS * BEATS_PER_ROW
ADDRESS_BITS   = 24
ADDRESS_MASK   = (1 << ADDRESS_BITS) - 1

# =============================================================================
# Base colors
# =============================================================================


def quantize(total, bits):
    """Nearest level, ties up, of an 8-pixel channel sum (0 to 2040)."""
    levels = (1 << bits) - 1
    return (total * levels + 1020) // 2040


def expand(level, bits):
    """Bit replication of a 4-bit or 5-bit level to 8 bits."""
    return (level << (8 - bits)) | (level >> (2 * bits - 8))


def delta_in_range(level0, level1):
    """Differential pair check over the three channels."""
    return all(DELTA_MIN <= q1 - q0 <= DELTA_MAX for q0, q1 in zip(level0, level1))


def subblock_of(flip, p):
    x = p % 4
    y = p // 4
    if flip:
        return y // 2
    return x // 2


def subblock_pixels(flip, subblock):
    return tuple(p for p in range(16) if subblock_of(flip, p) == subblock)


def channel_sums(pixels, members):
    return tuple(sum(pixels[p][ch] for p in members) for ch in range(3))


# =============================================================================
# Error search
# =============================================================================


def clamp(value):
    return min(max(value, 0), 255)


def modifier(table, index):
    small, large = MODIFIER_TABLES[table]
    return (small, large, -small, -large)[index]


def shades(color, table):
    """The four clamped colors that a table offers around a base color."""
    return [tuple(clamp(c + modifier(table, i)) for c in color) for i in range(4)]


def square_error(shade, pixel):
    return sum((s - v) * (s - v) for s, v in zip(shade, pixel))


def best_index(table_shades, pixel):
    """Minimum error over the four indices, ties to the lower index."""
    best_error = None
    best = 0
    for i, shade in enumerate(table_shades):
        error = square_error(shade, pixel)
        if best_error is None or error < best_error:
            best_error = error
            best = i
    return best_error, best


@dataclass(frozen=True)
class Candidate:
    flip:         int
    mode:         int
    subblock:     int
    level:        tuple
    color:        tuple
    table_errors: tuple
    table:        int
    error:        int
    indices:      dict


def search_candidate(pixels, flip, mode, subblock, level, bits):
    """Every table over the subblock's 8 pixels; best table on strictly smaller sum."""
    color = tuple(expand(q, bits) for q in level)
    members = subblock_pixels(flip, subblock)
    table_errors = []
    table_indices = []

    for table in range(len(MODIFIER_TABLES)):
        table_shades = shades(color, table)
        total = 0
        indices = {}
        for p in members:
            error, index = best_index(table_shades, pixels[p])
            total += error
            indices[p] = index
        table_errors.append(total)
        table_indices.append(indices)

    best = 0
    for table in range(1, len(MODIFIER_TABLES)):
        if table_errors[table] < table_errors[best]:
            best = table

    return Candidate(flip, mode, subblock, level, color, tuple(table_errors),
                     best, table_errors[best], table_indices[best])


# =============================================================================
# Bit layout of the 64-bit word
# =============================================================================

# Channel fields: (shift of subblock 0's 4-bit level, shift of its 5-bit level)
# Subblock 1's 4-bit level and the 3-bit delta both sit at the 4-bit shift - 4
CHANNEL_SHIFTS = (
    (60, 59),
    (52, 51),
    (44, 43),
)

TABLE0_SHIFT       = 37
TABLE1_SHIFT       = 34
DIFFERENTIAL_SHIFT = 33
FLIP_SHIFT         = 32
INDEX_MSB_SHIFT    = 16


def pack_word(flip, mode, level0, level1, table0, table1, indices):
    word = 0

    # Colors
    for ch, (shift4, shift5) in enumerate(CHANNEL_SHIFTS):
        if mode == INDIVIDUAL:
            word |= level0[ch] << shift4
            word |= level1[ch] << (shift4 - 4)
        else:
            word |= level0[ch] << shift5
            word |= ((level1[ch] - level0[ch]) & 7) << (shift4 - 4)

    # Control
    word |= table0 << TABLE0_SHIFT
    word |= table1 << TABLE1_SHIFT
    word |= mode << DIFFERENTIAL_SHIFT
    word |= flip << FLIP_SHIFT

    # Pixel indices, column-major: pixel (x, y) at j = 4x + y
    for p, index in indices.items():
        j = 4 * (p % 4) + p // 4
        word |= (index >> 1) << (INDEX_MSB_SHIFT + j)
        word |= (index & 1) << j

    return word


# =============================================================================
# Block encoder
# =============================================================================


@dataclass(frozen=True)
class Encoding:
    word:        int
    error:       int
    flip:        int
    mode:        int
    delta_valid: tuple
    totals:      dict
    candidates:  tuple


@lru_cache(maxsize=65536)
def _analyse(pixels):
    candidates = [None] * 8
    delta_valid = []

    for flip in (0, 1):
        sums = [channel_sums(pixels, subblock_pixels(flip, sb)) for sb in (0, 1)]
        level4 = [tuple(quantize(s, INDIVIDUAL_BITS) for s in sums[sb]) for sb in (0, 1)]
        level5 = [tuple(quantize(s, DIFFERENTIAL_BITS) for s in sums[sb]) for sb in (0, 1)]
        valid = delta_in_range(level5[0], level5[1])
        delta_valid.append(valid)

        for sb in (0, 1):
            c = 4 * flip + 2 * INDIVIDUAL + sb
            candidates[c] = search_candidate(pixels, flip, INDIVIDUAL, sb,
                                             level4[sb], INDIVIDUAL_BITS)
            # Skipped slots: an out-of-range pair is never searched
            if valid:
                c = 4 * flip + 2 * DIFFERENTIAL + sb
                candidates[c] = search_candidate(pixels, flip, DIFFERENTIAL, sb,
                                                 level5[sb], DIFFERENTIAL_BITS)

    totals = {}
    best = None
    for flip, mode in CHOICE_ORDER:
        first = candidates[4 * flip + 2 * mode]
        second = candidates[4 * flip + 2 * mode + 1]
        if first is None:
            totals[(flip, mode)] = None
            continue
        total = first.error + second.error
        totals[(flip, mode)] = total
        if best is None or total < totals[best]:
            best = (flip, mode)

    flip, mode = best
    first = candidates[4 * flip + 2 * mode]
    second = candidates[4 * flip + 2 * mode + 1]
    indices = dict(first.indices)
    indices.update(second.indices)
    word = pack_word(flip, mode, first.level, second.level,
                     first.table, second.table, indices)

    return Encoding(word, totals[best], flip, mode, tuple(delta_valid),
                    totals, tuple(candidates))


def analyse_block(pixels):
    """Full encoding record of 16 (R, G, B) pixels in p = 4y + x order."""
    return _analyse(tuple(tuple(pixel) for pixel in pixels))


def encode_block(pixels):
    """The 64-bit ETC1 word and its total squared error."""
    encoding = analyse_block(pixels)
    return encoding.word, encoding.error


# =============================================================================
# Stream level
# =============================================================================


def beat_pixels(tdata):
    """Four (R, G, B) pixels of a beat; alpha is dropped."""
    pixels = []
    for i in range(4):
        value = tdata >> (32 * i)
        pixels.append((value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF))
    return pixels


def bin_blocks(tdatas):
    """The 64 blocks of a bin's 256 beats, in raster order (by, then bx)."""
    image = [[None] * BIN_PIXELS for _ in range(BIN_PIXELS)]
    for b, tdata in enumerate(tdatas):
        y = b // BEATS_PER_ROW
        k = b % BEATS_PER_ROW
        for i, pixel in enumerate(beat_pixels(tdata)):
            image[y][4 * k + i] = pixel

    blocks = []
    for by in range(BIN_BLOCKS):
        for bx in range(BIN_BLOCKS):
            blocks.append([image[4 * by + p // 4][4 * bx + p % 4] for p in range(16)])
    return blocks


def block_address(base, pitch, bx, by):
    return (base + by * pitch + bx) & ADDRESS_MASK


def run_stream(beats, pitch):
    """Output blocks [(addr, word)] and the bins dropped for framing.

    beats is a list of (tdata, tlast, tuser). A bin that is still open when
    the list ends is neither output nor counted.
    """
    blocks = []
    dropped = 0
    tdatas = []
    base = 0
    discarding = False

    for tdata, tlast, tuser in beats:
        if discarding:
            if tlast:
                discarding = False
            continue

        if not tdatas:
            base = tuser & ADDRESS_MASK
        tdatas.append(tdata)
        beat = len(tdatas) - 1

        if tlast and beat == BIN_BEATS - 1:
            for n, pixels in enumerate(bin_blocks(tdatas)):
                word, _ = encode_block(pixels)
                address = block_address(base, pitch, n % BIN_BLOCKS, n // BIN_BLOCKS)
                blocks.append((address, word))
            tdatas = []
        elif tlast:
            dropped += 1
            tdatas = []
        elif beat == BIN_BEATS - 1:
            dropped += 1
            tdatas = []
            discarding = True

    return blocks, dropped
