#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : Daroca-RR testbench case generator
# ==========================================================================

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rr_model as rr

TAP_LIMIT = 512
SATURATED = 0xFFFF


# --------------------------------------------------------------------------
# Case data
# --------------------------------------------------------------------------

class Image:
    """Mask pixels over the 22 band rows and every column the run sends."""

    def __init__(self, lanes, passes, first_pass):
        blocks = rr.run_blocks(lanes, passes, first_pass)
        self.x0 = blocks[0].c_start - rr.HALO
        x1 = max(b.c_start - rr.HALO + 8 * b.words for b in blocks)
        self.rows = [[0] * (x1 - self.x0) for _ in range(rr.BAND_ROWS)]

    def __call__(self, y, x):
        return self.rows[y + rr.HALO][x - self.x0]

    def set(self, y, x, value):
        self.rows[y + rr.HALO][x - self.x0] = value

    def fill(self, value_of):
        for row in self.rows:
            for i in range(len(row)):
                row[i] = value_of()


class Case:
    def __init__(self, name, seed, lanes, run_length, block_passes):
        self.name = name
        self.seed = "%s/L%d" % (seed, lanes)
        self.lanes = lanes
        self.rng = random.Random(self.seed)
        self.first_pass = rr.pass_count(lanes) - run_length
        self.passes = min(block_passes, rr.max_passes(lanes))
        self.shift = None
        self.saturation_limit = 0.02
        self.stretch = True
        self.weights = [self.rng.randint(256, 2047) for _ in range(rr.KERNELS)]
        self.entries = [(self.rng.randint(0, 1023), 0)
                        for _ in range(rr.COLUMNS)]
        self.kernels = {}
        self.image = Image(lanes, self.passes, self.first_pass)
        self.image.fill(lambda: self.rng.randint(0, 255))

    def run_passes(self):
        return rr.run_passes(self.lanes, self.first_pass)

    def set_pass_samples(self, index, sample_of_lane):
        for j, c in enumerate(rr.pass_columns(self.lanes, index)):
            self.entries[c] = (self.entries[c][0], sample_of_lane(j))

    def set_entry(self, column, w=None, s=None):
        old_w, old_s = self.entries[column]
        self.entries[column] = (old_w if w is None else w,
                                old_s if s is None else s)

    def samples_used(self):
        used = set()
        for p in self.run_passes():
            s_min, s_max, _ = rr.pass_bracket(self.lanes, p, self.entries)
            used.update(range(s_min, s_max + 2))
        return sorted(used)

    def random_kernels(self, limit=TAP_LIMIT, rng=None):
        rng = rng or self.rng
        for q in self.samples_used():
            self.kernels[q] = [random_taps(rng, limit)
                               for _ in range(rr.KERNELS)]

    def sample_taps(self, q):
        return self.kernels[q]

    def render(self):
        return rr.render_run(self.lanes, self.first_pass, self.sample_taps,
                             self.entries, self.weights, self.image)


def random_taps(rng, limit):
    return ([rng.randint(-limit, limit - 1) for _ in range(rr.TAPS)],
            [rng.randint(-limit, limit - 1) for _ in range(rr.TAPS)])


def shared_rng(name, lanes):
    """Cases that run one after another in a bench run draw their kernels
    from one seed, so that the grid words they load are the same."""
    return random.Random("%s/L%d" % (name, lanes))


# Every case but the workload and reload renders on one grid of three
# samples, which the straddle case loads in full. The top sample holds the
# off-centre tap in kernel 0 and small taps in the other kernels, for the
# shift and off-centre cases. The two below are random at full scale.
STRADDLE_LOW = 13
STRADDLE_HIGH = 14
OFFCENTRE_TAP = 300
SMALL_TAP_LIMIT = 8


def top_sample_kernels(rng):
    single = ([0] * rr.TAPS, [0] * rr.TAPS)
    single[0][rr.tap_number(0, 0)] = OFFCENTRE_TAP
    return [single] + [random_taps(rng, SMALL_TAP_LIMIT)
                       for _ in range(rr.KERNELS - 1)]


def shared_grid(case):
    rng = shared_rng("straddle_grid", case.lanes)
    grid = {STRADDLE_LOW: [random_taps(rng, TAP_LIMIT)
                           for _ in range(rr.KERNELS)],
            STRADDLE_HIGH: [random_taps(rng, TAP_LIMIT)
                            for _ in range(rr.KERNELS)],
            STRADDLE_HIGH + 1: top_sample_kernels(rng)}
    for q in case.samples_used():
        case.kernels[q] = grid[q]


def intensities(results):
    return [i for result in results for row in result.intensities for i in row]


def percentile(values, fraction):
    return sorted(values)[max(0, int(fraction * len(values)) - 1)]


def fitted_shift(values, fraction):
    limit = int(fraction * len(values))
    for shift in range(64):
        saturated = sum(rr.round_output(i, shift) == SATURATED for i in values)
        if saturated <= limit:
            return shift
    raise ValueError("no shift keeps the outputs below saturation")


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def case_workload(lanes):
    case = Case("workload", "workload", lanes, 12, 5)
    passes = list(case.run_passes())
    samples = [7] * 6 + [8] * 6
    case.rng.shuffle(samples)
    for p, s in zip(passes, samples):
        case.set_pass_samples(p, lambda j, s=s: s)
    case.random_kernels()
    return case


