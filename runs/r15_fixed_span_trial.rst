=====================================================
R15 Routers' handling of fixed crossbar spans (trial)
=====================================================

Section 13 of the plan has every crossbar span written as a fixed route on its planned M6 track
before global routing, with the tap branches left to the router. Before the flow relied on it, a
trial on the placed top recorded what the global and detailed routers do with a signal net whose
span is fixed routing. The trial ran ``flow/xtc_top/span_trial.tcl`` (``make top-span-trial``) on
the database after the clock tree, built from the working tree that became commit 8da8a8f (band
plan with the straps of design review R19, the lane of R13), with the trunk script of commit
00d1ee9 before its idle-track blockages. It builds the trunks and spans as ``grt.tcl`` does, routes
globally with ``grt.tcl``'s settings and then in detail, with no repair, at 7 threads.

1. Set-up
=========

``trunk_spans.tcl`` wrote 5,072 spans as ``FIXED`` M6 routes, 423.8 mm in all: each one straight
segment on its trunk's track, from the driving repeater's Y pin to the next repeater's A pin, or to
the chain's farthest tap. Pin access and the taps' drops were left to the router. West-chain
repeaters were mirrored (R18), and every A pin lay midway between two channel M5 straps (R20: 0 of
5,072 under a strap; with the columns of R14 and a legalization, 3,094). The script's own shape
check compared each segment with the 15,282 M6 supply and blockage shapes and with every other
segment and refused none. The router's check before any routing (``detailed_route -check_only``)
found only the opens of the unrouted nets (48,801) and the 5,072 fixed pieces not yet joined
(islands); its log lines stand in ``tools/README.rst``, section 6.

Two trials differed in one setting: in A the band's free tracks were open, in B they were blocked
over the lanes for both routers (415 tracks, 3,320 blockages). The other nets' demand for
horizontal tracks over the lanes, counted from the placed design, was 0 over every lane.

2. What the routers did
=======================

The table below gives what each router did with the fixed spans.

==============================================  ===========================  ===========================
Question                                        A (free tracks open)         B (free tracks blocked)
==============================================  ===========================  ===========================
Global router counts fixed spans as blockages   yes: M6 resources 1,762,263  yes: 1,258,970
                                                against R14's 2,503,775
Global router routes the span nets again        no: 0 of 5,072 have guides   no: 0 of 5,072
Global route overflow                           46 tracks (39 on M6)         4 tracks
Detailed router keeps the fixed segments        5,072 of 5,072 unchanged     5,072 of 5,072 unchanged
Joins pins and taps to the fixed wire           yes: 0 violations, no        yes: 0 violations, no
                                                island left                  island left
Detailed route wall time                        1,298 s                      1,192 s
Stubs at the segments' ends (not violations)    9,966                        9,963
M6 over the lanes on free tracks                spans 7.0 mm, others 33.6 mm none
Nets on another trunk's track or a free track   4,127 (42.0 mm)              1,747 (8.5 mm)
==============================================  ===========================  ===========================

The global router leaves a net with fixed wire to the detailed router and writes no guide for it.
The detailed router joins the repeaters' pins and the tap branches to the fixed segment with wire
of its own (M4 and M5 jogs and a via onto the segment) and reports the part of each segment beyond
its joints as a dead end, about two a span, which it lists apart and does not count as
violations. Those stubs are at most the width of a Y pin (0.64 um) and 0.03 um past an A pin. The
detailed route took 20 to 22 minutes against R14's 2 minutes 19 seconds on the same machine.

``scripts/trunk_tracks.py`` on B's routed DEF found every span's M6 on its own trunk track (99% of
the long lanes' and 98% of the middle lanes' M6 over the lanes on the span's longest track, the
rest being pin patches). A chain ends at its last tap, so some trunk tracks run empty over the far
lanes. In B the 1,747 nets that used another trunk's track did so in those idle stretches: the tap
branches of 1,500 span nets jogged along them before their drop, 243 roots staircased through them
over their own lanes, and 4 other nets crossed them. Another 640 roots ran over their own lane on
the track of another trunk of that lane, which has no span there.

3. Decision
===========

The flow takes B: fixed M6 segments with router-made pin access and taps, and the free tracks
blocked for both routers. The fully fixed spans and taps of R21's fallback are not needed, since
the detailed router joins a partly routed net. From this trial one change followed that the trial
did not run: ``trunk_spans.tcl`` also blocks each trunk track's idle stretches over the lanes, so
that only a trunk's own root, over its own lane, may take a trunk track outside the spans
(commit 00d1ee9). ``trunk_tracks.py --spans`` now fails on a missing or moved fixed route and on
any other net on a trunk or free track over the lanes. On trial A it reported 4,127 such nets and
exited 1, and on B 1,747. A ``ROUTED`` span type was not tried.
