.. ==========================================================================
.. r16_top_signoff.rst
.. Top routed on the signed-off slice and its sign-off
.. ==========================================================================

==============================================
R16 Top Routed on the Signed-off Slice
==============================================

1 Run
=====

The top of run R15 (placement on commit 006fe86, tree and global route on
commit d736a42, 8 threads) was routed, swapped and finished on commit
32d9622, whose only flow change is the swap stage's fix below. The slice is
run R15's, unchanged. The full sign-off run (``signoff run
signoff/wb_top.toml -j 8 --record``) and every own check ran on the final
databases of both levels.

.. image:: images/wb_top_final_r16.png

2 Route and swap
================

The detailed route converged in 12 passes and 7,324 s at 8 threads, with
no antenna violation::

    29089 7641 5792 464 109 42 13 13 1 1 1 0

Setup read -59.5 ps after the route against -5.7 ps on the guides. The
worst path runs from ``u_slice0/dr_rsp_data[284]`` through 18 buffers
across the spine to ``u_drain.capture_data[284]``, and the detours of the
routed wires cost it about 54 ps.

The swap stage first stopped in the timer (an assertion in
``Properties::getProperty``) in its second round. The points of the worst
path were read after the first swap's timing update had freed them. The
stage now names the path's cells before it swaps any (commit 32d9622). Run
again on run R15's routed slice, the changed stage wrote a byte-identical
database, so the slice's sign-off stands. On the top it then read::

    vt_swap: before: setup -59.5 ps, hold 4.4 ps, 293 transition misses
    vt_swap: 399 cells to SLVT (225 for transition), 0 swaps undone for hold
    vt_swap: after: setup 10.2 ps, hold 4.4 ps, 158 transition misses

3 Sign-off
==========

The run says FAIL. Seven of the top's pending rows of run R13 no longer
fail and were removed: functional setup on the scan inputs, the drain
port's output setup, hold at FF, the ring chain's shift input and output
budgets, the early slice abstract and the VSS drop. The checks that still
fail are given in the table below.

=================================== =========================================== ==============================
Item                                Figure                                      Cause
=================================== =========================================== ==============================
electrical slew, both modes         158 pins over 110 ps at SS, worst           long repeated nets with small
                                    wire94443/A at 187.4 ps (81 at TT, 63 at    drivers; no repair on the
                                    FF)                                         routed database
clocks slew at TT                   88.5 ps at u_drain.capture_live/CLK         register hung on a branch net
                                    against 60 ps, 1 of 7,472 pins              of the capture_data tree
clocks port skew, func, SS          72.3 ps against 62.5 ps,                    the top's register tree spreads
                                    u_ingress.spine_data[442] at 526.9 ps       over 169 ps
                                    against a mean of 599.2 ps
=================================== =========================================== ==============================

Every failing item of the slack, sdc, macros, ir and levels groups was a
pending row whose failure had gone. Setup is +10.2 ps at SS (from
``u_slice0/dr_rsp_data[133]`` to ``u_drain.capture_data[133]``) and hold
+4.4 ps at FF, the static drop 1.19%, and DRC (376 of the die's 1,880
windows, 0 markers outside the rules that stock blocks break), LVS and
routing pass. The run took 4,873 s at 8 threads::

    SIGNOFF FAIL wb_top (not signed off): 22 passed; failed: macros, ir, slack, clocks, sdc, levels; open: electrical

With the pending list brought up to date, the failing items are the three
above, each now under a pending row.

4 Own checks
============

The own checks on both final databases are given in the table below.

==================== ======== =========================================================================
Check                Verdict  Figures
==================== ======== =========================================================================
check-timing         FAIL     func setup at SS -14.2 ps flat, top to slice (6 endpoints); hold passes
                              (+0.20 ps at FF); core_clk insertion 723.5 ps (mean 638.2 ps), skew
                              168.0 ps; clock transition 94.7 ps, data transition 187.4 ps at SS;
                              no early net arc in the derate sample of six top stage logs
check-scan           PASS     40 chains, 29,184 flops
check-scan-paths     PASS     every scan input ends on one SI with SE from scan_en
check-layout         FAIL     slice: 22 trunk nets off M5-M6; top: 30 trunk nets (433.8 of 4,326.9 um)
                              off M6-M7; SLVT 8.5% at the top
check-ir             FAIL     top 1.62% on both rails at its 63 bumps (passes 2.0%); slice 0.57% on
                              both rails at the 558 crossings (fails 0.5%)
check-idle-power     PASS     14.2% of full load for the whole design (64.398 mW full, 9.123 mW idle);
                              slices 24.3%, top's own logic 7.6%
check-handoff-model  PASS     slice SS and FF models within their bounds
==================== ======== =========================================================================

The flat setup miss is on the spine's store data into the slices' skid
registers. The top's sign-off meets it, since the slice's timing model
carries no derates and the grade reaches the slice's own setup values only
in flat timing. The idle figure rose from 12.9% (run R13) because the
check now costs the routed tree with propagated clocks (commit f806179).

