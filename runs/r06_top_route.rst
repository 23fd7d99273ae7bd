==================================================
R06 Top clock trees, routing and final layout
==================================================

The top of R02 was taken through its clock trees, global and detailed routing, repair on extracted
parasitics, the final database and the GDS merge (``make top-final``, 4 threads, commit 437fed7),
with the lane's views of R04. This record follows R05, whose global routes missed by up to 350 ps.

1. Clock trees
==============

``core_clk`` meets its SLVT port buffer under the north-centre pin and runs down the channel
between lanes 3 and 4 to the clock mux at the channel's foot. From there a binary spine along the
south strip reaches eight leaves, each node midway between the lane pins that it serves, so every
lane pin is the same wire length from the mux. Each leaf drives its lane's ``core_clk`` pin and the
root of a register tree for the top's registers nearest that lane. Each SRAM clock pin (25 fF, the
load of about 40 register clock pins) gets a last-level buffer of its own beside the nearest one of
its lane's tree. The lane pins are left as the spine makes them, and each register tree gets delay
stages until its mean arrival meets its lane's registers, taken as the lane pin's arrival plus the
lane view's ``max_clock_tree_path`` (214 ps at SS). ``axi_clk`` gets 18 delay stages after its mux,
so that scan_clk passes them in shift mode too. Each lane clock gets one buffer under its port.

Two faults of the first tries were mended in the flow:

- On a legal placement the layout tool's default legalizer moves the kept port buffers as well: one
  new cell pushed about 3,700 of them up to 60 um (+28% wire length), and ``lane7_clk`` reached its
  lane pin 170 ps after the port. The top's later stages use the diamond legalizer
  (``tools/xtc_top_hooks.tcl``) and hold the port buffers where placement put them. Without the
  latter, the legalizer after repair still moved 3,600 of them into the lane channels, and 162
  detector outputs broke their slew limit at sign-off.
- Nets that the flow makes carried their driver's name. Sign-off's SPEF reader then took the net
  for the instance and dropped its parasitics (STA-1652), so the spine looked 200 ps faster there
  than in the flow, and ``axi_clk`` to ``core_clk`` hold failed by 59 ps. Nets now take ``_out``.

2. Routability
==============

With the plan's 34.5 um south strip, the global route ended with 14 to 38 overflowing gcell edges,
all at the pin edges of the SRAMs and the south pins of lanes 3 and 4, where about 2,700 nets cross
for 2,900 tracks. Moving the SRAMs' pin edges within their gcells moved the overflow from lane 3 to
lane 4 and was dropped. The strip was raised to 37 um, which closed the global route. The detailed
router then stalled at about 250 violations after 27 minutes, mostly M7 shorts just above the south
edges of lanes 3 and 4. The guides had packed 7,500 tracks over what detailed routing fills; keeping
15% of each layer in hand brought that to 5,600.

3. Crossbar
===========

The broadcast wires were the cause of both the stall and the timing. Placement repair had strung
about 7,700 repeaters along the strip, and on global routes the hop from lane 0 to lane 7 fell from
+51 ps to -232 ps: the wires detoured through the crowded band on M2 to M4. Keeping those nets on M6
and M7 made it worse (-334 ps), as did splitting the taps from the trunks (-129 ps, with the channels
then crowded). The layout that closed puts one SLVT repeater per bit in each lane channel that the
bit passes (5,355 in all), with each bank tapped from the first channel that its bit reaches. Its
wires climb to M6 inside the channels and run over the lanes. The detailed route then ended with
0 violations in 83 s. On global routes the layout tool also cures the noise of wires over hardened blocks,
4. Results
==========

