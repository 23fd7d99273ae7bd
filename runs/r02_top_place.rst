=============================================
R02 Top synthesis, floorplan and placement
=============================================

The top was synthesized with the eight lanes as instances of the hardened partition (timed by the
lane's SS view from R01) and the 16 SRAM macros, floorplanned with the lane row under the north edge
and the SRAMs in the south strip, and placed with timing repair (``make top-place``, 3 threads,
commit adc4df5).

Floorplan change
================

A test global route of the plan's 28 um south strip needed up to 265% of the tracks across the SRAM
columns, where about 1,500 nets cross each column, and left about 48,000 tracks of overflow. The
strip was widened to 34.5 um, after which 2 gcell edges overflowed (peak 144%). The outline is now
772.4 x 135.5 um (5.7:1) against the plan's 770 x 128 um. The specification's floorplan table carries
the plan's figures until the outline is frozen.

A second attempt placed 5,432 fixed repeaters in the inter-lane channels, one per crossbar bit and
channel, as the plan describes. Slack fell to -1,620 ps because the placer buffered the trunk wires
over the lanes again, so the repeaters are left to timing repair, which places them about 60 um apart
in the strip under the lanes.

Result
======

The stage report reads::

  report: cells placed           37401
  report:   logic                13081
  report:   buffers              21594
  report:   registers and ICG     2726
  report: taps and end caps       9008
  report: cell area             4783.1 um2 over   27198.3 um2 of rows, 17.6%

Setup slack is +22.0 ps (TNS 0) and hold +41.6 ps, with ideal clocks. The crossbar hops, with the
lane's own 88 ps clock-to-output and no clock skew yet, are listed below.

===============  ========  ==========  =======
Hop              Arrival   Required    Slack
===============  ========  ==========  =======
lane 0 to 7      740.9 ps  820.7 ps    +79.8
lane 7 to 0      710.3 ps  806.0 ps    +95.7
===============  ========  ==========  =======

Misses and open points
======================

- The placed top holds 37,401 cells against the plan's ceiling of 36,000. The buffers are 7,142 port
  buffers, about 9,070 crossbar repeaters, 1,613 on SRAM reads and about 3,600 from other repair. The
  plan's ceiling left out the repeaters. The synthesized netlist (15,771 cells) is well inside the
  size bar of the specification.
- Clock tree, hold, routing and IR drop of the grid are not yet run at the top.

.. image:: images/r02_top_place.png
