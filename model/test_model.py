# ==========================================================================
# test_model.py : reference model and case generator tests
# ==========================================================================

import filecmp
import json
import os
import random
import shutil
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
BUILD = os.path.join(REPO, "build", "model")
sys.path.insert(0, HERE)

import gen_cases
import rr_model as rr

LANE_VALUES = range(4, 11)
LAST_PASS_LANES = {4: 4, 5: 3, 6: 2, 7: 4, 8: 8, 9: 5, 10: 8}


def single_pixel(y0, x0, value=1):
    return lambda y, x: value if (y, x) == (y0, x0) else 0


def single_tap(dy, dx, value=1):
    taps = [0] * rr.TAPS
    taps[rr.tap_number(dy, dx)] = value
    return taps


def nonzero_responses(taps, pixel, rows, columns):
    found = []
    for y in rows:
        for x in columns:
            re, _ = rr.response(taps, [0] * rr.TAPS, rr.window(pixel, y, x))
            if re:
                found.append((y, x, re))
    return found


# --------------------------------------------------------------------------
# Number formats
# --------------------------------------------------------------------------

class NumberFormats(unittest.TestCase):

    def test_round_example(self):
        self.assertEqual(rr.round_output(3, 1), 2)

    def test_round_half_up(self):
        self.assertEqual(rr.round_output(5, 1), 3)
        self.assertEqual(rr.round_output(4, 2), 1)
        self.assertEqual(rr.round_output(6, 2), 2)
        self.assertEqual(rr.round_output(5, 2), 1)

    def test_shift_zero_saturates(self):
        self.assertEqual(rr.round_output(0, 0), 0)
        self.assertEqual(rr.round_output(65535, 0), 65535)
        self.assertEqual(rr.round_output(65536, 0), 65535)
        self.assertEqual(rr.round_output(2 ** 50 - 1, 0), 65535)

    def test_shift_max(self):
        self.assertEqual(rr.round_output(2 ** 50 - 1, 63), 0)
        self.assertEqual(rr.round_output(2 ** 62, 63), 1)

    def test_sat16(self):
        self.assertEqual(rr.sat16(0), 0)
        self.assertEqual(rr.sat16(65535), 65535)
        self.assertEqual(rr.sat16(65536), 65535)
        self.assertEqual(rr.round_output(131069, 1), 65535)
        self.assertEqual(rr.round_output(131068, 1), 65534)

    def test_blend_rounds_half_up(self):
        self.assertEqual(rr.blend(64, 64, 300), 1)
        self.assertEqual(rr.blend(63, 63, 300), 0)
        self.assertEqual(rr.blend(192, 192, 0), 2)
        self.assertEqual(rr.blend(-64, -64, 1023), 0)
        self.assertEqual(rr.blend(-65, -65, 1023), -1)
        self.assertEqual(rr.blend(-192, -192, 512), -1)

    def test_blend_weight_ends(self):
        self.assertEqual(rr.blend(1280, 0, 1023), 10)
        self.assertEqual(rr.blend(1280, 0, 0), 0)
        self.assertEqual(rr.blend(0, 1280, 0), 10)
        self.assertEqual(rr.blend(0, 1280, 1023), 0)

    def test_blend_extremes_fit_18_bits(self):
        low = rr.response([-512] * rr.TAPS, [511] * rr.TAPS, [255] * rr.TAPS)
        self.assertEqual(low, (-15797760, 15766905))
        self.assertEqual(rr.blend(low[0], low[0], 700), -123420)
        self.assertEqual(rr.blend(low[1], low[1], 700), 123179)
        for value in (rr.blend(low[0], low[0], 0), rr.blend(low[1], low[1], 0)):
            self.assertTrue(-2 ** 17 <= value < 2 ** 17)

    def test_intensity(self):
        blends = [(1, 0), (0, 2), (1, 1), (0, 0), (3, -4), (2, 2)]
        self.assertEqual(rr.intensity([1, 2, 3, 4, 5, 6], blends), 188)

    def test_intensity_bound(self):
        largest = rr.intensity([4095] * 6, [(-123420, -123420)] * 6)
        self.assertLess(largest, 2 ** 50)

    def test_signed(self):
        self.assertEqual(rr.signed(0x3FF, 10), -1)
        self.assertEqual(rr.signed(0x200, 10), -512)
        self.assertEqual(rr.signed(0x1FF, 10), 511)


