===========================================================
R12 Crossbar hop stages and one-trunk study
===========================================================

Release 1.0's layout (R11) meets the crossbar hop in flat timing at SS by +4.1 ps from lane 7 to
lane 0 and +31.2 ps from lane 0 to lane 7 as extracted, and misses by 229.0 and 182.8 ps with the
trunks' coupling doubled. Before the trunk band changes, this run splits every hop into stages in
both states and times one trunk span with the kit's extraction rules for the neighbour patterns of
the plan's section 12. The layout, the netlists and the parasitics are R11's: the top's from its
release run, the lane's from its sign-off run. Nothing in the design changed.

1. Stage table
==============

``make hop-stages`` (``scripts/hop_stages.tcl``, then ``scripts/hop_table.py``) reads both levels'
netlists and sign-off's SS parasitics flat, each lane's under its instance, and times the worst
setup path of each of the 56 source and victim pairs twice: as extracted, and with the trunk nets
read again with their coupling doubled, exactly as ``check-coupling`` scales them (every net on a
trunk repeater pin and the 776 root nets). The worst path of each hop with the coupling doubled is
also timed again as extracted through the same pins, so that each stage's added delay is read on
one path. The stage run took 37 s at 3 threads and wrote its figures to ``build/checks/hops/``.
Its end hops agree with the last ``check-coupling`` run to the tenth: 0 to 7 reads +31.2 / -182.8
ps and 7 to 0 +4.1 / -229.0 ps.

A stage ends at a timing node, and the lane pins are not timing nodes. Launch therefore runs from
the clock edge (launch clock latency included) to the source lane's output buffer, root to the
first trunk repeater's input, each span from one repeater's input to the next, the last span to
the last repeater's output, and drop on to the select bank's first logic input, tap buffers
included. Bank runs to the victim lane's first cell and input to the capture register, less the
capture clock's credit (latency and pessimism removed, less uncertainty and setup), so the stages
of a hop add up to the period less its slack. In ``Route``, trunk is the planned chain, tap N a
tap that repair moved onto a buffer chain from the repeater in channel N, and chain a buffer chain
from the root that passes no trunk repeater. Each figure is given as extracted and doubled, in ps,
and a star marks a hop whose worst path is another bit once the coupling is doubled:

