.. ===========================================================================
.. verification.rst : Putney-RAE verification plan
.. ===========================================================================

==============================
Putney-RAE Verification Plan
==============================

1 Design
========

The unit is verified at the top level by one self-checking testbench,
``rae_tb``, written from the interface specification. It drives the request
and invalidation ports, acts as the AXI4 slave and host memory, and checks
every response, every AXI transfer and every port during reset. The six
slices are tested where they stand, inside ``rae``, with no probe inside the
design. A Python reference model executes the same specification one request
at a time. It writes the directed case tables that the testbench sends and
checks against, so each directed response is compared with two independent
readings of the specification.

The testbench has eleven runs, selected by ``+test=NAME``. Each run prints
``BENCH PASS`` or ``BENCH FAIL`` as its last line. The clock period comes from
``+period_ns`` (0.909 ns unless given). ``scan_mode``, ``scan_en`` and
``scan_clk`` are held low, except in the scan-mode reset case of the config
run, which stops ``clk``, sets ``scan_mode`` and resets the unit on
``scan_clk`` at 5 ns.

2 Testbench
===========

2.1 Structure
-------------

The testbench files and their parts are listed below.

==========================  ==================================================
File                        Content
==========================  ==================================================
``tb/rae_tb_pkg.sv``        request and response records, codes, slice, set
                            and replay index functions, initial host memory
``tb/rae_tb_memory.sv``     AXI4 slave: host memory of 8-byte words, read and
                            write latency, ready back-pressure, R beats out of
                            order across IDs, RRESP and BRESP errors, AXI
                            checks
``tb/rae_tb.sv``            clock and reset, request driver, response monitor,
                            invalidation source, scoreboard, watchdog, runs
