.. ============================================================================
.. 026_power_recovery.rst : power recovery of release 1.3 from a clean checkout
.. ============================================================================

=========================================
Run 026: power recovery of release 1.3
=========================================

1 Aim
=====

Release 1.3 spends the slack of both routed levels on power, with the clock,
function, floorplan and wiring of release 1.2 kept (Putney-RAE Layout Flow,
section 8). This run rebuilds the base and the ECO from a clean checkout,
shows their final DEFs equal to runs 024 and 025, recovers the slice and
writes its views, recovers the top on them, and signs off both recovered
levels with the own checks. The release runs of both configurations follow on
the same layouts once the record is committed.

2 First call
============

A first ``make recover-release`` ran in a clean clone of commit ``6a385a7``
from 11:47. Its slice recovery swapped 11,813 cells, 120 of them registers,
and the slice's sign-off gave SIGNOFF PASS (29 checks). The base and the ECO
rebuilt byte for byte, but the ECO check failed, because the sum file that it
reads (``eco/eco_def.sha256``) was missing from the commit; the ECO's final
DEF matched run 025's sum (``930232c0``) when checked by hand, and the file was
added in ``f616cfa``.

Comparing the slice's sign-off with that of the released slice showed 680
port paths (``fill_data``) 0.31 ps shorter in hold at FF, every one under its
floor, while the stage had read them unchanged. Hold at SS moved the same way
by 1.72 ps. The cause is the register swaps: a register of another flavour
loads its clock leaf with another capacitance, the tree's arrivals move by a
fraction of a picosecond, and with them the register near the mean arrival
from which the port budgets count. The stage times both corners in one session
and picks its reference there, so it did not see the move. Registers are now
held (``ffb26a5``); their leakage within reach was about 3 uW. The call was
stopped during the top's sign-off and the whole run started again.

3 Method
========

``make recover-release THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_JOBS=3`` ran in a
clean clone of commit ``ffb26a5`` with an empty build folder, from 12:54 to
14:50 (116 minutes, exit 0). Its summary is below.

==========================  ========  ======  ==============================================
Step                        Verdict   Time    Note
==========================  ========  ======  ==============================================
build-rae_slice             PASS      101 s   slice to GDS and views
released-rae_slice          PASS      162 s   sign-off's parasitics and slack, released slice
recover-rae_slice           PASS      77 s    stage, both mode checks, GDS, views
build-rae                   PASS      917 s   top to GDS on the slice's released views
base-check                  PASS      0 s     both final DEFs equal run 024's sums
eco-layout                  PASS      155 s   patched copy, synthesis, ECO stage, GDS
eco-check                   PASS      0 s     ECO's final DEF equals run 025's sum
released-rae                PASS      157 s   sign-off's parasitics and slack, ECO top on
                                              the recovered slice's views
recover-rae                 PASS      98 s    stage, both mode checks, GDS
signoff-rae_slice           PASS      1945 s  SIGNOFF PASS, 29 checks, run alone
check-slvt                  PASS      0 s     2.89% slice, 0.95% top
xcheck                      PASS      1 s     on the patched sources
check-model-slice           PASS      10 s    11 port groups, largest difference 0.8 ps
scan-check                  PASS      13 s    8 of 8 chains at each level
recover-margin-rae_slice    PASS      0 s     100% within 15 ps, margin 0
check-rc-rae_slice          OPEN      47 s    pre-route share, listed in signoff/pending
power-report-rae_slice      PASS      336 s
signoff-rae                 PASS      3130 s  SIGNOFF PASS, 30 checks
check-model                 PASS      40 s    top's model, 9 port groups
flat-timing                 PASS      70 s    on sign-off's SPEF of both levels
recover-margin-rae          PASS      0 s     100% within 15 ps, margin 0
check-rc-rae                OPEN      96 s    pre-route share, listed in signoff/pending
check-ir                    PASS      74 s    1.04% and 1.11% spread, 1.60% in all
power-report-rae            PASS      353 s
==========================  ========  ======  ==============================================


The released levels were timed by ``signoff run --only parasitics,slack``
(``build/signoff-released``), the top with the recovered slice's views, as
the stage times it. The stage took 13.6 s on the slice and 10.2 s on the top.
On the same inputs it gave the same final DEF as in the main build (sha256
``f3e5dcd4`` for the slice), so it repeats at a fixed thread count.

4 The stage
===========

The table below gives what the stage did on each level
(``build/recovered/LEVEL/reports/recover_changes.rpt``).

=================================  ==================  ==================
Item                               Slice               Top
=================================  ==================  ==================
largest floor, setup / hold        10.93 / 18.07 ps    31.31 / 11.22 ps
cells held on port paths           8,958               8,000
other cells held                   693                 842
candidate cells, all flavours      35,977              38,759
swapped SLVT to LVT                1,285               750
swapped SLVT to RVT                3,991               3,799
swapped LVT to RVT                 6,392               6,276
cells swapped in all               11,668              10,825
swaps taken back after a group     3,549               1,941
swaps taken back in a fan-in       0                   37
=================================  ==================  ==================

