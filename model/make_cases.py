#!/usr/bin/env python3
# ============================================================================
# make_cases.py         Stream cases for the top-level testbench
# ============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass

import brc_images as images
import brc_model
from brc_decoder import decode_stream
from brc_model import (CTRL_COMMIT, CTRL_ENABLE, EMISSION_POSITIONS, FIFO_BITS, LANES, REG_CTRL,
                       REG_FRAME_BUDGET, REG_FRAME_GAP, REG_FRAME_WINDOWS, REG_SCALE_LIMITS,
                       REG_TRIAL_SCALE, SLICE_COEFS, SLICES_PER_WINDOW, WINDOW_OVERHEAD_BITS,
                       WINDOW_RATE_CAP_BITS, WINDOW_SAMPLES, WINDOW_TARGET_CAP, Encoder, TargetUnit,
                       WindowSizeModel, encode, estimate_fifo_peak, forward_dct, matrix_address,
                       matrix_reciprocal, quantize, rice_size, scale_reciprocal, transform_window,
                       trial_sizes)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

FRAME_GAP       = 1024
LEADING_IDLE    = FRAME_GAP + 4096
BLANKING        = FRAME_GAP + 12288
FIFO_LIMIT_BITS = 3 * FIFO_BITS // 4


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, purpose, seed, frame_windows):
        self.name = name
        self.purpose = purpose
        self.rng = random.Random(seed)
        self.records = []
        self.cycles = 0
        self.frames = 0
        self.reset_writes = [(REG_FRAME_GAP, FRAME_GAP), (REG_FRAME_WINDOWS, frame_windows)]
        self.idle(LEADING_IDLE)

    def setting(self, address, data):
        self.reset_writes.append((address, data))

    def idle(self, cycles):
        if self.records and self.records[-1][0] == "idle":
            self.records[-1] = ("idle", self.records[-1][1] + cycles)
        else:
            self.records.append(("idle", cycles))
        self.cycles += cycles

    def write(self, address, data):
        self.records.append(("write", address, data))

    def commit(self):
        self.write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT)

    def frame(self, windows, gaps=None):
        """windows: per window four lanes of samples; gaps: quad position -> idle cycles."""
        gaps = gaps or {}
        position = 0
        for lanes in windows:
            for n in range(WINDOW_SAMPLES):
                if position in gaps:
                    self.idle(gaps[position])
                samples = tuple(lanes[lane][n] for lane in range(LANES))
                self.records.append(("quad", int(n == 0), samples))
                position += 1
        self.cycles += position
        self.frames += 1
        self.idle(BLANKING)

    def window(self, patches):
        return images.window(self.rng, patches)


# ============================================================================
# Cases
# ============================================================================

def workload_case():
    case = Case("workload", "sustained throughput, busy content, no input gaps", 101, 2)
    case.setting(REG_CTRL, CTRL_ENABLE)
    for strength in (900.0, 2000.0, 1500.0):
        case.frame([case.window(images.busy(level=7000, noise=strength)),
                    case.window(images.busy(level=9500, texture=3200, noise=strength))])
    return case


def mixed_window(case, flat_level, busy_noise, flat_first):
    patches = []
    for j in range(SLICES_PER_WINDOW):
        if (j & 1) == int(not flat_first):
            patches.append(images.near_flat(level=flat_level))
        else:
            patches.append(images.busy(level=8192, texture=2800, noise=busy_noise))
    return case.window(patches)


def search_case():
    case = Case("search", "mixed slice statistics, targets inside, above and below", 202, 2)
    case.setting(REG_TRIAL_SCALE, (72 << 8) | 40)
    case.setting(REG_SCALE_LIMITS, (176 << 8) | 8)
    case.setting(REG_FRAME_BUDGET, 300000)
    case.setting(REG_CTRL, CTRL_ENABLE)

    case.write(REG_FRAME_BUDGET, 210000)
    case.commit()
    case.frame([mixed_window(case, 5000, 500.0, True), mixed_window(case, 11000, 900.0, False)])

    case.write(REG_FRAME_BUDGET, 110000)
    case.commit()
    case.frame([mixed_window(case, 7000, 1200.0, False), mixed_window(case, 9000, 300.0, True)])

    case.frame([mixed_window(case, 4000, 700.0, True), mixed_window(case, 12000, 1500.0, False)])
    return case


