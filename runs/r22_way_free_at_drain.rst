.. ==========================================================================
.. r22_way_free_at_drain.rst
.. Ways freed line by line; both levels laid out again
.. ==========================================================================

==============================================================
R22 Ways Freed at the Drain Read and Both Levels Laid Again
==============================================================

1 Run
=====

A filed bench input showed that two balanced streams stall the store
port. The RTL was mended (section 2), the bench and the protocol models
follow the mended rule (section 4), and the slice was laid out from
synthesis with ``make final-slice`` on an empty build folder, since the
machine had been replaced and no earlier database was left (section 5).
The top followed on that slice's views up to its detailed route (section
6), when the mutant check showed that Yosys had misread one select of the
mend (section 3). Both levels' runs on that layout were stopped, and the
slice was laid out again on the rewritten RTL (section 7), and the top
on its views (section 7a): the slice signs off, the top fails on hold at
FF with its repair round not taken. Stages ran at 8 threads, the slice's
from its tree on at the pinned 6.

Commits:

=========  ===============================================================
a70ae7c    interface datasheet and integration notes (filed document
           issue, no RTL)
5168365    the top's record and IR figures of run R20 explained (section 9)
5a774e1    check-floorplan holds the top's ports to their edges
8f11d67    a way counts as free once the drain has read its line
e801725    the repair round upsizes in place on both levels; the slice's
           final takes its round (section 5)
4dcc60c    the top's global route reserves 10% on M6 and M7 (section 6)
931b92e    the forwarded way written with constant selects (section 3)
e37e233    the bench run two_streams, full_set on the new rule, checks for
           survivors (section 4)
55fc486    the repair round and clean-up write their results only at the
           stage's end; the clean-up holds the kept wires' rules off
           (section 7)
78b08f2    the top's route, swap stage, round, final and sign-off
           (section 7a) ran on this commit
=========  ===============================================================

2 Cause and fix
===============

A slice released the slots of a half line by line, as the drain read the
half's earlier contents, but freed the index ways of those contents only
when the drain read their line 63. With two balanced streams a slice could
then begin a stream's next quarter in a half whose earlier contents were
read up to their last few lines, while those lines still held a way in
every set. One set held ways of cold PUs 21, 22 and 23 and of hot PU 1, the
first line of hot PU 2 found no way, and close rule 3 closed the hot PU
almost empty. From there the quarters no longer began on the 64-line
blocks of the set hash, and the stall went on. The filed input (cold
stream 32 groups off) took 13,062 cycles for 10,752 stores, with
``st_ready`` low in 2,310 of them and 2,560 padding lines drained.

The read stage of ``wb_index`` now compares each way's slot line, from the
row it reads or from the forwarded update row, with the drained counter of
the way's quarter, which ``wb_fill`` exports, and registers for each way
whether it is free: invalid, or of a half's previous contents with its
line already read. The decision takes the lowest free way, and finds a
way whenever one is free, so its path is as long as before. A hit still
takes its own way. The waiting store keeps the slot lines of its set, so
the full-set flag behind ``SET_FULL`` and close rule 3 leaves out the ways
whose lines have been read. The line-63 free is unchanged. The mend adds
28 flops and the compare logic, and the slice's synthesized netlist holds
26,373 cells (11,261.8 um2).

3 A select that Yosys misread
=============================

