=====================================================
R01 Lane synthesis, scan insertion and placement
=====================================================

The lane partition was synthesized at SS with RVT and LVT cells, floorplanned at 58% utilization,
given its scan flip-flops after the floorplan, stitched into eight chains after a first global
placement, and placed with timing repair (``make lane-place``, 4 threads, commit 91ccb48).

Cell count and TAPS
===================

The size of the lane follows the taps per aggressor most. Synthesis was run at each allowed value,
and the counts are listed below.

======  ===============  ==========================================
TAPS    Synthesis cells  Note
======  ===============  ==========================================
2       18,365
3       20,420           about 23,600 placed before the clock tree
4       23,148           misses by 88 ps on ideal wires at synthesis
======  ===============  ==========================================

TAPS stays at 3. Clock-tree and hold buffers are expected to take the lane to about 26,000 placed
cells, the nearest of the three to the planned 27,000.

Floorplan
=========

The netlist's 3,690 um2, 518 um2 for the scan swap, 129 um2 for 1,260 port buffers and a 3% allowance
give 4,448 um2, which at 58% needs a core of 7,669 um2. On the top's 0.432 x 2.16 um grid with the
plan's shape the die is 85.968 x 92.880 um. Capture, detector, aggressor and decision registers are
held in strips next to their pins: without that, capture flip-flops landed up to 135 um from their
pins.

Result
======

The stage report (``build/xtc_lane/reports/place_summary.txt``) reads::

  setup_wns_ps   19.9
  setup_tns_ps   0.0
  hold_wns_ps    33.3
  cells          23657
  flops          7115
  taps           1179
  utilization    58.73
  lvt_pct        41.0
  slvt_pct       0.0

The worst setup paths by group were ``eb_q`` to ``xb_dec_out`` (+22.5 ps), the final adder and
saturation at E+3 (+28.7 ps), ``xb_agg_in`` to ``agg_q`` (+31.8 ps) and the products and carry-save
stage at E+2 (+41.6 ps). The elastic buffer crossings had +198 ps (Gray pointer) and +519 ps (entries
into ``eb_q``). The target at placement, no worse than -45 ps, is met at every stage of the plan's
pipeline.

.. image:: images/r01_lane_place.png

Not checked in this run: clock trees (ideal clocks), hold repair, routing, parasitics. Placement
repeats bit for bit at the same thread count.
