# ============================================================================
# test_model.py : known-answer checks of the reference model
# ============================================================================

import contextlib
import io
import itertools
import pathlib
import random
import re
import tempfile
import unittest

from model import av1_tables as tables
from model import gen_cases
from model import mc_model as mc


# ----------------------------------------------------------------------------
# Literal form of the block inter prediction process
# ----------------------------------------------------------------------------

def literal_prediction(plane, last_x, last_y, x, y, mv_row, mv_col, subsampled,
                       width, height, filter_x, filter_y, compound):
    """Sections 7.11.3.3 and 7.11.3.4 with a reference of the frame's own size."""
    scale = 1 << 14
    half = 1 << 3
    orig_x = (x << 4) + ((2 * mv_col) >> subsampled) + half
    orig_y = (y << 4) + ((2 * mv_row) >> subsampled) + half
    base_x = orig_x * scale - (half << 14)
    base_y = orig_y * scale - (half << 14)
    offset = (1 << 6) // 2

    def round2_signed(value, bits):
        return mc.round2(value, bits) if value >= 0 else -mc.round2(-value, bits)

    start_x = round2_signed(base_x, 14 + 4 - 10) + offset
    start_y = round2_signed(base_y, 14 + 4 - 10) + offset
    step = round2_signed(scale, 14 - 10)

    index_x = mc.filter_index(filter_x, width)
    index_y = mc.filter_index(filter_y, height)
    round1 = mc.INTER_ROUND1_COMPOUND if compound else mc.INTER_ROUND1_SINGLE
    rows = (((height - 1) * step + (1 << 10) - 1) >> 10) + 8
    intermediate = [[0] * width for _ in range(rows)]
    for r in range(rows):
        for c in range(width):
            total = 0
            p = start_x + step * c
            for t in range(8):
                sample = plane[mc.clip3(0, last_y, (start_y >> 10) + r - 3)][
                    mc.clip3(0, last_x, (p >> 10) + t - 3)]
                total += tables.SUBPEL_FILTERS[index_x][(p >> 6) & 15][t] * sample
            intermediate[r][c] = mc.round2(total, mc.INTER_ROUND0)
    preds = [[0] * width for _ in range(height)]
    for r in range(height):
        for c in range(width):
            total = 0
            p = (start_y & 1023) + step * r
            for t in range(8):
                total += (tables.SUBPEL_FILTERS[index_y][(p >> 6) & 15][t]
                          * intermediate[(p >> 10) + t][c])
            preds[r][c] = mc.round2(total, round1)
    return preds


def random_plane(rng, width, height):
    return [[rng.randint(0, mc.SAMPLE_MAX) for _ in range(width)] for _ in range(height)]


def constant_model(value, width=40, height=24):
    memory = mc.Memory()
    plane = [[value] * width for _ in range(height)]
    chroma = [[value] * ((width + 1) >> 1) for _ in range((height + 1) >> 1)]
    model = mc.McModel(memory)
    configure(model, memory, (plane, chroma, chroma))
    return model


