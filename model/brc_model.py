# ============================================================================
# brc_model.py          Bit-exact reference model of the encoder
# ============================================================================

import math
from dataclasses import dataclass, field

# ============================================================================
# Stream structure and fixed values
# ============================================================================

LANES              = 4
BLOCK_SAMPLES      = 64
SLICE_COEFS        = 128
SLICES_PER_WINDOW  = 32
WINDOW_SAMPLES     = 4096
MID_GREY           = 8192

HEADER_MARKER        = 0xB5
WINDOW_OVERHEAD_BITS = 16384
WINDOW_RATE_CAP_BITS = 196608
WINDOW_TARGET_CAP    = 262144
FRAME_GAP_MIN        = 1024
LOG_SIZE_MAX         = 6143
TABLE_ENTRIES        = 2048
LOADER_COPY_CYCLES   = 2048
RICE_ESCAPE_Q        = 16
RICE_ESCAPE_LENGTH   = 32
FIFO_BITS            = 128 * 128
N_ITER               = 5
NUM_EVALUATORS       = 4

# Register map
REG_CTRL            = 0x000
REG_STATUS          = 0x004
REG_FRAME_BUDGET    = 0x008
REG_FRAME_WINDOWS   = 0x00C
REG_FRAME_GAP       = 0x010
REG_TRIAL_SCALE     = 0x014
REG_SCALE_LIMITS    = 0x018
REG_OVF_COUNT       = 0x020
REG_FRAME_COUNT     = 0x030
REG_LAST_FRAME_BITS = 0x034
REG_MATRIX          = 0x400

CTRL_ENABLE = 0x1
CTRL_COMMIT = 0x2


def matrix_address(lane, position):
    return REG_MATRIX + 0x100 * lane + 4 * position


# ============================================================================
# Forward DCT
# ============================================================================

def _round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def _dct_constant(k, n):
    norm = math.sqrt(0.125) if k == 0 else 0.5
    return _round_half_away(4096 * norm * math.cos((2 * n + 1) * k * math.pi / 16))


DCT_MATRIX = [[_dct_constant(k, n) for n in range(8)] for k in range(8)]


def sat16(value):
    return max(-32768, min(32767, value))


def forward_dct(block):
    """Samples of one block in raster order -> 64 coefficients in emission order (8u+v)."""
    shifted = [sample - MID_GREY for sample in block]

    # Row pass
    rows = []
    for y in range(8):
        line = shifted[8 * y:8 * y + 8]
        rows.append([(sum(c * x for c, x in zip(DCT_MATRIX[u], line)) + 2048) >> 12
                     for u in range(8)])

    # Column pass, scaled by one half
    coefs = [0] * 64
    for u in range(8):
        column = [rows[y][u] for y in range(8)]
        for v in range(8):
            total = sum(c * r for c, r in zip(DCT_MATRIX[v], column))
            coefs[8 * u + v] = sat16((total + 4096) >> 13)
    return coefs


def emission_position(index):
    """Matrix position p = 8v+u of emission index i = 8u+v."""
    return 8 * (index & 7) + (index >> 3)


EMISSION_POSITIONS = [emission_position(i) for i in range(64)]


# ============================================================================
# Quantizer
# ============================================================================

SCALE_MANTISSA = [min(65535, _round_half_away(65536 * 2.0 ** (-f / 16))) for f in range(16)]


def matrix_entry(value):
    return max(16, value & 0xFF)


