==========================
Sourwood-XTC Design Review
==========================

1 Review of the Plan
====================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it for ordinary operation, for limits, errors and mode changes, and for the budgets. Each
finding below was shown with a failing case. The fixes are part of the Sourwood-XTC Specification,
and each finding is covered by the testbench run or the layout run named in its last column. The
testbench run names may still change, so they stand in that column only.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four buffer entries a word written at launch + 2 is rewritten at launch + 6, the cycle in
       which the phase extreme reads it. The slip window then passed the corrupt distance, flagged a
       safe one, and its flag inside the lane could not be cleared.
     - high
     - Eight entries with a 3-bit Gray pointer. Start rule and window on the synchronized distance
       with the lag counted. Slip as a pulse to a sticky flag in the register file, cleared by
       software.
     - ``phases`` (every lane through the eight phases k T/8 and 10 and 5 ps either side of a
       ``core_clk`` edge, on the RTL and on the final netlists of both levels), ``slip``
   * - R2
     - Two lanes launching 10 ps apart across a ``core_clk`` edge reach ``eb_q`` a cycle apart, so
       a victim pairs word n with aggressor word n + 1, 48 UI from every tap, and nothing flags it.
     - high
     - Word trim of 0 or 1 per lane and a start-distance status. Software trims the early lanes, so
       the latest lane sets the latency.
     - ``trim``
   * - R3
     - A lone lane reset in traffic moves the write pointer by two Gray bits at once while the read
       side keeps sending stale words to the crossbar and the snapshot, and the restart distance is
       arbitrary.
     - high
     - The lane reset is also synchronized on ``core_clk``. While it is asserted the read side
       holds, the lane's valid bit is 0 and its snapshot words are zero. The read side restarts by
       the start rule.
     - ``lane_reset``, ``resets_min``
   * - R4
     - A slot set to its own lane delivers code 00, a nonzero level, and the LMS walks that slot's
       coefficient to its rail.
     - medium
     - Per-slot enable and a valid bit with each aggressor word. A disabled or invalid slot forces
       its products to zero, and the LMS skips it with its coefficients at zero.
     - ``slot_disable``
   * - R5
     - A select change during the victim's pass is followed by the pass's write-back of the old
       source's stepped coefficient, so the new source is cancelled with the wrong value.
     - medium
     - A select change discards the slot's sums of the pass under way, and the clear wins over a
       write-back in the same cycle. The order is stated in the Sourwood-XTC Interface.
     - ``select_race``
   * - R6
     - With the core domain in reset a coefficient write is accepted with OKAY and dropped. An AXI
       reset alone would clear selects and freeze and wipe live coefficients.
     - medium
     - Selects, enables, freeze and trims live on ``core_clk``. The port holds its ready signals low
       while either domain is in reset, and an AXI reset alone leaves the core-side state.
     - ``axi_resets``, ``resets_min``
   * - R7
     - A one-stage FIR from ``agg_q`` to ``det_q`` needs 1,000 to 1,100 ps at SS in RVT against
       about 856 ps, and all-SLVT would exceed the 32% cap.
     - high
     - Products and the carry-save tree move to a registered stage at E + 2. The final adder,
       saturation and sample 47's late products stay at E + 3, and the latency is unchanged.
     - placed lane timing at SS, then sign-off timing of the lane
   * - R8
     - With repeaters only in the inter-lane channels the lane 0 to lane 7 hop takes about 790 ps
       in RVT and fails by 50 to 90 ps with 100 ps of skew between the lanes.
     - medium
     - An 800 ps budget with LVT repeaters and select cells, one-hot selects in each slice, and at
       most 50 ps of skew between any two lanes' crossbar registers. The planned clock arrivals of
       the closure revision replace the 50 ps figure (R11).
     - flat timing of the hops between lanes 0 and 7 at SS and FF on the routed design, and
       ``check-clocks`` on the crossbar registers against the planned arrivals
   * - R9
     - A count of sign agreements is never negative, so a coefficient could only rise.
     - minor
     - Accumulate agreements minus disagreements.
     - ``lms_negative``

