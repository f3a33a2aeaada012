.. ==========================================================================
.. r15_leaf_split_slice_pass.rst
.. Spread clock leaves split; the slice signed off
.. ==========================================================================

==================================================
R15 Spread Clock Leaves Split and Slice Sign-off
==================================================

1 Run
=====

The slice ran again from its tree stage on commit f1a7163 at 6 threads, in
a copy of the repository whose stage checksums match the repository's (the
placed slice of run R14 was copied in); its results were then copied into
the project's build folder, where every stage checksum matched again. The
full sign-off run (``signoff run signoff/wb_slice.toml -j 4 --record``)
ran on its final database twice, the second time with the pending list
emptied of the slice's rows.

.. image:: images/wb_slice_final_r15.png

2 Cause and fix
===============

Run R14's slice failed sign-off's clock-pin transition at TT (70.1 ps
against 60 ps at 3 output registers of ``u_banks``). The tree builder had
put 8 of the 512 output registers of the gated response clock, spread from
x 7.9 to 183.9 um along the pin edge, on one leaf, and the transition
repair hung them on one buffer at their centre. No clustering option of the
tree builder bounds a leaf's span; with ``-sink_clustering_size 5
-sink_clustering_max_diameter 10`` a leaf of five flops still spread over
115 um (scratch study on run R14's placed slice). The tree stage now cuts
each clock net's register pins at their widest gap, recursively, until each
group spans at most 30 um, and puts a BUFx8 at each group's centre in the
leaf buffer's place::

    clock_tree: clock net clknet_leaf_9_u_banks.clk_response, 8 register pins over 175 x 4 um, in 4 groups
    clock_tree: 8 clock nets over 30 um split, 18 leaf buffers
    clock arrival core_clk registers: 5434 pins, 295.7 to 364.4 ps, mean 320.8 ps

Hung below the leaf buffer instead, the groups ran two buffers deep and the
latest register came at 392.8 ps (scratch).

3 Result
========

The global route took 305 s, the detailed route converged in 2,233 s
(11,635, 1,928, 1,466, 54, 9, 5, 5 and then no violation), and the swap
stage took setup from -0.7 to +3.0 ps with 21 SLVT swaps and no transition
miss. The mean register latency in the views is 273.1 ps at SS, 209.2 ps at
TT and 175.1 ps at FF, and the abstract is byte-identical to the placed
slice's.

=========================== ============ ============
Sign-off figure             run R14      run R15
=========================== ============ ============
setup, SS / TT              +4.1 / n/a   +5.1 / +142.2 ps
hold, FF                    +1.6 ps      +0.2 ps
clock skew                  67.7 ps      64.4 ps
clock latency, SS           308.7 ps     308.7 ps
clock-pin slew, TT          70.1 ps      46.3 ps
transition misses           0            0
static drop                 0.238%       0.224%
die area                    25,646 um2   25,646 um2
final cells                 34,459       34,398
=========================== ============ ============

The first sign-off run failed only because the pending row for the
clock-pin transition no longer matched a failure. With the row removed the
second run says::

    SIGNOFF PASS wb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is met by 0.2 ps. Flat timing has read hold inside a block 4 to
6 ps worse than the block alone on this kit, so the slice's hold in place
is to be checked by the top's flat timing.

4 Own checks
============

The layout check passes the utilization (51.4%, 4,952.8 um2 of cells) and
the SLVT share (11.9%) and fails the trunk layers: 22 nets run 298.0 of
1,904.1 um off M5 and M6 beyond their pin stubs.

5 Global route stage changed after sign-off
===========================================

Commit d736a42 lets a level leave its antenna repair to the route stage
(the top's global route stage had stopped with EST-0005). The slice keeps
its repair, and its global route stage, run again on the changed script at
6 threads, wrote a byte-identical database, so every later stage's checksum
and the signed-off slice stand unchanged.


6 Top on the signed-off slice
=============================

The top ran from its floorplan on commit 006fe86 with 50 um spine bands
(die 391.93 x 461.70 um), and from its tree stage again on commit d736a42.
It placed 51,658 cells at 68% (+14.2 ps). The trunk put the slice pins at
310.9 to 311.9 ps for a target of 311.5 ps (13 buffers, 214.9 um from the
branch point), and the tree builder the top's registers at 527.0 to 695.8
ps (mean 618.6 ps), so the slices' registers (pin plus 273.1 ps) run about
34 ps ahead of the top's mean.

The global route ended with no overflow after 15 passes. Repair on the
guides then inserted 3,465 buffers in 1,925 nets for 1,974 transition
misses (the 20% margin), 266 hold buffers for 292 endpoints, and a second
round 434 buffers and 13 hold buffers. The incremental routes that follow
ended with some congestion, and the first attempt of this stage stopped at
its reports (EST-0005) after antenna repair; with antenna repair left to
the route stage (commit d736a42) it ended in 3,114 s::

    worst slack max -5.74
    worst slack min 10.02
    Design area 122472 um^2 68% utilization.

with 62,001 cells and 70 pins over the transition limit in the stage's
report (worst 231.3 ps). The detailed route started at the end of this
session's work; its result, the top's final stage and sign-off run are not
part of this record.

A scratch study on this top's placement (commit d736a42's scripts, 4
threads) took the SRAM clock pins off the net before the tree and hung
them after it: the builder inserted 139 delay buffers instead of 201 and
the top's registers came to 503.4 to 663.5 ps (mean 582.5 ps), setup -1.2
ps and hold +8.5 ps after the stage's repair. Most chains remain, since the
builder's macro tree also holds the 82 clock gates and pads every branch to
the slowest gated bank (about 545 ps). That change is not yet in the flow.
