.. ==========================================================================
.. r21_in_place_upsizing.rst
.. The top's repair round upsizes in place; the build made again from empty
.. ==========================================================================

==========================================================
R21 Repair Round in Place and a Build from Empty
==========================================================

1 Run
=====

Run R21 reworked the top's repair round (flow/scripts/eco.tcl) after the
reading of run R20's upsizing round below, ran the reworked round once on
run R20's swap stage, and then lost its build folder: the machine was
replaced before the round's second try ended, so none of the round's
databases or reports were kept. The figures of sections 3 and 4 were read
from the stage's log while it ran; they cannot be read again. The build
was then made again from an empty folder with ``make final`` (section 5).
The top's stages ran at 8 threads, the slice's from its tree on at 6
(section 5).

Commits:

=========  ===============================================================
517f0df    upsized drivers take a free place beside where they stand and
           are locked there before the other new cells are legalized; the
           loads of their input nets are judged
e40ba44    the free place may lie up to 6 um and four rows away
2174939    nets still over 110 ps after upsizing get one repeater at the
           free place nearest their middle
c10d957    check-corners, a new own check (section 7)
34db3c1    register clock pins over 60 ps at SS get a leaf buffer
c042b54    check-corners runs in a clean checkout
8a873ff    a keep-out box at ``u_slice0``'s south-east corner
18a5284    ``make`` builds the slice's views from an empty build folder
7de523a    two comments of eco.tcl corrected (section 2)
4295eab    the slice's stages from the tree on pinned to 6 threads
42e146e    the slice's views carry the grade's derates on their
           constraints (section 6)
5f2f02c    the top's global route gets 30 extra passes (section 5)
=========  ===============================================================

2 What run R20's round did
==========================

Run R20's clean-up layout (its round upsized 220 drivers, the clean-up
released 912 nets) read 229 pin lines over 110 ps in its transition
report, 182 of them input pins. Read against the swap stage's 78 misses:

- only 7 of the nets with a miss after the clean-up had one before it;
- 169 of the new nets lay in a band at y 316 to 323 um, x 148 to 218 um,
  under the northern slices, where the clean-up had released its 912
  nets around four markers;
- 12 of the 229 lines were on nets of under 10 um HPWL, such as
  ``u_slice1/st_data[149]`` at 201.8 ps on a net of 7.9 um;
- the round's legalization of the 220 upsized drivers and its other new
  cells failed at 5 um of reach (DPL-0036) and took 50 um, which moved
  some drivers away from the wires they had been sized for.

So most misses lay on nets that the clean-up had routed again, not on the
nets that were upsized; how many came from cells that legalization had
moved was not read. Two
comments in eco.tcl had said otherwise (29 of 231 misses on short nets;
one load given as pushed over by a larger input pin, which was a miss of
the swap stage already, ``net94599`` at 146.1 ps); commit 7de523a
corrects them.

3 The reworked round
====================

Each change is judged on run R20's swap stage (scratch dry runs, which
stop before the router, at 8 threads):

- Upsized drivers are placed where they stand or at the nearest free span
  of sites with the round's padding, in their own row or up to
  ``upsize_rows`` rows away within ``upsize_reach`` um, and locked there;
  the rest is legalized around them. The loads of each upsized driver's
  input nets must read no more than the aim, or no more than before.

  =========================  =========  ===========  ==============
  reach                      upsized    kept size    pins over aim
  =========================  =========  ===========  ==============
  3 um, 2 rows               196        30           28
  6 um, 4 rows (committed)   221        0            16
  =========================  =========  ===========  ==============

- Nets still over 110 ps after upsizing get one BUFx6f_SL at the free
  place nearest the middle between the driver and its loads' centre,
  within 15 um and 20 rows. Of 12 such nets, 8 found a place; the 4 whose
  middles lie over the staging macro row (``net79391``, ``net87227``,
  ``net94416``, ``net79269``) did not.
