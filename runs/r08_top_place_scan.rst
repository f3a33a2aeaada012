.. ==========================================================================
.. r08_top_place_scan.rst
.. Top placement with scan on the slice's early views
.. ==========================================================================

==========================================
R08 Top Placement with Scan (not finished)
==========================================

1 Run
=====

``make place-top`` on the scripts of commits 81db212 and 26c6a4e, 4
threads, on the early views of the slice of run R07. Scan swap and stitch
gave 7 core chains and 1 ring chain at the top. Global placement finished
(worst slack -309.9 ps at its end); detailed placement did not.

2 Result
========

Three attempts stopped in the legalization after the first electrical
repair, each after more than 40 minutes of one core::

    [INFO RSZ-0038] Inserted 12528 buffers in 6126 nets.          (60 um)
    [INFO RSZ-0038] Inserted 4712 buffers in 2280 nets.           (150 um)
    [INFO RSZ-0038] Inserted 8326 buffers in 2946 nets.           (150 um)
    move_off_macros: 4432 cells moved off macros
    [INFO DPL-0005] Max displacement: +/- 3703 sites horizontally, +/- 370 rows vertically.

Two probes on the same global placement, one with the default displacement
and padding and one without padding, had not ended after 10 minutes
either. The spine is 104.8 um high and the eight staging macros stand
84 um high in its east half (x from 191.7 to 349.2 um), which leaves 10.4 um
of rows above and below them and 16 um at the east edge for the drain
logic and every buffer that repair puts on the nets that run along the
spine. The whole top has rows for 23,472 um2 and 5,749 um2 of cells (24%),
but the east half of the spine does not have room for its share. Run R05
legalized on the same floorplan with fewer cells, before scan and before
the long-wire repair.

3 Next
======

The spine needs more rows next to the staging macros (a taller spine or
the macros in two rows with a channel between them), or the drain logic
must be kept to fewer buffers there. That is a floorplan change of the
plan's section 9 and was not made in this run. The top's tree, routes,
GDS and full sign-off run wait on it.
