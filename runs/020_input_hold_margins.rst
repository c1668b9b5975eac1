.. ============================================================================
.. 020_input_hold_margins.rst : input hold padding and stage margins
.. ============================================================================

===================================================
Run 020: input hold padding and stage margins
===================================================

1 Cause
=======

At sign-off of run 019 the top's inputs kept a median hold slack of 34.6 ps
at FF (worst 11.1 ps, 1,357 input endpoints among the 2,000 worst setup
endpoints), where hold repair had been asked to keep 5 ps. The clock tree
stage was repeated on the run 019 database up to hold repair and timed in
the layout tool with SS and FF loaded and placement estimates, as the stage
does. The flow's view agreed with sign-off: after repair, sign-off's FF hold
slack at the 1,363 input endpoints was 0.4 ps below the stage's in the
median. Parasitics, uncertainty and the reference pin are therefore not the
cause. With both corners loaded the reference pin chosen for the port
budgets is 5.2 ps earlier at FF than the one chosen with FF alone, which is
a small part.

The padding comes from hold repair itself. Before repair the inputs missed
hold by 72.0 ps in the median at SS and by 46.6 ps at FF. The repair works on
the corner that misses most and picks cells for SS, while FF needs more
delay. On ``req_data[17]`` it put two ``HB4xp67`` (145 ps at SS, 72 ps at FF)
where FF needed 57 ps. It also keeps an allowance of its own for wires to
come, so its worst hold slack ended at 14.7 ps, not 5 ps. A repair run with FF
alone loaded left the inputs at 16.9 ps but broke setup at SS on 197
endpoints (-106 ps), so hold repair stays at both corners.

2 Fix
=====

After hold repair the clock tree stage now trims the hold cells (commits
8765fdf, 5b60c17 and 5f7ec3c). A cell is taken out where every load keeps the
5 ps margin without it, and put back otherwise. The rest get the smallest
master of the hold list that keeps the margin at both corners without
taking setup below zero. Misses that only the extracted wires show are left
to the routed repair. The trim takes about 8 s at the top.

The following table compares the input endpoints on the run 019 tree, timed
by the stage (SS and FF, placement estimates). Power is the layout tool's
estimate at SS with an input activity of 0.1.

==========================  ===============  ===============  ===============
Input endpoints             Before repair    Repair as 019    Repair and trim
==========================  ===============  ===============  ===============
FF hold, median and worst   -46.6, -52.7 ps  +36.4, +25.1 ps  +7.8, +3.9 ps
SS hold, median and worst   -72.0, -80.8 ps  +93.5, +57.9 ps  +44.6, +32.3 ps
Hold cells on inputs        0                1,546            1,528
Their area                  0                155.0 um2        122.8 um2
Their power                 0                62.3 uW          56.8 uW
Hold cells in the design    0                6,106            2,681
==========================  ===============  ===============  ===============

At sign-off the inputs gain less, because the routed repair, which now
reads its extraction back (run 021), adds hold cells where the extracted
wires lose the trimmed margin. The following table compares run 019 with
build T5 below, which holds all three changes.

==============================  ==================  ==================
Top, at sign-off                Run 019             T5
==============================  ==================  ==================
FF hold at inputs, median       34.6 ps             19.7 ps
FF hold at inputs, worst        11.1 ps             10.0 ps
Hold cells on inputs            1,561               1,675
Their area                      156.2 um2           132.6 um2
Their power (SS, activity 0.1)  62.0 uW             64.0 uW
Placement optimism at inputs    +266.4, +297.8 ps   -21.1, +13.9 ps
(median, 95th percentile)       (margin 0)          (margin 80 ps)
==============================  ==================  ==================

The routed repair's hold call needs no change for this. Its extraction
reads some hold paths better than sign-off: T3 and T4 missed hold at FF by
0.07 and 0.30 ps on one scan path
(``u_axi.gen_fill[1].fill_data[366]`` to a dispatcher ``SI``).

3 Builds
========

