# Merope-RX

Merope-RX is the receive block of an HF modem chip. It takes sixteen time-multiplexed HF channels
from the channelizer, equalizes each with a probe-trained fractionally spaced decision-feedback
equalizer, demaps to 4-bit LLRs, deinterleaves through a page pool and decodes with a layered offset
min-sum QC-LDPC decoder (24 block columns, 48-bit circulants, rates 1/2, 2/3 and 3/4). Codewords and
configuration packets use a 32-bit valid/ready host link. The block is one flat design in IHP SG13G2
with 15 SRAM macros, a 115 MHz core clock and a 50 MHz asynchronous host clock. The base revision
(`merope_rx`) is for fixed ground stations. The final revision (`merope_rx_final`) has the same
outline, pins and macro plan and adds a per-channel noise-variance estimator that can replace the
host-written LLR scale (the patch `eco/final.patch`, which `make final-src` applies to a copy of the
base's sources in `build/final_rev/src`).

![Routed layout of the base](runs/routed_small.png)

The picture shows the routed base of releases 1.1 (05d4352) and 1.2 (351a4af), whose layout rec-4,
release-6 and release-7 built from the same flow files as b453b42; the three runs' pictures are byte
for byte equal. The
spine between the west and middle columns holds the estimator in the final revision. The full-size
pictures are `runs/routed.png` and `runs/routed_final.png`, and `runs/decap.png` and
`runs/decap_final.png` show where the decaps (blue) and spare clusters (red) sit. Release 1.0's
pictures are at 17b789e.

## Targets and results

Release 1.0 is commit 17b789e. Its figures come from the recording runs rec-1 (`make record` on a
clean clone of bb103b8, whose flow files 17b789e keeps unchanged, every rule) and the release run
release-5 (`make signoff` on a clean clone of 17b789e, `--release`). The two runs built the same
layouts (equal GDS and DEF digests) and read the same slack at every corner. A row names rec-1 alone
where the figure needs every rule (DRC with the kit's extra rules) or was read from that run's
reports. Release 1.1 adds spare clusters, decaps placed before detailed routing, an ECO that routes
only the nets that it changes, and host out pins that hold an offered word until it is taken
(e032915). Release 1.1 is commit 05d4352. Its columns give the recording runs of b453b42
(`runs/closure.rst`, section "Host-link repair"): rec-4 (`make record` in the clean clone of rec-3,
from the ECO on), whose base sign-off gave SIGNOFF PASS with every rule, and rec-5 (`make
final-record-run` in the same clone at 8a4b00b, on rec-4's final layout), whose final sign-off gave
SIGNOFF PASS with every rule; and the release run release-6 (`make signoff` on a clean clone of
05d4352, `--release`), which built the same layouts (equal GDS and DEF digests) and read the same
slack at every corner. A row names rec-4 or rec-5 alone where the figure needs every rule or was read
from that run's reports, and rec-3 where it comes from flow stages that rec-4 kept. Release 1.2 is
commit 351a4af. It changes only `doc/interface.rst` (section "Readback packets" and the row "Readback
request and codeword packet" of "Conflicting requests") and the same text in `eco/final.patch`, which
no stage, view, own check or sign-off configuration reads. It keeps rec-4 and rec-5 as its recording
runs, and the 1.1 columns hold for it: its release run release-7 (`make signoff` on a clean clone of
351a4af, `--release`) built the same layouts (equal GDS and DEF digests) and gave every figure of
release-6's sign-off reports again, all but the simulation's wall time.

Base revision (`merope_rx`):

| Target | Specification | Release 1.0 (17b789e) | Run | Release 1.1 (05d4352) | Run |
|---|---|---|---|---|---|
| Core clock, setup with OCV, routed and extracted | 8.695 ns, WNS >= 0 | func +0.279 ns slow, +1.543 typical, +1.989 fast, shift +17.864, +18.463, +18.786 | rec-1, release-5 | func +0.461 ns slow, +1.613 typical, +2.029 fast, shift +17.863, +18.456, +18.784 | rec-4, release-6 |
| Hold at every corner, both modes, removal and recovery | >= 0 | hold func +0.095 ns slow, +0.083 typical, +0.047 fast, shift +0.095, +0.083, +0.047. Removal and recovery met in both modes at every corner (slack 42 of 42) | rec-1, release-5 | hold func +0.172 ns slow, +0.106 typical, +0.076 fast, shift +0.255, +0.160, +0.083. Removal and recovery met (slack 42 of 42) | rec-4, release-6 |
| Setup at each stage, slow, sign-off's RC | >= 0 before detailed routing | placement +0.195, tree +0.115, global route +0.100, routed -0.062 ns before the ECO and +0.452 after it (own extraction) | rec-1 | placement +0.388, tree +0.240, global route +0.169, routed +0.194 before the ECO and +0.477 after it (own extraction) | rec-3, rec-4 |
| Cycles per rate-1/2 iteration at 8 node units, sustained run length | <= 600, < 50,000 cycles | 517 from headers (516 steady state), run length 44,530 | rec-1, release-5 bench | 517 from headers, run length 44,528 | rec-4, release-6 bench |
| Cells | about 31,000 (estimate) | 75,031 standard cells and 15 SRAMs synthesized (Yosys, sign-off's record counts 75,016), 16,560 flip-flops | rec-1, release-5 | 75,108 standard cells synthesized (sign-off's count), 74,757 logic cells, 16,594 registers | rec-4, release-6 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um, 50.15% synthesized (own utilization check), 60% routed with tree, repair and scan cells (finish stage) | rec-1, release-5 | same die, 60.6% routed (sign-off), spare clusters included | rec-4, release-6 |
| Coverage and mutants | 90% lines and branches, mutants 26 of 30 and 14 of 20 | coverage pass, 3 of 3 items. Mutants pass, 2 of 2 items, with one survivor in control logic (mutant 99, `result_valid` inverted) | rec-1, release-5 | coverage 3 of 3 (98.9% lines, 97.8% branches), mutants 2 of 2 with survivor 99 | rec-4, release-6 |
| Routing and antenna | no overflow, marker, open or short, antenna clean | routing pass, 6 of 6 items, the ECO's route ended with 0 markers. Antenna 0 nets (2 ECO rounds), sign-off's check 1 of 1 | rec-1, release-5 | routing 6 of 6, ECO route 0 markers, 1,200 nets routed, 2 antenna rounds; antenna 1 of 1 | rec-4, release-6 |
| DRC (kit deck with its extra rules) | no marker | 0 markers with the extra rules, 3 of 3 items (rec-1), and 3 of 3 without them at `--release` (release-5). Density not checked, SRAMs as black boxes | rec-1, release-5 | 0 markers with the extra rules, 3 of 3 (5,533 s, rec-4), and 3 of 3 without them at `--release` (release-6) | rec-4, release-6 |
| LVS | clean | clean, 12 of 12 (SRAMs as black boxes) | rec-1, release-5 | clean, 12 of 12, decaps and spares in the layout | rec-4, release-6 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.10% (1.26 mV) on VDD, 0.10% (1.24 mV) on VSS, 2 of 2 items | rec-1, release-5 | 0.17% (2.07 mV), 2 of 2 items | rec-4, release-6 |
| Power on the workload | reported | 134.9 mW (pass, 4 of 4 items) | rec-1, release-5 | 135.77 mW (4 of 4 items) | rec-4, release-6 |
| Electrical limits, clock-pin slew | Liberty and SDC, 150 ps at typical | met, 19 of 19 items, clocks 16 of 16 | rec-1, release-5 | met, 19 of 19 items, clocks 16 of 16 | rec-4, release-6 |
| Equivalence, RTL, gate simulation, crossings | pass | pass (6, 6, 24 and 7 items) | rec-1, release-5 | pass (6, 6, 24 and 7 items) | rec-4, release-6 |
| Own checks | pass | all pass and each fails on its bad case. Scan shift through 8 chains (16,560 flops), four-state run, utilization 50.15%, clock report at slow and fast (SRAM leads with means of 0.693 to 0.912 ns at slow, `fe_` registers -0.114 to -0.049 ns from the mean), hold cells (0 of 2,021 on macro inputs) | rec-1, release-5 | all pass and each fails on its bad case: four-state run, scan shift 16,594 flops in 8 chains (90 spare flops off the chains), utilization 50.51% with the spares, clock report at slow and fast (`fe_` registers -0.086 to +0.001 ns from the mean), hold cells 0 on macro inputs, spare check (90 clusters), decap report (77,346 decaps, 0.897 mm2, 2,469 pF) | rec-4, release-6 |
| Views | abstract, netlists, Liberty and SPEF at three corners, SDC | 13 files in `runs/views_release-5.txt` (manifest with SHA-256). rec-1's `runs/views_rec-1.txt` lists the same files but for the GDS's dates and the SPEF's `*DATE` line | rec-1, release-5 | 14 files with the spare list, in `runs/views_release-6.txt` (rec-4's in `runs/views_rec-4.txt`, the same but for the GDS's dates and the SPEF's `*DATE` line) | rec-4, release-6 |

Final revision (`merope_rx_final`):

| Target | Specification | Release 1.0 (17b789e) | Run | Release 1.1 (05d4352) | Run |
|---|---|---|---|---|---|
| Bench, every base run with the bit clear and the estimator's directed runs | pass | 16 of 16 items | rec-1, release-5 | 16 of 16 items | rec-5, release-6 |
| Cycles per iteration, sustained run | as the base | 517, 44,530 cycles | rec-1, release-5 bench | 517 from headers, run length 44,528 | rec-5, release-6 bench |
| Coverage and mutants | 90% lines and branches, mutants 26 of 30 and 14 of 20 | coverage pass, 3 of 3 items. Mutants pass, 2 of 2 items, with the same survivor (mutant 99) | rec-1, release-5 | coverage 3 of 3 (98.9% lines, 97.8% branches), mutants 2 of 2 (30 of 30, control 19 of 20) with survivor 99 | rec-5, release-6 |
| Synthesized size | <= 54% of the core | 76,928 cells (Yosys, sign-off's record counts 76,913), 50.73% of the core with the SRAMs (own utilization check) | rec-1, release-5 | 51.20% with the 119 spare clusters (21 dense), 50.78% without (own utilization check) | rec-4, release-6 |
| Estimator in the spine | between the west and middle columns | 1,523 of 1,523 fenced cells, x 922.56 to 1,135.68 um, y 574.56 to 1,398.60 um | rec-1 (placement) | 1,516 of 1,516 cells in the spine, x 922.08 to 1,136.16 um, y 820.26 to 1,406.16 um | rec-3 (placement, kept by rec-4) |
| Global route | no overflow | 17 congested edges on the first pass, 0 on the second with less derating | rec-1 | 0 overflow after its passes | rec-4, release-6 |
| Setup at each stage, slow | >= 0 before detailed routing | placement +0.220, tree +0.188, global route +0.066, routed -0.309 ns before the ECO and +0.490 after it (own extraction) | rec-1 | placement +0.298, tree +0.217, global route +0.102, routed +0.332 before the ECO and +0.672 after it (own extraction, hold +0.026 fast) | rec-3, rec-4 |
| Setup, routed and extracted | WNS >= 0 | func +0.263 ns slow, +1.599 typical, +2.011 fast, shift +17.448, +18.173, +18.598 | rec-1, release-5 | func +0.481 ns slow, +1.640 typical, +2.037 fast, shift +17.490, +18.208, +18.629 | rec-5, release-6 |
| Hold at every corner, both modes | >= 0 | func +0.102 ns slow, +0.102 typical, +0.070 fast, shift +0.193, +0.146, +0.070 | rec-1, release-5 | func +0.171 ns slow, +0.096 typical, +0.064 fast, shift +0.217, +0.128, +0.073 | rec-5, release-6 |
| Routing and antenna | no overflow, marker, open or short, antenna clean | routing pass, 6 of 6 items, the ECO's route ended with 0 markers and no DRT-1231. Antenna 0 nets (1 ECO round), sign-off's check 1 of 1 | rec-1, release-5 | routing 6 of 6, ECO route 0 markers, 1,221 nets routed, 2 antenna rounds; antenna 1 of 1 | rec-4, rec-5, release-6 |
| Electrical limits, macros, grid, crossings, placement, structure | clean | pass (electrical 19 of 19, macros 15 of 15, grid 7 of 7, crossings 7 of 7) | rec-1, release-5 | pass (electrical 19 of 19, macros 15 of 15, grid 7 of 7, crossings 7 of 7, placement 3 of 3, structure 7 of 7) | rec-5, release-6 |
| Same outline and pins as the base | `[frozen]` pins, pin_order, outline | pass, 3 of 3, in each run against the base's routed database of that run | rec-1, release-5 | pass, 3 of 3, against the base's routed database (rec-4's in rec-5, its own run's in release-6) | rec-5, release-6 |
| Clock-pin slew, equivalence, RTL, gate simulation | pass | pass (clocks 16 of 16, equiv 6, rtl 6, gatesim 24 items) | rec-1, release-5 | pass (clocks 16 of 16, equiv 6, rtl 6, gatesim 24 items) | rec-5, release-6 |
| Power on the workload | reported | 135.3 mW (pass, 4 of 4 items) | rec-1, release-5 | 136.87 mW (4 of 4 items) | rec-5, release-6 |
| DRC (kit deck with its extra rules) | no marker | 0 markers with the extra rules, 3 of 3 items (rec-1), and 3 of 3 without them at `--release` (release-5). Density not checked, SRAMs as black boxes | rec-1, release-5 | 0 markers with the extra rules, 3 of 3 (4,950 s, rec-5), and 3 of 3 without them at `--release` (release-6) | rec-5, release-6 |
| LVS | clean | clean, 12 of 12 (SRAMs as black boxes) | rec-1, release-5 | clean, 12 of 12, decaps and spares in the layout | rec-5, release-6 |
| Static IR drop | 3% per rail | 0.11% (1.35 mV) on VDD, 0.12% (1.47 mV) on VSS | rec-1, release-5 | 0.13% (1.61 mV) on VDD, 0.12% (1.48 mV) on VSS, 2 of 2 items | rec-5, release-6 |
| Own checks | pass | all pass. Scan shift through 8 chains (17,052 flops), four-state run, utilization 50.73%, clock report at slow and fast (SRAM leads with means of 0.617 to 0.926 ns at slow, `fe_` registers -0.136 to -0.076 ns from the mean), hold cells (1 of 1,630 on macro inputs) | rec-1, release-5 | all pass: four-state run, scan shift 17,086 flops in 8 chains, utilization 51.20%, clock report at slow and fast, hold cells 0 on macro inputs, spare check (119 clusters), decap report (78,560 decaps, 0.907 mm2, 2,494 pF) | rec-4, release-6 |
| Views | as the base | 13 files in `runs/views_final_release-5.txt` (rec-1's in `runs/views_final_rec-1.txt`) | rec-1, release-5 | 14 files with the spare list, in `runs/views_final_release-6.txt` (rec-4's in `runs/views_final_rec-4.txt`, the same but for the GDS's dates and the SPEF's `*DATE` line) | rec-4, release-6 |

## State

Release 1.0 (17b789e) signed off both revisions, with every rule in the recording runs rec-1 and at
`--release` in the release run release-5 (9,015 s, GDS and DEF equal to rec-1's digests). Its record
is in `runs/releases.rst` and its digests in `runs/layouts_1.0.txt`; "Making a release"
(`doc/releasing.rst`) describes the two steps. The block is flat, so its sign-off timing is its flat
timing.

Release 1.1 (05d4352) signed off both revisions, with every rule in the recording runs rec-4 (base,
"SIGNOFF PASS merope_rx: 29 passed") and rec-5 (final, "SIGNOFF PASS merope_rx_final: 30 passed"),
and at `--release` in the release run release-6 (10,042 s; "SIGNOFF PASS merope_rx: 30 passed",
"SIGNOFF PASS merope_rx_final: 31 passed"; GDS and DEF equal to the recorded digests). The figures of
the 1.1 columns come from the layouts of b453b42, which 05d4352 builds unchanged. Its record is in
`runs/releases.rst`, its digests in `runs/layouts_1.1.txt` and its figures in `runs/signoff.csv`.

Release 1.2 (351a4af) changes only the interface document's text on when a codeword packet waits at
the arbiter (`doc/interface.rst`, "Readback packets" and "Conflicting requests", in both revisions).
It keeps rec-4 and rec-5 as its recording runs, since nothing that the stages or the sign-off read
changed, and no new recording run was made. Its release run release-7 (12,578 s, nothing beside it)
gave "SIGNOFF PASS merope_rx: 30 passed" and "SIGNOFF PASS merope_rx_final: 31 passed" at
`--release`, GDS and DEF equal to the digests in `runs/layouts_1.2.txt`, and every figure of
release-6's sign-off reports again (`runs/releases.rst`, section "Release 1.2"; views in
`runs/views_release-7.txt` and `runs/views_final_release-7.txt`). The figures above are therefore
those of 351a4af too. `signoff/pending` is empty.

## Open

- A release's two steps take over 6 h (release-7 alone took 3:29:37, every step slower than in
  release-6 on the same layouts, not traced): the base's sign-off with the extra DRC rules alone took 5,533 s
  of DRC in rec-4 and the final's 4,950 s in rec-5 (decaps and spares lengthen the deck). Any change to a flow file needs both again.
- Routing only the changed nets gave back little ECO time: the stage took 2,870 s (base) and 2,900 s
  (final) in rec-4, because the router's first passes cover the whole die, and two antenna rounds add
  about 10 min each.
- The ECO sets back 20 (base) and 45 (final) cells that it had sized, because legalization would move
  them over 10 um; their nets keep the slew that the sizing was for (within the Liberty limits in
  rec-4's base). Until b453b42 the set-back left such a cell upside down (rec-3).
- Decap and spares: the base's empty spine takes decap at the share of the tiles it crosses; one
  spare cluster of the base was spread over 92 x 114 um in s11a; new shift-hold delay cells are
  legalized up to 86 um away in rec-4, because decap leaves fewer free sites near the macro pin
  channels.
- The flow reads the kit's stdcell Liberty (revision 0.1.4) and sign-off the platform's (0.1.3); on
  release-5's layout a flow session read +0.061 ns on the path where sign-off read +0.279. Not traced.
- Not traced in release 1.1 (`runs/closure.rst`, rec-4 and rec-5): the base's IR drop rising from
  0.10% to 0.17%, why release 1.0's worst base path left the three worst, and the final's hold at
  fast and typical falling 6 ps below release 1.0's (+0.064 and +0.096 ns, all met).
- The tree stage's time is in its SRAM lead and host clock delay loops, not yet cut.
- Sign-off's mutant run still counts one survivor, mutant 99 (`result_valid` inverted in the logic
  of `sym_rate`), because its own proof gives up. `make proof-mutant99` proves it equivalent at
  `llr_rate` and shows a counterexample for its control (`runs/mutants.rst`).

## Tools

The project needs the installed sign-off command `signoff`, which is the only judge (only SIGNOFF
PASS is signed off). It also needs Yosys with read_slang, OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, GNU patch, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

This runs `signoff lock` and `signoff run signoff/merope_rx.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement with its checks (`make ci-flow`), the final revision's
`lock,design,bench,coverage,mutants` on its patched copy with `signoff run --early` on its
synthesized netlist, and the own checks on their bad cases. `make ci-flow` checks for unconstrained
endpoints, constraints that match nothing, macro placement and supply connections, and it runs
`signoff run --early` on the placed database and `scripts/check_floorplan.py`, which must also
reject a bad case. `.ci/run` installs what is missing and calls `make ci`. On a clean clone of
351a4af with HOME unset it printed "ci: 6 passed, 0 failed" in 1,934 s, alone on the machine (run
ci16). The other make targets are listed in "Making
a release" (`doc/releasing.rst`).