The repair on extracted parasitics before the final database (``eco.tcl``, commit 437fed7) took
the worst SS slack from -66.1 to -48.9 ps. The final stage report (``final.log``) read::

  final: SS        setup WNS   -48.9 ps  TNS   -1341.8 ps  hold WNS    33.0 ps  TNS       0.0 ps
  final: FF        setup WNS   178.7 ps  TNS       0.0 ps  hold WNS    10.5 ps  TNS       0.0 ps
  final: shift_FF  setup WNS   429.0 ps  TNS       0.0 ps  hold WNS    10.6 ps  TNS       0.0 ps
  final: crossbar hop lane 0 to lane 7: setup -48.9 / 178.7 ps, hold 475.4 / 331.3 ps (SS / FF)
  final: crossbar hop lane 7 to lane 0: setup -24.6 / 216.4 ps, hold 451.1 / 308.6 ps (SS / FF)
  final: SS core_clk all registers        2659 pins  min  496.0  mean  509.3  max  534.7  skew  38.7 ps
  final: SS lane0_clk pin  25.9 ps, lane registers 245.5 ps
  final: cells          38272
  final: hold_area_pct  4.15
  final: slvt_pct       13.8

The detailed route ended with 0 violations, and the global route with no overflow.

A whole sign-off run was started on this layout. It was stopped by the end of the session during
``drc``, so it wrote no verdict. The checks that had ended read::

  FAIL  structure    4 of 6 items passed
        fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
        fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[22] and 10 more
  FAIL  crossings    3 of 4 items passed
        fail reset/lane_rst_n: lane_rst_n[0] reaches u_lane0.lane_rst_n, which is no flip-flop ...
  FAIL  slack        38 of 39 items passed
        fail setup/func/SS: -0.03568 ns (at least 0), u_lane7/xb_dec_out[54] to u_lane0/xb_agg_in[150]; 60 of 12438 endpoints miss, by 1.025 ns in all
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.62 % (at most 2), 53.3 mV at xbar_trunk_5_dec_out_20__1 (197.046, 56.43)
        fail drop/VSS: 8.2007 % (at most 2), 57.4 mV at xbar_trunk_6_dec_out_94__3 (389.718, 62.64)

Lock, size, placement, design, grid, equiv, rtl, bench, macros, coverage, parasitics, electrical,
corners, gatesim, routing, power, lvs and mutants passed. Drc, clocks and the later checks did not
run.

.. image:: images/r06_top_final.png

5. Diagnosis
============

The two structure items and the lane reset are configuration. Bit 0 of both AXI responses is
constant, since the port answers OKAY or SLVERR only. The byte offset of the addresses and the write
data above bit 21 are unread by design. The lane resets go straight to the hardened lanes, which
synchronize them inside, so the reset scheme, which wants a flip-flop chain at the top, cannot hold.

The worst path spends 647 ps in the seven channel repeaters, 92 ps a span against about 40 ps that
a straight 96 um M6 wire gives. The route of one span (``xbar_trunk_7_dec_out_54__3_out``) shows
why: the taps of lane 3's two banks hang on the trunk net, and the router drew the whole net down
into the south strip, along the banks at y = 27 um and back up the next channel, 172 um of wire
with jogs on M4 and M5 where the straight span is 94 um. Each span then carried 37 to 48 fF and
its far end saw a slew of up to 214 ps.

The drop sits at the channel repeaters. The 5,271 repeaters draw 40 mW of the top's own 111 mW, and
in each channel the 776 of them stood packed in the lowest 30 um, where three M6 straps and one or
two 0.12 um M5 straps fed about 8 mA.

6. Fixes for the next run
=========================

- Each tap gets a buffer of its own beside its repeater, so that a trunk net has one far pin and
  runs straight on M6 over the lanes. The trunk nets keep to M6 and M7.
- Each trunk keeps one slot in every channel, and the slots spread over the whole channel height,
  four repeater and tap pairs to a row. The far sources take the lowest slots, nearest the banks.
- The grid is denser: M5 straps of 0.216 um, M6 of 0.544 um, and M7 to M9 at half their pitch.
- The structure and crossing items are listed in the sign-off configuration with their reasons.
