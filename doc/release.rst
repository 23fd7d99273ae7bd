===========================
Sourwood-XTC Release Notes
===========================

1 Release 1.0
=============

Release 1.0 holds the eight-lane receive crosstalk canceller at full
size in ASAP7: the hardened lane partition ``xtc_lane``, placed eight times, and the top
``xtc_top`` with the crossbar, the LMS engine and 16 SRAMs, at 1.107 GHz in both modes and at the
SS, TT and FF corners. Its layouts are those of run records R10 (the lane, and the top's
routing) and R11 (the lane's abstract and the top's sign-off). The RTL is frozen at commit cf46764, and the outline with it.

2 Sign-off
==========

The verdicts of the whole sign-off runs are listed below. A release run applies the release bars,
under which an open item fails.

=========  ============================  ==============================================  ======  =======
Level      Run                           Verdict                                         Run id  Commit
=========  ============================  ==============================================  ======  =======
Lane       whole run, ``--record``       SIGNOFF PASS, 27 checks pass                    R10     55e30d6
Lane       release run, ``--release``    SIGNOFF PASS, 28 checks pass (record 17 of 17)  R10     3692139
Top        whole run, ``--record``       SIGNOFF FAIL, 30 checks pass; ``ir`` passed     R11     1642de5
                                         its items but failed on R10's pending row
Top        release run, ``--release``    SIGNOFF PASS, 32 checks pass (record 17 of 17)  R11     742052c
=========  ============================  ==============================================  ======  =======

Since the lane's release run, only the generation of its abstract changed (``views.tcl`` and the
lane's make file); its layout, configuration and feed list are the same, and its sign-off does not
read its abstract. The top's release run read the abstract of this release.

Release 1.0 is commit f20fc72. ``make signoff`` ran from a clean checkout of it, with an empty
build folder and an empty HOME, in 80 minutes:

- The lane rebuilt from synthesis to the committed flow's final DEF and GDS, byte for byte, and its
  whole run ended SIGNOFF PASS, 28 checks, record 17 of 17 (setup +4.05 ps, hold +4.03 ps, drop
  0.40%).
- The top rebuilt to the same final DEF, byte for byte, and to a merged GDS whose records are the
  same but for the dates in its library and cell headers; its whole run ended SIGNOFF PASS, 32
  checks, record 17 of 17 (setup +4.72 ps, hold +8.06 ps, drop 1.43% on VDD and 1.28% on VSS,
  314.56 mW), the README's figures.
- The own checks passed nine of ten, with the figures of run record R11; ``check-coupling`` failed
  as listed in section 3, so ``make signoff`` ends with an error from its last step.

``make handoff`` then wrote the 29 files of section 4 in 40 seconds, its manifest naming commit
f20fc72 and a clean tree. The commits after f20fc72 add the drc window report
(``scripts/drc_windows.py``) and change documents; a testbench check added after it was taken out
again, so the testbench is the released one (Sourwood-XTC Testbench Mutant Results, section 3).

3 Open Items
============

The open items of this release are listed below, each with its figure. The first stands in
``signoff/pending`` with its cause, and the mutant survivors in the testbench's mutant results;
neither is a sign-off check.

=====================================  =========================================================
Item                                   Figure
=====================================  =========================================================
Crossbar hop with the trunks'          -182.8 ps (lane 0 to 7) and -229.0 ps (lane 7 to 0) at
coupling doubled (check-coupling)      SS, flat; as extracted +31.2 and +4.1 ps
Top mutant survivors 7, 8 and 94       no check catches them, since no port shows them; the
                                       top's mutant figures are 93.3% and 90.0% against 85% and
                                       70%, and survivor 104 is proven equivalent
=====================================  =========================================================

Figures that meet their limit with a thin margin: the top's setup slack +4.7 ps at SS and hold
+8.1 ps at FF (sign-off), the flat hop from lane 7 to lane 0 +4.1 ps (aimed at +15 ps), and the
flat hold +6.0 ps at FF.

4 Hand-off
==========

``make handoff`` builds the integrator's folder from the layouts that the sign-off runs above
judged: both levels' GDS, netlists, parasitics at SS, TT and FF, constraints of both modes with
every delay resolved, the lane's abstract and Liberty at SS, TT and FF, pin tables, the capture
table and a manifest with each file's checksum and commit. The integration notes describe the
clocks, scan chains, supply feed and bring-up.

5 Release 1.1
=============

Release 1.1 is the revision of the plan's section 12 for the crossbar hop with the trunks'
coupling doubled. Its RTL and outline are release 1.0's, and so is the one-cycle hop.

5.1 What Changed
----------------

- The trunk band (run record R13): every long trunk (lanes 0, 1, 6 and 7) between a minimum-width
  supply wire and a free track, the middle lanes' trunks in pairs with 30 supply wires between
  free tracks, planned track by track (``scripts/trunk_band.py``, ``flow/xtc_top/trunk_band.tsv``).
  The 225 supply wires replace the 0.16 um straps over the lane row and are joined to the lanes'
  M5 pins and the channel straps by 41,128 of the kit's single-cut vias.
- The lane's abstract and feed list are cut at the band's crossings (1,792 VDD and 1,808 VSS feed
  points); its layout and timing views are release 1.0's.
- The crossbar banks copy an inverter or buffer that synthesis shares among banks.
- The top's repair and final stages extract with the vias' resistance in OpenROAD, as sign-off
  does (run record R14); the flow's final report now reads sign-off's setup slack within 0.4 ps.
- The lane's planned clock arrivals (plan section 11) were built and signed off at the lane, then
  taken out, since the top could not take their hold cost within its 8% hold-buffer share (R13).