``tests/cases/*.hex``       directed cases with the reference model's answers
``model/rae_model.py``      reference model and the generator of the case
                            tables
==========================  ==================================================

Host memory starts from a fixed function of the word address (the same
function in the model and the testbench), so that no run depends on memory
contents that it did not write. The memory model samples a line when it
accepts the AR, which makes any fill that an invalidation overtakes certainly
stale.

2.2 Scoreboard
--------------

The scoreboard follows every accepted request until its response. Requests
on one line must be answered in acceptance order. Requests on different
lines, request errors and configuration responses may come in any order, and a
response is matched by QPN, PSN and opcode to the oldest open request of its
line.

Each 8-byte word has a model value, which the requests of its line update in
acceptance order. A fetch-add or compare-swap must return exactly that value,
with the exceptions of section 4. Duplicates are checked against a model of
each slice's replay table (section 4.2). At every configuration response, and
at the end of every run, each word that no later request touches must hold its
model value in host memory, which shows that every write-through has landed.

2.3 Port checks
---------------

The checks made at the ports, besides the response values, are listed below.

==============================================  =================================
Check                                           Interface specification
==============================================  =================================
every field of AR, AW and W, ARID and AWID      6.1, 6.2
slice, WSTRB and lane, other lanes zero
AxCACHE, AxPROT and AxQOS equal AXI_ATTR        5, 6.1, 6.2
no two reads with one ARID outstanding          6.1
no W before its AW                              6.2
no line read while a write to that line waits   6.3
for its B
no line read while another read of the line     6.3
is outstanding
valid held with its payload until accepted      1
(rsp, AR, AW, W)
rready and bready high out of reset             6.1, 6.2, 10
no AXI ready or valid high while ``rst_n`` is   10
low, no ``req_ready``, ``rsp_valid`` or
``inv_ready`` high in the synchronized reset
req_ready high within 16 cycles of the release  10
no control output unknown out of reset          10
configuration response after every earlier      5
response and every earlier write response
at most one request accepted in the cycle       5
after a configuration request, none later
while its barrier waits
held request started only after the access,     5
with the attributes written by it
a line is read again after an invalidation,     7, 5, 6.1
a flush or a failed read
hit latency at most 12 cycles                   9
no line read during the latency run's hits,     9, 6.1
whose lines stay installed
every request answered (watchdog)               4
==============================================  =================================

The reset check treats the ports as quiet from the first rising edge that
samples ``rst_n`` low until the second edge after the edge that first samples
it high, which is the widest window that a 2 to 3 cycle synchronizer allows.
A second check samples every valid and ready output 1 ps after each rising
edge and 1 ps after each fall of ``rst_n`` (which the testbench drops at 10%
to 90% of a cycle). It fails on an AXI valid or ready high while ``rst_n`` is
low, and on ``req_ready``, ``rsp_valid`` or ``inv_ready`` high while the
testbench's model of the reset synchronizer is asserted. The quiet window
leaves those three out at the two edges between the fall and the
synchronized assertion.
``axi_rready`` and ``axi_bready`` must be high from the third edge after that
first high sample, and ``req_ready`` must be seen high at one of the 16 edges
that follow it.

3 Runs
======

The runs, their stimulus and what they cover are listed below. The memory
latencies are in cycles from AR or AW acceptance to R or B.

==================  =======================================  ======================================
Run                 Stimulus                                 Covers
==================  =======================================  ======================================
``workload``        768 lines (two per set in every slice)   sustained rate, power activity,
                    warmed, then one request per cycle for   ``FIGURE atomic_mops`` over a 4,000
                    4,600 cycles; read and write latency     cycle window
                    128
``latency``         24 cached lines; fetch-add, compare-     ``FIGURE hit_latency_cycles``, each
                    swap (success and failure) and           hit checked against 12 cycles
                    duplicate, one at a time
``chains``          chains table, hit after hit at           same word, other word, same row,
                    distances 1 to 6, a hot line mixed with  cold-line chains, R8, model case 2.3,
                    hits on three other lines per slice;     install with every way held, turns of
                    the held-ways and stream cases of        waiting lookups and chained
                    section 3.1                              operations
``misses``          seven lines in two sets per slice,       evictions, R1, R2, line read held back
                    fills returned youngest first, then      by the write of an evicted line and by
                    random; hits on two lines of a set       each tracked line, victim order, way
                    while five others miss into it; a line   valid bits, every line address bit in
                    evicted by four misses while its write   every IOT entry
                    waits for a 260-cycle B, then read
                    again; 24 lines of slice 0 invalidated
                    and used again behind 300-cycle B
                    beats; after a flush, four rounds of
                    hits and misses in every set of slices
                    0 and 3; 576 lines spread over the
                    address space
``invalidate``      model cases 2.1 (with a third request    R6, S2, host write against fills,
                    that re-reads A) and 2.2 over 11         installs and chains, host write
                    offsets each; host writes and            overlapping an operation
                    invalidations raced against chains
                    and misses; 24 host writes to words
                    with operations in flight
``replay``          replay table, model cases 2.4 and 2.5,   R3, R4, S3, S5, duplicates inside
                    random duplicates over an evicting set,  chains and at chain heads, index
                    retransmitted PSN runs after eviction    conflicts, replay disabled
``config``          config table, barrier right behind a     S1, R7, S5, flush under traffic with
                    request on every slice, a request 1 to   host writes in the barrier, replay
                    4 cycles after a configuration request   enable switched under traffic, held
                    with reads and writes open, AXI_ATTR     request, write arbiter after reset
                    write with AWREADY held low, flushes,
                    replay enable switched, the write turn
                    case of section 3.1
``backpressure``    ready signals random, rsp_ready random   R9, reordered R beats, response
                    and held low, eviction with AWREADY      back-pressure, full IOT and input
                    held low, 24 operations on one word of   queue, write merge, merger turns
                    each slice behind a held AWREADY, the
                    merge turns case of section 3.1, 64
                    misses behind 400-cycle reads
``errors``          errors table, failed reads on            REQUEST_ERROR, MEMORY_ERROR, STATUS
                    alternate in-flight entries of every     bits, invalidation by a failed write,
                    slice, a failed read with every entry    failed-read match of every entry and
                    of slice 0 in every chain record, 15%    of every entry in every chain
                    RRESP errors with duplicates and
                    request errors, one BRESP error per
                    word on 12 words
``reset``           six resets of 16 cycles in traffic,      R5, ports quiet in reset, request and
                    alone and with host memory cleared,      invalidation held across reset, reset
                    with responses, AWREADY or a barrier     during a barrier, ready within 16
                    held; 256 replay indices written         cycles, replay table and valid bits
                    before a reset; every way of every set   cleared by reset, valid bits set,
                    filled, then reset, flush, hits and      kept and cleared in every way
                    invalidations
``random +seed=1``  six phases with random mixes of all      interactions not listed above
                    request kinds, invalidations, errors
                    and back-pressure
==================  =======================================  ======================================

The workload's figure counts the responses in a window of 4,000 cycles that
starts 300 cycles into the traffic, divided by the window's length at the
run's period. The latency run's figure is the largest latency of 96 hits,
counted from the accepting edge to the edge after which ``rsp_valid`` is high.

3.1 Cases on held ways, turns and reset state
---------------------------------------------

The cases below were added for the point that no run reached and for the
mutants that survived the sign-off runs (section 8.2). A port watch of their
own records each request's acceptance cycle and slice, the slice of each
response and of each AW in order, and the longest wait. The tasks in
``tb/rae_tb.sv`` are named after the cases (``case_install_while_set_held``,
``case_stream_turns``, ``case_merge_turns`` and
``case_write_turn_after_reset``).

========================  ================  ============================================  ==========================================
Case                      Run               Stimulus                                      Check
========================  ================  ============================================  ==========================================
install while set held    ``chains``        in slices 3 and 1, lines A, B and C fill a    values of every word of the six lines; at
                                            set, D and E miss into it with 30-cycle       some starts the install of E finds all
                                            reads, then A, B, C and one successor each    four ways held and waits
                                            back to back, 36 to 41 cycles after the
                                            misses
stream turns              ``chains``        in slices 0, 1 and 4, 240 hits over 24        no request waits more than 40 cycles from
                                            lines, then 240 hits over four hot lines      acceptance to response
merge turns               ``backpressure``  responses held while each slice queues eight  among the first 24 released responses each
                                            answers on one line, then released            slice sends one in every six, and at least
                                                                                          four
write turn after reset    ``config``        last write before a reset from slice 0;       the first AW after the reset is slice 0's
                                            after it, a failing compare-swap and two
                                            cycles later a fetch-add in slice 1, then a
                                            fetch-add in slice 0, whose writes meet at
                                            the write arbiter
========================  ================  ============================================  ==========================================

The wait limit of the stream case is the backlog that can stand ahead of a
request in one slice, at most 12 requests (the dispatch register, the input
queue of four, the input register and six table entries), served at one
every two cycles, plus the 12-cycle hit latency. That gives 36 cycles,
rounded up to 40. The limit holds only if the table serves its waiting
lookups and chained operations in turn. The longest wait seen is 29 cycles
with seeds 1 to 5.

The starts and read latencies of the held-ways case were found by a sweep,
with a probe in a scratch copy of the RTL that reported every install taking
the last victim choice. In the chains run the probe reported that choice four
times, twice in each slice, each time with all four ways held. The chain of C
takes record 4 behind D, E, A and B, and its successor writes C's row after
the line of E would have been written into a way taken from it. In the write turn
case, spacings of 0, 1 and 3 cycles let slice 1 write first, and only the
spacing of 2 makes the two writes meet.

3.2 Error count run
-------------------

Revision 1.2 of the interface specification adds ERROR_COUNT at offset 0x18
and makes the configuration barrier wait until every earlier response has been
taken. The testbench of the ECO follows it as a patch, ``eco/20_tb.patch``,
which ``make eco-source`` applies to a copy under the build folder, and
``eco/30_model.patch`` gives the reference model the same register. The
released testbench is unchanged. With the patch the scoreboard changes as
follows:

* A read of ERROR_COUNT must return ``{32'b0, MEMORY_ERROR count, REPLAY_MISS
  count}``, counting the responses taken at the port from requests accepted
  before it and after the last clear or reset, each field saturated at 0xFFFF.
  Other statuses and configuration responses are not counted.
* A write (clear) must be answered with value 0. The request accepted in the
  cycle after a read or a clear is counted only by later reads, also when its
  response leaves first.
* A later acceptance, or the held request's first AXI transfer or response,
  shows the access done, and every request accepted before the configuration
  request must have been answered by then. The 12-cycle allowance of section
  4.4 applies to revision 1.1 only.
* Rows of the case tables that expect REQUEST_ERROR for an access to 0x18,
  which a revision 1.1 model wrote, are checked by the scoreboard alone, and
  the run prints their number.

The run ``+test=error_count`` holds the cases below. Each read and clear is
checked by the scoreboard and, where the case fixes the count, against the
count that the run itself expects. While its directed cases run, every line
read fails, so each request on a line that is not cached ends with
MEMORY_ERROR, and duplicates of PSNs never sent miss the replay table.

=========================  ==============================================  ===========================================  ==========
Case                       Stimulus                                        Check                                        Section
=========================  ==============================================  ===========================================  ==========
statuses                   OK, REPLAYED, REQUEST_ERROR (two opcodes, an    reads give 0 after the uncounted statuses,   3.4, 4.2,
                           unaligned address, offsets 0x20 and 0x1C) and   then exactly 7 and 5, then one more each;    5, 5.1
                           configuration responses, then 7 REPLAY_MISS,    status OK, bits 63:32 zero, never
                           5 MEMORY_ERROR, and a duplicate ahead of a      REQUEST_ERROR
                           failing read
offset decode              read at address ``0xABCD_0000_0000_FF18`` with  the same count as at 0x18                    5
                           the duplicate flag set
clear                      write with random data, then new errors         response 0, next read 0, then 3 and 2        5.1
clear behind held          4 REPLAY_MISS and 2 MEMORY_ERROR, then a clear  clear answered 0 and read answered the       5, 5.1
responses                  (a read in every third round) and one counted   whole count; the next read counts only the
                           request behind it, with ``rsp_ready`` held      request behind the access
                           low for 1 to 12 cycles after the request
                           behind is presented, then high or at 25%;
                           12 rounds
back-pressure              1 to 5 REPLAY_MISS and 0 to 2 MEMORY_ERROR,     as above                                     5, 5.1
                           then a read or clear and one counted request
                           behind it, ``rsp_ready`` high or at 40%;
                           24 rounds
reset in mid-count         6 REPLAY_MISS and 4 MEMORY_ERROR with their     value 0, then exactly 2 and 1                5.1, 10
                           responses held or their reads outstanding
                           (40 cycles), ``rst_n`` low for 16 cycles, a
                           read or clear presented during the reset and
                           taken at the first edge with ``req_ready``
                           high; 4 rounds
saturation                 65,534 REPLAY_MISS and 65,533 MEMORY_ERROR      0xFFFE and 0xFFFD, then the REPLAY_MISS      5.1
                           interleaved, then one, two and more of each,    field alone at 0xFFFF, then both, held
                           then a clear and one REPLAY_MISS                after more errors; 0 after the clear, then
                                                                           1
random                     2,000 requests with 4% ERROR_COUNT accesses     every ERROR_COUNT response against the       5, 5.1
                           (70% reads), 25% duplicates, request errors,    scoreboard
                           configuration requests, invalidations, 5%
                           failed reads and ``rsp_ready`` at 70%
=========================  ==============================================  ===========================================  ==========

The run ends with ``NOTE error_count``, which gives the number of checks
(ERROR_COUNT responses checked by the scoreboard, and directed values), and
the number of requests accepted in the cycle after a configuration request
whose response left before the configuration response. A counted response
on the same edge as a clear cannot be made at the ports, because no response
is taken in the cycle of the access, so the run only brings the last counted
response as close to the access as back-pressure allows.

The saturation case needs 131,070 counted responses, at most one a cycle, so
it sets the length of the run. Duplicates and failed reads are interleaved to
keep the response port busy in every cycle.

3.3 Release 1.4 runs
--------------------

Release 1.4 keeps the runs of release 1.2 and adds the cases below as the
testbench patch ``r14/20_tb.patch``, which ``make r14-source`` applies to the
copy after the patches of ``eco/``. Sign-off takes at most twelve runs a
level, so each new case runs within the run named below, once the cases
before it have drained and every write has landed. The rate and reset cases
can also be run alone (``+test=line_rate``, ``+test=reset_transport``).

===================  ===========  ============================================  ==============================================  ========
Case                 Run          Stimulus                                      Check                                           Section
===================  ===========  ============================================  ==============================================  ========
other-line rate      ``latency``  64 lines of slice 0 warmed, one in each set   at least 0.495 requests a cycle, the            9
                                  (line addresses 0 to 378 in steps of 6),      least-squares slope of acceptance index over
                                  then a FETCH_ADD of 1 offered in every        cycle for requests 501 to 2,500; every request
                                  cycle, request n to line n mod 64 and word n  a hit, every B taken exactly 128 cycles after
                                  mod 8, 3,000 requests; every ready high,      its AW; ``FIGURE other_line_rate_per_cycle``
                                  each B 128 cycles after its AW
line table capacity  ``misses``   six streams side by side, one to each slice,  in each slice at most 93 writes open, which     6.2, 6.3
                                  of 465 requests each, each to a line that no  holds for requests sent one at a time (the 96
                                  other request writes, each B 5,000 cycles     lines less the issue reserve of 4, and the
                                  after its AW; each stream sends 50 cycles     write that the room check lets through;
                                  apart until its slice has 93 writes open,     requests offered back to back can open more,
                                  then each once fewer are open, so that every  up to the table's 96 lines), and 93 reached;
                                  line of each table is freed and taken in      each write presented within 40 cycles of its
                                  turn; every write of the third pass of 93     request in the passes that follow no failed
                                  fails                                         write; 558 failed writes
failed heads         ``errors``   in every slice and for every 1 <= c < f <=    MEMORY_ERROR from the failing head              3, 6.1
                                  5, c heads on other lines and f - c
                                  successors of the first, then a head whose
                                  read fails takes entry f and chain record c
mid-cycle reset      ``reset``    200 cycles of hits over all six slices with   ``req_ready``, ``rsp_valid`` and ``inv_ready``  1, 10
                                  AXI readies at 50%, then ``rst_n`` falls 0.1  hold their values until the edge, are low from
                                  ns before an edge in a cycle with a request,  the edge that asserts the synchronized reset
                                  a response and an invalidation transferring   and take no transfer in reset;
                                  and an AXI valid high                         ``axi_arvalid``, ``axi_awvalid`` and
                                                                                ``axi_wvalid`` low 1 ps after the fall; the
                                                                                held request taken within 16 cycles of the
                                                                                release, then 200 requests and a memory check
===================  ===========  ============================================  ==============================================  ========

The memory model gains a fixed write latency (``write_response_cycles``),
which records the AW to B time of every write that it answers. With the patch
the reset checks of section 2.3 judge the AXI valid and ready outputs against
``rst_n`` as before, and ``req_ready``, ``rsp_valid`` and ``inv_ready``
against a model of the two-stage synchronizer, clocked by ``clk`` or, in scan
mode, ``scan_clk``. The scan-mode reset case of the config run releases
``rst_n`` 1 ns after an edge of ``scan_clk``, since a release in the time step
of the edge passed or failed by the simulator's event order.

The runs below were made with the simulator of ``tools/`` on the copy of
commit ``73b25b5``, and on the same copy with the RTL of release 1.3. The
testbench of commit ``0e05701``, which sign-off ran (run 027), adds only the
memory model's fix for a failed read judged against a later failed beat of
its line in the same cycle. The ``misses`` runs of the table were made again
on the testbench in which the capacity case drives all six slices at once.

==================  =====================  =====================
Run                 Release 1.3 RTL        Release 1.4 RTL
==================  =====================  =====================
``latency``         fail, 0.2069 a cycle   pass, 0.5000 a cycle
                    (227.6 M/s)            (550.1 M/s)
``misses``          fail, slice 1's 30th   pass, 93 writes open
                    write waits 3,617      in each slice, each
                    cycles (32-line        within 38 cycles
                    table)
``reset``           fail, the three        pass
                    outputs low inside
                    the cycle of the fall
other nine runs     pass                   pass
==================  =====================  =====================

The capacity case was added after the first sign-off of release 1.4, whose
mutants of the top left two changes of the line table alive: one line's
term of the free count stuck at zero, and a wrong entry index for a failed
line. Both are caught by it in hand runs on copies of the RTL with the
change made (the free count at entries 17 and 94, the index at entry 42).
It first drove slice 0 alone, and run 027's top mutants left a wrong entry
index for a failed line of slice 5 alive, so it now runs six streams side by
side, one to each slice. The ``misses`` run took 4 s before and after the
change, in the simulator of ``tools/`` on this build machine.

4 Allowed outcomes
==================

The interface specification leaves some orders free. The scoreboard accepts
exactly the outcomes below and no others.

4.1 Host writes and invalidations
---------------------------------

The invalidation source writes a host word only when no request on that word
is open and its last write-through has landed, as the protocol models
description requires of a host (section 5, decision 8). It then presents the invalidation. A request on the word accepted
after the handshake must see the host value, or the result of an earlier
request that has itself used the host value. A request accepted before the
handshake may see either the host value or the model value. Once one such
request has written its result through, the host value can no longer be seen.
The first request on the line accepted after the handshake must be preceded by
a line read issued after the invalidation was presented.

A request accepted on the same edge as an invalidation's handshake counts as
accepted before it. The runs count these edges and print the count.

The invalidation run also writes host words on which operations are in
flight, and then invalidates the line. Until the word is quiet again (every
operation on it answered, its writes acknowledged and 40 more cycles passed),
each operation on it may return the model value or the host value. The model
then takes the word from host memory, and the two requests that follow must
see exactly that value.

A write answered with SLVERR is lost in the memory model, and the line must be
read again after the B beat. A request accepted up to 8 cycles after the beat
may still see the cached word, because the beat needs a few cycles to reach
its slice. Every later request is held to the host value.

4.2 Replay table
----------------

Replay writes of different lines in one slice may execute in either order.
The scoreboard keeps each slice's writes of every replay index with their
acceptance and response cycles. A write is surely before a duplicate when it
is on the duplicate's line and was accepted first, or when it was answered
before the duplicate was accepted. The duplicate may find any write that can
be before it and that no surely-before write surely follows. It gets REPLAYED
with that write's value when the keys match, and REPLAY_MISS otherwise or when
no write is surely before it. An original answered with MEMORY_ERROR writes
nothing.

4.3 Failed reads
----------------

A read of a line is never issued while an earlier read of the same line is
outstanding, which also covers a read whose data an invalidation discards.
STATUS bit 1 is expected for every failed read, discarded or not.


A request may be answered with MEMORY_ERROR only if an RRESP error for its line
arrived after it, or at most 8 cycles before its acceptance, which allows for
the beat's way to the slice. The directed cases in ``tests/cases/errors.hex``
hold the requests that surely wait on a failed read to MEMORY_ERROR, and so
does the chain sweep of the errors run for a head and a successor that joins
its chain more than 30 cycles before the failed beat.

4.4 Configuration barrier
-------------------------

The unit may accept one request in the cycle right after a configuration
request. That request is held, and must execute after the access and under
the new settings. Any acceptance later than that cycle shows that the access
is done, so the barrier is checked there: no AXI transfer of an earlier
request may be open (the held request's own line is not counted), and every
earlier request must be answered within 12 cycles, not counting cycles of
response back-pressure. The 12 cycles allow the merger to hold one response
of every slice and of the configuration stream when the barrier completes.

The held request is watched until it starts. Its first line read, or its
first write-through when the word has no earlier write open, must find the
barrier complete in the same way, and must carry the AXI attributes in force
after the access. Its response counts as the same evidence. A flush written by
the configuration request requires a new line read for the held request, and
a change of replay enable decides whether a held duplicate executes.

A configuration request's effect on the AXI attributes is otherwise taken as
applied at its response, or at the first later acceptance that shows the
barrier complete.

4.5 Status register
-------------------

An error that arrives while a STATUS access waits may land before or after the
access once a held request runs. Such a bit is accepted either way in that
response, and stays open until a later STATUS access shows its value.

5 Reference model
=================

``model/rae_model.py`` executes requests in acceptance order against a host
memory, a cache of lines as the unit read them, one replay table per slice and
the three registers. It models request errors, memory errors on the reads
named by a case, write errors, invalidations, flushes and reset with or
without the memory. Timing is not modelled, so each table is built so that its
answers do not depend on it: a replay index written from two lines of one
slice is used again only after a drain, and a failed read is placed on a line
that the table has not used before.

``python3 model/test_rae_model.py`` checks the model in under a second.
``python3 model/rae_model.py --cases tests/cases`` writes the four tables. Each
table line holds a control word (drain first, fail the line's next read, idle
cycles), the expected response and the request.

6 Review findings and model cases
=================================

Each review finding that the testbench covers, and each case of the directed
cases from the models (by its section number there), is listed below with its
run and the check that would fail.

=====  ==================  =================================================================
Case   Run                 Check that fails if the case is mishandled
=====  ==================  =================================================================
R1     ``misses``          value of a later hit (stale tag row gives another line's word)
R2     ``misses``          value of the hit whose way was taken
R3     ``replay``          value of the new operation behind retransmitted duplicates;
                           watchdog
R4     ``replay``          REPLAYED expected for the duplicate right behind its original
R5     ``reset``           ports quiet in reset, no response after reset, values after reset
R6     ``invalidate``      host value after the handshake, line read after the invalidation
R7     ``config``          barrier check, AW attributes
R8     ``chains``          values of the chained successor and of the other-line hit
R9     ``backpressure``    line read while a write waits, value after the eviction
S1     ``config``          barrier check on the request just before the configuration write
S2     ``invalidate``      host value for the request after the handshake
S3     ``replay``          REPLAYED for the duplicate after two operations
S4     ``workload``        ``FIGURE atomic_mops`` at 128-cycle write latency
S5     ``config``,         REPLAYED after a flush
       ``replay``
2.1    ``invalidate``      values 0x10, 0x11 and 0x99, host A.0 = 0x12 and A.1 = 0x9A, no
                           AR for A while a write to A waits for its B
2.2    ``invalidate``      value 0x99 after the handshake
2.3    ``chains``          second hit at most one cycle slower than the first
2.4    ``replay``          REPLAYED v and v + 1
2.5    ``replay``          REPLAY_MISS, then REPLAYED v + 1
=====  ==================  =================================================================

R10 to R13 and S6 concern layout, timing and power and have no testbench case.

7 Running
=========

Each run is built with Verilator (``--binary --timing``) from the design's
files and the three testbench files, and started from the project root, for
example ``obj_dir/Vrae_tb +test=replay +period_ns=0.909``. ``+trace`` prints
every acceptance, response and AXI transfer. The four-state run,
``scripts/xcheck.sh``, runs the latency run in the four-state simulator
named in ``tools/`` from unknown registers, and fails if a control output is
unknown once reset has ended.

8 Results
=========

The figures below come from the sign-off command in ``make signoff`` at
commit ``1ebb76e`` (run 019), whose RTL holds the reset gating of the top's
valid and ready outputs (design review, finding R14) and whose testbench holds
the cases of section 3.1 and the scan-mode reset case. The run times of
section 8.1 and the hand runs of section 8.2 are from the testbench of
commits ``1d1a9c7`` (slice) and ``580c484`` (top), before the scan-mode case
was put back.

8.1 Runs
--------

Each run's result and wall time, from
``signoff run signoff/rae.toml --only lock,design,bench,mutants,coverage``,
are listed below. The slice configuration gives the same results. The eleven
runs take 16.1 s together (``rtl_simulation_s``, 15.8 s in the slice's run),
against the limit of 40 s.

==================  ======  ========  ==============================================
Run                 Result  Time (s)  Note
==================  ======  ========  ==============================================
``workload``        pass    0.79      ``FIGURE atomic_mops 1099.6``
``latency``         pass    0.30      ``FIGURE hit_latency_cycles 11``
``chains``          pass    0.91      held-ways and stream cases
``misses``          pass    2.62      tracker, replacement and address sweeps
``invalidate``      pass    2.49
``replay``          pass    0.63
``config``          pass    1.68      write turn after reset
``backpressure``    pass    1.19      merge behind a held AWREADY, merge turns
``errors``          pass    1.18      failed read with every entry in every chain
``reset``           pass    2.80
``random +seed=1``  pass    1.59
==================  ======  ========  ==============================================

8.2 Mutants
-----------

The mutant figures of both levels are listed below. Each comes from the
sign-off runs of run 019 (``make signoff``, ``-j 8``). The slice draws its
mutants in the module ``rae_slice``, which every slice instance of the
testbench runs, and the top draws them in the flattened design, where a
mutant sits in one slice instance.

=====  =======  ===================================  ====  =========
Level  Draw     Caught                               Bar   Time (s)
=====  =======  ===================================  ====  =========
slice  all      30 of 30 (1 more proved equivalent)  85%   1,058
slice  control  20 of 20 (3 more proved equivalent)  70%
top    all      29 of 30 (2 more proved equivalent)  85%   1,821
top    control  19 of 20                             70%
=====  =======  ===================================  ====  =========

The sign-off runs of run 023 (the first ``make signoff`` of release 1.1, the
same RTL and testbench) gave the same counts, with the same two survivors at
the top, in 1,164 s (slice) and 2,122 s (top). Those of run 024 gave the
same at the top, and 29 of 30 in the slice's full draw: its mutant 20
(``rtl/rae_pipe.sv`` line 315, ``set_valid_q`` stuck at 0), which run 023
proved equivalent in 15.2 s, left an empty proof log under the command's
20 s CPU limit while other runs loaded the machine, and so counts as a
survivor there. The release run of the same layouts proved it equivalent
again and caught 30 of 30, as in run 023. An equivalent mutant changes no
output, so no case was added; it is listed with the survivors below.

Before the cases of section 3.1 the same draws caught 29 of 30 and 19 of 20
in the slice, and 27 of 30 and 17 of 20 at the top. The mutants that the new
cases catch are listed below, each with the run that now fails on it. Each
was also run by hand, with the mutated design that the sign-off command wrote
for its own check and the new testbench, and the run failed as listed. The
unmutated design passed every run there.

=====  ============================================  ================  ===========================================
Level  Mutant                                        Run               Failure
=====  ============================================  ================  ===========================================
slice  tag slot arbiter, pointer bit 2 inverted      ``chains``        stream turns: a request waited 73 cycles
                                                                       in each of slices 0, 1 and 4, against 40
slice  tag slot arbiter, pointer never updated       ``chains``        stream turns: a request waited 164 cycles
       (control)
top    write arbiter's last column kept through      ``config``        write turn after reset: slice 1 wrote
       reset                                                           before slice 0
top    far-row turn of the response merger           ``backpressure``  merge turns: slice 3 sent none of the first
       inverted (control)                                              24 released responses
top    clock select stuck at ``clk``                 ``config``        scan-mode reset: ``req_ready`` high at the
                                                                       release of a reset on ``scan_clk``
top    set of chain record 4 in slice 3 cleared      ``chains``        wrong values on the line installed beside
       outside reset (control)                                         the chain, read back after the case
=====  ============================================  ================  ===========================================

The survivors are listed below with the reason that no test catches them.

=====  ============================================  ==================================================
Level  Mutant                                        Reason
=====  ============================================  ==================================================
top    execute slot arbiter of slice 1, bit 2 kept   entry 2 gets one extra turn after a grant to
       out of the pointer update                     entries 3 to 5, which breaks the round-robin order
                                                     that the pipeline description states for the
                                                     chain scheduler. That order runs over IOT entries,
                                                     and no port shows it. Every ready operation is
                                                     still served within two turns, and the longest
                                                     wait in the stream case rose only from 29 to 30
                                                     cycles. The grant order check of section 8.4
                                                     catches it.
top    pseudo-LRU bits of set 2 of slice 1 kept      no output can show it. The victim choice reads
       through reset (control)                       the bits only when no way is both invalid and
                                                     free of chains. No chain holds an invalid way
                                                     when a victim is chosen, so every way is then
                                                     valid, and after a reset each way became valid
                                                     by an install. Each install writes bit 0 and the
                                                     bit of its pair, so the four installs write all
                                                     three bits before the first read. The proof of
                                                     the check did not finish in its time.
slice  ``set_valid_q`` stuck at 0 in the valid-bit   the sign-off command proved it equivalent to the
       update (``rtl/rae_pipe.sv`` line 315), the    design in run 023 (15.2 s) and in the release
       make signoff call of run 024 only             run of run 024; in the make signoff call of run
                                                     024 the same proof left no result under its 20 s
                                                     CPU limit. An equivalent mutant changes no
                                                     output, so no test can catch it.
=====  ============================================  ==================================================

8.3 Coverage
------------

The coverage figures of both levels are listed below. Each comes from the
same commands as section 8.2.

=====  ======================  ======================  ==========
Level  Lines                   Branches                Excluded
=====  ======================  ======================  ==========
slice  100%                    100%                    none
top    100%                    100%                    1 point
=====  ======================  ======================  ==========

The top excludes the default item of the slice hash, which no residue
reaches, with its reason in ``signoff/rae.toml``. The scan-mode arms of the
reset select and the clock mux are reached by the scan-mode reset case and
are no longer excluded.

The last victim choice of ``rtl/rae_pipe.sv`` (lines 242 to 246), taken when
the two least recent ways and the next choice are all held by chains in
flight, was reached by no run before the held-ways case of section 3.1.
Three hits of other lines can be in flight in one set, and an install that
takes the tag stage while they hold their ways holds a fourth. A second
install of the set then finds every way held. The case reaches this in
slices 3 and 1, so the choice is reachable and stays in the RTL.

8.4 Arbiter order
-----------------

The pipeline description states that the chain scheduler fills the free
execute cycles with ready chained operations in round-robin order. In
``rae_arbiter`` the turn after a grant passes to the next requesting entry
above the granted one, wrapping to entry 0. The order is taken over IOT
entries. The description does not state which free entry a new operation
takes, and the interface specification lets operations on different lines
execute and be answered in any order, so a check at the ports would rest on
the allocation of the RTL and not on the specification. The sign-off
command's testbench never looks inside the design, so the first survivor of
section 8.2 stays a survivor of its draw.

The order is held by a check of the project's own, beside the testbench.
``make arbiter-order`` binds the checker ``tb/checks/rae_arbiter_order.sv``
into every ``rae_arbiter`` (three in each slice, 18 in all) and runs the
chains and backpressure runs of the testbench on the RTL in the simulator
named in ``tools/``. At each grant the checker computes the expected entry
from the previous grant and the request vector, and raises an error on any
other grant. It starts after the first grant that follows reset. Each checker
prints its count of checked grants at the end, and the target fails when a
run fails, when a grant is out of order, when fewer than 18 checkers report,
or when no grant was checked. ``make arbiter-order-bad`` keeps bit 2 out of
the pointer update of the execute slot arbiter, in every slice, in a scratch
copy of the RTL in the build folder, and passes only when the chains run
fails on a grant of an execute slot arbiter and on no other arbiter. Both
targets run in CI (``ci-checks``).

The results at commit ``717ecb1`` are listed below. Both targets took 9 s
together, with four threads.

======================  ================  ==========================================================
Target                  Run               Result
======================  ================  ==========================================================
``arbiter-order``       ``chains``        pass, 3,811 grants checked in 18 arbiters
``arbiter-order``       ``backpressure``  pass, 2,176 grants checked in 18 arbiters
``arbiter-order-bad``   ``chains``        fail as expected, 67 grants out of order, the first in
                                          slice 0 (grant to entry 2 after entry 3, with entries 2,
                                          4 and 5 requesting)
``arbiter-order-bad``   ``backpressure``  fail as expected, 6 grants out of order
======================  ================  ==========================================================

The second survivor is kept with its argument. No proof was attempted. The
argument rests on an invariant between the chain records of the IOT and the
valid bits of the pipeline, so a proof would need the whole slice and not
``rae_pipe`` alone.

8.5 Release 1.4
---------------

Release 1.4's sign-off draws its mutants in the patched copy, so the draw
differs from that of section 8.2. In run 027 the top's full draw left a
wrong entry index for a failed line of slice 5 alive (mutant 24), because
the line table capacity case drove slice 0 alone; with the case on all six
slices, a mutants-only run of the top (``signoff run signoff/rae_r14.toml
--only mutants``, on the testbench of commit ``50224fe``) and the full
sign-off of run 028 on the same testbench caught it, each with 27 of 30 and
18 of 20. The two survivors of section 8.2 (the execute slot arbiter of
slice 1 and the pseudo-LRU bits of slice 1 kept through reset) are drawn
again and keep their reasons. The other survivors of that run are listed
below. In every run of release 1.4 (runs 027 to 029) the command's proofs
of equivalence at the top were stopped for memory (yosys exited with -9), so
no survivor of the top was tried for equivalence by the command.

=====  ============================================  ==================================================
Level  Mutant                                        Reason
=====  ============================================  ==================================================
top    invalidation sequencer of slice 5: the load   no output can show it. With the bit read as 0 the
       of ``error_clear_index`` in state IDLE also   register also loads in state APPLY (2), the one
       taken in APPLY (``state[1]`` read as 0 in     cycle that reads it. The value loaded there shows
       ``state == STATE_IDLE``,                      only after that cycle, and the sequencer passes
       ``rtl/rae_invalidate.sv`` line 98)            through IDLE, where both designs load it, before
                                                     the next APPLY; DRAIN (1), ACK (3) and SETTLE (4)
                                                     do not load it in either.
top    valid bits of slice 1's pipeline: bit 0 of    no output can show it. In the mutated netlist
       the constant write data of the memory form    that the command wrote for the run
       that synthesis gives them inverted            (``mutants/mutated.v``), the net that carries the
                                                     inverted bit drives no cell.
top    ``count_replay_q`` read as 0 in               no output can show it. count_idle reaches the
       ``count_idle`` (``rtl/rae_config.sv`` line    barrier only through the register
       128, control)                                 ``response_idle``, which also takes the merger's
                                                     empty flag, low while a response waits on the
                                                     port. A configuration access is therefore applied
                                                     two cycles after the last response is taken at
                                                     the earliest, and the count register takes the
                                                     REPLAY_MISS one cycle after it, so the access
                                                     reads the same count with or without the term.
=====  ============================================  ==================================================

Each of the three rests on its argument above; no proof of the project's
own was attempted.

The slice's full draw of run 028 left two survivors. One is the
``set_valid_q`` mutant of section 8.2, which the command proved equivalent in
runs 023 and 024 and left unproved in runs 028 and 029. The other inverts bit 0 of the
constant 1 in the decode of entry 5's chain record for a failed fill
(``rtl/rae_iot.sv`` line 124), so a failed read of a head in entry 5 marks
record 1 when the head's record is 0, and no record when it is 1. The existing sweep of failed chains puts each
failing head in the entry of its own record, so it never reached this. The
sweep ``sweep_failed_heads`` in the ``errors`` run (testbench patch,
commits ``973db40`` and ``d89007c``) puts the failing head in entry f with
record c for every 1 <= c < f <= 5 in every slice, behind c heads on other
lines and f - c successors of the first, and expects MEMORY_ERROR from it.
Its first form kept each slice's lines in an unpacked array of queues, which
the sign-off's simulator shared between the slices, so the mutant survived
a function run on it; the second keeps them in a fixed array. The second
form passes on the RTL of release 1.4 and fails on the mutated design that
the sign-off command wrote for mutant 19, in both the simulator of
``tools/`` and the sign-off's (``failed read of a head in entry 5, record
1``, in all six slices), and on a copy of the RTL with that decode changed
by hand. On the testbench of commit ``d89007c`` the command's mutant check,
run alone on run 028's layouts, caught 29 of 30 in the slice's draw (the
``set_valid_q`` survivor left) and 27 of 30 at the top, as in run 028.

The probe ``tests/probes/queue_arrays.sv`` models the first form and the
forms in which the testbench keeps its other arrays of queues
(``ops_by_key``, ``line_order`` and ``need_read``, pushed by associative
key, and ``replay_history``, a fixed array read and written whole through a
local queue and cleared by ``foreach``), and checks what each reads back.
Built with the sign-off's simulator (Verilator 5.046, with the bench's
``--timing --x-initial unique --x-assign unique`` options) on this machine
at commit ``ccaa18a``, only the first form is wrong: three pushes, one into
each element of a fixed array of three empty queues in a loop over the
index, leave the elements holding 1, 2 and 3 entries. The simulator of
``tools/`` reads all five forms right. The probe models the forms, not the
testbench itself. A search of the patched copy of release 1.4 (grep for
declarations of arrays of queues and for pushes, pops and deletes on their
elements) found only the four arrays named above, and no push into an
element of ``replay_history`` other than through its local queue.

The sign-off command's RTL comparison of the release 1.4 slice (check
``rtl``, run 028) proved 19,744 of the 19,745 registers' next states equal
to the RTL and left one, ``room_q``, to 64 random runs of 20,000 cycles,
which found no difference. The equivalence checker of ``tools/`` closed it.
Its job script (``tools/equiv_job.sh``, which make's ``equiv`` and
``equiv-synth`` targets run) compared the RTL of the patched copy of release
1.4 with run 028's synthesized slice netlist (53 s on four threads) and with
its routed netlist before the timing repair on the routed database
(``7_droute``, 86 s), with ``BUILD_DIR`` set to run 028's build tree. Both
ended EQUIVALENT (verdict lines in ``tools/logs/equiv_r14_slice.txt``), with
scan_en held at 0, the registers free and the RTL's power-up state left
free, so ``room_q`` is proved by the project's checker, not by the sign-off
command. The sign-off's own comparison of the final layout with the
synthesized netlist (check ``equiv``) proved every point.

9 Open RTL faults
=================

No run fails on the RTL of commit ``5e5e32e``. The dispatcher fault that the
config and random runs found, a request taken while a configuration request
waited at the dispatcher's head, was fixed in that commit.

10 Not covered
==============

The items below are not checked by the testbench.

* Scan shift in the RTL. The scan shift simulation covers it on the
  netlists, and the config run covers only a reset in scan mode.
* The values seen by operations that overlap a host write, which are accepted
  as either the model value or the host value until the word is quiet.
* Reset from a random register state in the RTL runs. The gate-level runs of
  sign-off start from random states.
* The order of the execute, tag and read arbiters, which runs over IOT
  entries that no port shows. The grant order check of section 8.4 holds it
  outside the testbench. The data bank schedule is covered only through the
  values and latencies that it produces, the wait limit of the stream case
  and the turns checked by the merge and write turn cases (section 3.1).
* The pseudo-LRU choice while chains hold ways, except through values. The
  replacement sweep checks it with one request per set in flight, and the
  held-ways case reaches it with every way held.
* The pseudo-LRU state right after a reset, which no output can show
  (section 8.2).
* The write merge beyond a run of same-word writes behind a held AWREADY,
  which must give fewer writes than operations.
* Write errors mixed with other traffic on the same word, and write errors in
  the random run.
* The exact point at which a failed read stops answering later requests
  (section 4.3), beyond the directed cases and the chain sweep.

11 Own layout and sign-off checks
=================================

The targets of the specification that the sign-off command does not measure
are held by scripts of the project's own. Each script prints one line per item
with PASS or FAIL and its figure, ends with a PASS or FAIL line, and exits
nonzero when an item fails. A missing input, a line that cannot be read or a
report without the expected section is a failure, never a skip. Each level's
own share of the static drop (1.0% in the slice, 2.0% at the top), the
throughput (at least 909 M operations per second) and the hit latency (at most
12 cycles) are limits and goals of the sign-off configurations, which the
command judges, so no own script repeats them.

11.1 Checks
-----------

The checks, the targets that they hold and the data that they read are listed
below. Final layout means ``build/LEVEL/final/LEVEL.def``, which is the layout
that the sign-off command judges, and sign-off run means the run of
``make signoff`` in ``build/signoff-run/LEVEL``.

====================  ==========================================  ===========================================
Target                Holds                                       Reads
====================  ==========================================  ===========================================
``check-floorplan``   slice starting utilization 62% (61.0 to     ``3_scan_swap`` and ``4_place`` DEF, flow
                      62.1%), top aspect ratio 1.8 to 2.2,        settings, final layout for the wires
                      channels between slices at most 10 um,      (``7_droute`` until one exists)
                      ports on the south edge, signal layers,
                      macro orientation and halos, scan chains
``check-slvt``        SLVT cells at most 32% of the logic cells   final layout of each level
                      of each level (taps, fillers, decaps and
                      macros not counted)
``check-ir``          drop of the slice plus drop of the top at   ``report.json`` of both sign-off runs, the
                      most 3% of the supply on each rail          items ``drop/NET`` of the check ir
``check-rc``          per-layer unit R and C within 5% of a fit   final layout, the sign-off run's
                      to extraction, pre-route capacitance        extraction (``parasitics/SS.spef``),
                      within 15% of extraction for 95% of the     ``build/tech/layer_rc_LEVEL.tcl``, estimates of
                      nets longer than 20 um, for the placement   ``scripts/rc_estimates.tcl``
                      and the global routing estimate
``check-margins``     after placement, clock tree and global      ``4_place``, ``5_cts`` and ``6_groute``
                      routing, stage slack less the stage's       databases through
                      margin at most 15 ps above the sign-off     ``scripts/stage_slacks.tcl``, the sign-off
                      slack for 95% of the 2,000 endpoints with   run's timer facts
                      the worst sign-off setup slack              (``timing/func/SS/sta.tsv``), margins
                                                                  ``place_margin_ps``, ``cts_margin_ps`` and
                                                                  ``groute_margin_ps`` in the flow settings
====================  ==========================================  ===========================================

Each level has its own layer table, ``tech/layer_rc_fitted_LEVEL.csv``, written
by ``tech/make_tech.py --fit DEF SPEF --level LEVEL`` from a routed layout and
sign-off's SS extraction of it; the technology set-up turns it into
``build/tech/layer_rc_LEVEL.tcl``, which the flow of that level reads. A new
fit changes the estimates of every stage, so the layout is built again after
it and the check judges the table against the new layout.

The layer fit is that of ``tech/make_tech.py --fit``: a least-squares fit of
each net's extracted capacitance to its routed length per layer, and of its
resistance to length and via count, over the nets longer than 20 um. A layer
with less than 1% of that wire gives no stable fit, so it is listed without a
verdict. The error of a layer is the table's value less the fit, over the fit.

Both pre-route estimates are made on the final database with the flow
constraints and propagated clocks, so they cover the same nets and cells as
the extraction, clock nets included. The global routes are made again for
this, because the database does not keep them. A net missing on either side
counts as outside the 15%.

Stage slack is timed in each stage's database with the functional constraints
at the slow corner, as at sign-off, but with the stage's own parasitics:
placement estimates with ideal clocks after placement, placement estimates
with the built tree after the clock tree, and global routes after global
routing. An endpoint that a stage does not time counts as outside the 15 ps.
A stage without a margin setting fails.

11.2 Running
------------

``make signoff`` rebuilds the slice to GDS and its views, then the top to GDS
on the slice's final views (``SLICE_VIEWS=views``). It then runs ``signoff run`` on each level into
``build/signoff-run/LEVEL`` and every own check, including the scan shift
simulation (``scan-check``), the four-state run (``xcheck``) and flat timing
of the top (``flat-timing``). Every step
runs even when an earlier one failed, and its log goes to
``build/signoff-run/logs``. ``build/signoff-run/summary.txt`` gives each
step's verdict and time. A failing own check is OPEN when its make target
stands as a key in ``signoff/pending`` (for example ``check-rc``), and such a
key whose check passes is STALE. The target exits nonzero on any FAIL, STALE
or ERROR. It is not run in CI.

``make eco-release`` does the same for release 1.2: it rebuilds both levels,
checks their final DEFs against release 1.1, applies the functional ECO, and
signs off the slice and the ECO top into ``build/signoff-eco`` with the
figures recorded. The own checks then run on the ECO layout through a build
tree (``build/eco-tree``) whose top is the ECO layout and whose slice is the
released one, so that each check runs unchanged, and the four-state run
reads the patched sources (``XCHECK_SOURCE``). The stage margin check is left
out, because the ECO does not run the stages before routing again. In its
place ``eco-timing`` times the ECO layout on the sign-off's SPEF of each
corner and holds the setup slack to the sign-off's at the 2,000 worst
endpoints with a margin of zero. The slice's sign-off runs alone, after the
layouts and before the own checks, because the sign-off's mutant proofs run
under a fixed CPU limit (20 s for most) and one of them (15.2 s alone) ran
out on a loaded machine in run 024. ``make eco-release-run`` is the release
run of the ECO's configuration, made once the record is committed.

``make recover-release`` does the same for release 1.3, the power recovery
of both levels (Putney-RAE Layout Flow, section 8). It rebuilds both levels
and the ECO, checks their final DEFs against releases 1.1 and 1.2, times the
released levels on sign-off's extraction, recovers the slice and writes its
views, recovers the top on them, and signs off both recovered levels into
``build/signoff-recovered``. The own checks run on a build tree
(``build/recovered``) that holds both recovered levels. In place of the stage
margin check, ``recover-margin`` holds the recovery stage's setup slack to
sign-off's at the 2,000 worst endpoints with a margin of zero, and
``check-model-slice`` holds the recovered slice's timing model to its layout.
Flat timing reads sign-off's SPEF of both levels. ``make recover-release-run``
is the release run of both recovered configurations.

CI applies the ECO patches, synthesizes the patched top and runs its bench on
the patched RTL (``signoff run signoff/rae_eco.toml --only
lock,design,bench``). Mutants and coverage of the patched copy, gate-level
runs from random starts, equivalence, timing, layout checks and the own
checks of the ECO run only in ``make eco-release`` and the release run.

Each check can also be run alone, for example ``make check-margins
LEVEL=rae_slice``, once both levels are built and signed off. At the top it
needs ``SLICE_VIEWS=views``, so that the slice is timed by its final views. The layout dumps
run with ``THREADS`` threads.

On the slice with two threads, the stage slack dumps took 3 s (placement), 7 s
(clock tree) and 13 s (global routing), the pre-route estimates 7 s,
``check-rc`` 48 s and ``check-floorplan`` 20 s for both levels. The other
checks take under a second. A ``signoff run --only slack`` of the slice on two
cores took 15 minutes. The builds and the whole sign-off runs were not timed
within ``make signoff``.

11.3 Bad inputs
---------------

``make own-checks-bad`` runs each check on a small case in ``tests/cases`` and
on a missing input, and passes only when the check fails with the expected
figure. The cases are listed below.

========================  ===================================================
Case                      Expected failure
========================  ===================================================
``check_slvt_bad``        four of nine logic cells SLVT (44.44%)
``check_ir_bad``          VDD drops 1.25% in the slice and 1.9% at the top
                          (3.15%)
``check_rc_bad``          M2 capacitance 7.7% below extraction in the table,
                          two of four nets 30% off in the placement estimate
``check_margins_bad``     three of five endpoints 32 to 46 ps optimistic
                          after placement, and no margin set for the clock
                          tree
========================  ===================================================

``make recover-check-bad`` replays a swap of every cell of the slice's worst
setup path (95.3 ps in run 025) to RVT on the released slice, and passes only
when the recovery's floor check fails on that endpoint (it read -325.7 ps,
with 36 endpoints under their floors slower). ``make power-report-bad`` gives
the power report a cut and a short instance table, a report without figures
and a missing run folder, and ``make check-model-slice-bad`` gives the
slice's model check a port outside every group, a missing model, a model
shifted by 50 ps and a missing report; each must fail.

``make tech-stops-bad`` runs the technology set-up on ten bad inputs in
``tests/cases/tech_setup_bad`` and passes only when each run stops with its
expected message. The cases are listed in Putney-RAE Layout Flow, section 2.3.

11.4 Results
------------

The own checks' results of each release are in its run record: release 1.1
in run 024, release 1.2 in run 025 and release 1.3 in run 026. Each record
quotes the checks' lines and names the commit and build of its layouts. The
README's tables of targets give the latest figures.

12 Flat timing
==============

The top is timed once more with its six slices expanded, so that every path
that crosses a slice boundary is timed through the slice's own cells and
wires instead of through the slice's timing view. ``make flat-timing`` runs
``scripts/flat_timing.tcl`` in the layout tool for each mode (func, shift) and
each corner (SS, FF), one corner in a session, because a session with several
corners mixes their clock latencies.

12.1 Inputs
-----------

Each session reads the cell and SRAM Liberty of its corner, the top's and the
slice's netlists, linked with their hierarchy, the top's SPEF once and the
slice's SPEF once for each instance (``read_spef -path u_slice_N``). It then
reads the top's SDC of the mode from ``constraints/`` and propagates the
clocks. A level's netlist and SPEF are taken from its ``views`` or ``final``
folder where the flow has written both. Otherwise they are extracted from the
level's last routed database (``8_finish``, ``7_eco`` or ``7_droute``) into
``build/flat/LEVEL``. A level that is only placed gets the placement estimates
of its last DEF, written by OpenROAD, because the SPEF that the flow's layout
tool writes from its estimates carries wrong units. The reports name the
source of every file, and the summary marks a run on any file other than the
flow's own views or an extraction of ``8_finish`` as one before the finished
layout.

A second session of each mode and corner times the same top netlist and
parasitics with the slice's timing view, as the top's own run does. The
difference between the two sessions is the error of the view and of the
slice's port budgets.

12.2 Constraints in the flat design
-----------------------------------

The top's SDC files name top ports and top cells, and they still match in the
flat design, with the exceptions below. The script handles them as listed.

=====================================  ============================================================
Item                                   Handling in the flat sessions
=====================================  ============================================================
no SRAM derate in the top's files      the slice's SRAM derates (0.90 early, 1.10 late on delay and
                                       checks) are applied to the expanded SRAMs
no setup check to                      these pins are no endpoints once the slices are expanded, so
``u_slice_*/scan_in[*]`` (func)        the exception matches nothing; the setup check is removed
                                       through them instead, for the reason given in the Timing
                                       Constraints, section 6
