.. ===========================================================================
.. integration.rst : Putney-RAE notes for chip integration
.. ===========================================================================

=============================
Putney-RAE Integration Notes
=============================

1 Design
========

Putney-RAE is delivered as a hardened top level (``rae``) that contains six
copies of one hardened slice (``rae_slice``). The chip places ``rae`` as one
block beside the transport and DMA block, with every signal pin on its south
edge. The die is 647.136 by 336.960 um (run 013). The unit runs from one core
clock of 1.1 GHz, takes requests and invalidations from the transport block,
returns responses to it and reaches host memory through one AXI4 master.

Ports, records and registers are given in the Putney-RAE Interface
Specification, and sizes, budgets and their derivations in the Putney-RAE
Specification. Every figure below names the run in ``runs/`` that gave it.
Figures through an SRAM rest on the kit's typical-only SRAM views and are
estimates.

One ``make signoff`` from a clean checkout gave SIGNOFF PASS for the slice
and for the top (run 024, release 1.1), but the design is not signed off,
because one of the project's own checks (RC correlation, on its pre-route
share) failed on those layouts. The README's status section lists it.

2 Views
=======

The Makefile builds the views below from a clean checkout, each from the
final routed database of its level.

===================  =====================================  =====================================
View                 ``rae``                                ``rae_slice``
===================  =====================================  =====================================
GDS                  whole unit, slices merged              one slice
                     (``make gds LEVEL=rae``)               (``make gds LEVEL=rae_slice``)
LEF abstract         signal pins on the south edge on M3    signal pins on the south edge on M3
                     and M5, routing up to M7, supply pins  and M5, routing up to M6, supply pins
                     on M9                                  on M6
Liberty              SS, TT and FF                          SS, TT and FF
Verilog netlist      routed, scan stitched                  routed, scan stitched
SPEF                 top nets, slices excluded              one slice, read once per instance
SDC                  ``func`` and ``shift``                 ``func`` and ``shift``
===================  =====================================  =====================================

``make views LEVEL=rae_slice`` writes the slice's LEF, Liberty, netlist, SPEF
and SDC into ``build/rae_slice/views``, and the top of run 013 was built and
judged on those views. The same target for the top has not been run in a
recorded run, so no Liberty or LEF view of ``rae`` has been checked yet.

The Liberty corners are listed below. Each corner's view is written in a
session of its own, from the functional constraints without the driving
cells, so that the fast view carries fast delays and no driver delay is
counted twice.

======  ========  ===========  ==========================================
Corner  Voltage   Temperature  Use
======  ========  ===========  ==========================================
SS      0.63 V    100 C        setup and hold, with 5% OCV, and power
TT      0.70 V    25 C         setup and hold at typical
FF      0.77 V    0 C          hold, with 5% OCV
======  ========  ===========  ==========================================

3 Pins
======

3.1 Order
---------

All 1,789 signal pins of the top stand on its south edge, in the order of
``flow/pins_rae.tcl``. The groups form three blocks, each in front of the
spine logic that serves it: the read side of the AXI arbiter in the west,
the dispatcher, configuration and merger in the centre, and the write side
of the arbiter in the east. Inside a group the scalar signals come first in
the order given, and each bus runs from bit 0 in the west to its top bit in
the east. The chip's wiring must keep this order, so that no bus crosses
itself at the boundary.

