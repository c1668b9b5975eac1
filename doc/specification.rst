.. ===========================================================================
.. specification.rst : Putney-RAE datasheet, floorplan, clocking and budgets
.. ===========================================================================

=========================
Putney-RAE Specification
=========================

Figures marked *estimate* come from sizing before synthesis or from the
typical-only SRAM views. Measured figures replace them as runs are recorded in
runs/, each with the name of its run. No run had been recorded when this
issue of the specification was written.

1 Design
========

Putney-RAE is the remote atomic execution unit of an 800 Gb/s RDMA SmartNIC.
It executes RoCE fetch-add and compare-swap operations on 8-byte words of host
memory for the whole NIC. The transport block offers one decoded request per
cycle on a 256-bit valid/ready link and takes back 128-bit responses. The unit
is built in ASAP7 and runs from one 1.1 GHz core clock.

At the top level (``rae``) a dispatcher hashes each request's line address to
one of six slices and decodes the in-band configuration requests. A merger
returns the slices' responses and the configuration responses on one stream.
An AXI4 arbiter shares one master port to host memory (512-bit data, 64-bit
address) between the slices and fans host invalidations out to them.

The slice (``rae_slice``) is hardened once and placed six times. Each slice
contains a 16 KB four-way write-through line cache, an in-flight operation
table (IOT) that serializes operations on one line and forwards each result to
the next, a miss and write-through engine, and a replay table. The replay
table answers a duplicated request with the result of its original instead of
executing it a second time.

Ports, records, codes, registers and the outcome of every ordering case are
given in the interface specification.

2 Function and performance
==========================

2.1 Rate
--------

A minimum RoCE atomic frame takes 110 bytes on the wire (90 bytes of frame
plus preamble and inter-frame gap), so 800 Gb/s carries 909 M atomic requests
per second. The unit's capacity at each point is derived below.

=======================================  =======================  =============
Point                                    Derivation               Rate (M/s)
=======================================  =======================  =============
Required, minimum frames at 800 Gb/s     800 Gb/s / 880 bit       909
Dispatcher, one request per cycle        1.1 GHz x 1              1,100
One slice, back-to-back on one line      1.1 GHz x 1              1,100
Six slices, hits on other lines          6 x 1.1 GHz / 2          3,300
=======================================  =======================  =============

The dispatcher is the bound, with 21% above the required rate for duplicates
and configuration traffic. A slice executes hits on other lines at one every
two cycles because its data banks are single-port, and each hit reads all four
banks in one cycle and writes one of them back in another. Operations on one line execute at one per cycle because a
successor takes its line from its predecessor and reads no SRAM.

2.2 Misses and write-through
----------------------------

Every executed fetch-add, and every compare-swap whose compare succeeds,
writes its word through to host memory. The unit must hold the rate with a
host write latency of up to 128 cycles of ``clk`` from AW accepted to B
received, and a read latency of up to 128 cycles.

The write tracker covers each write from its entry into the write-through queue
until its write response. Its index queue holds 144 writes per slice
(``TRACKER_DEPTH``), 128 for the latency and 16 for the queue, the port and
spine registers and a reserve for the operations entering the pipeline, so a
slice keeps at most 144 writes open on the port. The worst case for the index
queue is a hot line. All its operations go to one slice, which then executes
and writes one word per cycle, so 128 cycles of latency at one write per cycle
need 128 entries.

The tracker's line table holds 96 lines (``TRACKER_LINES``). When an operation
issues, 4 of them and one for each write in the pipeline are kept free, so at
least 87 are usable. Operations on other lines write one line each. At one
every two cycles and 144 cycles per write they need 72 lines, so a slice keeps
that rate at a write latency of up to 128 cycles. Traffic spread evenly over
the six slices needs only about 18 entries and lines a slice (151.5 M writes/s
times 116 ns). The throughput bench uses the 128-cycle write latency.

Misses are bounded by ``IOT_DEPTH``. Each chain head that misses holds one IOT
entry for the read latency, so a slice completes at most ``IOT_DEPTH`` line
reads per 128 cycles at the longest read latency (about 52 M lines/s per slice
at 6 entries). The rate of section 2.1 applies to a working set that fits the
caches.

3 Levels and units
==================

The design has two levels. The top has no macros of its own, and each slice
contains six SRAMs, so the unit holds 36 in all.