The read stage forwards the quarter of the way that the update register
writes on the same edge. The mend wrote it in an always_comb as
``sample_quarter[2*update_way +: 2] = update_quarter``. Yosys, through
read_slang, turned that into a read of ``update_quarter`` from a negative
index, so the netlist that synthesis and the mutant check build forwarded
a wrong quarter (way 1's read 0 instead of 2 in the ``close`` run) and
judged the ways' lines against the wrong drained counter. The mutant
check's run with no mutant on failed ``full_set``, where
``flush_behind_full_set`` found no store waiting behind a full set, and
the ``rewrite`` and ``close`` runs failed the same way. A scratch comparison of ``wb_index`` with its Yosys reading
(random inputs, 200,000 cycles, Verilator) disagreed in 140,300 cycles,
against one cycle at reset for the RTL before the mend. Written as a loop
over the four ways with constant selects (commit 931b92e), the two agree
in every cycle. The slice of section 5, and the top on its views, carry
the misread logic.

4 Bench and models
==================

The bench gained the run ``two_streams`` (commit e37e233). It stores a
stream once, flushes it, and stores it again as a hot stream beside a cold
one ``k`` groups off: the filed input (1,344 groups at 32 groups off) and
short trials of 192 groups at all 64 offsets. Each trial requires
``st_ready`` to stay 1 from the first store to the last, no line to leave
with ``dr_live`` 0 and ``SET_FULL`` not to move. The results on the RTL
before and after the mend are given in the table below.

================================ ======================== =====================
Trial                            RTL before the mend      mended RTL
================================ ======================== =====================
filed input, 32 groups off       13,062 cycles, 2,310     10,752 cycles, no
                                 stalled, 2,560 padding   stall, no padding
                                 lines, SET_FULL +2,238
                                 to +2,270
long trial, offsets 33 to 62     5 to 41 stall cycles     not run
short trials, offsets 0 to 31    pass                     pass
short trials, offsets 32 to 63   1 to 5 stall cycles      pass
whole run (65 trials)            33 trials fail           pass
================================ ======================== =====================

The long trial at the other offsets was run once on the earlier RTL to
choose the short trials' window (groups 896 to 1,087, where every offset
that stalls at full length also stalls). The ``ring`` run now runs
``ring_reset`` after it, so that the bench keeps its twelve runs.

``full_set`` encoded the old rule: the fifth line of a full set had to
wait at least 200 cycles, and the mended RTL appended it after 28, when
the drain read the first of the four lines. It now stops the flash so that
the set's PU cannot be read for some 450 cycles, and requires the fifth
line's record after the drain can have read line 0 of its slice and
within 24 cycles of that read, with ``SET_FULL`` counting the wait (467
cycles, 449 and 450 counted). ``flush_behind_full_set`` puts the four set
lines at lines 60 to 63 so that they still wait when the flush starts.
New checks answer the mutants that survived the first draws on the mended
RTL: ``last_way_rounds`` (every set refilled once its lines are read, in
both generations of a half), ``idle_spaced_stores``, ``slot_release_count``
and a response frame addressed to node 0 on the ring.

``signoff run --only lock,design,bench,coverage,mutants`` on commit
e37e233 passes at both levels, as given in the table below.

========== ============================== ============================
Check      wb_slice                       wb_top
========== ============================== ============================
bench      15 of 15                       16 of 16
coverage   100% of lines and branches     100% of lines, 99.6% of
                                          branches
mutants    29 of 30, control 19 of 20     29 of 30, control 20 of 20
survivors  op_heat_column[3] inverted,    the reset of ring node 1's
           op_deciding's reset            request synchroniser
========== ============================== ============================

The three survivors change no output that a test can reach: the inverted
heat column swaps two counters alike for reads, writes and the sweep, and
the two lost resets hold inputs that stay steady through a reset of 16
cycles or more. The runs take about 26 s of CPU together, 14 s of it in
``two_streams``.

``make model`` on the mended models (the way choice, the full-set
condition and the ways that close rule 3 counts follow the new rule in the
protocol model; the pipeline model lets the environment choose which valid
way the drain has read) passed its five runs in 8 min 41 s, with 6,133,280
states for the pipeline and 5,289,896 for ``protocol_set``. Only
``protocol_set`` can show the change: the other protocol runs have
quarters of one line or one way. A scratch invariant that the old and new
rules agree failed there after 12,606 states, as it must. No configured
run shows the filed stall itself.

5 Slice, first layout
=====================

