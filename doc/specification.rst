..
   ----------------------------------------------------------------------
   specification.rst    Muscovite-CE block specification
   ----------------------------------------------------------------------

################################
Muscovite-CE block specification
################################

1. Design
=========

Muscovite-CE rebuilds the frequency-domain channel of a 5G NR carrier for the
equalizer of a handset modem. On a high-speed train, TRP-based Doppler
pre-compensation leaves two residual Doppler clusters, one per TRP. The block
serves eight links (4 Rx, rank 2) of a 273-PRB carrier at 30 kHz subcarrier
spacing. It takes the least-squares DMRS estimates of each occasion, turns
them into a delay profile with a 1,024-point transform, finds and tracks the
channel taps, and for every symbol rebuilds one coefficient per subcarrier and
link from the tracked taps. The modem has one instance for each 100 MHz
carrier, two in all.

The level is ``muscovite``, one flat hard macro in ASAP7, closed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) and held for hold at the fast corner (FF).
It contains five single-port SRAMs and about 93,000 standard cells at
synthesis (section 2.1).

The Python reference model in ``model/`` is the executable form of sections 4
to 8. RTL and model agree bit for bit on every coefficient, register readback
and status flag.

1.1 Carrier figures
-------------------

The figures below follow from the carrier and are used throughout.

======================================  ==============  ==========================
Figure                                  Value           Derivation
======================================  ==============  ==========================
Subcarriers per symbol (K)              3,276           273 PRB x 12
DMRS estimates per link and occasion    1,638           comb of every second
                                                        subcarrier
Transform points per link               819             pairs of estimates
Transform length                        1,024           819 zero-padded
Links (L)                               8               4 Rx x rank 2
Coefficients per full symbol            26,208          3,276 x 8
Symbol period                           35,714 cycles   35.7 us at 1.0 GHz
Idle cycles per full symbol             9,506           35,714 - 26,208
Delay per transform bin                 8.14 ns         1 / (1,024 x 120 kHz)
Delay phase per bin and subcarrier      1/4,096 turn    30 kHz x 8.14 ns
======================================  ==============  ==========================

2. Units and data flow
======================

Each unit is one module. SRAMs, clock gates and synchronizers are reached only
through the wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate``,
``sync_cell`` and ``reset_sync``.

The units and their clock gates are listed in the table below.

=====================  ==================================================  ===========
Unit                   Function                                            Clock gate
=====================  ==================================================  ===========
``dmrs_loader``        input registers (free-running), pair average,       loader
                       bit-reversed placement, zero fill, link count
``fft_control``        buffer ownership, stage and address sequencing,     transform
                       in-place schedule, readout
``fft_butterfly``      one radix-2 complex butterfly, stage shift,         transform
                       saturation with a sticky flag
``twiddle_rom``        quarter-wave table at a scale of 2^12               transform
``power_profile``      bin power, accumulation into the profile SRAM       profile
``tap_detector``       peak search and peak list                           profile
``tap_tracker``        capture, loop filters, slot states, history SRAMs   tracker
``tap_state``          two banks of lane parameters                        tracker
``tap_lane``           Doppler and delay phase, sine and cosine, complex   one per lane
                       product (LANES copies)
``lane_sum``           adder tree, round half up, saturation               output
``coef_output``        credit-counted FIFO, skid and port registers        output
``symbol_sequencer``   start handling, subcarrier and link counters        free-running
``reg_port``           register-domain side of the handshake               free-running
``reg_bank``           core-domain side, register map, readback            free-running
=====================  ==================================================  ===========

An occasion flows through the block as follows. The loader pair-averages each
link's estimates and writes them in bit-reversed order into one of the two
transform buffers while the other buffer is transformed and read out. The
readout feeds the power profile, which accumulates the power of every enabled
link, and the tracker, which captures the complex value at the bins of its
tap slots. After the occasion's last link the detector searches the profile
for peaks and the tracker closes its loop filters and writes the inactive bank
of ``tap_state``. At the next symbol start the banks are swapped and the lanes
rebuild the channel from the new taps.

LANES is the sizing parameter of the top level, from 3 to 8 by design. It is
set to 4. With three lanes one cluster uses two of the three, and its
standard-cell power was 47.1% of full load against the 45% limit (run r05).
Four lanes gave 38.6%. At each occasion end the lanes are given the
``LANES`` strongest tracked taps (section 6.5), so with more than ``LANES``
taps tracked only the weakest are left out of the rebuilt channel.

2.1 Size
--------

The requirements estimated about 47,000 standard cells before the units
were sized. At four lanes the block synthesizes to 93,062 standard cells
(flat synthesis of the flow, run r21, RTL of commit ``5cba93c``), so the
planned size is about 93,000 cells, a miss against the requirements'
figure that ``signoff/pending`` lists (row ``cell-count``). Before the revision that added the sidelobe rejection, the tap
ranking and the per-unit reset copies, it was 87,013 (run r15). The table
below gives the cells of each unit from a synthesis that keeps the units'
modules (``make synth-units``). It does not optimize across units and so
counts 11% more in all (102,918).

=====================  =========  ======  ==================================================
Unit                   Cells      Share   What sets its size
=====================  =========  ======  ==================================================
``tap_lane`` (x4)      32,006     31.1%   per lane: Doppler and subcarrier phase, its own
                                          sine table, the 14 x 14 complex product of the
                                          gain and the rotation, split for 750 ps a stage
``tap_tracker``        20,541     20.0%   captures of three bins for eight slots, the
                                          serial multiplier and its accumulators (A, E,
                                          D, S, W), window-correction and delay-reference
                                          tables, its sine table, slot states and ranking
``fft_control``        18,618     18.1%   the butterfly's complex multiplier with stage
                                          scaling and saturation, its sine table, and the
                                          buffer addressing of the in-place schedule
``power_profile``      18,696     18.2%   bin powers and the 32-bit read-modify-write of
                                          the profile; the detector's candidate tests,
                                          eight sidelobe bounds and survivor list
``tap_state``          6,924      6.7%    two banks of four lanes, each with eight gains
                                          of 28 bits and the lane parameters, and the
                                          readback
``lane_sum``           1,806      1.8%    adder tree, rounding and saturation
``dmrs_loader``        1,615      1.6%    input registers, pair average, placement
``coef_output``        1,151      1.1%    eight-entry FIFO, skid and port registers
``reg_bank``           814        0.8%    register map and readback
``symbol_sequencer``   395        0.4%    start handling and counters
``reg_port``           251        0.2%    register-domain handshake
resets and top level   101        0.1%    synchronizers and the unit reset copies
=====================  =========  ======  ==================================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other in function mode.

