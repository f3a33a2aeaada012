.. ==========================================================================
.. r13_top_route_signoff.rst
.. The top routed to GDS and its first full sign-off run
.. ==========================================================================

==========================================
R13 Top Route, GDS and Full Sign-off Run
==========================================

1 Run
=====

The slice of run R12 was kept. The top ran again from its floorplan on
commit abba9ce at 8 threads, on run R12's slice views, with 40 um spine
bands and the slice's 20% global-route layer adjustment. Its final stage
ran again on commit 9795b48 (net names, below), which also repeated the
slice's final stage and views; the slice's database, netlist, DEF, abstract
and three Liberty views came out byte-identical. The full sign-off run of
the top (``signoff run signoff/wb_top.toml -j 8 --record``) and the own
checks ran on that database, and the slice's sign-off run was repeated on
its rewritten GDS.

.. image:: images/wb_top_final_r13.png

2 Floorplan and global route
============================

Run R12's detailed route on 30 um bands, global-routed at a 5% layer
adjustment, did not converge, and its scratch builds left 190 overflows
after three passes at 20% with 40 um bands against 1,642 with 30 um. The
top now takes 40 um bands (die 366.44 x 423.36 um) and 20% on M2 to M7::

    floorplan: die 366.44 x 423.36 um, slice 176.47 x 126.36 um, spine 168.48 um, channel 11.34 um
    place: cells 48319 (taps and macros left out), SLVT 5.2%
    clock arrival core_clk registers: 7270 pins, 459.8 to 573.5 ps, mean 509.4 ps
    worst slack max 8.87
    worst slack min 4.20

The global route ended with no overflow after 9 of its 15 passes::

    Total          8793175       2333865           26.54%             0 /  0 /  0
    global_route: 0 overflows left after 15 extra passes

Repair on the guides then found 1,223 transition misses (2,183 buffers),
90 setup endpoints and 320 hold endpoints (308 buffers), and the second
round 140 transition misses. At the stage's end (1,472 s) setup read
-24.7 ps (TNS -1,184.8 ps), on the drain port's outputs (``read_ptr`` and
``port_data`` to ``dr_data`` and ``dr_hot``), and hold +4.9 ps, with
54,077 cells and 108,346 um2. 53 pins stayed over the transition limit;
the worst (``place54452/A``, 267.8 ps) lies on a net that the last
incremental route took round a detour.

3 Detailed route
================

The route converged in ten passes and 3,763 s, with no antenna
violation::

    pass           0      1      2    3   4   5  6  7  8  9
    violations 28,833  8,738  6,473  441  26  19  5  5  2  0

Against run R12 (65,014 after the first pass and 11,226 after the seventh)
the 20% adjustment kept the guides within what the detailed router can
use. The route stage read setup -48.1 ps (TNS -257.7 ps) and hold +20.8 ps
with the flow's constraints, and 867 transition misses.

The swap stage, which reads the sign-off's functional constraints at SS and
FF::

    vt_swap: before: setup -391.3 ps, hold -1.4 ps, 862 transition misses
    vt_swap: 711 cells to SLVT (660 for transition), 1 swaps undone for hold
    vt_swap: after: setup -289.1 ps, hold -1.4 ps, 398 transition misses

Its setup misses start at scan inputs, which the flow's sessions leave
free, so repair never saw them, and no swap makes up 290 ps. The final
database holds 54,077 cells, 9.7% of them SLVT.

4 Net names in the final netlist
================================

The first sign-off run on the final database failed ``structure`` (32
combinational loops and 32 nets with fighting drivers, all on
``scan_out[8]`` to ``scan_out[39]``) and ``equiv`` and ``rtl`` (loops
through the same ports), and ``check-scan-top`` found the same 32 nets with
two drivers. The database was sound: the scan stage puts an AND gate with
``scan_en`` in front of each ``scan_out`` port and gives the port a new
net, so the chain's end keeps the net named ``scan_out[27]``, which is no
longer the port's. ``write_verilog`` writes that name unescaped, and in
Verilog it then denotes the port bit, so the netlist drives each port from
both the chain's last buffer and the port's output buffer. The final stage
now renames any net that carries a port's name but not the port
(``scan_out_27_inner``)::

    final: 32 nets renamed off their port's name

The slice has no such net (``final: 0 nets renamed``). The cause sits in
the scan stage's output gates, which is to be mended with the next full
run of the top.

5 Crossings
===========

The top's configuration listed no crossing, and ``crossings`` found 1,133
unlisted in ``func``. Four entries now name them: both resets (reset
scheme, ``func`` only), each ring node's request and acknowledge
(synchroniser) and the frame and response words (qualified, by
``cmd_execute`` after ``request_sync`` and by ``respond`` after
``acknowledge_sync``). ``crossings`` and ``structure`` then passed in a
run of their own (``--only crossings,structure``) and in the full run.

6 Sign-off run
==============

``signoff run signoff/wb_top.toml -j 8 --record`` (58 minutes)::

    SIGNOFF FAIL wb_top (not signed off): 22 passed; failed: macros, ir,
      slack, clocks, electrical, sdc, levels; not applicable: frozen,
      antenna, rebuilt, faults, record

The table lists every failed item with its figure.

