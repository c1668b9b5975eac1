.. ===========================================================================
.. constraints.rst : Putney-RAE clocks, port budgets and exceptions by mode
.. ===========================================================================

==============================
Putney-RAE Timing Constraints
==============================

1 Design
========

Putney-RAE is timed at two levels, the top (``rae``) and the slice
(``rae_slice``), and in two modes, functional (func) and scan shift (shift).
Each level has one SDC file for each mode, which sign-off reads, and one flow
file, which placement, clock tree synthesis and routing read. Synthesis reads
the func file of its level. All times in the files are in ps and all loads in
fF, the units of the ASAP7 Liberty.

The files are listed below.

==========================  =======  =====  =====================================
File                        Level    Mode   Read by
==========================  =======  =====  =====================================
``rae_func.sdc``            top      func   synthesis, sign-off
``rae_shift.sdc``           top      shift  sign-off
``rae_flow.sdc``            top      both   layout
``rae_slice_func.sdc``      slice    func   synthesis, sign-off, timing views
``rae_slice_shift.sdc``     slice    shift  sign-off, timing views
``rae_slice_flow.sdc``      slice    both   layout
==========================  =======  =====  =====================================

2 Clocks and modes
==================

Each mode has one clock, and no file defines both, so the two clocks never
time against each other. The clocks and the values held by case analysis are
given below.

=====  ========  ============  ============  =======  ==================================  ==========================
Mode   Clock     Port (top)    Port (slice)  Period   Case analysis at the top            Case analysis in the slice
=====  ========  ============  ============  =======  ==================================  ==========================
func   clk       ``clk``       ``clk``       909 ps   scan_mode 0, scan_en 0, scan_clk 0  scan_en 0
shift  scan_clk  ``scan_clk``  ``clk``       5000 ps  scan_mode 1, scan_en 1, clk 0       scan_en 1
=====  ========  ============  ============  =======  ==================================  ==========================

The clock uncertainty is 27 ps for setup and 8 ps for hold in both modes.
``rae_clock_mux`` is built from plain gates, because the library has no mux
cell. Case analysis on its select (scan_mode) and on the deselected clock port
cuts the unused input, so that no gating check is made on it.

3 Margins, drivers and loads
============================

The derates are listed below. The SRAM views are typical only, so every figure
that includes an SRAM delay is an estimate.

================================================  ===========  =========  =========
Objects                                           Kind         Early      Late
================================================  ===========  =========  =========
every cell and net                                delay        0.95       1.05
``fakeram_256x128``, ``fakeram7_64x256``          delay        0.90       1.10
``fakeram_256x128``, ``fakeram7_64x256``          check        1.10       1.10
================================================  ===========  =========  =========

The SRAM derates are set by the slice's files of both modes, by the flat
timing and by the hand-off constraints. The early check derate makes each
SRAM input's hold check 55 ps instead of the view's 50 ps.

Every input is driven by ``BUFx2_ASAP7_75t_R`` (pin Y). Every output of the
top carries 4 fF. Every output of the slice carries 64 fF and is held to a
transition of 150 ps, because a far-row slice drives its outputs across the
near row on M7 to the first buffer at the spine, about 145 um and more where
the router detours: 42 to 59 fF in sign-off's extraction of the top, which
read up to 363 ps at SS at those buffers with the outputs sized for 32 fF
(runs/012). The slice files leave out the driver of the clock port when the
environment variable ``SDC_VIEWS`` is set. The slice's timing views must be
written so, because the view writer would add that driver's delay (about
25 ps) to every arc of the view.

4 Top-level port budgets
========================

Port delays count from the mean clock arrival at the registers. Each file
sources the sign-off helper ``/opt/signoff/sdc.tcl`` after the clock, the case
analysis and the loads, and takes ``at_mean_arrival`` for its clock. Before
the clock tree is built this gives the clock alone, and after it a reference
pin. The functional budgets are listed below. Each holds for the inputs and
the outputs of its interface, with a minimum of 0.

