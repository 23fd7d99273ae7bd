# Sourwood-XTC

Sourwood-XTC is the eight-lane receive crosstalk canceller of a 106G PAM4 SerDes octal, built in ASAP7.
Each cycle of `core_clk` (1.107 GHz) every lane takes 48 soft samples and 48 tentative PAM4 decisions
from its DSP tile on its own forwarded clock, subtracts the crosstalk of two aggressor lanes chosen by a
crossbar, and returns 48 corrected samples to its detector: 384 samples a cycle, 425.1 GS/s. An LMS
engine adapts the 6-bit coefficients from 128-cycle snapshots held in 16 SRAMs, and a 32-bit AXI4-Lite
port sets the crossbar and freezes adaptation.

The design has two levels: the hardened lane partition `xtc_lane`, placed eight times, and the top
`xtc_top` with the crossbar, snapshot memories, LMS engine, register file and clock and reset roots.

![The top after routing (run record R13): eight lanes in a row, the crossbar trunks over them, the SRAMs and LMS engine in the south strip](runs/images/r13_top_full.png)

## Status

**Release 1.1 is commit 8224056** (the plan's section 12, [doc/release.rst](doc/release.rst)
section 5), and both levels reach SIGNOFF PASS on it. Main builds the crossbar trunk band (run records
R12 and R13): every long trunk between a minimum-width supply wire and a free track, the wires
replacing the 0.16 um straps over the lane row. Since run record R14 the top's repair and final
stages extract with the vias' resistance, as sign-off does, so the flow's last report reads
sign-off's setup slack within 0.4 ps. The lane's whole sign-off run (`--record`, R13) ends SIGNOFF
PASS with 27 checks; the top's (`--record`, R14) ends SIGNOFF PASS with 31 checks, setup +10.87 ps
and hold +9.90 ps in every mode and corner (release 1.0: +4.72 / +8.06 ps), and a static drop of
1.59% on VDD and 1.44% on VSS against its 2% share. With the trunks' coupling doubled the worst
hop still misses by 207.7 ps (release 1.0: 229.0 ps), so the revision's aim is not met, and
release 1.1 is made on the rule for a missed aim: the best layout that signs off and improves on
1.0's doubled slack, with the miss kept in [signoff/pending](signoff/pending). `make signoff` from
a clean checkout of 8224056 rebuilt both levels to main's final DEFs byte for byte and ended
SIGNOFF PASS at both (lane 28 checks, top 32, each with its record check), and `make handoff`
wrote the integrator's folder (release notes, section 5.5). Release 1.0 (commit f20fc72) stays
buildable. Every figure below names the run that made it (records in
[runs/](runs/index.rst)), and every open item stands in [signoff/pending](signoff/pending).

The RTL is frozen at commit cf46764, and the outline with it: the top 772.416 x 137.970 um and the
lane 85.968 x 92.880 um (specification, section 8.1), also goals on die area in the locked limits.

Closed:
- Specification, interface, review table (entries R14 to R17 of the plan's review added),
  integration notes and release notes ([doc/](doc/)); bit-exact reference model and its cases
  ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3; the self-checking testbench with twelve
  runs, all passing ([tb/](tb/)), the eight-phase latency run among them.
- Constraints of both levels in both modes ([constraints/](constraints/)).
- Lane: synthesis, scan, layout, GDS and views, committed in [views/xtc_lane/](views/xtc_lane/);
  the abstract cut at the trunk band's crossings; SIGNOFF PASS in its whole run (R13, figures in
  `runs/signoff.csv`).
- Top: the trunk band planned track by track (`scripts/trunk_band.py`, plan in
  `flow/xtc_top/trunk_band.tsv`), its supply wires joined to the lanes' pins and channel straps by
  the kit's single-cut vias, routed with no router violation, repaired on parasitics extracted
  with the vias' resistance (`flow/common/extraction.tcl`), merged GDS; whole run with `--record`
  SIGNOFF PASS (R14).
- Hop stage table of all 56 hops as extracted and doubled (`make hop-stages`) and the one-trunk
  study's neighbour patterns (R12); nine candidate layouts and the planned arrivals judged on
  their detailed routes (R13); the extraction with via resistance (R14).
- Own checks on the final layouts (`make own-checks-final`, R14): nine of ten pass;
  `check-coupling` fails and is listed below.
- Faults for every own check, each seen to turn a pass into a fail (`[[fault]]` in the top's
  configuration).
- Top mutant survivors 7, 8 and 94: proof runs recorded for each ([tb/mutants.rst](tb/mutants.rst),
  section 4); none is a complete ports-only proof, so all three stay survivors (below).
- Hand-off folder for the octal integrator (`make handoff`).
- Release 1.1 is commit 8224056, release 1.0 commit f20fc72 ([doc/release.rst](doc/release.rst));
  1.0 stays buildable from its commit as the release notes say.
- `make signoff` from a clean checkout of 8224056 (empty build folder and HOME, 82 minutes): both
  levels rebuilt to main's final DEFs byte for byte, both whole runs SIGNOFF PASS (lane 28 checks,
  top 32, record 17 of 17 each), own checks nine of ten with `check-coupling` failing as listed,
  so the command ends with an error from its last step; `make handoff` then wrote 29 files; the
  release runs (`--release`) in the same checkout ended SIGNOFF PASS at both levels (lane 28
  checks, top 32).
- CI (`.ci/run`) on a clean clone of commit 8224056 with an empty HOME: 6 passed, 0 failed, 17
  minutes; the later commits change documents only.

