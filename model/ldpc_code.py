import json
import os
import random
import sys

import numpy as np

Z = 48
COLUMNS = 24
RATE_NAMES = ("1/2", "2/3", "3/4")
LAYERS = (12, 8, 6)
INFO_COLUMNS = (12, 16, 18)
DEPLOYED_NODE_UNITS = (6, 8)
PLANNED_L0 = 5
SEED = 20261

# Information column weights per rate, highest first. Every code ends with the
# dual-diagonal parity part of 2 M + 1 circulants.
INFO_WEIGHTS = (
    (8, 7, 6, 6, 5, 5, 5, 4, 4, 4, 4, 3),
    (6, 5, 5, 4, 4, 4, 4, 4, 4, 4, 3, 3, 3, 3, 3, 3),
    (5, 4, 4, 4, 4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3),
)

# The outer shifts of the first parity column are equal and a multiple of 24,
# so every parity circulant falls on the same posterior word in consecutive
# layers for S = 6 and S = 8 and never causes a stall.
PARITY_OUTER_SHIFT = 24
UNSHIFTED = -2

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
TABLE_JSON = os.path.join(MODEL_DIR, "code_tables.json")
TABLE_VERILOG = os.path.join(REPO_DIR, "rtl", "ldpc_code_table.v")


# ---------------------------------------------------------------- BASE MATRIX

def parity_part(base, layers):
    info = COLUMNS - layers
    middle = layers // 2
    base[0, info] = PARITY_OUTER_SHIFT
    base[middle, info] = 0
    base[layers - 1, info] = PARITY_OUTER_SHIFT
    for step in range(1, layers):
        base[step - 1, info + step] = 0
        base[step, info + step] = 0


def creates_four_cycle(base, row, column, shift):
    """True when shift at (row, column) closes a 4-cycle in the lifted graph."""
    for other_row in range(base.shape[0]):
        if other_row == row or base[other_row, column] < 0:
            continue
        for other_column in range(base.shape[1]):
            if other_column == column:
                continue
            if base[row, other_column] < 0 or base[other_row, other_column] < 0:
                continue
            total = shift - base[row, other_column] + base[other_row, other_column] - base[other_row, column]
            if total % Z == 0:
                return True
    return False


def six_cycles_through(base, row, column, shift):
    """6-cycles of the base graph through (row, column) at this shift, each counted twice."""
    rows, columns = base.shape
    count = 0
    for far_row in range(rows):
        if far_row == row or base[far_row, column] < 0:
            continue
        for second in range(columns):
            if second == column or base[row, second] < 0:
                continue
            for middle_row in range(rows):
                if middle_row in (row, far_row) or base[middle_row, second] < 0:
                    continue
                for third in range(columns):
                    if third in (column, second) or base[middle_row, third] < 0 or base[far_row, third] < 0:
                        continue
                    total = (shift - base[row, second] + base[middle_row, second] - base[middle_row, third]
                             + base[far_row, third] - base[far_row, column])
                    if total % Z == 0:
                        count += 1
    return count


def six_cycle_count(base):
    rows, columns = base.shape
    total = 0
    for row in range(rows):
        for column in range(columns):
            if base[row, column] >= 0:
                total += six_cycles_through(base, row, column, base[row, column])
    return total // 6


def has_four_cycle(base):
    rows, columns = base.shape
    for row in range(rows):
        for column in range(columns):
            if base[row, column] >= 0 and creates_four_cycle(base, row, column, base[row, column]):
                return True
    return False


def lifted_girth(base, limit=12):
    """Shortest cycle of the lifted Tanner graph, up to limit (returns limit + 2 beyond it)."""
    rows, columns = base.shape
    variable_neighbours = [[] for _ in range(columns * Z)]
    check_neighbours = [[] for _ in range(rows * Z)]
    for layer in range(rows):
        for column in range(columns):
            shift = base[layer, column]
            if shift < 0:
                continue
            for row in range(Z):
                check = layer * Z + row
                variable = column * Z + (row + shift) % Z
                variable_neighbours[variable].append(check)
                check_neighbours[check].append(variable)

    # The lifted graph is quasi-cyclic, so a search from bit 0 of every block
    # column meets every cycle length.
    best = limit + 2
    for column in range(columns):
        start = column * Z
        depth = {("v", start): 0}
        parent = {("v", start): None}
        frontier = [("v", start)]
        level = 0
        while frontier and 2 * level < best:
            following = []
            for node in frontier:
                kind, number = node
                neighbours = variable_neighbours[number] if kind == "v" else check_neighbours[number]
                other_kind = "c" if kind == "v" else "v"
                for neighbour in neighbours:
                    key = (other_kind, neighbour)
                    if key == parent[node]:
                        continue
                    if key in depth:
                        best = min(best, depth[node] + depth[key] + 1)
                        continue
                    depth[key] = depth[node] + 1
                    parent[key] = node
                    following.append(key)
            frontier = following
            level += 1
    return best