def budget_case():
    case = Case("budget", "frame totals against a tight budget, targets over the cap", 303, 4)
    case.setting(REG_TRIAL_SCALE, (112 << 8) | 48)
    case.setting(REG_SCALE_LIMITS, (200 << 8) | 8)
    case.setting(REG_FRAME_BUDGET, 460000)
    case.setting(REG_CTRL, CTRL_ENABLE)
    strengths = ((300.0, 900.0, 600.0, 1500.0),
                 (400.0, 800.0, 700.0, 1300.0),
                 (1200.0, 500.0, 900.0, 400.0))
    for frame, noises in enumerate(strengths):
        if frame == 2:
            case.write(REG_FRAME_BUDGET, WINDOW_RATE_CAP_BITS * 4)
            cap_settings(case)
        case.frame([case.window(images.busy(level=6000 + 800 * w, texture=1200 + 300 * w, noise=n))
                    for w, n in enumerate(noises)])

    # Light windows first, so that the busy ones draw targets over the cap
    case.frame([case.window(images.near_flat(level=5000)),
                case.window(images.near_flat(level=9000)),
                case.window(images.busy(level=8000, texture=2500, noise=600.0)),
                case.window(images.busy(level=8000, texture=2500, noise=1500.0))])
    return case


def cap_settings(case):
    """Trial scales far above SCALE_MIN, where the size model overshoots."""
    case.write(REG_TRIAL_SCALE, (160 << 8) | 96)
    case.write(REG_SCALE_LIMITS, (200 << 8) | 0)
    case.commit()


def flat_case():
    case = Case("flat", "zero, saturated flat and checkerboard windows, window count change, "
                "a target over the cap", 404, 2)
    case.setting(REG_CTRL, CTRL_ENABLE)
    zero = images.constant(8192)
    case.frame([case.window(zero), case.window(zero)])

    case.write(REG_FRAME_WINDOWS, 3)
    case.commit()
    case.frame([case.window(images.constant(16383)), case.window(images.constant(0))])

    cap_settings(case)
    case.frame([case.window(images.checkerboard()), case.window(zero),
                case.window(images.constant(16383))])

    # Targets from the table above, the last one over the cap
    case.frame([case.window(zero), case.window(zero),
                case.window(images.busy(level=8000, texture=2500, noise=600.0))])
    return case


def ramp_matrix(start, step):
    return [min(255, start + step * (u + v)) for v in range(8) for u in range(8)]


def config_case():
    case = Case("config", "matrix and trial scale change through COMMIT", 505, 2)
    for position, entry in enumerate(ramp_matrix(16, 6)):
        case.setting(matrix_address(1, position), entry)
    case.setting(REG_FRAME_BUDGET, 330000)
    case.setting(REG_CTRL, CTRL_ENABLE)
    content = [images.busy(level=7000, noise=800.0),
               images.busy(level=9000, texture=2000, noise=600.0)]

    case.frame([case.window(patch) for patch in content])

    for position, entry in enumerate(ramp_matrix(24, 10)):
        case.write(matrix_address(0, position), entry)
    for position, entry in enumerate(ramp_matrix(10, 3)):
        case.write(matrix_address(3, position), entry)
    case.write(REG_TRIAL_SCALE, (64 << 8) | 24)
    case.write(REG_SCALE_LIMITS, (200 << 8) | 4)
    case.commit()
    case.frame([case.window(patch) for patch in content])

    case.frame([case.window(patch) for patch in content])
    return case


def gaps_case():
    case = Case("gaps", "random pix_valid gaps inside frames", 606, 2)
    case.setting(REG_FRAME_BUDGET, 340000)
    case.setting(REG_CTRL, CTRL_ENABLE)
    for frame in range(2):
        positions = sorted(case.rng.sample(range(1, 2 * WINDOW_SAMPLES), 14))
        gaps = {position: case.rng.randint(1, FRAME_GAP - 1) for position in positions}

        # Longest gap that is not a boundary, before window 1, and a one-cycle gap
        gaps[WINDOW_SAMPLES] = FRAME_GAP - 1
        gaps[positions[0] if frame else 1] = 1
        case.frame([case.window(images.busy(level=7500, noise=700.0 + 300 * frame)),
                    case.window(images.busy(level=8500, texture=1500, noise=500.0))], gaps)
    return case


# ============================================================================
# Knife-edge case
# ============================================================================

