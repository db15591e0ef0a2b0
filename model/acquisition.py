UNLOCKED = 0
TENTATIVE = 1
LOCKED = 2
STATE_NAMES = ("UNLOCKED", "TENTATIVE", "LOCKED")

PROBE_SYMBOLS = 16
BLOCK_SYMBOLS = 112
SEARCH_THRESHOLD = 16
CHECK_THRESHOLD = 12
MISS_LIMIT = 2


def popcount(value):
    return bin(value).count("1")


def score(register, pattern):
    return 16 - 2 * popcount(register ^ pattern)


def probe_reference(pattern, symbol):
    return (-16384 if (pattern >> symbol) & 1 else 16384), 0


class Correlator:
    """Sign registers per sample parity and axis."""

    def __init__(self):
        self.register_i = [0, 0]
        self.register_q = [0, 0]

    def shift_in(self, parity, value_i, value_q):
        self.register_i[parity] = (self.register_i[parity] >> 1) | (int(value_i < 0) << 15)
        self.register_q[parity] = (self.register_q[parity] >> 1) | (int(value_q < 0) << 15)

    def metric(self, parity, pattern):
        return max(abs(score(self.register_i[parity], pattern)), abs(score(self.register_q[parity], pattern)))


class FrameTracker:
    """Phase, lock state and frame position of one channel."""

    def __init__(self):
        self.correlator = Correlator()
        self.state = UNLOCKED
        self.phase = 1
        self.position = 0
        self.blocks = 0
        self.misses = 0

    @property
    def locked(self):
        return self.state != UNLOCKED

    def searching_hit(self, parity, frame_pattern):
        """F search, run on every sample while unlocked."""
        # The search stops once a frame is entered: data symbols match the
        # frame pattern often enough to pull a good frame off its position.
        if self.state != UNLOCKED:
            return False
        return self.correlator.metric(parity, frame_pattern) >= SEARCH_THRESHOLD

    def start_frame(self, parity, blocks):
        self.state = TENTATIVE
        self.phase = parity
        self.position = PROBE_SYMBOLS - 1
        self.blocks = blocks
        self.misses = 0

    def advance(self):
        """Moves to the next pass; True when it starts a new frame."""
        self.position += 1
        if self.position == BLOCK_SYMBOLS * self.blocks:
            self.position = 0
            return True
        return False

    def is_probe(self):
        return self.position % BLOCK_SYMBOLS < PROBE_SYMBOLS

    def is_probe_end(self):
        return self.position % BLOCK_SYMBOLS == PROBE_SYMBOLS - 1

    def is_last_symbol(self):
        return self.position == BLOCK_SYMBOLS * self.blocks - 1

    def expected_pattern(self, frame_pattern, block_pattern):
        return frame_pattern if self.position < BLOCK_SYMBOLS else block_pattern

    def check_probe(self, frame_pattern, block_pattern):
        """Probe-end check of a locked pass; True when the frame is lost."""
        metric = self.correlator.metric(self.phase, self.expected_pattern(frame_pattern, block_pattern))
        if self.state == TENTATIVE:
            if self.position != BLOCK_SYMBOLS + PROBE_SYMBOLS - 1:
                return False
            if metric >= CHECK_THRESHOLD:
                self.state = LOCKED
                self.misses = 0
                return False
            self.state = UNLOCKED
            return True
        if metric >= CHECK_THRESHOLD:
            self.misses = 0
            return False
        self.misses += 1
        if self.misses < MISS_LIMIT:
            return False
        self.state = UNLOCKED
        return True
