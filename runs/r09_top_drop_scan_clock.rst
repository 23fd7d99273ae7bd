======================================================
R09 Top static drop trials and scan-input hold padding
======================================================

R08 left the top's static drop at 7.61% on VDD and 8.19% on VSS against its 2% share, and flat
timing showed shift-mode hold missing by 232 ps at the far lanes' scan inputs. This run studied
the drop on R08's final database, tried four layouts with local straps, and kept only the hold
padding of the lanes' scan inputs. All layouts ran ``make top-final`` at 8 threads with the lane
of R04.

1. Where the drop comes from
============================

The grid of R08's final database was drawn again in an analysis session, with sign-off's power of
each instance, every M9 strap fed and the technology LEF's resistances. The session read 7.96% and
8.67% where sign-off read 7.61% and 8.19%. Scaling the crossbar repeaters' power or the rest of the
design apart shows three hot spots, each over the share on its own:

==========================================  ===============  ===============
Load                                        VDD              VSS
==========================================  ===============  ===============
All instances                               7.96%            8.67%
Crossbar repeaters alone                    7.22%            7.66%
All but the repeaters (worst at an SRAM)    6.65%            4.41%
==========================================  ===============  ===============

The repeaters (5,271 ``BUFx12f`` SLVT, 39.8 mW, of which 17.8 mW internal and 21.8 mW switching)
stand about 750 to a channel in a stack 8 um wide and 30 um tall, some 8 mA a rail, nine times the
die's mean current density. Sign-off put the SRAMs at 4.6% and 4.0% and the lanes' supply pins at
4.2% and 6.1%. The M2 rails carry each row's current up to 2.7 um to the next M5 strap of its net,
so the rails and the M5 straps in the channels take most of the drop there.

2. Grids tried in the analysis session
======================================

Each change below was put on R08's database alone, worst drop VDD / VSS:

========================================================================================  ==============
Grid                                                                                      Worst drop
========================================================================================  ==============
As built                                                                                  7.96% / 8.67%
M8 and M9 2.0 um wide (the kit's widest), M8 every 5.4 um, M9 every 10.8 um               6.81% / 7.09%
M7 every 10.8 um                                                                          5.99% / 7.38%
M6 0.576 um wide                                                                          6.62% / 7.15%
Dense: M5 0.216, M6 0.576 every 5.4, M7 every 10.8, M8 and M9 2.0 every 10.8 and 21.6 um  1.87% / 2.28%
Local straps: channels, SRAM columns, lanes (below), M8 and M9 as in the dense grid       1.65% / 1.64%
========================================================================================  ==============

The dense grid over the whole die closes the drop on paper, but R07 showed that wider M5 and M6
straps and doubled M7 over the south strip overflow its routes. The local straps add, only where
the current is drawn: M5 every 0.54 um over each channel's stack, on the core straps' lattice so
that no strap of one net comes near one of the other; three M7 pairs over each channel; M5 every
1.08 um over each SRAM and M7 pairs over its column; M6 twice as often over the lanes.

3. Layouts with local straps
============================

============================================  =========  =============================  =============
Layout                                        Global rt  Hop 0-7 / 7-0, SS              Worst SS, end
============================================  =========  =============================  =============
A: local straps the full height of the die    overflow   \-                             stage stopped
B: straps cut out of the strip, stack as R08  overflow   \-                             stage stopped
C: B, stack on every other row (60 um)        routes     \-                             -67.3 ps
D: B, M5 over the stack's middle 5 um only    routes     -238.9 / -62.7 ps (global rt)  -146.0 ps
============================================  =========  =============================  =============

The last column is the final stage's worst setup slack at SS, after the repair on extracted
parasitics, against +15.8 ps for R08. A overflowed at the channels' feet and in the band over the
SRAMs, where the straps' via stacks took M2 to M4 from the strip's east-west routes. B, with the straps cut to the lanes' row and the SRAM footprints, still
overflowed in the stacks, where about 1,130 nets leave a region of 11 by 22 um on some 1,180
tracks. C halved the stack's density and routed, and the analysis session put it at 1.65% and
1.51%, but its upper repeaters' taps pulled the trunks down into the strip and back, 150 to 165 ps
a span against about 50 ps for a straight one. D kept R08's dense stack with fewer straps and lost
timing all along the hop on global routes. C and D also carried the stack order and the scan clock
spine below.

Four more global routes separated the causes, read before repair:

==================================================  =================  ==============
Grid and stack                                      Hop 0-7 / 7-0, SS  Worst SS
==================================================  =================  ==============
R08 as committed (rebuilt)                          -45.8 / -2.9 ps    -115.1 ps
R08's grid, stacks by chain length, scan spine      -98.3 / -0.6 ps    -114.2 ps
D without the lane M6 straps                        -211.4 / -93.4 ps  -211.4 ps
D without the channel straps                        -135.0 / -69.8 ps  -167.0 ps
==================================================  =================  ==============

Ordering each stack by chain length, which puts both seven-channel chains in the lowest rows,
together with the scan clock spine of section 4, took the final setup slack from +15.8 ps (R08) to
-96.5 ps. The trunks of those chains crowding M6 over the lanes' foot is the likely cause, but the
run did not separate it from the spine's share. Each strap set costs the hop on its own. The drop cannot be closed inside this outline
and crossbar plan without giving up the hop, so the grid, stacks and taps stay as in R08 and the
drop stays open. Closing it needs fewer or smaller repeaters per channel, wider channels within
the 12 um limit, or a crossbar plan that spreads the broadcast's current, each a change of the
architecture.

Two flow faults found on the way were fixed only in the trial scripts, since R08's stacks are
kept: a repeater set off its row's site or in a row of the other orientation counts as unplaced,
and the legalizer moved such cells up to 140 um, most of them into the strip.

4. Shift-mode hold at the lanes' scan inputs
============================================

Placement repair had strung the lanes' ``scan_clk`` pins along one buffered net, which reached
lane 0 about 380 ps after lane 2. Two layouts hung the eight pins on a binary spine of their own
instead, built like the ``core_clk`` spine, which reached every lane pin within 1.2 ps::

  cts: lane 0 scan_clk pin 330.0 ps, shift registers 555.9 ps against 512.5 ps, 0 delay stages
  cts: lane 7 scan_clk pin 329.2 ps, shift registers 555.1 ps against 512.5 ps, 0 delay stages

Both moved enough of the layout to lose the functional hop, which R08 meets by a few ps:

============================================  ================================
Where the spine was built                     Final worst setup at SS (flow)
============================================  ================================
None (R08, rebuilt: the same database)        +15.8 ps
Clock tree stage                              -60.7 ps
First repair round on the routed top          -11.1 ps
============================================  ================================

The rebuilt R08 matched the committed run to the tenth of a ps in every mode and corner, so the
flow repeats exactly at 8 threads. The kept fix leaves R08's clock nets as they are and pads the
data instead, as a scripted step at the end of the repair on the routed top (``scan_hold.tcl``):
each lane input that a ``scan_in`` port drives gets a chain of delay cells between the port and
its buffer, sized from R08's flat hold slacks per lane at FF with 25 ps of margin. Flat timing from
R08's final netlists read, per lane, in ps:

======  ========  ========  ========  ======  ======  ======  =======  ========
Corner  Lane 0    Lane 1    Lane 2    Lane 3  Lane 4  Lane 5  Lane 6   Lane 7
======  ========  ========  ========  ======  ======  ======  =======  ========
SS      -232.1    -155.5    +55.0     +129.3  +123.7  +123.0  -88.0    -179.3
FF      -102.9    -63.3     +3.4      +7.1    +11.9   +11.3   -26.1    -70.0
Cells   4         3         1         1       1       1       2        3
======  ========  ========  ========  ======  ======  ======  =======  ========

The padding added 128 delay cells, one to four on each of the 64 lane chain inputs. Placed after
the port's buffer, the delay cells' weak outputs broke the slew limit at 23 lane pins (0.411 ns
against 0.304 ns), which sign-off's ``electrical`` group caught, so they now sit between the port
and its buffer. The final stage then read the same timing as R08::

  final: SS        setup WNS    15.8 ps  TNS       0.0 ps  hold WNS    24.5 ps  TNS       0.0 ps
  final: FF        setup WNS   244.7 ps  TNS       0.0 ps  hold WNS     8.9 ps  TNS       0.0 ps
  final: shift_FF  setup WNS   429.0 ps  TNS       0.0 ps  hold WNS     8.9 ps  TNS       0.0 ps
  scan_hold: 128 delay cells on the lanes' scan inputs

Flat hold from each lane's ``scan_in`` ports, same netlists and sign-off's parasitics, in ps:

======  ======  ======  ======  ======  ======  ======  ======  ======
Corner  Lane 0  Lane 1  Lane 2  Lane 3  Lane 4  Lane 5  Lane 6  Lane 7
======  ======  ======  ======  ======  ======  ======  ======  ======
SS      +64.0   +68.4   +130.8  +207.2  +214.6  +206.6  +63.8   +56.2
FF      +47.2   +50.9   +43.9   +48.1   +56.5   +49.3   +52.6   +44.4
======  ======  ======  ======  ======  ======  ======  ======  ======

5. Sign-off and own checks
==========================

The whole sign-off run of the kept layout (``signoff run signoff/xtc_top.toml --record``, commit
0f6023e) took 35 minutes and ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 7.6124 % (at most 2), 53.3 mV at xbar_trunk_5_dec_out_20__1 (197.046, 56.43)
        fail drop/VSS: 8.1886 % (at most 2), 57.3 mV at xbar_trunk_6_dec_out_69__3 (389.718, 61.56)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 219 of the die's 1092 windows; --seed draws others
  figures: ... power_mw=312.97 period_ns=0.9033 setup_slack_ns=0.001099 hold_slack_ns=0.008688 ...
  SIGNOFF OPEN xtc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks-final`` on that run's netlists and parasitics passed five of its eight checks,
``check-flat-timing`` now among them::

  setup_slack_ps_func_SS 0.2        hold_slack_ps_func_SS 18.5
  setup_slack_ps_shift_SS 6596.2    hold_slack_ps_shift_SS 18.5
  setup_slack_ps_shift_FF 7346.0    hold_slack_ps_shift_FF 6.0
  own-checks: PASS check-flat-timing
  FAIL crossbar_skew_ps_SS 71.3 (at most 50)
  FAIL lane_utilization_pct 62.86 (target 58 +- 2)
  ir_drop_VDD_sum_pct 7.99          ir_drop_VSS_sum_pct 8.546
  own-checks: 3 of 8 failed

==============================================  ==================  ==================
Figure                                          R08                 R09
==============================================  ==================  ==================
Sign-off setup / hold, worst mode and corner    +1.1 / +8.7 ps      +1.1 / +8.7 ps
Static drop, VDD / VSS                          7.61% / 8.19%       7.61% / 8.19%
Flat shift-mode hold, SS / FF                   -232.1 / -102.9 ps  +18.5 / +6.0 ps
Cells placed                                    38,309              38,437
Checks passed, sign-off / own                   29 / 4 of 8         28 / 5 of 8
==============================================  ==================  ==================

6. Clean rebuild
================

``make signoff`` ran on a clean clone of commit 25c9349 in 64 minutes. A first clean run, on
0f6023e, stopped at the top's synthesis for want of the lane's abstract, since only the lane's
sign-off had been built; the views are now a step of their own. The second run read::

  PASS  lane                      1188 s
  PASS  lane_views                  18 s
  PASS  top                       2498 s
  FAIL  own_checks
  ci: 3 passed, 1 failed

The lane ended SIGNOFF PASS with R04's figures and the top SIGNOFF OPEN (29 passed, open: ir)
with this run's, setup +1.1 ps and hold +8.7 ps, and its ``record`` check passed on all 17 figures
that ``runs/signoff.csv`` holds for the top. The own scripts failed on the same three checks as above.

Not run here: a spread of the repeaters across wider channels, smaller repeaters on the shorter
chains, and a crossbar plan with fewer repeaters per channel. Each changes the architecture.
