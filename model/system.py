import numpy as np

from . import ldpc_decoder
from .acquisition import (BLOCK_SYMBOLS, LOCKED, TENTATIVE, UNLOCKED, FrameTracker, probe_reference)
from .deinterleaver import CodewordWriter, deinterleave
from .demapper import BITS_PER_SYMBOL, demap
from .equalizer import Equalizer
from .estimators import ProbeEstimator

CHANNELS = 16
MARKER = 0xA5
FRAME_BITS = 1152
DATA_SYMBOLS = 96
DATA_WORDS = (24, 32, 36)
REJECT_LIMIT = 255

DEFAULT_SETTINGS = {
    "enable": 1,
    "modulation": 1,
    "rate": 0,
    "iterations": 20,
    "scale": 8,
    "scale_source": 0,
    "block_pattern": 0x533E,
    "frame_pattern": 0x066B,
}


def blocks_per_frame(modulation):
    return FRAME_BITS // (DATA_SYMBOLS * BITS_PER_SYMBOL[modulation])


# ---------------------------------------------------------------- HOST PACKETS

def settings_packet(channel, modulation=1, rate=0, iterations=20, scale=8, scale_source=0, enable=1,
                    block_pattern=0x533E, frame_pattern=0x066B):
    header = (1 << 31) | (1 << 28) | (channel << 24) | (MARKER << 16) | (3 << 8)
    first = (modulation | (rate << 2) | (iterations << 4) | (scale << 9)
             | (scale_source << 17) | (enable << 18))
    return [header, first, block_pattern & 0xFFFF, frame_pattern & 0xFFFF]


def readback_request(channel):
    return [(1 << 31) | (2 << 28) | (channel << 24) | (MARKER << 16)]


class Sequencer:
    """Host packet parser with the pending settings and the rejected-packet counter."""

    def __init__(self):
        self.pending = [dict(DEFAULT_SETTINGS) for _ in range(CHANNELS)]
        self.rejected = 0
        self.header = None
        self.payload = []

    def reject(self):
        self.rejected = min(self.rejected + 1, REJECT_LIMIT)
        self.header = None

    def word(self, value):
        """Parses one host_in word; returns ("settings", channel) or ("readback", channel) or None."""
        if value >> 31:
            if self.header is not None:
                self.reject()
            kind = (value >> 28) & 7
            length = (value >> 8) & 0xFF
            if ((value >> 16) & 0xFF) != MARKER or (kind, length) not in ((1, 3), (2, 0)):
                self.reject()
                return None
            if kind == 2:
                return ("readback", (value >> 24) & 0xF)
            self.header = value
            self.payload = []
            return None

        # Payload words outside a packet are ignored
        if self.header is None:
            return None
        self.payload.append(value)
        if len(self.payload) < 3:
            return None
        channel = (self.header >> 24) & 0xF
        self.header = None
        first = self.payload[0]
        rate = (first >> 2) & 3
        iterations = (first >> 4) & 0x1F
        if rate == 3 or iterations == 0:
            self.rejected = min(self.rejected + 1, REJECT_LIMIT)
            return None
        self.pending[channel] = {
            "enable": (first >> 18) & 1,
            "modulation": first & 3,
            "rate": rate,
            "iterations": iterations,
            "scale": (first >> 9) & 0xFF,
            "scale_source": (first >> 17) & 1,
            "block_pattern": self.payload[1] & 0xFFFF,
            "frame_pattern": self.payload[2] & 0xFFFF,
        }
        return ("settings", channel)


# ---------------------------------------------------------------- CHANNEL

