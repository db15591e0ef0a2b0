#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE = re.compile(r"spare_\d+_")
EXTRA_CYCLES = 256
SHIFT_PERIOD = 40.0    # ns, the 25 MHz tester clock


def fail(message):
    print("scan shift: FAIL " + message)
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s" % (command[0], timeout))
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail("%s exited with %d (log %s)" % (command[0], result.returncode, log))
    return result.stdout


# NETLIST
def write_netlist(database, folder, timeout):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        if database.endswith(".def"):
            for name in ("TECH_LEF", "STDCELL_LEF", "MACRO_LEFS"):
                if name not in os.environ:
                    fail("%s is not set, so %s cannot be read" % (name, database))
                for lef in os.environ[name].split():
                    handle.write("read_lef {%s}\n" % lef)
            handle.write("read_def {%s}\n" % os.path.abspath(database))
        else:
            handle.write("read_db {%s}\n" % os.path.abspath(database))
        handle.write("write_verilog {%s}\n" % netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", script], timeout, os.path.join(folder, "write_netlist.log"))
    if not os.path.exists(netlist):
        fail("OpenROAD wrote no netlist")
    return netlist


def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    instances = {}
    sinks = {}
    statement_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
    for statement in body.split(";"):
        match = statement_pattern.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {pin: clean_name(net) for pin, net in pin_pattern.findall(connections)}
        name = clean_name(name)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    if not instances:
        fail("no cell instances found in %s" % path)
    return instances, sinks


# CHAIN TRACING
# Buffers, delay cells and inverters between two scan flops are followed, and so is the lockup latch,
# which costs no cycle because it is transparent while the launching clock is low.
def next_stage(net, instances, sinks):
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.match(r"scan_out\[(\d+)\]$", current)
        if port:
            ends.append(("port", int(port.group(1)), inverted))
        for name, pin in sinks.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                ends.append(("flop", name, inverted))
            elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                pending.append((pins.get("X"), inverted))
            elif cell.startswith("sg13g2_inv") and pin == "A":
                pending.append((pins.get("Y"), inverted ^ 1))
            elif cell.startswith("sg13g2_dl") and pin == "D":
                pending.append((pins.get("Q"), inverted))
    return ends


def trace_chains(instances, sinks):
    chains = []
    used = set()
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        length = 0
        inverted = 0
        while True:
            ends = next_stage(net, instances, sinks)
            for kind, target, _ in ends:
                if kind == "flop" and SPARE.match(target):
                    fail("chain %d: spare flop %s is on the chain after %d flops at net %s" % (chain, target, length, net))
            if len(ends) != 1:
                fail("chain %d: %d successors after %d flops at net %s" % (chain, len(ends), length, net))
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                if target != chain:
                    fail("chain %d ends on scan_out[%d]" % (chain, target))
                break
            if target in used:
                fail("chain %d: %s is reached twice" % (chain, target))
            used.add(target)
            length += 1
            net = instances[target][1].get("Q")
            if net is None:
                fail("chain %d: %s has no Q net" % (chain, target))
        chains.append((length, inverted))
    flops = sum(1 for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell) and not SPARE.match(name))
    if len(used) != flops:
        fail("%d of %d scan flops are on no chain" % (flops - len(used), flops))
    return chains


# SPARE FLOPS
# A spare flop is left out of the chains and must stay off them: its scan enable is not on the scan_en tree and
# its outputs reach no scan input.
def check_spares(instances, sinks):
    enable_nets = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        if not net or net in enable_nets:
            continue
        enable_nets.add(net)
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                pending.append(pins.get("X"))
            elif cell.startswith("sg13g2_inv") and pin == "A":
                pending.append(pins.get("Y"))
    spares = sorted(name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell) and SPARE.match(name))
    for name in spares:
        pins = instances[name][1]
        if pins.get("SCE") in enable_nets:
            fail("spare flop %s has its scan enable on the scan_en net %s" % (name, pins["SCE"]))
        for output in ("Q", "Q_N"):
            if not pins.get(output):
                continue
            for kind, target, _ in next_stage(pins[output], instances, sinks):
                fail("spare flop %s/%s reaches %s" % (name, output, "scan_out[%d]" % target if kind == "port" else target + "/SCD"))
    return len(spares)


