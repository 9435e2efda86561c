..
   ----------------------------------------------------------------------
   r12_eco_round.rst    The ECO round on the routed layout of r11
   ----------------------------------------------------------------------

##############################################
r12: the ECO round on the routed layout of r11
##############################################

1. What was run
===============

The build folder of r11 was still on the machine, so this run starts from
r11's routed and filled database (``5_3_fillcell.odb``, flow commit
``eb6e72f``, RTL ``e3cba92``) and changes only the ECO round
(``flow/eco.tcl``) and the project's clock check. Every figure below is
from this machine with nothing else running, 14 threads for the ECO round,
unless it says otherwise.

====  =========================================  ==================================
Step  What                                       Result
====  =========================================  ==================================
a     ``make eco`` with the ECO round of r11     stopped at 30% of the first
      (changed nets rerouted, other guides       detailed-routing pass: 928,197
      cleared)                                   violations, 34.1 GB
b     dry runs of the new ECO round              plan below; three faults mended
      (``ECO_DRY=1``)                            (EST-0104, a reference cell that
                                                 the moves remove, the mean)
c     the new round with every guide kept and    stopped at 30% of the first pass:
      only the changed nets' wires destroyed     900,134 violations, 35.1 GB
d     ``detailed_route`` on the unchanged        stopped at 30% of the first pass:
      routed database, every wire and guide      974 violations, 27.9 GB; track
      kept                                       laid for every net
e     the new round, every net's wire            started; see section 5
      destroyed (``make views``)
====  =========================================  ==================================

2. Why the ECO round was rewritten
==================================

The sign-off run of r11 (on the routed layout without an ECO round) failed
on five items that the old round could not all repair: setup -2.8 ps at
SS, hold -20.2 ps at FF, clock-pin slew at TT on 11 port registers, port
skew of 67.2 ps at SS on ``tap_state`` gain registers, and one net's slew
at SS. The last three are clock-tree and drive faults that the old round
did not address.