def design_base(rate, generator):
    layers = LAYERS[rate]
    base = -np.ones((layers, COLUMNS), dtype=int)
    parity_part(base, layers)

    # Rows of each information column, keeping row weights level
    row_weight = (base >= 0).sum(axis=1)
    for column, weight in enumerate(INFO_WEIGHTS[rate]):
        order = sorted(range(layers), key=lambda row: (row_weight[row], generator.random()))
        for row in order[:weight]:
            base[row, column] = UNSHIFTED
            row_weight[row] += 1

    # Shifts free of 4-cycles, fewest 6-cycles first
    cells = [tuple(cell) for cell in np.argwhere(base == UNSHIFTED)]
    generator.shuffle(cells)
    for row, column in cells:
        candidates = list(range(Z))
        generator.shuffle(candidates)
        candidates = [shift for shift in candidates if not creates_four_cycle(base, row, column, shift)]
        if not candidates:
            raise RuntimeError("no 4-cycle-free shift left")
        base[row, column] = min(candidates, key=lambda shift: six_cycles_through(base, row, column, shift))
    return base


# ---------------------------------------------------------------- CYCLE MODEL

def schedule_cycles(layers, node_units, l0, iterations):
    """Read timing of the posterior loop; returns (start cycle of every iteration and of the end, last write).

    layers is the processing order as [(column, shift), ...] per layer. One word
    is read per cycle. The writes of a row group begin L0 + 1 cycles after its
    last read and follow in read order, so without stalls a word read at t in a
    group of d reads is written at t + d + L0. There is one write port, so a
    group's writes also queue behind the previous group's.
    """
    groups = Z // node_units
    written = {}
    cycle = 0
    starts = []
    last_write = 0
    for _ in range(iterations):
        starts.append(cycle)
        for layer in layers:
            for group in range(groups):
                words = [(column, (group + shift) % groups) for column, shift in layer]
                for word in words:
                    # A read of a word with a pending write waits for the cycle after the write
                    cycle = max(cycle, written.get(word, -1) + 1)
                    cycle += 1
                first_write = max(cycle + l0, last_write + 1)
                for position, word in enumerate(words):
                    written[word] = first_write + position
                last_write = first_write + len(words) - 1
    starts.append(cycle)
    return starts, last_write


def iteration_cycles(layers, node_units, l0, iterations=3):
    """Steady-state cycles per iteration, taken from the last of a short run."""
    starts, _ = schedule_cycles(layers, node_units, l0, iterations)
    return starts[-1] - starts[-2]


def decode_cycles(layers, node_units, l0, iterations):
    """Cycles from the first posterior read to the last posterior write, both counted."""
    _, last_write = schedule_cycles(layers, node_units, l0, iterations)
    return last_write + 1