class Channel:
    def __init__(self, number, sequencer, table, trace):
        self.number = number
        self.sequencer = sequencer
        self.table = table
        self.trace = trace
        self.active = dict(DEFAULT_SETTINGS)
        self.count = 0
        self.equalizer = Equalizer()
        self.tracker = FrameTracker()
        self.estimator = ProbeEstimator()
        self.writer = CodewordWriter()
        self.frame = None
        self.codewords = []
        self.corrections = []

    def apply_pending(self):
        self.active = dict(self.sequencer.pending[self.number])

    def settings_written(self):
        if not self.tracker.locked:
            self.apply_pending()

    def lose_frame(self):
        self.tracker.state = UNLOCKED
        self.writer.lose_frame()

    def sample(self, value_i, value_q):
        if not self.active["enable"]:
            return
        parity = self.count & 1
        self.count += 1
        tracker = self.tracker
        self.equalizer.push_sample(value_i, value_q)
        tracker.correlator.shift_in(parity, value_i, value_q)

        # Frame search
        restart = tracker.searching_hit(parity, self.active["frame_pattern"])
        if restart:
            if tracker.state == TENTATIVE:
                self.writer.lose_frame()
            self.apply_pending()
            tracker.start_frame(parity, blocks_per_frame(self.active["modulation"]))
            self.estimator.reset()
            self.frame = dict(self.active)
        if parity != tracker.phase:
            return

        # Frame position and settings of a new frame
        if tracker.locked and not restart and tracker.advance():
            self.apply_pending()
            tracker.blocks = blocks_per_frame(self.active["modulation"])
            self.frame = dict(self.active)
            if not self.active["enable"]:
                tracker.state = UNLOCKED
        self.run_pass(value_i, value_q)

    def run_pass(self, value_i, value_q):
        tracker = self.tracker
        locked = tracker.locked
        probe = locked and tracker.is_probe()
        settings = self.frame if locked else self.active
        reference = None
        if probe:
            pattern = tracker.expected_pattern(settings["frame_pattern"], settings["block_pattern"])
            reference = probe_reference(pattern, tracker.position % BLOCK_SYMBOLS)
        y, decision, error = self.equalizer.run_pass(reference, settings["modulation"], locked, probe)
        record = None
        if self.trace is not None:
            record = {"channel": self.number, "sample": self.count - 1, "state": tracker.state,
                      "position": tracker.position if locked else None, "y": y, "decision": decision,
                      "error": error}
            self.trace.append(record)
        if not locked:
            return

        if probe:
            self.estimator.accumulate(reference[0] < 0, value_i, value_q)
        else:
            llrs = demap(y[0], y[1], settings["modulation"], settings["scale"])
            if record is not None:
                record["llrs"] = llrs
            finished = self.writer.write(llrs, settings)
            if finished is not None:
                self.codewords.append(self.decode(finished))
            if tracker.is_last_symbol():
                self.writer.end_frame()

        if tracker.is_probe_end():
            self.corrections.append(self.estimator.probe_end())
            if tracker.check_probe(settings["frame_pattern"], settings["block_pattern"]):
                self.writer.lose_frame()

    def decode(self, codeword):
        settings = codeword["settings"]
        rate = settings["rate"]
        stream = np.array(codeword["llrs"])
        llrs = deinterleave(stream)
        _, hard, parity_ok = ldpc_decoder.decode(llrs, rate, settings["iterations"], self.table)
        info = hard[:ldpc_decoder.INFO_BITS[rate]]
        words = [(1 << 31) | (1 << 28) | (self.number << 24) | (codeword["sequence"] << 16) | (rate << 14)
                 | (settings["modulation"] << 12) | (settings["iterations"] << 7) | (int(parity_ok) << 6)
                 | DATA_WORDS[rate],
                 codeword["drops"] << 24]
        for group in info.reshape(-1, 24):
            words.append(int(sum(int(bit) << position for position, bit in enumerate(group))))
        return {
            "channel": self.number,
            "sequence": codeword["sequence"],
            "rate": rate,
            "modulation": settings["modulation"],
            "iterations": settings["iterations"],
            "parity_ok": bool(parity_ok),
            "drops": codeword["drops"],
            "info_bits": info,
            "words": words,
            "stream_llrs": stream,
            "codeword_llrs": llrs,
        }

    def readback(self):
        header = (1 << 31) | (2 << 28) | (self.number << 24) | (self.sequencer.rejected << 16) | (192 << 8)
        return [header] + self.equalizer.readback_words()


# ---------------------------------------------------------------- SYSTEM

def simulate(events, table=None, trace=None):
    """Expected outputs for a time-ordered event list.

    Events: ("config", [words]), ("sample", channel, i, q), ("readback", channel).
    Other event kinds are ignored. A type-2 packet inside a config event gives a
    readback exactly like a ("readback", channel) event.
    """
    sequencer = Sequencer()
    channels = [Channel(number, sequencer, table, trace) for number in range(CHANNELS)]
    readbacks = []

    for event in events:
        kind = event[0]
        if kind == "sample":
            channels[event[1]].sample(int(event[2]), int(event[3]))
        elif kind == "config":
            for word in event[1]:
                result = sequencer.word(int(word))
                if result is None:
                    continue
                action, number = result
                if action == "settings":
                    channels[number].settings_written()
                else:
                    readbacks.append({"channel": number, "words": channels[number].readback()})
        elif kind == "readback":
            readbacks.append({"channel": event[1], "words": channels[event[1]].readback()})

    return {
        "codewords": {number: channels[number].codewords for number in range(CHANNELS)},
        "corrections": {number: channels[number].corrections for number in range(CHANNELS)},
        "readbacks": readbacks,
        "rejected": sequencer.rejected,
        "states": {number: channels[number].tracker.state for number in range(CHANNELS)},
    }
