.. ===========================================================================
.. protocol_models.rst : Putney-RAE message and pipeline models
.. ===========================================================================

==============================
Putney-RAE Protocol Models
==============================

1 Design
========

Two Murphi models check the slice's ordering, invalidation and replay rules
before the slice RTL is written. The message model (``model/murphi/rae_message.m``)
holds one slice as a set of agents that exchange the messages of its ports,
and any message that arrives in a state that does not expect it is an error.
The pipeline model (``model/murphi/rae_pipeline.m``) steps the slice pipeline
of the pipeline description one clock cycle at a time, with its tag, valid,
pseudo-LRU, data, IOT and replay tables.

Both models are explicit-state and run with Rumur. ``make model`` generates
each verifier in C, compiles it with ``-O2 -mcx16``, runs it with eight
threads and a limit of 300 s, and fails on any error, unhit cover property or
time-out. Idle fields (empty stages, free chain records, unused queue slots)
are set undefined, so that two states that differ only there are stored once.
The target runs outside CI.

Each model carries rule switches at its top, all true in the design. With one
switched off, the model must stop on a named check, and ``make model`` runs
each of these variants as well. A variant that finds no error fails the
target. The counterexamples of section 4 come from these runs.

2 Message model
===============

2.1 Content and sizes
---------------------

The model holds the agents below. Two lines share the one set of a one-way
cache, so every install of one evicts the other.

=======================  ===========================================================
Agent                    Content
=======================  ===========================================================
request source           3 requests: fetch-add or compare-swap on any word, or a
                         duplicate of an earlier original
slice input register     1 request
IOT                      2 operations, one chain per line, each with its line
                         register, held way, read state and pending install
cache                    1 set, 1 way: valid bit, line, 2 words
replay table             2 rows indexed by key, replay enable chosen at reset
write-through queue and  one ordered list of up to 3 writes, each queued, sent or
write tracker            acknowledged, with merge into an unsent last write
host memory              2 lines of 2 words, values 0 to 3; reads out of order,
                         writes in order, 1 read error and 1 write error allowed
host writer              1 write of a word followed by an invalidation of its line
configuration            1 flush, applied at the barrier
=======================  ===========================================================

Fetch-add adds 1, and compare-swap compares with 1 and swaps in 3, so that a
compare can succeed or fail. A read samples host memory when it is issued and
may be answered in any later step, which also covers any point between.

2.2 Checks
----------

The model checks the properties below. A sequential reference of every word
is updated in acceptance order, and every executed operation must return its
value.

==============  ===============================================================
Property        Check
==============  ===============================================================
ownership       one valid copy of a line; a chain's held way keeps its line
                and data; the IOT never exceeds its depth
data            every executed operation returns the reference value; no line
                that is stale after a host write stays cached, forwarded or
                taken from a fill once its invalidation has been applied
order           responses of one line leave in acceptance order, each exactly
                once
replay          a duplicate is answered after its original; REPLAYED carries
                the original's value; REPLAY_MISS only when the row holds
                another key; replay rows hold their originals' results
messages        a fill with no read outstanding, or with no waiting operation,
                is an error
deadlock        a state with no enabled rule that is not quiescent is an error
==============  ===============================================================

Every rule but the final quiescent one advances a bounded measure (requests
accepted, operations answered, writes completed, errors and host writes
used), so the state graph has no cycle and a stuck state is the only form of
deadlock. The model therefore uses the stuck check and no liveness property.

The cover properties below were all reached.

==========================================  ==========
Cover                                       States
==========================================  ==========
IOT full with a request waiting             319,776
fill outstanding under invalidation         691,600
chain running from an uninstalled buffer    1,463,616
duplicate replayed                          328,880
duplicate missed                            83,712
memory error answered                       6,167,944
three writes tracked                        1,045,984
==========================================  ==========

3 Pipeline model
================

3.1 Content and sizes
---------------------

The model holds the tables below, at the smallest size at which installs,
lookups and chains meet in one set.

=======================  ===========================================================
Table                    Content
=======================  ===========================================================
requests                 5 fetch-adds on 3 lines of one set, or duplicates of
                         earlier originals; at most one per cycle
input register           1 request
IOT                      3 operations, in chains with turn, lookup, pipeline, read
                         and install states
