# ==========================================================================
# rr_model.py : Daroca-RR bit-exact reference model
# ==========================================================================

from collections import namedtuple
from operator import mul

ROWS = 12
COLUMNS = 2048
KERNELS = 6
KERNEL_SIZE = 11
TAPS = 121
HALO = 5
SAMPLE_ERROR = 15
BAND_ROWS = 22
MAX_WORDS = 42
BLOCK_LANE_LIMIT = 326
TAP_MASK = 0x3FF

# Register offsets
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_PASSES = 0x0010
REG_FIRST_PASS = 0x0014
REG_SHIFT = 0x0018
REG_WEIGHT0 = 0x0020
WEIGHT_MAP_BASE = 0x4000
KERNEL_GRID_BASE = 0x8000

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_SAMPLE_ERR = 1 << 8


# --------------------------------------------------------------------------
# Number formats
# --------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return min(value, 0xFFFF)


def round_output(intensity, shift):
    if shift == 0:
        return sat16(intensity)
    return sat16((intensity + (1 << (shift - 1))) >> shift)


def blend(a_low, a_high, w):
    return (w * a_low + (1024 - w) * a_high + (1 << 16)) >> 17


def intensity(weights, blends):
    return sum(weight * (re * re + im * im)
               for weight, (re, im) in zip(weights, blends))


def window(pixel, y, x):
    return [pixel(y + dy - HALO, x + dx - HALO)
            for dy in range(KERNEL_SIZE) for dx in range(KERNEL_SIZE)]


def response(taps_re, taps_im, pixels):
    return (sum(map(mul, taps_re, pixels)), sum(map(mul, taps_im, pixels)))


def tap_number(dy, dx):
    return KERNEL_SIZE * dy + dx


# --------------------------------------------------------------------------
# Passes and blocks
# --------------------------------------------------------------------------

Block = namedtuple("Block", "first_pass last_pass c_start c_end words")