Read on the extraction of the routed database at the slow corner (the
flow's extraction, one SPEF read back for each corner), the 165 registers
on the port paths of ``clk_core`` (sign-off's count) were:

* the ``tap_state`` gain registers at the ends of the scan chains, behind
  their clock gates: up to 73.7 ps after the mean of all 11,285 flops
  (670.5 ps). Behind the gate, two ``clock_delay`` buffers that the tree
  step pushed up on its placement estimates make the whole gated branch
  late as routed;
* the stream port registers that the tree step hung a level up the tree:
  at the end of 45 to 86 um leaf nets (``clknet_3_2_0``, ``_3_4_0``,
  ``_3_6_0`` of ``clk_core_regs``), with 94 to 168 ps of clock slew at TT
  (``symbol_sequencer.start_*``, ``dmrs_loader.input_link_first``,
  ``input_start``), and those behind their own delay buffers 45 ps late;
* ``dmrs_loader.input_index[*]`` 45 ps early.

The slew miss is a weak ``AO21x1`` (``_125204_``) driving 21 fF over 49 um.

3. The new ECO round
====================

``flow/eco.tcl`` now reads the routed database's extraction and:

1. lists hold misses under the 5 ps margin and drivers over 93% of the
   libraries' 320 ps slew limit, on the extraction;
2. moves each port register of ``clk_core`` that is more than 25 ps late,
   or whose clock pin has more than 55 ps of slew at SS, up its own tree
   path (never past its clock gate): directly onto a higher net within 30
   um of its nearest sink there, or behind a ``BUFx4`` of its own beside
   it; buffers left with no load go;
3. delays back port registers more than 25 ps early with ``BUFx2`` steps;
4. judges 2 and 3 on placement estimates referred to the extraction (a
   moved pin's arrival is the extracted arrival at a reference sink of its
   tap net plus the estimated stretch below; a path's slack moves by the
   change of its estimate), and gives hold cells to the misses of step 1
   and to the port registers' paths that the moves make short;
5. sizes up the slow drivers;
6. repairs setup last, on the extraction read again;
7. routes the layout again and extracts it.

The dry runs met three faults, each mended in the script and named in its
comments: placement estimates renewed only once after all the moves
stopped with EST-0104, and so did estimates made ahead of the extraction;
a reference sink that was itself a buffer removed by the moves; and a
first version aimed at the mean of the port registers (658.5 ps), where
sign-off's port skew is taken from the mean of all flops (its 628.0 ps in
r11 matched all flops, not the port registers).

Plan of run e (the ECO round's report ``5_4_eco.rpt``), slow corner:

===================  ========================================================
Step                 Result
===================  ========================================================
routed               setup -2.8 ps, hold -20.2 ps (as sign-off read)
hold misses          122 endpoints under 5 ps
slow drivers         2 (``_125204_`` at 331.6 ps, ``_147229_`` at 302.1 ps)
port registers       165; worst +73.7 ps from the flops' mean of 670.5 ps
moved                44: 21 behind 5 buffers of their own, 23 hung on a
                     higher net (the gated ``tap_state`` ones on their gate's
                     output or the next net down), 6 buffers removed
delayed              13 early ones, 1 or 2 steps
planned worst        +43.0 ps (``dmrs_loader.input_link_first`` and
                     ``input_start``, behind their own buffer at the end of
                     their 55 um leaf net); every ``tap_state`` register
                     within 14 ps
planned hold         -36.1 ps at worst on the moved registers' paths (the
                     next scan flop after a moved gain register)
planned setup        +52.3 ps at worst on those paths
hold                 163 endpoints given delay cells, none left for setup
slew                 ``AO21x2`` for ``_125204_``, ``AND3x2`` for ``_147229_``
setup repaired       +0.7 ps (one pin swap)
===================  ========================================================

4. Routing again after an ECO
=============================

The old round destroyed the wires of the changed nets (953 in r11) and
cleared the other nets' guides; run a read 928,197 violations at 30% of
the first detailed-routing pass (the stamped route of r11 read 4,435
there). Run c kept every guide: the router laid track for every net
(898,582 guides) and read 900,134 violations at 30%. Run d, the router on
the unchanged database with every wire and guide kept, laid track for
every net too but read only 974 violations at 30%, with the time and
memory of a full route. So the router here does route every net again
whatever wires are kept, and the ECO's changes, kept beside the old wires
of the other nets, leave it with about ten violations a net. Why is not
known; the changed cells were not joined to the supplies in runs a and c,
which the new round now does.

The new round therefore destroys every signal and clock net's wire after
its changes and routes the whole layout again from its global routes (run
e). This costs as much as the first detailed route (3 h 39 min in r11), so
``make signoff`` from a clean checkout now routes the layout twice.

5. Run e
========

``make views`` ran the new ECO round, the final stage and the views. The
round's detailed route converged to no violation in seven passes, 2 h 19
min 34 s on 14 threads with 35.0 GB at the peak (the first route of r11:
3 h 30 min, 31.7 GB, with other work beside it). Wire 554,704 um, 919,999
vias.

=====  ==========  =======  ==================
Pass   Violations  Time     r11's first route
=====  ==========  =======  ==================
0      21,432      33 min   21,422, 50 min
1      2,468       55 min   2,497, 78 min
2      1,538       30 min   1,473, 46 min
3      27          15 min   27, 25 min
4-6    2, 2, 0     5 min    5, 5, 0
=====  ==========  =======  ==================

The round's extraction of its rerouted layout (``5_4_eco.rpt``), and the
project's readings of the final database with ``6_final.spef`` (one corner
a session), against r11's layout without the round:

===========================  ========================  ==========================
Figure                       r11, routed               r12, after the ECO round
===========================  ========================  ==========================
setup, both corners          -2.8 ps                   -14.1 ps, TNS -92.4 ps
hold, both corners           -20.2 ps                  -14.7 ps
port registers from the      +73.7 ps                  +50.1 ps, the four
flops' mean (SS)                                       ``tap_state`` gain
                                                       registers on their gate
clock pins over 60 ps (TT)   13 (sign-off 11), worst   5, worst 69.8 ps
                             167.9 ps