def matrix_reciprocal(entry):
    return min(65535, ((1 << 21) // entry + 1) // 2)


def scale_reciprocal(scale):
    return ((scale >> 4) << 16) | SCALE_MANTISSA[scale & 15]


def quantize(coef, rm, recip):
    exponent = recip >> 16
    mantissa = recip & 0xFFFF
    t = (abs(coef) * rm + 32768) >> 16
    level = min((t * mantissa + (1 << (15 + exponent))) >> (16 + exponent), 32767)
    return -level if coef < 0 else level


def quantize_window(coefs, reciprocals, recip):
    """Window coefficients in emission order (64 blocks of 64) -> levels."""
    levels = []
    for block_start in range(0, len(coefs), 64):
        for i in range(64):
            rm = reciprocals[EMISSION_POSITIONS[i]]
            levels.append(quantize(coefs[block_start + i], rm, recip))
    return levels


# ============================================================================
# Adaptive Golomb-Rice code
# ============================================================================

def rice_index(level):
    return 2 * level if level >= 0 else -2 * level - 1


def rice_level(index):
    return index >> 1 if index & 1 == 0 else -((index + 1) >> 1)


def rice_codes(levels):
    """One slice of levels -> list of (code value, length), k restarted at 0."""
    codes = []
    k = 0
    for level in levels:
        m = rice_index(level)
        quotient = m >> k
        if quotient < RICE_ESCAPE_Q:
            value = (((1 << quotient) - 1) << (k + 1)) | (m & ((1 << k) - 1))
            codes.append((value, quotient + 1 + k))
        else:
            codes.append((0xFFFF0000 | m, RICE_ESCAPE_LENGTH))
        k = (k + m.bit_length()) >> 1
    return codes


def rice_size(levels):
    """Estimator result: code bits of one slice."""
    total = 0
    k = 0
    for level in levels:
        m = rice_index(level)
        quotient = m >> k
        total += quotient + 1 + k if quotient < RICE_ESCAPE_Q else RICE_ESCAPE_LENGTH
        k = (k + m.bit_length()) >> 1
    return total


# ============================================================================
# Slice bitstream
# ============================================================================

def slice_header(window, slice_index, scale, lane=0, drop=0, count=0):
    return ((HEADER_MARKER << 56) | ((lane & 3) << 54) | ((drop & 1) << 53)
            | ((window & 0xFFF) << 41) | ((slice_index & 31) << 36)
            | ((scale & 0xFF) << 28) | (count & 0xFFFF))


def pack_slice(header, codes):
    """Header and codes -> 64-bit words, zero padded to whole 128-bit beats."""
    stream = header
    length = 64
    for value, bits in codes:
        stream = (stream << bits) | value
        length += bits
    padded = -(-length // 128) * 128
    stream <<= padded - length
    words = padded // 64
    return [(stream >> (64 * (words - 1 - i))) & (2 ** 64 - 1) for i in range(words)]


@dataclass
class CodedSlice:
    window: int
    slice_index: int
    scale: int
    words: list
    levels: list


# ============================================================================
# Size model and secant search
# ============================================================================

def log2fx(size):
    n = size.bit_length() - 1
    if n >= 8:
        frac = (size >> (n - 8)) & 255
    else:
        frac = (size << (8 - n)) & 255
    return 256 * n + frac


def exp2fx(value):
    n = value >> 8
    frac = value & 255
    if n >= 8:
        return (256 + frac) << (n - 8)
    return (256 + frac) >> (8 - n)


class WindowSizeModel:
    """Power-law size model of the 32 slices of a window."""

    def __init__(self, sizes_a, sizes_b, trial_a, trial_b, num_evaluators=NUM_EVALUATORS):
        inverse = 65536 // (trial_b - trial_a)
        self.trial_a = trial_a
        self.num_evaluators = num_evaluators
        self.log_a = [log2fx(size) for size in sizes_a]
        self.slopes = [max(0, ((la - log2fx(sb)) * inverse) >> 8)
                       for la, sb in zip(self.log_a, sizes_b)]
        self.total_a = sum(sizes_a) + WINDOW_OVERHEAD_BITS
        self.total_b = sum(sizes_b) + WINDOW_OVERHEAD_BITS
        self.evaluations = 0

    def slice_size(self, j, scale):
        log_size = self.log_a[j] - ((self.slopes[j] * (scale - self.trial_a)) >> 8)
        return exp2fx(max(0, min(LOG_SIZE_MAX, log_size)))

    def evaluate(self, scale):
        self.evaluations += 1
        total = WINDOW_OVERHEAD_BITS
        for group in range(0, SLICES_PER_WINDOW, self.num_evaluators):
            last = min(group + self.num_evaluators, SLICES_PER_WINDOW)
            total += sum(self.slice_size(j, scale) for j in range(group, last))
        return total


@dataclass
class SearchResult:
    scale: int
    modeled: int
    nofit: bool
    placement: str
    evaluations: int
    points: list


def search_scale(model, target, trial_a, trial_b, scale_min, scale_max, iterations=N_ITER):
    points = [(trial_a, model.total_a), (trial_b, model.total_b)]

    def finish(scale, size, nofit, placement):
        return SearchResult(scale, size, nofit, placement, model.evaluations, points)

    # Bracket
    if model.total_a <= target:
        placement = "above"
        if trial_a == scale_min:
            return finish(trial_a, model.total_a, False, placement)
        size = model.evaluate(scale_min)
        points.append((scale_min, size))
        if size <= target:
            return finish(scale_min, size, False, placement)
        low, high = (scale_min, size), (trial_a, model.total_a)
    elif model.total_b > target:
        placement = "below"
        if trial_b == scale_max:
            return finish(trial_b, model.total_b, True, placement)
        size = model.evaluate(scale_max)
        points.append((scale_max, size))
        if size > target:
            return finish(scale_max, size, True, placement)
        low, high = (trial_b, model.total_b), (scale_max, size)
    else:
        placement = "inside"
        low, high = (trial_a, model.total_a), (trial_b, model.total_b)

    # Regula falsi
    for _ in range(iterations):
        if high[0] - low[0] <= 1:
            continue
        step = ((low[1] - target) * (high[0] - low[0])) // (low[1] - high[1])
        scale = max(low[0] + 1, min(high[0] - 1, low[0] + step))
        size = model.evaluate(scale)
        points.append((scale, size))
        if size <= target:
            high = (scale, size)
        else:
            low = (scale, size)
    return finish(high[0], high[1], False, placement)


# ============================================================================
# Window targets
# ============================================================================

class TargetUnit:
    """Previous-frame table and frame budget accounting."""

    def __init__(self):
        self.table = [(0, 0, 0)] * TABLE_ENTRIES
        self.table_valid = False
        self.remaining_previous = 0
        self.next_sum = 0
        self.budget = 0
        self.frame_windows = 0
        self.modeled = []
        self.coded = []

    def start_frame(self, frame_budget, frame_windows):
        self.budget = min(frame_budget, WINDOW_RATE_CAP_BITS * frame_windows)
        self.frame_windows = frame_windows
        self.modeled = []
        self.coded = []

    def spent(self, window):
        total = sum(self.coded[:max(0, window - 1)])
        if window >= 1:
            total += self.modeled[window - 1]
        return total

    def share(self, window):
        remaining = max(0, self.budget - self.spent(window))
        previous = self.table[window % TABLE_ENTRIES][0]
        if self.table_valid and self.remaining_previous > 0:
            return remaining * previous // self.remaining_previous
        return remaining // max(1, self.frame_windows - window)

    def target(self, window):
        # Bits cut by the cap stay in the remainder for the windows that follow
        return min(WINDOW_TARGET_CAP, self.share(window))

    def record_search(self, window, result, total_a):
        previous = self.table[window % TABLE_ENTRIES][0]
        self.table[window % TABLE_ENTRIES] = (total_a, result.scale, int(result.nofit))
        self.next_sum += total_a
        self.remaining_previous = max(0, self.remaining_previous - previous)
        self.modeled.append(result.modeled)

    def record_coded(self, bits):
        self.coded.append(bits)

    def end_frame(self, coded_whole, windows, frame_windows_changed):
        self.table_valid = (coded_whole and windows == self.frame_windows
                            and not frame_windows_changed)
        self.remaining_previous = self.next_sum
        self.next_sum = 0


# ============================================================================
# Registers and settings
# ============================================================================

@dataclass
class Settings:
    frame_budget: int = 0x1000_0000
    frame_windows: int = 2025
    frame_gap: int = 20000
    trial_a: int = 0x20
    trial_b: int = 0x30
    scale_min: int = 0x00
    scale_max: int = 0xA0
    matrix: list = field(default_factory=lambda: [[16] * 64 for _ in range(LANES)])

    def copy(self):
        return Settings(self.frame_budget, self.frame_windows, self.frame_gap, self.trial_a,
                        self.trial_b, self.scale_min, self.scale_max,
                        [list(row) for row in self.matrix])

    def consistent(self):
        return self.scale_min <= self.trial_a < self.trial_b <= self.scale_max

    def reciprocals(self, lane):
        return [matrix_reciprocal(entry) for entry in self.matrix[lane]]


SETTING_REGISTERS = (REG_FRAME_BUDGET, REG_FRAME_WINDOWS, REG_FRAME_GAP, REG_TRIAL_SCALE,
                     REG_SCALE_LIMITS)


class RegisterFile:
    """AXI-visible settings with the COMMIT handshake (write side only)."""

    def __init__(self):
        self.settings = Settings()
        self.enable = False
        self.commit_pending = False

    def is_setting(self, address):
        return address in SETTING_REGISTERS or REG_MATRIX <= address < REG_MATRIX + 0x400

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        if address == REG_CTRL:
            if data & CTRL_COMMIT and not self.commit_pending:
                if not self.settings.consistent():
                    return "SLVERR"
                self.commit_pending = True
            self.enable = bool(data & CTRL_ENABLE)
            return "OKAY"
        if self.is_setting(address):
            if self.commit_pending:
                return "SLVERR"
            self._write_setting(address, data)
            return "OKAY"
        if address in (REG_STATUS, REG_FRAME_COUNT, REG_LAST_FRAME_BITS) \
                or REG_OVF_COUNT <= address < REG_OVF_COUNT + 16:
            return "OKAY"
        return "SLVERR"

    def _write_setting(self, address, data):
        settings = self.settings
        if address == REG_FRAME_BUDGET:
            settings.frame_budget = data
        elif address == REG_FRAME_WINDOWS:
            settings.frame_windows = max(2, min(2048, data & 0xFFF))
        elif address == REG_FRAME_GAP:
            settings.frame_gap = data & 0xF_FFFF
        elif address == REG_TRIAL_SCALE:
            settings.trial_a = data & 0xFF
            settings.trial_b = (data >> 8) & 0xFF
        elif address == REG_SCALE_LIMITS:
            settings.scale_min = data & 0xFF
            settings.scale_max = (data >> 8) & 0xFF
        else:
            offset = address - REG_MATRIX
            settings.matrix[offset >> 8][(offset & 0xFF) >> 2] = matrix_entry(data)


# ============================================================================
# Lane window coding
# ============================================================================

def window_blocks(samples):
    return [samples[b * BLOCK_SAMPLES:(b + 1) * BLOCK_SAMPLES]
            for b in range(WINDOW_SAMPLES // BLOCK_SAMPLES)]


def transform_window(samples):
    coefs = []
    for block in window_blocks(samples):
        coefs.extend(forward_dct(block))
    return coefs


def slice_sizes(levels):
    return [rice_size(levels[j * SLICE_COEFS:(j + 1) * SLICE_COEFS])
            for j in range(SLICES_PER_WINDOW)]


def trial_sizes(lane_coefs, lane_reciprocals, recip):
    sizes = [0] * SLICES_PER_WINDOW
    for coefs, reciprocals in zip(lane_coefs, lane_reciprocals):
        for j, size in enumerate(slice_sizes(quantize_window(coefs, reciprocals, recip))):
            sizes[j] += size
    return sizes


def code_window(levels, window, scale):
    slices = []
    for j in range(SLICES_PER_WINDOW):
        slice_levels = levels[j * SLICE_COEFS:(j + 1) * SLICE_COEFS]
        words = pack_slice(slice_header(window, j, scale), rice_codes(slice_levels))
        slices.append(CodedSlice(window, j, scale, words, slice_levels))
    return slices


# ============================================================================
# Slice FIFO drop rule and merger
# ============================================================================

@dataclass
class LaneEntry:
    words: list
    drop_count: int = 0
    truncated: bool = False


def lane_entries(slices, fates=None):
    """Lane output entries for a sequence of coded slices.

    fates maps a slice's position in the sequence to "lost", "lost-split" (lost, and the
    run before it was already written as its own drop entry) or ("truncate", beats kept).
    Which slices meet which fate depends on FIFO timing, so it is an input here.
    """
    fates = fates or {}
    entries = []
    run = None

    def flush():
        nonlocal run
        if run:
            first, count = run
            header = slice_header(first.window, first.slice_index, first.scale, drop=1,
                                  count=count)
            entries.append(LaneEntry([header, 0], drop_count=count))
        run = None

    for position, coded in enumerate(slices):
        fate = fates.get(position, "keep")
        if fate in ("lost", "lost-split"):
            if fate == "lost-split":
                flush()
            run = (coded, 1) if run is None else (run[0], run[1] + 1)
            continue
        flush()
        if isinstance(fate, tuple) and fate[0] == "truncate":
            beats = len(coded.words) // 2
            kept = max(1, min(fate[1], beats))
            entries.append(LaneEntry(coded.words[:2 * kept], truncated=kept < beats))
        else:
            entries.append(LaneEntry(list(coded.words)))
    flush()
    return entries


def expand_drops(entries):
    """Merger view of one lane: a drop entry of count n becomes n header-only slices."""
    expanded = []
    for entry in entries:
        if entry.drop_count:
            header = entry.words[0] & ~0xFFFF
            expanded.extend([header | index, 0] for index in range(entry.drop_count))
        else:
            expanded.append(entry.words)
    return expanded


def merge_lanes(lane_streams):
    """Round robin over lanes, one slice per turn -> list of (last, 128-bit data)."""
    expanded = [expand_drops(entries) for entries in lane_streams]
    turns = len(expanded[0])
    if any(len(stream) != turns for stream in expanded):
        raise ValueError("lanes hold different numbers of slices")
    beats = []
    for turn in range(turns):
        for lane in range(LANES):
            words = list(expanded[lane][turn])
            words[0] = (words[0] & ~(3 << 54)) | (lane << 54)
            count = len(words) // 2
            for b in range(count):
                beats.append((int(b == count - 1), (words[2 * b] << 64) | words[2 * b + 1]))
    return beats


def estimate_fifo_peak(window_slice_bits, drain_bits_per_cycle=56):
    """Worst lane FIFO fill in bits for the back-to-back windows of a frame (an estimate).

    Every lane codes one slice per 128 cycles in lockstep. A slice counts in its FIFO from the
    start of its coding period until the merger has sent it, and the merger starts a slice only
    once it is complete. The drain rate is below 64 bits per cycle to allow for turn overhead.
    """
    events = []
    merger_free = 0.0
    period = 0
    for window in window_slice_bits:
        for j in range(SLICES_PER_WINDOW):
            for lane in range(LANES):
                bits = window[lane][j]
                start = max(merger_free, (period + 1) * 128.0)
                merger_free = start + bits / drain_bits_per_cycle
                events.append((period * 128.0, 1, lane, bits))
                events.append((merger_free, 0, lane, bits))
            period += 1
    events.sort()
    occupancy = [0] * LANES
    peak = 0
    for _, entering, lane, bits in events:
        occupancy[lane] += bits if entering else -bits
        peak = max(peak, occupancy[lane])
    return peak


# ============================================================================
# Encoder
# ============================================================================

@dataclass
class WindowRecord:
    index: int
    target: int
    scale: int
    modeled: int
    nofit: bool
    placement: str
    evaluations: int
    total_a: int
    total_b: int
    coded: int
    coded_lanes: list
    slice_bits: list
    points: list
    share: int = 0


@dataclass
class FrameRecord:
    index: int
    settings: Settings
    budget: int
    table_valid: bool
    windows: list = field(default_factory=list)
    window_start_pulses: int = 0
    frame_error: bool = False
    bits: int = 0


class Encoder:
    """Timing-free model of brc_top with four lanes."""

    def __init__(self, num_evaluators=NUM_EVALUATORS, iterations=N_ITER):
        self.num_evaluators = num_evaluators
        self.iterations = iterations
        self.registers = RegisterFile()
        self.active = None
        self.target_unit = TargetUnit()
        self.frames = []
        self.lane_slices = [[] for _ in range(LANES)]
        self.nofit_seen = False
        self.frame_error_seen = False
        self.reset_load = True
        self.warnings = []

    # Register writes held during the core reset
    def reset_writes(self, writes):
        for address, data in writes:
            if self.registers.write(address, data) != "OKAY":
                self.warnings.append(f"reset write {address:#05x} refused")
        self.registers.commit_pending = False

    # Stream
    def run(self, records):
        """records: ("quad", window_start, samples4), ("idle", cycles), ("write", addr, data)."""
        cycle = 0
        idle_run = 0
        in_frame = False
        coding = False
        boundary_seen = False
        commit_cycle = 0
        boundary_cycle = 0
        quads = []
        pulses = 0
        frame_gap = max(FRAME_GAP_MIN, self.registers.settings.frame_gap)

        def boundary():
            nonlocal coding, quads, pulses
            ending_coded = coding and in_frame
            if ending_coded:
                self._code_frame(quads, pulses)

            # Configuration load
            load = self.reset_load
            if self.registers.commit_pending:
                if boundary_cycle - commit_cycle >= LOADER_COPY_CYCLES:
                    load = True
                    self.registers.commit_pending = False
                else:
                    self.warnings.append(f"cycle {boundary_cycle}: COMMIT too close to a boundary")
            frame_windows_changed = False
            if load:
                new = self.registers.settings.copy()
                if self.active is not None:
                    frame_windows_changed = new.frame_windows != self.active.frame_windows
                self.active = new
                self.reset_load = False

            # Table state for the next frame
            if ending_coded:
                self.target_unit.end_frame(True, len(self.frames[-1].windows),
                                           frame_windows_changed)
            else:
                self.target_unit.end_frame(False, 0, False)

            coding = self.registers.enable and self.active is not None
            quads = []
            pulses = 0

        for record in records:
            kind = record[0]
            if kind == "idle":
                idle_run += record[1]
                cycle += record[1]
                if idle_run > frame_gap and (in_frame or not boundary_seen):
                    boundary_cycle = cycle - idle_run + frame_gap + 1
                    boundary()
                    in_frame = False
                    boundary_seen = True
            elif kind == "write":
                address, data = record[1], record[2]
                was_pending = self.registers.commit_pending
                response = self.registers.write(address, data)
                if response != "OKAY":
                    self.warnings.append(f"cycle {cycle}: write {address:#05x} refused")
                if self.registers.commit_pending and not was_pending:
                    commit_cycle = cycle
                    frame_gap = max(FRAME_GAP_MIN, self.registers.settings.frame_gap)
            else:
                cycle += 1
                idle_run = 0
                if not boundary_seen:
                    continue
                in_frame = True
                if coding:
                    quads.append((record[1], record[2]))
                    pulses += record[1]
        if in_frame:
            boundary_cycle = cycle + frame_gap + 1
            boundary()
        return self

    # Frame
    def _code_frame(self, quads, pulses):
        settings = self.active
        frame = FrameRecord(len(self.frames), settings, 0, self.target_unit.table_valid)
        frame.window_start_pulses = pulses

        # Windows by count from the first window start
        first = next((i for i, quad in enumerate(quads) if quad[0]), None)
        windows = []
        if first is not None:
            samples = [quad[1] for quad in quads[first:]]
            for start in range(0, len(samples), WINDOW_SAMPLES):
                chunk = samples[start:start + WINDOW_SAMPLES]
                chunk += [(MID_GREY,) * LANES] * (WINDOW_SAMPLES - len(chunk))
                windows.append([[quad[lane] for quad in chunk] for lane in range(LANES)])

        self.target_unit.start_frame(settings.frame_budget, settings.frame_windows)
        frame.budget = self.target_unit.budget
        reciprocals = [settings.reciprocals(lane) for lane in range(LANES)]
        recip_a = scale_reciprocal(settings.trial_a)
        recip_b = scale_reciprocal(settings.trial_b)

        for w, lanes in enumerate(windows):
            coefs = [transform_window(lanes[lane]) for lane in range(LANES)]

            # Trial sizes summed over the lanes
            sizes_a = trial_sizes(coefs, reciprocals, recip_a)
            sizes_b = trial_sizes(coefs, reciprocals, recip_b)

            # Target and search
            share = self.target_unit.share(w)
            target = self.target_unit.target(w)
            model = WindowSizeModel(sizes_a, sizes_b, settings.trial_a, settings.trial_b,
                                    self.num_evaluators)
            result = search_scale(model, target, settings.trial_a, settings.trial_b,
                                  settings.scale_min, settings.scale_max, self.iterations)
            self.target_unit.record_search(w, result, model.total_a)
            self.nofit_seen |= result.nofit

            # Final coding
            coded_lanes = []
            slice_bits = []
            recip = scale_reciprocal(result.scale)
            for lane in range(LANES):
                levels = quantize_window(coefs[lane], reciprocals[lane], recip)
                slices = code_window(levels, w, result.scale)
                self.lane_slices[lane].extend(slices)
                slice_bits.append([64 * len(s.words) for s in slices])
                coded_lanes.append(sum(slice_bits[-1]))
            self.target_unit.record_coded(sum(coded_lanes))

            frame.windows.append(WindowRecord(
                w, target, result.scale, result.modeled, result.nofit, result.placement,
                result.evaluations, model.total_a, model.total_b, sum(coded_lanes), coded_lanes,
                slice_bits, result.points, share))

        frame.bits = sum(window.coded for window in frame.windows)
        frame.frame_error = (pulses != settings.frame_windows
                             or len(windows) != settings.frame_windows)
        self.frame_error_seen |= frame.frame_error
        self.frames.append(frame)

    # Output
    def beats(self, fates=None):
        fates = fates or [None] * LANES
        return merge_lanes([lane_entries(self.lane_slices[lane], fates[lane])
                            for lane in range(LANES)])

    def status(self):
        last = self.frames[-1].bits if self.frames else 0
        return {"FRAME_ERR": int(self.frame_error_seen), "NOFIT": int(self.nofit_seen),
                "TABLE_VALID": int(self.target_unit.table_valid),
                "FRAME_COUNT": len(self.frames), "LAST_FRAME_BITS": last}


def encode(reset_writes, records, num_evaluators=NUM_EVALUATORS, iterations=N_ITER):
    encoder = Encoder(num_evaluators, iterations)
    encoder.reset_writes(reset_writes)
    return encoder.run(records)