The slice's stages on commits 8f11d67 and e801725 are given in the table
below (SS with the grade, the flow's own timing). The misread select of
section 3 is in this layout.

=================== ======== ========== ========== =====================================
Stage               Time     Setup (ps) Hold (ps)  Note
=================== ======== ========== ========== =====================================
synthesis           63 s     n/a        n/a        26,373 cells
global placement    179 s    n/a        n/a
tree                378 s    -7.6       -49.6      the stage's own report
global route        614 s    -8.1       -23.5      no overflow
detailed route      2,608 s  -8.2       n/a        markers 12,857 2,196 1,708 69 2 2 0
swap                n/a      +3.6       +4.7       from -6.3 ps, 70 cells to SLVT, 1 pin at 115.5 ps
repair round        815 s    +3.6       +5.3       2 drivers upsized in place, 33 nets rerouted
final               55 s     +1.7       n/a        36,216 cells, 13,062 um2, SLVT 17.0%
=================== ======== ========== ========== =====================================

The worst setup paths after the route are store data inputs through two
HB4 hold buffers into the skid entries (``st_data[214]`` to
``u_skid.g_entry[1].data[214]``, -8.2 ps), where the port budget and the
hold repair at FF leave a narrow window. The swap stage took those buffers
and the input buffers to SLVT. It left one data pin over the limit:
``wire16137/A`` at 115.5 ps, behind a BUFx3 at the end of about 100 um of
wire.

The round in its earlier mode for the slice (repair_design, hold to 10 ps)
inserted 2 buffers for slew and 157 hold buffers, and its route stopped
twice on a pin without an access point (DRT-1231 at
``u_skid.g_entry[1].data[491]/SE``), so it was not taken::

    eco: 160 cells new or resized, 0 upsized in place, 0 flavour swaps
    eco: route: router stopped (DRT-1231) on 1 nets: net15607
    eco: repair round not taken: detailed routing failed, the routed database stands (641 s)

Both levels now upsize their transition misses in place and repair hold
to 5 ps at most in the round (commit e801725)::

    eco: 2 drivers upsized where they stand, 0 held to a smaller size by their neighbours, 0 kept by the keep-out, 0 nets stay over 105 ps on their extracted wires
    eco: route: markers by pass 177 0, 0 left (552 s)
    eco: after: setup 3.6 ps, hold 5.3 ps, 0 transition misses (worst 102.3 ps against 110 ps), 0 capacitance misses, 0 clock gates over 63 ps
    eco: repair round taken: 3 cells changed, 2 upsized in place, 0 flavour swaps, 33 nets rerouted, no router markers (654 s)

The first session of the round stopped on the same pin; the second
session released that cell's nets and routed clean.

check-handoff-model on this layout's views: PASS at SS and FF, 2,372
setup and hold arcs within the flat bracket, least headroom +2.31 ps at
``st_data[322]`` hold fall.

6 Top on the first layout
=========================

The top's tree stage took 518 s (clock arrival at its registers 519.4 to
716.6 ps, mean 589.6 ps; the four slice clock pins at 288.7 to 288.9 ps).
Its global route then left 653 overflows after 30 extra passes, 341 on M6
and 309 on M7, at most 4 on an edge, at the mouth of the north channel by
``u_slice0``'s spine corner (x 190 to 211 um, y 316 to 323 um), among the
slices' response nets::

    M6             1390666        283695           20.40%             4 /  1 / 341
    M7             1470737        110191            7.49%             1 /  2 / 309
    global_route: 653 overflows left after 30 extra passes

M6 was 20% and M7 7% used over the die, so the 20% reserve that the top
had taken on every layer for the detailed route of M2 to M4 was cut to
10% on M6 and M7 alone (commit 4dcc60c). The tree stage repeated (500
s) and the global route ended with no overflow after its 30 passes.

The global route stage took 3,130 s: before repair setup -81.8 ps and hold
-16.2 ps, after it setup +1.1 ps, hold +10.0 ps, no overflow and 46
transition lines, the worst at the clock gate
``u_drain.g_held[0].u_gate_held_data`` (297.4 ps at its output) and
``_32069_/B`` (188.9 ps); 122,338 um2. The detailed route started and was
stopped in its first pass when section 3's misread was found.

