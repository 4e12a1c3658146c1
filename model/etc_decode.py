# =============================================================================
# etc_decode.py: ETC1 block decoder from the format alone
# =============================================================================

# Written from the ETC1 definition in the Khronos Data Format Specification
# and shares no code with the encoder, so that each checks the other.

# Intensity modifier tables, by codeword, as the format lists them
INTENSITY_TABLES = (
    (-8,   -2,  2,  8),
    (-17,  -5,  5,  17),
    (-29,  -9,  9,  29),
    (-42,  -13, 13, 42),
    (-60,  -18, 18, 60),
    (-80,  -24, 24, 80),
    (-106, -33, 33, 106),
    (-183, -47, 47, 183),
)

# Pixel index value (msb, lsb) to column of the table above
INDEX_COLUMN = {
    (0, 0): 2,
    (0, 1): 3,
    (1, 0): 1,
    (1, 1): 0,
}


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed3(value):
    if value >= 4:
        return value - 8
    return value


def extend4(value):
    return value * 17


def extend5(value):
    return (value << 3) + (value >> 2)


def fields(word):
    """The fields of an ETC1 word, base colors extended to 8 bits."""
    differential = bits(word, 33, 33)
    flip = bits(word, 32, 32)
    colors = [[0, 0, 0], [0, 0, 0]]
    low_bits = (63, 55, 47)

    for ch, high in enumerate(low_bits):
        if differential:
            first = bits(word, high, high - 4)
            second = first + signed3(bits(word, high - 5, high - 7))
            if not 0 <= second <= 31:
                raise ValueError("differential color out of range: not an ETC1 block")
            colors[0][ch] = extend5(first)
            colors[1][ch] = extend5(second)
        else:
            colors[0][ch] = extend4(bits(word, high, high - 3))
            colors[1][ch] = extend4(bits(word, high - 4, high - 7))

    tables = (bits(word, 39, 37), bits(word, 36, 34))

    # indices[x][y] as (msb, lsb)
    indices = [[None] * 4 for _ in range(4)]
    for x in range(4):
        for y in range(4):
            j = 4 * x + y
            indices[x][y] = (bits(word, 16 + j, 16 + j), bits(word, j, j))

    return {
        "differential": differential,
        "flip":         flip,
        "colors":       (tuple(colors[0]), tuple(colors[1])),
        "tables":       tables,
        "indices":      indices,
    }


def decode_block(word):
    """16 decoded (R, G, B) pixels, row by row (pixel x, y at 4y + x)."""
    block = fields(word)
    pixels = []

    for y in range(4):
        for x in range(4):
            if block["flip"]:
                half = 0 if y < 2 else 1
            else:
                half = 0 if x < 2 else 1
            table = INTENSITY_TABLES[block["tables"][half]]
            offset = table[INDEX_COLUMN[block["indices"][x][y]]]
            pixels.append(tuple(max(0, min(255, c + offset)) for c in block["colors"][half]))

    return pixels


def block_error(word, pixels):
    """Sum of squared channel differences between a decoded word and pixels."""
    decoded = decode_block(word)
    return sum((d - p) ** 2 for dp, pp in zip(decoded, pixels) for d, p in zip(dp, pp))