The groups are listed below from west to east, with the place of their first
and last pin in the final layout of run 013 (x from the die's west edge).

=============  ==================================================  ======  ==================
Group          Pins in order                                       Count   x (um)
=============  ==================================================  ======  ==================
AXI R          ``axi_rvalid``, ``axi_rready``, ``axi_rid``,        525     19.980 to 133.164
               ``axi_rresp``, ``axi_rlast``, ``axi_rdata``
AXI AR         ``axi_arvalid``, ``axi_arready``, ``axi_arid``,     99      135.549 to 156.717
               ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
               ``axi_arburst``, ``axi_arlock``, ``axi_arcache``,
               ``axi_arprot``, ``axi_arqos``
invalidation   ``inv_valid``, ``inv_ready``, ``inv_addr``          66      269.916 to 283.941
request        ``req_valid``, ``req_ready``, ``req_data``          258     286.332 to 341.829
control        ``clk``, ``scan_clk``, ``rst_n``, ``scan_mode``,    13      344.220 to 346.812
               ``scan_en``, ``scan_in``
response       ``rsp_valid``, ``rsp_ready``, ``rsp_data``          130     349.173 to 377.052
scan out       ``scan_out``                                        8       469.884 to 471.393
AXI AW         ``axi_awvalid``, ``axi_awready``, ``axi_awid``,     99      473.772 to 494.940
               ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
               ``axi_awburst``, ``axi_awlock``, ``axi_awcache``,
               ``axi_awprot``, ``axi_awqos``
AXI B          ``axi_bvalid``, ``axi_bready``, ``axi_bid``,        12      497.313 to 499.692
               ``axi_bresp``
AXI W          ``axi_wvalid``, ``axi_wready``, ``axi_wlast``,      579     502.065 to 626.913
               ``axi_wstrb``, ``axi_wdata``
=============  ==================================================  ======  ==================

``make check-floorplan`` holds every signal pin to the south edge, but no
script checks the order itself.

3.2 Layers
----------

Consecutive pins alternate between M5 and M3 with a step of 0.216 um, so each
layer carries a pin every 0.432 um, and a gap of 2.16 um separates the
groups. The west and east blocks end 20 um from the die's corners, and the
centre block is centred on the die. The top routes its signals on M1 to M7
and its supply on M8 and M9, so the chip routes no signal over the unit.

4 Clocks and modes
==================

The unit has two clocks, listed below. They are asynchronous to each other,
each runs in one mode only, and the unit never times one against the other.

==============  ======  ========  ===============  ========================================
Port            Mode    Period    Uncertainty      Note
==============  ======  ========  ===============  ========================================
``clk``         func    0.909 ns  27 ps setup,     core clock, 1.1 GHz
                                  8 ps hold
``scan_clk``    shift   5.0 ns    27 ps setup,     200 MHz, used only while ``scan_mode``
                                  8 ps hold        is high
==============  ======  ========  ===============  ========================================

``rae_clock_mux`` at the top selects ``scan_clk`` while ``scan_mode`` is high
and drives one tree for the top's registers and the six slice clock pins. The
chip drives one clock pin of ``rae`` in each mode. ``scan_mode`` must change
only while both clocks are stopped, to avoid a short pulse at the mux output.

Sign-off holds each mode's static inputs by case analysis, as listed below.
The chip must hold the same values in functional mode.

=====  ==================================================  =========================================
Mode   Held                                                Effect
=====  ==================================================  =========================================
func   ``scan_mode`` 0, ``scan_en`` 0, ``scan_clk`` 0      ``clk`` and the reset synchronizer are
                                                           selected, and every flop loads its data
shift  ``scan_mode`` 1, ``scan_en`` 1, ``clk`` 0,          ``scan_clk`` is selected, every flop
       ``rst_n`` 1                                         loads its scan input, and the reset is
                                                           held inactive through the shift
=====  ==================================================  =========================================

``scan_in`` is unused in functional mode and should be tied low.

5 Timing at the ports
=====================

5.1 Budgets
-----------

The port budgets are the delays that the chip may use outside the unit. They
count from the mean arrival of the mode's clock at the unit's registers, and
each holds in both directions of its interface. Every top port is registered
next to its pin, so the unit adds no combinational path between its pins.
The budgets of each mode are listed below, with the minimum delay in every
case 0.

=============================  ============================================  =========  =========
Ports                          Interface                                     func       shift
=============================  ============================================  =========  =========
``req_*``                      request                                       410 ps     2,500 ps
``rsp_*``                      response                                      365 ps     2,500 ps
``axi_*``                      AXI4 master                                   455 ps     2,500 ps
``inv_*``                      invalidation                                  455 ps     2,500 ps
``scan_in``, ``scan_out``      scan chains                                   455 ps     2,500 ps
``scan_en``                    scan enable                                   held at 0  held at 1
``rst_n``                      reset                                         see below  held at 1
=============================  ============================================  =========  =========

The functional budgets of the four interfaces are the specification's. The
shift budget is 50% of the 5 ns period. The scan ports carry no data in
functional mode and get the AXI budget there, so that no port is left without
a delay. The constraints
that hold these budgets are ``constraints/rae_func.sdc`` and
``constraints/rae_shift.sdc``, and sign-off holds them to the limits in
``signoff/rae.limits.toml`` and ``signoff/rae.toml``.

Each input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and each output with
a load of 4 fF. An output that drives more is slower than sign-off assumed,
so the chip's first cell on each output belongs next to the pin. ``rst_n``
is bounded to 909 ps from the pin to the first stage of the reset
synchronizer and has no hold check, because the synchronizer takes any
arrival time. It also reaches the five AXI valid and ready outputs through one
AND gate each, within 909 ps less the AXI budget (454 ps), with no hold
check, because the interconnect is already in reset when they fall
(section 6.3). ``req_ready``, ``rsp_valid`` and ``inv_ready`` are gated
by the synchronized reset, a register of ``clk``, and are timed like the other
outputs of their interfaces.

5.2 Hand-off constraints
------------------------

The hand-off holds one SDC file for each level, mode and corner
(``LEVEL_MODE_CORNER.sdc`` in ``build/handoff/LEVEL``, for SS, TT and FF). Each
is the project's SDC of that level and mode with one change. The project's
files take the port reference from ``at_mean_arrival``, a helper of the
sign-off command that returns the clock pin of the register whose arrival is
nearest the mean arrival of the mode's clock at the level's registers. A chip
flow does not have that helper, so the hand-off file names the pin literally
in its ``-reference_pin`` option and leaves every other line as it is.

An integrator times each corner in a session of its own and reads the file
of that corner, as sign-off does. The register depends on the corner, the
libraries and the extraction that a session loads, and a port's slack moves
with it by more than the spread of the arrivals, because the clock path that
the reference shares with the port's register is credited as common path.
A session that loads several corners together is not covered by any hand-off
file.

``scripts/handoff_sdc.tcl`` writes each file in OpenROAD, the timer of the
sign-off command, in a session with one corner. The session reads the level's
final layout, the extraction and the libraries of the sign-off run of that
layout, and the project's SDC. The pin must equal the reference that the
sign-off run recorded for the mode and corner, or the writer fails. The
layout tool was not used for this step, because with the same inputs it
picked other registers (for the top at SS in functional mode,
``u_axi.slice_inv_line[255]`` against ``u_axi.aw_q[46]``). The flow's own
extraction and the merged libraries of the technology set-up also gave other
registers, the latter in scan shift mode only.

The reference pins written for the layouts of run 024 are listed below. Each
equals the pin in the sign-off run's effective constraints.

=============  =====  ======  ===============================================
Level          Mode   Corner  Reference register
=============  =====  ======  ===============================================
``rae_slice``  both   SS      ``u_input_queue.count[1]``
``rae_slice``  both   TT      ``u_pipe.w_line_address[37]``
``rae_slice``  both   FF      ``u_iot.gen_entry[0].compare_q[53]``
``rae``        both   SS      ``u_dispatch.gen_entry[5].entry_q[224]``
``rae``        func   TT      ``u_axi.ar_skid_q[34]``
``rae``        func   FF      ``u_axi.gen_fill[5].fill_data[77]``
``rae``        shift  TT      ``u_axi.w_skid_q[48]``
``rae``        shift  FF      ``u_axi.gen_fill[3].fill_data[324]``
=============  =====  ======  ===============================================

``make check-handoff-sdc``, which ``make handoff`` runs before it writes the
manifest, times the final layout of each level, mode and corner once with the
project's SDC (in the writer's session) and once with the hand-off file, each
in such a one-corner session. It compares the worst setup and hold slack of
every path group and the worst setup and hold slack through every port. It
fails when a figure differs by more than 0.1 ps, when a port or group is timed
with one file only, and on a missing, cut or unread report.
``make check-handoff-sdc-bad`` times the slice's functional SDC with the
reference pin of FF at SS (``tests/cases/handoff_sdc_bad``), and runs the
comparison on a report cut short and on a missing report. It passes only when
each fails. Both targets need the final layouts and the sign-off runs of both
levels, so they are not part of CI.