=============  ==========  ===============  ==========================================
Clock          Function    Shift            Use
=============  ==========  ===============  ==========================================
``clk_core``   1.0 GHz     100 MHz          datapath, register bank, both streams
``clk_reg``    250 MHz     100 MHz          register-domain side of the port
=============  ==========  ===============  ==========================================

Every unit of section 2 has one architectural clock gate near the root of the
tree, with its enable taken from a register. Synthesis adds fine gates on
register enables. With no DMRS and no symbols only the sequencer, the register
bank, the register port, the synchronizers and the DMRS input control
registers are clocked. The port registers of both streams are clocked
without fine gates, so that they hang on the tree near the flops' mean
arrival (run r16 gated the DMRS input data registers, and the ECO round
left them 55 to 65 ps late at global route). The DMRS input registers follow
the bus in every cycle, and the pair average takes them only with an
estimate taken, so that its adders do not toggle on an idle bus. A lane
that is not active holds its subcarrier phase, so that its sine table does
not toggle (run r15: 0.04 to 0.05 mW in each disabled lane at partial load).

3.2 Resets
----------

Both reset pins are asynchronous and active low. Each is sampled by a
two-stage synchronizer in its own domain, and every register in the block uses
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
clocks must run while a reset is applied.

A core reset alone clears the datapath, the configuration registers, the tap
state, the history pointers and the status flags. The internal core reset is
held for 4 cycles after the synchronizer releases. Each unit of section 2
(each lane on its own) takes a registered copy of it, placed with the unit,
because the reset reaches about 11,000 flops and every fine gate's enable,
and no path from the synchronizer may cross the die in one cycle. While a
unit's copy is applied every clock-gate enable of the unit is forced on, so
that every gated register sees it.
``dmrs_ready``, ``coef_valid`` and the core side of the register handshake are
low throughout. The exact cycle counts at the ports are given in the interface
description (section 3 of the interface document).

A register reset alone clears only ``reg_port``. The configuration in the core
domain is kept. A core-side access in flight is completed by ``reg_bank`` and
its result discarded. The acknowledge synchronizer resets to busy, so the port
accepts a new request only after it has seen the core side's acknowledge low.

3.3 Modes
---------

Two modes are timed. ``func`` runs the clocks of section 3.1. ``shift`` runs
both clocks from one 100 MHz tester clock with ``scan_en`` high. During shift
every SRAM chip enable is held off and every clock gate is open through its
test enable, which is ``scan_en``.

4. Transform
============

4.1 Input and pair average
--------------------------

Each link of an occasion delivers 1,638 estimates ``e[0]`` to ``e[1637]`` in
ascending subcarrier order, estimate ``e[j]`` belonging to subcarrier ``2j``.
Every link must be given on the even comb. The demodulator moves a layer of
the odd comb to even subcarriers before it sends it, because the lanes refer
every gain to subcarrier 1.
Pairs are averaged with rounding half up, separately for I and Q:

``p[n] = (e[2n] + e[2n+1] + 1) >>> 1``, for n = 0 to 818.

The sum has 17 bits and the result always fits 16 bits. Point ``p[n]`` is
centred on subcarrier ``4n + 1``.

4.2 Buffer layout
-----------------

Each transform buffer holds 1,024 points ``x[0]`` to ``x[1023]`` of 16-bit I
and Q, four points a word. Word ``w`` holds ``x[4w + j]`` in bits
``32j + 31`` down to ``32j``, with I in the upper half. Before stage 0,

``x[bitrev10(n)] = p[n]`` for n < 819, and ``x[i] = 0`` elsewhere.

The loader writes point ``n`` as lane ``2 n[8] + n[9]`` of word
``bitrev8(n & 255)``, which is the same placement bit by bit.
Points 0 to 255 are the first writes to their words, so they are written as a
whole word with the other three lanes zero. Points 256 to 818 are placed by
read-modify-write, since the SRAM has no write mask. A point arrives at most
every second cycle, so the read and the write of one point fit the single
port. Lanes that no point reaches keep the zeros of the first write, which is
the zero fill. A ``dmrs_first`` that cuts a link short cancels the link's
point and merges still in flight in the cycle after it, so no write of the
cut link lands after the first write of the link that follows it into the
same buffer.

4.3 Butterfly and stage scaling
-------------------------------

The transform has ten stages. Stage ``s`` (0 to 9) has span ``h = 2^s`` and
combines points ``i`` and ``i + h`` for every ``i`` with ``i mod 2h < h``,
using twiddle index ``k = (i mod h) x 2^(9 - s)``.

The twiddle ``W[k] = C[k] + jS[k]`` is taken from the quarter-wave table of
section 4.5, with ``C[k] = cos(2 pi k / 1024)`` and ``S[k] = sin(2 pi k / 1024)``
at a scale of 2^12. The positive sine makes this the inverse-direction
transform of the reference document (Xilinx HLS block preview, FFT (compact),
section Radix-2 DIT algorithm), so a tap of delay ``d`` bins appears at bin
``d``.

With ``a`` and ``b`` the two points, all values integers:

==================================================  ==========================
Step                                                Width
==================================================  ==========================
``pr = br x C - bi x S``, ``pi = br x S + bi x C``  31 bits signed
``tr = pr >>> 12``, ``ti = pi >>> 12``              19 bits signed
``a' = sat16((a + t) >>> 1)``                       16 bits signed
``b' = sat16((a - t) >>> 1)``                       16 bits signed
==================================================  ==========================

``>>>`` is an arithmetic shift (rounding towards minus infinity) and
``sat16`` clamps to -32,768 and 32,767. Any clamp during a link's transform
sets the sticky flag ``STATUS.transform_saturated``.

The 16-bit saturating stage departs from the reference document's scaled
state of input width plus 4 bits, because 1,024 points of 20-bit I/Q would
need 40,960 bits against the 32,768 bits of one buffer. For example, with
``a = 32,767 + j32,767``, ``b = 32,767 - j32,767`` and ``W[128] = 2,896 +
j2,896`` the sum before the clamp is 39,550.

4.4 Schedule
------------

