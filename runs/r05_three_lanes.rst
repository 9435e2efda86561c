..
   ----------------------------------------------------------------------
   r05_three_lanes.rst    Three-lane trial and the partial-load power
   ----------------------------------------------------------------------

##########################################
r05: three lanes and the partial load
##########################################

1. What was run
===============

The RTL with LANES = 3 (commit ``8e2509f``) was synthesized and placed with
the flow of run r04, and the project's power check (``make check-power``)
measured standard-cell power at typical from three windows of bench
activity replayed on the placed netlist: idle (cycles 2,000 to 18,000 of the
``idle`` run), partial (the ``partial`` run's four-link occasion and
two-lane symbol, 56,100 cycles) and full (the ``workload`` run's eight-link
occasion and full symbol, 56,100 cycles). The same check had been run on the
four-lane placement of r04.

2. Result
=========

::

   cells 76,285 at synthesis, core 212.49 x 132.84 um at 54.00%
   idle 0.704 mW, partial 4.936 mW, full 10.482 mW
   idle 6.71%, partial 47.09%   FAIL (limit 45%)

=========================  ==================  ==================
Figure                     r04 (four lanes)    r05 (three lanes)
=========================  ==================  ==================
cells at synthesis         104,479             76,285
SLVT share of cells        27.84%              17.06%
flops behind a gate        98.75%              98.66%
idle power                 5.62%               6.71%
partial power              38.60%              47.09%
IR drop VDD / VSS          0.42% / 0.37%       0.485% / 0.452%
=========================  ==================  ==================

3. Cause and decision
=====================

One cluster uses two lanes. With three lanes, the partial load keeps two of
three lanes busy for half the coefficients, where four lanes keep two of
four. The lanes are the largest share of the switching, so the partial load
rose above the limit. LANES went back to 4 (commit after ``8e2509f``). The
cell count then misses the specification's 47,000 by more, which stands in
``signoff/pending``, while the partial-load target is met.

The r04 cell count came from an older RTL. Most of the fall from 104,479 to
76,285 cells is the area work in the units, not the lane, which is about
7,600 cells.

4. Not checked
==============

These power figures have no clock tree (the placed netlist has an ideal
clock), so clock power is missing. On a trial tree built with default
settings on r04, idle rose to 10.71% and partial to 43.51%.