The results of ``make handoff check-handoff-sdc-bad THREADS=4`` on the
layouts and sign-off runs of run 019 are listed below. ``make handoff`` on
the layouts of runs 023 and 024 gave the same counts, all within 0.000 ps. The 24 sessions of
``make handoff`` ran four at a time, on one thread each, and took 5 min 51 s
in all. ``make check-handoff-sdc-bad`` took 57 s.

==============================  ==============  ==============================================
Case                            Items compared  Result
==============================  ==============  ==============================================
``rae_slice``, 6 files          2,372 each      pass, largest difference 0.000 ps
``rae``, 6 files                3,584 each      pass, largest difference 0.000 ps
slice, reference pin of FF      2,372           fail as expected, 2,349 items off, up to
timed at SS                                     3.5 ps
cut and missing report          none            fail as expected
==============================  ==============  ==============================================

5.3 Timing model
----------------

Each level's Liberty view is a timing model written from its routed layout
and extracted parasitics, with the functional constraints. The top's own
sign-off times each slice through the slice's view, and the flat timing of
the top times the slices with their own cells and wires. Sign-off and flat
timing of run 024 gave the figures below.

==============================  ==========================================================
Figure                          Value (run 024)
==============================  ==========================================================
top setup, func                 +46.4 ps SS, +184.9 ps TT, +232.5 ps FF
top setup, shift                0 ps at every corner (the lockup latches borrow)
top hold                        +12.8 ps SS, +8.4 ps TT, +0.2 ps FF
top electrical                  13 of 13 items at every corner
slice setup and hold            +95.3 ps setup (SS), +3.1 ps hold (FF)
slice clock latency and skew    231 ps and 28.3 ps (SS)
flat timing, func               +50.7 ps setup (SS), +12.5 ps hold (SS), +5.2 ps hold (FF)
slice view against flat         within 5.0 ps through slice pins in func mode (4.3 ps in
                                shift mode at FF, with 2.1 ns of slack)
