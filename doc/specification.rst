==========================
Sourwood-XTC Specification
==========================

1 Design
========

Sourwood-XTC is the receive crosstalk canceller of one 106G PAM4 SerDes octal, built in ASAP7. Every
cycle of ``core_clk`` (1.107 GHz, 0.9033 ns) each of the eight lanes takes 48 soft samples of 8 bits
and 48 tentative PAM4 decisions from its DSP tile, subtracts the crosstalk of two aggressor lanes, and
returns 48 corrected samples to its detector. The block carries 384 samples a cycle, 425.1 GS/s.

The design has two levels. The hardened lane partition ``xtc_lane`` is placed eight times
(``u_lane0`` to ``u_lane7``). The top ``xtc_top`` holds the crossbar, the snapshot memories and LMS
engine, the AXI4-Lite register file, and the clock and reset roots. Each lane captures its bundle on
its own forwarded clock, moves it into ``core_clk`` through an eight-entry elastic buffer, sends its
decisions to the crossbar, and runs a three-tap FIR against the two aggressor streams that the
crossbar returns. The LMS engine adapts the FIR coefficients from 128-cycle snapshots of decisions
and error signs.

The design constants are listed below. They are defined once in the package ``xtc_pkg``, and the
lane is instantiated without parameter overrides.

==============  =====  ==========================================================
Constant        Value  Meaning
==============  =====  ==========================================================
``LANES``       8      lanes
``SAMPLES``     48     samples per lane and cycle
``SOFT_W``      8      soft sample width, two's complement
``TAPS``        3      taps per aggressor (2 to 4 allowed)
``COEF_W``      6      coefficient width, two's complement, -32 to +31
``SLOTS``       2      aggressor slots per victim lane
``EB_DEPTH``    8      elastic buffer entries
``SNAP_DEPTH``  128    snapshot cycles
==============  =====  ==========================================================

2 Function
==========

2.1 Data Formats
----------------

A lane word is 480 bits. Soft sample i (i = 0 to 47) is ``soft[8*i +: 8]``, signed, and decision i
is ``dec[2*i +: 2]``. Sample 0 is the earliest symbol of the word. A decision is coded in sign and
magnitude, which is also the PAM4 Gray order. Bit 1 set means a negative level and bit 0 set means
an outer level.

The decision code is given in the following table.

=========  =====  ================
Code       Level  Nominal value
=========  =====  ================
``00``     +1     +INNER
``01``     +3     +OUTER
``10``     -1     -INNER
``11``     -3     -OUTER
=========  =====  ================

INNER and OUTER are the 7-bit magnitudes held in the LEVELS register (reset 32 and 96). Each sits in
an 8-bit field whose bit 7 reads back as written and is ignored by the slicer.

2.2 FIR
-------

For victim lane v and word n, corrected sample i is

.. math::

   y(i) = x(i) - \sum_{s=0}^{1} \sum_{t=0}^{TAPS-1} c(s,t) \, L\big(d_s(i-k)\big) \, a_s(i-k),
   \qquad k = t - 1

where x is the victim's own soft sample of word n, c(s,t) is the coefficient of slot s and tap t,
L maps a decision code to -3, -1, +1 or +3, and d_s(j) is decision j of the aggressor word that slot
s delivers. Tap t = 0 (k = -1) weights the following symbol, t = 1 (k = 0) the same symbol and t = 2
(k = +1) the preceding one.

Taps reach across word edges. A decision index j below 0 is taken from the previous aggressor word
(j + 48) and an index above 47 from the next aggressor word (j - 48). With three taps that concerns
only sample 0 at k = +1 and sample 47 at k = -1, so the FIR needs aggressor word n + 1 before it
can finish word n.

The valid rules are the following:

* a_s(j) is the valid bit of the aggressor word that the decision is taken from (word n - 1, n or
  n + 1). An invalid word forces every product that uses it to zero, because code ``00`` is a
  nonzero level.
* If the victim's own word n is invalid, all 48 outputs and all 24 error signs of that word are
  zero.

The products are exact and the sum fits 12 bits (at most 128 + 6 x 32 x 3 = 704 in magnitude). The
detector output is det(i) = y(i) saturated to -128 and +127.

2.3 Error Slicing
-----------------

The slicer gives one error sign for each even sample (i = 0, 2, ..., 46), stored at bit i/2 of the
24-bit error word. The sign is 1 when det(i) is less than the nominal value of the victim's own
tentative decision i of the same word (signed compare), else 0. A zero error therefore counts as
positive. The nominal value is +INNER, +OUTER, -INNER or -OUTER as in section 2.1.

2.4 Crossbar
------------

Each victim lane has two slots. Each slot has a 3-bit source lane and an enable in the SEL register
of its victim. The crossbar holds the source as a 7-bit one-hot select over the seven other lanes,
so a source equal to the victim itself gives an all-zero select. A slot is legal when it is enabled
and its source is another lane.

The slot valid bit is the AND of the slot being legal and the source lane's valid bit. The
decisions of an invalid slot are delivered as zero. A lane's valid bit is 0 while its read side is
not running, which includes every cycle of its own reset. The crossbar hop from one lane's
``eb_q`` to another lane's ``agg_q`` takes exactly one cycle for every pair of lanes.

2.5 Snapshot
------------

The snapshot stores 128 consecutive cycles of all eight lanes at once. Each lane's decisions and
valid bit are delayed four cycles, so that they meet the error signs of the same word. Lane N
writes one 128-bit word per cycle into its SRAM pair at address a.

The word layout is given in the following table.

=================  =========  ====================================
SRAM               Bits       Content
=================  =========  ====================================
``u_sram_N_0``     [63:0]     decisions 0 to 31 (``dec[63:0]``)
``u_sram_N_1``     [31:0]     decisions 32 to 47 (``dec[95:64]``)
``u_sram_N_1``     [55:32]    error signs ``err[23:0]``
``u_sram_N_1``     [56]       valid bit of the word
``u_sram_N_1``     [63:57]    zero
=================  =========  ====================================

