.. ==========================================================================
.. integration.rst
.. Notes for placing the write buffer in the controller
.. ==========================================================================

=================================
Write Buffer Integration Notes
=================================

1 Block
=======

``wb_top`` is a hard block of 391.9 x 461.7 um on ASAP7 (floorplan of run R15),
routed on M1 to M7 with its power mesh on M8 and M9. It holds four copies of
the hardened ``wb_slice`` and 49 SRAM macros. These notes give what the
controller must provide around it. The ports and their protocols are given in
the interface datasheet.

2 Placement and pins
====================

The pins of each interface stand on the edge that faces its partner, as given
in the table below.

================================== ========= =========================================================
Interface                          Edge      Partner and budget
================================== ========= =========================================================
store (st\_), ``core_rst_n``       west      transaction layer, abutting; 450 ps of input delay
``core_clk``                       west      at the spine's mid-height
drain (dr\_)                       east      flash back end; 625 ps of output delay, 625 ps on dr_ready
record (rec\_)                     north     FTL, at the mouth of the north channel; 550 ps
ring, ``ring_clk``, ``ring_rst_n`` south     ring neighbours at 4 ns each way
top scan (chains 0 to 7)           south     scan at 60% of the shift period
slice scan (chains 8 to 39)        west/east scan_in and scan_out 8 to 15 and 24 to 31 west, 16 to 23 and 32 to 39 east, at the spine's edges
================================== ========= =========================================================

The budgets count from the mean clock arrival at the block's port registers.
Every input and output is registered at its own edge, so the partner sees a
flop-to-pin path only.

3 Clocks and resets
===================

``core_clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz with no phase
relation between them. In scan shift both run at 100 MHz with ``scan_en`` at
1. Both resets are asserted asynchronously and released inside the block.
``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles.

A core reset alone ends a PU transfer on the drain port without ``dr_last``
and discards the records not yet taken. The flash back end and the FTL must
therefore share ``core_rst_n`` with the block, so that they drop the partial
PU and the records of its lines together with it. A ring reset alone leaves
the core and its configuration running.

``core_clk`` stands on the west edge at the spine's mid-height, and
``ring_clk`` at the middle of the south edge among the ring pins. Both are
timed with a BUFx4 driving them. Each must be driven from a buffer of that
strength or stronger placed at the pin, since the block's own tree starts at
the port. The clock figures of run R16 at SS under the grade (extracted,
derated late arrivals) are given in the table below.

==================================================== ==========================
Figure                                               Value
==================================================== ==========================
core_clk mean arrival at the top's port registers    599.2 ps (453.7 TT, 376.2 FF)
core_clk arrival at the slice clock pins             about 328 ps
core_clk mean register latency inside a slice        273.1 ps from its pin (views, no derate)
core_clk insertion, flat, latest sink                723.5 ps (target 595 ps, missed)
core_clk skew, flat, every register and macro        168.0 ps (target 100 ps, missed)
ring_clk mean arrival at its port registers          355.8 ps
==================================================== ==========================

The port budgets count from the mean arrival at the port registers, so a
partner that launches or captures at the clock port must allow 599 ps of
clock insertion at SS.

4 Power
=======

The block's mesh is fed at its bump sites on M9: a square array for each
rail at a 50 um pitch with 16 um pads, the VSS array shifted by half a pitch
both ways, 63 sites a rail on the die of run R16. The static IR drop budget of
2.5% per rail is shared out as 2.0% for the top's grid and 0.5% inside each
slice, with 1.5 mW counted for each SRAM macro. The measured figures of run
R16 are given in the table below (SS, 0.63 V).

======================================== ============ ==============
Figure                                   wb_slice     wb_top
======================================== ============ ==============
power, sign-off workload                 44.1 mW      250.0 mW
current at 0.63 V                        70 mA        397 mA
static drop, sign-off                    0.224%       1.19%
static drop, fed at its real feed points 0.57%        1.62%
======================================== ============ ==============

The top's figure holds the four slices. Inside a slice the drop at the
top grid's 558 crossings misses the slice's 0.5% share (see section 7).

6 Scan
======

The block has 40 scan chains, each held to one clock, so no chain needs a
lock-up element. Chains 0 to 7 are the top's and chains 8 to 39 are the
slices' (8 to 15 in ``u_slice0``, and so on), as given in the table below.
``scan_en`` at 1 selects shift in both clocks at 100 MHz. ASAP7's scan flop
has only an inverted output, so a chain's output is either true or
inverted, as the table of the scan check gives for each chain.

================= =========== ============ ==============================
Chains            Clock       Flops each   Ports
================= =========== ============ ==============================
0 to 6            core_clk    1,036-1,037  south edge
7                 ring_clk    190          south edge, 6 ns each way
8 to 39           core_clk    679-680      west and east edges (section 2)
================= =========== ============ ==============================

Every chain of both final netlists of run R16 shifts its own length with the
polarity listed (29,184 flops).

7 Open misses
=============

The open misses of run R16 are given in the table below, each with its
figure. The top's sign-off and the flat timing are the sources.

=================================== ========================== =============
Item                                Figure                     Target
=================================== ========================== =============
data transition at the top          158 pins, worst 187.4 ps   110 ps
clock pin transition at TT          88.5 ps (1 pin)            60 ps
port register skew at SS            72.3 ps (1 register)       62.5 ps
core_clk insertion, flat            723.5 ps                   595 ps
core_clk skew, flat                 168.0 ps                   100 ps
store data into the slices, flat    -14.2 ps setup (6 paths)   0
slice drop at the top's crossings   0.57% on both rails        0.5%
clock nets off their layer pair     22 slice, 30 top nets      none
=================================== ========================== =============

