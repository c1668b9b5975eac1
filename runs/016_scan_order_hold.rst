.. ============================================================================
.. 016_scan_order_hold.rst : slice scan order and its hold buffers
.. ============================================================================

==================================================
Run 016: slice scan chains ordered by clock leaf
==================================================

1 Cause
=======

The slice was built to GDS with the flow of commit 4082466, whose slice flow
is that of run 013 and gave the same layout (59,668 placed cells, sign-off
setup +74.9 ps, hold +7.7 ps, 36.53 mW). It held 4,515 hold buffers, and
3,411 of them drove nothing but scan inputs. The chains are stitched by
location after the first global placement, and the tree builder clusters the
sinks later, below each of the slice's 46 clock gates and the ungated tree.
Of the 15,031 links from one flop's ``QN`` to the next flop's ``SI``, only
4,186 shared a leaf net.

The links of that layout fall into three kinds, counted on its finished
database at FF with extracted parasitics.

=================================  ======  =====================  ============
Link                               Links   Links with hold cells  Hold buffers
=================================  ======  =====================  ============
same leaf net                      4,186   0                      0
other leaf, same clock gate        2,015   7                      7
other gate or the ungated tree     8,830   3,375                  3,399
=================================  ======  =====================  ============

Two neighbours below different gates share only the first levels of the
tree. Their mean arrivals differ by up to 14 ps either way, and the 5% early
and late derates act on the rest of both clock paths, which the reconvergence
credit does not cover. A shift path from ``QN`` to ``SI`` is about 40 ps at
FF, so the check falls inside the 5 ps that the clock tree stage repairs to.
A link from the ungated tree into the fill line gate, with the buffer that
the tree stage added, shows it:

.. code-block:: text

   127.5  127.5   clock network delay (propagated)
    41.9  169.4 v u_miss.u_write_queue.last_address[42]$_DFFE_PP_/QN
    16.0  185.4 v hold13625/Y (BUFx3_ASAP7_75t_R)
   154.7  154.7   clock network delay (propagated)
     8.0  162.7   clock uncertainty
    -7.7  154.9   clock reconvergence pessimism
    10.3  165.3   library hold time
          20.1   slack (MET)

Without the buffer the slack is about 4 ps.

2 Change
========

Each run of scan flops between two fixed points (a port, a lockup latch or a
block pin) is ordered again once the tree is built, before the macro clock
pins are hung on it and before repair. The flops of a run are grouped by leaf
net, the leaves by clock gate, and both are taken in the order in which the
location stitch reached them. Inside a leaf the chain goes to the nearest
flop not yet taken. The first and last flop of each run stay, so every
chain keeps its length, its ends near the ports and its lockup latches.
Buffers and inverters that the old links left without a load are removed
(18 in the slice). The step is ``flow/scan_order.tcl``, sourced from
``flow/cts.tcl`` right after the tree, and it runs only where the level's
settings set ``scan_order_by_leaf`` (the slice).

The step's report (``reports/scan_order.rpt``) gives the chains before and
after.

=====  ======  =====================  =====================  =================
Chain  Flops   Leaf changes           Gate changes           Length (um)
=====  ======  =====================  =====================  =================
0      1,880   1,235 to 97            925 to 20              3,863 to 5,696
1      1,880   1,382 to 97            1,271 to 24            3,876 to 6,700
2      1,880   1,478 to 126           1,405 to 45            3,627 to 6,696
3      1,880   1,549 to 102           1,500 to 30            3,674 to 6,310
4      1,880   1,521 to 102           1,438 to 32            3,442 to 6,651
5      1,880   1,669 to 93            1,652 to 29            3,507 to 6,104
6      1,880   1,162 to 97            609 to 10              4,067 to 4,615
7      1,879   849 to 95              30 to 5                4,005 to 3,558
=====  ======  =====================  =====================  =================

The lengths are the sums of the distances between neighbours' centres. A
leaf holds 25 flops in about 12 by 12 um, so a walk through it costs more
than the bands of the location stitch did.

3 Results
=========

The slice was rebuilt from the same netlist with the flow of commit 3873c39
(``make THREADS=4 gds LEVEL=rae_slice``). A first build, made before the
step was tied to its setting, gave a final DEF equal byte for byte, and the
sign-off runs below were made on it. The figures below compare the two
layouts.
Hold buffers are counted by name, and a buffer counts as a scan buffer when
everything that it drives, through other buffers, is a scan input. Cells
exclude fill, decap and tap cells, and the slacks and power come from
sign-off.

