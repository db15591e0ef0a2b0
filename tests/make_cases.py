#!/usr/bin/env python3
import os
import sys

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, REPO)

from model import ldpc_decoder, transmitter
from model.acquisition import BLOCK_SYMBOLS, PROBE_SYMBOLS, probe_reference
from model.system import (CHANNELS, DEFAULT_SETTINGS, Channel, Sequencer, blocks_per_frame,
                          readback_request, settings_packet)

CASES = os.path.join(REPO, "tests", "cases")

# CORE COMMANDS
OP_END = 0
OP_SAMPLE8 = 1
OP_SAMPLE16 = 2
OP_SPACING = 3
OP_IDLE = 4
OP_CORE_RESET = 5
OP_HOST_RESET = 6
OP_READY_MODE = 7
OP_HOST_GATE = 8
OP_HOST_JUMP = 9
OP_HOST_DRAIN = 10
OP_LOOP_START = 11
OP_LOOP_END = 12
OP_REPLAY = 13

# EXPECT RECORDS
TAG_PACKET = 1
TAG_WORD = 2
TAG_CORR = 3
TAG_OTHER = 4
MAY_LOSE = 1 << 4
MAY_DROP = 1 << 5
RAN_ON = 1 << 6
MAY_SLIP = 1 << 54

READY_HIGH, READY_LOW, READY_RANDOM, READY_FOLLOW = 0, 1, 2, 3
HOST_TO_CORE = 20.0 / 8.695
INIT_CYCLES = 700
LAST_IGNORED = 512        # core_clk edges after core_rst_n rises, counted from 1
ACCEPTED_SPACING = 35     # core cycles per sample, summed over channels
BURST_EXCESS = 70         # cycles a stream may run ahead of the accepted rate
PASS_CYCLES = 64
STAGING_SAMPLES = 2
STAGING_MARGIN = 8        # pipeline between the lane and the staging release
RAN_ON_LEAD = 250         # cycles of passes that may still be in flight at a readback request
RAN_ON_CYCLES = 3000      # cycles within which a readback packet of a running channel ends
BPSK, QPSK, QAM16, QAM64 = 0, 1, 2, 3
RATE_1_2, RATE_2_3, RATE_3_4 = 0, 1, 2


def command(op, argument=0):
    return op | (argument << 4)


def to_unsigned(value):
    return int(value) & 0xFFFF