=======  ==============  ==============================  ===============  ========
Level    Module          Instances                       Cells            Macros
=======  ==============  ==============================  ===============  ========
top      ``rae``         1                               28,500 estimate  0
slice    ``rae_slice``   ``u_slice_0`` to ``u_slice_5``  42,500 estimate  6 each
=======  ==============  ==============================  ===============  ========

The units are listed below. Each module has its own file, and SRAMs, clock
gates, the clock mux and the synchronizer are instantiated only through their
wrappers.

==========  =====================  =================================================
Level       Module                 Function
==========  =====================  =================================================
top         ``rae_dispatch``       request register, decode, slice select, barrier
top         ``rae_hash``           line address to slice index (line mod 6)
top         ``rae_config``         configuration registers and responses
top         ``rae_merge``          round-robin merge of seven response streams
top         ``rae_axi``            AXI4 arbitration, fill and B routing, invalidations
slice       ``rae_iot``            line CAM, same-line chains, line buffers
slice       ``rae_pipe``           tag and data pipeline, valid bits, pseudo-LRU
slice       ``rae_alu``            64-bit add, compare and swap select
slice       ``rae_miss``           line reads, fills, write-through queue, tracker
slice       ``rae_replay``         replay index, replay valid bits, replay access
wrapper     ``rae_sram_256x128``   ``fakeram_256x128``
wrapper     ``rae_sram_64x256``    ``fakeram7_64x256``
wrapper     ``rae_clock_gate``     integrated clock gate with test enable
wrapper     ``rae_clock_mux``      functional or shift clock
wrapper     ``rae_sync``           two-stage reset synchronizer
==========  =====================  =================================================

The IOT depth ``IOT_DEPTH`` in ``rae_pkg`` is the sizing parameter, accepted
from 6 to 20. Each entry costs about 2,360 synthesized cells per slice
(run 001). It is set to 6, because the unit synthesizes above 285,000 cells at
every accepted depth (321,000 at 6 in run 001), so 6 lands nearest the target. The cell target of 285,000 counts placed cells, clock
tree and hold buffers included, so the value is set from the synthesized count
plus the buffers that the first placement and clock-tree run add. No module is
instantiated with a parameter override.

4 Memories
==========

4.1 SRAMs
---------

Each slice contains the six SRAMs below. The macros have no write mask, so
every write carries a whole row.

=================  =====================  ==========  ==========================================
Instance           Macro                  Rows, bits  Use
=================  =====================  ==========  ==========================================
``u_tag``          ``fakeram7_64x256``    64, 256     one row per set, four 64-bit way fields,
                                                      read per chain head, written per install
``u_data_0..3``    ``fakeram_256x128``    256, 128    bank k holds bytes 16k to 16k+15 of each
                                                      line, all four read per hit, one written
                                                      per operation
``u_replay``       ``fakeram_256x128``    256, 128    one row per replay index, one access per
                                                      executed operation
=================  =====================  ==========  ==========================================

4.2 Organization
----------------

A line is 64 bytes, and a slice has 64 sets of four ways. The address fields
used by the slice are given below.

===============  ================================  ==========================
Field            Bits                              Use
===============  ================================  ==========================
line             address[63:6]                     58-bit line address
slice            line mod 6                        slice index
set              line[6:1]                         tag row, data row high bits
tag              {line[57:7], line[0]}             52 bits in a way field
word             address[5:3]                      bank word/2, half word%2
data row         {set, way}                        8 bits
replay index     XOR of QPN and PSN bytes          8 bits
===============  ================================  ==========================

Every line of one slice has the same bit 0, because line mod 6 fixes line
mod 2. The set therefore starts at bit 1, so all 64 sets are used. The tag
keeps bit 0, so the tag and set give the line back without the slice index.
The replay row holds QPN, PSN, the 64-bit result and the status.

4.3 Flip-flop state
-------------------

The cache valid bits (256), the pseudo-LRU state (64 x 3 bits) and the replay
valid bits (256) are flip-flops, so a reset clears them in one cycle and no
SRAM is ever initialized. A flush clears only the cache valid bits. The replay
valid bits are cleared only by reset, so a duplicate that arrives after a flush
still gets its original result.

5 Operation
===========

5.1 Hits, chains and misses
---------------------------

A request is accepted at a rising edge of ``clk`` with ``req_valid`` and
``req_ready`` high. The dispatcher decodes it, selects the slice and passes it
to that slice's input register. It stalls only while the target slice cannot
accept.

