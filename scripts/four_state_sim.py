#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
MARKER = 0xA5

BENCH = """`timescale 1ns/1ps
module four_state_tb;
reg core_clk = 1'b0;
reg host_clk = 1'b0;
reg core_rst_n = 1'b1;
reg host_rst_n = 1'b1;
reg fe_sample_valid = 1'b0;
reg [3:0] fe_sample_channel = 4'd0;
reg [15:0] fe_sample_i = 16'd0;
reg [15:0] fe_sample_q = 16'd0;
reg [31:0] host_in_data = 32'd0;
reg host_in_valid = 1'b0;
wire host_in_ready;
wire [31:0] host_out_data;
wire host_out_valid;
wire fe_corr_valid;
wire [3:0] fe_corr_channel;
wire [15:0] fe_corr_gain;
wire [15:0] fe_corr_freq;
wire [7:0] scan_out;
reg [31:0] packet [0:%(last_word)d];
reg checking = 1'b0;
integer errors = 0;
integer accepted = 0;
integer words_out = 0;
integer corrections = 0;
integer word;
integer sample;
integer seed = 7;
reg [15:0] frame_pattern = 16'h066B;

merope_rx dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .host_clk(host_clk), .host_rst_n(host_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .fe_sample_valid(fe_sample_valid), .fe_sample_channel(fe_sample_channel),
    .fe_sample_i(fe_sample_i), .fe_sample_q(fe_sample_q),
    .fe_corr_valid(fe_corr_valid), .fe_corr_channel(fe_corr_channel), .fe_corr_gain(fe_corr_gain),
    .fe_corr_freq(fe_corr_freq),
    .host_in_data(host_in_data), .host_in_valid(host_in_valid), .host_in_ready(host_in_ready),
    .host_out_data(host_out_data), .host_out_valid(host_out_valid), .host_out_ready(1'b1));

always #4.3475 core_clk = ~core_clk;
always #10 host_clk = ~host_clk;

// CHECKS
always @(negedge core_clk) if (checking) begin
    if ((^fe_corr_valid) === 1'bx) report("fe_corr_valid", fe_corr_valid);
    if ((^scan_out) === 1'bx) report("scan_out", scan_out);
    if (fe_corr_valid === 1'b1) begin
        corrections = corrections + 1;
        if ((^{fe_corr_channel, fe_corr_gain, fe_corr_freq}) === 1'bx)
            report("fe_corr data", {fe_corr_channel, fe_corr_gain, fe_corr_freq});
    end
end

always @(negedge host_clk) if (checking) begin
    if ((^host_in_ready) === 1'bx) report("host_in_ready", host_in_ready);
    if ((^host_out_valid) === 1'bx) report("host_out_valid", host_out_valid);
    if (host_out_valid === 1'b1) begin
        words_out = words_out + 1;
        if ((^host_out_data) === 1'bx) report("host_out_data", host_out_data);
    end
end

task report(input [8*32-1:0] name, input [63:0] value);
    begin
        errors = errors + 1;
        if (errors <= 10) $display("unknown %%0s = %%0b at %%0t", name, value, $time);
    end
endtask

// RESETS
initial begin
    $timeformat(-9, 1, " ns", 0);
    $readmemh("%(packet)s", packet);
    repeat (8) @(posedge host_clk);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (2) @(posedge host_clk);
    checking = 1'b1;
    repeat (6) @(posedge host_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
end

// HOST PACKETS
initial begin
    wait (checking);
    wait (core_rst_n && host_rst_n);
    for (word = 0; word <= %(last_word)d; word = word + 1) begin
        if (word == %(last_word)d)
            repeat (%(readback_cycle)d) @(posedge core_clk);
        @(posedge host_clk);
        #1;
        host_in_valid = 1'b1;
        host_in_data = packet[word];
        @(posedge host_clk);
        while (host_in_ready !== 1'b1) @(posedge host_clk);
        accepted = accepted + 1;
        #1;
        host_in_valid = 1'b0;
    end
end

// SAMPLES
// Channel 3 first gets the frame probe in the signs of I, so that it finds the frame and sends a correction.
initial begin
    wait (checking);
    wait (core_rst_n && host_rst_n);
    repeat (%(first_sample)d) @(posedge core_clk);
    for (sample = 0; sample < %(samples)d; sample = sample + 1) begin
        #1;
        fe_sample_valid = 1'b1;
        fe_sample_q = $random(seed);
        if (sample < 40) begin
            fe_sample_channel = 4'd3;
            fe_sample_i = frame_pattern[(sample / 2) %% 16] ? -16'sd12000 : 16'sd12000;
        end else begin
            fe_sample_channel = sample %% 4;
            fe_sample_i = $random(seed);
        end
        @(posedge core_clk);
        #1;
        fe_sample_valid = 1'b0;
        repeat (%(spacing)d) @(posedge core_clk);
    end
end

initial begin
    #%(run_time)d;
    $display("four state: %%0d host words accepted, %%0d words out, %%0d corrections, %%0d unknown values",
        accepted, words_out, corrections, errors);
    $finish;
end
endmodule
"""