A lane in reset writes all-zero words, so its valid bit is 0 at every address of that time.

2.6 LMS Update
--------------

An LMS cycle runs while FREEZE is 0. It captures 128 consecutive cycles to addresses 0 to 127, then
makes eight passes, one per victim lane in the order 0 to 7. A pass reads the 128 addresses of the
victim's pair and of its two aggressors' pairs. For every legal slot s and tap t (k = t - 1) it
forms the sign-sign correlation

.. math::

   S(s,t) = \sum_{a=0}^{127} \; \sum_{i=0,2,\ldots,46} \big(\text{agree} ? +1 : -1\big)

where a term agrees when the victim's error sign at address a and sample i equals the sign bit (bit
1 of the code) of the aggressor decision i - k. S is the count of agreements minus the count of
disagreements, so it can take either sign. A decision index i - k below 0 is taken from address a - 1,
and the term is left out at a = 0. With even i and at most four taps, i - k never exceeds 47.

A term is left out unless the victim's valid bit at address a and the aggressor's valid bit at the
address that the decision comes from are both 1. At the end of the pass each legal slot's
coefficients step by one LSB in the direction of their sums, c(s,t) = c(s,t) + sign(S(s,t)),
saturated to -32 and +31. A zero sum holds the coefficient. Slots that are disabled or select their
own lane are skipped, and their coefficients stay zero.

After the eighth pass the update counter UPDATES increments and the next snapshot starts. A full
update takes about 1,200 cycles. Clearing FREEZE starts a new LMS cycle with a fresh snapshot.
Setting FREEZE aborts the snapshot or pass under way at once, and no coefficient is written back in
a cycle in which the core-side FREEZE bit is 1. The order of these events against register writes
is specified in the Sourwood-XTC Interface, section 4.

A write that changes a slot's source or enable clears that slot's coefficients to zero and discards
its sums of the pass under way, and the clear wins over a write-back in the same cycle. A pass that
starts after the change uses the new source, reading it from a snapshot that was taken before the
change.

2.7 Reference Model
-------------------

The Python model in ``model/`` implements sections 2.1 to 2.6 and the read control of section 4 bit
for bit at word level. It generates the test cases in ``tests/cases/``, and ``make model-test``
checks it against hand-worked examples.

3 Lane Pipeline and Latency
===========================

3.1 Pipeline
------------

A word passes the registers below. Launch is the ``lane_clk`` edge at which the DSP tile launches the
word, and E is the ``core_clk`` edge at which the word enters the elastic buffer's read register.

The pipeline of one lane is given in the following table.

=================================  ===================  ===========  ============
Register                           Content              Clock        Edge
=================================  ===================  ===========  ============
``cap_q``                          decisions and soft   lane_clk     launch + 1
entry[wptr], ``wgray``             word, pointer        lane_clk     launch + 2
``eb_q``, ``eb_valid``             word, to crossbar    core_clk     E
``agg_q``, ``soft_d``              2 x 97, 480 bits     core_clk     E + 1
carry-save pairs, edge history     2 x 12 per sample    core_clk     E + 2
``det_q``                          384, to det_out      core_clk     E + 3
``err_q``                          24, to the top       core_clk     E + 4
=================================  ===================  ===========  ============

At E + 1 the lane holds its own word n and both aggressor words n. Every product of word n is
selected from precomputed c and 3c and reduced to a carry-save pair in the cycle to E + 2, except
the two k = -1 products of sample 47. In the cycle to E + 3 the aggressor register holds word n + 1,
so sample 47 adds those two products, and every sample runs its 12-bit final adder and saturation.
The edge history keeps the word n - 1 decisions and valid bits that sample 0 needs at k = +1.

3.2 Latency
-----------

The latency runs from the launching ``lane_clk`` edge at the pin to a settled detector output at the
pin. The write pointer changes at launch + 2 plus the lane clock insertion I_lane and the
clock-to-output time of ``wgray``. The first synchronizer stage takes it at the next ``core_clk``
edge that meets its setup time. That edge is w later, where w lies between 0 and one period T and
depends only on the phase of the forwarded clock. The read register loads two edges after the first
stage and ``det_q`` three edges after that. The ``core_clk`` insertion appears both at the
synchronizer and at ``det_q``, so it cancels. The latency of a lane with trim 0 is therefore

.. math::

   \lambda = 7T + K + w, \qquad K = I_{lane} + t_{cq} + t_{su} + t_{out}

where t_cq and t_su belong to the pointer register and the first synchronizer stage, and t_out is
the path from the ``det_q`` clock pin to the ``laneN_det`` pin, clock-to-output included. A lane
with trim 1 adds T.

Word trim is applied only to lanes that reach ``eb_q`` one cycle before the latest lane (section
4.4), so that word n of every lane then reaches ``eb_q`` at the same edge. Since w is at most T, a
lane with trim 0 has a latency of at most 8T + K and a trimmed lane at most 9T + K. The bound at the
limits is derived in the table below.

=================================================  ============  ==========
Term                                               Value (ps)    Source
=================================================  ============  ==========
9T                                                 8,129.7       period
I_lane, lane clock insertion                       300.0         limit
t_cq + t_su of pointer and first stage             70.0          estimate
t_out, det_q clock to pin, within the port budget  516.3         T - 360 - 27
Latency at the limits                              9,016.0       9.98 cycles
Bound, 11 cycles                                   9,936.3
Margin                                             920.3
=================================================  ============  ==========

After a forwarded-clock phase step that the read window absorbs (section 4.2), the read edge stays,
so the latency stays under 9T + K with trim 0 and under 10T + K with trim 1, 10.98 cycles at the
limits, until the read side restarts.

The table below gives the latency at eight phases spread over one period, for the estimated values
I_lane = 250 ps, t_out = 100 ps and a ``core_clk`` insertion of 540 ps at the synchronizer (K = 465
ps, estimates). Phase is the delay of the ``laneN_clk`` edge after the ``core_clk`` edge at the pins.
A lane that needs trim 1 at a phase shows the trimmed column.

