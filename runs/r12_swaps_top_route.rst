.. ==========================================================================
.. r12_swaps_top_route.rst
.. Threshold-voltage swaps on the routed slice, the top's global route
.. ==========================================================================

=====================================================
R12 Threshold-Voltage Swaps, Top Clock Layers, Relief
=====================================================

1 Run
=====

The build of run R11 was kept. The slice's routed database of run R11
(commit d5c26f9) went through the new swap stage and the final stage, GDS
and views on commit 4d962ec at 4 threads, and the full sign-off run was
made on that. The top ran again from its floorplan on commit 3ac3c6a (floorplan to tree) and f23839d (global route)
at 8 threads, on the new slice views. Scratch builds judged the top's clock
layers, its floorplan relief and the slice clock pins; each is named below
with its thread count.

.. image:: images/wb_slice_final_r12.png

.. image:: images/wb_top_place_r12.png

2 Slice: threshold-voltage swaps on the routed database
========================================================

Run R11's slice missed setup by 21.5 ps at SS on 92 store-port endpoints
(``st_data`` and ``st_addr`` into the skid registers). Each of those paths
runs through the hold cells that the port hold budgets need at FF, so the
miss cannot be taken back by removing them. The kit's three flavours of a
cell share one outline and one pin geometry, so a cell can change flavour
on the routed database without a new route. A new stage, ``5_4_swap``
(``flow/scripts/vt_swap.tcl``), reads the routed database and its SPEF at SS
and FF with the sign-off's functional constraints, and swaps to SLVT the
cells of the worst setup path in turn until 3 ps of setup margin is left,
then the drivers of transition misses. A swap is undone if a path through
the cell keeps less than 10 ps of hold at either corner, which leaves room
for the 4 to 6 ps by which flat timing reads hold inside a block worse than
the block alone. The final stage takes this stage's database by default;
``FLOW_ECO=1`` still takes the repair round.

The stage's report on the slice::

    vt_swap: 270 cells to SLVT (9 for transition), 0 swaps undone for hold
    vt_swap: after: setup 3.1 ps, hold 4.0 ps, 17 transition misses

In the same session the timer's incremental update after the swaps read
setup at -571.4 ps, which the same database read afresh put at +3.1 ps; the
stage now reads its parasitics and constraints again before it reports.
The cause of the wrong incremental figure was not found.

Full sign-off run on the swapped slice (``signoff run signoff/wb_slice.toml
-j 4 --record``)::

    SIGNOFF FAIL wb_slice (not signed off): 25 passed; failed: slack;
      open: electrical; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults, record
    fail pending/setup/func/SS: nothing fails under the pending row
      wb_slice:slack:setup/func/SS: remove the row
    fail slew/func/SS: 17 pins over; worst input11374/A 0.1272 ns (at most
      0.11), hold14929/Y 0.1267 ns (at most 0.11)

Setup now passes at every corner and mode (+3.2 ps at SS, +119.7 ps at TT,
+182.3 ps at FF in ``func``); hold is +25.6 ps at SS and +4.0 ps at FF as
before. The only failure of the slack check was the pending row of the
setup miss, which has been removed; the transition row has the new figure.
The clock skew (113.2 ps), the port skew (40.7 ps), the mean clock arrival
(335.8 ps at SS) and the IR drop (0.178%) are those of run R11.

Own checks on the new final slice: ``check-scan-slice`` passes (8 chains,
5,434 flops); ``check-layout`` gives SLVT 12.8% of cells (4,645 of 36,240,
pass), utilization 60.1% (fail) and the same 25 trunk nets off M5 and M6
(fail). Of those 25 nets, 10 feed SRAM clock pins and 7 feed clock gates:
the global router takes a clock net whose loads include a register's
clock pin as a leaf net and routes it on the signal layers. The other 8
run between buffers and leave short pieces off the pair.

The slice's latency file, which the top's tree aims its slice clock pins
by, reads 300.4 ps at SS against sign-off's mean arrival of 335.8 ps. Run
R11 took the difference for missing grade derates. In a session that reads
the views' constraints with the derate log on, the derates are set (late
cell delay 1.113), the mean reads 300.4 ps with the clock port undriven, as
the views are written, and 335.8 ps with the BUFx4 driving cell that
sign-off puts on the port. At the top the slice pin is driven by the top's
own buffer, whose delay the top's arrival at the pin already holds, so the
file's figure stands, and the pending row has been removed.