port budgets from the mean clock       the mean is taken over the slice registers as well, so it
arrival                                moves; port paths are timed in path groups of their own
                                       (``inputs``, ``outputs``), which are reported but left to the
                                       top's sign-off, and both means are reported
=====================================  ============================================================

No top port path enters a slice, because every slice port is registered in
the spine of the top (Putney-RAE Timing Constraints, section 5.1). A port
path therefore differs between the flat and the block session only by the
move of the mean.

12.3 Verdict
------------

``scripts/flat_summary.py`` reads the eight reports into one table of setup
and hold WNS and TNS, the worst slack through each slice's inputs and outputs
against the block session, and the worst paths that cross a slice boundary.
It writes ``build/flat/summary.txt`` and ends with one PASS or FAIL line. It
fails on negative setup or hold slack between registers in any flat session
(every path group but the two of the ports), on a driver without
parasitics, on a missing report or report section, and on a line it cannot
read. A driver without parasitics is counted only where its net has a load,
so unused input ports, tie cells and unread SRAM outputs pass. The layout tool
fails the run on a missing netlist, SPEF, Liberty or SDC, and on a level with
neither a routed database nor a placed layout. ``make flat-timing-bad`` checks
that a missing slice SPEF, a report cut before its hold section and a negative
setup slack each fail.