KNIFE_WINDOWS   = 3
KNIFE_TRIAL_A   = 32
KNIFE_TRIAL_B   = 48
KNIFE_SCALE_MIN = 8
KNIFE_SCALE_MAX = 176
KNIFE_SHIFTS    = (-4, -3, -2, -1, 1, 2, 3, 4)
KNIFE_NOISE_MAX = 4000.0
KNIFE_FINE_BITS = 40
KNIFE_REDRAWS   = 64

# One matrix entry for each diagonal u + v, all with reciprocal bits 0 and 3
# clear, so that a low reciprocal bit stuck at one still moves the trial sizes.
KNIFE_ENTRIES = [entry for entry in range(200, 256)
                 if matrix_reciprocal(entry) & 0b1001 == 0][:15]


@dataclass(frozen=True)
class KnifeEdge:
    """Window whose target equals one trial total plus offset."""
    frame: int
    window: int
    total: str
    offset: int
    seed: int
    level: int
    noise: float = 0.0


# Window 0 of a frame is placed by the frame budget, the others by tuning the
# noise of their content. A target on WA or WB moves the scale when that total
# grows or the target drops, and a target one below it in the opposite case.
KNIFE_EDGES = (
    KnifeEdge(0, 0, "a",  0, 11, 7000, 400.0),
    KnifeEdge(0, 1, "b", -1, 12, 9000),
    KnifeEdge(0, 2, "b",  0, 13, 8000),
    KnifeEdge(1, 0, "a", -1, 14, 7500, 560.0),
    KnifeEdge(1, 1, "b",  0, 15, 8500),
    KnifeEdge(1, 2, "a",  0, 16, 9500),
)


def knife_matrix():
    return [KNIFE_ENTRIES[(position & 7) + (position >> 3)] for position in range(64)]


def knife_scale(edge):
    return KNIFE_TRIAL_A if edge.total == "a" else KNIFE_TRIAL_B


def noise_window(seed, level, noise):
    return images.window(random.Random(seed), images.busy(level=level, texture=0, noise=noise))


def trial_total(lanes, scale, reciprocals):
    coefs = [transform_window(samples) for samples in lanes]
    sizes = trial_sizes(coefs, [reciprocals] * LANES, scale_reciprocal(scale))
    return sum(sizes) + WINDOW_OVERHEAD_BITS


def slice_bits(slice_lanes, scale, reciprocals):
    """Trial size of one slice summed over the lanes, from 128 samples of each lane."""
    recip = scale_reciprocal(scale)
    bits = 0
    for samples in slice_lanes:
        levels = []
        for start in (0, 64):
            coefs = forward_dct(samples[start:start + 64])
            levels += [quantize(coef, reciprocals[EMISSION_POSITIONS[i]], recip)
                       for i, coef in enumerate(coefs)]
        bits += rice_size(levels)
    return bits


def slice_samples(patch, lane, index, rng):
    return [images.sample_value(patch, lane, 8 * block + x, y, rng)
            for block in (2 * index, 2 * index + 1) for y in range(8) for x in range(8)]


def tune_window(edge, goal, reciprocals):
    """Noise window of the edge whose trial total equals goal exactly."""
    scale = knife_scale(edge)
    low = 0.0
    high = KNIFE_NOISE_MAX
    lanes = noise_window(edge.seed, edge.level, low)
    total = trial_total(lanes, scale, reciprocals)
    if total > goal or trial_total(noise_window(edge.seed, edge.level, high), scale,
                                   reciprocals) <= goal:
        raise AssertionError(f"knife: total {goal} out of reach for window {edge}")

    # Bisection on the noise
    for _ in range(40):
        if goal - total <= KNIFE_FINE_BITS:
            break
        middle = (low + high) / 2
        trial_lanes = noise_window(edge.seed, edge.level, middle)
        trial = trial_total(trial_lanes, scale, reciprocals)
        if trial <= goal:
            low, lanes, total = middle, trial_lanes, trial
        else:
            high = middle

    # The last bits come from new noise in the last two slices
    residual = goal - total
    if residual:
        patch = images.busy(level=edge.level, texture=0, noise=low)
        draws = {}
        for index in (SLICES_PER_WINDOW - 1, SLICES_PER_WINDOW - 2):
            span = slice(SLICE_COEFS * index, SLICE_COEFS * (index + 1))
            base = slice_bits([samples[span] for samples in lanes], scale, reciprocals)
            draws[index] = {0: None}
            for draw in range(KNIFE_REDRAWS):
                rng = random.Random(1000 * edge.seed + 100 * index + draw)
                new = [slice_samples(patch, lane, index, rng) for lane in range(LANES)]
                draws[index].setdefault(slice_bits(new, scale, reciprocals) - base, new)
        last, before = draws[SLICES_PER_WINDOW - 1], draws[SLICES_PER_WINDOW - 2]
        pair = next(((delta, residual - delta) for delta in sorted(last)
                     if residual - delta in before), None)
        if pair is None:
            raise AssertionError(f"knife: no redraw covers {residual} bits for window {edge}")
        lanes = [list(samples) for samples in lanes]
        for index, delta in zip((SLICES_PER_WINDOW - 1, SLICES_PER_WINDOW - 2), pair):
            new = draws[index][delta]
            if new is not None:
                for lane in range(LANES):
                    lanes[lane][SLICE_COEFS * index:SLICE_COEFS * (index + 1)] = new[lane]
    if trial_total(lanes, scale, reciprocals) != goal:
        raise AssertionError(f"knife: tuning missed {goal} for window {edge}")
    return lanes


