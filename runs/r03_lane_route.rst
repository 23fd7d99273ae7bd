===============================================================
R03 Lane clock trees, routing, GDS and the first whole sign-off
===============================================================

The lane was taken from the placement of R01 through clock trees, repair at SS and FF in both modes,
global and detailed routing, a repair on extracted parasitics, fill and the GDS merge
(``make lane-final``, 4 threads), then through a whole sign-off run (``make lane-signoff``,
02:26 to 02:51 UTC, commit e6942e2 for the layout).

First attempts
==============

The tree builder's first tree copied the ``lane_clk`` mux ten times into the south-west corner and
gave 288 ps of insertion; hold repair then ran out of room at -196 ps. The mux is now kept as one
cell placed under the ``lane_clk`` pin. A separate early branch for the capture flip-flops was
dropped, since the tree builder delayed the other trees on its own to match it. Reserving the kit's
delay cells for hold repair kept setup repair from speeding up three crossbar port buffers, which
missed by 0.3 ps at sign-off; with the reservation lifted the slack is +4.05 ps.

Stage figures
=============

The slacks of each stage in functional mode are listed below, in ps. Placement has ideal clocks.

======================================  ============  =======  ======  =======  ==============
Stage                                   SS WNS / TNS  SS hold  FF WNS  FF hold  shift hold SS/FF
======================================  ============  =======  ======  =======  ==============
place                                   +19.9 / 0     +33.3    \-      \-       \-
clock trees                             +4.3 / 0      +5.0     +46.3   +6.4     +10.2 / +6.4
global route, after repair              +0.6 / 0      +3.6     +46.3   +5.0     +4.3 / +4.6
routed, extracted, before the ECO       +0.7 / 0      +2.9     +47.5   +5.8     +6.6 / +2.6
final, after the ECO                    +3.5 / 0      +4.0     +46.1   +5.8     +7.8 / +5.8
sign-off                                +4.05 / 0     +4.03    +46.4   +6.06    +6.3 / +6.1
======================================  ============  =======  ======  =======  ==============

Global-route overflow was 0 (usage 32.5%, busiest at the north strip edge where the bundle and
detector nets come down). The router ended with 0 violations, and sign-off counts 0 router
violations and 0 DRC markers beyond the 12,834 that stock blocks show.

The final lane has 28,091 placed cells (2,974 hold cells, 4.50% of cell area; 313 clock buffers;
1,245 port buffers), 1,179 taps and 29,592 fill cells, 4,806.8 um2 of cell area at 62.9%
utilization, and RVT 68.2%, LVT 31.4%, SLVT 0.4% of cells.

Clocks at the final layout, as late arrivals, are listed below.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
``lane_clk`` insertion from lane pin   226 to 241 ps   130 to 145 ps
capture flip-flop skew                 4.6 ps          4.4 ps
capture data-to-clock band             86.5 ps         38.6 ps
``core_clk`` insertion from lane pin   222 to 229 ps   130 to 139 ps
=====================================  ==============  ==============

The worst ``lane_clk`` insertion is about 271 ps from the top's pin once the top's port buffer is
added, against the limit of 300 ps. Two buffers at the ``core_clk`` pin hold ``core_clk`` back to
the lane tree, since ``scan_clk`` drives both trees in shift mode.

Sign-off
========

The run ended SIGNOFF FAIL with 24 checks passed. Its lines for the checks that did not pass read::

  structure  unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
             level_in[15], level_in[7]
  coverage   the bench does not build: %Error: Verilator internal fault, sorry.
  record     runs/signoff.csv has no row for xtc_lane: run once with --record, and commit it

The two level bits are ignored by design and are now listed. The coverage build fails inside
Verilator under ``--coverage-line``, which the plain bench build does not hit. Other figures of the
run: setup +4.05 ps and hold +4.03 ps at SS, clock skew 20.1 ps, port-register skew 9.5 ps, clock
slew 29.5 ps at TT, power 21.25 mW on the workload, IR drop 0.38% with the grid fed over all its
supply pins, mutants 96.7% and 95.0%.

Fed instead at the points where the top's M6 straps cross the lane's M5 supply pins, in a trial
``--only ir`` run on an earlier top floorplan, the drop was 0.98% on ``VDD``, at the top rows of
the capture strip, against the lane's 1.0%. The feed points are not yet in the configuration,
because the top's strap positions are still moving.

.. image:: images/r03_lane_final.png
