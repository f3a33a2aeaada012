.. ==========================================================================
.. r14_outline_trunk.rst
.. Slice at 52%, a slice-pin clock trunk and the top's grid
.. ==========================================================================

==============================================================
R14 Slice Outline at 52%, Slice-Pin Trunk and Top Grid Repair
==============================================================

1 Run
=====

Both levels ran again from their floorplans at 8 threads. The slice's
stages took the scripts as committed up to e89ec27, which later commits
leave unchanged for the slice (every stage checksum matches commit
0b2d7e6); its route stage was killed once for memory by a scratch run
beside it and restarted. The top ran on commit 0b2d7e6, after a first
attempt on the same slice whose global route failed (section 5). The slice's full
sign-off run (``signoff run signoff/wb_slice.toml -j 4 --record``) ran on
its final database, and again with the pending list brought up to date.

2 Slice outline and bank row
============================

The slice was sized from its first synthesis (3,412 um2 of cells) and ended
at 60.1% of its core with 5,131 um2 of final cells and taps (run R13). The
floorplan now takes the larger of the synthesized area and the last run's
final area::

    floorplan: synthesized cells 3412 um2, final cells and taps of the last run 5131 um2
    floorplan: cells 5131 um2, macros 7876 um2, core 187.06 x 133.38 um (1.402:1), utilization 52.1%

The die is 189.22 x 135.54 um (25,646 um2, inside the goal of 24,500 to
26,800 um2). Both 512-bit buses cross the slice from the pin edge to the
bank row, so the row was also tried on the spine edge, by the pins, in two
scratch placements of the same netlist at 4 threads each. The outer edge
stays:

===================================== ============ ============
Placement (same netlist, 4 threads)   outer edge   spine edge
===================================== ============ ============
HPWL after detailed placement (um)    273,928      296,862
worst setup slack after placement     +153.8 ps    +31.0 ps
global route, 20% adjustment          0 overflow   extra passes, stopped at pass 7
===================================== ============ ============

On the spine edge the output registers sit above the bank row, away from
their pins, and the worst path at placement ran from a ``dr_rsp_data``
register through eight repeaters to its pin (431 ps).

3 Slice tree, route and sign-off
================================