==============================  ==========================================================

A chip that times the unit flat reads each level's netlist and SPEF, with the
slice's SPEF once for each instance (``u_slice_0`` to ``u_slice_5``), and the
top's SDC of the mode. The slice's own port budgets (input 320 ps and output
215 ps in functional mode, from ``signoff/rae_slice.toml``) apply only inside
the unit.

``make check-model`` holds the top's model to the top's layout, and
``make check-model-slice`` holds the slice's model to the slice's netlist and
SPEF in its views (``MODEL_SLICE_VIEWS``, by default ``build/rae_slice/views``)
in the same way. Each times both modes at SS and FF and compares the worst
slack of every port group within 10 ps, and the slice's check fails when a
port other than ``clk`` is in no group. The slice has only a functional model,
which the top reads in both modes, so the slice's shift mode is also timed
against it.

6 Reset
=======

6.1 Length and sequence
-----------------------

``rst_n`` is asynchronous and active low. It must be the same signal as the
ARESETn of the AXI interconnect that serves the unit's host port, because the
unit abandons every outstanding AXI transaction at a reset and relies on the
interconnect to do the same. It must be held low for at least 16 cycles of
``clk`` while ``clk`` runs. The Interface Specification, section 10, derives
that length.

A two-stage synchronizer makes the core reset, which is registered again
before each slice. The logic enters reset 2 to 3 cycles after ``rst_n``
falls and leaves it 2 to 3 cycles after ``rst_n`` rises. The chip needs no
synchronizer of its own on the release. The functional logic runs on one
clock, so no reset affects one clock domain alone.