def knife_budget(goal, share, whole, largest):
    """Budget B with floor(B * share / whole) == goal, the largest or the smallest."""
    if largest:
        return -(-(goal + 1) * whole // share) - 1
    return -(-goal * whole // share)


def knife_stream(budgets, windows):
    case = Case("knife", "window targets on the search's decision boundaries", 707,
                KNIFE_WINDOWS)
    case.setting(REG_TRIAL_SCALE, (KNIFE_TRIAL_B << 8) | KNIFE_TRIAL_A)
    case.setting(REG_SCALE_LIMITS, (KNIFE_SCALE_MAX << 8) | KNIFE_SCALE_MIN)
    for lane in range(LANES):
        for position, entry in enumerate(knife_matrix()):
            case.setting(matrix_address(lane, position), entry)
    case.setting(REG_FRAME_BUDGET, budgets[0])
    case.setting(REG_CTRL, CTRL_ENABLE)

    case.write(REG_FRAME_BUDGET, budgets[1])
    case.commit()
    for frame in range(len(budgets)):
        case.frame(windows[KNIFE_WINDOWS * frame:KNIFE_WINDOWS * (frame + 1)])
    return case


def encode_case(case):
    return encode(case.reset_writes, case.records)


def knife_case():
    reciprocals = [matrix_reciprocal(entry) for entry in knife_matrix()]
    frames = max(edge.frame for edge in KNIFE_EDGES) + 1
    budgets = [0] * frames
    windows = [None] * (frames * KNIFE_WINDOWS)
    for edge in KNIFE_EDGES:
        index = edge.frame * KNIFE_WINDOWS + edge.window
        if edge.window == 0:
            windows[index] = noise_window(edge.seed, edge.level, edge.noise)
            goal = trial_total(windows[index], knife_scale(edge), reciprocals) + edge.offset

            # Even split in the first frame, the previous frame's WA after it
            if edge.frame == 0:
                share, whole = 1, KNIFE_WINDOWS
            else:
                previous = [trial_total(lanes, KNIFE_TRIAL_A, reciprocals)
                            for lanes in windows[index - KNIFE_WINDOWS:index]]
                share, whole = previous[0], sum(previous)
            budgets[edge.frame] = knife_budget(goal, share, whole, edge.offset < 0)
            if budgets[edge.frame] > WINDOW_RATE_CAP_BITS * KNIFE_WINDOWS:
                raise AssertionError(f"knife: budget {budgets[edge.frame]} over the rate cap")
        else:
            # Targets do not depend on later windows, which stand in as copies
            stand_in = [lanes if lanes is not None else windows[0] for lanes in windows]
            encoder = encode_case(knife_stream(budgets, stand_in))
            target = encoder.frames[edge.frame].windows[edge.window].target
            windows[index] = tune_window(edge, target - edge.offset, reciprocals)
    return knife_stream(budgets, windows)


class ShiftedTargets(TargetUnit):
    """Target unit whose P_rem is off by a fixed amount whenever the table is used."""

    def __init__(self, shift):
        super().__init__()
        self.shift = shift

    def end_frame(self, coded_whole, windows, frame_windows_changed):
        super().end_frame(coded_whole, windows, frame_windows_changed)
        if self.table_valid:
            self.remaining_previous = max(0, self.remaining_previous + self.shift)


def shifted_scales(case, transforms, shift_a=0, shift_b=0, shift_rest=0):
    """Chosen scales of the case with WA, WB or P_rem off by a fixed amount."""

    class ShiftedModel(WindowSizeModel):
        def __init__(self, *arguments):
            super().__init__(*arguments)
            self.total_a += shift_a
            self.total_b += shift_b

    def transform(samples):
        key = tuple(samples)
        if key not in transforms:
            transforms[key] = transform_window(samples)
        return transforms[key]

    # The encoder finds both by name in its own module, so they are swapped there
    original = brc_model.WindowSizeModel, brc_model.transform_window
    brc_model.WindowSizeModel, brc_model.transform_window = ShiftedModel, transform
    try:
        encoder = Encoder()
        encoder.target_unit = ShiftedTargets(shift_rest)
        encoder.reset_writes(case.reset_writes)
        encoder.run(case.records)
    finally:
        brc_model.WindowSizeModel, brc_model.transform_window = original
    return [w.scale for frame in encoder.frames for w in frame.windows]


def knife_boundary(edge):
    return f"W{edge.total.upper()}" + (f" - {-edge.offset}" if edge.offset else "")


def check_knife(case, encoder):
    """Every edge on its boundary, and every shift of 1 to 4 bits moves some scale."""
    lines = []
    for edge in KNIFE_EDGES:
        frame = encoder.frames[edge.frame]
        window = frame.windows[edge.window]
        total = window.total_a if edge.total == "a" else window.total_b
        if window.target != total + edge.offset:
            raise AssertionError(f"knife: frame {edge.frame} window {edge.window} target "
                                 f"{window.target} is not {knife_boundary(edge)}")
        if edge.frame > 0 and not frame.table_valid:
            raise AssertionError(f"knife: frame {edge.frame} does not use the table")
        lines.append(f"  edge: frame {edge.frame} window {edge.window} target {window.target} "
                     f"= {knife_boundary(edge)}, scale {window.scale}")

    nominal = [w.scale for frame in encoder.frames for w in frame.windows]
    transforms = {}
    for quantity in ("shift_a", "shift_b", "shift_rest"):
        for shift in KNIFE_SHIFTS:
            scales = shifted_scales(case, transforms, **{quantity: shift})
            if scales == nominal:
                raise AssertionError(f"knife: {quantity} {shift:+d} moves no scale")
            lines.append(f"  {quantity} {shift:+d}: scales {' '.join(map(str, scales))}")
    return lines


class UncappedTargets(TargetUnit):
    """Target unit without the window target cap."""

    def target(self, window):
        return self.share(window)


def check_cap(case, encoder):
    """Some target is drawn over the cap, and lifting the cap moves some scale."""
    capped = [(frame.index, w.index, w.share) for frame in encoder.frames for w in frame.windows
              if w.share > WINDOW_TARGET_CAP]
    if not capped:
        raise AssertionError(f"{case.name}: no target is drawn over the cap")
    uncapped = Encoder()
    uncapped.target_unit = UncappedTargets()
    uncapped.reset_writes(case.reset_writes)
    uncapped.run(case.records)
    nominal = [w.scale for frame in encoder.frames for w in frame.windows]
    lifted = [w.scale for frame in uncapped.frames for w in frame.windows]
    if lifted == nominal:
        raise AssertionError(f"{case.name}: lifting the cap moves no scale")
    case.uncapped_frames = uncapped.frames
    lines = [f"  cap: frame {f} window {w} drawn {share}" for f, w, share in capped]
    return lines + [f"  cap lifted: scales {' '.join(map(str, lifted))}"]


CASES = {
    "workload": workload_case,
    "search": search_case,
    "budget": budget_case,
    "flat": flat_case,
    "config": config_case,
    "gaps": gaps_case,
    "knife": knife_case,
}

CASE_CHECKS = {
    "knife": check_knife,
    "budget": check_cap,
    "flat": check_cap,
}


# ============================================================================
# Checks and files
# ============================================================================

def check_decode(encoder, beats):
    """Decoding the beats must give back every slice's levels, lane by lane in turn."""
    decoded = decode_stream(beats)
    expected = []
    for turn in range(len(encoder.lane_slices[0])):
        for lane in range(LANES):
            expected.append((lane, encoder.lane_slices[lane][turn]))
    if len(decoded) != len(expected):
        raise AssertionError("slice count differs after decoding")
    for got, (lane, coded) in zip(decoded, expected):
        if (got.lane, got.window, got.slice_index, got.scale) != \
                (lane, coded.window, coded.slice_index, coded.scale):
            raise AssertionError(f"header differs at lane {lane} window {coded.window}")
        if got.levels != coded.levels:
            raise AssertionError(f"levels differ at lane {lane} window {coded.window}")


def read_hex(path):
    with open(path) as handle:
        values = [int(token, 16) for token in handle.read().split()]
    if values[0] != len(values) - 1:
        raise ValueError(f"{path}: record count does not match")
    return values[1:]


def write_hex(path, width, records):
    with open(path, "w") as handle:
        handle.write(f"{len(records):0{width}x}\n")
        for record in records:
            handle.write(f"{record:0{width}x}\n")


def pix_record(record):
    if record[0] == "quad":
        data = 0
        for lane, sample in enumerate(record[2]):
            data |= sample << (14 * lane)
        return (2 << 62) | (record[1] << 61) | data
    if record[0] == "idle":
        return record[1]
    return (1 << 62) | (record[1] << 32) | record[2]


def read_case(folder):
    """Register writes, stream records and expected beats of a case folder."""
    writes = [(value >> 32, value & 0xFFFF_FFFF)
              for value in read_hex(os.path.join(folder, "regs.hex"))]
    records = []
    for value in read_hex(os.path.join(folder, "pix.hex")):
        kind = value >> 62
        if kind == 2:
            samples = tuple((value >> (14 * lane)) & 0x3FFF for lane in range(LANES))
            records.append(("quad", (value >> 61) & 1, samples))
        elif kind == 1:
            records.append(("write", (value >> 32) & 0xFFF, value & 0xFFFF_FFFF))
        else:
            records.append(("idle", value & 0xFFFF_FFFF))
    beats = [((value >> 128) & 1, value & (2 ** 128 - 1))
             for value in read_hex(os.path.join(folder, "out.hex"))]
    return writes, records, beats


def write_case(case, beats):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "regs.hex"), 11,
              [(address << 32) | data for address, data in case.reset_writes])
    write_hex(os.path.join(folder, "pix.hex"), 16, [pix_record(r) for r in case.records])
    write_hex(os.path.join(folder, "out.hex"), 33, [(last << 128) | data for last, data in beats])