def configure(model, memory, planes, slot=0, base=0x1000):
    height = len(planes[0])
    width = len(planes[0][0])
    pitches = []
    address = base
    for index, samples in enumerate(planes):
        pitch = mc.ceil_div(len(samples[0]), mc.TILE_WIDTH)
        memory.write_plane(address, pitch, samples, lambda x, y: 0)
        model.write_register(mc.slot_register(slot, index, 0), address)
        address += 0x4000
        pitches.append(pitch)
    model.write_register(mc.REG_LUMA_SIZE, (height << 16) | width)
    model.write_register(mc.REG_PITCH, (pitches[1] << 16) | pitches[0])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class TableTest(unittest.TestCase):
    def test_filter_shape(self):
        self.assertEqual(len(tables.SUBPEL_FILTERS), 6)
        for rows in tables.SUBPEL_FILTERS:
            self.assertEqual(len(rows), 16)
            self.assertEqual(rows[0], (0, 0, 0, 128, 0, 0, 0, 0))
            for row in rows:
                self.assertEqual(len(row), 8)

    def test_rows_sum_to_128(self):
        for index, rows in enumerate(tables.SUBPEL_FILTERS):
            for phase, row in enumerate(rows):
                self.assertEqual(sum(row), 128, f"filter {index} phase {phase}")

    def test_taps_even(self):
        for rows in tables.SUBPEL_FILTERS:
            for row in rows:
                self.assertTrue(all(t % 2 == 0 for t in row), row)

    def test_phases_mirror(self):
        for index, rows in enumerate(tables.SUBPEL_FILTERS):
            for phase in range(1, 16):
                self.assertEqual(rows[16 - phase], tuple(reversed(rows[phase])),
                                 f"filter {index} phase {phase}")

    def test_four_tap_rows(self):
        for index in (tables.FILTER_REGULAR_4TAP, tables.FILTER_SMOOTH_4TAP):
            for row in tables.SUBPEL_FILTERS[index]:
                self.assertEqual((row[0], row[1], row[6], row[7]), (0, 0, 0, 0))

    def test_wedge_masters(self):
        for table in (tables.WEDGE_MASTER_OBLIQUE_EVEN, tables.WEDGE_MASTER_OBLIQUE_ODD,
                      tables.WEDGE_MASTER_VERTICAL):
            self.assertEqual(len(table), tables.MASK_MASTER_SIZE)
            self.assertEqual(list(table), sorted(table))
            self.assertEqual((table[0], table[-1]), (0, 64))
        self.assertEqual(sum(tables.WEDGE_MASTER_OBLIQUE_EVEN), 2064)
        self.assertEqual(sum(tables.WEDGE_MASTER_OBLIQUE_ODD), 2032)
        vertical = tables.WEDGE_MASTER_VERTICAL
        self.assertEqual([vertical[k] + vertical[63 - k] for k in range(32)], [64] * 32)

    def test_wedge_codebook(self):
        for shape in tables.WEDGE_CODEBOOK:
            self.assertEqual(len(shape), 16)
            self.assertEqual(shape[:4], tables.WEDGE_CODEBOOK[0][:4])
            self.assertEqual(shape[8:], tables.WEDGE_CODEBOOK[0][8:])
            for direction, xoff, yoff in shape:
                self.assertIn(direction, range(6))
                self.assertIn(xoff, (2, 4, 6))
                self.assertIn(yoff, (2, 4, 6))

        # wide blocks use the transposed straight wedges of tall blocks
        swap = {tables.WEDGE_HORIZONTAL: tables.WEDGE_VERTICAL,
                tables.WEDGE_VERTICAL: tables.WEDGE_HORIZONTAL}
        tall, wide, square = tables.WEDGE_CODEBOOK
        self.assertEqual([(swap[d], y, x) for d, x, y in tall[4:8]], list(wide[4:8]))
        self.assertEqual(sorted((swap[d], y, x) for d, x, y in square[4:8]), sorted(square[4:8]))

    def test_wedge_bits(self):
        allowed = sorted(size for size, bits in tables.WEDGE_BITS.items() if bits)
        self.assertEqual(allowed, [(8, 8), (8, 16), (8, 32), (16, 8), (16, 16), (16, 32),
                                   (32, 8), (32, 16), (32, 32)])
        self.assertEqual(tables.WEDGE_BITS[(8, 8)], 4)

    def test_distance_tables(self):
        for larger, smaller in tables.QUANT_DIST_LOOKUP:
            self.assertEqual(larger + smaller, 16)
            self.assertGreater(larger, smaller)
        self.assertEqual(tables.QUANT_DIST_WEIGHT[3], (1, 31))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    def test_rounding_variables(self):
        self.assertEqual(mc.POST_ROUND_COMPOUND, 4)
        self.assertEqual(mc.POST_ROUND_SINGLE, 0)

    def test_filter_choice(self):
        self.assertEqual(mc.filter_index(0, 4), 4)
        self.assertEqual(mc.filter_index(2, 4), 4)
        self.assertEqual(mc.filter_index(1, 4), 5)
        self.assertEqual(mc.filter_index(2, 8), 2)

    def test_integer_vector_copies_reference(self):
        rng = random.Random(1)
        memory = mc.Memory()
        planes = (random_plane(rng, 50, 30), random_plane(rng, 25, 15), random_plane(rng, 25, 15))
        model = mc.McModel(memory)
        configure(model, memory, planes)
        for plane, (mv_row, mv_col) in ((0, (8, -16)), (1, (16, 32)), (2, (-16, 0))):
            desc = mc.Descriptor(x=8, y=4, w_code=1, h_code=0, plane=plane, filter_x=2,
                                 filter_y=1, mv0_row=mv_row, mv0_col=mv_col)
            shift = 3 if plane == 0 else 4
            expected = [row[8 + (mv_col >> shift):16 + (mv_col >> shift)]
                        for row in planes[plane][4 + (mv_row >> shift):8 + (mv_row >> shift)]]
            self.assertEqual(model.predict(desc), expected)

    def test_constant_plane_every_type(self):
        model = constant_model(613)
        for comp_type in range(4):
            desc = mc.Descriptor(x=8, y=8, w_code=1, h_code=1, compound=1, comp_type=comp_type,
                                 filter_x=2, filter_y=1, mv0_row=5, mv0_col=-3, mv1_row=-9,
                                 mv1_col=11, wedge_index=3, dist_index=2)
            self.assertEqual(model.predict(desc), [[613] * 8 for _ in range(8)])

    def test_matches_literal_process(self):
        rng = random.Random(7)
        memory = mc.Memory()
        planes = (random_plane(rng, 52, 28), random_plane(rng, 26, 14), random_plane(rng, 26, 14))
        model = mc.McModel(memory)
        configure(model, memory, planes)
        for _ in range(60):
            plane = rng.randrange(3)
            width = 4 << rng.randrange(3)
            height = 4 << rng.randrange(3)
            compound = rng.randrange(2)
            desc = mc.Descriptor(x=rng.randrange(0, 30), y=rng.randrange(0, 20),
                                 w_code=mc.size_code(width), h_code=mc.size_code(height),
                                 plane=plane, filter_x=rng.randrange(3), filter_y=rng.randrange(3),
                                 mv0_row=rng.randint(-300, 300), mv0_col=rng.randint(-300, 300))
            subsampled = int(plane > 0)
            round1 = mc.INTER_ROUND1_COMPOUND if compound else mc.INTER_ROUND1_SINGLE
            got = model.predict_reference(desc, 0, desc.mv0_row, desc.mv0_col, round1)
            samples = planes[plane]
            want = literal_prediction(samples, len(samples[0]) - 1, len(samples) - 1,
                                      desc.x, desc.y, desc.mv0_row, desc.mv0_col, subsampled,
                                      width, height, desc.filter_x, desc.filter_y, compound)
            self.assertEqual(got, want)

    def test_hand_values(self):
        # Distance weights, row 0, first reference larger
        self.assertEqual(mc.distance_weights(0, 1), (9, 7))
        self.assertEqual(mc.round2(9 * 8000 + 7 * 4800, 8), 413)

        # Difference weight: 200 samples apart gives 38 + 50 // 16
        mask = mc.difference_mask([[16 * 500]], [[16 * 300]], 0)
        self.assertEqual(mask, [[41]])
        self.assertEqual(mc.difference_mask([[16 * 500]], [[16 * 300]], 1), [[23]])

        # Horizontal wedge of an 8x8 block: rows of Wedge_Master_Vertical from 30
        self.assertEqual([row[0] for row in mc.wedge_mask(8, 8, 4, 1)],
                         [7, 21, 43, 57, 62, 64, 64, 64])
        self.assertEqual([row[5] for row in mc.wedge_mask(8, 8, 4, 0)],
                         [57, 43, 21, 7, 2, 0, 0, 0])
        self.assertEqual([row[2] for row in mc.wedge_mask(8, 8, 5, 1)],
                         [0, 0, 0, 2, 7, 21, 43, 57])

        # Chroma mask from four luma values
        self.assertEqual(mc.subsample_mask([[64, 7], [21, 43]], 1, 1), [[34]])

    def test_wedge_sign_complements(self):
        for width, height in ((8, 8), (16, 32), (32, 8)):
            for index in range(16):
                plus = mc.wedge_mask(width, height, index, 0)
                minus = mc.wedge_mask(width, height, index, 1)
                for row_plus, row_minus in zip(plus, minus):
                    self.assertEqual([a + b for a, b in zip(row_plus, row_minus)],
                                     [64] * width)

    def test_value_ranges(self):
        ranges = mc.value_ranges()
        self.assertEqual(ranges["horizontal"], (-7161, 23529))
        self.assertEqual(ranges["compound"], (-20588, 36956))
        low, high = ranges["compound"]
        self.assertGreaterEqual(low - mc.STORE_BIAS, -(1 << 15))
        self.assertLess(high - mc.STORE_BIAS, 1 << 15)


