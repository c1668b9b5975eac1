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

5 Grid
======

The grid above M6 was changed as the floorplan document derives it:

* M9: each rail's single 1.6 um strap every 50 um became a group of three
  2.0 um straps 5 um apart, with a bump source on each strap. The bump
  array moved 10 um in from the west edge, so that no rail's M8 runs more
  than 36 um past its last group;
* M8: 2.0 um straps every 10 um for each rail, in place of 1.6 um every
  20 um;
* M7: the pitch became 19.596 um, one eleventh of the slice pitch, so that
  every slice meets the same V6 columns, the outer ones 5.5 um from the
  ends of its M6 straps. A 4 um group pitch on M9 lost the middle strap of
  each group in the grid generator, so 5 um is used.

A trial of each step on the power grid stage alone (the top's own cells
left out) read, on VDD, 7.02% for the first grid, 2.14% with the M8 change
and two M9 straps a group (at the 4 um group pitch), 1.94% with three, and
1.04% with the M7 pitch as well. The remaining hot spot before
the M7 change was the east end of each slice's straps over its replay SRAM,
where the last V6 column stood 19.6 um from the strap's end.

The top was then built in the working build folder from the flow of this
commit (``make THREADS=4 -o build/rae_slice/views/rae_slice.lef -o
build/rae_slice/views/rae_slice_SS.lib gds LEVEL=rae SLICE_VIEWS=views``,
about 7 minutes), on the slice of run 013, and judged with ``signoff run
signoff/rae.toml --only ir,slack,electrical -j 2 --out build/so-ir-1`` (14
minutes) and ``make check-ir``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 586 s
   PASS  slack        36 of 36 items passed, 587 s
   FAIL  ir           2 of 3 items passed, 839 s
         fail pending/*: nothing fails under the pending row rae:ir: remove the row
   drop/VDD pass 1.8505 % (at most 2), 11.7 mV at u_slice_5 (539.136, 265.497)
   drop/VSS pass 1.8008 % (at most 2), 11.3 mV at u_slice_4 (323.568, 265.113)
   rae        VDD       PASS  1.038 % (limit 2 %), slices spread over their supply pins
   rae        VSS       PASS  1.116 % (limit 2 %), slices spread over their supply pins
   both       VDD       PASS  1.599 % (limit 3 %)
   both       VSS       PASS  1.639 % (limit 3 %)

The figures before and after are listed below.

==============================  ==========================  ==========================
Figure                          Run 013, run C              Run 014
==============================  ==========================  ==========================
static drop, sign-off           6.60% VDD, 5.63% VSS        1.85% VDD, 1.80% VSS
static drop, spread             7.02% VDD, 3.68% VSS        1.04% VDD, 1.12% VSS
spread with the slice's drop    7.58% VDD, 4.20% VSS        1.60% VDD, 1.64% VSS
setup slack, func               +10.6 ps SS                 +11.8 ps SS
hold slack, func                +5.8 ps FF                  +11.4 ps FF
worst slew                      (13 of 13 items pass)       277.6 ps at SS against
                                                            320 ps, 13 of 13 items
far-row nets over 175 um        28                          247
router DRC markers              0                           0
==============================  ==========================  ==========================

The ir check failed only on its pending row, which no longer has a failing
item under it. The far-row output nets now miss their 175 um length bound
far more often, because the M7 straps moved under them. Their slew still
passes with 42 ps to spare.

6 Not checked
=============

Current density is not judged, since the kit gives no limit. The spread
analysis leaves out the drop inside the slice below its M6 pins, which the
slice's own sign-off run covers (0.56% on VDD, 0.52% on VSS), and ``check-ir``
adds that figure. A second run, ``signoff run signoff/rae.toml --only
grid,routing,lvs -j 2 --out build/so-ir-2`` (19 minutes), passed grid (7 of
7 items), routing (6 of 6) and LVS (7 of 7, metal and vias traced to the
cells' pins) on the new layout. DRC and the other sign-off checks were not
run on it, so the wider M8 and M9 straps and their V8 arrays are not yet
judged against the kit's spacing and density rules.
