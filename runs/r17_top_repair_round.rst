.. ==========================================================================
.. r17_top_repair_round.rst
.. Repair round on the routed top
.. ==========================================================================

==============================================
R17 Repair Round on the Routed Top
==============================================

1 Run
=====

The repair round (flow/scripts/eco.tcl) ran on run R16's routed top after
its swap stage, at 8 threads, three times (commits 50beb3f and 5119edf),
and the clean-up stage (flow/scripts/eco_clean.tcl, commit 0f55282 and
later) on the last round's layout. The slice is run R15's, unchanged. The
aim was the three items that fail the top's sign-off in run R16: 158 data
pins over 110 ps at SS, one clock pin over 60 ps at TT and one port
register 72.3 ps before the registers' mean clock arrival.
No round converged, and neither did the clean-up, so the top's final
database and sign-off stay run R16's.

2 Changes to the round
======================

- It takes the swap stage's database (5_4_swap) and the routed stage's
  SPEF, which still fits since swaps change no wire, and writes 5_5_eco.
- It holds the tree builder's non-default rules off kept wires while the
  router runs, calls the router once, keeps taps locked and places fillers
  again (the study of run R16; the top has no such rule, so none was held).
- Register clock pins on a clock net that also drives a loaded buffer or
  gate get a leaf buffer of their own (BUFx4f): three on the top,
  ``u_drain.capture_live`` (run R16's 88.5 ps clock pin), one on
  ``u_drain.g_held[0].held_data`` and one on a spine_data branch.
- Port registers clocked more than 4% of the period (50 ps at 1.25 ns)
  before the mean of all registers, which the port budgets count from, get
  one buffer a leaf net. The round counted 1,765 port registers of core_clk
  (sign-off counts 1,764) around a mean of 599.2 ps, which is run R16's
  sign-off figure: ``u_ingress.spine_data[442]`` at 526.9 ps and 36
  ``u_ingress.input_data`` registers on four leaves at 548.2 to 549.1 ps.
  No ring_clk register was early.
- Its incremental global routes may end with congestion on the top, as
  the global route stage does.
- Each stage log carries the grade's derates whether or not the round is
  taken.

3 Rounds
========

=== ======= ======== ============= ======= ======= ============================ ==================
Try Commit  Slew     Repair         Changed Nets    Router markers by pass        Outcome
            margin                  cells   rerouted
=== ======= ======== ============= ======= ======= ============================ ==================
1   50beb3f 20%      1,702 pins,   1,881   9,287   first pass at 51,042 by 80%   stopped after 25 min
                     1,670 buffers                                                
2   50beb3f 5%       309 pins, 291 378     2,244   18407 1414 757 291 194 108   37 left, 4,023 s
                     buffers, 74                   90 82 82 45 43 43 37
                     hold buffers
3   5119edf 5%, pad  as try 2      378     2,161   17906 1274 677 212 111 84    11 left, 4,547 s
            1 site,                                64 64 39 37 37 22 20 20 18
            24 passes                              18 11 13 12 12 12 11 11 11
                                                   11
=== ======= ======== ============= ======= ======= ============================ ==================

In try 1 the first pass of the router had more violations at 80% than the
whole route of run R16 had after its first pass (23,583), so the margin
went down to 5%: the repair splits repeaters about 90 um apart on M3, and
each half carries about a quarter of the wire delay.

Try 2's 37 markers lay in one 10 um box at the mouth of the channel
between the northern slices (x 190 to 200 um, y 315 to 325 um, just south
of ``u_slice0`` and ``u_slice1``), where 975 cells sat in 20 by 16 um and
nine new repeaters had been placed with no padding. Try 3 padded the
round's cells by one site and gave the router 24 passes: its 11 markers
are all shorts at ``u_slice0``'s south-east corner (x 190.3 to 195.4 um,
y 317.6 to 325.7 um) between ``slice_rsp_data`` nets and their
neighbours, on M2 to M6::

    eco: route: markers by pass 17906 1274 677 212 111 84 64 64 39 37 37 22 20 20 18 18 11 13 12 12 12 11 11 11 11, 11 left (4428 s)
    eco: repair round not taken: 11 router markers left after 24 passes, the routed database stands (the round's layout is 5_5_eco_markers.odb) (4547 s)

Since markers were left, no round was extracted, so the repair's effect on
the transition, clock-pin and port-skew items was not measured on routed
wires.

4 Clean-up
==========

The clean-up stage (5_6_clean) reads the round's kept layout in a session
of its own. It released the 21 nets that the markers name and 535 more
with a wire within 1 um of a marker. The incremental global route then
guided none of them, in three tries: with the round's guides left in the
layout, with every guide cleared first, and with each net's first pin
taken off and put back inside the incremental route. In the round itself
the same calls guided every released net, so the global router's
incremental mode needs the changes that repair makes within the session;
the cause was not found further. The stage now routes again, on the
round's own guides, the 68 of those nets that the round had routed, and
keeps every other net's wire.
That route left 16 markers after 24 passes (3,403 s at 8 threads), 9
shorts, 3 metal spacing and 4 end-of-line markers, so the stage passed the
round's database through (``5_6_clean.odb`` is byte-identical to the swap
stage's)::

    eco: clean: markers by pass 1440 273 181 101 56 51 51 37 32 32 32 22 22 21 21 21 20 19 17 17 17 16 16 16 16, 16 left (3403 s)
    eco_clean: markers not cleared: 16 router markers left after 24 passes, the round's database stands (3438 s)

With most neighbours' wires held, the router had less room than in the
round, and cleared fewer markers than it made.

5 Flat timing at the slice edge
===============================

Run R16's flat miss (-14.2 ps from ``u_ingress.spine_data[278]`` to the
skid register behind ``u_slice1/st_data[278]``) reads +50.3 ps in the
top's own timing of the same path at SS on the routed and swapped top
(library setup time of the slice's view -81.8 ps at its clock pin). The
64.5 ps between them is the grade's derates on the slice's inner clock and
data paths, which the slice's timing view does not carry, since
write_timing_model writes underated delays. So the top's sign-off is
optimistic on every path into the slices by up to that amount. Mending it
needs the derates in the view or the same margin in the top's constraints
at the slice pins; either changes the inputs of every top stage, and
neither is done.

6 What stands
=============

The top's final database stays run R16's (the swap stage's layout), and
so do its sign-off verdict and figures: the three misses above stay under
their pending rows. The final stage now takes 5_6_clean, whose content
equals the swap stage's database, so its input checksum is unchanged and
``make`` keeps run R16's final database without running the stage again. The round's layout is kept in the build folder for
study (5_5_eco_markers.odb).

The result section of the clean-up stage repeats twelve lines of the
round's (timing reports after extraction); they stay apart until the round
itself is changed and run again, since its script is an input of its
stage.