# ----------------------------------------------------------------------------
# Output and cycles
# ----------------------------------------------------------------------------

class OutputTest(unittest.TestCase):
    def test_compound_cycles(self):
        desc = mc.Descriptor(w_code=2, h_code=2, compound=1)
        self.assertEqual(mc.block_cycles(desc, 4), 184)
        self.assertEqual(mc.block_cycles(desc, 5), 184)
        self.assertEqual(mc.block_cycles(desc, 6), 138)

    def test_strip_order(self):
        samples = [[10 * r + c for c in range(8)] for r in range(4)]
        self.assertEqual(mc.output_order(samples, 4)[:8], [0, 1, 2, 3, 10, 11, 12, 13])
        self.assertEqual(mc.output_order(samples, 6)[24:28], [6, 7, 16, 17])

    def test_beat_packing(self):
        samples = [[1, 2, 3, 1023]] * 4
        beats = mc.pack_beats(samples, 4)
        self.assertEqual(len(beats), 4)
        self.assertEqual(beats[0], (1 | 2 << 10 | 3 << 20 | 1023 << 30, 0))
        self.assertEqual(beats[-1][1], 1)

    def test_descriptor_round_trip(self):
        desc = mc.Descriptor(x=8191, y=17, w_code=4, h_code=1, plane=2, compound=1, comp_type=3,
                             ref_slot0=5, ref_slot1=7, filter_x=2, filter_y=1, mask_invert=1,
                             wedge_index=9, dist_index=3, dist_order=1, mv0_row=-32768,
                             mv0_col=32767, mv1_row=-1, mv1_col=5)
        word = desc.encode()
        self.assertEqual(word & 0x1FFF, 8191)
        self.assertEqual((word >> 64) & 0xFFFF, 0x8000)
        self.assertEqual(mc.Descriptor.decode(word), desc)



# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

ARBITER_INPUTS = list(itertools.product((False, True), (False, True), (False, True),
                                        range(5), range(mc.LOSS_LIMIT + 1)))


class RevisionTest(unittest.TestCase):
    def test_status_fill_first(self):
        model = mc.McModel(mc.Memory(), revision=mc.REVISION_METAL)
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x2)
        model.write_register(mc.REG_STATUS, 0x4)
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x6)

        # an error clear written back with bit 2 as 0 also clears the bit
        model.axi_error = 1
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x7)
        model.write_register(mc.REG_STATUS, 0x4)
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x7)
        model.write_register(mc.REG_STATUS, 0x1)
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x2)

        model.write_register(mc.REG_STATUS, 0xFFFF_FFFF)
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x6)
        model.reset_core()
        self.assertEqual(model.read_register(mc.REG_STATUS), 0x2)

    def test_status_without_fill_first(self):
        for revision in (mc.REVISION_BASE, mc.REVISION_ECO):
            model = mc.McModel(mc.Memory(), revision=revision)
            model.write_register(mc.REG_STATUS, 0xFFFF_FFFF)
            self.assertEqual(model.read_register(mc.REG_STATUS), 0x2)
            self.assertEqual(model.fill_first, 0)

    def test_fill_first_clear_is_eco(self):
        for inputs in ARBITER_INPUTS:
            self.assertEqual(mc.bank_grant(mc.REVISION_METAL, *inputs, fill_first=0),
                             mc.bank_grant(mc.REVISION_ECO, *inputs), inputs)

    def test_fill_first_set_is_base(self):
        for inputs in ARBITER_INPUTS:
            fill_valid, read_valid, _, _, losses = inputs
            grant = mc.bank_grant(mc.REVISION_METAL, *inputs, fill_first=1)
            base = mc.bank_grant(mc.REVISION_BASE, *inputs)
            self.assertEqual((grant.fill, grant.read), (base.fill, base.read), inputs)
            self.assertEqual(grant.fill, fill_valid, inputs)
            self.assertEqual(grant.losses, 0 if fill_valid else losses, inputs)

    def test_refusal_needs_read(self):
        for revision in (mc.REVISION_BASE, mc.REVISION_ECO, mc.REVISION_METAL):
            for inputs in ARBITER_INPUTS:
                for fill_first in (0, 1):
                    fill_valid, read_valid = inputs[:2]
                    grant = mc.bank_grant(revision, *inputs, fill_first=fill_first)
                    self.assertTrue(grant.fill <= fill_valid and grant.read <= read_valid)
                    if fill_valid and not grant.fill:
                        self.assertTrue(grant.read, (revision, inputs, fill_first))
                        self.assertFalse(fill_first and revision == mc.REVISION_METAL)

    def test_rready_after_fill_first(self):
        """From any queue state the arbitration allows (at most two beats),
        with the bit set from cycle 1 and R beats in any pattern, the queue
        stays within two beats and axi_rready is high from cycle 3."""
        cycles = 7
        for count, capture, rready in itertools.product(range(3), (0, 1), (0, 1)):
            for beats in itertools.product((0, 1), repeat=cycles):
                state = (count, capture, rready)
                for cycle in range(1, cycles + 1):
                    count, capture, rready = state
                    if cycle >= 3:
                        self.assertTrue(rready, (state, beats, cycle))
                    grant = mc.bank_grant(mc.REVISION_METAL, count > 0, True, True, count, 0,
                                          fill_first=1)
                    next_count = count - int(grant.fill) + capture
                    self.assertLessEqual(next_count, 2)
                    state = (next_count, int(rready and beats[cycle - 1]),
                             mc.rready_next(count, capture, rready))


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------