The stage's own check replayed the swaps on the released database in each
mode: at SS and FF no endpoint under its floor got slower, in the functional
mode or in the shift mode. The slice's worst setup slack at SS went from
95.3 to 10.8 ps in the stage's timing and its worst hold slack at FF stayed
at 6.95 ps (the stage reads the ``fill_data`` port paths 8 ps optimistic,
where sign-off reads 3.1 ps). At the top the worst setup path stayed at
20.8 ps in the stage (23.0 ps at sign-off), under its 31.3 ps floor, so no
cell on it or on a net that it shares changed. One endpoint, the enable of
the merger's own-stream head gate (stream 6), got 0.3 ps slower through the
edge of a swapped side input after the groups were done, and the 37 swaps in
its fan-in went back. The thinnest hold path (0.15 ps in the stage, a scan
path in the dispatcher) kept its cells, since it is under the hold floor.

5 Results
=========

The released levels (run 025) and the recovered levels are compared below.
Sign-off figures come from ``build/signoff-recovered/LEVEL/report.json`` and
those of run 025 from its sign-off run, power by group and flavour from
``make power-report`` on each (``runs/reports/026_power_*.txt``). Power is
the bench's workload at SS; the slice counts each SRAM at 1.5 mW over its
Liberty power, and the top counts each slice at the slice's own power.

===================================  ====================  ====================  ====================  ====================
Figure                               Slice, run 025        Slice, run 026        Top, run 025          Top, run 026
===================================  ====================  ====================  ====================  ====================
power (slice; unit at the top)       37.148 mW             36.803 mW             238.691 mW            235.933 mW
internal, own cells                  24.181 mW             24.137 mW             9.621 mW              9.488 mW
switching, own cells                 2.506 mW              2.503 mW              5.338 mW              5.333 mW
leakage, own cells                   1.461 mW              1.163 mW              0.846 mW              0.293 mW
SRAMs or slices                      27.624 mW             27.624 mW             222.887 mW            220.819 mW
register clock pins                  5.017 mW              5.017 mW              6.210 mW              6.210 mW
clock tree buffers and inverters     2.394 mW              2.394 mW              4.087 mW              4.087 mW
combinational logic                  1.332 mW              0.988 mW              3.909 mW              3.218 mW
registers, other                     0.637 mW              0.636 mW              1.220 mW              1.220 mW
SLVT cells, area, leakage SS         6,931, 741 um2,       1,655, 288 um2,       5,117, 563 um2,       568, 72 um2,
                                     0.464 mW              0.186 mW              0.576 mW              0.043 mW
LVT cells, area, leakage SS          11,144, 1,612 um2,    6,037, 1,224 um2,     12,629, 1,750 um2,    7,103, 1,350 um2,
                                     0.145 mW              0.114 mW              0.177 mW              0.137 mW
RVT cells, area, leakage SS          39,246, 6,835 um2,    49,629, 7,676 um2,    42,075, 6,844 um2,    52,150, 7,735 um2,
                                     0.079 mW              0.090 mW              0.094 mW              0.112 mW
leakage TT, SLVT / LVT / RVT         0.079 / 0.015 /       0.032 / 0.012 /       0.093 / 0.018 /       0.007 / 0.014 /
                                     0.006 mW              0.007 mW              0.007 mW              0.008 mW
leakage FF, SLVT / LVT / RVT         0.051 / 0.008 /       0.021 / 0.007 /       0.059 / 0.010 /       0.005 / 0.008 /
                                     0.004 mW              0.005 mW              0.004 mW              0.005 mW
SLVT share                           12.09%                2.89%                 8.55%                 0.95%
setup, func, SS                      +95.3 ps              +10.8 ps              +23.0 ps              +23.0 ps
hold, func, FF                       +3.1 ps               +3.1 ps               +0.1 ps               +0.1 ps
hold, func, SS                       +5.6 ps               +5.6 ps               +12.8 ps              +12.8 ps
setup, func, FF                      +320.0 ps             +307.9 ps             +232.1 ps             +232.1 ps
setup, shift, SS                     +1,965.0 ps           +1,965.0 ps           0 (latches borrow)    0 (latches borrow)
hold, shift, FF                      +3.1 ps               +3.1 ps               +0.1 ps               +0.1 ps
flat timing, SS setup, FF hold       n/a                   n/a                   +10.5 ps, +2.3 ps     +10.7 ps, +0.2 ps
static IR drop                       0.56%                 0.56%                 1.88%                 1.86%
IR spread (VDD, VSS), in all         n/a                   n/a                   1.04%, 1.11%, 1.60%   1.04%, 1.11%, 1.60%
cell area                            9,188.1 um2           9,188.1 um2           9,156.7 um2           9,156.7 um2
cells swapped (resized)              n/a                   11,668                n/a                   10,825
cells moved, nets rerouted           n/a                   0, 0                  n/a                   0, 0
throughput, hit latency              1,099.6 M/s, 11       1,099.6 M/s, 11       1,099.6 M/s, 11       1,099.6 M/s, 11
mutants caught (all, control)        30 of 30, 20 of 20    30 of 30, 20 of 20    29 of 30, 18 of 20    29 of 30, 18 of 20
===================================  ====================  ====================  ====================  ====================

