.. ============================================================================
.. 008_flat_timing.rst : first flat timing of the top and its slices
.. ============================================================================

=======================================
Run 008: flat timing across the levels
=======================================

1 Run
=====

The top was timed with its six slices expanded, at SS and FF in the func and
shift modes, with ``make flat-timing THREADS=2`` (scripts of commit 33bb609, and of
92b073e, which only orders the steps, for step c).
Each mode and corner was also timed with the slice's timing view in place of
the slice, on the same top netlist and parasitics. Two top layouts were
timed, with the inputs listed below.

=====  ====================================  =====================================
Step   Top                                   Slice
=====  ====================================  =====================================
a      after clock tree synthesis            views of the finished layout
       (``5_cts``), placement estimates of   (``8_finish``): netlist, extracted
       its DEF written by OpenROAD           SPEF, SS and FF Liberty
b      detailed routing (``7_droute``, no    the same views
       router violation), extracted
c      finished layout (``8_finish``, after  the same views
       the flow's ECO stage), extracted
=====  ====================================  =====================================

The slice views came from the slice's own build folder, because the main
build held no finished slice, and the top was built against the slice's
abstract of a later run of the same slice netlist. The top's netlist and
SPEF were written by the script, because the flow writes neither. The SRAM
views are typical only, so every figure below is an estimate. A flat session took 45 to 75 s and up
to 2.3 GB, and the whole target 5.1 minutes (step a) and 5.6 minutes (step b,
with extraction) on two cores.

2 Results
=========

The figures are listed below, in ps. Registers means the paths between
registers (every path group but the two of the ports), ports the paths from
inputs and to outputs, and block the same top with the slice's timing view.
Mean clock is the mean clock arrival at the registers, from which the port
budgets count.

====  ======  ======  ==========  =========  ==========  =========  =========  =========
Step  Mode    Corner  Registers   Registers  Ports hold  Block      Block      Mean
                      setup WNS   hold WNS               setup      hold       clock,
                                                                               flat/block
====  ======  ======  ==========  =========  ==========  =========  =========  =========
a     func    SS      +6.3        +20.9      +35.4       +6.3       +40.0      544/571
a     func    FF      +322.5      +6.9       +8.9        +367.1     +6.9       341/348
a     shift   SS      +1,396.0    +20.9      -95.8       +1,394.9   +40.0      506/532
a     shift   FF      +1,840.5    +6.9       -58.0       +1,841.1   +6.9       319/326
b     func    SS      -22.2       +14.6      -9.6        -22.2      +14.6      487/518
b     func    FF      +270.8      +0.9       -5.3        +270.8     +0.9       296/308
b     shift   SS      +1,460.3    +14.6      -91.9       +1,457.7   +14.6      449/480
b     shift   FF      +1,917.4    +0.9       -57.7       +1,918.0   +0.9       273/286
c     func    SS      +16.6       +14.7      -10.2       +16.6      +14.7      488/519
c     func    FF      +322.5      +1.0       -5.7        +324.4     +1.0       296/309
c     shift   SS      +1,459.1    +14.7      -6.0        +1,456.6   +14.7      449/480
c     shift   FF      +1,914.3    +1.0       -3.9        +1,914.9   +1.0       273/286
====  ======  ======  ==========  =========  ==========  =========  =========  =========

Steps a and c pass and step b fails. Setup TNS between registers is 0 except
in step b, func SS (-22.2 ps, one endpoint). In step c the worst port hold
with the view is +20.8 ps (func SS) and +6.8 ps (func FF), so the negative
flat port figures come from the move of the mean alone. The flat figures also hold the paths
inside the slices, which the block session does not time: the worst flat setup
path of step a at FF (+322.5 ps) lies inside each slice's in-flight table.

Through every slice's inputs and through its outputs the view agrees with the
flat timing: the worst setup and hold slack differ by at most 3.7 ps between
the two sessions, except where a port path is the worst (shift mode,
``u_slice_0`` inputs, +29.8 ps at SS in step b and +31.2 ps in step c),
which the move of the mean explains. Step b fails on the one setup path of
section 3.3.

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
  the flat design the slice registers are counted too, which moved the mean
  by -31 ps at SS and -13 ps at FF in step b. The input hold paths lose as
  much: the worst input hold at SS was +22.5 ps with the view and -9.6 ps
  flat (``axi_rvalid`` into ``u_axi.r_valid_q``). The port paths are
  therefore kept in path
  groups of their own, reported, and left to the top's sign-off. No port path
  enters a slice, because every slice port is registered in the spine.

3.2 Parasitics of a placed top
------------------------------

The SPEF that the flow's layout tool writes from its placement estimates
(``estimate_parasitics -spef_file``) is not usable: a 6-pin net reads
4.6e6 pF in a file whose unit is 1 pF, and the timer stops on it
(``STA-3497 ... has a capacitance above 1 uF``). The estimates of a placed
level are therefore written by OpenROAD from the level's DEF, with the same
layer figures.

3.3 Setup into u_slice_5
------------------------

The one path between registers that fails runs from the dispatcher's entry
register for slice 5 to the slice's input register, at SS in func mode. The
view gives the same slack:

.. code-block:: text

   Startpoint: u_dispatch.gen_entry[5].entry_q[65]$_DFF_P_
   Endpoint: u_slice_5/in_reg_item[236]$_DFF_P_
                       564.8  564.8   clock network delay (propagated)
      1   36.1   59.9  192.6  926.8 v load_slew29602/Y (BUFx6f_ASAP7_75t_SL)
      1   44.6   75.8  141.9 1068.7 v load_slew21348/Y (BUFx5_ASAP7_75t_SL)
      1    0.8   29.4  193.1 1261.7 v u_slice_5/hold10602/Y (HB1xp67_ASAP7_75t_R)
                              1353.0   data arrival time
                       438.4 1347.4   clock network delay (propagated)
                              -22.2   slack (VIOLATED)

The slice's register is clocked 126 ps before the dispatcher's, and the wire
to the far row crosses the die in three long segments. The flow's ECO stage
closed it: in step c the same register pair has +16.6 ps
(``u_slice_5/in_reg_item[191]``), in both sessions.

3.4 Reset hold in shift mode
----------------------------

``rst_n`` into ``u_reset_sync.stage_1`` misses hold in shift mode at both
corners, -59.8 ps (SS) and -46.1 ps (FF) with the view in step b, and more
flat by the move of the mean. In shift mode ``rst_n`` bypasses the
synchronizer and is an ordinary input with a minimum delay of 0, so it has a
hold check there. The layout is built with the flow file, which reads the
functional file, where ``rst_n`` has no hold check, so hold repair before
routing never sees the path. In step c, after the ECO stage, the worst input
hold with the view is +25.0 ps (SS) and +8.7 ps (FF) in shift mode.

4 Not run
=========

* The flow's own top netlist and SPEF, which the flow does not write, and
  the slice's views from the main build, which held none.
* The TT corner, which sign-off does not time for setup and hold.
* A comparison of each slice's internal paths against the slice's own
  sign-off timing.