==========  ========  ==============  =========  ============  =========
Phase (ps)  w (ps)    Trim 0 (ps)     Cycles     Trim 1 (ps)   Cycles
==========  ========  ==============  =========  ============  =========
0.0         220.0     7,008.1         7.76       7,911.4       8.76
112.9       107.1     6,895.2         7.63       7,798.5       8.63
225.8       897.5     7,685.6         8.51       8,588.9       9.51
338.7       784.6     7,572.7         8.38       8,476.0       9.38
451.6       671.6     7,459.7         8.26       8,363.0       9.26
564.6       558.7     7,346.8         8.13       8,250.1       9.13
677.5       445.8     7,233.9         8.01       8,137.2       9.01
790.4       332.9     7,121.0         7.88       8,024.3       8.88
==========  ========  ==============  =========  ============  =========

A phase near 220 ps puts the pointer change within the synchronizer's aperture, so the stage may
resolve either way and w is close to 0 or close to T. The latency then differs by one cycle between
resets, and the trim procedure of section 4.4 must be repeated after every reset.

.. Generated by scripts/phase_table.py from gates.log, the gate-level run on the final netlists of both levels, with the kit cell models and no delays. Do not edit.

The phases run of the testbench moves every lane's forwarded clock through the eight phases k T / 8 and
through the phases 10 and 5 ps either side of a ``core_clk`` edge, with the lanes in reset while their
clocks move. Each step sets eight phases at once, so lanes on either side of an edge meet in the
crossbar. In each step a marked word of every lane is followed from its launching ``laneN_clk`` edge to
its ``det_q`` edge, and every other word measured in the step must take the same number of cycles. A
latency adds 1,143.3 ps to that edge, which is 600 ps of ``core_clk`` insertion and the output path of
one period less the 360 ps output delay. The figures come from the gate-level run on the final netlists
of both levels, with the kit cell models and no delays. The RTL runs in the simulator and in Verilator
gave exactly the same figures.

The table below gives the latency in ``core_clk`` cycles with trim 0. Phase is the nominal delay of the
``laneN_clk`` edge after a ``core_clk`` edge at the pins, and Offset is the delay measured in the run at
the simulator's 1 ps resolution. Word n is launched at the ``laneN_clk`` edge that follows ``core_clk``
edge n by the phase, and Read is the edge at which it reaches ``eb_q``, as n plus that number. The bench
moves a ``laneN_clk`` edge that falls within 1.5 ps of either ``core_clk`` edge 3 ps later, since events
at one instant have no defined order without delays, so the phases of 0.0 ps and 451.6 ps run 3 ps late.

==========  ===========  ====  ======  ======  ======  ======  ======  ======  ======  ======
Phase (ps)  Offset (ps)  Read  Lane 0  Lane 1  Lane 2  Lane 3  Lane 4  Lane 5  Lane 6  Lane 7
==========  ===========  ====  ======  ======  ======  ======  ======  ======  ======  ======
0.0              2 to 4     5    9.26    9.26    9.26    9.26    9.26    9.26    9.26    9.26
112.9        112 to 113     5    9.14    9.14    9.14    9.14    9.14    9.14    9.14    9.14
225.8        225 to 226     5    9.02    9.02    9.02    9.02    9.02    9.02    9.02    9.02
338.7        338 to 339     5    8.89    8.89    8.89    8.89    8.89    8.89    8.89    8.89
451.6        454 to 455     5    8.76    8.76    8.76    8.76    8.76    8.76    8.76    8.76
564.6        564 to 565     5    8.64    8.64    8.64    8.64    8.64    8.64    8.64    8.64
677.5        677 to 678     5    8.52    8.52    8.52    8.52    8.52    8.52    8.52    8.52
790.4        790 to 791     5    8.39    8.39    8.39    8.39    8.39    8.39    8.39    8.39
-10.0        -11 to -10     4    8.28    8.28    8.28    8.28    8.28    8.28    8.28    8.28
-5.0           -6 to -5     4    8.27    8.27    8.27    8.27    8.27    8.27    8.27    8.27
5.0              4 to 5     5    9.26    9.26    9.26    9.26    9.26    9.26    9.26    9.26
10.0            9 to 10     5    9.25    9.25    9.25    9.25    9.25    9.25    9.25    9.25
==========  ===========  ====  ======  ======  ======  ======  ======  ======  ======  ======

The table below gives the latency after the lanes that reach ``eb_q`` one cycle before the latest lane
of their step are set to trim 1, as in operation. Trim is the setting of the lanes at that phase.

==========  ====  ======  ======  ======  ======  ======  ======  ======  ======
Phase (ps)  Trim  Lane 0  Lane 1  Lane 2  Lane 3  Lane 4  Lane 5  Lane 6  Lane 7
==========  ====  ======  ======  ======  ======  ======  ======  ======  ======
0.0            0    9.26    9.26    9.26    9.26    9.26    9.26    9.26    9.26
112.9          0    9.14    9.14    9.14    9.14    9.14    9.14    9.14    9.14
225.8          0    9.02    9.02    9.02    9.02    9.02    9.02    9.02    9.02
338.7          0    8.89    8.89    8.89    8.89    8.89    8.89    8.89    8.89
451.6          0    8.76    8.76    8.76    8.76    8.76    8.76    8.76    8.76
564.6          0    8.64    8.64    8.64    8.64    8.64    8.64    8.64    8.64
677.5          0    8.52    8.52    8.52    8.52    8.52    8.52    8.52    8.52
790.4          0    8.39    8.39    8.39    8.39    8.39    8.39    8.39    8.39
-10.0          1    9.28    9.28    9.28    9.28    9.28    9.28    9.28    9.28
-5.0           1    9.27    9.27    9.27    9.27    9.27    9.27    9.27    9.27
5.0            0    9.26    9.26    9.26    9.26    9.26    9.26    9.26    9.26
10.0           0    9.25    9.25    9.25    9.25    9.25    9.25    9.25    9.25
==========  ====  ======  ======  ======  ======  ======  ======  ======  ======

