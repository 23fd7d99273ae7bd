===================================================
R17 Crossbar spans fixed on their tracks, top level
===================================================

Release 1.1 misses the crossbar hop by 207.7 ps with the trunks' coupling doubled, because the
detailed router routed the spans: a third of their M6 lay on the free tracks beside other trunks
and repair split them with slow buffers (R13, R14). This run builds the plan's section 13 at the
top: every span is a fixed M6 route on its planned track (``trunk_spans.tcl``, after the routers'
trial of R15), the free tracks and the trunk tracks' idle stretches are blocked for both routers,
the span nets and every cell on them stay as placed and sized through all repairs, and every tap
has a buffer of its own. The lane is R16's, with its feed list of 0c4342b. Four builds were made
at 8 threads, each from the same RTL and lane views. C4, the layout judged here, is C3 with a last
slew repair.

1. Candidates
=============

The table below gives what each build did and where it stopped.

=========  ========  ================================================  ==============================
Candidate  Commit    Change                                            Outcome
=========  ========  ================================================  ==============================
C1         1925062   spans fixed, free and idle tracks blocked, tap    578 of 5,064 spans lost their
                     buffers on the 39 hops padded in R14 only         fixed routes in the global
                                                                       route's repair; stopped after
                                                                       the detailed route
C2         81d66bf   C1 with a FIRM, dont-touch buffer on every tap    all spans kept; eco_start SS
                                                                       -46.3 ps, hops 0 to 7 / 7 to 0
                                                                       +161.1 / +132.4 ps; stopped in
                                                                       the routed repair's root split
C3         e69790a   C2 with idle trunk tracks also blocked where no   whole sign-off FAIL on
                     span needs them, root split freeing only the      electrical alone: 13 scan-
                     repeater it rewires                               enable pins over the slew limit
C4         f74d7a8   C3 with one slew repair at the end of the repair  whole sign-off (section 3)
                     stage, scan_en free of its case analysis
=========  ========  ================================================  ==============================

What each failure taught:

- C1: a repair that resized a select cell on a span net (or moved a tap's pins) dropped the whole
  net's wires with the fixed segment, and the detailed router then routed 578 spans anywhere
  (``trunk_tracks.py``: 4,486 of 5,064 fixed routes kept). Every tap now has a buffer that no repair
  touches, so a span net holds only cells that stay as they are: BUFx2 LVT on the 39 hops that
  release 1.1 padded at their taps and BUFx4f SLVT on the 17 others (design review R22). In the
  banks' regions the 5,064 buffers left the legalizer 1,434 sites short, so they stand beside the
  banks, at their sinks' centre.
- C2: ``root_split.tcl`` inserts a second root buffer ahead of a repeater's input, which the tool
  refused on a dont-touch repeater. The repeater is now freed only for that insertion.
  C2's first route also showed 1,233 nets with 767 um of M6 on trunk tracks over the lanes, most on
  the one trunk track with no span and over the end lanes' own trunk tracks, which C3 blocks. C2's
  global and detailed routes were overwritten by C3's rebuild in the same folder, so its final
  figures do not exist.
- C3: sign-off's electrical check failed on 13 pins of the scan-enable tree, up to 339 ps against
  the 320 ps limit (``rebuffer155``, a BUFx2, drives 12 loads over 117 um). Both modes hold
  ``scan_en`` by case analysis, so the flow's timer gave that tree no slew at all (0 ps at
  ``rebuffer155/Y``), while sign-off checks slew there too. ``slew_fix.tcl`` now ends the repair
  stage with one ``repair_design`` round on the flow's extraction with the vias, with ``scan_en``
  free: it read the same 13 pins at up to 338 ps and mended them with one resize and one buffer.
  C4 is C3's routed database through that stage again; everything before it came out the same.

2. Layout
=========

C3's stages, from the flow's logs (C4 shares them up to the slew repair, and its final report
reads the same):

==========================================  =========================================
Stage                                       Figure
==========================================  =========================================
Trunk script                                5,064 repeaters, 2,566 mirrored, 0 A pins
                                            under a channel M5 strap; 5,064 tap buffers
Spans                                       5,064 fixed, 421.7 mm; 2,169 idle stretches
                                            blocked; router's check: no fault
Global route after repair                   SS -70.8 ps, hops 0 to 7 / 7 to 0 +13.1 /
                                            +19.7 ps; 274 gcell edges 320 tracks over