======  =============  ====  =============  =============  =============  =============  =============  ===============  ===============
Hop     Route          Reps  Launch         Root           Spans          Drop           Bank           Input            Slack
======  =============  ====  =============  =============  =============  =============  =============  ===============  ===============
0 to 1  trunk          1     625.6 / 628.0  9.2 / 13.0     23.1 / 25.7    212.7 / 221.4  139.6 / 139.6  -397.9 / -397.9  291.1 / 273.4
0 to 2  trunk          2     626.8 / 630.5  9.2 / 13.9     89.4 / 119.8   170.0 / 174.2  177.6 / 177.6  -387.6 / -387.6  217.9 / 174.9
0 to 3  trunk          3     626.9 / 629.3  8.4 / 11.8     183.5 / 252.9  146.7 / 155.2  188.4 / 188.4  -384.7 / -384.7  134.2 / 50.6
0 to 4  trunk          4     624.5 / 626.6  10.6 / 16.1    295.1 / 416.1  71.6 / 89.2    164.0 / 164.3  -373.9 / -373.9  111.4 / -35.0
0 to 5  trunk          5     625.6 / 627.8  20.8 / 33.8    349.0 / 490.0  37.2 / 60.8    164.9 / 174.2  -387.3 / -387.3  93.2 / -96.0
0 to 6  trunk          6     625.6 / 627.8  20.8 / 33.8    434.2 / 613.8  19.9 / 31.5    145.6 / 152.0  -392.5 / -392.3  49.7 / -163.4
0 to 7  trunk          7     621.4 / 623.3  9.9 / 15.4     527.5 / 729.2  5.6 / 8.6      105.2 / 107.1  -397.5 / -397.5  31.2 / -182.8
1 to 0  trunk          1     622.4 / 623.7  268.2 / 297.5  34.3 / 39.6    10.1 / 15.4    162.0 / 164.2  -396.6 / -396.6  202.9 / 159.6
1 to 2  trunk          1     644.7 / 656.2  33.6 / 50.2    31.6 / 36.1    241.1 / 269.0  126.5 / 127.0  -400.3 / -400.3  226.0 / 165.2
1 to 3  trunk          2     646.0 / 636.1  26.7 / 32.4    80.8 / 124.7   225.0 / 284.7  152.8 / 170.4  -394.8 / -407.2  166.7 / 62.2 *
1 to 4  trunk          3     630.7 / 639.0  21.0 / 51.4    220.4 / 295.7  117.1 / 159.8  183.3 / 176.9  -371.3 / -388.2  102.1 / -31.3 *
1 to 5  trunk          4     635.3 / 639.0  34.7 / 51.4    300.1 / 469.8  157.0 / 65.0   122.8 / 170.2  -391.7 / -393.5  45.3 / -98.5 *
1 to 6  trunk          5     633.3 / 638.1  32.7 / 50.9    436.4 / 591.7  27.3 / 44.6    124.1 / 134.6  -384.4 / -384.1  33.7 / -172.6
1 to 7  trunk          6     630.3 / 632.6  46.4 / 72.9    482.1 / 664.3  9.0 / 13.9     107.4 / 110.7  -388.3 / -388.3  16.2 / -202.8
2 to 0  chain / tap 1  0     624.6 / 637.9  395.6 / 103.2  0.0 / 32.7     0.0 / 250.3    159.1 / 203.6  -406.2 / -409.6  130.2 / 85.3 *
2 to 1  trunk          1     639.6 / 653.2  64.3 / 98.3    32.0 / 35.8    219.4 / 227.2  147.5 / 147.5  -404.1 / -404.1  204.7 / 145.4
2 to 3  trunk          1     632.3 / 639.5  51.5 / 81.7    31.8 / 36.2    249.6 / 253.5  174.0 / 174.0  -391.5 / -391.5  155.6 / 109.9
2 to 4  trunk          2     617.9 / 618.3  91.6 / 130.8   118.8 / 149.9  128.8 / 150.3  192.3 / 192.4  -384.5 / -384.5  138.5 / 46.2
2 to 5  trunk          3     616.9 / 622.2  105.0 / 126.9  228.1 / 242.9  25.5 / 57.8    183.7 / 219.3  -387.0 / -368.0  131.1 / 2.1 *
2 to 6  trunk          4     627.3 / 622.2  74.1 / 126.9   330.0 / 334.5  32.0 / 80.5    137.5 / 184.7  -397.9 / -377.9  100.4 / -67.6 *
2 to 7  tap 4 / trunk  3     621.9 / 616.3  38.7 / 137.6   189.6 / 488.2  220.7 / 34.3   150.6 / 127.4  -384.2 / -399.5  66.1 / -101.1 *
3 to 0  chain / trunk  0     623.7 / 630.3  428.2 / 274.5  0.0 / 197.5    0.0 / 26.6     163.3 / 169.8  -393.6 / -390.3  81.7 / -5.1 *
3 to 1  trunk          2     625.3 / 630.3  245.5 / 274.5  94.6 / 122.8   23.7 / 37.4    233.8 / 244.0  -385.8 / -385.7  66.3 / -20.0
3 to 2  trunk          1     625.3 / 630.3  245.5 / 274.5  34.4 / 38.7    29.6 / 47.7    225.4 / 237.9  -386.9 / -386.8  130.0 / 61.0
3 to 4  trunk          1     632.6 / 620.7  66.3 / 139.3   32.7 / 37.0    223.5 / 127.9  121.4 / 209.5  -363.6 / -362.3  190.5 / 131.2 *
3 to 5  trunk          2     617.3 / 618.0  100.9 / 140.2  201.8 / 214.5  134.9 / 177.9  120.7 / 121.4  -391.7 / -391.7  119.5 / 23.0
3 to 6  chain / trunk  0     626.8 / 618.6  469.9 / 152.3  0.0 / 309.1    0.0 / 184.2    138.5 / 83.0   -385.7 / -379.0  53.7 / -64.9 *
3 to 7  chain / trunk  0     626.8 / 618.6  529.9 / 152.3  0.0 / 469.0    0.0 / 45.0     93.0 / 127.1   -390.8 / -395.8  44.4 / -112.9 *
4 to 0  tap 2 / trunk  2     619.6 / 619.8  81.6 / 150.3   111.7 / 497.1  252.8 / 20.1   195.2 / 94.2   -402.0 / -386.5  44.5 / -91.7 *
4 to 1  trunk          3     621.0 / 619.8  87.7 / 150.3   267.8 / 367.6  113.7 / 112.8  144.5 / 131.0  -398.4 / -393.3  66.8 / -85.0 *
4 to 2  trunk          2     627.8 / 619.8  60.8 / 150.3   113.6 / 240.1  228.3 / 188.0  148.8 / 78.7   -400.5 / -385.7  124.4 / 12.0 *
4 to 3  trunk          1     618.2 / 619.8  86.3 / 150.3   41.1 / 67.7    234.3 / 250.6  174.8 / 173.5  -385.8 / -385.7  134.5 / 27.0 *
4 to 5  trunk          1     622.1 / 622.9  101.9 / 145.1  35.5 / 41.8    216.2 / 223.6  171.2 / 171.2  -391.4 / -391.4  147.7 / 90.1
4 to 6  tap 4 / trunk  1     620.1 / 620.8  93.1 / 169.6   47.9 / 195.6   242.5 / 177.2  147.2 / 128.3  -393.6 / -399.1  146.1 / 10.9 *
4 to 7  tap 4 / trunk  1     621.8 / 620.8  94.6 / 169.6   32.5 / 353.3   314.4 / 28.3   120.8 / 141.7  -397.9 / -401.6  117.2 / -8.8 *
5 to 0  trunk          5     619.9 / 620.2  87.3 / 116.4   416.1 / 547.7  15.7 / 25.3    138.5 / 142.3  -387.4 / -387.4  13.2 / -161.1
5 to 1  trunk          4     619.9 / 620.2  87.3 / 116.4   309.0 / 412.0  103.5 / 141.5  124.9 / 125.6  -379.7 / -379.7  38.4 / -132.6
5 to 2  trunk          3     619.9 / 620.2  87.3 / 116.4   201.1 / 276.7  202.0 / 241.0  141.5 / 142.0  -390.1 / -390.1  41.7 / -102.8
5 to 3  trunk          2     622.3 / 616.7  81.7 / 146.4   100.2 / 151.8  191.0 / 238.6  176.3 / 147.4  -388.2 / -398.4  119.9 / 0.7 *
5 to 4  trunk          1     622.1 / 620.9  103.2 / 151.4  34.1 / 67.7    164.5 / 193.7  193.9 / 187.5  -401.2 / -405.1  186.8 / 87.2
5 to 6  trunk          1     618.6 / 619.7  80.3 / 117.4   48.4 / 55.2    166.9 / 169.0  170.4 / 175.1  -392.7 / -390.7  211.5 / 157.7 *
5 to 7  chain / trunk  0     629.9 / 620.5  310.3 / 159.3  0.0 / 208.1    0.0 / 30.2     173.6 / 166.9  -399.7 / -400.6  189.2 / 118.9 *
6 to 0  trunk          6     624.7 / 627.7  78.1 / 118.8   406.7 / 584.7  8.4 / 8.3      149.5 / 145.1  -396.5 / -402.9  32.5 / -178.4 *
6 to 1  trunk          5     633.1 / 627.7  33.5 / 118.8   369.2 / 511.8  39.5 / 18.5    149.4 / 133.6  -393.3 / -380.3  71.9 / -126.9 *
6 to 2  trunk          4     633.1 / 640.0  33.5 / 55.2    306.0 / 409.6  130.9 / 156.4  142.7 / 142.9  -385.4 / -385.4  42.4 / -115.4
6 to 3  trunk          3     617.0 / 628.5  110.2 / 49.7   152.1 / 252.3  98.7 / 173.7   182.4 / 168.0  -369.4 / -378.9  112.3 / 10.0 *
6 to 4  trunk          2     629.6 / 627.7  73.5 / 118.8   82.3 / 140.8   133.4 / 126.5  197.1 / 197.5  -395.3 / -399.8  182.6 / 91.8
6 to 5  trunk          1     617.0 / 650.2  110.2 / 90.0   54.1 / 37.2    123.6 / 190.0  172.2 / 165.4  -389.9 / -386.9  216.0 / 157.3 *
6 to 7  chain          0     630.0 / 637.1  319.8 / 327.7  0.0 / 0.0      0.0 / 0.0      200.9 / 201.1  -417.1 / -417.1  169.8 / 154.5
7 to 0  trunk          7     619.7 / 626.8  18.5 / 29.9    501.4 / 755.2  5.1 / 24.3     152.3 / 98.7   -397.9 / -402.5  4.1 / -229.0 *
7 to 1  trunk          6     625.3 / 626.8  10.3 / 29.9    432.9 / 662.5  53.4 / 37.4    159.5 / 116.5  -398.5 / -389.4  20.4 / -180.4 *
7 to 2  trunk          5     623.8 / 626.5  17.1 / 28.2    385.8 / 516.5  95.4 / 116.5   132.8 / 133.2  -377.1 / -377.1  25.4 / -140.5
7 to 3  trunk          4     623.4 / 625.9  16.4 / 25.8    324.4 / 400.8  61.1 / 69.6    193.4 / 193.8  -374.1 / -374.1  58.5 / -38.5
7 to 4  trunk          3     623.4 / 623.3  16.4 / 30.4    227.3 / 324.4  89.3 / 80.3    163.0 / 151.7  -393.1 / -387.4  176.8 / 80.5 *
7 to 5  trunk          2     624.0 / 626.4  11.0 / 17.3    88.6 / 117.7   299.1 / 303.7  120.7 / 121.0  -406.8 / -406.4  166.8 / 123.6
7 to 6  trunk          1     625.2 / 626.2  18.7 / 25.7    29.9 / 34.8    158.4 / 220.9  132.2 / 109.4  -403.9 / -412.3  342.9 / 298.6 *
======  =============  ====  =============  =============  =============  =============  =============  ===============  ===============

