"""Self-checks of the reference model, the encoder and the committed test vectors."""

import filecmp
import math
import os
import random
import re
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dmr_model as model  # noqa: E402
import encoder  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")


def token(run, level):
    return model.make_token(run, level)


def empty_tiles(count):
    return [0] * count


class RowRule(unittest.TestCase):
    def decode(self, first_tile, rest=model.TILES_PER_STRIPE - 1):
        return model.decode_tokens(first_tile + empty_tiles(rest))

    def test_empty_tile_examines_one_token(self):
        decoded = self.decode([0])
        self.assertEqual(decoded.examined[:4], [1, 0, 0, 0])
        self.assertFalse(decoded.malformed)
        self.assertEqual(decoded.bubbles, 0)

    def test_row_closed_by_own_last_level(self):
        tokens = [token(0, 1), token(0, 2), token(0, 3), token(4, 4), 0]
        decoded = self.decode(tokens)
        self.assertEqual(decoded.levels[0][:8], [1, 2, 3, 0, 0, 0, 0, 4])
        self.assertEqual(decoded.examined[:4], [4, 1, 0, 0])
        self.assertFalse(decoded.malformed)

    def test_row_closed_by_later_level(self):
        tokens = [token(0, 1), token(1, 2), token(0, 3), token(10, -4), 0]
        decoded = self.decode(tokens)
        self.assertEqual(decoded.examined[:4], [4, 2, 0, 0])
        self.assertEqual(decoded.levels[0][0:4], [1, 0, 2, 3])
        self.assertEqual(decoded.levels[0][14], -4)

    def test_skipped_rows_examine_the_closing_level(self):
        decoded = self.decode([token(31, 5), 0])
        self.assertEqual(decoded.examined[:4], [1, 1, 1, 2])
        self.assertEqual(decoded.levels[0][31], 5)
        self.assertFalse(decoded.malformed)

    def test_five_tokens_cost_one_bubble(self):
        tokens = [token(0, 1), token(0, 2), token(0, 3), token(0, 4), 0]
        decoded = self.decode(tokens)
        self.assertEqual(decoded.examined[0], 5)
        self.assertEqual(decoded.bubbles, 1)
        self.assertEqual(decoded.dense_rows, 1)
        self.assertIn("dense row", decoded.reasons)

    def test_nine_tokens_cost_two_bubbles(self):
        tokens = [token(24, 1)] + [token(0, level) for level in range(2, 9)] + [0]
        decoded = self.decode(tokens)
        self.assertEqual(decoded.examined[:4], [1, 1, 1, 9])
        self.assertEqual(decoded.bubbles, 2)
        self.assertEqual(decoded.levels[0][24:32], list(range(1, 9)))

    def test_bubbles_by_examined_count(self):
        self.assertEqual([model.row_bubbles(count) for count in range(10)], [0, 0, 0, 0, 0, 1, 1, 1, 1, 2])

    def test_position_past_31_starts_the_next_tile(self):
        tokens = [token(0, 7), token(31, 9), 0, 0]
        decoded = self.decode(tokens, model.TILES_PER_STRIPE - 3)
        self.assertEqual(decoded.examined[:8], [2, 1, 1, 1, 1, 1, 1, 2])
        self.assertEqual(decoded.levels[0][0], 7)
        self.assertEqual(decoded.levels[1][31], 9)
        self.assertEqual(decoded.consumed, len(tokens) + model.TILES_PER_STRIPE - 3)
        self.assertEqual(decoded.reasons, ["row 3 closed by a level"])

    def test_missing_end_of_tile_shifts_later_tiles(self):
        tokens = [token(0, 7), token(0, 8), 0]
        decoded = model.decode_tokens(tokens + empty_tiles(model.TILES_PER_STRIPE - 3))
        self.assertEqual(decoded.levels[0][:3], [7, 8, 0])
        self.assertEqual(decoded.reasons, ["tokens ran out"])

    def test_tokens_run_out_as_end_of_tile(self):
        decoded = model.decode_tokens([token(0, 3), token(9, -2)])
        self.assertEqual(decoded.levels[0][0], 3)
        self.assertEqual(decoded.levels[0][10], -2)
        self.assertTrue(all(not any(levels) for levels in decoded.levels[1:]))
        self.assertEqual(decoded.reasons, ["tokens ran out"])

    def test_one_padding_token_is_legal(self):
        decoded = model.decode_tokens(empty_tiles(model.TILES_PER_STRIPE) + [0])
        self.assertFalse(decoded.malformed)
        self.assertEqual(decoded.leftover, 1)

    def test_two_extra_tokens_are_malformed(self):
        decoded = model.decode_tokens(empty_tiles(model.TILES_PER_STRIPE) + [token(0, 1), 0])
        self.assertEqual(decoded.reasons, ["extra tokens"])

    def test_reserved_bits_and_end_runs_are_ignored(self):
        tokens = [model.make_token(0, 5, 7), model.make_token(17, 0, 3)]
        decoded = self.decode(tokens)
        self.assertEqual(decoded.levels[0][0], 5)
        self.assertEqual(decoded.examined[:2], [2, 0])
        self.assertFalse(decoded.malformed)

    def test_token_word_order(self):
        words = [model.make_header(1), 0x0000_0805]
        self.assertEqual(model.stored_tokens(words), [0x0805, 0x0000])