In the slice the IOT compares the line address with every valid entry in one
cycle. A request with no entry on its line becomes a chain head and reads the
tag row. On a hit it reads all four data banks, selects its word and executes
in the ALU. It then writes the changed 128-bit row back to one bank, makes its
replay access, queues its write-through and returns the word's value before
the operation. A compare-swap whose compare fails changes nothing and writes
nothing through.

A request that finds an entry on its line links behind it. Every execution
writes the updated line into the chain's line register, and the successor
takes its line from there. A successor ready in the cycle after its
predecessor executes in that cycle. A hit whose data read has been issued owns
the execute slot after the read, and a waiting successor takes the next free
slot. The forwarding loop from the ALU result through operand select and the
next 64-bit add or compare closes in one cycle.

A chain head that misses issues a line read and keeps a 512-bit line buffer in
its IOT entry, so a fill is accepted whenever it arrives. The chain executes
from the buffer, and the line is installed through the tag stage like a
lookup. A line read is issued only when the write tracker holds no write to
that line.

5.2 Hit latency
---------------

The latency of a hit without contention is counted from the accepting edge
(edge 0) to the edge after which ``rsp_valid`` is high. The registers are
listed below. The replay access takes one of the three spare cycles, so every
operation, original or duplicate, makes its one replay access in the same
stage, and every response leaves the slice one cycle after it.

====  ========================================  ============
Edge  Register                                  Level
====  ========================================  ============
1     dispatch register                         top, spine
2     slice input register                      slice
3     tag SRAM read and IOT match               slice
4     hit and way                               slice
5     data SRAM read                            slice
6     ALU result                                slice
7     replay access (write, or read for a       slice
      duplicate)
8     slice response register                   slice
9     merger input register                     top, spine
10    response output register                  top, pin
====  ========================================  ============

The limit is 12 cycles, which leaves two spare cycles. One of them is reserved
for the data-read-to-ALU fix of section 8.2 if that fix needs a stage.

5.3 Configuration barrier
-------------------------

``CONFIG_WRITE`` and ``CONFIG_READ`` to a defined register are barriers, and
those to an undefined offset are answered as request errors without one. At a
barrier the dispatcher stops accepting and waits until every request sent to a
slice has been answered, which per-slice outstanding counters in the top
track. It also waits until
every slice's registered ``idle`` output is high. A slice drives ``idle`` high
only when its input register and queue, IOT, pending installs, write-through
queue, write tracker and response queue are all empty. The counters cover a
request still in the spine or the slice input register, which ``idle`` does
not yet show. The dispatcher then applies the write and queues the
configuration response with the register's new value.

5.4 Decisions on ordering
-------------------------

The outcome of each case where requests meet on one line, set, replay index or
resource is given in the interface specification, section 8. The decisions
behind those outcomes are these:

* Operations on one line execute and respond in acceptance order. Responses of
  different lines leave in any order.
* The top completes an invalidation handshake (``inv_ready``) only after the
  target slice has applied the invalidation, so every request accepted after
  the handshake sees it.
* Each operation makes exactly one replay access, in the write-back stage, so a
  duplicate reads the replay table in execution order and needs no bypass.
* A flush clears the cache valid bits only (section 4.3).
* The barrier waits for the outstanding counters and for ``idle``
  (section 5.3).
* The write tracker keeps at most 144 writes per slice open, on up to 96 lines
  (section 2.2).

The protocol models check these rules, and what they leave out is listed in
the protocol models description.

6 Clocks, reset and test
========================

6.1 Clocks
----------

Two clocks exist, and each runs in one mode only. They are asynchronous to
each other and are never timed against each other.

=====  ============  ===============================  ========  ===========  ===========
Mode   Clock         Source                           Period    Setup unc.   Hold unc.
=====  ============  ===============================  ========  ===========  ===========
func   ``clk``       top port ``clk``                 0.909 ns  27 ps        8 ps
shift  ``scan_clk``  top port ``scan_clk``, slice     5.0 ns    27 ps        8 ps
                     port ``clk``
=====  ============  ===============================  ========  ===========  ===========

``rae_clock_mux`` at the top selects ``scan_clk`` while ``scan_mode`` is high.
One tree drives the top's registers and the six slice ``clk`` pins. In the
slice's own constraints the shift clock is named ``scan_clk`` on port ``clk``.

6.2 Reset
---------

