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

**Main is not a release.** It holds two repairs on top of the crossbar revision of run record R17,
laid out once at both levels (run record R18, the flow of commit 8f236fd): the register file drops the AXI
readies at the first `axi_clk` edge after `core_rst_n` falls and answers a transfer caught by the
reset with SLVERR while the reset is still asserted (Interface 4.4), and shift mode times every scan
flop, the lanes' 3,840 entry flops each and the hops into and out of them included, since
`scan_en` is held at the scan flops' SE pins and no longer at the port that also opens the entry
clock gates. The lane's repair now runs a second round on the first round's routes, with the
constraints read again, and keeps its output port buffers as placed. Both levels' whole sign-off
runs with `--record` end SIGNOFF PASS: the lane with 27 checks, setup +2.87 ps and hold +4.51 ps,
and the top with 31 checks, setup +26.11 ps and hold +7.25 ps in every mode and corner, drop 1.54%
on VDD and 1.46% on VSS. As extracted every crossbar hop meets, by +62.4 ps at worst; with the
trunks' coupling doubled 5 of the 56 hops miss, by 58.7 ps at worst (lane 5 to 0) and 183.3 ps in
sum (`check-coupling`, listed below). Release 1.2 was not made (R17). `make signoff` on a clean
checkout of commit ed44366 rebuilt both levels to these layouts byte for byte (the top's GDS equal
but for its date records) and ended SIGNOFF PASS at both, and `make handoff` wrote the integrator's
folder (R18, section 8).

**Release 1.1 is commit 8224056** ([doc/release.rst](doc/release.rst) section 5), and both levels
reach SIGNOFF PASS on it: top setup +10.87 ps and hold +9.90 ps, drop 1.59% / 1.44% (R14). `make
signoff` from a clean checkout of 8224056 rebuilt both levels byte for byte and ended SIGNOFF PASS
at both (lane 28 checks, top 32), and `make handoff` wrote the integrator's folder (release notes,
section 5.5). Release 1.0 (commit f20fc72) stays buildable. A build of main gives R18's layouts,
not 1.1's; 1.1 is rebuilt from its commit. No ECO script or metal patch was made for the repairs of
R18: both levels were laid out again. Every figure below names the run that made it
(records in [runs/](runs/index.rst)), and every open item stands in
[signoff/pending](signoff/pending).

The RTL was frozen at commit cf46764 and has changed since only in the register file's handling of the
core reset (commit c362065, R18). The outline is frozen with it: the top 772.416 x 137.970 um and the
lane 85.968 x 92.880 um (specification, section 8.1), also goals on die area in the locked limits.

Closed:
- Specification, interface, review table (entries R14 to R22 of the plan's review added),
  integration notes and release notes ([doc/](doc/)); bit-exact reference model and its cases
  ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of every unit at full size ([rtl/](rtl/)), `TAPS` = 3; the self-checking testbench with twelve
  runs, all passing ([tb/](tb/)), the eight-phase latency run among them.
- The AXI port around a core reset: the readies drop at the first `axi_clk` edge after
  `core_rst_n` falls, and a transfer taken by then ends with SLVERR while the reset is asserted;
  `axi_resets` offers reads and writes at both parities of the fall against `axi_clk` and a first
  access after the release, and fails with 33 errors on the register file before the repair (R18).
- Constraints of both levels in both modes ([constraints/](constraints/)). Shift mode times every
  scan flop: `scan_en` is held at the scan flops' SE pins, so the entry clock gates pass
  `scan_clk` to the lanes' entry flops; the lane's `check_setup` holds both modes; the entry hops'
  shift-mode slack at SS and FF is in R18 (`make entry-hops`), all met.
- Lane: synthesis, scan, layout, GDS and views, committed in [views/xtc_lane/](views/xtc_lane/);
  repair, final stage and timing views on parasitics extracted with the vias' resistance; the
  abstract cut at the trunk band's crossings and the feed list made again on the band of 8da8a8f;
  repair in two rounds with the output port buffers kept as placed; SIGNOFF PASS in its whole run
  (R18, figures in `runs/signoff.csv`).
- Top: the trunk band planned track by track (`scripts/trunk_band.py`, plan in
  `flow/xtc_top/trunk_band.tsv`), clear of the three 0.288 um straps, which the grid now places
  from the plan; every span a fixed M6 route on its track, checked against every M6 shape and by
  the router before global routing, with the west chains' repeaters mirrored and every A pin
  between two channel straps (review entries R18 to R20); the routers' handling of fixed spans
  tried first (R15); each routed stage fails on a lost fixed route (`scripts/trunk_tracks.py
  --spans`); repaired on parasitics extracted with the vias' resistance, merged GDS; whole run
  with `--record` (R18): SIGNOFF PASS, 31 checks.
- Hop stage table of all 56 hops as extracted and doubled (`make hop-stages`) and the one-trunk
  study's neighbour patterns (R12); nine candidate layouts and the planned arrivals judged on
  their detailed routes (R13); the extraction with via resistance (R14).
- Own checks on the final layouts (`make own-checks-final`, R18): nine of ten pass;
  `check-coupling` fails and is listed below.
- Faults for every own check, each seen to turn a pass into a fail (`[[fault]]` in the top's
  configuration).
- Top mutant survivors 7, 8 and 94 (93 in the draw after the register-file repair): proof runs
  recorded for each ([tb/mutants.rst](tb/mutants.rst), section 4); none is a complete ports-only
  proof, so all three stay survivors (below). Survivor 102 of that draw is an equivalent mutant
  (section 5).
- Hand-off folder for the octal integrator (`make handoff`).
- Release 1.1 is commit 8224056, release 1.0 commit f20fc72 ([doc/release.rst](doc/release.rst));
  1.0 stays buildable from its commit as the release notes say.
- `make signoff` from a clean checkout of 8224056 (empty build folder and HOME, 82 minutes): both
  levels rebuilt to main's final DEFs byte for byte, both whole runs SIGNOFF PASS (lane 28 checks,
  top 32, record 17 of 17 each), own checks nine of ten with `check-coupling` failing as listed,
  so the command ends with an error from its last step; `make handoff` then wrote 29 files; the
  release runs (`--release`) in the same checkout ended SIGNOFF PASS at both levels (lane 28
  checks, top 32).
