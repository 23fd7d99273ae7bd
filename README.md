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

The design is not signed off. Issue-level status is kept in this section, and every figure below names
the run that made it (records in [runs/](runs/index.rst)).

Closed:
- Specification, interface and review table ([doc/](doc/)), bit-exact reference model ([model/](model/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3.
- Constraints of both levels in both modes ([constraints/](constraints/)).
- Lane synthesis, floorplan, scan insertion and placement.

Open:
- See the targets table: every target after placement is still unmeasured.

## Targets

The targets of the specification are listed below against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup slack at placement (SS, OCV, scan, ideal clocks) | >= -45 ps | +19.9 ps | R01 |
| Lane cells at placement | about 27,000 (ceiling 54,000) | 23,657 + 1,179 taps | R01 |
| Lane utilization | 58% | 58.7% | R01 |
| SLVT share (lane) | <= 32% | 0% | R01 |
| Throughput | >= 425.0 GS/s | not measured yet | |
| Latency, lane_clk launch to detector output | <= 11 cycles | not measured yet | |
| core_clk insertion / skew | <= 600 ps / 100 ps | no clock tree yet | |
| lane_clk insertion / capture skew / band | <= 300 / 80 / 120 ps | no clock tree yet | |
| Hold buffers | < 8% of cell area | no hold repair yet | |
| Static IR drop, both levels | <= 3% per rail | not measured yet | |

Figures come from commit 91ccb48.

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