5 Flat clock
============

The slices' registers reach 682.9 ps in flat timing and their skew over all
four is 106.5 ps. The trunk meets the slice pins at about 328 ps once
routed and derated (311.5 ps aimed on placement estimates), and the slice
adds up to 309 ps of its own. The top's registers run from 555 ps
(u_ingress.spine_data) to 724 ps (u_drain.u_port.port_data), so the flat
insertion and skew are set by the top's own tree.

A scratch study on this top's placement (tree stage only, placement
estimates) compared the following trees, with flat figures taken as the top
sinks and each slice pin plus 244 to 309 ps.

========================================================= ============ ========== ==========
Tree                                                      Top sinks    Flat ins.  Flat skew
========================================================= ============ ========== ==========
run R15 as built                                          527 to 696   695.8 ps   168.8 ps
SRAM clock pins hung after the tree, trunk laid last      479 to 639   639.1 ps   160.2 ps
and chains trimmed again, early gates padded              507 to 630   630.3 ps   123.1 ps
and macro clustering held to 50 um                        493 to 608   607.8 ps   114.5 ps
========================================================= ============ ========== ==========

Without pads the trunk reaches the slice pins at 268 to 280 ps, so with the
slice's own 309 ps the 570 ps aim cannot be met on this floorplan, and the
595 ps cap leaves the trunk 286 ps. The last tree took hold buffers from 242
to 2,602. None of the trees was routed, and the change is not in the flow.
In the same trees a clock gate under the builder's default clustering
shared a leaf with three others over up to 387 um. The study also found
that the slice's tree stage wrote a different database when only the
length of a comment in clock_tree.tcl changed (optimize_mirroring took
13,591 mirrors against 13,590), so the slice's stage results depend on the
script's text as well as its logic.

6 Idle power and the repair round
=================================

In an idle slice 82% of the cell power is the clock tree above the clock
gates, 40% of it the delay chains that pad a branch of 24 ungated
registers to the gated ones (scratch breakdown on run R15's slice at TT).
Clock gates above the 64 index set gates, the 16 slot group gates, the
bank SRAM clocks and the bank pipeline, with every free-running register
gated, took the slice's idle cell power at the tree stage from 1,318 to 565
uW, its delay buffers from 83 to 30 and its register clock arrival from
295.7-364.4 ps to 226.6-302.6 ps. A slice with that RTL change routed
globally with no overflow at +2.8 ps setup and -1.1 ps hold (R15: -1.5 and
-6.0 ps). Routed to its final database and views at 6 threads (scratch,
with the wider derate sample below), its full sign-off run failed only its
record check, on the power figure that the change was made to lower, as
given in the table below.

=========================== ============ =================
Sign-off figure             run R15      idle gates (scratch)
=========================== ============ =================
setup, SS                   +5.1 ps      +8.1 ps
hold, FF                    +0.2 ps      +3.5 ps
clock skew                  64.4 ps      69.6 ps
clock latency, SS           308.7 ps     262.2 ps
static drop                 0.224%       0.156%
power, workload             44.1 mW      33.2 mW
final cells                 34,398       34,613
=========================== ============ =================

The RTL change and the derate sample are not in the repository, since both
levels must be rebuilt on them and the top has not been.

On run R13's routed slice, rerouting 20 unchanged signal nets in one window
left the same 7 M1 and M2 spacing markers as the repair round's stall: the
router checks kept clock wires against the tree builder's non-default rules
(CTS_NDR_36, CTS_NDR_104) but has no guide by which to move them. With the
rules held off the kept wires during the round, five 30 um windows that
hold 149 of the round's 195 changed cells routed clean (scratch). The whole
round has not run with that change, which is not in the flow.

The derate sample of the stage logs holds no early net arc on the top and
no early cell arc in the slice's global placement, because the four worst
hold paths of a group join neighbouring cells by wires of under 1 ps. A
wider sample taken only for a missing kind (64, then 1,024, then 16,384
paths) found both, and left every line of a kind already measured as it
was (scratch, on run R15's placement and the planted timing cases).

7 Release bars
==============

The release run (``signoff run CONFIG --release``, which allows no open
item) of the slice on its final database of run R15 says::

    SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the slice's figures with runs/signoff.csv and
passed. The top's release run, on the pending list of this record, says::

    SIGNOFF FAIL wb_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every item that it fails is one of the three misses of section 3, each
marked as under its pending row, and the slack, sdc, macros, ir, levels and
record groups pass, so a full run on this list reads OPEN. The release bars
allow no open item, so the top cannot be released until the three misses
are repaired.

8 Not done
==========

The top's repair round was not run, so its transition misses, the clock
pin at u_drain.capture_live and the early port register stand. No tree
change, RTL change or repair-round change of sections 5 and 6 was routed to
a final database.