The unit's power fell by 2.76 mW (1.16%): 0.345 mW in each slice, 2.07 mW for
the six, and 0.69 mW in the top's own cells. The plan expected at least
0.23 mW a slice and 0.27 mW at the top (Putney-RAE Layout Flow, section 8.4);
the goals were 36.90 and 237.00 mW. Almost all of it is leakage of the
combinational logic, which fell from 0.431 to 0.133 mW in the slice and
from 0.661 to 0.109 mW in the top's own cells; the
swapped cells' internal power fell by 0.04 mW and the switching of their
input nets by 3 uW in each slice. The flat timing's hold at FF went from
+2.3 to +0.2 ps on the same top path as sign-off's worst (a dispatcher scan
path, whose sign-off slack stayed at +0.145 ps); flat timing reads the
slices' SPEF from sign-off now, where run 025 read the flow's.

Sign-off's own timing of the released and recovered levels was compared at
every endpoint: in both modes, at SS and FF, no endpoint under its floor got
slower, at either level. The slice's worst setup path at SS now runs from
the miss tracker's ``line_error[2]`` to the invalidation block's
``line[20]`` at +10.8 ps, at the slice's floor.

Lines from the reports::

    PASS  frozen       26 of 26 items passed, 175 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rae_slice_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rae_recovered: 30 passed; not applicable: antenna, rebuilt, faults, record
    rae_slice  recover margin     PASS  100.0 % of 2000 endpoints within 15 ps (at least 95 %), margin 0 ps;
               optimism median -0.1 ps, 95th percentile +0.7 ps, worst +0.9 ps; 0 not timed
    rae        recover margin     PASS  100.0 % of 2000 endpoints within 15 ps (at least 95 %), margin 0 ps;
               optimism median -0.2 ps, 95th percentile +0.2 ps, worst +4.8 ps; 0 not timed
    PASS model check, modes func shift, 11 port groups
    rae_slice  slvt share        PASS  2.89 % (1655 of 57321 logic cells, limit 32 %)
    scan shift: PASS, rae, chains passed 8 of 8, bits checked 105338, 26212 cycles, 10 s

6 Stage against sign-off
========================

``recover-margin`` held the stage's setup slack on sign-off's parasitics
against the recovered levels' sign-off at its 2,000 worst endpoints at SS
with a margin of zero: 100% within 15 ps at both levels, at most 0.9 ps
optimistic in the slice and 4.8 ps at the top, and 0.1 to 0.2 ps pessimistic
in the median. The stage margin check (``check-margins``) was not run: it
judges the stages before routing, which the recovery does not run again, so
the released layouts' figures (run 024) stand for them.

7 Not run or open
=================

* The pre-route share of the RC correlation stays open at both levels, as in
  runs 024 and 025 (60.0% and 65.0% at the top); every layer's R and C is
  within 1.1%.
* The flat timing report names both SPEF files of the top and the slice
  ``(flow)`` in its inputs line, although they are sign-off's extraction
  (``FLAT_SPEF_DIR_rae`` and the recovered slice's views).
* The paths from and to the ports kept their cells. In the recovered slice
  1,308 SLVT and 5,364 LVT cells with more than 25 ps of setup slack remain
  (0.148 and 0.104 mW of leakage at SS), most of them on those paths.
* The released levels' power before recovery comes from run 025's sign-off
  run, on layouts that this run rebuilt byte for byte; the released levels
  were not judged again here.

8 Release runs
==============

The release runs of both configurations (the two commands of ``make
recover-release-run``, side by side with 5 and 6 jobs) ran on the layouts of
this run at commit ``4d37268``, which adds the record of the figures above.
The slice's gave SIGNOFF PASS, 30 checks, with the record compared, from 14:48
to 15:20, and the top's SIGNOFF PASS, 31 checks, from 14:48 to 15:59
(``runs/reports/026_release.txt``). The top's mutant draw left the same three
survivors as run 025 (two in the slice's RTL, one in the ECO's count term).
``make handoff-recovered`` ran after the slice's release run, beside the
top's, at the same commit: it wrote the views of both recovered levels with a
46-line manifest that names the sign-off run of each level and gives each
SPEF file as sign-off's extraction, and ``check-handoff-sdc`` passed on all
24 files with a largest difference of 0.000 ps
(``runs/reports/026_handoff.txt``). ``make recover-check-bad`` passed on this
run's build at the same commit: the swap of the slice's worst setup path to
RVT made 36 endpoints under their floors slower, to -325.7 ps.
