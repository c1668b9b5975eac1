.. ============================================================================
.. 021_routed_repair.rst : routed repair against sign-off on one layout
.. ============================================================================

===================================================
Run 021: the routed repair against sign-off's SPEF
===================================================

1 Runs
======

The routed repair at the top times long far-row wires faster than sign-off
does, which the margins of runs 012 and 018 had covered from single paths.
Here both views were compared on the final layout of run 019 (release 1.0,
commit 1ebb76e). The repair's view is the eco stage's session (SS and FF
loaded, flow constraints) with the layout tool's extraction as the repair
calls it. Sign-off's view is its SPEF of the same layout, read into a plain
OpenROAD session at SS with the func constraints. That session gives the
same worst setup slack as sign-off (+51.0 ps), so it stands for it.

Setup is compared on the 2,000 worst sign-off endpoints (the repair's slack
less sign-off's, so a positive value is optimistic). Slew is compared on
the 3,522 far-row nets that sign-off reads above 20 ps, at the worst load
pin of each net. The slice was compared in the same way on its port nets.

The eco and finish stages were then built again with the changes below from
the routed database of run 019 (``make gds LEVEL=rae SLICE_VIEWS=views``),
and the slice from its netlist. That top layout was judged with ``signoff
run signoff/rae.toml --only slack,electrical -j 4``.

2 Cause
=======

The two extractions agree on the totals of the far-row nets. The layout
tool's total capacitance is 2.3% above sign-off's in the median (5th and
95th percentiles -4.6% and +4.4%), and its resistance 0.3% below. They
differ in where the capacitance sits. Sign-off's extraction keeps a
straight wire as one resistor and hangs all of its coupling on the far node
of that resistor, while the layout tool cuts wires into pieces of about
50 ohm and spreads the coupling along them. The net ``net12525`` (BUFx8 into
``u_slice_3/req_data[249]``, 29.6 fF, 1,975 ohm) shows the effect. Sign-off
has 23.7 fF of coupling on the far end of one 1,822 ohm M7 resistor:

.. code-block:: text

   *RES
   3 *40415:22 *40415:24 8.2
   4 *40415:24 *40415:26 1821.78
   5 *40415:26 *40415:38 35.8708

The Elmore delay to the slice pin is 51.3 ps on sign-off's SPEF and 28.7 ps
on the layout tool's, and the slew reads 141.2 ps against 63.3 ps. The
difference grows with the length of the longest straight wire, so it is
largest on the far row's nets.

Read into the repair's own session, sign-off's SPEF gives the same slews
(median 0.0%) and setup within 6.5 ps of sign-off. The sessions, the
libraries and the constraints therefore account for little, and the
extraction for nearly all of the difference.

The options of the extraction were tried in turn on the same layout, and
none of them closes the gap. The results are listed below.

==========================================  =======  =======  =======  ==========  ==========
Repair's view of the run 019 layout         Setup    Setup    Setup    Far-row     Far-row
                                            median   p95      max      slew med.   slew p95
==========================================  =======  =======  =======  ==========  ==========
as the repair runs it                       -4.3     +13.2    +36.1    -20.9%      -6.6%
every net priced exactly                    -3.4     +15.5    +36.9    -21.5%      -7.7%
and with sign-off's cut resistances         -3.4     +15.5    +36.9    -21.5%      -7.7%
and no coupling threshold                   -3.4     +15.5    +36.9    -21.5%      -7.7%
and through a SPEF file                     -3.4     +15.5    +36.9    -21.5%      -7.7%
resistors not cut (``-max_res`` 10^6)       -3.8     +10.2    +35.0    -24.0%      -10.0%
older versions of the extractor             -3.0     +11.0    +29.4    -20.1%      -6.5%
sign-off's SPEF in the same session         -3.2     0.0      +6.5     0.0%        +0.4%
==========================================  =======  =======  =======  ==========  ==========

Setup figures are in ps. The via resistances that sign-off sets (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) changed nothing when set in
the database, and the layout tool's resistance is already within 0.3% of
sign-off's without them. Every variant used the same rules file and model (index 0, the
only one that it holds).

