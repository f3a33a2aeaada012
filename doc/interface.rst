.. ==========================================================================
.. interface.rst
.. Ports, registers and ordering rules of wb_top
.. ==========================================================================

=================================
Write Buffer Interface Datasheet
=================================

1 Overview
==========

``wb_top`` accepts one 64-byte store per ``core_clk`` cycle, appends it to a
hot or a cold log, emits one 64-bit location record for every append and
drains full 16 KB program units (PU) to the flash back end at one line per
cycle. Configuration and status registers are reached over a byte-wide ring
on ``ring_clk``. Every output of the block comes from a register, and every
transfer uses a valid/ready handshake in which a transfer takes place on a
rising clock edge at which both valid and ready are 1. A source never lowers
valid, and never changes the data, while a transfer is pending.

Addresses are line addresses (``st_addr``), so line ``L`` covers bytes
``64L`` to ``64L+63``. Byte ``b`` of a line is ``st_data[8b+7:8b]``.

2 Ports
=======

2.1 Port list
-------------

The ports of ``wb_top`` are listed in the table below. Directions are seen
from the block.

============== === ===== ====== ==============================================
Port           Dir Width Clock  Function
============== === ===== ====== ==============================================
core_clk       in  1     --     core clock, 800 MHz
core_rst_n     in  1     async  core reset, active low
st_valid       in  1     core   store valid
st_ready       out 1     core   store ready
st_addr        in  46    core   line address of the store
st_data        in  512   core   line data
dr_valid       out 1     core   drained line valid
dr_ready       in  1     core   flash back end ready
dr_data        out 512   core   drained line data
dr_last        out 1     core   line 255 of a PU
dr_hot         out 1     core   the PU belongs to the hot stream
dr_live        out 1     core   the line is the newest copy of its address
rec_valid      out 1     core   record valid
rec_ready      in  1     core   FTL ready
rec_data       out 64    core   location record (section 4)
ring_clk       in  1     --     ring clock, 100 MHz
ring_rst_n     in  1     async  ring reset, active low
ring_in_valid  in  1     ring   ring input byte valid
ring_in_ready  out 1     ring   ring input ready
ring_in_data   in  8     ring   ring input byte
ring_out_valid out 1     ring   ring output byte valid
ring_out_ready in  1     ring   next device ready
ring_out_data  out 8     ring   ring output byte
scan_en        in  1     --     scan shift enable, 0 in functional mode
scan_in        in  40    --     scan chain inputs
scan_out       out 40    --     scan chain outputs
============== === ===== ====== ==============================================

Scan chains 0 to 7 belong to the top, chains 8 to 15 to slice 0, 16 to 23 to
slice 1, 24 to 31 to slice 2 and 32 to 39 to slice 3. The chains are stitched
after synthesis. In the RTL ``scan_out`` is tied low and ``scan_en`` only
reaches the clock gates' test enables. In the layout each ``scan_out`` port
is the AND of its chain's last flop and ``scan_en``, so it is 0 whenever
``scan_en`` is 0.

2.2 Handshake timing
--------------------

``st_ready``, ``dr_valid``, ``rec_valid``, ``ring_in_ready`` and
``ring_out_valid`` are register outputs gated by the released reset of their
domain, so each falls without a clock edge when its reset is asserted.
``st_ready`` does not depend on ``st_valid`` or ``st_addr`` in the same cycle.
A store offered while ``st_ready`` is 0 waits, and ``st_ready`` may rise at
any cycle.

3 Store path
============

3.1 Slice and hashes
--------------------

A store is assigned to slice ``st_addr[1:0]``. Inside the slice two hashes of
the line address ``L`` are used, defined below with ``^`` for exclusive OR.

