import numpy as np

from . import ldpc_code
from .ldpc_code import COLUMNS, Z

CODEWORD_BITS = COLUMNS * Z
INFO_BITS = tuple(columns * Z for columns in ldpc_code.INFO_COLUMNS)
POSTERIOR_LIMIT = 127
MAGNITUDE_LIMIT = 15

_codes = None


def codes():
    global _codes
    if _codes is None:
        _codes = ldpc_code.load_codes()
    return _codes


def get_code(rate, table=None):
    return (table or codes())[rate]


def connected_bits(shift):
    """Bit of a block column that each row of the circulant meets."""
    return (np.arange(Z) + shift) % Z


# ---------------------------------------------------------------- ENCODER

def encode(info_bits, rate, table=None):
    """Information bits (K of 0/1) to the 1152-bit codeword, systematic in columns 0..K/48-1."""
    code = get_code(rate, table)
    base = np.array(code["base"])
    layers = base.shape[0]
    info_columns = COLUMNS - layers
    bits = np.zeros((COLUMNS, Z), dtype=np.uint8)
    bits[:info_columns] = np.asarray(info_bits, dtype=np.uint8).reshape(info_columns, Z)

    # Layer sums of the information part
    partial = np.zeros((layers, Z), dtype=np.uint8)
    for layer in range(layers):
        for column in range(info_columns):
            shift = base[layer, column]
            if shift >= 0:
                partial[layer] ^= bits[column][connected_bits(shift)]

    # Dual-diagonal back substitution
    outer = base[0, info_columns]
    middle = layers // 2
    first = np.bitwise_xor.reduce(partial, axis=0)
    bits[info_columns] = first
    bits[info_columns + 1] = partial[0] ^ first[connected_bits(outer)]
    for layer in range(1, layers - 1):
        following = partial[layer] ^ bits[info_columns + layer]
        if layer == middle:
            following ^= first
        bits[info_columns + layer + 1] = following
    return bits.reshape(-1)


def syndrome(bits, rate, table=None):
    """Unsatisfied check count of hard bits (1152 of 0/1) against the rate's code."""
    code = get_code(rate, table)
    base = np.array(code["base"])
    words = np.asarray(bits, dtype=np.uint8).reshape(COLUMNS, Z)
    failed = 0
    for layer in range(base.shape[0]):
        check = np.zeros(Z, dtype=np.uint8)
        for column in np.flatnonzero(base[layer] >= 0):
            check ^= words[column][connected_bits(base[layer, column])]
        failed += int(check.sum())
    return failed


# ---------------------------------------------------------------- DECODER

def decode(llrs, rate, iterations, table=None, trace=None):
    """Layered offset min-sum decoding of 1152 LLRs (codeword bit order, 4-bit values).

    Runs exactly `iterations` iterations. trace, when given, is called after
    every layer with (iteration, layer position, posteriors as a 24 x 48 array,
    check-message words of rows 0..47).
    Returns (posteriors as 1152 ints, hard bits, parity ok).
    """
    # Layered offset min-sum ("Design of Quasi-cyclic LDPC decoder for 5G NR",
    # section 2.5.4) with magnitudes clipped to four bits and an offset of one.
    layers = ldpc_code.code_layers(get_code(rate, table))
    posterior = np.asarray(llrs, dtype=np.int32).reshape(COLUMNS, Z).copy()
    check = [np.zeros((len(layer), Z), dtype=np.int32) for layer in layers]

    for iteration in range(iterations):
        for position, layer in enumerate(layers):
            degree = len(layer)
            bits = [connected_bits(shift) for _, shift in layer]

            # Variable-to-check messages
            q = np.empty((degree, Z), dtype=np.int32)
            for entry, (column, _) in enumerate(layer):
                q[entry] = np.clip(posterior[column][bits[entry]] - check[position][entry],
                                   -POSTERIOR_LIMIT, POSTERIOR_LIMIT)
            negative = q < 0
            magnitude = np.minimum(np.abs(q), MAGNITUDE_LIMIT)

            # Minima, first index of min1, sign parity
            first_index = np.argmin(magnitude, axis=0)
            min1 = magnitude[first_index, np.arange(Z)]
            masked = magnitude.copy()
            masked[first_index, np.arange(Z)] = MAGNITUDE_LIMIT + 1
            min2 = masked.min(axis=0)
            parity = np.bitwise_xor.reduce(negative, axis=0)

            # Offset min-sum update
            chosen = np.where(np.arange(degree)[:, None] == first_index[None, :], min2[None, :], min1[None, :])
            offset = np.maximum(chosen - 1, 0)
            new_check = np.where(negative ^ parity[None, :], -offset, offset)
            check[position] = new_check
            for entry, (column, _) in enumerate(layer):
                posterior[column][bits[entry]] = np.clip(q[entry] + new_check[entry],
                                                          -POSTERIOR_LIMIT, POSTERIOR_LIMIT)
            if trace is not None:
                sign_bits = (negative.astype(np.int64) << np.arange(degree)[:, None]).sum(axis=0)
                trace(iteration, position, posterior, check_message_word(sign_bits, first_index, min2, min1))

    values = posterior.reshape(-1)
    hard = (values < 0).astype(np.uint8)
    return values, hard, syndrome(hard, rate, table) == 0


