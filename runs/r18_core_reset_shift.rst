===================================================================
R18 Core reset at the AXI port, shift-mode timing of the entries
===================================================================

Two repairs of main go into one layout of both levels. The register file took a transfer up to
two ``core_clk`` edges after the core side had entered reset and answered it only after the
release (Interface 4.4). Both shift-mode SDCs held ``scan_en`` at 1 at the port, which also holds
the lanes' entry clock gates on SE, and OpenSTA, sign-off's timer, passes no clock edge through a
gate whose SE is held at 1: the 3,840 entry flops of each lane and the hops into and out of them
had no shift-mode check at either level. The layout tool's own timer passes the edge, so the
lane's repair had timed them all along.

Both levels were built on a new machine from the flow of commit 8f236fd, the lane at 4 threads and
the top at 8, and both whole sign-off runs used ``--record``.

1. Changes
==========

=================  =========================================================================
Commit             Change
=================  =========================================================================
c362065            ``core_ready_q``, the AXI side's view of the core reset, samples the core
                   reset synchronizer's output, which falls with the pin, as well as the
                   pipeline's pending flag, so the readies drop at the first ``axi_clk`` edge
                   after the fall; a complete held transfer goes from idle to its SLVERR
                   response whenever its abort applies, without the core side. The readies
                   stay combinational of ``axi_clk`` registers only: the ``s_axi`` outputs
                   keep 900 ps of a 1,806.6 ps period, and a ``core_clk`` register launched
                   at the edge between two ``axi_clk`` edges would leave 3 ps
632beab            The bench's ``axi_resets`` run offers reads and writes around a core
                   reset's fall at both parities against ``axi_clk``, and a first access
                   after the release (written apart from the RTL; sign-off allows twelve
                   runs, so it runs inside ``axi_resets``)
e947cba            Shift mode holds ``scan_en`` at the scan flops' SE pins, not at the port;
                   the entry gates' SE pins see it as a tester input with their gating
                   checks. The lane's ``check_setup`` holds both modes
434ed59            ``make entry-hops``: the entry hops in the static timer at SS and FF;
                   flat timing fails on an endpoint without a check
666d997, 6543a9c,  Lane repair in two rounds, the second on the first round's routes with
8f236fd            the constraints read again and hold repaired there only below its
                   margin; the output port buffers keep their size
9f5a106            The lane's GDS is made again whenever its final DEF changes
=================  =========================================================================

2. Register file and bench
==========================

On the register file before c362065, ``axi_resets`` fails with 33 errors in Verilator; the same
transfers as a run of their own, before they joined ``axi_resets``, failed with 32 errors in
Verilator and in the project's simulator alike::

  BENCH ERROR ... read offered before the fall, core_rst_n low 16 cycles from 0.300 ns after an
  axi_clk edge, before a core_clk edge that is not an axi_clk edge: read of 0x00c taken during the
  reset answered 2 with data 0x00000000 4.8 axi_clk cycles after core_rst_n rose, not SLVERR with
  data 0 before the rise
  BENCH ERROR ... read of 0x000, the first access after the release, taken 5.8 axi_clk cycles after
  core_rst_n rose, later than 4 axi_clk cycles and the sampling edge

With a fall before an ``axi_clk`` edge and the transfer offered after it, the readies were 1 at the
second edge after the fall and the transfer was taken there. On main all twelve runs pass: a
transfer taken at the first ``axi_clk`` edge after the fall is answered SLVERR 5.2 to 6.0
``axi_clk`` cycles before the rise (17.2 to 17.4 with a 40-cycle reset), and the ID read behind it,
and a transfer offered after that edge, is taken 3.0 to 3.8 cycles after the rise and ends OKAY.
The check that a write taken during the reset does not land has not been seen to fail, since
neither register file lets such a write land.

3. Shift mode
=============

``make entry-hops`` (``scripts/entry_hops.tcl``) reads the lane's routed netlist and sign-off's
parasitics of this run in the static timer with the shift-mode SDC:

