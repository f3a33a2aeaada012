.. ==========================================================================
.. plan.rst
.. Specification of the log-structured write buffer
.. ==========================================================================

=============================================
Log-Structured Write Buffer Specification
=============================================

1 Design
========

The write buffer sits between the CXL transaction layer and the flash back
end of the drive controller. It accepts one 64-byte store per cycle, appends
it to a hot or a cold log in one of four slices, emits a 64-bit location
record to the FTL for every append, and drains full 16 KB program units (PU)
to flash at one line per cycle. It is built on ASAP7 at 800 MHz for the
long-life grade in two levels. ``wb_slice`` is hardened once and placed four
times, and ``wb_top`` holds the spine logic, the staging buffer, the record
FIFO and the configuration ring. What is seen at the ports is specified in
the interface datasheet, which this document does not repeat.

The main figures are given in the table below.

======================== ==========================================================
Item                     Value
======================== ==========================================================
core_clk                 1.250 ns (800 MHz), SS 0.63 V 100 C, hold also at FF
ring_clk                 10 ns (100 MHz), asynchronous to core_clk
throughput               one store and one drained line per cycle
SRAM macros              10 per slice, 9 at the top, 49 in all
sizing parameter         ``SKID_DEPTH`` of ``wb_slice``, floor 4 (section 5)
slice outline            near 1.4:1 at 52% utilization (section 9)
top outline              2 x 2 slices around a horizontal spine (section 9)
======================== ==========================================================

2 Units
=======

2.1 Top
-------

The units of ``wb_top`` are listed in the table below.

=============== =================================================================
Module          Function
=============== =================================================================
wb_ingress      store input register, slice select, credit counters, ``st_ready``,
                spine register
wb_pu_ctrl      close rules, PU numbers, close pulses, idle time-out, flush
wb_drain        drain scheduler, slice read requests, 4:1 return select, staging
                buffer of two PU banks, drain port registers
wb_record       per-slice record queues, round-robin merge, 128 x 64 FIFO, record
                port registers
wb_ring         five ring nodes on ring_clk and their crossings into core_clk
wb_regs         configuration and status registers in the core domain
=============== =================================================================

2.2 Slice
---------

The units of ``wb_slice`` are listed in the table below.

=============== =================================================================
Module          Function
=============== =================================================================
wb_skid         ``SKID_DEPTH`` store entries, also the write-data store
wb_issue        issue slot, read/write phase, sweep slot, retry
wb_heat         heat table access, row forwarding, sweep update
wb_index        index table access, way metadata flops, set forwarding
wb_alloc        hit and free-way choice, stream choice, slot allocation,
                fill state, record build
wb_banks        eight 256 x 64 banks, drain reads and append writes
=============== =================================================================

2.3 Wrappers
------------

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers listed in the table below.

==================== ==========================================================
Module               Contents
==================== ==========================================================
wb_sram_256x64       fakeram_256x64 (heat table, data banks)
wb_sram_64x256       fakeram7_64x256 (index)
wb_sram_256x128      fakeram_256x128 (staging buffer)
wb_regfile_128x64    fakeregfile_128x64 (record FIFO, separate read and write
                     ports)
wb_clock_gate        ICGx1_ASAP7_75t_R, enable ORed with reset, test enable on
                     ``scan_en``
wb_sync              two-flop synchronizer
wb_reset_sync        asynchronous assertion, two-flop synchronous release
==================== ==========================================================

The behavioural models of the four macros are the project's own. A write
replaces the addressed word, and a read returns the word at the address on
the edge after the access.

3 Slice interface
=================

Every slice input is driven by a top register and captured by a slice
register, and every slice output leaves a slice register. All slice pins lie
on the edge that faces the spine. The ports of ``wb_slice`` are given in the
table below.

