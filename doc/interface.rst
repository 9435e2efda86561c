..
   ----------------------------------------------------------------------
   interface.rst    Ports, registers and reset behaviour of muscovite
   ----------------------------------------------------------------------

##########################
Muscovite-CE interface
##########################

1. Ports
========

The block has four groups of ports, each with its own prefix. All stream
ports are sampled and driven on the rising edge of ``clk_core``, and the
register port on the rising edge of ``clk_reg``. Every port is registered at
the block boundary except ``coef_ready``.

1.1 DMRS input
--------------

The DMRS input is a valid/ready stream. A transfer takes place in a cycle in
which ``dmrs_valid`` and ``dmrs_ready`` are both high, and carries one
estimate. ``dmrs_valid`` can fall, and the estimate change, in any cycle
without a transfer.

=====================  ====  ======  ==================================================
Port                   Dir   Width   Function
=====================  ====  ======  ==================================================
``dmrs_valid``         in    1       estimate present
``dmrs_ready``         out   1       block accepts an estimate in this cycle
``dmrs_first``         in    1       first estimate of an occasion
``dmrs_symbol``        in    8       running symbol count of the occasion, with
                                     ``dmrs_first``
``dmrs_i``             in    16      estimate, in-phase, two's complement
``dmrs_q``             in    16      estimate, quadrature, two's complement
=====================  ====  ======  ==================================================

An occasion is sent link by link. Only the links enabled in
``LINK_EN.transform`` are sent, in ascending link order, each as 1,638
estimates in ascending subcarrier order. The mask is taken from the register
at the transfer that carries ``dmrs_first``, so the demodulator and the block
agree on the number of links from that point on. The mask must not be zero at
``dmrs_first``. ``dmrs_first`` always
restarts the link and estimate counts. An occasion that is cut short by a new
``dmrs_first`` is abandoned: its profile is discarded, the tracker does not
advance, and ``STATUS.occasion_abandoned`` is set. A transfer that arrives
after the last estimate of an occasion and before the next ``dmrs_first`` is
accepted and ignored.

``dmrs_symbol`` is the running symbol count of the carrier modulo 256, the
same count that ``coef_symbol`` uses. The symbol distance between two
occasions is therefore known for gaps of up to 255 symbols (18 slots), and a
gap beyond ``GAP_LIMIT`` restarts the Doppler estimate.

``dmrs_ready`` is low while the core is in reset and while neither transform
buffer is free. After the transfer of a link's last estimate it is low for 7
or 8 cycles, or until a transform buffer is free if that is later. Either
count can occur at any rate of the stream. A full buffer that
the transform then takes adds no low cycles. After the last link of an
occasion it also stays low while the tracker still holds that occasion's
start (block specification, section 6.5.1), so the next ``dmrs_first`` is
accepted only once the start is taken. The demodulator can hold
``dmrs_valid`` high with the same estimate for as long as ``dmrs_ready`` is
low.

1.2 Coefficient output
----------------------

The coefficient output is a valid/ready stream with a symbol start strobe.

=====================  ====  ======  ==================================================
Port                   Dir   Width   Function
=====================  ====  ======  ==================================================
``coef_start``         in    1       one-cycle symbol start strobe
``coef_symbol``        in    8       running symbol count, with ``coef_start``
``coef_valid``         out   1       coefficient present
``coef_ready``         in    1       equalizer takes the coefficient in this cycle
``coef_first``         out   1       first coefficient of a symbol
``coef_last``          out   1       last coefficient of a symbol
``coef_i``             out   16      coefficient, in-phase
``coef_q``             out   16      coefficient, quadrature
=====================  ====  ======  ==================================================

Coefficients leave in the order of two nested loops, subcarrier 0 to 3,275
outside and the enabled links of ``LINK_EN.coefficient`` in ascending order
inside. The port carries no subcarrier or link number. With all links
enabled the first ten coefficients are (subcarrier, link) = (0,0), (0,1),
(0,2), (0,3), (0,4), (0,5), (0,6), (0,7), (1,0) and (1,1).

