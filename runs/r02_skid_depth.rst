.. ==========================================================================
.. r02_skid_depth.rst
.. Choice of the skid depth from the cell counts
.. ==========================================================================

==================================
R02 Skid Depth from the Cell Counts
==================================

1 Counts
========

The cell counts of the first synthesis and placement at ``SKID_DEPTH`` = 4,
the floor of the credit loop, are given in the table below (runs R01 and
R03).

=============== ============ ============ ==============
Level           Synthesis    Placement    Plan
=============== ============ ============ ==============
wb_slice        24,798       28,047       24,000
wb_top (own)    22,304       see R03      15,000
four slices     99,192       112,188      96,000
design          121,496      see R03      111,000
=============== ============ ============ ==============

2 Choice
========

The design is already above 111,000 placed cells at the floor, so every
deeper skid takes it further from the plan. Each further entry adds 576 flops
and their gates to each slice. ``SKID_DEPTH`` therefore stays at 4, the
floor derived in the specification (section 5), and the plan's estimate is
corrected rather than the design cut. The top's own logic is 49% over its
estimate, mostly the 512-bit spine registers, the two-entry port queues and
the per-line staging state. The workload measures 1000 stores and 1000
drained lines per 1,000 cycles at this depth.

3 Open
======

The count after the first clock tree and hold repair is not taken yet, and
hold repair on the SRAM inputs is expected to add several thousand cells.