- Register clock pins over 60 ps at SS get a leaf buffer: this catches
  ``u_ring.g_node[2].u_node.frame[7]`` (67.8 ps at SS, 63.2 ps at TT in
  run R20's sign-off), the farthest of four sinks of a BUFx12f whose
  others read 28 to 33 ps.
- A keep-out box, 185.0 to 202.5 um by 313.0 to 330.0 um, where every
  round since run R17 left its last markers: no cell in it changes, and
  no net with a wire in it, nor a cell under such a net's M1 or M2 shape,
  is touched. It holds wires of 1,593 nets (28,850 M1 and M2 shapes).
  With it, the dry run upsized 185 drivers, left 35 alone for the box,
  split 7 nets and found no place for 8.

4 The round
===========

First round, commit 34db3c1 (before the keep-out box), on run R20's swap
stage: 229 drivers upsized in place, 20 new cells (two clock leaf buffers
failed legalization at 5 um and took 6.3 um), 1,925 nets routed again.
Router markers by pass::

    19452 1332 720 296 214 172 85 76 55 51 46 40 40 24 23 19 19 19 16 16 16 11 11 11 11

11 were left after 24 passes (4,088 s), all at x 190 to 197.4 um and
y 318 to 325 um, the corner where runs R17 to R20 left theirs. The
clean-up stage was started on it (976 nets released) and stopped for
the keep-out box; the round's layout was not timed.

Second round, commit 8a873ff (with the box): 5 hold buffers, 20 new
cells and 192 drivers upsized in place, 1,558 nets routed again, 4 nets
without wire to route from scratch (``net66092``, ``net67499``,
``net80777``, ``net80574``). Its router, in the round's second session, was
in its first pass when the machine was replaced; it has no result.

5 Build from empty
==================

On the new machine the build folder was empty. ``make -j2 final
THREADS=8`` stopped at once: ``No rule to make target
'build/wb_slice/6_final.spef', needed by 'build/wb_slice/views.sum'``.
The final stage writes its extraction beside its database, but no rule
said so, and every earlier build had held the file. Commit 18a5284 gives
both levels' extractions a rule on their final database.

``make -j2 final THREADS=8`` then ran the slice to its route stage and
the top to its placement (the top is placed on the placed slice's early
views). The slice's tree and global route stages ran at 8 threads, but
run R15 had made the signed-off slice at 6 threads from its tree stage on,
and run R20 had found that its global route stage writes another layout
at 8. The slice's route was stopped 16 minutes in, and commit 4295eab pins
the slice's stages from the tree on to 6 threads whatever ``THREADS``
asks for (``FLOW_PINNED_wb_slice`` in flow/flow.mk). The tree and global
route databases were deleted by hand, since the thread count is not an
input of a stage's checksum, and the slice ran again from its tree stage.

The slice at 6 threads repeated run R15's figures wherever run R15's record
gives them:

=============================  =========================  =========================
Figure                         run R15                    this build
=============================  =========================  =========================
route markers by pass          11,635 1,928 1,466 54 9    11,635 1,928 1,466 54 9
                               5 5 0                      5 5 0
swap stage                     -0.7 to +3.0 ps, 21 SLVT   -0.7 to +3.0 ps, 21 SLVT
=============================  =========================  =========================

The databases of run R15 were lost with the machine, so the databases
were not compared byte for byte. On this machine the slice's detailed route took
5,306 s against run R15's 2,233 s at the same 6 threads, the tree stage
520 s and the global route stage 646 s (run R15: 305 s).

The final stage's layout picture is byte-identical to run R15's
(runs/images/wb_slice_final_r15.png), so no new picture is committed.

The slice's full sign-off on the rebuilt final database
(``make signoff-wb_slice``, ``signoff run signoff/wb_slice.toml -j 4``,
2,352 s) says SIGNOFF PASS, with the figures of run R15 and its record
row unchanged::

    figures: ... die_area_um2=25646 core_area_um2=24950 cell_area_um2=4952.8 wire_length_um=3.4543e+05
             power_mw=44.093 period_ns=1.25 setup_slack_ns=0.005103 hold_slack_ns=0.000204 ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


The top's floorplan and placement stages ran on the placed slice's early
views (969 s of global placement and 628 s of detailed placement). Its
tree stage ran on the rebuilt slice's views (997 s; setup -9.16 ps, hold
+7.59 ps in its report). Its global route stage ended its route with no
overflow after 15 extra passes and read setup -118.23 ps and hold -23.89
ps on the guides before any repair; it was stopped 43 minutes in, in its
first transition repair, when the views changed (section 6). The top then
ran again from its tree stage on the derated views, from 10:10 UTC.
The tree stage on the derated views wrote the same report as on the
underated ones (setup -9.16 ps, hold +7.59 ps; its worst paths run from
the slices to the drain's capture registers) and inserted 242 hold
buffers for 2,163 endpoints. Its global route then stopped the stage
with 274 overflows on M6 and M7 after 15 extra passes (at most 2 on any
edge; the congestion report names one gcell, at (194.4, 316.4) um, the
south-east corner of ``u_slice0`` where the repair rounds leave their
last markers), against none on the tree of the underated views. Commit
5f2f02c gives the top's router 30 passes. The tree stage, whose closure
file is an input, ran again and wrote a database byte-identical to the
one before (978 s), and the global route ended with no overflow after 30
passes. The stage's repair on the guides then took it from setup -139.13
ps and hold -24.00 ps on the guides (3,374 buffers in 1,840 nets for
1,890 transition misses, 305 hold buffers for 379 endpoints, a second
transition repair of 338 buffers in 211 nets) to its report (5,319 s)::

    worst slack max -1.10
    worst slack min 10.00
    tns max -1.10
    Design area 122458 um^2 68% utilization.

with 42 pins over the transition limit in the report (run R20's global
route: setup -0.82 ps, hold +10.04 ps, 27 lines, 122,459 um2), the worst
``u_slice1/st_data[408]`` at 226.6 ps. The detailed route started at
12:45 UTC and had not ended when this record was written: the top has no
routed result on the derated views, and its figures stay run R20's.

6 The slice's view and the grade's derates
==========================================

The flat setup miss into the slices (-18.8 ps on run R20) comes from the
slice's timing view, which write_timing_model writes without the grade's
derates (run R17). A scratch measurement on the rebuilt slice's final
netlist and extraction at SS gives the size of the gap at every port:
scripts/handoff/model_flat.tcl, the flat session of check-handoff-model,
ran once as it stands (derates unset) and once with the grade's derates
kept (a scratch copy with ``unset_timing_derate`` taken out), with the
views' SDC and the sdc drive, one thread each (``sta``, about 5 minutes).

Inputs, setup margin as the view counts it, derated less underated
(worst and least of each bus, rise and fall)::

    st_data      1024  50.7 to 30.0 ps   worst st_data[58] -> u_skid.g_entry[3].data[58]
    pu_close        4  49.0 to 40.8 ps
    dr_rd_slot     16  49.0 to 36.1 ps
    scan_in        16  48.2 to 33.7 ps
    st_addr        92  47.1 to 33.3 ps
    cfg_sweep_interval 16  46.7 to 27.0 ps
    rec_credit      2  45.9 to 40.1 ps
    cfg_threshold   8  42.4 to 28.7 ps
    core_rst_n      2  40.8 to 37.9 ps
    dr_rd_valid     2  33.4 to 30.7 ps
    st_valid        2  26.8 to 19.2 ps

(``scan_en`` reads 327 ps, since the views leave it free under the flow's
8-cycle multicycle.) The top's sign-off reads the view's setup values as
they are, so every path into a slice is timed up to 50.7 ps too early at
SS. On the outputs the view's clock-to-output delays, times the grade's
cell derate of 1.113 that the top puts on every cell arc, exceed the
derated flat delays at every output by 0.6 ps or more (``dr_rsp_live``:
550.8 ps derated, 495.6 ps underated), so the outputs are covered. The
hold side at FF was not measured.

Two mends follow: a setup uncertainty of about 51 ps on the slice clock
pins in the top's constraints (simple, but up to 32 ps too strict on
most ports), or each input's constraints in the view moved by its own
gap. Commit 42e146e makes the second. The view stage (abstract.tcl)
times every input's worst setup and hold margin with the grade, as the
SDC sets it, and again with the derates taken off, on the same
extraction, and adds the difference to the input's scalar setup_rising
and hold_rising constraint of each edge
(scripts/handoff/input_margins.tcl); clock-to-output arcs and the clock
latency stay as written. check-handoff-model now sets the constraints
against flat timing with the grade and the rest against flat timing
without it.

