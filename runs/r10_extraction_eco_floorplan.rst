.. ==========================================================================
.. r10_extraction_eco_floorplan.rst
.. Extracted timing in the flow, repair round, top floorplan
.. ==========================================================================

==============================================
R10 Extracted Timing, Repair Round, Top Spine
==============================================

1 Run
=====

The slice ran from floorplan to detailed route on commit dc6fe14 (8
threads, synthesis reused from run R09, whose slice RTL is unchanged), and
its repair round, final stage and views on commit 4c6372b and later. The
top ran from synthesis to placement on the two port-queue changes and the
new floorplan. A scratch build judged the floorplan first, at 4 threads.
Every figure below names the stage that gave it.

2 Flow timing on estimates
==========================

The flow's extracted timing did not agree with sign-off on run R09's routed
slice: the flow read setup +87 ps and no transition miss, sign-off -2.2 ps
and 42 pins over 110 ps. The same session with sign-off's SPEF read in gave
sign-off's figures to the tenth of a picosecond, and with the flow's own
extraction written and read back as well. In this OpenROAD,
``extract_parasitics`` does not annotate the timer, which stays on its
estimates, so the route, repair and final reports of every earlier run were
timed on estimates. The stages now write the SPEF and read it back for each
corner.

Extraction also rewrites the wires that it reads: on the same database the
wire data fell from 4.21 to 1.87 million words. The repair round extracted
and then routed in one session, and the router saw 678,497 markers at 30%
of its first pass, then 1.48 million. The round now reads a SPEF written by
a child session and leaves its own wires alone.

3 Repair round
==============

The routed database keeps the guides of every net, and the router reroutes
each net that has one. The round now clears the guides of the nets it did
not touch, so those keep their wires. On run R09's routed slice the round
then changed 303 cells, rerouted 591 nets and left 3,551 markers after the
first pass and 533 after the second, at 4 threads. In the third pass the
router stopped on a pin without an access point, on the scan-enable net
that the round had rebuffered::

    [ERROR DRT-1231] Pin u_issue.sweep_row\[7\]$_SDFF_PN0_/SE does not have access point

A failed route now takes the wires off the nets it names, pins without
access included, routes them globally again and retries, up to three times.

The round also steps a clock gate up while its output is over 63 ps (90% of
the 70 ps clock limit). The index update gate (ICGx1) drove 7.9 fF at 131.9
ps in run R09's sign-off; ICGx3 read 50.9 ps.

With SS and FF loaded together, the reference register of the port budgets
(``at_mean_arrival``) is another than in sign-off's FF run: ``st_addr[12]``
into the skid read +9.7 ps of hold in the flow and -7.8 ps in sign-off. Flow
sessions tighten the slice's port hold budgets by 20 ps.

4 Power grid
============

The SRAM grid's halo is one row above and below the macros, so the core
straps reach the first rail over the index macro (run R09, section 4).

5 Slice
=======

The table gives the slice by stage.

========================= ========= ========= ========= =========
Figure                    R09 grt   R10 tree  R10 grt   R10 route
========================= ========= ========= ========= =========
Setup WNS (ps)            +0.5      -7.9      -21.5     -16.9
Hold WNS (ps)             +4.4      +4.3      +5.1      -10.7
Cells (no taps, fill)     34,771    33,822    35,234    35,234
Hold buffers              1,376     506       118       n/a
Transition misses         4         n/a       n/a       26
Utilization               60%       59%       60%       60%
========================= ========= ========= ========= =========

The route figures are the repair round's reading of the routed database on
the extracted SPEF, at SS and FF with the flow's port budgets, which are 20
ps tighter for hold than sign-off's. The slice placed 30,716
cells at 57%. After the tree the registers arrive at 278.6 to 400.7 ps at
SS on estimates (mean 315.4 ps) and the ten macro clock pins at 277.7 to
318.9 ps. Global route ended with no overflow. Detailed route took 5,270 s
to no marker. The worst setup path at global route runs from ``st_valid``
into the skid entries' clock-gate enables (-21.5 ps).

6 Top
=====

The first port-queue change (commit 24192b0) took ``out_ready`` off the
clock-gate enables and put it on the select of every port-register bit.
The top's placement then read -274.6 ps (TNS -55.5 ns), ``dr_ready`` at 625
ps reaching all 515 bits over long wires. The second change (commit 5e4677c)
gives the port two registers read by a pointer; a register is loaded only
while its registered valid bit is clear, so ``out_ready`` moves only the
pointer and two valid bits. Two prefetch entries keep four places, the same
flop count. The top's bench, coverage, mutants and four-state check passed
after each change.

