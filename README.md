# Sourwood-XTC

Sourwood-XTC is the eight-lane receive crosstalk canceller of a 106G PAM4 SerDes octal, built in ASAP7.
Each cycle of `core_clk` (1.107 GHz) every lane takes 48 soft samples and 48 tentative PAM4 decisions
from its DSP tile on its own forwarded clock, subtracts the crosstalk of two aggressor lanes chosen by a
crossbar, and returns 48 corrected samples to its detector: 384 samples a cycle, 425.1 GS/s. An LMS
engine adapts the 6-bit coefficients from 128-cycle snapshots held in 16 SRAMs, and a 32-bit AXI4-Lite
port sets the crossbar and freezes adaptation.

The design has two levels: the hardened lane partition `xtc_lane`, placed eight times, and the top
`xtc_top` with the crossbar, snapshot memories, LMS engine, register file and clock and reset roots.

![Lane partition after placement](doc/images/xtc_lane_place.png)

## Status

The design is not signed off. The lane partition reaches SIGNOFF PASS in its whole sign-off run
(R04); the top is placed and has clock trees, and its routing does not yet meet timing. Every
figure below names the run that made it (records in [runs/](runs/index.rst)), and every open item
stands in [signoff/pending](signoff/pending).

Closed:
- Specification, interface, review table and integration notes ([doc/](doc/)); bit-exact reference
  model and its cases ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3; the self-checking testbench with twelve
  runs, all passing ([tb/](tb/)).
- Constraints of both levels in both modes ([constraints/](constraints/)).
- Lane: synthesis, scan, floorplan, placement, clock trees, routing, GDS and views; SIGNOFF PASS
  (R04, figures in `runs/signoff.csv`), and its scan chains flush in a shift simulation of the final
  netlist.
- Top: synthesis, scan, floorplan, placement and clock trees.

Open:
- Top routing: the crossbar hop between lanes 0 and 7 misses setup at SS by about 330 ps after global
  routing, against +80 ps estimated at placement.
- Every figure that needs the routed top: `core_clk` across the hierarchy, flat timing, the per-lane
  capture table, IR drop of both levels, the top's whole sign-off.
- RTL freeze is not yet declared.

## Targets

The targets of the specification are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R04 |
| Lane setup / hold, every mode and corner | >= 0 | +4.05 ps / +4.03 ps (SS, func) | R04 |
| Top setup at placement (SS, OCV, ideal clocks) | >= -45 ps | +22.0 ps | R02 |
| Top setup after global routing | >= 0 | -350 ps at SS (crossbar hop lane 0 to 7: -334 ps) | R05 |
| Throughput | >= 425.0 GS/s | 425.1 GS/s | bench `workload` |
| Latency, launch to detector output | <= 11 cycles | 9.27 cycles, worst lane (RTL, with the 600 ps insertion limit) | bench `phases` |
| `lane_clk` insertion, lane pin to capture flops | <= 300 ps from the top pin | 241 ps (about 271 ps with the top's port buffer) | R03 |
| Capture skew / data-to-clock band | <= 80 ps / 120 ps | 4.6 ps / 86.5 ps at SS, 4.4 / 38.6 ps at FF (lane alone) | R03 |
| `core_clk` insertion / skew across the hierarchy | <= 600 ps / 100 ps | lane's own 209 ps (SS); top not routed | R03 |
| SLVT share of cells | <= 32% | lane 0.4%, top 0% | R03, R02 |
| Hold buffers, share of cell area | < 8% | lane 4.50% | R03 |
| Lane utilization | 58% | 58.7% at placement, 62.9% after the tree and repair | R01, R03 |
| Top channels | <= 12 um | 10.368 um between lanes, 6.048 um at the ends | R02 |
| Static IR drop | lane 1.0%, both levels 3% | lane 0.38% fed over its pins (0.98% fed at the top's strap crossings, trial) | R03 |
| Lane cells | about 27,000 (ceiling 54,000) | 28,091 placed | R03 |
| Top cells | about 26,000 planned (ceiling 36,000) | 37,401 placed, over the ceiling | R02 |
| Mutants, all / control | 85% / 70% | lane 100% / 100%; top 93.3% / 85.0% | R04; top `--only` run |
| Coverage, lines and branches | 90% | lane 100% / 100%; top passes (`--only coverage`) | R04 |

Figures come from commit b1c1445.

## Building

The project needs the machine's EDA tools (synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. `build/` holds every result and may be a link.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: model checks, sign-off of design and bench at both levels, the lane flow through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench` | every testbench run in Verilator |
| `make lane-place`, `make top-place` | a level through placement |
| `make own-checks` | the project's own sign-off scripts |

The test command is `make ci` (run by `.ci/run`).