- `make signoff` from a clean checkout of ed44366 (empty build folder and HOME, 67 minutes): both
  levels rebuilt to R18's final DEFs byte for byte, both whole runs SIGNOFF PASS (lane 27 checks,
  top 31, record 17 of 17 each), own checks nine of ten with `check-coupling` failing as listed;
  `make handoff` then wrote 29 files (R18, section 8).
- CI (`.ci/run`) on a clean clone of commit c3e30dc with an empty HOME: 6 passed, 0 failed, 12
  minutes (on 8f236fd, before the run records: 6 of 6 in 15 minutes); the later commits change this
  README only.

Open (each in `signoff/pending`, or the testbench's mutant results):
- The crossbar hop with the trunks' coupling doubled misses on 5 of 56 hops, by 58.7 ps at worst
  (lane 5 to 0) and 183.3 ps in sum (`check-coupling`, a listed weakness; R18; R17: 7 hops, 62.7
  ps, 288.3 ps). Every hop keeps +62.4 ps or more as extracted, and the adjacent hops keep +82.7
  ps of hold at FF with the coupling removed. The misses lie in the middle band, whose trunks stand
  in pairs with a switching neighbour, and in the middle lanes' roots, which are routed, not fixed
  (R17). Release 1.2 was not made.
- Over the lanes, 998 nets jog 455 um along other trunks' tracks near span ends, and 624 roots run
  19.9 mm over their own lane on the tracks of its other trunks (no span runs there);
  `trunk_tracks.py` reports these and fails only on a lost fixed route (R18).
- The top's hold slack, +7.25 ps at FF on an AXI read address input, is under release 1.1's +9.90
  ps; it meets the specification's limit of 0.
- The check that a write taken during a core reset does not land has not been seen to fail, since
  no register file at hand lets such a write land (R18).
- The lane's planned clock arrivals are not built (R13, section 3).
- `make signoff` ends with an error from its last step while `check-coupling` fails; both levels'
  sign-off steps in it pass.
- Top mutant survivors 7, 8 and 94 (93 in the draw after the register-file repair): no port-level
  case catches them, and none has a complete ports-only equivalence proof (7's whole-top proof did
  not finish; 8 and 94 are proven on their units only). Survivor 102 of that draw is argued
  equivalent and was not run through a proof tool. Mutant 104 is proven on its unit.

## Targets

The targets of the specification are listed below against the measured results of main's layouts
(run record R18, not released), of release 1.1, commit
8224056 (run records R13 for the lane and R14 for the top), and, where they differ, of release
1.0.

| Target | Limit | Main (8f236fd; R18) | Release 1.1 (8224056) | Release 1.0 (f20fc72) | Run |
|---|---|---|---|---|---|
| Lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`--record`) | SIGNOFF PASS, 27 checks (`--record`); 28 in the release run | same | R13 |
| Lane setup / hold, every mode and corner | >= 0 | +2.87 ps / +4.51 ps (SS, func) | +4.05 ps / +4.03 ps (SS, func) | same | R13 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (`--record`) | SIGNOFF PASS, 31 checks (`--record`); 32 in the clean checkout's run and in the release run | SIGNOFF PASS, 32 checks (release run) | R14 |
| Top setup / hold, every mode and corner | >= 0 | +26.11 ps (LMS engine) / +7.25 ps (AXI read address, FF) | +10.87 ps (hop 7 to 0) / +9.90 ps | +4.72 / +8.06 ps | R14 |
| Crossbar hop, lane 0 to 7 and 7 to 0 | >= 0, aim +15 ps flat | flat +149.3 / +150.0 ps at SS; worst hop +62.4 ps (4 to 0) | flat +14.4 / +11.3 ps at SS; worst hop +7.8 ps (6 to 0) | +31.2 / +4.1 ps | R14 |
| Crossbar hop, trunks' coupling doubled / removed | weakness if missed | doubled: +68.1 / +77.8 ps, worst -58.7 ps (5 to 0), 5 hops miss; removed: +82.7 ps or more | doubled: -194.4 / -205.3 ps, worst -207.7 ps (6 to 0); removed: adjacent hops' hold +63.2 ps or more at FF | -182.8 / -229.0 ps; +65.8 ps | R14 |
| Flat timing, both levels as one design | >= 0 | setup +9.0 ps, hold +18.7 ps (SS), +6.4 ps (FF), both modes, no endpoint unchecked | functional: setup +7.8 ps, hold +18.5 ps (SS), +6.0 ps (FF); shift: hold +18.5 ps (SS), +6.0 ps (FF) | setup +4.1 ps | R14 |
| Throughput | >= 425.0 GS/s | 425.1 GS/s | 425.1 GS/s | same | bench `workload` |
| Latency, launch to detector output | <= 11 cycles | 9.28 cycles | 9.28 cycles, worst lane and phase (RTL and final netlists, eight phases and 10 ps either side of an edge) | same | `make sim-phases` |
| `lane_clk` insertion, top pin to capture flops | <= 300 ps | 256.1 ps worst lane (SS, flat) | 255.6 ps worst lane (SS, flat) | 256.0 ps | R14 |
| Capture skew / data-to-clock band | <= 80 ps / 120 ps | 5.9 ps / 80.3 ps at SS, 5.6 / 36.9 ps at FF, worst lane (flat) | 4.6 ps / 74.5 ps at SS, 5.2 / 34.9 ps at FF, worst lane (flat) | 77.5 / 34.7 ps band | R14 |
| `core_clk` insertion / skew across the hierarchy | <= 600 ps / 100 ps | 515.9 ps / 33.6 ps at SS, 342.4 / 20.7 ps at FF | 541.6 ps / 32.5 ps at SS, 370.6 / 26.6 ps at FF (flat) | 537.5 / 31.6 ps at SS | R14 |
| `core_clk` groups against their planned arrivals | within +-50 ps (specification 5.1) | every group within its window | every group within its window (`check-clocks`) | same | R14 |
| SLVT share of cells | <= 32% | lane 4.2%, top 16.5% | lane 0.4%, top 16.7% | top 13.5% | R14 |
| Hold buffers, share of cell area | < 8% | lane 4.46%, top 3.57% | lane 4.50%, top 4.17% | top 4.35% | R14 |
| Lane utilization | 58% at placement | same | 58.73% at placement, 62.86% on the final lane | same | R13 |
| Top channels | <= 12 um | same | 10.368 um between lanes, 6.048 um at the ends | same | R10 |
| Static IR drop, top | 2.0% | 1.54% VDD, 1.46% VSS | 1.59% VDD, 1.44% VSS | 1.43% / 1.28% | R14 |
| Static IR drop, lane | 1.0% | 0.40% VDD, 0.39% VSS | 0.38% VDD, 0.39% VSS, fed at the band's crossings | 0.40% / 0.38% | R13 |
| Static IR drop, both levels added | 3% | 1.94% VDD, 1.86% VSS | 1.96% VDD, 1.83% VSS (`check-ir`) | 1.83% / 1.67% | R14 |
| Lane cells | about 27,000 (ceiling 54,000) | 28,139 placed | 28,091 placed | same | R10 |
| Top cells | about 18,000 own (ceiling 54,000 synthesized) | 15,726 synthesized; 42,988 placed | 15,758 synthesized; 40,416 placed | 40,514 placed | R14 |
| Mutants, all / control | 85% / 70% | lane 100% / 100%; top 93.3% / 90.0% (a new draw) | lane 100% / 100%; top 93.3% / 90.0% | same | R14 |
| Coverage, lines and branches | 90% | lane 100% / 100%; top 100% / 100% | lane 100% / 100%; top 100% / 100% | same | R14 |

Main's figures come from the whole sign-off runs of both levels and the own checks of run record R18,
on layouts built from the flow of commit 8f236fd. The figures of release 1.1 come from the lane's whole sign-off run of run record R13 (commit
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
