import numpy as np

BITS_PER_SYMBOL = (1, 2, 4, 6)
AXIS_BITS = (1, 1, 2, 3)
AXIS_LEVELS = (2, 2, 4, 8)
SPACING = (16384, 11584, 5120, 2560)
LLR_LIMIT = 7


def sat16(value):
    return max(-32768, min(32767, value))


# ---------------------------------------------------------------- SLICER

def slice_axis(value, modulation):
    levels = AXIS_LEVELS[modulation]
    spacing = SPACING[modulation]
    index = (value + levels * spacing) // (2 * spacing)
    index = max(0, min(levels - 1, index))
    return (2 * index - levels + 1) * spacing


def slice_symbol(y_i, y_q, modulation):
    if modulation == 0:
        return slice_axis(y_i, 0), 0
    return slice_axis(y_i, modulation), slice_axis(y_q, modulation)


# ---------------------------------------------------------------- DEMAPPER

def axis_metrics(value, modulation):
    """Per-axis L values, L0 first; a positive value favours bit 0."""
    spacing = SPACING[modulation]
    if modulation < 2:
        return [value]
    if modulation == 2:
        return [value, 2 * spacing - abs(value)]
    return [value, 4 * spacing - abs(value), 2 * spacing - abs(abs(value) - 4 * spacing)]


def quantise(metric, scale):
    return max(-LLR_LIMIT, min(LLR_LIMIT, (metric * scale + 2048) >> 12))


def demap(y_i, y_q, modulation, scale):
    """LLRs of one data symbol in stream order (I bits, then Q bits)."""
    metrics = axis_metrics(y_i, modulation)
    if modulation > 0:
        metrics = metrics + axis_metrics(y_q, modulation)
    return [quantise(metric, scale) for metric in metrics]


# ---------------------------------------------------------------- MAPPER

def map_axis(bits, modulation):
    spacing = SPACING[modulation]
    magnitude_rank = 0
    if modulation == 2:
        magnitude_rank = 0 if bits[1] == 0 else 1
    elif modulation == 3:
        # Magnitude order 1, 3, 5, 7 carries (b1, b2) = 00 for 3, 01 for 1, 10 for 5, 11 for 7
        magnitude_rank = {(0, 1): 0, (0, 0): 1, (1, 0): 2, (1, 1): 3}[(bits[1], bits[2])]
    magnitude = (2 * magnitude_rank + 1) * spacing
    return -magnitude if bits[0] else magnitude


def map_symbol(bits, modulation):
    """Complex level (I, Q) for the m coded bits of one symbol, stream order."""
    axis = AXIS_BITS[modulation]
    if modulation == 0:
        return map_axis(bits, 0), 0
    return map_axis(bits[:axis], modulation), map_axis(bits[axis:], modulation)


def map_bits(bits, modulation):
    """Symbols for a bit sequence whose length is a multiple of m."""
    width = BITS_PER_SYMBOL[modulation]
    bits = np.asarray(bits, dtype=int).reshape(-1, width)
    return [map_symbol(list(group), modulation) for group in bits]
