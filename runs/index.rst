.. ==========================================================================
.. index.rst
.. Table of the implementation runs
.. ==========================================================================

========
Run Log
========

Every run that decided something is listed in the table below, newest last.
Timing is at SS under the grade set-up with 38 ps of setup uncertainty.
Clocks are ideal up to placement and propagated from the clock tree on.
Overflow and DRC count are those of global and detailed routing; the DRC
count of R12's top route is what was left when the route, not converging,
was stopped after seven passes. R17's rows give the router markers that
each repair round left; a round with markers is neither extracted nor
taken, so it has no timing. R18's clean-up row is the round's layout once
its markers were cleared, measured in scratch and not taken; its release
rows are the release runs of both levels on their unchanged final
databases; its eco v2 row is the changed round's layout, extracted and
timed in scratch with its 7 markers, and not taken. R19's eco split row is
the split round's layout, extracted and timed in scratch with its 24
markers, and not taken; its eco clock row is the round that the top's
final stage takes; its sign-off rows are ``make signoff`` on both levels
(the slice unchanged from run R15). R20's global route row is run R19's scratch study,
which the flow took as its global route stage; its eco upsize row is the
round's layout once the clean-up had cleared its markers, not taken; its
sign-off row is the top's full ``signoff run`` alone, on a copy of the
final database in a scratch checkout of commit 4290801. R21's eco try 1
row is the reworked round's first try on run R20's swap stage, with the
markers it left; its slice rows are the slice built again from an empty
build folder, its swap stage and its full ``signoff run``; its global
route row is the top's global route stage on the slice views that carry
the grade's derates. R22's rows up to commit 4dcc60c are the first layout
on the mended RTL, which carried a select that Yosys misread; they are not
taken. Its later slice rows are the second layout (commit 931b92e, its
repair round and clean-up on commit 55fc486); the clean-up row is the
round's layout once its one marker was cleared, which the final stage
takes, and the sign-off row is the slice's full ``signoff run``. Its top
global route row on commit 55fc486 and the top rows after it are the top
on the relaid slice's views; the top's route row is timed at SS alone, its swap row at SS and FF;
its top eco row is the repair round, which the router could not finish
and which was not taken, so the top's final database is the swap stage's;
its top sign-off row is the top's full ``signoff run`` beside the slice's
(hold at FF). R23's rows are the top on run R22's route: its first eco
row is the round with four sessions (scratch, the session count raised
for the trial), which left one marker, and its clean-up row the clean-up
on that layout in the build folder, neither taken; its swap row is the
swap stage with its hold repair, which the top's final stage takes; its
sign-off row is the top's full ``signoff run`` beside the slice's run of
run R22; its last eco row, on commit 695e170, is the round with its
worker-edge nets (scratch, one session), which left one marker and was
not taken; its slice sign-off row is the slice's full ``signoff run`` on
its unchanged final database.