12.4 Results
------------

Run 008 timed the finished slice inside the top at three stages: after clock
tree synthesis with placement estimates, after detailed routing and in its
finished layout, both extracted. The finished top passes in both modes and
corners, with +16.6 ps of setup (SS, func) and +1.0 ps of hold (FF) between
registers. Through every slice port the slice's timing view came within
3.7 ps of the flat timing wherever a path between registers was the worst.
The routed top before its ECO stage failed on one path from the dispatcher
into ``u_slice_5`` (-22.2 ps at SS), which the view showed as well. The slice
views came from the slice's own build folder, and the figures are estimates
because the SRAM views are typical only.

13 Scan shift and four-state runs
=================================

Each level has eight scan chains, stitched by location after global placement
(and in the slice ordered again by clock-tree leaf after the tree), so they
exist only in the layout databases. The slice's scan flops have only
an inverting output, and at the top each chain runs through the six slices'
chains of the same index and the top's own segment, with a lockup latch at
each boundary. In scan mode (``scan_mode`` high) the clock select passes
``scan_clk``. Two short checks cover scan and reset at the gates and in the
RTL.

13.1 Scan shift
---------------

``make scan-check`` writes a netlist from the database that each level's flow
wrote last (``4_place`` to ``8_finish``) with ``scripts/write_netlist.tcl``,
and simulates it without timing in the simulator named in ``tools/``. The
cells are the kit's behavioural models, read from the installed kit at run
time. The kit models the RVT cells only, so the LVT and SLVT models are
renamed copies made in the work folder. The kit's clock gate model serves as
it is. The SRAMs are the models in ``rtl/models``. The top is simulated with
the slice's netlist in each ``u_slice_*`` instance, because the slice's
abstract holds no cells.

