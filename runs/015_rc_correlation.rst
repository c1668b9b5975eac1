.. ============================================================================
.. 015_rc_correlation.rst : layer table fit and pre-route capacitance
.. ============================================================================

===================================================
Run 015: layer capacitance fit and wire estimates
===================================================

1 Runs
======

The layouts of run 013 (slice of commit 7cb38fd, top of commit 0e3300f,
called A below) were judged first with the project's RC check and with
variants of the estimates made on the same databases. The flow was then
changed (commits 602a8ef and 12a5a8f, tables fitted on A), and both levels
were rebuilt in the branch's own build folder, the top on the new slice's
views (layouts B). Each layout was judged by ``signoff run --only slack -j
2`` into a folder of its own, and by ``make check-rc`` and ``make
check-margins`` against that run. Both tables were then refitted on B
(commit 45975fe), and both levels were built and judged again (layouts C).
``make correlation RUN=015`` wrote the tables of the correlation document
from layouts C.

2 Findings
==========

**Layer capacitance moved between layouts.** The table's capacitance was a
least-squares fit of each net's extracted capacitance against its routed
length on each layer. Most nets run on M2 and M3 together, so the fit could
trade one against the other. Fitted so on A and on B, the slice's M2 moved
by -5.4% and its M3 by +6.0%. A layer's unit capacitance is now the
extracted capacitance of its own wire segments over their length, from an
extraction of the final DEF with the sign-off rules and cut resistances in
which no segment is merged across layers (``make rc-segments``). The sums of
that extraction equal the sign-off SPEF to within 0.005% for every net at
both levels, and the check now refuses a dump that does not. Vias and pins
carry no capacitance in OpenRCX's extraction, and a fit of each layer's
segments against their length left -0.005 to 0.054 fF a segment, so neither
was taken out of the wires.

**Coupling was counted twice after global routing.** The layout tool scales
each wire's capacitance in its global-route estimate by the crowding of its
gcells, from 0.68 for an empty gcell to 1.64 for a full one. Two estimates
of the same layout with other factors gave these exactly. The fitted table
already holds each layer's mean coupling, so at the top, where the mean
crowding is 0.53, the estimate was 20.7% high in the median. A hook now sets
the factor to 1 on every layer.

**One placement wire for every direction.** Placement priced every wire at
one value, the mean of all layers. At the top the horizontal layers carry
0.221 fF/um and the vertical ones 0.147 (M7 across the slices), so nets
mostly on M6 read 27% low and those mostly on M7 24% high. Placement now
takes a horizontal and a vertical value each for signal and clock nets.

**The spread is coupling.** The error left after these changes follows each
net's share of coupling capacitance (correlation -0.84 in the slice and
-0.54 at the top, after global routing), which depends on its neighbours. Priced with its own routed length on each layer,
a net of layout A lies within 15% of extraction for 63.4% of the slice's nets
and 73.3% of the top's, so no per-layer table reaches 95%. The tool's
own estimate from the extraction rules gave 67.7% and 71.5% on
the slice and 61.1% and 66.6% at the top, but it ignores the fitted table
altogether, which the specification asks for, and was not taken.

**Clock nets.** Clock wires carry 15 to 20% less capacitance per micron than
signal wires on the same layers. Global routing prices them by the shared
layer table and reads them 25 to 28% high; placement prices the tree's
trunks by layer too and reads them about 15% high.

3 Changes
=========

The flow's estimate changes in three places, listed below.

=====================================  ==============================================================
File                                   Change
=====================================  ==============================================================
``flow/common.tcl``                    ``read_rc`` calls ``flow_hook wire_estimates`` after it sources
                                       the layer table (one line)
``tools/hooks/wire_estimates.tcl``     crowding factor of 1 on every routing layer
``tech/make_tech.py``                  unit C from extracted segments; ``set_wire_rc -signal`` and
                                       ``-clock`` with ``-h_`` and ``-v_`` values in place of one
                                       value each
``tech/layer_rc_fitted_*.csv``         refitted; rows ``signal_h``, ``signal_v``, ``clock_h`` and
                                       ``clock_v`` in place of ``signal`` and ``clock``