A stage is 128 groups of four butterflies. Each group reads two words and
writes them back in place, so the single SRAM port is busy in every cycle and
a stage takes 512 cycles. In stages 0 and 1 a group is the words ``2g`` and
``2g + 1`` with their butterflies inside each word. In stages 2 to 9 a group
is word ``w`` and word ``w + h/4`` with the butterflies between them. Between
stages the pipeline drains before the next stage reads, which adds 12 cycles
a stage. One link's transform therefore takes 5,240 cycles, and one link
follows another every 5,757 cycles with its readout. An occasion of eight
links takes about 48,250 cycles from its first estimate to the peak list
when the detector needs one pass, and at most about 52,060 with eight passes
(section 5.2).

The readout then reads the 256 words of the transformed buffer in order, one
word every second cycle, as the readout stream of section 5. Bin ``m`` of the
link is ``X[m] = x[m]`` after stage 9.

One buffer loads the next link while the other is transformed and read out.
A buffer is given to the loader again once its readout has ended. The loader
takes at most one estimate a cycle, and ``dmrs_ready`` is low while neither
buffer is free.

4.5 Sine table
--------------

The transform, the tracker and the lanes share one table definition, a
quarter wave of 257 entries at a scale of 2^12:

``Q[j] = floor(4096 x sin(pi j / 512) + 0.5)``, for j = 0 to 256.

For a phase of ``256 x q + j`` units of 1/1,024 turn, with quadrant
``q`` (0 to 3) and ``j`` from 0 to 255, cosine and sine are:

=========  ===============  ===============
Quadrant   Cosine           Sine
=========  ===============  ===============
0          ``Q[256 - j]``   ``Q[j]``
1          ``-Q[j]``        ``Q[256 - j]``
2          ``-Q[256 - j]``  ``-Q[j]``
3          ``Q[j]``         ``-Q[256 - j]``
=========  ===============  ===============

The values fit 14 bits signed. Each user keeps its own copy of the table.

5. Power profile and detector
=============================

5.1 Profile
-----------

For each bin ``m`` of each link of the occasion the power is

``P[m] = (Xr^2 + Xi^2) >> 3``,

at most 2^28. The profile SRAM holds 1,024 unsigned 32-bit bins, four a word
in the layout of section 4.2. The first link of an occasion writes its powers,
and each later link adds its own by read-modify-write. Eight links at full
scale reach at most 2^31, so the 32-bit sum never wraps.

5.2 Peaks
---------

After the last link of a complete occasion the detector searches the profile
for the channel's taps. Bin ``m`` is a candidate when

``R[m] >= DETECT_THRESHOLD``, ``R[m] > R[m-1]`` and ``R[m] >= R[m+1]``,

with bins taken cyclically (``R[-1] = R[1023]`` and ``R[1024] = R[0]``), as
the distance ``D`` below is, so two adjacent bins, 1023 and 0 included, are
never both candidates. Candidates are ordered by power, largest first, and
among equal powers the lower bin comes first. The peak list is built in this
order. Each candidate is appended unless a peak already in the list rejects it
as a sidelobe, and the list ends at eight peaks or with the last candidate.
The list, largest first, and its length are handed to the tracker, which uses
them at the start of the next occasion.

A listed peak ``a`` rejects a candidate ``c`` when

``R[c] < R[a] >> s(D)``, with ``D = min((c - a) mod 1024, (a - c) mod 1024)``

and the shift ``s`` taken from the table below. Each bound lies at least
3 dB above the strongest sidelobe that one tap can show in the profile at
that distance from its own peak, over every fractional delay of the tap (the
819-point window ``Dw`` of section 6.6). The margin covers the power sum of
two taps' sidelobes of equal level in one bin (3.0 dB) and the rounding of
the estimates and the transform (below 0.03 dB in the model). Sidelobes of
two taps that add in phase on every link can exceed the bound by up to 3 dB
and can then be listed.

The shifts, with the worst sidelobes as computed by the model's test of this
table (fractional delays in steps of 1/1,024 bin), are:

============  =====  ========  ==============  ========
Distance D    s(D)   Bound     Worst sidelobe  Margin
============  =====  ========  ==============  ========
2 to 3        4      -12.0 dB  -15.2 dB        3.2 dB
4 to 5        5      -15.1 dB  -19.1 dB        4.0 dB
6             6      -18.1 dB  -21.6 dB        3.6 dB
7 to 11       7      -21.1 dB  -24.5 dB        3.4 dB
12 to 31      8      -24.1 dB  -29.2 dB        5.1 dB
32 to 63      11     -33.1 dB  -36.7 dB        3.6 dB
64 to 127     12     -36.1 dB  -42.0 dB        5.9 dB
128 to 255    14     -42.1 dB  -47.8 dB        5.7 dB
256 to 512    16     -48.2 dB  -53.0 dB        4.9 dB
============  =====  ========  ==============  ========

A genuine tap near a stronger one is lost by the same rule. A tap is not
listed when its peak lies below the bound of a stronger listed peak, for
example more than 15.1 dB below it at 4 or 5 bins, more than 21.1 dB below at
7 to 11 bins, or more than 24.1 dB below at 12 to 31 bins. A tap's peak lies
1.9 dB (on a bin) to 4.4 dB (half a bin off) below the tap's power, so in
terms of tap power the limit moves by up to 2.4 dB with the fractional delays
of the two taps.

The detector finds the list in passes over the profile. A pass reads the 256
profile words, one every second cycle, and tests two bins a cycle. The first
word (bins 0 to 3) is read again after the last, so that bins 0 and 1023 can
be compared with each other, and a pass takes 532 cycles. The pass keeps a survivor list of the first eight
candidates, in list order, that come after the pass's starting point in that
order and are not rejected by a listed peak. The first pass starts ahead of
every candidate. At the end of a pass the survivors are taken in order, and
each is appended unless a listed peak (one appended from the same pass
included) rejects it, until the peak list holds eight. When the survivor list
was full and the peak list is not, the next pass starts after the last
survivor. Otherwise the search ends. The result is exactly the list defined
above, and because each pass appends at least its first survivor, at most
eight passes are made.

A pass takes 512 cycles of reads, and its pipeline and the survivors add at
most 32 cycles, so the list must be ready at most 4,352 cycles after the
last profile write of the occasion. When occasions overlap (section 6.5.1)
the next occasion's first readout follows the last readout after one
transform, 5,240 cycles (section 4.4), which leaves 888 cycles for the
tracker's admission of the list (at most 30 cycles). The DMRS spacing does
not shorten this. Eight links occupy the transform for 46,056 cycles, so the
shortest spacing that the block sustains at eight links is two symbols
(71,428 cycles). Occasions that come closer are held back by ``dmrs_ready``
and then overlap as above.

