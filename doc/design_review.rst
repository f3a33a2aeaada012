.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

====================
Design Review Record
====================

1 Scope
=======

The plan was reviewed before design work against the requirements alone. Each
fault below was shown with a concrete failing case, and the plan was changed
before the RTL was written. No requirement was eased. A second reading of the
plan, done later with the same rules, added the cases of section 3.

2 Findings of the first review
==============================

The findings and their fixes are given in the table below. The last column
names the testbench run (``+test=NAME``) or the record that covers each.

==== ================================= ======== =================================== ================================
Ref  Failing case                      Severity Fix                                 Covered by
==== ================================= ======== =================================== ================================
R1   One line in and one out per       high     Eight 256 x 128 staging macros in   workload (drain_per_kcycle)
     cycle needs 1,024 bits of SRAM             two banks of four, one PU per
     access; four macros give 512               bank; 49 macros in all
R2   A credit returns about 12 edges   high     Slice decoded before the west-edge  workload (store_per_kcycle and
     after acceptance, so 2 or 3 skid           register, credit returned on the    the steady-state ``st_ready``
     entries give 0.33 to 0.67 store            bank-write edge, floor derived in   assertion); specification
     per cycle                                  the specification (4)               section 5
R3   Waiting for a whole half to be    high     Line-by-line release of halves      workload (32 PUs of one stream)
     released costs 3 to 4 cycles per           with a generation bit per way;
     PU (0.985 line per cycle)                  whole-bank release in the staging
                                                buffer, whose two banks never
                                                overlap in steady state
R4   A hot/cold mix independent of     high     Balanced addresses are defined per  workload (balanced hot set);
     the slice pads PUs (231 to 242             stream as well; the random mix is   random (figures printed)
     lines) and caps stores near 0.93           measured and printed
R5   A scrambling set hash fills a     medium   Slice and set hashes one-to-one     workload; full_set; random
     set after about 44 stores                  over consecutive lines
R6   A close lets a drain read reach   high     The drain reads a PU only after     flush (every offset after a
     slot 0 before its late append              every slice shows ``pu_quiet`` for  swap); message model
                                                the stream
R7   A store accepted on the edge of   medium   ``st_ready`` gated by the released  core_reset; both_resets; gate
     reset is dropped; a closed clock           reset; every gate enable ORed with  simulation from random starts
     gate hides the reset from a skid           the reset
     entry
R8   A ring without back-pressure      high     ``ring_in_ready`` and               ring_reset; ring (back-to-back
     drops bytes during a ring reset            ``ring_out_ready`` added; a busy    commands during a core reset)
     and a second command during a              node holds its input and keeps the
     core reset                                 frame; level-based handshake
                                                carried out again after a core
                                                reset
R9   Two stores on one heat row lose   medium   Forwarding on the heat row, sweep   one_slice; pipeline model
     an increment; a sweep between a            through the same stages, one
     read and a write undoes one; the           reserved slot in N
     sweep starves on one slice
R10  Hold and scan buffers added       medium   Cells counted at synthesis, at      run records of the first
     after synthesis outweigh the               placement and after the tree and    synthesis, placement and
     parameter's whole range                    hold repair; ``SKID_DEPTH`` set     clock tree (R06)
                                                from the placed count
L1   Rule 3 did not name the stream    low      The stream with most of the set's   full_set; close; message model
     to close                                   ways in filling quarters, cold on
                                                a tie
L2   A flush or time-out could close   low      Only a PU holding a line is         flush; close (idle
     an empty PU                                closed, once per time-out           time-out)
L3   A core reset cuts a PU transfer   low      Stated in the integration notes;    core_reset
     without ``dr_last``                        the back end shares the reset
L4   Two slices allocate on one edge   low      Per-slice record queues at the top  workload; backpressure
     while the merge takes one record           with credits
L5   The spine clusters need about     low      Planned in the clock tree; not      clock tree stage (not yet run)
     240 ps more delay than the trunk           built yet
L6   A skid entry is 576 bits, not     low      Sizes derived after the parameter   run records of the first
     560                                        is set                              synthesis and placement
==== ================================= ======== =================================== ================================

3 Cases of the second reading
=============================

The cases of the second reading are given in the table below.

==== ================================= ======== =================================== ================================
Ref  Failing case                      Severity Fix                                 Covered by
==== ================================= ======== =================================== ================================
S1   Line X drains from slot 5, slot 5 high     The earlier copy's valid bit is     rewrite; message model
     is refilled by line Y in the next          cleared only when the slot's own
     generation, and a rewrite of X             generation equals the way's and
     through its stale way marks Y              the bit is still set; the bit is
     superseded                                 visible as ``dr_live``