Ten hops' worst paths leave the trunk as extracted (six chains from the root, four taps moved by
repair), and two with the coupling doubled, since only the root of a chain is a trunk net. The
worst paths through those hops' planned trunks, for comparison:

======  ====  =============  =============  =============  =============
Hop     Reps  Root           Spans          Drop           Slack
======  ====  =============  =============  =============  =============
2 to 0  2     56.2 / 91.7    212.2 / 224.5  14.8 / 21.3    267.1 / 203.0
2 to 7  5     101.5 / 137.6  369.3 / 488.2  20.1 / 34.3    76.1 / -101.1
3 to 0  3     245.5 / 274.5  148.4 / 197.5  17.9 / 26.6    92.8 / -5.1
3 to 6  3     61.7 / 152.3   299.2 / 309.1  103.9 / 184.2  72.4 / -64.9
3 to 7  4     100.9 / 152.3  379.0 / 469.0  18.9 / 45.0    70.0 / -112.9
4 to 0  4     105.0 / 150.3  401.4 / 497.1  16.7 / 20.1    75.6 / -91.7
4 to 6  2     112.7 / 169.6  155.0 / 195.6  137.0 / 177.2  150.1 / 10.9
4 to 7  3     112.7 / 169.6  276.7 / 353.3  18.1 / 28.3    141.6 / -8.8
5 to 7  2     112.0 / 159.3  172.8 / 208.1  22.6 / 30.2    214.9 / 118.9
6 to 7  1     35.8 / 88.4    30.8 / 34.2    80.8 / 30.2    356.7 / 301.0
======  ====  =============  =============  =============  =============