CASE_FILES = ("stim.hex", "mem.hex") + tuple(gen_cases.EXPECT_FILES.values())


def data_lines(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise AssertionError(f"{path} lacks the generator line")
    return lines[1:]


def check_case(folder):
    """Raise AssertionError on any line that breaks the case format."""
    descriptors = [[]]
    operations = []
    for line in data_lines(folder / "stim.hex"):
        if not re.fullmatch(r"[0-9a-f]{33}", line):
            raise AssertionError(f"{folder.name} stim line {line!r}")
        op, arg = int(line[0], 16), int(line[1:], 16)
        if op > gen_cases.OP_FAST_RESET:
            raise AssertionError(f"{folder.name} op {op}")
        operations.append(op)
        if op == 2:
            desc = mc.Descriptor.decode(arg)
            if desc.encode() != arg or desc.w_code > 4 or desc.h_code > 4 or desc.plane > 2:
                raise AssertionError(f"{folder.name} descriptor {line}")
            descriptors[-1].append(desc)
        elif op in (gen_cases.OP_CORE_RESET, gen_cases.OP_HELD_RESET):
            descriptors.append([])
    if operations[-1:] != [0] or operations.count(0) != 1:
        raise AssertionError(f"{folder.name} stimulus does not end with op 0")

    for name in gen_cases.EXPECT_FILES.values():
        lines = data_lines(folder / name)
        if lines[-1:] != ["000000000000"]:
            raise AssertionError(f"{folder.name}/{name} lacks the end line")
        beats = [0] * len(descriptors)
        lasts = [0] * len(descriptors)
        for line in lines[:-1]:
            if not re.fullmatch(r"[0-9a-f]{12}", line):
                raise AssertionError(f"{folder.name}/{name} line {line!r}")
            word = int(line, 16)
            segment = word >> 44
            if not word >> 43 & 1 or segment >= len(descriptors) or word >> 41 & 3:
                raise AssertionError(f"{folder.name}/{name} line {line}")
            beats[segment] += 1
            lasts[segment] += word >> 40 & 1
        for segment, blocks in enumerate(descriptors):
            if beats[segment] != sum(d.width * d.height // 4 for d in blocks):
                raise AssertionError(f"{folder.name}/{name} segment {segment} beat count")
            if lasts[segment] != len(blocks):
                raise AssertionError(f"{folder.name}/{name} segment {segment} last count")

    for line in data_lines(folder / "mem.hex"):
        if line.startswith("@"):
            if int(line[1:], 16) >= mc.MEMORY_SIZE // mc.BEAT_BYTES:
                raise AssertionError(f"{folder.name} mem address {line}")
        elif not re.fullmatch(r"[0-9a-f]{64}", line):
            raise AssertionError(f"{folder.name} mem line {line!r}")


class CaseFileTest(unittest.TestCase):
    def test_case_format(self):
        for name in gen_cases.CASES:
            check_case(gen_cases.CASES_DIR / name)

    def test_cases_up_to_date(self):
        with tempfile.TemporaryDirectory() as root:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(gen_cases.main([], root), 0)
            for name in gen_cases.CASES:
                for file in CASE_FILES:
                    fresh = (pathlib.Path(root) / name / file).read_text()
                    committed = (gen_cases.CASES_DIR / name / file).read_text()
                    self.assertTrue(fresh == committed, f"{name}/{file} differs from the generator")


if __name__ == "__main__":
    unittest.main()
