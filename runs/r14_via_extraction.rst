====================================================
R14 Extraction with the vias' resistance at the top
====================================================

Run record R13 found why sign-off read the top's crossbar hops 12 to 15 ps slower than the flow:
the layout tool's extraction leaves out the resistance of the cut layers, which sign-off's
extraction reads. The flow's repair therefore aimed at the wrong worst paths and stopped short of
sign-off's. This run moves the top's extraction to OpenROAD with the vias' resistance, on
candidate H's routed database (R13), and judges the result through the whole sign-off of the top.
The layout up to the detailed route, the lane and its views are R13's. Flow runs at 8 threads,
from the committed flow of commit 4bed0b5.

1. Change
=========

``extract_stage`` (``flow/common/extraction.tcl``) writes the stage's layout as DEF and runs
``flow/common/rcx.tcl`` in OpenROAD on it, which sets each cut layer's resistance from the
platform's RC script (``set_layer_rc -via``: 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8), defines the one process corner of the kit's extraction rules and
extracts with them. The top's repair stage (``eco.tcl``: its start and second round, and the root
split in ``root_split.tcl``) and its final report (``final.tcl``) read that SPEF. The routed
repair between them (the layout tool's own command, see ``tools/README.rst``) still extracts with
the layout tool's own extraction; the lane's stages and its timing views are unchanged.

The same extraction in OpenROAD gave the span net ``xbar_trunk_1_dec_out_11__2_out`` of H
2,196.9 ohm, sign-off's figure to the tenth, where the layout tool's read 2,165.5 ohm (R13).

2. Flow against sign-off
========================

=========================================  ==================  ==================
Figure                                     H (R13)             This run
=========================================  ==================  ==================
Repair start, SS setup (flow)              -118.0 ps           -100.6 ps
After the first repair round (flow)        -57.7 ps            -39.8 ps
Final report, SS setup / FF hold (flow)    +18.4 / +8.8 ps     +10.5 / +9.9 ps
Sign-off, setup / hold, worst              +3.17 / +8.33 ps    +10.87 / +9.90 ps
Flow less sign-off, setup                  15.2 ps             -0.4 ps
=========================================  ==================  ==================

The flow's final report now reads sign-off's setup slack within 0.4 ps and its hold slack to the
tenth. The routed repair, on the layout tool's extraction, ended at +15.2 ps by its own figure
(``RCX-0973``), 4.7 ps over what the final report then read. The clock tree reads about 20 ps
later at SS than on the layout tool's extraction (``core_clk`` mean 521.1 against 501.3 ps in the
final report), which sign-off and ``check-clocks`` read on H as well (541.7 ps insertion at SS on
H, 541.6 ps here).

3. Sign-off run
===============

The top's whole run with ``--record`` (main's build, commit 4bed0b5)::

  PASS  slack        39 of 39 items passed
        setup/func/SS: 0.010868 ns (at least 0), u_lane7/xb_dec_out[95] to u_lane0/xb_agg_in[95]
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.5857 % (at most 2), 11.1 mV at xbar_root_4_dec_out_56_41938 (444.69, 33.75)
        drop/VSS: 1.4364 % (at most 2), 10.1 mV at xbar_root_4_dec_out_40_41924 (442.746, 34.02)
  PASS  drc          3 of 3 items passed
  figures: cell_area_um2=5233.4 power_mw=314.23 setup_slack_ns=0.010868 hold_slack_ns=0.009903
  SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, record