``coef_valid`` stays high once a coefficient is presented, with the same
data, until ``coef_ready`` is high. A start taken without contention gives its
first ``coef_valid`` at most 16 cycles after ``coef_start``, and with
``coef_ready`` high the 26,208 coefficients of a full symbol leave in 26,208
consecutive cycles.

1.3 Register port
-----------------

The register port runs on ``clk_reg`` with a request/acknowledge handshake.

=====================  ====  ======  ==================================================
Port                   Dir   Width   Function
=====================  ====  ======  ==================================================
``reg_req``            in    1       request, held until acknowledged
``reg_write``          in    1       1 for a write, 0 for a read
``reg_addr``           in    8       word address
``reg_wdata``          in    32      write data
``reg_ack``            out   1       one-cycle acknowledge
``reg_rdata``          out   32      read data, valid with ``reg_ack``
=====================  ====  ======  ==================================================

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it sees ``reg_ack`` high for one cycle.
The access is then complete. A request still high in the cycle after
``reg_ack`` is a new request. The block crosses the request into the core
domain with a four-phase handshake. An access's cycles are every ``clk_reg``
cycle in which ``reg_req`` is high for it, up to and including the cycle in
which ``reg_ack`` is high. With both clocks at their function-mode frequency
an access takes 5 to 8 such cycles, and back-to-back accesses repeat every 6
to 8 cycles; the design gives 5 to 6 cycles for a single access and 6 to 7
back to back.

1.4 Clocks, resets and scan
---------------------------

=====================  ====  ======  ==================================================
Port                   Dir   Width   Function
=====================  ====  ======  ==================================================
``clk_core``           in    1       core clock, 1.0 GHz
``clk_reg``            in    1       register clock, 250 MHz
``rst_core_n``         in    1       core reset, asynchronous, active low
``rst_reg_n``          in    1       register reset, asynchronous, active low
``scan_en``            in    1       scan shift enable, low in function mode
``scan_in``            in    16      scan chain inputs
``scan_out``           out   16      scan chain outputs; low while ``scan_en`` is low
=====================  ====  ======  ==================================================

2. Timing and pin placement
===========================

Port budgets count from the mean clock arrival at the block's registers. The
neighbour's share of the cycle is the same in both directions of a stream, so
each return signal carries its stream's budget.

==========================  ==========  ===============  ===============  ==========
Group                       Clock       Input delay      Output delay     Edge
==========================  ==========  ===============  ===============  ==========
DMRS input                  clk_core    400 ps           400 ps           south
Coefficient output          clk_core    450 ps           450 ps           south
Register port               clk_reg     2.0 ns           2.0 ns           west
Clocks and resets                                                         west
``scan_en``                                                               west
``scan_in``, ``scan_out``                                                 north
==========================  ==========  ===============  ===============  ==========

Each port is driven by a BUFx2 cell and loaded with 10 fF.

The DMRS pins take the west part of the south edge and the coefficient pins
the east part. Both are placed in the order below, from west to east, bit 0
first within each bus. This order is the demodulator's and the equalizer's
and is checked on the placed design.

=====  ==============================================================
Edge   Order from west to east
=====  ==============================================================
south  ``dmrs_valid``, ``dmrs_ready``, ``dmrs_first``,
       ``dmrs_symbol[0..7]``, ``dmrs_i[0..15]``, ``dmrs_q[0..15]``,
       then ``coef_start``, ``coef_symbol[0..7]``, ``coef_valid``,
       ``coef_ready``, ``coef_first``, ``coef_last``, ``coef_i[0..15]``,
       ``coef_q[0..15]``
=====  ==============================================================

3. Resets
=========

3.1 Core reset alone
--------------------