6.2 Ports during and after reset
--------------------------------

The outputs are listed below for the time in reset, from the synchronized
assertion to the synchronized release, and for the time after it.

==================================  ===========  ===============================================
Output                              In reset     After the release
==================================  ===========  ===============================================
``req_ready``                       low          high within 16 cycles
``inv_ready``                       low          high for one cycle when an invalidation has
                                                 been applied, from the rise of ``req_ready``
``rsp_valid``                       low          low until a request is answered
``axi_arvalid``, ``axi_awvalid``,   low          low until a line read or a write-through
``axi_wvalid``
``axi_rready``, ``axi_bready``      low          high after the third or fourth rising edge
                                                 of ``clk`` after ``rst_n`` rises
payload outputs                     no meaning   valid with their valid signal
==================================  ===========  ===============================================

Inputs are ignored in reset. The transport block and the invalidation source
are not reset with ``rst_n``. A request or invalidation that has not been
taken is held valid across the reset, or offered again, and is taken after
the release. Operations in flight at a reset get no response, including a
request taken after ``rst_n`` fell and before the synchronized assertion, and
host memory keeps its contents. After the reset the cache, the in-flight
table, the queues and the replay table are empty, and the registers hold
their reset values.

6.3 Outputs while rst_n is low
------------------------------

While ``rst_n`` is low, the five AXI valid and ready outputs
(``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready``) are forced low combinationally from ``rst_n``, ahead of the
synchronizer. They fall with ``rst_n`` itself, whether ``clk`` runs or not,
within one period less the AXI budget (454 ps), so the interconnect sees no
valid from the unit and no AXI transfer is accepted while ARESETn is low.

``req_ready``, ``rsp_valid`` and ``inv_ready`` are gated by the synchronized
reset, so they change only after rising edges of ``clk``, as the transport
block and the invalidation source expect. They are low from the cycle after
the second rising edge of ``clk`` that samples ``rst_n`` low, in which the
top's logic enters reset. Until then a request, a response or an
invalidation can still be transferred. After ``rst_n`` rises every
valid and ready output stays low until the synchronized release, and then
follows section 6.2.

6.4 Scan mode
-------------

In scan mode the synchronizer is bypassed and ``rst_n`` acts directly as a
synchronous reset, under the tester's control. It must be held high during
shift.

7 Scan
======

7.1 Chains
----------

The unit is full scan with synchronous reset and has eight chains. Chain k
runs from ``scan_in[k]`` through chain k of ``u_slice_0`` to ``u_slice_5`` in
turn and then through the top's own segment k to ``scan_out[k]``. A
``DLLx1_ASAP7_75t_R`` lockup latch stands ahead of each slice's chain and
ahead of the top's segment, seven in each chain, so the chip connects the
chains directly to its scan controller. The latches are open in the low phase
of the clock and add no shift cycle.

The scan flops have only an inverting output, so each stage inverts, and a
chain with an odd number of flops returns its input inverted. The chains are
stitched by location in every build, and the slice's are ordered again by
clock-tree leaf, so their lengths follow the placement.
The lengths of run 013 are listed below, as measured by the scan shift
simulation.

=========  ==================  ====================  ================  ========
Chain      Slice chain         Top segment (flops)   Top chain         Inverts
           (flops)                                   (shift cycles)
=========  ==================  ====================  ================  ========
0          1,879               1,760                 13,034            no
1          1,880               1,761                 13,041            yes
2          1,880               1,760                 13,040            no
3          1,880               1,761                 13,041            yes
4          1,880               1,760                 13,040            no
5          1,880               1,761                 13,041            yes
6          1,880               1,760                 13,040            no
7          1,880               1,761                 13,041            yes
=========  ==================  ====================  ================  ========