class Case:
    attempt = 0
    strict = True

    def __init__(self, name, seed, full_precision=True):
        seed += 7919 * Case.attempt
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.full_precision = full_precision
        self.core = []
        self.host = []
        self.events = []
        self.cycle = 17
        self.spacing = None
        self.flags = 0
        self.settle = 400
        self.minimum_drops = 0
        self.latency_limit = 0
        self.check_last_sample = True
        self.loss_windows = []
        self.burst_windows = []
        self.drop_windows = []
        self.slip_windows = []
        self.extra_watchdog = 0
        self.looped = set()
        self.arrivals = []
        self.ran_on = set()
        self.set_spacing(ACCEPTED_SPACING)

    # STIMULUS
    def set_spacing(self, spacing):
        if spacing != self.spacing:
            self.core.append(command(OP_SPACING, spacing))
            self.spacing = spacing

    def sample(self, channel, value_i, value_q, to_model=True, between_edges=False):
        """A sample driven between edges is taken at the next edge in every simulator."""
        value_i = max(-32768, min(32767, int(value_i)))
        value_q = max(-32768, min(32767, int(value_q)))
        if self.full_precision:
            word = OP_SAMPLE16 | (channel << 4) | (to_unsigned(value_i) << 8) | (to_unsigned(value_q) << 24)
        else:
            coarse_i = max(-128, min(127, int(round(value_i / 256.0))))
            coarse_q = max(-128, min(127, int(round(value_q / 256.0))))
            value_i = coarse_i * 256
            value_q = coarse_q * 256
            word = OP_SAMPLE8 | (channel << 4) | ((coarse_i & 0xFF) << 8) | ((coarse_q & 0xFF) << 16)
        word |= int(between_edges) << 40
        index = len(self.core)
        self.core.append(word)
        if to_model:
            self.events.append(("sample", channel, value_i, value_q, index, self.cycle + 1))
        else:
            self.events.append(("unseen", channel, self.cycle + 1))
        self.cycle += self.spacing
        return index

    def idle(self, cycles):
        if cycles > 0:
            self.core.append(command(OP_IDLE, int(cycles)))
            self.cycle += int(cycles)

    def ready(self, mode, threshold=128):
        self.core.append(OP_READY_MODE | (mode << 4) | (threshold << 8))

    def host_words(self, words, drain=True, settle=300):
        """Opens the host gate for words that the model takes at this point of the sample stream."""
        self.host += [int(word) & 0xFFFFFFFF for word in words]
        self.core.append(command(OP_HOST_GATE, len(self.host)))
        self.events.append(("host", list(words), self.cycle))
        if drain:
            self.core.append(command(OP_HOST_DRAIN))
            self.cycle += int(len(words) * 2 * HOST_TO_CORE) + 20
            self.idle(settle)

    def host_offer(self, words):
        """Adds words behind the gate, unseen by the model."""
        start = len(self.host)
        self.host += [int(word) & 0xFFFFFFFF for word in words]
        return start

    def host_gate(self, index):
        self.core.append(command(OP_HOST_GATE, index))

    def host_jump(self, index):
        self.core.append(command(OP_HOST_JUMP, index))

    def host_drain(self):
        self.core.append(command(OP_HOST_DRAIN))

    def core_reset(self, level, checked=False):
        """A checked release comes a quarter period after the edge, and the bench times host_in_ready."""
        self.core.append(OP_CORE_RESET | (level << 4) | (int(checked) << 5))
        if level == 0:
            self.events.append(("core_reset", self.cycle))

    def host_reset(self, level, checked=False):
        """A checked release comes a quarter period after the next host_clk edge, timed as for the core."""
        self.core.append(OP_HOST_RESET | (level << 4) | (int(checked) << 5))
        if level == 0:
            self.events.append(("host_reset", self.cycle))

    def lose_frame(self, channel):
        self.events.append(("lose", channel, self.cycle))

    def loop(self, count, body):
        """Plays body count times while the file holds it once."""
        self.core.append(command(OP_LOOP_START, count))
        first_event = len(self.events)
        first_cycle = self.cycle
        first_command = len(self.core)
        body()
        self.looped.update(range(first_command, len(self.core)))
        length = self.cycle - first_cycle
        events = self.events[first_event:]
        for repeat in range(1, count):
            for event in events:
                self.events.append(tuple(event[:-1]) + (event[-1] + repeat * length,))
        self.cycle += (count - 1) * length
        self.core.append(command(OP_LOOP_END))

    def replay(self, first, last, channel_mask, gaps):
        """Plays the samples of commands first..last-1 again on other channels, with two gaps in turn."""
        self.core.append(OP_REPLAY | (first << 4) | ((last - first) << 24) | (channel_mask << 40)
                         | (gaps[0] << 44) | (gaps[1] << 52))
        step = 0
        for event in [event for event in self.events if event[0] == "sample" and first <= event[4] < last]:
            _, channel, value_i, value_q, index, _ = event
            self.events.append(("sample", channel ^ channel_mask, value_i, value_q, None, self.cycle + 1))
            self.cycle += gaps[step % 2]
            step += 1

    def play(self, streams, order=None, spacings=None):
        """Interleaves per-channel sample lists, round robin unless an order of channels is given."""
        positions = {channel: 0 for channel in streams}
        if order is None:
            order = []
            longest = max(len(samples) for samples in streams.values())
            for index in range(longest):
                for channel in sorted(streams):
                    if index < len(streams[channel]):
                        order.append(channel)
        last = {}
        for step, channel in enumerate(order):
            if spacings is not None:
                self.set_spacing(spacings[step % len(spacings)])
            value_i, value_q = streams[channel][positions[channel]]
            positions[channel] += 1
            last[channel] = self.sample(channel, value_i, value_q)
        return last

    # EXPECTED OUTPUTS
    def run_model(self):
        sequencer = Sequencer()
        channels = [Channel(number, sequencer, None, None) for number in range(CHANNELS)]
        outputs = []
        self.arrivals = []
        states = {number: [] for number, _ in self.ran_on}
        for event in self.events:
            kind = event[0]
            if kind == "sample":
                _, number, value_i, value_q, index, cycle = event
                channel = channels[number]
                codeword_count = len(channel.codewords)
                correction_count = len(channel.corrections)
                phase = channel.tracker.phase
                count = channel.count
                channel.sample(value_i, value_q)
                passed = channel.count != count and (count & 1) == channel.tracker.phase
                self.arrivals.append((cycle, number, passed))
                if passed and number in states:
                    states[number].append((cycle, channel.readback()))
                if channel.tracker.phase != phase:
                    outputs.append({"kind": "phase", "channel": number, "cycle": cycle})
                for codeword in channel.codewords[codeword_count:]:
                    outputs.append({"kind": "codeword", "channel": number, "words": codeword["words"],
                                    "cycle": cycle, "index": index, "iterations": codeword["iterations"],
                                    "parity_ok": codeword["parity_ok"]})
                for gain, frequency in channel.corrections[correction_count:]:
                    outputs.append({"kind": "corr", "channel": number, "gain": gain, "frequency": frequency,
                                    "cycle": cycle, "index": index})
            elif kind == "host":
                for word in event[1]:
                    result = sequencer.word(int(word))
                    if result is None:
                        continue
                    action, number = result
                    if action == "settings":
                        channels[number].settings_written()
                    else:
                        outputs.append({"kind": "readback", "channel": number,
                                        "words": channels[number].readback(), "cycle": event[2]})
            elif kind == "core_reset":
                sequencer = Sequencer()
                channels = [Channel(number, sequencer, None, None) for number in range(CHANNELS)]
            elif kind == "host_reset":
                sequencer.header = None
            elif kind == "lose":
                channels[event[1]].lose_frame()

        # A readback of a channel that runs on may show each tap and decision as in any state of the
        # channel near the packet. I and Q of one entry come from one memory word, so they go together.
        for output in outputs:
            if output["kind"] == "readback" and (output["channel"], output["cycle"]) in self.ran_on:
                start = output["cycle"] - RAN_ON_LEAD
                end = output["cycle"] + RAN_ON_CYCLES
                entries = {(entry, (words[1 + 2 * entry] << 16) | words[2 + 2 * entry])
                           for cycle, words in states[output["channel"]] if start <= cycle <= end
                           for entry in range(96)}
                words = output["words"]
                output["others"] = sorted(entry for entry in entries
                                          if entry[1] != (words[1 + 2 * entry[0]] << 16) | words[2 + 2 * entry[0]])
        return outputs

    def expected_records(self, outputs):
        records = []
        for output in outputs:
            if output["kind"] == "phase":
                continue
            flags = 0
            for start, end, kinds in self.loss_windows:
                if start <= output["cycle"] <= end and output["kind"] in kinds:
                    flags |= MAY_LOSE
            if output["kind"] == "codeword":
                for start, end, channel in self.drop_windows:
                    if start <= output["cycle"] <= end and channel in (None, output["channel"]):
                        flags |= MAY_DROP
                for start, end, channel in self.slip_windows:
                    if start <= output["cycle"] <= end and channel == output["channel"]:
                        flags |= MAY_SLIP
            if output["kind"] == "corr":
                index = 0 if output["index"] is None or output["index"] in self.looped else output["index"]
                records.append(TAG_CORR | flags | (output["channel"] << 8) | (to_unsigned(output["frequency"]) << 12)
                               | (to_unsigned(output["gain"]) << 28) | (index << 44))
                continue
            meta = TAG_PACKET | flags
            if output["kind"] == "codeword" and self.check_last_sample and output["index"] is not None:
                meta |= (output["index"] << 6) | (self.latency_limit << 30)
            if "others" in output:
                meta |= RAN_ON
            records.append(meta)
            records += [TAG_WORD | ((word & 0xFFFFFFFF) << 4) for word in output["words"]]
            records += [TAG_OTHER | (value << 4) | (entry << 36) for entry, value in output.get("others", [])]
        return records

    def watchdog(self, outputs):
        decoder_free = 0
        finish = self.cycle
        for output in outputs:
            if output["kind"] != "codeword":
                continue
            start = max(output["cycle"], decoder_free) + 400
            decoder_free = start + output["iterations"] * 800 + 400
            finish = max(finish, decoder_free)
        return int(finish * 1.3) + 20000 + self.extra_watchdog

    def in_burst(self, cycle):
        """True inside a window whose samples run over the accepted rate on purpose."""
        return any(start <= cycle <= end for start, end in self.burst_windows)

    def rate_excess(self):
        """Most cycles by which the samples of all channels run ahead of the accepted rate."""
        cycles = sorted(event[-1] for event in self.events
                        if event[0] in ("sample", "unseen") and not self.in_burst(event[-1]))
        lowest = None
        excess = 0
        for count, cycle in enumerate(cycles):
            credit = ACCEPTED_SPACING * count - cycle
            if lowest is not None:
                excess = max(excess, credit - lowest)
            lowest = credit if lowest is None else min(lowest, credit)
        return excess

    def staging_peak(self):
        """Most samples of a channel that arrive while one of its passes waits for or uses the lane.

        Passes come from the model, so the extra pass of a phase move is counted.
        """
        arrivals = [arrival for arrival in self.arrivals if not self.in_burst(arrival[0])]
        later = {}
        for cycle, channel, _ in arrivals:
            later.setdefault(channel, []).append(cycle)
        seen = {channel: 0 for channel in later}
        lane_free = 0
        peak = 0
        for cycle, channel, passed in arrivals:
            seen[channel] += 1
            if not passed:
                continue
            lane_free = max(cycle, lane_free) + PASS_CYCLES
            waiting = 0
            for arrival in later[channel][seen[channel]:]:
                if arrival > lane_free + STAGING_MARGIN:
                    break
                waiting += 1
            peak = max(peak, waiting)
        return peak

    def write(self, within_limit=True):
        self.core.append(command(OP_END))
        outputs = self.run_model()
        if within_limit:
            assert self.rate_excess() <= BURST_EXCESS, "samples %d cycles ahead" % self.rate_excess()
            assert self.staging_peak() <= STAGING_SAMPLES, "%d samples staged" % self.staging_peak()
        records = self.expected_records(outputs)
        control_length = 16
        core_base = control_length
        host_base = core_base + len(self.core)
        expect_base = host_base + len(self.host)
        control = [0] * control_length
        control[0] = 0x4D52
        control[1] = core_base
        control[2] = len(self.core)
        control[3] = host_base
        control[4] = len(self.host)
        control[5] = expect_base
        control[6] = len(records)
        control[7] = self.watchdog(outputs)
        control[8] = self.flags
        control[9] = self.settle
        control[10] = (self.seed * 2654435761) & 0xFFFFFFFF | 1
        control[11] = self.minimum_drops
        words = control + self.core + self.host + records
        assert len(words) <= 65536 and len(records) <= 16384
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/make_cases.py\n")
            for word in words:
                handle.write("%x\n" % word)
        return outputs