def report(case, encoder, beats, fifo_peak):
    lines = [f"case {case.name}: {case.cycles} stream cycles, {len(case.records)} records, "
             f"{len(beats)} beats, fifo peak estimate {fifo_peak} bits"]
    for frame in encoder.frames:
        error = 100.0 * (frame.bits - frame.budget) / frame.budget
        share = "table" if frame.table_valid else "even"
        lines.append(f"  frame {frame.index}: windows {len(frame.windows)} budget {frame.budget} "
                     f"coded {frame.bits} ({error:+.2f}%) targets {share}")
        for w in frame.windows:
            lines.append(f"    window {w.index}: target {w.target:7d} WA {w.total_a:7d} "
                         f"WB {w.total_b:7d} {w.placement:6s} scale {w.scale:3d} "
                         f"modeled {w.modeled:7d} coded {w.coded:7d} evaluations {w.evaluations}"
                         f"{' nofit' if w.nofit else ''}"
                         f"{f' drawn {w.share}' if w.share > w.target else ''}")
    errors = [100.0 * (frame.bits - frame.budget) / frame.budget for frame in encoder.frames]
    lines.append(f"  frame totals against budget: {min(errors):+.2f}% to {max(errors):+.2f}%")
    lines.append(f"  status {encoder.status()}")
    for warning in encoder.warnings:
        lines.append(f"  warning: {warning}")
    return "\n".join(lines)


