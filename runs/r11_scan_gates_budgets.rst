.. ==========================================================================
.. r11_scan_gates_budgets.rst
.. Scan output gates, port budget reference, top global route
.. ==========================================================================

========================================================
R11 Scan Output Gates, Port Budget Reference, Top Spine
========================================================

1 Run
=====

Run R10's build was not kept, so both levels ran again from synthesis at 8
threads. The slice ran to placement on commit 1e98ec1, its tree on the same
commit, its global route on 91fa665, and its detailed route, final stage,
GDS and views on 423051e and d5c26f9 (whose scripts for those stages equal
423051e's). The top ran from synthesis to placement on 1e98ec1 beside the
slice, and its tree and global route on the routed slice's views. The full
sign-off run of the slice is on that build. Scratch builds judged the
slice's tree, the port budgets, the top's tree and the top's global route;
each is named below.

.. image:: images/wb_slice_final_r11.png

2 Scan outputs
==============

Run R10's slice missed its output budget by 38.4 ps from the last flop of
chain 5 to ``scan_out[5]`` in sign-off, and the top's tree missed by 420 ps
from a slice chain to ``scan_out[21]``: a slice's registers are clocked
after the top's, so no slice chain's last flop can meet a functional output
budget at the top. The scan stitch now drives every ``scan_out`` port
through an AND gate with ``scan_en`` at both levels, so that the port holds
at 0 in the functional mode, as the RTL's tie does, and sign-off's
functional mode (``scan_en`` held at 0) has no path to it. Flow sessions,
which leave ``scan_en`` free, give ``scan_out`` the eight shift cycles that
``scan_en`` has, and the placement stage stops unless every ``scan_out``
port is driven by such a gate (``check_scan_outputs``). The slice's timing
views leave ``scan_en`` free too, so that they keep the shift arcs through
the slice. ``tests/cases/scan_ports`` holds a netlist with a ``scan_in``
that reaches a D pin and an ungated ``scan_out``; both placement checks
fail on it in CI, and pass on the placed levels of this run::

    check_scan_outputs: all 8 scan_out ports are gated by scan_en
    check_scan_inputs: all 40 loads of scan_in are scan inputs
    check_scan_outputs: all 40 scan_out ports are gated by scan_en

Sign-off's output setup now passes on the slice, and its equivalence check
compares the netlist with ``scan_en`` at 0, where each gated port is 0.
``check-scan-slice`` shifts all 8 chains of the final netlist (5,434 flops)
as listed; run R07's two drivers on each ``scan_out`` net are gone.

3 Port budget reference
=======================

The port budgets take the register nearest the mean clock arrival as their
reference when the constraints are read. The global-route, detailed-route,
repair and final stages read them before any parasitics were in place. On
this run's first global route the reference was a skid register that
arrived at 412 ps at SS, and the store ports read -20.3 ps of setup from it.
With the constraints read again on the global-route parasitics, the
reference became ``u_index.g_set[19].valid[0]``, whose arrival midway
between early and late is 340.5 ps at SS and 218.5 ps at FF, against means
of 340.1 and 218.8 ps. Global route, the repair round and the final stage
now read them again once their parasitics are in place; detailed route and
the final stage read them only then. Run R09's 17.5 ps between the flow's
and sign-off's reference at FF likely had the same cause; that was not run
again.

A scheme that set each budget against the clock itself, offset by the mean
arrival of the slow corner for -max and of the fast corner for -min, was
tried on the same database and dropped: the -min offset then applies at SS
as well, and hold at SS read -84 ps on the store ports. A second reference
pin for -min on the same port, set with -add, replaced the first for both
sides.

The slice's port hold budgets are 40 ps tighter in flow sessions (20 ps up
to run R10).

4 Slice
=======

========================= ========= ========= ========= ========= =========
Figure                    placed    tree      global rt route     sign-off
========================= ========= ========= ========= ========= =========
Setup WNS (ps)            +143.4    -12.7     -21.2     -21.5     -21.5
Setup TNS (ps)            0         -106      -799      -491      -491
Hold WNS (ps)             n/a       -1.6      -39.7     -4.2      +4.0 (FF)
Cells (no taps, fill)     30,724    34,641    36,240    36,240    36,240
Utilization               57%       60%       60%       60%       60.4%
========================= ========= ========= ========= ========= =========

