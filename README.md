# Sourwood-XTC

Sourwood-XTC is the eight-lane receive crosstalk canceller of a 106G PAM4 SerDes octal, built in ASAP7.
Each cycle of `core_clk` (1.107 GHz) every lane takes 48 soft samples and 48 tentative PAM4 decisions
from its DSP tile on its own forwarded clock, subtracts the crosstalk of two aggressor lanes chosen by a
crossbar, and returns 48 corrected samples to its detector: 384 samples a cycle, 425.1 GS/s. An LMS
engine adapts the 6-bit coefficients from 128-cycle snapshots held in 16 SRAMs, and a 32-bit AXI4-Lite
port sets the crossbar and freezes adaptation.

The design has two levels: the hardened lane partition `xtc_lane`, placed eight times, and the top
`xtc_top` with the crossbar, snapshot memories, LMS engine, register file and clock and reset roots.

![The top after routing (run record R17, layout C4): eight lanes in a row, the crossbar spans fixed on their tracks over them, the SRAMs and LMS engine in the south strip](runs/images/r17_top_full.png)

## Status

**Main holds the revision for release 1.2, not yet released** (the plan's section 13). Every
crossbar span is a fixed M6 route on its planned track, written before global routing and kept
through every repair (`flow/xtc_top/trunk_spans.tcl`, run records R15 and R17); the free tracks and
the trunk tracks' idle stretches over the lanes are blocked for both routers; every tap has a buffer
of its own; and the lane's repair and timing views extract with the vias' resistance (R16). The
figures below for main come from layout C4 of run record R17 (commit f74d7a8, built at 8 threads in
a build folder of its own). The top's whole sign-off run with `--record` on C4 ends SIGNOFF PASS
with 31 checks, setup +33.21 ps (hop 1 to 7) and hold +9.32 ps in every mode and corner, and a drop
of 1.46% on VDD and 1.37% on VSS; the lane's (R16, on the feed list of 0c4342b) ends SIGNOFF PASS
with 27 checks. As extracted every hop keeps +34.1 ps or more (release 1.1: +7.8 ps), but with the
trunks' coupling doubled 7 of the 56 hops still miss, by 62.7 ps at worst (lane 2 to 7) and 288.3 ps
in sum (release 1.1: 29 hops, 207.7 ps, 2,874 ps), and hold is 0.58 ps under release 1.1's, so the
revision's aim is not met. Release 1.2 is not made: the rule for a missed aim asks for three
different layouts of this revision, and C4 is the first complete one; `make signoff` and `make
handoff` from a clean checkout have not been run for it.

**Release 1.1 is commit 8224056** ([doc/release.rst](doc/release.rst) section 5), and both levels
reach SIGNOFF PASS on it: top setup +10.87 ps and hold +9.90 ps, drop 1.59% / 1.44% (R14). `make
signoff` from a clean checkout of 8224056 rebuilt both levels byte for byte and ended SIGNOFF PASS
at both (lane 28 checks, top 32), and `make handoff` wrote the integrator's folder (release notes,
section 5.5). Release 1.0 (commit f20fc72) stays buildable. A build of main gives the revision's
layouts, not 1.1's: the top built from main in an empty folder came out as C4, its final DEF byte
for byte and its GDS equal but for the date records (R17, section 7); 1.1 is rebuilt from its
commit. Every figure below names the run that made it
(records in [runs/](runs/index.rst)), and every open item stands in
[signoff/pending](signoff/pending).

The RTL is frozen at commit cf46764, and the outline with it: the top 772.416 x 137.970 um and the
lane 85.968 x 92.880 um (specification, section 8.1), also goals on die area in the locked limits.