# TRANSMIT SIDE
def channel_samples(rng, frames, lead_symbols=0, lead_samples=0, tail_symbols=0, taps=None, noise=0.0,
                    gain=1.0, phase=0.0, frequency=0.0, corrupt=()):
    """Samples and information bits of one channel; corrupt lists the (frame, block) probes to spoil."""
    symbols = []
    if lead_symbols:
        symbols += transmitter.random_symbols(lead_symbols, frames[0]["modulation"], rng)
    infos = []
    for number, frame in enumerate(frames):
        modulation = frame["modulation"]
        rate = frame["rate"]
        frame_pattern = frame.get("frame_pattern", DEFAULT_SETTINGS["frame_pattern"])
        block_pattern = frame.get("block_pattern", DEFAULT_SETTINGS["block_pattern"])
        info = rng.integers(0, 2, ldpc_decoder.INFO_BITS[rate]).astype(np.uint8)
        codeword = ldpc_decoder.encode(info, rate)
        frame_symbols = transmitter.frame_symbols(codeword, modulation, frame_pattern, block_pattern)
        for frame_number, block in corrupt:
            if frame_number != number:
                continue
            # three weak symbols of the wrong sign give a score of 10, a miss that upsets the taps little
            for symbol in range(1, 4):
                value_i, value_q = frame_symbols[block * 112 + symbol]
                frame_symbols[block * 112 + symbol] = (-0.15 * value_i, value_q)
        symbols += frame_symbols
        infos.append(info)
    if tail_symbols:
        symbols += transmitter.random_symbols(tail_symbols, frames[-1]["modulation"], rng)

    values = np.repeat(np.array([complex(i, q) for i, q in symbols]), 2)
    if taps is not None:
        values = np.convolve(values, np.asarray(taps, dtype=complex))[:len(values)]
    values = np.concatenate([np.zeros(lead_samples, dtype=complex), values])
    values = values * gain * np.exp(1j * (phase + frequency * np.arange(len(values))))
    if noise > 0:
        values = values + noise * (rng.standard_normal(len(values)) + 1j * rng.standard_normal(len(values)))
    samples_i = np.clip(np.round(values.real), -32768, 32767).astype(int)
    samples_q = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return list(zip(samples_i.tolist(), samples_q.tolist())), infos


def frame(modulation, rate, **patterns):
    result = {"modulation": modulation, "rate": rate}
    result.update(patterns)
    return result


def frame_samples(modulation):
    return 2 * 112 * blocks_per_frame(modulation)


def noise_for(modulation):
    return (2500.0, 1800.0, 700.0, 300.0)[modulation]


def scale_for(modulation):
    return (1, 2, 4, 8)[modulation]


def configure(case, channel, modulation, rate, iterations, drain=True, **fields):
    fields.setdefault("scale", scale_for(modulation))
    case.host_words(settings_packet(channel, modulation=modulation, rate=rate, iterations=iterations,
                                    **fields), drain=drain)


def check_decoded(outputs, channel, count):
    codewords = [output for output in outputs if output["kind"] == "codeword" and output["channel"] == channel]
    assert len(codewords) == count, "channel %d: %d codewords, wanted %d" % (channel, len(codewords), count)
    assert all(output["parity_ok"] for output in codewords), "channel %d: a codeword failed parity" % channel
    return codewords


def check_phase_moved(outputs, channel):
    assert any(output["kind"] == "phase" and output["channel"] == channel for output in outputs), \
        "channel %d keeps its phase" % channel


def entry_sample(samples):
    """Index of the sample at which a cold channel enters TENTATIVE."""
    channel = Channel(0, Sequencer(), None, None)
    for index, (value_i, value_q) in enumerate(samples):
        channel.sample(value_i, value_q)
        if channel.tracker.locked:
            return index
    raise AssertionError("no frame found")


def wait_for_init(case):
    if case.cycle < INIT_CYCLES:
        case.idle(INIT_CYCLES - case.cycle)


