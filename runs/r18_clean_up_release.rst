.. ==========================================================================
.. r18_clean_up_release.rst
.. Clean-up on fresh guides, the round's timing, and release 1.0
.. ==========================================================================

==================================================
R18 Clean-up on Fresh Guides and Release 1.0
==================================================

1 Run
=====

Run R18 took the clean-up stage (5_6_clean, flow/scripts/eco_clean.tcl) on
the layout that run R17's third repair round left on the routed top, with
11 router shorts at ``u_slice0``'s south-east corner. It then measured the
round's layout once the markers were cleared, decided which database the
top's final stage takes, ran ``make signoff`` with the release bars on a
clean checkout, and collected the hand-off set. All flow runs used 8
threads; the slice is run R15's and the top's final database run R16's,
both unchanged.

2 Clean-up on fresh guides
==========================

Global routing of a routed layout
---------------------------------

A full ``global_route`` in a session of its own guided 92 of 827 released
nets on the first try. A probe on the round's layout (scratch) showed why:
the global router routes only nets that have no wire, and it counts every
kept wire as taken resources (the M2 resources fell from 2,533,189 in the
global route stage to 1,768,997 in the probe). With every guide cleared it
routed the 2 nets that had no wire (10 s); with the wires of 20 more nets
taken off first, it routed 22 (11 s).

So the stage now takes the wires off the released nets first, clears every
guide, and lets a full global route guide the released nets around the
wires that stay. The reach around each marker went from 1 to 2 um, so that
the nets beside each short can move as well.

Nets without a wire
-------------------

The round's layout held two nets with two pins each and no wire,
``net75949`` and ``net75950``: the input and output nets of ``place75949``,
whose flavour the round's setup repair swapped (BUFx2, L to SL). Both had
wires in the swap stage's database. The round's incremental global route
took their wires and gave them guides, and the round then cleared those
guides, since they are not among the nets of its changed cells. Had the
round ended without markers, both nets would have stayed open. The
clean-up routes every such net with the released ones and names it; the
round itself (flow/scripts/eco.tcl) routes such nets since commit 9c67a46
(section 4), after the release.

Route
-----

::

    eco_clean: 11 markers, 827 nets released: 21 named by the markers, 806 more within 2.0 um
    eco_clean: 2 more nets without a wire in the round's layout: net75949 net75950
    eco_clean: 829 released nets guided by a global route around the kept wires (94 s)
    eco: clean: markers by pass 7904 572 271 86 32 20 20 3 3 2 2 0, 0 left (2604 s)

The first two passes took about 17 minutes each, the later ones under 2
(peak 24.5 GB).
Against run R17's clean-up on the round's old guides (16 markers left
after 24 passes), all 829 nets could move, so the router cleared every
marker in 11 passes.