==================  ===================================================  ==========
Interface           Ports                                                Maximum
==================  ===================================================  ==========
request             ``req_valid``, ``req_data``, ``req_ready``           410 ps
response            ``rsp_valid``, ``rsp_data``, ``rsp_ready``           365 ps
AXI4 master         ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``,    455 ps
                    ``axi_r*``
invalidation        ``inv_valid``, ``inv_addr``, ``inv_ready``           455 ps
scan                ``scan_in``, ``scan_out``                            455 ps
==================  ===================================================  ==========

The scan ports carry no data in functional mode. They are held to half the
period so that no port is left without a delay. In shift mode every input but
the two clock ports, and every output, has a maximum of 2500 ps (50% of the
period) and a minimum of 0.

5 Slice port budgets
====================

5.1 Path
--------

Every slice port is registered inside the slice, and every path between the
top and a slice is a full cycle from a spine register to a slice port
register, or back, over at most about 400 um of wire (Putney-RAE
Specification, section 7.1). The budgets are the delays of that path outside
the slice. They were measured by
``tech/port_budget.py`` on the merged views that ``tech/make_tech.py`` writes.
The script builds the path as a netlist with a parasitic file of its own and
times it in OpenSTA.

The model of the path is listed below.

=========================  =====================================================
Element                    Model
=========================  =====================================================
spine register             ``DFFHQNx2_ASAP7_75t_L``
wire                       400 um, 19.8 ohm/um and 0.1805 fF/um (the mean of M4
                           and M5 in the layer figures), four RC sections a
                           segment
repeaters                  none to six of ``BUFx4``, ``BUFx6f`` or ``BUFx8``
                           (LVT), the fastest kept
slice port buffer          ``BUFx4_ASAP7_75t_L``, inside the slice
derates                    1.05 late on cells, nets and checks
=========================  =====================================================

The results of that run are listed below. The fastest repeater choice in both
directions was two ``BUFx6f_ASAP7_75t_L``. The earliest arrival was taken
with a ``DFFHQNx1_ASAP7_75t_SL`` spine register 10 um from the port and a
0.95 early derate.

===================================================  ===========  ==========
Quantity                                             Corner       Value
===================================================  ===========  ==========
spine clock to slice port                            SS           315.4 ps
slice port to spine register D                       SS           186.7 ps
spine register setup                                 SS           25.5 ps
earliest spine clock to slice port (see below)       FF           25.0 ps
===================================================  ===========  ==========

5.2 Budgets
-----------

The maximum of an input is the clock-to-port delay, and the maximum of an
output is the port-to-register delay plus the setup time, both rounded up to
5 ps. The minimum of an input is the earliest arrival rounded down to 20 ps,
which spares the slice a hold buffer at every input register. The minimum of
an output is 0, because the slowest clock-to-output of a slice register
already covers the hold time of the spine register. The budgets, which apply
to every slice port, are listed below.

=========  =====  ==========  ==========  ===================================
Direction  Mode   Minimum     Maximum     Left inside the slice (func)
=========  =====  ==========  ==========  ===================================
input      func   20 ps       320 ps      909 - 27 - 320 = 562 ps
output     func   0           215 ps      909 - 27 - 215 = 667 ps
input      shift  20 ps       2500 ps
output     shift  0           2500 ps
=========  =====  ==========  ==========  ===================================

The slice's sign-off configuration holds the same figures as port limits. A
longer wire, or a slice port that is not registered next to its pin, breaks
the split, and the flat timing of the two levels shows it.

6 Exceptions
============

Every exception in the files is listed below with its reason.

=========================================  ============  ===========================================================
Exception                                  Files         Reason
=========================================  ============  ===========================================================
scan_mode 0 (func), 1 (shift)              top           selects the clock and the reset source of each mode
scan_en 0 (func), 1 (shift)                both levels   the flops load their data or their scan input
rst_n 1 (shift)                            top           the tester holds the reset inactive through the shift
scan_clk 0 (func), clk 0 (shift)           top           the port drives only the deselected input of the clock mux
``rst_n`` maximum delay, no hold check     top func      asynchronous reset into the first stage of ``rae_sync``
``rst_n`` to the five AXI valid and        top func      the AND gate on each drops it within one period less the
ready ports, maximum delay                               AXI budget, and the gated ports fall with the
                                                         interconnect already in reset