data slew over 320 ps (SS)   1 net, 335.2 ps           3 delay cells, worst
                                                       349.7 ps
===========================  ========================  ==========================

The round fixed what it aimed at on the old routes (setup +0.7 ps, every
``tap_state`` register planned within 14 ps, the far stream registers
buffered, the weak drivers sized up), but routing the whole layout again
moved every path. Setup and hold moved by about 15 ps against a round with
no setup margin and a 5 ps hold margin; the four gain registers hung
directly on their ``ICGx1`` output came 50 ps late with 69.8 ps of clock
slew, where the plan's estimate had put them 8 ps late; and three of the
round's own ``HB4xp67`` delay cells drive long nets after the reroute.

Next, from these readings: the round must keep margins that cover a
reroute (about 20 ps of setup and 15 ps of hold), hang no more than one
register on a weak clock-gate output, and hold its delay cells to the slew
limit; better, the tree step and the repair ahead of routing should take
these changes, so that the first route needs no ECO round.

6. Sign-off run
===============

``make signoff SIGNOFF_CORES=15 SIGNOFF_FLAGS=--record`` on this layout, both
modes at SS, TT and FF, with the pending rows of commit ``b3b09e5``, in 47
min of sign-off:

    SIGNOFF FAIL muscovite (not signed off): 22 passed; failed: routing, drc,
    lvs; open: slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

============  ======  =========================================================
Check         Items   Result or first miss
============  ======  =========================================================
routing       5/21    fail: no wire has a patch; 22,649 M2 min-area misses,
                      4,933 M3 and 1,416 M4 corner-spacing misses and more
drc           2/8     fail: 25,505 V1 enclosure misses (V1.M2.EN.2), 1,194 M3
                      and 180 M2 corner spacing, in the 69 of 345 windows
                      that the deck ran on
lvs           6/7     fail: 5 database shapes on M2 missing from the GDS
slack         29/36   open: setup SS -14.1 ps on 11 endpoints
                      (``tap_state.bank_select`` to
                      ``lane[1].tap_lane.twiddle.direct_value[4]``); hold SS
                      -7.4 ps on 3, TT -8.4 ps on 8, FF -14.7 ps on 21
                      (``tap_state`` gain scan hops), both modes
clocks        14/16   open: clock-pin slew at TT 69.8 ps on 5 pins; port skew
                      passes (44.8 ps SS, 36.9 TT, 32.2 FF against 50; r11
                      67.2, 56.7, 50.2)
electrical    11/13   open: slew at SS on 3 of the round's delay cells, worst
                      ``hold_delay18689`` at 349.7 ps
others        22      pass, among them bench, gatesim, equiv, power, ir,
                      mutants, coverage, rtl, crossings, grid, corners
============  ======  =========================================================

The routing, drc and lvs failures are a fault of the ECO round, which
sign-off named: the round extracted the layout before writing it, and the
extraction drops the detailed router's patches (r11's routed DEF has
162,096 patch rectangles, r12's 8). The round now writes its database
ahead of the extraction (commit ``bb95ef6``); this layout has to be routed
again to show it. ``runs/signoff.csv`` holds this run's figures (power
21.920 mW, wire 554,705 um, setup -0.014094 ns, hold -0.014685 ns).

7. Project checks
=================

The project's checks ran after sign-off in the same ``make signoff``, on the
final netlist and database of r12:

================  =========================================  ======
Check             Result                                     Status
================  =========================================  ======
xprop             31,476 samples, none unknown               pass
gating            98.79% of 11,369 flops behind a gate        pass
thresholds        SLVT 16.25% of cells                       pass
clock             port registers 50.1 ps (SS) and 35.1 ps    fail
                  (FF) from the mean, against 30
power             idle 10.37%, partial 45.03% of 16.851 mW   fail
                  (r11: 44.97%)
IR drop           VDD 0.382%, VSS 0.387% at a 20 um M8 pitch  pass
scan shift        16 chains of 710 and 711 flops shift       pass
                  through, none failing
================  =========================================  ======

The partial load now reads 0.03 points over its 45% limit, which r11 met
by 0.03 points; which of the round's cells moved it was not analysed.