5.2 Signed Off
--------------

=========================================  =====================  =====================
Figure                                     Release 1.0            Release 1.1
=========================================  =====================  =====================
Lane whole sign-off                        SIGNOFF PASS, 28       SIGNOFF PASS, 27
                                           (release run, R10)     (``--record``, R13);
                                                                  28 in the release run
Top whole sign-off                         SIGNOFF PASS, 32       SIGNOFF PASS, 31
                                           (release run, R11)     (``--record``, R14);
                                                                  32 in the release run
Top setup / hold, worst                    +4.72 / +8.06 ps       +10.87 / +9.90 ps
Hop doubled, worst                         -229.0 ps (7 to 0)     -207.7 ps (6 to 0)
Hop 0 to 7 / 7 to 0, doubled               -182.8 / -229.0 ps     -194.4 / -205.3 ps
Hop as extracted, worst (flat)             +4.1 ps (7 to 0)       +7.8 ps (6 to 0)
Hop 0 to 7 / 7 to 0, as extracted (flat)   +31.2 / +4.1 ps        +14.4 / +11.3 ps
Adjacent hops' hold at FF, coupling        +65.8 ps               +63.2 ps
removed
Top drop VDD / VSS                         1.43% / 1.28%          1.59% / 1.44%
Lane drop VDD / VSS                        0.40% / 0.38%          0.38% / 0.39%
Top power                                  314.56 mW              314.23 mW
Top hold buffers, share of area            4.35%                  4.17%
Own checks                                 9 of 10                9 of 10
=========================================  =====================  =====================

The lane's figures are those of its whole run in run record R13, the top's those of run record
R14; the clean-checkout run of this release (section 5.5) gave the same.

5.3 Open
--------

The revision's aim is not met, and the release is made on the rule set for a missed aim: several
well-founded layouts (candidates A to I, H2 and the planned arrivals of R13, and R14's
extraction) still miss the doubled hop, and this one signs off both levels and improves on
release 1.0's doubled and extracted worst hops and its setup and hold slack.

=====================================  =========================================================
Item                                   Figure and cause
=====================================  =========================================================
Crossbar hop with the trunks'          -207.7 ps at worst (6 to 0), 29 of 56 hops miss at SS,
coupling doubled (``check-coupling``,  flat; the free tracks beside the long trunks carry other
in ``signoff/pending``)                spans, since neither router can be kept off them, and the
                                       repair's slew buffers split the spans (R13, R14)
Hops under +15 ps as extracted         6 to 0 +7.8, 7 to 0 +11.3, 0 to 6 +12.9 and 0 to 7
                                       +14.4 ps (flat, SS), against the +15 ps aimed at
Single hops that lose on release 1.0   0 to 7: +14.4 / -194.4 ps against +31.2 / -182.8 ps; 6 to
                                       0: +7.8 / -207.7 ps against +32.5 / -178.4 ps (as
                                       extracted / doubled)
Lane's planned clock arrivals          not built (R13, section 3)
Top mutant survivors 7, 8 and 94       no port shows them; proof runs in the testbench's mutant
                                       results, none a complete ports-only proof
=====================================  =========================================================

The lane's timing views are still written on the layout tool's own extraction, which leaves out
the vias' resistance (``tools/README.rst``); flat timing on sign-off's parasitics of both levels
(``check-flat-timing``) reads the top's worst setup slack 3.1 ps lower than the top's sign-off with those
views (+7.8 against +10.87 ps).

5.4 Hand-off
------------

``make handoff`` builds the same folder as for release 1.0 (section 4): both levels' GDS,
netlists, parasitics at SS, TT and FF, constraints of both modes with every delay resolved, the
lane's abstract (now cut at the band's crossings) and Liberty at SS, TT and FF, pin tables, the
capture table and a manifest with each file's checksum and commit. The integration notes give the
detector's insertion and the drops of this release.

5.5 Clean-Checkout Run
----------------------

Release 1.1 is commit 8224056. ``make signoff`` ran from a clean checkout of it, with an empty
build folder and an empty HOME, in 82 minutes:

- The lane rebuilt from synthesis to the final DEF and GDS of main's build (run record R13), byte
  for byte, and its views to the committed ones; its whole run ended SIGNOFF PASS, 28 checks,
  record 17 of 17 (setup +4.05 ps, hold +4.03 ps).
- The top rebuilt to the final DEF of run record R14, byte for byte (every stage's DEF from the
  floorplan on was the same), and to a merged GDS whose 15,321,120 records are the same but for
  the dates in its library and cell headers; its whole run ended SIGNOFF PASS, 32 checks, record
  17 of 17 (setup +10.87 ps, hold +9.90 ps, 314.23 mW).
- The own checks passed nine of ten with the figures of run record R14; ``check-coupling`` failed
  as listed in section 5.3, so ``make signoff`` ends with an error from its last step.

``make handoff`` then wrote the 29 files of section 4 in 40 seconds, its manifest naming commit
8224056 and a clean tree. In the same checkout, with the release bars (``--release``), the lane's
run ended SIGNOFF PASS, 28 checks, in 15 minutes, and the top's SIGNOFF PASS, 32 checks (faults 9
of 9, the release's own faults included; record 17 of 17), in 45 minutes. CI (``.ci/run``) on a clean clone of the same commit with an empty HOME
passed 6 of 6 in 17 minutes. The commits after 8224056 change documents only.

Release 1.0 stays buildable from its commit: ``git checkout f20fc72`` in a clean clone, then
``make signoff`` and ``make handoff`` with an empty ``build/``, as section 2 describes. Main's
flow, abstract and feed list differ from it, so a build of main gives release 1.1's layouts, not
1.0's.
