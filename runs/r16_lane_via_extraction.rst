====================================================
R16 Extraction with the vias' resistance in the lane
====================================================

Run record R14 moved the top's extraction to OpenROAD, with the resistance of the cut layers that
the layout tool's own extraction leaves out. The lane's repair and final stages still extracted
with the layout tool's, and its timing views read that final SPEF. This run gives the lane the same
extraction and judges the result through the lane's whole sign-off. Synthesis, placement, the
clock tree and the detailed route are R13's lane: ``synth.v`` to ``route.def`` came out byte for
byte equal to those of main at commit 989df2b. The flow ran from commit c7831b5, with the lane's
stages on the four threads to which ``xtc_lane.mk`` pins them.

1. Change
=========

The lane's repair stage (``eco.tcl``, at its start) and its final stage (``final.tcl``) call
``extract_stage`` (``flow/common/extraction.tcl``) with the technology LEF and the RVT, LVT and
SLVT cell LEFs, as the top's stages do. The repair has no later extraction. ``views.tcl`` is
unchanged: each corner's session reads the final stage's SPEF, which now carries the vias'
resistance, from the SDC without a driving cell. In ``xtc_lane.mk`` the repair and final stamps
hash the two extraction scripts and the platform's RC script, and the views depend on
``final.spef``.

On the routed lane, OpenROAD's extraction reads 8.4% less capacitance and 1.8% more resistance
than the layout tool's, summed over the 30,612 nets of ``eco_start.spef``. The flow's
``final.spef`` equals the SPEF that sign-off extracted in this run, but for its date line.

2. Flow against sign-off
========================

The table below sets R13's lane, as rebuilt by main at 989df2b, against this run.

=========================================  ==================  ==================
Figure                                     R13                 This run
=========================================  ==================  ==================
Repair start, SS setup / hold (flow)       +0.7 / +2.6 ps      +2.3 / +3.5 ps
Final report, SS setup / hold (flow)       +3.5 / +4.0 ps      +2.6 / +3.3 ps
Sign-off, setup / hold, worst              +4.05 / +4.03 ps    +2.71 / +3.47 ps
Flow less sign-off, setup / hold           -0.55 / -0.03 ps    -0.11 / -0.17 ps
Drop VDD / VSS (sign-off)                  0.377 / 0.393%      0.378 / 0.394%
Cells, hold cells' share of area           28,091, 4.50%       28,089, 4.50%
Power on the workload (sign-off)           21.25 mW            21.25 mW
=========================================  ==================  ==================

Hold is the worst over both modes and corners. The repair started from a better setup slack on
the new parasitics and made fewer changes for setup (two cells to a faster flavour, against four
and one smaller size) and 492 hold buffers against 494. Of the hold buffers, 97 of this run and 99
of R13's have no namesake in the other layout, and 19 cells of the same name have another master. The worst setup path is now a crossbar input
(``xb_agg_in[154]`` to ``u_fir.agg_q[155]``). The clock trees read about 1 ps earlier (SS
``core_clk`` mean 225.1 against 226.2 ps).

The Liberty views move with those hold cells. The largest change is at ``soft_in[108]``, whose
setup constraint at SS rose from 102.1 to 167.3 ps and whose hold constraint fell from -10.3 to
-68.2 ps, because the repair put one more ``HB1xp67`` before its capture register. The raw
abstract that ``views.tcl`` writes equals R13's; ``xtc_lane.lef`` differs from the committed one
by the band plan of 989df2b (16 stripes a net, cut into 1,760 VDD and 1,776 VSS shapes).

3. Sign-off run
===============

The lane's whole run with ``--record`` (this run's build, commit c7831b5, 18 minutes)::

  PASS  slack        33 of 33 items passed
        setup/func/SS: 0.002713 ns (at least 0), xb_agg_in[154] to u_fir.agg_q[155]$_DFF_P_/D
        hold/func/SS: 0.003472 ns (at least 0), xb_agg_in[31] to u_fir.agg_q[31]$_DFF_P_/D
  PASS  ir           2 of 2 items passed
        drop/VDD: 0.37843 % (at most 1), 2.65 mV at clkbuf_leaf_15__07113_ (30.402, 83.43)
        drop/VSS: 0.394 % (at most 1), 2.76 mV at clkbuf_leaf_15__07113_ (30.402, 83.7)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS xtc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

At FF the functional setup and hold read +46.3 and +6.08 ps. ``runs/signoff.csv`` holds the
figures that this run wrote.

4. Not run and open
===================

The feed list was not made again. ``make lane-feeds`` on the top's floorplan of 989df2b, built
here on these views, stops::

  lane_feeds: the VDD shape at (81.972, 49.682) of the lane's abstract holds 2 crossings of the
  top's straps, not one; the abstract and the top's grid disagree

It stops in the same way with R13's abstract, so the cause lies in the top's grid. There the grid
builder's 0.288 um straps over the lane row lie at 50.706 and 57.810 um (VDD) and at 52.114 and
69.138 um (VSS) above the lane's origin. The band plan and ``LANE_GRID_STRAPS`` expect VSS at
50.706, VDD at 52.114 and VSS at 57.810 um. The VSS strap at 69.138 um lies on the plan's free
track 1658, 0.064 um from trunk slot 168. The lane's drop above is therefore judged at 8997deb's
1,792 VDD and 1,808 VSS feed points, which follow the top's floorplan before 989df2b.

The top was not built on these views. Flat timing, ``check-clocks``, ``check-capture-table`` and
the top's other own checks were not run, and ``doc/capture_table.rst`` was not made again, since
it comes from the top's run.

5. Feed list and sign-off again
===============================

Commit 8da8a8f has the top's grid place the band's three 0.288 um straps from the plan, so the
top's floorplan and the lane's abstract of 72b9bfa agree, and ``make lane-feeds`` made the feed
list again (commit 0c4342b): VDD is fed at 1,760 and VSS at 1,776 crossings. The lane's
whole run with ``--record`` on the same layout and that list (commit 1925062, 28 minutes beside
the top's build) ended::

  PASS  ir           2 of 2 items passed
        drop/VDD: 0.37843 % (at most 1), 2.65 mV at clkbuf_leaf_15__07113_ (30.402, 83.43)
        drop/VSS: 0.40229 % (at most 1), 2.82 mV at clkbuf_leaf_15__07113_ (30.402, 83.7)
  SIGNOFF PASS xtc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The slack figures are those of section 3; the drop on VSS rose from 0.394% to 0.402% with the four
fewer supply wires of the middle band. ``runs/signoff.csv`` came out unchanged.