6. Tracker
==========

6.1 Slots
---------

The tracker has eight tap slots. Each slot holds a state (``IDLE``, ``NEW``,
``ACQUIRE`` or ``TRACK``), a cluster (0 or 1) and a delay ``d`` of 16 bits in
units of 1/64 bin. Its bin is ``b = ((d + 32) >> 6) mod 1024`` and its
fractional offset ``f = d - 64b`` taken mod 64 as a signed value from -32 to 31.
Each cluster ``c`` has a Doppler ``F[c]`` of 16 bits signed, in units of
2^-16 turn per symbol (0.427 Hz).

The gains of a slot, one for each link, are 14-bit I and Q at a quarter of the
transform's scale. They are kept in the history SRAMs, one row for each of 16
occasions.

=======================  ======================================================
History item             Layout
=======================  ======================================================
Memory                   history 0 holds links 0 to 3, history 1 links 4 to 7
Address                  ``{row[3:0], slot[2:0], link[1]}``
Word                     link with ``link[0] = 0`` in bits 27 to 0, the other in
                         bits 55 to 28, I in the upper 14 bits of each
=======================  ======================================================

6.2 Occasion start
------------------

At the first estimate of an occasion (``dmrs_first``) the tracker latches the
loop gains and the link mask, and admits the peak list of the last complete
occasion. For each peak in list order, it is skipped if its bin lies within
one bin (cyclically) of the bin of any slot that is not ``IDLE``, slots admitted
just before included. Otherwise the lowest ``IDLE`` slot becomes ``NEW`` with
``d = bin x 64``. The list is then empty until the detector runs again.

6.3 Capture
-----------

During each link's readout the tracker captures, for every slot that is not
``IDLE``, the complex values ``M0 = X[b]``, ``M- = X[b-1]`` and ``M+ = X[b+1]``
(bins taken mod 1,024).

6.4 Per-link update
-------------------

After each link's readout the tracker handles every slot that is not ``IDLE``,
in slot order. The window correction ``Cw`` of section 6.6 is applied to the
centre value:

``G = sat14((M0 x Cw[f]) >>> 14)`` (complex product, each part).

The gain written to the current history row is:

================  =========================================================
Slot state        Gain written
================  =========================================================
``NEW``           ``G``
``ACQUIRE``       ``G``
``TRACK``         ``sat14(P + ((G - P) >>> KG))``, or ``G`` on a restart
================  =========================================================

Here ``P`` is the prediction, the slot's previous gain for that link from the
previous row rotated by the cluster's phase ``phi = (F[c] x gap) mod 2^16``,
which the tracker computes for each cluster once, when it takes the
occasion's start; a ``DOPPLER0`` or ``DOPPLER1`` write after that sets
``F[c]`` but not this occasion's ``phi``:
``P = sat14((g_prev x (cos phi + j sin phi)) >>> 12)``. The table of section
4.5 is read with quadrant ``phi[15:14]`` and index ``phi[13:6]``. ``gap`` is
the symbol distance of section 6.5.

The discriminators are summed over the links of the occasion:

- delay, for ``TRACK``: ``E += (|M+|^2 >> 3) - (|M-|^2 >> 3)``;
- level, for every state: ``A += |M0|^2 >> 3``;
- gain level, for every state: ``W += gI^2 + gQ^2``, with ``(gI, gQ)`` the
  gain written for the link as in the table above;
- Doppler, for ``TRACK`` without restart: ``D[c] += Im(G x conj(P))``;
- phase step, for ``ACQUIRE`` without restart: ``S += G x conj(g_prev)``.

Every sum is cleared at the first link of the occasion. ``W`` is unsigned
and reaches at most 8 x 2 x 2^26 = 2^30, so 31 bits hold it. ``A`` is the power of the
captured bin, which falls with the tap's fractional delay (section 5.2), and
is used for the drop and the delay step of section 6.5. ``W`` is taken after
the window correction, so it ranks the taps for the merge and the lanes
without that loss.

The gains are written to the history row only. The lanes receive them at
the occasion end (section 6.5, step 7).

6.5 Occasion end
----------------

``gap = (dmrs_symbol - previous dmrs_symbol) mod 256``, the symbol distance to
the previous complete occasion. The occasion is a restart when there was no
previous complete occasion, when ``gap`` is 0 or when it exceeds
``GAP_LIMIT``. After the last link of a complete occasion, in this order:

1. Every slot that is not ``IDLE`` with ``A < DROP_THRESHOLD`` becomes ``IDLE``.
2. A ``TRACK`` slot moves its delay by ``KD`` with the sign of the delay
   discriminator referred to its own delay,
   ``E' = E - ((Rd[f] x A) >>> 12)``: ``d = d + KD`` when ``E' > 0``,
   ``d - KD`` when ``E' < 0``, and no move when it is 0. ``Rd`` is the table
   of section 6.6.
3. The slots that are not ``IDLE`` are taken in order of falling ``W`` (on
   equal ``W`` the lower slot first). Each slot taken that is still not
   ``IDLE`` makes ``IDLE`` every slot not yet taken that is not ``IDLE`` and
   whose bin lies within one bin of its own (cyclically, bins as moved in
   step 2). A slot made ``IDLE`` in this step removes no other slot, so of
   three slots at bins 100, 101 and 102 with falling ``W`` those at 100 and
   102 are kept.
4. Each cluster with at least one contribution moves its Doppler by ``KF``:
   ``F[c] = F[c] + KF`` when ``D[c] > 0``, ``F[c] - KF`` when ``D[c] < 0``,
   wrapping in 16 bits, and no move when it is 0.
5. An ``ACQUIRE`` slot without restart is assigned the cluster whose Doppler,
   as updated in step 4, best explains its phase step, the one with the larger
   ``Re(S x conj(cos phi_c + j sin phi_c))`` (cluster 0 on a tie), and becomes
   ``TRACK``. On a restart it stays ``ACQUIRE``.
6. A ``NEW`` slot becomes ``ACQUIRE``.
7. The ``LANES`` ``TRACK`` slots with the largest ``W``, or every ``TRACK``
   slot when there are fewer, are given to the lanes in order of falling
   ``W``, lane 0 taking the strongest (on equal ``W`` the lower slot first).
   Each such lane of the inactive bank receives its slot's number, delay and
   cluster, the cluster's Doppler, the occasion's ``dmrs_symbol``, a valid
   bit set to 1, and the slot's gains of all eight links from the current
   history row. Every other lane is written with zero in every field. The
   bank is then marked ready.
