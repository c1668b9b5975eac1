.. ============================================================================
.. 001_first_synthesis.rst : slice size against the in-flight table depth
.. ============================================================================

====================================
Run 001: first synthesis and sizing
====================================

1 Purpose
=========

The in-flight table depth ``IOT_DEPTH`` is the design's sizing parameter. The
first synthesis of the slice was run at the plan's expected value and at the
smallest accepted value, to see how far each lands from the planned 42,500
cells a slice.

2 Run
=====

Both runs used the project's synthesis script on commit 85fb97e plus the slice
RTL of commit 0a7e2f8, with ``IOT_DEPTH`` changed in a scratch copy of the
package, SS Liberty, ideal clocks and no layout. The top was synthesized with
the slice as a black box.

The counts are below.

===========  ==========  ===========  =======  ===========  =========================
Level        IOT_DEPTH   Cells        Flops    Cell area    Worst slack (ideal, ps)
===========  ==========  ===========  =======  ===========  =========================
rae_slice    12          62,763       19,450   9,399 um2    not recorded
rae_slice    6           48,607       14,728   7,138 um2    -165
rae (top)    n/a         29,347       13,854   5,196 um2    0
===========  ==========  ===========  =======  ===========  =========================

An entry costs about 2,360 cells (14,156 cells for six entries). The rest of
the slice is larger than the plan assumed: the 144-deep write tracker with its
32-line table (about 11,000 cells at 12 entries), the 512-bit line select and
the queues were not in the plan's estimate.

3 Decision
==========

At six entries the unit synthesizes to 6 x 48,607 + 29,347 = 321,000 cells,
before the clock tree and hold buffers. Every accepted depth therefore lands
above 285,000, and six is the value nearest the target. ``IOT_DEPTH`` is set
to 6. The planned size of 285,000 placed cells is corrected to the measured
count once the first placement and clock tree give the buffer count.

4 Not checked
=============

No timing beyond the synthesis estimate was read. The slowest slice path at six
entries runs from the ``wr_ready`` port into the write tracker's index counter
(-165 ps by ideal clocks, before repair).