Open (each in `signoff/pending`, or the testbench's mutant results):
- Crossbar hop with the trunks' coupling doubled: misses by 207.7 ps at worst (lane 6 to 0),
  194.4 ps from lane 0 to 7 and 205.3 ps from 7 to 0 (`check-coupling`, a listed weakness). As
  extracted every hop meets in flat timing, by +7.8 ps at worst; four hops (6 to 0, 7 to 0, 0 to 6,
  0 to 7) are under the +15 ps aimed at. Against release 1.0 the hop from lane 0 to 7 loses (+14.4 /
  -194.4 ps against +31.2 / -182.8 ps), and so does 6 to 0. Causes in run records R13 and R14:
  neither router can be kept off the band's free tracks without losing its routes, and the
  repair's slew buffers split the spans.
- The lane's planned clock arrivals are not built (R13, section 3).
- The lane's timing views and its own repair still use the layout tool's extraction, without the
  vias' resistance (`tools/README.rst`); flat timing on sign-off's parasitics of both levels reads
  the top's worst setup slack at +7.8 ps, 3.1 ps under the top's sign-off with those views.
- `make signoff` ends with an error from its last step while `check-coupling` fails; both levels'
  sign-off steps in it pass.
- Top mutant survivors 7, 8 and 94: no port-level case catches them, and none has a complete
  ports-only equivalence proof (7's whole-top proof did not finish; 8 and 94 are proven on their
  units only). Mutant 104 is proven on its unit.

## Targets

The targets of the specification are listed below against the measured results of release 1.1,
commit 8224056 (run records R13 for the lane and R14 for the top), and, where they differ, of
release 1.0.

| Target | Limit | Release 1.1 (8224056) | Release 1.0 (f20fc72) | Run |
|---|---|---|---|---|
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`--record`); 28 in the release run | same | R13 |
| Lane setup / hold, every mode and corner | >= 0 | +4.05 ps / +4.03 ps (SS, func) | same | R13 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (`--record`); 32 in the clean checkout's run and in the release run | SIGNOFF PASS, 32 checks (release run) | R14 |
| Top setup / hold, every mode and corner | >= 0 | +10.87 ps (hop 7 to 0) / +9.90 ps | +4.72 / +8.06 ps | R14 |
| Crossbar hop, lane 0 to 7 and 7 to 0 | >= 0, aim +15 ps flat | flat +14.4 / +11.3 ps at SS; worst hop +7.8 ps (6 to 0) | +31.2 / +4.1 ps | R14 |
| Crossbar hop, trunks' coupling doubled / removed | weakness if missed | doubled: -194.4 / -205.3 ps, worst -207.7 ps (6 to 0); removed: adjacent hops' hold +63.2 ps or more at FF | -182.8 / -229.0 ps; +65.8 ps | R14 |
| Flat timing, both levels as one design | >= 0 | functional: setup +7.8 ps, hold +18.5 ps (SS), +6.0 ps (FF); shift: hold +18.5 ps (SS), +6.0 ps (FF) | setup +4.1 ps | R14 |
| Throughput | >= 425.0 GS/s | 425.1 GS/s | same | bench `workload` |
| Latency, launch to detector output | <= 11 cycles | 9.28 cycles, worst lane and phase (RTL and final netlists, eight phases and 10 ps either side of an edge) | same | `make sim-phases` |
| `lane_clk` insertion, top pin to capture flops | <= 300 ps | 255.6 ps worst lane (SS, flat) | 256.0 ps | R14 |
| Capture skew / data-to-clock band | <= 80 ps / 120 ps | 4.6 ps / 74.5 ps at SS, 5.2 / 34.9 ps at FF, worst lane (flat) | 77.5 / 34.7 ps band | R14 |
| `core_clk` insertion / skew across the hierarchy | <= 600 ps / 100 ps | 541.6 ps / 32.5 ps at SS, 370.6 / 26.6 ps at FF (flat) | 537.5 / 31.6 ps at SS | R14 |
| `core_clk` groups against their planned arrivals | within +-50 ps (specification 5.1) | every group within its window (`check-clocks`) | same | R14 |
| SLVT share of cells | <= 32% | lane 0.4%, top 16.7% | top 13.5% | R14 |
| Hold buffers, share of cell area | < 8% | lane 4.50%, top 4.17% | top 4.35% | R14 |
| Lane utilization | 58% at placement | 58.73% at placement, 62.86% on the final lane | same | R13 |
| Top channels | <= 12 um | 10.368 um between lanes, 6.048 um at the ends | same | R10 |
| Static IR drop, top | 2.0% | 1.59% VDD, 1.44% VSS | 1.43% / 1.28% | R14 |
| Static IR drop, lane | 1.0% | 0.38% VDD, 0.39% VSS, fed at the band's crossings | 0.40% / 0.38% | R13 |
| Static IR drop, both levels added | 3% | 1.96% VDD, 1.83% VSS (`check-ir`) | 1.83% / 1.67% | R14 |
| Lane cells | about 27,000 (ceiling 54,000) | 28,091 placed | same | R10 |
| Top cells | about 18,000 own (ceiling 54,000 synthesized) | 15,758 synthesized; 40,416 placed | 40,514 placed | R14 |
| Mutants, all / control | 85% / 70% | lane 100% / 100%; top 93.3% / 90.0% | same | R14 |
| Coverage, lines and branches | 90% | lane 100% / 100%; top 100% / 100% | same | R14 |

The figures of release 1.1 come from the lane's whole sign-off run of run record R13 (commit
8997deb), and from the top's whole sign-off run and the own checks of run record R14 (commit
4bed0b5, main's build); the clean-checkout run of commit 8224056 gave the same. Those of release
1.0 come from commit f20fc72.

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
