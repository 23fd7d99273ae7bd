=====================================================
R08 Top routed repair and whole sign-off
=====================================================

The top of R06 was taken again from its clock trees with R06's grid, trunks and taps (``make
top-final``, 8 threads), and only the repair on extracted parasitics changed. Both whole sign-off
runs read the lane of R04.

1. Repair on extracted parasitics
=================================

R06's repair left SS at -48.9 ps on the crossbar hop. Three changes, each in ``eco.tcl`` and the
top's hook file, closed it in the flow:

- Repair may take SLVT for any cell the kit allows, not only buffers. The hop's select banks
  (``AO332x1`` and ``AO221x2``) then took SLVT, 35 ps less on the path.
- Repair runs two rounds, each on fresh extraction, with the touched nets routed in between.
- The layout tool's routed repair follows, which extracts, repairs and routes in rounds of its own,
  keeps only the rounds that gain, and reroutes late nets that go round.

The stage reports read, at SS:

======================================  =================  ================
Step                                    First try          Kept
======================================  =================  ================
Start, extracted (``eco_start``)        -66.1 ps           -66.1 ps
After the flow's rounds                 -17.6 ps           -26.9 ps
After the routed repair                 +4.7 ps            +15.8 ps
Setup margin asked for                  3 ps               15 ps
Sign-off, SS setup                      -6.9 ps            +1.1 ps
======================================  =================  ================

The first try met in the flow and missed by 6.9 ps at sign-off, on one endpoint of the hop from
lane 7 to lane 0 (``u_lane7/xb_dec_out[49]`` to ``u_lane0/xb_agg_in[145]``), where sign-off's
extraction read the hop about 12 ps slower than the flow's. Its select bank had kept an LVT
``AO332x1`` (79 ps). The kept run asks for 15 ps of margin. The final stage report of the kept run::

  final: SS        setup WNS    15.8 ps  TNS       0.0 ps  hold WNS    24.5 ps  TNS       0.0 ps
  final: FF        setup WNS   244.7 ps  TNS       0.0 ps  hold WNS     8.9 ps  TNS       0.0 ps
  final: cells          38309
  final: hold_area_pct  4.19
  final: slvt_pct       14.3

The detailed routes of both the router and the repair ended with 0 violations.

.. image:: images/r08_top_final.png

2. Sign-off
===========

The whole run of the first try (``signoff run signoff/xtc_top.toml``) ended in 47 minutes, most of
it in drc and in the constraint audit at SS, with 27 checks passed and these failed::

  FAIL  slack        38 of 39 items passed
        fail setup/func/SS: -0.006906 ns (at least 0), u_lane7/xb_dec_out[49] to u_lane0/xb_agg_in[145]; 1 of 12438 endpoints miss
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.621 % (at most 2), 53.3 mV at xbar_trunk_5_dec_out_20__1 (197.046, 56.43)
        fail drop/VSS: 8.1917 % (at most 2), 57.3 mV at xbar_trunk_6_dec_out_94__3 (389.718, 62.64)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for xtc_top: run once with --record, and commit it

The whole run of the kept layout, with ``--record``, took 50 minutes and failed only on the drop.
It wrote the top's figures into ``runs/signoff.csv``::

  PASS  slack        39 of 39 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.6124 % (at most 2), 53.3 mV at xbar_trunk_5_dec_out_20__1 (197.046, 56.43)
        fail drop/VSS: 8.1886 % (at most 2), 57.3 mV at xbar_trunk_6_dec_out_69__3 (389.718, 61.56)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 219 of the die's 1092 windows; --seed draws others
  figures: ... power_mw=312.97 period_ns=0.9033 setup_slack_ns=0.001099 hold_slack_ns=0.008688 ...
  SIGNOFF FAIL xtc_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

A second whole run of the same layout, with the pending list naming the drop, ended::

  SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The table below compares the first two runs.

=============================  =================  =================
Figure                         First try          Kept
=============================  =================  =================
Setup, SS func                 -6.9 ps            +1.1 ps
Hold, worst mode and corner    +8.6 ps            +8.7 ps
Drop, VDD / VSS                7.62% / 8.19%      7.61% / 8.19%
Power                          313.09 mW          312.97 mW
Checks passed                  27                 28
=============================  =================  =================

