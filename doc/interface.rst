======================
Sourwood-XTC Interface
======================

1 Top Ports
===========

The top ``xtc_top`` connects eight DSP tiles, their detectors, the octal's clock and reset
controller, an AXI4-Lite master and the scan controller. The lane bundles carry no handshake. A word
enters on every ``laneN_clk`` edge, and a corrected word leaves on every ``core_clk`` edge. N is the
lane, 0 to 7, and sample i runs from 0 (earliest) to 47.

The ports of ``xtc_top`` are listed in the following table. Timing applies in ``func`` mode.

======================  ====  =====  ============  ======================================================
Port                    Dir   Width  Clock         Function and timing
======================  ====  =====  ============  ======================================================
``laneN_soft``          in    384    laneN_clk     soft sample i at [8i+7:8i], signed, valid 80 to 380 ps
                                                   after the ``laneN_clk`` edge at the pin, captured on
                                                   the next edge
``laneN_dec``           in    96     laneN_clk     decision i at [2i+1:2i], same timing as the samples
``laneN_clk``           in    1                    forwarded clock of lane N, 0.9033 ns, any phase
``laneN_det``           out   384    core_clk      corrected sample i at [8i+7:8i], signed, 360 ps of
                                                   output delay from the mean clock arrival at ``det_q``
``core_clk``            in    1                    core clock, 0.9033 ns
``core_rst_n``          in    1      async         core reset, active low
``lane_rst_n``          in    8      async         bit N resets lane N, active low
``axi_clk``             in    1                    AXI clock, ``core_clk`` / 2, edge aligned
``axi_aresetn``         in    1      async         AXI reset, active low
``s_axi_awaddr``        in    12     axi_clk       write address, bits [1:0] ignored
``s_axi_awvalid``       in    1      axi_clk       write address valid
``s_axi_awready``       out   1      axi_clk       write address ready
``s_axi_wdata``         in    32     axi_clk       write data
``s_axi_wstrb``         in    4      axi_clk       byte strobes
``s_axi_wvalid``        in    1      axi_clk       write data valid
``s_axi_wready``        out   1      axi_clk       write data ready
``s_axi_bresp``         out   2      axi_clk       00 OKAY, 10 SLVERR
``s_axi_bvalid``        out   1      axi_clk       write response valid
``s_axi_bready``        in    1      axi_clk       write response ready
``s_axi_araddr``        in    12     axi_clk       read address, bits [1:0] ignored
``s_axi_arvalid``       in    1      axi_clk       read address valid
``s_axi_arready``       out   1      axi_clk       read address ready
``s_axi_rdata``         out   32     axi_clk       read data, 0 with SLVERR
``s_axi_rresp``         out   2      axi_clk       00 OKAY, 10 SLVERR
``s_axi_rvalid``        out   1      axi_clk       read data valid
``s_axi_rready``        in    1      axi_clk       read data ready
``scan_clk``            in    1                    scan clock, 10 ns, shift mode only
``scan_mode``           in    1      static        1 selects ``scan_clk`` at every clock root
``scan_en``             in    1      scan_clk      shift enable, also the clock gates' test enable
``scan_in``             in    68     scan_clk      [8N+7:8N] lane N's chains, [67:64] the top's
``scan_out``            out   68     scan_clk      as ``scan_in``, tied 0 until the chains are stitched
======================  ====  =====  ============  ======================================================

Every AXI4-Lite signal carries 900 ps of input or output delay on ``axi_clk``. In ``func`` mode
``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

2 Lane Ports
============

The lane ``xtc_lane`` has its bundle ports on the north edge and its core-side ports on the south
edge. Every port meets a buffer first. ``core_rst_n`` of the lane is synchronous to ``core_clk`` and
comes from the top's reset pipeline.

The ports of ``xtc_lane`` are listed in the following table.

======================  ====  =====  ==========  ========================================================
Port                    Dir   Width  Clock       Function
======================  ====  =====  ==========  ========================================================
``soft_in``             in    384    lane_clk    soft samples of the bundle
``dec_in``              in    96     lane_clk    decisions of the bundle
``lane_clk``            in    1                  forwarded clock, muxed with ``scan_clk`` inside the lane
``det_out``             out   384    core_clk    ``det_q``, corrected samples
``core_clk``            in    1                  core clock, already muxed at the top
``core_rst_n``          in    1      core_clk    core reset from the top's pipeline, active low
``lane_rst_n``          in    1      async       lane reset, synchronized inside on both clocks
``xb_dec_out``          out   96     core_clk    decisions of ``eb_q``, zero while not valid
``xb_valid_out``        out   1      core_clk    ``eb_valid``, the lane's valid bit
``xb_agg_in``           in    192    core_clk    slot s decisions at [96s+95:96s], zero while not valid
``xb_agg_valid_in``     in    2      core_clk    slot valid bits
``coef_in``             in    36     core_clk    slot s, tap t at [6(3s+t)+5:6(3s+t)], signed
``level_in``            in    16     core_clk    INNER at [7:0], OUTER at [15:8], bit 7 of each ignored
``err_out``             out   24     core_clk    ``err_q``, error sign of sample 2j at bit j
``ebuf_trim_in``        in    1      core_clk    word trim of the read side
``ebuf_status_out``     out   5      core_clk    [2:0] distance d, [3] running, [4] slip pulse
``scan_clk``            in    1                  scan clock
``scan_mode``           in    1      static      1 selects ``scan_clk`` for ``lane_clk``
``scan_en``             in    1      scan_clk    shift enable
``scan_in``             in    8      scan_clk    scan chain inputs
``scan_out``            out   8      scan_clk    scan chain outputs, tied 0 until stitched
======================  ====  =====  ==========  ========================================================

