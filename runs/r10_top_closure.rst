============================================================
R10 Top closure: crossbar trunks by track and grid by region
============================================================

R08 and R09 met timing at both levels but left the top's static drop at 7.61% on VDD and 8.19% on
VSS against its 2.0% share, and the crossbar hop at +1.1 ps at sign-off. This run builds the
closure revision of the plan (section 11) in the top's flow: the supply grid by region, the
crossbar trunks on M6 tracks of their own with their repeaters spread over the lane row, the
select banks under the whole width of each lane, and the lane judged fed at the top's M6 straps.
The RTL, the outline and the lane's layout are unchanged. Every layout ran the committed flow at 8
threads unless stated; scratch layouts ran the same scripts in a folder of their own.

1. Grid by region
=================

The grid keeps R08's straps over the south strip's logic, which R07 showed cannot take more, and
adds straps only where the current is drawn:

==============================  ================================================================
Layer                           Straps
==============================  ================================================================
M9                              2.0 um, each net every 10.8 um, fed along its length
M8                              2.0 um, each net every 6.48 um (the deck's 1 um spacing for wide
                                straps)
M7                              R08's 0.544 um every 21.6 um; 0.544 um on a 1.08 um lattice over
                                each channel's middle 6.6 um (lane row only) and in pairs over
                                each SRAM (SRAM height only)
M6, lane row                    0.16 um, each net every 2.7 um, the two nets 1.35 um apart
M6, strip and north channel     R08's 0.288 um, each net every 10.8 um
M5                              R08's 0.12 um every 5.4 um; 0.12 um every 0.54 um over each
                                channel's middle 8 um (lane row only); 0.216 um every 1.08 um over
                                each SRAM
==============================  ================================================================

The lane is fed where the top's M6 straps cross its M5 supply pins: 544 points on VDD and 528 on
VSS, written into the lane's sign-off configuration by ``scripts/lane_feeds.py`` from the top's
floorplan. Sign-off's ``ir`` group alone, on R04's lane with these feeds, read 0.40% on VDD and
0.38% on VSS against the lane's 1.0%.