7 Slice, second layout
======================

The slice ran again from synthesis on commit 931b92e (``make final-slice
abstract-slice THREADS=8``, started at 23:44 UTC on the 26th; its repair
round, clean-up, final stage and views ran on commit 55fc486, whose
changes touch only those two stages). Its stages are given in the table
below, beside the first layout's.

=================== ================== ================== =======================
Stage               first layout       second layout      Note
=================== ================== ================== =======================
synthesis           26,373 cells,      26,371 cells,      61 s
                    11,261.8 um2       11,271.6 um2
global placement    179 s              239 s              CI ran beside it
tree                -7.6 / -49.6 ps    n/a                389 s
global route        -8.1 / -23.5 ps    -5.2 / -55.0 ps    1,044 s, CI beside it
detailed route      -8.2 ps            -2.8 / -37.0 ps    3,513 s; markers 12,376
                                                          2,128 1,446 55 11 11 0
swap                +3.6 / +4.7 ps     +4.2 / -14.3 ps    82 s; 24 cells to SLVT,
                                                          4 swaps undone for hold
repair round        +3.6 / +5.3 ps     not taken          1,019 s; 1 marker left
clean-up            passed through     +2.5 / +5.3 ps     962 s; round taken
final               +1.7 ps            +0.8 / -5.2 ps     37,380 cells, SLVT 13.0%,
                                                          13,176 um2, 53%
=================== ================== ================== =======================

Setup and hold are the stage reports' worst at SS and FF. The second
layout's global route repair left 515 hold endpoints (RSZ-0064), the worst
the store inputs into the skid entries at FF (``st_addr[38]`` to
``u_skid.g_entry[1].addr[38]``, -55.0 ps), whose hold budget of -40 ps
counts from a register clocked 56 ps before that skid entry. The detailed
route and the swap stage brought that to -14.3 ps.

The repair round changed 43 cells (new or resized, one driver upsized in
place) and routed 272 nets. One marker stayed from the fifth
pass to the 24th, a 3 nm short on M3 between ``net18328`` (a hold
buffer's output into three skid entries' ``addr[2]`` pins at the slice's
spine edge) and VSS::

    eco: route: markers by pass 797 52 23 4 4 1 1 1 1 1 1 1 1 1 1 1 1 1 1, 1 left (930 s)
    eco: repair round not taken: 1 router markers left after 24 passes, the routed database stands

The stop of the session before had killed this round in its route. Its
stage had written ``5_5_eco.odb`` at its start, as the standing result,
so make took the unrepaired database as the round's result when it
resumed; the final stage was stopped and the round run again. Since
commit 55fc486 the standing database has a name of its own and becomes
the stage's result only when the stage ends.

The clean-up then released the marker's net and the 234 nets within 2 um
of it. Its first run routed them with the kept wires' non-default rules
on, and stayed at 421 spacing markers on M1 to M4 (865 433 426 421 by
pass; stopped). The round holds those rules off while it routes; the
clean-up now does the same (commit 55fc486)::

    eco: clean: markers by pass 376 9 2 0, 0 left (855 s)
    eco_clean: round's start: setup 4.2 ps, hold -14.3 ps, 0 transition misses
    eco_clean: after: setup 2.5 ps, hold 5.3 ps, 0 transition misses (worst 104.4 ps), 0 capacitance misses, 0 clock gates over the limit
    eco_clean: cycle 1: markers cleared: 1 markers, 235 nets rerouted, no router marker left; the round's layout is taken (962 s)

The stopped clean-up had also taken the round's marker report with it:
its router wrote under the round's report name and put the round's report
back only after the route. The report was copied back by hand from the
clean-up's copy for this run; since commit 55fc486 the clean-up's router
writes ``5_6_clean_drc.rpt``.

