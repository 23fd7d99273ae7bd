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

5 Toward Release 1.1
====================

Release 1.1 (the plan's section 12: the crossbar hop with the trunks' coupling doubled) is not
released. Main builds its trunk band and signs off both levels with it (run record R13), but the
layout does not meet the revision's aim and loses a little elsewhere, so release 1.0 stays the
release:

=====================================  =====================  =====================
Figure                                 Release 1.0            Main (R13)
=====================================  =====================  =====================
Lane whole sign-off                    SIGNOFF PASS, 28       SIGNOFF PASS, 27
                                       (release run)          (``--record``)
Top whole sign-off                     SIGNOFF PASS, 32       SIGNOFF PASS, 31
                                       (release run)          (``--record``)
Top setup / hold, worst                +4.72 / +8.06 ps       +3.17 / +8.33 ps
Hop doubled, worst                     -229.0 ps              -196.4 ps
Hop 0 to 7 / 7 to 0, doubled           -182.8 / -229.0 ps     -186.3 / -188.3 ps
Hop 0 to 7 / 7 to 0, flat as           +31.2 / +4.1 ps        +18.3 / +11.6 ps
extracted
Top drop VDD / VSS                     1.43% / 1.28%          1.57% / 1.40%
Own checks                             9 of 10                9 of 10
=====================================  =====================  =====================

``make signoff`` from a clean checkout of main's commit 47ce2e0, with an empty build folder and an
empty HOME, took 74 minutes: both levels rebuilt to the final DEFs of run record R13 byte for byte,
and both whole runs ended SIGNOFF PASS (lane 28 checks, top 32, each with its record check) with the
figures above; the own checks passed nine of ten, ``check-coupling`` failing as listed.

What stays open for 1.1, with its cause (run record R13): the free tracks beside the long trunks
cannot be kept free (blocked for either router, the routes found no track to spare or the detailed
router did not finish), so a third of the spans' M6 lies beside other trunks; the repair's slew
buffers split the spans into stretches driven by small buffers; the planned clock arrivals cost
the adjacent hops more hold than the top's 8% hold-buffer share allowed on the placements found.

Release 1.0 stays buildable from its commit: ``git checkout f20fc72`` in a clean clone, then
``make signoff`` and ``make handoff`` with an empty ``build/``, as section 2 describes. Main's
flow, abstract and feed list differ from it, so a build of main gives R13's layouts, not 1.0's.
