import numpy as np

from . import ldpc_decoder
from .acquisition import BLOCK_SYMBOLS, PROBE_SYMBOLS, probe_reference
from .deinterleaver import interleave
from .demapper import BITS_PER_SYMBOL, map_bits
from .system import DEFAULT_SETTINGS, blocks_per_frame


def frame_symbols(coded_bits, modulation, frame_pattern, block_pattern):
    """Symbols (I, Q) of one frame carrying a codeword given in codeword bit order."""
    data = map_bits(interleave(coded_bits), modulation)
    per_block = len(data) // blocks_per_frame(modulation)
    symbols = []
    for block in range(blocks_per_frame(modulation)):
        pattern = frame_pattern if block == 0 else block_pattern
        symbols += [probe_reference(pattern, symbol) for symbol in range(PROBE_SYMBOLS)]
        symbols += data[block * per_block:(block + 1) * per_block]
    assert len(symbols) == BLOCK_SYMBOLS * blocks_per_frame(modulation)
    return symbols


def random_symbols(count, modulation, generator):
    bits = generator.integers(0, 2, count * BITS_PER_SYMBOL[modulation])
    return map_bits(bits, modulation)


def build_channel(generator, modulation=None, rate=None, frames=1, frame_pattern=None, block_pattern=None,
                  lead_symbols=0, lead_noise_samples=0, taps=None, phase=0.0, frequency=0.0, noise=0.0,
                  gain=1.0, tail_symbols=0, table=None):
    """Sample stream of one channel and what it carries.

    Frames follow lead_noise_samples samples of noise and lead_symbols random
    data symbols, so a frame may start on either sample parity. Symbols are
    held for two samples (T/2), then pass the complex taps (T/2 spaced), a
    rotation by phase + frequency x sample radians, a gain and Gaussian noise
    of standard deviation `noise` per axis, and are rounded and clipped to 16 bits.
    Returns {"samples": [(i, q), ...], "info": [bits per frame], "codewords": [...]}.
    """
    modulation = DEFAULT_SETTINGS["modulation"] if modulation is None else modulation
    rate = DEFAULT_SETTINGS["rate"] if rate is None else rate
    frame_pattern = DEFAULT_SETTINGS["frame_pattern"] if frame_pattern is None else frame_pattern
    block_pattern = DEFAULT_SETTINGS["block_pattern"] if block_pattern is None else block_pattern

    # Symbols
    symbols = random_symbols(lead_symbols, modulation, generator)
    info_frames = []
    codewords = []
    for _ in range(frames):
        info = generator.integers(0, 2, ldpc_decoder.INFO_BITS[rate]).astype(np.uint8)
        codeword = ldpc_decoder.encode(info, rate, table)
        info_frames.append(info)
        codewords.append(codeword)
        symbols += frame_symbols(codeword, modulation, frame_pattern, block_pattern)
    symbols += random_symbols(tail_symbols, modulation, generator)

    # T/2 samples and channel
    values = np.array([complex(i, q) for i, q in symbols])
    samples = np.repeat(values, 2)
    if taps is not None:
        samples = np.convolve(samples, np.asarray(taps, dtype=complex))[:len(samples)]
    samples = np.concatenate([np.zeros(lead_noise_samples, dtype=complex), samples])
    rotation = np.exp(1j * (phase + frequency * np.arange(len(samples))))
    samples = samples * rotation * gain
    if noise > 0:
        samples = samples + noise * (generator.standard_normal(len(samples))
                                     + 1j * generator.standard_normal(len(samples)))
    quantised_i = np.clip(np.round(samples.real), -32768, 32767).astype(int)
    quantised_q = np.clip(np.round(samples.imag), -32768, 32767).astype(int)
    return {
        "samples": list(zip(quantised_i.tolist(), quantised_q.tolist())),
        "info": info_frames,
        "codewords": codewords,
        "modulation": modulation,
        "rate": rate,
    }


def merge_channels(streams):
    """Sample events of several channels, one sample of each channel in turn.

    streams maps channel number to a list of (i, q). Channels that run out
    simply stop.
    """
    events = []
    longest = max(len(samples) for samples in streams.values())
    for index in range(longest):
        for channel in sorted(streams):
            samples = streams[channel]
            if index < len(samples):
                events.append(("sample", channel, samples[index][0], samples[index][1]))
    return events