===================== === ===== ==========================================================
Port                  Dir Width Function
===================== === ===== ==========================================================
core_clk              in  1     core clock
core_rst_n            in  1     synchronous reset from the top, active low
st_valid              in  1     store for this slice
st_addr               in  46    line address
st_data               in  512   line data
st_credit             out 1     one skid entry was freed (one-cycle pulse)
dr_rd_valid           in  1     drain read request
dr_rd_slot            in  8     slot {stream, half, line[5:0]}
dr_rsp_valid          out 1     drain read data valid, fixed latency
dr_rsp_data           out 512   drain read data
dr_rsp_live           out 1     slot valid bit of the line read
rec_valid             out 1     record push (one-cycle pulse)
rec_data              out 62    record without its slice field
rec_credit            in  1     one record queue entry at the top was freed
pu_close              in  2     close the open PU of the stream (one-cycle pulse)
pu_done               out 2     the slice has filled its quarter of the open PU
pu_stall              out 2     close rule 2 request
pu_setfull            out 2     close rule 3 request, at most one bit set
pu_used               out 2     the slice's quarter of the open PU holds a line
pu_quiet              out 2     no append waits for a bank write in a closed quarter
pu_ready              out 1     the clear after reset is done
cfg_threshold         in  4     HEAT_THRESHOLD
cfg_sweep_interval    in  8     SWEEP_INTERVAL
stat_appends          out 16    APPENDS
stat_rewrites         out 16    REWRITES
stat_setfull          out 16    SET_FULL
scan_en               in  1     scan shift enable
scan_in               in  8     scan chain inputs
scan_out              out 8     scan chain outputs, tied low in the RTL
===================== === ===== ==========================================================

Stream 0 is cold and stream 1 is hot. The slot number is
``{stream, half, line}``, so bits 7:6 name the quarter.

The slice's record ``rec_data[61:0]`` holds, from bit 0, the line address
(46 bits), the line in the quarter (6), the hot bit (1), the PU number (8)
and the superseded bit (1). The top inserts the two slice bits at 47:46 of the
port record.

4 Store pipeline
================

4.1 Cycle plan
--------------

Edges are counted from the store handshake at the top port (edge 0). The
pipeline is given in the table below.

===== ===========================================================================
Edge  Stage
===== ===========================================================================
0     store accepted (``st_valid`` and ``st_ready``) into the west-edge input
      register with its decoded slice, slice credit taken
1     spine register
2     skid entry written, set and heat hashes computed into the entry
3-4   issue: index and heat read addresses captured by the macros (even phase)
4-5   read data registered, way metadata and free ways registered
5-6   hit, free way, stream, slot and record decided: update register
6-7   index and heat writes captured by the macros (odd phase); bank write
      and credit return at the same edge or, behind a drain read, one later
===== ===========================================================================

Store to index update is therefore at most 7 edges without contention,
within the 8 that the requirements allow. The
slice keeps a phase bit. Read addresses are presented on even-phase edges and
writes on odd-phase edges, so one operation issues every two cycles at most,
and the single-port index and heat macros each take one read and one write
per operation.

4.2 Forwarding
--------------

An operation reads its index row and heat row two edges after the preceding
operation read its rows, and one edge before that operation's write lands.
When the two operations name the same index set, the second takes the index
row from the update register instead of the macro. The same holds for the
heat row, whether the preceding operation was a store or a sweep. Only the
immediately preceding operation needs forwarding. Way metadata flops are
written on the update edge, before the next operation samples them.

4.3 Issue, sweep and retry
--------------------------

The head skid entry that has not been allocated issues at the next even-phase
edge, with the macro addresses taken straight from the entry, so the macros
capture them at edge 4 or 5. Every ``SWEEP_INTERVAL``-th even-phase edge is reserved for a sweep
operation, which reads heat row ``sweep_row``, halves its 16 counters, writes
it back through the same stages and advances ``sweep_row``. A reserved slot is
taken by the sweep even if a store is waiting, so the sweep is never starved.

A store that cannot be allocated (no released slot, full set, or no record
credit) writes nothing. It is cancelled, and so is a store issued behind it,
and the store issues again at the next free even-phase edge. A sweep issued
behind it goes on, so that the sweep is not starved by a waiting store. Stores of a
slice are therefore allocated in acceptance order.

4.4 Allocation
--------------

The fill state of each stream holds the filling half, the number of slots
filled in it (0 to 64), the ``ahead`` bit, the PU number and a generation bit
for each half. The slot for a store of stream ``s`` is ``{s, half, count}``.
It can be taken only when the drain has read line ``count`` of the half's
previous contents, which the per-half drained counter shows (``drained >
count``). The drained counters are 64 after reset, and a drain read of line
``k`` sets the counter of its half to ``k + 1``. When the 64th slot is taken
the slice moves to its other half and sets ``ahead``. The half that is left
gets a drained counter of 0 and a new generation, and its closed contents
keep the old one. A close pulse clears ``ahead`` where it is set, and
elsewhere moves the slice to the other half in the same way, leaving the rest
of the quarter as padding. A slice that is ahead and has already filled its
next quarter as well moves on again at the close and stays ahead. An
allocation decided on the same edge as a close is applied first.

