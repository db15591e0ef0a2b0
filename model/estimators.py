def sat16(value):
    return max(-32768, min(32767, value))


class ProbeEstimator:
    """Gain and frequency errors from the probe correlation of one channel."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.sum_i = 0
        self.sum_q = 0
        self.previous = None

    def accumulate(self, reference_negative, value_i, value_q):
        if reference_negative:
            value_i, value_q = -value_i, -value_q
        self.sum_i += value_i
        self.sum_q += value_q

    def probe_end(self):
        """(gain, frequency) of the probe just ended; clears the sum."""
        magnitude = abs(self.sum_i) + abs(self.sum_q)
        gain = sat16(16384 - (magnitude >> 4))
        current = (sat16(self.sum_i >> 4), sat16(self.sum_q >> 4))
        frequency = 0
        if self.previous is not None:
            frequency = sat16((current[1] * self.previous[0] - current[0] * self.previous[1]) >> 15)
        self.previous = current
        self.sum_i = 0
        self.sum_q = 0
        return gain, frequency