===== ======== ======== ========== ========= ========= ======== ======== ====== ========= ======== ===================
Run   Commit   Level    Stage      WNS (ps)  TNS (ps)  Hold     Overflow DRC    Area um2  Cells    Record
===== ======== ======== ========== ========= ========= ======== ======== ====== ========= ======== ===================
R01   442af14  wb_slice placement  +164      0         +23.1    n/a      n/a    11,702    28,047   r01_slice_first_place
R02   442af14  both     synthesis  n/a       n/a       n/a      n/a      n/a    n/a       121,496  r02_skid_depth
R03   442af14  wb_top   placement  -78.7     -395      +13.2    n/a      n/a    106,530   44,622   r03_top_first_place
R04   2d9fada  both     mutants    n/a       n/a       n/a      n/a      n/a    n/a       n/a      r04_mutant_baseline
R05   bc97586  wb_slice placement  +164      0         +23.1    n/a      n/a    11,702    28,054   r05_top_place
R05   bc97586  wb_top   placement  -19.7     -19.7     +13.1    n/a      n/a    106,951   47,284   r05_top_place
R06   81db212  wb_slice clock tree -110.3    n/a       +3.4     n/a      n/a    12,992    35,497   r06_slice_clock_tree
R06   81db212  wb_slice global rt. -203.6    n/a       -1.6     0        n/a    13,202    37,562   r06_slice_clock_tree
R07   26c6a4e  wb_slice route      -87.7     -595      -75.0    0        0      13,202    37,562   r07_slice_route
R07   26c6a4e  wb_slice sign-off   -210      -10,620   -12.7    0        0      13,202    37,562   r07_slice_route
R08   26c6a4e  wb_top   global pl. -309.9    n/a       n/a      n/a      n/a    n/a       43,488   r08_top_place_scan
R09   cb61546  wb_slice placement  +107.5    0         n/a      n/a      n/a    12,348    30,425   r09_slice_tree_repair
R09   cb61546  wb_slice clock tree -5.1      -6.3      +3.5     n/a      n/a    12,796    33,414   r09_slice_tree_repair
R09   cb61546  wb_slice global rt. +0.5      0         +4.4     0        n/a    12,935    34,771   r09_slice_tree_repair
R09   cb61546  wb_top   trial tree -320.1    -6,460    +1.6     n/a      n/a    n/a       n/a      r09_slice_tree_repair
R10   dc6fe14  wb_slice placement  +135.4    0         n/a      n/a      n/a    12,369    30,716   r10_extraction_eco_floorplan
R10   dc6fe14  wb_slice clock tree -7.9      n/a       +4.3     n/a      n/a    n/a       33,822   r10_extraction_eco_floorplan
R10   dc6fe14  wb_slice global rt. -21.5     -21.5     +5.1     0        n/a    12,978    35,234   r10_extraction_eco_floorplan
R10   dc6fe14  wb_slice route      -16.9     -29.0     -10.7    0        0      12,978    35,234   r10_extraction_eco_floorplan
R10   7529360  wb_slice sign-off   -38.4     n/a       -9.0     0        0      12,978    35,234   r10_extraction_eco_floorplan
R10   5e4677c  wb_top   placement  -97.6     -620      n/a      n/a      n/a    107,847   50,063   r10_extraction_eco_floorplan
R10   9bfb6d8  wb_top   placement  -25.6     -68.4       n/a      n/a      n/a    107,339   46,048   r10_extraction_eco_floorplan
R10   902ffd0  wb_top   clock tree -420.1    -2,823    +1.9     n/a      n/a    107,962   50,415   r10_extraction_eco_floorplan
R11   1e98ec1  wb_slice placement  +143.4    0         n/a      n/a      n/a    12,370    30,724   r11_scan_gates_budgets
R11   1e98ec1  wb_slice clock tree -12.7     -106      -1.6     n/a      n/a    12,904    34,641   r11_scan_gates_budgets
R11   91fa665  wb_slice global rt. -21.2     -799      -39.7    0        n/a    13,066    36,240   r11_scan_gates_budgets
R11   423051e  wb_slice route      -21.5     -491      -4.2     0        0      13,066    36,240   r11_scan_gates_budgets
R11   d5c26f9  wb_slice sign-off   -21.5     -491      +4.0     0        0      13,066    36,240   r11_scan_gates_budgets
R11   1e98ec1  wb_top   placement  -15.0     -15.0     n/a      n/a      n/a    107,284   45,693   r11_scan_gates_budgets
R11   d5c26f9  wb_top   clock tree -5.3      -6.5      +2.2     n/a      n/a    107,896   n/a      r11_scan_gates_budgets
R11   9ca56ad  wb_top   placement  -27.5     -39.5     n/a      n/a      n/a    107,423   46,633   r11_scan_gates_budgets
R11   9ca56ad  wb_top   clock tree +2.5      0         +4.0     n/a      n/a    108,029   n/a      r11_scan_gates_budgets
R12   4d962ec  wb_slice swap       +3.1      0         +4.0     0        0      13,066    36,240   r12_swaps_top_route
R12   4d962ec  wb_slice sign-off   +3.2      0         +4.0     0        0      13,066    36,240   r12_swaps_top_route
R12   f23839d  wb_top   global rt. -2.8      -11.6     +1.8     0        n/a    108,422   54,627   r12_swaps_top_route
R12   f23839d  wb_top   route      n/a       n/a       n/a      0        11,226 108,422   54,627   r12_swaps_top_route
R13   abba9ce  wb_top   clock tree +8.9      0         +4.2     n/a      n/a    108,085   51,403   r13_top_route_signoff
R13   abba9ce  wb_top   global rt. -24.7     -1,185    +4.9     0        n/a    108,346   54,077   r13_top_route_signoff
R13   abba9ce  wb_top   route      -48.1     -258      +20.8    0        0      108,346   54,077   r13_top_route_signoff
R13   9795b48  wb_top   sign-off   -291.4    n/a       -1.4     0        0      108,346   54,077   r13_top_route_signoff
R14   e54c1f2  wb_slice placement  +153.8    0         n/a      n/a      n/a    12,333    30,095   r14_outline_trunk
R14   e89ec27  wb_slice swap       +3.1      0         +1.6     0        0      12,901    34,459   r14_outline_trunk
R14   e89ec27  wb_slice sign-off   +4.1      n/a       +1.6     0        0      12,901    34,459   r14_outline_trunk
R14   86b9ef0  wb_top   global rt. n/a       n/a       n/a      509      n/a    121,040   49,451   r14_outline_trunk
R14   0b2d7e6  wb_top   global rt. n/a       n/a       n/a      4,030    n/a    121,058   49,531   r14_outline_trunk
R15   f1a7163  wb_slice swap       +3.0      0         +0.2     0        0      12,895    34,398   r15_leaf_split_slice_pass
R15   f1a7163  wb_slice sign-off   +5.1      n/a       +0.2     0        0      12,895    34,398   r15_leaf_split_slice_pass
R15   006fe86  wb_top   placement  +14.2     0         n/a      n/a      n/a    121,264   51,658   r15_leaf_split_slice_pass
R16   32d9622  wb_top   route      -59.5     -293      +4.4     n/a      0      122,472   62,001   r16_top_signoff
R16   32d9622  wb_top   swap       +10.2     0         +4.4     n/a      0      122,472   62,001   r16_top_signoff
R16   32d9622  wb_top   sign-off   +10.2     n/a       +4.4     n/a      0      122,472   62,001   r16_top_signoff
R17   50beb3f  wb_top   eco try 2  n/a       n/a       n/a      n/a      37     n/a       n/a      r17_top_repair_round
R17   5119edf  wb_top   eco try 3  n/a       n/a       n/a      n/a      11     n/a       n/a      r17_top_repair_round
R18   af36791  wb_top   clean-up   -182.7    -5,423    +25.0    n/a      0      n/a       n/a      r18_clean_up_release
R18   d94b922  wb_slice release    +5.1      n/a       +0.2     n/a      0      12,895    34,398   r18_clean_up_release
R18   d94b922  wb_top   release    +10.2     n/a       +4.4     n/a      0      122,472   62,001   r18_clean_up_release
R18   9c67a46  wb_top   eco v2     -32.8     n/a       +21.1    n/a      7      n/a       n/a      r18_clean_up_release
R19   c01aea6  wb_top   eco split  -48.8     -302      +3.4     n/a      24     n/a       n/a      r19_macro_crossing
R19   ef64369  wb_top   eco clock  +10.9     n/a       +3.5     n/a      0      n/a       n/a      r19_macro_crossing
R19   230df66  wb_slice sign-off   +5.1      n/a       +0.2     n/a      0      12,895    34,398   r19_macro_crossing
R19   230df66  wb_top   sign-off   +10.9     n/a       +3.5     n/a      0      122,473   62,013   r19_macro_crossing
R20   3aee967  wb_top   global rt  -0.8      -0.8      +10.0    0        n/a    122,459   n/a      r20_upper_layer_crossing
R20   3aee967  wb_top   route      -40.8     -68       +1.5     n/a      0      122,459   61,847   r20_upper_layer_crossing
R20   3aee967  wb_top   swap       +4.7      0         +1.5     n/a      0      122,459   61,847   r20_upper_layer_crossing
R20   4290801  wb_top   eco upsize -31.5     -77       +3.1     n/a      0      n/a       n/a      r20_upper_layer_crossing
R20   4290801  wb_top   sign-off   +4.7      n/a       +1.5     n/a      0      122,459   61,847   r20_upper_layer_crossing
R21   34db3c1  wb_top   eco try 1  n/a       n/a       n/a      n/a      11     n/a       n/a      r21_in_place_upsizing
R21   4295eab  wb_slice swap       +3.0      0         +0.2     n/a      0      12,895    34,398   r21_in_place_upsizing
R21   4295eab  wb_slice sign-off   +5.1      n/a       +0.2     n/a      0      12,895    34,398   r21_in_place_upsizing
R21   5f2f02c  wb_top   global rt  -1.1      -1.1      +10.0    0        n/a    122,458   n/a      r21_in_place_upsizing
R22   e801725  wb_slice route      -8.2      -123      n/a      0        0      13,062    36,213   r22_way_free_at_drain
R22   e801725  wb_slice swap       +3.6      0         +4.7     n/a      0      13,062    36,213   r22_way_free_at_drain
R22   e801725  wb_slice eco        +3.6      0         +5.3     n/a      0      13,062    36,216   r22_way_free_at_drain
R22   4dcc60c  wb_top   global rt  +1.1      0         +10.0    0        n/a    122,338   n/a      r22_way_free_at_drain
R22   931b92e  wb_slice route      -2.8      n/a       -37.0    0        0      n/a       n/a      r22_way_free_at_drain
R22   931b92e  wb_slice swap       +4.2      n/a       -14.3    n/a      0      n/a       n/a      r22_way_free_at_drain
R22   55fc486  wb_slice clean-up   +2.5      n/a       +5.3     n/a      0      n/a       n/a      r22_way_free_at_drain
R22   55fc486  wb_slice sign-off   +0.8      n/a       +5.3     n/a      0      13,176    37,380   r22_way_free_at_drain
R22   55fc486  wb_top   global rt  -4.0      -6.4      +10.0    0        n/a    122,355   n/a      r22_way_free_at_drain
R22   78b08f2  wb_top   route      -36.5     -192.7    +24.4    n/a      0      122,355   n/a      r22_way_free_at_drain
R22   78b08f2  wb_top   swap       +8.9      0         -5.6     n/a      0      122,355   60,778   r22_way_free_at_drain
R22   78b08f2  wb_top   eco        n/a       n/a       n/a      n/a      n/a    n/a       n/a      r22_way_free_at_drain
R22   78b08f2  wb_top   sign-off   +8.9      n/a       -5.6     n/a      0      122,355   60,778   r22_way_free_at_drain
R23   6f09a38  wb_top   eco        n/a       n/a       n/a      n/a      1      n/a       n/a      r23_top_hold_by_flavour
R23   6f09a38  wb_top   clean-up   n/a       n/a       n/a      n/a      25     n/a       n/a      r23_top_hold_by_flavour
R23   ac45b7e  wb_top   swap       +8.9      0         +2.2     n/a      0      122,355   60,778   r23_top_hold_by_flavour
R23   ac45b7e  wb_top   sign-off   +8.9      n/a       +2.2     n/a      0      122,355   60,778   r23_top_hold_by_flavour
R23   695e170  wb_top   eco        n/a       n/a       n/a      n/a      1      n/a       n/a      r23_top_hold_by_flavour
R23   96634f8  wb_slice sign-off   +0.8      n/a       +5.3     n/a      0      13,176    37,380   r23_top_hold_by_flavour
===== ======== ======== ========== ========= ========= ======== ======== ====== ========= ======== ===================

Area is the design area that the placer reports: standard cells for the
slice, and standard cells with the slices and macros for the top. Cells are
placed standard cells without taps and macros, except in R02, which gives the
synthesized count of the whole design.

runs/signoff.csv holds the main figures of the last recorded full run of
each level. It is written by ``signoff run CONFIG --record`` and is not
edited by hand; both levels' rows come from run R23's sign-off runs, the
slice's on the final database of run R22.
