.. ==========================================================================
.. r20_upper_layer_crossing.rst
.. The top routed again with the macro row's crossings above M4
.. ==========================================================================

==========================================================
R20 Macro Row Crossings on the Upper Layers
==========================================================

1 Run
=====

Run R20 routed the top again from its global route with M3's capacity over
the drain's row of staging macros cut by 90% (commit 3aee967), so that the
nets crossing the row run on M5 and M7 over the macros instead of M3 in the
channels between them (run R19). The top's repair round then upsized the
drivers of the nets still over the transition aim (commit 4290801). The
slice is run R15's, unchanged. Every stage ran at 8 threads.

2 Inputs kept and placed
========================

The change to the global route stage's script (a loop over a level's
``grt_region_adjustments``, which only the top's closure sets) changed
the checksums of both levels' global route stages and of the top's tree
stage, whose closure file gained the setting.

- The top's tree stage reads no routing setting. Its database of run R16
  was kept and its checksum taken again. The stage, run again in scratch
  on the same inputs at 8 threads, wrote the same log and a layout that
  differs from run R16's in the orientation of 9 repeaters, so the tree
  stage does not repeat byte for byte.
- The top's global route stage is the scratch study of run R19 (section
  5 there): the same script with the same one command added, on run R16's
  tree, at 8 threads. Its products were placed into the build folder under
  the stage's new checksum and not run again.
- The slice's global route stage ran again in the flow at 8 and then at 6
  threads and wrote layouts that differ from run R15's. The cause is in
  commit c01aea6, which had dropped the slow and fast corners
  (``FLOW_CORNERS="SS FF"``) from the tree, global route, swap and round
  stages of both levels, so that they repaired hold at SS alone. Commit
  887d51e puts them back. Run again in scratch with both corners at 6
  threads, the stage wrote a database byte-identical to run R15's, which
  was then put back in the build folder; the slice's later stages did
  not run again. No product in the build folder had been made without
  the fast corner: the rounds of run R19 ran in scratch with both.

3 Global route and detailed route
=================================

Global route (run R19's scratch study, on its own estimates)::

    setup -0.82 ps, hold +10.04 ps, TNS -0.82 ps, 27 transition violator lines
    (run R16: setup -5.74 ps, 70 lines); no overflow; design area 122,459 um2
    M5 18.7%, M6 20.5%, M7 7.4% of their capacity used

``make final-top THREADS=8``: the detailed route converged in 10 passes
and 4,439 s (run R16: 12 passes, 7,324 s)::

    28779 7545 5670 388 56 24 17 16 16 0

On its extraction it read setup -40.8 ps and hold +24.4 ps (run R16: -59.5
ps). The swap stage (89 s) read::

    vt_swap: before: setup -40.8 ps, hold 1.5 ps, 189 transition misses
    vt_swap: 211 cells to SLVT (158 for transition), 0 swaps undone for hold
    vt_swap: after: setup 4.7 ps, hold 1.5 ps, 78 transition misses

against 293 and 158 misses in run R16. A probe of the swap stage's layout
and extraction (scratch) lists the nets that still fail: most now run
about 90 um of M5 over the macro row behind a BUFx3 to BUFx6f, at 117 to
136 ps, and the worst, ``net79391`` (319.5 ps at ``wire94467/A``), took a
detour of 227 um over M3, M4, M6 and M7::

    net79391  319.5 ps  BUFx6f   M3 75.8  M4 63.4  M6 41.0  M7 42.4 um
    net87227  171.1 ps  BUFx4f   M3 24.2  M4 29.1  M5 27.2  M6 22.4  M7 14.9 um
    net86696  135.5 ps  BUFx3    M5 88.4 um
    net79870  127.0 ps  BUFx4f   M5 91.6 um
    net94312  118.1 ps  BUFx3    M7 90.4 um

4 Repair round
==============

The round (flow/scripts/eco.tcl), as committed at 3aee967, repaired the
clock pins and hold and was not taken: its router stopped at 20% of the
first pass on a pin without an access point, the SE pin of
``u_drain.u_port.held_data[1019]``, which stands beside no changed cell,
and the session then held no wires from which to start again::

    [ERROR DRT-1231] Pin u_drain.u_port.held_data\[1019\]$_DFF_P_/SE does not have access point
    eco: repair round not taken: 65259 nets of the round have no guide, ...

Commit 4290801 makes two changes. A pin without an access point now ends
the session with the pin's cell written down, and a second session
(flow/scripts/eco_sessions.sh) releases that cell's nets and the nets over
it as well. Since M5 has about a third of M3's resistance, the top's
round also upsizes the driver of each net with a data pin over 105 ps on
its extracted wire (upsize mode), as long as the driver's own inputs stay
under 105 ps. The round, 4,226 s in two sessions::

    eco: before: setup 4.7 ps, hold 1.5 ps, 78 transition misses (worst 319.5 ps against 110 ps), ...
    eco: 227 nets with data pins over 105 ps to split
    eco: 220 drivers upsized, 23 nets stay over 105 ps on their extracted wires
    eco: 239 cells new or resized, 0 flavour swaps
    eco: session 2 releases the nets of 1 cells whose pins had no access point: {u_drain.u_port.held_data\[1019\]$_DFF_P_}
    eco: 1887 nets rerouted: 485 of the changed cells, 1402 more with M1 or M2 over them (83 s)
    eco: route: markers by pass 19248 1287 631 223 115 80 61 60 60 9 9 7 7 6 6 6 5 5 5 4 4 4 4 4, 4 left (3673 s)

Nets that stay over 105 ps with the largest driver, on the estimate of
the round (the wire as extracted before the round)::

    net79391  293.4 ps as BUFx24   (the 227 um detour)
    net81251  150.0 ps as BUFx24
    net94599  144.6 ps as BUFx24
    net87227  140.4 ps as BUFx24
    net78592  133.8 ps as BUFx24   (105.3 um of M3)
    net94470  115.8 ps as BUFx3    (a larger driver overloads its input)
    net94416  115.1 ps as BUFx24

Three of the four markers lie at ``u_slice0``'s south-east corner (two
M2 shorts between ``slice_rsp_data`` nets at x 190.3 um, y 323.9 and
324.8 um, and an M3 spacing marker at x 197.0 um), where runs R17 to R19
also left theirs; the fourth is an M2 short at (232.4, 317.5) um.

