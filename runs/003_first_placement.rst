.. ============================================================================
.. 003_first_placement.rst : both levels placed at full size
.. ============================================================================

=====================================
Run 003: first placement, both levels
=====================================

1 Run
=====

Both levels were taken through floorplan, power grid, scan flop swap, global
placement, chain stitching, repair and detailed placement with ``make place``
at commit 90e1152 (RTL of commit 0f659d9), 8 threads. The top used the slice's
abstract written from this placement. Placement took 20 to 30 s for the slice
and 30 to 70 s for the top.

2 Results
=========

The figures of the flow's reports are below. The functional figures come from
the functional SDC alone; the flow figures from the flow SDC, which also times
``scan_en`` in the core clock so that shift paths get repair.

==========  ==================  ===================  ===============  =============
Level       Instances (taps)    Worst slack, func    WNS, flow SDC    Utilization
==========  ==================  ===================  ===============  =============
rae_slice   56,435 (3,075)      +29 ps               0 ps             64%
rae         64,944 (7,303)      -107 ps              -241 ps          82% (slices as macros)
==========  ==================  ===================  ===============  =============

The slice outline is 209.1 x 133.9 um, from 7,177 um2 of cells, 1,096 um2 of
scan flop growth and 8,579 um2 of macros at 61.8% starting utilization. The
top is 647.1 x 337.0 um (1.92 to 1) with a 55.1 um spine, 6.5 um column
channels and an 8.6 um row channel. Eight chains are stitched at each level:
1,880 flops a chain in the slice, and at the top 1,760 top flops a chain ahead
of the six slices.

3 Diagnosis
===========

The worst flow paths at the top start at ``scan_en``, which the flow SDC times
with the 455 ps port budget into every scan flop of the wide spine registers
(fill data, invalidation lines). In the functional mode ``scan_en`` is held
low, so these paths do not exist there. The remaining functional miss of
-107 ps was not read in detail in this run. The synthesis report of run 002
names the AXI ready skid enables (``axi_awready``, ``axi_wready``) and the
read and write column merge registers as the slowest top paths.

4 Next
======

Give ``scan_en`` the shift clock in the flow SDC so that its paths are timed
at 5 ns, read the functional paths of the top, and register the AXI readies
ahead of their wide enables.

5 Not checked
=============

No clock tree, routing or extraction was run, so the slack rests on placement
estimates. The SLVT share was not counted.