``rst_n`` is asynchronous and active low at the top port, and it is also the
AXI interconnect's ARESETn. ``rae_sync`` samples it in two stages and gives
the synchronous core reset of the top. The core reset is registered once more
in the spine for each slice and enters the slice at its ``rst_n`` port, where
the slice registers it once before its logic. In scan mode ``rae_sync`` is
bypassed and the pin drives the core reset directly, so the tester controls
it. Every flip-flop has a synchronous reset, and the only asynchronous input
is the first stage of ``rae_sync``.

The top's logic therefore enters and leaves reset two cycles before the slice
logic. The minimum length at the pin is 16 cycles of ``clk``. It covers the
synchronizer, the spine and slice reset registers, one cycle in which every
flip-flop of both levels is in reset at once, and a margin for the
interconnect's own reset and the clock tree. The interface specification,
section 10, gives the derivation.

Because ``rst_n`` is also ARESETn, the five AXI valid and ready outputs must
fall with the pin and not 2 to 3 cycles later with the core reset. Each is the
AND of ``rst_n`` and its own register in ``rae``, so the port drops as soon as
the pin falls, while the registers still reset through ``rae_sync``. A
synchronizer that asserts asynchronously was rejected for two reasons:

* The kit's scan flip-flops have no asynchronous reset, and the flow replaces
  every flip-flop with one, so such a synchronizer would have to stay out of
  scan as an exception.
* ``rst_n`` would reach the reset pins of its two stages as well as the first
  stage's data input, so the reset would no longer fit the synchronizer
  scheme that the crossing check holds it to.

With the gates, ``rst_n`` reaches no new register, only the five AXI output
ports. The constraints bound each such path to one period less the port's
output budget.

The transport block and the invalidation source are not reset with ``rst_n``,
so ``req_ready``, ``rsp_valid`` and ``inv_ready`` must not change between
edges of ``clk``. Each is the AND of the output of ``rae_sync`` and its own
register, so it changes only after an edge, and it is low from the cycle in
which the top's logic enters reset until the synchronized release.

What each reset does is listed below. No port accepts a transfer while the
logic behind it is in reset, and no AXI port offers or accepts one while
``rst_n`` is low. Operations in flight get no response, including a request
taken in the cycles before the top's logic enters reset, and every
outstanding AXI transaction is abandoned, because the interconnect is reset by
the same pin.

===================  ========================  ===================================
Reset                Reaches                   Clears
===================  ========================  ===================================
core reset           top logic                 dispatcher, outstanding counters,
                                               configuration registers (to their
                                               reset values), merger, arbiter,
                                               port registers
slice ``rst_n``      one slice                 IOT, cache valid bits, pseudo-LRU,
                                               replay valid bits, queues, write
                                               tracker, response queue
===================  ========================  ===================================

The shift clock has no reset of its own. SRAM contents survive a reset and are
never read before a valid bit sets.

6.3 Scan
--------

The design is full scan with synchronous reset. The top has eight chains.
Chain k runs from ``scan_in[k]`` through chain k of slices 0 to 5 in turn and
then through the top's segment k to ``scan_out[k]``, with a lockup latch ahead
of each slice's chain and ahead of the top's segment. Each slice has eight chains, stitched by
location after placement and ordered by clock-tree leaf after the tree, and drives ``scan_out`` low in its RTL. Clock gates
use the kit's integrated clock gate through ``rae_clock_gate`` with the test
enable on ``scan_en``, at both levels (IOT entries, line buffers, wide
pipeline and interface registers).

A slice has about 19,000 scan flip-flops (estimate), so each slice adds about
2,400 flip-flops to each chain and one load of a chain takes about
14,300 shifts plus the top's segment, about 75 us at 200 MHz (estimate).

7 Floorplan
===========

The floorplan description gives the placement scripts and the exact
coordinates. The sizes below follow from the area of section 8.1 and from the
routing demand of the slices' ports.

7.1 Top
-------

The top is a rectangle of about 660 by 340 um (1.94 to 1). A spine at least
54 um high runs along the south edge. It contains the port registers next to
the pins, the dispatcher, merger and configuration registers at the centre,
and the AXI arbiter's two halves toward the ends (reads to the west, writes to
the east). Two rows of three slices
stand above the spine, ``u_slice_0`` to ``u_slice_2`` in the near row from
west to east and ``u_slice_3`` to ``u_slice_5`` in the far row. All slices are
placed R0, and the channels between them are 10 um or less.

::

   +------------------------------------------------------------+
   |  u_slice_3           u_slice_4           u_slice_5         |  far row
   |------------------------------------------------------------|  <= 10 um
   |  u_slice_0           u_slice_1           u_slice_2         |  near row
   |------------------------------------------------------------|
   |  AXI arbiter   |  dispatch  merge  config  |   AXI arbiter  |  spine
   +----------------------------pins----------------------------+