===========================  ====================  ====================
Entry hops, shift mode       SS setup / hold (ps)  FF setup / hold (ps)
===========================  ====================  ====================
Into the entries, SI         +7,775.8 / +34.1      +7,877.8 / +8.3
Into the entries, D          +9,526.6 / +92.4      +9,764.2 / +34.7
Out of the entries           +7,744.8 / +34.1      +7,867.4 / +8.3
Entry gates, ENA             +9,422.5 / +290.1     +9,700.0 / +148.0
Entry gates, SE              +6,658.0 / +877.1     +7,374.9 / +439.6
Endpoints without a check    0                     0
===========================  ====================  ====================

Every hop meets, so none needed repair. With the shift-mode SDC before e947cba the same probe
fails: every group through the entries has no path, and 3,840 endpoints have no check. Sign-off's
own shift-mode figures now name the entries: the worst shift setup at SS is ``scan_en`` to
``u_ebuf.g_entry[3].u_entry_gate.u_icg/SE`` (+6.658 ns), and the lane's timed endpoints rose from
29,496 to 29,504, the eight gates' SE pins (the entries' own pins were timed in functional mode).

The lane's ``check_setup`` in ``checks.tcl`` now fails in either mode. The layout tool passes the
edge through a gate held open, so on the placed lane it passed with the old SDC as with the new;
with ``scan_en`` left out of the tester inputs it fails, on the eight gates' SE pins (the lines
are in ``tools/README.rst``).

4. Lane
=======

The lane's first build on this machine, from main before these changes, gave R16's final report
(SS setup +2.6 ps, hold +3.3 ps; 28,089 cells). With the shift-mode SDC the repair also sees the
gates' SE checks and the tree changes a little. One repair round then read +3.1 ps on its own
budgets, and the final stage, which reads the constraints afresh on the routed lane as sign-off
does, found -1.7 ps on ``u_ebuf.running`` to ``xb_valid_out``: the port budgets count from the
register nearest the mean clock arrival, which the repair moves. A second round on the first
round's routes with the constraints read again mended it. A second hold repair padded every narrow
endpoint again (490 more hold buffers, capture band at SS 134.1 ps against 90.5), so the second
round repairs hold only below its margin.

==========================================  ==================  ==================
Figure                                      R16                 This run
==========================================  ==================  ==================
Repair start, SS setup / hold (flow)        +2.3 / +3.5 ps      +2.3 / +3.3 ps
After the first round, constraints re-read  \-                  +0.6 / +4.9 ps
Final report, SS setup / hold (flow)        +2.6 / +3.3 ps      +3.1 / +4.9 ps
Sign-off, setup / hold, worst               +2.71 / +3.47 ps    +2.87 / +4.51 ps
Drop VDD / VSS (sign-off)                   0.378 / 0.402%      0.397 / 0.392%
Cells, hold cells' share of area            28,089, 4.50%       28,139, 4.46%
SLVT share of cells                         0.4%                4.2%
Capture band, SS (flow)                     84.1 ps             90.4 ps
Power on the workload (sign-off)            21.25 mW            21.31 mW
==========================================  ==================  ==================

The first round's setup repair, for three endpoints, inserts 114 buffers and sizes 1,229 cells,
524 of them to another threshold flavour; that is where the SLVT share comes from (0.5% at the
repair's start, 4.2% after it). Before the output port buffers were kept, it sized 1,326 cells,
among them all 97 crossbar output drivers, taken from ``BUFx6f_ASAP7_75t_L`` down to ``BUFx2`` and ``BUFx3``, since the constraints
load every lane output with 4 fF. The top built on that lane's views buffered 466 roots under the
lanes' pins (R10: 213), legalization moved 115 cells up to 16.3 um, and the first repair round's
incremental global route stopped on M6 congestion under lane 4's pins, at (410.4, 37.6) um (the
router's lines are in ``tools/README.rst``). With the drivers kept, the top buffered 257 roots and
its repair went through. The lane's repair therefore keeps its 518 output port drivers as placed (``BUFx6f`` on every
crossbar output, as in R16), at no cost to its slack.

5. Top
======

The top was laid out from the same flow as C4 (R17) on this lane's views, at 8 threads, in 28
minutes from synthesis to the merged GDS. Figures from the flow's logs:

==========================================  =========================================
Stage                                       Figure
==========================================  =========================================
Synthesis                                   15,726 cells
Trunk script                                5,183 repeaters on 776 tracks, 2,569
                                            mirrored, 0 A pins under a channel M5
                                            strap; 5,183 tap buffers
Spans                                       5,183 fixed, 434.6 mm; 2,009 idle
                                            stretches blocked
Global route after repair                   SS -66.5 ps; 58 tracks of overflow
Detailed route                              0 violations, 580 s
Repair start, extracted (eco_start)         SS -84.3 ps, FF hold +8.7 ps; 257 roots
                                            buffered under the lanes' pins
After two rounds (eco_round2)               SS +13.8 ps, FF hold +8.7 ps
Final report (flow)                         SS setup +25.3 ps, FF hold +7.0 ps
Cells, hold share, SLVT share               42,988, 3.57%, 16.5% (C4: 45,057, 5.32%,
                                            16.0%)
==========================================  =========================================

``trunk_tracks.py --spans`` on the final DEF: all 5,183 spans keep their fixed routes, 99% of each
span's M6 over the lanes lies on its own track in both bands, and no M6 lies on a free track. 998
nets jog 455.1 um in all along other trunks' tracks near span ends, and 624 roots run 19.9 mm over
their own lane on that lane's other trunk tracks, which carry no span there.

.. image:: images/r18_top_full.png

.. image:: images/r18_top_channel.png

6. Sign-off
===========

The lane's whole run with ``--record`` ended SIGNOFF PASS with 27 checks (15 minutes), the top's
SIGNOFF PASS with 31 (29 minutes). The lane's worst setup is a
crossbar input, its worst hold the same input at SS; the top's worst setup is now inside the LMS
engine, and its worst hold an AXI read address bit at FF::

  xtc_lane
  PASS  slack        33 of 33 items passed
        setup/func/SS: 0.00287 ns (at least 0), xb_agg_in[153] to u_fir.agg_q[154]$_DFF_P_/D
        hold/func/SS: 0.004513 ns (at least 0), xb_agg_in[143] to u_fir.agg_q[144]$_DFF_P_/D
        setup/shift/SS: 6.658 ns (at least 0), scan_en to u_ebuf.g_entry[3].u_entry_gate.u_icg/SE
        pulse_width/shift/FF: 4.9602 ns (at least 0), u_ebuf.g_entry[2].entry_q[411]$_DFF_P_/CLK
  PASS  ir           2 of 2 items passed
        drop/VDD: 0.397 % (at most 1), 2.78 mV at clkbuf_leaf_12__07113_ (25.488, 83.43)
        drop/VSS: 0.39171 % (at most 1), 2.74 mV at clkbuf_leaf_15__07113_ (30.402, 83.7)
  SIGNOFF PASS xtc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  xtc_top
  PASS  slack        39 of 39 items passed
        setup/func/SS: 0.026108 ns (at least 0), u_lms.main_taken_q[1]$_DFF_P_/QN to u_lms.agree_total_q[59]$_SDFF_PP0_/D
        hold/func/FF: 0.007247 ns (at least 0), s_axi_araddr[4] to u_csr.read_address_q[4]$_DFFE_PP_/D
        hold/shift/FF: 0.010067 ns (at least 0), u_lms.coef[78]$_SDFFE_PP0P_/QN to u_lms.coef[80]$_SDFFE_PP0P_/SI
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.5421 % (at most 2), 10.8 mV at xbar_root_4_dec_out_21_40904 (440.262, 33.21)
        drop/VSS: 1.4644 % (at most 2), 10.3 mV at xbar_root_4_dec_out_39_40923 (442.854, 32.94)
  figures: setup_slack_ns=0.026108 hold_slack_ns=0.007247 power_mw=316.96 cell_area_um2=5639.9
  SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, record

.. image:: images/r18_drop_VDD.png
   :alt: Static drop on VDD, worst 1.54% at the crossbar root buffers under lane 4