def pass_count(lanes):
    return -(-COLUMNS // lanes)


def max_passes(lanes):
    return BLOCK_LANE_LIMIT // lanes


def pass_columns(lanes, index):
    return range(lanes * index, min(lanes * index + lanes, COLUMNS))


def taken_sample(s):
    return (SAMPLE_ERROR - 1, True) if s == SAMPLE_ERROR else (s, False)


def pass_bracket(lanes, index, entries):
    taken = [taken_sample(entries[c][1]) for c in pass_columns(lanes, index)]
    samples = [s for s, _ in taken]
    return min(samples), max(samples), any(err for _, err in taken)


def pass_cycles(s_min, s_max):
    return KERNELS * (s_max - s_min + 2) * TAPS


def block_words(c_start, c_end):
    return -(-(c_end - c_start + 1 + 2 * HALO) // 8)


def run_blocks(lanes, passes, first_pass):
    blocks = []
    last = pass_count(lanes) - 1
    for start in range(first_pass, last + 1, passes):
        end = min(start + passes - 1, last)
        c_start = pass_columns(lanes, start)[0]
        c_end = pass_columns(lanes, end)[-1]
        blocks.append(Block(start, end, c_start, c_end,
                            block_words(c_start, c_end)))
    return blocks


def run_passes(lanes, first_pass):
    return range(first_pass, pass_count(lanes))


def start_allowed(lanes, passes, first_pass):
    return 1 <= passes <= max_passes(lanes) and first_pass < pass_count(lanes)


# --------------------------------------------------------------------------
# Memory layouts
# --------------------------------------------------------------------------

def kernel_grid_location(q, t):
    return q >> 1, ((q & 1) << 7) | t


def kernel_grid_address(q, t, z):
    macro, word = kernel_grid_location(q, t)
    return KERNEL_GRID_BASE | (macro << 12) | (word << 4) | (z << 2)


def kernel_grid_word(taps, t):
    """taps[k] is (re, im), each a list of 121 taps."""
    word = 0
    for k, (re, im) in enumerate(taps):
        word |= (re[t] & TAP_MASK) << (20 * k + 10)
        word |= (im[t] & TAP_MASK) << (20 * k)
    return word


def kernel_grid_taps(word):
    return [(signed(word >> (20 * k + 10), 10), signed(word >> (20 * k), 10))
            for k in range(KERNELS)]


def weight_entry(w, s):
    return (s << 10) | w


def weight_map_word(entries, g):
    word = 0
    for i in range(8):
        w, s = entries[8 * g + i]
        word |= weight_entry(w, s) << (16 * i)
    return word


def weight_map_address(g, z):
    return WEIGHT_MAP_BASE | (g << 4) | (z << 2)


def slice_of(word, z):
    return (word >> (32 * z)) & 0xFFFFFFFF


def replace_slice(word, z, data):
    mask = 0xFFFFFFFF << (32 * z)
    return (word & ~mask) | ((data & 0xFFFFFFFF) << (32 * z))


# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------

def pack_pixels(pixels):
    data = 0
    for i, value in enumerate(pixels):
        data |= (value & 0xFF) << (8 * i)
    return data


def unpack_pixels(data):
    return [(data >> (8 * i)) & 0xFF for i in range(8)]


def block_beats(block, pixel):
    beats = []
    base = block.c_start - HALO
    for m in range(BAND_ROWS):
        for v in range(block.words):
            beats.append(pack_pixels(
                [pixel(m - HALO, base + 8 * v + i) for i in range(8)]))
    return beats


def mask_beats(lanes, passes, first_pass, pixel):
    """Beats as (mask_first, mask_data) for every block of the run."""
    beats = []
    for block in run_blocks(lanes, passes, first_pass):
        beats.extend(block_beats(block, pixel))
    return [(1 if i == 0 else 0, data) for i, data in enumerate(beats)]


def output_beats(results):
    """results[r] holds the outputs of row r for the active lanes of a pass."""
    beats = []
    for row in results:
        for i in range(0, len(row), 2):
            high = row[i + 1] if i + 1 < len(row) else 0
            beats.append((0, (high << 16) | row[i]))
    beats[-1] = (1, beats[-1][1])
    return beats


# --------------------------------------------------------------------------
# Rendering
# --------------------------------------------------------------------------

PassResult = namedtuple(
    "PassResult", "index columns s_min s_max sample_err cycles intensities")


def render_pass(lanes, index, sample_taps, entries, weights, pixel):
    """sample_taps(q) gives taps[k] = (re, im) for sample q."""
    s_min, s_max, err = pass_bracket(lanes, index, entries)
    columns = pass_columns(lanes, index)
    rows = []
    for r in range(ROWS):
        row = []
        for c in columns:
            w = entries[c][0]
            s, _ = taken_sample(entries[c][1])
            pixels = window(pixel, r, c)
            low = sample_taps(s)
            high = sample_taps(s + 1)
            blends = []
            for k in range(KERNELS):
                a_low = response(low[k][0], low[k][1], pixels)
                a_high = response(high[k][0], high[k][1], pixels)
                blends.append((blend(a_low[0], a_high[0], w),
                               blend(a_low[1], a_high[1], w)))
            row.append(intensity(weights, blends))
        rows.append(row)
    return PassResult(index, columns, s_min, s_max, err,
                      pass_cycles(s_min, s_max), rows)


def render_run(lanes, first_pass, sample_taps, entries, weights, pixel):
    return [render_pass(lanes, p, sample_taps, entries, weights, pixel)
            for p in run_passes(lanes, first_pass)]


def pass_outputs(result, shift):
    return [[round_output(i, shift) for i in row] for row in result.intensities]


# --------------------------------------------------------------------------
# Core
# --------------------------------------------------------------------------

RunResult = namedtuple("RunResult", "passes output sample_err unused_beats")


class StartError(Exception):
    pass


class Core:
    """Register-level view: AHB writes, then a run from the mask stream."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.settings = {
            REG_PASSES: max_passes(lanes),
            REG_FIRST_PASS: 0,
            REG_SHIFT: 0,
        }
        for k in range(KERNELS):
            self.settings[REG_WEIGHT0 + 4 * k] = 0
        self.status = 0
        self.kernel_grid = {}
        self.weight_map = [0] * 256

    # Host access
    def write(self, address, data):
        """Returns False where the slave answers ERROR."""
        if address & 3:
            return False
        if address == REG_CTRL:
            return not data & 1 or start_allowed(
                self.lanes, self.settings[REG_PASSES],
                self.settings[REG_FIRST_PASS])
        if address == REG_STATUS:
            if data & STATUS_SAMPLE_ERR:
                self.status &= ~STATUS_SAMPLE_ERR
            return True
        widths = {REG_PASSES: 7, REG_FIRST_PASS: 9, REG_SHIFT: 6}
        widths.update({REG_WEIGHT0 + 4 * k: 12 for k in range(KERNELS)})
        if address in widths:
            self.settings[address] = data & ((1 << widths[address]) - 1)
            return True
        z = (address >> 2) & 3
        word = (address >> 4) & 0xFF
        if WEIGHT_MAP_BASE <= address < WEIGHT_MAP_BASE + 0x1000:
            self.weight_map[word] = replace_slice(self.weight_map[word], z, data)
            return True
        if address >= KERNEL_GRID_BASE:
            key = ((address >> 12) & 7, word)
            self.kernel_grid[key] = replace_slice(
                self.kernel_grid.get(key, 0), z, data)
            return True
        return address < 0x38 and address != REG_ID

    def read(self, address):
        if address == REG_ID:
            return 0x52520000 | self.lanes
        if address == REG_STATUS:
            return self.status
        if address in self.settings:
            return self.settings[address]
        z = (address >> 2) & 3
        word = (address >> 4) & 0xFF
        if WEIGHT_MAP_BASE <= address < WEIGHT_MAP_BASE + 0x1000:
            return slice_of(self.weight_map[word], z)
        if address >= KERNEL_GRID_BASE:
            return slice_of(self.kernel_grid.get(((address >> 12) & 7, word), 0), z)
        return 0

    def start_check(self):
        passes = self.settings[REG_PASSES]
        first_pass = self.settings[REG_FIRST_PASS]
        if not start_allowed(self.lanes, passes, first_pass):
            raise StartError("START refused: PASSES %d, FIRST_PASS %d"
                             % (passes, first_pass))

    # Decoded memories
    def entries(self):
        entries = []
        for word in self.weight_map:
            for i in range(8):
                entry = (word >> (16 * i)) & 0xFFFF
                entries.append((entry & 0x3FF, (entry >> 10) & 0xF))
        return entries

    def sample_taps(self, q):
        macro, base = kernel_grid_location(q, 0)
        taps = [([], []) for _ in range(KERNELS)]
        for t in range(TAPS):
            word = self.kernel_grid.get((macro, base | t), 0)
            for k, (re, im) in enumerate(kernel_grid_taps(word)):
                taps[k][0].append(re)
                taps[k][1].append(im)
        return taps

    # Run
    def run(self, beats):
        """beats are (mask_first, mask_data). Returns the output stream."""
        self.start_check()
        passes = self.settings[REG_PASSES]
        first_pass = self.settings[REG_FIRST_PASS]
        shift = self.settings[REG_SHIFT]
        weights = [self.settings[REG_WEIGHT0 + 4 * k] for k in range(KERNELS)]
        self.status = (self.status & STATUS_SAMPLE_ERR) | STATUS_BUSY
        entries = self.entries()
        cache = {}

        def sample_taps(q):
            if q not in cache:
                cache[q] = self.sample_taps(q)
            return cache[q]

        # Skip beats up to the first of the run
        stream = iter(beats)
        for first, data in stream:
            if first:
                break
        else:
            raise ValueError("mask stream has no beat with mask_first set")
        stored = [data] + [data for _, data in stream]

        results = []
        output = []
        position = 0
        for block in run_blocks(self.lanes, passes, first_pass):
            count = BAND_ROWS * block.words
            if position + count > len(stored):
                raise ValueError("mask stream ends inside the band of pass %d"
                                 % block.first_pass)
            band = [[] for _ in range(BAND_ROWS)]
            for n, data in enumerate(stored[position:position + count]):
                band[n // block.words].extend(unpack_pixels(data))
            position += count
            base = block.c_start - HALO

            def pixel(y, x, band=band, base=base):
                return band[y + HALO][x - base]

            for p in range(block.first_pass, block.last_pass + 1):
                result = render_pass(self.lanes, p, sample_taps, entries,
                                     weights, pixel)
                results.append(result)
                output.extend(output_beats(pass_outputs(result, shift)))
                if result.sample_err:
                    self.status |= STATUS_SAMPLE_ERR
        self.status = (self.status & STATUS_SAMPLE_ERR) | STATUS_DONE
        return RunResult(results, output, bool(self.status & STATUS_SAMPLE_ERR),
                         len(stored) - position)