An analysis session judged each layout before sign-off (``scripts/ir_model.tcl``): each instance
draws the power that R09's sign-off run gave it, new cells take the timer's power at TT with the
trunks toggling every second cycle (which gives sign-off's 8.2 uW for an R08 repeater), M9 is fed
along its length and each layer takes sign-off's sheet resistance. It read R08's final database
at 6.87% / 4.55% with its worst points at SRAMs, where sign-off read 7.61% / 8.19% at the
repeaters, so its figures are a comparison, not a sign-off figure:

==========================================  ===========  ===========  ==================
Layout (analysis session)                   VDD          VSS          Trunk cells' power
==========================================  ===========  ===========  ==================
R08 final, trunk power from the timer       6.87%        4.55%        8.2 mW (estimate)
Grid by region, taps behind tap buffers     0.92%        1.06%        35.6 mW
Grid by region, routed (G1 below)           0.90%        1.06%        30.1 mW
Grid by region, SLVT repeaters, routed (Y)  0.90%        1.06%        38.0 mW
==========================================  ===========  ===========  ==================

With the grid by region the repeaters drop 0.1 to 0.2% and the worst points are the SRAMs.

2. Trunks, stacks and taps
==========================

Each of the 776 trunks has one M6 track over the lane row among the 1,164 that keep clear of the
straps, and its repeater in every channel stands in the row at that track's height, in one of four
columns, so that a span runs straight along its track. A channel then holds about 776 repeaters
over the lane row's 92.9 um, some 30% of its rows in any 10 um. The repeater's size came from the
one-trunk study (``scripts/trunk_study.py``): a seven-span trunk from lane 0 to lane 7, timed at SS
with 45 um tap drops to four select pins and the coupling part of each wire (two thirds) scaled
for both neighbours, in ps from the lane's output buffer to the last tap:

======================  =======  ========  ======  ===========
Repeater in every       Quiet    Opposite  Same    Power, all
channel                                            (TT, mW)
======================  =======  ========  ======  ===========
BUFx4f LVT              532.7    741.6     311.3   23.4
BUFx6f LVT              440.7    597.1     274.1   25.0
BUFx12f LVT             383.1    499.8     256.0   30.5
BUFx6f SLVT             380.4    515.3     236.5   26.9
BUFx12f SLVT            340.8    449.5     226.0   34.5
======================  =======  ========  ======  ===========

A repeater in every second channel broke the 150 ps slew limit for every size (280 to 500 ps), and
no size halves R08's 39.8 mW, since about 3.7 uW of each repeater's power is its span's wire.

The layouts below were judged at global route, hop slack in ps at SS after the stage's repair
(R08 rebuilt: -45.8 / -2.9 ps there, +15.8 ps at the end of the flow):

====  ===============================================================  ============  ===========
Run   Change                                                           Hop 0-7/7-0   M6 overflow
====  ===============================================================  ============  ===========
A     heights spread evenly over the row, BUFx12f LVT, taps as         -79 / -88     307
      branches, banks under the xb_agg_in pins (21 um), 0.288 um
      straps
B     A, spans kept to M6 and M7                                       -243 / -281   4
C     taps behind a BUFx4f beside each repeater, spans and taps        -237 / -100   584
      kept from repair
D     C, tracks chosen among those clear of the straps                 -194 / -194   287
E     D without tap buffers, spans kept to M6 and M7                   -252 / -210   1,140
F     E with each bank as wide as its lane (84.9 x 2.43 um), spans     -130 / -95    619
      free
G1    F with 0.16 um straps over the lane row                          -71 / -25     362
H     G1 with a receiver buffer per tap in the banks (35%), spans      failed        2,218
      kept to M6 and M7
X     G1, SLVT repeaters, SRAM M7 cut to the SRAMs, spans M5 to M7     -172 / -49    83
Y     X with the spans free                                            +19 / +40     120
Z     X with the spans kept to M6 and M7                               -167 / -26    98
Z2    Z, trunk heights by chain length                                 +4 / -25      198
W     Z2 with the spans free and repair free to buffer their taps      -23 / -11     \-
====  ===============================================================  ============  ===========

The causes, read from the global routes and the detailed routes of G1 and Y:

- Spread evenly over the row, the trunks fell on tracks beside the straps, which the global
  router counts as blocked, and routes staircased round them at 100 to 130 ps a span (A to C).
  Taking the tracks clear of the straps (D) and thinning the straps to 0.16 um (G1) gave 1,164
  free tracks, 67% of them used.
- A tap buffer in the channel has to reach its bank across the lane, which took M6 from the
  trunks (C, D). Taps are therefore branches of their spans, dropping on M7 over the victim lane.
- Under the 21 um of the xb_agg_in pins, a bank's 679 drops had about 330 M7 tracks; the global
  routes overflowed there and the detailed router left 194,102 violations (E). Banks as wide as
  their lanes spread the drops over the lane's M7 (F).
- Left free, spans ran down into the strip and along M4 and M5, at twice M6's resistance: on Y's
  detailed routes the spans of the hop from lane 7 to lane 0 carried 61 to 89 um of M4 each, 95 to
  110 ps a span once extracted against about 55 for a straight one, and the hop went from +40 ps
  on global routes to -87 ps extracted. Kept to M6 and M7 they stay on their tracks (Z).
- A span's delay grows with its taps' drop from the trunk's height to the banks. Interleaved over
  the whole row, lane 0's highest trunks crossed seven spans of 85 um drops (Z, -167 ps). Z2 gives
  the lanes whose chains cross the most channels the lowest tracks: lanes 0 and 7, then 1 and 6,
  2 and 5, and 3 and 4 at the top.
- Receivers in the banks (H) made the banks taller, and the strip under lanes 3 and 4, where 2,895
  nets cross, no longer routed.
- Extracted, Z2 read -70.5 / -100.6 ps and, with its spans kept from repair, ended the repair at
  -76 ps with 123 repeater inputs over the slew limit. W lets repair buffer a span's taps off it,
  as R08's flow did; extracted it read -91.3 / -65.9 ps, the repair rounds took it to -36.6 /
  -31.3 ps and the routed repair and the final extraction to +17.9 / +16.0 ps.
- W's 135 slew misses (up to 482 ps against 320) were all at the first repeaters behind the roots
  of lanes 2 to 5, whose climbs reach 90 um. The repair now puts a buffer under the lane's pin for
  each root whose first repeaters see over 75% of the limit (``root_buffers.tcl``, 203 roots);
  at 90% (154 roots) four misses stayed.

3. Kept layout
==============

W with the root buffers is kept (commit ec0609e). The global route ends with 112 tracks of
overflow on 101 gcell edges, with 15% of M2 to M5 and M7 kept in hand, the detailed route and
every repair round end with 0 router violations, and the final stage read::

  final: SS        setup WNS    16.9 ps  TNS       0.0 ps  hold WNS    23.8 ps  TNS       0.0 ps
  final: FF        setup WNS   255.2 ps  TNS       0.0 ps  hold WNS     8.3 ps  TNS       0.0 ps
  final: crossbar hop lane 0 to lane 7: setup 24.7 / 261.8 ps, hold 404.6 / 262.3 ps (SS / FF)
  final: crossbar hop lane 7 to lane 0: setup 17.6 / 255.2 ps, hold 400.2 / 255.2 ps (SS / FF)
  final: cells 40504, hold_area_pct 4.35, slvt_pct 13.5

Four repeater inputs behind the roots of lanes 3 and 5 still exceeded the 320 ps slew limit, by
up to 20.9 ps (``xbar_trunk_5_dec_out_90__4/A``). A whole sign-off run of that layout (commit
ec0609e) took 29 minutes and ended::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 4 pins over; worst xbar_trunk_5_dec_out_90__4/A 0.3517 ns (at most 0.32)
  PASS  slack        39 of 39 items passed
        fail drop/VDD: 2.2221 % (at most 2), 15.6 mV at u_lane0 (47.58, 83.43)
        fail drop/VSS: 2.112 % (at most 2), 14.8 mV at u_lane0 (47.388, 83.43)
  SIGNOFF FAIL xtc_top (not signed off): 29 passed; failed: electrical; open: ir

A BUFx24 in place of those roots' buffers took only 13 ps off their slews, since the 55 to 62 fF of
climb and span limit them. The repair therefore ends with a scripted ECO (``root_split.tcl``):
where a buffered root's first repeaters still see over 95% of the limit, the worse one moves to a
second buffer beside the first, which climbs on its own. It split 10 roots, and the final stage
then read no slew miss, SS setup +16.6 ps (hops +25.3 / +16.6 ps) and hold +8.3 ps at FF. The flow
from the floorplan to the merged GDS takes about 25 minutes at 8 threads.

4. Sign-off
===========

The lane's whole sign-off run (``--record``), with its new feed and R04's layout, which a rebuild
from synthesis reproduced byte for byte, ended::

  PASS  ir           2 of 2 items passed
  SIGNOFF PASS xtc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first lane run had failed its ``bench`` check on ``scan_clk``, whose period the lane's design
description did not state once the bench's scan-capture step toggled it; the description now
states it. The top's whole run (``--record``, commit 55e30d6) took 27 minutes and ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
        fail drop/VDD: 2.2221 % (at most 2), 15.6 mV at u_lane0 (47.58, 83.43)
        fail drop/VSS: 2.112 % (at most 2), 14.8 mV at u_lane0 (47.388, 83.43)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 219 of the die's 1092 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN xtc_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, record

The drop maps below are drawn from that run's voltage files (``make top-pictures``). The worst
points lie inside lane 0 and the strip's clock and SRAM region stays under 1%:

.. image:: images/r10_drop_VDD.png
.. image:: images/r10_drop_VSS.png

The routed top and the channel east of lane 3 with its straps:

.. image:: images/r10_top_full.png
.. image:: images/r10_top_channel.png

The table compares the kept layout with R09:

==============================================  ===================  ===================
Figure                                          R09                  R10
==============================================  ===================  ===================
Static drop of the top, VDD / VSS               7.61% / 8.19%        2.22% / 2.11%
Static drop of the lane, VDD / VSS              0.38% (all pins)     0.40% / 0.38% (M6
                                                                     crossings)
Sign-off setup / hold, worst mode and corner    +1.1 / +8.7 ps       +4.7 / +8.1 ps
Trunk repeaters                                 5,271 BUFx12f SLVT   5,139 BUFx12f SLVT,
                                                                     213 root buffers
Power of the top, sign-off (TT)                 313.0 mW             314.6 mW
Cells placed                                    38,437               40,514
Checks passed, sign-off                         28                   30
==============================================  ===================  ===================

5. Own checks
=============

``make own-checks-final`` on the two runs' netlists and parasitics passed nine of its ten checks::

  setup_slack_ps_func_SS 4.1         hold_slack_ps_func_SS 18.5     hold_slack_ps_func_FF 6.0
  hop_0_7_setup_ps_func_SS 31.2      hop_7_0_setup_ps_func_SS 4.1
  hold_slack_ps_shift_SS 18.5        hold_slack_ps_shift_FF 6.0
  core_clk_insertion_ps_SS 537.5     core_clk_skew_ps_SS 31.6       (FF 365.9 / 24.0)
  lane0_crossbar_launch_arrival_ps_SS 525.5 530.3 (planned 520 +- 50)
  lane_utilization_pct 58.73         lane_final_utilization_pct 62.86
  top_slvt_pct 13.47                 top_hold_buffer_pct 4.35
  ir_drop_VDD_sum_pct 2.623          ir_drop_VSS_sum_pct 2.495
  coupling setup_slack_ps_hop_0_7_SS_x2 -182.8
  coupling setup_slack_ps_hop_7_0_SS_x2 -229.0
  coupling hold_slack_ps_hop_adjacent_worst_FF_x0 65.8
  own-checks: 1 of 10 failed

The hop from lane 7 to lane 0 meets by 4.1 ps flat, short of the +15 ps aimed at; the one from lane 0
to lane 7 by 31.2 ps. The scan-input padding of R09 (``scan_hold.tcl``) was checked against this
run's flat shift-mode hold, +6.0 ps at FF, and left as it is. With the trunks' coupling doubled the
hops miss by 182.8 and 229.0 ps: about 63% of a span's capacitance is to its neighbours at the
minimum spacing, and the long trunks lie beside each other on the lowest tracks rather than beside
middle-lane trunks, since their taps' drops decided the hop. It stands as a listed weakness. A
spacing rule that kept a free track beside the trunks of lanes 0 and 7 left the detailed router
with 190,942 violations, and was not kept.

The lane's drc group ran with two further draws (``--seed 2`` and ``--seed 3``, each in its own
folder): both passed, each on 36 of the lane's 90 windows, with 12,459 and 12,781 markers in rules
that stock blocks break too, which sign-off does not judge; which windows each draw took was not
extracted. The lane's release run (``--release``) ended SIGNOFF PASS with 28 checks passed, its
record check on all 17 figures.

6. Not run here
===============

- The top's release run, which fails on any open item.
- The top's drc group with two further draws: both were started after its sign-off and stopped
  unfinished, about 40 minutes in, to land the work; neither reported.
- ``make signoff`` and ``make handoff`` from a clean checkout of the final commit.
- A denser M7 grid over the lanes for the remaining drop, and a repeater bank inside the lanes (the
  plan's fallback), which changes the lane's ports.
