.. ==========================================================================
.. r19_macro_crossing.rst
.. The top's transition misses at the staging macros, and two repair rounds
.. ==========================================================================

==========================================================
R19 Transition Misses at the Staging Macros
==========================================================

1 Run
=====

Run R19 read the cause of the top's 158 data transition misses (run R16) on
its routed and extracted layout, tried a repair round that splits the
failing nets (commit c01aea6), and then a round that repairs only the two
clock-pin misses and hold (commit ef64369). Both rounds started from run
R16's swap stage (5_4_swap) with its SPEF, in scratch build folders, at 8
threads. The slice is run R15's, unchanged.

2 Cause of the transition misses
================================

The timer of the flow, on run R16's swap stage and routed SPEF, lists the
same 158 pins over 110 ps at SS as sign-off. They lie on 129 nets, each
driven by a repeater (67 BUFx6f, 31 BUFx3, 19 BUFx4f, 6 BUFx2, 4 BUFx16f
and 2 others, all SLVT after the swap stage); 118 of them are 85 to 106 um
long, and 107 have a pin at y 178 to 190 um.

The drain's eight staging macros (fakeram_256x128) stand in one row from
x 193.3 to 350.9 um and y 188.9 to 272.9 um, with channels of 2.2 to 4.3 um
between them. The failing nets cross that row from a repeater at its north
edge to one at its south edge (``wire79231`` at y 277.8 to ``wire79230`` at
y 182.5), through the channels on M3::

    net79221  M3 95.2 um, M2 0.1 um      2,971 ohm, 20.3 fF (two 8.4 fF couplings)
    net94434  M3 90.3 um, M2 2.5 um
    net94614  M3 91.1 um, M2 4.5 um, M4 1.3 um, M6 1.4 um
    net78592  M3 105.3 um, M2 0.4 um

So the wire sets the transition. Probes on the same layout (scratch):

- Upsizing each failing net's driver up to BUFx24, as long as its input
  stayed under 105 ps, left 43 pins over (worst 146.9 ps at
  ``_23805_/A``): even the largest buffer cannot drive 95 um of M3 beside
  two neighbours within 110 ps.
- On placement estimates the same layout reads 60 misses, against 158 on
  the extraction: the estimates that the global route stage repairs on
  see no coupling and no channel detour, so the stage's repair at a 20%
  margin left these nets.

3 Split round
=============

The round (flow/scripts/eco.tcl, split mode) listed every net with a data
pin over 105 ps on the extracted layout before changing anything, and put
one BUFx6f halfway between each driver and the centre of its loads over
that aim. At 99 ps it had listed 608 nets; at 105 ps::

    eco: 287 nets split by a BUFx6f_ASAP7_75t_SL
    eco: 299 cells new or resized, 0 flavour swaps
    eco: legalization within 5 1 um failed: DPL-0036
    eco: 1833 nets rerouted: 598 of the changed cells, 1235 more with M1 or M2 over them (105 s)
    eco: route: markers by pass 18562 1474 810 287 173 102 79 78 78 30 29 26 25 25 17 17 12 30 25 25 25 24 24 24 24, 24 left (4265 s)

The 24 markers lie in one 11 by 7 um box at ``u_slice0``'s south-east
corner (x 190.3 to 201.3 um, y 318.6 to 325.6 um), as in runs R17 and
R18. The layout with its markers, extracted and timed (scratch), read::

    setup -48.8 ps (TNS -302.0 ps), hold +3.4 ps, 47 transition misses, worst 260.8 ps

Both results come from the split repeaters' places. A split's middle lies
inside a staging macro, and detailed placement, which failed at a 5 um
reach, put the repeaters up to 50 um aside at its 50 um reach:
``eco_split94854`` stands at (356.8, 231.9) um, 47 um east of the net it
splits, and its load ``wire79331/A`` read 173.1 ps (111.5 ps before);
``eco_split94940`` stands 105 um from its load ``place75214/A`` (260.8
ps). The worst setup path runs from ``u_slice0/dr_rsp_valid`` through the
drain's select tree, where a split repeater before five loads spread over
35 um added a stage and left 165 ps at its loads. A probe that searched
the rows for a free site of a BUFx6f with a site to spare on each side
found none within 20 um of two such middles, (309.1, 231.0) and (272.0,
230.0) um.

The clean-up (flow/scripts/eco_clean.tcl, now in cycles) released 884 nets
within 2 um of the 24 markers; its first pass left 8,773 markers, and it
was stopped there to free the machine for the next round. The split mode
is kept in the round but no level uses it.

4 Clock-pin round
=================

