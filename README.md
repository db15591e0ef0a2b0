# Merope-RX

Merope-RX is the receive block of an HF modem chip. It takes sixteen time-multiplexed HF channels
from the channelizer, equalizes each with a probe-trained fractionally spaced decision-feedback
equalizer, demaps to 4-bit LLRs, deinterleaves through a page pool and decodes with a layered offset
min-sum QC-LDPC decoder (24 block columns, 48-bit circulants, rates 1/2, 2/3 and 3/4). Decoded
codewords and configuration packets use a 32-bit valid/ready host link. The block is one flat
design (`merope_rx`) in IHP SG13G2 with 15 SRAM macros, a 115 MHz core clock and a 50 MHz
asynchronous host clock.

![Routed layout](runs/routed.png)

The picture is the routed layout of run signoff-1 (standard cells in the horizontal spine, SRAM
columns above and below, the spine area between the west and middle columns held at low density for
the final revision). `runs/placed.png` shows the placement of run place-3.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`); each run names its source
commit. The README describes commit `c214025` and its ancestors. The RTL is frozen at commit `54a799c`,
and the outline with it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 8.695 ns, WNS >= 0 at sign-off | placed +0.009 ns, TNS 0 (frozen RTL; placement target -0.43 ns) | place-5 |
| Cycles per rate-1/2 iteration at 8 node units | <= 600 | 517 from headers (516 steady state) | bench-3, test=workload |
| Sustained run length | < 50,000 cycles | 44,530 | bench-3, test=workload |
| Cells | about 31,000 (estimate) | 74,260 at NODE_UNITS 8 (71,277 at 6 before freeze) | freeze-synth, synth-n6 |
| Outline | 1.4:1, 50% at RTL freeze, <= 54% with the final drop | die 3080.64 x 2205.00 um, core 3060.48 x 2184.84 um, 50.0%; final drop about 50.7% | freeze-synth |
| Coverage | 90% lines and branches | 98.8% lines, 97.5% branches | bench-3 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | mutants-2 |
| Setup at slow, routed and extracted | WNS >= 0 | -3.574 ns, 1,873 endpoints (pre-freeze layout) | signoff-1 |
| Hold at slow and fast | >= 0 | func -0.026 ns (3 endpoints); shift -1.666 ns on the host pointer synchronizers | signoff-1 |
| Routing | no marker, open or short | clean | signoff-1 |
| DRC (kit deck) | no marker | 0 markers | signoff-1 |
| Power on the workload | reported | 133.7 mW | signoff-1 |
| Antenna | clean | 33 nets | signoff-1 |
| SRAM clock lead at slow | about 0.8 ns | 0.751 to 0.840 ns per macro | cts-2 |
| fe\_ registers from the mean clock arrival | within 0.3 ns | -0.126 to +0.008 ns slow, -0.116 to +0.011 ns fast | cts-1 |
| Static IR drop | 3% per rail | not judged: SRAM array supplies unconnected | signoff-1 |
| LVS | clean | VDD open at the SRAM array supplies | signoff-1 |

The whole sign-off run signoff-1 ran on the first routed layout, which was built from the RTL of
`e558e2c` before the freeze. Its verdict is SIGNOFF FAIL. Every miss is listed in `signoff/pending`
and recorded by class in `runs/backend_first_pass.rst`.

## State

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`), review table with rows R1 to R14
  (`doc/design_review.rst`), integration notes;
- bit-accurate model (`model/`) with the code design and the decoder cycle model;
- full-size RTL of every unit and all 15 SRAMs, frozen at `54a799c`; top-level testbench of twelve
  runs written from the specification, all passing; coverage and mutants above their bars;
- constraints for `func` and `shift`, flow through placement with scan, early sign-off and the
  floorplan check in CI (`make ci` passes, 15 min 35 s on a clean clone at `c214025`);
- stage scripts through clock tree, routing, ECO, fill and GDS, and the project's own checks (scan
  shift through all eight chains, four-state run, utilization, clock report, hold cells), each shown
  to fail on a bad case (`make test-own-checks`).

Open (each with its figure in `signoff/pending`):
- timing after routing (setup -3.6 ns at slow in `func`), electrical limits and one clock pin slew;
- the SRAM array supply straps, antennas, and the shift-mode hold of the host pointer synchronizers:
  fixes are in the flow but have not been through a whole run on the frozen RTL;
- DRC, LVS and IR drop on a layout with the array supplies connected;
- three surviving mutants of the default draw (the bars pass); two change nothing at the ports and
  one is reached by no practical test (`runs/mutants.rst`);
- the locked cell limit (62,000) does not state the specification's estimate of about 31,000.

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

Other targets: `make synth`, `make floorplan`, `make place` (databases in `build/flow/<stage>/`);
`python3 tests/make_cases.py` regenerates the bench vectors from the model; `python3 -m model.selftest`
and `python3 -m model.cycles` check the model and print the decoder cycles.
