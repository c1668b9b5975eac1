.. ============================================================================
.. 008_flat_timing.rst : first flat timing of the top and its slices
.. ============================================================================

=======================================
Run 008: flat timing across the levels
=======================================

1 Run
=====

The top was timed with its six slices expanded, at SS and FF in the func and
shift modes, with ``make flat-timing THREADS=2`` (scripts of commit e7f3105).
Each mode and corner was also timed with the slice's timing view in place of
the slice, on the same top netlist and parasitics. The inputs are listed
below.

==========  ================================================================
Level       Netlist and parasitics
==========  ================================================================
rae_slice   the views of the finished slice layout (``8_finish``): netlist,
            extracted SPEF and SS and FF Liberty
rae         the top after clock tree synthesis (``5_cts``), not routed:
            netlist and placement estimates of its DEF, written by OpenROAD
==========  ================================================================

The top had not finished detailed routing, so no top wire was extracted and
every figure below rests on placement estimates for the top's nets. The SRAM
views are typical only, so the figures are estimates. A flat session takes
45 to 75 s and up to 2.3 GB, and the whole target took under 5 minutes on two
cores.

2 Results
=========

The whole-design figures are listed below, in ps. Block means the same top
with the slice's timing view. Mean clock is the mean arrival of the clock at
the registers, from which the port budgets count.

======  ======  =========  =========  ========  ========  =========  =========
Mode    Corner  Setup WNS  Hold WNS   Block     Block     Mean       Mean
                (flat)     (flat)     setup     hold      clock,     clock,
                                                          flat       block
======  ======  =========  =========  ========  ========  =========  =========
func    SS      +6.3       +20.9      +2.3      +40.0     544.5      571.0
func    FF      +161.2     +6.9       +167.2    +6.9      341.3      348.3
shift   SS      0.0        -95.8      0.0       -69.8     505.7      532.2
shift   FF      0.0        -58.0      0.0       -52.0     318.6      325.7
======  ======  =========  =========  ========  ========  =========  =========

Setup TNS is 0 in every session. The shift setup slack of 0 belongs to the
lockup latches, which borrow time. Through the slice ports the view agrees
with the flat timing: in every mode and corner the worst setup and hold slack
through a slice's inputs and through its outputs differs by at most 2.6 ps
between the two sessions, except on the port paths of section 3.3. The worst
flat setup path across a boundary at SS ends in ``u_slice_3`` (+15.0 ps at a
clock gate enable of its input queue), and the worst hold path across a
boundary ends in the top's read skid register (+75.1 ps at SS, +17.6 ps at
FF).

3 Findings
==========

3.1 Constraints read flat
-------------------------

The top's SDC files still match in the flat design, with three differences,
which the script handles:

* The functional file removes the setup check at ``u_slice_*/scan_in[*]``.
  Once the slices are expanded these are no endpoints, and the exception
  matches nothing:

  .. code-block:: text

     [WARNING STA-3440] constraints/rae_func.sdc line 91, set_false_path:
     no path can end at 'u_slice_0/scan_in[7]' or at 47 more of the list.

  The script removes the same setup check through these pins. Without it the
  first flat run timed the chain hops into the slices' first scan flops
  (``u_slice_3/u_miss.u_tracker.line_address[4][21]$_DFFE_PP_/SI``).
* The top's files carry no SRAM derate, because the top holds no SRAM. The
  script applies the slice's derates to the expanded SRAMs.
* The port budgets count from the mean clock arrival over every register. In
  the flat design the slice registers are counted too, which moves the mean
  by -26.5 ps at SS and -7.0 ps at FF against the top's own run.

3.2 Parasitics of a placed top
------------------------------

The SPEF that the flow's layout tool writes from its placement estimates
(``estimate_parasitics -spef_file``) is not usable: a 6-pin net reads
4.6e6 pF in a file whose unit is 1 pF, and the timer stops on it
(``STA-3497 ... has a capacitance above 1 uF``). The estimates of a placed
level are therefore written by OpenROAD from the level's DEF, with the same
layer figures.

3.3 Reset hold in shift mode
----------------------------

The one failing path, in both corners, is ``rst_n`` into
``u_reset_sync.stage_1`` in shift mode:

.. code-block:: text

   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_reset_sync.stage_1$_DFF_P_
                         0.0    0.0   clock scan_clk (rise edge)
                       295.2  295.2   clock network delay (propagated)
                         0.0  295.2 v input external delay
      2    4.4   11.4   14.2  310.4 v input27113/Y (BUFx3_ASAP7_75t_R)
                              310.6   data arrival time
                       355.5  355.5   clock network delay (propagated)
                         8.0  363.5   clock uncertainty
                         5.1  368.6   library hold time
                              -58.0   slack (VIOLATED)

The excerpt is from the flat FF session. The synchronizer's first stage is
clocked 60 ps after the reference register of the port budgets.

In shift mode ``rst_n`` bypasses the synchronizer and is an ordinary input
with a minimum delay of 0, so it has a hold check there. The layout is built
with the flow file, which reads the functional file, where ``rst_n`` has no
hold check. Hold repair therefore never sees this path. The top's own run
misses it as well (-69.8 ps at SS, -52.0 ps at FF), and the flat figure is
worse by the move of the mean clock arrival (section 3.1). The fix belongs to
the constraints and the flow, and no change was made in this run.

4 Not run
=========

* Extracted parasitics of the routed top: no routed top database existed.
* The TT corner, which sign-off does not time for setup and hold.
* A comparison of each slice's internal paths against the slice's own
  sign-off timing.
