.. ===========================================================================
.. pipeline.rst : Putney-RAE slice pipeline
.. ===========================================================================

===========================
Putney-RAE Slice Pipeline
===========================

1 Design
========

A slice takes requests from its input register into a small queue, looks each
one up in the in-flight operation table (IOT) and either links it behind the
last operation on its line or makes it the head of a new chain. A chain head
reads the tag SRAM. A hit reads all four data banks, which give the whole
line, and a miss reads the line from host memory into the chain's line
buffer. Every operation then passes through one execute stage, in which the
ALU updates one 8-byte word, and one write-back stage, in which the changed
row is written to its data bank, the chain's line buffer is updated, the
replay table is read or written and the write-through is queued. The response
leaves from a response queue behind the response stage.

Operations of one line execute in acceptance order, one per cycle, from the
chain's line buffer and the forwarding path. Operations of different lines
share the execute stage and the single-port banks, which gives one hit every
two cycles. The slice never stalls an operation once it has read the data
banks, so every operation is admitted to the pipeline only when the response
queue and the write path have room for it.

The units and the state they hold are listed below.

====================  =========================================================
Module                Content
====================  =========================================================
``rae_slice``         port registers, input queue, response queue, memories,
                      issue room, ``idle``
``rae_iot``           IOT entries, chain records, line buffers, line CAM,
                      execute and tag slot arbiters
``rae_pipe``          hit, read, line, execute, write-back and response stages,
                      valid bits, pseudo-LRU, victim choice, forwarding
``rae_alu``           64-bit add, compare and swap select
``rae_replay``        replay index, replay valid bits, replay match
``rae_miss``          line read pick and check, read port register
``rae_write_queue``   write-through queue with merge, write port register
``rae_tracker``       write tracker line table and issue-order index
``rae_invalidate``    invalidation sequencer
``rae_fifo``          queue storage
``rae_arbiter``       round-robin arbiter
====================  =========================================================

2 Stages and hit latency
========================

Edges are counted from the edge at which the top accepts the request (edge 0).
The dispatch register in the spine loads at edge 1 and the slice input
register at edge 2. The stages inside the slice are listed below, each with
the register that closes it.

=====  =========  ===========================================================  ==========================
Edge   Stage      Work in the cycle before the edge                            Register loaded
=====  =========  ===========================================================  ==========================
2      port       request transfer on ``req_valid`` and ``req_ready``          input register
3      issue (I)  queue head selected, line CAM, entry allocated, tag read     IOT entry, tag SRAM
4      hit (H)    tag compare, victim choice, install tag write, miss marked   read stage register
5      read (R)   all four data banks read at row {set, way}                   data SRAM outputs
6      line (L)   SRAM line captured apart from the ALU                        line register
7      execute    operand select, forwarding, ALU                              write-back register
       (X)
8      write-     bank write, line buffer update, replay access,               response stage register,
       back (W)   write-through queued                                         replay SRAM output
9      response   replay match, response record                                slice response register
       (S)
=====  =========  ===========================================================  ==========================

``rsp_valid`` of the slice is high after edge 9. With the merger input
register at edge 10 and the response output register at edge 11, a hit
without contention is answered after edge 11, against the specification's
limit of 12. The specification's latency table answers after edge 9. The two
added cycles are the line stage, which separates the 240 ps data SRAM read
from the word select and adder, and the response stage, in which the replay
read of a duplicate arrives.

A request that misses waits in its IOT entry for the line read and returns to
the issue stage as an install (section 6). Its response follows the install
by the same seven cycles as a hit.

3 Operation kinds
=================

Every operation takes exactly one execute slot and one write-back slot. What
it does there depends on its kind, as listed below.

==============================  ==========================  ==============================================
Kind                            Line source in X            Effects in W
==============================  ==========================  ==============================================
hit head                        line register (SRAM)        one bank row, line buffer, replay write, write-through
install (miss head after fill)  chain line buffer           all four bank rows, line buffer, replay write,
                                                            write-through
chained operation               chain line buffer, or the   one bank row if the chain is installed, line buffer,
                                forwarded line from W       replay write, write-through
duplicate                       none                        replay read only
memory error                    none                        nothing
==============================  ==========================  ==============================================

