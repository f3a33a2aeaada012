.. ==========================================================================
.. integration.rst
.. Notes for placing the write buffer in the controller
.. ==========================================================================

=================================
Write Buffer Integration Notes
=================================

1 Block
=======

``wb_top`` is a hard block of 391.9 x 461.7 um on ASAP7 (floorplan of run R15),
routed on M1 to M7 with its power mesh on M8 and M9. It holds four copies of
the hardened ``wb_slice`` and 49 SRAM macros. These notes give what the
controller must provide around it. The ports and their protocols are given in
the interface datasheet.

2 Placement and pins
====================

The pins of each interface stand on the edge that faces its partner, as given
in the table below.

================ ========= ========================================================
Interface        Edge      Partner and budget
================ ========= ========================================================
store (st\_)     west      transaction layer, abutting; 450 ps of input delay
drain (dr\_)     east      flash back end; 625 ps of output delay, 625 ps on dr_ready
record (rec\_)   north     FTL, at the mouth of the north channel; 550 ps
ring, scan       south     ring neighbours at 4 ns each way; scan at 60% of the shift period
slice scan       west/east scan_in and scan_out 8 to 15 and 24 to 31 west, 16 to 23 and 32 to 39 east, at the spine's edges
core_clk, reset  west      at the spine's mid-height
================ ========= ========================================================

The budgets count from the mean clock arrival at the block's port registers.
Every input and output is registered at its own edge, so the partner sees a
flop-to-pin path only.

3 Clocks and resets
===================

``core_clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz with no phase
relation between them. In scan shift both run at 100 MHz with ``scan_en`` at
1. Both resets are asserted asynchronously and released inside the block.
``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles.

A core reset alone ends a PU transfer on the drain port without ``dr_last``
and discards the records not yet taken. The flash back end and the FTL must
therefore share ``core_rst_n`` with the block, so that they drop the partial
PU and the records of its lines together with it. A ring reset alone leaves
the core and its configuration running.

4 Power
=======

The block's mesh is fed at its bump sites on M9. The static IR drop budget of
2.5% per rail is shared out as 2.0% for the top's grid and 0.5% inside each
slice, with 1.5 mW counted for each SRAM macro. The drop has not yet been
measured (see the run log).

5 Views
=======

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC) are built by ``make`` from the routed databases. At present the flow ends
at placement, and only the slice's abstract LEF and its three Liberty views
from the placed slice are written.