The final stage's own report reads hold -5.17 ps (``st_addr[14]`` to
``u_skid.g_entry[0].addr[14]``, through three hold buffers); sign-off
reads +5.3 ps at FF on the same database (below). The final stage times
the placement's view of the constraints (``flow_scan_free``), in which
every port's hold budget is 40 ps tighter than the specification's
(flow/sdc/wb_slice.tcl); the repair round and the clean-up time the
specification's budgets, as sign-off does. The two figures were not
compared path by path.

.. image:: images/wb_slice_final_r22.png

Sign-off
--------

``make signoff-wb_slice SIGNOFF_FLAGS=--record`` (4 threads, 2,070 s)::

    SIGNOFF PASS wb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =========================================================
Figure                              Value
=================================== =========================================================
setup, func, SS / TT / FF           +0.8 / +148.1 / +220.4 ps (``st_addr[1]`` to
                                    ``u_skid.g_entry[2].addr[1]`` at SS)
hold, func, SS / TT / FF            +24.1 / +12.0 / +5.3 ps (a scan shift path in
                                    ``u_skid.g_entry[1].data`` at FF)
clock latency / skew / port skew    357.3 / 84.5 / 42.8 ps; clock transition 37.3 ps
static IR drop, VDD / VSS           0.314% / 0.209% (at most 0.5%)
power, TT, workload                 44.38 mW (macros 38.07 mW)
wire length                         368,561 um
bench / gatesim / coverage          15 / 24 items passed; lines 100%, branches 100%
mutants                             29 of 30 and 19 of 20 caught
=================================== =========================================================

The run wrote its figures to the record (runs/signoff.csv).
check-handoff-model on this layout's views: PASS at SS and FF, least
headroom +2.80 ps at SS and +1.48 ps at FF (``st_data[357]`` hold fall).

7a Top on the second layout
===========================

The top runs on the relaid slice's views (``make final-top THREADS=8``,
commit 55fc486). Its synthesis, floorplan, grid and placement ran on the
early views of the slice's placement beside the slice's repair round
(23,711 cells synthesized; 51,609 placed, SLVT 5.3%, 121,265 um2).
check-floorplan on that placement: every port group on its edge, 0
failures.

=================== ======== ========== ========== =====================================
Stage               Time     Setup (ps) Hold (ps)  Note
=================== ======== ========== ========== =====================================
tree                737 s    -1.2       +8.4       registers 538.1 to 668.2 ps, mean
                                                   594.9 ps; slice clock pins 292.4 to
                                                   292.6 ps
global route        4,376 s  -4.0       +10.0      no overflow after 30 extra passes;
                                                   -155.6 / -20.2 ps before repair;
                                                   TNS -6.4 ps; 122,355 um2
=================== ======== ========== ========== =====================================