The top's dimensions are derived below.

==================================================  =====================  ==========
Quantity                                            Derivation             Value
==================================================  =====================  ==========
width of three slices and two channels              3 x 210 + 2 x 10       650 um
die width                                           650 um and edges       about 660 um
height of spine, two rows and one channel           54 + 2 x 134 + 10      332 um
die height                                          332 um and edges       about 340 um
top ports on the south edge                         section 7.3            1,789
M5 tracks along the south edge                      660 / 0.048            13,750
spine tracks on M4 and M6                           54/0.048 + 54/0.064    1,968
horizontal nets in the spine beside the centre      estimate               about 1,300
spine track use                                     1,300 / 1,968          66% estimate
top cells in the spine                              28,500 cells           3,500 um2 estimate
==================================================  =====================  ==========

The spine's height is set by its horizontal routing and not by its cells,
which fill about 10% of it. Response, read and write streams are merged per
column of slices to keep that demand near 1,300 nets, on M4 and M6.

Each slice routes its signals and its supply on M1 to M6, with horizontal
supply straps on M6, so M7 over the slices is free for the top. The far-row
slices' nets (1,183 per slice) leave the spine on M7, cross the near-row slice
of their column and drop into the row channel to the far slice's pins. The top
grid is a mesh on M8 and M9. Over each slice a macro grid of vertical M7 strap
pairs joins the slice's M6 straps (through V6) to the M8 mesh (through V7),
because M6 and M8 are both horizontal and cannot meet through stacked vias
without walls of vias across M7.

=================================================  =====================  ==========
Quantity                                           Derivation             Value
=================================================  =====================  ==========
M7 tracks over one slice                           210 / 0.064            3,280
M7 tracks taken by strap pairs every 20 um         estimate               about 210
M7 tracks usable after blockage                    estimate               about 2,200
far-row nets crossing one near-row slice           section 7.3            1,183
M7 track use over a near-row slice                 1,183 / 2,200          54% estimate
=================================================  =====================  ==========

Every top-to-slice path is a full cycle from a spine register to a slice port
register. The longest runs from the dispatcher or merger at the centre of the
spine to the port group of a far corner slice (``u_slice_3`` or
``u_slice_5``), about 220 um west or east and 170 um north, so every such path
stays within about 400 um of wire.

7.2 Slice
---------

Each slice is about 210 by 134 um. The six macros stand along the north edge
with their pin edges facing datapath channels, and the IOT and line path lie
between them and the port edge. The ports are grouped by interface near the
middle of the south edge, which faces the spine or the row channel.

==================================================  ======================  ===========
Quantity                                            Derivation              Value
==================================================  ======================  ===========
macro width along the north edge                    5 x 16.72 + 33.25       116.9 um
north edge left for datapath channels               210 - 116.9             93.1 um
data and replay macro height                        kit LEF                 84.0 um
band below the macros for IOT, pipeline and ports   134 - 84.0              50.0 um
slice ports                                         section 7.3             1,183
port span at one pin every second M5 track          1,183 x 0.096           about 114 um
==================================================  ======================  ===========

7.3 Pin counts
--------------

The pin counts used above are summed from the port lists of the interface
specification, as shown below.

==================  ==========  ==============================================
Interface           Top pins    Slice pins
==================  ==========  ==============================================
request             258         258
response            130         130
AXI AW, W, B        690         write-through 127, write response 2
AXI AR, R           624         line read 65, fill 519
invalidation        66          60
configuration       0           2
status              0           1 (``idle``)
clock, reset, test  21          19
total               1,789       1,183
==================  ==========  ==============================================

8 Budgets
=========

8.1 Area
--------

The slice outline follows from a starting utilization of 62%, counted as
standard cells after scan insertion plus macros, over the core area.

==============================================  ===============================  =================
Item                                            Derivation                       Area
==============================================  ===============================  =================
data and replay macros                          5 x 16.72 x 84.0 um              7,022.4 um2
tag macro                                       33.25 x 46.8 um                  1,556.1 um2
slice macros                                    sum                              8,578 um2
scan flip-flops                                 19,000 x 0.3645 um2              6,926 um2 estimate
slice standard cells                            42,500 cells after scan          8,900 um2 estimate
slice core at 62%                               (8,900 + 8,578) / 0.62           28,200 um2 estimate
slice outline                                   210 x 134 um                     28,140 um2
top standard cells                              28,500 cells                     3,500 um2 estimate
top die                                         660 x 340 um                     224,400 um2
==============================================  ===============================  =================