no setup check into scan data pins         top func      scan_en is held at 0, so ``SI``, lockup ``D`` and slice
                                                         ``scan_in`` pins carry no data; hold stays checked
=========================================  ============  ===========================================================

The reset is bounded to 909 ps from the pin with ``-ignore_clock_latency``,
so the synchronizer sees it within a cycle, and it has no hold check, because
the synchronizer absorbs any arrival time. The same bound, less the AXI
budget, holds the path from the pin through the AND gate on each of the five
AXI valid and ready outputs (454 ps), and those paths need no hold check
either, because the gated ports fall with the interconnect already in reset.
``req_ready``, ``rsp_valid`` and ``inv_ready`` are gated by the synchronized
reset, a register of clk, so their paths keep the budgets of their interfaces
and need no exception. A zero input delay gives the path a launch clock,
without which its endpoint counts as unconstrained. In shift mode ``rst_n``
bypasses ``rae_sync`` and is held at 1 by case analysis, because the tester
keeps it inactive through the shift and its paths end on D pins, which no flop
loads while scan_en is high. The first sign-off run of the routed top had found a
hold miss of 59 ps from ``rst_n`` into the synchronizer's first stage in
shift mode, where the functional file's exception does not apply.

The top's scan data pins are the ``SI`` pins of its scan flops, the ``D``
pins of the lockup latches and the ``scan_in`` pins of the slices. In
functional mode they would hold the chains' hops between slices, which cross
a slice row, to one cycle of clk, although no register takes them. The
equivalence check of the placed top netlist against the RTL, run with
scan_en and scan_mode held at 0, proves that these pins reach no register
in this mode, which is the proof the exception rests on. Only the setup
check is removed, because the shift mode runs the same clock tree and needs
the hold check on the same paths.

7 Layout constraints
====================

The flow files read the func file of their level and then release scan_en, so
that the shift paths between flops are timed at the functional clock and get
hold repair. Shift mode needs no more, because scan_clk drives the same tree
behind the clock mux. At the top, scan_en is given the 455 ps budget and
scan_mode stays at 0, so that no input selects the clock ahead of a reference
pin. The setup check from scan_en gets five core periods
(4.5 ns) and its hold check stays at the core clock, because scan_en changes
only in shift mode, where the shift files time it against the 5 ns scan
clock. Without this, setup repair spent its effort on a 455 ps path from
scan_en into every scan flop, which no mode has. After clock tree synthesis
the flow sets ``::clock_tree_built`` to 1 and reads the file again, which
puts the reference pins on the port delays.

In release 1.4 the top's flow file (``r14/40_constraints.patch``) gives the
clock pins of the dispatcher's entry gates and of the merger's gates 30 ps
more setup uncertainty than the clock's, before and after the tree. Their
enables come from the slices' ``req_ready`` and ``rsp_valid``; a gate's
clock pin sits 40 to 65 ps ahead of the registers that it feeds and its
enable needs 40 to 100 ps of setup, so these are the tightest paths out of
the slices. With the slice of release 1.4 the worst read -1.3 ps at
sign-off (run 027) and -19 to -38 ps after global routing in the builds that
followed it. The sign-off files keep the clock's uncertainty at these pins.

8 Checks made
=============

The six files were read in the layout tool and in OpenSTA 3.1.0 against the
first synthesized netlists of both levels. Both tools read them without an
error, and ``check_setup`` reported nothing in functional mode. In shift mode
OpenSTA reports the registers behind clock gates as unclocked, because a gate
whose SE pin is held at 1 passes no edge there. Sign-off times these registers
itself.

With the port limits of section 5, ``signoff run --early`` on the first
synthesized slice netlist passed its sdc, constrained and exceptions checks.
On the top netlist the same run failed only because no port limit covered the
delays of ``scan_in`` in functional mode. Timing on a placed or routed
database, and the flat timing of both levels together, have not been run.