8. The history row advances and the symbol is kept as the previous one.

The inactive bank is written in step 7 only, and is claimed for that write
as section 6.5.1 describes. A start taken while an occasion is received
therefore swaps in the bank of the last complete occasion. Before step 1,
every slot that was not ``IDLE`` during the occasion gets a zero gain in the
history row for each link that is not in the occasion, so its lane carries
zero gains for those links.

The gain level ``W`` of the occasion ranks the taps, so that with more than
``LANES`` taps tracked the lanes rebuild the strongest, and clearing the
high bits of ``LANE_EN`` leaves out the weakest. The order of the lanes has
no other effect on the coefficients. Two slots within one bin capture
nearly the same values and cannot tell two taps apart. Without step 3 the
weaker slot follows the stronger tap after two delays have crossed, and two
lanes rebuild that tap. While two taps of different clusters lie within one
bin of each other, only the stronger is rebuilt. The weaker is found again
only when it also passes the sidelobe bound of section 5.2 at its distance,
for example when its peak lies within 12.0 dB of the stronger one's at
``D`` = 2 or 3.

A slot admitted at an occasion start is given cluster 0 until step 5 assigns
one. A peak that finds no ``IDLE`` slot is dropped, and every ``dmrs_first``
empties the list. ``GAP_LIMIT`` and the loop gains are read at ``dmrs_first``.
``DROP_THRESHOLD`` is compared as each slot is taken in step 1, and
``DETECT_THRESHOLD`` as each bin is tested in each pass of the search, so a
write during step 1 or a search applies to the slots or bins handled after
it. A gap equal to ``GAP_LIMIT`` is not a restart. Slots are handled in ascending order in every step but 3 and 7.
Steps 1 to 8 must be complete within 4,352 cycles of the last profile
write, the detector's own limit (section 5.2), so that they never hold back
the admission of the next list.

The accumulators are wide enough never to wrap: ``A`` 32 bits unsigned,
``E`` 33 bits and ``D[c]`` 35 bits signed, each part of ``S`` 32 bits signed,
and the cluster score of step 5 44 bits signed.

The host seeds ``DOPPLER0`` and ``DOPPLER1`` with the residual Doppler that
the TRP-based pre-compensation leaves for each TRP before the first occasion.
With equal seeds both clusters score alike in step 5, and every tap goes to
cluster 0.

6.5.1 Overlapping occasions
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The loader can accept the next occasion's ``dmrs_first`` while the previous
occasion's links are still in the transform. The tracker then holds the new
occasion's start, with its symbol, link mask, loop gains and ``GAP_LIMIT``
taken at the event, and applies it only after the previous occasion's end and
its peak list. Once the links of an occasion are all in, the loader keeps
``dmrs_ready`` low while the tracker holds that occasion's start or is taking
it, so the next ``dmrs_first`` comes only after the start is applied. A held
start is therefore replaced only by the start of an occasion whose
``dmrs_first`` cut the held start's occasion short, and every complete
occasion is processed with its own start. Readouts that arrive while
no occasion is open, or for a link outside the mask of the open occasion, are
ignored. This holds for a complete link of an abandoned occasion too
(section 6.5.2): its readout is taken by the occasion that is open when it
arrives, under that occasion's mask.

The tracker claims the inactive bank for step 7 by clearing ``bank_ready``.
A start taken in a cycle in which ``bank_ready`` is 1 swaps the banks, also
when the tracker claims in that same cycle, and the claim then applies to
the bank that is inactive after the swap. The tracker's first bank write
comes at least one cycle after its claim and goes to the bank that is
inactive after any swap, so no start swaps in a bank that is partly
written.

Seen from the register port, the occasion end runs from the cycle after the
last link's per-link update to the cycle in which the bank is marked ready,
and lies within the limit of section 6.5. A ``DOPPLER0`` or ``DOPPLER1`` write
in that window sets the tracked value, and the rest of that end (the cluster
choice of step 5 and the Dopplers written to the bank in step 7) uses the
values stepped in step 4, as if the write had come just after the end. A write
in the same cycle as the step-4 update wins over it. The register bank holds
a write's value for three cycles, and the tracker takes it in the first.

6.5.2 Abandoned occasion
^^^^^^^^^^^^^^^^^^^^^^^^

A link that was only partly received is never transformed, and none of its
writes lands after the next link's first write to its buffer (section 4.2).
Complete links of
an occasion that is later abandoned are transformed and can set
``STATUS.transform_saturated``. Their readouts are taken or ignored as
section 6.5.1 states. A readout that is taken makes its per-link writes to
the current history row and adds to the discriminators, and neither is ever
read. The next complete occasion clears the discriminators at its first
link and writes every link of every slot that it handles in that row
(a gain or a zero) before the row advances, and a slot that it does not
handle is ``IDLE`` and is next read only after a complete occasion has
written it. The bank is written only at the end of a complete occasion, so
an abandoned occasion leaves a ready bank ready, the row does not advance
and no zeros are written.

6.6 Window correction
---------------------

A tap at delay ``b + f/64`` is seen at bin ``b`` scaled by the 819-point
window:

``Dw(f) = (1/1024) x sum over n < 819 of exp(-j 2 pi n f / 65536)``.

Its magnitude is 0.800 at ``f = 0`` and 0.605 at ``f = -32``, with a phase of
72 degrees there. The table ``Cw[f] = round(4096 / Dw(f))`` (each part, half
away from zero) has 64 entries in 14 bits signed and is generated by the model.

A tap that sits exactly at the slot's delay still gives unequal powers at
``b + 1`` and ``b - 1`` when ``f`` is not 0. The delay discriminator is
therefore referred to the expected difference,

``Rd[f] = round(4096 x (|Dw(f - 64)|^2 - |Dw(f + 64)|^2) / |Dw(f)|^2)``,

