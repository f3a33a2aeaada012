.. ==========================================================================
.. r03_top_first_place.rst
.. First synthesis and placement of the top
.. ==========================================================================

===================================
R03 Top First Synthesis and Placement
===================================

1 Run
=====

``make place-top`` at commit 442af14, 8 threads, on the slice's abstract and
SS timing view from run R01. The die is 366 x 360 um, with channels of
11.3 um between the slices of a row and a spine 104.8 um high.

.. image:: images/wb_top_place_r03.png
   :width: 400

2 Result
========

::

    place: cells 44622 (taps and macros left out), SLVT 4.6%
    Design area 106530 um^2 82% utilization.
    worst slack max -78.69
    tns max -394.78

    Startpoint: dr_ready (input port clocked by core_clk)
    Endpoint: u_drain.g_bank[1].g_part[3].u_stage.u_macro    -78.7

The figures of the first placement of this floorplan, in which the drain
port's data select still used ``dr_ready``, and of this run are given in the
table below.

=========================== ================= =================
Figure                      port data select  this run
=========================== ================= =================
WNS (SS, grade)             -251 ps           -78.7 ps
TNS                         -48,361 ps        -395 ps
failing endpoints           476               about 20
worst hold (SS)             +13.3 ps          +13.2 ps
standard cells placed       44,797            44,622
=========================== ================= =================

3 Cause and fix
===============

In the first placement ``dr_ready`` selected the source of all 515 bits of
the drain port register, so its 625 ps budget fed a buffer tree of 512 loads.
The select was made independent of the ready input, which then reached only
the gate enable (commit 442af14). The remaining miss is the same input
reaching the staging macros' read enable, through the port queue's ``room``,
which counted this cycle's pop. The queue was given a third entry so that
``room`` no longer depends on the pop, and the run is repeated as R05.

The report also showed about 470 slew violations on a single tie cell that
drove the record FIFO's 64 write-mask pins and the reset synchronizer's data
input across the die (1.3 ns). ``repair_tie_fanout`` now gives every load its
own tie cell.

4 Not checked
=============

Clocks are ideal and wires estimated. Hold is at SS only. The top's own logic
has 22,304 cells at synthesis against the planned 15,000 (run R02).
