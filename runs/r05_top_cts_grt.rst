=================================================
R05 Top clock trees and first global routes
=================================================

The top of R02 was given its clock trees (``make top-cts``, 4 threads, commit d9f17fd):
``core_clk`` down the channel between lanes 3 and 4 to a spine along the south strip, register trees
under each lane balanced to the lane's own insertion, the SRAM clock pins on last-level buffers of
their own, and ``axi_clk`` held back to ``core_clk``. Repair ran at SS and FF in both modes.

The stage report after the trees reads::

  cts: SS        setup WNS    30.6 ps  TNS       0.0 ps  hold WNS    32.0 ps
  cts: FF        setup WNS   313.6 ps  TNS       0.0 ps  hold WNS     7.7 ps
  cts: crossbar hop lane 0 to lane 7: setup 51.4 / 357.1 ps, hold 506.9 / 321.8 ps (SS / FF)
  cts: crossbar hop lane 7 to lane 0: setup 56.7 / 343.8 ps, hold 517.1 / 324.1 ps (SS / FF)

Global routing of that tree on M2 to M7 with timing from the routes changed the picture. The first
global route reported::

  grt_routed: SS        setup WNS  -350.0 ps  TNS -158920.7 ps  hold WNS    29.0 ps
  grt_routed: FF        setup WNS    55.8 ps  TNS       0.0 ps  hold WNS   -70.7 ps
  grt_routed: crossbar hop lane 0 to lane 7: setup -334.2 / 72.3 ps (SS / FF)
  grt_routed: crossbar hop lane 7 to lane 0: setup -282.2 / 83.4 ps (SS / FF)

A later attempt on the same tree gave -255 ps at SS. The worst path runs from ``u_lane0/xb_dec_out``
through a chain of repair buffers along the lane row to ``u_lane7/xb_agg_in``, arriving at about
1,616 ps against 1,305 ps required: the broadcast wires take the lower, more resistive layers that the
placement estimate did not assume. The south strip was raised to 37 um (commit 1db81b4), which cleared
the overflow at the SRAM columns of lanes 3 and 4. The broadcast bus still has to be carried on M6 and
M7 with repeaters sized for those layers, as the plan describes, before detailed routing is worth its
time.

Not reached: detailed routing with timing met, the GDS, the whole sign-off of the top.