a second generated table of 64 entries in 14 bits signed (from -3,923 at
``f = -32`` to 3,652 at ``f = 31``). Without it the loop has no rest point
inside a bin and drives the delay to a bin edge.
After the correction, ``G`` is the channel at subcarrier 1, the centre of the
first point, at a quarter of the input's scale. The pair average also scales a
tap by ``cos(2 pi d / 4096)`` (0.88 dB at the cyclic prefix's 288 bins), which
is not corrected.

7. Lanes and output
===================

7.1 Symbol start
----------------

``coef_start`` is a one-cycle strobe with the symbol number ``coef_symbol``.
The sequencer holds one pending start. A start that arrives while one is
pending is dropped and sets ``STATUS.start_dropped``. The pending start is
taken when the previous symbol's last coefficient has left the lane pipeline
and entered the output FIFO; with the lanes drained, a start is taken in the
cycle after ``coef_start``, so a second ``coef_start`` one cycle later is
pending. Taking it swaps the banks of ``tap_state`` if the
inactive bank is ready, and captures ``LANE_EN`` and the coefficient-side
link mask. A start with no coefficient-side link enabled is taken like any
other, swapping the banks if the inactive bank is ready, and issues nothing.
A swap clears ``bank_ready``. A lane that carries no tap holds zeros and
contributes nothing. Because the lane pipeline has drained by then, no
coefficient of the previous symbol reads the new bank or loses its lane
clock. The tracker writes only the inactive bank, and a bank that the
tracker is writing is not ready, so it is never swapped in half written.
The bank select and ``bank_ready`` are held on the free-running clock, so a
swap is never lost while the tracker's clock is stopped.

7.2 Coefficient order
---------------------

The order is two nested loops: subcarrier ``k`` from 0 to 3,275 outside, the
enabled links in ascending order inside. With all eight links enabled, the
first ten coefficients are (k, link) = (0,0), (0,1), ..., (0,7), (1,0), (1,1).
``coef_first`` marks (0, first link) and ``coef_last`` (3275, last link).

7.3 Phase
---------

For lane ``i`` with valid parameters, delay ``d``, Doppler ``F`` and reference
symbol ``r``, the symbol's Doppler phase is

``phiD = (F x ((coef_symbol - r) mod 256)) mod 2^16``,

and the phase at subcarrier ``k``, in units of 2^-18 turn, is

``theta(k) = (4 x phiD - d x (k - 1)) mod 2^18``.

The table of section 4.5 is read with quadrant ``theta[17:16]`` and index
``theta[15:8]``, so the phase is truncated to 1/1,024 turn.

7.4 Product, sum and output
---------------------------

Lane ``i`` multiplies the gain of the current link by ``cos theta + j sin
theta`` at full precision (29 bits). A lane that is disabled or not valid
contributes zero. The lane sum is

``c = sat16((sum over lanes + 512) >>> 10)``

for I and Q, which rounds half up and brings the gain's quarter scale back to
the input's scale.

7.5 Flow control
----------------

The lanes issue one coefficient a cycle against credits from the output
FIFO, whose count includes the skid and output registers. No stall runs back
into the lane pipeline. ``coef_ready`` reaches only the output register, the
skid register and the FIFO pop. From a start taken without contention the
first ``coef_valid`` rises within 16 cycles, and with ``coef_ready`` high a
full symbol leaves in 26,208 consecutive cycles.

8. Registers and status
=======================

The register map and the moments at which each setting takes effect are given
in the interface document (section 4). Loop gains (``KG``, ``KD``, ``KF``) and
the transform-side link mask are taken at ``dmrs_first``. ``LANE_EN`` and the
coefficient-side link mask are taken when a start is taken. A write of a
cluster Doppler loads the tracker's value at once. An occasion's predictions
keep the rotation taken at its start (section 6.4), so a write from then
until its last per-link update is used first by that occasion's end, whose
step 4 steps the written value for steps 5 and 7; a write during the end has
the outcome given in section 6.5.1.

9. Memories
===========

Five single-port SRAMs are used, the kit's ``fakeram_256x128`` (16.72 x 84.0
um) and ``fakeram_256x64`` (16.72 x 42.0 um). Their timing view is typical
only, so every figure that rests on it is an estimate.

=====================  ============  =================================  ==============
Instance               Macro         Contents                           Owner
=====================  ============  =================================  ==============
transform buffer 0     256x128       1,024 points of 16-bit I/Q         fft_control
transform buffer 1     256x128       1,024 points of 16-bit I/Q         fft_control
power profile          256x128       1,024 bins of 32 bits              power_profile
tap history 0          256x64        links 0 to 3                       tap_tracker
tap history 1          256x64        links 4 to 7                       tap_tracker
=====================  ============  =================================  ==============

10. Timing budget
=================

A stage at the slow corner has about 750 ps of logic: 1,000 ps less a scan
flop's clock-to-output (111 ps with derate), its setup (33 ps), 30 ps of
uncertainty and about 25 ps of clock derate, with the 5% derate on the logic
and some skew. The rules below follow from it.

- Every port but ``coef_ready`` is registered at the boundary.
- SRAM outputs go straight into a register, and SRAM inputs come from
  registers.
- Every multiplier has two pipeline stages. The partial products on slices
  of one operand (bytes in the transform, five bits in the lanes) are formed
  in the first and added in the second, because a whole 16 x 14 product
  takes about 1.05 ns at the slow corner.
- Architectural clock-gate enables come from a register. A fine gate's enable
  is held to about 680 ps, since the gate's setup (71 ps) and its early clock
  take the rest.
- No multicycle path is used.

11. Floorplan, power grid and scan
==================================

11.1 Outline
------------

The outline is a rectangle of 1.6:1 with the long side south. Its starting
utilization was set at 54%, counted as synthesized cell area plus macro area
over core area, and until run r18 the floorplan script computed the core
from the synthesized netlist by that formula. Since then the script takes
the fixed core and die of the table below, and reports the utilization;
the floorplan check holds the outline to the table and the starting
utilization to the requirements' 54%. The first full synthesis (four lanes) gave
12,581.5 um2 of cells and 5,617.9 um2 of macros, for a core of 232.0 x
145.3 um, and the three-lane trial 9,625.5 um2 for 212.49 x 132.84 um.

The RTL is frozen at four lanes, and with it the outline. The frozen RTL
synthesizes to 10,901.0 um2 of cells, which with the SRAMs gives the fixed
outline below. A later RTL change needs a reason from a report, a review or
a failing test, and keeps this outline. The revision after run r15 was made
under that rule (a failing bench run, design review rows T2 to T4, the
reset fan-out on r15's worst path and r15's power breakdown) and frozen
again at commit ``7bfe837``, once more after run r16 for the DMRS port
registers (section 3.1) at commit ``1b01538``, and after run r20 for three
faults found by review (commit ``5cba93c``). Its cells take 11,618.5 um2
in the floorplan stage's report (run r21), which with the SRAMs fills
56.34% of the core at the start. That misses the requirements' 54%;
the floorplan check prints it as a miss that ``signoff/pending`` lists
(row ``start-utilization``). Synthesis with the platform's small xp cell
sizes, all but the weakest (xp33), takes the same RTL to 10,062.0 um2 and
51.26% (runs r22 and r23, ``make signoff CELL_SIZES=small``) for 5,136
more cells. Abutting xp cells can face M1 pins of two nets closer than the
M1 spacing plus half a via landing (27 nm), which the router cannot clear,
so with these sizes one cell of each such pair is moved a site away
before detailed routing. That layout (run r23) routed clean and passes
every project check, but it is not signed off: one placement buffer drives
112 loads at 326 ps of slew at SS against the Liberty's 320 ps
(``runs/r23_small_cells_signoff.rst``).