The testbench ``tb/scan/scan_tb.sv`` holds ``scan_en`` high. At the top it
also holds ``scan_mode`` high and ``clk`` low, so every flop must be clocked
by ``scan_clk`` through the clock select. Registers start unknown. Each chain
is driven with a stream of its own for the longest chain plus 64 cycles, and
then with zeros for the longest chain again. The stream is made of the parts
below, in order.

=========  ===============================================
Bits       Content
=========  ===============================================
64         random marker, different for every chain
256        alternating ones and zeros
1,024      walking ones, 32 words of 32 bits
128        64 zeros, then 64 ones
remainder  random bits
=========  ===============================================

``scripts/scan_shift.py`` takes each chain's length from the flop counts in
the level's ``reports/scan_chains.rpt``. At the top a chain's length is the
top's segment plus the six slices' chains of the same index, because the
lockup latches are open in the low phase and add no cycle. Every scan output
must equal its scan input delayed by that length, bit by bit from the first
bit that can have arrived to the end of the run. A chain with an odd number of
flops must return the stream inverted. An unknown bit is wrong. The cycle at
which the chain's marker first appears is its measured length, which must
equal the report's. The script fails when a cell has no model, when the
simulator exits nonzero or stops short, when the record has fewer cycles than
were driven, and on a report line that it cannot read.

