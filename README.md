# Merope-RX

Merope-RX is the receive block of an HF modem chip. It takes sixteen time-multiplexed HF channels
from the channelizer, equalizes each with a probe-trained fractionally spaced decision-feedback
equalizer, demaps to 4-bit LLRs, deinterleaves through a page pool and decodes with a layered offset
min-sum QC-LDPC decoder (24 block columns, 48-bit circulants, rates 1/2, 2/3 and 3/4). Decoded
codewords and configuration packets use a 32-bit valid/ready host link. The block is one flat
design (`merope_rx`) in IHP SG13G2 with 15 SRAM macros, a 115 MHz core clock and a 50 MHz
asynchronous host clock.

![Routed layout](runs/routed.png)

The picture is the routed layout of run signoff-2, the frozen RTL built by `make signoff` from a clean
checkout (standard cells in the horizontal spine, SRAM columns above and below, the spine area between
the west and middle columns held at low density for the final revision). `runs/placed.png` shows the
placement of run place-3.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/runs.rst`);
each run names its source commit. The README describes commit `7ab5f56` and its ancestors. The RTL is
frozen at commit `54a799c`, and the outline with it. The latest whole sign-off run is signoff-2: `make
signoff` from a clean checkout of `a5bab4c`, 10,784 s of wall time, verdict SIGNOFF FAIL (record in
`runs/backend_frozen.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV, routed and extracted | 8.695 ns, WNS >= 0 at sign-off | -3.439 ns, 770 endpoints (placed +0.009 ns) | signoff-2 (place-5) |
| Setup at typical and fast; shift at every corner | WNS >= 0 | func +1.537 and +2.037 ns; shift +17.863 ns or more | signoff-2 |
| Hold at every corner, both modes | >= 0 | func -0.018 ns fast (1 endpoint); shift -0.094 ns fast, -0.039 ns typical on the host pointer synchronizers | signoff-2 |
| Removal in shift | >= 0 | -0.033 ns at fast, core reset synchronizer | signoff-2 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | signoff-2 bench, bench-4 |
| Sustained run length | < 50,000 cycles | 44,530 | signoff-2 bench, bench-4 |
| Cells | about 31,000 (estimate) | 74,245 synthesized at NODE_UNITS 8; 105,289 placed with scan, trees and repair | signoff-2 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um, core 3060.48 x 2184.84 um; 50.11% synthesized (own check); final drop about 50.7% | signoff-2, freeze-synth |
| Coverage | 90% lines and branches | 98.8% lines, 97.6% branches | signoff-2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-2 |
| Routing | no overflow, no marker, open or short | 0 overflow, 0 router markers | signoff-2 (route-4) |
| Antenna | clean | clean | signoff-2 |
| DRC (kit deck) | no marker | 0 markers (density not checked) | signoff-2 |
| LVS | clean | clean (SRAMs as black boxes) | signoff-2 |
| Static IR drop | 3% per rail, sources at the assumed TopMetal2 crossings | 0.132% (1.59 mV) | signoff-2 |
| Power on the workload | reported | 134.7 mW (clock network 61.0 mW) | signoff-2 |
| Electrical limits | Liberty and SDC | 121 slew pins at slow, 2 SRAM output capacitance pins, one clock buffer at fanout 16 | signoff-2 |
| Clock-pin slew | 150 ps at typical | 174 ps on 2 pins | signoff-2 |
| SRAM clock lead at slow | about 0.8 ns | per macro mean 0.738 to 0.887 ns (own clock report) | signoff-2 |
| fe\_ registers from the mean clock arrival | within 0.3 ns | -0.079 to -0.028 ns slow, -0.062 to -0.014 ns fast | signoff-2 |
| Hold cells on SRAM inputs | reported | 19 (2,098 in the design) | signoff-2 |

Every miss of signoff-2 is a row of `signoff/pending` with its figure. Seven checks failed only on
their `pending/*` item, rows left from signoff-1 under which nothing fails any more; those rows are
removed.

## State

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`), review table with rows R1 to R14
  (`doc/design_review.rst`), integration notes;
- bit-accurate model (`model/`) with the code design and the decoder cycle model;
- full-size RTL of every unit and all 15 SRAMs, frozen at `54a799c`; top-level testbench of twelve
  runs written from the specification, all passing; coverage and mutants above their bars;
- constraints for `func` and `shift`; the flow through placement with scan, early sign-off and the
  floorplan check in CI (`make ci` passed on a clean clone of `87ce9cf` with an empty HOME: "ci: 4
  passed, 0 failed" in 17 min 4 s);
- the whole flow to GDS and `make signoff` from a clean checkout in one piece (signoff-2: 10,784 s),
  with routing, antennas, DRC, LVS, IR drop, the SRAM supplies, equivalence, crossings and gate
  simulation passing, and the project's own checks (scan shift through all eight chains, four-state
  run, utilization, clock report, hold cells) passing on the routed layout and failing on their bad
  cases (`make test-own-checks`).

Open (each with its figure in `signoff/pending`):
- setup at slow in `func` (-3.439 ns, the equalizer's error computation) and the electrical limits;
- hold in `shift` on the host pointer synchronizers, one `func` hold endpoint at fast, removal of
  the core reset synchronizer in `shift`, and two clock pins over the slew limit;
- `runs/signoff.csv` is not recorded while these figures move;
- three surviving mutants of the default draw (the bars pass); two change nothing at the ports and
  one is reached by no practical test (`runs/mutants.rst`);
- the locked cell limit (62,000) does not state the specification's estimate of about 31,000.

After signoff-2 the ECO stage gained timing repair on the routed database (`flow/eco.tcl`,
`flow/eco_shift.tcl`; off by default, `eco_timing` in `flow/settings.tcl`, so that `make signoff` runs
the flow of signoff-2 plus the per-corner extraction): shift-mode hold and removal padding, clock pins over the slew limit, clock nets
over fanout 8, slew, capacitance, setup and hold in `func`, with the extraction scaled for each corner
as the sign-off timing scales it. On route-4 (run eco-1) the repairs took setup at slow from -2.792 ns
to -0.569 ns before rerouting, read with the extraction on unchanged nets and no wire on new ones;
detailed routing after them went from 19,123 markers to 52 by its 12th iteration and stayed there.
That unfinished layout, extracted and timed by the flow's own scripts (not signed off), reads -1.875 ns
at slow (TNS -234.1 ns) and -0.013 ns of hold at fast (run eco-1-routed). The figures above are those of
signoff-2; `runs/backend_frozen.rst` has the ECO runs.

The design is not signed off. The block is flat, so there is no hierarchy for flat timing to join:
the sign-off timing of the block is its flat timing.

## Tools

The project needs the installed sign-off command `signoff` (the only judge: only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It runs `signoff lock`, `signoff run signoff/merope_rx.toml --only lock,design,bench,coverage,mutants`,
and the flow through placement with its checks (`make ci-flow`: unconstrained endpoints, constraints
that match nothing, macro placement, supply connections, `signoff run --early` on the placed database,
and `scripts/check_floorplan.py`, which is also run on a bad case that it must reject). `.ci/run`
installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make finish`, `make gds` (databases in `build/flow/<stage>/`); `make signoff` rebuilds every stage,
runs `signoff run signoff/merope_rx.toml` whole and the own checks (`make own-checks`), and writes its
wall time and commit to `build/signoff/merope_rx.time`;
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m model.selftest`
and `python3 -m model.cycles` check the model and print the decoder cycles.
