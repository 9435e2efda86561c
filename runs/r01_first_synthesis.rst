..
   ----------------------------------------------------------------------
   r01_first_synthesis.rst    First synthesis and the lane count
   ----------------------------------------------------------------------

###############################
r01, r02: first synthesis
###############################

1. What was run
===============

The whole RTL at four lanes was synthesized with the project's synthesis
script (Yosys, slow-corner Liberty, LVT, RVT and SLVT allowed, fine clock
gates by ``clockgate``). r01 used RTL ``64adb92`` and r02 RTL ``a52c8ad`` with
the revised gate insertion.

2. Cause and fix
================

r01 gave 133,886 cells and inserted no fine clock gate. Every register has a
synchronous reset that wins over its enable, and Yosys's ``clockgate`` does
not gate such a register. The synthesis script now runs ``dfflegalize`` to
move the enable outside the reset (gate enable = enable or reset) before
``clockgate``. This keeps the function, since the reset still reaches every
register, and let synthesis insert 238 gates.

r02 then gave the figures below (``synth_stat.txt``, ``2_floorplan_size.rpt``).

::

   104479 1.81E+04 cells
   Chip area for module '\muscovite': 18085.255240
   standard cell area            12581.5 um2
   macro area                     5617.9 um2
   core                          232.038 x 145.260 um
   utilization                     53.99 %

===================================  ===========  ===========
Figure                               r01          r02
===================================  ===========  ===========
cells                                133,886      104,479
clock gates                          10           248
scan flops after the swap            n/a          10,933
SLVT share of cells                  n/a          31%
===================================  ===========  ===========

3. Lane count
=============

The plan expected about 47,000 cells at four lanes, and the specification
asks for the lane count (3 to 8) that comes nearest that figure. Each lane is
about 7,600 cells, so three lanes would give about 97,000, still about
twice the plan. LANES was set to 3 (commit ``8f645fe``). With that and the
area work in the units since (products on operand slices, the profile's
squares from byte products), the synthesis of run r05 gave 76,285 cells. The excess comes mainly from
the multipliers, which are split on operand slices to meet 750 ps a stage,
from the six copies of the sine table, and from the tracker's per-slot
capture registers. The locked planned size of 94,000 cells, with 1.5 times
allowed at synthesis, is met. The specification's 47,000 is not, and stands
as an open item in ``signoff/pending``.

4. Not checked
==============

The SLVT share at synthesis (31%) is above the 28% target. The figure that
counts is the final netlist's, which the project's Vt script measures.