# --------------------------------------------------------------------------
# Convolution orientation
# --------------------------------------------------------------------------

class Convolution(unittest.TestCase):

    def test_tap_numbers(self):
        self.assertEqual(rr.tap_number(0, 0), 0)
        self.assertEqual(rr.tap_number(5, 5), 60)
        self.assertEqual(rr.tap_number(10, 10), 120)

    def test_centre_tap_is_identity(self):
        pixel = lambda y, x: (7 * y + 3 * x) & 0xFF
        taps = single_tap(5, 5)
        for y, x in ((0, 0), (4, 9), (11, 2047)):
            re, im = rr.response(taps, taps, rr.window(pixel, y, x))
            self.assertEqual((re, im), (pixel(y, x), pixel(y, x)))

    def test_corner_tap_moves_pixel_down_right(self):
        found = nonzero_responses(single_tap(0, 0, 3), single_pixel(2, 20, 5),
                                  range(-5, 17), range(5, 40))
        self.assertEqual(found, [(7, 25, 15)])

    def test_offcentre_tap(self):
        found = nonzero_responses(single_tap(2, 7, -4), single_pixel(3, 10, 9),
                                  range(-5, 17), range(0, 30))
        self.assertEqual(found, [(6, 8, -36)])


# --------------------------------------------------------------------------
# Passes and blocks
# --------------------------------------------------------------------------

class Passes(unittest.TestCase):

    def entries(self, s=4):
        return [(512, s)] * rr.COLUMNS

    def test_pass_count(self):
        self.assertEqual(rr.pass_count(8), 256)
        self.assertEqual(rr.pass_count(7), 293)
        self.assertEqual(rr.pass_count(10), 205)

    def test_last_pass_lanes(self):
        for lanes in LANE_VALUES:
            last = rr.pass_columns(lanes, rr.pass_count(lanes) - 1)
            self.assertEqual(len(last), LAST_PASS_LANES[lanes])
            self.assertEqual(last[-1], 2047)

    def test_uniform_pass_cycles(self):
        s_min, s_max, err = rr.pass_bracket(8, 10, self.entries())
        self.assertEqual((s_min, s_max, err), (4, 4, False))
        self.assertEqual(rr.pass_cycles(s_min, s_max), 1452)

    def test_straddle_pass_cycles(self):
        entries = self.entries()
        for c in range(84, 88):
            entries[c] = (0, 5)
        self.assertEqual(rr.pass_bracket(8, 10, entries), (4, 5, False))
        self.assertEqual(rr.pass_cycles(4, 5), 2178)
        self.assertEqual(rr.pass_cycles(2, 5), 3630)

    def test_sample_fifteen_taken_as_fourteen(self):
        self.assertEqual(rr.taken_sample(15), (14, True))
        self.assertEqual(rr.taken_sample(14), (14, False))
        entries = self.entries(14)
        entries[83] = (100, 15)
        self.assertEqual(rr.pass_bracket(8, 10, entries), (14, 14, True))
        self.assertEqual(rr.pass_cycles(14, 14), 1452)
        entries = self.entries(13)
        entries[80] = (100, 15)
        self.assertEqual(rr.pass_bracket(8, 10, entries), (13, 14, True))

    def test_inactive_lanes_ignored(self):
        entries = self.entries(6)
        entries[2043] = (0, 0)
        self.assertEqual(rr.pass_bracket(7, 292, entries), (6, 6, False))

    def test_max_passes(self):
        self.assertEqual(rr.max_passes(4), 81)
        self.assertEqual(rr.max_passes(7), 46)
        self.assertEqual(rr.max_passes(8), 40)
        self.assertEqual(rr.max_passes(10), 32)

    def test_block_words(self):
        self.assertEqual(rr.block_words(0, 7), 3)
        self.assertEqual(rr.block_words(0, 319), 42)
        self.assertEqual(rr.block_words(2044, 2047), 2)
        for lanes in LANE_VALUES:
            passes = rr.max_passes(lanes)
            for block in rr.run_blocks(lanes, passes, 0):
                self.assertLessEqual(block.words, rr.MAX_WORDS)

    def test_blocks_at_row_end(self):
        blocks = rr.run_blocks(8, 3, 251)
        self.assertEqual(blocks, [rr.Block(251, 253, 2008, 2031, 5),
                                  rr.Block(254, 255, 2032, 2047, 4)])
        blocks = rr.run_blocks(7, 2, 290)
        self.assertEqual(blocks[-1], rr.Block(292, 292, 2044, 2047, 2))

    def test_start_limits(self):
        self.assertFalse(rr.start_allowed(8, 0, 0))
        self.assertFalse(rr.start_allowed(8, 41, 0))
        self.assertTrue(rr.start_allowed(8, 40, 255))
        self.assertFalse(rr.start_allowed(8, 40, 256))
        self.assertTrue(rr.start_allowed(7, 46, 292))
        self.assertFalse(rr.start_allowed(7, 47, 0))