A way holds a 46-bit tag and an 8-bit slot in the index macro (way ``w``
holds the tag in bits ``64w+45`` to ``64w`` and the slot in ``64w+53`` to
``64w+46``). Heat counter ``c`` is nibble ``c[3:0]`` of row ``c[11:4]``. Its valid bit, its quarter and the generation of
its half are flops. On a hit the way moves to the new slot. The earlier copy's
slot valid bit is cleared only when the slot still holds that copy, which
is the case when the slot's own generation flop equals the way's generation
and the slot valid bit is still set. This settles the case of a line whose
slot was drained and refilled before the line was stored again. On a miss
the lowest free way is taken. Way metadata and the slot flops are written on
the edge after the update edge, together with the index write, and are
forwarded into the next operation. When a drain read and a supersede meet on
one slot at that edge the drain read goes first, so the line leaves live. When the drain has read all 64 lines of a
quarter, every way whose quarter and generation name those contents is
freed in one cycle. Before that, a way of a half's previous contents (its
generation differs from the half's) counts as free once the half's drained
counter is above the line of its slot, because the drain has read the line
that it maps. The read stage compares the slot lines of the row it reads
with the drained counters and registers, for each way, whether it is free,
so the decision takes the lowest free way and sees a full set only when no
way is free. A store that waits keeps the slot lines of its set, and the
full-set flag that counts ``SET_FULL`` and feeds close rule 3 leaves out the
ways whose lines have been read in the same way. A drain read clears the slot valid bit of the slot it
reads.

4.5 Banks and credits
---------------------

The eight banks are read and written together as one 512-bit line. A drain
read has priority over an append write. Appends are written in allocation
order, one per cycle at most, and the skid entry and its credit are released
on the bank write edge. The quiet flag of a stream is set when no allocated
skid entry waits for its bank write in a quarter of the stream that the slice
is not filling.

5 Credit loop and skid depth
============================

A store's credit is taken at its acceptance edge and can be used again at
the edge shown in the table below, counted for the slowest case without
contention.

================================================== =====
Step                                               Edges
================================================== =====
acceptance to skid entry written                   2
wait for an even-phase issue edge                  2
reserved sweep slot ahead of it                    2
issue to bank write                                3
bank write behind a drain read                     1
credit pulse registered in the slice               0
spine register at the top                          1
``st_ready`` register updated                      1
next acceptance that can use the credit            1
total loop ``L``                                   13
================================================== =====

With balanced addresses a slice receives one store every 4 cycles, so at most
``ceil(L / 4)`` = 4 of its credits are out at once. Because ``st_ready`` is a
register that cannot know the next address, every slice must hold one credit
for the next store, which the fourth entry covers, since the store accepted
at the edge where a credit returns already counts that credit. The floor of
``SKID_DEPTH`` is therefore 4. The loop has no edge to spare at that depth:
one more register anywhere on it needs a fifth entry. A slice moving to the next half needs no close
and no pause, since it can run one PU ahead, so a PU boundary adds nothing to
the loop. The slice index is ``L[1:0]`` with no fold of upper bits, because
a fold would change the slice order at the boundary of the folded field and
give one slice two stores on consecutive edges.

6 PU control
============

The top numbers the PUs of each stream and keeps, for each, its state:
open, closed, being drained or done. A close pulse is sent when a close rule
of the interface datasheet holds and the drain of the previous PU of the
stream has started. After a close of a stream the top ignores the slices'
requests for that stream for 6 cycles, the time for the close to reach the
slices and their flags to return, so one event closes one PU. At most one
close is sent per cycle, the cold stream first.

Closed PUs wait in a queue in close order. The drain starts the head PU when
6 cycles have passed since its close, all four slices show ``pu_quiet`` for
its stream, and a staging bank is free. It then issues 256 reads, one per
cycle, to slice ``offset mod 4`` at slot ``{stream, PU number mod 2, offset /
4}``. The responses return at a fixed latency and are written to the staging
bank. A staging bank is read out to the drain port only when it holds a whole
PU. It is released line by line, and its refill starts when its read-out has
reached line 251, since the slice reads are requested about five cycles
before their data is written. A line is requested only once the line that it
replaces has been read, and only while that read-out is moving. When a write
and a read want one macro in the same cycle the write goes first, and the
two-entry prefetch queue of the drain port covers the lost read. The write of
one bank and the read of the other then run side by side, so the drain stays
at one line per cycle with one PU of latency. The closed-PU queue has two
entries, because each stream can have at most one closed PU whose drain has
not started.

