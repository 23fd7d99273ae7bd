===============================
R04 Lane whole sign-off: PASS
===============================

The lane's layout of R03 was signed off again after two changes outside the layout: the two
unread level bits were listed under ``[[allow]]``, and ``main_terms`` in ``rtl/xtc_lms.sv``
tests ``tap > 1`` directly instead of calling the constant function ``has_edge_term``, on which
Verilator's coverage build of the bench had stopped with an internal fault (the synthesized top is
byte for byte the same). The testbench had gained checks for the mutant survivors of the first run
(``tb/mutants.rst``). The run (``signoff run signoff/xtc_lane.toml``, 04:28 to 04:51 UTC, commit
b1c1445) compared its figures with ``runs/signoff.csv``.

Its closing lines read::

  PASS  coverage     3 of 3 items passed, 179 s
  PASS  drc          3 of 3 items passed, 591 s
  PASS  mutants      2 of 2 items passed, 612 s
  PASS  gatesim      24 of 24 items passed, 652 s
  PASS  clocks       13 of 13 items passed, 840 s
  PASS  ir           2 of 2 items passed, 952 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS xtc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup / hold, func, SS          +4.05 / +4.03 ps
Setup / hold, func, FF          +46.4 / +6.06 ps
Setup / hold, shift, SS and FF  +7,454 / +6.06 ps
Clock skew, port-register skew  20.1 ps, 9.5 ps
Clock slew at TT                29.5 ps
Placed cells, utilization       28,091, 62.9%
Router violations, DRC          0, 0
Power on the workload           21.25 mW
IR drop (fed over its pins)     0.38%
Lines, branches covered         100%, 100%
Mutants caught, all / control   100%, 100%
==============================  ==================

Not judged here: the IR drop with the top's real feed points (0.98% in a trial, R03), the lane's
clocks from the top's pins, and flat timing under the top, all of which wait for the routed top.
