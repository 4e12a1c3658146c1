# =============================================================================
# test_model.py: checks of the model, decoder and test vectors
# =============================================================================

import random
import shutil
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import etc_decode as decode
import etc_model as model
import gen_vectors as vectors

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
STREAM_CASES = ("workload", "quarter", "throughput", "stalls", "apb",
                "malformed", "reset", "corners", "lone")

# =============================================================================
# Independent rules for the brute-force search
# =============================================================================

# Offsets per table in index order 0 to 3: +a, +b, -a, -b
OFFSETS = (
    (2,  8,   -2,  -8),
    (5,  17,  -5,  -17),
    (9,  29,  -9,  -29),
    (13, 42,  -13, -42),
    (18, 60,  -18, -60),
    (24, 80,  -24, -80),
    (33, 106, -33, -106),
    (47, 183, -47, -183),
)


def nearest_level(total, bits):
    """Nearest level to (total / 8) * (2^bits - 1) / 255 by exact search, ties up."""
    target = Fraction(total * ((1 << bits) - 1), 2040)
    best = None
    best_distance = None
    for level in range(1 << bits):
        distance = abs(target - level)
        if best is None or distance <= best_distance:
            best = level
            best_distance = distance
    return best


def replicate(level, bits):
    text = format(level, f"0{bits}b")
    return int((text + text)[:8], 2)


def half_of(flip, x, y):
    return int((y if flip else x) >= 2)