class Header(unittest.TestCase):
    def test_checks(self):
        good = [model.make_header(2), 0, 0]
        self.assertEqual(model.header_errors(good), [])
        self.assertEqual(model.header_errors([model.make_header(2, tag=0xC4), 0, 0]), ["tag"])
        self.assertEqual(model.header_errors([model.make_header(2, stripe=320), 0, 0]), ["stripe"])
        self.assertEqual(model.header_errors([model.make_header(2, stripe=319), 0, 0]), [])
        self.assertEqual(model.header_errors([model.make_header(0)]), ["length zero"])
        self.assertEqual(model.header_errors([model.make_header(3), 0, 0]), ["length mismatch"])
        self.assertEqual(model.header_errors([model.make_header(2, reserved=0x1F), 0, 0]), [])

    def test_words_after_the_limit_are_dropped(self):
        words = [model.make_header(1023)] + list(range(1, 1030))
        self.assertEqual(len(model.stored_tokens(words)), model.MAX_TOKENS)
        self.assertEqual(model.header_errors(words), ["length mismatch"])


class Constants(unittest.TestCase):
    @staticmethod
    def formula8(x, u):
        scale = math.sqrt(1 / 8) if u == 0 else 0.5
        return round(8192 * scale * math.cos((2 * x + 1) * u * math.pi / 16))

    @staticmethod
    def formula4(y, v):
        scale = 0.5 if v == 0 else math.sqrt(0.5)
        return round(4096 * scale * math.cos((2 * y + 1) * v * math.pi / 8))

    @staticmethod
    def specification_table(name, size):
        with open(os.path.join(ROOT, "doc", "specification.rst")) as handle:
            text = handle.read()
        rows = re.findall(r"^\s+%s=(\d):((?:\s+-?\d+){%d})\s*$" % (name, size), text, re.MULTILINE)
        return {int(index): [int(value) for value in values.split()] for index, values in rows}

    def test_specification_k8_matches_formula(self):
        table = self.specification_table("x", 8)
        self.assertEqual(sorted(table), list(range(8)))
        for x in range(8):
            self.assertEqual(table[x], [self.formula8(x, u) for u in range(8)])
            self.assertEqual(model.K8[x], table[x])

    def test_specification_k4_matches_formula(self):
        table = self.specification_table("y", 4)
        self.assertEqual(sorted(table), list(range(4)))
        for y in range(4):
            self.assertEqual(table[y], [self.formula4(y, v) for v in range(4)])
            self.assertEqual(model.K4[y], table[y])

    def test_constants_fit_13_bits(self):
        for value in [k for row in model.K8 + model.K4 for k in row]:
            self.assertTrue(-4096 <= value < 4096)