No lane slipped at any phase. The largest latency is 9.28 cycles, every lane at -10.0 ps with trim 1,
against the bound of 11 cycles.

3.3 Detector Output Timing
--------------------------

The output budget of ``laneN_det`` (360 ps of output delay) counts from the mean clock arrival at the
``det_q`` registers, as the sign-off port rule does, and not from the ``core_clk`` pin. Only the
offset of a ``det_q`` register from that mean is charged to the port, and it lies within the skew
budget. The detector's own registers must therefore be clocked with the same ``core_clk`` insertion,
which the integrator builds. The integration notes give that insertion for each corner once the
clock tree is built.

4 Elastic Buffer
================

4.1 Write Side
--------------

The write side runs on ``lane_clk``. Every edge writes ``cap_q`` into entry[wptr] through that
entry's clock gate and advances the 3-bit write pointer, which is also kept as a Gray code register
``wgray``. The lane reset, synchronized on ``lane_clk`` in two stages, holds the pointer at 0 and
stops the writes. The Gray pointer crosses into ``core_clk`` through a two-register synchronizer and
is converted to the binary pointer wptr_s. A write is therefore seen two to three ``core_clk`` edges
after it happens.

4.2 Read Side
-------------

The read side runs on ``core_clk`` with the read pointer rptr and a running bit. Each cycle the
distance d = (wptr_s - rptr) mod 8 is formed from the synchronizer output, and trim is a registered
copy of the lane's ``ebuf_trim_in``. The core-side lane reset is the OR of the core reset and the
lane reset synchronized on ``core_clk`` in two stages.

The read rules are the following, evaluated at every ``core_clk`` edge:

* During the core-side lane reset, running, rptr, ``eb_valid`` and ``eb_q`` are cleared.
* While not running, the read side starts when d equals 1 + trim exactly, never when it is larger.
  At that edge it loads entry[rptr] into ``eb_q``, sets ``eb_valid`` and running, and advances rptr.
  Otherwise ``eb_q`` and ``eb_valid`` stay zero.
* While running, a d within the window trim to trim + 2 reads entry[rptr] and advances rptr. A d
  outside the window is a slip. The read side stops (running and ``eb_valid`` cleared, ``eb_q``
  zero, no entry read at that edge), raises the slip pulse for one cycle, and restarts by the start
  rule.
* At the edge that registers a new trim value the read side neither reads nor starts. If it was
  running it stops as for a slip but without the slip pulse. It restarts by the start rule with the
  new trim.

The start distance 1 + trim and the window are defined on the synchronized distance with the
synchronizer lag counted, and the window is centred on the start distance. With the same frequency
on both sides the distance stays at its start value, or moves by one while the forwarded clock's
phase lies within the synchronizer aperture, so the buffer never slips in normal operation. A slip
points at a frequency or phase step of a forwarded clock.

The status output gives the distance d registered every cycle (bits 2:0), the running bit (bit 3)
and the slip pulse (bit 4). The register file turns the slip pulse into a sticky flag.

4.3 Depth
---------

The read register samples an entry two to three cycles after its write with trim 0, and three to
four with trim 1. Within the window the read can fall one cycle later, at most five cycles after the
write. The entry is rewritten eight cycles after its write, so at least three cycles remain between
a read and the rewrite of its entry, and four in normal operation. A distance that would bring the
read closer is outside the window and is not read. Four or five entries would leave no margin at the
window's edge. Six or seven would leave one or two cycles but need a Gray sequence of their own
length, so the plain three-bit Gray code over eight entries is used.

Because every entry is stable for at least one cycle before it is read and for three cycles after,
the entry to ``eb_q`` path is bounded by a maximum delay instead of being timed between the clocks.

4.4 Word Alignment and Trim
---------------------------

Two lanes whose words are launched together can reach ``eb_q`` one cycle apart, because each
lane's start depends on its phase and on how its own synchronizer resolves. A victim would then pair
word n with aggressor word n + 1, 48 UI from every tap, and the LMS would find no correlation. The
trim (0 or 1 per lane) delays a lane's start by one word. Software trims the lanes that start one
cycle early, so that the latest lane sets the latency and the bound of section 3.2 holds. A lane more
than one cycle from the others points at a misaligned DSP tile and is reported at integration.

The status distance is the same for an early and a late lane, so the trims are found from data. The
procedure is the following:

1. Set FREEZE, set every trim to 0, and wait until RUNNING shows all eight lanes.
2. For each coupled pair of victim v and aggressor a, select a in one slot of v and enable it (the
   select change clears its coefficients), clear FREEZE, let eight updates run, set FREEZE and
   record the coefficient magnitudes.
3. Repeat step 2 with the trim of v set to 1, and again with the trim of a set to 1. A trim change
   restarts that lane's read side, so wait for RUNNING before the select write.
4. Keep the trim setting under which the coefficients grow steadily in magnitude. With a misaligned
   word the sums have no consistent sign and the coefficients stay within a few LSB of zero.
5. Give trim 1 to every lane that the pairs show one cycle early, and trim 0 to the rest.

The procedure must be repeated after every lane reset and every core reset, since a restart near the
synchronizer aperture can land one cycle away from the previous one.

5 Clocks
========

The clocks are listed below. They are named in the constraints exactly as written.

====================  =====================  ==========  ===========================================
Clock                 Source port            Period      Relation
====================  =====================  ==========  ===========================================
``core_clk``          ``core_clk``           0.9033 ns   reference, from the octal PLL
``lane0_clk`` ..      ``laneN_clk``          0.9033 ns   same frequency, unknown phase, asynchronous
``lane7_clk``                                            to every other clock
``axi_clk``           ``axi_clk``            1.8066 ns   ``core_clk`` / 2, edge aligned, timed
``scan_clk``          ``scan_clk``           10 ns       shift mode only
====================  =====================  ==========  ===========================================