def frame_end_overrun(case, channel):
    """One 64-QAM frame at the accepted rate, whose codeword must survive an overrun just after it.

    The pass of the frame's last symbol is still in the lane when the first pass of the next frame
    waits behind it, so the sample after that finds the staging full. The dropped sample belongs to
    the next frame, which has no LLR yet, so the frame before it keeps its codeword with no drop.
    """
    configure(case, channel, QAM64, RATE_1_2, 3)
    wait_for_init(case)
    samples, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)], lead_symbols=3, tail_symbols=1,
                                 noise=noise_for(QAM64))
    last_on_time = len(samples) - 4
    assert entry_sample(samples) % 2 == last_on_time % 2, "the last symbol starts on a late sample"
    case.play({channel: samples[:last_on_time]})

    # The last pass pops 5 cycles after its sample, so the next sample waits 6 cycles and finds
    # the staging free. The first pass of the next frame then waits for the lane.
    burst_start = case.cycle
    case.set_spacing(6)
    case.sample(channel, *samples[last_on_time])
    case.set_spacing(1)
    case.sample(channel, *samples[last_on_time + 1])
    case.sample(channel, *samples[last_on_time + 2])
    case.lose_frame(channel)
    case.sample(channel, *samples[last_on_time + 3], to_model=False)
    case.burst_windows.append((burst_start, case.cycle))
    case.set_spacing(ACCEPTED_SPACING)


# RUNS
# Every run except over_rate and the bursts of interference, backpressure and frame_end stays at or below
# one sample in 35 cycles, summed over the channels, and its frames start on either sample of a symbol. A
# start on an even sample moves the phase at acquisition, and the block must absorb the extra pass at that
# rate.
def workload():
    case = Case("workload", 101)
    case.flags = 1
    case.settle = 100
    case.latency_limit = 20 * 900 + 4000
    configure(case, 5, QAM64, RATE_1_2, 20)
    wait_for_init(case)
    frames = [frame(QAM64, RATE_1_2), frame(QAM64, RATE_1_2)]
    samples, _ = channel_samples(case.rng, frames, lead_symbols=4, tail_symbols=2, noise=noise_for(QAM64),
                                 phase=0.05)
    case.play({5: samples})
    outputs = case.write()
    check_decoded(outputs, 5, 2)
    check_phase_moved(outputs, 5)


def core_reset():
    case = Case("core_reset", 202)
    configure(case, 2, QAM64, RATE_2_3, 6)
    configure(case, 9, QAM64, RATE_1_2, 6, scale=7)
    wait_for_init(case)
    first, _ = channel_samples(case.rng, [frame(QAM64, RATE_2_3)] * 3, lead_symbols=5, noise=noise_for(QAM64))
    second, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)] * 2, lead_symbols=2,
                                noise=noise_for(QAM64), phase=-0.1)

    # both channels into their second frames, with the host link busy both ways
    before = 650
    flood = 560
    case.play({2: first[:flood], 9: second[:flood]})
    flood_cycle = case.cycle
    # readbacks hold up the parser, so the settings behind them fill the inbound FIFO and stay offered
    case.ready(READY_RANDOM, 80)
    case.host_words(readback_request(15) * 3 + settings_packet(15) * 5, drain=False)
    case.play({2: first[flood:before], 9: second[flood:before]})

    # reset with a settings packet waiting at the host and a sample right after release
    reset_cycle = case.cycle
    case.core_reset(0)
    case.idle(10)
    case.host_jump(len(case.host))
    configure(case, 2, QAM64, RATE_2_3, 6, drain=False)
    case.idle(20)
    release_cycle = case.cycle
    case.core_reset(1, checked=True)
    case.ready(READY_HIGH)
    case.sample(2, 9000, -9000, to_model=False)

    # two samples just before the first one taken, and that one
    # Channel 9 has one more sample, at INIT_CYCLES, and runs its first pass there. A sample taken
    # early moves that pass to the first taken one, and a late start leaves no pass at all, so either
    # shows in the decisions of its readback.
    case.idle(release_cycle + LAST_IGNORED - 2 - case.cycle)
    case.set_spacing(1)
    case.sample(9, 9000, -9000, to_model=False, between_edges=True)
    case.sample(9, 9000, -9000, to_model=False, between_edges=True)
    case.sample(9, 9000, 9000, between_edges=True)
    case.set_spacing(ACCEPTED_SPACING)
    case.idle(release_cycle + INIT_CYCLES - case.cycle)
    case.sample(9, -9000, 9000)
    case.loss_windows.append((flood_cycle - 1, reset_cycle, ("readback",)))
    case.loss_windows.append((reset_cycle - 1200, reset_cycle, ("corr",)))
    case.loss_windows.append((reset_cycle - 6000, reset_cycle, ("codeword",)))

    # third frame of channel 2 only, re-acquired from a cold start
    restart = 2 * 448 + 10 - 21
    case.play({2: first[restart:]})
    case.idle(600)
    case.host_words(readback_request(2))
    case.host_words(readback_request(9))
    outputs = case.write()
    check_decoded(outputs, 2, 2)
    check_decoded(outputs, 9, 1)


def host_reset():
    case = Case("host_reset", 303)
    configure(case, 3, QAM64, RATE_3_4, 5)
    configure(case, 11, QAM16, RATE_1_2, 4)
    wait_for_init(case)
    main, _ = channel_samples(case.rng, [frame(QAM64, RATE_3_4)] * 2, lead_symbols=3, noise=noise_for(QAM64),
                              phase=0.03)
    late, _ = channel_samples(case.rng, [frame(QAM16, RATE_1_2)], lead_symbols=6, lead_samples=1,
                              noise=noise_for(QAM16))

    flood = 600
    before = 660
    case.play({3: main[:flood]})
    flood_cycle = case.cycle
    # the last word of the settings packet for channel 11 is never offered, so it cannot complete
    case.ready(READY_RANDOM, 60)
    case.host_words(readback_request(15) * 3 + settings_packet(15) * 3, drain=False)
    interrupted = settings_packet(11, modulation=QPSK, rate=RATE_2_3, iterations=7, scale=3)
    case.host_words(interrupted[:3], drain=False)
    case.play({3: main[flood:before]})

    # host reset in mid packet, then a readback request offered at once
    reset_cycle = case.cycle
    case.host_reset(0)
    case.idle(15)
    case.host_jump(len(case.host) + 1)
    case.host_offer(interrupted[3:])
    case.host_words(readback_request(14), drain=False)
    case.idle(25)
    case.host_reset(1, checked=True)
    case.ready(READY_HIGH)
    case.loss_windows.append((flood_cycle - 1, reset_cycle, ("readback",)))
    case.loss_windows.append((reset_cycle - 4000, reset_cycle + 300, ("codeword",)))

    # the core kept running: channel 3 goes on, channel 11 starts with its old settings
    case.play({3: main[before:], 11: late})
    case.idle(600)
    case.host_words(readback_request(3))
    case.host_words(readback_request(11))
    outputs = case.write()
    check_decoded(outputs, 3, 2)
    check_decoded(outputs, 11, 1)