The own checks on this run (``make own-checks-final``): nine of ten pass. ``check-coupling``
fails, with the trunks' coupling doubled on sign-off's parasitics::

  coupling setup_slack_ps_hop_0_7_SS_x2 -194.4
  coupling setup_slack_ps_hop_7_0_SS_x2 -205.3
  coupling setup_slack_ps_hop_worst_SS_x2 -207.7
  coupling setup_hop_worst_lanes_SS_x2 6_0
  coupling hold_slack_ps_hop_adjacent_worst_FF_x0 63.2
  coupling trunk_coupling_share_pct 54.0 (of the trunk nets' capacitance)

Flat timing (``check-flat-timing``): setup +7.8 ps at SS (the hop from lane 6 to lane 0), hold
+18.5 ps at SS and +6.0 ps at FF in both modes. ``check-clocks``: ``core_clk`` insertion 541.6
ps and skew 32.5 ps at SS, 370.6 and 26.6 ps at FF. ``check-shares``: hold buffers 4.17% of the
top's cell area (3,202 cells), SLVT 16.72% of its 40,416 cells. ``check-ir``: the two levels'
drops add to 1.963% on VDD and 1.829% on VSS.

4. Hops
=======

``make hop-stages`` on this run (sign-off's parasitics), slack as extracted / doubled, against
release 1.0 (R12) and H (R13), the hops worst doubled in any of them:

======  ==================  ==================  ==================
Hop     Release 1.0 (R12)   H (R13)             This run
======  ==================  ==================  ==================
6 to 0  +32.5 / -178.4      +15.4 / -147.6      +7.8 / -207.7
7 to 0  +4.1 / -229.0       +11.6 / -188.3      +11.3 / -205.3
0 to 7  +31.2 / -182.8      +18.3 / -186.3      +14.4 / -194.4
0 to 6  +49.7 / -163.4      +29.9 / -147.0      +12.9 / -186.4
1 to 7  +16.2 / -202.8      +3.3 / -152.2       +15.2 / -166.5
5 to 0  +13.2 / -161.1      +27.3 / -196.4      +26.0 / -166.2
7 to 1  +20.4 / -180.4      +36.4 / -151.3      +23.6 / -162.6
5 to 1  +38.4 / -132.6      +37.1 / -163.4      +30.4 / -150.0
2 to 7  +66.1 / -101.1      +35.9 / -176.9      +65.1 / -129.6
2 to 6  +100.4 / -67.6      +38.8 / -149.9      +63.2 / -117.6
======  ==================  ==================  ==================

Over all 56 hops, 29 miss doubled (H 28, release 1.0 27), their misses add to 2,874 ps (H 2,890,
1.0 2,945), and four hops are under +15 ps as extracted: 6 to 0 (+7.8), 7 to 0 (+11.3), 0 to 6
(+12.9) and 0 to 7 (+14.4). The worst hop as extracted is +7.8 ps (1.0: +4.1, H: +3.3) and the
worst doubled -207.7 ps (1.0: -229.0, H: -196.4). The middle lanes' hops gain again on H (2 to 7,
2 to 6), while the four hops between lanes 0 and 6 or 7 lose 8 to 60 ps doubled against H. The
repair aims at setup as extracted, with no view of the doubled coupling, so a hop's doubled
slack follows from the share of coupling in its spans; no further cause was traced.

5. Kept
=======

One trial on the same routed database raised the routed repair's setup margin from 15 to 20 ps,
by the 4.7 ps that its own extraction read over the final report. Its rounds then ended at +2.8 ps
by its own figure (``RCX-0970``, every round made), against +15.2 ps, and the final report read
+9.8 ps against +10.5 ps. It is not kept and had no sign-off run.

A second trial (after release 1.1 was built, from the same routed database) let the two repair
rounds read the trunk nets' coupling doubled, as ``check-coupling`` reads it, by reading those
6,473 nets' parasitics a second time with a coupling factor of 2. The repair started from
-362.6 ps doubled (-100.6 ps as extracted) and round 2 from -269.8 ps, while the routed repair,
on the layout tool's extraction, started from -94.4 ps as extracted and ended at +0.9 ps by its
own figure. The final report read -4.9 ps at SS as extracted, so the trial fails setup, with
44,081 cells and 21.1% SLVT (this run: 40,416 and 16.7%). Its repair also moved the tap of a hop
from lane 0 to lane 1 onto the repeater in channel 1, off the planned chain, which ``make
hop-stages`` refuses, so no stage table was made. It is not kept.

Main keeps this flow. Against release 1.0 it improves the top's setup and hold slack (+10.87 /
+9.90 ps against +4.72 / +8.06 ps), the worst hop as extracted (+7.8 against +4.1 ps) and the worst
doubled hop (-207.7 against -229.0 ps). It loses on single hops: the hop from lane 0 to 7 reads
+14.4 / -194.4 ps against +31.2 / -182.8 ps, and 6 to 0 +7.8 / -207.7 against +32.5 / -178.4 ps.
Against H it gains 7.7 ps of setup slack and loses 11.3 ps on the worst doubled hop. The causes
of the doubled miss stay those of R13: the free tracks beside the long trunks carry other spans,
the repair's slew buffers split the spans, and the doubled coupling adds 59% of its time on the
spans.

.. image:: images/r14_top_full.png
   :alt: The top after routing and repair, this run

.. image:: images/r14_drop_VDD.png
   :alt: Static drop on VDD, worst 1.59% at the crossbar root buffers under lane 4