Flow figures use the flow's port budgets, whose hold is 40 ps tighter than
sign-off's; global route repairs at SS and FF, detailed route reports at SS
alone. Global route ended with no overflow; detailed route took 2,433 s to
no marker (run R10: 5,270 s). After the tree the registers arrive at 277.7
to 400.7 ps at SS on estimates (mean 315.4 ps).

The worst setup paths run from ``st_data`` and ``st_addr`` into the skid
registers, through two HB4 delay cells that hold repair added (285 ps at
SS). The skid registers are clocked 40 to 50 ps after the reference, five
buffer levels below their gates, so their store-port hold needs that much
more delay at FF, which costs about 2.3 times as much at SS. Hold at FF is
+4.0 ps in sign-off, so the 40 ps flow margin was not too large, and the
window on these ports is closed by the skid's late clock, not by the
margin.

A full ``signoff run signoff/wb_slice.toml --record`` on the routed
database (no repair round) passed 25 checks and failed these::

    fail setup/func/SS: -0.021506 ns (at least 0), st_data[234] to u_skid.g_entry[0].data[234]$_DFF_P_/D; 92 of 11916 endpoints miss, by 0.4911 ns in all
    fail slew/func/SS: 39 pins over; worst input11374/A 0.1816 ns (at most 0.11), hold14929/Y 0.1813 ns (at most 0.11)
    fail slew/func/TT: 2 pins over; worst input11374/A 0.1137 ns (at most 0.11), hold14929/Y 0.1132 ns (at most 0.11)

and on the two pending rows of the output path and of hold, which no
longer fail and are removed. Hold, output setup, DRC, LVS, IR drop, equivalence, crossings,
mutants and coverage pass.

========================= ========= =========
Sign-off figure           R10       R11
========================= ========= =========
Setup WNS, func SS (ps)   -38.4     -21.5
Setup endpoints missed    1         92
Hold WNS, FF (ps)         -9.0      +4.0
Hold WNS, SS (ps)         +10.7     +25.6
Transition pins over, SS  26        39
Worst transition (ps)     213       181.6
Clock skew (ps)           116.9     113.2
Port skew (ps)            43.0      40.7
Mean clock arrival, SS    337       335.8
IR drop                   0.18%     0.178%
Utilization               60%       60.4%
========================= ========= =========

No clock pin is over its transition limit now (worst clock transition 35.1
ps); the worst data pins are a hold buffer and the input buffer that it
drives on a store-port net.

The slice's latency file, at which the top aims its slice clock pins, reads
300.4 ps at SS: the view session loads no grade derates, so the slice's
registers arrive about 35 ps later than the top expects.

``check-layout`` on the final database: utilization 60.1% (46.8 to 57.2%
allowed) and 25 trunk nets above the clock gates with 354.9 of 2,137.5 um
off M5 and M6, pin stubs included; both fail.

5 Slice clock skew
==================

A scratch tree that stepped every clock gate whose output was over 45 ps
up one size at a time before the transition repair (6 steps) moved the
registers to 263.8 to 401.9 ps (mean 304.3 ps) and read setup -21.7 ps,
TNS -227 ps and hold +1.2 ps (flow budgets), against 278.6 to 400.7 ps,
-12.7 ps, -106 ps and -1.6 ps without it. It was not taken.

On the tree's estimates the latest 128 registers (400 ps, 85 ps after the
mean) are eight index sets behind ``clkbuf_leaf_11_core_clk``; each set's
gate drives 16 registers through two levels of BUFx12f, and a delay chain
and two transition-repair buffers lie above the leaf. A scratch run that
let each gate with at most 32 registers drive them directly, on the same
tree, put 44 gates on their registers and raised their clock pins to 472
ps of transition with ICGx1: that needs larger gates and was not taken
further.

6 Repair round
==============

