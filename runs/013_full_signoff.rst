.. ============================================================================
.. 013_full_signoff.rst : full sign-off runs of both levels
.. ============================================================================

============================================
Run 013: full sign-off of the slice and top
============================================

1 Runs
======

Both levels were built in the project's build folder, the slice with the
flow of commit 7cb38fd and the top with that of commit 0e3300f, on the
slice's final views. ``signoff run signoff/rae_slice.toml -j 6 --record``
ran every check on the slice in 46 minutes. ``signoff run signoff/rae.toml``
then ran on the top, with the slice as a hardened block judged by that run,
three times:

* run A (``-j 4 --record``), on this layout: every check up to gatesim
  passed except ir (6.6% on VDD, 5.6% on VSS); it was stopped during DRC to
  try a denser grid;
* run B (``-j 6 --record``), on a trial grid (M8 pairs every 10 um instead
  of 20, three M9 straps a rail under each bump): ir read 4.0% and 3.3%, but
  electrical failed 8 items at SS, up to 635 ps at the loads of a reset
  NAND2 and 448 ps at a far-row slice input, where run A had passed them.
  It was stopped, and the grid change was not committed;
* run C (``-j 6 --record``), on the layout of run A rebuilt (the same flow
  reproduced its slack figures exactly): the full run recorded below.

A separate trial build with M7 pairs every 10 um as well read 2.9% and
2.3% of drop, but failed slew at 2 pins (494 ps) where the denser straps
crowded the far row's wires. The own checks were run alone after the
sign-off runs (``make check-slvt check-floorplan scan-check xcheck
flat-timing`` and the RC, margin and IR checks), with ``SLICE_VIEWS=views``.

Excerpts of the verdict lines are in ``runs/reports/013_rae_slice_signoff.txt``
and ``runs/reports/013_rae_signoff.txt``.

2 Slice
=======

.. code-block:: text

   SIGNOFF PASS rae_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=========================  ==============================================
Figure                     Value
=========================  ==============================================
setup slack, func          +74.9 ps SS, +242.1 ps TT, +314.4 ps FF
hold slack, func           +10.7 ps SS, +10.4 ps TT, +7.7 ps FF
clock latency, skew        229 ps, 25.0 ps (SS)
static IR drop             0.56% VDD, 0.52% VSS
power                      36.5 mW (27.6 mW of it the six SRAMs)
cells                      48,711 synthesized, 59,668 placed; 65.9%
                           utilization
mutants, coverage          29 of 30 caught; lines 99.5%, branches 99.5%
bench                      1,099.6 M requests a second, hit latency 11
=========================  ==============================================

The slice's GDS was merged again once after this run by a make call that
rebuilt the unchanged layout: its DEF, LEF and Liberty views came out
byte for byte equal, but the GDS differs in its header time stamp, so the
GDS that this run judged was put back in the build folder for the top's
run. The merge writes a time stamp; a rebuilt GDS therefore never equals
the judged one byte for byte.

3 Top
=====

Run C took 81 minutes, most of it in DRC (442 of the die's 2,210 windows).

.. code-block:: text

   SIGNOFF OPEN rae (not signed off): 28 passed; open: ir; not applicable:
   frozen, antenna, rebuilt, faults, record

=========================  ==============================================
Figure                     Value
=========================  ==============================================
setup slack, func          +10.6 ps SS, +137.7 ps TT, +205.9 ps FF
setup slack, shift         0 ps at every corner (lockup latches borrow)
hold slack                 +17.6 ps SS, +10.8 ps TT, +5.8 ps FF
electrical                 13 of 13 items, every corner (run A read the
                           same; run B failed 8 at SS)
static IR drop             6.6% VDD (41.6 mV in ``u_slice_4``), 5.6% VSS
                           (35.5 mV in ``u_slice_2``), at the 84 and 91
                           bump sources, each slice a load of its own
                           run's 36.53 mW
mutants                    27 of 30 caught
=========================  ==============================================

Checks passed: lock, size, placement, structure, design, crossings, equiv,
rtl, grid, bench, macros, parasitics, electrical, corners, slack, coverage,
power, routing, lvs, gatesim, exceptions, constrained, clocks, sdc,
mutants, drc, levels and goals; the top's power is 234.3 mW with the six
slices. Not applicable: frozen, rebuilt, antenna, faults, and record,
whose figures this run wrote to ``runs/signoff.csv``. The survivors among the
mutants are listed in the run's ``mutants/mutants.csv``: the execute
arbiter's ``above_last`` in a slice, the clock mux select (scan mode only),
the AXI write-last reset, a pseudo-LRU reset and a ``chain_set`` reset in
the slices, and the merger's far-row turn.

The drop is worst inside the slices, where each slice's current enters
the top's grid. The trial grids of runs B and the separate trial show that
denser M8 and M9 straps (4.0%) and M7 pairs every 10 um (2.9%) cut it, but
neither reached 2.0%, and both changed the far row's routes enough to
break slew items.

4 Own checks
============

The project's own checks gave the figures below, on the layouts of this run.

====================  =======  ====================================================================
Check                 Verdict  Figure
====================  =======  ====================================================================
``check-floorplan``   PASS     both levels: utilization, aspect 1.92:1, channels 8.64 and 6.48 um,
                               every signal pin on the south edge, 8 of 8 chains
``check-slvt``        PASS     SLVT share 3.19% of the slice's cells, 5.74% of the top's
``scan-check``        PASS     8 of 8 chains at each level (15,553 and 104,850 bits shifted)
``xcheck``            PASS     no control output unknown after reset
``flat-timing``       PASS     func: setup +42.8 ps SS, hold +18.8 ps SS and +5.9 ps FF; paths
                               through slice pins within 3.4 ps of the slice's views (9.4 ps in
                               shift mode at FF, with 2.2 ns of slack)
``check-margins``     FAIL     slice passes: within 15 ps for 95.3% (placement, margin 195 ps),
                               99.9% (clock tree, 62 ps), 98.7% (global route, 0 ps); top: 8.4%
                               after placement (95th percentile +309.4 ps), 79.3% after the tree
                               (+88.5 ps), 95.3% after global routing, with no margins
``check-rc``          FAIL     slice: R of every layer within 0.1%, C within 4.4% but M2 +8.3%;
                               pre-route C within 15% for 57.0% (placement) and 65.5% (global
                               route) of 6,012 nets against 95%; top: R within 0.1%, C of M2
                               +5.4% and M5 +7.5%, pre-route C 28.7% and 28.1% of 19,430 nets
``check-ir``          FAIL     slice 0.56% + top 6.60% = 7.16% on VDD (6.15% on VSS), against 1.0%,
                               2.0% and 3% in all
====================  =======  ====================================================================

5 Not checked
=============

Paths that touch the SRAMs rest on their typical-only views and are
estimates. ``make signoff`` was not run end to end in one call; its steps
were run one by one as listed above. Run A's DRC, mutants and project
checks, and run B's, did not finish.
