include = "signoff/merope_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/merope_rx.v"
odb = "build/flow/final/merope_rx.odb"
gds = "build/flow/final/merope_rx.gds"
def = "build/flow/final/merope_rx.def"

[[mode]]
name = "func"
sdc = ["constraints/merope_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merope_rx_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the host clock domain to the core clock domain"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.core_alive", "u_host.core_echo", "u_host.host_alive", "u_host.host_echo", "u_host.u_rx_fifo.read_gray", "u_host.u_rx_fifo.write_gray", "u_host.u_tx_fifo.read_gray", "u_host.u_tx_fifo.write_gray"]
reason = "the alive and echo flags of the link handshake are levels, and the FIFO pointers are Gray coded so that one bit changes per word; every bit passes its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.released", "u_reset_core.u_release.stage1_reg"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two flops of reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_reset_host.released", "u_reset_host.u_release.stage1_reg"]
modes = ["func"]
reason = "the host reset is asserted asynchronously and released through the two flops of reset_sync on host_clk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_tx_fifo.storage"]
reason = "words written on core_clk are read on host_clk only from slots below the write pointer, which reaches the reader through its synchronized Gray pointer and two more flops, so a word is stable before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_rx_fifo.storage"]
reason = "words written on host_clk are read on core_clk only from slots below the write pointer, which reaches the reader through its synchronized Gray pointer and two more flops, so a word is stable before it is read"

