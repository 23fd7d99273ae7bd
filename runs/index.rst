=============
Run records
=============

Every run that decided something has a record in this folder. The table below lists them with the
stage each reached. Slacks are at SS with 5% OCV and 27/8 ps uncertainty; before the clock tree the
clocks are ideal. Overflow is global-route overflow (``-`` before global routing) and DRC is the
router's violation count.

=====  =====================================  ==========  ========  ========  ========  ========  =====  ==========  ========
Run    Record                                 Stage       WNS ps    TNS ps    Hold ps   Overflow  DRC    Cell um2    Commit
=====  =====================================  ==========  ========  ========  ========  ========  =====  ==========  ========
R01    `r01_lane_place.rst`_                  placement   +19.9     0         +33.3     \-        \-     4,488.5     91ccb48
R02    `r02_top_place.rst`_                   placement   +22.0     0         +41.6     \-        \-     4,783.1     adc4df5
R03    `r03_lane_route.rst`_                  sign-off    +4.05     0         +4.03     0         0      4,806.8     e6942e2
R04    `r04_lane_signoff.rst`_                sign-off    +4.05     0         +4.03     0         0      4,806.8     b1c1445
R05    `r05_top_cts_grt.rst`_                 global rt   -350.0    -158,921  +29.0     \-        \-     4,635.6     d9f17fd
R06    `r06_top_route.rst`_                   final       -48.9     -1,341.8  +10.5     0         0      5,220.9     437fed7
R07    `r07_top_tap_trials.rst`_              global rt   -54.4     \-        \-        1,426     \-     \-          851f73a
R08    `r08_top_signoff.rst`_                 sign-off    +1.1      0         +8.7      0         0      5,222.5     1269c4d
R09    `r09_top_drop_scan_clock.rst`_         sign-off    +1.1      0         +8.7      0         0      5,235.6     0f6023e
R10    `r10_top_closure.rst`_                 sign-off    +4.7      0         +8.1      112       0      5,364.1     55e30d6
R11    `r11_top_drop_abstract.rst`_           sign-off    +4.7      0         +8.1      112       0      5,364.1     742052c
R12    `r12_hop_stages.rst`_                  analysis    +4.7      0         +8.1      112       0      5,364.1     742052c
R13    `r13_trunk_band.rst`_                  sign-off    +3.2      0         +8.3      77        0      5,200.9     8997deb
R14    `r14_via_extraction.rst`_              sign-off    +10.9     0         +9.9      77        0      5,233.4     4bed0b5
R15    `r15_fixed_span_trial.rst`_            detail rt   \-        \-        \-        4         0      \-          00d1ee9
R16    `r16_lane_via_extraction.rst`_         sign-off    +2.7      0         +3.5      0         0      4,806.6     c7831b5
R17    `r17_fixed_spans.rst`_                 sign-off    +33.2     0         +9.3      320       0      5,765.1     f74d7a8
R18    `r18_core_reset_shift.rst`_            sign-off    +26.1     0         +7.2      58        0      5,639.9     8f236fd
=====  =====================================  ==========  ========  ========  ========  ========  =====  ==========  ========

.. _r01_lane_place.rst: r01_lane_place.rst
.. _r02_top_place.rst: r02_top_place.rst
.. _r03_lane_route.rst: r03_lane_route.rst
.. _r04_lane_signoff.rst: r04_lane_signoff.rst
.. _r05_top_cts_grt.rst: r05_top_cts_grt.rst
.. _r06_top_route.rst: r06_top_route.rst
.. _r07_top_tap_trials.rst: r07_top_tap_trials.rst
.. _r08_top_signoff.rst: r08_top_signoff.rst
.. _r09_top_drop_scan_clock.rst: r09_top_drop_scan_clock.rst
.. _r10_top_closure.rst: r10_top_closure.rst
.. _r11_top_drop_abstract.rst: r11_top_drop_abstract.rst
.. _r12_hop_stages.rst: r12_hop_stages.rst
.. _r13_trunk_band.rst: r13_trunk_band.rst
.. _r14_via_extraction.rst: r14_via_extraction.rst
.. _r15_fixed_span_trial.rst: r15_fixed_span_trial.rst
.. _r16_lane_via_extraction.rst: r16_lane_via_extraction.rst
.. _r17_fixed_spans.rst: r17_fixed_spans.rst
.. _r18_core_reset_shift.rst: r18_core_reset_shift.rst
