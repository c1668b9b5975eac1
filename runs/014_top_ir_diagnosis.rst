.. ============================================================================
.. 014_top_ir_diagnosis.rst : where the top's static drop comes from
.. ============================================================================

=================================================
Run 014: diagnosis of the top's static IR drop
=================================================

1 Data
======

The figures below come from the static drop analysis of run C of run 013,
on the top layout of commit 0e3300f with the slice of commit 7cb38fd. That
run read 6.60% on VDD (41.6 mV at ``u_slice_4``) and 5.63% on VSS (35.5 mV
at ``u_slice_2``) against the top's 2.0%. Its current and voltage files
(``ir/VDD.current.csv`` and the others) were read directly. The split by
layer was measured with the same analysis engine, inputs and layer
resistances, setting the resistance of one more layer to near zero in each
pass from M9 downwards, and reading the voltage at ``u_slice_4``. With
nothing changed, that script reads 6.60% again.

2 Where the slice current enters
================================

The analysis puts each hardened slice's whole current (36.53 mW, 58.0 mA at
0.63 V) onto one node at the slice's centre. That node is tied to 25 grid
nodes, one on each of the slice's 25 VDD M6 pin straps, all at the centre
line (x = 323.568 um for ``u_slice_4``). Each strap therefore takes 0.9 to
2.1 mA at that one point and carries it sideways on 0.288 um of M6 to the
nearest M7 strap pairs, 8 um away on either side.

.. code-block:: text

   u_slice_4,VDD,M1,323.5680,265.4970,0.588415            (the slice's one load node)
   M6,311.8160,265.4970,M6,323.5680,265.4970,1.194e-03     (strap into it, west)
   M6,323.5680,265.4970,M6,331.8160,265.4970,1.383e-03     (strap into it, east)
   M6,311.8160,265.4970,M7,311.8160,265.4970,7.310e-04     (V6 array next to it)
   M6,331.8160,265.4970,M7,331.8160,265.4970,7.540e-04

Ten VDD M7 columns cross ``u_slice_4`` (250 V6 arrays). The two next to
the centre line carry 17.0 and 19.1 mA, 62% of the slice's current, and the
outer eight carry 0.9 to 8.4 mA each. A real slice draws its current along
the whole length of every strap, where all ten columns share it.

3 Drop by layer
===============

The drop at the worst node, from the bumps that feed it, splits as in the
table below.

==========================================  =========  ==========
Part of the path                            Drop (mV)  Share
==========================================  =========  ==========
M9 straps, bump to the V8 arrays            12.8       31%
V8                                          0.2        1%
M8 straps                                   8.7        21%
V7                                          0.4        1%
M7 straps                                   4.3        10%
V6                                          0.3        1%
slice pin (M6 straps, 8 um to the centre)   14.8       36%
total                                       41.6       100%
==========================================  =========  ==========

Over a third of the figure is current on the slice's own M6 pins between
the nearest V6 arrays and the single load point. The M9 and M8 parts are
real, and show that the grid above M7 is too thin for 58 mA a slice.

4 Spread analysis
=================

The project's ``check-ir`` now runs the same analysis on a scratch copy of
the top in which each slice is replaced by tiles, each a 5.4 um piece of
one of its M6 supply straps, carrying the power of the slice's own cells
and SRAMs under it (from the slice's sign-off power run, with the 1.5 mW
that sign-off adds to each SRAM spread over its outline). On the layout of
run C it reads the figures below.

======  ========================  ==========================  ===================
Rail    Sign-off (one node)       Spread over the M6 pins     Worst place, spread
======  ========================  ==========================  ===================
VDD     6.60% (41.6 mV)           7.02% (44.2 mV)             ``u_slice_3``, NW
                                                              corner of the die
VSS     5.63% (35.5 mV)           3.68% (23.2 mV)             ``u_slice_2``, west
                                                              end of its straps
======  ========================  ==========================  ===================

With the current spread, the worst VDD node moves to the die's north-west
corner. The first VDD M9 strap stands 51 um in from the west edge, so the
M8 straps feed the corner from one side only, and the tag SRAM of
``u_slice_3`` sits there. The figure is not better than the sign-off's,
so the grid needs changing as well.

The layout tool's own drop analysis, on the same layout and inputs, reads
2.92% on VDD with the slices as single loads, because it spreads a hardened
block's current over all its pin vias. It is therefore not the engine that
the sign-off uses, and ``check-ir`` runs OpenROAD's analysis, which gives
the sign-off figure exactly.

5 Not checked
=============

Current density is not judged, since the kit gives no limit. The spread
analysis leaves out the drop inside the slice below its M6 pins, which the
slice's own sign-off run covers (0.56% on VDD, 0.52% on VSS), and ``check-ir``
adds that figure.