The global route stage's design repair resized 309 cells and inserted
2,802 buffers on 1,541 nets; its timing repair took setup from -155.6 to
-4.0 ps and inserted 389 hold buffers at 473 endpoints. It left 14
data pins over 110 ps on placement-style estimates of the global route,
the worst ``wire78714/A`` at 478.7 ps: a BUFx6f that drives about 121 um
north to south at x 310 um, between the two eastern slices. Four more
(``_34819_/A2``, ``_32387_/A``, ``_33208_/A2``, ``hold93446/A``, 194 to
201 ps) are loads of one net, ``net76547``, that a BUFx4 at (381.7,
234.4) um drives 90 um west. These are the same kind of net as the top's
transition misses of run R20 (signoff/pending). The global route guides
(read from the stage's database) put the first net, ``net78706``, on the
lower layers only: 155.6 um of guide on M3, 66.7 on M2, 51.9 on M4 and 4.0
on M5, none on M6 or M7, for a run of 121 um in the band between the
slices (y 136.6 to 325.1 um). ``net76547`` has 47.9 um on M3, 58.7 on M2
and 36.5 on M6. A per-net layer floor for such crossings was not tried.

The detailed route ran in full twice: once from 04:35 UTC, which a stop
ended at its 13th pass, and again from the saved global route (commit
78b08f2, 9,648 s at 8 threads). The second run repeated the first pass
for pass (the same counts up to the 12th), and reached no marker at its
31st pass::

    27520 8201 5978 802 425 295 157 149 105 88 74 56 36 19 19 15 15 15
    10 10 10 1 1 1 1 1 1 1 1 1 0

No antenna violation (nets or pins), 1,395,242 um of wire and 734,845
vias. The swap stage (155 s), which times the route's extraction at SS
and FF with the specification's port budgets, read before its swaps
setup -36.5 ps, hold -5.6 ps and 238 transition misses; it put 336 cells
on SLVT (192 of them for transition), undid none for hold, and read
setup +8.9 ps, hold -5.6 ps and 71 transition misses, the worst
``wire78714/A`` at 487.2 ps, the crossing that the global route guided
on M2 to M4. The final stage on the swap stage's database (``make
final-top FLOW_ECO_wb_top=0``, 192 s, GDS 58 s) reads setup +8.9 ps and
hold +24.4 ps at SS alone, 60,778 cells (SLVT 8.5%) and 122,355 um2.

The repair round (``make build/wb_top/5_6_clean.odb THREADS=8``, 1,982 s
in two sessions) read setup +8.9 ps, hold -5.6 ps and 71 transition
misses on the swap stage's database. It upsized 182 drivers in place,
split 12 nets at free places (``net78706`` found none within 15 um of its
middle at (311.9, 244.2) um, and its driver as BUFx24 stays at 458.2 ps
on the round's estimate), buffered one clock pin on a branch net of the
held-data clock gate and the early port registers of ``u_ingress``
(``input_addr``, 63 to 68 ps before the port registers' mean), and
repaired hold. Legalization within 5 um failed on the clock gate
``u_drain.g_held[1].u_gate_held_data.u_icg`` and four of the new leaf
buffers (DPL-0036); the wider legalization placed all 156 changed cells,
at most 6.7 um from where they were asked. The round then rerouted 2,296
nets, and in both sessions the router stopped on a scan-enable pin with no
access point::

    eco: route: router stopped (DRT-1231) on 1 nets: net76790
    eco: repair round stopped on 1 cells whose pins have no access point ({u_drain.u_port.port_data\[318\]$_DFF_P_}); next session (818 s)
    eco: route: router stopped (DRT-1231) on 1 nets: net77053
    eco: repair round not taken: detailed routing failed, the routed database stands (1111 s)

The clean-up (21 s) found no marker and passed the database through: the
round's and the clean-up's databases are byte for byte the swap stage's
(``cmp``), so ``make final-top`` with the round finds the final stage's
input unchanged in content and keeps the final database above. The
instances in the rows of the two scan flops whose pins had no access
point and the rows next to them, within 1 um of the flops, sit where the
swap stage put them (compared on the swap stage's database
and the round's legalized one, 5_5_eco_placed.odb, in scratch), so no
moved neighbour blocks them; the wires that the round keeps around them
were not read. The top's final database of this run therefore has none
of the round's hold repair, leaf buffers or splits.

.. image:: images/wb_top_final_r22.png

Top sign-off
------------

The top's full sign-off ran on that final database beside the slice's
sign-off run of this layout (``make signoff-wb_top
SIGNOFF_THREADS_wb_top=7 SIGNOFF_FLAGS=--record``, 6,512 s, while the
repair round and the own checks ran)::

    OPEN  electrical   7 of 13 items passed, 3061 s
    FAIL  slack        37 of 39 items passed, 3063 s
            fail hold/func/FF: -0.005614 ns (at least 0), u_drain.held_live$_DFF_P_/QN to u_drain.u_port.held_data[1027]$_DFF_P_/D; 5 of 18557 endpoints miss, by 0.01357 ns in all
            fail hold/shift/FF: -0.005614 ns (at least 0), ...
    OPEN  clocks       13 of 16 items passed, 4501 s
            fail port_skew/func/SS/core_clk: 0.068726 ns (at most 0.0625), u_ingress.input_addr[34]$_DFF_P_/CLK at 0.5028, mean 0.5715; 397 of 1764 port registers over
            fail slew/func/TT: 67.213 ps (at most 60), u_drain.g_held[0].held_bits[503]$_DFF_P_/CLK; 1 of 7472 pins over
    PASS  drc          3 of 3 items passed, 5326 s
    PASS  ir           2 of 2 items passed, 5753 s
    PASS  routing      6 of 6 items passed, 6512 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wb_top (not signed off): 26 passed; failed: slack; open: clocks, electrical; ...

The electrical group's misses are the 71 transition pins at SS (26 at TT,
23 at FF) of the swap stage above. Bench, coverage, mutants, gatesim,
equivalence, placement, grid, power, parasitics, corners, LVS (traced),
crossings and macros pass. Figures: setup +8.9 ps at SS; hold +24.4 ps
at SS, +12.0 ps at TT and -5.6 ps at FF (5 endpoints in the drain's port,
which the round would have repaired); the top's own clock latency 571.5
ps and skew 127.7 ps; power 250.7 mW at TT, of which each of the four
slices counts with the 44.38 mW of its own run (177.5 mW) and the macros
with 214.2 mW in all; 1,395,242 um of wire.

The ``levels`` check passes, since the slice's own sign-off run of this
layout (section 7) is present, and the IR analysis carries the four
slices' power: static drop 1.19% on VDD (8.31 mV at u_slice3) and 1.20%
on VSS (8.37 mV at u_slice0), against 2.0%. Run R19's 1.19% on the same
grid agrees. The ``record`` check wrote this run's figures to
runs/signoff.csv and compared none, as ``--record`` does.

8 Checks
========

Run on the present databases:

- check-floorplan on the top's placement of the first layout (scratch, the
  slice's early views): every port group on its edge (store port 562 of
  562 west, drain port 517 east, record port 66 north, ring port 22 and
  top scan 17 south, slice scan 32 west and 32 east), no port outside a
  group, 0 failures. The planted case fails with the five FAIL lines that
  check-cases requires.
- check-handoff-model on the first layout's views: PASS (section 5), and
  on the second layout's views: PASS (section 7).
- check-layout on the slice's final database of the second layout (``make
  check-layout LAYOUT_LEVELS=wb_slice``): SLVT 13.0% of cells (4,858 of
  37,380), utilization 52.5%, and it fails as before on 19 trunk nets
  with 338.2 of 2,028.0 um off M5 and M6 (22 nets on run R15).