def lane_rate():
    case = Case("lane_rate", 404)
    configure(case, 7, QAM16, RATE_1_2, 10, scale=5)
    wait_for_init(case)
    samples, _ = channel_samples(case.rng, [frame(QAM16, RATE_1_2)], lead_symbols=7, tail_symbols=3,
                                 taps=[0.1, 1.0, 0.0, 0.15], noise=120.0, phase=0.03, gain=0.95)
    case.play({7: samples})
    case.idle(400)
    case.host_words(readback_request(7))
    outputs = case.write()
    check_decoded(outputs, 7, 1)


def rate_limit():
    case = Case("rate_limit", 505, full_precision=False)
    configure(case, 1, QAM64, RATE_2_3, 20)
    configure(case, 12, QAM16, RATE_1_2, 8)
    wait_for_init(case)
    one, _ = channel_samples(case.rng, [frame(QAM64, RATE_2_3)] * 3, lead_symbols=2,
                             taps=[1.0, 0.0, 0.06 + 0.04j], noise=noise_for(QAM64))
    twelve, _ = channel_samples(case.rng, [frame(QAM16, RATE_1_2)] * 2, lead_symbols=int(case.rng.integers(2, 60)),
                                lead_samples=int(case.rng.integers(0, 2)), noise=noise_for(QAM16), phase=0.02)

    # channel 1 alone, then both in a random order with uneven gaps
    # Channel 1 is read back in the middle of its block 1 probe and keeps its samples coming at the accepted
    # rate, so it must keep all its frames.
    alone = 600
    asked = 2 * (2 + BLOCK_SYMBOLS + 8)
    case.play({1: one[:asked]})
    case.ran_on.add((1, case.cycle))
    case.host_words(readback_request(1), drain=False)
    case.play({1: one[asked:alone]})
    order = [1] * (len(one) - alone) + [12] * len(twelve)
    case.rng.shuffle(order)
    case.play({1: one[alone:], 12: twelve}, order=order, spacings=[25, 45])
    case.set_spacing(ACCEPTED_SPACING)
    case.idle(400)
    case.host_words(readback_request(1))
    outputs = case.write()
    check_decoded(outputs, 1, 3)
    check_decoded(outputs, 12, 2)
    check_phase_moved(outputs, 1)


def over_rate_case(seed, overrun, burst):
    """Channel 4 at 32 cycles loses the frame whose lock moves its phase, and later a burst overruns it.

    overrun gives the first sample dropped after the on-time sample of the lock and how many follow it,
    burst gives the samples taken before the staging fills and which of every eight are kept after.
    """
    case = Case("over_rate", seed)
    configure(case, 4, QAM64, RATE_1_2, 3)
    wait_for_init(case)
    samples, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)] * 4, lead_symbols=3, noise=noise_for(QAM64))
    entry = entry_sample(samples)
    assert entry % 2 == 0, "the lock keeps the phase"

    # one sample in 32 cycles until the next frame is near
    case.set_spacing(32)
    first_drop = entry + overrun[0]
    case.play({4: samples[:first_drop]})
    loss_cycle = case.cycle
    case.lose_frame(4)
    for value_i, value_q in samples[first_drop:first_drop + overrun[1]]:
        case.sample(4, value_i, value_q, to_model=False)
    second = entry - 15 * 2 + 448
    case.play({4: samples[first_drop + overrun[1]:second - 40]})
    case.slip_windows.append((loss_cycle, case.cycle + (40 + 448) * ACCEPTED_SPACING + 1000, 4))

    # accepted rate again for the next frame
    case.set_spacing(ACCEPTED_SPACING)
    burst_start = second + 448 + 300
    case.play({4: samples[second - 40:burst_start]})

    # four cycles apart: the lane takes one sample in eight, so the staging overflows
    accepted, kept = burst
    burst_length = 40
    case.set_spacing(4)
    for offset in range(burst_length):
        to_model = offset < accepted or (offset - accepted) % 8 == kept
        if offset == accepted:
            case.lose_frame(4)
        value_i, value_q = samples[burst_start + offset]
        case.sample(4, value_i, value_q, to_model=to_model)
    case.set_spacing(40)
    case.play({4: samples[burst_start + burst_length:]})
    case.idle(300)
    return case


def over_rate():
    # Which samples an overrun drops depends on the lane timing, so every choice must give the same
    # codewords. Sequence numbers and drops are left out because the first lost frame may end before
    # its first LLR.
    reference = None
    variants = [((first, count), (2, 0)) for first in range(1, 9) for count in (1, 2)]
    variants += [((2, 1), (accepted, kept)) for accepted in (1, 2, 3) for kept in range(8)]
    for overrun, burst in variants:
        case = over_rate_case(606, overrun, burst)
        outputs = case.run_model()
        summary = [(output["kind"], output.get("gain"), output.get("frequency"),
                    output["words"][0] & ~0xFF0000 if "words" in output else None,
                    output["words"][2:] if "words" in output else None)
                   for output in outputs if output["kind"] != "phase"]
        assert reference is None or summary == reference, "over_rate depends on the overrun timing"
        reference = summary
    case = over_rate_case(606, (2, 1), (2, 0))
    outputs = case.write(within_limit=False)
    codewords = check_decoded(outputs, 4, 2)
    assert [output["words"][1] >> 24 for output in codewords] == [0, 1]