Closed:
- Specification, interface, review table (entries R14 to R22 of the plan's review added),
  integration notes and release notes ([doc/](doc/)); bit-exact reference model and its cases
  ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3; the self-checking testbench with twelve
  runs, all passing ([tb/](tb/)), the eight-phase latency run among them.
- Constraints of both levels in both modes ([constraints/](constraints/)).
- Lane: synthesis, scan, layout, GDS and views, committed in [views/xtc_lane/](views/xtc_lane/);
  repair, final stage and timing views on parasitics extracted with the vias' resistance; the
  abstract cut at the trunk band's crossings and the feed list made again on the band of 8da8a8f;
  SIGNOFF PASS in its whole run (R16, figures in `runs/signoff.csv`).
- Top: the trunk band planned track by track (`scripts/trunk_band.py`, plan in
  `flow/xtc_top/trunk_band.tsv`), clear of the three 0.288 um straps, which the grid now places
  from the plan; every span a fixed M6 route on its track, checked against every M6 shape and by
  the router before global routing, with the west chains' repeaters mirrored and every A pin
  between two channel straps (review entries R18 to R20); the routers' handling of fixed spans
  tried first (R15); each routed stage fails on a lost fixed route (`scripts/trunk_tracks.py
  --spans`); repaired on parasitics extracted with the vias' resistance, merged GDS; whole run
  with `--record` on layout C4 (R17): SIGNOFF PASS, 31 checks.
- Hop stage table of all 56 hops as extracted and doubled (`make hop-stages`) and the one-trunk
  study's neighbour patterns (R12); nine candidate layouts and the planned arrivals judged on
  their detailed routes (R13); the extraction with via resistance (R14).
- Own checks on the final layouts (`make own-checks-final`, R17 on C4): nine of ten pass;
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
- Release 1.2 is not made. The crossbar hop with the trunks' coupling doubled still misses on 7 of
  56 hops, by 62.7 ps at worst (lane 2 to 7) and 288.3 ps in sum (`check-coupling`, a listed
  weakness; R17). Every hop keeps +34.1 ps or more as extracted, and the adjacent hops keep +90.7
  ps of hold at FF with the coupling removed. The misses lie in the middle band, whose trunks stand
  in pairs with a switching neighbour (76 to 126 ps a span doubled, against 56 to 65 in the long
  band), and in the middle lanes' roots, which are routed, not fixed, and take 144 to 186 ps
  doubled. Only one complete layout of the revision (C4) exists, against the three that the rule
  for a missed aim asks for, and `make signoff` and `make handoff` have not been run from a clean
  checkout of main.
- Over the lanes, 969 spans' tap branches jog 412 um along other trunks' tracks near span ends,
  and 638 roots run 21.1 mm over their own lane on the tracks of its other trunks (no span runs
  there); `trunk_tracks.py` reports these and fails only on a lost fixed route (R17).
- The top's hold slack, +9.32 ps at FF on a scan path in the LMS engine, is 0.58 ps under release
  1.1's +9.90 ps, which the revision's aim asks to keep; setup (+33.21 ps) is well over 1.1's.
- Top hold buffers are 5.32% of the cell area (release 1.1: 4.17%), with a buffer on every tap.
- The lane's planned clock arrivals are not built (R13, section 3).
- `make signoff` ends with an error from its last step while `check-coupling` fails; both levels'
  sign-off steps in it pass.
- Top mutant survivors 7, 8 and 94: no port-level case catches them, and none has a complete
  ports-only equivalence proof (7's whole-top proof did not finish; 8 and 94 are proven on their
  units only). Mutant 104 is proven on its unit.

## Targets

The targets of the specification are listed below against the measured results of main's layout
C4 (run records R16 for the lane and R17 for the top, not released), of release 1.1, commit
8224056 (run records R13 for the lane and R14 for the top), and, where they differ, of release
1.0.

| Target | Limit | Main, C4 (f74d7a8; R16, R17) | Release 1.1 (8224056) | Release 1.0 (f20fc72) | Run |
|---|---|---|---|---|---|
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`--record`, R16) | SIGNOFF PASS, 27 checks (`--record`); 28 in the release run | same | R13 |
| Lane setup / hold, every mode and corner | >= 0 | +2.71 ps / +3.47 ps (SS, func; R16) | +4.05 ps / +4.03 ps (SS, func) | same | R13 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (`--record`) | SIGNOFF PASS, 31 checks (`--record`); 32 in the clean checkout's run and in the release run | SIGNOFF PASS, 32 checks (release run) | R14 |
| Top setup / hold, every mode and corner | >= 0 | +33.21 ps (hop 1 to 7) / +9.32 ps | +10.87 ps (hop 7 to 0) / +9.90 ps | +4.72 / +8.06 ps | R14 |
| Crossbar hop, lane 0 to 7 and 7 to 0 | >= 0, aim +15 ps flat | flat +151.5 / +139.9 ps at SS; worst hop +34.1 ps (1 to 7) | flat +14.4 / +11.3 ps at SS; worst hop +7.8 ps (6 to 0) | +31.2 / +4.1 ps | R14 |
| Crossbar hop, trunks' coupling doubled / removed | weakness if missed | doubled: +72.1 / +64.2 ps, worst -62.7 ps (2 to 7), 7 hops miss; removed: +90.7 ps or more | doubled: -194.4 / -205.3 ps, worst -207.7 ps (6 to 0); removed: adjacent hops' hold +63.2 ps or more at FF | -182.8 / -229.0 ps; +65.8 ps | R14 |
| Flat timing, both levels as one design | >= 0 | setup +25.2 ps, hold +18.5 ps (SS), +6.0 ps (FF), both modes | functional: setup +7.8 ps, hold +18.5 ps (SS), +6.0 ps (FF); shift: hold +18.5 ps (SS), +6.0 ps (FF) | setup +4.1 ps | R14 |
| Throughput | >= 425.0 GS/s | 425.1 GS/s | 425.1 GS/s | same | bench `workload` |
| Latency, launch to detector output | <= 11 cycles | 9.28 cycles | 9.28 cycles, worst lane and phase (RTL and final netlists, eight phases and 10 ps either side of an edge) | same | `make sim-phases` |
| `lane_clk` insertion, top pin to capture flops | <= 300 ps | 256.0 ps worst lane (SS, flat) | 255.6 ps worst lane (SS, flat) | 256.0 ps | R14 |
| Capture skew / data-to-clock band | <= 80 ps / 120 ps | 4.6 ps / 75.2 ps at SS, 5.2 / 35.1 ps at FF, worst lane (flat) | 4.6 ps / 74.5 ps at SS, 5.2 / 34.9 ps at FF, worst lane (flat) | 77.5 / 34.7 ps band | R14 |
| `core_clk` insertion / skew across the hierarchy | <= 600 ps / 100 ps | 517.7 ps / 39.7 ps at SS, 341.5 / 24.1 ps at FF | 541.6 ps / 32.5 ps at SS, 370.6 / 26.6 ps at FF (flat) | 537.5 / 31.6 ps at SS | R14 |
| `core_clk` groups against their planned arrivals | within +-50 ps (specification 5.1) | every group within its window | every group within its window (`check-clocks`) | same | R14 |
| SLVT share of cells | <= 32% | lane 0.4%, top 16.0% | lane 0.4%, top 16.7% | top 13.5% | R14 |
| Hold buffers, share of cell area | < 8% | lane 4.50%, top 5.32% | lane 4.50%, top 4.17% | top 4.35% | R14 |
| Lane utilization | 58% at placement | same | 58.73% at placement, 62.86% on the final lane | same | R13 |
| Top channels | <= 12 um | same | 10.368 um between lanes, 6.048 um at the ends | same | R10 |
| Static IR drop, top | 2.0% | 1.46% VDD, 1.37% VSS | 1.59% VDD, 1.44% VSS | 1.43% / 1.28% | R14 |
| Static IR drop, lane | 1.0% | 0.38% VDD, 0.40% VSS (R16) | 0.38% VDD, 0.39% VSS, fed at the band's crossings | 0.40% / 0.38% | R13 |
| Static IR drop, both levels added | 3% | 1.84% VDD, 1.78% VSS | 1.96% VDD, 1.83% VSS (`check-ir`) | 1.83% / 1.67% | R14 |
| Lane cells | about 27,000 (ceiling 54,000) | 28,089 placed | 28,091 placed | same | R10 |
| Top cells | about 18,000 own (ceiling 54,000 synthesized) | 15,746 synthesized; 45,057 placed | 15,758 synthesized; 40,416 placed | 40,514 placed | R14 |
| Mutants, all / control | 85% / 70% | top 93.3% / 90.0% (C4 run) | lane 100% / 100%; top 93.3% / 90.0% | same | R14 |
| Coverage, lines and branches | 90% | top 100% / 100% (C4 run) | lane 100% / 100%; top 100% / 100% | same | R14 |

Main's figures come from the lane's whole sign-off run of run record R16 (commit 1925062) and from
the top's whole sign-off run and the own checks of run record R17 on layout C4 (commit f74d7a8,
built in a folder of its own). The figures of release 1.1 come from the lane's whole sign-off run of run record R13 (commit
8997deb), and from the top's whole sign-off run and the own checks of run record R14 (commit
4bed0b5, main's build); the clean-checkout run of commit 8224056 gave the same. Those of release
1.0 come from commit f20fc72.

## Building

The project needs the machine's EDA tools (synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst)), Verilator, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. `build/` holds every result and may be a link.

| Command | What it does |
|---|---|---|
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
