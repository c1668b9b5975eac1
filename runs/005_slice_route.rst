.. ============================================================================
.. 005_slice_route.rst : slice from placement to GDS
.. ============================================================================

=====================================
Run 005: slice routed, repaired, GDS
=====================================

1 Run
=====

The slice was taken from its placement through the clock tree, global and
detailed routing, the routed repair stage, fill, GDS and the hand-off views
with ``make gds views LEVEL=rae_slice`` at commit cada8c1 (RTL of commit
5e5e32e), 3 threads. The stages after placement took 30 to 60 s each, and the
whole flow about 4 minutes.

2 Cause
=======

The committed flow stopped in the fill stage with
``[ERROR DPL-0050] No fillers found for LVTN``, because the filler list named
only the RVT fillers while repair places cells of all three flavours. The
first sign-off run of the routed slice (run 006) then showed four more faults
of the flow:

- The flow loaded the slow corner only, so no stage repaired hold at FF.
  Sign-off found 286 endpoints under 0 at FF, the worst -15.2 ps into
  ``u_replay.u_macro/wd_in[11]``.
- 183 ports reached logic without a buffer (``port_buffers``).
- The stages after the clock tree read the constraints without
  ``::clock_tree_built``, so the port budgets there counted from an ideal
  clock. Global routing reported a false hold miss of -212 ps on
  ``fill_data_q[438]``.
- Reports after extraction read no wires, because extraction hands its
  result to the timer only with ``-for_timing``.

3 Fix
=====

The fill stage lays the fillers and decaps of RVT, LVT and SLVT. Every stage
from the clock tree on loads SS and FF (``repair_corners``), so hold is
repaired at both. The clock tree stage buffers every port first. The SRAM
clock pins are taken off the clock net before the tree is built and each is
given a buffer of its own beside it, driven from the net above the nearest
register leaf, so that the SRAMs sit at the leaf level of the register tree.
A new stage, ``eco``, repairs setup and hold on the extracted routed database
and routes its changes. The GDS is merged by KLayout with the platform's layer
map and LEF paths made absolute. The views are written from a copy of the
functional constraints without ``set_driving_cell``, one corner a session.

The kit ships no layout of ``fakeram_256x128`` or ``fakeram7_64x256``: the
platform's ``gds`` folder holds only the standard cell libraries. Both SRAMs
stay empty cells in the GDS, which sign-off takes as black boxes with their
LEF pins.

4 Results
=========

The figures below are the flow's own reports at SS with extracted parasitics,
and the clock tree report (``make clock-tree``) of the finished layout.

==========================  ===================  ===================
Figure                      Before (committed)   After (this run)
==========================  ===================  ===================
Stage reached               detailed route       GDS and views
Worst setup slack, routed   not extracted        +43.7 ps
Worst hold slack, routed    SS only              +7.3 ps (SS and FF)
Router DRC markers          0                    0
Antenna violations          0                    0
Global route overflow       0                    0
Cell area                   17,571 um2           17,914 um2 (66%)
Hold buffers                775                  4,025
Port buffers                0                    1,065
Clock skew, SS / FF         not measured         25.0 / 17.1 ps
Insertion delay, SS / FF    not measured         230 / 140 ps (mean)
SRAM clock from mean, SS    not measured         -0.8 to +19.5 ps
==========================  ===================  ===================

The routed repair began at a hold slack of -1.5 ps and kept its first round:

::

    [INFO RCX-0910] Routed: setup slack 43.944, total 0.000, hold slack -1.513, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 1224 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 43.942, total 0.000, hold slack 7.344, pins at or over limits 0.

Detailed routing left 464,101 um of wire and 634,163 vias on M2 to M6.

5 Not checked
=============

The SRAM timing rests on typical-only views, derated by 10%. The number of
hold buffers was not reduced. Of the 4,025, 3,529 lead to a scan input (SI),
158 to an SRAM input and 110 to a functional data input, so the scan paths
between neighbouring flops at FF account for most of them.
