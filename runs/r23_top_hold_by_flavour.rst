.. ==========================================================================
.. r23_top_hold_by_flavour.rst
.. The top's hold at FF repaired by flavour swaps
.. ==========================================================================

=================================================
R23 Top Hold Repaired by Slower Flavours
=================================================

1 Run
=====

Run R22's top failed hold at FF at five endpoints of the drain's port,
because its final database was the swap stage's: the repair round, which
repairs hold, was not taken. This run finds why the round's router
stopped, tries the round with more sessions, and then repairs the hold
misses in the swap stage instead, on run R22's route, unchanged. The
slice is run R22's and is not laid out again. Stages ran at 8 threads,
the slice's at the pinned 6.

Commits:

=========  ===============================================================
ac45b7e    the swap stage repairs hold by slower flavours where no round
           follows; the top's final takes its swap stage (section 3)
695e170    the round reroutes nets whose wire meets a cell pin on a
           worker edge of the router (section 2)
=========  ===============================================================

2 The round's router stops
==========================

The round on run R22's route stopped in its detailed route on a
scan-enable pin without an access point (DRT-1231), on
``u_drain.u_port.port_data[318]``, and in its second session, which
released that cell's nets, on ``u_drain.g_bank[0].live_bits[94]``. A
trial with four sessions (scratch, the round's script of commit 6f09a38
with the session count at 4) met a third pin in session 3,
``u_drain.u_port.held_data[988]``. Session 4 released the nets of all
three cells and routed, with one marker left after 24 passes, a short on
M4 between ``slice_rsp_data[490]`` and ``net67744`` at (190.4, 324.8) um::

    eco: route: markers by pass 16573 871 418 73 33 33 7 7 4 4 4 2 2 2 2 2 2 2 2 2 1 1 1 1, 1 left (4448 s)

The clean-up stage (``make eco-top``, 3,069 s) released the two named nets
and the 204 nets within 2 um of the marker, gave them fresh guides, and
stopped at 25 markers, all in a 7 by 4 um box at (193 to 200, 316 to 320)
um, at the mouth of the channel between the northern slices::

    eco: clean: markers by pass 2600 277 211 118 89 87 87 42 42 29 29 28 28 25 25 25 25 25 25 25 25 25 25 25, 25 left (3014 s)
    eco_clean: cycle 1: markers not cleared: 25 router markers left after 24 passes, the round's database stands

The cause of the stops was read on the swap stage's database and on the
round's legalized database of session 1 (scratch). All three pins are
SE pins of SDFHx1 flops on scan-enable nets whose wires the round keeps.
In each, the kept wire meets the pin's M2 shape at a path vertex that
lies exactly on an edge of the router's first-pass workers, which are 7
gcells (3,990 dbu) wide from the gcell grid's origin:

=========================================== ========= =====================
Pin                                         Net       Vertex (dbu)
=========================================== ========= =====================
``u_drain.u_port.port_data[318]/SE``        net76790  (379050, 234855), 95 x 3990
``u_drain.g_bank[0].live_bits[94]/SE``      net77053  (243390, 301365), 61 x 3990
``u_drain.u_port.held_data[988]/SE``        net76719  (359100, 244035), 90 x 3990
=========================================== ========= =====================