The stage margin flow of run 017 (commit a58921d) was taken in with the
trim, then the refitted layer tables and the global route estimate hook
(merge of rc2) and the routed repair's extraction and margins (merge of
eco). Slices were built with ``make gds views LEVEL=rae_slice THREADS=8``
and tops with ``make gds LEVEL=rae SLICE_VIEWS=views``, some in separate
build folders from a copy of the tree with the margins changed. Each was
judged by ``signoff run signoff/LEVEL.toml --only slack,electrical -j 4``
and ``scripts/check_margins.py`` against the margins it was built with.

The following table lists the builds. A share is that of the 2,000 worst
endpoints within 15 ps, with the 95th percentile of the optimism. Setup is
the worst func endpoint at SS and hold the worst at FF.

=====  ===========  ==============  ===============  ===============  ===============  ========  =======  ===========
Build  Margins      Flow            Placement        Clock tree       Global route     Setup     Hold     Electrical
=====  ===========  ==============  ===============  ===============  ===============  ========  =======  ===========
S1     60, 46, 0    017, trim       98.1%, -20.1     100.0%, -31.2    99.8%, -12.0     +81.4     +9.1     13 of 13
S2     60, 46, 0    + rc2           97.2%, +6.0      99.7%, -13.6     99.3%, +2.7      +109.1    +7.8     13 of 13
S3     60, 46, 0    + eco, trim 2   97.8%, -12.9     99.3%, -13.7     99.2%, +3.7      +110.5    +7.9     13 of 13
B019   170, 144,58  017, trim       not routed
T2     170, 144,58  + rc2, S2       95.7%, +11.2     98.8%, -29.1     95.3%, +13.1     +26.7     +3.4     13 of 13
T3     80, 60, 58   + rc2, S2       81.6%, +79.3     83.3%, +87.8     90.6%, +51.4     +32.2     -0.1     13 of 13
T4     80, 60, 58   T3, eco 10      81.2%, +84.1     83.2%, +98.0     90.4%, +54.5     +29.1     -0.3     13 of 13
T5     80, 60, 58   + eco, S3       82.2%, +72.9     84.6%, +78.5     93.0%, +34.0     +32.5     +1.2     13 of 13
T6     170, 144,75  + eco, S3       97.8%, -7.5      98.2%, -32.9     96.5%, +0.5      +15.8     +2.0     7 of 13
=====  ===========  ==============  ===============  ===============  ===============  ========  =======  ===========

B019 was built on the slice views of release 1.0. Its detailed routing
stalled after five iterations at about 930 violations, 807 of them M7
shorts, and was stopped (Floorplan, section 9). T4 is T3 with only
the routed repair's setup margin lowered from 40 to 10 ps: the 95th
percentiles rose by 3 to 10 ps. T6 failed the slew limit on 14 pins, at
worst 517 ps on ``remap23351/A``, cells that the global route stage's repair
rebuilt at the higher margin.

4 Margins
=========

The slice keeps 60, 46 and 0 ps, which passed on three slice builds with
2.2 points of room or more. The top keeps 170, 144 and 58 ps. The inputs
are no longer its tail, so its placement and clock tree margins cannot come
down: at 80 and 60 ps the register paths of the spine and the slices'
outputs left 82% and 85% within 15 ps. Global routing at 58 ps has no room
(95.3% on T2), and 75 ps, which gave 96.5%, broke the slew limit.

5 Not done
==========

* T2 predates the eco merge and the second trim, and no top with all three
  changes passed every check: T5 missed the margins by design, and T6 the
  slew limit. The committed margins rest on T2, T3, T5 and T6 together.
* S1 was built before the rc2 merge, but its stage slacks were timed with
  the refitted tables. S3 was built before commit 5f7ec3c and holds about
  100 hold cells put back twice.
* Sign-off ran only the slack and electrical groups. Power is the layout
  tool's estimate, not sign-off's workload.
* The top was signed off on each build's own slice views, with the slice
  report of S2 for T2 to T4 and of S3 for T6. T5 was judged with S2's report
  on S3's views.