# --------------------------------------------------------------------------
# Memory layouts and host access
# --------------------------------------------------------------------------

class Memories(unittest.TestCase):

    def test_kernel_grid_address(self):
        self.assertEqual(rr.kernel_grid_address(0, 0, 0), 0x8000)
        self.assertEqual(rr.kernel_grid_address(5, 3, 2), 0xA838)
        self.assertEqual(rr.kernel_grid_address(15, 120, 3), 0xFF8C)

    def test_kernel_grid_word(self):
        taps = [([0] * rr.TAPS, [0] * rr.TAPS) for _ in range(rr.KERNELS)]
        taps[1][0][7] = -1
        taps[1][1][7] = 1
        taps[5][0][7] = -512
        word = rr.kernel_grid_word(taps, 7)
        self.assertEqual(word, (0x3FF << 30) | (1 << 20) | (0x200 << 110))
        self.assertEqual(rr.kernel_grid_taps(word)[1], (-1, 1))
        self.assertEqual(rr.kernel_grid_taps(word)[5], (-512, 0))
        self.assertEqual(word >> 120, 0)

    def test_weight_map_layout(self):
        entries = [(0, 0)] * rr.COLUMNS
        entries[21] = (5, 3)
        word = rr.weight_map_word(entries, 2)
        self.assertEqual(rr.weight_map_address(2, 2), 0x4028)
        self.assertEqual(rr.slice_of(word, 2), 0x0C050000)
        self.assertEqual(word, 0x0C05 << 80)

    def test_core_write_replaces_slice(self):
        core = rr.Core(8)
        address = rr.kernel_grid_address(3, 17, 0)
        self.assertTrue(core.write(address + 4, 0xFFFFFFFF))
        self.assertTrue(core.write(address + 12, 0x12345678))
        self.assertTrue(core.write(address + 4, 0x00000001))
        self.assertEqual(core.read(address + 4), 0x00000001)
        self.assertEqual(core.read(address + 12), 0x12345678)
        self.assertEqual(core.read(address), 0)

    def test_core_registers(self):
        core = rr.Core(7)
        self.assertEqual(core.read(rr.REG_ID), 0x52520007)
        self.assertEqual(core.read(rr.REG_PASSES), 46)
        self.assertFalse(core.write(rr.REG_ID, 1))
        self.assertFalse(core.write(rr.REG_PASSES + 2, 1))
        self.assertFalse(core.write(0x0038, 1))
        core.write(rr.REG_SHIFT, 0xFFFF)
        self.assertEqual(core.read(rr.REG_SHIFT), 63)
        core.write(rr.REG_PASSES, 0)
        self.assertFalse(core.write(rr.REG_CTRL, 1))
        core.write(rr.REG_PASSES, 2)
        core.write(rr.REG_FIRST_PASS, 293)
        self.assertFalse(core.write(rr.REG_CTRL, 1))
        core.write(rr.REG_FIRST_PASS, 292)
        self.assertTrue(core.write(rr.REG_CTRL, 1))


# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------