13.2 Four-state run
-------------------

``make xcheck`` runs ``scripts/xcheck.sh``, which is the latency run of the
testbench in the four-state simulator from unknown registers. The testbench
fails when ``req_ready``, ``rsp_valid``, ``inv_ready``, an AXI valid,
``axi_rready`` or ``axi_bready`` is unknown once reset has ended
(section 2.3).

13.3 Bad inputs
---------------

Both checks are run on a broken copy made at run time, and the targets below
pass only when the check fails as expected.

====================  ===============================================  ==============================
Target                Broken copy                                      Expected failure
====================  ===============================================  ==============================
``scan-check-bad``    each level's netlist with the scan input of the  exactly one chain fails
                      middle scan flop in the file tied low            (chains passed 7 of 8)
``xcheck-bad``        the dispatcher without the reset of its settle   ``control output unknown``
                      counter
====================  ===============================================  ==============================

13.4 Results
------------

The results below come from ``make scan-check scan-check-bad xcheck
xcheck-bad THREADS=2`` at commit ``ebc836f``, on the slice's ``5_cts`` and the
top's ``6_groute`` databases, whose chains were stitched by the placement of
that build.

====================  ======================================================  ========
Target                Result                                                  Time (s)
====================  ======================================================  ========
``scan-check``        slice: 8 of 8 chains pass, lengths 1,879 and 1,880,     50
                      15,553 bits checked in 3,824 cycles; top: 8 of 8
                      chains pass, lengths 13,034 to 13,041, 104,850 bits
                      checked in 26,146 cycles
``scan-check-bad``    slice: chain 2 fails (491 wrong bits); top: chain 7     57
                      fails (6,101 wrong bits)
``xcheck``            pass                                                    3
``xcheck-bad``        ``req_ready`` unknown from cycle 30                     2
====================  ======================================================  ========

The netlists are written in about a second each. With the slice's placed
netlist, which has no clock tree, inside the top, the simulator slowed to
about three cycles a second once the slices' chains carried known data, and
the top's run took 29 minutes. The same top with the slice's netlist after the
clock tree took 29 s. The cause was not found. The slice alone runs in
seconds from either netlist, and SRAM models without contents did not change
the slow case.

The runs have no timing, so the shift mode's timing is left to the sign-off
command. Capture cycles and fault coverage are not checked.
