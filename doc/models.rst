.. ==========================================================================
.. models.rst
.. Murphi models of the index and PU protocol
.. ==========================================================================

=================================
Protocol Models
=================================

1 Design
========

The index and PU protocol of the write buffer is checked by two Murphi models
that are run with rumur. ``wb_protocol.m`` models the messages between the
top and the slices with no timing, so every order of arrival is covered.
``wb_pipeline.m`` models one slice's issue, read, update and write stages
edge by edge. ``make model`` builds each run with rumur and ``gcc -O2
-mcx16``, runs it on 4 threads with a limit of 300 s, and fails when a
property fails, a run times out or rumur is missing (``make model-tools``
installs it from Debian). Logs are placed in ``build/model``.

The runs and their sizes are given in the table below. States and times are
those of one ``make model`` run of the models in their present form, on 4
threads and including the liveness proof. In that run the generated C took
about 50 s to compile for each protocol run and 2 s for the pipeline run, and
the whole target took 8 min 41 s.

================= =========== ====================================================== ========== ======
Run               Model       Size                                                   States     Time
================= =========== ====================================================== ========== ======
pipeline          pipeline    2 sets of 2 ways, 2 heat rows of one 2-bit counter,    6,133,280  115 s
                              4 addresses, skid of 3, sweep slot 1 in 3
protocol_set      protocol    2 slices, 1 stream, quarters of 2 lines, 1 set of 2    5,289,896  119 s
                              ways, 3 addresses in slice 0, skid of 2
protocol_streams  protocol    2 streams, quarters of 1 line, 1 way, 2 addresses in   390,853    9 s
                              slice 0, skid of 1
protocol_slices   protocol    1 stream, quarters of 2 lines, 1 way, 1 address per    245,488    3 s
                              slice, skid of 1
protocol_idle     protocol    as protocol_slices, with close rule 4                  2,092,416  36 s
================= =========== ====================================================== ========== ======

2 Message model
===============

2.1 Contents
------------

The top holds a credit counter per slice, the PU control of each stream, the
queue of closed PUs, the drain with two staging banks and a record queue of
one entry per slice. ``st_ready`` needs a credit for every slice. Each slice
holds its skid, the fill state of each stream (half, count, ``ahead``, PU
number), a drained counter per half, the slot valid bit and generation of
every slot, and the index with the valid bit, quarter and generation of every
way. Stores, close pulses and drain reads reach a slice through one ordered
channel. A drain read is answered at once, with the slot valid bit as
``dr_live``, and advances the drained counter of its half.

A way of a half's previous contents counts as free (drained) once the
drained counter of that half is above the line of its slot. It keeps its tag
until the counter reaches the end of the quarter, when every way of those
contents is cleared. A store that misses takes the lowest way that is invalid
or drained, and a store that hits takes the hit way, drained or not. A
waiting store finds its set full only when every way maps a line that the
drain has not read, and close rule 3 counts only such ways.

The top reads the slices' flags (``pu_done``, ``pu_stall``, ``pu_setfull``,
``pu_used``, ``pu_quiet``) from their state, except for a stream whose close
pulse has not yet reached every slice. This stands for the 6 cycles in which
the top ignores the flags after a close. A close of a stream is taken only
when the drain of its previous PU has started, and a drain starts only when
its close has reached every slice and every slice is quiet for its stream.

The stream of a store is a free choice, because heat is not modelled. A ghost
rule can stop the store source for good (skid of 2 only), so that liveness
is checked without help from later stores.

2.2 Properties
--------------

The properties of the message model are listed in the table below. Every
assertion fires on the message or step named.

============================== =================================================================
Property                       Check
============================== =================================================================
slot ownership                 an append never takes a slot whose earlier contents have not been
                               read, and a half is never left before its previous contents have
                               all been read
latest data                    a read of a slot named by a record comes after that append's bank
                               write and finds the PU that the record names
padding                        a slot with no record is read with ``dr_live`` 0
``dr_live``                    a copy is read live when no later store to its line was accepted,
                               and dead when a later store was appended while its PU was open
superseding                    a cleared slot valid bit always belonged to a copy of the same line
messages                       a close names the PU that the slice holds, reads of a half come in
                               line order, a response lands in a filling bank, a store finds a
                               free skid entry
credits                        credits, skid entries and stores in flight add up to the skid depth
liveness                       from every state every accepted store is appended, and every
                               closed PU is drained
============================== =================================================================

2.3 What is left out
--------------------

Times and latencies are replaced by free interleaving, so a race that the
real timing rules out may be reported, but none that it allows is missed.
Data values are not carried. A slot's contents are represented by a ghost
flag that is set at the bank write, which is enough to catch a read ahead of
a late append. Records are counted and not held, since their order within a
slice follows from in-order allocation (checked by the pipeline model) and
the slice's FIFO. ``dr_live`` is checked when the slot is read, not when the
line leaves the drain port. Heat, the sweep, the record FIFO merge, the
staging read-out line by line, reset, the flush's hold on ``st_ready`` and the
configuration ring are not modelled. PU numbers are kept modulo 4 relative to
the open PU of their stream, and generations relative to their half, which
merges states that differ only by a renumbering.

3 Pipeline model
================

3.1 Contents
------------

One rule is one ``core_clk`` edge. The index table (tag and valid bit of each
way) and the heat table are arrays written on odd edges. An operation issues
on an even edge and captures its rows, its read data is registered on the
next edge, and it is decided into the update register on the edge after.
Every third even edge is the sweep's, which halves the row ``sweep_row``. The
environment chooses on each edge whether a store enters the skid, whether a
store being decided lacks a released slot or a record credit, which valid way
of its set the drain has read by then, and whether the drain frees a way of a
set that no operation in flight names.