def stall_cost(layers):
    work = {units: (Z // units) * sum(len(layer) for layer in layers) for units in DEPLOYED_NODE_UNITS}
    cost = 0
    for units, l0, weight in ((8, 5, 16), (8, 6, 4), (8, 8, 1), (6, 5, 3), (6, 8, 1)):
        cost += weight * (iteration_cycles(layers, units, l0) - work[units])
    return cost


# ---------------------------------------------------------------- SCHEDULE SEARCH

# Layer order, block order and information shifts are searched together for a
# stall-free loop at both node-unit counts and a range of L0, in the spirit of
# the conflict reordering in "Design of Quasi-cyclic LDPC decoder for 5G NR",
# section 3.2.

def processing_layers(base, layer_order, block_orders):
    return [[(column, int(base[layer, column])) for column in block_orders[layer]] for layer in layer_order]


def optimise(base, rate, generator, steps):
    """Searches for zero stalls first and then for the fewest 6-cycles."""
    layers = base.shape[0]
    info = COLUMNS - layers
    layer_order = list(range(layers))
    block_orders = [[int(column) for column in np.flatnonzero(base[layer] >= 0)] for layer in range(layers)]
    for order in block_orders:
        generator.shuffle(order)
    stalls = stall_cost(processing_layers(base, layer_order, block_orders))
    cycles = six_cycle_count(base)

    for _ in range(steps):
        if stalls == 0 and cycles == 0:
            break
        move = generator.random()
        saved_base = base.copy()
        saved_layers = list(layer_order)
        saved_blocks = [list(order) for order in block_orders]
        trial_cycles = cycles

        if move < 0.5:
            # Reshift one information circulant
            cells = [tuple(cell) for cell in np.argwhere(base[:, :info] >= 0)]
            row, column = cells[generator.randrange(len(cells))]
            old = base[row, column]
            shift = generator.randrange(Z)
            base[row, column] = -1
            if creates_four_cycle(base, row, column, shift):
                base[row, column] = old
                continue
            base[row, column] = old
            change = six_cycles_through(base, row, column, shift) - six_cycles_through(base, row, column, old)
            trial_cycles = cycles + change
            if stalls == 0 and trial_cycles > cycles:
                continue
            base[row, column] = shift
        elif move < 0.85:
            # Reorder blocks of one layer
            order = block_orders[generator.randrange(layers)]
            first, second = generator.sample(range(len(order)), 2)
            if generator.random() < 0.5:
                order[first], order[second] = order[second], order[first]
            else:
                order.insert(second, order.pop(first))
        else:
            first, second = generator.sample(range(layers), 2)
            layer_order[first], layer_order[second] = layer_order[second], layer_order[first]

        trial_stalls = stall_cost(processing_layers(base, layer_order, block_orders))
        if (trial_stalls, trial_cycles) <= (stalls, cycles):
            stalls, cycles = trial_stalls, trial_cycles
        else:
            base[:, :] = saved_base
            layer_order[:] = saved_layers
            block_orders[:] = saved_blocks
    assert cycles == six_cycle_count(base)
    return layer_order, block_orders, stalls


# ---------------------------------------------------------------- TABLES

def design_all(steps=20000):
    codes = []
    for rate in range(3):
        generator = random.Random(SEED + rate)
        base = design_base(rate, generator)
        layer_order, block_orders, cost = optimise(base, rate, generator, steps)
        assert not has_four_cycle(base)
        entries = []
        for layer in layer_order:
            for position, column in enumerate(block_orders[layer]):
                entries.append([layer, column, int(base[layer, column]), int(position == len(block_orders[layer]) - 1)])
        codes.append({
            "rate": RATE_NAMES[rate],
            "layers": LAYERS[rate],
            "info_columns": INFO_COLUMNS[rate],
            "base": base.tolist(),
            "layer_order": layer_order,
            "entries": entries,
        })
    return codes


def write_json(codes, path=TABLE_JSON):
    with open(path, "w") as handle:
        json.dump({"z": Z, "columns": COLUMNS, "seed": SEED, "codes": codes}, handle, indent=1)
        handle.write("\n")


def write_verilog(codes, path=TABLE_VERILOG):
    lines = [
        "// Generated by model/ldpc_code.py, do not edit.",
        "module ldpc_code_table (",
        "    input  [1:0] rate,",
        "    input  [6:0] index,",
        "    output [4:0] column,",
        "    output [5:0] shift,",
        "    output       last_in_layer,",
        "    output       last_in_code",
        ");",
        "",
        "reg [12:0] entry;  // column, shift, last in layer, last in code",
        "",
        "assign column = entry[12:8];",
        "assign shift = entry[7:2];",
        "assign last_in_layer = entry[1];",
        "assign last_in_code = entry[0];",
        "",
        "always @(*) begin",
        "    case ({rate, index})",
    ]
    for rate, code in enumerate(codes):
        lines.append("        // rate %s" % code["rate"])
        count = len(code["entries"])
        for index, (_, column, shift, last_layer) in enumerate(code["entries"]):
            last_code = int(index == count - 1)
            lines.append("        {2'd%d, 7'd%d}: entry = {5'd%d, 6'd%d, 1'b%d, 1'b%d};"
                         % (rate, index, column, shift, last_layer, last_code))
    lines += [
        "        default: entry = 13'd0;",
        "    endcase",
        "end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load_codes(path=TABLE_JSON):
    with open(path) as handle:
        data = json.load(handle)
    return data["codes"]


def code_layers(code):
    """Processing order as a list of [(column, shift), ...] per layer."""
    layers = []
    current = []
    for _, column, shift, last in code["entries"]:
        current.append((column, shift))
        if last:
            layers.append(current)
            current = []
    return layers


def summary(codes, l0=PLANNED_L0):
    lines = []
    for code in codes:
        base = np.array(code["base"])
        layers = code_layers(code)
        nonzero = int((base >= 0).sum())
        row_weights = (base >= 0).sum(axis=1)
        text = "rate %s: %d nonzero, row weight %d..%d, girth %d, %d base 6-cycles" % (
            code["rate"], nonzero, row_weights.min(), row_weights.max(), lifted_girth(base), six_cycle_count(base))
        for units in DEPLOYED_NODE_UNITS:
            text += ", N=%d %d cycles/iteration" % (units, iteration_cycles(layers, units, l0))
        lines.append(text)
    return "\n".join(lines)


if __name__ == "__main__":
    steps = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    codes = design_all(steps)
    write_json(codes)
    write_verilog(codes)
    print(summary(codes))