================================ ================================================================
Item                             Figure
================================ ================================================================
slack setup/func/SS              -291.4 ps, scan_in[20] to u_slice1/scan_in[4], 37 endpoints
slack setup/func/TT              -66.4 ps, same path, 16 endpoints
slack output_setup/func/SS       -47.2 ps, port_data[1029] to dr_hot, 18 endpoints
slack hold/func/FF, shift/FF     -1.4 ps, g_held[1].held_bits[49] to held_data[49], 6 endpoints
electrical slew (every mode)     398 pins at SS, 162 at TT, 135 at FF; worst place54452/A 266.3 ps
clocks slew/TT                   70.8 ps against 60 ps at 4 ring_clk register pins
sdc input/output_delay/shift     scan_in[7], scan_out[7]: [0, 4] ns, where [0, 6] is needed
macros lef/wb_slice              12 layers' obstructions differ from the early abstract
ir drop/VSS                      10.6% at (270.8, 129.6 um), against 2.0%
levels wb_slice                  no PASS run of the slice on this GDS
================================ ================================================================

DRC (on 319 of 1,591 windows, as the command draws them), LVS, equivalence,
RTL, gate simulation, crossings, grid, placement, parasitics, power,
routing, constraints, exceptions, corners, coverage, mutants and the bench
passed. Setup at FF, hold at SS and TT, and the shift mode's setup passed.
The slice's run (``signoff run signoff/wb_slice.toml -j 8 --record``) on
its rewritten GDS gave the figures of run R12 and said OPEN (26 passed,
open: electrical, the 17 pending transition pins), and ``levels`` at the
top, run again on its own (``--only levels``), then read OPEN instead of
FAIL.

The slew misses and the hold miss are what the repair round on the routed
database exists for; it was not run on the top. The scan-input misses come
from ports that stand far from the slices' scan pins and were never
repaired, since the flow leaves scan inputs free. The drain port's output
miss and the clock-transition miss at TT are on paths that the flow timed,
but its repair ended short of them. The shift budget of ``scan_in[7]`` and
``scan_out[7]`` is set at 4 ns in the top's constraints, which feed every
stage, and the top was placed on the early abstract of the slice, whose
obstructions stop 0.65 um short of the routed slice's at the north edge;
both change with the next full run of the top. The VSS drop is a grid
fault of the top, which run R06 saw at placement (19.2% on VSS); its cause
was not looked for in this run.

7 Own checks
============

The own checks ran on the final databases and netlists.

================== ======================================================================== =======
Check              Result                                                                   Verdict
================== ======================================================================== =======
check-scan-top     40 chains, 29,184 flops, each as listed                                  pass
check-timing       scan-input setup misses, FF hold -1.4 ps, insertion 765.9 ps, skew 288.0  fail
                   ps, clock transition 136.5 ps, data transition 266.3 ps
check-layout       top SLVT 9.7% (pass); 40 top trunk nets off M6-M7 (796.7 of 3,246.7 um)  fail
check-ir           top 4.11% VDD, 20.79% VSS; slice 0.65% VDD, 0.52% VSS                    fail
check-idle-power   8.177 of 63.354 mW at TT, 12.9% (slices 22.0%, top's own logic 6.1%)     pass
================== ======================================================================== =======

Flat timing (both final netlists, each level's SPEF, SS and FF, both
modes)::

    FAIL func_SS: setup wb_slice WNS -402.36 ps, TNS -8528.16 ps, 32 endpoints failing, worst scan_in[20] -> u_slice1/u_skid.g_entry[2].data[266]$_DFF_P_/SI
    PASS func_SS: hold wb_slice WNS +25.57 ps, TNS 0.00 ps, 0 endpoints failing
    FAIL func_FF: hold wb_top WNS -1.38 ps, TNS -5.04 ps, 6 endpoints failing
    FAIL func_SS: core_clk insertion 765.91 ps (cap 595, mean 612.87) at u_slice3/u_index.g_set[42].quarter[6]$_DFF_P_/CLK; 29006 register and 50 macro clock pins
    FAIL func_SS: core_clk skew 287.98 ps (cap 100)

The check's list of flow logs named the repair round (``5_4_eco``), which
the final stage takes only with ``FLOW_ECO=1``; it now follows that
setting and reads the swap stage's log by default. The swap stage sets the
grade's derates but reports no measured ones, so the check fails on its
logs; the placement logs' sample of four paths a group holds no early net
arc at the top and no early cell arc in the slice. Both stay listed.

The idle-power figure is the first on the final databases of both levels
(run R11's 14.0% took the top's tree database), and passes. The top's
insertion delay and skew follow from the slice clock pins, which arrive at
284.2 to 379.0 ps after the top's tree against their target of 192.4 ps.

8 Slice clock skew (scratch)
============================

A scratch study of the slice's tree (6 threads) found that the 128 late
index-set registers sit behind eight set gates on two leaf buffers. The
tree builder had hung those leaves under a delay chain meant for the bank
buffers beside them (+19 ps), and the flow's split of the SRAM clock pins
put four bank buffers on that chain's net, whose transition repair then
placed a buffer 38 um off the leaves' path (+58 ps); the chain trim judges
only the topmost chain of each net. Keeping the bank buffers below their
own leaf and judging nested chains took the skew at the tree from 122.1 to
76.5 ps on placement estimates, but after a global route the spread was
112.3 ps, because two upper clock nets of the same tree take very
different routes from run to run (9.6 to 28.0 fF on one of them). The
change was not taken; the trunk's routes need holding to M5 and M6 first.

9 Open
======

signoff/pending holds each miss with its figure. The next full run of the
top needs the scan stage's output gates to leave the port's name on the
port's net, the ring chain's shift budget, the routed slice's abstract from
placement on, a VSS grid fault found and mended, scan ports placed by the
slices' scan pins, and the repair round on the routed database for the
transition and hold misses.