A top chain is its top segment plus the six slices' chains of the same index.
One load of the longest chain takes 13,041 cycles of ``scan_clk``, which is
65.2 us at 200 MHz.

7.2 Shift
---------

The tester enters scan mode with both clocks stopped, then sets
``scan_mode`` and ``rst_n`` high and holds ``clk`` low. ``scan_en`` high
selects the scan inputs of every flop and the test enable of every clock
gate. Data is launched and captured on the rising edge of ``scan_clk``, and
each scan port has 2.5 ns, half the period, outside the unit. Sign-off holds
``scan_en`` constant in both modes, so its changes are not timed there. The
layout flow times it with a setup of five core periods (4.5 ns), within one
shift period, so it must change at least one ``scan_clk`` period before the
edge that uses it.

``make scan-check`` shifted every chain of both levels in the gate-level
netlists of run 013 without timing, and all 8 chains passed at each level
(15,553 bits checked in the slice and 104,850 at the top). Capture cycles,
a capture mode's timing and fault coverage have not been checked.

8 Power
=======

8.1 Power
---------

The unit has one supply, VDD at 0.63 V at SS, and ground VSS. Power is
taken at SS with the activity of the testbench's workload run, which offers
a request every cycle (1,099.6 M requests a second, run 024). The figures
are listed below.

=============================  ==========  ==============================================
Item                           Power       Source
=============================  ==========  ==============================================
one slice                      37.1 mW     run 024
six slices                     222.9 mW    6 x 37.15 mW
whole unit                     238.6 mW    run 024, with each slice at its own run's power
top's own logic                15.7 mW     238.6 - 222.9 mW
supply current at 0.63 V       379 mA      238.6 mW / 0.63 V
=============================  ==========  ==============================================

8.2 Supply grid and bumps
-------------------------

The top's grid above M6 is derived in the floorplan description, section 4,
from the slices' currents: M9 carries a group of three 2.0 um straps a rail
under each bump, M8 carries 2.0 um straps every 10 um for each rail, and M7
strap pairs at one eleventh of the slice pitch join each slice's M6 straps
to the M8 mesh. Its supply pins are the M9 straps.

The chip must feed each rail from its bump array at the points below, where
the top's static drop analysis places its sources: one point on each strap
of a bump's group. The points are generated by ``flow/bumps.tcl`` in the
power grid stage and kept in ``signoff/rae_power.toml`` (``make
power-sources``).

======  ========  =======================================  ==========================
Rail    Sources   x (um)                                   y (um)
======  ========  =======================================  ==========================
VDD     273       groups of three, 5 um apart, from        25 to 325, every 50 (7)
                  11.08 to 621.08, groups every 50 um
VSS     266       groups of three, 5 um apart, from        25 to 325, every 50 (7)
                  36.08 to 641.08, groups every 50 um
======  ========  =======================================  ==========================

8.3 Static drop
---------------

Static IR drop is limited to 3% of each rail in total. The drops of the two
levels add, so the limit is shared between them, and the chip's own drop
down to the bumps is outside that 3%. Each SRAM is counted at 1.5 mW, and in
the top's analysis each slice is a load of its own signed-off power. The
shares and the drops of run 019 are listed below. The sign-off analysis
loads each slice's whole current at its centre; ``make check-ir`` runs the
same engine with each slice's current spread over its supply straps by the
power of its own cells (runs/014).

=======  =======  =========  ==============================  ==============================
Level    Share    At 0.63 V  VDD (run 019)                   VSS (run 019)
=======  =======  =========  ==============================  ==============================
slice    1.0%     6.3 mV     0.65%                           0.58%
top      2.0%     12.6 mV    1.85% sign-off, 1.04% spread    1.80% sign-off, 1.12% spread
sum      3%       18.9 mV    1.69% (spread and slice)        1.69% (spread and slice)
=======  =======  =========  ==============================  ==============================