A compare-swap whose compare fails writes no bank, changes no buffer word and
queues no write-through. It still writes its replay entry with the old value.

4 IOT entries and chains
========================

4.1 Entries
-----------

The IOT holds ``IOT_DEPTH`` entries, one per accepted operation from the issue
stage until the operation leaves the execute stage. The fields of an entry are
listed below.

====================  =====  ===============================================
Field                 Bits   Content
====================  =====  ===============================================
valid, tail           2      the entry is used; it is the last of its chain
wait                  1      the predecessor has not yet entered X
discard               1      the outstanding read must be dropped on arrival
error                 1      the entry is answered with MEMORY_ERROR
state                 3      section 4.2
pred                  4      IOT entry of the predecessor
chain                 4      chain record of the line
request fields        239    compare-swap flag, duplicate flag, line, word,
                             operand, compare value, QPN, PSN
====================  =====  ===============================================

The request fields are written once, behind a clock gate, at allocation.

4.2 Entry states
----------------

The states below describe where an entry waits. An entry leaves the IOT at
the edge that ends its execute cycle.

===============  ============================================================
State            Meaning
===============  ============================================================
LINKED           behind its predecessor, or a duplicate head
LOOKUP           a head that found the tag stage taken, waiting to look up
PIPELINE         in the hit, read or line stage, or scheduled into X
READ             missed, waiting for the line read to be sent
READ_ISSUED      line read picked or outstanding
INSTALL          fill arrived, waiting to install through the tag stage
===============  ============================================================

An entry in LINKED whose wait bit is clear has its turn. It is ready to
execute when it is a duplicate, when it carries the error bit, or when its
chain has a line. Otherwise it looks the line up itself, as a head would.

4.3 Chain records and line buffers
----------------------------------

A chain record is allocated with each chain head and freed when the chain's
tail leaves X with no new operation linked in the same cycle. A chain never
has more records than operations, so a free record always exists when an entry
is free. Each record holds a busy bit, a present bit (the chain has, or will
have by its next turn, a current line), an installed bit with the set and way
that the chain holds, and a 512-bit line buffer behind its own clock gate.
``fill_tag`` names the entry that issued the read, and the fill is written
into the buffer of that entry's chain.

The buffer is written by the fill and by every write-back of the chain,
which stores the whole line after the operation. A hit head's line reaches the
buffer through its own write-back. Only one of the two sources can write a
given buffer in a cycle, because a chain that waits for a fill has nothing in
execution.

4.4 Chain rules
---------------

The CAM compares the line of the new request with every valid tail. On a
match the request links behind that entry and takes its chain record, and
otherwise it becomes a head with a new record. The rules below then apply.

1. The wait bit clears at the edge at which the predecessor enters X. A new
   entry whose predecessor is in X, or enters X at the same edge, starts with
   its wait bit clear.
2. A head that is not a duplicate takes the tag stage in its issue cycle when
   the slot is free (section 5.1). Otherwise it waits in LOOKUP.
3. A duplicate does no lookup and never reads host memory. It executes when
   its turn comes and passes the chain's line on unchanged.
4. A duplicate head leaves the chain without a line. Its successor sees the
   present bit clear at its turn and looks the line up as a head.
5. A successor whose chain has a line executes from the line buffer, or from
   the line forwarded from W when its predecessor executed in the cycle
   before.

5 Execute slot and bank schedule
================================

5.1 Issue rules
---------------

An operation that passes the hit stage as a hit or as an install owns the
execute slot three cycles later, and nothing may take that slot from it. The
chain scheduler fills the other execute cycles with ready chained operations,
one per cycle, in round-robin order. A lookup issued in cycle c reads the data
banks in cycle c+2, while an operation executing in cycle c+1 writes its bank
in cycle c+2. The rules below keep these two apart.

1. The chain scheduler picks an operation for X in cycle c+1 only when no
   owner sits in the line stage in cycle c.
2. A lookup is issued in cycle c only when no owner sits in the line stage
   and the chain scheduler has picked nothing for cycle c+1.
3. An install is issued whenever the tag port is free, because it reads no
   data bank.