2. Where the doubled time goes
==============================

The time that the doubled coupling adds is split by stage in the table below, each hop on its own
worst path in the doubled state:

====================  =====  ==========  ============  ============  ============  ==========  =========  ======
Hops                  Count  Launch      Root          Spans         Drop          Bank        Input      Total
====================  =====  ==========  ============  ============  ============  ==========  =========  ======
All 56 hops           56     168.2 (2%)  1589.9 (22%)  4042.8 (57%)  1159.4 (16%)  149.2 (2%)  -1.4 (0%)  7108.1
4 worst               4      10.6 (1%)   56.0 (6%)     794.1 (87%)   30.8 (3%)     19.1 (2%)   0.0 (0%)   910.6
====================  =====  ==========  ============  ============  ============  ==========  =========  ======

The spans carry most of it. The 111 full spans of the doubled paths take 90.6 ps each on average
as extracted (46.8 to 181.2 ps) and add 33.5 ps each doubled (up to 60.9 ps); the last repeater's
own stage takes 31.0 ps and adds 6.0. On the four worst hops (7 to 0, 1 to 7, 0 to 7 and 7 to 1)
the spans take 87% of the added time and the roots and drops 9% together. The roots matter on the
middle lanes: the roots of lanes 2 to 6 climb for 79.8 to 165.6 ps on average and add 32.5 to
49.5 ps a hop, those of lanes 0 and 7 take 12.7 and 16.5 ps and add 7.0 and 10.2. The drops add
11.0 to 29.2 ps a hop, averaged by source lane. Launch grows because a root is a trunk net, so the
lane's output buffer sees its doubled load. With the coupling doubled 27 hops miss, and as extracted
two hops are under the +15 ps aim (7 to 0 at +4.1 and 5 to 0 at +13.2 ps).