The worker beyond that edge holds 5 to 29 dbu of the pin's shape and none
of its access points. A detailed route of the swap stage's database with
only one unrelated net released (``_05802_``, the SI net of
``port_data[318]``) and every other wire kept stopped with the same
error on the same pin, 20 to 30% into its first pass, so the round's
changes are not the cause. ``pin_access`` on the legalized database
reports no pin without an access point (``#stdCellPinNoAp = 0``), and the
three cells lie in three different access classes. A scan of every
cell pin for such a vertex finds exactly these three on the swap stage's
database; on session 4's database, which routed, it finds none. With the
three nets and ``_05802_`` released, the router's first pass on the swap
stage's database ended with no DRT-1231. The router's source was not
read, so the reading of its worker edge rests on these experiments.

The round now reroutes every net whose kept wire meets a standard cell's
pin at a vertex on a worker edge (``worker_edge_nets`` in eco.tcl, 9 s on
the top). It finds the three nets on run R22's top swap database and none
on the slice's, so the slice's round and clean-up, run again on this
commit (``make eco-slice``, 734 s and 590 s), wrote the same databases
byte for byte; the clean-up's SPEF differs only in its date line.

The top's round on this commit ran once in scratch, on run R22's swap
database as the flow gives it with ``FLOW_ECO_wb_top`` at 1, at 8
threads. Its first session rerouted the three scan-enable nets with its
own 2,296 and routed through all 24 passes without DRT-1231, and left the
same marker as the four-session trial, the M4 short between
``slice_rsp_data[490]`` and ``net67744`` at (190.4, 324.8) um::

    eco: 2299 nets rerouted: 696 of the changed cells, 1600 more with M1 or M2 over them, 3 more on worker edges (126 s)
    eco: route: markers by pass 16409 900 422 82 47 45 45 6 6 3 3 2 2 2 2 2 2 2 2 2 1 1 1 1, 1 left (2750 s)
    eco: repair round not taken: 1 router markers left after 24 passes, the routed database stands

The clean-up was not run on that layout, since on the trial's layout it
ended at 25 markers. On the round's layout (read in scratch),
``slice_rsp_data[490]`` keeps its wire, which runs on M4 at y 324.83 um
just south of ``u_slice0``'s edge from its pin at x 184.0 um to x 192.2
um. The round's route of ``net67744`` comes down from M6 through M5 at x
190.43 um and lands on that same M4 track for 0.12 um before it turns up
to M3. Why the router takes that track over a kept wire, and keeps it
through the last passes, was not found.

3 Hold by slower flavours
=========================

The five failing endpoints are launched by early flops of the drain
(``u_drain.held_live`` and ``held_hot``, clocked at 307.9 ps at FF)
and captured by the drain port's ``held_data`` flops (422.6 ps), through
a hold buffer, one buffer and one inverter with 689 ps of setup slack::

    u_drain.held_live$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     337.9
    hold88779/Y (HB4xp67_ASAP7_75t_R)                     375.0
    place70413/Y (BUFx3_ASAP7_75t_L)                      389.1
    _27531_/Y (INVx2_ASAP7_75t_R)                         406.9
    u_drain.u_port.held_data[1027]$_DFF_P_/D              407.2   slack -5.6

The swap stage (vt_swap.tcl) now repairs hold where the level's final
takes its database (``FLOW_ECO_wb_top`` 0): the cells of each path under
2 ps of hold slack take the next slower flavour (SLVT to LVT, LVT to
RVT), flops included, and a swap that takes setup below the stage's 3
ps margin, or below where it stood, is undone. A flavour keeps the cell's
outline and pins, so nothing is routed again. On run R22's route the
stage moved 27 cells (25 flops of the drain's held data, ``held_live``,
``held_hot`` and ``held_last`` among them, and the buffer
``place70413``)::

    vt_swap: before: setup -36.5 ps, hold -5.6 ps, 238 transition misses
    vt_swap: 336 cells to SLVT (192 for transition), 0 swaps undone for hold
    vt_swap: 27 cells to a slower flavour for hold
    vt_swap: after: setup 8.9 ps, hold 2.2 ps, 71 transition misses

Each level's round setting is written to a file that is part of its swap
stage's checksum (flow_eco.txt). The slice's swap stage, run again with
the new script, wrote the same database byte for byte. The top's final
stage (128 s) and GDS (33 s) follow on the swap stage: 60,778 cells, SLVT
8.5%. A flavour swap leaves the layout's shapes as they were, and the
final stage's picture is byte for byte run R22's, so run R22's picture
stands for this run too.

.. image:: images/wb_top_final_r22.png

4 Sign-off
==========

The top's full sign-off ran on the final database beside the slice's
sign-off run of run R22 (``make signoff-wb_top SIGNOFF_THREADS_wb_top=7
SIGNOFF_FLAGS=--record``, 3,964 s, while the own checks and the slice's
round ran)::

    OPEN  electrical   7 of 13 items passed, 2677 s
            fail slew/func/SS: 71 pins over; worst wire78714/A 0.4872 ns (at most 0.11), _34819_/A2 0.1839 ns (at most 0.11) [open: ...]
    PASS  slack        39 of 39 items passed, 2678 s
    OPEN  clocks       13 of 16 items passed, 3242 s
            fail port_skew/func/SS/core_clk: 0.068726 ns (at most 0.0625), u_ingress.input_addr[34]$_DFF_P_/CLK at 0.5028, mean 0.5715; 397 of 1764 port registers over [open: ...]
            fail slew/func/TT: 67.213 ps (at most 60), u_drain.g_held[0].held_bits[503]$_DFF_P_/CLK; 1 of 7472 pins over [open: ...]
    PASS  drc          3 of 3 items passed, 3336 s
    PASS  ir           2 of 2 items passed, 3575 s
    PASS  routing      6 of 6 items passed, 3964 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wb_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every item that fails is on the pending list, so the verdict is open, not
failed. The table compares the figures with run R22's sign-off of the
same route.

======================== ====================== ======================
Figure                   Run R22                Run R23
======================== ====================== ======================
setup at SS              +8.9 ps                +8.9 ps
hold at SS / TT / FF     +24.4 / +12.0 / -5.6   +24.4 / +15.0 / +2.2
                         ps                     ps
worst hold endpoint, FF  held_data[1027]        held_data[86]
data pins over 110 ps    71, worst 487.2 ps     71, worst 487.2 ps
clock pin at TT          67.2 ps                67.2 ps
port skew, SS            68.7 ps                68.7 ps
IR drop VDD / VSS        1.19% / 1.20%          1.19% / 1.20%
power at TT              250.695 mW             250.694 mW
verdict                  FAIL (slack)           OPEN
======================== ====================== ======================

The worst hold endpoint at FF is now ``u_drain.u_port.held_data[86]``
from ``u_drain.g_held[1].held_bits[86]``, at +2.2 ps in both modes, as the
swap stage read it.

The slice's full sign-off ran again on its unchanged final database once
its round and clean-up had been rerun (``make signoff-wb_slice
SIGNOFF_THREADS_wb_slice=8 SIGNOFF_FLAGS=--record``, 695 s) and repeats
run R22's figures: SIGNOFF PASS, 28 passed, setup +0.8 ps at SS, hold
+24.1 / +12.0 / +5.3 ps at SS / TT / FF, IR drop 0.314% on VDD and 0.209%
on VSS. runs/signoff.csv holds both levels' figures of this run; the
slice's rows did not change.

5 Own checks
============

Run on both levels' final databases (``make -k -j3 check-timing
check-layout check-ir check-idle-power check-scan check-scan-paths
check-xstate check-floorplan check-corners check-gating
check-handoff-model``, beside the top's sign-off):

- check-timing (flat, both netlists with their extractions): FAIL, 16
  items (17 on run R22). Hold now passes at FF: +2.20 ps inside the top
  (``held_bits[86]`` to ``held_data[86]``), +5.31 ps inside the slices,
  +5.88 ps from the slices into the top. Setup at SS: +7.41 ps from the
  slices into the top, +27.05 ps into the slices, +11.54 ps inside the
  top. It fails as on run R22 on core_clk's insertion (697.32 ps) and
  skew (144.89 ps), clock transition (100.71 ps at the top, 83.12 ps in a
  slice), data transition (487.21 ps at the top, 114.85 ps in a slice)
  and the four derate samples without an early arc.
- check-layout: fails on both levels as on run R22 (19 trunk nets with
  338.2 of 2,028.0 um off M5 and M6 in the slice, 40 with 842.0 of 4,301.6
  um off M6 and M7 in the top).
- check-ir: the top passes at 1.70% on both rails at its 63 planned
  bumps; the slice at the top's crossings fails at 0.80% on VDD and 0.57%
  on VSS, as on run R22.
- check-idle-power: PASS, 9.699 mW idle against 65.642 mW full load at TT
  (14.8%).
- check-scan: PASS on both levels (the slice's 8 chains of 5,462 flops,
  the top's 40 chains of 29,296 flops over both netlists), so the flavour
  swaps of 25 scan flops leave every chain as listed.
- check-scan-paths, check-xstate, check-floorplan, check-corners,
  check-gating and check-handoff-model: PASS.

6 The rows that run R22 made worse
==================================

Run R22 left five listed misses worse than the figures listed before it.
This run changes none of their layouts, so each figure stands as run R22
measured it, and each cause below was read on run R22's final databases
and stage databases (scratch sessions, read only; the databases of runs
R16 and R20 are gone, so those runs are known from their records). The
table gives each row with the run that listed it before.

========================== ======================== ============================== =======
Row                        Listed before            Runs R22 and R23               Limit
========================== ======================== ============================== =======
top data transition, SS    319.5 ps, 78 pins (R20)  487.2 ps, 71 pins              110 ps
top clock pin, TT          63.2 ps (R20)            67.2 ps                        60 ps
flat clock transition, SS  77.9 ps (R20)            100.71 ps; 83.12 in a slice    70 ps
flat data transition, SS   114.5 ps (R20)           114.85 ps in a slice           110 ps
top trunk off M6 and M7    30 nets, 433.8 um (R16)  40 nets, 842.0 um              none
slice drop at crossings    0.57% both rails (R16)   0.80% VDD, 0.57% VSS           0.5%
========================== ======================== ============================== =======

Top data transition. ``net78706`` carries the worst pin, ``wire78714/A``
(487.2 ps). It crosses about 121 um north to south at x 310 um between
the eastern slices, and the global route guided it on M2 to M4 only
(155.6 um of guide on M3, none on M6 or M7). The round would have upsized
its driver to BUFx24 (458.2 ps on its estimate) and found no free place
within 15 um of the net's middle to split it. Run R22's placement and
global route are new, so this net did not exist on run R20.

Top clock pin at TT. ``u_drain.g_held[0].held_bits[503]/CLK`` (67.2 ps)
hangs on the held-data gate's branch net, which an SLVT BUFx12f at (254,
186) um drives to six loads. Two of them, the flop and a leaf buffer, lie
89 and 107 um north of the driver, across the staging macro row (19.2 fF
of wire in all). The driver is already the fastest flavour, so only a
new buffer, which the round would have added, shortens the net.

Flat clock transition at the top. ``u_drain.g_held[0].u_gate_held_data.u_icg``
(100.71 ps at its clock pin) sits just south of the staging macro row,
and its net is driven from the row's north edge by the buffer that the
tree stage's clock-net repair added for ``clknet_leaf_17_core_clk``. The
net is 158.1 um long (25.8 um of it on M4) and carries the tree builder's
dummy load ``clkload18`` (8 to 12 fF), 43 to 48 fF in all. A net that
crosses the same row without a dummy load reads 43.6 ps. The tree script
has not changed since run R15; run R20 had reused run R16's tree, and run
R22 built a new one on a new placement.

Flat transitions in the slice. 83.12 ps at
``clkbuf_leaf_10_u_index.clk_read/A`` is the same in all four copies: a
second-level net of the ``u_index.clk_read`` tree, 128.9 um and 20.4 fF,
reaches three leaf buffers north of the ``u_heat`` and ``u_index``
macros. Its capacitance is the same before and after the slice's repair
round (20.398 and 20.403 fF). 114.85 ps at ``u_slice1/hold14456/A`` is
set by the top's net ``net62924``, which runs 91.8 um for 55 um of
distance through the north channel's mouth to the slice's pin; the hold
buffer sits 1.8 um inside the pin and exists since the slice's tree
stage.

Top trunk layers. Of the 40 nets, 9 (259.6 um) were already on M4 or M5
in a first global route of the tree stage's database (scratch), 9 more
(271.2 um) moved there in the global route stage's incremental routes
after repair while their drivers and loads stayed put, 4 (49.3 um) were
guided on M6 and M7 and routed on M4 by the detailed router, and 18
stray by less than 3 um at SRAM and slice clock pins. A first route with
0.20 in place of 0.10 on M6 and M7 left nearly the same, so the layer
reserve of commit 4dcc60c is not the cause. Why the global router leaves
clock nets off their layer range was not found.

Slice drop. The worst points lie on two clusters of SLVT BUFx12f clock
delay buffers at row ends against an SRAM: six buffers within 2 by 1.4 um
at (84.6 to 86.6, 84.2 to 85.6) um, about 84 uA, where the slice's M5
straps are cut over both macros, and four at (61.4 to 64.5, 47.3 to 48.3)
um. The tree stage placed them there (the same places in the tree
stage's and the final database). More than 6 um from both clusters the
slice drops at most 0.43% on VDD and 0.45% on VSS. Whether run R15's
slice had such clusters is not known.

Each row needs a layout change: a buffer on ``net78706`` and on the
held-data branch (a repair round that is taken), the dummy load off the
gate's net and the trunk routed again (the top from its tree or global
route, about 6 h), and the delay buffers spread in the slice (a slice
round, its views and sign-off, and the top's checks). None was made in
this run; signoff/pending gives each row with its figure and cause.

7 Not run and weaknesses
========================

- The top's sign-off stays open on 71 data pins over 110 ps, one clock
  pin at 67.2 ps at TT and the port registers' skew (68.7 ps). The round
  that buffers them is not taken, and no layout change for them was made
  in this run (section 6).
- The hold repair leaves +2.2 ps at FF, the stage's 2 ps target. The flow
  and the sign-off read the same figure on this route, and flat timing
  +2.20 ps, so no margin is left for a difference between them.
- The hold repair runs only where a level's final takes its swap stage.
  With ``FLOW_ECO_wb_top`` at 1 the top's swap stage writes run R22's
  database and the round repairs hold, as before.
- The reading of the router's worker edges rests on the experiments of
  section 2; the router's source was not read, and the worker width of 7
  gcells is inferred from the three vertices. Pins of hardened blocks
  and macros are left out of the check: two slice pins on worker edges
  did not stop session 4's router, and that is the only evidence for them.
- The four-session trial ran the round's script of commit 6f09a38 in
  scratch, and its databases were copied into the build folder for the
  clean-up; the committed session count stays at two.
- The clean-up's 25 markers in the channel mouth were not read one by
  one, and why the router keeps the short at ``slice_rsp_data[490]`` that
  both rounds left was not found.
- The slice is run R22's layout; its sign-off and the own checks above
  measured it again, and nothing of it was changed.