``coef_in`` and ``level_in`` pass port registers in the lane, so a change takes effect within four
``core_clk`` cycles. ``ebuf_status_out[2:0]`` is d registered every cycle, also during a reset.

3 Registers
===========

3.1 Access Rules
----------------

The AXI4-Lite slave serves one transfer at a time. A write needs both its address and its data,
which may arrive in either order or together. Reads and writes are served in the order of
acceptance. A read address may be taken in the same cycle as a write's address or data, and that
read is served after the write's response has been taken. No transfer is taken while a response
waits for its ready, and no second read or write while one of its kind is in progress. The register
file lives on ``core_clk`` and is reached through a toggle handshake over the timed ``axi_clk`` to
``core_clk`` path, so a core-side register is written before the write response is given.

The responses follow the rules below:

* An unmapped address gives SLVERR, read data 0, and a write to it has no effect.
* A write to a read-only register gives OKAY and has no effect.
* A write to a COEF register gives OKAY only when the core-side FREEZE is 1 and the slot is enabled
  and selects another lane. Otherwise it gives SLVERR and nothing changes.
* Write strobes apply per byte on every writable register, SLIP included. A byte whose strobe is 0
  keeps its value.
* Reserved bits read as 0 and ignore writes.

3.2 Register Map
----------------

All registers except ID live on ``core_clk``, take their reset values from the core reset and keep
them through an AXI reset alone. The register map is given in the following table.

==================  ============  ======  ======================================================
Offset              Name          Access  Fields
==================  ============  ======  ======================================================
0x000               ID            RO      [31:0] 0x5854_4300 + TAPS, 0x5854_4303
0x004               CTRL          RW      [0] FREEZE, reset 1
0x008               STATUS        RO      [0] BUSY, [31:16] UPDATES, reset 0
0x00C               LEVELS        RW      [7:0] INNER, reset 0x20, [15:8] OUTER, reset 0x60
0x010               TRIM          RW      [7:0] word trim of lane 0 to 7, reset 0
0x014               SLIP          RW1C    [7:0] sticky slip flag of lane 0 to 7, reset 0
0x018               RUNNING       RO      [7:0] read side running of lane 0 to 7
0x020 + 4N          EBSTAT_N      RO      [2:0] distance d, [3] running, of lane N
0x040 + 4N          SEL_N         RW      [2:0] SRC0, [3] EN0, [10:8] SRC1, [11] EN1, reset 0
0x080 + 8N + 4s     COEF_N_s      RW      [8t+5:8t] tap t of victim N, slot s, reset 0
==================  ============  ======  ======================================================

The offsets 0x01C, 0x060 to 0x07C and 0x100 to 0xFFC are unmapped.

3.3 Fields
----------

The fields are described in the following table.

==============  ===========================================================================
Field           Meaning
==============  ===========================================================================
FREEZE          1 stops adaptation and holds the coefficients. Setting it aborts the
                snapshot or pass under way. Clearing it starts an LMS cycle with a fresh
                snapshot. Writing the value it already has changes nothing.
BUSY            1 while an LMS cycle (snapshot or passes) is under way.
UPDATES         count of completed full updates, wraps at 16 bits, cleared by core reset
                only.
INNER, OUTER    nominal magnitudes of the inner and outer PAM4 levels. Bits [6:0] are used
                and bit 7 reads back as written.
TRIM[N]         1 delays lane N's read start by one word. A change restarts that lane's read
                side as described in section 4.6.
SLIP[N]         set by lane N's slip pulse, cleared by writing 1. Writing 0 has no effect.
RUNNING[N]      lane N's read side is running and its valid bit is 1.
EBSTAT_N        lane N's registered distance d and running bit, as the lane's status gives
                them.
SRC0, SRC1      source lane of slot 0 and slot 1. A source equal to N turns the slot off.
EN0, EN1        slot enables. A slot is legal when enabled with a source other than N.
COEF tap t      6-bit signed coefficient of tap t (k = t - 1), read back sign-extended to
                bits [8t+7:8t]. Bits [8t+7:8t+6] and [31:24] ignore writes, and [31:24]
                reads 0.