A close of PU ``n+2`` of a stream reaches the slices only after the drain of
PU ``n+1`` has started, so line 63 of PU ``n`` has always reached every slice
one edge earlier. That edge is what lets a slice free the ways of PU ``n`` and
reset the drained counter of its half in the right order.

7 Clocks, resets and test
=========================

core_clk enters at the west edge. A trunk of its own reaches the four slice
clock pins, at the middle of each slice's spine edge: BUFx12f buffers at
most 50 um apart run from the port along the spine's mid-line and round the
staging row to a branch point at the mouth of the north and south channels,
and an H of equal branches (BUFx16f at each branch point) ends 3.5 um from
each pin, 10 to 11 buffers and 205 um from the branch point to every pin.
The tree builder clocks the spine's own clusters from the same port. Inside a slice the trunk runs on M5 and M6 to the clock
gates. The nets below the last gating level may use any signal layer; at
the top they are routed as signal nets while the global route is made, and
the top's clock nets route without the tree builder's double spacing (run
R12). There is no gate at the root of either level. At least 95% of flops
sit behind ``wb_clock_gate`` instances, one per register group, with test
enable on ``scan_en``. Every flop except those of the reset synchronizers has
a synchronous reset, and every clock gate enable is ORed with the reset.

The clock budget is measured at SS under the grade. A trunk segment of one
BUFx12f and 38 to 42 um of wire takes 22.4 to 23.9 ps (0.55 to 0.60
ps/um), a branch point 28 ps, the first segment from the port 27.4 ps and
the last buffer before a pin 21 ps (placement estimates, run R14). The slice
pins are aimed at the top registers' mean arrival less the slice's own mean
register latency, 272.7 ps at SS (run R14's slice, whose sign-off reads
308.7 ps of latency and 67.7 ps of skew). On run R14's first top the trunk
reached the four pins at 268.1 to 269.1 ps for a target of 270.6 ps. The
farthest pin is about 361 um of wire from the port, so the trunk alone
takes some 250 ps, and with the slice's own 273 ps the flat insertion
cannot come much under 525 ps. That leaves about 45 ps against the aim of
570 ps and 70 ps against the 595 ps cap, provided the top's own registers
are balanced to the same arrival.

The slice's leaves are held to 30 um of spread: the tree builder's
clustering bounds no leaf's span, and one leaf of 8 output registers 176 um
apart read 70.1 ps at TT against 60 (run R14).

``core_rst_n`` and ``ring_rst_n`` are released through ``wb_reset_sync``.
The top passes a registered synchronous reset to each slice. The core reset
reaches every core flop within 4 cycles of its assertion (two synchronizer
stages being bypassed by the asynchronous assertion, then the top register
and the slice input register), so 16 cycles is a safe minimum. The ring
reset reaches every ring flop at its assertion, and 4 cycles leave the
synchronizer at the active level for two full cycles.

Each ring node crosses into the core domain through a four-phase handshake
on levels. The ring side raises its request with the frame's command held
stable, the core side carries out the command when it sees the request high
and its acknowledge low, then raises the acknowledge, and drops it when the
request is low. The ring side takes the response when it sees the
acknowledge high and drops the request. It raises a new request only while
it sees the acknowledge low, so a stale acknowledge left by a ring reset is
never taken for a response. Because the core side reacts to levels, a core
reset in the middle of a handshake makes the core carry the command out
again once its reset ends.

Scan has 8 chains per slice and 8 at the top. Chains do not mix clocks, and
top chain 7 holds the ring_clk flops. In the ``shift`` mode both clocks run
at 100 MHz, ``scan_en`` is 1 and the resets are held inactive. Each
``scan_out`` port at both levels is driven through an AND gate with
``scan_en``, which the scan stitch adds, so that in the functional mode the
port holds at 0, as the RTL's tie does, and carries no timing path: the
slices' clock arrives after the top's registers, and their chains' last
flops could not meet a functional output budget at the top.

8 Timing
========

The grade set-up derates late cell delays by 1.113 (5% OCV times 6% end of
life) and the typical-only SRAM views by 1.166, nets by 5% early and late,
and cells by 5% early (10% on the SRAMs). Uncertainty is 38 ps for setup and
8 ps for hold. The SRAM clock-to-output of 218 ps becomes 254 ps under the
grade, so every macro output is registered before any logic. Slice ports are
budgeted at 60% of the period outside the slice and 40% inside.

9 Floorplan
===========