3 Slice clock pins at the top (scratch, not taken)
==================================================

The top's tree hangs each slice clock pin on a net of the tree whose
arrival meets the target (the top registers' mean less the slice's own
tree, 214.5 ps at SS), through one buffer at that net's driver. On run
R11's tree the drivers stood 50 to 205 um from the pins, and the pins
arrived at 299.5 to 401.8 ps. A scratch build (6 threads, on run R11's
placed top) chose the net by its arrival plus 0.9 ps per um of distance to
the pin, drove the pin through repeaters (BUFx12f) every 50 um, and hung a
pin again at its own chain's measured rate when it landed more than 10 ps
off, up to three rounds::

    round 1: u_slice0 180.1, u_slice1 267.6, u_slice2 194.7, u_slice3 235.6 ps
    round 2: u_slice0 282.0, u_slice1 327.2, u_slice2 265.6, u_slice3 413.3 ps
    round 3: u_slice0 280.6, u_slice1 325.8, u_slice2 315.8, u_slice3 368.5 ps

The rounds did not settle: a chain hung on an upper net of the tree loads it
and moves every arrival below it, the other chains' taps included. The
chains ran at about 1 ps per um on placement estimates (9 repeaters over
404 um from the clock port: 413 ps). The clock port is on the west edge,
and the far slices' pins lie about 350 um from it, so at that rate they
cannot arrive by the 220 ps that the plan budgets to the slice pin; a
faster trunk (wider wires on M6 and M7, larger drivers) or a clock entry
nearer the die's centre would be needed. The change was not taken, and the
top's insertion delay stays open.

4 Top global route
==================

Run R11's top, on 30 um spine bands, left 373 overflows after three extra
passes of global route (2 minutes 16), 329 of them on M6 and M7, and the
flow's global route, allowed 100 passes, was stopped after 37 of them. The
experiments below ran three extra passes on the top's tree database at a
5% layer adjustment (4 threads each, scratch).

================================================= == == === === ======= =====
Variant                                           M2 M4  M6  M7   Total Taken
================================================= == == === === ======= =====
Run R11: every clock net between buffers on M6-M7 12 32 136 193     373 no
M6 and M7 at 0% adjustment                         8 10 129 171     318 no
Every clock net on M4-M7                          10 16   9   0      35 no
CUGR router (own count, ``-use_cugr``)                          108,072 no
Clock nets below the gates on the signal layers   40 42  54   6     142 yes
and soft blockages at the channel mouths           4  5  27   9      45 yes
and larger soft blockages                          4  7   8  48      68 no
================================================= == == === === ======= =====

