.. ==========================================================================
.. release.rst
.. Release notes of the write buffer
.. ==========================================================================

==============================
Write Buffer Release Notes
==============================

1 Release 1.0
=============

=================== ==========================================================
Version             1.0
Commit              d94b922 (the commit that ``make signoff`` ran on;
                    the commits after it add only these notes, the run
                    record and the hand-off manifest)
Sign-off run        run R18 (runs/r18_clean_up_release.rst):
                    ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
                    clean checkout; its steps took 4,778 s
Databases           wb_slice: run R15's final database; wb_top: run R16's
                    final database, routed on run R15's slice views
Hand-off set        ``make handoff``, manifest in runs/handoff/manifest_r18.tsv
=================== ==========================================================

What is signed off: ``wb_slice``. Its full sign-off says SIGNOFF PASS and
its release run (``signoff run --release``, which allows no open item)
passes as well. ``wb_top`` is not signed off: its release run fails on the
three items below, which are open under the pending list. So release 1.0
is a hand-off of a signed-off slice inside a top that is placed, routed
and complete but misses three electrical and clock targets of the
specification, listed with their figures.

2 Verdicts of the release run
=============================

=================== ============ ===========================================
Step                Verdict      Reason
=================== ============ ===========================================
wb_slice release    SIGNOFF PASS 29 groups passed; frozen, antenna, rebuilt,
run                              levels and faults have nothing to judge
wb_top release run  SIGNOFF FAIL electrical: 158 data pins over 110 ps at SS
                                 (81 at TT, 63 at FF), worst wire94443/A
                                 at 187.4 ps; clocks: u_drain.capture_live
                                 at 88.5 ps at TT against 60 ps, and
                                 u_ingress.spine_data[442] clocked 72.3 ps
                                 before the port registers' mean against
                                 62.5 ps. Each is an open pending row; the
                                 release bars allow none. 28 groups pass,
                                 DRC, LVS, IR drop, slack, levels and the
                                 record among them.
check-timing        fail         flat setup -14.2 ps into u_slice1 (6
                                 endpoints); core_clk insertion 723.5 ps and
                                 skew 168.0 ps; clock and data transition as
                                 in the top's run; the stage logs' derate
                                 sample
check-layout        fail         22 slice and 30 top trunk nets off their
                                 layer pair
check-ir            fail         the slice drops 0.57% at the top's 558
                                 crossings against its 0.5% share; the top
                                 passes at 1.62%
check-floorplan,    pass
check-gating,
check-scan,
check-scan-paths,
check-xstate,
check-idle-power,
check-handoff-model
=================== ============ ===========================================

3 Hand-off set
==============

``make handoff`` collects the set from the build on a clean tree and
writes its manifest (SHA-256 of every file, its source database with that
database's SHA-256, and its generator). The integration notes, section 8,
list the files. The set of this release:

- 30 files: the slice's LEF, Liberty at SS, TT and FF with the mean
  register clock latency of each, netlist, SPEF and SDC of each mode and
  corner; the top's GDS with the four slices merged (392,418 shapes on 13
  layers); the grade set-up script with the file it generates and the list
  of kit files it read; the reports of flat timing (whole design and each
  level), layout, IR drop and scan paths of each level, idle power and the
  slice's model check.
- Each stage checksum (the slice's views and final stage, the top's final
  stage) matched its inputs at the release commit.
- The SRAM macros have no layout in the kit; their cells are empty in the
  GDS and named in the manifest.

Netlists, SPEF, GDS and routed databases are build products and are not
in the repository; ``make`` rebuilds them from the committed files, and
the manifest tells whether a rebuilt file equals the released one.

4 Targets met and missed
========================

The README's table gives every target of the specification against its
figure and run. In short:

Met, by sign-off or by the project's own check on the final databases:

- core_clk setup at SS and hold at SS and FF on each level (slice +5.1 ps
  and +0.2 ps, run R15; top +10.2 ps and +4.4 ps, run R16); shift mode;