chain records            line register, present bit, held way
tag SRAM and valid bits  1 set of 2 ways, cold or warm at reset
data banks               2 ways of one word, values 0 to 3, with the line that
                         each way holds kept alongside for checking
pseudo-LRU               1 bit
stages                   hit, read, line, execute and write-back registers
replay table             2 rows, valid bits and the writes of the last two cycles
host memory              one word per line; a fill may arrive in any cycle after
                         its miss
=======================  ===========================================================

The issue stage is the choice made in each cycle, so its tag read uses the
tag row as the cycle starts.

3.2 Schedule
------------

The model follows the stages and rules of the pipeline description. Each
operation is in one stage per cycle. The work of each stage is listed below.

=====  ===============================================================================
Stage  Work in the model
=====  ===============================================================================
I      the install, a head that looks up again, or a new head reads the tag row
H      tag compare and way held, or victim choice and tag row write of an install
R      a hit reads its way
L      none
X      the ALU updates the chain's line register, checked against the reference
W      bank write (one row, or the whole line of an install), replay access
=====  ===============================================================================

The switches below select between the architecture's rules as written and the
rules of the pipeline description.

=================  ===========================  ===============================================
Switch             False (architecture)         True (design)
=================  ===========================  ===============================================
``ISSUE_RULES``    only the owner of the        a lookup issues only when no owner is in L and
                   execute slot has priority    no chained operation is scheduled for the next
                                                cycle (pipeline description, section 5.1)
``REPLAY_STAGE``   a duplicate reads in X,      every operation makes its one replay access in W
                   other operations write in W
``BYPASS_BY_ROW``  the bypass matches QPN and   the newest write to the same row decides
                   PSN
=================  ===========================  ===============================================

In the design, installs, lookups again and new heads take the tag stage in
that order, and no operation is issued while an install is in the hit stage.

3.3 Checks
----------

The model checks the properties below in every cycle.

====================  ===========================================================
Property              Check
====================  ===========================================================
R1                    one install per set in flight; a valid way holds its own
                      data or an install in progress; no two ways hold one line
R2                    a hit reads, and a write-back writes, a way that still
                      holds its line; a held way keeps its line
R4 and replay         a duplicate's answer equals a read of the replay table in
                      execution order
R8                    an owner in the line stage always takes the next execute
                      slot; one operation per execute cycle
S3                    the replay SRAM is never read and written in one cycle
banks                 the data banks are never read and written in one cycle
data and order        every operation returns the reference value, and
                      operations of one line execute in acceptance order
progress              from every state, a state with every request answered is
                      reachable (liveness)
====================  ===========================================================

The cover properties below were all reached.

==================================================  ==========
Cover                                               States
==================================================  ==========
owner in the line stage while another chain is      28,218
ready
successor ready right behind its predecessor        71,074
duplicate right behind its original                 29,591
install with every way held                         1,937
install while a hit of another line is in flight    38,345
chain head looks up again after a duplicate         3,240
lookup waits for the tag stage                      104,143
==================================================  ==========

4 Results
=========

The run below is the record for this description. It was made with Rumur
2025.02.02 and the command ``make model``, started at 09:19 UTC on 23 December
2026 on a machine with 15 cores, and it passed in 292 s of wall time.

===========================================  ============  ==========  ========  ==========================
Model                                        States        Rules       Time (s)  Result
===========================================  ============  ==========  ========  ==========================
message, design                              21,632,204    71,344,962  66        no error
pipeline, design                             1,506,079     8,376,076   142       no error, liveness proved
message, ``READ_WAITS_FOR_WRITES`` false     858,607       2,217,253   13        stopped as expected (4.1)
message, ``INVALIDATION_DROPS_FILL`` false   6,259         10,239      0         stopped as expected (4.2)
pipeline, ``ISSUE_RULES`` false              11,077        75,210      1         stopped as expected (4.3)
pipeline, ``REPLAY_STAGE`` false             51,831        233,495     4         stopped as expected (4.4)
pipeline, ``BYPASS_BY_ROW`` false            267,673       1,133,010   18        stopped as expected (4.5)
===========================================  ============  ==========  ========  ==========================

The variants run on one thread, so the search stays breadth-first and each
reports its shortest trace. Each counterexample is a case of the directed
cases from the models, which give its stimulus at the ports and the outcome.

4.1 Read again under a queued write
-----------------------------------