class Transform(unittest.TestCase):
    def test_row_pass_fits_18_bits(self):
        worst = 0
        for x in range(8):
            for sign in (1, -1):
                row = [sign * (-32640 if k < 0 else 32640) for k in model.K8[x]]
                worst = max(worst, max(abs(value) for value in model.row_pass(row)))
        self.assertLess(worst, 1 << 17)

    def test_row_pass_rounds_half_up(self):
        # 3 * 2896 - 16 * 799 = -4096, exactly half a step below zero
        self.assertEqual(model.row_pass([3, 0, 0, 0, 0, 0, 0, -16])[0], 0)
        self.assertEqual(model.row_pass([-3, 0, 0, 0, 0, 0, 0, 16])[0], 1)

    def test_column_pass_rounds_half_up(self):
        # 10 * 2676 - 26 * 1108 = -2048
        rows = [[value] + [0] * 7 for value in (0, 10, 0, -26)]
        self.assertEqual(model.column_pass(rows)[0][0], 0)
        rows = [[-value] + [0] * 7 for value in (0, 10, 0, -26)]
        self.assertEqual(model.column_pass(rows)[0][0], 1)

    def test_integer_transform_follows_float(self):
        rng = random.Random(5)
        for _ in range(300):
            coefficients = [int(rng.gauss(0, 60)) for _ in range(model.COEFFICIENTS)]
            exact = encoder.float_inverse(coefficients)
            fixed = model.inverse_transform(coefficients)
            for y in range(4):
                for x in range(8):
                    if abs(exact[y][x]) < 127:
                        self.assertLessEqual(abs(fixed[y][x] - exact[y][x]), 1.5)

    def test_dc_only_tile_is_flat(self):
        offsets = model.inverse_transform([566] + [0] * 31)
        self.assertEqual(offsets, [[100] * 8] * 4)

    def test_column_pass_saturates(self):
        self.assertEqual(model.inverse_transform([127 * 255] + [0] * 31), [[127] * 8] * 4)
        self.assertEqual(model.inverse_transform([-128 * 255] + [0] * 31), [[-128] * 8] * 4)


class RoundTrip(unittest.TestCase):
    def test_encoder_and_decoder_agree_within_quantization(self):
        qtable = encoder.default_qtable()
        stripe = encoder.mura_stripe(random.Random(3))
        tiles = encoder.encode_stripe(stripe, qtable)
        rebuild = model.rebuild_tokens(encoder.stripe_tokens(tiles), qtable)
        self.assertFalse(rebuild.decoded.malformed)
        self.assertEqual(rebuild.decoded.levels, tiles)

        checked = 0
        for index in range(model.TILES_PER_STRIPE):
            band, color, tile = model.tile_fields(index)
            steps = qtable[color]
            original = encoder.tile_offsets(stripe, index)
            coefficients = encoder.forward_transform(original)
            levels = encoder.quantize(coefficients, steps)
            if levels != tiles[index]:
                continue
            bound = 1.5 + sum(steps[p] / 2 * self.basis_peak(p) for p in range(model.COEFFICIENTS))
            for line in range(model.LINES):
                word = rebuild.buffer[band][model.buffer_address(color, line, tile)]
                for x, offset in enumerate(model.unpack_offsets(word)):
                    self.assertLessEqual(abs(offset - original[line][x]), bound)
            checked += 1
        self.assertGreater(checked, 600)

    @staticmethod
    def basis_peak(p):
        v, u = divmod(p, 8)
        return (0.5 if v == 0 else math.sqrt(0.5)) * (math.sqrt(1 / 8) if u == 0 else 0.5)

    def test_legal_tiles_never_examine_five_tokens(self):
        qtable = encoder.default_qtable()
        rng = random.Random(8)
        for _ in range(500):
            levels = [encoder.integer(rng, -3, 3) for _ in range(model.COEFFICIENTS)]
            legal = encoder.make_legal(levels, qtable[0])
            decoded = model.decode_tokens(encoder.tile_tokens(legal) + empty_tiles(model.TILES_PER_STRIPE - 1))
            self.assertEqual(decoded.levels[0], legal)
            self.assertEqual(decoded.examined[:4], encoder.examined_counts(legal))
            self.assertLessEqual(max(decoded.examined), 4)


