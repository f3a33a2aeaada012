.. ==========================================================================
.. r05_top_place.rst
.. Top placement after the drain port and tie fixes
.. ==========================================================================

===============================
R05 Top Placement within Budget
===============================

1 Run
=====

``make place`` at commit bc97586 (flow scripts as at 3d74610), 8 threads.
The slice was placed again on the same scripts and its views rewritten at SS,
TT and FF, then the top was synthesized and placed on them.

.. image:: images/wb_top_place.png
   :width: 400

2 Result
========

::

    place: cells 47284 (taps and macros left out), SLVT 7.6%
    Design area 106951 um^2 82% utilization.
    worst slack max -19.66
    tns max -19.66

    Startpoint: u_drain.u_port.head[0]
    Endpoint: u_drain.u_port.out_data[190]                    -19.7

The figures before and after the fixes of run R03 are given in the table
below.

=========================== ============= =============
Figure                      R03           R05
=========================== ============= =============
WNS (SS, grade)             -78.7 ps      -19.7 ps
TNS                         -395 ps       -19.7 ps
worst hold (SS)             +13.2 ps      +13.1 ps
top cells at synthesis      22,304        23,765
top cells placed            44,622        47,284
slice cells placed          28,047        28,054
slice WNS                   +164 ps       +164 ps
=========================== ============= =============

``dr_ready`` no longer reaches the staging macros. Both levels are now within
5% of the period at placement (62 ps), which is the bar for the first
placement. The third queue entry added 1,461 cells at synthesis.

3 Remaining
===========

The one failing endpoint is the drain port register, whose 515 bits now
choose among three held entries by a two-bit head pointer that a buffer tree
carries across the east end of the spine. A one-hot head, copied per group of
bits, would shorten it. The east end of the spine is crowded: the three held
entries and the port register (about 2,060 flops) sit in the 15 um between the
staging row and the die edge, and about 700 pins there exceed the 110 ps
transition limit after repair. Routing and the clock tree were not run.

4 Clock gating
==============

``make check-gating`` (scripts/check_gated_flops.tcl) on the two placed
databases of this run counts the flip-flops whose clock comes from an
integrated clock gate, through buffers and inverters:

::

    PASS 5410 of 5434 flip-flops behind a clock gate (99.6%, at least 95.0%)
    PASS 7403 of 7472 flip-flops behind a clock gate (99.1%, at least 95.0%)

The first line is the slice, the second the top's own flops. The script
fails on the three-flop netlist under tests/cases/gating_low, in which one
flop of three is gated.