def fail(message):
    print("four state: FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state RTL simulation of the outputs after reset")
    parser.add_argument("--rtl", default=os.path.join(REPO, "rtl"), help="folder of the RTL")
    parser.add_argument("--replace", action="append", default=[], help="a file that takes the place of rtl/<same name>")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "own_checks", "four_state"))
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles to run")
    parser.add_argument("--readback-cycle", type=int, default=0,
                        help="core cycles after reset before the readback request")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    # SOURCES
    sources = {os.path.basename(path): path for path in sorted(glob.glob(os.path.join(options.rtl, "*.v")))}
    if "merope_rx.v" not in sources:
        fail("no rtl/merope_rx.v")
    for path in options.replace:
        name = re.sub(r"^four_state_bad_", "", os.path.basename(path))
        if name not in sources or not os.path.exists(path):
            fail("%s replaces no RTL file" % path)
        sources[name] = path
        print("four state: rtl/%s replaced by %s" % (name, path))
    models = [os.path.join(SRAM_MODELS, name + ".v") for name in SRAMS] + CELL_MODELS
    for path in models:
        if not os.path.exists(path):
            fail("no model %s" % path)

    # STIMULUS
    # A settings packet for channel 3, then a readback request for channel 5 so that host_out carries a packet.
    # Samples and the request wait 800 cycles, because the equalizer ignores samples while it clears its memories,
    # and a readback in that time returns unknown taps.
    settings = [(1 << 31) | (1 << 28) | (3 << 24) | (MARKER << 16) | (3 << 8),
                2 | (1 << 2) | (12 << 4) | (16 << 9) | (1 << 18), 0x533E, 0x066B]
    readback = [(1 << 31) | (2 << 28) | (5 << 24) | (MARKER << 16)]
    words = settings + readback
    packet_path = os.path.join(options.out, "packet.hex")
    with open(packet_path, "w") as handle:
        handle.write("".join("%08x\n" % word for word in words))
    bench = os.path.join(options.out, "four_state_tb.v")
    with open(bench, "w") as handle:
        handle.write(BENCH % {"last_word": len(words) - 1, "packet": packet_path, "first_sample": 800, "samples": 64,
                              "spacing": 40, "readback_cycle": options.readback_cycle,
                              "run_time": int(options.cycles * 8.695)})

    # COMPILE AND RUN
    executable = os.path.join(options.out, "four_state.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", executable, "-s", "four_state_tb", bench] + \
        list(sources.values()) + models
    steps = [("iverilog", command), ("vvp", ["vvp", "-n", executable])]
    output = ""
    for name, command in steps:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail("%s timed out after %d s" % (name, options.timeout))
        with open(os.path.join(options.out, name + ".log"), "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            print(result.stdout[-3000:])
            fail("%s exited with %d" % (name, result.returncode))
        output = result.stdout

    # RESULT
    for line in output.splitlines():
        if line.startswith("unknown"):
            print("four state: " + line)
    summary = re.search(r"four state: (\d+) host words accepted, (\d+) words out, (\d+) corrections, (\d+) unknown values",
                        output)
    if not summary:
        fail("no summary line from the simulation")
    print(summary.group(0))
    accepted, words_out, corrections, unknown = (int(value) for value in summary.groups())
    if accepted != len(words):
        fail("%d of %d host words accepted" % (accepted, len(words)))
    if not words_out or not corrections:
        fail("the data outputs were never valid, so they went unchecked")
    if unknown:
        fail("%d unknown output values after reset" % unknown)
    print("four state: PASS")


if __name__ == "__main__":
    main()