With the read allowed while a write of its line is queued, the model stops on
"value differs from the sequential reference". Two fetch-adds on word 0 of a
line link into one chain. The first executes from the fill and queues its
write. A host write to word 1 and its invalidation then drop the chain's line,
and the second operation reads the line again before the queued write has
reached host memory, so it returns the value from before the first. The read
that follows an invalidation must wait for the line's writes like any other
(R9, in its invalidation form).

4.2 Fill kept over an invalidation
----------------------------------

With an arrived fill kept when its line is invalidated, the model stops on
"no stale line forwarded after its invalidation". A fetch-add misses, its fill
arrives, the host writes word 1 and invalidates the line, and the fill is
still the chain's line after the invalidation has been applied (R6).

4.3 Hit read against a write-back
---------------------------------

With only the owner rule of the architecture, the model stops on "data banks
read and written in one cycle". Two hits on different lines enter the slice
three cycles apart. The second reads the banks in the cycle in which the first
writes back its row. The issue rules of the pipeline description remove the
case by holding the second lookup for one cycle.

4.4 Replay read against a replay write
--------------------------------------

With the duplicate's replay read in its execute cycle, the model stops on
"replay SRAM read and written in one cycle". An original executes and writes
its row. Two cycles later another operation on the same line executes, and a
duplicate of the original follows it in the next cycle. The bypass does not cover the
original's write, which is older than two cycles, so the duplicate reads the
SRAM in the cycle in which the operation before it writes (S3). With every
replay access in W, the case cannot occur.

4.5 Bypass by key
-----------------

With the bypass matching on QPN and PSN, the model stops on "duplicate found a
row that execute order had overwritten". An original with key K1 and then an
operation with another key of the same index execute in consecutive cycles,
and a duplicate of K1 follows. The bypass finds the original's write in the
older of its two cycles and answers REPLAYED, although the table already holds
the newer key, and a duplicate one cycle later would get REPLAY_MISS. In the
fixed replay stage both writes are already in the SRAM when the duplicate
reads, so a bypass that follows the newest write of the row gives exactly the
SRAM content, and the pipeline description has none.

5 Decisions
===========

The models needed the rules below, which the architecture leaves open or
states differently. Each must be carried by the interface specification or
the pipeline description.

====  ===========================================================================
No.   Decision
====  ===========================================================================
1     A line read that follows an invalidation, an eviction or a memory error
      waits for every queued and outstanding write of the line (4.1).
2     An operation whose outstanding read is cancelled by an invalidation waits
      for the cancelled fill before it reads again, because both reads carry
      one ARID. An IOT entry with a read outstanding is never freed.
3     An install writes the line as the chain holds it, after every operation
      that has already executed on it.
4     A lookup is not issued while an owner is in the line stage or a chained
      operation is scheduled for the next cycle (4.3).
5     Every operation makes one replay access in the write-back stage, and a
      duplicate's answer is the replay table in execution order. The replay
      bypass of the architecture is dropped, or it must follow the newest write
      of the row, never a key match (4.4, 4.5).
6     A failed write loses its update. Operations executed after it on the
      cached line are unaffected, and the line is read again once the failed
      write's response has arrived, so later operations see host memory as it
      then is.
7     A memory error answers only the operations of the chain at the fill's
      arrival. An operation linked later reads the line again.
8     A host write to a word must not overlap an operation on that word in
      flight, from acceptance to its write response. The outcome of such an
      overlap is free, and the host's value may be overwritten.
====  ===========================================================================

6 What the models leave out
===========================

The message model leaves out the pipeline timing, the configuration barrier's
counters (a flush is applied only when the slice is idle) and the sticky
status bits, and it has one set and one way. It does not model a host write
that overlaps an operation on the same word (decision 8). A trial at four
requests passed 126 million states within the five-minute limit without
finishing, so the model is held at three.

The pipeline model leaves out compare-swap, invalidations, memory errors, the
write-through queue and tracker (host memory takes each result at once), the
input queue, the response queue and the room checks, and the response stage.
Its data banks hold one word per line, so a row write is the whole line, and
its replay table has two rows. The tag stage arbiter takes lines in a fixed
order. The valid and pseudo-LRU updates of the hit stage take effect at the
end of that stage, where the pipeline description registers them for one more
cycle, so that delay is not checked. The other parts are covered by the
message model or by the testbench.