``rst_core_n`` is synchronized by two stages and a stretch register, and
every unit takes its own registered copy of the result. Edges are counted as
the rising edges of ``clk_core`` that sample the pin at its new level. After
``rst_core_n`` falls, the units' copies of the core reset are applied at edge
4, and ``dmrs_ready`` and ``coef_valid`` are low from edge 5. After
``rst_core_n`` rises, the copies are released at edge 8, ``dmrs_ready`` rises
at edge 9, and a transfer presented for edge 10 is accepted.

While the internal core reset is applied, ``dmrs_ready`` and ``coef_valid``
are low, and the core side of the register handshake performs no access.
The reset clears the transform, profile, tracker, tap state, lanes, output
FIFO and sequencer, the configuration registers to their reset values and the
status flags. Coefficients in the output FIFO are lost, and a symbol in
progress ends without ``coef_last``. An estimate held on the DMRS input is
taken again after the reset as the start of an occasion only if it carries
``dmrs_first``.

A register access near a core reset is performed once and acknowledged
once, and the next request is the host's own. The register port passes a
request to the core side at the first rising edge of ``clk_reg`` that samples
``reg_req`` with no access in flight, and the core side's synchronizer takes
it at the next rising edge of ``clk_core``. The core side performs the access
and raises its acknowledge three edges later. An access whose request the
synchronizer takes at edge 1 or earlier is performed at edge 4 or earlier,
before the reset: a read returns the value before the reset, and a write is
undone by the reset. An access taken at edge 2 or later is performed after
the reset ends, on the reset configuration, and acknowledged then. The core
reset clears neither the acknowledge nor its read data, which stay until the
register port lowers its request, so no read returns zero in place of its
register's value.

3.2 Register reset alone
------------------------

``rst_reg_n`` is synchronized by two stages in the ``clk_reg`` domain. With
edges counted as in section 3.1, the register-domain reset is applied at
``clk_reg`` edge 3 after ``rst_reg_n`` falls and ``reg_ack`` is low from edge
4, so an acknowledge before then still completes its access; a low level that
one edge samples is a reset. The register-domain reset is released at the
third rising edge of ``clk_reg`` that samples ``rst_reg_n`` high. A request held from the next cycle is accepted at
edge 6 when no access is in flight. It clears ``reg_port`` only: ``reg_ack`` is low,
a request held by the host is not accepted, and the configuration in the core
domain is kept. A core-side access in flight is completed by the core side and
its result discarded. The acknowledge synchronizer resets to busy, so the port
accepts the first request only after it has seen the core side's acknowledge
low, which takes at most 4 ``clk_reg`` cycles when no access is in flight. A
request presented in the first cycle after the reset ends is therefore
accepted, and acknowledged once the handshake is idle.

4. Registers
============

Registers are 32 bits wide, at word addresses. Unused bits read as zero and
ignore writes. A read of an unmapped address returns zero, and a write to it
has no effect.

==========  ====================  ====  ============  ===============================================
Address     Name                  Type  Reset         Fields
==========  ====================  ====  ============  ===============================================
0x00        ``ID``                RO    0x4D430001    block identifier
0x01        ``LINK_EN``           RW    0x0000FFFF    [7:0] transform, [15:8] coefficient
0x02        ``LANE_EN``           RW    0x000000FF    [7:0] lane enables; bits at LANES and above read 0
0x03        ``LOOP``              RW    0x00080402    [2:0] KG, [15:8] KD, [23:16] KF
0x04        ``DETECT_THRESHOLD``  RW    0x00010000    [31:0]
0x05        ``DROP_THRESHOLD``    RW    0x00000400    [31:0]
0x06        ``GAP_LIMIT``         RW    0x0000001C    [7:0] longest symbol gap without restart
0x07        ``DOPPLER0``          RW    0x00000000    [15:0] cluster 0 Doppler, two's complement
0x08        ``DOPPLER1``          RW    0x00000000    [15:0] cluster 1 Doppler, two's complement
0x09        ``STATUS``            W1C   0x00000000    [0] transform_saturated, [1] start_dropped,
                                                      [2] occasion_abandoned