Two points were raised and not accepted. They are listed in the following table with the reason.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Point
     - Reason
     - Covered by
   * - The detector output delay of 360 ps was added to the full ``core_clk`` insertion of about
       540 ps, which overruns the period.
     - Port budgets count from the mean clock arrival at the port registers, so only the ``det_q``
       registers' offset from that mean counts, and it lies within the skew budget. The plan's
       claim that the output settles within half a cycle was wrong and is replaced by the latency
       derivation of the specification.
     - sign-off port budgets of ``laneN_det``, ``phases``
   * - Port buffers (6,921), channel repeaters and select cells take the top to about 26,000
       placed cells against about 18,000 in the requirements.
     - The area holds. The planned size is corrected once placement counts the cells. Run R02
       then counted 37,401 placed cells, over the plan's ceiling of 36,000, since about 9,070
       crossbar repeaters were in no estimate; the miss is listed in the README. The routed top
       (R09) has 38,437 cells, 5,271 of them crossbar trunk repeaters.
     - cell count of the placed top against its ceiling (R02, R09)

2 Second Review of the Plan
===========================

A second pass over the plan worked six further cases through it. Each was settled in the
specification as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Decision
     - Covered by
   * - A lane held in reset writes zero words, whose code 00 decisions read as +1, so every slot
       that selects it drives its coefficients to full scale.
     - The snapshot stores each word's valid bit. A term whose victim or aggressor word is invalid
       is left out, and a zero sum holds the coefficient.
     - ``lane_reset``, ``cases``
   * - The start-distance status is the same for an early and a late lane, so it cannot show which
       lanes need a word trim.
     - A trim change restarts that lane's read side. The specification gives software's procedure
       to find the trims from data, by adapting each coupled pair at each relative trim and keeping
       the trim whose coefficients grow in magnitude, repeated after every lane or core reset.
     - ``trim``
   * - The error slicer has no defined PAM4 reference levels.
     - The LEVELS register holds the inner and outer magnitudes. The error is the corrected sample
       minus the nominal value of the lane's own tentative decision, and a zero error counts as
       positive.
     - ``levels``, ``cases``
   * - A core reset alone can restart an elastic buffer at any distance, since the write side
       keeps running.
     - The read side starts only when the distance equals 1 + trim exactly.
     - ``axi_resets``, ``resets_min``
   * - The PAM4 decision code is ambiguous.
     - Sign and magnitude coding, fixed in a four-row table, with bit 1 as the sign and bit 0
       marking an outer level.
     - ``levels``, ``cases``
   * - The detector output budget seems to conflict with a ``core_clk`` insertion of up to 600 ps.
     - Output budgets count from the mean clock arrival at the ``det_q`` registers, as the
       sign-off port rule does. The integrator clocks the detector with the same insertion, which
       the integration notes give for each corner once the tree is built.
     - sign-off port budgets of ``laneN_det``

3 Review of the Closure Revision
================================