4. No operation is issued while an install is in the hit stage, since the
   install writes the tag SRAM in that cycle.
5. IOT lookups and installs take the tag stage ahead of a new request. A new
   head that loses waits in LOOKUP and costs no input cycle.

Chained operations are preferred over lookups, so a hot chain blocks lookups
of other lines only while it has ready operations. New requests still enter
the IOT and link in that time.

5.2 Other-line hits
-------------------

The table below shows hits A to F on six different lines, each issued as
early as the rules allow. R is a read of all four banks and W a write of one
bank.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    4    5    6    7    8    9    10   11
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
A      I    H    R    L    X    W
B           I    H    R    L    X    W
C                I    H    R    L    X    W
D                                    I    H    R    L    X    W
E                                         I    H    R    L    X
F                                              I    H    R    L
Banks            R    R    R    W    W    W    R    R    R    W
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

D cannot issue in cycles 3 to 5, because A, B and C sit in the line stage
then. The banks alternate between three reads and three writes, which is one
hit every two cycles.

5.3 Same-line chains
--------------------

The table below shows a hit head A followed by chained operations B and C on
the same line, accepted in consecutive cycles.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    4    5    6    7    8
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
A      I    H    R    L    X    W    S
B           I    .    .    .    X    W    S
C                I    .    .    .    X    W    S
Banks            R              W    W    W
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===

B's wait bit clears when A enters X in cycle 4, B is scheduled in that cycle
and executes in cycle 5 with A's line and result forwarded from W. The banks
are written every cycle, and lookups of other lines wait until the chain has
no ready operation.

6 Install path
==============

An entry in INSTALL is issued into the tag stage like a lookup. In the hit
stage it chooses a victim among the ways that no chain holds. The held ways
are read from the chain records, which a lookup updates at the edge that ends
its hit stage, so a way that a lookup found in the previous cycle is already
held. The victim is the first invalid way, then the pseudo-LRU way, its
neighbour, and the other pair in pseudo-LRU order.

The install writes the whole tag row, with the new tag in the victim's field
and the other three fields as read in its own tag stage, in the hit cycle.
Because no operation is issued into the tag stage in that cycle (rule 4 of
section 5.1), the next lookup of any set reads the new row. Only one install
can therefore be in the hit stage, and none can work from a stale row.

The hit stage registers its update of the valid bits and the pseudo-LRU bits
(set, way and kind), and the update is applied to the set in the next cycle.
This keeps the way choice apart from the 64 sets. The valid bits need no
bypass, because the hit stage is empty in the cycle after an install or an
invalidation. A hit can be followed by an install in the same set, so the
pseudo-LRU read in the hit stage takes a pending touch of its own set. A flush
cancels a pending install update, as it would have cleared the bit.

The install then owns its execute slot. Its write-back writes all four banks
with the line after its own operation, so the data of the new line reach the
banks before any later chain on the line can look it up. An install that finds
every way held installs nothing, and its chain executes from the line buffer
without bank writes.

7 Replay stage
==============

Every operation makes its one replay access in the write-back stage: a write
for an executed operation (status OK) and a read for a duplicate. An operation
that ends with MEMORY_ERROR makes none. The replay index is the XOR of the
three bytes of QPN and of PSN, the row holds QPN, PSN, the value and the
status OK, and the valid bit is set with the write.

Since reads and writes share one stage, a write from either of the two cycles
before a duplicate's read is already in the SRAM when the read is clocked, and
its valid bit is already set. A duplicate directly behind its original
therefore finds it with no bypass path and no spare cycle. The read data and
the registered valid bit arrive in the response stage, where QPN and PSN are
compared. A match gives REPLAYED with the stored value and a miss gives
REPLAY_MISS with value 0.

With ``cfg_replay_enable`` low the duplicate flag is cleared at allocation,
and no replay access is made.

8 Forwarding loop
=================

The operation in W has not yet reached the chain buffer when its successor
executes in the next cycle. The successor therefore takes the line held in
the write-back register, and its operand is the predecessor's new value when
both name the same word. The loop runs from the write-back register through a
2:1 operand select, the 64-bit add or compare and the swap select back to the
write-back register.