- check-scan-slice on the slice's final netlist of the second layout:
  PASS, 8 chains of 683 flops (5,462), each as listed and inverted.
- ``make model``: five runs passed (section 4).

On both levels' final databases of run R22 (``make -k -j3
FLOW_ECO_wb_top=0 check-timing check-layout check-ir check-scan
check-scan-paths check-xstate check-idle-power check-floorplan
check-corners check-gating``, beside the top's sign-off):

- check-timing (flat, both netlists with their extractions): FAIL, 17
  items. Setup passes at SS: +27.05 ps at the slices' endpoints
  (``u_ingress.spine_data[332]`` to ``u_slice1/u_skid``) and +7.41 ps at
  the top's; the miss of 18.8 ps into the slices of runs R15 and R20 is
  gone on the derated views. Hold fails at FF at the top, -5.61 ps at 5
  endpoints (TNS -13.57 ps), as in sign-off; +5.31 ps at the slices'.
  core_clk insertion 697.32 ps (mean 633.13 ps) and skew 144.89 ps over
  the flat design; 683.27 ps and 111.96 ps over the four slices' pins.
  Clock transition 100.71 ps at SS at
  ``u_drain.g_held[0].u_gate_held_data.u_icg/CLK`` and 83.12 ps inside a
  slice at ``u_slice0/clkbuf_leaf_10_u_index.clk_read/A``; data
  transition 487.21 ps at ``wire78714/A`` and 114.85 ps at
  ``u_slice1/hold14456/A``. The derate sample finds no early net arc in the
  top's global placement, placement and the shift sessions, and no early
  cell arc in the slice's global placement, as on earlier runs.
