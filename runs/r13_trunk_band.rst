==========================================================
R13 Trunk band, planned arrivals and the candidate layouts
==========================================================

Release 1.0's hop misses by 229.0 ps (lane 7 to lane 0) with the trunks' coupling doubled (run
record R12, where the spans carry 87% of the added time on the four worst hops). The plan's
section 12 gives two fixes: a trunk band in which every long trunk has a supply wire on one side
and a free track on the other, and planned clock arrivals in the lane. This run built both and
judged each top layout on its detailed route, extracted. Candidates A to I were built from the
working tree that became commit dc69da5, one change at a time, and H2 from 491a16f, each at 8
threads from the same RTL.
Hop figures marked *flow* come from the layout tool's own extraction (the flow's ``eco_start``
and ``final`` reports, and ``make hop-stages`` on ``final.spef``). On R11 that extraction reads
the end hops 39 to 68 ps better doubled than sign-off's (R12), so it ranks candidates and is not
their sign-off figure.

1. Trunk band
=============

``scripts/trunk_band.py`` writes the plan, ``flow/xtc_top/trunk_band.tsv``, track by track over
the lane row (1,436 M6 tracks inside 0.5 um margins), and the grid (``pdn.tcl``), the trunk script
(``crossbar_trunks.tcl``) and the lane's abstract (``scripts/lane_abstract.py``) read it:

=============  =========================================================  ======  =========
Band           Pattern                                                    Trunks  Tracks
=============  =========================================================  ======  =========
long           shield, trunk, free, trunk, with a last shield and a free  388     778
               track; 195 shields alternating VSS and VDD
middle         trunk, trunk, free; after 30 of the free tracks a supply   388     642
               wire and a second free track, so no middle trunk has a
               supply wire beside it
spare          below the row's upper margin                               \-      16
=============  =========================================================  ======  =========

The 225 supply wires are 0.032 um wide and replace R10's 0.16 um straps. Lanes 0 and 7, then 1
and 6, take the long band from the lowest track up; lanes 2 and 5, then 3 and 4, the middle band.

Three findings changed the flow on the way:

- The kit generates M5 to M6 vias only between wires of 0.024 and 0.032 um (``M6_M5``) or onto
  0.288 um M6 (``M6_M5widePWR1p152``), so the grid builder put no via between a band wire and the
  lanes' 0.12 um M5 pins or the channel straps (PDN-0110), and the floorplan's grid check failed
  once the grid builder's own repair straps were taken out. ``trunk_band_vias`` (in
  ``trunk_band.tcl``, called by ``route.tcl``) now puts the kit's single-cut ``VIA56`` at each of
  the 41,128 crossings, two cuts where the M5 shape is wide enough (82,256 cuts), and the grid
  check runs after it. In R10 the grid builder had made 2 by 2 cut vias onto the 0.16 um straps.
- Without those vias, the grid builder adds a 0.288 um strap of each net over every lane (PDN-0250:
  VSS at 87.696 and 94.800 um, VDD at 89.104 um), across about 15 middle-trunk tracks. With them
  taken out, placement and the first global route of the same netlist came out with 3,142 tracks
  of overflow against 77, and 2,690 of 4,896 spans ran mostly through the strip (candidates C to
  G against B and H). They stay, and the lane's abstract cuts its stripes at them too.
- With the lane's new views (section 3) synthesis shared one inverter pair on each valid bit
  among seven select banks, which stopped the floorplan (``crossbar.tcl``: a cell serving several
  banks). Such an inverter or buffer is now copied into each bank, fed from the same net (16 cells
  split in H2), so every bank takes the bit from its own trunk tap.

2. Candidates
=============

Global route screened each candidate for overflow only; the hop figures at global route are given
for the record, since R16 of the review shows they are not the extracted ones.

=========  ===========================================  =========  =================  ============  =============  ==========
Candidate  Change                                       GRT ovfl   Hop 0-7 / 7-0 at   Hold area at  Detailed       Hop 0-7 /
                                                                   global route (ps)  global route  route          7-0 extracted
                                                                                                                   (flow, ps)
=========  ===========================================  =========  =================  ============  =============  ==========
A          band; free tracks blocked for both routers   935        -74.3 / -127.5     6.46%         0 violations   -209.5 /
                                                                                                                   -206.6
B          A, free tracks blocked for the detailed      77         -12.9 / -21.4      3.15%         1,408 left at  \-
           router only                                                                              the blockages
C          A with the vias and no repair straps         1,285      -72.6 / -78.9      5.86%         0 violations   -126.0 /
                                                                                                                   -176.9