The spans of the four worst hops, each on one path as extracted and doubled:

======  =====================================================================================================
Hop     Spans (ps)
======  =====================================================================================================
7 to 0  70.6 / 104.1 | 83.8 / 121.6 | 91.1 / 132.5 | 98.0 / 142.1 | 99.2 / 130.0 | 59.8 / 81.9 | 34.7 / 43.0
1 to 7  109.3 / 146.7 | 54.1 / 76.6 | 68.4 / 100.0 | 152.8 / 207.9 | 61.6 / 87.2 | 35.9 / 45.9
0 to 7  71.9 / 104.3 | 84.7 / 121.6 | 102.8 / 132.6 | 75.2 / 106.4 | 82.0 / 111.9 | 74.8 / 106.3 | 36.1 / 46.1
7 to 1  70.6 / 104.1 | 83.8 / 121.6 | 91.1 / 132.5 | 98.0 / 142.1 | 99.2 / 130.0 | 27.6 / 32.2
======  =====================================================================================================

The doubled path from lane 7 to lane 0 (bit 39) shows why. Each span net carries 64 to 68 fF and
the repeaters' inputs see 200 to 266 ps of slew (``paths_SS_x2.txt``)::

     Cap   Slew  Delay   Time   Description
    37.6   68.6   30.5  626.8 v u_lane7/output1181/Y (BUFx6f_ASAP7_75t_L)
          105.6   29.9  656.7 v xbar_trunk_7_dec_out_39__6/A (BUFx12f_ASAP7_75t_SL)
    64.8   47.6   38.2  694.9 v xbar_trunk_7_dec_out_39__6/Y (BUFx12f_ASAP7_75t_SL)
          200.4   65.9  760.8 v xbar_trunk_7_dec_out_39__5/A (BUFx12f_ASAP7_75t_SL)
    63.7   46.4   49.4  810.2 v xbar_trunk_7_dec_out_39__5/Y (BUFx12f_ASAP7_75t_SL)
          220.1   72.2  882.4 v xbar_trunk_7_dec_out_39__4/A (BUFx12f_ASAP7_75t_SL)
    65.6   42.8   51.6  933.9 v xbar_trunk_7_dec_out_39__4/Y (BUFx12f_ASAP7_75t_SL)
          245.9   81.0 1014.9 v xbar_trunk_7_dec_out_39__3/A (BUFx12f_ASAP7_75t_SL)
    68.1   41.7   54.3 1069.2 v xbar_trunk_7_dec_out_39__3/Y (BUFx12f_ASAP7_75t_SL)
          266.2   87.7 1157.0 v xbar_trunk_7_dec_out_39__2/A (BUFx12f_ASAP7_75t_SL)
                     1562.5   data arrival time
                     -229.0   slack (VIOLATED)

As extracted, the span nets of that bit in channels 3 to 6 hold 35 to 39 fF each, 68 to 75% of it
coupling, on 96 to 100 um of M6 and 36 to 74 um of M7 (the spans run free in this layout, and the taps' M7 is on the span
nets). A straight span of the study below holds about 26 fF. The fix therefore starts at the spans:
their neighbours, and their length off M6.

3. Capacitance to the supply
============================

The extraction writes no supply net. The SPEF's name map holds no VDD or VSS, and the capacitance
from a signal wire to a supply wire is written as ground capacitance of the signal net (a ``*CAP``
entry with one node), not as coupling capacitance (an entry with two nodes). This was checked by
rerunning sign-off's extraction script on the release database, which reproduced its ``SS.spef``
byte for byte apart from the date, and again with the 68 M6 straps of the lane row (0.16 um)
deleted. The span net ``xbar_trunk_5_dec_out_51__2_out`` runs 96.9 um at 0.077 um from the VDD
strap at y = 95.715 um:

================================  ===============  ===============
Extraction                        Ground (fF)      Coupling (fF)
================================  ===============  ===============
As signed off                     12.02            19.91
Lane row M6 straps deleted        9.51             19.99
================================  ===============  ===============

Over the 345 trunk nets that run more than 20 um within 0.1 um of a strap, the ground capacitance
fell by 0.030 fF for each um beside a strap and the coupling rose by 0.004 fF. Since
``read_spef -coupling_reduction_factor`` scales only the two-node entries, a supply wire beside a
trunk is never scaled: ``check-coupling`` counts a shield as quiet ground, both when it doubles
the coupling for setup and when it removes it for hold. That is the right model for a shield,
which does not switch, so the checks need no change for the shield layout. Note that the
extraction also grounds any coupling under 0.1 fF (its log says so), which escapes the scaling
as well.