5 Clean-up
==========

The clean-up stage (5_6_clean) took the round's layout with its four
markers, released the 912 nets within 2 um of them (7 named by the
markers) and cleared every marker in its first cycle (3,211 s)::

    markers by pass 11065 652 338 71 31 25 25 2 2 0

Extracted and timed, the layout was worse than the swap stage's, so the
stage passed the swap stage's database through and the final stage took
that::

    eco_clean: round's start: setup 4.7 ps, hold 1.5 ps, 78 transition misses
    eco_clean: after: setup -31.5 ps, hold 3.1 ps, 231 transition misses (worst 231.8 ps), ...
    eco_clean: cycle 1: markers cleared but the layout is worse on setup, slew than the swap stage's, the round's database stands

The worst pins of that layout are not the upsized nets' loads
(``place76365/A`` 231.8 ps, ``_23042_/A2`` 214.6 ps, ``u_slice1/st_data[149]``
201.8 ps); whether they come from the larger drivers' input load or from
the 2,799 nets that the round and the clean-up routed again was not read.
So the top's final database of this run is the swap stage's, without the
round's clock-pin and hold repairs, and commit 4290801 builds exactly
that: the round, in upsize mode, is not taken.

6 Sign-off
==========

The top's full sign-off run on its final database (the swap stage's, as
above) ran in a scratch checkout of commit 4290801 whose build folder held
copies of the top's final files and the build's slice, at 6 jobs, while
the own checks ran beside it (``signoff run signoff/wb_top.toml -j 6 --out
build/signoff/r20_swap``, about 5,100 s)::

    OPEN  electrical   7 of 13 items passed, 3213 s
    PASS  slack        39 of 39 items passed, 3215 s
    FAIL  clocks       13 of 16 items passed, 4118 s
    PASS  drc          3 of 3 items passed, 5089 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL wb_top (not signed off): 26 passed; failed: clocks, levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Setup +4.7 ps at SS, hold +1.5 ps at FF (+24.4 ps at SS), IR drop 0.79%