The first full layout (runs R08 and R09) met timing at both levels but left the top's static drop
far over its share and the crossbar hop with almost no slack. The revision that followed, the
crossbar trunks, repeater stacks, grid and feed of the Sourwood-XTC Specification (sections 8.5,
8.6 and 9.3), was reviewed once more against the requirements and the whole plan, reading for its
failures across the design. Each finding below was shown with a failing case. The layout that
carries the fixes is recorded in run record R10.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 13 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R10
     - The 776 trunks take about 50 um of the 92.88 um of M6 over a lane. With straps only where
       the trunks allow, no M6 strap crosses the trunk band, so a stack's M5 and M7 straps meet
       only at the band's ends. At half of R08's 5.7 mW a channel a stack drops about 2.5% on its
       own, and the lanes' M5 pins, with no crossing over 50 um, about 3.3%, against shares of
       2.0% and 1.0%.
     - high
     - M6 is allotted by track before routing. Each trunk takes a track of its own among the 1,164
       that keep clear of the supply straps, and the straps over the lane row (0.16 um, one of
       each net every 2.7 um) interleave with the trunks. The grid is dense by region over the
       stacks and the SRAM columns. The lane is judged fed at the 544 VDD and 528 VSS crossings of
       these straps with its M5 pins.
     - Fix built. With this feed a sign-off run of the lane's ``ir`` group alone gave 0.40% on
       VDD and 0.38% on VSS before the lane's whole run. The top reads the lane through an
       abstract with one supply shape at each crossing, so that the lane's current enters the
       top's grid there (run record R11). The drop of each rail is given in the README's targets
       table.
     - run records R10 and R11, the drop of each rail in the sign-off of both levels, the lane's
       whole sign-off fed at the crossings, ``check-ir`` for the sum
   * - R11
     - The planned early and late crossbar groups would be built in the lane's own tree below
       the scan multiplexer, so they would act in shift mode too. With about 20 ps of offset
       each, still about 12 ps at FF, a 15 ps scan link into a late register fails hold by about
       5 ps, as does every link out of an early one. Decisions from an early register to the
       snapshot lose hold in functional mode.
     - high
     - No clock offsets are built, because the trunk plan closes the hop. Every group's planned
       arrival is nominal (Sourwood-XTC Specification, section 5.1), and the measured arrivals
       are compared with these in place of the 50 ps lane-to-lane figure. The lane's chains keep
       their stitching. Hold is still checked flat at SS and FF in both modes.
     - Does not arise, since no register is clocked early or late.
     - ``check-clocks`` against the planned arrivals, flat hold at SS and FF in both modes, the
       lane's whole sign-off, ``check-shares`` for the hold-buffer area
   * - R12
     - Trunks on adjacent tracks run through up to seven 96 um spans with random decisions. About
       two thirds of their 0.176 fF/um is to the neighbours, so opposite switching on both sides
       adds about 10 ps a span, some 70 ps from lane 0 to lane 7 against R09's +0.2 ps of flat
       slack, which grounded parasitics hide. Same-direction switching speeds the adjacent hops and
       takes from their hold.
     - high
     - The repeater (``BUFx12f``) is chosen from a one-trunk study with both neighbours
       switching. The hops from lane 0 to 7 and 7 to 0 are timed at SS with the trunks' coupling
       doubled, and the adjacent hops' hold at FF with it removed.
     - Fix built in part. The long trunks sit on the lowest tracks, beside each other, since
       their taps' drops decided the hop (run record R10); they are not interleaved with
       middle-lane trunks. A miss of the coupling check is listed as a weakness with its figure.
     - ``check-coupling``, and the one-trunk study in run record R10
   * - R13
     - The requirements fix the outline at RTL freeze, and 12 um channels would take the top from
       772.4 to 783.8 um. The fallback of about 660 buffers (210 um2) in each lane would take an
       unchanged lane to about 61% utilization against 58%.
     - medium
     - Both outlines stay as frozen (the top 772.416 x 137.970 um with 10.368 um channels, the
       lane 85.968 x 92.880 um) and are locked as goals on die area in both levels' limits (lane
       7,985 um2, top 106,571 um2). The repeaters stay in the channels, so the fallback is not
       taken. Lane utilization is the placed cell area before the clock tree over the core area,
       and the final figure is reported beside it.
     - Closed, both outlines unchanged.
     - the die-area goals in the sign-off of both levels, ``check-shares`` for lane utilization

4 Review of the Release 1.1 Revision
====================================

Release 1.0 signed off both levels with the crossbar hop as the block's weak point: with the
trunks' coupling doubled it missed by 229.0 ps. The revision for release 1.1 (a trunk band with
supply wires beside the long trunks, and planned clock arrivals in the lane) was read once more for
its failures, each shown with a failing case. Run record R12 gives the hop's stages before the
change, run record R13 the candidate layouts and what was kept, and run record R14 the extraction
with the vias' resistance that release 1.1 keeps.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 13 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R14
     - The hop from lane 7 to lane 0 with its trunks between two minimum-width shields. A shield
       puts grounded metal at 0.032 um where today's far trunk sits at 0.096 um, adding 13 to 16
       ps a span as extracted; free tracks on both sides close the hop but leave the lane's M5
       pins without an M6 crossing over about 50 um.
     - high
     - Each long trunk gets a shield on one side and a free track on the other, so its
       capacitance stays as today and its doubled coupling falls from about 0.11 to 0.02 fF/um;
       195 supply wires stay in the band.
     - Fix built in part. The band is planned and built track by track, but the free tracks are
       not blocked (blocked for either router, the routes found no track to spare or the
       detailed router did not finish), so the routed spans use about 44% of their length. The
       one-trunk study read 4.7 ps a span for shields on both sides, not 13 to 16 (run record
       R12).
     - the stage table and ``check-coupling`` of run records R12 and R13, ``trunk_tracks.py``,
       the drop of both levels with the new crossings
   * - R15
     - The hops from lane 2 to lane 7 and from lane 5 to lane 0 with the middle trunks in pairs
       between shields, 67 to 81 ps slower as extracted over 480 um.
     - medium
     - The middle trunks keep pairs with a free track, and their supply wires stand between two
       free tracks, beside no trunk.
     - Fix built.
     - the stage table over all 56 hops, as extracted and doubled (run record R13)
   * - R16
     - A shielded and a free-track layout compared at global route, whose parasitics carry one
       capacitance a layer and no coupling.
     - high
     - Global route screens overflow only; each candidate is judged on its detailed route,
       extracted, with the stage table and ``check-coupling``.
     - Followed. Nine candidates were screened at global route and six routed; each has its
       figures in run record R13.
     - run record R13
   * - R17
     - Inverting repeaters leave four of every victim's seven sources inverted at their taps,
       388 restoring cells a bank.
     - medium
     - The option is dropped; the repeaters stay non-inverting.
     - Closed, option not taken.
     - not applicable; the equivalence proof of the final netlist