The own checks on the kept layout (``make own-checks-final``, flat timing with sign-off's
parasitics) read::

  core_clk_insertion_ps_SS 547.8      core_clk_skew_ps_SS 39.7
  core_clk_insertion_ps_FF 367.9      core_clk_skew_ps_FF 25.5
  lane3_capture_band_ps_SS 76.1       lane4_clk_insertion_ps_SS 255.4
  FAIL crossbar_skew_ps_SS 71.3 (at most 50)      crossbar_skew_lanes_SS 2-7
  FAIL lane_utilization_pct 62.86 (target 58 +- 2)
  FAIL ir_drop_VDD_sum_pct 7.99 (at most 3)       FAIL ir_drop_VSS_sum_pct 8.546 (at most 3)
  xprop PASS          scan_shift PASS (lane, 8 chains)          top scan shift PASS (68 chains)

Flat setup and hold of both levels as one design (``check-flat-timing``, each lane's elastic-buffer
exceptions applied under its instance) read::

  setup_slack_ps_func_SS 0.2        hold_slack_ps_func_SS 18.5
  hop_0_7_setup_ps_func_SS 24.3     hop_7_0_setup_ps_func_SS 0.2
  setup_slack_ps_func_FF 230.0      hold_slack_ps_func_FF 6.0
  FAIL hold_slack_ps_shift_SS -232.1     FAIL hold_slack_ps_shift_FF -102.9

The shift misses run from ``scan_in`` to the first flop of lanes 0, 1, 6 and 7 (20 endpoints). The
top takes ``scan_clk`` to the lanes' ``scan_clk`` pins over a buffered net, which reaches lane 0
about 380 ps after the mean arrival that the port's budget counts from. The lane's timing views do
not show that path at the top, so sign-off's shift timing met. No chain segment inside a lane
misses. The capture table passes for every lane (``doc/capture_table.rst``). The crossbar skew counts from
the earliest crossbar register of one lane to the latest of another, so it includes the spread of
those registers inside a lane, while the lanes' clock pins lie within about 5 ps of each other. The
utilization is that of the final lane, 58.7% at placement.

3. Static drop
==============

The drop stays where R06 found it, at the crossbar repeaters in the lane channels. To find what
would close it, the grid of the final database was drawn again in an analysis session with other
straps, and the drop solved with sign-off's power of each instance, every M9 strap fed and the
technology LEF's resistances. The session's figure for the grid as built, 7.97% and 8.65%, lies
within 0.5 points of sign-off's. Spreading the repeaters was modelled by moving them three times as
far apart in height, over the whole channel. Each row below the second adds to the second. Worst
drop, VDD and VSS:

=====================================================  ==================  ==================
Grid                                                   Repeaters as built  Spread 3 times
=====================================================  ==================  ==================
As built                                               7.97% / 8.65%       6.65% / 4.44%
M8 every 10.8 um, M9 every 21.6 um                     7.35% / 7.67%       5.16% / 3.62%
and M7 every 10.8 um                                   5.14% / 6.33%       3.39% / 2.74%
and M7 pairs over each channel's middle                5.15% / 5.62%       3.53% / 2.47%
and M5 0.216 um, M6 0.544 um, M7 every 10.8 um         3.34% / 3.85%       2.23% / 1.71%
=====================================================  ==================  ==================

Only the densest grid with the repeaters spread comes near 2%, and VDD then peaks at the SRAMs
(15.6 mV, 2.2%). R07 found that the densest grid alone overflows the routes of the south strip
(trial 10) and that spread repeaters detour the trunks. A run with M7 pairs over the channels,
M8 every 10.8 um and M9 every 21.6 um reached global routing at -156 ps on the hop and was
stopped. The drop stays open with its figure.

4. Open
=======

- Static drop of the top: 7.6% on VDD and 8.2% on VSS against 2%. It needs room in the south strip
  for a denser grid and for the spread repeaters' wires, which is a change of the outline.
- The flow's timing of the hop is about 12 ps more hopeful than sign-off's, which the repair's
  margin covers. The hop meets at sign-off by 1.1 ps.
- Crossbar register skew between lanes, 71.3 ps at SS against 50 ps, set by the lane's own tree.
- Shift-mode hold at the scan inputs of the far lanes in flat timing (-232 ps at SS). The top's
  ``scan_clk`` to the lanes needs a balanced tree of its own, or the inputs need hold padding.
- Lane utilization, 62.9% on the final lane against 58%.
