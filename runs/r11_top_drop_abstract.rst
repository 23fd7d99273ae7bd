=====================================================================
R11 Top static drop: the lane's supply shapes at the top's M6 straps
=====================================================================

R10 left the top's static drop at 2.22% on VDD and 2.11% on VSS against its 2% share, with the
worst point inside lane 0 at (47.58, 83.43). This run finds the cause in how the drop analysis
reads a hardened block, changes the lane's abstract to describe where the lane draws its current,
and signs the top off with it. The RTL, the outline, the lane's layout and the top's layout are
those of R10: the top rebuilt with the new abstract gave R10's routed DEF byte for byte.

1. Cause
========

Sign-off reads the top with each lane as its abstract, and gives each lane the power of its own
run (21.25 mW). R10's current file (``ir/VDD.current.csv`` of the top's sign-off run) shows where
that power entered the top's grid:

- All of lane 0's 30.36 mA flowed into 16 nodes, one on each of its M5 VDD stripes at y = 83.43 um,
  which is the lane's mid-height (the stripes run from 38.06 to 128.80 um). The solver draws a
  block's current at the middle of each of its supply shapes, and the abstract gave each stripe as
  one shape.
- The 26 highest currents of the die, 1.86 to 2.24 mA each, were in the M6-to-M7 vias at
  y = 82.215 um, one every 21.6 um along the lane row: the M6 straps nearest each lane's
  mid-height carried the whole lane, where the lane draws its current over all 34 straps of each
  net.

The lane's cells draw along the whole height of every stripe, and the lane's own sign-off judges its
drop fed at all 544 (VDD) and 528 (VSS) crossings of the top's straps with its stripes (0.40% /
0.38%). The abstract, not the grid, put the current at mid-height.

2. Change
=========

``scripts/lane_abstract.py`` writes the lane's abstract from the one that ``flow/xtc_lane/views.tcl``
writes: each M5 supply stripe is given as one shape for each top M6 strap of its net that crosses
it, cut halfway between crossings (544 shapes on VDD, 528 on VSS). The metal and every other line
of the abstract are unchanged, and so are the three Liberty views (byte for byte). The straps'
pitch and offsets stand in the lane's make file beside the rule, and ``scripts/lane_feeds.py``,
which reads the top's floorplan, now fails unless each shape holds exactly one crossing of its
net's straps: with R10's abstract it stopped with "the VDD shape at (81.972, 1.071) of the lane's
abstract holds 34 crossings of the top's straps, not one", and with the new one it wrote the same
feed list as before (544 / 528 points).

An analysis session (``make top-ir-abstract``, ``scripts/ir_abstract.tcl``) reads the routed top's
DEF with the LEF files that sign-off reads and the power of a sign-off run, and solves the drop as
sign-off does, on the top's M9 straps. On R10's DEF and power:

==================================  ===========  ===========  ==========================================
Lane abstract                       VDD          VSS          Worst point
==================================  ===========  ===========  ==========================================
R10's, one shape a stripe           2.22%        2.11%        inside lane 0 at (47.58, 83.43)
One shape for each crossing         1.43%        1.28%        lane 4's root buffers, (444.7, 33.8)
==================================  ===========  ===========  ==========================================

The first row equals R10's sign-off figures to the last digit. With the new abstract the lanes' own
pins drop 0.11% to 0.21%, and the worst points move to the strip: the root buffers under lane 4's
pins (1.43% / 1.28%) and the SRAMs (0.88% / 0.94%).

3. Layout
=========

The floorplan, placement, routing and final stages ran again from the floorplan with the new
abstract (``make top-final``, 8 threads, 11 min 45 s). The floorplan's and the final DEF equal
R10's byte for byte, and the final stage read as R10's::

  final: SS        setup WNS    16.6 ps  TNS       0.0 ps  hold WNS    23.8 ps  TNS       0.0 ps
  final: FF        setup WNS   252.3 ps  TNS       0.0 ps  hold WNS     8.3 ps  TNS       0.0 ps
  final: crossbar hop lane 0 to lane 7: setup 25.3 / 262.3 ps, hold 404.6 / 262.1 ps (SS / FF)
  final: crossbar hop lane 7 to lane 0: setup 16.6 / 252.3 ps, hold 400.4 / 255.5 ps (SS / FF)
  final: cells          40514

4. Sign-off
===========

The top's whole run with ``--record`` (commit 1642de5's layout and abstract, 31 min 31 s at
``-j 10``) ended::

  PASS  slack        39 of 39 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row xtc_top:ir: remove the row
  PASS  drc          3 of 3 items passed
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
  SIGNOFF FAIL xtc_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, record

Its drop read 1.43% (10.0 mV) on VDD and 1.28% (9.0 mV) on VSS, as the analysis session had
given it, and the run failed only because the pending row of R10 still stood. The row was removed
(commit 742052c), and the release run (``--release``, 36 min 28 s at ``-j 10``) on that commit
ended::

  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  faults       9 of 9 items passed
  PASS  record       17 of 17 items passed
  figures: ... cell_area_um2=5364.1 power_mw=314.56 period_ns=0.9033 setup_slack_ns=0.00472 hold_slack_ns=0.008061 ...
  SIGNOFF PASS xtc_top: 32 passed; not applicable: frozen, antenna