Detailed route                              0 violations, 783 s
Repair start, extracted (eco_start)         SS -73.9 ps, hops +157.9 / +142.3 ps
After two rounds (eco_round2)               SS +9.5 ps, FF hold +9.2 ps
Final report (flow)                         SS setup +32.9 ps, FF hold +9.3 ps; hops
                                            +157.8 / +142.3 ps
Cells, hold share, SLVT share               45,056 (C4: 45,057), 5.32%, 16.0%
==========================================  =========================================

``trunk_tracks.py --spans`` on the final DEF: all 5,064 spans keep their fixed routes, 99% of each
span's M6 over the lanes lies on its own track in both bands, and no M6 lies on a free track. 969
span nets' tap branches jog 412 um in all along other trunks' tracks near span ends, where the
idle blockages leave 0.1 um gaps, one other net 3.6 um, and 638 roots run 21.1 mm over their own
lane on that lane's other trunk tracks, which carry no span there. The roots are routed, not
fixed.

.. image:: images/r17_top_full.png

.. image:: images/r17_top_channel.png

3. Sign-off
===========

C3's whole run with ``--record`` (``-D top_build`` on its own build folder, 44 minutes) ended
``SIGNOFF FAIL xtc_top: 30 passed; failed: electrical``, with setup +33.2 ps and hold +9.3 ps::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 13 pins over; worst rebuffer200/A 0.339 ns (at most 0.32), rebuffer111/A 0.339 ns (at most 0.32)
        fail slew/shift/SS: 13 pins over; worst rebuffer200/A 0.339 ns (at most 0.32), rebuffer111/A 0.339 ns (at most 0.32)

C4's whole run with ``--record`` (36 minutes, the lane from R16's run) ended SIGNOFF PASS with 31
checks. The worst setup path is now the hop from lane 1 to lane 7, and the worst hold a scan path
in the LMS engine at FF::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
        setup/func/SS: 0.033209 ns (at least 0), u_lane1/xb_dec_out[49] to u_lane7/xb_agg_in[49]
        hold/func/FF: 0.009317 ns (at least 0), u_lms.stage_decide_last_q$_SDFF_PP0_/QN to u_lms.write_lag_q[0]$_SDFF_PP0_/SI
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.4637 % (at most 2), 10.2 mV at xbar_root_4_dec_out_19_45279 (440.046, 33.75)
        drop/VSS: 1.3749 % (at most 2), 9.62 mV at xbar_root_4_dec_out_36_45297 (442.314, 33.48)
  PASS  drc          3 of 3 items passed
  figures: setup_slack_ns=0.033209 hold_slack_ns=0.009317 power_mw=316.24 cell_area_um2=5765.1
  SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, record

4. Own checks
=============