At the lane level the clocks are ``core_clk``, ``lane_clk`` and ``scan_clk``. Uncertainty is 27 ps
for setup and 8 ps for hold, and OCV is 5%. The only crossings between asynchronous clocks are the
Gray write pointer, the lane reset into ``core_clk``, and the bounded entry to ``eb_q`` path. The
AXI side reaches the core-side registers over the timed ``axi_clk`` to ``core_clk`` path through a
toggle handshake, with no synchronizer.

5.1 Planned Clock Arrivals
--------------------------

The table below gives the planned arrival of each group of ``core_clk`` sinks, taken as the late
rising-edge arrival with OCV from the ``core_clk`` port, and every sink of a group must arrive within
the tolerance either side of it.

====================  ==================================================  =======  =======  ==============
Group                 Sinks                                               SS (ps)  FF (ps)  Tolerance (ps)
====================  ==================================================  =======  =======  ==============
Crossbar launch       ``eb_q`` bits to ``xb_dec_out``, ``xb_valid_out``   520      345      50
Crossbar capture      ``agg_q``, aggressor words and valid bits           520      345      50
Other lane registers  every other ``core_clk`` register of each lane      520      345      50
Top registers         the top's own ``core_clk`` registers                520      345      50
SRAM clock pins       the clock pins of the 16 SRAMs                      520      345      50
====================  ==================================================  =======  =======  ==============

The crossbar groups are counted in each lane. Every group is planned at the nominal arrival, since
the layout builds no clock offsets and the crossbar hop is closed by the trunk plan. The common
window of 100 ps equals the skew limit across the hierarchy, and its late edge lies under the 600 ps
insertion limit.

6 Resets
========

6.1 Reset Structure
-------------------

The resets are ``core_rst_n``, ``axi_aresetn`` and ``lane_rst_n[7:0]``, active low and asynchronous
at the pins. ``core_rst_n`` passes one ``xtc_reset_sync`` on ``core_clk`` (asynchronous assert,
synchronous release, two stages) and then two pipeline registers to every lane's ``core_rst_n`` pin
and to the top's core-side registers, so that all lanes and the top leave reset in the same cycle.
``axi_aresetn`` passes one ``xtc_reset_sync`` on ``axi_clk``. Each ``lane_rst_n[N]`` goes straight to
lane N, which synchronizes it on ``lane_clk`` and on ``core_clk``. Registers behind the synchronizers
use synchronous reset, because the ASAP7 scan registers have no asynchronous reset, so the clocks
must run during every reset.

6.2 Each Reset Alone
--------------------

What each reset does when it is asserted alone is given in the following table.

==================  ==========================================================================
Reset               Effect
==================  ==========================================================================
``core_rst_n``      Clears the ``core_clk`` registers of the top and the lanes: read sides,
                    FIR pipelines, selects, coefficients, LEVELS, TRIM, SLIP, FREEZE (to 1),
                    the LMS engine and UPDATES. The write sides keep running, and every read
                    side restarts by the exact start rule, so it restarts at the same distance
                    whatever the write pointer. The pointer synchronizers are not reset and
                    keep following the write pointer. The AXI port takes no transfer after the
                    ``axi_clk`` edge that sees the reset, and a transfer in flight ends with
                    SLVERR. SRAM contents are not cleared, and a new snapshot overwrites them
                    before they are read.
``axi_aresetn``     Returns the AXI slave to idle and drops a response not yet delivered. A
                    write already passed to the core side takes effect exactly once or not at
                    all. Every core-side register, the datapath and the LMS engine are
                    unchanged.
``lane_rst_n[N]``   Holds lane N's write side (pointer 0, no writes) and its read side idle.
                    ``cap_q`` keeps capturing, so the first word written after release is the
                    one launched two ``laneN_clk`` edges before that write. Lane N's valid bit
                    is 0, so its detector output is zero, every slot that selects it
                    contributes zero, and its snapshot words are zero, so the LMS leaves out
                    every term that uses it and the coefficients of those slots hold.
                    Registers and the other lanes are unchanged. After release the read side
                    restarts by the start rule, and a reset never sets SLIP.
==================  ==========================================================================

6.3 Minimum Lengths
-------------------

The minimum length of each reset is given in the following table, with what it must cover.

==================  ======================  ====================================================
Reset               Minimum                 Covers
==================  ======================  ====================================================
``core_rst_n``      16 ``core_clk`` cycles  the first ``axi_clk`` edge that sees the reset (3
                                            edges, its setup and hold window included) and the
                                            SLVERR of a read taken then behind a write, given 3
                                            ``axi_clk`` edges later if the write's response is
                                            taken at once (6 edges), 9 cycles in all, within
                                            which the pipeline and one clearing edge (3 edges)
                                            fall
``axi_aresetn``     8 ``axi_clk`` cycles    synchronizer (2 edges), one clearing edge, and the
                                            acknowledge of a core-side access in flight (2
                                            ``axi_clk`` edges), 5 cycles in all
``lane_rst_n[N]``   16 ``lane_clk`` cycles  write-side synchronizer (3 edges), crossing of the
                                            zero pointer (3 ``core_clk`` edges) before the
                                            core-side reset (3 edges) releases, 9 cycles in all
==================  ======================  ====================================================

Each minimum exceeds what it must cover by at least three cycles. Assertion is asynchronous at every
synchronizer, so a shorter pulse still resets the logic, but only the lengths above are specified.
The lane reset must outlast the pointer crossing, because a read side released while wptr_s still
shows the old pointer could start on a stale distance and then slip.

7 Modes and Scan
================

The design has two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode
both are 1, and every register is clocked by ``scan_clk`` through an ``xtc_clock_mux`` at each clock
root (``core_clk`` and ``axi_clk`` at the top, ``lane_clk`` in each lane). Every register is a scan
register except the first stages of the reset synchronizers, which are released while
``scan_mode`` is 1. Clock gates are ``xtc_clock_gate`` cells with their test enable on ``scan_en``.