===========================  =====================================
Item                         Value
===========================  =====================================
core                         221.292 x 138.240 um (1.601:1)
core area                    30,591.4 um2
starting utilization         54% required; 56.34% (run r21)
die, with a 2.16 um margin   225.612 x 142.560 um
die area                     32,163.2 um2
===========================  =====================================

11.2 Macros and regions
-----------------------

The SRAM pins lie on one long edge on M4, and each macro is placed so that
its pins face its logic. Macros are found by master and hierarchy, snapped to
a grid of 0.432 x 2.16 um that puts their pins on tracks, and given halos of
4 um on the long edges and 2 um on the ends. Slivers under 5 um between a
macro and the core edge are blocked.

=====================  ===========================  ============  ==========================
Item                   Place                        Orientation   Reason
=====================  ===========================  ============  ==========================
transform buffer 0     south-west corner            mirrored      pins east, into channel
transform buffer 1     27.3 um east of buffer 0     unrotated     pins west, into channel
loader, butterfly,     channel between the buffers                next to the DMRS pins
transform control
power profile SRAM     north edge, centre           unrotated     pins west, to the readout
tap history SRAMs      north-east, stacked          unrotated     pins west, to the tracker
lanes, adder tree,     south-east                                 next to the coefficient
output FIFO                                                       pins
register port, reset   west edge                                  next to their pins
synchronizers
=====================  ===========================  ============  ==========================

The DMRS pins sit in the transform channel at a pitch of 0.48 um and the
coefficient pins east of buffer 1 at 0.96 um, both on the south edge in the
order of the interface document (section 2). The register port, clocks,
resets and ``scan_en`` are on the west edge, and the scan chain pins on the
north edge.

The placer has no fences, so the units land where it puts them. The figure
below shows the placed cells of run r21 by unit (``make
unit-picture``), each unnamed cell drawn in the unit that its loads reach.

.. figure:: figures/units_r21.png
   :width: 100%

   Placed cells by unit, run r21.

The SRAMs, the register port and the reset synchronizers landed as
planned, the output FIFO (``coef_output``, y 3 to 10 um) and the adder
tree (``lane_sum``, x 181 to 204 um) in the south-east next to the
coefficient pins, and the loader and transform control in and around the
transform channel (x 18 to 38 um and 25 to 74 um, 10th to 90th
percentile). The butterfly landed along the south edge east of buffer 1
(x 75 to 130 um, y 5 to 29 um). The four lanes take the east half (x 133
to 219 um) over most of the core's height rather than the south-east
alone, with ``tap_state`` above them beside the tap histories, and the
twiddle table spread between the butterfly and the lanes; ``tap_tracker``
holds the centre and ``tap_detector`` the north-west, beside
``power_profile``. The lanes depart from the planned south-east region
because they read ``tap_state`` in the north-east and the adder tree in
the south-east every cycle, and the placer put them between the two. This
is accepted without fences, since timing, routing and the port budgets
closed with it (run r21, ``runs/r21_mended_rtl_signoff.rst``).

11.3 Power grid and layers
--------------------------

Signals and clocks use M1 to M7, and M8 and M9 are left to the top. The
grid has M1 and M2 rails, M5 and M6 straps, and M7 straps 0.544 um wide on a
10.8 um pitch, which are the block's supply pins. The M6 to M7 vias use a cut
pitch of 0.078 um to keep the via spacing rule. The SRAMs are joined on M4
and M5. Static drop is at most 3% on each rail with 2 mW for each SRAM, fed
only where the top's M8 straps are assumed to cross the M7 pins.

11.4 Clocks and scan
--------------------

The architectural gate of each unit sits near the root of the ``clk_core``
tree. The tree builder balances the gated and free subtrees with chains of
delay buffers that it cuts from its largest tree buffer; many stand on the
free clock and toggle in every load, so each is resized in place to a
BUFx2, or a BUFx4 where it drives more than one load. The tree builder
balances gated against free branches only coarsely,
so after it the registers are brought up to the 90th percentile of their
arrivals by delay buffers placed as high in the tree as the latest register
below allows. The registers on the stream and scan port paths are then
brought within about 10 ps of the mean arrival, by a move to an earlier leaf
and delay buffers of their own. On the global routes the ECO round brings
them within 25 ps of the mean again. Port registers that the tree step left
at the far end of a trunk net get a leaf buffer of their own, fed at the
trunk's driver or from the net above it, because one placed among them
inherits the trunk's slew and comes out 25 to 55 ps late. SRAM clock pins are joined to the register
tree after it is built. Synthesis adds fine gates on register enables of at least four
flops, with the enable taken outside the synchronous reset so that the
reset still reaches every register.

Scan is full. Every flop is replaced by a scan flop after the floorplan, and
16 chains balanced to within one flop are stitched by location after global
placement and shifted at 100 MHz. Within each chain's strip the flops are
taken one clock gate at a time, so that few hops cross between branches of
the tree. The ``clk_reg`` flops form the head of one
chain, followed by a lockup latch, and no chain ends on the first stage of a
synchronizer.

11.5 Power
----------

Power is taken at the typical corner from testbench activity replayed on the
final netlist with its extraction (``make check-power``), in three windows:
idle (no DMRS, no symbols), partial load (one cluster: two lanes and four
links) and full load (the ``workload`` run). The table below gives the
standard-cell power of run r21 by group (``make
power-breakdown``), with each group's share of that load's total. The
clock network holds the clock gates, the tree and its balancing cells and
the registers' clock pins; combinational power includes the hold, repair,
port and scan buffers.