The stage then stopped on an error in its result section
(``::clock_gate_slew``, a setting of the round's that it had not read); it
now reads the clock gates' settings with the round's procedures. That
section had not run before.

3 The round's layout, measured
==============================

The routed layout was kept (scratch) and the stage's result section run on
it with the SPEF that the stage had extracted. Against the swap stage's
figures, which the round starts from::

    eco_clean: round's start: setup 10.2 ps, hold 4.4 ps, 158 transition misses
    eco_clean: after: setup -182.7 ps, hold 25.0 ps, 473 transition misses (worst 427.9 ps), 3 capacitance misses, 1 clock gates over the limit

The stage's own comparison would not take this layout. Reading the paths
and the transition list gives the cause: the round frees the kit's delay
cells (HB2xp67 to HB4xp67) for hold repair, and its transition repair then
took them as repeaters. ``wire94996``, an HB2xp67, drives 90 um of M5 at
414 ps; on the worst setup path, into ``u_drain.capture_live``, an HB2xp67
repeater (``wire94810``) takes 133 ps and two BUFx2 repeaters 54 and 67 ps.
The round's timer reads the routed stage's SPEF, which holds no wire for a
net that the round makes, so each new repeater looked unloaded when it was
chosen. The hold repair, at the stage's 10 ps, added 74 hold buffers to a
top whose hold passes sign-off at +4.4 ps, and hold rose to 25.0 ps.

Decision: the top's final stage takes the swap stage's database again
(``FLOW_ECO_wb_top`` is 0 by default, as the slice's), since no round has
yet given a better layout. Its checksum is unchanged, so the final
database and its sign-off stay run R16's.

4 Round with delay cells for hold only (scratch)
================================================

A second round ran in a scratch build on run R16's swap stage, with
eco.tcl changed in three places, which the repository takes after the
release (commit 9c67a46, so ``make eco-top`` runs this round):

- the delay cells are freed only around the hold repair, so that the
  transition repair never takes them;
- the top repairs hold to 5 ps (the stage's 10 ps elsewhere), since the
  round reads hold on the extracted layout as sign-off does;
- a net that loses its wire in the incremental global route and keeps a
  guide is routed with the round.

::

    RSZ-0034 Found 309 slew violations.  RSZ-0038 Inserted 293 buffers in 308 nets.
    RSZ-0046 Found 48 endpoints with hold violations.  RSZ-0032 Inserted 7 hold buffers.
    eco: 313 cells new or resized, 0 flavour swaps
    eco: 1761 nets rerouted: 608 of the changed cells, 1153 more with M1 or M2 over them (88 s)

The round ran three times. The first two were stopped by the kernel's
memory limit in the router's first pass (after 1,039 and 1,111 s), while
the release run's top sign-off (13.5 GB) and its checks shared the
machine's 47 GB with the router (25 GB); the third ran alone after the
release run::

    eco: 313 cells new or resized, 0 flavour swaps
    eco: route: markers by pass 16629 1232 657 230 133 115 58 47 47 19 19 14 10 10 8 8 7 7 7 7 7 7 7 7, 7 left (3490 s)
    eco: repair round not taken: 7 router markers left after 24 passes, the routed database stands (3594 s)

Six of the seven markers are shorts at ``u_slice0``'s south-east corner
again (x 190.3 to 190.8 um, y 323.7 to 325.1 um, M2 to M6, three of them
with ``slice_rsp_data`` nets), the seventh a short to VSS on M3 at
(196.9, 317.5). The clean-up, with the stage's script of section 2::

    eco_clean: 7 markers, 614 nets released: 12 named by the markers, 602 more within 2.0 um
    eco_clean: 614 released nets guided by a global route around the kept wires (96 s)
    eco: clean: markers by pass 6965 519 248 74 23 11 11 6 6 6 6 5 5 5 5 5 5 5 5 5 5 5 5, 5 left (3164 s)
    eco_clean: markers not cleared: 5 router markers left after 24 passes, the round's database stands (3261 s)

Its five markers lie in two spots: an end-of-line spacing on M4 between
``net84043`` and ``net84848`` at (190.0, 320.5), which the router reports
four times, and a short on M3 at (210.7, 317.4).

The round's layout with its seven markers was extracted in scratch and
timed by the stage's result section::

    eco_clean: round's start: setup 10.2 ps, hold 4.4 ps, 158 transition misses
    eco_clean: after: setup -32.8 ps, hold 21.1 ps, 224 transition misses (worst 246.5 ps), 0 capacitance misses, 0 clock gates over the limit

So this round, routed clean, would not be taken either. Its worst path
runs from ``u_slice0/dr_rsp_live`` to ``u_drain.capture_live``, whose new
leaf buffer (``eco_clkbuf94782``) now clocks it 48.8 ps later; on the data
side the round's repeaters ``wire94919`` and ``wire94810`` are BUFx2 of
the slow flavour (53.9 and 55.0 ps). The worst transitions are on nets
that the round split or made (``place62924/A`` at 246.5 ps). The cause is
the one of section 3 without the delay cells: the round's timer reads the
routed stage's SPEF, which has no wire for a net that the round makes or
splits, so it chose weak repeaters and judged setup and transition on
nets that it saw as unloaded. The next round has to time its changes on
estimated wires (global-route estimates for the nets it reroutes) or
repair again on the extracted layout.

5 Release run
=============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean
checkout of commit d94b922 with the build folder of the flow runs, so
every stage's checksum matched its inputs and only the sign-off steps ran:
both full sign-off runs with the release bars and the ten own checks,
three at a time. A first start with ``--release --record`` stopped at
once (the sign-off writes its record only in a run of its own, since a
release compares its figures with the record); ``make signoff`` now says
so. The steps took 4,778 s, against about 2 h 50 min in sequence (run
R16)::

    signoff: signoff-wb_top: fail
    signoff: signoff-wb_slice: pass
    signoff: check-floorplan: pass
    signoff: check-gating: pass
    signoff: check-scan: pass
    signoff: check-scan-paths: pass
    signoff: check-xstate: pass
    signoff: check-timing: fail
    signoff: check-layout: fail
    signoff: check-ir: fail
    signoff: check-idle-power: pass
    signoff: check-handoff-model: pass
    signoff: the steps took 4778 s
    signoff: failed: signoff-wb_top check-timing check-layout check-ir

The slice's release run (1,298 s at 4 threads)::

    SIGNOFF PASS wb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (4,766 s at 8 threads)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 158 pins over; worst wire94443/A 0.1874 ns (at most 0.11)
            fail slew/func/TT: 81 pins over; fail slew/func/FF: 63 pins over
            (the same in shift mode)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.072278 ns (at most 0.0625), u_ingress.spine_data[442]$_DFF_P_/CLK at 0.5269, mean 0.5992
            fail slew/func/TT: 88.465 ps (at most 60), u_drain.capture_live$_DFF_P_/CLK (and in shift mode)
    PASS  levels, record, drc, lvs, ir, slack, sdc, macros, routing and the rest
    SIGNOFF FAIL wb_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Each item that the top fails is one of run R16's three misses, marked
under its pending row; the release bars allow no open item. The own
checks fail as in run R16, with the same figures: flat setup -14.2 ps into
``u_slice1``, insertion 723.5 ps and skew 168.0 ps, clock transition
94.7 ps and data transition 187.4 ps at SS, the derate sample (check-
timing); 22 and 30 trunk nets off their layer pair (check-layout); the
slice's 0.57% at the top's crossings (check-ir).

``make handoff`` on the same clean checkout took 60 s and wrote 30 files
with their manifest (runs/handoff/manifest_r18.tsv)::

    handoff: build/wb_slice/views.sum matches its 12 inputs at this commit
    handoff: build/wb_slice/6_final.sum matches its 14 inputs at this commit
    handoff: build/wb_top/6_final.sum matches its 17 inputs at this commit
    handoff: wb_slice merged: 4 placements, 392418 shapes on 13 layers, as in the slice's GDS
    handoff: PASS

Every file's source database has the same SHA-256 as in run R16's
manifest. The views' own SHA-256 differ, since each names the commit that
collected it; so do four reports (IR drop and scan paths), which carry
their run's times.

6 What stands
=============

The final databases are unchanged: the slice's of run R15 and the top's
of run R16, with their sign-off verdicts, which the release run repeats.
Release 1.0 (doc/release.rst) is made on commit d94b922 with the slice
signed off and the top's three misses open. After the release, eco.tcl
frees the delay cells for hold repair only and routes the nets that lose
their wires, as in section 4; release 1.0's eco.tcl has both faults. Both
finals still take the swap stage's database.
