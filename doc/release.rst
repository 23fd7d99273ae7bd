===========================
Sourwood-XTC Release Notes
===========================

1 Release 1.0
=============

Release 1.0 holds the eight-lane receive crosstalk canceller at full
size in ASAP7: the hardened lane partition ``xtc_lane``, placed eight times, and the top
``xtc_top`` with the crossbar, the LMS engine and 16 SRAMs, at 1.107 GHz in both modes and at the
SS, TT and FF corners. The layouts and sign-off runs below come from commit 55100b6; the RTL is
frozen at commit cf46764, and the outline with it.

2 Sign-off
==========

The verdicts of the whole sign-off runs of this commit are listed below. A release run applies the
release bars, under which an open item fails.

=========  ============================  ==============================================  ======
Level      Run                           Verdict                                         Run id
=========  ============================  ==============================================  ======
Lane       whole run, ``--record``       SIGNOFF PASS, 27 checks pass                    R10
Lane       release run, ``--release``    SIGNOFF PASS, 28 checks pass (record 17 of 17)  R10
Top        whole run, ``--record``       SIGNOFF OPEN, 30 checks pass, ``ir`` open       R10
Top        release run                   not run: an open item fails it by definition    \-
=========  ============================  ==============================================  ======

3 Open Items
============

The open items of this release are listed below, each with its figure. Each stands in
``signoff/pending`` with its cause.

=====================================  =========================================================
Item                                   Figure
=====================================  =========================================================
Static IR drop of the top              2.22% on VDD and 2.11% on VSS against 2.0%; both levels
                                       added 2.62% and 2.50% against 3%
Crossbar hop with the trunks'          -182.8 ps (lane 0 to 7) and -229.0 ps (lane 7 to 0) at
coupling doubled (check-coupling)      SS, flat; as extracted +31.2 and +4.1 ps
=====================================  =========================================================

``make signoff`` and ``make handoff`` were not run from a clean checkout of this release in the
session that made it.

4 Hand-off
==========

``make handoff`` builds the integrator's folder from the layouts that the sign-off runs above
judged: both levels' GDS, netlists, parasitics at SS, TT and FF, constraints of both modes with
every delay resolved, the lane's abstract and Liberty at SS, TT and FF, pin tables, the capture
table and a manifest with each file's checksum and commit. The integration notes describe the
clocks, scan chains, supply feed and bring-up.
