# ============================================================================
# brc_images.py         Synthetic plane content for test windows
# ============================================================================

import math
from dataclasses import dataclass

from brc_model import LANES, SLICES_PER_WINDOW

SAMPLE_MAX = 16383


@dataclass(frozen=True)
class Patch:
    """Content of one slice (16 x 8 samples of each plane)."""
    level: int = 8192
    lane_step: int = 150
    slope_x: float = 0.0
    slope_y: float = 0.0
    texture: int = 0
    period_x: float = 16.0
    period_y: float = 8.0
    noise: float = 0.0
    checker: bool = False


def constant(value):
    return Patch(level=value, lane_step=0)


def checkerboard():
    return Patch(checker=True)


def busy(level=8192, texture=2500, noise=900.0):
    return Patch(level=level, slope_x=3.0, slope_y=-40.0, texture=texture, period_x=5.3,
                 period_y=3.1, noise=noise)


def near_flat(level=6000, noise=12.0):
    return Patch(level=level, slope_x=0.5, slope_y=2.0, noise=noise)


def sample_value(patch, lane, x, y, rng):
    if patch.checker:
        return SAMPLE_MAX if (x + y) & 1 else 0
    value = patch.level + patch.lane_step * lane + patch.slope_x * x + patch.slope_y * y
    if patch.texture:
        phase = 0.7 * lane
        value += patch.texture * math.sin(2 * math.pi * x / patch.period_x + phase) \
            * math.cos(2 * math.pi * y / patch.period_y + phase)
    if patch.noise:
        value += rng.gauss(0.0, patch.noise)
    return max(0, min(SAMPLE_MAX, int(round(value))))


def window(rng, patches):
    """32 patches, or one for every slice -> four lanes of 4096 samples in block order."""
    if isinstance(patches, Patch):
        patches = [patches] * SLICES_PER_WINDOW
    lanes = []
    for lane in range(LANES):
        samples = []
        for block in range(2 * SLICES_PER_WINDOW):
            patch = patches[block // 2]
            for y in range(8):
                for x in range(8):
                    samples.append(sample_value(patch, lane, 8 * block + x, y, rng))
        lanes.append(samples)
    return lanes