3 Changes
=========

The eco stage extracted before and after the repair but never read the
result back, so both of its reports were timed with no wires (worst slack
71.8 ps, where the repair saw 41.8 ps). ``flow/eco.tcl`` now writes the
extraction to SPEF and reads it before each report.

The difference cannot be removed from the repair's side, so the top's
margins are set from it. The routed repair now has a slew margin of its own
(``eco_slew_margin_pct``), and placement and the clock tree keep
``slew_margin_pct`` at 25%. The margins are listed below.

=======================  =========  ========  ================================================
Setting (top)            Before     After     Basis on the run 019 layout
=======================  =========  ========  ================================================
``eco_setup_margin``     40 ps      37 ps     largest optimism over the 2,000 endpoints, 36.9 ps
``eco_slew_margin_pct``  25%        37%       95th percentile over the 329 nets above 192 ps at
                                              sign-off, which the repair reads 30.2% lower in
                                              the median and 48.7% at most
``eco_hold_margin``      5 ps       5 ps      unchanged, see below
=======================  =========  ========  ================================================

Hold agrees closely. Over the 2,000 worst hold endpoints at FF the repair
is optimistic by 0.8 ps in the median, 1.7 ps at the 95th percentile and
3.3 ps at most, and at SS by 1.3, 3.3 and 7.0 ps. Sign-off's worst hold is
6.0 ps at FF and 19.1 ps at SS, so the 7.0 ps at SS cannot cause a miss,
and 5 ps stays.

The slice shows no such difference. Its repair reads each of the 2,000
worst endpoints at least 2.7 ps worse than sign-off (median 15.3 ps worse),
and the slew of its port nets within 7.1%. Its margins are unchanged, and
its routed repair gets a slew margin of 0.

With these settings the agreement is stated as follows. On the same layout
the repair's setup slack less ``eco_setup_margin`` must not exceed
sign-off's at any of the 2,000 worst endpoints, and the repair's slew
divided by 0.63 must not fall below sign-off's for 95% of the far-row nets
above 192 ps at sign-off. Both hold on the layout of run 019.

4 Results
=========

The rebuilt top repaired exactly what run 019 had repaired. The repair's
messages are the same but for run times, and the final DEF, which sign-off
reads, is identical to run 019's. The repair's own worst slack (41.8 ps) is
above both setup margins, so setup repair had nothing to do. In the repair's
view 88 far-row nets were at or above 240 ps before the repair and 94 more
between 202 and 240 ps, and with either slew margin the repair brought every
far-row net below 192 ps. The larger margin therefore reached no further
nets. The slice, rebuilt from its netlist, is also identical to run 019's.

Sign-off's slack and electrical checks passed on the rebuilt top:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 266 s
   PASS  slack        36 of 36 items passed, 268 s
   u_slice_5/req_data[255]                 0.320000    0.276342    0.043658 (MET)

The worst slew at sign-off is on ``net12560``, which the repair reads as
183.8 ps. The figures of the two layouts are listed below.

=================================  ==============  ==============
Figure                             Run 019         Run 021
=================================  ==============  ==============
repair's worst setup, own view     +41.8 ps        +41.8 ps
eco stage report, worst setup      +71.8 ps        +41.8 ps
sign-off setup, func SS            +51.0 ps        +51.0 ps
sign-off hold, FF                  +6.0 ps         +6.0 ps
sign-off worst slew                276.3 ps        276.3 ps
sign-off electrical                pass            pass
=================================  ==============  ==============

5 Not checked
=============

The margins come from a single layout, on which neither of them changed the
repair. Across the whole design the repair still leaves one pin at 295.4 ps
in its own view (``_47606_/A``), above the slew limit less the margin, which
sign-off reads lower. The comparison scripts were run by hand and are not
part of the flow. Sign-off checks other than slack and electrical were not
run on the rebuilt top, and the slice was not run through sign-off again,
since its layout did not change.