def backpressure():
    case = Case("backpressure", 707, full_precision=False)
    configure(case, 6, QAM64, RATE_1_2, 2)
    configure(case, 9, QAM64, RATE_2_3, 2)
    wait_for_init(case)
    samples, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)], lead_symbols=4, noise=noise_for(QAM64))
    lead = 8
    body = samples[lead:]
    # channel 9 loses its first frame and decodes the next two, channel 12 only acquires
    nine, _ = channel_samples(case.rng, [frame(QAM64, RATE_2_3)] * 3, lead_symbols=3, noise=noise_for(QAM64))
    twelve, _ = channel_samples(case.rng, [frame(QPSK, RATE_1_2)], lead_symbols=3, noise=noise_for(QPSK))
    nine_entry = entry_sample(nine)
    twelve_entry = entry_sample(twelve)
    case.play({6: samples})
    case.idle(3000)

    # channel 9 locks and writes the first LLRs of its frame, which take one page, then pauses
    nine_held = nine_entry + 13
    case.play({9: nine[:nine_held]})
    case.play({12: twelve[:twelve_entry]})
    case.idle(1000)

    # With the host stalled the decoder holds two codewords of channel 6 and the queue 21 more, which
    # with the page of channel 9 take all 64 pages, so the last two frames of the loop find none.
    case.ready(READY_LOW)
    blocked_start = case.cycle
    case.loop(25, lambda: case.play({6: body}))
    case.idle(500)

    # The frame abort owed by an overrun of channel 9 meets the pass of channel 12 that carries its own
    # abort, with the pass queue full, far over the accepted rate. Cycles count from the sample that locks
    # channel 12 (t), with the lane idle. A sample offered at c is admitted at c + 2 and an abort owed by
    # its overrun is offered at c + 4; a pass pops at c + 5 on an idle lane, the next 64 cycles later, and
    # its result comes 73 cycles after its pop.
    others = [channel for channel in range(16) if channel not in (6, 9, 12)]
    start = case.cycle
    case.set_spacing(1)
    # t: the pass of the locking sample pops at t + 5, so the on-time sample at t + 2 finds the staging
    # full and channel 12 owes an abort while that pass is still out
    case.sample(12, *twelve[twelve_entry])
    case.sample(12, *twelve[twelve_entry + 1])
    case.lose_frame(12)
    case.sample(12, *twelve[twelve_entry + 2], to_model=False)
    case.sample(12, *twelve[twelve_entry + 3], to_model=False)
    # t + 6: the next pass of channel 12 carries that abort; it pops at t + 69 with its result at t + 142
    case.idle(2)
    case.sample(12, *twelve[twelve_entry + 4])
    # t + 9 on: one pass of each idle channel and one of channel 6 queue behind it
    case.idle(2)
    for channel in others:
        case.sample(channel, 0, 0, to_model=False)
        case.sample(channel, 0, 0, to_model=False)
    # channel 6 stopped at a frame end: its pass takes one sample if the next is on time, else two
    six_next = 1 if (len(samples) + 25 * len(body)) % 2 == entry_sample(samples) % 2 else 2
    for value_i, value_q in body[:six_next]:
        case.sample(6, value_i, value_q)
    # t + 68: channel 12 queues again once its abort pass has popped, and at t + 132 the idle channel whose
    # pass pops at t + 133, so 15 passes wait when the sample of t + 138 is admitted
    case.idle(start + 68 - case.cycle)
    case.sample(12, *twelve[twelve_entry + 5])
    case.sample(12, *twelve[twelve_entry + 6])
    case.idle(start + 132 - case.cycle)
    case.sample(others[0], 0, 0, to_model=False)
    case.sample(others[0], 0, 0, to_model=False)
    # t + 138: channel 9 has no pass out, so its overrun owes an abort at once, at t + 142
    case.idle(start + 138 - case.cycle)
    case.lose_frame(9)
    case.sample(9, *nine[nine_held], to_model=False)
    case.set_spacing(ACCEPTED_SPACING)
    case.burst_windows.append((start, case.cycle))
    # the queue drains, and the sample after an overrun is dropped as well
    case.idle(1500)
    case.sample(9, *nine[nine_held + 1], to_model=False)

    # The abort freed the page of channel 9, the only free page, and the first LLR of its next frame takes
    # it while the host is still stalled. Had the abort been lost, that codeword would find no page.
    restart = 2 * 3 + 448 - 10
    stalled_end = 2 * 3 + 448 + 2 * 16 + 10
    case.play({9: nine[restart:stalled_end]})
    case.ready(READY_HIGH)
    released = case.cycle
    case.idle(2000)
    case.play({6: body[six_next:] + body, 9: nine[stalled_end:]})
    frame_cycles = len(body) * ACCEPTED_SPACING
    case.drop_windows.append((blocked_start + 19 * frame_cycles, released + frame_cycles, 6))
    case.minimum_drops = 1
    case.check_last_sample = False
    case.extra_watchdog = 60000

    # both resets once every packet above has left, then a host whose host_out_ready copies host_out_valid
    # one host_clk cycle late, so that it takes a word only if the offer holds into the next cycle
    case.idle(6000)
    case.core_reset(0)
    case.host_reset(0)
    case.idle(30)
    case.core_reset(1)
    case.host_reset(1)
    reset_end = case.cycle
    case.ready(READY_FOLLOW)
    configure(case, 3, QAM64, RATE_1_2, 1)
    configure(case, 13, QAM64, RATE_1_2, 4)
    case.idle(reset_end + INIT_CYCLES - case.cycle)
    three, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)], lead_symbols=3)
    thirteen, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)], lead_symbols=6, lead_samples=1)
    case.play({3: three, 13: thirteen})
    case.idle(400)
    case.host_words(readback_request(8))

    outputs = case.write()
    check_decoded(outputs, 6, 28)
    nine_drops = [output["words"][1] >> 24 for output in check_decoded(outputs, 9, 2)]
    assert nine_drops == [1, 0], "channel 9 drops %s" % nine_drops
    check_decoded(outputs, 3, 1)
    check_decoded(outputs, 13, 1)
    assert any(output["kind"] == "readback" and output["channel"] == 8 for output in outputs), "no readback of channel 8"