D          C, blocked in the long band only             2,345      -86.9 / -109.5     6.46%         not run        \-
E          C, nothing blocked                           3,632      -40.4 / -63.4      6.18%         not run        \-
F, G       E with the vias before detailed routing;     3,632,     -40.4 / -63.4,     6.18%,        not run        \-
           G also taps by place (no change)             3,142      -97.5 / -116.5     6.03%
H          B's placement (repair straps kept), nothing  77         -12.9 / -21.4      3.15%         0 violations   -66.3 /
           blocked, vias before detailed routing                                                                   -118.0
I          H, long band's free tracks blocked for the   77         -12.9 / -21.4      3.15%         0 violations   -125.3 /
           detailed router                                                                                         -133.8
H2         H with the lane's planned arrivals           2,541      -90.6 / -152.3     9.92%         0 violations   -96.1 /
                                                                                                                   -137.9
=========  ===========================================  =========  =================  ============  =============  ==========

The extracted figures are at the start of the routed repair (``eco_start``), like R10's -91.3 /
-65.9 ps for its kept layout W. What the causes were:

- Blocking every free track for the global router (A, C, D) leaves the band no track to spare.
  Its gcell rows (0.57 um) and the cell rows of the repeaters (0.27 um) do not line up, so a row's
  demand differs from its capacity by a track or two, and the routes ran round through the strip:
  in C 2,690 of the 4,896 spans had their longest M6 off the band, with 98 mm of M4 and 58 mm of
  M2 among the spans' wire.
- Blocking them for the detailed router alone (B) left 1,408 violations where the global routes
  had used them ("an obstruction takes the tracks", 526 places, most at line ends beside a
  blockage).
- Left open (H), the detailed router uses them: 600 long-lane spans and 810 middle-lane spans have
  their longest M6 on a free track, and 126 mm of M6 over the lanes lies on free tracks, 44% of
  their length (``scripts/trunk_tracks.py`` on the routed DEF). The long lanes keep 65% of each
  span's M6 on one track.
- Blocked for the detailed router in the long band only (I), the route closed with no violation,
  and 2,148 of the long lanes' spans keep to a long-band trunk track (4 on a free one), but 441
  still run mostly off the band and the extracted hops read 59 and 16 ps worse than H's.
- The placements differ between B and H on one side and C to H2 on the other with no change
  that should move them (a strap's removal, the lane's views): the first global route then went
  from 77 to 2,541 or more tracks over, mostly in the strip, and the repair that followed added
  hold cells, up to 9.9% of the area. This run found no cause for it.

H's repair on extracted parasitics and the routed repair then closed the hop as R10's did. Its
final stage read (flow)::

  final: SS        setup WNS    18.4 ps  TNS       0.0 ps  hold WNS    32.8 ps  TNS       0.0 ps
  final: FF        setup WNS   267.5 ps  TNS       0.0 ps  hold WNS     8.8 ps  TNS       0.0 ps
  final: crossbar hop lane 0 to lane 7: setup 23.9 / 278.0 ps, hold 410.5 / 265.9 ps (SS / FF)
  final: crossbar hop lane 7 to lane 0: setup 18.4 / 267.5 ps, hold 429.7 / 280.3 ps (SS / FF)
  final: cells          39939
  final: hold_area_pct  3.26

``make hop-stages`` on H's final DEF and ``final.spef`` (flow) gave, as extracted / doubled:

======  ==============  ===============  ===================================
Hop     H (flow)        R11 (flow, R12)  H spans, as extracted / doubled (ps)
======  ==============  ===============  ===================================
0 to 7  +25.6 / -129.7  +26.7 / -143.4   68.2 / 85.4, 87.0 / 116.3, 83.6 /
                                         104.0, 89.4 / 118.1, 88.6 / 111.7,
                                         101.7 / 123.6, 28.3 / 32.3
7 to 0  +18.6 / -133.4  +17.0 / -161.4   69.5 / 87.2, 73.3 / 93.4, 70.2 /
                                         89.7, 92.3 / 121.4, 89.2 / 117.0,
                                         78.0 / 100.8, 39.5 / 47.4
worst   5 to 0 -147.5   \-
======  ==============  ===============  ===================================

The band takes 14 and 28 ps off the end hops' doubled misses in the flow's extraction and keeps
them as extracted; it does not close them, since a third of the spans' M6 lies on free tracks
beside other trunks, and the spans are still 70 to 100 ps each against the one-trunk study's 47
(R12).

3. Planned arrivals
===================

The lane's flow (commit f63a3ed) builds the offsets after its tree: the 194 capture registers of
each leaf get a buffer of their own, and the 97 launch registers move to a buffer on the net two
levels above their leaf. At SS the launch group arrives 28.8 ps early and the capture group 26.2
ps late (FF: 15.6 and 14.1 ps), the lane's core_clk insertion rose from 229.3 to 273.0 ps, and its
port budgets moved (outputs 775 ps after the mean arrival, inputs 805 ps, input minimum 60 ps).
Its own final report met setup and hold at SS and FF in both modes (setup +2.9 ps, hold +0.7 ps
in shift mode at SS), with hold buffers at 5.22% of its area. The lane's whole sign-off of that
layout is given in section 4.