=====================================  ==============================================================

The slice's generated table changed as follows (build/tech/layer_rc_rae_slice.tcl):

.. code-block:: text

   before  set_layer_rc -layer M2  -resistance 2.97230e-02 -capacitance 1.89540e-01
           set_layer_rc -layer M3  -resistance 3.12999e-02 -capacitance 1.27123e-01
           set_wire_rc -signal -resistance 1.98229e-02 -capacitance 1.61496e-01
   after   set_layer_rc -layer M2  -resistance 2.97224e-02 -capacitance 1.73731e-01
           set_layer_rc -layer M3  -resistance 3.12927e-02 -capacitance 1.48361e-01
           set_wire_rc -signal -h_resistance 1.95274e-02 -h_capacitance 1.76054e-01
                               -v_resistance 2.55291e-02 -v_capacitance 1.59704e-01

4 Results
=========

4.1 Layer capacitance between layouts
-------------------------------------

The unit capacitance of each layer, taken from two layouts of a level, is
compared below as the second less the first, in percent of the first.

=====  ================  ================  ================  ================
Layer  Slice, fit over   Slice, segments   Slice, segments   Top, segments,
       nets, A to B      A to B            B to C            A to B, B to C
=====  ================  ================  ================  ================
M2     -5.4              -0.6              +0.1              +3.7, -1.3
M3     +6.0              +1.3              +0.2              +1.5, -1.6
M4     +0.6              0.0               +0.8              +0.9, -1.1
M5     -0.3              -0.9              +0.6              +2.7, -2.5
M6     -2.9              -2.8              +1.5              -2.1, -0.8
M7                                                           +7.3, -3.4
=====  ================  ================  ================  ================

In the slice, only M6 moved by more than 2%, from A to B: its wire fell by
4% and its coupling per micron by 6%, a change in the layout itself. B and
C, whose tables differ by at most 2%, agree within 1.5%. At the top, M7
moved by 7.3% and then -3.4% at the same length, and M5 by 2.7% and -2.5%.
Judged with the tables of A, top B failed the 5% limit on M7:

.. code-block:: text

   rae   M7 C   FAIL  table 1.4605e-01, extracted 1.5663e-01 fF/um (-6.8 %, limit 5 %);
                      8029 nets, 556664 um, 30.6 % of the wire

With the tables refitted on B, layouts C pass every layer, the slice within
1.5% and the top within 3.6% (M7).

4.2 Capacitance before routing
------------------------------

The share of nets longer than 20 um within 15% of extraction is listed
below, with the median error, for the estimates of each stage.

======================================  ==============  ==============  ==============  ==============
Layout and estimate                     Slice           Slice global    Top placement   Top global
                                        placement       route                           route
======================================  ==============  ==============  ==============  ==============
A, run 013 flow                         57.0% (-7.0%)   65.5% (+3.2%)   28.7% (-15.2%)  28.1% (+20.7%)
A, crowding factor 1 only               57.0% (-7.0%)   55.8% (-0.1%)   28.7% (-15.2%)  69.7% (-2.2%)
A, changed flow                         60.4% (-2.7%)   56.6% (+4.3%)   62.1% (-5.5%)   60.5% (-0.7%)
B, tables of A                          64.4% (-2.1%)   59.4% (+5.0%)   57.9% (-6.9%)   62.1% (-1.4%)
C, tables of B                          62.1% (-3.3%)   60.0% (+3.4%)   62.2% (-4.3%)   63.8% (+0.9%)
A, routed lengths with the table        63.4% (-0.1%)                   73.3% (-4.7%)
======================================  ==============  ==============  ==============  ==============

The last row is the bound of a per-layer table, priced on each net's own
routed wire. Taking the crowding factor out lowered the slice's share after
global routing from 65.5% to 55.8%: in the slice the factor followed real
crowding closely enough to narrow the spread. Scaled to a mean of one, it
gave 67.2% in the slice and 63.4% at the top, but it rests on the tool's
undocumented defaults and on each layout's mean crowding, and was left out.
On layout C, clock nets read +27.8% (slice) and +29.5% (top) in the median
after global routing, and 9.4% and 15.7% of them are within 15%.

