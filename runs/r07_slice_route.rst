.. ==========================================================================
.. r07_slice_route.rst
.. First routed, extracted and streamed slice
.. ==========================================================================

=====================
R07 Slice to GDS
=====================

1 Run
=====

``make final-slice`` from the placement of run R06, scripts of commit
81db212 up to detailed routing, 8 threads. The repair round on the routed
database (stage 5_4_eco) stopped in its detailed route, so the final stage
of commit 26c6a4e was run by hand on the routed database itself
(``FLOW_SOURCE=5_3_route``), and the GDS and the views at SS, TT and FF were
written from it. The full ``signoff run signoff/wb_slice.toml`` was then run
on that database.

.. image:: images/wb_slice_route.png
   :width: 400

2 Result
========

Detailed routing took 89 minutes and ended with no violation. The router's
first iteration left 15,550 markers, mostly end-of-line keep-out and spacing
on M2 and M3, the third 100 and the fifth none. The check of antennas found
none (the kit has no antenna rules). Timing below is at SS and FF with
extracted parasitics and the grade::

    final: cells 37562 (taps, fillers and macros left out), SLVT 11.2%
    Design area 13202 um^2 61% utilization.
    worst slack max -87.66
    worst slack min -75.02
    tns max -594.90
    clkbuf_leaf_8_core_clk/Y              110.00  138.20  -28.20 (VIOLATED)

The figures from placement to the final database are given in the table
below.

========================= ========= ========= ========= ========= =========
Figure                    5_place   5_1_cts   5_2_grt   5_3_route final
========================= ========= ========= ========= ========= =========
Cells (no taps, fill)     30,594    35,497    37,562    37,562    37,562
Hold buffers              0         3,384     4,443     4,443     4,443
Setup WNS (ps)            +124.3    -110.3    -203.6    -87.7     -87.7
Hold WNS (ps)             n/a       +3.4      -1.6      -75.0     -75.0
Utilization               57%       60%       61%       61%       61%
========================= ========= ========= ========= ========= =========

3 Causes
========

The setup misses are the bank SRAM write paths from the skid's bank
pointer (five endpoints, -87.7 to -54.5 ps). The hold misses end on the 24
registers without a clock gate. The tree builder balanced their branch
against its estimate of the gated branches with a chain of 18 delay
buffers, and they are clocked at 340 ps against 169 ps for the gated
registers that feed them at FF::

    14.7  291.8 ^ delaybuf_59_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    14.7  306.5 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     0.0  339.8 ^ u_alloc.pu_stall[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    -75.0   slack (VIOLATED)

The repair round on the extracted layout found the same figures, removed
16 buffers without loads (the scan_out constants left by the stitch),
changed 345 cells and rerouted 683 nets, then stopped in detailed routing::

    Error: checkConnectivity break, net dr_rsp_data[72]

Without that round the final netlist still has the eight scan_out ports on
two drivers each, which the sign-off's structure check reports.

4 Sign-off
==========

The full run took 21 minutes. 24 checks passed, 4 failed and 6 had
nothing to judge. Those that passed include gate
simulation, equivalence, routing, DRC, LVS, the grid, IR drop (0.38%,
at most 0.5%), clocks (clock skew 83 ps) and
mutants. It failed on these items::

    fail drivers: 8 nets with drivers that can fight ... scan_out[0], ...
    fail setup/func/SS: -0.20996 ns, u_skid.bank_ptr[0]$_SDFF_PP0_/QN to
         u_banks.g_bank[7].u_bank.u_macro/wd_in[14]; 182 of 11916 endpoints miss
    fail hold/func/FF: -0.012745 ns, st_addr[37] to u_skid.g_entry[3].addr[37]$_DFF_P_/D;
         87 of 11916 endpoints miss
    fail slew/func/SS: 172 pins over; worst wire13086/A 0.3161 ns,
         u_banks.g_bank[0].u_bank.u_macro/clk 0.3158 ns
    error run: runs/signoff.csv has no row for wb_slice

The sign-off's setup figure is 122 ps worse than the flow's, and its hold
figure 62 ps better. Its timing reads one corner per session, while the
flow repaired with SS and FF loaded together. The SRAM clock pins' 316 ps
of transition, which the flow's report did not list, slows the SRAM write
path. The power of the workload is 44.2 mW with the ten macros at 1.5 mW.
The misses stand in signoff/pending. The own checks on the same database
give these results:

- check-scan-slice: the 8 chains shift with their listed lengths (679 or
  680) and polarity, and the run fails on the scan_out nets' second drivers.
- check-layout: SLVT 11.2% passes; utilization 60.7% against 46.8 to 57.2%
  fails; 17 trunk nets run 557 of 2,112 um off M5 and M6 and fail.

5 Next
======

The branch of ungated registers needs its delay chain removed or shortened
after the tree, the repair round must reroute without breaking a port
net's connectivity, and the stitch itself should drop the constant's cone.
The slice's clock latency for the top's tree is 282.6 ps at SS (mean over
registers, from the SS view's session).