- check-layout: the slice fails on 19 trunk nets with 338.2 of 2,028.0 um
  off M5 and M6 (as above), the top on 40 trunk nets with 842.0 of 4,301.6
  um off M6 and M7 (30 nets and 433.8 um on run R16).
- check-ir: the top at its 63 planned bumps passes at 1.70% on both rails
  (worst at the slice pins u_slice1/VDD and u_slice2/VSS, 10.7 mV); the
  slice fed at the top grid's crossings fails at 0.80% on VDD and 0.57% on
  VSS against 0.5% (0.57% on both on run R16), worst at its clock delay
  buffers.
- check-idle-power: PASS, 9.699 mW idle against 65.642 mW full load at TT
  (14.8%); each slice alone 25.2%, the top's own logic 7.5%.
- check-scan (both levels): PASS, the slice's 8 chains of 683 flops and
  the top's 40 chains, 29,296 flops over both netlists, each as listed.
- check-scan-paths: PASS (the top's 40 ports and the slice's 8).
- check-xstate: PASS, no control output unknown after the resets.
- check-floorplan: PASS on the top's placement (every port group on its
  edge, the slices and macros where planned, both channels 11.09 um).
- check-corners: PASS (10 sessions read). check-gating: PASS (99.6% and
  99.1% of the flops behind clock gates).
- check-handoff-model: PASS on the slice's views (section 7); not run
  again, since the views did not change.

9 Run R20's record and IR figures
=================================

Run R20's record check read 73.6 mW against 250.0 mW, and its IR drop
0.79% on VDD and 0.73% on VSS. The top counts each slice copy with the
power of the slice's own sign-off run, and that run's scratch checkout
held none (the cause of its levels failure too): 249.956 mW less four
times the slice's 44.0935 mW is 73.6 mW. The IR figure therefore left out
about 70% of the load. Runs R16 and R19 read 1.19% with the slices
loaded. Run R22's top sign-off, made beside the slice's sign-off run of
the same layout, passes ``levels`` and carries the four slices' power
(250.7 mW in all, 4 x 44.38 mW of it the slices'): 1.19% on VDD and 1.20%
on VSS (section 7a). The README gives that figure.

10 Not run and weaknesses
=========================

- The top's sign-off fails on hold at FF (-5.6 ps at 5 endpoints) and
  stays open on 71 data pins over 110 ps, one clock pin at 67.2 ps at TT
  and the port registers' skew (68.7 ps), all on a final database
  without its repair round, which the router could not finish (section
  7a). No neighbour of the two scan flops moved in the round; why their
  scan-enable pins had no access point was not found.
- ``net78706`` crosses 121 um on M2 to M4 at 487.2 ps; a per-net layer
  floor for such crossings at global route was not tried.
- The mend adds no path to the decision stage, but its read-stage compare
  and the waiting store's watch were timed only by the first layout's flow
  (setup +1.7 ps at the slice's final stage), whose logic Yosys had
  misread.
- The misread was found by the mutant check, not by synthesis or the
  flow; only a run of the bench on the synthesized netlist (sign-off's
  gatesim) would have shown it at layout time, and the first layout was
  routed before that ran. The scratch comparison of section 3 is not a
  check of the project.
- The bench's bounds in ``set_full_count`` and ``slot_release_count``
  rest on the drain timing of the specification, section 6 (refill at
  line 251, four places in the port). A change there needs them read
  again.
- The protocol models cannot show the filed stall (their two-stream run
  has quarters of one line).
- The IR figures of both runs are static with ideal supplies, and the
  staging and record macros' power is what their Liberty states.