Each lane has eight scan chains and the top four of its own, 68 chains at the top (``scan_in[8N+7:8N]``
for lane N, ``scan_in[67:64]`` for the top). The chains are stitched after placement, and
``scan_out`` is tied to 0 in the RTL.

The top brings ``scan_clk`` to the lanes' ``scan_clk`` pins over one buffered net, so the shift
registers of lanes 0 and 7 see it up to about 380 ps after those of lanes 2 to 5. The lane inputs
that ``scan_in`` ports drive are therefore padded with delay cells after the top's repair, more for
the far lanes (run R09), so that shift-mode hold from the ports holds in flat timing.

8 Floorplan and Clocking
========================

8.1 Outline and Channels
------------------------

The outline is about 6:1 with the lanes in one row under the north edge, lane 0 at the west. A south
strip under the lanes holds each lane's SRAM pair, crossbar select bank, snapshot logic and
coefficient registers directly below that lane, and the LMS engine, register file and reset logic
at the centre. All floorplan sizes stand in the table below. The lane size follows from its
synthesized area at 58% utilization (section 9.2), and the south strip from global routing of the
top (run R02).

=====================================  ==================  ====================================
Item                                   Size                Basis
=====================================  ==================  ====================================
Outline                                772.4 x 138.0 um    lane row, channels and south strip
Lane partition                         85.968 x 92.880 um  lane area at 58%, top's site grid
Channels between lanes                 10.368 um           lane pitch 96.336 um
West and east end channels             6.048 um            site grid
North channel (port buffers)           8.100 um            port buffers of 865 pins a lane
South strip height, from the die edge  36.990 um           routes past the SRAM columns
SRAM macro (``fakeram7_128x64``)       16.72 x 21.6 um     kit view
=====================================  ==================  ====================================

The outline width is 2 x 6.048 + 8 x 85.968 + 7 x 10.368 = 772.416 um and its height
36.990 + 92.880 + 8.100 = 137.970 um, a ratio of 5.6:1. The plan's 28 um south strip left about
48,000 tracks of overflow at a test global route across the SRAM columns, where about 1,500 nets
cross each column, so the strip was widened. Each top channel is at most 12 um wide.

The RTL is frozen at commit cf46764, and this outline with it: the top 772.416 x 137.970 um and the
lane 85.968 x 92.880 um. A later change of either needs a reason from a report, a review or a
failing test. Both outlines stay as frozen through the crossbar and supply plan of sections 8.5 and
8.6, which keeps the repeaters in the 10.368 um channels. Each level's limits lock its outline as a
goal on die area (the lane 7,985 um2, the top 106,571 um2), which the whole sign-off of that level
judges.

8.2 Pins
--------

The north edge carries every bundle, forwarded clock and detector output in the DSP tiles' order,
lane by lane: the lane's 480 inputs (soft samples, then decisions, LSB at the west) with
``laneN_clk`` at the centre of the input bundle, then its 384 outputs. Each lane's pins lie over
that lane. ``core_clk`` enters at the north centre, in the channel between lanes 3 and 4. AXI4-Lite,
resets and scan use the south edge. The lane partition carries its north pins in the same order, and
its south pins face the strip.

8.3 Clock Structure
-------------------

``core_clk`` runs from the north centre down the channel between lanes 3 and 4 to a balanced spine
along the south strip, which feeds the lanes' ``core_clk`` pins, the SRAMs and the top's registers.
Its insertion is at most 600 ps and its skew at most 100 ps across the hierarchy, SRAMs included.
Every group of ``core_clk`` sinks, the crossbar launch and capture registers of each lane
included, must arrive within the tolerance of its planned arrival in section 5.1, and
``check-clocks`` compares the measured arrivals with that table in flat timing of both levels at SS
and FF. Each ``laneN_clk`` stays inside its lane, from its north pin at the centre of the input
bundle to the capture registers below it, with at most 300 ps insertion and 80 ps skew between the
capture registers.

8.4 Routing Layers and Memories
-------------------------------

Lanes route signals on M1 to M5 and carry their supply pins on M5, so M6 and M7 over them belong to
the top. The top routes on M1 to M7, with the crossbar trunks east to west on M6 over the lane row
and their repeaters in the inter-lane channels (section 8.5). The top's supply mesh reaches M8 and
M9 (section 8.6).
The 16 SRAMs are ``fakeram7_128x64`` behind ``xtc_sram_128x64``, with their pins on the west edge on
M4. Lane N owns ``u_snap.u_sram_N_0`` and ``u_snap.u_sram_N_1``. The kit provides a typical timing
view only, so SRAM paths carry a 10% derate, and their timing figures are estimates.

8.5 Crossbar Trunks and Repeaters
---------------------------------

Each lane broadcasts its 96 decision bits and its valid bit along the lane row, so the crossbar has
8 x 97 = 776 trunks. Each trunk has an M6 track of its own over the lane row in the trunk band's
plan (``flow/xtc_top/trunk_band.tsv``, written by ``scripts/trunk_band.py``), which also places
the band's supply wires (section 8.6). The root of a
trunk, from the lane's ``xb_dec_out`` or ``xb_valid_out`` pin to its first channel repeaters, keeps
to M6 and M7.

A trunk has one repeater in every channel that it passes, placed in the row at its track's height
and in one of four columns of the channel. The stacks are thereby spread over the height of the
lane row. The repeaters are ``BUFx12f`` in SLVT (section 9.3), which the repair on extracted
parasitics may size; those parasitics include the vias' resistance, as sign-off's do (run record
R14). Repair may also buffer a span's taps off it. The roots of the higher trunks,
whose climbs reach 90 um, each get a buffer under the lane's pin where the first repeaters would
see over 75% of the slew limit. The repeaters stay in the channels, and the lanes contain none.

Each tap is a branch of its span that drops on M7 over the victim lane to that lane's select bank
in the south strip, so no trunk runs through the strip. Each select bank is held in a band under
its victim lane, as wide as the lane, so that the 679 taps of a lane (seven source lanes of 97
bits) spread over the lane's M7 tracks.

