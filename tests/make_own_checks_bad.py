# Builds the small netlist behind tests/cases/own_checks_bad.def: a flop on an inverted clock in chain 2, an fe_
# register behind four delay cells, and 256 hold cells on one SRAM's inputs.
ports = """    input core_clk, input core_rst_n, input host_clk, input host_rst_n, input scan_en, input scan_mode,
    input [7:0] scan_in, output [7:0] scan_out,
    input fe_sample_valid, input [3:0] fe_sample_channel, input [15:0] fe_sample_i, input [15:0] fe_sample_q,
    output fe_corr_valid, output [3:0] fe_corr_channel, output [15:0] fe_corr_gain, output [15:0] fe_corr_freq,
    input [31:0] host_in_data, input host_in_valid, output host_in_ready,
    output [31:0] host_out_data, output host_out_valid, input host_out_ready"""
declarations = [p.strip() for p in ports.replace("\n", " ").split(",")]
names = [d.split()[-1] for d in declarations]
lines = ["module merope_rx (" + ", ".join(names) + ");"] + [d + ";" for d in declarations] + [ "wire clk_tree, clk_inverted, low, high, fe_clock_3, sram_source;",
         "wire [31:0] dout;",
         "sg13g2_buf_8 clock_root (.A(core_clk), .X(clk_tree));",
         "sg13g2_inv_1 clock_inverter (.A(clk_tree), .Y(clk_inverted));",
         "sg13g2_tielo tie_low (.L_LO(low));", "sg13g2_tiehi tie_high (.L_HI(high));"]
# fe input register behind four delay cells
previous = "clk_tree"
for k in range(4):
    lines.append("wire fe_clock_%d;" % k if k < 3 else "")
    lines.append("sg13g2_dlygate4sd3_1 fe_clock_delay_%d (.A(%s), .X(fe_clock_%d));" % (k, previous, k))
    previous = "fe_clock_%d" % k
for c in range(8):
    prev = "scan_in[%d]" % c
    for k in range(4):
        name = "chain%d_reg%d" % (c, k)
        q = "scan_out[%d]" % c if k == 3 else "q_%d_%d" % (c, k)
        if k != 3:
            lines.append("wire %s;" % q)
        clock = "clk_tree"
        if (c, k) == (2, 2):
            clock = "clk_inverted"
        if (c, k) == (0, 0):
            clock = "fe_clock_3"
        d = "low"
        if (c, k) == (0, 0):
            d = "fe_sample_i[0]"
        if (c, k) == (4, 0):
            d = "dout[0]"
        lines.append("sg13g2_sdfrbpq_1 %s (.CLK(%s), .D(%s), .SCD(%s), .SCE(scan_en), .RESET_B(core_rst_n), .Q(%s));" % (name, clock, d, prev, q))
        prev = q
lines.append("sg13g2_buf_1 fe_corr_driver (.A(q_1_2), .X(fe_corr_valid));")
lines.append("sg13g2_dfrbpq_1 host_reg (.CLK(host_clk), .D(host_in_valid), .RESET_B(host_rst_n), .Q(host_in_ready));")
# hold chains on 64 macro inputs
pins = ["B_DIN[%d]" % i for i in range(32)] + ["B_BM[%d]" % i for i in range(32)]
low8 = "{" + ", ".join(["low"] * 8) + "}"
low32 = "{" + ", ".join(["low"] * 32) + "}"
outputs = []
n = 0
for pin in pins:
    prev = "q_3_0"
    for k in range(4):
        lines.append("wire hold_net_%d;" % n)
        cell = "sg13g2_dlygate4sd3_1" if k % 2 == 0 else "sg13g2_buf_1"
        lines.append("%s hold%d (.A(%s), .X(hold_net_%d));" % (cell, n, prev, n))
        prev = "hold_net_%d" % n
        n += 1
    outputs.append(prev)
conn = [".A_CLK(clk_tree)", ".B_CLK(clk_tree)", ".A_DLY(high)", ".B_DLY(high)", ".A_DOUT(dout)",
        ".B_DIN({%s})" % ", ".join(reversed(outputs[:32])), ".B_BM({%s})" % ", ".join(reversed(outputs[32:]))]
for side in "AB":
    for pin in ("MEN", "WEN", "REN", "BIST_CLK", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"):
        conn.append(".%s_%s(low)" % (side, pin))
    conn.append(".%s_ADDR(%s)" % (side, low8))
    conn.append(".%s_BIST_ADDR(%s)" % (side, low8))
    conn.append(".%s_BIST_DIN(%s)" % (side, low32))
    conn.append(".%s_BIST_BM(%s)" % (side, low32))
conn.append(".A_DIN(%s)" % low32)
conn.append(".A_BM(%s)" % low32)
lines.append("RM_IHPSG13_2P_256x32_c2_bm_bist \\u_decoder.posterior0_lo.macro  (" + ", ".join(conn) + ");")
lines.append("endmodule")
open("bad.v", "w").write("\n".join(l for l in lines if l) + "\n")