A sequential reference holds the index, the heat table and ``sweep_row`` as
they are when every decided operation is applied in slot order.

3.2 Properties
--------------

The properties of the pipeline model are listed in the table below.

============================== =================================================================
Property                       Check
============================== =================================================================
no lost increment or halving   the heat row that every operation decides on equals the reference
same-set stores                the index set that every store decides on equals the reference
allocation order               stores are allocated in acceptance order
tables                         with no write pending the tables equal the reference
phases                         tables are written only on odd edges, and one operation issues
                               every two cycles
============================== =================================================================

3.3 What is left out
--------------------

Slot allocation, fill state, banks and records are replaced by the free
choice of a missing slot or record credit. The drained way is chosen afresh
for each store among the valid ways that it does not hit, so it is not tied
to a slot, a generation or a drained counter. A drain that frees a way of a
set that an operation in flight names is not modelled (section 6). Each heat
row holds one counter instead of 16, and four addresses stand for the two
hashes. ``SWEEP_INTERVAL`` is fixed at 3.

4 Sanity of the checks
======================

Each check was shown to fail when the mechanism it guards is removed, as
given in the table below.

====================================================== ===========================================
Mechanism removed                                      Property that fails
====================================================== ===========================================
``pu_quiet`` ignores appends waiting for a bank write  latest data (read ahead of the bank write)
forwarding from the update register                    no lost increment or halving
cancel of the operation behind a cancelled store       allocation order
====================================================== ===========================================

5 Findings
==========

Two rules of the specification fail in the message model, and both are
checked in their changed form. Setting ``RULE3_UNCLOSED`` to false or
``LIVE_AT_ACCEPT`` to true in ``wb_protocol.m`` restores the rule as first
written and reproduces the failing run.

5.1 ``dr_live`` of a copy whose later store waits
-------------------------------------------------

The third ``dr_live`` rule of the interface datasheet (section 5) cannot be
met. A store accepted while the PU of an earlier copy is open can wait in its
skid behind a store that needs that very PU drained. The run that found it
follows, with one stream and slice 0 holding lines A, B and C in one set of
two ways:

1. A and B are appended to slots 0 and 1 of slice 0's quarter of PU 0. The
   quarter is full, so slice 0 runs ahead into PU 1.
2. C misses in the full set and waits. Close rule 3 closes PU 0.
3. A is stored again before the close is taken. It waits behind C.
4. The drain reads slot 0 with its valid bit still set, so A's first copy
   leaves with ``dr_live`` 1, although PU 0 was open when the second store to
   A was accepted.

The same happens when the later store waits on record credit with
``rec_ready`` low. Holding the drain until every store accepted before the
close is appended would deadlock step 2. The rule is therefore changed to
"a line named by a record whose PU was still open when a later store to the
same line address was appended has ``dr_live`` = 0", and the value is free
for a later store that was accepted but still waited in its slice when the
PU closed. The models check the changed rule.

5.2 Close rule 3 while a slice runs ahead
-----------------------------------------

Rule 3 counts only the ways in quarters that the slice is filling. When the
slice runs ahead, the full quarter of the open PU is not being filled, so a
set whose ways all lie there closes nothing. The run that found it:

1. A and B fill slice 0's quarter of PU 0, and slice 0 runs ahead into PU 1.
2. C misses in the full set (A, B) and waits. Slice 1 holds no line.
3. Rule 1 fails (slice 1 is not done), rule 2 fails (slice 0 has free slots
   in PU 1) and rule 3 counts no way, so PU 0 is never closed.

With ``IDLE_TIMEOUT`` at 0 the block hangs, and otherwise it stalls for the
time-out. The rule is changed to count the ways in every quarter of the
stream that has not been closed, which is the quarter being filled and, while
the slice runs ahead, the full quarter of the open PU. The models check the
changed rule.

6 Decisions
===========

The specification leaves the following points open or states them in a way
that cannot work. The models take the decisions listed, and the RTL must
follow them.

1. The drained counter is reset and the generation flipped for the half that
   the slice leaves, not the half that it enters. Reset of the half entered
   would hold its slots until a drain that never comes. The counters start
   at 64 after reset.
2. A slice running ahead whose second quarter fills stays full and raises
   ``pu_stall``. A close then clears ``ahead`` and, since the quarter is full,
   moves the slice at once to its other half with ``ahead`` set again.
3. A close to a slice that is not ahead moves it to its other half with
   ``ahead`` left at 0.
4. A PU counts as open for ``dr_live`` until it is closed, including the next
   PU of a slice that runs ahead.
5. In rule 3 a way counts for a quarter only when its generation matches the
   contents of that quarter, so the ways of older contents that are still
   draining do not count.
6. Drain reads and close pulses reach a slice in the order in which the top
   sent them, since both pass the same number of registers.
7. The update register holds its result until the next operation is
   decided, and a row is forwarded only from the operation issued in the
   slot just before.
8. Only a store that cannot be allocated cancels the operation behind it. An
   operation cancelled for being behind cancels nothing, because otherwise a
   store and its retry cancel each other forever.
9. The issue choice is made before the cancel of the same edge, so a store
   cancelled at an edge issues again at the next free even edge, and never at
   that edge.
10. A sweep cancelled behind a store leaves ``sweep_row`` unchanged and is
    done again at the next reserved slot.
11. When a drain frees a way on the edge at which an update writes the same
    way, the update must win, since the way then names the new copy. This
    race is not covered by either model.