The top's crossings, equivalence, bench and mutant checks passed on the repaired register file: the
new path from the core reset synchronizer to ``core_ready_q`` is a timed ``core_clk`` to
``axi_clk`` path, and its assertion is bounded by the reset ports' 450 ps (shift mode's worst setup
is ``core_rst_n`` at +406 ps).

7. Own checks
=============

``make own-checks-final`` passed eight of ten at first. ``check-flat-timing`` failed on its own new
rule: it counted as unchecked 15 AXI input bits that drive nothing and, in functional mode, the 68
chains' first scan inputs, whose ``scan_in`` ports have no budget there. With those left out
(ac1bf25) it passes in both modes with no endpoint unchecked, and fails with ``scan_en`` left out of
the top's shift-mode tester inputs, on the 64 entry gates' SE pins. ``check-coupling`` fails as the
listed weakness:

==========================================  ==================  ==================
Own check                                   C4 (R17)            This run
==========================================  ==================  ==================
Flat setup / hold, functional, SS           +25.2 / +18.5 ps    +9.0 / +18.7 ps
Flat hold, FF; shift mode SS / FF           +6.0 ps             +6.4 ps; +18.7 / +6.4
Hops 0 to 7 / 7 to 0, as extracted          +151.5 / +139.9 ps  +149.3 / +150.0 ps
Worst hop as extracted                      +34.1 ps (1 to 7)   +62.4 ps (4 to 0)
Hops 0 to 7 / 7 to 0, coupling doubled      +72.1 / +64.2 ps    +68.1 / +77.8 ps
Hops missing with coupling doubled          7, worst -62.7 ps   5, worst -58.7 ps
                                            (2 to 7), sum       (5 to 0), sum
                                            288.3 ps            183.3 ps
Adjacent hops' hold, coupling removed, FF   +90.7 ps            +82.7 ps
Trunks' coupling share                      49.1%               50.2%
``core_clk`` insertion / skew, SS           517.7 / 39.7 ps     515.9 / 33.6 ps
Capture skew / band, worst lane, SS         4.6 / 75.2 ps       5.9 / 80.3 ps
Drop sums VDD / VSS                         1.84 / 1.78%        1.94 / 1.86%
Latency, worst lane and phase               9.28 cycles         9.28 cycles
==========================================  ==================  ==================

The five hops that miss with the coupling doubled are 5 to 0 (-58.7 ps), 2 to 7 (-57.5), 4 to 0
(-36.7), 2 to 6 (-19.7) and 5 to 1 (-10.7), from ``make hop-stages`` on this run's sign-off
parasitics. The clocks, capture table, cell shares, drop sums and the four simulations passed;
``sim-phases`` regenerated the table of Specification 3.2 with the Read column named from its
launching edge.

8. Clean checkout
=================

``make signoff`` ran on a clean clone of commit ed44366 with an empty build folder and HOME, in 67
minutes. Both levels came out as this run's layouts: the lane's final DEF, GDS and views byte for
byte, the top's final DEF byte for byte and its GDS equal in every layer and cell (KLayout's
layout comparison; the files differ in their date records). Both whole runs ended SIGNOFF PASS,
the lane with 27 checks and the top with 31, ``record`` 17 of 17 at each against the figures
committed here; ``lock`` was not applicable there, since the clone stands apart from the locked
limits, and passed in the runs above. The own checks passed nine of ten with ``check-coupling``
failing as listed, so the command ended with an error from that last step. ``make handoff`` then
wrote the integrator's folder, 29 files (``commit ed4436685a7c, tree clean``).

9. Not run and open
===================

- The check that a write taken during a core reset does not land has not been seen to fail, since
  neither register file lets such a write land.
- ``core_ready_q`` samples the core reset synchronizer's output, which asserts asynchronously, in
  one register, as the core side's pipeline register does; a fall within its setup and hold window
  can resolve either way, and Interface 4.4 names the second edge for that case.
- Survivor 102 of the new mutant draw is argued equivalent, not proven by a tool
  (``tb/mutants.rst``, section 5).
- The crossbar hop with the trunks' coupling doubled still misses on five hops (``check-coupling``,
  in ``signoff/pending``).
- ``make signoff`` ends with an error from its last step while ``check-coupling`` fails.
