=================================
Sourwood-XTC Integration Notes
=================================

1 Block
=======

Sourwood-XTC is one octal's receive crosstalk canceller. The chip places 64 copies of ``xtc_top``,
one under each SerDes octal, with the north edge facing the octal's eight DSP tiles. Each copy holds
eight copies of the hardened lane partition ``xtc_lane``. The functional description is the
specification, and the ports and registers are given in the interface document.

2 Hand-off Views
================

``make handoff`` collects the views below into ``build/handoff/``, once both levels have passed a
whole sign-off run. The netlists and parasitics are the ones that sign-off extracted from the final
layouts.

=====================================  ================================================
View                                   Files
=====================================  ================================================
Layout                                 ``xtc_top.gds`` (lanes and SRAMs merged), ``xtc_lane.gds``
Netlists                               ``xtc_top.v``, ``xtc_lane.v`` (scan stitched)
Parasitics                             ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef`` per level
Lane abstract and timing               ``xtc_lane.lef``, ``xtc_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
Constraints                            ``xtc_top.func.sdc``, ``xtc_top.shift.sdc`` and the lane's
Capture table                          ``capture_table.rst``, per lane and corner
=====================================  ================================================

The constraints take their port delays from the mean clock arrival at the port registers through
the ``at_mean_arrival`` procedure of the sign-off tool's SDC helper, which they source. A chip-level
timing run without that helper needs the resolved delays, which ``write_sdc`` gives from the final
database.

3 Clocks
========

The clock inputs are listed below.

==============  ============  =====================================================================
Clock           Period        Integration requirement
==============  ============  =====================================================================
``core_clk``    0.9033 ns     from the octal PLL, locked to lane 0's recovered clock; north centre
``laneN_clk``   0.9033 ns     forwarded with lane N's bundle, any phase; centre of the bundle's pins
``axi_clk``     1.8066 ns     ``core_clk`` divided by two, rising edges aligned with ``core_clk``
``scan_clk``    10 ns         shift mode only
==============  ============  =====================================================================

The detector outputs are timed against the mean ``core_clk`` arrival at the ``det_q`` registers,
with 360 ps of output delay. The detector's capture clock must therefore be built with the same
insertion from the ``core_clk`` pin as the block's own tree, which the sign-off report of the top
gives per corner (figure ``clock_arrival_core_clk_func_CORNER_ns``). A detector clocked in phase with
the ``core_clk`` pin itself would see data up to one insertion delay late.

The lane bundles are captured on the next rising edge of their own forwarded clock, with data
changing 80 to 380 ps after that edge at the pins. ``axi_clk`` is timed as a synchronous clock, so
its divider must keep its rising edges within the block's clock uncertainty of ``core_clk``.

4 Bring-up
==========

The resets are asynchronous at the pins and active low. Their minimum lengths are 16 ``core_clk``
cycles for ``core_rst_n``, 8 ``axi_clk`` cycles for ``axi_aresetn`` and 16 ``laneN_clk`` cycles for
each ``lane_rst_n``. After reset adaptation is frozen and every slot is disabled.

Software brings the block up in this order: release the resets, wait until RUNNING shows all eight
lanes, find each lane's word trim by the procedure in the specification's elastic buffer section,
set the crossbar selects and enables, and clear FREEZE. Each lane reset repeats the trim search for
that lane.

5 Power
=======

Supplies are ``VDD`` and ``VSS``. The lane carries its supply pins on M5, and the top's mesh joins
them from M6 and reaches M8 and M9, where the chip's bumps feed it. The static IR-drop budget of 3%
per rail is shared as 1.0% inside the lane and 2.0% at the top. The SRAMs are counted at 2 mW each,
an estimate, since the kit's macro view carries no power data.

The top's drop is judged with each of its M9 straps fed along its whole length, so the chip's grid
must join every strap. With that feed the top drops 7.6% on VDD and 8.2% on VSS at the crossbar
repeaters in the lane channels (runs R08 and R09), well over its share, and the SRAMs and the lanes'
supply pins are over it too. Three attempts within this outline missed it (R07, R09). This is
open, and the chip's grid over the block should be planned for the drop as measured.

6 Status
========

The block is not signed off. The README's targets table lists every measured figure with the run
that gave it, and ``signoff/pending`` lists every open sign-off item with its cause.