A span carries the drops of its taps from the trunk's height to the banks, so the lanes whose
chains cross the most channels take the lowest tracks: lanes 0 and 7, then 1 and 6, in the long
band, and 2 and 5, then 3 and 4, in the middle band above it. The two lanes of a pair alternate
track by track. In the long band each trunk has a minimum-width supply wire on one side and a free
track on the other (shield, trunk, free, trunk, shield), so that its switching neighbour is one
track away; the middle band keeps pairs of trunks with a free track between pairs, and its supply
wires stand between two free tracks, beside no trunk. The free tracks are not blocked: blocked for
either router they left the routes no track to spare or the detailed router violations (run
record R13), so the routed spans use some of them, and ``scripts/trunk_tracks.py`` measures how
many (section 9.3 gives the coupling check).

The trunk plan is summarized in the following table. Run records R10 and R13 give the tracks,
stacks and taps as built.

=========================================  =============================================
Item                                       Value
=========================================  =============================================
Trunks                                     776 (8 lanes x 97 bits)
M6 tracks over the lane row inside 0.5 um  1,436: long band 778 (388 trunks, 195 supply
margins                                    wires), middle band 642 (388 trunks, 30 supply
                                           wires), 16 spare
Repeaters                                  one per trunk in every channel it passes,
                                           ``BUFx12f`` SLVT
Columns of repeaters in a channel          4
Rows of a channel filled                   about 30% in any 10 um of height
Select band under each lane                84.9 x 2.43 um
Taps per lane                              679, on the lane's M7 tracks
=========================================  =============================================

8.6 Power Grid and Feed
-----------------------

The top's supply mesh is built by region, dense where the current is drawn: over the repeater
stacks in the channels, over the SRAM columns and at the lanes' supply pins. These are the three
places where the first full layout exceeded the top's share of the IR drop (runs R08 and R09). M8
and M9 carry no signal and take the kit's widest straps. The logic area of the south strip keeps
the grid of run R08, since a denser grid overflowed its routes (run R07).

The straps of each layer are listed by region in the following table.

=====  ===============================  ==========  ==============================================
Layer  Region                           Width (um)  Pitch
=====  ===============================  ==========  ==============================================
M9     core                             2.0         10.8 um per net
M8     core                             2.0         6.48 um per net, which keeps the 1 um spacing
                                                    of the rule deck between wide straps
M7     middle 6.6 um of each channel    0.544       1.08 um lattice, alternating nets
M7     over each SRAM column            0.544       pairs on the same lattice
M6     lane row, long band              0.032       on the band's tracks, every fourth track,
                                                    nets alternating (0.51 um per net)
M6     lane row, middle band            0.032       on the band's tracks, about 1.3 um apart,
                                                    nets alternating
M6     lane row, grid builder's straps  0.288       three: VSS at 87.696 and 94.800 um, VDD
                                                    at 89.104 um
M6     south strip                      0.288       10.8 um per net
M5     middle 8 um of each channel      0.12        0.54 um, alternating nets
M5     over each SRAM                   0.216       1.08 um, alternating nets
=====  ===============================  ==========  ==============================================

The straps of the channels stop at the lane row, and those of the SRAM columns leave out the band
between the SRAMs and the lanes, because their via stacks took the strip's east-west routing
tracks (run R09). The M6 supply wires over the lane row lie on the trunk band's tracks, so every
lane supply pin meets a wire of its net every 0.51 um under the long band and about every 2.6 um
under the middle band, and the channel stacks land on the same wires. The kit generates no M5 to
M6 via onto a 0.032 um wire, so the layout puts its single-cut ``VIA56`` at each crossing of a
band wire with a lane pin or channel strap of its net (two cuts where the M5 shape is wide
enough) before detailed routing. The grid builder adds three 0.288 um straps over the lane row,
which stay (run record R13).

The two levels' drops are judged apart and added. The top's drop is judged with its M9 straps fed
along their length, which is the sign-off default. The lane's own drop is judged with the lane fed
only where the top's M6 wires and straps cross its M5 supply pins, at 1,792 crossings on VDD and
1,808 on VSS.
These crossings are listed in an include of the lane's sign-off configuration, generated from the
top's floorplan and the lane's abstract, and the lane's whole sign-off runs with it. The sum is
judged in section 9.5.

At the top the lane is read as its abstract, and the drop analysis draws a hardened block's power
at the middle of each of its supply shapes. The abstract therefore gives each M5 supply stripe as
one shape for each top M6 wire or strap of its net that crosses it (112 on VDD and 113 on VSS a
stripe, cut halfway between crossings), so that the lane's current enters the top's grid at the crossings,
spread over the lane's height as its cells draw it. With one shape a stripe, the whole lane's
current entered at mid-height, through the two straps there (run R11). The metal is the same
either way; the generator (``scripts/lane_abstract.py``) takes the wires from the trunk band's plan
and the grid builder's three straps from the lane's make file, and the feed generator fails unless
each shape holds exactly one crossing of the top's floorplan.

9 Sizes and Margins
===================

9.1 Pins Against Edge Length
----------------------------

Each lane puts 384 + 96 + 1 + 384 = 865 pins on its north edge, 99.4 nm per pin over 86 um. The
pins alternate between M3 (36 nm pitch, 2,388 tracks over 86 um) and M5 (48 nm pitch, 1,791
tracks), so each layer holds about 433 pins, one on every fifth M3 track and every fourth M5 track.
The top's north edge holds 8 x 865 + 1 = 6,921 pins at the same density. The south edge holds about
260 pins (108 AXI4-Lite with its clock and reset, 9 resets, 139 scan) over 770 um.

9.2 Lane Area
-------------

The lane holds about 7,200 registers: the capture register (480), eight entries (3,840), the read
register (480), the aggressor and own-word registers (675), the carry-save pairs (1,152), the
detector and error registers (408) and about 200 control, port and history registers. As scan
registers they take about 2,600 um2. The FIR products, carry-save trees, final adders, the read
multiplexer, the port buffers and the hold buffers add about 2,000 um2, for about 4,600 um2 of
cells and about 27,000 cells (estimates). At 58% utilization that needs 7,930 um2, which the 86 x
92 um partition (7,912 um2) provides.