========= ===== ================================================================
Hash      Width Definition
========= ===== ================================================================
set       6     L[7:2] ^ L[13:8] ^ L[19:14] ^ L[25:20] ^ L[31:26] ^ L[37:32]
                ^ L[43:38] ^ {4'b0, L[45:44]}
heat      12    L[13:2] ^ L[25:14] ^ L[37:26] ^ {4'b0, L[45:38]}
========= ===== ================================================================

The four lines of an aligned group (``L[1:0]`` = 0 to 3) have equal set and
heat hashes, each in its own slice.

3.2 Stream choice
-----------------

Each slice holds 4,096 saturating 4-bit heat counters, cleared at reset. The
counter named by the heat hash is incremented (saturating at 15) when a store
is appended. The store goes to the hot stream when the incremented value is
greater than the slice's ``HEAT_THRESHOLD`` register, and to the cold stream
otherwise. A store that waits (section 3.5) changes no counter until it is
appended. A background sweep halves (shifts right by one) the 16 counters of
one table row at a time, in row order 0 to 255, using one issue slot of
every ``SWEEP_INTERVAL`` slots of the slice's pipeline (specification, section
4.3).
A sweep and a store on one row are applied in the order of their slots, and
no increment or halving is lost.

3.3 Program units and records
-----------------------------

Each slice holds 256 line slots in two halves per stream of 64 slots each. A
PU of a stream is made of one 64-line quarter from each slice. Its 256 lines
are drained in the order ``offset = 4 x line + slice``, line 0 to 63. PUs of a
stream are numbered from 0 after reset, and the number modulo 256 is carried
in each record. A store is appended to the next free slot of its slice's
quarter of the stream's open PU. When that quarter is full the slice goes on
in its quarter of the next PU of that stream, so a slice can run one PU ahead
of the others.

The open PU of a stream is closed when any of the following holds:

1. every slice has filled its quarter of the PU;
2. a slice holds a store for the stream that it cannot append because its
   quarters of the open PU and of the next PU are both full;
3. a slice holds a store whose line misses in a full index set (section
   3.4), and the stream has most of that set's ways in quarters of the slice
   that have not been closed, including the full quarter of the open PU of a
   slice that runs ahead (the cold stream on a tie, no close where neither
   has any);
4. a flush is in progress (section 6.2), or no store has been accepted for
   ``IDLE_TIMEOUT`` cycles, and the PU holds at least one line.

A close is taken only after the drain of the stream's previous PU has
started. The idle time-out closes each stream's non-empty open PU once per
idle period. Once those closes are done a new idle period begins, so a PU
that a slice running ahead had already begun is closed one period later. Lines of a closed PU that no store filled are padding. They are
drained with ``dr_live`` at 0, and have no record. Closed PUs of both
streams are drained in the order in which they closed, each as one run of
256 lines ending with ``dr_last``.

3.4 Index and rewrites
----------------------

Each slice keeps a 4-way index of 64 sets, selected by the set hash, that maps
a line to the slot of its newest copy in the buffer. A store whose line hits
a way appends a new copy in a new slot, marks the earlier copy superseded and
moves the way to the new slot. A store that misses takes a free way. A way
is free once the drain has read the line that it maps. A line counts as
drained once the drain has read it from its slice, which can be long before
it leaves the drain port. A line already drained, or whose slot has been
refilled, is never marked by a later store.

An index set is full when each of its four ways maps a line that the drain
has not read. A store that misses in a full set waits, and the store port
applies back-pressure once the slice's skid buffer is full. It is appended as
soon as the drain has read the line of one of the set's ways. Balanced
addresses (section 3.6) never fill a set. Other addresses can, for example
lines of one slice that share a set hash, and then back-pressure the store
port.

3.5 Back-pressure
-----------------

The block stops accepting stores (``st_ready`` = 0) when any slice might not
be able to take one more store, during reset and the clear that follows it
(section 6.1), and during a flush (section 6.2). A store waits inside its
slice when its quarter has no free slot that the drain has released, when its
index set is full, or when the record path is full because ``rec_ready`` has
been low.

3.6 Throughput
--------------

Addresses are balanced when, in the stream of accepted stores, every four
consecutive stores go to four different slices and the stores of each stream,
taken alone, rotate over the four slices and fill consecutive aligned groups
of four lines (``L[1:0]`` = 0 to 3, in any order within a group). Consecutive
line addresses (``L``, ``L+1``, ``L+2``, ...) are balanced while they all go
to one stream. With balanced addresses, ``dr_ready`` and ``rec_ready`` held at
1 and no flush, ``st_ready`` stays at 1, and ``dr_valid`` stays at 1 once the
first PU of the run has reached the drain port, apart from one pause of up to
two cycles between two PUs, which an odd ``SWEEP_INTERVAL`` can cause. The
block then takes one store and delivers one line per cycle (51.2 GB/s each
way at 800 MHz).

4 Record port
=============

A record is emitted for every appended store. Records of one slice leave in
the order of their appends, so two records of one line leave in store order.
Records of different slices are merged round robin and may leave in any order
relative to each other. A record may leave before or after its line leaves
the drain port. The record format is given in the table below.

======= ===== ===================================================================
Bits    Field Meaning
======= ===== ===================================================================
45:0    line  line address of the store
47:46   slice slice that holds the copy
53:48   line  line of the copy within its quarter, 0 to 63
54      hot   1 for the hot stream
62:55   pu    PU number of the stream, modulo 256
63      sup   1 when this store marked an earlier copy superseded
======= ===== ===================================================================

The copy leaves the drain port in the PU numbered ``pu`` of the stream given
by ``hot``, at offset ``4 x rec_data[53:48] + rec_data[47:46]``.

5 Drain port
============

The drain port delivers the lines of each closed PU in offset order, one line
per handshake. ``dr_last`` is 1 with offset 255, and ``dr_hot`` is constant
within a PU. While ``dr_ready`` stays 1 from a run's first line, its lines
leave on consecutive cycles. Once ``dr_ready`` has been 0 in a run,
``dr_valid`` can be 0 between its lines. ``dr_live`` follows these rules:

- a line that no record names (padding) has ``dr_live`` = 0;
- a line named by a record has ``dr_live`` = 1 unless a later store to the
  same line address was accepted before the line left the drain port;
- a line named by a record whose PU was still open when a later store to the
  same line address was appended has ``dr_live`` = 0.

A later store can be accepted while the PU is open and still wait in its
skid entry (section 3.5) until after the earlier copy has been drained, so
the last rule counts from the append and not from the acceptance.

Between the last two cases the value is free.

6 Reset, clear and flush
========================

6.1 Resets
----------

Both resets are asserted asynchronously and released synchronously inside the
block. Their effects are given in the table below.

============ ========== ======================================================
Reset        Minimum    Effect
============ ========== ======================================================
core_rst_n   16 cycles  Stores, PUs, records and the drain are discarded, and
             of core    every register of section 7.2 returns to its default.
             clock      ``st_ready``, ``dr_valid`` and ``rec_valid`` are 0. A
                        PU transfer on the drain port ends without
                        ``dr_last``. The ring keeps running.
ring_rst_n   4 cycles   The ring nodes discard any frame that they hold, and
             of ring    ``ring_in_ready`` and ``ring_out_valid`` are 0. The
             clock      core keeps running with its configuration.
============ ========== ======================================================

After ``core_rst_n`` is released, the heat table is cleared over 256 cycles,
during which ``st_ready`` stays 0. The clear ends, and ``st_ready`` rises, no
later than 264 ``core_clk`` cycles after the release. ``STATUS.ready`` is 1
once the clear is done. Stores can be accepted from the first cycle in which
``st_ready`` is 1, and the first frame can be offered on the ring in the first
``ring_clk`` cycle after ``ring_rst_n`` is released.

A ring command that is waiting at a node for the core domain when
``core_rst_n`` is asserted is carried out after the core reset ends, on the
reset configuration, and its response then travels on. A command whose frame
is inside the ring when ``ring_rst_n`` is asserted is lost. If it was a write
that had already reached the core domain, the write may or may not take
effect.

6.2 Flush
---------

Writing 1 to ``CONTROL.flush`` starts a flush. While the flush is in
progress ``st_ready`` is 0, every store already accepted is appended, every
non-empty open PU of both streams is closed, and every closed PU is drained.
The flush is complete, and ``STATUS.flush_done`` is set, when the last line
of the last of these PUs has left the drain port. A flush that finds nothing
to append, close or drain is complete at once. ``STATUS.flush_done`` stays 1
until the next flush starts or a core reset. Writing 1 to ``CONTROL.flush``
during a flush has no effect.

7 Configuration ring
====================

7.1 Frames
----------

The ring is a chain of five nodes inside the block: node 0 for the top and
nodes 1 to 4 for slices 0 to 3. Bytes enter at ``ring_in`` and leave at
``ring_out`` after node 4. A frame is four bytes, sent in the order given in
the table below.

==== ======= ==================================================================
Byte Bits    Meaning
==== ======= ==================================================================
0    7       0 for a command, 1 for a response
0    6       1 for a write, 0 for a read
0    5:3     node number, 0 to 4
0    2:0     0 in a command; in a response, 0 when the register exists, 1
             when it does not
1    7:0     register address
2    7:0     data bits 7:0 (write data, or read data in a response)
3    7:0     data bits 15:8
==== ======= ==================================================================

Each node takes a whole frame before it sends it on. A command addressed to
the node is carried out in the core domain, and the frame leaves as a response
with bit 7 of byte 0 set and, for a read, the read data. A read returns the
register's value in one ``core_clk`` cycle while the node holds the frame. A
read of a register that does not exist, or a write to it, returns 0 and
status 1. Every other frame, including commands for node numbers above 4,
leaves unchanged. A node holds ``ring_in_ready`` of its input at 0 while it
holds a frame.

7.2 Registers
-------------

Registers are 16 bits wide. Bits that a table does not name read 0 and are
ignored on write. The registers of node 0 are given in the table below.

======= ============ ====== ======= =============================================
Address Name         Access Default Function
======= ============ ====== ======= =============================================
0x00    ID           R      0x5742  block identifier
0x01    CONTROL      W      0       bit 0 flush: writing 1 starts a flush,
                                    reads 0
0x02    STATUS       R      0       bit 0 flush_done, bit 1 flush busy, bit 2
                                    ready (clear after reset done)
0x03    IDLE_TIMEOUT RW     0x1000  cycles without a store before a non-empty
                                    open PU is closed, 0 disables
0x04    PU_COLD      R      0       cold PUs delivered, modulo 65,536
0x05    PU_HOT       R      0       hot PUs delivered, modulo 65,536
======= ============ ====== ======= =============================================

The registers of nodes 1 to 4 (slice 0 to 3) are given in the table below.

======= ============== ====== ======= ===========================================
Address Name           Access Default Function
======= ============== ====== ======= ===========================================
0x00    HEAT_THRESHOLD RW     3       bits 3:0, hot when the counter exceeds it
0x01    SWEEP_INTERVAL RW     16      bits 7:0, one issue slot in N is a sweep,
                                      0 disables the sweep, 1 acts as 2; a
                                      write takes effect before its response
                                      leaves the node, and the sweep goes on
                                      from the row it had reached
0x02    APPENDS        R      0       stores appended, modulo 65,536
0x03    REWRITES       R      0       earlier copies superseded, modulo 65,536
0x04    SET_FULL       R      0       cycles in which a store waited on a full
                                      index set, modulo 65,536
======= ============== ====== ======= ===========================================

A PU counter is incremented when the PU's ``dr_last`` line leaves the drain
port. A write to a read-only register is ignored and returns status 0.

8 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given in
the table below.

=============================== ===============================================
Case                            Outcome
=============================== ===============================================
two stores to one line          both are appended, in store order, each with
                                its own record; the first copy is superseded
                                as section 5 states
two stores to one index set     handled in store order; the second sees the
                                first's way
two stores to one heat row      both increments are applied
sweep and store on one row      applied in slot order, neither is lost
append and drain read on a      the drain read goes first; the append waits in
slice's banks                   its skid entry
close and a late append         a PU is read only after every append to it
                                has been written
records of two slices           order free between slices
ring command and busy crossing  the node holds the frame and back-pressures
                                its input until the crossing is free
flush and stores                no store is accepted during a flush
=============================== ===============================================