The drop maps of that run (``make top-drop-maps`` on its voltage files; the scale now reaches past
the 2% limit so that its label stays on the bar). The worst points lie in the strip under lane 4,
where the crossbar's root buffers stand:

.. image:: images/r11_drop_VDD.png
.. image:: images/r11_drop_VSS.png

The routed layout is R10's; its pictures stand in that record.

==============================================  ===================  ===================
Figure                                          R10                  R11
==============================================  ===================  ===================
Static drop of the top, VDD / VSS               2.22% / 2.11%        1.43% / 1.28%
Worst point of the top                          inside lane 0        root buffers under
                                                                     lane 4
Static drop of the lane, VDD / VSS              0.40% / 0.38%        unchanged (R10 run)
Both levels added (``check-ir``)                2.62% / 2.50%        1.83% / 1.67%
Sign-off setup / hold, worst mode and corner    +4.7 / +8.1 ps       +4.7 / +8.1 ps
Verdict of the top                              SIGNOFF OPEN         SIGNOFF PASS
                                                (ir open)            (release run)
==============================================  ===================  ===================

5. Own checks
=============

``make own-checks-final`` on this run's netlists and parasitics (a copy of the ``--record`` run's
folder) gave R10's figures but for the drop, and nine of ten checks passed::

  top_ir_drop_VDD_pct 1.429          top_ir_drop_VSS_pct 1.283
  ir_drop_VDD_sum_pct 1.83           ir_drop_VSS_sum_pct 1.666
  own-checks: PASS check-ir
  setup_slack_ps_func_SS 4.1         hold_slack_ps_func_FF 6.0      hold_slack_ps_shift_FF 6.0
  coupling setup_slack_ps_hop_7_0_SS_x2 -229.0
  own-checks: FAIL check-coupling
  own-checks: 1 of 10 failed

``check-coupling`` stays a listed weakness (signoff/pending), as in R10.

The lane's timing views needed no rewrite for the closure revision's item on them. Since the
lane's first views (commit aa4dff2) ``views.tcl`` writes each corner in a session of its own, and
the lane's constraints leave out ``set_driving_cell`` when the views are written. The fast view
carries its own corner's delays: the clock-to-output of ``xb_valid_out`` starts at 160.6 ps in
``xtc_lane_FF.lib``, against 203.0 ps at TT and 277.6 ps at SS. The top's hold therefore did not
move; sign-off reads +8.1 ps at FF through the views, and flat timing of both levels +6.0 ps.

6. Further drc draws
====================

The top's drc group ran with two further draws on the final GDS (``--only drc --seed 2`` and
``--seed 3``, each in its own folder, at ``-j 4`` side by side, 55 and 57 minutes). Both passed::

  PASS  drc          3 of 3 items passed, 3299 s
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
          note: 225427 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 3405 s
          note: 240932 markers lie in 16 rules that stock blocks break too, and are not judged

Sign-off's report gives only how many windows a draw took. ``scripts/drc_windows.py`` finds each
window's tile from the shapes in its clipped GDS (the middle of the vertical routing layers'
extent in x and of the horizontal ones' in y, since shapes come whole and reach past the window
along their own direction), and fails when its count differs from the report or two windows fall
in one tile; both were seen on a copy of a run folder with one window removed and one doubled. A
first version, which took the median centre of all shapes, put two of the top's windows in one
tile, since a window over an SRAM, which has no layout, holds mostly the cells of the next tile,
and failed as it should. Over the 78 x 14 tiles of 9.90 x 9.86 um:

==================================  =========  ===========  ==========================================
Draw                                Windows    Columns      Shared
==================================  =========  ===========  ==========================================
Release run (default draw)          219        0 to 76      104 with seed 2, 99 with seed 3
``--seed 2``                        219        2 to 77      97 with seed 3
``--seed 3``                        219        2 to 77
All three                           424 of 1,092 distinct
==================================  =========  ===========  ==========================================

Each draw reaches all 14 rows. The lane's three draws of R10 (its whole run, ``--seed 2`` and
``--seed 3``), read the same way, took 36 of its 90 tiles (9 x 10 of 9.55 x 9.29 um) each and 68
distinct ones in all, sharing 14 to 17 tiles pairwise.

7. Clean checkout
=================

``make signoff`` from a clean checkout of commit f20fc72 (empty build folder and HOME, 80 minutes)
rebuilt the lane from synthesis to the same final DEF and GDS, byte for byte, and the top to the
same final DEF (its merged GDS differs only in the dates of its headers); the lane's whole run
ended SIGNOFF PASS with 28 checks and the top's with 32, both with their record checks at 17 of 17,
and the top's figures equal this record's (setup +4.72 ps, hold +8.06 ps, 1.43% / 1.28%). The own
checks gave this record's figures, nine of ten passing, so ``make signoff`` ended with an error from
its last step. ``make handoff`` then wrote its 29 files in 40 seconds, the manifest naming the
commit and a clean tree.

8. Not run here
===============

- A drop analysis with the lanes read flat (their own grid and cells inside the top's), which no
  configuration of sign-off offers; the two levels are judged apart and added, as the
  specification (section 9.5) sets out.
- The lane's runs again: its layout, configuration and feeds are unchanged, and its sign-off does
  not read its abstract.
