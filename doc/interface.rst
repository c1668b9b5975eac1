.. ============================================================================
.. interface.rst : Putney-RAE ports, records, registers and ordering
.. ============================================================================

==========================================
Putney-RAE interface specification
==========================================

1 Function at the ports
=======================

Putney-RAE executes RoCE fetch-add and compare-swap operations on 8-byte words
of host memory. The transport block delivers one decoded request per cycle on
a 256-bit valid/ready link and takes back 128-bit responses. Host memory is
reached through one AXI4 master with 512-bit data and 64-bit addresses. Host
invalidations arrive on a 64-bit valid/ready link. Every port belongs to the
core clock ``clk`` in functional mode.

A transfer on a valid/ready link takes place at a rising edge of ``clk`` where
both valid and ready are high. A valid, once high, stays high with its payload
unchanged until the transfer, for every link in both directions.

2 Top-level ports
=================

The top level ``rae`` has the ports below. Every port sits on the south edge of
the block, in the pin order of section 12.

======================  =====  =====  ==============================================
Port                    Dir    Width  Description
======================  =====  =====  ==============================================
``clk``                 in     1      core clock, 1.1 GHz (0.909 ns)
``scan_clk``            in     1      scan shift clock, 200 MHz, used when ``scan_mode`` is high
``rst_n``               in     1      asynchronous reset, active low, shared with the AXI ARESETn
``scan_mode``           in     1      high in scan test only, low in functional mode
``scan_en``             in     1      scan shift enable, low in functional mode
``scan_in``             in     8      scan chain inputs
``scan_out``            out    8      scan chain outputs
``req_valid``           in     1      request valid
``req_ready``           out    1      request ready
``req_data``            in     256    request record (section 3.1)
``rsp_valid``           out    1      response valid
``rsp_ready``           in     1      response ready
``rsp_data``            out    128    response record (section 3.2)
``axi_aw*``             out    --     AXI4 write address: ``awvalid``, ``awid[7:0]``, ``awaddr[63:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``, ``awqos[3:0]``
``axi_awready``         in     1      AXI4 write address ready
``axi_w*``              out    --     AXI4 write data: ``wvalid``, ``wdata[511:0]``, ``wstrb[63:0]``, ``wlast``
``axi_wready``          in     1      AXI4 write data ready
``axi_b*``              in     bus    AXI4 write response: ``bvalid``, ``bid[7:0]``, ``bresp[1:0]``
``axi_bready``          out    1      AXI4 write response ready
``axi_ar*``             out    --     AXI4 read address: ``arvalid``, ``arid[7:0]``, ``araddr[63:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``, ``arqos[3:0]``
``axi_arready``         in     1      AXI4 read address ready
``axi_r*``              in     bus    AXI4 read data: ``rvalid``, ``rid[7:0]``, ``rdata[511:0]``, ``rresp[1:0]``, ``rlast``
``axi_rready``          out    1      AXI4 read data ready
``inv_valid``           in     1      invalidation valid
``inv_ready``           out    1      invalidation ready (the invalidation has been applied)
``inv_addr``            in     64     byte address inside the line to invalidate
======================  =====  =====  ==============================================

3 Records and codes
===================

3.1 Request record
------------------

The request record on ``req_data`` has the fields below. Reserved bits are
driven low by the transport and are ignored.

===========  ==========  ====================================================
Bits         Field       Content
===========  ==========  ====================================================
3:0          opcode      section 3.3
4            duplicate   set by the transport for a retransmitted request
7:5          reserved
71:8         address     byte address of the 8-byte word; register offset for a configuration access
135:72       operand     add value, swap value, or configuration write data
199:136      compare     compare value of a compare-swap
223:200      QPN         queue pair number
247:224      PSN         packet sequence number
255:248      reserved
===========  ==========  ====================================================

3.2 Response record
-------------------

The response record on ``rsp_data`` has the fields below. Reserved bits are
driven low.

===========  ==========  ====================================================
Bits         Field       Content
===========  ==========  ====================================================
3:0          opcode      copied from the request
7:4          status      section 3.4
31:8         QPN         copied from the request
55:32        PSN         copied from the request
119:56       value       section 4
127:120      reserved
===========  ==========  ====================================================

3.3 Opcodes
-----------

The opcodes are listed below. Every other value is answered with
REQUEST_ERROR.

======  ===============  =====================================================
Code    Name             Operation
======  ===============  =====================================================
0x1     FETCH_ADD        word := word + operand (modulo 2^64)
0x2     COMPARE_SWAP     if word = compare then word := operand
0x8     CONFIG_WRITE     write a configuration register (section 5)
0x9     CONFIG_READ      read a configuration register (section 5)
======  ===============  =====================================================

3.4 Status codes
----------------

The status field takes the values below.

======  ===============  =====================================================
Code    Name             Meaning
======  ===============  =====================================================
0x0     OK               the operation executed, or the configuration access was done
0x1     REPLAYED         a duplicate found its original, and the value is the original's
0x2     REPLAY_MISS      a duplicate found no replay entry for its QPN and PSN
0x3     MEMORY_ERROR     the line read for the operation returned RRESP other than OKAY
0x4     REQUEST_ERROR    unknown opcode, unaligned atomic address, or undefined register offset
======  ===============  =====================================================

4 Operations
============

4.1 Atomic operations
---------------------

An atomic request names an 8-byte word by its byte address, which must be a
multiple of 8. The unit reads the word (from its cache or from host memory),
executes the operation and returns the word's value before the operation. A
fetch-add always writes its result through to host memory, even when the
operand is zero. A compare-swap whose compare succeeds writes the swap value
through, even when it equals the old value. A compare-swap whose compare fails
leaves the word unchanged, writes nothing and still returns status OK with the
old value, so the requester compares the returned value with its own compare
value.

The response values are listed below.

========================================  ===============  ==================================
Case                                      Status           Value
========================================  ===============  ==================================
executed fetch-add or compare-swap        OK               word before the operation
duplicate with a matching replay entry    REPLAYED         the value stored with the original
duplicate without a matching entry        REPLAY_MISS      0
line read failed (not a duplicate)        MEMORY_ERROR     0
unknown opcode or unaligned address       REQUEST_ERROR    0
========================================  ===============  ==================================

4.2 Duplicates and the replay table
-----------------------------------

Every slice keeps a replay table of 256 entries, indexed by

    index = QPN[7:0] ^ QPN[15:8] ^ QPN[23:16] ^ PSN[7:0] ^ PSN[15:8] ^ PSN[23:16]

Each executed atomic operation (status OK) writes its QPN, PSN, status and
returned value into the entry at its index, replacing what was there. A request
with the duplicate flag set does not execute. It is chained behind the earlier
operations on its line, so it is answered only after its original (if the
original was accepted before it). It then reads the entry at its index. The
entry matches when it is valid and holds the same QPN and PSN. A match gives
status REPLAYED and the stored value, and a miss gives REPLAY_MISS. A duplicate
never reads host memory, is answered from the replay table even when a read of
its line fails, and never changes host memory.

Because the table is direct-mapped, an original whose entry was overwritten by
a later operation of the same index in the same slice gives REPLAY_MISS to its
duplicate. The replay valid bits are cleared by reset only, never by a flush.
An original that ended with MEMORY_ERROR writes no entry.

When CONTROL bit 0 (replay enable) is low, the duplicate flag is ignored: the
request executes as an original, and no replay entry is written or read.

4.3 Request errors
------------------

A request with an unknown opcode, an atomic request whose address bits 2:0 are
not zero, or a configuration access to an offset that section 5 does not list,
is answered with REQUEST_ERROR and value 0, whatever its duplicate flag. It
never reaches a slice and changes nothing. Its response keeps acceptance order
against configuration responses, and its order against every other response
is free.

5 Configuration registers
=========================

A configuration request (CONFIG_WRITE or CONFIG_READ) names a register by the
low eight bits of its address field. A request to an offset listed below is a
barrier. One to an undefined offset is no barrier and is answered under
section 4.3. At a barrier the dispatcher stops
accepting requests, waits until every request that it has sent to a slice has
been answered and every slice is idle (no request, operation, install,
queued write-through or outstanding write), and then performs the access. From
revision 1.2 it also waits until the merger holds no response and every
response taken on the port has been counted (section 5.1), so that every
response of the requests accepted before the configuration request has been
taken and counted. From revision 1.2 the transport must therefore take
responses without waiting for ``req_ready``, or a configuration request
waits for ever. The response carries status OK, the opcode, QPN
and PSN of the request, and the register's value after the access. The
response of a configuration request therefore follows every response of the
requests accepted before it, and every host write of those requests has
received its write response.

Because ``req_ready`` is registered, the unit accepts at most one further
request in the cycle after it accepts a configuration request, and then holds
``req_ready`` low until the access is done. That request, and every request
accepted later, executes after the access and under the new settings. Its
response may leave before or after the configuration response. The address
bits above 7:0, the duplicate flag and the reserved bits of a configuration
request are ignored.

The registers are listed below. Undefined bits read as zero and ignore writes.

======  ===========  ========  =====================================================  ========
Offset  Name         Bits      Function                                               Reset
======  ===========  ========  =====================================================  ========
0x00    AXI_ATTR     3:0       AxCACHE of every AR and AW                             0x2
                     6:4       AxPROT of every AR and AW                              0x0
                     11:8      AxQOS of every AR and AW                               0x0
0x08    CONTROL      0         replay enable                                          1
                     1         flush: writing 1 clears every cache valid bit of       0
                               every slice; always reads 0
0x10    STATUS       0         write error: a write response other than OKAY          0
                               arrived; sticky, write 1 to clear
                     1         read error: a read response other than OKAY            0
                               arrived; sticky, write 1 to clear
0x18    ERROR_COUNT  15:0      responses with status REPLAY_MISS; saturating;         0
                               any write clears bits 31:0 (revision 1.2)
                     31:16     responses with status MEMORY_ERROR; saturating         0
======  ===========  ========  =====================================================  ========

A flush invalidates cached lines only. It keeps the replay table, and every
later operation reads its line from host memory again.

5.1 Error counts
----------------

ERROR_COUNT exists from revision 1.2. Each field counts the responses with its
status that are taken on the response port, where ``rsp_valid`` and
``rsp_ready`` are both high at a rising edge of ``clk``. The field counts such a
response at the next rising edge. Responses with any other
status are not counted, including REQUEST_ERROR and every configuration
response. A field that reads 0xFFFF stays at 0xFFFF until it is cleared.
A CONFIG_WRITE to 0x18 sets both fields to zero whatever its data, and
its response carries the value after the clear, which is zero. Bits 63:32
read zero.

Because the barrier lets every earlier response leave first, a CONFIG_READ of
0x18 returns exactly the counted responses of the requests that were accepted
before it and after the last clear or reset, and a clear removes exactly those.
A request accepted in the cycle after a configuration request (section 5)
executes after the access. Its response is never part of the value that the
configuration response carries, and it is counted after a clear. The order of
the two responses on the port is free.

A count and a clear never fall on the same edge, because the access waits
until every taken response has been counted, and a request accepted after it
reaches the response port only after the clear. The statement below is
informative and cannot be seen at the ports: the count would be kept and the
field would read 1 afterwards, as a new error is kept over a clear of STATUS.

A reset sets both fields to zero. The logic is in reset from the synchronized
assertion of ``rst_n`` (section 10). Responses taken before that assertion,
including those taken while ``rst_n`` is already low, are cleared by it, so a
read after the reset never includes them.

In revision 1.1, 0x18 is an undefined offset. A CONFIG_READ or CONFIG_WRITE to
it is answered with REQUEST_ERROR and value 0 without waiting at the barrier,
and responses are not counted. A CONFIG_READ of 0x18 thus tells the two
revisions apart.

6 Host memory interface
=======================

6.1 Reads
---------

A slice reads whole 64-byte lines. Each read is one beat with the fields
below. The unit never issues two reads with the same ARID at once.

==============  ==========================================================
Field           Value
==============  ==========================================================
``arid``        {slice index [2:0], IOT entry [4:0]}
``araddr``      {line address, 6'b0}
``arlen``       0
``arsize``      6 (64 bytes)
``arburst``     INCR (01)
``arlock``      0
``arcache``     AXI_ATTR[3:0]
``arprot``      AXI_ATTR[6:4]
``arqos``       AXI_ATTR[11:8]
==============  ==========================================================

R beats may return in any order across IDs. ``rready`` is high outside reset
(section 10), because every read has its line buffer reserved. A beat with
``rresp`` other than OKAY (``rresp[1]`` set) sets STATUS bit 1 and installs
nothing. It answers the waiting operations of that line with MEMORY_ERROR,
unless an invalidation discarded its data (section 6.3).

6.2 Writes
----------

Every executed operation that changes or may change its word writes the new
value through as one 8-byte beat. The fields are below.

==============  ==========================================================
Field           Value
==============  ==========================================================
``awid``        {slice index [2:0], 5'b0}
``awaddr``      byte address of the word
``awlen``       0
``awsize``      3 (8 bytes)
``awburst``     INCR (01)
``awlock``      0
``awcache``     AXI_ATTR[3:0]
``awprot``      AXI_ATTR[6:4]
``awqos``       AXI_ATTR[11:8]
``wdata``       the value in byte lane ``awaddr[5:3]``, other lanes zero
``wstrb``       ``8'hFF << (8 * awaddr[5:3])``
``wlast``       1
==============  ==========================================================

All writes of one slice carry the same AWID, so their write responses return
in issue order. The W beat of a write is never sent before its AW. ``bready``
is high outside reset (section 10). A write response with ``bresp`` other than
OKAY sets STATUS bit 0 and invalidates the line in its slice. The slice applies
that invalidation as it applies one of section 7, between two operations on
the line, at a free time after the write response. Every operation on the
line that executes after it reads the line again.

A slice can merge a write into an earlier write to the same word whose AW has
not been presented, if that write is still the last of the slice's
write-through queue. Whether two such writes merge is free, because a write
leaves the queue some cycles before its AW is presented. A merged pair gives
one AW and one W beat with the later value, so host memory sees only that
value. Writes of one slice
to one word reach host memory in execution order, so the last value written is
the value after the last operation.

A slice keeps at most 144 writes open on the port (AW accepted and no B
yet), so the unit keeps at most 864. With a host write latency (AW accepted to
B) of up to 128 cycles, 128 open writes per slice are enough for one write per
cycle.

6.3 Read against write
----------------------

A line is read from host memory only when no write of the same slice to that
line is queued or waiting for its write response. This holds for every read,
including a read again after an invalidation, an eviction or an error. Writes
to other lines never delay a read. A line read therefore always returns every
value that the unit has written to the line before.

A read whose data an invalidation discards is followed by a new read of the
line only after the discarded data has arrived, because both carry the same
ARID. An IOT entry with a read outstanding is never freed.

A write whose response is not OKAY loses its update. The operations that
execute after its invalidation (section 6.2) read the line again after that
write response, so they see host memory as it then is. A read response that
is not OKAY answers with MEMORY_ERROR the operations that are chained on the
line when the data arrives. Operations that join the line later read it
again. A failed read whose data an invalidation discarded answers no
operation, and the line is read again. STATUS bit 1 is set for every read
response that is not OKAY, this one included.

7 Invalidation
==============

An invalidation names a line by any byte address inside it (``inv_addr[63:6]``).
The unit asserts ``inv_ready`` for an invalidation only after the slice that
owns the line has applied it, so a handshake takes several cycles, and
``inv_valid`` must stay high with ``inv_addr`` unchanged until then. The
length of a handshake is free.

An invalidation takes effect between two operations on its line. The
operation that is executing completes with the data that it holds. The cached
copy is dropped, as is the line that a chain forwards to its next operation and
any line read that has arrived but is not yet installed. A line read that is
still outstanding has its data discarded when it arrives. Every operation
on the line that executes after the invalidation reads the line from host
memory again, under section 6.3.

Every request accepted after the invalidation's handshake sees host memory as
it was when the handshake completed, together with the results of earlier
operations of the unit. A request accepted before the handshake may see the
line from before or after the invalidation. A host that writes a word must
therefore send the invalidation after its write has completed, and must not
rely on requests in flight to see the write. A host write to a word on which
an operation is in flight, from its acceptance to its write response, has a
free outcome, and the host's value may be overwritten. A request accepted on
the same edge as an invalidation's handshake counts as accepted before it.

8 Requests that meet
====================

The table below gives the outcome, or states that the order is free, for every
case in which requests meet on one address or resource.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
two operations on one word                     execute in acceptance order; the later sees the earlier's result
two operations on one line, other words        execute and are answered in acceptance order
operations on different lines                  executed and answered in any order
operations on one set, different lines         any order; a line may be evicted and read again, and the
                                               line that a full set evicts is free
two operations with one replay index           the later replay write replaces the earlier entry
duplicate after its original                   answered after the original, REPLAYED with the original's value
duplicate with no original in the table        REPLAY_MISS
duplicate while replay is disabled             executes as an original
invalidation against an operation              section 7
invalidation against a line read or fill       the fill is discarded or not installed; the line is read again
configuration request against other requests   barrier (section 5)
flush against cached lines and replay          cached lines invalidated; replay entries kept
request error against configuration requests   acceptance order (section 4.3)
request error against other requests           order free
responses of different slices                  any order
writes of one slice                            sent in execution order; same word may be merged (section 6.2)
writes of different slices                     any order
line read against queued or outstanding write  read waits for the write response (section 6.3)
=============================================  ==============================================================

9 Performance
=============

The unit accepts one request per cycle. A slice completes back-to-back
operations on one line at one per cycle, and operations on other lines at one
every two cycles. With requests spread over the slices and a host write
latency of up to 128 cycles, the unit sustains at least 909 million requests
per second at 1.1 GHz. A hit without contention is answered at most 12 cycles
after the edge that accepted it (``rsp_valid`` is high after edge 12 at the
latest, with edge 0 the accepting edge). The time to answer any other request
is free.

A hit is without contention when, from its acceptance to its response, the
unit holds no other request and no invalidation (a failed write's included)
and ``rsp_ready`` is high. Writes of earlier requests that wait for their
write response do not count, unless they fill the write tracker or the
write-through queue of the hit's slice.

10 Reset
========

``rst_n`` is asynchronous and active low. It is also the ARESETn of the AXI
interconnect, which resets with the unit. A two-stage synchronizer makes the
core reset. Its assertion reaches the logic 2 to 3 cycles after ``rst_n``
falls, and its release 2 to 3 cycles after ``rst_n`` rises. The logic is in
reset from the synchronized assertion to the synchronized release, and inputs
are ignored during that time.

Every valid and ready output is gated as listed below, so that no port takes
a transfer while the logic behind it is in reset.

=================  ===========================  ============================
Output             Link                         Gated by
=================  ===========================  ============================
``req_ready``      request                      synchronized reset
``rsp_valid``      response                     synchronized reset
``inv_ready``      invalidation                 synchronized reset
``axi_awvalid``    AXI write address            ``rst_n``
``axi_wvalid``     AXI write data               ``rst_n``
``axi_bready``     AXI write response           ``rst_n``
``axi_arvalid``    AXI read address             ``rst_n``
``axi_rready``     AXI read data                ``rst_n``
=================  ===========================  ============================

The five AXI outputs are gated by the pin, because ``rst_n`` is also the
interconnect's ARESETn. Each is low whenever ``rst_n`` is low, from the fall
of the pin (also in mid-cycle) until the synchronized release, because the
register behind it is cleared before the pin rises. No AXI port therefore
offers or takes a transfer during ARESETn, as AXI4 requires of ARVALID,
AWVALID and WVALID. The path from ``rst_n`` to these outputs is
combinational. A fall of the pin reaches them within one period of ``clk``
less the port's output budget, so they are low at the first edge of ``clk``
that is one full period after the fall.

``req_ready``, ``rsp_valid`` and ``inv_ready`` are gated by the synchronized
reset, the output of the synchronizer's second stage, which is a register of
``clk``. They change only after rising edges of ``clk``. Each is low from the
cycle after the second rising edge of ``clk`` that samples ``rst_n`` low,
which is the cycle in which the logic behind it enters reset, until the
synchronized release. Between the fall of ``rst_n`` and that cycle a
request, a response or an invalidation can still be transferred at the port.
A request taken then is in flight at the reset. The transport block and the invalidation source are not
reset with ``rst_n``. They hold a request or an invalidation that was not
taken across the reset, or offer it again, and it is taken after the release.

A reset abandons every outstanding AXI transaction, so no beat of one arrives
after it. Operations in flight at the reset get no response. Host memory keeps
its contents. After the reset the cache, the in-flight table, the queues and
the replay table are empty, and the registers hold their reset values.

``rst_n`` must stay low for at least 16 cycles of ``clk``. The derivation is
below.

==========================================================  ==========
Stage                                                       Cycles
==========================================================  ==========
synchronizer (assertion seen at the second stage)           3
spine reset register before each slice                      1
slice reset register                                        1
one cycle in reset clears every state register and flag     1
subtotal                                                    6
margin for the interconnect's own reset and the clock tree  10
minimum low time at the pin                                 16
==========================================================  ==========

After the release of ``rst_n``, ``req_ready`` rises within 16 cycles, and an
invalidation is taken from then on. ``axi_rready`` and ``axi_bready`` are high
after the third or fourth rising edge of ``clk`` after ``rst_n`` rises.

The functional logic runs on one clock, so no reset affects one clock domain
alone. In scan mode the synchronizer is bypassed and ``rst_n`` acts directly as
a synchronous reset.

11 Slice interface
==================

11.1 Ports
----------

Each slice ``rae_slice`` has the ports below on its south edge. Every slice
port is registered inside the slice. Valid/ready links follow section 1.

======================  =====  =====  ==============================================
Port                    Dir    Width  Description
======================  =====  =====  ==============================================
``clk``                 in     1      core clock; in scan mode the scan clock
``rst_n``               in     1      synchronous reset, active low
``scan_en``             in     1      scan shift enable
``scan_in``             in     8      scan chain inputs
``scan_out``            out    8      scan chain outputs
``req_valid``           in     1      request valid
``req_ready``           out    1      request ready
``req_data``            in     256    request record
``rsp_valid``           out    1      response valid
``rsp_ready``           in     1      response ready
``rsp_data``            out    128    response record
``rd_valid``            out    1      line read valid
``rd_ready``            in     1      line read ready
``rd_line``             out    58     line address
``rd_tag``              out    5      IOT entry that waits for the line
``fill_valid``          in     1      line data valid (no ready)
``fill_tag``            in     5      IOT entry of the line
``fill_error``          in     1      the read failed
``fill_data``           in     512    line data, byte 0 in bits 7:0
``wr_valid``            out    1      write-through valid
``wr_ready``            in     1      write-through ready
``wr_addr``             out    61     8-byte word address
``wr_data``             out    64     word value
``wrsp_valid``          in     1      write response, one per write in issue order
``wrsp_error``          in     1      the write failed
``inv_valid``           in     1      invalidation valid
``inv_ready``           out    1      invalidation applied
``inv_line``            in     58     line address
``cfg_replay_enable``   in     1      CONTROL bit 0, static between barriers
``cfg_flush``           in     1      one-cycle pulse that clears every cache valid bit
``idle``                out    1      registered; high when the slice holds nothing (section 11.2)
======================  =====  =====  ==============================================

11.2 Slice behaviour
--------------------

The top sends a slice only requests whose line maps to it (line address modulo
6 equals the slice index) and only invalidations of such lines. ``idle`` is
high only when the slice holds no request (its input register and queue
included), no IOT entry, no pending install, no queued or outstanding write
and no queued response. A slice enqueues an operation's write no later than
its response leaves the slice, so ``idle`` stays low from the arrival of a
request until its write response. ``inv_ready`` is high for one cycle when the
invalidation has been applied.

Inside a slice the cache set is ``line[6:1]`` and the tag is
``{line[57:7], line[0]}``. The slice index is ``line mod 6``, so consecutive
lines go to consecutive slices and every set of a slice is used.

12 Pin order
============

12.1 Top
--------

Every top pin lies on the south edge. The groups below are placed from west to
east in three blocks, each in front of the spine logic that serves it. Inside
a group, the scalar signals come first and the bits of a bus run in ascending
order from west to east.

=====  ============================================  =========================
Order  Group                                         Spine logic in front
=====  ============================================  =========================
1      AXI read data ``axi_r*``                      west AXI arbiter (fills)
2      AXI read address ``axi_ar*``                  west AXI arbiter (reads)
3      invalidation ``inv_*``                        dispatcher
4      request ``req_*``                             dispatcher
5      clocks, reset and test inputs                 clock mux, reset synchronizer
6      response ``rsp_*``                            merger
7      scan outputs ``scan_out``                     top scan segments
8      AXI write address ``axi_aw*``                 east AXI arbiter (writes)
9      AXI write response ``axi_b*``                 east AXI arbiter (writes)
10     AXI write data ``axi_w*``                     east AXI arbiter (writes)
=====  ============================================  =========================

12.2 Slice
----------

The slice pins are grouped by interface along the south edge, in the order
below from west to east, with buses in ascending bit order.

=====  ============================================
Order  Group
=====  ============================================
1      fill ``fill_*``
2      line read ``rd_*``
3      request ``req_*``
4      clock, reset, test, configuration ``cfg_*`` and ``idle``
5      response ``rsp_*``
6      invalidation ``inv_*``
7      write-through ``wr_*`` and write response ``wrsp_*``
=====  ============================================

13 Timing at the ports
======================

The budgets below hold in functional mode, in both directions of each
interface. They count from the mean arrival of ``clk`` at the registers, at SS,
0.63 V, 100 C with 5% OCV and 27 ps setup and 8 ps hold uncertainty. Every top
port drives or is driven by a ``BUFx2_ASAP7_75t_R`` and loads 4 fF.

================================  ==========================  ==========
Interface                         Ports                       Budget
================================  ==========================  ==========
request                           ``req_*``                   410 ps
response                          ``rsp_*``                   365 ps
AXI4 master                       ``axi_*``                   455 ps
invalidation                      ``inv_*``                   455 ps
scan (shift mode)                 every port                  2.5 ns
================================  ==========================  ==========

14 Test
=======

Every flip-flop is a scan flip-flop with a synchronous reset. The top has
eight chains. Chain k runs from ``scan_in[k]`` through chain k of slices 0 to
5 and then through the top's segment k to ``scan_out[k]``, with a lockup
latch ahead of each slice's chain and ahead of the top's segment. ``scan_mode`` selects ``scan_clk`` for every
register and bypasses the reset synchronizer. ``scan_en`` enables the shift
and the test enable of every clock gate. In functional mode ``scan_mode`` and
``scan_en`` must be held low.

15 Revisions
============

The revisions of this specification are listed below.

========  ==================================================================
Revision  Change
========  ==================================================================
1.1       released design (layouts of run 024)
1.2       register ERROR_COUNT at 0x18 (section 5.1); the configuration
          barrier also waits until the merger holds no response (section 5)
========  ==================================================================