The longer path in X runs from the select registers through the line source
select, the 8:1 word select and the operand select to the adder. The
operation in X at the entry edge is in W when the new one executes, so the
line source (data SRAM, forwarded line or chain buffer), the forwarded word
and the word index are all known at entry. They are registered one-hot when
the operation enters X, with a copy of each source and chain select for every
64-bit word of the line, which keeps the fanout of each select at 64.

9 Line reads and write tracking
===============================

9.1 Line reads
--------------

An entry in READ is picked by a round-robin arbiter and checked in the next
cycle against the write tracker and against a write being queued in the same
cycle. A read of a line that has a tracked write goes back to READ and is
picked again later, so reads of other lines pass it. A read that passes is
loaded into the read port register with the entry as ``rd_tag``. An entry has
at most one read outstanding, and a read is issued again only after the
previous fill for the entry has arrived.

9.2 Write-through queue
-----------------------

Each write-back that changes its word queues a write of the new value. A write
merges into the last queued write when both name the same word. When that
write leaves for the port register in the same cycle, the port register takes
the merged value, so the merge does not depend on ``wr_ready``. The address of
the last queued write is kept in a register of its own for the compare. A
merged write adds nothing to the tracker, since it shares the write response
of the write that it joins. The queue holds ``WRITE_QUEUE_DEPTH`` (8) writes
behind the port register.

9.3 Write tracker
-----------------

The tracker covers every write from its entry into the queue until its write
response. It holds a line table of ``TRACKER_LINES`` (96) entries, each with
the line, a count of tracked writes and an error bit, and an index queue of
``TRACKER_DEPTH`` entries that records the line table entry of every write in
issue order. A write response pops the index queue, and the count of its line
is decremented in the next cycle. An entry is freed when its count is zero
and its error bit is clear. The entry therefore covers its line one cycle
longer than the write response, which only holds back a read.

The sizes are derived below.

==================================================  ==================
Item                                                Value
==================================================  ==================
host write latency covered (``TRACKER_WRITES``)     128 cycles
queue, port and spine registers out and back,       16 writes
and the issue reserve (``TRACKER_MARGIN``)
index queue depth (``TRACKER_DEPTH``)               144 writes
writes per slice per cycle at 909 M/s over 6        0.138
slices at 1.1 GHz
tracked lines at that rate, 144 cycles per write    20 at most
tracked lines, one write to another line every      72 at most
two cycles, 144 cycles per write
line table less reserve (5 in flight, 4 spare)      at least 87 usable
                                                    of 96
==================================================  ==================

With one hot line the table needs one entry, and the index queue sustains one
write per cycle at the full host latency. Operations on other lines at one
every two cycles fit the line table at the full host latency.

10 Invalidation
===============

An invalidation is applied with the pipeline empty, between two operations.
The sequencer stops new requests, lookups, installs and chained operations,
waits until the hit, read, line and execute stages are empty, and then issues
the invalidation into the tag stage. In that issue cycle the line CAM compares
the invalidation's line with every valid entry, since no request uses it
then. In the hit stage the valid bit of the line is cleared if the tag
matches, and the matched entries and their chain are changed as listed below.

============================  ===============================================
Entry or chain                Change
============================  ===============================================
chain record                  present and installed cleared, so no later
                              operation executes from the old line
INSTALL                       back to READ, so the arrived fill is not
                              installed
READ_ISSUED                   discard set, so the fill is dropped on arrival
                              and the line read again
fill arriving in that cycle   dropped, entry back to READ
LINKED with its turn          looks the line up again at its next issue
============================  ===============================================

Operations that executed before the invalidation complete with their data.
Every later operation on the line misses in the tag stage or re-reads, and
its read waits for the tracked writes of the line (section 9.1).

``inv_ready`` is high for one cycle after the hit stage of the invalidation.
The hold on new requests, lookups, installs and chained operations is a
register of its own, set on entry to the drain and cleared after the
invalidation's hit stage.
The port register of ``inv_valid`` still shows the completed invalidation in
that cycle and in the next, so the sequencer waits one settle cycle before it
samples ``inv_valid`` again. A write response with an error sets the error bit
of its tracker line, and the sequencer invalidates that line in the same way
when no port invalidation is waiting. The tracker entry stays allocated until
then, which also holds back reads of the line.

