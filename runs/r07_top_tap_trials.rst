==================================================
R07 Top crossbar taps and trunks, global-route trials
==================================================

R06 left the crossbar hop 36 ps short at SS and the channels 7.6% down on VDD. Its diagnosis was
that the taps of each span hung on the trunk wire, so that the router drew the trunk through the
south strip, and that the 776 repeaters of a channel stood packed in its lowest 30 um. The trials
below changed the crossbar stage of the global route (``crossbar_trunks.tcl``) on the clock trees
of one placement (``make top-final``, 4 threads up to trial 7 and 8 from trial 8 on). All of them
had a denser grid than R06: M5 straps of 0.216 um for 0.12, M6 of 0.544 um for 0.288, and M7 to M9
at half their pitch. Each was judged on the global routes before repair (``grt_routed`` in
``grt.log``). None was kept.

1. Trials
=========

The table lists the tap buffer's place, the trunks' slots, the global-route overflow and the two
farthest hops at SS. Trial 0 is R06's layout at the same stage.

=====  ===================================  ==============================  =========  ==============
Trial  Tap                                  Trunk slots                     Overflow   Hops 0-7 / 7-0
=====  ===================================  ==============================  =========  ==============
0      none, taps on the trunk wire         lowest 30 um, by creation       0          -59 ps (grt)
1      beside the repeater, in the channel  whole channel, 4 pairs a row    55,426     not timed
2      amid the bank, in the strip          lowest 52 um, 7 a row           2,608      -44 / -134
3      amid the bank                        whole channel, 7 a row          1,412      -4 / -14
4      along the lane's foot, whole width   whole channel, 7 a row          11,586     -163 / -222
5      along the lane's foot, SRAM gap      whole channel, 7 a row          12,267     -148 / -141
6      amid the bank, length bound          whole channel, 7 a row          1,421      +11 / -49
7      amid the bank                        whole channel, 4 a row          1,426      +9 / -54
8      channel west of the bank's lane      whole channel, 4 a row          44,225     not timed
9      as 7, banks spread along the foot    whole channel, 4 a row          (high)     -163 / -166
10     none, taps on the trunk wire         lowest 30 um, by creation       4,271      -128 / -73
=====  ===================================  ==============================  =========  ==============

Trials 4 to 6 also bounded each trunk net's length at 1.1 times its straight route plus 5 um, by
the router's per-net length setting. The routes kept their detours, so the bound was dropped.

Trial 7 was taken through detailed routing at 8 threads. The router ended after 9 rounds with 9,736
violations (``DRT-9910``, the count falling from 22,522 to 13,340 in 16 passes), and extraction on
the repair's first step then found 2,518 shorts (``RCX-0577``). Of the 18,622 violations of one
middle round, 93% lay between y = 20 and 40 um, the band over the SRAMs and the top of the gap
between them, at 10 to 40 um into each lane, the most in lanes 3 and 4::

  layers   M6 5201  M7 3003  M4 2164  M5 1689  V6 1661  M2 1627  M3 1494
  y (um)   20-25 4342  25-30 8668  30-35 3237  35-40 1593

2. Diagnosis
============

A lane's select bank, which takes 679 trunk bits (seven sources of 97 bits), stands under the
lane's crossbar inputs, in about 20 um of the band over its SRAMs. Whatever drives a bank's taps,
679 wires must cross the lane's south edge into that patch. Over a lane only M7 runs north and
south, with about 13 tracks a micron, so the patch offers about 270 tracks. The routes that did not
fit there came in through the band from either side, and the band already carries the SRAM read
and write buses to the LMS engine at the die's centre, which is why lanes 3 and 4 were the worst.

- With a tap buffer amid the bank (trials 2, 3, 6, 7), the trunk nets kept steps and detours of
  60 to 90 um on M7 near the banks, and a span cost 70 to 95 ps against about 45 ps for a straight
  one. West-running spans, whose drop hangs at their far end, were the slowest.
- With the buffers in the channels (1, 8), each tap wire crossed the lane on M6 and M7 to the bank.
- Spreading the tap buffers along the lane's foot (4, 5) put the wires to the banks in the band.
- Spreading the banks themselves (9) left their neighbours behind and lengthened every path
  through them.

Trial 10 put R06's own trunks and taps on the denser grid, which alone took the route from no
overflow to 4,271 tracks: the wider M5 and M6 straps and the doubled M7 straps take tracks in the
strip that R06's routes had used.

The strip, not the trunks, bounds the crossbar. Closing the hop takes more room for the band at
the banks or a bank layout that the lanes' crossbar pins allow to spread. That changes the outline
or the lane's pins, and was not done here. The channel drop needs straps of its own in the channels
rather than a denser grid over the whole die, which the strip cannot spare.

3. Kept for the next run
========================

- R06's grid, trunks and taps, which route clean.
- The repair on extracted parasitics may take SLVT for any cell the kit allows, for the select
  banks on the hop's path.
- The top's stages run at 8 threads.
