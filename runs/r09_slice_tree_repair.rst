.. ==========================================================================
.. r09_slice_tree_repair.rst
.. Slice clock tree, transition and hold repair reworked
.. ==========================================================================

==================================
R09 Slice Tree and Repair Reworked
==================================

1 Run
=====

``make final-slice`` from a clean build on commits 021cb2c and cb61546, 8
threads. The build was laid anew, so every stage ran from synthesis. Four
changes were judged at the clock tree and at global route before detailed
routing was started. Each came from a report of run R07 or of an attempt
of this run.

2 Causes and fixes
==================

The bank SRAM clock pins sat four or five to one leaf buffer, 148 to 176 ps
of transition at SS on placement estimates and 316 ps in sign-off (run
R07). An SRAM clock pin loads 25 fF, as much as fifty flops. Each macro
clock pin now gets a BUFx12f of its own, fed from the net that fed its leaf
and placed at the pin. Upright, the bank's clock pin lay at the top of its
pin edge, against the core's north edge, and its buffer was legalized 44 um
away (84 ps). The banks are now turned (R180 and MX), so the pin faces the
rows below the bank row, 3 um from its buffer (24 ps).

The tree builder put a chain of 20 delay buffers over the 24 registers
without a clock gate. Each chain is now cut back by the whole buffers by
which the registers below it lag the mean of the rest (3 of 20). Rounding to
the nearest buffer instead moved 2,816 registers 22 ps ahead of the rest.

Hold repair with ``-allow_setup_violations`` put 134 ps delay cells on the
store-port address ahead of its fan-out into the set hash::

    750.0 1099.7 v input external delay
     13.3 1113.0 v st_addr[41] (in)
    134.6 1247.6 v hold14789/Y (HB4xp67_ASAP7_75t_R)
     ...
           -113.2   slack (VIOLATED)

On the same tree, hold repair without the option reached the same hold
result (+4.2 ps) with 1,676 buffers and setup at -1.8 ps rather than -113 ps.
The option is dropped at the tree and at global route.

After global route, 4 nets of the response tree and the skid entries' trees
missed the 70 ps clock limit, one by 133 ps (212 um of M5 and M6 from one
BUFx12f to eight leaf buffers 100 um away), and data nets of 57 um ran 229
um detours on M2 and M3 after the incremental routes (488 ps). Clock nets
over 45 ps on placement estimates now get a buffer at the centre of their
loads after the tree (21 nets), and global route repairs transition again on
its final guides. An attempt to buffer clock nets at global route by direct
database edits stopped the resizer (``EST-0104 inconsistent parasitics
state``), and ``insert_buffer`` stopped with a floating-point exception in
the legalizer, so the clock repair stays at the tree.

3 Result
========

The table gives the slice from placement to global route, against run R07.

========================= ========= ========= ========= =========
Figure                    R07 tree  R07 grt   R09 tree  R09 grt
========================= ========= ========= ========= =========
Setup WNS (ps)            -110.3    -203.6    -5.1      +0.5
Hold WNS (ps)             +3.4      -1.6      +3.5      +4.4
Cells (no taps, fill)     35,497    37,562    33,414    34,771
Hold buffers              3,384     4,443     1,131     1,376
Transition misses         n/a       n/a       n/a       4
Utilization               60%       61%       59%       60%
========================= ========= ========= ========= =========

Register clock arrival after the tree is 286 to 408 ps at SS (mean 330 ps),
and the ten macro clock pins 283 to 322 ps at 23 to 25 ps of transition.
Global route ended with no overflow (M3 at 48%, the busiest layer). The
slice holds 30,425 cells when placed with its scan chains. Hold buffers are
the resizer's counts of each repair.

4 Power grid
============

The own IR check read 1.11% on VDD on the placed database of this run and
2.27% on the global-routed one, against 0.5%. The worst pins sit on the first
VDD rail above the index macro. pdngen ends the core M5 straps 72 nm short of
the SRAM grid's halo (2.16 um), and the index sits off the row grid, so that
rail meets no strap for 41 um (62 vias against 80 on its neighbours). The
same happens to the VDD M6 strap under the heat macro. A halo of one row
above and below the macros in the SRAM grid gave 0.45% on the placed cells
and 0.60% on the global-routed ones, with every added via of a kind the stock
grid already uses. It was judged on the placed cells of this run laid on the
new grid, and is not yet in the flow, because it changes the slice from its
power grid on. The remaining drop on the routed database sits at the clock
root buffers by the index's lower-left corner, at the end of a rail 2.1 um
past its last via.

