.. ============================================================================
.. 022_rc_refit.rst : layer tables refitted on the release flow's layouts
.. ============================================================================

====================================================
Run 022: layer table refit and crowding factor
====================================================

1 Runs
======

The layer tables of both levels were fitted again on the layouts of run 019
(release 1.0, commit 1ebb76e, called L0 below), with ``make fit-rc`` on the
final DEF and sign-off's SS extraction. Both levels were then rebuilt from
the floorplan on the new tables, the slice with ``make gds views
LEVEL=rae_slice THREADS=4`` and the top on the slice's new views with
``make gds LEVEL=rae SLICE_VIEWS=views THREADS=4``, and each layout was
judged by ``signoff run --only slack -j 4`` into a folder of its own and by
``make check-rc``. Each fit on a rebuilt layout gave the table of the next
build. Each level was built three times (L1 to L3), the top on the slice's
layout of the same number. The top's builds also carry the crowding change of section 2.2. Every
build and sign-off run used 4 threads.

The crowding factor was judged on the top of L1 in four ways: the estimates
of the check with and without the hook, the global-route stage's endpoint
slacks with and without it against sign-off, a global-route and
detailed-routing stage run from the same clock-tree database without the
hook, and the first detailed-routing call of L1 repeated with the factor set
to one in its own session.

2 Findings
==========

2.1 Layer capacitance
---------------------

The tables of L0 were fitted on layouts of an earlier flow. Refitted on L0,
the slice's M6 rose by 5.9%, M5 by 3.8% and M4 by 2.0%, and the top's M2
fell by 4.5% and its M7 rose by 3.4%. Resistance moved by less than 0.05%
on every layer and in every later fit.

The slice's M5 and M6 then moved by -3.5% and -4.6% from L0 to L1, and by
+1.9% and +2.2% from L1 to L2, each time against the table that built the
layout. Their wire length changed by less than 2%, so the change is in the
packing of the wires on those layers. Each fit is therefore within about
2.5% of the layout that it built, and successive fits do not come closer
than that on these two layers.

The top behaved alike on M2, M3, M5, M6 and M7, with changes of 2.1 to
4.2% from one layout to the next. The fits did not settle within 2% at either
level in three rebuilds. The committed tables are the fits on L2. The
slice's lies within 0.32% on every layer of one fit over L1, L2 and L3
together, so it is the mean of the three layouts. Every layer of every rebuilt
layout was within 4.8% of the table that built it.

2.2 Crowding factor
-------------------

The top's global-route estimate scaled the fitted values by gcell crowding
and read the top's nets 24% high in the median. A hook now sets the factor
to one in the global-route stage after global routing, and in the check's
own estimate. On L1 this took the share of nets within 15% after global
routing from 28.8% to 61.4%, and the median error from +24.0% to -0.6%.

The setting is not stored in the database: an estimate from a database
saved with it equalled one made without it. The detailed-routing stage,
which runs its own global route, therefore routes as before. The router
does not read the factor either. The first detailed-routing call of L1,
repeated with the factor set to one in its own session, gave the same
violation count at every iteration (92,506 after the first and none after
the second).

The M7 shorts of run 015 came with the layout, not with the factor. From
the same clock-tree database of L1, a global-route stage without the hook
handed on a layout whose first detailed-routing call still had 6,664
violations after five iterations and 14 minutes, nearly all of them M7
shorts, where the layout of the stage with the hook had none after two.
That run was stopped there, so whether the second call clears them was not
seen. L3, built with the hook, had 3,753 M7 shorts after the first
iteration, which the next iteration cleared. Which layouts leave such shorts
was not found.

Without the factor the global-route stage reads more slack. On L1 the
stage's worst slack was +30.1 ps without the factor and +22.0 ps with it, and
against sign-off the stage's optimism moved as follows (2,000 worst
endpoints, margin 0, the stage's timing made again on the saved database).

==================================  ==============  ==============
Figure (top, L1)                    With factor     Without factor
==================================  ==============  ==============
endpoints within 15 ps              81.3%           69.4%
median optimism                     -20.7 ps        -6.7 ps
95th percentile of optimism         +52.2 ps        +68.6 ps
worst optimism                      +101.3 ps       +142.5 ps
==================================  ==============  ==============

The stage margins check makes its global-route timing again without the
hook, so it still reads the stage with the factor.

2.3 Clock nets
--------------

Clock nets read 22 to 29% high after global routing at both levels. Once
the tree is built, the layout tool prices its nets by the layers on which
they will be routed, in the placement estimate as well as the global-route
one, whatever clock wire values are set. On the slice of L0, halving the
clock values changed neither estimate by one byte. The layer table has no
separate clock value, and the tree's wires carry 15 to 20% less capacitance
per micron because of the non-default rule's double spacing. No change was
made. The kit's extraction rules as the estimate's basis gave the slice's
clock nets +13.7% after global routing, but that estimate ignores the
fitted table.

3 Changes
=========

The changes are listed below. The hook is sourced by ``flow_hook
groute_estimates`` at line 12 of ``flow/groute.tcl`` and line 23 of
``scripts/rc_estimates.tcl``, after global routing and before the estimate.