- DRC, LVS, antennas, IR drop of each level in sign-off; the top's drop at
  its 63 planned bumps (1.62% per rail against 2.0%);
- the slice's transition, clock-pin transition, skew (64.4 ps) and outline
  (25,646 um2 at 51.4% utilization);
- throughput (1,000 stores and 1,000 drained lines per 1,000 cycles),
  the bench, coverage and mutant checks, scan (8 slice chains, 40 top
  chains, every chain shifted), the functional multicycle on ``scan_in``
  proven by script, the four-state reset check;
- idle power of the whole design (14.2% of full load, against 15%),
  flops behind clock gates (99.6% and 99.1%), SLVT share (11.9% and 8.5%).

Missed (each an open row of signoff/pending with its cause):

=================================== ========================== ============= ===================
Item                                Figure                     Target        Run, source
=================================== ========================== ============= ===================
top data transition at SS           158 pins, worst 187.4 ps   110 ps        R16, sign-off
top clock pin transition at TT      88.5 ps (1 pin)            60 ps         R16, sign-off
top port register skew at SS        72.3 ps (1 register)       62.5 ps       R16, sign-off
core_clk insertion, flat            723.5 ps                   595 ps        R16, own check
core_clk skew, flat                 168.0 ps                   100 ps        R16, own check
store data into the slices, flat    -14.2 ps setup (6 paths)   0             R16, own check
slice drop at the top's crossings   0.57% on both rails        0.5%          R16, own check
clock nets off their layer pair     22 slice, 30 top nets      none          R15, R16, own check
grade derates logged by every stage no early net arc in 6 top  every stage   R16, own check
                                    stages and the shift
                                    sessions
=================================== ========================== ============= ===================

The first three are the top's sign-off misses; the rest are the project's
own checks. The placed cell count (137,592 in the four slices and 51,658
in the top, against the plan's 111,000) is reported, not judged: sign-off's
count over both levels reads 112,813 (run R16).

5 Known limitations
===================

- The slice's timing views (Liberty at SS, TT and FF) carry no derates,
  since write_timing_model writes underated delays. On the worst store
  data path into the slices the top's own timing reads +50.3 ps where flat
  timing reads -14.2 ps (run R17): a top timed on these views needs up to
  65 ps more setup margin at the slice pins than the views show. Flat
  timing with both netlists and SPEF files is the reference.
- The SRAM macros are the kit's fakeram models with a typical view only;
  their slow and fast delays are the typical view under the grade's cell
  derates, so every figure that rests on them is an estimate.
- The repair round on the routed database (``make eco-top``) is not
  taken by either level: on the top its cleared layout was worse than the
  swap stage's (run R18). It also leaves open both nets of a cell whose
  flavour it swaps, which only the clean-up stage routes.
- The clock tree of the top pads its register tree with delay chains
  against its macro tree; a tree study that reached 607.8 ps flat on
  placement estimates (run R16, scratch) is not in the flow, nor is the
  slice's idle clock gating study (run R16, scratch).
- The own check of clock-net layers counts wire off the layer pair beyond
  the pin stubs; 22 slice and 30 top nets stray, most on M4 (runs R15,
  R16).
- The stage logs' sample of derates holds no early net arc on six top
  stages and the shift sessions, so the check that every timing session
  carries the grade's derates fails on the sample, not on a measured
  derate (run R16).
- Every other open row of signoff/pending, with its figure.

6 Reproducing the release
=========================

On a machine with the tools that the README names, from a clean checkout
of the release commit::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` builds both levels to GDS first when the build folder is
empty, which takes hours at 8 threads (the top's detailed route alone took
7,324 s in run R16), then runs both full sign-offs and the own
checks, three at a time. The run of this release found every stage's
checksum matching its inputs and ran only the sign-off steps. The hand-off
manifest's stage checksums tell whether a rebuild reproduced the released
databases.