The view stage run in scratch on the rebuilt slice (2 threads, about 9
minutes a corner) moved all 2,372 constraints of each view::

    abstract: hold constraints moved by the grade's derates: 26.3 to 48.3 ps at SS
    abstract: setup constraints moved by the grade's derates: 19.0 to 327.8 ps at SS
    abstract: hold constraints moved by the grade's derates: 16.5 to 28.4 ps at FF
    abstract: setup constraints moved by the grade's derates: 10.4 to 179.7 ps at FF

The largest moves are ``scan_en``'s, whose net reaches every scan flop
(setup about 3.0 ns at SS, timed in the shift mode's 10 ns). Nothing but
the constraint values differs from the view written before. The changed
check on that SS view passes (2,372 arcs within the bracket, least
headroom +2.65 ps at ``st_data[402]`` hold fall) and on the underated
view of the same slice fails, as it must, with all 2,372 arcs outside
(``scan_en`` setup 320.4 ps outside, the store data inputs 30 to 51 ps).
At FF the changed check on the scratch view passes as well (2,372 arcs
within the bracket, least headroom +1.41 ps at ``st_data[402]`` hold
fall). The flow's view stage then wrote the same SS view at 8 threads
(byte-identical, 215 s a corner).

The changed views change the inputs of the top from its tree stage on;
the build's top was restarted from there (section 5). On the top's new
tree stage database, timed on placement estimates (scratch, openroad at 2
threads, the flow's constraints), the worst of the 2,372 slice input pins
reads +25.5 ps on the derated views and +71.7 ps on the underated ones,
both at ``u_slice3/st_data[475]``; none is negative on either, and 9 read
under 100 ps on the derated views against 2 on the underated.

7 check-corners
===============

Run R20 found that the slow and fast corners had been lost from the hold
repairing stages for three commits without any check failing. The new
own check ``make check-corners`` (scripts/check_corners.py) reads the
commands that make would run for both levels' tree, global route, swap,
round and clean-up stages (10 sessions) and fails unless each one is
given ``FLOW_CORNERS="SS FF"``. It passes on this commit, in a clean
checkout too, and fails on its planted case (``FLOW_CORNERS=SS``, 10
failures), which runs in CI.

8 Next attempts
===============

- Finish the top's build on the derated views (global route repair,
  detailed route, swap stage) and read whether its repair closes the
  paths into the slices and the hold that the views now show, in the
  top's own timing and in flat timing (check-timing).
- Run the round with the keep-out box to its end on that top and time
  it, then its clean-up; take it only where it is no worse than the
  swap stage.
- For the 4 crossing nets whose middle lies over the macro row, place the
  repeater on an L-shaped path's corner beside the row instead of at the
  middle, and route ``net79391`` again without its detour before the
  round.

9 Known weaknesses
==================

- None of the round's figures in sections 3 and 4 can be read again: the
  databases, reports and logs went with the replaced machine.
- The keep-out box is set by hand from the markers of runs R17 to R21;
  why the router leaves its last markers at that corner is not known.
- The reworked round has not run to its end, so whether the in-place
  upsizing keeps the neighbours' wires and lowers the misses is not known.
- Each input's setup and hold constraint is moved by the gap of its worst
  endpoint alone; the view holds one scalar an edge, so another endpoint
  behind the same input with a larger gap is not seen. ``scan_en``'s
  constraints moved by up to 328 ps, since its net reaches every scan
  flop through about 3 ns of buffers.
- The hold side of the derated views was checked only by
  check-handoff-model on the scratch FF view (least headroom +1.41 ps);
  the top's tree stage on them found 2,163 endpoints short of its 10 ps
  hold margin and inserted 242 hold buffers, whose effect on the top's
  routing was not read.
- The south-east corner of ``u_slice0`` is also where the global route on
  the derated views' tree left its one named congested gcell; more
  router passes cleared it. The slice's abstract puts all 1,228 of its
  signal pins on its spine edge at an even density (44 to 70 pins in
  each 10 um, 140 in the one at 90 to 100 um), so the corner holds no
  denser pin group than the rest of the edge; it is the mouth of the
  channel between the northern slices (run R17's reading), and what
  crowds it was not read further.