=======================================  ========================================================
File                                     Change
=======================================  ========================================================
``tech/layer_rc_fitted_rae_slice.csv``   refitted on slice L2
``tech/layer_rc_fitted_rae.csv``         refitted on top L2
``tech/make_tech.py``                    the fit prints each row's change against the table that
                                         it replaces
``tools/hooks/groute_estimates.tcl``     crowding factor of one on every routing layer, at the
                                         top only
``flow/groute.tcl``                      calls the hook after the first global route
``scripts/rc_estimates.tcl``             calls the hook after global routing
=======================================  ========================================================

4 Results
=========

4.1 Layer values against extraction
-----------------------------------

The unit capacitance of each layer in the table that built a layout is
compared below with the extraction of that layout, in percent of the
extracted value. Resistance was within 0.05% on every layer of every
layout.

=====  =======  =======  =======  =======  =======  =======  =======  =======
Layer  Slice    Slice    Slice    Slice    Top      Top      Top      Top
       L0       L1       L2       L3       L0       L1       L2       L3
=====  =======  =======  =======  =======  =======  =======  =======  =======
M2     -0.2     +0.6     -0.1     -0.6     +4.7     -2.1     -3.1     +3.8
M3     +0.5     -0.7     -0.5     +0.3     +3.7     -1.3     -2.1     +2.8
M4     -2.0     +0.4     -1.0     -1.8     -0.7     +1.2     +0.4     -1.4
M5     -3.7     +3.6     -1.9     -2.3     +1.2     -1.6     +3.4     -1.7
M6     -5.6     +4.8     -2.1     -3.0     -1.0     +1.4     +3.5     -4.0
M7                                         -3.3     +2.3     -0.4     +0.5
=====  =======  =======  =======  =======  =======  =======  =======  =======

L0 was built with the tables of run 015, which were fitted on layouts of an
earlier flow.

4.2 Fit to fit
--------------

The largest change of a layer's unit capacitance from one fit to the next
is listed below, with the layer.

============================  ==============  ==============
Fit                           Slice           Top
============================  ==============  ==============
on L0, against run 015        M6 +5.9%        M2 -4.5%
on L1, against the fit on L0  M6 -4.6%        M7 -2.3%
on L2, against the fit on L1  M6 +2.2%        M6 -3.4%
on L3, against the fit on L2  M6 +3.1%        M6 +4.2%
============================  ==============  ==============

4.3 Capacitance before routing
------------------------------

The share of nets longer than 20 um within 15% of extraction is listed
below, with the median error, for each level and stage. Clock nets are
counted in the share and given alone in the last columns.

======================  ===============  ===============  ==============  ==============
Layout                  Placement        Global route     Clock nets,     Clock nets,
                                                          placement       global route
======================  ===============  ===============  ==============  ==============
slice L0 (run 019)      60.2% (-6.2%)    69.1% (+5.7%)    +10.3%          +25.2%
slice L1                64.9% (-1.6%)    61.5% (+9.8%)    +15.4%          +25.7%
slice L2                63.2% (-4.9%)    69.6% (+6.9%)    +11.3%          +25.5%
slice L3                60.4% (-5.6%)    69.0% (+6.2%)    +11.7%          +25.9%
top L0 (run 019)        62.0% (-5.4%)    28.2% (+24.0%)   +18.3%          +37.3%
top L1, with factor     61.9% (-4.2%)    28.8% (+24.0%)   +20.7%          +32.8%
top L1                  61.9% (-4.2%)    61.4% (-0.6%)    +20.7%          +26.1%
top L2                  63.8% (-3.6%)    63.7% (+0.9%)    +13.9%          +21.8%
top L3                  59.3% (-6.6%)    62.7% (-1.4%)    +18.2%          +28.9%
======================  ===============  ===============  ==============  ==============

The slice's share after global routing fell to 61.5% on L1, whose table
read its M5 and M6 high, and came back once the table followed the
layouts. Only the top's estimates are made without the crowding factor.

4.4 Detailed routing and timing
-------------------------------

The violations of the top's first detailed-routing call, after iteration 1
(the first repair pass after the initial route) and when the call returned,
are listed below with the stage and sign-off slack.

=====================  ==============  ==============  ============  ==============  ================
Top layout             Violations      Violations at   Global-route  Sign-off setup  Sign-off hold,
                       after           return of       stage worst   func SS (ps)    worst corner
                       iteration 1     first call      slack (ps)                    (ps)
=====================  ==============  ==============  ============  ==============  ================
L0 (run 019)           556             0               +16.7         +51.0           +6.0
L1                     0               0               +30.1         +24.1           +3.7
L1, factor kept        6,739           6,664 (a)       +22.0         not run         not run
L2                     1               0               +42.0         +41.5           +5.7
L3                     3,821           0               +29.9         +46.3           +5.3
=====================  ==============  ==============  ============  ==============  ================

(a) after the fifth iteration, where the run was stopped.

The slice's sign-off setup and hold slack were +35.6 and +6.5 ps on L0,
+97.5 and +2.4 ps on L1, +82.8 and +8.0 ps on L2 and +77.1 and +4.8 ps on
L3.

5 Not checked
=============

Only the slack group of sign-off was run on the rebuilt layouts. Their
electrical, routing, DRC and power checks were not run, and the stage
margins check was not run on them. The slice's third layout was built in a
separate build folder and moved into place for sign-off. The fits on L3
were not committed. The pre-route target stays open at both
levels, as in run 015.