def brute_force(pixels):
    """First minimum over flip, mode, both tables and every index, in tie order."""
    best = None
    for flip in (0, 1):
        for mode, bits in ((0, 4), (1, 5)):
            levels = []
            for half in (0, 1):
                members = [p for p in range(16) if half_of(flip, p % 4, p // 4) == half]
                levels.append([nearest_level(sum(pixels[p][ch] for p in members), bits)
                               for ch in range(3)])
            deltas = [levels[1][ch] - levels[0][ch] for ch in range(3)]
            if mode == 1 and not all(-4 <= d <= 3 for d in deltas):
                continue
            colors = [[replicate(q, bits) for q in levels[half]] for half in (0, 1)]

            for table0 in range(8):
                for table1 in range(8):
                    total = 0
                    indices = [[None] * 4 for _ in range(4)]
                    for p in range(16):
                        x = p % 4
                        y = p // 4
                        half = half_of(flip, x, y)
                        table = (table0, table1)[half]
                        errors = []
                        for offset in OFFSETS[table]:
                            error = 0
                            for c, v in zip(colors[half], pixels[p]):
                                error += (max(0, min(255, c + offset)) - v) ** 2
                            errors.append(error)
                        index = errors.index(min(errors))
                        indices[x][y] = (index >> 1, index & 1)
                        total += errors[index]
                    if best is None or total < best["total"]:
                        best = {
                            "total":        total,
                            "flip":         flip,
                            "differential": mode,
                            "colors":       (tuple(colors[0]), tuple(colors[1])),
                            "tables":       (table0, table1),
                            "indices":      indices,
                        }
    return best


# =============================================================================
# Checks; each returns a list of problems, empty when the input passes
# =============================================================================


def decode_problems(pixels, word, error):
    try:
        decoded = decode.block_error(word, pixels)
    except ValueError as exc:
        return [f"word {word:016x}: {exc}"]
    if decoded != error:
        return [f"word {word:016x}: decoded error {decoded}, reported {error}"]
    return []


def search_problems(pixels, word, error):
    expected = brute_force(pixels)
    problems = []
    if error != expected["total"]:
        problems.append(f"error {error}, search finds {expected['total']}")
    try:
        found = decode.fields(word)
    except ValueError as exc:
        return problems + [str(exc)]
    for name in ("flip", "differential", "colors", "tables", "indices"):
        if found[name] != expected[name]:
            problems.append(f"{name}: word has {found[name]}, search gives {expected[name]}")
    return problems


def quantize_problems(quantizer):
    problems = []
    for bits in (4, 5):
        for total in range(2041):
            level = quantizer(total, bits)
            if level != nearest_level(total, bits):
                problems.append(f"S={total} n={bits}: {level}, nearest {nearest_level(total, bits)}")
            if level > (1 << bits) - 1:
                problems.append(f"S={total} n={bits}: {level} above the top level")
    return problems


def known_problems(pixels, word, error):
    got_word, got_error = model.encode_block(pixels)
    problems = []
    if got_word != word:
        problems.append(f"word {got_word:016x}, expected {word:016x}")
    if got_error != error:
        problems.append(f"error {got_error}, expected {error}")
    return problems


# =============================================================================
# Short synthetic streams
# =============================================================================

PITCH = 3
FILLER_TUSER = 0xABCDEF


def flat_tdata(gray):
    pixel = gray | (gray << 8) | (gray << 16) | (0x5A << 24)
    return sum(pixel << (32 * i) for i in range(4))


def flat_bin(gray, base, last=255):
    """A flat bin, tlast on beat last (None: no tlast), filler tuser off beat 0."""
    length = 256 if last is None else last + 1
    beats = []
    for b in range(length):
        tuser = base if b == 0 else FILLER_TUSER
        beats.append((flat_tdata(gray), b == last, tuser))
    return beats


def bin_output(gray, base):
    word, _ = model.encode_block([(gray, gray, gray)] * 16)
    return [((base + by * PITCH + bx) % (1 << 24), word) for by in range(8) for bx in range(8)]


def framing_scenarios():
    """(name, beats, expected blocks, expected dropped bins)"""
    good_a = flat_bin(10, 0x000100)
    good_b = flat_bin(20, 0xFFFFF0)
    bad = 30
    return [
        ("two good bins", good_a + good_b,
         bin_output(10, 0x000100) + bin_output(20, 0xFFFFF0), 0),
        ("tlast on beat 0", flat_bin(bad, 0x500, 0) + good_a, bin_output(10, 0x000100), 1),
        ("tlast on beat 100", flat_bin(bad, 0x500, 100) + good_a, bin_output(10, 0x000100), 1),
        ("tlast on beat 254", flat_bin(bad, 0x500, 254) + good_a, bin_output(10, 0x000100), 1),
        ("tlast on beat 256", flat_bin(bad, 0x500, 256) + good_a, bin_output(10, 0x000100), 1),
        ("no tlast, next bin discarded", flat_bin(bad, 0x500, None) + good_b + good_a,
         bin_output(10, 0x000100), 1),
        ("no tlast over 600 beats", flat_bin(bad, 0x500, 599) + good_a,
         bin_output(10, 0x000100), 1),
        ("two short bins in a row", flat_bin(bad, 0x500, 100) + flat_bin(bad, 0x600, 100) + good_b,
         bin_output(20, 0xFFFFF0), 2),
        ("open bin at the end", good_a + flat_bin(bad, 0x500, None)[:10],
         bin_output(10, 0x000100), 0),
    ]


def framing_problems(run):
    problems = []
    for name, beats, blocks, dropped in framing_scenarios():
        got_blocks, got_dropped = run(beats, PITCH)
        if got_blocks != blocks:
            problems.append(f"{name}: {len(got_blocks)} blocks differ from {len(blocks)} expected")
        if got_dropped != dropped:
            problems.append(f"{name}: {got_dropped} bins dropped, expected {dropped}")
    return problems


def counting_stream(beats, pitch):
    """Wrong framing for the negative check: bins counted by 256 beats, tlast ignored."""
    blocks = []
    for start in range(0, len(beats) - 255, 256):
        chunk = beats[start:start + 256]
        for n, pixels in enumerate(model.bin_blocks([tdata for tdata, _, _ in chunk])):
            word, _ = model.encode_block(pixels)
            blocks.append((model.block_address(chunk[0][2], pitch, n % 8, n // 8), word))
    return blocks, 0


def position_tdatas(swap=False):
    """Beats of a bin whose pixel (x, y) is (x, y, 7x + 3y), alpha 0xFF."""
    tdatas = []
    for y in range(32):
        for k in range(8):
            tdata = 0
            for i in range(4):
                x = 4 * k + i
                red, blue = x, (7 * x + 3 * y) % 256
                if swap:
                    red, blue = blue, red
                tdata |= (red | (y << 8) | (blue << 16) | (0xFF << 24)) << (32 * i)
            tdatas.append(tdata)
    return tdatas


def beat_format_problems(tdatas):
    problems = []
    for n, block in enumerate(model.bin_blocks(tdatas)):
        bx = n % 8
        by = n // 8
        for p, pixel in enumerate(block):
            x = 4 * bx + p % 4
            y = 4 * by + p // 4
            if pixel != (x, y, (7 * x + 3 * y) % 256):
                problems.append(f"block ({bx}, {by}) pixel {p}: {pixel}")
    return problems


# =============================================================================
# Vector files
# =============================================================================


def read_hex(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != vectors.HEADER:
        raise ValueError(f"{path}: first line is not the generator's header")
    return lines[1:]


def case_problems(folder):
    """The files of a stream case against the model run on its own beats."""
    try:
        beat_lines = read_hex(folder / "beats.hex")
        block_lines = read_hex(folder / "blocks.hex")
        counts = [int(line, 16) for line in read_hex(folder / "counts.hex")]
    except (OSError, ValueError) as exc:
        return [str(exc)]

    problems = []
    if any(len(line) != 40 for line in beat_lines):
        problems.append("beats.hex: a line is not 40 hex digits")
    if any(len(line) != 22 for line in block_lines):
        problems.append("blocks.hex: a line is not 22 hex digits")
    if len(counts) != 4:
        return problems + ["counts.hex: not four lines"]

    beats = []
    for line in beat_lines:
        value = int(line, 16)
        if value >> 153:
            problems.append("beats.hex: bits 159:153 not zero")
        beats.append((value & ((1 << 128) - 1), bool((value >> 152) & 1), (value >> 128) & 0xFFFFFF))
    blocks, dropped = model.run_stream(beats, counts[2])
    expected = [f"{(address << 64) | word:022x}" for address, word in blocks]

    if counts[0] != len(beats):
        problems.append(f"counts.hex: {counts[0]} beats, file has {len(beats)}")
    if counts[1] != len(block_lines):
        problems.append(f"counts.hex: {counts[1]} blocks, file has {len(block_lines)}")
    if counts[3] != dropped:
        problems.append(f"counts.hex: {counts[3]} dropped, model drops {dropped}")
    if block_lines != expected:
        problems.append(f"blocks.hex differs from the model ({len(expected)} blocks)")
    return problems


def tile_problems(folder):
    try:
        lines = read_hex(folder / "blocks.hex")
        count = int(read_hex(folder / "counts.hex")[0], 16)
    except (OSError, ValueError, IndexError) as exc:
        return [str(exc)]

    problems = []
    if count != len(lines):
        problems.append(f"counts.hex: {count} blocks, file has {len(lines)}")
    for n, line in enumerate(lines):
        if len(line) != 118:
            problems.append(f"line {n}: not 118 hex digits")
            continue
        value = int(line, 16)
        word = value >> 408
        data = value & ((1 << 384) - 1)
        pixels = [tuple((data >> (24 * p + 8 * ch)) & 0xFF for ch in range(3)) for p in range(16)]
        if model.encode_block(pixels)[0] != word:
            problems.append(f"line {n}: word {word:016x} differs from the model")
    return problems


# =============================================================================
# Sample blocks of every image kind
# =============================================================================

BLOCK_KINDS = {
    "symmetric":    vectors.symmetric_block,
    "gray halves":  vectors.gray_halves_block,
    "flat":         vectors.flat_block,
    "near extreme": vectors.near_extreme_block,
    "base exact":   vectors.base_exact_block,
    "rounding tie": vectors.rounding_tie_block,
    "extreme":      vectors.extreme_block,
    "noise":        vectors.noise_block,
    "smooth":       vectors.smooth_block,
    "flip 1 delta": vectors.flip1_invalid_block,
    "delta":        lambda rng: vectors.delta_block(rng, rng.randrange(2), vectors.random_deltas(rng)),
}


def image_kind_blocks(seed, images_per_kind):
    rng = random.Random(seed)
    blocks = []
    for kind in vectors.IMAGE_KINDS.values():
        for _ in range(images_per_kind):
            blocks += vectors.blocks_of_image(kind(rng))
    for _ in range(images_per_kind):
        blocks += vectors.blocks_of_image(vectors.position_image(rng))
    return blocks


def sample_blocks(seed, per_kind):
    rng = random.Random(seed)
    blocks = []
    for kind in vectors.IMAGE_KINDS.values():
        blocks += rng.sample(vectors.blocks_of_image(kind(rng)), per_kind)
    for make in BLOCK_KINDS.values():
        blocks += [make(rng) for _ in range(per_kind)]
    return blocks


# =============================================================================
# Tests
# =============================================================================


class Quantization(unittest.TestCase):

    def test_every_sum(self):
        self.assertEqual(quantize_problems(model.quantize), [])

    def test_check_detects_truncation(self):
        truncate = lambda total, bits: total * ((1 << bits) - 1) // 2040
        self.assertNotEqual(quantize_problems(truncate), [])

    def test_check_detects_ties_down(self):
        ties_down = lambda total, bits: (total * ((1 << bits) - 1) + 1019) // 2040
        self.assertNotEqual(quantize_problems(ties_down), [])

    def test_check_detects_overflow(self):
        wide = lambda total, bits: (total * (1 << bits) + 1020) // 2040
        self.assertTrue(any("above the top level" in p for p in quantize_problems(wide)))

    def test_rounding_ties(self):
        # S = 68: mean 8.5, 4-bit level 0.5 rounds up to 1
        self.assertEqual(model.quantize(68, 4), 1)
        # S = 1020: mean 127.5, 5-bit level 15.5 rounds up to 16
        self.assertEqual(model.quantize(1020, 5), 16)

    def test_expansion(self):
        for bits in (4, 5):
            for level in range(1 << bits):
                self.assertEqual(model.expand(level, bits), replicate(level, bits))


class KnownBlocks(unittest.TestCase):
    """Blocks worked by hand from the encoding rules."""

    def test_flat_gray(self):
        # Gray 128: S = 1024, q4 = floor(16380 / 2040) = 8, color 136.
        # Table 0 index 3 (-8) gives 128 exactly, so every index is 3.
        self.assertEqual(known_problems([(128, 128, 128)] * 16, 0x88888800FFFFFFFF, 0), [])

    def test_all_zero(self):
        # Level 0; index 0 (+2) costs 12, index 2 (-2) clamps to 0 and costs 0.
        self.assertEqual(known_problems([(0, 0, 0)] * 16, 0x00000000FFFF0000, 0), [])

    def test_all_255(self):
        # Level 15; index 0 (+2) clamps to 255; every table costs 0, table 0 wins.
        self.assertEqual(known_problems([(255, 255, 255)] * 16, 0xFFFFFF0000000000, 0), [])

    def test_red_28(self):
        # S = 224. q4 = floor((224 * 15 + 1020) / 2040) = floor(4380 / 2040) = 2, color 34.
        # q5 = floor((224 * 31 + 1020) / 2040) = floor(7964 / 2040) = 3, color 24.
        # Individual, table 1 index 2 (-5): 29 against 28 costs 1 a pixel, 16 in all.
        # Differential, table 0 index 0 (+2): 4 + 4 + 4 = 12 a pixel, 192 in all.
        self.assertEqual(model.quantize(224, 4), 2)
        self.assertEqual(model.quantize(224, 5), 3)
        self.assertEqual(known_problems([(28, 0, 0)] * 16, 0x22000024FFFF0000, 16), [])

    def test_check_detects_wrong_word(self):
        self.assertNotEqual(known_problems([(28, 0, 0)] * 16, 0x22000024FFFF0001, 16), [])

    def test_check_detects_wrong_error(self):
        self.assertNotEqual(known_problems([(28, 0, 0)] * 16, 0x22000024FFFF0000, 17), [])

    # Delta blocks: 5-bit level 16 (color 132) in every channel of subblock 0;
    # subblock 1 moves one channel by d levels (d = -4: 12, color 99; d = 3: 19,
    # color 156; d = -5: 11, color 90; d = 4: 20, color 165). Pixels are the
    # colors +2 where x + y is even and -2 where it is odd, so each subblock
    # sums to 8 times its color. An accepted delta is exact in its flip's
    # differential mode: tables 0 and 0, indices 0 (+2) and 2 (-2), error 0.
    # The index MSBs are set where x + y is odd: j = 1, 3, 4, 6, 9, 11, 12, 14.
    ACCEPTED = {
        # (flip, channel, d): word
        (0, 0, -4): 0x848080025A5A0000,
        (0, 1, -4): 0x808480025A5A0000,
        (0, 2, -4): 0x808084025A5A0000,
        (0, 0, 3):  0x838080025A5A0000,
        (0, 1, 3):  0x808380025A5A0000,
        (0, 2, 3):  0x808083025A5A0000,
        (1, 0, -4): 0x848080035A5A0000,
        (1, 1, -4): 0x808480035A5A0000,
        (1, 2, -4): 0x808084035A5A0000,
        (1, 0, 3):  0x838080035A5A0000,
        (1, 1, 3):  0x808380035A5A0000,
        (1, 2, 3):  0x808083035A5A0000,
    }

    @staticmethod
    def delta_block(flip, channel, d):
        colors = [[132, 132, 132], [132, 132, 132]]
        colors[1][channel] = {-5: 90, -4: 99, 3: 156, 4: 165}[d]
        block = []
        for y in range(4):
            for x in range(4):
                half = (y if flip else x) // 2
                step = 2 if (x + y) % 2 == 0 else -2
                block.append(tuple(c + step for c in colors[half]))
        return block

    def test_accepted_deltas(self):
        for (flip, channel, d), word in self.ACCEPTED.items():
            with self.subTest(flip=flip, channel=channel, d=d):
                self.assertEqual(known_problems(self.delta_block(flip, channel, d), word, 0), [])

    def test_rejected_deltas(self):
        # An out-of-range delta takes the flip's differential pair out of the choice.
        for flip in (0, 1):
            for channel in range(3):
                for d in (-5, 4):
                    with self.subTest(flip=flip, channel=channel, d=d):
                        block = self.delta_block(flip, channel, d)
                        word, error = model.encode_block(block)
                        fields = decode.fields(word)
                        self.assertFalse(model.analyse_block(block).delta_valid[flip])
                        self.assertNotEqual((fields["flip"], fields["differential"]), (flip, 1))
                        self.assertGreater(error, 0)
                        self.assertEqual(search_problems(block, word, error), [])


class Decoder(unittest.TestCase):

    def test_decoded_error_matches(self):
        blocks = image_kind_blocks(seed=7, images_per_kind=4)
        self.assertGreaterEqual(len(blocks), 2000)
        problems = []
        for block in blocks:
            word, error = model.encode_block(block)
            problems += decode_problems(block, word, error)
        self.assertEqual(problems, [])

    def test_check_detects_wrong_word(self):
        block = [(28, 0, 0)] * 16
        word, error = model.encode_block(block)
        self.assertNotEqual(decode_problems(block, word ^ (1 << 60), error), [])

    def test_check_detects_invalid_differential(self):
        # R0 = 0 with dR = -1 leaves the 5-bit range
        self.assertNotEqual(decode_problems([(0, 0, 0)] * 16, 0x0700000200000000, 0), [])


class Search(unittest.TestCase):

    def test_no_lower_error_and_tie_order(self):
        blocks = sample_blocks(seed=11, per_kind=16)
        self.assertGreaterEqual(len(blocks), 300)
        problems = []
        for block in blocks:
            word, error = model.encode_block(block)
            problems += search_problems(block, word, error)
        self.assertEqual(problems, [])

    def test_check_detects_index_tie(self):
        # All 0: indices 2 (-2) and 3 (-8) both clamp to 0; the lower index wins.
        block = [(0, 0, 0)] * 16
        self.assertNotEqual(search_problems(block, 0x00000000FFFF0001, 0), [])

    def test_check_detects_table_tie(self):
        # All 255: every table costs 0; table 0 wins.
        block = [(255, 255, 255)] * 16
        self.assertNotEqual(search_problems(block, 0xFFFFFF0400000000, 0), [])

    def test_check_detects_flip_tie(self):
        block = [(128, 128, 128)] * 16
        self.assertNotEqual(search_problems(block, 0x88888801FFFFFFFF, 0), [])

    def test_check_detects_mode_tie(self):
        # All 0: flip 0 differential also costs 0; individual mode wins.
        block = [(0, 0, 0)] * 16
        self.assertNotEqual(search_problems(block, 0x00000002FFFF0000, 0), [])

    def test_check_detects_wrong_table(self):
        block = [(28, 0, 0)] * 16
        self.assertNotEqual(search_problems(block, 0x22000000FFFF0000, 16), [])


class Stream(unittest.TestCase):

    def test_framing(self):
        self.assertEqual(framing_problems(model.run_stream), [])

    def test_check_detects_counted_bins(self):
        self.assertNotEqual(framing_problems(counting_stream), [])

    def test_beat_format(self):
        self.assertEqual(beat_format_problems(position_tdatas()), [])

    def test_check_detects_swapped_channels(self):
        self.assertNotEqual(beat_format_problems(position_tdatas(swap=True)), [])

    def test_address_wrap(self):
        # Base 0xFFFFF0, PITCH 3: (7, 0) at 0xFFFFF7, (0, 7) at 0xFFFFF0 + 21 = 0x000005
        self.assertEqual(model.block_address(0xFFFFF0, 3, 7, 0), 0xFFFFF7)
        self.assertEqual(model.block_address(0xFFFFF0, 3, 0, 7), 0x000005)
        self.assertEqual(model.block_address(0xFFFFF0, 3, 7, 7), 0x00000C)


class Vectors(unittest.TestCase):

    def test_stream_cases(self):
        for name in STREAM_CASES:
            with self.subTest(case=name):
                self.assertEqual(case_problems(CASES / name), [])

    def test_tile_case(self):
        self.assertEqual(tile_problems(CASES / "tile"), [])

    def test_check_detects_changed_block(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "lone"
            shutil.copytree(CASES / "lone", folder)
            lines = (folder / "blocks.hex").read_text().splitlines()
            lines[5] = lines[5][:-1] + format(int(lines[5][-1], 16) ^ 1, "x")
            (folder / "blocks.hex").write_text("\n".join(lines) + "\n")
            self.assertNotEqual(case_problems(folder), [])

    def test_check_detects_changed_tile_word(self):
        lines = read_hex(CASES / "tile" / "blocks.hex")[:3]
        lines[1] = format(int(lines[1][0], 16) ^ 8, "x") + lines[1][1:]
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            (folder / "blocks.hex").write_text("\n".join([vectors.HEADER] + lines) + "\n")
            (folder / "counts.hex").write_text(f"{vectors.HEADER}\n00000003\n")
            self.assertEqual(len(tile_problems(folder)), 1)

    def test_check_detects_missing_case(self):
        with tempfile.TemporaryDirectory() as scratch:
            self.assertNotEqual(case_problems(Path(scratch) / "absent"), [])
            self.assertNotEqual(tile_problems(Path(scratch) / "absent"), [])


if __name__ == "__main__":
    unittest.main()