11 Memory errors and flush
==========================

A fill with ``fill_error`` set marks every entry of its chain with the error
bit and leaves the chain without a line. The marked entries that are not
duplicates are answered MEMORY_ERROR with value 0 and make no replay access,
no bank write and no write-through. Duplicates are answered from the replay
table. An operation linked after the failed fill finds no line at its turn and
reads the line again.

``cfg_flush`` is registered at the port and clears the 256 cache valid bits in
the next cycle. It leaves the replay valid bits, which only reset clears. The
configuration barrier guarantees that no chain holds a line at a flush.

12 Queues, room and idle
========================

The input register holds the oldest request and feeds the line CAM
directly. The input queue holds ``INPUT_QUEUE_DEPTH`` (4) later requests
behind it. A request at the port is loaded into the input register when the
register is free and the queue is empty, and is queued otherwise.
``req_ready`` is registered and ignores the requests taken by the table, so
it is high only when the requests held, a request that may arrive at the next
edge and one more fit in four. One request per cycle flows with the queue
empty.

Because the pipeline does not stall after the tag stage, an operation is
issued into the tag stage or into X only when the response queue and the
write path can take everything already in flight. The check is registered, so
it reserves room for two issues in each of two cycles. The figures are listed
below.

=============================  ========  ====================================
Queue                          Capacity  Room required at issue
=============================  ========  ====================================
response queue and port        13        queued + H to S in flight (6) + 4
register
write queue and port register  9         queued + H to W in flight (5) + 4
tracker line table             96        free lines at least in flight + 4
tracker index queue            144       tracked + in flight + 4
=============================  ========  ====================================

``idle`` is registered. It is high only when the input register and queue are
empty, no IOT entry is valid, no stage from H to S holds an operation, the
response queue and port register are empty, no line read is being checked or
offered, the write queue, write port register and tracker are empty, no
invalidation is in progress or waiting, and no fill or write response is in
its port register. An operation queues its write-through in W, one cycle
before its response can leave.

13 Reset and ports
==================

Every port connects to a register inside the slice. The output registers of
``req_ready``, ``rsp_valid``, ``rd_valid``, ``wr_valid`` and ``inv_ready`` are
cleared by the synchronous reset, and the input registers of ``fill_valid``,
``wrsp_valid`` and ``inv_valid`` are held clear, so no transfer is offered or
accepted while ``rst_n`` is low. The IOT, the stage valid bits, the queues,
the tracker, the cache valid bits and the replay valid bits are cleared, and
operations in flight are dropped. Line buffers, queue storage and wide stage
registers have no reset and are clocked through ``rae_clock_gate`` with the
test enable on ``scan_en``. ``scan_out`` is driven low, as the chains are
stitched after placement.

14 Hazards
==========

Each hazard of the slice and the rule that covers it are listed below.

==============================================  ==============================================
Hazard                                          Rule
==============================================  ==============================================
operations of one line out of order             one chain per line, one execute slot, fixed
                                                X to S length (sections 4.4, 5)
bank read of a hit meets a bank write           issue rules 1 and 2 (section 5.1)
chained operation takes a hit's execute slot    owner priority (section 5.1)
install writes a stale tag row                  tag write in the hit cycle with the tag stage
                                                idle (section 6)
install evicts a way that a lookup just found   held ways from chain records (section 6)
duplicate heads a chain on an uncached line     successor looks up at its turn (rule 4.4.4)
duplicate right behind its original             replay read and write in one stage (section 7)
successor before the predecessor's line is in   forwarding from W (section 8)
the buffer
line read overtakes a queued write              tracker from queue entry, same-cycle write
                                                check (section 9)
two reads with one ``rd_tag``                   one read per entry, re-read after the old fill
                                                (section 9.1)
invalidation against a fill, install or chain   drain, apply in the hit stage (section 10)
stale ``inv_valid`` after the ready pulse       settle cycle (section 10)
response or write queue overflow                issue room (section 12)
barrier misses a request in transit             ``idle`` covers the input register and queue
                                                (section 12)
flush erases replay results                     flush clears cache valid bits only (section 11)
==============================================  ==============================================
