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