on VDD and 0.73% on VSS in its analysis logs without the slices' load (see
record below); DRC, LVS, routing, grid,
IR, slack, corners and the functional groups pass. Four groups fail or
stay open:

- electrical (open on its pending row): 78 data pins over 110 ps at SS,
  24 at TT and 20 at FF, worst ``wire94467/A`` at 319.5 ps (run R19: 158,
  81 and 63, worst 187.4 ps).
- clocks (failed, 13 of 16): the port register
  ``u_ingress.spine_data[442]`` is clocked 73.3 ps before the port
  registers' mean against 62.5 ps, and two clock pins of the ring,
  ``u_ring.g_node[2].u_node.frame[7]`` the worst, read 63.2 ps at TT
  against 60 ps. The first is what run R19's round repaired on the
  earlier route; no round is in this final. Both are listed again in
  signoff/pending with this run's figures.
- levels: "wb_slice: no run of its own has judged this GDS". The scratch
  checkout's build folder held no sign-off run of the slice (the
  project's build folder holds run R19's), so this follows from where the
  run was made; it was not run again in the project's checkout.
- record: ``power_mw`` read 73.6 mW against the 250.0 mW of the recorded
  run (runs/signoff.csv). The cause is the one of levels: the top counts
  each slice copy with the power of the slice's own sign-off run, and the
  scratch checkout held none, so the slices drew nothing. The recorded
  249.956 mW less four times the slice's recorded 44.0935 mW is 73.6 mW.
  The static IR analysis of this run was made at that power, so its 0.79%
  on VDD and 0.73% on VSS leave out about 70% of the load and are not the
  top's drop. Runs R16 and R19, with the slices loaded, read 1.19% on the
  same grid.

The own checks on the same databases (``make check-*`` one after another,
THREADS=8): check-timing fails (flat setup -18.8 ps into the slices, 17
endpoints; insertion 723.9 ps; skew 167.4 ps; clock transition 77.9 ps at
``clkbuf_leaf_14_u_drain.g_held[0].held_data_clk/A``; data transition
319.5 ps, and 114.5 ps at ``u_slice0/output10739/Y``, a slice output
buffer driving one of the crossing nets), check-layout fails (31 top trunk
nets, 457.9 of 4,367.4 um off M6 and M7; 22 slice nets as before),
check-ir fails on the slice (0.57%) and passes on the top (1.62%);
check-scan, check-xstate, check-idle-power (14.2% of full load),
check-scan-paths, check-floorplan, check-gating and check-handoff-model
pass. check-timing ran a second time once the slice's route log was put
back (section 8), with 19 failing items against 25, the figures above
unchanged.

.. image:: images/wb_top_final_r20.png


7 Next attempts
===============

Not made in this run:

- Read which of the 231 misses of the upsizing round's layout come from
  the larger drivers' input load and which from the 2,799 nets routed
  again, on its extraction (5_6_clean's layout, not kept as the final).
- Upsize only the drivers of the 78 pins, within their own footprint's
  reach, and reroute only their own nets, so that the neighbours keep
  their wires; or place one repeater on each crossing over the macro row,
  which needs sites between or over the macros from the floorplan on.
- Run the round's clock-pin and hold repairs alone (mode none, as in run
  R19) on this route, with the second session for a pin without access
  point, to clear the clocks group's two items.

8 Known weaknesses
==================

- The top's tree and global route stages were not run in the flow for
  this record (section 2); ``make`` on a new machine runs them, and the
  tree stage's result differs from run R16's in 9 repeater orientations.
- Nothing checks that the stages that repair hold load both corners: the
  corners were lost from flow/flow.mk for three commits (c01aea6 to
  3aee967) without any check failing.
- The driver upsizing judges a net on its wire as extracted before the
  round; the rerouted wire may differ.
- The south-east corner of ``u_slice0`` takes every round's last router
  markers (runs R17 to R20); its cause is not known.
- The slice's route stage was started once by mistake on the changed
  global route and stopped; its log was overwritten and then put back
  from the copy of run R15's build, whose database is byte-identical to
  the build's. The own check-timing read the broken log once (25 failing
  items) and 19 once it was back.
- The driver upsizing checked each upsized driver's own input, not the
  other loads of the net that drives it.