The router held every clock net that it took for a trunk net (one between
buffers) to the clock layers, M6 and M7, with a via stack from M1 at both
ends of each, and run R11's top tree has 1,576 clock nets and 188 delay
buffers. The plan keeps only the nets above the last gating level on those
layers. The 1,300 nets below the top's clock gates (reached from a gate's
output through buffers only, ``flow/scripts/clock_nets.tcl``) are now routed
as signal nets while the guides are made and are clock nets again before
the database is written; 276 stay on M6 and M7 (289 on this run's tree). Routing every clock net on
M4 to M7 left fewer overflows but puts the trunk off its layers, and was
not taken.

The remaining overflow lay within 25 um of the spine's north edge west of
the north channel (x 160 to 180 um) and of its south edge east of the south
channel, where the record and ring ports come down their channels and meet
the slices' pin rows. Soft placement blockages there (``routing_relief`` in
the top's settings: 22 x 28 um north, 49 x 24 um south) keep the global
placer's cells out, and the legalizer may still use their rows. Hard
blockages, and partial ones at 40%, left 131 taps off their rows
(DPL-0004) and were dropped. With the small boxes, the 11 congested cells
left after three passes all lie at the north channel's mouth. The relieved
floorplan changed the tree: its registers arrive at 494.7 to 681.0 ps at SS
(mean 573.1 ps; run R11: 444.9 to 620.4 ps), and setup after the tree read
-5.4 ps (3 threads, scratch).

The router, allowed 100 passes on the relieved floorplan, had run 13 of
them in 12 minutes without ending (3 threads, scratch). In the flow, bounded
to 30 passes, it ran a round of passes for each clock net whose non-default
rule (the tree builder's double spacing) it gave up, one net a round: three
rounds of 30 in 45 minutes, and 243 nets carry the rule. The top's closure
now takes the rule off its nets before global routing (``clock_ndr none``),
bounds the passes to 15 (``grt_iterations``) and lets the stage go on with
at most 60 overflows left for the detailed router
(``grt_residual_overflow``); the stage stops above that. With the rule off
the router ended with no overflow after 9 passes::

    global_route: non-default rule taken off 243 nets
    Total          9188337       2234347           24.32%             0 /  0 /  0
    global_route: 0 overflows left after 15 extra passes

so the residual allowance was not used. The clock nets route at the
ordinary spacing; no crosstalk analysis was run.

5 Top on the relieved floorplan
===============================

The top ran from its floorplan at 8 threads on the swapped slice's views:
48,650 cells placed at 74% (setup -57.1 ps after legalization), and after
the tree setup -5.4 ps and hold +3.7 ps on placement estimates. The
placement stages at 3 threads in the scratch build gave the same figures.
The global route stage (1,541 s) ended its first route with no overflow
after 9 passes, and repair then took setup from -42.6 ps to +0.3 ps and
inserted 251 hold buffers; at the stage's end (``5_2_grt.rpt``)::

    worst slack max -2.83
    worst slack min 1.75
    tns max -11.60

with 54,627 cells and a design area of 108,422 um2. The tree's registers
arrive at 494.7 to 681.0 ps at SS after the tree (mean 573.1 ps), and the
slice clock pins at 337.3 to 402.2 ps against their target of 245.6 ps;
``u_slice3``'s clock pin reads 75.8 ps of transition on placement estimates.

The detailed route started on that database (8 threads) and was stopped
after seven passes, as it was not converging::

    pass           0       1       2       3       4       5       6
    violations 65,014  36,329  33,525  17,601  14,113  12,374  11,226

From pass 4 on each pass removed 9 to 20% of what was left, in 10 to 18
minutes; the seven took 2 hours 6 minutes. After pass 4 (the router's
log) the violations lay on every layer from M2 to M5, most of
them end-of-line keep-out (2,045 on M4, 1,620 on M2, 1,386 on M3) and shorts
(1,769 on M2, 1,109 on M3, 1,104 on M4). The slice's route, for comparison,
went 15,890, 3,237, 2,516, 127, 0 (run R11).

The global route had been judged at a 5% layer adjustment, which run R11
took down from 20% to bring the overflow down, so that the guides counted
more tracks than the detailed router can use. Three passes on the same tree
database, with the clock nets as in the flow, at other adjustments (4
threads each, scratch)::

    adjustment   M2   M3   M4   M5   M6   M7  total
    20%         436   41  548   24  562   31  1,642
    15%         156    8  330    5  235   30    764
    10%          25    1   22    3   37   21    109

At the slice's 20% the overflow lies in the middle of the spine: 1,186
congested cells, most of them at x 150 to 200 um, y 200 to 275 um (around
the record FIFO and west of the north channel) and at x 175 to 275 um, y
125 to 175 um (below the west end of the staging row, east of the south
channel), where the record, ring and response logic meet the slices' pin
rows. The spine's middle needs more room for wires than its 74% of cells
leaves; the route is to be judged at 20% again once it has it.

Three scratch builds from the floorplan to the tree (4 threads each, on
the committed scripts with one setting changed), then three passes of
global route at 20% with the clock nets as in the flow::

    variant                                   placed   util  overflow  tree registers
    40 um bands, the committed soft boxes     48,319   70%        190  459.8-573.5 ps
    30 um bands, larger soft boxes            50,256   74%      8,245  561.7-747.1 ps
    40 um bands, larger soft boxes            49,025   70%      2,298  501.2-687.3 ps

With 40 um bands (die 366 x 423 um) the tree read setup +8.9 ps and hold
+4.2 ps on placement estimates, and its registers stayed under the 595 ps
cap. Larger soft boxes pushed the cells into denser rows elsewhere and made
the overflow worse. The committed floorplan keeps 30 um bands, on which
this record's top ran; 40 um bands are the next run's starting point.

6 Open
======

signoff/pending holds each miss with its figure. Besides the top's routes
and sign-off run, the flat timing run and the top's IR share, which wait on
them, the open items are the slice's 17 transition pins, its clock skew
(113.2 ps) and trunk layers, its utilization (60.1%), the top's insertion
delay and the repair round, which was not run again.