5 Review of the Release 1.2 Revision
====================================

Release 1.1 still missed the crossbar hop by 207.7 ps with the trunks' coupling doubled, because
the detailed router routed the spans off their planned tracks. The revision for release 1.2 writes
each span as a fixed route on its track. It was read for its failures before it was built, each
shown with a failing case. Run record R15 gives the routers' trial of fixed spans, and run
record R17 the layouts built with them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 13 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R18
     - Lane 3, bit 0, running west. With the row's orientation every repeater has A at its west
       end, so a west chain's incoming span must pass over Y to reach A on the same track, and
       2,716 fixed spans would overlap the next one by 0.24 um or more.
     - high
     - After legalization every west-chain repeater is mirrored in place (MY in R0 rows, R180 in
       MX rows). The span script refuses a span that overlaps or ends within 0.06 um of another
       net's shape on its track.
     - Fix built (``crossbar_trunks.tcl``, ``trunk_spans.tcl``).
     - the span script's shape check, the router's check before global routing, its DRC at the
       end of the route, sign-off's DRC and LVS
   * - R19
     - The grid builder's three 0.288 um straps over the lanes (87.696, 89.104 and 94.800 um)
       lie on 13 planned middle trunk tracks; fixed there, 65 spans would short to a supply.
     - high
     - The band planner writes each strap's track and the three tracks on each side of it as
       occupied and moves the trunks past them; the grid places the straps from the plan, and the
       floorplan fails on any M6 supply shape over the lanes that the plan does not hold.
     - Fix built (``trunk_band.py``, ``pdn.tcl``). Left to the grid builder, the straps moved
       with each change of the plan.
     - the floorplan's check, the span script's shape check, the lane's abstract and feed list
       (which fail where the straps differ), LVS
   * - R20
     - Channel 6, column -2.7: a repeater's A pin under the channel's VDD M5 strap, with no free M5
       track over it; 13 of the 28 columns had A pins under straps.
     - high
     - Each repeater's column is shifted per channel so that its A pin lies midway between two
       channel M5 straps, and the repeaters are placed on free sites, so that the legalizer leaves
       them. Pin access is left to the router, which joins a partly fixed net.
     - Fix built: 0 of 5,064 A pins under a strap (3,094 with a legalization of the shifted
       columns).
     - the trunk script's count, the router's check before global routing, its DRC at the end of
       the route, sign-off's DRC
   * - R21
     - The plan's fallback ends the fixed route on M7 over the bank and leaves the bank's wiring to
       the router, the same partly routed net that the fallback is for.
     - medium
     - The routers' handling of a partly fixed net is tried first; the fallback fixes the whole tap
       down to the select pins, with the banks' first cells FIRM.
     - Closed, fallback not needed: the detailed router joined every pin and tap of 5,072 fixed
       spans (run record R15).
     - run record R15
   * - R22
     - The drop stage reads 212.7 ps from lane 0 to lane 1 and 5.6 ps to lane 7 (R12): hold
       padding on the short hops. With the spans dont-touch, repair can pad only behind select
       cells that several sources share, which delays the long hops too.
     - medium
     - Each tap of a hop that release 1.1 padded at its taps (39 of 56 hops in R14's stage table)
       gets a buffer of its own at the foot of its drop, where repair pads that source alone.
     - Fix built, and extended to every tap: a repair that resized a select cell on a span net
       dropped that span's fixed route (run record R17), so all 5,064 taps have a buffer that
       stays as placed and sized, BUFx2 LVT on the 39 hops and BUFx4f SLVT on the others.
     - the stage table over all 56 hops and ``check-coupling`` with the coupling removed, for
       hold at FF