========================  ============  ===============  ============
Group (run r21)           Idle          Partial          Full
========================  ============  ===============  ============
clock network             0.919 mW      3.314 mW         6.416 mW
registers (data)          0.109 mW      0.821 mW         1.895 mW
combinational             0.517 mW      2.980 mW         7.887 mW
standard cells            1.544 mW      7.113 mW         16.197 mW
share of full load        9.53%         43.92%           100%
of which leakage          0.273 mW      0.242 mW         0.218 mW
SRAM macros (apart)       0.644 mW      3.801 mW         6.694 mW
========================  ============  ===============  ============

Leakage depends on the cells' input states, so it differs a little between
the windows; it is counted inside each group above. The SRAM figures come
from their typical-only Liberty and are estimates; the IR drop analysis
assumes 2 mW for each SRAM (10 mW in all) instead of them. The limits are
15% of full load at idle and 45% at partial load, on standard cells, and
r21 meets both. The tree builder's delay buffers are resized from BUFx8 to
BUFx2 and BUFx4 (section 11.4), and r21's balancing and delay cells draw
0.258 mW at idle. The free-running ``dmrs_loader``, ``symbol_sequencer``
and ``reg_bank`` draw 0.91 mW in every load (run record r21, section 8),
59% of the idle load.

12. Unit connections
====================

The units meet at the signals below. All are synchronous to ``clk_core``.
A unit behind a clock gate keeps its outputs while its clock is stopped, so
every event output is one cycle wide and the unit keeps its own clock running
in the cycle after it raises one. ``reset`` is the internal core reset, active
high and synchronous.

12.1 Occasion and readout
-------------------------

``dmrs_loader`` and ``fft_control`` announce each occasion and stream each
transformed link, one word every second cycle at most.

==========================  ======  =========  ==============================================
Signal                      Width   From       Meaning
==========================  ======  =========  ==============================================
``occasion_start``          1       loader     event, ``dmrs_first`` accepted
``occasion_symbol``         8       loader     ``dmrs_symbol`` of the occasion, held
``occasion_links``          8       loader     transform-side link mask of the occasion, held
``occasion_abandon``        1       loader     event, with ``occasion_start``, when the
                                               previous occasion was incomplete
``start_held``              1       tracker    a start is on its way to the tracker or
                                               held there; the loader keeps ``dmrs_ready``
                                               low on it between occasions
``readout_active``          1       control    a readout starts within two cycles or is in
                                               progress, to wake the receivers' clocks
``readout_valid``           1       control    word present, every second cycle, the word
                                               held until the next
``readout_word``            8       control    word address, bins ``4w`` to ``4w + 3``
``readout_data``            128     control    word, layout of section 4.2
``readout_link``            3       control    link number
``readout_first_link``      1       control    link is the first of its occasion
``readout_last_link``       1       control    link is the last of its occasion
``saturation_event``        1       control    event, a butterfly clamped
==========================  ======  =========  ==============================================

12.2 Peaks
----------

==========================  ======  =========  ==============================================
Signal                      Width   From       Meaning
==========================  ======  =========  ==============================================
``peak_done``               1       detector   event, the list of a complete occasion is ready
``peak_count``              4       detector   entries in the list, 0 to 8, held
``peak_bins``               80      detector   entry ``e`` in bits ``10e + 9`` to ``10e``,
                                               largest first, held
==========================  ======  =========  ==============================================

12.3 Tap state
--------------

``tap_state`` shows the active bank to the lanes and to the register bank.
Lane ``i`` of a field sits at the field's width times ``i``.

==========================  ======================  =========  ==================================
Signal                      Width                   From       Meaning
==========================  ======================  =========  ==================================
``bank_ready``              1                       state      inactive bank complete
``bank_swap``               1                       sequencer  event, swap the banks
``lane_valid``              LANES                   state      lane parameters valid (``TRACK``)
``lane_cluster``            LANES                   state      cluster
``lane_delay``              16 x LANES              state      delay ``d``
``lane_doppler``            16 x LANES              state      Doppler ``F`` of the cluster
``lane_reference``          8 x LANES               state      symbol of the gains' occasion
``lane_gains``              28 x 8 x LANES          state      link ``l`` of lane ``i`` at
                                                               ``28 x (8i + l)``, I upper
==========================  ======================  =========  ==================================

12.4 Symbol issue
-----------------

``symbol_sequencer`` issues one coefficient slot a cycle into the lanes,
which have a fixed latency to ``lane_sum`` and ``coef_output``.

==========================  ======  =========  ==============================================
Signal                      Width   From       Meaning
==========================  ======  =========  ==============================================
``symbol_take``             1       sequencer  event, a start is taken
``symbol_number``           8       sequencer  ``coef_symbol`` of the taken start, held
``symbol_lanes``            LANES   sequencer  ``LANE_EN`` captured at the take, held
``issue_valid``             1       sequencer  a coefficient enters the lanes
``issue_link``              3       sequencer  its link
``issue_next_subcarrier``   1       sequencer  first link of a subcarrier other than 0
``issue_first``             1       sequencer  first coefficient of the symbol
``issue_last``              1       sequencer  last coefficient of the symbol
``fifo_pop``                1       output     a coefficient left the port
==========================  ======  =========  ==============================================

12.5 Configuration, status and readback
---------------------------------------

``reg_bank`` drives the configuration from registers of its own, gathers
status events and reads back state.

==========================  ======  =========  ==============================================
Signal                      Width   From       Meaning
==========================  ======  =========  ==============================================
``config_links_transform``  8       reg bank   ``LINK_EN[7:0]``
``config_links_coef``       8       reg bank   ``LINK_EN[15:8]``
``config_lanes``            8       reg bank   ``LANE_EN[7:0]``
``config_gain_shift``       3       reg bank   ``LOOP.KG``
``config_delay_step``       8       reg bank   ``LOOP.KD``
``config_doppler_step``     8       reg bank   ``LOOP.KF``
``config_detect``           32      reg bank   ``DETECT_THRESHOLD``
``config_drop``             32      reg bank   ``DROP_THRESHOLD``
``config_gap_limit``        8       reg bank   ``GAP_LIMIT``
``doppler_write``           2       reg bank   cluster Doppler load, held three cycles
``doppler_data``            16      reg bank   value to load
``start_dropped_event``     1       sequencer  event
``readback_address``        8       reg bank   address being read
``tracker_readback``        32      tracker    value at that address, or zero, unregistered
``state_readback``          32      state      value at that address, or zero, unregistered
==========================  ======  =========  ==============================================

The readback values are combinational from the units' registers, so they are
correct whether or not the unit's clock is running. ``reg_bank`` registers
them.