The placement then read -97.6 ps from ``read_ptr`` to ``dr_data``: the port
registers sat west of the staging row, which ended 15 um short of the east
edge, and the spine was at 83%. The top's own logic places as about 46,000
to 50,000 cells against the plan's 15,000 (the synthesized netlist holds
23,964). The spine now has 20 um bands of rows above and below the staging
row, and the row ends 40 um short of the east edge (die 366 x 383 um).

========================= ========== ========== ==========
Top placement             first fix  second fix floorplan
========================= ========== ========== ==========
Setup WNS (ps, ideal)     -274.6     -97.6      -44.3
Setup TNS (ps)            -55,492    -620       -347
Cells (no taps, macros)   53,335     50,063     45,836
Utilization               83%        83%        77%
========================= ========== ========== ==========

The floorplan column is the scratch build; its worst paths ran from
``scan_in``, which reaches only scan inputs. Flow sessions now give
``scan_in`` the eight shift cycles that ``scan_en`` has, and the placement
stage stops unless every load of ``scan_in`` is a scan input. That check
was seen to fail once, on the placed top with ``scan_in[0]`` wired by hand
to a register's D pin; it has no planted case in CI. With both, the top
placed in ``make`` at 46,048 cells, 77%, WNS -25.6 ps and TNS -68.4 ps on
ideal clocks (commit 9bfb6d8).

The top's tree was then built on the views of run R10's routed slice
(without its repair round), at the end of the session; its global route was
started and not judged. After the tree and 2,326 hold buffers the top held
50,415 cells at 78%, hold +1.9 ps and setup -420.1 ps (TNS -2,823 ps) at SS
on estimates. The worst path runs from a slice's scan chain to the top's
``scan_out[21]`` against the 60% output budget. The top's registers arrive
at 494.8 to 710.5 ps (mean 567.7 ps), above the 595 ps cap, and the slice
clock pins at 325.8 to 371.7 ps, under which each slice adds its own 337 ps
(mean, sign-off). The tree builder put 153 delay buffers into the core
clock tree.

7 Repair round on the slice
===========================

The round read setup -16.9 ps, hold -10.7 ps and 26 transition misses on
the routed slice, changed 263 cells and rerouted 515 nets at 8 threads. The
router's markers fell from 2,513 after the first pass to 528, 486, 436,
429, 427 and 427, all on M1 and M2 around moved cells::

    Viol/Layer          M1     M2     M3
    Metal Spacing       96    313      1
    Short                0     17      0

The round was stopped there, after about 85 minutes. The nets around the
moved cells keep wires that the router may not move, which is the likely
cause; it was not confirmed. The final stage, GDS and sign-off below were
run on the routed database itself (``FLOW_SOURCE=5_3_route``) in a separate
build.

8 Sign-off
==========

A full ``signoff run signoff/wb_slice.toml --record`` on that database
passed 23 checks and failed these::

    fail output_setup/func/SS: -0.038416 ns, u_banks.dr_rsp_data[232]$_DFF_P_/QN to scan_out[5]; 1 of 645 endpoints miss
    fail hold/func/FF: -0.009006 ns, st_data[63] to u_skid.g_entry[3].data[63]$_DFF_P_/D; 196 of 11916 endpoints miss
    fail slew/func/SS: 26 pins over; worst clkbuf_leaf_17_u_index.clk_read/A 0.213 ns (at most 0.11)

Register-to-register setup and port skew now pass, and their pending rows
are removed. The lock check was not applicable in that build, which had no
copy of the locked limits beside it.

========================= ========= =========
Sign-off figure           R09       R10
========================= ========= =========
Setup WNS, func SS (ps)   -2.2      -38.4 (output)
Hold WNS, FF (ps)         -7.8      -9.0
Hold endpoints missed     88        196
Transition pins over, SS  42        26
Clock skew (ps)           154.8     116.9
Port skew (ps)            91.0      43.0
IR drop                   0.41%     0.18%
========================= ========= =========

The own checks were not run on this database for lack of time. check-timing
needs the top's final netlist, and check-ir takes the slice's feed points
from the top's final database.