def blocks_geometry(case, fresh_kernels):
    """Both cases run at the lower straddle bracket on its grid. reload then
    draws a new kernel 0 for its lower sample, so a bench run that renders it
    after blocks rewrites one slice of that sample's grid words."""
    for p in case.run_passes():
        case.set_pass_samples(p, lambda j: STRADDLE_LOW)
    shared_grid(case)
    if fresh_kernels:
        low = case.samples_used()[0]
        case.kernels[low] = ([random_taps(case.rng, TAP_LIMIT)] +
                             case.kernels[low][1:])
    return case


def case_blocks(lanes):
    return blocks_geometry(Case("blocks", "blocks", lanes, 3, 1), False)


def case_reload(lanes):
    return blocks_geometry(Case("reload", "reload", lanes, 3, 1), True)


def case_straddle(lanes):
    case = Case("straddle", "straddle", lanes, 4, 2)
    rising, falling, error, last = case.run_passes()
    case.set_pass_samples(rising, lambda j: 13 if j < lanes * 3 // 8 else 14)
    case.set_pass_samples(falling, lambda j: 14 if j < lanes // 2 else 13)
    case.set_pass_samples(error, lambda j: 14)
    case.set_pass_samples(last, lambda j: 13)
    columns = rr.pass_columns(lanes, error)
    case.set_entry(columns[lanes // 2], s=rr.SAMPLE_ERROR)
    case.set_entry(columns[0], w=0)
    case.set_entry(columns[-1], w=1023)
    columns = rr.pass_columns(lanes, last)
    case.set_entry(columns[0], w=1023)
    case.set_entry(columns[-1], w=0)
    shared_grid(case)
    return case


def case_row_end(lanes):
    case = Case("row_end", "row_end", lanes, 5, 3)
    for p in case.run_passes():
        case.set_pass_samples(p, lambda j: STRADDLE_LOW)
    shared_grid(case)
    return case


AMPLITUDES = [0, 1, 2, 3, 4, 6, 8, 12, 16, 32, 64, 255]


def top_bracket(case):
    """Every pass at the upper straddle bracket with blend weight 0, so the
    outputs come from the top sample alone and the sample below only has to
    be known."""
    for p in case.run_passes():
        case.set_pass_samples(p, lambda j: STRADDLE_HIGH)
        for c in rr.pass_columns(case.lanes, p):
            case.set_entry(c, w=0)
    shared_grid(case)


def small_signal_case(name, lanes, shift):
    """Small taps and a mask whose pixel amplitude ramps up along the band,
    so a fixed small shift gives low, mid-range and saturated outputs.
    Kernel 0 of the top sample is the off-centre tap, which would saturate
    every pixel above 1, so it is weighed 0 here."""
    case = Case(name, name, lanes, 2, 2)
    case.shift = shift
    case.weights = [0, 4095] + [case.rng.randint(2048, 4095)
                                for _ in range(rr.KERNELS - 2)]
    for row in case.image.rows:
        for i in range(len(row)):
            amplitude = AMPLITUDES[i * len(AMPLITUDES) // len(row)]
            row[i] = case.rng.randint(0, amplitude)
    top_bracket(case)

    outputs = [rr.round_output(i, shift) for i in intensities(case.render())]
    saturated = sum(v == SATURATED for v in outputs) / len(outputs)
    middle = sum(0 < v < SATURATED for v in outputs) / len(outputs)
    if not (0.1 <= saturated <= 0.9 and middle >= 0.1):
        raise ValueError("%s: outputs are not a mix of levels" % name)
    return case


def case_shift0(lanes):
    return small_signal_case("shift0", lanes, 0)


def case_shift1(lanes):
    return small_signal_case("shift1", lanes, 1)


def case_short(lanes):
    return small_signal_case("short", lanes, 1)


def case_shiftmax(lanes):
    case = Case("shiftmax", "shiftmax", lanes, 2, 2)
    case.shift = 63
    case.weights = [4095] * rr.KERNELS
    for p in case.run_passes():
        case.set_pass_samples(p, lambda j: STRADDLE_LOW)
    shared_grid(case)
    return case


def offcentre_pixels(case):
    """(mask row, mask column, value) of the isolated pixels."""
    blocks = rr.run_blocks(case.lanes, case.passes, case.first_pass)
    first = blocks[0].c_start
    return [
        (-5, first - 5, 255),
        (6, rr.COLUMNS - 6, 200),
        (1, blocks[1].c_start - 3, 150),
        (0, first + 3, 100),
        (-3, blocks[1].c_start + 1, 50),
        (10, first + 6, 250),
        (16, rr.COLUMNS + 2, 240),
    ]


def case_offcentre(lanes):
    case = Case("offcentre", "offcentre", lanes, 2, 1)
    case.image.fill(lambda: 0)
    for y, x, value in offcentre_pixels(case):
        case.image.set(y, x, value)
    top_bracket(case)
    case.weights = [1] + [0] * (rr.KERNELS - 1)
    case.saturation_limit = 0
    case.stretch = False
    return case


CASES = [case_workload, case_blocks, case_reload, case_straddle, case_row_end,
         case_shift0, case_shift1, case_short, case_shiftmax, case_offcentre]


# --------------------------------------------------------------------------
# Encoding
# --------------------------------------------------------------------------

def setup_writes(case):
    writes = [(rr.REG_PASSES, case.passes),
              (rr.REG_FIRST_PASS, case.first_pass),
              (rr.REG_SHIFT, case.shift)]
    writes += [(rr.REG_WEIGHT0 + 4 * k, weight)
               for k, weight in enumerate(case.weights)]

    first_column = rr.pass_columns(case.lanes, case.first_pass)[0]
    slices = sorted({(c // 8, (c % 8) // 2)
                     for c in range(first_column, rr.COLUMNS)})
    for g, z in slices:
        word = rr.weight_map_word(case.entries, g)
        writes.append((rr.weight_map_address(g, z), rr.slice_of(word, z)))

    for q in case.samples_used():
        for t in range(rr.TAPS):
            word = rr.kernel_grid_word(case.kernels[q], t)
            for z in range(4):
                writes.append((rr.kernel_grid_address(q, t, z),
                               rr.slice_of(word, z)))

    writes.append((rr.REG_CTRL, 1))
    return writes


def build(case):
    """Fills in the shift, runs the core model and returns the case record."""
    expected = case.render()
    if case.shift is None:
        shift = fitted_shift(intensities(expected), case.saturation_limit)

        # Stretch the weights so the top outputs land near full scale
        if case.stretch:
            top = percentile(intensities(expected), 1 - case.saturation_limit)
            scale = (0xF000 << shift) / max(top, 1)
            case.weights = [min(4095, round(w * scale)) for w in case.weights]
            expected = case.render()
            shift = fitted_shift(intensities(expected), case.saturation_limit)
        case.shift = shift

    writes = setup_writes(case)
    beats = rr.mask_beats(case.lanes, case.passes, case.first_pass, case.image)
    core = rr.Core(case.lanes)
    for address, data in writes:
        if not core.write(address, data):
            raise ValueError("%s: write %04x refused" % (case.name, address))
    result = core.run(beats)

    # Register-level run against the direct render
    direct = []
    for pass_result in expected:
        direct.extend(rr.output_beats(rr.pass_outputs(pass_result, case.shift)))
    if direct != result.output or result.unused_beats:
        raise ValueError("%s: core model and direct render differ" % case.name)

    blocks = rr.run_blocks(case.lanes, case.passes, case.first_pass)
    record = {
        "case": case.name,
        "seed": case.seed,
        "LANES": case.lanes,
        "PASSES": case.passes,
        "FIRST_PASS": case.first_pass,
        "SHIFT": case.shift,
        "weights": case.weights,
        "samples_loaded": case.samples_used(),
        "blocks": [b._asdict() for b in blocks],
        "pass_list": [{
            "pass": r.index,
            "columns": [r.columns[0], r.columns[-1]],
            "active_lanes": len(r.columns),
            "s_min": r.s_min,
            "s_max": r.s_max,
            "cycles": r.cycles,
            "sample_err": r.sample_err,
        } for r in result.passes],
        "SAMPLE_ERR": result.sample_err,
        "total_pass_cycles": sum(r.cycles for r in result.passes),
        "longest_pass_cycles": max(r.cycles for r in result.passes),
        "setup_lines": len(writes),
        "mask_beats": len(beats),
        "output_beats": len(result.output),
    }
    return record, writes, beats, result


# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, record, writes, beats, result):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "setup.hex"),
                ["%04x%08x" % (address, data) for address, data in writes])
    write_lines(os.path.join(directory, "mask.hex"),
                ["%017x" % (first << 64 | data) for first, data in beats])
    write_lines(os.path.join(directory, "out.hex"),
                ["%09x" % (last << 32 | data) for last, data in result.output])
    write_lines(os.path.join(directory, "counts.hex"),
                ["%08x" % n for n in (record["setup_lines"],
                                      record["mask_beats"],
                                      record["output_beats"],
                                      record["longest_pass_cycles"])])
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


def generate(lanes, out):
    records = []
    for make in CASES:
        case = make(lanes)
        record, writes, beats, result = build(case)
        write_case(os.path.join(out, case.name), record, writes, beats, result)
        records.append(record)
    return records


def main():
    parser = argparse.ArgumentParser(description="Write Daroca-RR test cases.")
    parser.add_argument("--lanes", type=int, default=8, choices=range(4, 11))
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    for record in generate(args.lanes, args.out):
        print("%-10s setup %5d  mask %5d  out %5d  pass cycles %6d%s" % (
            record["case"], record["setup_lines"], record["mask_beats"],
            record["output_beats"], record["total_pass_cycles"],
            "  SAMPLE_ERR" if record["SAMPLE_ERR"] else ""))


if __name__ == "__main__":
    main()