With no transition repair (commit ef64369), the round repairs what run
R16's sign-off failed besides transition: it gives a leaf buffer
(BUFx4f) to each register clock pin that hangs on a branch net, and to the
port registers clocked more than 4% of the period (50 ps) before the
registers' mean, and repairs hold to 5 ps::

    eco: branch net: 1 clock pins of clkrepair_net_clknet_3_7_0_u_drain_capture_data_clk behind a BUFx4f_ASAP7_75t_SL
    eco: branch net: 1 clock pins of clknet_3_1_0_u_drain.g_held\[0\].held_data_clk behind a BUFx4f_ASAP7_75t_SL
    eco: branch net: 1 clock pins of clknet_3_6__leaf_u_ingress.spine_data_clk behind a BUFx4f_ASAP7_75t_SL
    eco: 1765 port registers of core_clk, mean register arrival 599.2 ps, 5 nets with registers more than 50.0 ps early
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 12 cells new or resized, 0 flavour swaps
    eco: 76 nets rerouted: 24 of the changed cells, 52 more with M1 or M2 over them (70 s)
    eco: route: markers by pass 217 7 0, 0 left (2001 s)
    eco: after: setup 10.9 ps, hold 3.5 ps, 158 transition misses (worst 187.4 ps against 110 ps), 0 capacitance misses, 0 clock gates over 63 ps
    eco: repair round taken: 12 cells changed, 0 flavour swaps, 76 nets rerouted, no router markers (2137 s)

The five early nets hold 37 port registers: 36 input_data registers at 50.3
to 51.0 ps before the mean and ``u_ingress.spine_data[442]`` at 72.3 ps.
The round's products were placed into the flow's build folder under their
stage checksums, the top's final stage now takes the round
(``FLOW_ECO_wb_top`` 1, commit 230df66), and ``make final`` rebuilt only
the top's clean-up (a pass-through, 9 s), final stage (106 s) and GDS.

Sign-off
--------

``make signoff THREADS=8`` on commit 230df66 ran both levels' sign-off
and the own checks in 3,596 s::

    SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL wb_top (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The clocks group failed only on its two pending rows, under which nothing
failed any more (clock pin transition at TT and port skew): both rows are
removed. The top's figures: setup +10.9 ps at SS, hold +3.45 ps at FF,
clock-pin transition 53.0 ps, DRC 0, router violations 0, static drop
1.19%. The electrical group stays open on its pending row, with the same
158 data pins over 110 ps at SS (worst 187.4 ps at ``wire94443/A``).

A run of the clocks and electrical groups alone with the pending list so
changed (``signoff run signoff/wb_top.toml --only clocks,electrical -j 8
--out build/signoff/r19_clocks``, 1,172 s) says::

    OPEN  electrical   7 of 13 items passed, 719 s
    PASS  clocks       16 of 16 items passed, 1172 s
    SIGNOFF PARTIAL wb_top (not signed off): 1 passed; open: electrical; ...

The full run has not been repeated with the changed list.

Own checks
----------

check-floorplan, check-gating, check-scan, check-scan-paths,
check-xstate, check-idle-power and check-handoff-model pass. check-timing
fails as before on flat setup into the slices (-14.2 ps), flat insertion
(723.5 ps) and the data transition (187.4 ps); flat skew fell from 168.0 to
151.3 ps, since the early spine registers moved behind their buffers. Its
clock transition now reads 98.1 ps at SS at ``eco_clkbuf94782/A``, the
input of the leaf buffer that ``u_drain.capture_live`` got, which stays on
the branch net (94.7 ps at the register's pin before); the round moved
the register off that net, not the net's transition below the cap.
check-layout (30 top trunk nets off M6 and M7) and check-ir (slice 0.57%)
fail with run R16's figures.

.. image:: images/wb_top_final_r19.png

The clean-up stage copied the round's database with its source's date,
older than its checksum, so make ran the pass-through again at every call;
the copies now take the time of their writing.

5 What the misses need
======================

The 129 nets need an upper-layer crossing of the macro row (M5 and M7 run
over the macros) or placement sites in the row, which a round on the
routed database cannot give: the global route stage would have to route
the nets that cross the macros on M5 and above, or the floorplan would
have to leave repeater sites between the macros. Both change the top from
its global route or floorplan on, a full run of the top (about 6 hours to
its final database at 8 threads, run R16) that has not been made.

A scratch study judged the first at global route: the global route stage
of run R16's tree, run again with M3's capacity over the macro row cut by
90% (``set_global_routing_region_adjustment {193.0 188.9 351.0 272.9}
-layer M3 -adjustment 0.9``, not in the flow), 8 threads. Of the guide
boxes inside the row that belong to the about 470 nets with pins on both
sides of it, M3 held 8 against 130 in run R16's global route (M5 188 and
M7 177, against 153 and 122). On the stage's own estimates it ended at
setup -0.8 ps (run R16: -5.7 ps), hold +10.0 ps, with 27 lines of
transition violators in its report against 70, and the same design area
(122,459 um2). The layout was not routed further, so its effect on the
routed transition is not known.

6 Known weaknesses
==================

- The centre of a split's loads in ``split_nets`` repeats the six lines
  of ``buffer_clock_sinks`` (flow/scripts/eco.tcl). It was left as it
  ran, since a change to the round's script changes its stage checksum
  and would run the taken round again.
- The round gives ``u_drain.capture_live`` a leaf buffer, but the branch
  net it hung on keeps its transition (98.1 ps at SS at the buffer's
  input, own check-timing); sign-off judges the clock pins of registers
  and macros and passes.
- The two rounds ran in scratch build folders from the working tree of
  their commits, and the taken round's products were placed into the
  flow's build folder under their stage checksums; ``make`` on a new
  machine runs the round again from run R16's swap stage.