================================  ========================  ========================
Figure                            Before (commit 4082466)   After (commit 3873c39)
================================  ========================  ========================
hold buffers                      4,515                     1,824
hold buffers on scan paths only   3,411                     67
added by the clock tree stage     3,250                     1,209
added by the routed repair        1,232                     597
placed cells                      59,668                    57,095
routed wire                       467.6 mm                  486.8 mm
power (sign-off)                  36.53 mW                  36.45 mW
leakage (sign-off)                1.09 mW                   1.02 mW
setup slack, func SS              +74.9 ps                  +48.0 ps
hold slack, func                  +10.7 SS, +7.7 FF ps      +16.8 SS, +10.4 FF ps
setup slack, shift SS             +1,985 ps                 +1,968 ps
global route overflow, DRC        0, 0                      0, 0
================================  ========================  ========================

Hold buffers on functional paths rose from 1,104 to 1,757. Most of the rise
is on the request input queue, fed from ``req_data``. The routed repair added
597 buffers instead of 1,232, and about 490 of them went to paths from input
ports whose hold slack before that repair read 7.5 to 10 ps in both layouts.
In the earlier layout the same repair raised some 1,300 scan inputs in that
range and left those port paths as they were. Its own report gives the worst
hold after repair as 12.0 ps, against 8.8 ps before. How it chooses the
endpoints above its 5 ps margin that it raises was not looked into.

Setup at SS fell from +74.9 to +48.0 ps. The worst path, from
``u_pipe.x_sram_select[5]`` to ``u_pipe.w_new[62]``, now runs through other
gates of the same cone and through a delay cell that setup repair used as a
buffer:

.. code-block:: text

   23   18.6857    0.0928    0.1249    0.3733 v u_pipe.x_sram_select[5]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
   43   35.8372    0.0489    0.0626    0.4359 v rebuffer708/Y (BUFx10_ASAP7_75t_L)
    1    6.6648    0.0832    0.0551    0.6171 v rebuffer4469/Y (HB1xp67_ASAP7_75t_SL)
                                      0.0480   slack (MET)

The same two flops read +145.7 ps in the flow's extraction of the earlier
layout, through other cells. The step changes only scan connections, so the
loss comes from the repairs reaching another result on the changed database.
It was not tuned away.

4 Checks
========

``make THREADS=4 scan-check`` passed at both levels: 8 of 8 chains of the
slice's finished layout (15,553 bits checked) and 8 of 8 at the top (104,850
bits). The top netlist came from the global-route database of a top built on
this slice's final views, with its own chains as stitched. ``make
scan-check-bad`` failed on exactly one chain at each level, as it should, and
``make check-floorplan`` passed at both levels (8 of 8 chains, all 15,039
flops of the slice). The step stops with an error on an inverted scan path,
on a chain that closes on itself, and when the new runs differ from the old
in their ends or lengths. The first of these was seen to stop a session in
which an inverter had been put into one scan input.

Sign-off was run on the finished layout with the checks that see the chains
(2 jobs):

.. code-block:: text

   signoff run signoff/rae_slice.toml --only lock,design,slack,electrical,equiv,power,
       structure,crossings,rtl,clocks,placement,routing,gatesim

It gave the results below. The earlier layout's slack and power in section 3
come from ``--only slack,power`` on that layout.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PARTIAL rae_slice (not signed off): 12 passed; not applicable: lock

The power figure comes from the functional workload with ``scan_en`` low, so
it does not show shift power. Equivalence and the RTL comparison hold
``scan_en`` at 0 and leave the scan outputs out, so the chains themselves
are covered by the shift simulation alone.

Lock had nothing to compare from this build folder. DRC, LVS, IR drop,
antennas, the grid, macros, the bench, coverage, mutants and the constraint
checks were not run on this layout.

5 Top level
===========

The same step was tried at the top, on a placement of the top built on this
slice's final views. At the clock tree stage it cut the top's hold buffers
from 6,476 to 3,350, and those on scan paths from 3,810 to 85. Detailed
routing of that trial then stayed at about 6,170 violations, nearly all
shorts on M7, for five iterations and was stopped, where the same placement
without the step routed to none. The cause was not found, so the top keeps
its location order until it is.
