.. ==========================================================================
.. r01_slice_first_place.rst
.. First synthesis and placement of the slice
.. ==========================================================================

=====================================
R01 Slice First Synthesis and Placement
=====================================

1 Run
=====

``make place-slice`` at commit 442af14, 8 threads, ``SKID_DEPTH`` = 4. The
stages were synthesis (ORFS, WC corner, LVT, RVT and SLVT), floorplan, power
grid, global placement and detailed placement with repair at SS under the
grade set-up. Clocks are ideal at this stage.

2 Result
========

The slice met timing at placement with 164 ps to spare. The worst path runs
from ``st_addr`` through the port buffer and three XOR levels of the set hash
into a skid entry, inside the slice's 40% share of the period.

::

    place: cells 28047 (taps and macros left out), SLVT 7.7%
    Design area 11702 um^2 54% utilization.
    worst slack max 164.10
    tns max 0.00

The figures are given in the table below.

======================== ============ ============
Figure                   Synthesis    Placement
======================== ============ ============
standard cells           24,798       28,047
SLVT share               11.6%        7.7%
utilization              52.2% (plan) 54%
WNS / TNS (SS, grade)    n/a          +164 ps / 0
worst hold (SS)          n/a          +23.1 ps
core                     174.5 x 124.2 um (1.405:1)
======================== ============ ============

3 Notes
=======

The cell count is 3% over the planned 24,000 at synthesis and 17% over at
placement, where port buffers and slew repair add about 3,200 cells. Routing,
the clock tree, scan insertion and hold repair were not run. The 23 slew
violations that remain after repair (one net at 135 ps) are left for the
repair after the clock tree.