The slices sit 2 x 2 around a horizontal spine. The north slices are placed
R0 and the south slices MX, so every slice has its pins on the edge facing
the spine. The channel between the two slices of a row is at most 12 um. In
a slice the eight banks stand in one row along the outer edge and the index
and heat macros sit near the centre. The banks are turned upside down (R180
and MX in their mirrored pairs), so that each clock pin, at the top of the
macro's pin edge, faces the rows below the bank row. In the spine the store registers sit at
the west edge, the ingress, record merge and ring at the centre, and the
eight staging macros in a row in the east half. The row ends 40 um short of
the east edge, where the drain port's registers sit by their pins.

9.1 Sizes
---------

The slice's outline follows from its final cell area, since scan, the clock
tree and hold repair grow the synthesized cells by half: 3,412 um2 from
synthesis and 5,131 um2 of cells and taps in run R13's final database. With
the ten macros' 7,876 um2, a core at 52% utilization needs 25,013 um2. At
1.4:1, rounded to whole rows and sites, the core is 187.06 x 133.38 um and
the die 189.22 x 135.54 um (25,647 um2). Run R14's final slice holds 4,958.5
um2 of cells, 51.4% of that core. An outline sized from the first synthesis
(174.3 x 124.2 um) ended at 60.1% (run R13).

The bank row stands on the outer edge. On the spine edge, by the pins, it
gave 8% more placed wire (296,862 against 273,928 um), 31 ps of setup slack
against 154 ps after placement, and a global route that needed extra passes
where the outer row routed with none (run R14).

Each slice holds 30,095 cells when placed with its scan chains and
34,398 in its final database (run R15), and the whole design holds about
189,000 placed cells with the top's own, against the first estimate of
111,000.

The top's outline follows from the slice and the staging row. Two slices and
a channel of 10.8 um give a core 389.8 um wide. The spine holds the 84 um
high staging macros with their halos and a band of 50 um of rows above and
below them, which gives 188.5 um. The die is 391.9 x 461.7 um with its
margins (run R15; 366 x 423 um with the slices of run R13). The top's own
logic places as 51,658 cells with its repair buffers, three times the
first estimate, and the bands keep the spine at 68%. With run R14's larger
slices, 40 um bands left 509 overflows at the north channel's mouth after
the global route's 15 extra passes, and 50 um bands none. Narrower bands left too few tracks near the die's centre, where the slices'
response buses, the staging macros' read data and the drain's capture
registers meet: with 20 um (die 366 x 383 um, 77%, run R10) the global
route overflowed there, and with 30 um (366 x 403 um, 74%) it ended only at
a 5% layer adjustment, on which the detailed route did not converge (run
R12). With 40 um it ends at the slice's 20% and the detailed route
converges in ten passes (run R13). Soft
placement blockages in the spine beside the mouths of the channels between
the slices (22 x 28 um west of the north channel, 49 x 24 um east of the
south one) keep the placer's cells out of the corners where the record and
ring ports meet the slices' pin rows (run R12).

10 Power
========

Each level has M1 rails and M5 and M6 straps. The slice brings its grid up to
M6 as pins, and the top joins it from an M8 and M9 mesh through M7. Static IR
drop is shared out between the levels, because their drops add: 0.5% of the
supply inside the slice and 2.0% at the top, with 1.5 mW for each SRAM
macro. The top's run must carry the whole load of the four slices at their
supply pins. The sign-off command loads each hardened block at the top with
the power of the block's own run, which holds its ten macros at 1.5 mW and
its cells at the workload's activity, so the slices' 60 mW of SRAM and their
cells are counted in the top's 2.0%. The top is fed at its bump sites on M9,
through an M8 and M9 mesh of 2.0 um straps on a 6 um pitch.

The slice's 0.5% is held at the feed points that the top gives it, the
M6 and M7 vias where the top's M7 straps cross the slice's M6 supply pins,
with the slice's full vectorless load at SS, because that is how the slice
is supplied in place. Sign-off feeds the slice over all its M6 pin shapes
at the workload's power, which reads lower (0.238%, run R14). Fed at every
M6 pin every 1.36 um, the slice still drops 0.53% on VDD (scratch study on
run R14's slice), so the rest lies in the slice's own grid at its clock
buffers, and the top's M7 pitch cannot meet the 0.5%. The whole design's
2.5% per rail is the bar that the two shares serve.

11 Verification
===============

The index and PU protocol is model-checked by two Murphi models (``make
model``). A Python reference model of records and drained lines is checked
against the block by the top-level testbench, which prints the figures
``store_per_kcycle`` and ``drain_per_kcycle``.