5 Top tree trial
================

The top's tree and global route had never run. A trial in a scratch build,
outside ``make``, built the top's tree on its placed database with slice
views written from this run's tree stage (not the routed slice). It is a
trial of the scripts only, and its figures are estimates.

The trial stopped twice in the macro clock split, because the record FIFO
has two clock pins and both buffers took the instance's name. It then
showed three faults. The scan_en paths to the ring_clk flops fell under the
one-period crossing bound with the input delay and the reference register's
latency counted (-479 ps), and get their eight flow-session periods now. A
slice clock pin was hung 130 ps of wire away at FF, and is now hung from
the nearest tree net within 20 ps of the target (32 to 78 um away). The
third is not fixed: the drain port's ``dr_ready`` reaches the clock gates of
the drain entries, whose clock pins arrive 337 ps ahead of the reference
register, and misses setup by 320 ps::

    625.0 1326.2 v input external delay
     15.5 1341.7 v dr_ready (in)
     ...
     64.4 1766.2 ^ u_drain.u_port.g_entry[1].u_gate_held.u_icg/ENA (ICGx1_ASAP7_75t_R)
           -320.1   slack (VIOLATED)

In the drain port queue (``wb_port_queue``) the ready input reaches each
held entry's clock-gate enable through ``pop``, ``out_free``, ``from_push``
and ``to_held``. An enable that does not depend on ``out_ready``, such as
writing the tail entry on every push while its valid bit still follows
``to_held``, would take the port off the gate; that is an RTL change after
freeze and was only read, not made or simulated.

The tree builder put 253 delay buffers into the top's tree (one chain of
38), and the top's registers arrive at 544 to 821 ps at SS (mean 639 ps),
above the 595 ps insertion cap before the slices' own trees are counted.
Hold repair left +1.6 ps with 383 buffers. The trial's global route of
the top, at a layer adjustment of 0.20, found overflow on its first pass and ran
six of its extra iterations in about 20 minutes without removing it; it was
stopped there, and the congestion map was not read.

6 Floorplan fault
=================

The floorplan check in CI failed on the turned banks: place_macro snaps a
bank's pins to the M4 tracks, which put every bank 24 nm above the core's
top edge (y 83.304 to 125.304 um against 125.280), still 1.06 um inside the
die. The floorplan script now moves such a bank down by whole M4 pitches
(to 125.256 um). This run's databases were made before that fix and keep
the banks 24 nm over the core edge.

7 Detailed route
================

Detailed routing started on the global route above with the router's limit
of 64 iterations. After pin access and the first pass it held 15,561
markers, mostly end-of-line keep-out on M2 to M4, spacing on M3 and shorts.
The next iterations left 3,397, 2,360, 165, 28, 13, 6, 6 and then one M6
metal spacing marker, which four further iterations did not clear::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M6
    Metal Spacing        1

The first three iterations took about 18 minutes each, and the route had run
for two hours when this record was written. Run R07 reached no marker after
five iterations in 89 minutes.

8 Sign-off
==========

The route ended with no marker after 7,462 s. Because the session was
ending, the final stage, the GDS and the full ``signoff run`` were run on the
routed database itself (``FLOW_SOURCE=5_3_route``), without the repair round.
23 checks passed; it failed on these items::

    fail setup/func/SS: -0.002208 ns, u_index.row[12]$_DFF_P_/QN to u_index.update_row[209]$_DFFE_PP_/D; 3 of 11916 endpoints miss
    fail hold/func/FF: -0.007773 ns, st_addr[12] to u_skid.g_entry[2].heat[10]$_DFF_P_/D; 88 of 11916 endpoints miss
    fail slew/func/SS: 42 pins over; worst clkrepair_u_index_clk_update/A 0.1319 ns
    fail port_skew/func/SS/core_clk: 0.090996 ns (at most 0.0625); 2 of 2976 port registers over
    fail pending/drivers: nothing fails under the pending row wb_slice:structure:drivers

The scan_out ports now have one driver each, and the row is removed. The
record check fails because runs/signoff.csv still holds run R07's figures;
it was not rewritten. The repair round, the views and the own checks on
this database were not run.