def rst_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def readme(summaries):
    cases = [("Folder", "Content", "Stream cycles", "Beats")]
    frames = [("Folder", "Frame", "Windows", "Budget B", "Coded bits", "Scales")]
    for summary in summaries:
        cases.append((f"``{summary['name']}``", summary["purpose"], str(summary["cycles"]),
                      str(summary["beats"])))
        for frame in summary["frames"]:
            frames.append((f"``{summary['name']}``", str(frame.index), str(len(frame.windows)),
                           str(frame.budget), str(frame.bits),
                           " ".join(str(w.scale) for w in frame.windows)))
    edges = [("Frame", "Window", "Target", "WA", "WB", "Boundary", "Scale")]
    for summary in summaries:
        if summary["name"] != "knife":
            continue
        for edge in KNIFE_EDGES:
            window = summary["frames"][edge.frame].windows[edge.window]
            edges.append((str(edge.frame), str(edge.window), str(window.target),
                          str(window.total_a), str(window.total_b), knife_boundary(edge),
                          str(window.scale)))
    capped = [("Folder", "Frame", "Window", "Share S", "Target", "Scale", "Scale without the cap")]
    for summary in summaries:
        if summary["uncapped"] is None:
            continue
        for frame, lifted in zip(summary["frames"], summary["uncapped"]):
            for w, free in zip(frame.windows, lifted.windows):
                if w.share > w.target:
                    capped.append((f"``{summary['name']}``", str(frame.index), str(w.index),
                                   str(w.share), str(w.target), str(w.scale), str(free.scale)))
    cap = [] if len(capped) == 1 else [
        "",
        "In ``flat`` and ``budget`` some window shares exceed the window target cap of",
        f"{WINDOW_TARGET_CAP} bits. In the last frame of each, the trial scales stand far above",
        "``SCALE_MIN``, where the size model overshoots, so the cap sets the scale of the",
        "busy windows. The generator reruns the model without the cap and checks that a",
        "chosen scale moves. The capped windows are listed in the following table.",
        "",
    ] + rst_table(capped)
    knife = [] if len(edges) == 1 else [
        "",
        "In ``knife`` the frame budgets and the noise of the windows after the first of",
        "each frame are chosen so that every window target T equals a trial total of its",
        "window (WA or WB) or one bit less. The search tests WA <= T and WB > T, so a",
        "target on a total changes the chosen scale when the total grows or the target",
        "drops by one bit, and a target one bit below it changes the scale in the opposite",
        "case. Frame 1 draws its targets from the table of frame 0. The generator checks",
        "each edge, and reruns the model with WA, WB and the previous frame's sum P_rem",
        "moved by 1 to 4 bits either way. Each of these runs must change a chosen scale.",
        "The edges are listed in the following table.",
        "",
    ] + rst_table(edges)
    return "\n".join([
        "Stream cases",
        "============",
        "",
        "Every folder below is written by ``model/make_cases.py`` from the reference model",
        "in ``model/brc_model.py`` and must not be edited by hand. The generator uses fixed",
        "seeds, so running ``python3 model/make_cases.py`` from the repository root",
        "rewrites the same files. Each folder holds ``regs.hex`` (register writes made during",
        "the core reset), ``pix.hex`` (the sample stream with idle runs and register writes)",
        "and ``out.hex`` (every expected output beat). The first line of each file is the",
        "number of records that follow, written at the record's width.",
        "",
        f"Every stream starts with {LEADING_IDLE} idle cycles and ends each frame with",
        f"{BLANKING} idle cycles of blanking, for a ``FRAME_GAP`` of {FRAME_GAP}. Register",
        "writes in ``pix.hex`` stand directly before the first quad of a frame and are made",
        "in file order. The expected beats assume that ``out_ready`` stays high, and no",
        "coded-slice FIFO overflows at that rate.",
        "",
        "The cases are listed in the following table.",
        "",
    ] + rst_table(cases) + [
        "",
        "The frames of each case are coded as follows. The budget is the frame's capped",
        "budget, and the coded bits include headers and padding.",
        "",
    ] + rst_table(frames) + cap + knife + [""])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench stream cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check-only", action="store_true", help="run the model, write nothing")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)

    summaries = []
    failed = False
    for name in names:
        case = CASES[name]()
        encoder = encode(case.reset_writes, case.records)
        beats = encoder.beats()
        check_decode(encoder, beats)
        fifo_peak = max(estimate_fifo_peak([w.slice_bits for w in frame.windows])
                        for frame in encoder.frames)
        print(report(case, encoder, beats, fifo_peak))
        if name in CASE_CHECKS:
            print("\n".join(CASE_CHECKS[name](case, encoder)))
        if fifo_peak > FIFO_LIMIT_BITS or encoder.warnings:
            print(f"  case {name} is not safe for the testbench")
            failed = True
        if not arguments.check_only:
            write_case(case, beats)
        summaries.append({"name": name, "purpose": case.purpose, "cycles": case.cycles,
                          "beats": len(beats), "frames": encoder.frames,
                          "uncapped": getattr(case, "uncapped_frames", None)})

    if not arguments.check_only and not arguments.names:
        with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
            handle.write(readme(summaries))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