def check_message_word(sign_bits, first_index, min2, min1):
    """Packed check-message word as stored in check_even and check_odd."""
    return (sign_bits << 12) | (first_index << 8) | (min2 << 4) | min1


def unpack_check(word, degree):
    """Check messages R of one row rebuilt from its packed word."""
    sign_bits = (word >> 12) & 0xFFFF
    first_index = (word >> 8) & 0xF
    min2 = (word >> 4) & 0xF
    min1 = word & 0xF
    parity = bin(sign_bits).count("1") & 1
    messages = []
    for entry in range(degree):
        magnitude = max((min2 if entry == first_index else min1) - 1, 0)
        messages.append(-magnitude if parity ^ ((sign_bits >> entry) & 1) else magnitude)
    return messages


def sat127(value):
    return max(-POSTERIOR_LIMIT, min(POSTERIOR_LIMIT, value))


def decode_words(llrs, rate, iterations, node_units, table=None):
    """The same decoder in the memory organisation of the hardware.

    Posteriors live as words of N lanes and check messages as packed words in
    the even and odd memories, row by row in row groups. Slow; it exists to
    check the word, lane and address mapping against decode().
    """
    layers = ldpc_code.code_layers(get_code(rate, table))
    groups = Z // node_units
    values = np.asarray(llrs, dtype=int).reshape(COLUMNS, Z)
    memory = [[[int(values[column][word + groups * lane]) for lane in range(node_units)]
               for word in range(groups)] for column in range(COLUMNS)]
    check_even = {}
    check_odd = {}

    for iteration in range(iterations):
        for position, layer in enumerate(layers):
            degree = len(layer)
            for group in range(groups):
                # Read and rotate
                lanes = []
                for column, shift in layer:
                    offset = (group + shift) % Z
                    word = memory[column][offset % groups]
                    rotation = offset // groups
                    lanes.append([(row + rotation) % node_units for row in range(node_units)])

                # Node units, one per row of the group
                for row in range(node_units):
                    bank = check_even if row % 2 == 0 else check_odd
                    address = (position * groups + group) * (node_units // 2) + row // 2
                    old = unpack_check(bank[address], degree) if iteration else [0] * degree
                    q = []
                    for entry, (column, shift) in enumerate(layer):
                        offset = (group + shift) % Z
                        q.append(sat127(memory[column][offset % groups][lanes[entry][row]] - old[entry]))
                    magnitude = [min(abs(value), MAGNITUDE_LIMIT) for value in q]
                    min1 = min(magnitude)
                    first_index = magnitude.index(min1)
                    min2 = min(magnitude[:first_index] + magnitude[first_index + 1:])
                    sign_bits = sum(int(value < 0) << entry for entry, value in enumerate(q))
                    bank[address] = check_message_word(sign_bits, first_index, min2, min1)
                    new = unpack_check(bank[address], degree)

                    # Write back through the inverse rotation
                    for entry, (column, shift) in enumerate(layer):
                        offset = (group + shift) % Z
                        memory[column][offset % groups][lanes[entry][row]] = sat127(q[entry] + new[entry])

    posterior = np.array([[memory[column][bit % groups][bit // groups] for bit in range(Z)]
                          for column in range(COLUMNS)]).reshape(-1)
    hard = (posterior < 0).astype(np.uint8)
    return posterior, hard, syndrome(hard, rate, table) == 0


# ---------------------------------------------------------------- CYCLE MODEL

def iteration_cycles(rate, node_units, l0=ldpc_code.PLANNED_L0, table=None):
    return ldpc_code.iteration_cycles(ldpc_code.code_layers(get_code(rate, table)), node_units, l0)


def decode_cycles(rate, node_units, iterations, l0=ldpc_code.PLANNED_L0, table=None):
    """Cycles from the first posterior read to the last posterior write, both counted."""
    return ldpc_code.decode_cycles(ldpc_code.code_layers(get_code(rate, table)), node_units, l0, iterations)