0x0A        ``SLOTS``             RO    0x00000000    [2t+1:2t] state of slot t (0 idle, 1 new,
                                                      2 acquire, 3 track), [16+t] cluster of slot t
0x10+t      ``SLOT_DELAY``        RO    0x00000000    [15:0] delay d of slot t (t = 0 to 7)
0x80+16i    ``LANE_PARAM``        RO    0x00000000    lane i, active bank: [31] valid, [30] cluster,
                                                      [26:24] slot, [23:16] reference symbol,
                                                      [15:0] delay
0x81+16i    ``LANE_DOPPLER``      RO    0x00000000    lane i, active bank: [15:0] Doppler
0x88+16i+l  ``LANE_GAIN``         RO    0x00000000    lane i, active bank, link l: [27:14] I, [13:0] Q
==========  ====================  ====  ============  ===============================================

``LANE_*`` addresses exist for i below LANES. Lane i carries the tracker slot
read in ``LANE_PARAM.slot``, and a lane that carries no tap reads zero in
every field. The lanes are filled strongest tap first, lane 0 carrying the
tracked tap with the largest gain level (block specification, section 6.5),
so clearing the high ``LANE_EN`` bits drops the weakest taps. ``DOPPLER0``
and ``DOPPLER1`` read the tracked value, and a write loads it. A slot that
becomes ``IDLE`` keeps its ``SLOT_DELAY`` and its cluster bit in ``SLOTS``
until it is admitted again.

5. Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is as
follows.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
``LINK_EN.transform`` or ``LOOP`` written during an        takes effect at the next ``dmrs_first``
occasion
``LINK_EN.coefficient`` or ``LANE_EN`` written during a    takes effect when the next start is taken
symbol
``DOPPLER0/1`` written while an occasion is open, before   the write sets the tracked value; the occasion's
its last link's per-link update                            predictions keep the rotations taken at its
                                                           start, and its end steps the written value
                                                           (block specification, section 6.4)
``DOPPLER0/1`` written during an occasion end, from the    the write sets the tracked value, and that end's
cycle after the last link's per-link update to the cycle   cluster choice and bank Dopplers use the stepped
in which the bank is marked ready                          values, as if the write came just after the end
                                                           (block specification, section 6.5.1)
``DROP_THRESHOLD`` written during step 1 of an occasion    the slots taken in step 1 after the write use it
end
``DETECT_THRESHOLD`` written during a peak search          the bins tested after the write, in that pass and
                                                           the later ones, use it
``SLOTS``, ``SLOT_DELAY`` read while an occasion ends      the tracker moves the delays and the states in
                                                           different end steps, so a ``SLOTS`` read and a
                                                           ``SLOT_DELAY`` read in one end can pair a moved
                                                           delay with the old state; the values are final
                                                           once the bank is marked ready
``LANE_*`` read                                            reads the active bank, which changes only when a
                                                           start is taken, between two symbols
``STATUS`` written with a 1 in the cycle that sets the     the flag stays set
same flag
``coef_start`` while no start is pending                   pending, taken when the lanes have drained; with
                                                           the lanes drained, taken in the cycle after
                                                           ``coef_start``, so a second ``coef_start`` one
                                                           cycle later is pending
``coef_start`` while a start is pending                    dropped, ``STATUS.start_dropped`` set
A start taken while the tracker writes the inactive bank   no swap; the symbol uses the bank it had
A start taken in the cycle in which the tracker claims     swap; the tracker's claim and writes go to the
a ready bank                                               bank that is inactive after the swap
A start taken with a ready inactive bank                   swap; the symbol uses the last complete
                                                           occasion's taps
DMRS arriving while both buffers are busy                  ``dmrs_ready`` low until a readout ends
``dmrs_first`` before an occasion is complete              occasion abandoned, new occasion starts; its start
                                                           replaces the abandoned one's if that is held
Next ``dmrs_first`` after a complete occasion whose start  ``dmrs_ready`` low until the tracker takes the
the tracker holds                                          held start
=========================================================  ==================================================