Lane utilization is the placed cell area before the clock tree over the core area, and its target
is 58%. ``check-shares`` judges it on the placed lane and reports the final lane's figure beside it.

9.3 Crossbar Hop
----------------

The hop from lane 0's ``eb_q`` to lane 7's ``agg_q`` runs about 670 um east along its M6 trunk plus
the climbs to and from the south strip, close to 800 um. One period less 27 ps of uncertainty must
hold the whole register-to-register path and the skew between the two lanes' crossbar registers,
which the planned arrivals of section 5.1 bound. The estimate in RVT is about 800 ps with a repeater
in every inter-lane channel (96 um apart), which leaves too little. The repeaters and select cells
are therefore LVT, which brings the estimate to about 680 ps (estimates).

The first routed layout (runs R08 and R09) spent more. Each bit had one SLVT repeater in each
channel that it passed, and the taps of a victim's bank hung on the trunk wire, which the router
carried through the south strip to the bank and back, so that a 96 um span took 170 um of wire and
60 to 100 ps. The hop met at sign-off with a few picoseconds to spare, and a scan clock spine in the
strip, or local supply straps in the channels, moved enough wires to lose 27 to 162 ps of it (run
R09). The trunk plan of section 8.5 keeps each trunk on its own track from repeater to repeater and
drops each tap straight from it over the victim lane. M6 has 11.9 ohm and 0.176 fF a micron in the
kit's RC, so a 96 um span has about 10 ps of wire delay, less than the repeater's own.

The repeater is therefore chosen for its drive. A one-trunk study timed a seven-span trunk at SS
with its taps' load and both neighbours switching, for five buffer sizes in LVT and SLVT, and
``BUFx12f`` was taken from it. Extracted at the trunks' density, a span read about 100 ps, twice
the study's, since its neighbours at the minimum spacing double its capacitance, so the repeaters
are SLVT. The study's table and the layouts tried stand in run record R10.

About two thirds of a trunk's capacitance is to its neighbours. Opposite switching on both sides
adds roughly 10 ps a span, some 70 ps from lane 0 to lane 7, which grounded parasitics hide, and
same-direction switching speeds the hops between adjacent lanes and takes from their hold.
``check-coupling`` therefore times the hops from lane 0 to lane 7 and from lane 7 to lane 0 at SS
with the trunks' coupling doubled, and the hold of the adjacent hops at FF with the coupling
removed, and it also times the worst of all 56 hops doubled; ``make hop-stages`` splits each hop
into its stages in both states (run record R12). The trunk band of section 8.5 gives each long
trunk a supply wire on one side and a free track on the other, which takes a trunk's coupling from
63% to 53.7% of its capacitance as routed and the worst doubled hop from -229.0 to -196.4 ps (run
record R13). A miss is listed as a weakness with its figure.

The hop's budget is flat timing of both levels at SS with OCV. The layout builds no clock offsets,
so every group of ``core_clk`` sinks is planned at the nominal arrival (section 5.1). Offsets built
in the lane (the launch registers 28.8 ps early, the capture registers 26.2 ps late at SS) passed
the lane's sign-off, but handed the adjacent hops 55 ps (SS) and 30 ps (FF) of hold to fix in the
top, whose repair at global route took its hold cells to 9.9% of its area, against the 8% of
section 9.6 (5.9 to 6.5% on placements of the same kind without offsets; run record R13).
The lane's scan chains keep their stitching, and no register is clocked early or
late in shift mode. Hold is still checked in flat timing at SS and FF in both modes
(``check-flat-timing``).

9.4 FIR Stages
--------------

One period less uncertainty, clock-to-output and setup leaves about 806 ps per stage at SS, of which
5% OCV takes about 30 ps on a 600 ps path.
The first stage selects each product from c and 3c and reduces seven operands (six products and
the sample) through four carry-save levels, about 600 ps in RVT. The second adds sample 47's two
late products through two more levels, then the 12-bit final adder and saturation, also about 600
ps. A single stage would need 1,000 to 1,100 ps in RVT, and all-SLVT would put about 44% of the
lane's cells in SLVT (estimates).

9.5 IR Drop
-----------

The static IR drop limit of 3% per rail is divided between the levels, since their drops add, with
1.0% inside the lane and 2.0% at the top. The top carries the current of all eight lanes and the 16 SRAMs
(2 mW each, an estimate) across the whole outline on M8 and M9, while each lane spreads only its own
current from M5 pins over a 86 um span. The top therefore takes two thirds of the limit.

Each level is judged with the feed of section 8.6, and ``check-ir`` adds the two levels' drops rail
by rail against the 3% limit. With that feed, a sign-off run of the lane's ``ir`` group alone, made
before the lane's whole run, gave 0.40% on VDD and 0.38% on VSS. The drop of each rail at both
levels is given in the README's targets table.

9.6 Threshold Voltage and Hold Buffers
--------------------------------------

At most 32% of the cells of each level are SLVT. The two-stage FIR closes in RVT with LVT where the
placed timing asks for it, and SLVT is kept for paths that still fail after that. Hold buffers take
under 8% of the cell area of each level, about 370 um2 in the lane. The capture registers need the
most padding, since bundle data may change 80 ps after the forwarded clock edge while the clock
reaches the capture registers after its insertion. At FF with an insertion of about 150 ps, 8 ps of
uncertainty and about 30 ps of input path, each of the 480 capture inputs needs about 60 ps, about
three hold buffers, about 85 um2 or 1.8% of the lane's cells (estimates). The setup side allows
about 470 ps plus the insertion from pin to capture register, so the padding costs no setup, and
every capture path's data-to-clock offset must stay within one 120 ps band. ``check-shares``
measures the SLVT share and the hold-buffer share of each level.