==============  ===========================================================================

A change of LEVELS, a coefficient or a select reaches the datapath within four ``core_clk`` cycles
of the core-side register write.

4 Ordering and Collisions
=========================

This section gives the outcome wherever two requests meet on one address or resource, or states
that their order is free.

4.1 Coefficient Write Against LMS Write-Back
--------------------------------------------

The two never meet. A COEF write is accepted only while the core-side FREEZE is 1, and a write-back
happens only at an edge before which FREEZE is 0. A write-back due at the edge that sets FREEZE
still takes effect, and none happens at a later edge. The pass that FREEZE aborts discards its sums,
so a coefficient written while frozen is never overwritten by it. When FREEZE is cleared, a fresh
snapshot is captured before the first write-back, which steps from the written value. A COEF read
in the cycle of a write-back returns the old or the new value, and that order is free.

4.2 Select Change Against a Pass in Flight
------------------------------------------

A SEL write that changes a slot's source or enable clears that slot's three coefficients at the
edge of the register write. If the victim's pass is under way, from its first read to its write-back
inclusive, the pass discards that slot's sums and writes nothing to it, and in the write-back cycle
the clear wins. The other slot of the victim is unaffected. A COEF read after the write response
therefore returns 0 for the changed slot. A later pass of the victim in the same update uses the
new source with the snapshot taken before the change and may step each tap to -1 or +1. A SEL write
that leaves a slot's source and enable as they were does not clear it. A select change while frozen
clears the coefficients in the same way. Words that pass the crossbar within four cycles of the
change may take their slot from the old or the new source, and their order is free.

4.3 Freeze Against a Pass
-------------------------

Setting FREEZE aborts the snapshot or the pass under way at once. No coefficient changes after the
edge that sets the core-side FREEZE, BUSY falls, and UPDATES keeps its value, since the aborted
update is not counted. An update whose last write-back lands at the edge that sets FREEZE is
complete and counted. Clearing FREEZE starts a new LMS cycle at snapshot address 0. A coefficient
change, whether written while frozen or stepped by the LMS, reaches the lane within four cycles, and
a word in the lane pipeline at that time may use the old value for some products and the new value
for others. Those words are not checked against the model.

4.4 Accesses During and After Resets
------------------------------------

The behaviour of the AXI4-Lite port around each reset is given in the following table. In every
case the master holds its valid signals until the port is ready.

==================  ===========================================  ==========================================
Reset               While asserted                               First access after it ends
==================  ===========================================  ==========================================
``core_rst_n``      a transfer can still be taken at the first   ready rises within 4 ``axi_clk`` cycles
                    ``axi_clk`` edge after the fall, or at the   after the pin rises, and the access
                    second if the fall lies within the setup     completes with OKAY and reset values.
                    and hold window of the first. After that
                    edge awready, wready and arready are 0. A
                    read or complete write taken by then and
                    not yet answered is answered with SLVERR
                    and read data 0 while the reset is
                    asserted, provided the master takes each
                    response at once. A write taken at that
                    edge has no effect, and one passed to the
                    core side before it may or may not have,
                    but the reset clears the register anyway. A
                    write still missing its address or data
                    ends with SLVERR once both are taken after
                    the reset.
``axi_aresetn``     every ready and valid output is 0, and a     ready rises within 4 ``axi_clk`` cycles
                    response not yet delivered is dropped. A     after the pin rises, and the access
                    write in flight takes effect exactly once    completes with OKAY. Core-side registers
                    or not at all.                               hold their values from before the reset.
``lane_rst_n[N]``   the port works normally. RUNNING[N] and      the access completes normally. RUNNING[N]
                    EBSTAT_N show lane N stopped, SLIP[N] is     returns once the read side has restarted,
                    not set, and lane N's SEL, COEF and TRIM     within 16 ``core_clk`` cycles.
                    follow their usual rules.
==================  ===========================================  ==========================================

4.5 Slip Flag Set Against Clear
-------------------------------

A slip pulse and a write of 1 to the same SLIP bit in the same cycle leave the flag set. A pulse
needs the read side to be running, so a reset never sets the flag. A flag set by a pulse stays set
through later pulses until a write of 1 clears it, and it is cleared by core reset.

4.6 Trim Change Against a Running Read Side
-------------------------------------------

At the edge that registers a new trim the lane's read side neither reads nor starts. A running read
side stops there without a slip pulse, its valid bit falls, its detector output is zero, and every
slot that selects it is invalid until it restarts. It restarts by the start rule with the new trim,
within 11 ``core_clk`` cycles. A TRIM write that leaves a lane's bit unchanged has no effect on that
lane.

4.7 Concurrent AXI Requests
---------------------------

A complete write and a read offered in the same cycle are served write first. A read and a complete
write that are both waiting when the port becomes free are served write first. An address and data
offered in different cycles form one write, and a read offered while a write is incomplete waits for
it.