``make own-checks-final`` on C4's sign-off run, with ``CHECK_TOP_DEF`` naming C4's final DEF,
passed nine of ten: flat timing (setup +25.2 ps, hold +18.5 ps at SS and +6.0 ps at
FF), clocks, capture table, shares (top SLVT 16.0%), drop sums (1.84% VDD, 1.78% VSS), and the
four simulations. ``check-coupling`` failed::

  coupling setup_slack_ps_hop_0_7_SS_x1 151.5
  coupling setup_slack_ps_hop_7_0_SS_x1 139.9
  coupling setup_slack_ps_hop_worst_SS_x1 34.1 (lanes 1 to 7)
  coupling setup_slack_ps_hop_0_7_SS_x2 72.1
  coupling setup_slack_ps_hop_7_0_SS_x2 64.2
  FAIL coupling setup_slack_ps_hop_worst_SS_x2 -62.7 (lanes 2 to 7)
  coupling hold_slack_ps_hop_adjacent_worst_FF_x0 90.7
  coupling trunk_coupling_share_pct 49.1 (of the trunk nets' capacitance)

On C3 the same checks gave the same coupling figures; its ``check-shares`` did not run on C3's
DEF (the make rule started a rebuild of main's own top, which was stopped), so C3's own checks are
not counted.

5. Hops
=======

``make hop-stages`` on C3's final DEF and the flow's final SPEF (with the vias' resistance, as
sign-off extracts) gives every hop at or above +34.1 ps as extracted (1 to 7), so no hop is under
the +15 ps aimed at. With the trunks' coupling doubled, 7 of the 56 hops miss, by 288.3 ps in sum,
the worst 2 to 7 by 62.7 ps (release 1.1, R14: 29 hops, 2,874 ps, worst 6 to 0 by 207.7 ps). The
worst doubled hops, as extracted / doubled:

======  ================  ==============  ==================================================
Hop     Slack (ps)        Root (ps)       Spans, doubled (ps)
======  ================  ==============  ==================================================
2 to 7  +53.3 / -62.7     51.2 / 161.2    117.8, 85.3, 76.5, 82.2, 40.8
5 to 0  +73.2 / -55.2     71.6 / 159.5    112.2, 79.1, 75.8, 85.0, 42.4
5 to 1  +112.2 / -48.9    71.6 / 143.6    104.1, 86.0, 86.6, 42.1
4 to 0  +64.3 / -41.2     104.4 / 156.1   126.0, 102.1, 88.2, 40.2
2 to 6  +75.1 / -36.8     93.7 / 161.2    117.8, 85.3, 76.5, 38.2
3 to 7  +89.6 / -28.5     112.0 / 185.7   118.8, 84.1, 40.3
1 to 7  +34.1 / -15.0     29.0 / 38.5     67.2, 55.5, 57.6, 33.5
0 to 7  +151.5 / +72.1    10.3 / 13.7     56.0, 60.7, 58.3, 62.3, 64.5, 62.6, 34.6
7 to 0  +139.9 / +64.2    42.5 / 62.2     70.6, 53.5, 52.4, 52.3, 53.7, 52.3, 29.8
======  ================  ==============  ==================================================

As extracted and doubled the worst path of a hop can be a different bit. The long band's spans now take 46 to 52 ps as extracted, the one-trunk study's figure (R12), and
8 to 13 ps more doubled. The misses that remain lie in the middle band, whose trunks stand in
pairs (trunk, trunk, free), so each has a switching neighbour: its spans take 58 to 75 ps as
extracted and 76 to 126 doubled. The middle lanes' roots, routed across their lane on other
tracks and climbing on M7 beside the tap drops, rise to 144 to 186 ps when doubled. The hop from lane 1 to lane 7 runs through a 272 to 460 ps drop:
its worst path takes a tap from another channel into the bank, as in R12 and R14.

6. Against the releases
=======================

The table below sets C4 against releases 1.1 and 1.0.

=========================================  ===================  ===================  ===================
Figure                                     Release 1.0          Release 1.1 (R14)    C4 (this run)
=========================================  ===================  ===================  ===================
Top setup / hold, worst of all (sign-off)  +4.72 / +8.06 ps     +10.87 / +9.90 ps    +33.21 / +9.32 ps
Worst hop as extracted (flat)              +4.1 ps (7 to 0)     +7.8 ps (6 to 0)     +34.1 ps (1 to 7)
Hops 0 to 7 / 7 to 0 as extracted          +31.2 / +4.1 ps      +14.4 / +11.3 ps     +151.5 / +139.9 ps
Worst hop, coupling doubled                -229.0 ps (7 to 0)   -207.7 ps (6 to 0)   -62.7 ps (2 to 7)
Hops missing doubled, sum of misses        \-                   29, 2,874 ps         7, 288.3 ps
Adjacent hops' hold at FF, coupling off    +65.8 ps             +63.2 ps             +90.7 ps
Top drop VDD / VSS                         1.43% / 1.28%        1.59% / 1.44%        1.46% / 1.37%
Top cells, hold buffers' share             40,514, 4.35%        40,416, 4.17%        45,057, 5.32%
=========================================  ===================  ===================  ===================

7. Not run and open
===================

- Hold at FF, +9.32 ps on a scan path in the LMS engine (``u_lms.stage_decide_last_q`` to
  ``u_lms.write_lag_q[0]``), is 0.58 ps under release 1.1's +9.90 ps, which the aim asks to keep.

- Only C4 is a complete layout of this revision; C1 and C2 stopped on faults that the flow now
  mends. The plan's rule for a missed aim needs three, so no release was made from C4.
- ``make signoff`` and ``make handoff`` were not run from a clean checkout, and the release runs
  (``--release``) were not run. The top alone was built again from commit 1e54f6b (the flow of
  f74d7a8) in an empty folder at 8 threads, on the same lane views: every stage's DEF came out as
  C3's and C4's, the final DEF byte for byte C4's, and the merged GDS equal to C4's in every
  record but the date records of the library and its cells.
- The roots are routed, not fixed; fixing their M6 over the source lane means building the root
  buffer before the spans are written, since ``root_buffers.tcl`` and ``root_split.tcl`` insert
  buffers on the roots after routing.
- The middle band's trunks stand in pairs with a switching neighbour, for want of tracks: with
  one free track between every two middle trunks the band would need 190 more tracks than the
  row has.