# The chip's TopMetal2 straps are taken at a 200 um pitch for each rail, across the block's TopMetal1 straps, with a
# source at every crossing of a rail with its own strap.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 100.0], ["TopMetal1", 61.48, 300.0], ["TopMetal1", 61.48, 500.0], ["TopMetal1", 61.48, 700.0], ["TopMetal1", 61.48, 900.0], ["TopMetal1", 61.48, 1100.0], ["TopMetal1", 61.48, 1300.0], ["TopMetal1", 61.48, 1500.0], ["TopMetal1", 61.48, 1700.0], ["TopMetal1", 61.48, 1900.0], ["TopMetal1", 61.48, 2100.0],
    ["TopMetal1", 137.08, 100.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 137.08, 500.0], ["TopMetal1", 137.08, 700.0], ["TopMetal1", 137.08, 900.0], ["TopMetal1", 137.08, 1100.0], ["TopMetal1", 137.08, 1300.0], ["TopMetal1", 137.08, 1500.0], ["TopMetal1", 137.08, 1700.0], ["TopMetal1", 137.08, 1900.0], ["TopMetal1", 137.08, 2100.0],
    ["TopMetal1", 212.68, 100.0], ["TopMetal1", 212.68, 300.0], ["TopMetal1", 212.68, 500.0], ["TopMetal1", 212.68, 700.0], ["TopMetal1", 212.68, 900.0], ["TopMetal1", 212.68, 1100.0], ["TopMetal1", 212.68, 1300.0], ["TopMetal1", 212.68, 1500.0], ["TopMetal1", 212.68, 1700.0], ["TopMetal1", 212.68, 1900.0], ["TopMetal1", 212.68, 2100.0],
    ["TopMetal1", 288.28, 100.0], ["TopMetal1", 288.28, 300.0], ["TopMetal1", 288.28, 500.0], ["TopMetal1", 288.28, 700.0], ["TopMetal1", 288.28, 900.0], ["TopMetal1", 288.28, 1100.0], ["TopMetal1", 288.28, 1300.0], ["TopMetal1", 288.28, 1500.0], ["TopMetal1", 288.28, 1700.0], ["TopMetal1", 288.28, 1900.0], ["TopMetal1", 288.28, 2100.0],
    ["TopMetal1", 363.88, 100.0], ["TopMetal1", 363.88, 300.0], ["TopMetal1", 363.88, 500.0], ["TopMetal1", 363.88, 700.0], ["TopMetal1", 363.88, 900.0], ["TopMetal1", 363.88, 1100.0], ["TopMetal1", 363.88, 1300.0], ["TopMetal1", 363.88, 1500.0], ["TopMetal1", 363.88, 1700.0], ["TopMetal1", 363.88, 1900.0], ["TopMetal1", 363.88, 2100.0],
    ["TopMetal1", 439.48, 100.0], ["TopMetal1", 439.48, 300.0], ["TopMetal1", 439.48, 500.0], ["TopMetal1", 439.48, 700.0], ["TopMetal1", 439.48, 900.0], ["TopMetal1", 439.48, 1100.0], ["TopMetal1", 439.48, 1300.0], ["TopMetal1", 439.48, 1500.0], ["TopMetal1", 439.48, 1700.0], ["TopMetal1", 439.48, 1900.0], ["TopMetal1", 439.48, 2100.0],
    ["TopMetal1", 515.08, 100.0], ["TopMetal1", 515.08, 300.0], ["TopMetal1", 515.08, 500.0], ["TopMetal1", 515.08, 700.0], ["TopMetal1", 515.08, 900.0], ["TopMetal1", 515.08, 1100.0], ["TopMetal1", 515.08, 1300.0], ["TopMetal1", 515.08, 1500.0], ["TopMetal1", 515.08, 1700.0], ["TopMetal1", 515.08, 1900.0], ["TopMetal1", 515.08, 2100.0],
    ["TopMetal1", 590.68, 100.0], ["TopMetal1", 590.68, 300.0], ["TopMetal1", 590.68, 500.0], ["TopMetal1", 590.68, 700.0], ["TopMetal1", 590.68, 900.0], ["TopMetal1", 590.68, 1100.0], ["TopMetal1", 590.68, 1300.0], ["TopMetal1", 590.68, 1500.0], ["TopMetal1", 590.68, 1700.0], ["TopMetal1", 590.68, 1900.0], ["TopMetal1", 590.68, 2100.0],
    ["TopMetal1", 666.28, 100.0], ["TopMetal1", 666.28, 300.0], ["TopMetal1", 666.28, 500.0], ["TopMetal1", 666.28, 700.0], ["TopMetal1", 666.28, 900.0], ["TopMetal1", 666.28, 1100.0], ["TopMetal1", 666.28, 1300.0], ["TopMetal1", 666.28, 1500.0], ["TopMetal1", 666.28, 1700.0], ["TopMetal1", 666.28, 1900.0], ["TopMetal1", 666.28, 2100.0],
    ["TopMetal1", 741.88, 100.0], ["TopMetal1", 741.88, 300.0], ["TopMetal1", 741.88, 500.0], ["TopMetal1", 741.88, 700.0], ["TopMetal1", 741.88, 900.0], ["TopMetal1", 741.88, 1100.0], ["TopMetal1", 741.88, 1300.0], ["TopMetal1", 741.88, 1500.0], ["TopMetal1", 741.88, 1700.0], ["TopMetal1", 741.88, 1900.0], ["TopMetal1", 741.88, 2100.0],
    ["TopMetal1", 817.48, 100.0], ["TopMetal1", 817.48, 300.0], ["TopMetal1", 817.48, 500.0], ["TopMetal1", 817.48, 700.0], ["TopMetal1", 817.48, 900.0], ["TopMetal1", 817.48, 1100.0], ["TopMetal1", 817.48, 1300.0], ["TopMetal1", 817.48, 1500.0], ["TopMetal1", 817.48, 1700.0], ["TopMetal1", 817.48, 1900.0], ["TopMetal1", 817.48, 2100.0],
    ["TopMetal1", 893.08, 100.0], ["TopMetal1", 893.08, 300.0], ["TopMetal1", 893.08, 500.0], ["TopMetal1", 893.08, 700.0], ["TopMetal1", 893.08, 900.0], ["TopMetal1", 893.08, 1100.0], ["TopMetal1", 893.08, 1300.0], ["TopMetal1", 893.08, 1500.0], ["TopMetal1", 893.08, 1700.0], ["TopMetal1", 893.08, 1900.0], ["TopMetal1", 893.08, 2100.0],
    ["TopMetal1", 968.68, 100.0], ["TopMetal1", 968.68, 300.0], ["TopMetal1", 968.68, 500.0], ["TopMetal1", 968.68, 700.0], ["TopMetal1", 968.68, 900.0], ["TopMetal1", 968.68, 1100.0], ["TopMetal1", 968.68, 1300.0], ["TopMetal1", 968.68, 1500.0], ["TopMetal1", 968.68, 1700.0], ["TopMetal1", 968.68, 1900.0], ["TopMetal1", 968.68, 2100.0],
    ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1044.28, 700.0], ["TopMetal1", 1044.28, 900.0], ["TopMetal1", 1044.28, 1100.0], ["TopMetal1", 1044.28, 1300.0], ["TopMetal1", 1044.28, 1500.0], ["TopMetal1", 1044.28, 1700.0], ["TopMetal1", 1044.28, 1900.0], ["TopMetal1", 1044.28, 2100.0],
    ["TopMetal1", 1119.88, 100.0], ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1119.88, 500.0], ["TopMetal1", 1119.88, 700.0], ["TopMetal1", 1119.88, 900.0], ["TopMetal1", 1119.88, 1100.0], ["TopMetal1", 1119.88, 1300.0], ["TopMetal1", 1119.88, 1500.0], ["TopMetal1", 1119.88, 1700.0], ["TopMetal1", 1119.88, 1900.0], ["TopMetal1", 1119.88, 2100.0],
    ["TopMetal1", 1195.48, 100.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1195.48, 700.0], ["TopMetal1", 1195.48, 900.0], ["TopMetal1", 1195.48, 1100.0], ["TopMetal1", 1195.48, 1300.0], ["TopMetal1", 1195.48, 1500.0], ["TopMetal1", 1195.48, 1700.0], ["TopMetal1", 1195.48, 1900.0], ["TopMetal1", 1195.48, 2100.0],
    ["TopMetal1", 1271.08, 100.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1271.08, 500.0], ["TopMetal1", 1271.08, 700.0], ["TopMetal1", 1271.08, 900.0], ["TopMetal1", 1271.08, 1100.0], ["TopMetal1", 1271.08, 1300.0], ["TopMetal1", 1271.08, 1500.0], ["TopMetal1", 1271.08, 1700.0], ["TopMetal1", 1271.08, 1900.0], ["TopMetal1", 1271.08, 2100.0],
    ["TopMetal1", 1346.68, 100.0], ["TopMetal1", 1346.68, 300.0], ["TopMetal1", 1346.68, 500.0], ["TopMetal1", 1346.68, 700.0], ["TopMetal1", 1346.68, 900.0], ["TopMetal1", 1346.68, 1100.0], ["TopMetal1", 1346.68, 1300.0], ["TopMetal1", 1346.68, 1500.0], ["TopMetal1", 1346.68, 1700.0], ["TopMetal1", 1346.68, 1900.0], ["TopMetal1", 1346.68, 2100.0],
    ["TopMetal1", 1422.28, 100.0], ["TopMetal1", 1422.28, 300.0], ["TopMetal1", 1422.28, 500.0], ["TopMetal1", 1422.28, 700.0], ["TopMetal1", 1422.28, 900.0], ["TopMetal1", 1422.28, 1100.0], ["TopMetal1", 1422.28, 1300.0], ["TopMetal1", 1422.28, 1500.0], ["TopMetal1", 1422.28, 1700.0], ["TopMetal1", 1422.28, 1900.0], ["TopMetal1", 1422.28, 2100.0],
    ["TopMetal1", 1497.88, 100.0], ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1497.88, 500.0], ["TopMetal1", 1497.88, 700.0], ["TopMetal1", 1497.88, 900.0], ["TopMetal1", 1497.88, 1100.0], ["TopMetal1", 1497.88, 1300.0], ["TopMetal1", 1497.88, 1500.0], ["TopMetal1", 1497.88, 1700.0], ["TopMetal1", 1497.88, 1900.0], ["TopMetal1", 1497.88, 2100.0],
    ["TopMetal1", 1573.48, 100.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1573.48, 500.0], ["TopMetal1", 1573.48, 700.0], ["TopMetal1", 1573.48, 900.0], ["TopMetal1", 1573.48, 1100.0], ["TopMetal1", 1573.48, 1300.0], ["TopMetal1", 1573.48, 1500.0], ["TopMetal1", 1573.48, 1700.0], ["TopMetal1", 1573.48, 1900.0], ["TopMetal1", 1573.48, 2100.0],
    ["TopMetal1", 1649.08, 100.0], ["TopMetal1", 1649.08, 300.0], ["TopMetal1", 1649.08, 500.0], ["TopMetal1", 1649.08, 700.0], ["TopMetal1", 1649.08, 900.0], ["TopMetal1", 1649.08, 1100.0], ["TopMetal1", 1649.08, 1300.0], ["TopMetal1", 1649.08, 1500.0], ["TopMetal1", 1649.08, 1700.0], ["TopMetal1", 1649.08, 1900.0], ["TopMetal1", 1649.08, 2100.0],
    ["TopMetal1", 1724.68, 100.0], ["TopMetal1", 1724.68, 300.0], ["TopMetal1", 1724.68, 500.0], ["TopMetal1", 1724.68, 700.0], ["TopMetal1", 1724.68, 900.0], ["TopMetal1", 1724.68, 1100.0], ["TopMetal1", 1724.68, 1300.0], ["TopMetal1", 1724.68, 1500.0], ["TopMetal1", 1724.68, 1700.0], ["TopMetal1", 1724.68, 1900.0], ["TopMetal1", 1724.68, 2100.0],
    ["TopMetal1", 1800.28, 100.0], ["TopMetal1", 1800.28, 300.0], ["TopMetal1", 1800.28, 500.0], ["TopMetal1", 1800.28, 700.0], ["TopMetal1", 1800.28, 900.0], ["TopMetal1", 1800.28, 1100.0], ["TopMetal1", 1800.28, 1300.0], ["TopMetal1", 1800.28, 1500.0], ["TopMetal1", 1800.28, 1700.0], ["TopMetal1", 1800.28, 1900.0], ["TopMetal1", 1800.28, 2100.0],
    ["TopMetal1", 1875.88, 100.0], ["TopMetal1", 1875.88, 300.0], ["TopMetal1", 1875.88, 500.0], ["TopMetal1", 1875.88, 700.0], ["TopMetal1", 1875.88, 900.0], ["TopMetal1", 1875.88, 1100.0], ["TopMetal1", 1875.88, 1300.0], ["TopMetal1", 1875.88, 1500.0], ["TopMetal1", 1875.88, 1700.0], ["TopMetal1", 1875.88, 1900.0], ["TopMetal1", 1875.88, 2100.0],
    ["TopMetal1", 1951.48, 100.0], ["TopMetal1", 1951.48, 300.0], ["TopMetal1", 1951.48, 500.0], ["TopMetal1", 1951.48, 700.0], ["TopMetal1", 1951.48, 900.0], ["TopMetal1", 1951.48, 1100.0], ["TopMetal1", 1951.48, 1300.0], ["TopMetal1", 1951.48, 1500.0], ["TopMetal1", 1951.48, 1700.0], ["TopMetal1", 1951.48, 1900.0], ["TopMetal1", 1951.48, 2100.0],
    ["TopMetal1", 2027.08, 100.0], ["TopMetal1", 2027.08, 300.0], ["TopMetal1", 2027.08, 500.0], ["TopMetal1", 2027.08, 700.0], ["TopMetal1", 2027.08, 900.0], ["TopMetal1", 2027.08, 1100.0], ["TopMetal1", 2027.08, 1300.0], ["TopMetal1", 2027.08, 1500.0], ["TopMetal1", 2027.08, 1700.0], ["TopMetal1", 2027.08, 1900.0], ["TopMetal1", 2027.08, 2100.0],
    ["TopMetal1", 2102.68, 100.0], ["TopMetal1", 2102.68, 300.0], ["TopMetal1", 2102.68, 500.0], ["TopMetal1", 2102.68, 700.0], ["TopMetal1", 2102.68, 900.0], ["TopMetal1", 2102.68, 1100.0], ["TopMetal1", 2102.68, 1300.0], ["TopMetal1", 2102.68, 1500.0], ["TopMetal1", 2102.68, 1700.0], ["TopMetal1", 2102.68, 1900.0], ["TopMetal1", 2102.68, 2100.0],
    ["TopMetal1", 2178.28, 100.0], ["TopMetal1", 2178.28, 300.0], ["TopMetal1", 2178.28, 500.0], ["TopMetal1", 2178.28, 700.0], ["TopMetal1", 2178.28, 900.0], ["TopMetal1", 2178.28, 1100.0], ["TopMetal1", 2178.28, 1300.0], ["TopMetal1", 2178.28, 1500.0], ["TopMetal1", 2178.28, 1700.0], ["TopMetal1", 2178.28, 1900.0], ["TopMetal1", 2178.28, 2100.0],
    ["TopMetal1", 2253.88, 100.0], ["TopMetal1", 2253.88, 300.0], ["TopMetal1", 2253.88, 500.0], ["TopMetal1", 2253.88, 700.0], ["TopMetal1", 2253.88, 900.0], ["TopMetal1", 2253.88, 1100.0], ["TopMetal1", 2253.88, 1300.0], ["TopMetal1", 2253.88, 1500.0], ["TopMetal1", 2253.88, 1700.0], ["TopMetal1", 2253.88, 1900.0], ["TopMetal1", 2253.88, 2100.0],
    ["TopMetal1", 2329.48, 100.0], ["TopMetal1", 2329.48, 300.0], ["TopMetal1", 2329.48, 500.0], ["TopMetal1", 2329.48, 700.0], ["TopMetal1", 2329.48, 900.0], ["TopMetal1", 2329.48, 1100.0], ["TopMetal1", 2329.48, 1300.0], ["TopMetal1", 2329.48, 1500.0], ["TopMetal1", 2329.48, 1700.0], ["TopMetal1", 2329.48, 1900.0], ["TopMetal1", 2329.48, 2100.0],
    ["TopMetal1", 2405.08, 100.0], ["TopMetal1", 2405.08, 300.0], ["TopMetal1", 2405.08, 500.0], ["TopMetal1", 2405.08, 700.0], ["TopMetal1", 2405.08, 900.0], ["TopMetal1", 2405.08, 1100.0], ["TopMetal1", 2405.08, 1300.0], ["TopMetal1", 2405.08, 1500.0], ["TopMetal1", 2405.08, 1700.0], ["TopMetal1", 2405.08, 1900.0], ["TopMetal1", 2405.08, 2100.0],
    ["TopMetal1", 2480.68, 100.0], ["TopMetal1", 2480.68, 300.0], ["TopMetal1", 2480.68, 500.0], ["TopMetal1", 2480.68, 700.0], ["TopMetal1", 2480.68, 900.0], ["TopMetal1", 2480.68, 1100.0], ["TopMetal1", 2480.68, 1300.0], ["TopMetal1", 2480.68, 1500.0], ["TopMetal1", 2480.68, 1700.0], ["TopMetal1", 2480.68, 1900.0], ["TopMetal1", 2480.68, 2100.0],
    ["TopMetal1", 2556.28, 100.0], ["TopMetal1", 2556.28, 300.0], ["TopMetal1", 2556.28, 500.0], ["TopMetal1", 2556.28, 700.0], ["TopMetal1", 2556.28, 900.0], ["TopMetal1", 2556.28, 1100.0], ["TopMetal1", 2556.28, 1300.0], ["TopMetal1", 2556.28, 1500.0], ["TopMetal1", 2556.28, 1700.0], ["TopMetal1", 2556.28, 1900.0], ["TopMetal1", 2556.28, 2100.0],
    ["TopMetal1", 2631.88, 100.0], ["TopMetal1", 2631.88, 300.0], ["TopMetal1", 2631.88, 500.0], ["TopMetal1", 2631.88, 700.0], ["TopMetal1", 2631.88, 900.0], ["TopMetal1", 2631.88, 1100.0], ["TopMetal1", 2631.88, 1300.0], ["TopMetal1", 2631.88, 1500.0], ["TopMetal1", 2631.88, 1700.0], ["TopMetal1", 2631.88, 1900.0], ["TopMetal1", 2631.88, 2100.0],
    ["TopMetal1", 2707.48, 100.0], ["TopMetal1", 2707.48, 300.0], ["TopMetal1", 2707.48, 500.0], ["TopMetal1", 2707.48, 700.0], ["TopMetal1", 2707.48, 900.0], ["TopMetal1", 2707.48, 1100.0], ["TopMetal1", 2707.48, 1300.0], ["TopMetal1", 2707.48, 1500.0], ["TopMetal1", 2707.48, 1700.0], ["TopMetal1", 2707.48, 1900.0], ["TopMetal1", 2707.48, 2100.0],
    ["TopMetal1", 2783.08, 100.0], ["TopMetal1", 2783.08, 300.0], ["TopMetal1", 2783.08, 500.0], ["TopMetal1", 2783.08, 700.0], ["TopMetal1", 2783.08, 900.0], ["TopMetal1", 2783.08, 1100.0], ["TopMetal1", 2783.08, 1300.0], ["TopMetal1", 2783.08, 1500.0], ["TopMetal1", 2783.08, 1700.0], ["TopMetal1", 2783.08, 1900.0], ["TopMetal1", 2783.08, 2100.0],
    ["TopMetal1", 2858.68, 100.0], ["TopMetal1", 2858.68, 300.0], ["TopMetal1", 2858.68, 500.0], ["TopMetal1", 2858.68, 700.0], ["TopMetal1", 2858.68, 900.0], ["TopMetal1", 2858.68, 1100.0], ["TopMetal1", 2858.68, 1300.0], ["TopMetal1", 2858.68, 1500.0], ["TopMetal1", 2858.68, 1700.0], ["TopMetal1", 2858.68, 1900.0], ["TopMetal1", 2858.68, 2100.0],
    ["TopMetal1", 2934.28, 100.0], ["TopMetal1", 2934.28, 300.0], ["TopMetal1", 2934.28, 500.0], ["TopMetal1", 2934.28, 700.0], ["TopMetal1", 2934.28, 900.0], ["TopMetal1", 2934.28, 1100.0], ["TopMetal1", 2934.28, 1300.0], ["TopMetal1", 2934.28, 1500.0], ["TopMetal1", 2934.28, 1700.0], ["TopMetal1", 2934.28, 1900.0], ["TopMetal1", 2934.28, 2100.0],
    ["TopMetal1", 3009.88, 100.0], ["TopMetal1", 3009.88, 300.0], ["TopMetal1", 3009.88, 500.0], ["TopMetal1", 3009.88, 700.0], ["TopMetal1", 3009.88, 900.0], ["TopMetal1", 3009.88, 1100.0], ["TopMetal1", 3009.88, 1300.0], ["TopMetal1", 3009.88, 1500.0], ["TopMetal1", 3009.88, 1700.0], ["TopMetal1", 3009.88, 1900.0], ["TopMetal1", 3009.88, 2100.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 200.0], ["TopMetal1", 23.68, 400.0], ["TopMetal1", 23.68, 600.0], ["TopMetal1", 23.68, 800.0], ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 23.68, 1400.0], ["TopMetal1", 23.68, 1600.0], ["TopMetal1", 23.68, 1800.0], ["TopMetal1", 23.68, 2000.0],
    ["TopMetal1", 99.28, 200.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 99.28, 1400.0], ["TopMetal1", 99.28, 1600.0], ["TopMetal1", 99.28, 1800.0], ["TopMetal1", 99.28, 2000.0],
    ["TopMetal1", 174.88, 200.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 174.88, 1400.0], ["TopMetal1", 174.88, 1600.0], ["TopMetal1", 174.88, 1800.0], ["TopMetal1", 174.88, 2000.0],
    ["TopMetal1", 250.48, 200.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 250.48, 800.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 250.48, 1400.0], ["TopMetal1", 250.48, 1600.0], ["TopMetal1", 250.48, 1800.0], ["TopMetal1", 250.48, 2000.0],
    ["TopMetal1", 326.08, 200.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 326.08, 1400.0], ["TopMetal1", 326.08, 1600.0], ["TopMetal1", 326.08, 1800.0], ["TopMetal1", 326.08, 2000.0],
    ["TopMetal1", 401.68, 200.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 401.68, 1000.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 401.68, 1400.0], ["TopMetal1", 401.68, 1600.0], ["TopMetal1", 401.68, 1800.0], ["TopMetal1", 401.68, 2000.0],
    ["TopMetal1", 477.28, 200.0], ["TopMetal1", 477.28, 400.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 477.28, 800.0], ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 477.28, 1400.0], ["TopMetal1", 477.28, 1600.0], ["TopMetal1", 477.28, 1800.0], ["TopMetal1", 477.28, 2000.0],
    ["TopMetal1", 552.88, 200.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 552.88, 1400.0], ["TopMetal1", 552.88, 1600.0], ["TopMetal1", 552.88, 1800.0], ["TopMetal1", 552.88, 2000.0],
    ["TopMetal1", 628.48, 200.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 628.48, 1400.0], ["TopMetal1", 628.48, 1600.0], ["TopMetal1", 628.48, 1800.0], ["TopMetal1", 628.48, 2000.0],
    ["TopMetal1", 704.08, 200.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 704.08, 1400.0], ["TopMetal1", 704.08, 1600.0], ["TopMetal1", 704.08, 1800.0], ["TopMetal1", 704.08, 2000.0],
    ["TopMetal1", 779.68, 200.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 779.68, 800.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 779.68, 1400.0], ["TopMetal1", 779.68, 1600.0], ["TopMetal1", 779.68, 1800.0], ["TopMetal1", 779.68, 2000.0],
    ["TopMetal1", 855.28, 200.0], ["TopMetal1", 855.28, 400.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 855.28, 800.0], ["TopMetal1", 855.28, 1000.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 855.28, 1400.0], ["TopMetal1", 855.28, 1600.0], ["TopMetal1", 855.28, 1800.0], ["TopMetal1", 855.28, 2000.0],
    ["TopMetal1", 930.88, 200.0], ["TopMetal1", 930.88, 400.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 930.88, 1400.0], ["TopMetal1", 930.88, 1600.0], ["TopMetal1", 930.88, 1800.0], ["TopMetal1", 930.88, 2000.0],
    ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1006.48, 1400.0], ["TopMetal1", 1006.48, 1600.0], ["TopMetal1", 1006.48, 1800.0], ["TopMetal1", 1006.48, 2000.0],
    ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1082.08, 1400.0], ["TopMetal1", 1082.08, 1600.0], ["TopMetal1", 1082.08, 1800.0], ["TopMetal1", 1082.08, 2000.0],
    ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1157.68, 1400.0], ["TopMetal1", 1157.68, 1600.0], ["TopMetal1", 1157.68, 1800.0], ["TopMetal1", 1157.68, 2000.0],
    ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1233.28, 1000.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1233.28, 1400.0], ["TopMetal1", 1233.28, 1600.0], ["TopMetal1", 1233.28, 1800.0], ["TopMetal1", 1233.28, 2000.0],
    ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1308.88, 400.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1308.88, 800.0], ["TopMetal1", 1308.88, 1000.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1308.88, 1400.0], ["TopMetal1", 1308.88, 1600.0], ["TopMetal1", 1308.88, 1800.0], ["TopMetal1", 1308.88, 2000.0],
    ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1384.48, 800.0], ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1384.48, 1400.0], ["TopMetal1", 1384.48, 1600.0], ["TopMetal1", 1384.48, 1800.0], ["TopMetal1", 1384.48, 2000.0],
    ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1460.08, 1400.0], ["TopMetal1", 1460.08, 1600.0], ["TopMetal1", 1460.08, 1800.0], ["TopMetal1", 1460.08, 2000.0],
    ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1535.68, 1400.0], ["TopMetal1", 1535.68, 1600.0], ["TopMetal1", 1535.68, 1800.0], ["TopMetal1", 1535.68, 2000.0],
    ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1611.28, 800.0], ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1611.28, 1400.0], ["TopMetal1", 1611.28, 1600.0], ["TopMetal1", 1611.28, 1800.0], ["TopMetal1", 1611.28, 2000.0],
    ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1686.88, 800.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1686.88, 1400.0], ["TopMetal1", 1686.88, 1600.0], ["TopMetal1", 1686.88, 1800.0], ["TopMetal1", 1686.88, 2000.0],
    ["TopMetal1", 1762.48, 200.0], ["TopMetal1", 1762.48, 400.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1762.48, 800.0], ["TopMetal1", 1762.48, 1000.0], ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1762.48, 1400.0], ["TopMetal1", 1762.48, 1600.0], ["TopMetal1", 1762.48, 1800.0], ["TopMetal1", 1762.48, 2000.0],
    ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1838.08, 1000.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1838.08, 1400.0], ["TopMetal1", 1838.08, 1600.0], ["TopMetal1", 1838.08, 1800.0], ["TopMetal1", 1838.08, 2000.0],
    ["TopMetal1", 1913.68, 200.0], ["TopMetal1", 1913.68, 400.0], ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1913.68, 800.0], ["TopMetal1", 1913.68, 1000.0], ["TopMetal1", 1913.68, 1200.0], ["TopMetal1", 1913.68, 1400.0], ["TopMetal1", 1913.68, 1600.0], ["TopMetal1", 1913.68, 1800.0], ["TopMetal1", 1913.68, 2000.0],
    ["TopMetal1", 1989.28, 200.0], ["TopMetal1", 1989.28, 400.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 1989.28, 800.0], ["TopMetal1", 1989.28, 1000.0], ["TopMetal1", 1989.28, 1200.0], ["TopMetal1", 1989.28, 1400.0], ["TopMetal1", 1989.28, 1600.0], ["TopMetal1", 1989.28, 1800.0], ["TopMetal1", 1989.28, 2000.0],
    ["TopMetal1", 2064.88, 200.0], ["TopMetal1", 2064.88, 400.0], ["TopMetal1", 2064.88, 600.0], ["TopMetal1", 2064.88, 800.0], ["TopMetal1", 2064.88, 1000.0], ["TopMetal1", 2064.88, 1200.0], ["TopMetal1", 2064.88, 1400.0], ["TopMetal1", 2064.88, 1600.0], ["TopMetal1", 2064.88, 1800.0], ["TopMetal1", 2064.88, 2000.0],
    ["TopMetal1", 2140.48, 200.0], ["TopMetal1", 2140.48, 400.0], ["TopMetal1", 2140.48, 600.0], ["TopMetal1", 2140.48, 800.0], ["TopMetal1", 2140.48, 1000.0], ["TopMetal1", 2140.48, 1200.0], ["TopMetal1", 2140.48, 1400.0], ["TopMetal1", 2140.48, 1600.0], ["TopMetal1", 2140.48, 1800.0], ["TopMetal1", 2140.48, 2000.0],
    ["TopMetal1", 2216.08, 200.0], ["TopMetal1", 2216.08, 400.0], ["TopMetal1", 2216.08, 600.0], ["TopMetal1", 2216.08, 800.0], ["TopMetal1", 2216.08, 1000.0], ["TopMetal1", 2216.08, 1200.0], ["TopMetal1", 2216.08, 1400.0], ["TopMetal1", 2216.08, 1600.0], ["TopMetal1", 2216.08, 1800.0], ["TopMetal1", 2216.08, 2000.0],
    ["TopMetal1", 2291.68, 200.0], ["TopMetal1", 2291.68, 400.0], ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2291.68, 800.0], ["TopMetal1", 2291.68, 1000.0], ["TopMetal1", 2291.68, 1200.0], ["TopMetal1", 2291.68, 1400.0], ["TopMetal1", 2291.68, 1600.0], ["TopMetal1", 2291.68, 1800.0], ["TopMetal1", 2291.68, 2000.0],
    ["TopMetal1", 2367.28, 200.0], ["TopMetal1", 2367.28, 400.0], ["TopMetal1", 2367.28, 600.0], ["TopMetal1", 2367.28, 800.0], ["TopMetal1", 2367.28, 1000.0], ["TopMetal1", 2367.28, 1200.0], ["TopMetal1", 2367.28, 1400.0], ["TopMetal1", 2367.28, 1600.0], ["TopMetal1", 2367.28, 1800.0], ["TopMetal1", 2367.28, 2000.0],
    ["TopMetal1", 2442.88, 200.0], ["TopMetal1", 2442.88, 400.0], ["TopMetal1", 2442.88, 600.0], ["TopMetal1", 2442.88, 800.0], ["TopMetal1", 2442.88, 1000.0], ["TopMetal1", 2442.88, 1200.0], ["TopMetal1", 2442.88, 1400.0], ["TopMetal1", 2442.88, 1600.0], ["TopMetal1", 2442.88, 1800.0], ["TopMetal1", 2442.88, 2000.0],
    ["TopMetal1", 2518.48, 200.0], ["TopMetal1", 2518.48, 400.0], ["TopMetal1", 2518.48, 600.0], ["TopMetal1", 2518.48, 800.0], ["TopMetal1", 2518.48, 1000.0], ["TopMetal1", 2518.48, 1200.0], ["TopMetal1", 2518.48, 1400.0], ["TopMetal1", 2518.48, 1600.0], ["TopMetal1", 2518.48, 1800.0], ["TopMetal1", 2518.48, 2000.0],
    ["TopMetal1", 2594.08, 200.0], ["TopMetal1", 2594.08, 400.0], ["TopMetal1", 2594.08, 600.0], ["TopMetal1", 2594.08, 800.0], ["TopMetal1", 2594.08, 1000.0], ["TopMetal1", 2594.08, 1200.0], ["TopMetal1", 2594.08, 1400.0], ["TopMetal1", 2594.08, 1600.0], ["TopMetal1", 2594.08, 1800.0], ["TopMetal1", 2594.08, 2000.0],
    ["TopMetal1", 2669.68, 200.0], ["TopMetal1", 2669.68, 400.0], ["TopMetal1", 2669.68, 600.0], ["TopMetal1", 2669.68, 800.0], ["TopMetal1", 2669.68, 1000.0], ["TopMetal1", 2669.68, 1200.0], ["TopMetal1", 2669.68, 1400.0], ["TopMetal1", 2669.68, 1600.0], ["TopMetal1", 2669.68, 1800.0], ["TopMetal1", 2669.68, 2000.0],
    ["TopMetal1", 2745.28, 200.0], ["TopMetal1", 2745.28, 400.0], ["TopMetal1", 2745.28, 600.0], ["TopMetal1", 2745.28, 800.0], ["TopMetal1", 2745.28, 1000.0], ["TopMetal1", 2745.28, 1200.0], ["TopMetal1", 2745.28, 1400.0], ["TopMetal1", 2745.28, 1600.0], ["TopMetal1", 2745.28, 1800.0], ["TopMetal1", 2745.28, 2000.0],
    ["TopMetal1", 2820.88, 200.0], ["TopMetal1", 2820.88, 400.0], ["TopMetal1", 2820.88, 600.0], ["TopMetal1", 2820.88, 800.0], ["TopMetal1", 2820.88, 1000.0], ["TopMetal1", 2820.88, 1200.0], ["TopMetal1", 2820.88, 1400.0], ["TopMetal1", 2820.88, 1600.0], ["TopMetal1", 2820.88, 1800.0], ["TopMetal1", 2820.88, 2000.0],
    ["TopMetal1", 2896.48, 200.0], ["TopMetal1", 2896.48, 400.0], ["TopMetal1", 2896.48, 600.0], ["TopMetal1", 2896.48, 800.0], ["TopMetal1", 2896.48, 1000.0], ["TopMetal1", 2896.48, 1200.0], ["TopMetal1", 2896.48, 1400.0], ["TopMetal1", 2896.48, 1600.0], ["TopMetal1", 2896.48, 1800.0], ["TopMetal1", 2896.48, 2000.0],
    ["TopMetal1", 2972.08, 200.0], ["TopMetal1", 2972.08, 400.0], ["TopMetal1", 2972.08, 600.0], ["TopMetal1", 2972.08, 800.0], ["TopMetal1", 2972.08, 1000.0], ["TopMetal1", 2972.08, 1200.0], ["TopMetal1", 2972.08, 1400.0], ["TopMetal1", 2972.08, 1600.0], ["TopMetal1", 2972.08, 1800.0], ["TopMetal1", 2972.08, 2000.0],
    ["TopMetal1", 3047.68, 200.0], ["TopMetal1", 3047.68, 400.0], ["TopMetal1", 3047.68, 600.0], ["TopMetal1", 3047.68, 800.0], ["TopMetal1", 3047.68, 1000.0], ["TopMetal1", 3047.68, 1200.0], ["TopMetal1", 3047.68, 1400.0], ["TopMetal1", 3047.68, 1600.0], ["TopMetal1", 3047.68, 1800.0], ["TopMetal1", 3047.68, 2000.0],
]