def config():
    case = Case("config", 808, full_precision=False)
    configure(case, 8, QAM64, RATE_1_2, 4)
    configure(case, 13, QAM64, RATE_1_2, 24, scale=9)
    wait_for_init(case)
    target = [frame(QAM64, RATE_1_2), frame(QAM16, RATE_2_3, frame_pattern=0x1D4B, block_pattern=0x6A39)]
    eight, _ = channel_samples(case.rng, target, lead_symbols=14, noise=noise_for(QAM64))
    thirteen, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)] * 3, lead_symbols=1, noise=noise_for(QAM64))
    one_frame = frame_samples(QAM64)

    # mid-frame settings of channel 8: the second packet wins at the next frame
    case.play({8: eight[:120], 13: thirteen[:120]})
    configure(case, 8, QPSK, RATE_3_4, 9, drain=False)
    case.play({8: eight[120:300], 13: thirteen[120:300]})
    header, first, block, frame_word = settings_packet(8, modulation=QAM16, rate=RATE_2_3, iterations=6,
                                                       scale=5, block_pattern=0x6A39, frame_pattern=0x1D4B)
    case.host_words([header | 0x5A, first | (0x5A5 << 19), block | (0x1234 << 16), frame_word | (0x7FFF << 16)],
                    drain=False)
    case.play({8: eight[300:460], 13: thirteen[300:2 + one_frame]})

    # malformed packets aimed at the idle channel 13
    valid = settings_packet(13, modulation=QAM16, rate=RATE_2_3, iterations=5, enable=0)
    bad_marker = [valid[0] ^ (0x5A << 16)] + valid[1:]
    bad_length = [(valid[0] & ~0xFF00) | (2 << 8)] + valid[1:]
    bad_type = [(valid[0] & ~(7 << 28)) | (3 << 28)] + valid[1:]
    no_type = [valid[0] & ~(7 << 28)] + valid[1:]
    bad_rate = [valid[0], valid[1] | (3 << 2)] + valid[2:]
    no_iterations = [valid[0], valid[1] & ~(0x1F << 4)] + valid[2:]
    aborted = valid[:2] + readback_request(15)
    long_readback = [readback_request(13)[0] | (1 << 8)]
    stray = [0x12345678]
    # the readback inside the aborted packet comes last, so no later rejection races its header
    for packet in (bad_marker, bad_length, bad_type, no_type, bad_rate, no_iterations, long_readback, stray,
                   aborted):
        case.host_words(packet, drain=False)
    case.host_drain()

    # channel 13 disabled for one frame, then enabled again
    case.host_words(settings_packet(13, modulation=QAM64, rate=RATE_1_2, iterations=24, scale=9, enable=0))
    start = 2 + one_frame
    case.play({8: eight[460:460 + one_frame], 13: thirteen[start:start + one_frame]})
    case.host_words(settings_packet(13, modulation=QAM64, rate=RATE_1_2, iterations=24, scale=9, enable=1))
    case.play({8: eight[460 + one_frame:], 13: thirteen[start + one_frame:]})
    case.idle(500)
    case.host_words(readback_request(8))
    case.host_words(readback_request(13))

    # four frames end a symbol apart, so the codeword of channel 11 waits behind three long decodes
    leads = {0: 2, 3: 3, 6: 4, 11: 5}
    for channel in leads:
        configure(case, channel, QAM64, RATE_1_2, 20)
    streams = {}
    for channel, lead in leads.items():
        frames = [frame(QAM64, RATE_1_2)]
        if channel == 11:
            frames.append(frame(QAM64, RATE_3_4))
        streams[channel], _ = channel_samples(case.rng, frames, lead_symbols=lead, noise=noise_for(QAM64))
    case.play({channel: samples[:200] for channel, samples in streams.items()})
    configure(case, 11, QAM64, RATE_3_4, 9, drain=False)
    second_frame = 2 * leads[11] + one_frame
    case.play({channel: samples[200:second_frame] for channel, samples in streams.items()})
    second_frame_cycle = case.cycle
    case.play({11: streams[11][second_frame:]})
    case.idle(300)

    outputs = case.write()
    eight_words = check_decoded(outputs, 8, 2)
    assert (eight_words[1]["words"][0] >> 14) & 3 == RATE_2_3
    check_decoded(outputs, 13, 2)
    for channel in (0, 3, 6):
        check_decoded(outputs, channel, 1)
    waiting, following = check_decoded(outputs, 11, 2)
    finished = sorted(output["cycle"] for output in outputs
                      if output["kind"] == "codeword" and output["channel"] in leads)
    assert finished.index(waiting["cycle"]) == 3, "channel 11 is not last in the decode queue"
    # each decode ahead takes about 10,300 cycles, so two of them are a safe bound on the wait
    assert second_frame_cycle < finished[0] + 2 * 10000, \
        "channel 11 starts its next frame at %d, codewords at %s" % (second_frame_cycle, finished)
    headers = [((output["words"][0] >> 14) & 3, (output["words"][0] >> 7) & 0x1F) for output in (waiting, following)]
    assert headers == [(RATE_1_2, 20), (RATE_3_4, 9)], "channel 11 headers %s" % headers


def codes():
    case = Case("codes", 909, full_precision=False)
    rates = (RATE_1_2, RATE_2_3, RATE_3_4)
    streams = {}
    for modulation in (BPSK, QPSK, QAM16, QAM64):
        configure(case, modulation, modulation, RATE_1_2, 3)
        streams[modulation], _ = channel_samples(case.rng, [frame(modulation, rate) for rate in rates],
                                                 lead_symbols=modulation + 2, noise=noise_for(modulation))
    wait_for_init(case)

    # settings of the next frame sent once each frame is locked
    positions = {channel: 0 for channel in streams}
    pending = {channel: [(14 + channel + frame_samples(channel) * number + 400, rates[number + 1])
                         for number in range(2)] for channel in streams}
    while any(positions[channel] < len(streams[channel]) for channel in streams):
        for channel in sorted(streams):
            if positions[channel] >= len(streams[channel]):
                continue
            if pending[channel] and positions[channel] == pending[channel][0][0]:
                configure(case, channel, channel, pending[channel][0][1], 3, drain=False)
                pending[channel].pop(0)
            value_i, value_q = streams[channel][positions[channel]]
            case.sample(channel, value_i, value_q)
            positions[channel] += 1
    outputs = case.write()
    for channel in streams:
        words = check_decoded(outputs, channel, 3)
        assert [(word["words"][0] >> 14) & 3 for word in words] == list(rates)


def acquisition():
    case = Case("acquisition", 1010, full_precision=False)
    configure(case, 0, QAM64, RATE_1_2, 12)
    configure(case, 10, QPSK, RATE_2_3, 12)
    configure(case, 14, QAM64, RATE_3_4, 12)
    wait_for_init(case)

    # a failed first block probe on channel 0, two missed probes on 10 and a single miss on 14
    zero, _ = channel_samples(case.rng, [frame(QAM64, RATE_1_2)] * 2, lead_symbols=9, noise=noise_for(QAM64),
                              corrupt=[(0, 1)])
    ten, _ = channel_samples(case.rng, [frame(QPSK, RATE_2_3)], lead_symbols=3, noise=noise_for(QPSK),
                             corrupt=[(0, 2), (0, 3)])
    fourteen, _ = channel_samples(case.rng, [frame(QAM64, RATE_3_4)] * 3, lead_symbols=13, noise=noise_for(QAM64),
                                  phase=0.02, corrupt=[(1, 1)])
    case.play({0: zero, 10: ten, 14: fourteen})

    # channel 10 is unlocked now, so new settings apply at once
    case.host_words(settings_packet(10, modulation=QAM64, rate=RATE_2_3, iterations=12, scale=8))
    again, _ = channel_samples(case.rng, [frame(QAM64, RATE_2_3)] * 2, lead_symbols=11, lead_samples=1,
                               noise=noise_for(QAM64))
    case.play({10: again})
    case.idle(300)
    case.host_words(readback_request(14))
    outputs = case.write()

    # a spoilt probe upsets the taps, so the frame that follows it may fail parity
    expected = {0: [(1, 1)], 10: [(1, 1), (2, 0)], 14: [(0, 0), (1, 0), (2, 0)]}
    for channel, headers in expected.items():
        codewords = [output for output in outputs if output["kind"] == "codeword" and output["channel"] == channel]
        found = [((output["words"][0] >> 16) & 0xFF, output["words"][1] >> 24) for output in codewords]
        assert found == headers, "channel %d: %s" % (channel, found)
        assert codewords[-1]["parity_ok"], "channel %d failed parity at the end" % channel
        if Case.strict:
            assert all(output["parity_ok"] for output in codewords), "channel %d failed parity" % channel