class LimitRecord(unittest.TestCase):
    def test_limit_record_is_full_and_never_stalls(self):
        words = encoder.record_words(encoder.stripe_tokens(encoder.limit_tiles(12)))
        self.assertEqual(len(words), 1 + model.MAX_TOKEN_WORDS)
        tokens = model.stored_tokens(words)
        self.assertEqual(len(tokens), model.MAX_TOKENS)
        decoded = model.decode_tokens(tokens)
        self.assertEqual(decoded.consumed, model.MAX_TOKENS)
        self.assertEqual(decoded.bubbles, 0)
        self.assertFalse(decoded.malformed)
        self.assertEqual(max(decoded.examined), 4)
        self.assertEqual(sum(1 for count in decoded.examined if count == 4), 88 * 4 + 2)


class Records(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.qtable = encoder.default_qtable()
        cls.records = gen_cases.typical_records(cls.qtable)
        cls.records.update(gen_cases.special_records(cls.qtable))

    def decoded(self, name):
        return model.rebuild_record(self.records[name], self.qtable).decoded

    def test_malformed_rows_of_five_and_nine(self):
        row5 = self.decoded("row5")
        row9 = self.decoded("row9")
        self.assertEqual((max(row5.examined), row5.dense_rows, row5.bubbles), (5, 1, 1))
        self.assertEqual((max(row9.examined), row9.dense_rows, row9.bubbles), (9, 1, 2))

    def test_most_bubbles(self):
        bubbles = self.decoded("bubbles")
        self.assertEqual((bubbles.dense_rows, bubbles.bubbles), (331, 331))
        self.assertEqual(bubbles.reasons, ["dense row"])
        most = self.decoded("bubbles_max")
        self.assertEqual(most.bubbles, model.MAX_TOKENS // 4)
        self.assertEqual(most.examined[:4], [1, 0, 0, 0])
        self.assertEqual(most.reasons, ["dense row", "row 3 closed by a level", "tokens ran out"])

    def test_empty_record(self):
        words = self.records["empty"]
        self.assertEqual(len(words), 361)
        rebuild = model.rebuild_record(words, self.qtable)
        self.assertFalse(rebuild.decoded.malformed)
        self.assertTrue(all(word == 0 for band in rebuild.buffer for word in band))

    def test_saturating_record_reaches_both_ends(self):
        rebuild = model.rebuild_record(self.records["saturate"], self.qtable)
        offsets = {x for band in rebuild.buffer for word in band for x in model.unpack_offsets(word)}
        self.assertIn(127, offsets)
        self.assertIn(-128, offsets)

    def test_typical_records_are_legal(self):
        for name in ("typical_1", "typical_2", "typical_3", "typical_4", "reserved", "limit", "empty"):
            decoded = self.decoded(name)
            self.assertFalse(decoded.malformed, name)
            self.assertEqual(decoded.bubbles, 0, name)

    def test_malformed_records_are_flagged(self):
        expected = {
            "past31": "row 3 closed by a level",
            "past31_word": "row 3 closed by a level",
            "runout": "tokens ran out",
            "extra": "extra tokens",
            "bubbles": "dense row",
        }
        for name, reason in expected.items():
            self.assertIn(reason, self.decoded(name).reasons, name)

    def test_bad_headers_have_no_rebuild(self):
        for name in ("bad_tag", "bad_length_zero", "bad_length_over", "bad_length_under", "bad_overlong"):
            self.assertIsNone(model.rebuild_record(self.records[name], self.qtable), name)


class TileBuffer(unittest.TestCase):
    def test_word_packing(self):
        offsets = [0, 1, -1, 127, -128, 5, -6, 64]
        word = model.pack_offsets(offsets)
        self.assertEqual(word, 0x40FA05807FFF0100)
        self.assertEqual(model.unpack_offsets(word), offsets)

    def test_write_order_and_addresses(self):
        rebuild = model.rebuild_tokens(empty_tiles(model.TILES_PER_STRIPE), encoder.default_qtable())
        self.assertEqual(len(rebuild.writes), model.STRIPE_WORDS)
        self.assertEqual(rebuild.writes[0][:2], (0, 0))
        self.assertEqual(rebuild.writes[1][:2], (0, 80))
        self.assertEqual(rebuild.writes[4][:2], (0, 1))
        self.assertEqual(rebuild.writes[4 * 80][:2], (0, 320))
        self.assertEqual(rebuild.writes[4 * 240][:2], (1, 0))
        addresses = {(band, address) for band, address, _ in rebuild.writes}
        self.assertEqual(len(addresses), model.STRIPE_WORDS)

    def test_qtable_registers(self):
        qtable = [[p + 32 * c for p in range(32)] for c in range(3)]
        registers = model.qtable_registers(qtable)
        self.assertEqual(len(registers), 24)
        self.assertEqual(registers[0], 0x03020100)
        self.assertEqual(registers[9], 0x27262524)


class PixelPath(unittest.TestCase):
    def test_r5_fraction_saturates(self):
        levels = (0, 256, 768)
        reciprocals = (model.reciprocal(0, 256), model.reciprocal(256, 768))
        self.assertEqual(reciprocals[1], 128)
        self.assertEqual(model.select_bands(767, levels, reciprocals), (1, 2, 255))
        self.assertEqual(model.select_bands(768, levels, reciprocals), (2, 2, 0))

    def test_wide_intervals_saturate_at_their_last_code(self):
        for low, high in ((0, 512), (100, 900), (0, 1023), (16, 530)):
            reciprocal = model.reciprocal(low, high)
            _, _, fraction = model.select_bands(high - 1, (low, high, 1023 if high < 1023 else 1023), (reciprocal, 0))
            self.assertEqual(fraction, 255, (low, high))

    def test_levels_and_outer_bands(self):
        levels = (64, 256, 768)
        reciprocals = (model.reciprocal(64, 256), model.reciprocal(256, 768))
        self.assertEqual(model.select_bands(63, levels, reciprocals), (0, 0, 0))
        self.assertEqual(model.select_bands(64, levels, reciprocals), (0, 1, 0))
        self.assertEqual(model.select_bands(256, levels, reciprocals), (1, 2, 0))
        self.assertEqual(model.select_bands(1023, levels, reciprocals), (2, 2, 0))

    def test_equal_levels(self):
        self.assertEqual(model.select_bands(300, (300, 300, 700), (0, 164)), (1, 2, 0))
        self.assertEqual(model.select_bands(500, (500, 500, 500), (0, 0)), (2, 2, 0))
        self.assertEqual(model.select_bands(499, (500, 500, 500), (0, 0)), (0, 0, 0))

    def test_reciprocals(self):
        self.assertEqual(model.reciprocal(0, 1), 65535)
        self.assertEqual(model.reciprocal(0, 3), 21845)
        self.assertEqual(model.reciprocal(256, 768), 128)
        self.assertEqual(model.reciprocal(5, 5), 0)

    def test_delta_rounds_half_up_and_stays_in_range(self):
        flat = ((0, 0, 0), (0, 0))
        self.assertEqual(model.correction(500, *flat, (2, 2, 2)), 1)
        self.assertEqual(model.correction(500, *flat, (-2, -2, -2)), 0)
        self.assertEqual(model.correction(500, *flat, (-6, -6, -6)), -1)
        self.assertEqual(model.correction(500, *flat, (127, 127, 127)), 32)
        self.assertEqual(model.correction(500, *flat, (-128, -128, -128)), -32)
        self.assertEqual(model.correct_subpixel(1020, *flat, (127, 127, 127)), 1023)
        self.assertEqual(model.correct_subpixel(3, *flat, (-128, -128, -128)), 0)

    def test_interpolation(self):
        levels = (0, 256, 768)
        reciprocals = (256, 128)
        # f = 128 halfway up band 0 to 1: P = 256*40 + 128*(-40) = 5120, delta = 5
        self.assertEqual(model.correction(128, levels, reciprocals, (40, 0, 99)), 5)

    def test_pixel_word(self):
        buffer = [[0] * model.BAND_WORDS for _ in range(model.BANDS)]
        buffer[2][model.buffer_address(1, 2, 3)] = model.pack_offsets([0, 0, 0, 0, 0, 40, 0, 0])
        data = (1023 << 20) | (1000 << 10) | 1000
        corrected = model.correct_pixel(data, 2, 29, buffer, (0, 10, 20), (6554, 6554))
        self.assertEqual(corrected, (1023 << 20) | (1010 << 10) | 1000)

    def test_control_bits_bypass_their_colors(self):
        self.assertEqual(model.bypassed_colors(0x01), (False, False, False))
        self.assertEqual(model.bypassed_colors(0x02), (True, True, True))
        self.assertEqual(model.bypassed_colors(0x04), (True, False, False))
        self.assertEqual(model.bypassed_colors(0x08), (False, True, False))
        self.assertEqual(model.bypassed_colors(0x10), (False, False, True))
        self.assertEqual(model.bypassed_colors(0x1C), (True, True, True))
        self.assertEqual(model.bypassed_colors(0x0A), (True, True, True))
        self.assertEqual(model.bypassed_colors(0xE1), (False, False, False))

    def test_per_color_bypass(self):
        # every color corrected at this pixel, so each bypass shows
        buffer = [[0] * model.BAND_WORDS for _ in range(model.BANDS)]
        for color, offset in enumerate((40, -36, 24)):
            for band in range(model.BANDS):
                buffer[band][model.buffer_address(color, 1, 5)] = model.pack_offsets([offset] * 8)
        levels = (64, 400, 900)
        reciprocals = (model.reciprocal(64, 400), model.reciprocal(400, 900))
        data = (500 << 20) | (300 << 10) | 700
        fields = [500, 300, 700]
        corrected = model.correct_pixel(data, 1, 42, buffer, levels, reciprocals)
        self.assertEqual(corrected, (510 << 20) | (291 << 10) | 706)
        for control in range(32):
            bypassed = model.bypassed_colors(control)
            result = model.correct_pixel(data, 1, 42, buffer, levels, reciprocals, bypassed)
            for color in range(model.COLORS):
                shift = 20 - 10 * color
                expected = fields[color] if bypassed[color] else corrected >> shift & 0x3FF
                self.assertEqual(result >> shift & 0x3FF, expected, (control, color))
        all_bypassed = model.correct_pixel(data, 1, 42, buffer, levels, reciprocals, (True, True, True))
        self.assertEqual(all_bypassed, data)


class LowBypass(unittest.TestCase):
    def test_example_of_the_specification(self):
        levels = (64, 256, 768)
        reciprocals = (model.reciprocal(64, 256), model.reciprocal(256, 768))
        offsets = (127, 0, 0)
        self.assertEqual(model.correct_subpixel(0, levels, reciprocals, offsets), 32)
        self.assertEqual(model.correct_subpixel(0, levels, reciprocals, offsets, True), 0)
        self.assertEqual(model.correct_subpixel(63, levels, reciprocals, offsets, True), 63)
        for value in (64, 65, 255, 767, 1023):
            self.assertEqual(model.correct_subpixel(value, levels, reciprocals, offsets, True),
                             model.correct_subpixel(value, levels, reciprocals, offsets), value)
        self.assertNotEqual(model.correct_subpixel(64, levels, reciprocals, offsets, True), 64)

    def test_levels_out_of_order(self):
        # below L0 but at or above L1 takes the second row and stays corrected
        levels = (600, 300, 900)
        reciprocals = (model.reciprocal(600, 300), model.reciprocal(300, 900))
        offsets = (-80, 60, 100)
        self.assertEqual(model.select_bands(599, levels, reciprocals)[:2], (1, 2))
        self.assertFalse(model.last_row(599, levels))
        self.assertFalse(model.last_row(300, levels))
        self.assertTrue(model.last_row(299, levels))
        self.assertEqual(model.correct_subpixel(599, levels, reciprocals, offsets, True),
                         model.correct_subpixel(599, levels, reciprocals, offsets))
        self.assertNotEqual(model.correct_subpixel(599, levels, reciprocals, offsets), 599)
        self.assertEqual(model.correct_subpixel(299, levels, reciprocals, offsets), 279)
        self.assertEqual(model.correct_subpixel(299, levels, reciprocals, offsets, True), 299)
        # L2 below L0: a subpixel between them takes the first row
        self.assertFalse(model.last_row(250, (500, 800, 200)))
        self.assertTrue(model.last_row(199, (500, 800, 200)))

    def test_first_level_zero_changes_nothing(self):
        rng = random.Random(31)
        for _ in range(300):
            levels = (0, rng.randint(0, 1023), rng.randint(0, 1023))
            reciprocals = (rng.randint(0, 65535), rng.randint(0, 65535))
            offsets = tuple(rng.randint(-128, 127) for _ in range(3))
            value = rng.randint(0, 1023)
            self.assertEqual(model.correct_subpixel(value, levels, reciprocals, offsets, True),
                             model.correct_subpixel(value, levels, reciprocals, offsets))

    def test_each_subpixel_alone_and_under_the_bypass_bits(self):
        buffer = [[0] * model.BAND_WORDS for _ in range(model.BANDS)]
        for color, offset in enumerate((40, -36, 24)):
            for band in range(model.BANDS):
                buffer[band][model.buffer_address(color, 1, 5)] = model.pack_offsets([offset] * 8)
        levels = (64, 400, 900)
        reciprocals = (model.reciprocal(64, 400), model.reciprocal(400, 900))
        for low_color in range(model.COLORS):
            fields = [500, 300, 700]
            fields[low_color] = 63
            data = fields[0] << 20 | fields[1] << 10 | fields[2]
            corrected = model.correct_pixel(data, 1, 42, buffer, levels, reciprocals)
            for control in range(64):
                bypassed = model.bypassed_colors(control)
                result = model.correct_pixel(data, 1, 42, buffer, levels, reciprocals, bypassed,
                                             model.low_bypassed(control))
                for color in range(model.COLORS):
                    shift = 20 - 10 * color
                    kept = bypassed[color] or (color == low_color and control & 0x20)
                    expected = fields[color] if kept else corrected >> shift & 0x3FF
                    self.assertEqual(result >> shift & 0x3FF, expected, (low_color, control, color))
                    self.assertNotEqual(corrected >> shift & 0x3FF, fields[color])

    def test_control_bit(self):
        self.assertFalse(model.low_bypassed(0x1F))
        self.assertTrue(model.low_bypassed(0x20))
        self.assertTrue(model.low_bypassed(0xFFFFFFE1))

    def test_low_cases_take_the_last_row_often(self):
        cases = gen_cases.pixel_low_cases()
        changed = sum(1 for levels, reciprocals, offsets, value in cases
                      if model.correct_subpixel(value, levels, reciprocals, offsets, True)
                      != model.correct_subpixel(value, levels, reciprocals, offsets))
        self.assertGreater(changed, 200)


class CommittedCases(unittest.TestCase):
    def test_cases_are_current(self):
        self.assertTrue(os.path.isdir(CASES), "tests/cases is missing")
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.generate(folder)
            names = sorted(os.listdir(folder))
            # the fault patches beside the cases are written by hand
            committed = sorted(name for name in os.listdir(CASES) if name not in ("README.rst", "faults"))
            self.assertEqual(names, committed)
            _, mismatch, errors = filecmp.cmpfiles(folder, CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_cases_stay_small(self):
        total = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
        self.assertLess(total, 2_000_000)


if __name__ == "__main__":
    unittest.main()