class Streams(unittest.TestCase):

    def test_mask_beats(self):
        pixel = lambda y, x: (x + 5 * y) & 0xFF
        beats = rr.mask_beats(8, 3, 251, pixel)
        self.assertEqual(len(beats), 22 * 5 + 22 * 4)
        self.assertEqual([first for first, _ in beats].count(1), 1)
        self.assertEqual(beats[0][0], 1)
        self.assertEqual(rr.unpack_pixels(beats[0][1]),
                         [(2003 - 25 + i) & 0xFF for i in range(8)])
        self.assertEqual(rr.unpack_pixels(beats[6][1])[0], (2003 + 8 - 20) & 0xFF)
        self.assertEqual(rr.unpack_pixels(beats[110][1])[0], (2027 - 25) & 0xFF)

    def test_output_beats_odd_lanes(self):
        results = [[1, 2, 3, 4, 5] for _ in range(rr.ROWS)]
        beats = rr.output_beats(results)
        self.assertEqual(len(beats), 36)
        self.assertEqual(beats[0], (0, 0x00020001))
        self.assertEqual(beats[2], (0, 0x00000005))
        self.assertEqual(beats[-1], (1, 0x00000005))
        self.assertEqual(sum(last for last, _ in beats), 1)

    def test_run_skips_beats_before_first(self):
        case = gen_cases.case_offcentre(8)
        case.shift = 3
        writes = gen_cases.setup_writes(case)
        beats = rr.mask_beats(8, case.passes, case.first_pass, case.image)
        core = rr.Core(8)
        for address, data in writes:
            core.write(address, data)
        plain = core.run(beats).output
        junk = [(0, 0xFFFFFFFFFFFFFFFF)] * 3
        self.assertEqual(core.run(junk + beats).output, plain)
        self.assertEqual(core.run(beats + junk).unused_beats, 3)
        with self.assertRaises(ValueError):
            core.run(beats[:-1])


# --------------------------------------------------------------------------
# Whole runs
# --------------------------------------------------------------------------

class Runs(unittest.TestCase):

    def test_core_matches_direct_render(self):
        for lanes in (5, 8):
            case = gen_cases.case_straddle(lanes)
            record, writes, beats, result = gen_cases.build(case)
            self.assertTrue(result.sample_err)
            self.assertEqual(record["total_pass_cycles"], 2178 * 2 + 1452 * 2)

    def test_band_halo_from_own_block(self):
        case = gen_cases.case_blocks(8)
        case.shift = 20
        direct = case.render()
        block = rr.run_blocks(8, case.passes, case.first_pass)[1]
        beats = rr.mask_beats(8, case.passes, case.first_pass, case.image)
        start = 22 * rr.run_blocks(8, case.passes, case.first_pass)[0].words
        first, data = beats[start]
        beats[start] = (first, data ^ 0xFF)
        core = rr.Core(8)
        for address, value in gen_cases.setup_writes(case):
            core.write(address, value)
        changed = core.run(beats).passes
        first = block.first_pass - case.first_pass
        for p in range(first):
            self.assertEqual(changed[p].intensities, direct[p].intensities)
        self.assertNotEqual(changed[first].intensities[0][0],
                            direct[first].intensities[0][0])
        self.assertEqual(changed[first].index, block.first_pass)

    def test_offcentre_positions(self):
        case = gen_cases.case_offcentre(8)
        record, _, _, result = gen_cases.build(case)
        columns = range(case.first_pass * 8, rr.COLUMNS)
        expected = {}
        for y, x, value in gen_cases.offcentre_pixels(case):
            if 0 <= y + 5 < rr.ROWS and x + 5 in columns:
                b = (1024 * gen_cases.OFFCENTRE_TAP * value + 2 ** 16) >> 17
                expected[(y + 5, x + 5)] = rr.round_output(b * b, case.shift)
        found = {}
        for r in result.passes:
            for row in range(rr.ROWS):
                for j, c in enumerate(r.columns):
                    value = rr.round_output(r.intensities[row][j], case.shift)
                    if value:
                        found[(row, c)] = value
        self.assertEqual(found, expected)
        self.assertEqual(len(expected), 5)
        self.assertIn((0, 2032), expected)
        self.assertIn((11, 2047), expected)


# --------------------------------------------------------------------------
# Case generator
# --------------------------------------------------------------------------

def hex_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")[:-1]


