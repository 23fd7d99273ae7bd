=================================
Sourwood-XTC Integration Notes
=================================

1 Block
=======

Sourwood-XTC is one octal's receive crosstalk canceller. The chip places 64 copies of ``xtc_top``,
one under each SerDes octal, with the north edge facing the octal's eight DSP tiles. Each copy holds
eight copies of the hardened lane partition ``xtc_lane``. The functional description is the
specification, and the ports and registers are given in the interface document. The top measures
772.416 x 137.970 um and the lane 85.968 x 92.880 um.

2 Hand-off Views
================

``make handoff`` collects the views below into ``build/handoff/`` from the layouts that the last
whole sign-off run of each level judged, and refuses a file that run did not judge. Its manifest
gives each file's checksum and the commit it came from, and each level's ``signoff.txt`` gives the
verdict of that run and its open items.

=====================================  ===========================================================
View                                   Files
=====================================  ===========================================================
Layout                                 ``xtc_top.gds`` (lanes and SRAMs merged), ``xtc_lane.gds``
Netlists                               ``xtc_top.v``, ``xtc_lane.v``, as sign-off timed them
Parasitics                             ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef`` per level
Lane abstract and timing               ``xtc_lane.lef``, ``xtc_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
Constraints                            ``*.func.sdc`` and ``*.shift.sdc`` per level, every delay
                                       resolved, in ps and fF
Pins                                   ``*_pins.tsv`` per level
Capture table                          ``capture_table.rst``, per lane and corner
=====================================  ===========================================================

The project's own constraints take their port delays from the mean clock arrival at the port
registers. The hand-off copies are written from the final netlists with those delays resolved, so
a chip-level timing run needs no helper.

3 Clocks
========

The clock inputs are listed below.

==============  ============  =====================================================================
Clock           Period        Integration requirement
==============  ============  =====================================================================
``core_clk``    0.9033 ns     from the octal PLL, locked to lane 0's recovered clock; north centre
``laneN_clk``   0.9033 ns     forwarded with lane N's bundle, any phase; centre of the bundle's pins
``axi_clk``     1.8066 ns     ``core_clk`` divided by two, rising edges aligned with ``core_clk``
``scan_clk``    10 ns         shift and scan capture only
==============  ============  =====================================================================

The detector outputs are timed against the mean ``core_clk`` arrival at the ``det_q`` registers,
with 360 ps of output delay. The detector's capture clock must therefore be built with the same
insertion from the ``core_clk`` pin as the block's own tree. The table below gives that insertion
and the arrivals at the lanes' pins from the top's sign-off run of the released layout (run
record R14, release 1.1; release 1.0 read 485.0, 384.1 and 328.6 ps).

==========================================  ==========  ==========  ==========
Figure                                      SS          TT          FF
==========================================  ==========  ==========  ==========
``core_clk`` insertion to the ``det_q``     488.3 ps    387.1 ps    331.4 ps
registers, mean (sign-off)
``core_clk`` arrival at every register,     509.1 to    \-          343.9 to
flat timing                                 533.9 ps                359.8 ps
``laneN_clk`` pin to capture registers,     255.0 to    \-          153.8 to
flat timing                                 255.6 ps                154.1 ps
==========================================  ==========  ==========  ==========

The lane bundles are captured on the next rising edge of their own forwarded clock, with data
changing 80 to 380 ps after that edge at the pins. ``axi_clk`` is timed as a synchronous clock, so
its divider must keep its rising edges within the block's clock uncertainty of ``core_clk``.

4 Scan
======

The top has 68 chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifted on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. Chains 0 to 63 pass through the lanes' eight chains in lane
order, and chains 64 to 67 hold the top's own flip-flops.

==================  ==============  =============================================================
Chains              Flip-flops      Contents
==================  ==============  =============================================================
8 N + 0 to 8 N + 4  864 or 865      lane N's ``laneN_clk`` registers (capture and elastic buffer)
8 N + 5 to 8 N + 7  929 or 930      lane N's ``core_clk`` registers
64, 65, 66          878, 878, 877   the top's registers
67                  89              the top's registers
==================  ==============  =============================================================

The scan flip-flops have only an inverted output, so a chain inverts where it passes an odd number
of them. The shift simulation of the final netlists gives each chain's length and inversion.

5 Bring-up
==========

The resets are asynchronous at the pins and active low. Their minimum lengths are 16 ``core_clk``
cycles for ``core_rst_n``, 8 ``axi_clk`` cycles for ``axi_aresetn`` and 16 ``laneN_clk`` cycles for
each ``lane_rst_n``. After reset adaptation is frozen and every slot is disabled.

Software brings the block up in this order: release the resets, wait until RUNNING shows all eight
lanes, find each lane's word trim by the procedure in the specification's elastic buffer section,
set the crossbar selects and enables, and clear FREEZE. Each lane reset repeats the trim search for
that lane.

6 Power
=======

Supplies are ``VDD`` and ``VSS``. The lane carries its supply pins on M5, and the top's mesh joins
them from M6 and reaches M8 and M9, where the chip's bumps feed it. The static IR-drop budget of 3%
per rail is shared as 1.0% inside the lane and 2.0% at the top. The SRAMs are counted at 2 mW each,
an estimate, since the kit's macro view carries no power data.

The top's drop is judged with each of its M9 straps fed along its whole length, so the chip's grid
must join every strap. The lane's drop is judged with the lane fed at the 1,792 (VDD) and 1,808
(VSS) points where the top's M6 supply wires cross its M5 supply pins. The drops of the released layouts are
given below.

======================================  ===========  ===========  ==========
Level                                   VDD          VSS          Share
======================================  ===========  ===========  ==========
Top, fed along its M9 straps            1.59%        1.44%        2.0%
Lane, fed at the top's M6 crossings     0.38%        0.39%        1.0%
Both added                              1.96%        1.83%        3%
======================================  ===========  ===========  ==========

The top's figures come from its sign-off run R14, with the lane read as its abstract, whose supply
pins are cut into one shape at each crossing of the top's M6 supply wires, so that the lane's current
enters the top's grid where the lane draws it. The top's worst points are the crossbar root
buffers under lane 4's pins in the south strip. The lane's figures come from its sign-off run
R13. An integrator who reads the lane's abstract into another drop analysis
should keep those shapes, since a solver that draws a block's current at the middle of each
supply shape put the whole lane at mid-height with one shape a stripe (2.22% at the top, R10).

7 Status
========

Both levels are signed off in their whole runs: the lane in R13, the top in R14, with the drops of
section 6. With the crossbar trunks' coupling doubled, the hops from the end lanes miss setup by
up to 207.7 ps at SS (lane 6 to lane 0), while as extracted every hop meets by 7.8 ps or more. The README's targets
table lists every measured figure with the run that gave it, and ``signoff/pending`` lists every
open item with its cause.