The tree stage trims the nested delay chains as well as the outermost one
above each register group, and a macro buffer's feed stays on the leaf's
path (the cause found in run R13's skew study). HB1 is barred from hold
repair, transition is repaired after the tree, and on the guides with a 20%
margin instead of 10%::

    clock arrival core_clk registers: 5434 pins, 295.7 to 361.9 ps, mean 320.1 ps
    clock arrival core_clk macros: 10 pins, 274.4 to 321.5 ps, mean 295.5 ps
    vt_swap: before: setup -6.5 ps, hold 1.6 ps, 1 transition misses
    vt_swap: 69 cells to SLVT (1 for transition), 0 swaps undone for hold
    vt_swap: after: setup 3.1 ps, hold 1.6 ps, 0 transition misses

The global route took 465 s (about 52 minutes in run R12) and the detailed route
converged to no violation in 2,365 s (11,866, 1,995, 1,556, 85, 7, 6 and
then none). The slice's mean register latency is 272.7 ps at SS, 209.1 ps
at TT and 175.0 ps at FF in its views. The placed and routed abstracts
are byte-identical, since the obstructions now cover the whole outline.

The sign-off run passed 26 checks and failed two:

========================== ================== ==================
Figure                     run R13            run R14
========================== ================== ==================
setup, SS                  +3.2 ps            +4.1 ps
hold, FF                   +4.0 ps            +1.6 ps
clock skew                 113.2 ps           67.7 ps
clock latency, SS          n/a                308.7 ps
transition misses, SS      17 (127.2 ps)      0
clock-pin slew, TT         under 60 ps        70.1 ps at 3 pins
static drop                0.178%             0.238%
die area                   22,299 um2         25,646 um2
utilization (own check)    60.1%              51.4%
final cells                36,240             34,459
========================== ================== ==================

``electrical`` failed only because its pending row no longer matched a
failure, and was removed. ``clocks`` fails at TT on three output
registers of ``u_banks``: one leaf of the gated response clock drives 8 of
the 512 output registers spread from x 7.9 to 183.9 um along the pin edge,
from one repair buffer at their centre (77.3 ps at SS at the far pins). The
tree builder left them as one cluster. The own layout check passes the
utilization (51.4%) and the SLVT share (12.0%), and still finds 21 trunk
nets off M5 and M6 (334.3 of 1,915.9 um).

4 Top on the new slice
======================

The top's floorplan grows with the slice to 391.93 x 441.72 um on 40 um
bands. The scan ports of chains 8 to 39 moved to the west and east edges
at the spine's edges, 95 um from the slices' scan pins. The top's grid got
two fixes before it was placed (section 6).

The slice clock pins now take a trunk of their own (``slice_trunk.tcl``)
instead of one buffer each on the register tree: BUFx12f buffers at most 50
um apart from the port along the spine's mid-line, round the staging row,
to a branch point at the channel mouths, and an H of equal branches to the
pins. On the placed top of the first attempt::

    clock_trunk: top registers at 543.3 ps, slice tree 272.7 ps, slice pins aimed at 270.6 ps
    clock_trunk: segment clktrunk_net_trunk_1>clktrunk_trunk_2 42.2 um 23.5 ps 0.557 ps/um
    clock_trunk: segment clktrunk_net_north_2>clktrunk_u_slice1_1 38.6 um 27.8 ps 0.72 ps/um
    clock_trunk: segment clktrunk_net_u_slice0_3>u_slice0 3.5 um 21.2 ps 6.035 ps/um
    clock_trunk: u_slice0 arrival 269.1 ps, target 270.6 ps, 10 buffers, branch 204.9 um

On run R13's placement, in a scratch build, the same trunk kept the four
pins within 9 ps of each other on the first global route (R13: 95 ps apart
once routed). ``ring_leaves.tcl`` splits the ring_clk leaves whose pins
spread over 24 um; it split seven nets.

5 Top global route
==================

Two attempts on 40 um bands failed the global route at the north channel's
mouth, where the north slices' response buses and the record port meet:

============================= ================= ==================
Attempt                       overflow after 15 where
============================= ================= ==================
R13's relief boxes            509 (M7 246, M6 168) x 180 to 210, y 290 to 310 um
box added east of the mouth   4,030             x 180 to 220, y 280 to 320 um
============================= ================= ==================

The second box made it worse, since the placer packed the mouth between
the two boxes, and was taken back. The bands grow to 50 um (die 391.93 x
461.70 um); the third attempt, the top of run R15, placed 51,658 cells at 68% (+14.2 ps) and
its global route ended with no overflow::

    Total         10492418       2449244           23.34%             0 /  0 /  0
    global_route: 0 overflows left after 15 extra passes

In the first attempt the tree builder padded the top's register branches
with delay chains of up to 27 buffers (``delaybuf_136_core_clk`` above 57
registers) and its registers spread from 520.1 to 788.7 ps, mean 597.0 ps.

6 Top grid
==========

The top's VSS drop of 10.6% in sign-off came from the spine's two edge
rails: the rows stop at the macro halo, so the outermost rail of the row
block lay on the halo's edge, where pdngen dropped the M2 to M5 via stacks.
Both were VSS (even row counts), each 364 um long with 4 stacks, all in the
slice channel. The macro grids' halo is now half a row inside the
placement halo. On run R13's layout re-gridded (scratch):

================================== ============== ==============
Static drop                        before         after
================================== ============== ==============
sign-off method, VDD / VSS         1.02% / 10.62% 1.02% / 1.04%
own check at the bumps, VDD / VSS  4.11% / 20.79% 4.11% / 3.98%
================================== ============== ==============

The own check was then limited by the M8/M9 mesh (1.6 um on 20 um, whose
0.8 um spacing is also under the 1 um that wires of 1 um and wider need).
Nothing routes above M7 at the top, so the mesh costs no tracks:

======================================== ============ =============
M8/M9 mesh (R13 layout re-gridded)       own check    slice, own
======================================== ============ =============
1.6 um, pitch 20, offset 4               4.11 / 3.98% 0.65 / 0.52%
M7 over the slices at 5.44 instead       3.84 / 3.76% 0.60 / 0.50%
2.0 um, pitch 20                         3.60 / 3.51% as first row
2.0 um, pitch 10                         2.13 / 1.90% as first row
2.0 um, pitch 8, centred                 1.46 / 1.27% as first row
2.0 um, pitch 6, centred (taken)         1.30 / 1.13% 0.65 / 0.52%
======================================== ============ =============

Finer M7 straps over the slices doubled their share of M7 tracks (13% to
26%) for 0.05 points and were not taken. Fed at every M6 pin every 1.36 um,
the slice still drops 0.53% on VDD, so the rest lies in the slice's own
grid.

7 Repair round
==============

The repair round (``eco.tcl``) now times the sign-off view, reroutes every
net with M1 or M2 shapes over a new or moved footprint, routes in bounded
sets of passes and takes the round only when the router ends clean with
timing no worse. On run R13's slice (scratch, 3 threads) repair added 21
buffers, 158 hold buffers and 44 swaps, 1,555 nets were rerouted, and the
markers went 5,853, 646, 519, 394, 385, 382, 382 and 381 over eight passes
(5,926 s); the round was not taken, and its second set stopped on nets
without guides (DRT-0626). The fix for that, the DRT-1231 retry and the
take-or-leave step have not run. The top's round was not tried.

8 Not run or not checked
========================

The own flat timing, scan, IR, idle-power and layout checks of the top were
not run on this run's databases (the top's final database comes with run
R15). The two failed global routes' databases were not kept.
