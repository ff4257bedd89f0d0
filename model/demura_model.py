"""Bit-exact reference model of the demura interpolator arithmetic."""

from dataclasses import dataclass

KNOT_ROWS = 181
KNOT_COLS = 321
PLANES = 5
PIXEL_MAX = 1023


def cubic_weight(phase, tap):
    k = phase
    if tap == 0:
        return -k ** 3 + 16 * k ** 2 - 64 * k
    if tap == 1:
        return 3 * k ** 3 - 40 * k ** 2 + 1024
    if tap == 2:
        return -3 * k ** 3 + 32 * k ** 2 + 64 * k
    return k ** 3 - 8 * k ** 2


WEIGHTS = [[cubic_weight(phase, tap) for tap in range(4)] for phase in range(8)]


def clamp(value, low, high):
    return max(low, min(value, high))


@dataclass
class Config:
    levels: list
    gaps: list
    active: bool = True

    def __post_init__(self):
        planes = len(self.levels)
        if not 4 <= planes <= 6:
            raise ValueError(f"PLANES must be 4 to 6, got {planes}")
        if len(self.gaps) != planes - 1:
            raise ValueError(f"{planes} levels need {planes - 1} gaps")


# Vertical stage

def window_rows(y):
    j = y >> 3
    return [clamp(j - 1 + t, 0, KNOT_ROWS - 1) for t in range(4)]


def vertical(table, y, row_valid, column, planes=PLANES):
    weights = WEIGHTS[y & 7]
    rows = window_rows(y)
    result = []
    for p in range(planes):
        total = 0
        for t in range(4):
            if row_valid[t]:
                total += weights[t] * table[rows[t]][column][p]
        result.append((total + 32) >> 6)
    return result


# Horizontal array

def window_columns(x):
    i = x >> 3
    return [clamp(i - 1 + t, 0, KNOT_COLS - 1) for t in range(4)]


def horizontal(vertical_columns, x, planes=PLANES):
    weights = WEIGHTS[x & 7]
    columns = window_columns(x)
    result = []
    for p in range(planes):
        total = sum(weights[t] * vertical_columns[columns[t]][p] for t in range(4))
        result.append((total + 2048) >> 12)
    return result


# Gray stage

def bracket(v, levels):
    n = sum(1 for level in levels if v >= level)
    k = clamp(n - 1, 0, len(levels) - 2)
    return k, v - levels[k]


def blend_factor(d, gap):
    if d <= 0:
        return 0
    return min(((d & 0x3FF) * gap) >> 5, 1024)


def gray(v, offsets, levels, gaps):
    k, d = bracket(v, levels)
    t = blend_factor(d, gaps[k])
    return (offsets[k] * 1024 + (offsets[k + 1] - offsets[k]) * t + 512) >> 10


# Apply

def apply(v, off, active=True, de=True):
    if not (active and de):
        return v
    return clamp(v + ((off + 8) >> 4), 0, PIXEL_MAX)


# One line of a frame

def correct_line(table, y, row_valid, cfg, pixels, pass_missing_rows=False):
    # Release 1.3 passes a line with a row that is not valid unchanged. The
    # default keeps the rule of release 1.2, which reads that row as zero knots.
    if not cfg.active or (pass_missing_rows and not all(row_valid)):
        return [tuple(pixel) for pixel in pixels]

    planes = len(cfg.levels)
    vertical_columns = [vertical(table, y, row_valid, c, planes) for c in range(KNOT_COLS)]

    corrected = []
    for x, pixel in enumerate(pixels):
        offsets = horizontal(vertical_columns, x, planes)
        corrected.append(tuple(apply(v, gray(v, offsets, cfg.levels, cfg.gaps)) for v in pixel))
    return corrected