Note that the write tracker of section 2.2 (144 writes on up to 96 lines) is
not in the slice estimate. Its line compare grows with the line table. The
outline is set from the measured cell area at 62%.

8.2 Timing
----------

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold is also
checked at FF (0.77 V, 0 C). The port budgets are given in the interface
specification, section 13. They count from the mean clock arrival at the port
registers and hold in both directions, and every top port is registered next
to its pin. What each budget leaves inside the unit in functional mode is
derived below, before OCV.

==============================  ================  ==============================
Interface (func)                Outside the unit  Inside, 909 - outside - 27 ps
==============================  ================  ==============================
request (``req_*``)             410 ps            472 ps
response (``rsp_*``)            365 ps            517 ps
AXI4 and invalidation           455 ps            427 ps
==============================  ================  ==============================

A pin register and a few tens of um of wire use a small part of each inside
budget, so the budgets hold with the registers placed at the pins.

The SRAM views are typical only (0.7 V, 25 C). Their 218 ps read time is
derated by 10% to about 240 ps at SS, and every timing figure that includes a
macro is an estimate until the views are replaced.

The data-read-to-ALU cycle (edge 5 to edge 6 of section 5.2) is the tightest
in the design. It is about 940 ps in LVT (estimate) against the 882 ps left
after setup uncertainty, with 240 ps of it in the SRAM read. It is closed in
one of two ways, chosen on the first placed timing at SS:

* SLVT cells on the word select and the adder, about 2% of the slice's cells
  (estimate).
* A register after the word select, which takes one of the two spare latency
  cycles of section 5.2. The new register must sit before the operand select,
  so the same-line forwarding loop still closes in one cycle.

Top-to-slice paths are full cycles with at most about 400 um of wire
(section 7.1). Inside the slice every port is registered.

8.3 Power and IR drop
---------------------

Static IR drop is limited to 3% of each rail in total. The drops of the two
levels add, so the limit is shared as shown below. Each SRAM is counted at
1.5 mW.

=========================  ============  ==========  ==========================
Level                      Share         At 0.63 V   SRAM load
=========================  ============  ==========  ==========================
slice                      1.0%          6.3 mV      6 x 1.5 = 9 mW, 14.3 mA
top mesh                   2.0%          12.6 mV     36 x 1.5 = 54 mW, 85.7 mA
sum                        3.0%          18.9 mV
=========================  ============  ==========  ==========================

In the top's analysis each slice is a load of its own signed-off power, SRAMs
and logic, taken from that slice's own sign-off run. The top cannot pass
sign-off without that run. The top is fed from the chip's bump array, modelled
as sources at each rail's bumps on a 50 um pitch.

8.4 Threshold voltage mix
-------------------------

RVT and LVT cells are unrestricted. SLVT cells are at most 32% of the cells at
each level, and are used only where a path needs them, such as the
data-read-to-ALU cycle of section 8.2. The clock tree and hold fixing draw on
cell lists of their own.

8.5 Stage margins and correlation
---------------------------------

Each stage before routing (placement, clock tree, global routing) carries its
own setup margin, and the margin is zero at sign-off. The values stand in the
flow's settings for each level. A margin holds when, for 95% of the 2,000
worst sign-off endpoints, the stage's slack less its margin is optimistic by
no more than 15 ps.

The RC values used for placement and global routing are fitted to OpenRCX
extraction of this block's own routed databases. They hold when each layer's
unit resistance and capacitance lie within 5% of extraction, and when
pre-route capacitance lies within 15% of extraction for 95% of the nets longer
than 20 um. Both targets are measured on the final routed databases.

9 Verification targets
======================

The testbench prints the two figures below, and the sign-off goals bound them.
The workload run offers a request every cycle over a working set that fits the
caches, with the host write latency of section 2.2, and its activity is used
for power.

===============================  ==========================  ==============================  =========
Printed figure                   Run                         Sign-off goal                   Limit
===============================  ==========================  ==============================  =========
``FIGURE atomic_mops``           ``+test=workload``          ``bench_atomic_mops``           >= 909
``FIGURE hit_latency_cycles``    ``+test=latency``           ``bench_hit_latency_cycles``    <= 12
===============================  ==========================  ==============================  =========
