.. ===========================================================================
.. integration.rst : Putney-RAE notes for chip integration
.. ===========================================================================

=============================
Putney-RAE Integration Notes
=============================

Putney-RAE is delivered as a hardened top level (``rae``) that contains six
copies of one hardened slice (``rae_slice``). The chip places ``rae`` as one
macro beside the transport and DMA block, with every signal pin on its south
edge. The slice views are delivered as well, for flat timing of the chip.
Sizes, budgets and their derivations are given in the specification, and
ports, records and registers in the interface specification.

1 Views
=======

The views below are built by the Makefile from a clean checkout, from the
final routed databases of each level. No measured view exists yet, and the
runs that make them will be listed in runs/.

===================  ===================================  ===================================
View                 ``rae``                              ``rae_slice``
===================  ===================================  ===================================
GDS                  whole unit, slices merged            one slice
LEF abstract         signal pins on the south edge,       signal pins on the south edge,
                     signals on M1 to M7, supply on M9    M7 left free, supply pins on M6
Liberty              SS, TT and FF                        SS, TT and FF
Verilog netlist      routed, scan stitched                routed, scan stitched
SPEF                 top nets, slices excluded            one slice, read once per instance
SDC                  func and shift                       func and shift
===================  ===================================  ===================================

The Liberty corners are listed below. Each corner's view is written in a
session of its own, from constraints without a driving cell on the clock
port, so the fast view carries fast delays and no driver delay is counted
twice.

======  ========  ===========  ================================
Corner  Voltage   Temperature  Use
======  ========  ===========  ================================
SS      0.63 V    100 C        setup and hold, with 5% OCV
TT      0.70 V    25 C         power
FF      0.77 V    0 C          hold, with 5% OCV
======  ========  ===========  ================================

The SRAM views of the kit are typical only, so every SS and FF figure that
passes through a macro rests on a derated typical model and is an estimate.

2 Placement and pins
====================

The top is a rectangle of about 660 by 340 um. All 1,789 signal pins stand on
the south edge, grouped by interface and in bit order, in the order of the
transport and DMA block. The request and response groups sit near the centre
in front of the dispatcher and merger, and the AXI groups toward the two ends
in front of the arbiter. The interface specification, section 12, gives the
order group by group for both levels. The chip's wiring to these pins must
keep that order, so that no bus crosses itself at the boundary.

The top routes signals on M1 to M7 and its supply on M8 and M9, so the chip
routes no signal over the unit.

3 Clocks
========

The unit takes two clocks, listed below. They are asynchronous to each other
and are never active in the same mode.

==============  ======  ========  ================================================
Port            Mode    Period    Note
==============  ======  ========  ================================================
``clk``         func    0.909 ns  core clock, 1.1 GHz
``scan_clk``    shift   5.0 ns    200 MHz, used only while ``scan_mode`` is high
==============  ======  ========  ================================================

``rae_clock_mux`` at the top selects ``scan_clk`` while ``scan_mode`` is high
and drives one tree for the top's registers and the six slice clock pins. The
top's tree is balanced against the slices' own insertion delay, so the chip
balances only to the ``clk`` pin of ``rae``, whose insertion delay is in the
top's Liberty. ``scan_mode`` must change only while both clocks are stopped,
to avoid a short pulse at the mux output.

4 Reset
=======

``rst_n`` is asynchronous and active low. It must be the same signal as the
AXI interconnect's ARESETn for the unit's host port, because the unit
abandons every outstanding AXI transaction at a reset and relies on the
interconnect to do the same. It must be held low for at least 16 cycles of
``clk`` while ``clk`` runs. The interface specification, section 10, derives
that length.

The unit synchronizes ``rst_n`` in two stages before its logic sees it, so
its top logic enters and leaves reset 2 to 3 cycles after the pin changes
(interface specification, section 10). Between the fall of ``rst_n`` and the
synchronized assertion the unit's AXI valid outputs can still be high while
ARESETn is already low. The interconnect, being in reset, does not act on
them, but a protocol checker on this port will report them. Release needs no
synchronization by the chip.

5 Host memory port
==================

The AXI4 master issues single-beat reads of one 64-byte line and single-beat
writes of one 8-byte word. The interconnect must support the outstanding
transactions below, or the unit falls short of its rate, though it stays
correct.

==================  ==========================  ====================================
Transaction         Outstanding                 IDs
==================  ==========================  ====================================
read                ``IOT_DEPTH`` per slice     ARID = {slice, IOT entry}, unique
                    (36 at a depth of 6)        among open reads, any return order
write               128 per slice (768 in all)  AWID = {slice, 0}, one per slice,
                                                B in issue order per ID
==================  ==========================  ====================================

The rate of 909 M requests per second holds with a write latency of up to 128
``clk`` cycles from AW accepted to B. Reads of up to 128 cycles are covered by
the line buffers, and the miss rate is bounded by ``IOT_DEPTH`` (specification,
section 2.2). RREADY and BREADY are high outside reset, so
the interconnect never holds an R or B beat for the unit. The AXI attributes
(AxCACHE, AxPROT, AxQOS) come from the configuration register ``AXI_ATTR``
and are the same for reads and writes.

6 Scan
======

The unit is full scan with synchronous reset, and its eight chains are
connected at the top as listed below. The lockup latches at each boundary
between the levels are inside the unit, so the chip connects the chains
directly to its own scan controller.

================  ===============================================================
Port              Connection
================  ===============================================================
``scan_in[k]``    chain k: the top's segment k, then chain k of slices 0 to 5
``scan_out[k]``   end of chain k
``scan_en``       shift enable for every scan flip-flop and clock gate test enable
``scan_mode``     selects ``scan_clk`` and bypasses the reset synchronizer
``scan_clk``      shift and capture clock in scan mode
================  ===============================================================

In scan mode ``rst_n`` reaches the logic without synchronization, so the
tester controls it. It must be held high during shift. Every scan port has
50% of the 5 ns period outside the unit.

7 Power
=======

The unit has one supply, VDD at 0.63 V at the SS corner, and ground VSS. The
top's grid is a mesh on M8 and M9, and its supply pins are its M9 straps. The
chip must feed each rail from the bump array over the unit at a pitch of
50 um per rail, because the top's IR analysis models its sources there.

Static IR drop is limited to 3% of each rail, shared as 1.0% inside each
slice and 2.0% in the top's mesh. The chip's own drop down to the bumps is
outside that 3%. Each of the 36 SRAMs is counted at 1.5 mW, 54 mW in all. In
the top's analysis each slice is a load of its own signed-off power from its
own sign-off run, SRAMs and logic together.

8 Static inputs
===============

The integrator must hold the inputs below constant in functional mode.

=============  ========  =========================================================
Input          Value     Reason
=============  ========  =========================================================
``scan_mode``  0         selects ``clk`` and the reset synchronizer
``scan_en``    0         normal capture and clock gates under their own enables
``scan_in``    0         unused in functional mode
``scan_clk``   stopped   not selected, and not timed against ``clk``
=============  ========  =========================================================

9 Boundary timing
=================

The chip's paths to and from the unit's pins must fit the port budgets of the
interface specification, section 13. The budgets count from the mean clock arrival at
the unit's port registers, and each holds in both directions. Every port is
registered next to its pin, so the unit adds no combinational path between
its pins.
