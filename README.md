# Sourwood-XTC

Sourwood-XTC is the eight-lane receive crosstalk canceller of a 106G PAM4 SerDes octal, built in ASAP7.
Each cycle of `core_clk` (1.107 GHz) every lane takes 48 soft samples and 48 tentative PAM4 decisions
from its DSP tile on its own forwarded clock, subtracts the crosstalk of two aggressor lanes chosen by a
crossbar, and returns 48 corrected samples to its detector: 384 samples a cycle, 425.1 GS/s. An LMS
engine adapts the 6-bit coefficients from 128-cycle snapshots held in 16 SRAMs, and a 32-bit AXI4-Lite
port sets the crossbar and freezes adaptation.

The design has two levels: the hardened lane partition `xtc_lane`, placed eight times, and the top
`xtc_top` with the crossbar, snapshot memories, LMS engine, register file and clock and reset roots.

![The top after routing: eight lanes in a row, the crossbar trunks over them, the SRAMs and LMS engine in the south strip](doc/images/xtc_top_final.png)

## Status

Both levels reach SIGNOFF PASS. The lane passes its whole sign-off run (R10, with the lane fed at
the top's M6 straps) and its release run. The top passes its release run (`signoff run --release`,
R11): 32 checks pass, setup and hold are met in every mode and corner, and the top's static IR drop
is 1.43% on VDD and 1.28% on VSS against its 2% share. The plan's closure revision (section 11 of
the architecture) is built: a supply grid by region, the crossbar trunks on M6 tracks of their own
with their repeaters spread over the lane row, and select banks as wide as their lanes (run record
R10). R11 found that R10's open drop (2.22% / 2.11%) came from the lane's abstract, which gave each
M5 supply stripe as one shape, so that the drop analysis drew each lane's whole current at its
mid-height; the abstract now gives a shape for each crossing of the top's M6 straps, with the same
metal and layouts. Every figure below names the run that made it (records in
[runs/](runs/index.rst)), and every open item stands in [signoff/pending](signoff/pending).

The RTL is frozen at commit cf46764, and the outline with it: the top 772.416 x 137.970 um and the
lane 85.968 x 92.880 um (specification, section 8.1), now also goals on die area in the locked
limits.

Closed:
- Specification, interface, review table, integration notes and release notes ([doc/](doc/));
  bit-exact reference model and its cases ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3; the self-checking testbench with twelve
  runs, all passing ([tb/](tb/)), the eight-phase latency run among them.
- Constraints of both levels in both modes ([constraints/](constraints/)).
- Lane: synthesis, scan, layout, GDS and views, committed in [views/xtc_lane/](views/xtc_lane/);
  SIGNOFF PASS in its whole run and its release run (R10, figures in `runs/signoff.csv`).
- Top: the closure revision built and routed with no router violation, repair on extracted
  parasitics with a scripted ECO for the last slew misses, merged GDS (R10); whole run with
  `--record` and release run SIGNOFF PASS (R11).
- Own checks on the final layouts (`make own-checks-final`, R11): nine of ten pass; `check-coupling`
  fails and is listed below.
- Faults for every own check, each seen to turn a pass into a fail (`[[fault]]` in the top's
  configuration), and a better test for the top's scan-mode mutant survivor ([tb/mutants.rst](tb/mutants.rst)).
- Hand-off folder for the octal integrator (`make handoff`).
- Release 1.0 is commit f20fc72 ([doc/release.rst](doc/release.rst)): both levels' release runs end
  SIGNOFF PASS, and `make signoff` from a clean checkout of it rebuilt both layouts (the same DEFs
  byte for byte, and GDS equal but for the merged top's dates) and ended SIGNOFF PASS at both
  levels with the figures below (80 minutes); `make handoff` then wrote the 29 files for the
  integrator.
- Further drc draws (`--seed 2` and `3`) pass at both levels; with the default draw they cover 424
  of the top's 1,092 windows and 68 of the lane's 90 (R11).
- CI (`.ci/run`) on a clean clone of commit 7783c9c with an empty HOME: 6 passed, 0 failed, 14 minutes; the later commits change documents only.

Open (each in `signoff/pending`):
- Crossbar hop with the trunks' coupling doubled: -182.8 ps (lane 0 to 7) and -229.0 ps (lane 7 to
  0) at SS in flat timing (`check-coupling`), a listed weakness; as extracted the hops meet by
  +31.2 and +4.1 ps, short of the +15 ps aimed at for the second.
- `make signoff` ends with an error from its last step while `check-coupling` fails; both levels'
  sign-off steps in it pass.