# SIMULATION
# The kit's flop and latch models get a 0.1 ns delay on Q. Without it a flop further down the clock tree
# samples its neighbour's new value in the same time step, and bits are lost.
def delayed_models(folder):
    path = os.path.join(folder, "sg13g2_stdcell_q_delay.v")
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.1 (\1, int_fwire_\2);", text)
    if count == 0:
        fail("no flop outputs found in the cell models")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def write_bench(folder, cycles):
    path = os.path.join(folder, "scan_shift_tb.v")
    half = SHIFT_PERIOD / 2
    with open(path, "w") as handle:
        handle.write("""`timescale 1ns/10ps
module scan_shift_tb;
reg shift_clk = 1'b0;
reg [7:0] scan_in = 8'h00;
wire [7:0] scan_out;
reg [7:0] pattern [0:%(last)d];
integer cycle;
integer file;

merope_rx dut (
    .core_clk(shift_clk), .core_rst_n(1'b1), .host_clk(shift_clk), .host_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .fe_sample_valid(1'b0), .fe_sample_channel(4'd0), .fe_sample_i(16'd0), .fe_sample_q(16'd0),
    .host_in_data(32'd0), .host_in_valid(1'b0), .host_out_ready(1'b0),
    .fe_corr_valid(), .fe_corr_channel(), .fe_corr_gain(), .fe_corr_freq(),
    .host_in_ready(), .host_out_data(), .host_out_valid());

always #%(half)g shift_clk = ~shift_clk;

initial begin
    $readmemh("%(patterns)s", pattern);
    file = $fopen("%(observed)s", "w");
    for (cycle = 0; cycle < %(cycles)d; cycle = cycle + 1) begin
        @(negedge shift_clk);
        scan_in = pattern[cycle];
        #%(before)g;
        $fdisplay(file, "%%b", scan_out);
    end
    $fclose(file);
    $display("shift done %%0d cycles", cycle);
    $finish;
end
endmodule
""" % {"last": cycles - 1, "half": half, "cycles": cycles, "before": half - 2,
            "patterns": os.path.join(folder, "patterns.hex"), "observed": os.path.join(folder, "observed.txt")})
    return path


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist written from a database")
    parser.add_argument("database")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "own_checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    if not os.path.exists(options.database):
        fail("no database %s" % options.database)

    netlist = write_netlist(options.database, options.out, options.timeout)
    instances, sinks = read_netlist(netlist)
    chains = trace_chains(instances, sinks)
    for chain, (length, inverted) in enumerate(chains):
        print("chain %d: %d flops%s" % (chain, length, ", inverting" if inverted else ""))
    print("spare flops: %d left out, on no chain" % check_spares(instances, sinks))

    # PATTERNS
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    generator = random.Random(options.seed)
    patterns = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(options.out, "patterns.hex"), "w") as handle:
        handle.write("".join("%02x\n" % value for value in patterns))

    # COMPILE AND RUN
    bench = write_bench(options.out, cycles)
    models = delayed_models(options.out)
    sram_files = [os.path.join(SRAM_MODELS, name + ".v") for name in SRAMS]
    sram_files += [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    executable = os.path.join(options.out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", executable, "-s", "scan_shift_tb", bench, netlist, models,
         os.path.join(CELL_MODELS, "sg13g2_udp.v")] + sram_files, options.timeout, os.path.join(options.out, "iverilog.log"))
    observed_path = os.path.join(options.out, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    output = run(["vvp", "-n", executable], options.timeout, os.path.join(options.out, "vvp.log"))
    if "shift done %d cycles" % cycles not in output:
        fail("simulation did not finish %d cycles" % cycles)
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        fail("%d observed cycles, expected %d" % (len(observed), cycles))

    # COMPARISON
    failures = 0
    for chain, (length, inverted) in enumerate(chains):
        sent = [((patterns[cycle] >> chain) & 1) ^ inverted for cycle in range(cycles)]
        seen = [observed[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        mismatches = [cycle for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length])]
        if not mismatches:
            print("chain %d: pattern out after exactly %d cycles, %d bits compared" % (chain, length, cycles - length))
            continue
        failures += 1
        found = [delay for delay in range(1, cycles - 32)
                 if all(seen[cycle] == str(sent[cycle - delay]) for cycle in range(delay, cycles))]
        print("chain %d: %d of %d bits wrong for a length of %d, first at cycle %d (seen %s); %s"
              % (chain, len(mismatches), cycles - length, length, mismatches[0], seen[mismatches[0]],
                 "pattern seen after %d cycles" % found[0] if found else "pattern never seen"))
    if failures:
        fail("%d of %d chains do not shift" % (failures, CHAINS))
    print("scan shift: PASS %d chains, %d flops" % (CHAINS, sum(length for length, _ in chains)))


if __name__ == "__main__":
    main()