def channels():
    case = Case("channels", 1111, full_precision=False)
    group = range(6)
    streams = {}
    for channel in group:
        modulation = QAM64 if channel % 2 == 0 else QAM16
        configure(case, channel, modulation, channel % 3, 4, drain=False)
        configure(case, channel + 8, modulation, channel % 3, 4, drain=False)
        streams[channel], _ = channel_samples(case.rng, [frame(modulation, channel % 3)],
                                              lead_symbols=2 + 3 * channel, lead_samples=channel % 2,
                                              noise=noise_for(modulation), phase=0.01 * channel)
    case.host_drain()
    wait_for_init(case)

    # round robin, then the same commands again on channels 8..13 at 29 and 41 cycles in turn
    first = len(case.core)
    case.play(streams)
    last = len(case.core)
    case.idle(2000)
    case.replay(first, last, 8, (29, 41))
    case.idle(300)
    outputs = case.write()
    for channel in group:
        first = check_decoded(outputs, channel, 1)[0]["words"]
        second = check_decoded(outputs, channel + 8, 1)[0]["words"]
        assert first[1:] == second[1:] and first[0] ^ second[0] == 8 << 24
        assert [output["gain"] for output in outputs if output["kind"] == "corr" and output["channel"] == channel] \
            == [output["gain"] for output in outputs if output["kind"] == "corr" and output["channel"] == channel + 8]


def interference():
    case = Case("interference", 1212)
    configure(case, 10, QPSK, RATE_1_2, 3)
    configure(case, 14, QPSK, RATE_2_3, 3)
    wait_for_init(case)

    # settings of channel 13 wait behind a third readback, so that their payload reaches the parser back to back
    case.host_words(readback_request(2) + readback_request(3) + readback_request(4)
                    + settings_packet(13, modulation=QPSK, rate=RATE_1_2, iterations=3, scale=2,
                                      block_pattern=0x4B17, frame_pattern=0x29D3))
    case.idle(3000)

    # channel 13 turned by a quarter circle, so that only its Q signs find the probes
    ten, _ = channel_samples(case.rng, [frame(QPSK, RATE_1_2)], lead_symbols=3, noise=noise_for(QPSK))
    thirteen, _ = channel_samples(case.rng, [frame(QPSK, RATE_1_2, frame_pattern=0x29D3, block_pattern=0x4B17)] * 2,
                                  lead_symbols=6, noise=noise_for(QPSK), phase=np.pi / 2)
    middle = 700
    case.play({10: ten[:middle], 13: thirteen[:middle]})

    # an overrun on the idle channel 4 while 10 and 13 are locked mid-frame
    case.idle(300)
    case.set_spacing(4)
    for _ in range(8):
        case.sample(4, 0, 0, to_model=False)
    case.set_spacing(ACCEPTED_SPACING)
    case.idle(600)
    case.play({10: ten[middle:], 13: thirteen[middle:]})
    case.idle(400)

    # the phase move of channel 14 queues its one-sample pass behind three passes of idle channels
    fourteen, _ = channel_samples(case.rng, [frame(QPSK, RATE_2_3)], lead_symbols=5,
                                  noise=noise_for(QPSK), phase=0.2)
    entry = entry_sample(fourteen)
    assert entry % 2 == 0, "the lock keeps the phase"
    loads = (5, 6, 7)
    for channel in loads:
        case.sample(channel, 0, 0)
    case.play({14: fourteen[:entry]})
    case.idle(300)
    for channel in loads:
        case.sample(channel, 0, 0)
    case.play({14: fourteen[entry:entry + 2]})
    case.idle(200)
    case.play({14: fourteen[entry + 2:]})
    case.idle(400)
    case.host_words(readback_request(14))
    case.host_words(readback_request(13))

    # channel 11 ends its frame with the first pass of the next one stuck behind the last
    frame_end_overrun(case, 11)
    case.idle(300)
    # the burst on channel 4 is over the accepted rate on purpose
    outputs = case.write(within_limit=False)
    assert check_decoded(outputs, 11, 1)[0]["words"][1] >> 24 == 0, "channel 11 counts a drop"
    check_decoded(outputs, 10, 1)
    check_phase_moved(outputs, 14)
    check_decoded(outputs, 14, 1)
    codewords = [output for output in outputs if output["kind"] == "codeword" and output["channel"] == 13]
    assert len(codewords) == 2 and codewords[-1]["parity_ok"], "channel 13 lost a frame or failed parity"


def frame_end():
    case = Case("frame_end", 1313)
    frame_end_overrun(case, 8)
    case.idle(300)
    outputs = case.write()
    assert check_decoded(outputs, 8, 1)[0]["words"][1] >> 24 == 0, "channel 8 counts a drop"


RUNS = {
    "workload": workload,
    "core_reset": core_reset,
    "host_reset": host_reset,
    "lane_rate": lane_rate,
    "rate_limit": rate_limit,
    "over_rate": over_rate,
    "backpressure": backpressure,
    "config": config,
    "codes": codes,
    "acquisition": acquisition,
    "channels": channels,
    "interference": interference,
    "frame_end": frame_end,
}


def main():
    names = sys.argv[1:] or list(RUNS)
    os.makedirs(CASES, exist_ok=True)
    for name in names:
        # a stimulus that the model cannot decode or acquire as planned gets the next seed
        trials = [(True, attempt) for attempt in range(40)] + [(False, attempt) for attempt in range(40)]
        for Case.strict, Case.attempt in trials:
            try:
                RUNS[name]()
                break
            except AssertionError as problem:
                print("%s, attempt %d: %s" % (name, Case.attempt, problem))
        else:
            sys.exit("no usable stimulus for " + name)
        size = os.path.getsize(os.path.join(CASES, name + ".hex"))
        print("%-13s %7d bytes" % (name, size))


if __name__ == "__main__":
    main()