At the top (H2) the adjacent hops need that time back as hold: the launch is earlier and the
capture later by 55 ps at SS and 30 at FF. With H2's placement the global route's repair added
hold cells to 9.92% of the top's area, against the specification's 8% (candidates C to G, with a
placement of the same kind and no offsets, reached 5.86 to 6.46%), and the extracted hops read
-96.1 / -137.9 ps before the routed repair. No placement of the new netlist as good as H's was
found, so the planned arrivals were taken out again (section 5).

4. Sign-off runs
================

The lane with its planned arrivals (section 3) passed its whole run with ``--record``: SIGNOFF
PASS, 27 checks, setup +2.87 ps and hold +2.95 ps. Those arrivals were then taken out (commit
ca509d7), and the lane went back to R10's layout, its views byte for byte R10's. Its abstract and
feed list were made again for the band (commit 8997deb), and its whole run with ``--record``
ended SIGNOFF PASS, 27 checks, with R10's figures (setup +4.05 ps, hold +4.03 ps) and a drop of
0.377% on VDD and 0.393% on VSS, fed at the 1,792 and 1,808 crossings.

Candidate H, rebuilt from the committed flow with that abstract (the final DEF byte for byte H's),
passed the top's whole run with ``--record``::

  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.567 % (at most 2), 11 mV at xbar_root_4_dec_out_56_41934 (444.69, 33.75)
        drop/VSS: 1.398 % (at most 2), 9.79 mV at xbar_root_4_dec_out_40_41920 (442.746, 34.02)
  PASS  drc          3 of 3 items passed
  figures: setup_slack_ns=0.003171 hold_slack_ns=0.008328 power_mw=313.95 cell_area_um2=5200.9
  SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, record

The worst setup path is the hop from lane 1 to lane 7 (+3.2 ps; 7 to 0 is +10.4 ps), where the
flow read +18.4 ps: sign-off's extraction reads this layout's hops 15 ps slower than the flow's,
against 12 on R10's. On the worst path the repair's slew buffers split the spans, and two of them,
``BUFx2``, each drive most of a span at 92 to 94 ps.

The own checks on these runs (``make own-checks-final``), with the trunks' coupling doubled on
sign-off's parasitics (``check-coupling``)::

  coupling setup_slack_ps_hop_0_7_SS_x2 -186.3
  coupling setup_slack_ps_hop_7_0_SS_x2 -188.3
  coupling setup_slack_ps_hop_worst_SS_x2 -196.4
  coupling trunk_coupling_share_pct 53.7 (of the trunk nets' capacitance)

Against release 1.0 (R10, R11):

=========================================  ===================  ===================
Figure                                     Release 1.0          H (this run)
=========================================  ===================  ===================
Top setup / hold, worst of all             +4.72 / +8.06 ps     +3.17 / +8.33 ps
Hop, coupling doubled, worst               -229.0 ps (7 to 0)   -196.4 ps
Hop 0 to 7 / 7 to 0, coupling doubled      -182.8 / -229.0 ps   -186.3 / -188.3 ps
Trunk coupling, share of capacitance       63%                  53.7%
Top drop VDD / VSS                         1.43% / 1.28%        1.57% / 1.40%
Lane drop VDD / VSS                        0.40% / 0.38%        0.38% / 0.39%
Top power                                  314.56 mW            313.95 mW
=========================================  ===================  ===================

``make hop-stages`` on the same runs (sign-off's parasitics) against R12's table of release 1.0,
slack as extracted / doubled, the hops worst doubled in either:

======  ==================  ==================
Hop     Release 1.0 (R12)   H (this run)
======  ==================  ==================
5 to 0  +13.2 / -161.1      +27.3 / -196.4
7 to 0  +4.1 / -229.0       +11.6 / -188.3
0 to 7  +31.2 / -182.8      +18.3 / -186.3
2 to 7  +66.1 / -101.1      +35.9 / -176.9
5 to 1  +38.4 / -132.6      +37.1 / -163.4
1 to 7  +16.2 / -202.8      +3.3 / -152.2
7 to 1  +20.4 / -180.4      +36.4 / -151.3
2 to 6  +100.4 / -67.6      +38.8 / -149.9
6 to 0  +32.5 / -178.4      +15.4 / -147.6
0 to 6  +49.7 / -163.4      +29.9 / -147.0
1 to 6  +33.7 / -172.6      +20.4 / -138.5
======  ==================  ==================

The long lanes' hops gain 30 to 50 ps doubled (7 to 0, 1 to 7, 7 to 1), and the middle lanes'
lose as much (5 to 0, 2 to 7, 5 to 1, 2 to 6), since the middle band's free tracks carry other
spans and repair nets. Over all 56 hops 28 miss doubled (27 in release 1.0), their misses add to
2,890 ps (2,945), and two hops are under +15 ps as extracted (1 to 7 at +3.3 ps and 7 to 0 at
+11.6 ps; in release 1.0, 7 to 0 at +4.1 ps and 5 to 0 at +13.2 ps). The spans take 59% of the doubled time over all
hops and 84% on the worst four, the roots 21% and the drops 16%.

Two further tries on H's routed database did not help and are not in the flow: the repair rounds
aiming at 25 ps in place of 15 (the flow's final worst fell from +18.4 to +9.3 ps), and a stage
that gave every ``BUFx2`` to ``BUFx4f`` on the 17 hop paths under 25 ps a ``BUFx6f`` (48 cells)
and routed their nets again (+18.4 to +17.2 ps). The flow's extraction cannot rank a path that
only sign-off's reads as the worst.

The flat own checks on the same runs: setup +3.3 ps and hold +18.5 ps at SS, hold +6.0 ps at FF
(both modes), the hops from lane 0 to 7 and 7 to 0 +18.3 and +11.6 ps as extracted, ``core_clk``
insertion 541.7 ps and skew 33.9 ps at SS, hold buffers 3.26% of the top's area, SLVT 17.9% of its
cells, and the drops added 1.94% on VDD and 1.79% on VSS; nine of the ten own checks pass.

.. image:: images/r13_top_full.png
   :alt: The top of candidate H after routing

.. image:: images/r13_top_channel.png
   :alt: The channel east of lane 3 over the lane row: the long band's supply wires every fourth
         track in the lower half, the middle band's wires above

.. image:: images/r13_drop_VDD.png
   :alt: Static drop on VDD, worst 1.57% at the crossbar root buffers under lane 4

.. image:: images/r13_drop_VSS.png
   :alt: Static drop on VSS, worst 1.40%

5. Kept
=======

Main builds the trunk band, the lane without planned arrivals, and candidate H's layout, and both
levels pass their whole sign-off. It is not released as 1.1: the worst doubled hop improves by
32.6 ps but still misses by 196.4 ps, and the top's setup margin falls 1.55 ps under release
1.0's, so it loses elsewhere. Release 1.0 (commit f20fc72) stays the release. What the band left
open: a third of the spans' M6 lies on free tracks beside other trunks, because neither router
can be kept off them without losing its routes; 418 long-lane spans run mostly off the band; and
the repair's slew buffers split the spans into stretches driven by ``BUFx2``.

The flow's own extraction reads no via resistance: the kit's technology LEF gives its cut layers
none, while sign-off's parasitics script sets 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7 and 6.3 on V8 and V9 before it extracts. That is the likeliest cause of the 12 to 15
ps by which sign-off reads the hops slower than the flow, and it keeps the flow's repair from
aiming at sign-off's worst path. A trial that set the same resistances on the cut layers in the
repair stage's session, on H's routed database, left the flow's extraction unchanged (its
``eco_start`` figures equal to the tenth), and so did the same with a process corner defined, as
sign-off's script does: the layout tool's extraction leaves the cut layers' resistance out. The
same script run in OpenROAD on H's DEF gave the span net ``xbar_trunk_1_dec_out_11__2_out``
2,196.9 ohm, sign-off's figure to the tenth, against the flow's 2,165.5 ohm. Extracting in
OpenROAD for the repair stages, or giving the kit's vias their resistance another way, is the
next step this record points to; it was found too late in this run to rebuild and sign off.

One trial of it ran on H's routed database (candidate J, not in the flow): the repair stage's two
extractions were replaced by an OpenROAD run of sign-off's commands on the stage's DEF, whose SPEF
the repair then read; the rest of the flow was H's. The routed repair started from -100.6 ps on
these parasitics (-118.0 ps on the layout tool's), and sign-off's slack and electrical groups
(``--only``, in a folder of their own) then read::

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  figures: period_ns=0.9033 setup_slack_ns=0.011048 hold_slack_ns=0.009903

``make hop-stages`` on those parasitics: 0 to 7 +14.2 / -194.9 ps, 7 to 0 +10.7 / -207.4 ps, 1 to 7
+14.9 / -167.0 ps, worst doubled -207.6 ps (6 to 0). Setup and hold come out above release 1.0's
(+11.0 / +9.9 ps against +4.72 / +8.06 ps), and the worst doubled hop still improves on 1.0's
-229.0 ps, but the hop from lane 0 to 7 doubled reads 12 ps worse than 1.0's, and neither the whole
run nor a clean rebuild was made, so main keeps H.