Both levels meet their shares and the sum.

9 Host memory port
==================

9.1 Transactions
----------------

The AXI4 master issues single-beat reads of one 64-byte line and single-beat
writes of one 8-byte word, with the fields of the Interface Specification,
section 6. The unit keeps at most the outstanding transactions below open. An
interconnect that takes fewer can hold the unit below its rate, though the
unit stays correct.

==================  ==========================  =========================================
Transaction         Outstanding at most         IDs
==================  ==========================  =========================================
read                ``IOT_DEPTH`` per slice     ARID = {slice, IOT entry}, unique among
                    (36 at a depth of 6)        open reads, R beats in any order
write               144 per slice (864 in all)  AWID = {slice, 0}, one per slice, B in
                                                issue order for each ID
==================  ==========================  =========================================

The rate of 909 M requests per second holds with a write latency of up to
128 ``clk`` cycles from AW accepted to B, for which 128 open writes per slice
are enough. The testbench's workload run gave
1,099.6 M requests a second with read and write latencies of 128 cycles
(run 013). Reads of up to 128 cycles are
covered by the line buffers, and the miss rate is bounded by ``IOT_DEPTH``
(Putney-RAE Specification, section 2.2). The AXI attributes (AxCACHE,
AxPROT, AxQOS) come from the configuration register ``AXI_ATTR`` and are the
same for reads and writes.

9.2 The interconnect's part
---------------------------

The interconnect is reset with the unit from the same ``rst_n`` (ARESETn),
and must deliver no beat of a transaction that was open at a reset. It may
return R and B beats at any time outside reset, because ``axi_rready`` and
``axi_bready`` are then high and every fill and write response already has
its place. A failed read or write must set bit 1 of RRESP or BRESP, which is
the only response bit that the unit reads. The unit also ignores
``axi_rlast`` and ``axi_bid[4:0]``, and it never sends a W beat before its
AW.

10 What the chip provides
=========================

The chip must provide the items below.

=========================  ================================================================
Item                       Requirement
=========================  ================================================================
core clock                 ``clk`` at 1.1 GHz within the 27 ps of setup and 8 ps of hold
                           uncertainty, stopped while ``scan_mode`` changes
scan clock                 ``scan_clk`` at 200 MHz in scan mode only, low otherwise
reset                      ``rst_n`` shared with the interconnect's ARESETn, low for at
                           least 16 ``clk`` cycles with ``clk`` running
static inputs              ``scan_mode``, ``scan_en`` and ``scan_in`` low in functional mode
port timing                every path to and from the pins within the budgets of
                           section 5.1, driven by a cell no weaker than ``BUFx2`` and loading
                           each output with no more than 4 fF
pin order                  wiring in the order of section 3.1, and no signal over the unit
supply                     VDD and VSS bumps at the points of section 8.2, with the chip's
                           own drop outside the unit's 3%
AXI interconnect           the outstanding reads and writes, ordering and reset of
                           section 9
invalidation source        ``inv_valid`` and ``inv_addr`` held until ``inv_ready``, and the
                           invalidation of a line sent only after the host's write to it
                           has completed (Interface Specification, section 7)
scan controller            eight chains of the lengths and polarity of section 7.1, shifted
                           at up to 200 MHz
=========================  ================================================================

11 Release 1.2
==============

Release 1.2 is the released top of release 1.1 with a functional ECO that
adds register ERROR_COUNT at offset 0x18 (Interface Specification, revision
1.2). The slice, its GDS and its views are those of release 1.1. The ECO
keeps the top's outline, pins, pin order, placement and clock tree, so the
chip's floorplan, pin wiring and bumps stand as they are. What changes for the
chip is listed below.

=========================  ================================================================
Item                       Change in release 1.2
=========================  ================================================================
response port              the transport must take responses without waiting for
                           ``req_ready``: a configuration access now waits until every
                           earlier response has been taken, and would otherwise wait for
                           ever