The top's nets of layout C are split below by where they run, with the
share within 15% and the median error.

==============================  ======  ==============  ==============
Class of net                    Nets    Placement       Global route
==============================  ======  ==============  ==============
spine, no slice pin             12,522  72.7% (-5.5%)   75.6% (-1.2%)
to or from a near-row slice     1,858   70.2% (-2.0%)   69.8% (+2.0%)
to or from a far-row slice      3,522   24.5% (+5.7%)   26.1% (+21.7%)
clock                           554     36.6% (+19.7%)  15.7% (+29.5%)
==============================  ======  ==============  ==============

The far-row nets run 88% of their length on M7 in the median. Their guides
are 8% longer than the routed wire, and global routing prices their M7 at
the layer's mean, while in the median they carry 0.139 fF/um against
0.151 for M7 as a whole.

4.3 Timing of a slice build
---------------------------

The slice's own stage reports and its sign-off slack are compared below for
A and for the two layouts of the changed flow. No stage had negative slack
in any of them, so the worst slack is given.

==========================================  ===============  ===============  ===============
Figure (ps)                                 A (run 013)      B                C
==========================================  ===============  ===============  ===============
worst slack, placement before repair        +23.1            +32.5
worst slack, placement (margin 195 ps)      +201.9           +183.5           +198.0
worst slack, global route                   +45.8            +32.0            +30.0
setup slack at sign-off, SS                 +74.9            +69.0            +52.4
hold slack at sign-off, worst corner        +7.7             +7.6             +7.5
==========================================  ===============  ===============  ===============

At the top, sign-off setup slack in the functional mode at SS was +10.6 ps on
A, +22.5 ps on B and +33.4 ps on C, and hold +5.8, +6.1 and +3.6 ps.

4.4 Stage margins
-----------------

The share of the 2,000 worst sign-off endpoints within 15 ps is listed below.

=========================================  ==========  ==========  ============
Layout and estimate                        Placement   Clock tree  Global route
=========================================  ==========  ==========  ============
slice A, run 013 flow                      95.3%       99.9%       98.7%
slice A, changed estimates                 96.3%       100.0%      96.0%
slice B                                    90.5%       96.3%       94.8%
slice C                                    66.9%       53.4%       97.4%
top A, run 013 flow                        8.4%        79.3%       95.3%
top A, changed estimates                   11.8%       83.1%       79.5%
top B                                      1.5%        72.0%       82.2%
top C                                      2.8%        70.8%       85.8%
=========================================  ==========  ==========  ============

The slice's margins moved more between B and C, whose tables differ by at
most 2%, than between A and B, so one layout does not show what the
estimates did to them. The top's global route lost its margin: with the
crowding factor it read the top's capacitance 20% high, which covered
optimism from other causes. Without it the 95th percentile of the optimism
is +62.3 ps on top B and +48.3 ps on top C, against 15 ps.

5 Not checked
=============

Layouts B and C had sign-off runs of the slack group only; their electrical,
routing and DRC checks were not run. The top's detailed routing took 489 s
on B and 475 s on C against 115 s on A, because the first router call left
about 800 shorts on M7 over the near row, which the second call cleared. A
further top built with the tables of commit 45975fe but without the hook
routed in 167 s, with no violation left after its first call, so the shorts
come with the crowding factor's removal. How the factor steers the router
was not looked for. Top C's global route left two
gcell edges over capacity in the spine, which detailed routing cleared. The stage margins in the settings
were not changed, and the top's placement and clock-tree margins, open since
run 013, stay open. The placement estimate at the top leaves out 60 of the
nets longer than 20 um on C, which count as misses. The clock nets' and
far-row nets' errors and the spread stand as open items of the pre-route
target.

The crowding hook was dropped after this run, before the layouts of run 019
were built: with it the top's first detailed-routing call left about 800 M7
shorts, and its global-route stage became optimistic. The refitted tables
and the per-direction placement values were kept.
