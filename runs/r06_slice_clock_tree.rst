.. ==========================================================================
.. r06_slice_clock_tree.rst
.. First clock trees, scan chains and global routes of the slice
.. ==========================================================================

================================
R06 Slice Clock Tree and Routing
================================

1 Run
=====

``make final-slice`` on the scripts of commit 2c7e7f7 and their later
fixes, 8 threads, repair at SS and FF in one session. Scan swap and stitch
ran before and after global placement, the clock tree with the kit's tree
builder, then global routing. Four tree and route attempts were made on the
same placement before the one that went on to detailed routing.

2 Clock tree
============

The tree builder takes the 118 clock gates as the sinks of the root tree
and builds one tree below each gate. It clocks the SRAMs with the
registers, and then late against the registers that feed their write data.
At FF the bank SRAM clock arrived at 291 ps, the skid registers that drive
its data at 190 ps, and the SRAM's 50 ps of hold left 703 write-data pins
failing by up to 79 ps::

    u_banks.g_bank[6].u_bank.u_macro/wd_in[9]   -78.7 (VIOLATED)
     69.6  291.3 ^ u_banks.g_bank[6].u_bank.u_macro/clk (fakeram_256x64)

Two attempts to hang the SRAM clock pins on the tree ahead of the registers
(on the net nearest the SRAM that feeds clock gates, and on the net whose
arrival met a target 70 ps ahead) both put several banks on one net along
the north edge. The clock net repair then chained buffers along it and
clocked the banks later, not earlier (up to 462 ps at SS). The stock tree
with the SRAMs on it was kept. The slice clock pins at the top are hung by
target arrival, each on a net of its own.

Hold repair after the tree was the largest cost. The table below gives the
attempts in order.

====================================== ========= ========== ============ =========
Attempt                                Hold      Hold       Register     Area
                                       endpoints buffers    spread (SS)  (util.)
====================================== ========= ========== ============ =========
SRAMs hung, chains by location         5,617     6,572      292 ps skew  stopped
SRAMs hung on separate nets            5,380     7,974      264-363 ps   61%
Stock tree, chains by location         6,016     11,426     287-388 ps   62%
Stock tree, chains by clock gate,      3,054     3,384      302-371 ps   60%
delay cells allowed for hold
====================================== ========= ========== ============ =========

At FF on the stock tree, the failing hold endpoints before repair were
1,914 scan inputs, 1,665 data inputs (mostly the store port into the skid
registers, whose clocks lag the registers' mean) and 703 SRAM write-data
pins. Ordering each chain by clock gate keeps consecutive flops on one
gated branch, so most shift paths need no buffer. The kit's delay cells
(HB*xp67), which its list of cells not to use bars, took the rest with a
third of the buffers.

3 Global routing
================

The first global route after the tree read -817 ps of setup. A net of the
issue stage's address ran 300 um on M2 and M3 from one buffer, 434 ps of
wire delay::

    53.3   32.0   53.0  479.9 v place10855/Y (BUFx5_ASAP7_75t_L)
     1.5   39.3  434.3  914.2 v _24726_/Y (XOR2x2_ASAP7_75t_R)

Repair had buffered wires up to the resizer's default of 151 um, which the
placement estimate (0.032 ohm/um) passed. Wires are now buffered every
60 um from placement on. With 11,426 hold buffers the router ran 50 minutes
of congestion iterations without converging and was stopped. With 3,384 it
converged with no overflow in 12 iterations, at an adjustment of 0.20.
Setup then read -142.7 ps and hold -83.1 ps on global-route parasitics, and
repair brought them to +0.2 ps and -1.6 ps, before hold repair with
``-allow_setup_violations`` moved setup to -203.6 ps. The remaining setup is
left to the repair round on the extracted layout.

4 Not checked
=============

No attempt was timed flat with the top. The trunk layers of the tree were
read from the global route's guides only: the nets above the clock gates
used M5 and M6 apart from pin stubs, and the leaf nets M1 to M3.