The round now also reroutes the nets of the cells within 1.08 um and one
row of each changed cell, stops the router at 12 passes, and keeps the
routed database when markers remain. On this run's routed slice (scratch
build, 4 threads) it read setup -21.6 ps, hold -36.0 ps (flow budgets) and
39 transition pins, changed 167 cells and rerouted 4,019 nets, 3,696 of
them beside changed cells. The router's markers fell from 13,925 after the
first pass to 1,244, 838, 451 and 418, with the same pattern as run R10:
98 M1 and 309 M2 spacing markers beside moved cells. Rerouting the
neighbours did not clear them, so the neighbours' wires were not the cause.
After 407 markers on the sixth and seventh passes (98 on M1, 309 on M2,
all spacing) the round was stopped by hand, about 80 minutes in. The
markers stay on M1, the cells' own pin layer, which the router does not
use (signal layers from M2), so the likely cause is the legalization
itself: a moved or resized cell placed against a locked neighbour without
the padding that the first legalization kept. That was not confirmed. The
final stage runs on the routed database by default now (``FLOW_ECO=0``).

7 Top
=====

.. image:: images/wb_top_place_r11.png

The top placed at 45,693 cells, 77%, WNS -15.0 ps on ideal clocks. Its tree
on the routed slice's views hung the slice clock pins at 290.8 to 313.5 ps
for a target of 298.2 ps, put the top's registers at 547.4 to 731.4 ps at SS
(mean 625.4 ps, against the 595 ps cap) and the macros at 383.9 to 692.3 ps,
and read setup -5.3 ps and hold +2.2 ps after 1,946 hold buffers (78%, on
estimates). The scan gates removed run R10's -420 ps output path. The tree
builder again put long delay chains above the shallower gated branches (34,
23, 20 and 16 buffers), and the deepest gated branch,
``u_drain.capture_data_clk``, has 523 registers over an average of 142 um
of wire with four or five buffer levels. The gates' outputs ran at up to
132 ps of transition before repair.

The flow's global route with run R10's 20% layer adjustment ran 24 extra
passes in about 55 minutes without ending and was stopped. Scratch global routes of
the same tree with three extra passes gave::

    adjustment  M2    M3    M4    M5   M6    M7   total overflow
    20%         3235  1247  3468  504  4170  641  13265
    5%          163   1     228   2    476   156  1026

At 20% the overflow lay between x 150 and 275 um and y 100 and 175 um: the
lower slices' pin edges toward the die's centre, where the slices' response
buses (``slice_rsp_data``), the staging macros' read data and the drain's
capture registers cross, mostly on the horizontal layers. At 5% what is left
lies at the staging row's west end (x 150 to 175 um, y 175 to 200 um). The
top's closure settings now take 5%. The flow's global route at 5% ran 26
extra passes in 50 minutes, each slower than the last, without ending, and
was stopped.

The spine then got 30 um bands of rows above and below the staging row (20
um before; die 366 x 403 um). A scratch build of that floorplan at 6
threads placed 46,633 cells at 73% (WNS -27.5 ps, ideal clocks), and its
tree put the top's registers at 444.9 to 620.4 ps (mean 519.6 ps) and the
macros at 277.4 to 575.2 ps, with setup +2.5 ps and hold +4.0 ps
(estimates). Three extra passes of global route left 373 overflows (M6
136, M7 193) in 2 minutes 16 seconds. Those databases, from floorplan to
tree, were taken into the build for the flow's global route on commit
9ca56ad, whose scripts and settings they match; a rebuild with ``make``
runs them at 8 threads and may differ in detail.

The flow's global route of that tree (100 extra passes allowed) ran 37
extra passes in 56 minutes without ending, each pass taking longer, and was
stopped; its overflow at that point is not known, since the router reports
it only at the end. The top therefore has no routes, GDS or sign-off run
in this run. The next step is a global route with the overflow reported
after a bounded number of passes, to find what the remaining 373 overflows
(M6 and M7, at the staging row's west end) need.

8 Own checks
============

========================= =========================================== ========
Check                     Result                                      Verdict
========================= =========================================== ========
check-scan-slice          8 chains, 5,434 flops, as listed             pass
check-layout, slice       utilization 60.1%; 25 trunk nets 354.9 um    fail
                          off M5/M6
check-ir, slice           VDD 0.65%, VSS 0.52% at 464 feed points a    fail
                          net (limit 0.5%)
check-idle-power          14.0% (8.208 of 58.784 mW at TT), slices     pass,
                          alone 22.0%                                  estimate
========================= =========================================== ========

The slice's feed points are the top grid's crossings, taken from the top's
tree database. The idle-power run simulated the slices' final netlists and
the top's tree netlist, whose wires are placement estimates. check-timing
(flat), check-scan-top and the top's layout and IR checks need the top's
final database and were not run.
