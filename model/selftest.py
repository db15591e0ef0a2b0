import argparse
import copy
import filecmp
import os
import sys
import tempfile

import numpy as np

from . import ldpc_code, ldpc_decoder, system, transmitter

MODULATION_NAMES = ("BPSK", "QPSK", "16-QAM", "64-QAM")
SEED = 7


def broken_table():
    """Code tables with one shift changed, as a decoder with a bad ROM entry would see them."""
    table = copy.deepcopy(ldpc_decoder.codes())
    entry = table[0]["entries"][0]
    entry[2] = (entry[2] + 1) % ldpc_code.Z
    return table


def check_tables():
    codes = ldpc_code.design_all()
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "code_tables.json")
        verilog_path = os.path.join(folder, "ldpc_code_table.v")
        ldpc_code.write_json(codes, json_path)
        ldpc_code.write_verilog(codes, verilog_path)
        same = (filecmp.cmp(json_path, ldpc_code.TABLE_JSON, shallow=False)
                and filecmp.cmp(verilog_path, ldpc_code.TABLE_VERILOG, shallow=False))
    failures = [] if same else ["generated tables differ from the checked-in files"]
    for code in codes:
        base = np.array(code["base"])
        if ldpc_code.has_four_cycle(base):
            failures.append("rate %s has a 4-cycle" % code["rate"])
    return failures


def check_code(generator, table):
    failures = []
    for rate in range(3):
        info = generator.integers(0, 2, ldpc_decoder.INFO_BITS[rate])
        codeword = ldpc_decoder.encode(info, rate)
        if ldpc_decoder.syndrome(codeword, rate) != 0:
            failures.append("rate %d: encoder output fails the parity checks" % rate)
        llrs = np.where(codeword == 0, 7, -7)
        llrs[generator.choice(codeword.size, 20, replace=False)] *= -1
        _, hard, parity_ok = ldpc_decoder.decode(llrs, rate, 10, table)
        if not parity_ok or np.any(hard != codeword):
            failures.append("rate %d: 20 flipped LLRs not corrected" % rate)

        # Word and lane organisation against the plain decoder
        noisy = np.clip(np.round((1 - 2 * codeword.astype(float)) * 2.5 + generator.normal(0, 2.2, codeword.size)),
                        -7, 7).astype(int)
        reference, _, _ = ldpc_decoder.decode(noisy, rate, 3, table)
        for units in ldpc_code.DEPLOYED_NODE_UNITS:
            posterior, _, _ = ldpc_decoder.decode_words(noisy, rate, 3, units, table)
            if not np.array_equal(posterior, reference):
                failures.append("rate %d: word-organised decoder differs at N = %d" % (rate, units))
    return failures


def check_system(table):
    events = []
    streams = {}
    sent = {}
    channel = 0
    for modulation in range(4):
        for rate in range(3):
            # Each channel has its own seed, so its stimulus stays fixed when other checks change
            generator = np.random.default_rng([SEED, channel])
            events.append(("config", system.settings_packet(channel, modulation=modulation, rate=rate,
                                                            scale=[8, 24, 48, 96][modulation])))
            stream = transmitter.build_channel(
                generator, modulation, rate, frames=4,
                lead_noise_samples=int(generator.integers(0, 9)), lead_symbols=int(generator.integers(0, 6)),
                taps=[1.0, 0.05, 0.02], phase=0.03, noise=120.0, gain=0.97, tail_symbols=4)
            streams[channel] = stream["samples"]
            sent[channel] = stream
            channel += 1
    events += transmitter.merge_channels(streams)

    # Header with a bad length, then a readback
    events.append(("config", [0x9FA50000]))
    events.append(("readback", 0))
    result = system.simulate(events, table)

    # A false frame hit on data can lose a frame and leave the taps mistrained
    # for the next one, so lost frames are only reported. Wrong bits under a
    # good parity flag, or no good frame at all, fail the test.
    failures = []
    for number, stream in sent.items():
        label = "%s rate %s" % (MODULATION_NAMES[stream["modulation"]], ldpc_code.RATE_NAMES[stream["rate"]])
        packets = result["codewords"][number]
        expected = [info.tolist() for info in stream["info"]]
        decoded = [packet["info_bits"].tolist() for packet in packets]
        for packet, bits in zip(packets, decoded):
            if packet["parity_ok"] and bits not in expected:
                failures.append("%s: codeword %d has a good parity flag and wrong bits" % (label, packet["sequence"]))
        if not any(bits in expected for bits in decoded):
            failures.append("%s: no frame decoded" % label)
        print("%-22s %d of %d frames decoded, sequence %s, drops %s" % (
            label, sum(bits in expected for bits in decoded), len(expected),
            [packet["sequence"] for packet in packets], [packet["drops"] for packet in packets]))
    if result["rejected"] != 1:
        failures.append("rejected-packet counter %d, expected 1" % result["rejected"])
    if len(result["readbacks"]) != 1 or len(result["readbacks"][0]["words"]) != 193:
        failures.append("readback packet malformed")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Model self-test.")
    parser.add_argument("--broken-table", action="store_true",
                        help="decode with one code-table shift changed; the test must then fail")
    parser.add_argument("--check-tables", action="store_true",
                        help="also regenerate the code tables and compare them with the files (takes minutes)")
    arguments = parser.parse_args()

    generator = np.random.default_rng(SEED)
    table = broken_table() if arguments.broken_table else None
    failures = check_tables() if arguments.check_tables else []
    failures += check_code(generator, table)
    failures += check_system(table)
    for failure in failures:
        print("FAIL", failure)
    print("selftest %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
