.. ==========================================================================
.. r04_mutant_baseline.rst
.. Mutant baseline failure on the heat row update
.. ==========================================================================

=====================================
R04 Mutant Baseline and First Score
=====================================

1 Failure
=========

The first mutant check of the top failed before any mutant was drawn. With no
mutant on, the workload run failed on the RTL as Yosys reads it, although it
passed on the RTL itself:

::

    error run: with no mutant on, run test=workload,seed=1 of wb_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL cycle 629: line
    000010024f9c went to the cold stream, heat counter at least 4, threshold 3

2 Cause and fix
===============

Each slice unit was replaced in turn by its Yosys reading, and only the heat
unit brought the failure back. Its hot decision then differed at cycle 490
with equal inputs. The new heat row was built in an ``always_comb`` block by
a part-select with a variable base on the left-hand side. Yosys writes that as
a shift of the 4-bit counter by a negative amount into a 64-bit word, which
Verilator evaluated wrongly. The row is now written as sixteen nibble
multiplexers, which every tool reads alike. Icarus gave the same result for
both readings in a random comparison of 20,000 cycles, so the fault lies in
the simulation of that form and not in the design's function.

3 First score
=============

The first complete mutant checks then gave the scores in the table below,
at commit 2d9fada.

========= ================ ============= ================
Level     All (of 30)      Needed        Control (of 20)
========= ================ ============= ================
wb_top    21 (70%)         26 (85%)      15 (75%)
wb_slice  20 (66.7%)       26 (85%)      18 (90%)
========= ================ ============= ================

Most survivors sit in the freeing of a quarter's ways, the slot generation
bits and single bits of tags and counters of one slice, which the bench then
checked only where a rewrite happened to meet them.

4 After the tests grew
======================

The testbench was then extended run by run against the survivors: every PU
must hold a line, cold groups carry high address bits, heat rows are checked
counter by counter with the sweep off, rewrites fill all four ways of every
index set in both streams while their PU is open, SET_FULL is bounded by the
wait of a store behind a full set, a core reset lands in the middle of a
flush, and a new run (``close``) checks close rule 3 for a slice running
ahead and which stream closes on a split set. The scores are given in the
table below.

========= ================ ================ ==========================
Level     All (of 30)      Control (of 20)  Run
========= ================ ================ ==========================
wb_top    29 (96.7%)       19 (95%)         CI on a clean clone, 6f44e9c
wb_slice  27 (90%)         19 (95%)         CI on a clean clone, 6f44e9c
========= ================ ================ ==========================

The slice's three survivors are a stream bit of way 2 in set 31 and of way 3
in set 46, each of which shows only when a quarter of the other stream with
the same generation finishes its drain while that way holds a line, and the
heat column bit 3 of the operation register. The last one moves a store to
counter ``c ^ 8`` of the same row for the read, the forwarding and the write
alike, so no port can tell it apart. The control survivor leaves the
decision flag set for one cycle after a core reset that lands in the middle
of a decision, which no run yet times exactly.