4. One-trunk study
==================

``python3 scripts/trunk_study.py --patterns`` reads the M6 tables of the kit's extraction rules
(``rcx_patterns.rules``, the file that the flow and sign-off extract with), takes each side's
coupling and fringe capacitance at the neighbour's spacing, linear between the table's rows, and
counts the coupling to a supply wire as ground, as the extraction does. It then times R10's span
at SS: a ``BUFx12f`` SLVT repeater, 96.3 um of M6 to the next repeater and a 45 um M7 tap at the
middle to four select pins, with the coupling as extracted (x1) and doubled (x2). A 0.032 um wire
on the 0.064 um pitch puts a neighbour on the next track at 0.032 um and one across a free track at
0.096 um. The context with the lane's M5 below and M7 above (``OVER 5 UNDER 7``) gives the plan's
0.0905 and 0.0195 fF/um:

=====  ===============================  ======  ========  =====  =======  =======  =====  ======  ======
Row    Neighbours (trunk in capitals)   Ground  Coupling  Total  Span x1  Span x2  Added  Hop x1  Hop x2
                                        fF/um   fF/um     fF/um  ps       ps       ps     ps      ps
=====  ===============================  ======  ========  =====  =======  =======  =====  ======  ======
a      trunk, TRUNK, trunk              0.0710  0.1810    0.252  51.8     67.5     15.7   390.5   500.3
b      shield, TRUNK, free, trunk       0.1828  0.0195    0.202  47.1     48.9     1.9    357.9   370.7
c      shield, TRUNK, shield            0.2520  0.0000    0.252  51.8     51.8     0.0    390.5   390.5
d      trunk, TRUNK, free, trunk        0.0923  0.1100    0.202  47.1     57.3     10.3   357.9   429.2
e      trunk, free, TRUNK, free, trunk  0.1135  0.0389    0.153  42.4     46.1     3.6    325.5   350.8
=====  ===============================  ======  ========  =====  =======  =======  =====  ======  ======

Hop is the seven spans from the launch buffer to the lane 7 tap. Row a is the worst case of the
present layout, d the middle lanes' pattern, b the long trunks' pattern of section 12, c shields on
both sides and e free tracks on both sides. Pattern b keeps d's 0.202 fF/um, so the hop as
extracted does not slow down, and doubling adds 1.9 ps a span against 10.3 ps (12.8 ps over seven
spans against 71.3). Shields on both sides (c) cost 4.7 ps a span as extracted against d. Without
M7 over the span (``OVER 5``) every pattern's coupling is higher, 0.0349 fF/um for b and 0.1446 for
d, and the added delay a span is 3.3 and 12.8 ps.

The study's straight span is about half as slow and a third as sensitive as R11's real spans (47.1
ps and +10.3 ps against 90.6 and +33.5 ps). It gives about 1 ps per fF, where R10 read 2.8 ps per
fF on the layout, so review entry R14's 13 to 16 ps a span for shields on both sides is nearer 5
ps on a span that stays on its track. The order of the patterns is the same either way.

5. Candidates and the flow's extraction
=======================================

A candidate top is timed on its own routed DEF and an extraction of it. With the flow's final
database of R11 and the flow's own extraction (``build/xtc_top/final.spef``) the stage run read 0 to
7 at +26.7 / -143.4 ps and 7 to 0 at +17.0 / -161.4 ps, against sign-off's +31.2 / -182.8 and +4.1
/ -229.0 ps on the same layout. The flow's extraction is another engine (1,293,090 coupling
capacitances against sign-off's 900,501) and reads the doubled end hops 39 and 68 ps better, so a
candidate is ranked on it and judged on sign-off's parasitics.

6. Not run or unchecked
=======================

- Hold is not split into stages; the table covers setup at SS only.
- A stage's added delay mixes edges where the worst edge differs between the two states; the
  stage files give each path as timed.
- The study's two contexts are bounds; the extraction's context along a real span (the lane's M5
  and the taps' M7) was not measured.
- ``hop-stages`` was seen to fail, with no stage file and no table, on a missing parasitics file,
  on a top netlist whose channel 3 repeaters of lane 7 were renamed (a path it cannot split) and on
  one whose lane 7 crossbar inputs were cut (a pair with no path).