write_timing_model writes underated delays, and the top puts the grade's
cell derate on the views' clock-to-output arcs but on no constraint. On
the worst store data path into the slices the top's own timing read +50.3
ps at SS where flat timing read -14.2 ps (run R17). The view stage
therefore moves each input's setup and hold constraints by the gap between
its worst margin with the grade's derates and without them, measured on
the same extraction (19.2 to 50.7 ps of setup at SS, run R21); the
clock-to-output arcs and the clock latency stay as written. Flat timing
with both netlists stays the reference.

8 Hand-off set
==============

The hand-off set is written to ``build/handoff/set`` by ``make handoff`` from
the build folder of a full flow run. It is taken from the build as it
stands, and nothing is rebuilt: the target stops on any missing view,
database or report, and on a report that is older than a final database it
judges. ``make handoff-slice`` writes the slice's part alone to
``build/handoff/set_slice``.

The set contains the files in the table below.

====================================== =========================================================
File                                   Contents
====================================== =========================================================
wb_slice/wb_slice.lef                  slice abstract, obstructions on M1 to M6 over the outline
wb_slice/wb_slice_{ss,tt,ff}.lib       slice timing model at each corner, constraints derated
wb_slice/wb_slice_latency_*.txt        mean register clock latency of the slice in ps
wb_slice/wb_slice.v                    slice netlist, fillers and tap cells left out
wb_slice/wb_slice.spef                 slice parasitics from the final database
wb_slice/wb_slice_{func,shift}_*.sdc   slice constraints of each mode at SS, TT and FF
wb_top/wb_top.gds                      top layout with the four slices merged
grade/grade.py, grade/grade.tcl        grade set-up script and the derates that it wrote
grade/kit_files.tsv                    every kit file that grade.py read, with size and SHA-256
reports/\*.txt                         reports of the own checks (timing, layout, model, others)
MANIFEST.tsv, MANIFEST.sha256          SHA-256, size, source and generator of every file
====================================== =========================================================

Each view names its source database with its SHA-256, its generator and the
commit at which the set was collected in a comment header (``#`` in LEF and
SDC, ``/* */`` in Liberty, ``//`` in Verilog and SPEF). The GDS, the latency
files and the reports carry no header, so the manifest alone gives their
provenance. The manifest also records whether the flow's checksum of each
stage that wrote a view (``views.sum``, ``6_final.sum``) matches its inputs
at that commit. ``sha256sum -c MANIFEST.sha256`` checks the set.

The SDC files are written by sta from the mode files on the final netlist and
SPEF, with the grade's derates. The port budgets are set against a reference
register chosen at each corner, so each corner has its own file.

The top's GDS is streamed with the slice's GDS among its inputs, and the
collection checks that the ``wb_slice`` cell in it holds the same shapes as
the slice's own GDS. The SRAM macros have no layout in the kit and are empty
cells in both levels' GDS.

8.1 Slice timing model
----------------------

``make check-handoff-model`` sets the slice's SS and FF models against sta
runs of the slice's final netlist and SPEF with the views' own SDC (no
driver on the clock port, ``scan_en`` free): setup and hold constraints
against flat timing with the grade's derates, which the view stage adds to
them, and clock-to-output arcs and clock latency against flat timing
without derates. Each arc is judged against the bound in the table below.

==================== ===============================================================
Arc                  Bound
==================== ===============================================================
setup, hold          between the flat values with the SDC's driving cell and with an
                     ideal input, within 0.5 ps
clock-to-output      the flat delay of the slice's wire from its driver to the pin,
                     plus 0.5 ps, with the model read at the SDC's 5 fF plus the pin's
                     own capacitance
clock tree latency   0.5 ps
==================== ===============================================================

The setup and hold values are scalars, evaluated by ``write_timing_model`` at
an input transition of its own, so they are bracketed by the two input
conditions. The clock-to-output table takes the load as one lumped
capacitance at the driver, so it cannot show the slice's own wire to the
pin. ``make cases-handoff`` shows that the check fails on a model with one
setup arc raised by 20 ps, one clock-to-output arc raised by 3 ps and a
truncated model.

The figures of the signed-off slice (run R15) are given in the table below,
in ps.

========================================= ============ ============
Figure                                    SS           FF
========================================= ============ ============
setup and hold arcs compared              2,372        2,372
worst setup, model less flat (SDC drive)  -16.2        -6.6
worst hold, model less flat (SDC drive)   +16.2        +6.6
bracket width                             15.5 to 27.5 7.2 to 11.3
least room inside the bracket             3.4          1.8
clock-to-output arcs compared             1,290        1,290
worst clock-to-output, model less flat    -1.5         -1.4
least room to the clock-to-output bound   0.7          0.7
clock tree latency, model less flat       0.0          0.0
latest less earliest output arrival       27.8         14.0
========================================= ============ ============

Three limits of the model must be allowed for at the top. The model carries
no derate, so the grade reaches the slice's setup and hold values only in
flat timing. The model holds the latest clock-to-output arrival alone, up to
27.8 ps after the earliest at SS, so hold at the slice's outputs must come
from flat timing. Its setup values hold for a faster input than the SDC's
driving cell gives, and lie 12 to 16 ps (SS) below the flat values with that
cell, its hold values as much above. The eight combinational arcs from
``scan_en`` to ``scan_out`` are not checked.
