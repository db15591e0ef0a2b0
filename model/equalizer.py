import numpy as np

from .demapper import slice_symbol

TAPS = 32
UNITY = 16384
MU_PROBE = 4
MU_DATA = 6


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


class Equalizer:
    """Taps, sample and decision history and the carried update of one channel."""

    def __init__(self):
        self.ff_i = np.zeros(TAPS, dtype=np.int64)
        self.ff_q = np.zeros(TAPS, dtype=np.int64)
        self.fb_i = np.zeros(TAPS, dtype=np.int64)
        self.fb_q = np.zeros(TAPS, dtype=np.int64)
        self.ff_i[0] = UNITY
        self.sample_i = np.zeros(TAPS, dtype=np.int64)  # x_i .. x_{i-31}
        self.sample_q = np.zeros(TAPS, dtype=np.int64)
        self.decision_i = np.zeros(TAPS, dtype=np.int64)  # d_{-1} .. d_{-32}
        self.decision_q = np.zeros(TAPS, dtype=np.int64)
        self.carried = None

    def push_sample(self, value_i, value_q):
        self.sample_i = np.roll(self.sample_i, 1)
        self.sample_q = np.roll(self.sample_q, 1)
        self.sample_i[0] = value_i
        self.sample_q[0] = value_q

    def output(self):
        acc_i = (int(np.dot(self.ff_i, self.sample_i)) - int(np.dot(self.ff_q, self.sample_q))
                 + int(np.dot(self.fb_i, self.decision_i)) - int(np.dot(self.fb_q, self.decision_q)))
        acc_q = (int(np.dot(self.ff_i, self.sample_q)) + int(np.dot(self.ff_q, self.sample_i))
                 + int(np.dot(self.fb_i, self.decision_q)) + int(np.dot(self.fb_q, self.decision_i)))
        return int(sat16(round_shift(acc_i, 14))), int(sat16(round_shift(acc_q, 14)))

    def apply_carried(self):
        if self.carried is None:
            return
        sample_i, sample_q, decision_i, decision_q, error_i, error_q, mu = self.carried
        self.carried = None
        shift = 16 + mu

        # e * conj(x)
        self.ff_i = sat16(self.ff_i + round_shift(error_i * sample_i + error_q * sample_q, shift))
        self.ff_q = sat16(self.ff_q + round_shift(error_q * sample_i - error_i * sample_q, shift))
        self.fb_i = sat16(self.fb_i + round_shift(error_i * decision_i + error_q * decision_q, shift))
        self.fb_q = sat16(self.fb_q + round_shift(error_q * decision_i - error_i * decision_q, shift))

    def run_pass(self, reference, modulation, locked, probe):
        """One filter pass at the on-time sample.

        reference is the probe symbol (I, Q) or None to slice. The filter uses the
        taps before the update carried from the previous pass; this pass's own
        update waits for the next pass and is dropped when the pass is unlocked.
        Returns (y, d, e) as (I, Q) pairs.
        """
        y_i, y_q = self.output()
        self.apply_carried()

        decision = reference if reference is not None else slice_symbol(y_i, y_q, modulation)
        error_i = int(sat16(decision[0] - y_i))
        error_q = int(sat16(decision[1] - y_q))
        if locked:
            self.carried = (self.sample_i.copy(), self.sample_q.copy(),
                            self.decision_i.copy(), self.decision_q.copy(),
                            error_i, error_q, MU_PROBE if probe else MU_DATA)

        self.decision_i = np.roll(self.decision_i, 1)
        self.decision_q = np.roll(self.decision_q, 1)
        self.decision_i[0] = decision[0]
        self.decision_q[0] = decision[1]
        return (y_i, y_q), decision, (error_i, error_q)

    def readback_words(self):
        """Tap and decision words of a readback packet, after its header."""
        words = []
        for tap_i, tap_q in ((self.ff_i, self.ff_q), (self.fb_i, self.fb_q)):
            for k in range(TAPS):
                words += [int(tap_i[k]) & 0xFFFF, int(tap_q[k]) & 0xFFFF]
        for k in reversed(range(TAPS)):
            words += [int(self.decision_i[k]) & 0xFFFF, int(self.decision_q[k]) & 0xFFFF]
        return words