S2   A flush closes one PU while an    high     A flush is a barrier: the port      flush
     accepted store still waits in a            stops, every accepted store is
     skid entry, so the store stays in          appended, non-empty PUs are closed
     an open PU                                 until none is left, and
                                                ``STATUS.flush_done`` is set when
                                                the last line has left
S3   The top's IR-drop run sees only   high     The sign-off command loads each     top IR-drop run (not run yet;
     its own nine macros, not the four          hardened block at the top with the  first full layout pass)
     slices' 40 macros and cells                power of its own run, which holds
                                                its ten macros at 1.5 mW each and
                                                its cells; to be confirmed in the
                                                top's first full run
S4   With the upper bits folded into   high     The slice index is ``L[1:0]`` with  workload; specification
     the slice index, lines 511 and             no fold, so consecutive lines       section 5
     512 reach one slice on                     always rotate; the floor counts
     consecutive edges and four skid            the sweep slot, and a slice can
     entries run out                            run one PU ahead, so a PU boundary
                                                adds no pause
==== ================================= ======== =================================== ================================

4 Changes from the implementation runs
======================================

The first full pass found the faults below in the plan's top floorplan,
clock routing and hand-off views. The changes are given here with their failing cases; they
have not yet had a separate reading under the rules of section 1.

==== ================================= ======== =================================== ================================
Ref  Failing case                      Severity Fix                                 Covered by
==== ================================= ======== =================================== ================================
I1   The top's own logic places as     high     Bands of 20 um above and below the  run R10 (placement)
     50,063 cells, not 15,000: the              staging row, and the row ends 40 um
     spine fills to 83%, and the drain          short of the east edge for the
     port's registers land west of the          drain port; the die grows to 366 x
     staging row, 97.6 ps short from            383 um
     ``read_ptr`` to ``dr_data``
I2   With 20 um bands the spine's      high     Bands of 30 um (die 366 x 403 um,   run R11 (scratch global route;
     global route overflows near the            73%) and a 5% layer adjustment:     the flow's global route not
     die's centre: 13,265 overflows             373 overflows after three passes    ended: stopped after 37 passes)
     after three passes at a 20%
     layer adjustment, 1,026 at 5%
I3   Every clock net between buffers   high     Nets below the last gating level    run R12 (global route: no
     held to M6 and M7 put 329 of 373           take the signal layers, the clock   overflow after 9 passes at 5%;
     overflows there; with the tree's           nets route without the double       the detailed route did not
     double spacing the router ran a            spacing, and soft placement         converge; run R13 with I4)
     round of passes per net whose              blockages stand beside the
     rule it dropped (243 had one)              channel mouths
I4   With 30 um bands the global       high     Bands of 40 um (die 366 x 423 um,   run R13 (global route: no
     route ends only at a 5% layer              70%) and the slice's 20%            overflow after 9 passes;
     adjustment, and the detailed               adjustment                          detailed route: no violation
     route then does not converge                                                   after 10 passes)
     (11,226 violations after seven
     passes)
I5   The scan stage's output gates     high     The final stage renames a net that  run R13 (sign-off structure,
     leave the chain's end on a net             keeps a port's name but not the     equiv and rtl; check-scan-top);
     named after its port, and the              port; the scan stage itself is to   the scan stage not yet changed
     netlist then drives 32 top                 be mended
     ports twice
I6   The top is placed and routed on   medium   One obstruction over the whole      runs R14 and R15 (placed and
     the early abstract, whose                  outline on every used layer in      routed abstracts byte-
     obstructions stop 0.65 um short            both abstracts                      identical); top sign-off to come
     of the routed slice's
I7   The spine's outermost rails lie   high     The macro grids' halo half a row    run R13's layout re-gridded
     on the macro halo's edge, where            inside the placement halo           (scratch): VSS 10.62% to 1.04%
     pdngen drops their via stacks:                                                 by sign-off's method
     VSS drops 10.6%
I8   The tree builder's clustering     medium   Register pins of each clock net     run R15 (sign-off: 46.3 ps at
     bounds no leaf's span: 8 output            cut into groups of at most 30 um,   TT, the slice signed off)
     registers 176 um apart on one              each on a buffer of its own
     leaf, 70.1 ps at TT
I9   The tree builder pads the top's   high     The SRAM clock pins to come off     open (top registers at 527 to
     register branches with delay               the net before the tree, as the     700 ps, run R15)
     chains of up to 27 buffers                 slice pins do
==== ================================= ======== =================================== ================================
