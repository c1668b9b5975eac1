.. ============================================================================
.. 018_hold_cells_slew.rst : hold cells, routed repair and the top's long nets
.. ============================================================================

==========================================================
Run 018: hold cells, routed repair and the top's long nets
==========================================================

1 Runs
======

The builds below were made in the project's build folder, one change at a
time, and each top layout was judged with ``signoff run signoff/rae.toml
--only slack,electrical`` (with ``ir`` once the grid of run 014 was merged).
The slice was rebuilt with each flow change and its views were written
again. None of these runs was a full sign-off run.

2 Hold repair cells
===================

Hold repair had taken any buffer that was not barred, so the layouts of
run 013 held 1,386 BUFx3 and BUFx4 cells and nine SLVT cells among the
slice's hold cells. The hold list now names HB1xp67 to HB4xp67 and BUFx2 to
BUFx4 in RVT, and every other buffer is barred while hold is repaired,
after the tree and on the routed database (``begin_hold_repair`` in
``flow/common.tcl``). The delay cells of every flavour are barred outside
hold repair, so setup repair cannot swap them to a faster flavour. The
routed repair now runs in two passes from the layout tool's hook
(``tools/hooks/routed_repair.tcl``): setup, slew and capacitance first,
then hold with only the hold list, which also repairs slew and capacitance.

The slice's log, first build of the new list:

.. code-block:: text

   hold repair 5_cts      HB1xp67_ASAP7_75t_R         +2232  hold list
   hold repair 5_cts      HB2xp67_ASAP7_75t_R          +378  hold list
   hold repair 5_cts      HB3xp67_ASAP7_75t_R           +50  hold list
   hold repair 5_cts      HB4xp67_ASAP7_75t_R            +2  hold list
   hold repair 5_cts: 0 cells added outside the hold list
   hold repair 7_eco      BUFx2_ASAP7_75t_R              -8  hold list
   hold repair 7_eco      HB1xp67_ASAP7_75t_R         +1843  hold list
   hold repair 7_eco      HB2xp67_ASAP7_75t_R            +5  hold list
   hold repair 7_eco: 0 cells added outside the hold list

Two BUFx2 cells of the slice's hold cells end in SLVT, swapped by setup
repair after hold repair; BUFx2 is an ordinary buffer and stays free
outside hold repair.

3 The top's long nets
=====================

The first top build on the new hold list failed one slew item at sign-off:
344 ps at ``u_slice_3/req_data[72]`` against 320 ps. The net (240 um,
driven by a BUFx4) read 281 ps in the routed repair's own extraction and
343.5 ps in the layout tool on sign-off's SPEF of the same layout, with the
same totals (3,664 against 3,679 ohm, 47.9 against 49.2 fF). The repair's
timing view of long wires is faster than sign-off's, so the top's slew
margin went from 15 to 25%.

The next build failed at 350 ps on ``u_slice_4/req_data[255]``, a tie
net from the spine into the far row that the router had laid mostly on M2
and M3 (53 and 42 of its segments). The far row's 2,556 input nets now get
the layers M4 to M7 from the router's hook, as its 990 output nets get
their length bound. That build, with the grid of run 014 merged, passed
electrical (13 of 13) and the static drop (0.65% VDD, 0.52% VSS at
sign-off), and failed setup by 7.7 ps:

.. code-block:: text

   fail setup/func/SS: -0.007727 ns (at least 0), u_slice_3/req_ready to
        u_dispatch.gen_entry[3].u_entry_skid_gate.u_icg/ENA;
        2 of 19022 endpoints miss, by 0.00844 ns in all

The routed repair had seen that path met by 36.6 ps. On sign-off's SPEF
the layout tool reads -8.4 ps, most of the difference in one BUFx3 that
drives a far-row net (123.1 ps against 87.5 ps). The top's routed repair
now keeps 40 ps of setup in hand (``eco_setup_margin``).

4 Figures
=========

The figures of each top build are listed below.

==============================  ==============  ==============  ==============
Figure                          hold list       slew 25%        M4 to M7, grid
==============================  ==============  ==============  ==============
worst slew, SS                  344 ps          350 ps          met
setup, func SS                  0 (shift)       0 (shift)       -7.7 ps
hold, FF                        +1.5 ps         +10.5 ps        +7.4 ps
static drop, VDD and VSS        not run         not run         0.65%, 0.52%
==============================  ==============  ==============  ==============

5 Not checked
=============

DRC, LVS and the other sign-off checks were not run on these layouts.