- Top mutant survivors 7, 8 and 94 have no check that catches them, since no port shows them; 104 is
  proven equivalent. A probe bound to the SRAM model caught mutant 7, but the lane's sign-off counts
  it as the bench reaching inside the design, so it was taken out ([tb/mutants.rst](tb/mutants.rst)).

## Targets

The targets of the specification are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R10 |
| Lane setup / hold, every mode and corner | >= 0 | +4.05 ps / +4.03 ps (SS, func) | R10 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks (release run) | R11 |
| Top setup / hold, every mode and corner | >= 0 | setup +4.7 ps, hold +8.1 ps (worst of all) | R11 |
| Crossbar hop, lane 0 to 7 and 7 to 0 | >= 0, aim +15 ps flat | flat +31.2 / +4.1 ps at SS | R10 |
| Crossbar hop, trunks' coupling doubled / removed | weakness if missed | doubled: -182.8 / -229.0 ps at SS, a listed weakness; removed: adjacent hops' hold +65.8 ps or more at FF | R10 |
| Flat timing, both levels as one design | >= 0 | functional: setup +4.1 ps, hold +18.5 ps (SS), +6.0 ps (FF); shift: hold +18.5 ps (SS), +6.0 ps (FF) | R10 |
| Throughput | >= 425.0 GS/s | 425.1 GS/s | bench `workload` |
| Latency, launch to detector output | <= 11 cycles | 9.28 cycles, worst lane and phase (RTL and final netlists, eight phases and 10 ps either side of an edge) | `make sim-phases` |
| `lane_clk` insertion, top pin to capture flops | <= 300 ps | 256.0 ps worst lane (SS, flat) | R10 |
| Capture skew / data-to-clock band | <= 80 ps / 120 ps | 4.6 ps / 77.5 ps at SS, 5.2 / 34.7 ps at FF, worst lane (flat) | R10 |
| `core_clk` insertion / skew across the hierarchy | <= 600 ps / 100 ps | 537.5 ps / 31.6 ps at SS, 365.9 / 24.0 ps at FF (flat) | R10 |
| `core_clk` groups against their planned arrivals | within +-50 ps (specification 5.1) | every group within its window: 505.8 to 537.5 ps at SS, 341.9 to 365.9 ps at FF | R10 |
| SLVT share of cells | <= 32% | lane 0.4%, top 13.5% | R10 |
| Hold buffers, share of cell area | < 8% | lane 4.50%, top 4.35% | R10 |
| Lane utilization | 58% at placement | 58.73% at placement, 62.86% on the final lane | R10 |
| Top channels | <= 12 um | 10.368 um between lanes, 6.048 um at the ends | R10 |
| Static IR drop, top | 2.0% | 1.43% VDD, 1.28% VSS | R11 |
| Static IR drop, lane | 1.0% | 0.40% VDD, 0.38% VSS, fed at the top's M6 straps | R10 |
| Static IR drop, both levels added | 3% | 1.83% VDD, 1.67% VSS (`check-ir`) | R11 |
| Lane cells | about 27,000 (ceiling 54,000) | 28,091 placed | R10 |
| Top cells | about 18,000 own (ceiling 54,000 synthesized) | 15,758 synthesized; 40,514 placed, 5,139 of them crossbar trunk repeaters and 213 root buffers | R10 |
| Mutants, all / control | 85% / 70% | lane 100% / 100%; top 93.3% / 90.0% | R10, R11 |
| Coverage, lines and branches | 90% | lane 100% / 100%; top 100% / 100% | R10, R11 |

Figures come from commits 55100b6 (the lane's runs, the top's routing, flat timing and clocks, R10) and
1642de5 / 742052c (the top's abstract, sign-off runs and own checks, R11), and were reproduced by
`make signoff` from a clean checkout of the release commit f20fc72; the layouts are the same.

## Building

The project needs the machine's EDA tools (synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. `build/` holds every result and may be a link.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: model checks, sign-off of design and bench at both levels, the lane flow through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench` | every testbench run in Verilator |
| `make lane-place`, `make top-place` | a level through placement |
| `make lane-final`, `make top-final` | a level through routing, repair, GDS and picture |
| `make lane-signoff`, `make top-signoff` | a level's whole sign-off run |
| `make own-checks-final` | the project's own sign-off scripts on the final layouts |
| `make signoff` | both levels from a clean build to sign-off, then the own scripts |
| `make handoff` | the integrator's folder, from the layouts that the last whole sign-off runs judged |
| `make sim-phases` | the eight-phase latency run on the RTL and the final netlists, and its table |
| `make top-pictures` | drop maps and layout views from the top's last sign-off run |

The test command is `make ci` (run by `.ci/run`).