def output_values(path, record):
    lines = iter(hex_lines(path))
    values = []
    for active in (p["active_lanes"] for p in record["pass_list"]):
        for row in range(rr.ROWS):
            row_values = []
            for _ in range((active + 1) // 2):
                data = int(next(lines), 16) & 0xFFFFFFFF
                row_values += [data & 0xFFFF, data >> 16]
            values += row_values[:active]
    return values


def naive_output(directory, lanes):
    """Expected out.hex lines from setup.hex and mask.hex, written straight
    from the specification without the model."""
    registers, grid, weight_map = {}, {}, {}
    for line in hex_lines(os.path.join(directory, "setup.hex")):
        address, data = int(line[:4], 16), int(line[4:], 16)
        z = (address >> 2) & 3
        if address >= 0x8000:
            grid.setdefault(address >> 4, [0] * 4)[z] = data
        elif address >= 0x4000:
            weight_map.setdefault((address >> 4) & 0xFF, [0] * 4)[z] = data
        else:
            registers[address] = data
    passes, first_pass, shift = registers[0x10], registers[0x14], registers[0x18]
    weights = [registers[0x20 + 4 * k] for k in range(6)]

    def word(slices):
        return sum(value << (32 * z) for z, value in enumerate(slices))

    def tap(k, q, t, part):
        value = word(grid[0x800 | (q >> 1) << 8 | (q & 1) << 7 | t])
        value = (value >> (20 * k + 10 * (1 - part))) & 0x3FF
        return value - 1024 if value >= 512 else value

    beats = [int(line, 16) for line in
             hex_lines(os.path.join(directory, "mask.hex"))]
    beats = beats[[b >> 64 for b in beats].index(1):]
    total = (2048 + lanes - 1) // lanes
    lines = []
    for block_first in range(first_pass, total, passes):
        block_last = min(block_first + passes, total) - 1
        c_start = block_first * lanes
        c_end = min(block_last * lanes + lanes, 2048) - 1
        words = (c_end - c_start + 11 + 7) // 8
        band = []
        for m in range(22):
            row = []
            for data in beats[:words]:
                row += [(data >> (8 * i)) & 0xFF for i in range(8)]
            beats = beats[words:]
            band.append(row)
        for p in range(block_first, block_last + 1):
            columns = range(p * lanes, min(p * lanes + lanes, 2048))
            for r in range(12):
                values = []
                for c in columns:
                    entry = word(weight_map[c // 8]) >> (16 * (c % 8))
                    w, s = entry & 0x3FF, min((entry >> 10) & 0xF, 14)
                    total_i = 0
                    for k in range(6):
                        for part in (0, 1):
                            a = []
                            for q in (s, s + 1):
                                a.append(sum(
                                    tap(k, q, 11 * dy + dx, part)
                                    * band[r + dy][c - c_start + dx]
                                    for dy in range(11) for dx in range(11)))
                            b = (w * a[0] + (1024 - w) * a[1] + 65536) >> 17
                            total_i += weights[k] * b * b
                    if shift:
                        total_i = (total_i + (1 << (shift - 1))) >> shift
                    values.append(min(total_i, 65535))
                values.append(0)
                for i in range(0, len(columns), 2):
                    lines.append((values[i + 1] << 16) | values[i])
            lines[-1] |= 1 << 32
    return ["%09x" % line for line in lines]


class Generator(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.records = {}
        for lanes in LANE_VALUES:
            out = os.path.join(BUILD, "cases_L%d" % lanes)
            shutil.rmtree(out, ignore_errors=True)
            records = gen_cases.generate(lanes, out)
            cls.records[lanes] = (out, {r["case"]: r for r in records})

    def each_case(self):
        for lanes, (out, records) in self.records.items():
            for name, record in records.items():
                yield lanes, os.path.join(out, name), record

    def test_case_list(self):
        for lanes, (_, records) in self.records.items():
            self.assertEqual(sorted(records), sorted([
                "workload", "blocks", "reload", "straddle", "row_end",
                "shift0", "shift1", "short", "shiftmax", "offcentre"]))

    def test_file_formats(self):
        for lanes, directory, record in self.each_case():
            setup = hex_lines(os.path.join(directory, "setup.hex"))
            mask = hex_lines(os.path.join(directory, "mask.hex"))
            out = hex_lines(os.path.join(directory, "out.hex"))
            counts = hex_lines(os.path.join(directory, "counts.hex"))
            self.assertTrue(all(len(line) == 12 for line in setup))
            self.assertTrue(all(len(line) == 17 and line[0] in "01"
                                for line in mask))
            self.assertTrue(all(len(line) == 9 and line[0] in "01"
                                for line in out))
            self.assertEqual(setup[-1], "000400000001")
            self.assertNotIn("000400000001", setup[:-1])
            self.assertEqual([line[0] for line in mask].count("1"), 1)
            self.assertEqual(mask[0][0], "1")
            self.assertEqual([int(n, 16) for n in counts], [
                len(setup), len(mask), len(out),
                max(p["cycles"] for p in record["pass_list"])])
            lasts = [i for i, line in enumerate(out) if line[0] == "1"]
            self.assertEqual(len(lasts), len(record["pass_list"]))
            self.assertEqual(lasts[-1], len(out) - 1)
            with open(os.path.join(directory, "case.json")) as handle:
                self.assertEqual(json.load(handle), record)

    def test_setup_order_and_coverage(self):
        for lanes, directory, record in self.each_case():
            setup = [(int(line[:4], 16), int(line[4:], 16)) for line in
                     hex_lines(os.path.join(directory, "setup.hex"))]
            self.assertEqual([a for a, _ in setup[:9]], [
                0x10, 0x14, 0x18, 0x20, 0x24, 0x28, 0x2C, 0x30, 0x34])
            grid = {a for a, _ in setup if a >= 0x8000}
            self.assertEqual(len(grid), 484 * len(record["samples_loaded"]))
            for q in record["samples_loaded"]:
                for t in (0, 60, 120):
                    for z in range(4):
                        self.assertIn(rr.kernel_grid_address(q, t, z), grid)
            first = record["FIRST_PASS"] * lanes
            columns = set()
            for address, _ in setup:
                if 0x4000 <= address < 0x5000:
                    g, z = (address >> 4) & 0xFF, (address >> 2) & 3
                    columns.update((8 * g + 2 * z, 8 * g + 2 * z + 1))
            self.assertTrue(set(range(first, 2048)) <= columns)

    def test_sizes(self):
        for lanes, directory, record in self.each_case():
            self.assertLess(record["total_pass_cycles"], 20000)
            self.assertLessEqual(record["setup_lines"], 1600)

    def test_workload(self):
        for lanes, (out, records) in self.records.items():
            record = records["workload"]
            self.assertGreaterEqual(len(record["pass_list"]), 12)
            self.assertGreaterEqual(len(record["blocks"]), 2)
            self.assertTrue(all(p["cycles"] == 1452
                                for p in record["pass_list"]))
            values = output_values(
                os.path.join(out, "workload", "out.hex"), record)
            self.assertEqual(len(values), rr.ROWS * sum(
                p["active_lanes"] for p in record["pass_list"]))
            self.assertLess(values.count(65535), len(values) // 10)
            self.assertLess(values.count(0), len(values) // 10)
            self.assertGreaterEqual(len({v >> 12 for v in values}), 12)

    def test_blocks_and_reload(self):
        for lanes, (out, records) in self.records.items():
            self.assertEqual(len(records["blocks"]["blocks"]), 3)
            addresses = []
            data = []
            for name in ("blocks", "reload"):
                setup = hex_lines(os.path.join(out, name, "setup.hex"))
                addresses.append([line[:4] for line in setup])
                data.append([line[4:] for line in setup if line[:1] >= "8"])
            self.assertEqual(addresses[0], addresses[1])
            self.assertNotEqual(data[0], data[1])
            kept = sum(a == b for a, b in zip(data[0], data[1]))
            self.assertEqual(len(data[0]) - kept, rr.TAPS)
            masks = [hex_lines(os.path.join(out, name, "mask.hex"))
                     for name in ("blocks", "reload")]
            self.assertEqual(len(masks[0]), len(masks[1]))
            self.assertNotEqual(masks[0], masks[1])

    def test_straddle(self):
        for lanes, (_, records) in self.records.items():
            record = records["straddle"]
            cycles = [p["cycles"] for p in record["pass_list"]]
            self.assertEqual(cycles, [2178, 2178, 1452, 1452])
            self.assertTrue(record["SAMPLE_ERR"])
            self.assertEqual([p["sample_err"] for p in record["pass_list"]],
                             [False, False, True, False])
            for name, other in records.items():
                if name != "straddle":
                    self.assertFalse(other["SAMPLE_ERR"], name)

    def test_row_end(self):
        for lanes, (_, records) in self.records.items():
            record = records["row_end"]
            last = record["pass_list"][-1]
            self.assertEqual(last["pass"], rr.pass_count(lanes) - 1)
            self.assertEqual(last["active_lanes"], LAST_PASS_LANES[lanes])
            blocks = record["blocks"]
            size = [b["last_pass"] - b["first_pass"] + 1 for b in blocks]
            self.assertLess(size[-1], size[0])

    def test_shift_cases(self):
        for lanes, (out, records) in self.records.items():
            shifts = [records[name]["SHIFT"]
                      for name in ("shift0", "shift1", "shiftmax")]
            self.assertEqual(shifts, [0, 1, 63])
            for name in ("shift0", "shift1"):
                lines = hex_lines(os.path.join(out, name, "out.hex"))
                self.assertTrue(any(line[-4:] == "ffff" for line in lines))
            grids = [[line for line in hex_lines(os.path.join(out, name, "setup.hex"))
                      if line[:1] >= "8"] for name in ("shift1", "short")]
            self.assertEqual(grids[0], grids[1])
            self.assertEqual(len(records["short"]["pass_list"]), 2)
            lines = hex_lines(os.path.join(out, "shiftmax", "out.hex"))
            self.assertTrue(all(int(line, 16) & 0xFFFFFFFF == 0
                                for line in lines))

    def test_shared_grid(self):
        for lanes, (out, records) in self.records.items():
            grid = {}
            for line in hex_lines(os.path.join(out, "straddle", "setup.hex")):
                if line[:1] >= "8":
                    grid[line[:4]] = line[4:]
            self.assertEqual(len(grid), 3 * 484)
            for name in ("row_end", "blocks", "shift0", "shift1", "short",
                         "shiftmax", "offcentre"):
                for line in hex_lines(os.path.join(out, name, "setup.hex")):
                    if line[:1] >= "8":
                        self.assertEqual(grid[line[:4]], line[4:], name)
            for name in ("shift0", "shift1", "short", "offcentre"):
                first = records[name]["FIRST_PASS"] * lanes
                for line in hex_lines(os.path.join(out, name, "setup.hex")):
                    address, data = int(line[:4], 16), int(line[4:], 16)
                    if 0x4000 <= address < 0x5000:
                        g, z = (address >> 4) & 0xFF, (address >> 2) & 3
                        for half in (0, 1):
                            if 8 * g + 2 * z + half >= first:
                                self.assertEqual((data >> (16 * half)) & 0x3FF, 0, name)

    def test_files_against_naive_reading(self):
        for lanes, name in ((8, "straddle"), (5, "straddle"), (7, "row_end"),
                            (8, "offcentre"), (9, "shift0")):
            directory = os.path.join(self.records[lanes][0], name)
            self.assertEqual(naive_output(directory, lanes),
                             hex_lines(os.path.join(directory, "out.hex")),
                             "%s at L=%d" % (name, lanes))

    def test_deterministic(self):
        out, _ = self.records[8]
        again = os.path.join(BUILD, "cases_L8_again")
        shutil.rmtree(again, ignore_errors=True)
        gen_cases.generate(8, again)
        for name in gen_cases.CASES:
            case = name.__name__[len("case_"):]
            match, mismatch, errors = filecmp.cmpfiles(
                os.path.join(out, case), os.path.join(again, case),
                ["setup.hex", "mask.hex", "out.hex", "counts.hex", "case.json"],
                shallow=False)
            self.assertEqual((mismatch, errors), ([], []), case)

    def test_committed_cases_current(self):
        out, records = self.records[8]
        committed = os.path.join(REPO, "tests", "cases")
        for case in records:
            match, mismatch, errors = filecmp.cmpfiles(
                os.path.join(out, case), os.path.join(committed, case),
                ["setup.hex", "mask.hex", "out.hex", "counts.hex", "case.json"],
                shallow=False)
            self.assertEqual((mismatch, errors), ([], []), case)


if __name__ == "__main__":
    unittest.main()
