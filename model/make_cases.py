#!/usr/bin/env python3
# ============================================================================
# make_cases.py         Stream cases for the top-level testbench
# ============================================================================

import argparse
import os
import random
import sys

import brc_images as images
from brc_decoder import decode_stream
from brc_model import (CTRL_COMMIT, CTRL_ENABLE, FIFO_BITS, LANES, REG_CTRL, REG_FRAME_BUDGET,
                       REG_FRAME_GAP, REG_FRAME_WINDOWS, REG_SCALE_LIMITS, REG_TRIAL_SCALE,
                       SLICES_PER_WINDOW, WINDOW_SAMPLES, encode, estimate_fifo_peak,
                       matrix_address)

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
    case = Case("budget", "frame totals against a tight budget", 303, 4)
    case.setting(REG_TRIAL_SCALE, (112 << 8) | 48)
    case.setting(REG_SCALE_LIMITS, (200 << 8) | 8)
    case.setting(REG_FRAME_BUDGET, 460000)
    case.setting(REG_CTRL, CTRL_ENABLE)
    strengths = ((300.0, 900.0, 600.0, 1500.0),
                 (400.0, 800.0, 700.0, 1300.0),
                 (1200.0, 500.0, 900.0, 400.0))
    for frame in strengths:
        case.frame([case.window(images.busy(level=6000 + 800 * w, texture=1200 + 300 * w, noise=n))
                    for w, n in enumerate(frame)])
    return case


def flat_case():
    case = Case("flat", "zero, saturated flat and checkerboard windows, window count change",
                404, 2)
    case.setting(REG_CTRL, CTRL_ENABLE)
    zero = images.constant(8192)
    case.frame([case.window(zero), case.window(zero)])

    case.write(REG_FRAME_WINDOWS, 3)
    case.commit()
    case.frame([case.window(images.constant(16383)), case.window(images.constant(0))])

    case.frame([case.window(images.checkerboard()), case.window(zero),
                case.window(images.constant(16383))])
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


CASES = {
    "workload": workload_case,
    "search": search_case,
    "budget": budget_case,
    "flat": flat_case,
    "config": config_case,
    "gaps": gaps_case,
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
                         f"{' nofit' if w.nofit else ''}")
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
    ] + rst_table(frames) + [""])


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
        if fifo_peak > FIFO_LIMIT_BITS or encoder.warnings:
            print(f"  case {name} is not safe for the testbench")
            failed = True
        if not arguments.check_only:
            write_case(case, beats)
        summaries.append({"name": name, "purpose": case.purpose, "cycles": case.cycles,
                          "beats": len(beats), "frames": encoder.frames})

    if not arguments.check_only and not arguments.names:
        with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
            handle.write(readme(summaries))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