configuration barrier      one more cycle after the last response is taken and counted
scan chain 0               40 more flops at the end of the top's segment, ahead of
                           ``scan_out[0]``; chain 0 is 13,074 flops long and does not
                           invert, and the other seven chains are unchanged
views of the top           GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of the
                           ECO top, from ``make handoff-eco`` (``build/handoff-eco``)
=========================  ================================================================

The ECO is described in the Putney-RAE Functional ECO 1.2 document, and its
sign-off run is run 025.

12 Release 1.3
==============

Release 1.3 is release 1.2 with both levels recovered for power (Putney-RAE
Layout Flow, section 8): combinational cells with slack to spare changed to a
slower flavour in place. The function, ports, pins, pin order, outline,
placement, clock tree, registers and every wire are those of release 1.2, so
the chip's floorplan, pin wiring, bumps and scan chains stand as they are.
What changes for the chip is listed below.

=========================  ================================================================
Item                       Change in release 1.3
=========================  ================================================================
power                      235.93 mW for the unit at SS on the workload, 2.76 mW (1.16%) less; a
                           slice draws 36.80 mW, and leakage at TT and FF falls with SS
timing at the ports        the paths from and to every port kept their cells; the slice's
                           model holds its layout within 0.8 ps (``make
                           check-model-slice``), and its arcs are now timed on sign-off's
                           extraction, so they differ from release 1.2's by that
slack inside the levels    setup at SS is +10.8 ps in the slice, at its floor, and stays
                           +23.0 ps at the top; hold is as released
views of both levels       GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of the
                           recovered slice and top, from ``make handoff-recovered``
                           (``build/handoff-recovered``)
parasitics                 the SPEF of both levels is sign-off's extraction (one rule
                           set, equal for every corner), on which the recovery closed
                           timing; the flow's own extraction, which earlier releases
                           handed off, reads some of the slice's paths up to 41 ps
                           slower
=========================  ================================================================

The recovery's sign-off run is run 026.

13 Release 1.4
==============

Release 1.4 is release 1.2's function with the write tracker's line table at
96 lines, the transport-side handshake outputs gated by the synchronized
reset, and the SRAMs' hold checks derated early as well as late. Both levels
are new layouts in the same outlines, with the same ports, pins, pin order
and bumps. What changes for the chip is listed below.

=========================  ================================================================
Item                       Change in release 1.4
=========================  ================================================================
reset of ``req_ready``,    they change only after rising edges of ``clk`` and are low from
``rsp_valid``,             the cycle after the second edge that samples ``rst_n`` low until
``inv_ready``              the synchronized release; a request, response or invalidation
                           can still be transferred at the two edges after the fall, and
                           the transport and the invalidation source hold or offer again
                           what was not taken (Interface Specification, section 10)
AXI valid and ready        unchanged: gated by ``rst_n`` itself, low from its fall
rate on other lines        one operation every two cycles per slice with up to 128 cycles
                           of write latency; a slice keeps writes of at most 96 lines (its
                           line table) and at most 144 writes open on the port
timing at the ports        the reset exception of the functional constraints covers the
                           five AXI outputs only; the three transport outputs are timed
                           from the synchronizer's second stage to their budgets
SRAM hold checks           55 ps with the early check derate in the slice's constraints of
                           both modes, the flat timing and the hand-off SDC
scan chains                eight chains a level as before; a slice's chains hold 19,745
                           flops (15,039 before), 2,468 or 2,469 a chain
power                      a slice draws 45.08 mW and the unit 285.9 mW at SS on the
                           workload (37.15 and 238.69 mW in release 1.2)
top supply grid            the top's M8 straps stand every 6 um (10 um before), with the
                           same M7 and M9 straps and bumps; the top's static drop is
                           1.84% (VSS) and 1.47% (VDD) against its 2.0% share
views of both levels       GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC from
                           ``make r14-handoff`` (``build/r14/handoff``)
=========================  ================================================================

The sign-off run of release 1.4 is run 028.
