.. ============================================================================
.. 024_make_signoff.rst : refitted layer tables and make signoff of release 1.1
.. ============================================================================

==========================================================
Run 024: refitted layer tables and make signoff
==========================================================

1 Aim
=====

Run 023 signed off at both levels, but its RC check read the top's M5
capacitance 7.8% below extraction, because the layer tables had been fitted
on the layouts of run 022, which were built without the stage margins and
hold trimming. This run refits both tables on the layouts of run 023,
rebuilds until the fit of a new layout agrees with the table that built it,
and signs the result off with one ``make signoff`` from a clean checkout.

2 Trial builds
==============

2.1 Method
----------

``make_tech.py --fit`` wrote both tables from the final DEF, sign-off's SS
extraction and the segment dump of each level of run 023 (commit
``f616dd3``). Each trial was then built in a clone of its own with an empty
build folder and ``THREADS=8``, as ``make signoff`` builds: the slice with
``make gds views LEVEL=rae_slice`` and the top with ``make gds LEVEL=rae
SLICE_VIEWS=views``. Each was judged by ``signoff run --only slack -j 4``
into a folder of its own, ``make check-margins`` on that folder, the CI
stage check (``scripts/check_flow.py``) and a fit of the new layout against
the committed table. The trial fits take resistance from the flow's own
extraction and capacitance from the segment dump, which is the same as the
RC check's; resistance moved by 0.11% at most on every layer.

2.2 Build T1: refitted tables
-----------------------------

Refitted on run 023, the top's M5 C rose by 8.5%, M6 by 3.9% and M4 by 3.1%,
and the slice's layers moved by 1.8% at most. The fits of T1 against these
tables are listed below (change of each layer's C).

=======  ======  ======  ======  ======  ======  ======
Level    M2      M3      M4      M5      M6      M7
=======  ======  ======  ======  ======  ======  ======
slice    -0.3%   +0.3%   +0.8%   +0.3%   -1.0%   n/a
top      +0.1%   -0.2%   -0.1%   -0.7%   -0.9%   +4.5%
=======  ======  ======  ======  ======  ======  ======

Both stage margin checks failed on T1, each on one stage by 0.05 points.

=========================  ==========================  ==========================
Figure                     Slice                       Top
=========================  ==========================  ==========================
sign-off setup, hold       +94.9 ps SS, +5.0 ps FF     0 ps (shift; +22.4 func),
                                                       +1.6 ps FF
placement margin           94.95% at 60 ps: FAIL       97.3% at 170 ps
clock tree margin          99.8% at 46 ps              99.2% at 144 ps
global route margin        99.8% at 0 ps               94.95% at 58 ps: FAIL
CI stage check             place +92.2, global route   place -24.1 ps, global
                           +41.4 ps                    route +21.1 ps
=========================  ==========================  ==========================

The slice's optimistic ends at placement were clock-gate enables and output
ports (optimism up to 125.5 ps): both are timed there against an ideal
clock, which reaches a clock gate earlier once the tree is built, and no
repair at placement moves them. The 95th percentile of the stage's slack
less sign-off's was 76.4 ps. The top's optimistic ends after global routing
were the AXI block's wide head, skid and fill registers fed over long wires
from the slices: 101 of the 2,000 worst endpoints, the worst reading 158 ps
better at global routing than at sign-off (``u_axi.wr_head_q[480]``). The
95th percentile there was 74.0 ps.

The top's placement stage missed by 24.1 ps on five ``wr_head_q`` registers
fed from ``u_slice_3/wr_data`` through a chain of slew buffers. Its repair
reached +4 ps on its own wire estimate, and detailed placement lost the
rest.

A first top build of T1 was made on the slice's early abstract by mistake.
Built again on the slice's finished views, it ran the floorplan stage alone:
the floorplan's database came out the same, and the stamps held the slice's
abstract and SS view among the floorplan's inputs only, so every later
stage kept its database. Every stage of the top now holds the abstract and
all three timing views among its inputs (commit ``dbe0cc0``), and the
rebuild then ran every stage.

2.3 Build T2: margins
---------------------

The slice's placement margin was raised from 60 to 80 ps, which on the
layout of T1 reads 97.9%, and the top's global-route margin from 58 to
66 ps, which reads 96.3% there and stays below the 75 ps that broke slew in
run 020 (commits ``22263c7`` and ``d0a1b98``). Both levels were rebuilt.

=========================  ==========================  ==========================
Figure                     Slice                       Top
=========================  ==========================  ==========================
sign-off setup, hold       +95.3 ps SS, +3.1 ps FF     0 ps (shift; +46.4 func),
                                                       +0.2 ps FF
placement margin           98.2% at 80 ps              98.3% at 170 ps
clock tree margin          98.8% at 46 ps              98.8% at 144 ps
global route margin        97.3% at 0 ps               95.5% at 66 ps
CI stage check             place +108.1, global        place 0.0 ps, global route
                           route +38.5 ps              +26.1 ps
largest change of a        1.1% (M6)                   1.1% (M6)
layer's C against the
table
=========================  ==========================  ==========================

Every layer of both levels of T2 lies within 1.2% of the table that built
it, so the fits on run 023 and on T2 agree within 2% on every layer. The
clock rows of the tables, which price tree nets by direction, moved by
2.2% (top, horizontal) and 1.2% at most elsewhere.

3 Signing run
=============

A clean clone of commit ``d0a1b98`` with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``
in one call, with exit 0. It took 104 minutes, with the top's trial
sign-off run and a CI trial sharing the machine for part of them. Its final
DEFs are byte for byte those of T2. The step summary is listed below
(``runs/reports/024_summary.txt``).

.. code-block:: text

   build-rae_slice            PASS        122 s
   build-rae                  PASS       1094 s
   check-slvt                 PASS          1 s
   check-floorplan            PASS         22 s
   xcheck                     PASS          1 s
   scan-check                 PASS         40 s
   check-model                PASS        101 s
   flat-timing                PASS        155 s
   signoff-rae_slice          PASS       2222 s
   check-margins-rae_slice    PASS          8 s
   check-rc-rae_slice         OPEN         72 s
   signoff-rae                PASS       3746 s
   check-margins-rae          PASS         16 s
   check-ir                   PASS         88 s
   check-rc-rae               OPEN        104 s

   SIGNOFF PASS rae_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS rae: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The RC check is open at both levels on the pre-route share alone, and
``signoff/pending`` lists it; every other own check passed.

4 Figures
=========

The main figures of both levels are listed below. Each comes from the
sign-off reports or the own checks of this run.

==============================  ===============================  ===============================
Figure                          Slice                            Top
==============================  ===============================  ===============================
setup, func                     +95.3 ps SS, +257.5 TT,          +46.4 ps SS, +184.9 TT,
                                +320.0 FF                        +232.5 FF; shift 0 ps (lockup
                                                                 latches borrow)
hold, func                      +5.6 ps SS, +5.1 TT, +3.1 FF     +12.8 ps SS, +8.4 TT, +0.2 FF
electrical                      13 of 13                         13 of 13
clock latency, skew (SS)        231 ps, 28.3 ps                  506 ps, 36.0 ps
static IR drop (sign-off)       0.56% VDD                        1.88% VDD
static IR drop, check-ir        n/a                              1.04% VDD, 1.11% VSS spread;
                                                                 1.60% and 1.60% with the slice's
power                           37.1 mW                          238.6 mW
cells                           48,711 synthesized, 57,321       35,846 synthesized, 59,526
                                placed                           placed; 327,127 in all levels
die area                        28,001 um2 (goal 28,002)         218,059 um2 (goal 218,060)
SLVT share                      12.09%                           8.52%
mutants                         29 of 30, control 20 of 20       29 of 30, control 19 of 20
coverage                        100% lines, 100% branches        100% lines, 100% branches
DRC, LVS                        pass, pass                       pass, pass
scan shift                      8 of 8 chains (15,553 bits)      8 of 8 chains (104,850 bits)
flat timing (func)              n/a                              +50.7 ps setup SS, +5.2 ps hold FF
==============================  ===============================  ===============================

The top's hold at FF is 0.2 ps at sign-off, on a scan data path inside the
dispatcher (``u_dispatch.gen_entry[4].entry_q[127]`` to
``entry_skid_q[104]/SI``), against 1.3 ps in run 023. The flow's own
timing of the same layout reads 5.2 ps (flat timing); the routed repair
keeps 5 ps of hold in hand on its own extraction. The slice's SLVT share
rose from 6.77% to 12.09% with the larger placement margin.

The slice's mutant draw is that of run 023, but mutant 20
(``rtl/rae_pipe.sv`` line 315, ``set_valid_q`` stuck at 0), which run 023
proved equivalent in 15.2 s, was left unproved here: its proof log is empty
under the command's 20 s CPU limit, while other runs loaded the machine. It
therefore counts as a survivor, and the draw's 30th mutant (caught in run
023) was not drawn. The release run of section 6 proved it equivalent again
and caught 30 of 30. The top's survivors are those of run 023.

5 Own checks
============

The stage margin check passed at both levels, as the share of the 2,000
worst sign-off endpoints whose stage slack less the margin lies within
15 ps of sign-off's.

=======  =================  ===============  ===============  ===============
Level    Margins (ps)       Placement        Clock tree       Global route
=======  =================  ===============  ===============  ===============
slice    80, 46, 0          98.2%            98.8%            97.3%
top      170, 144, 66       98.3%            98.8%            95.5%
=======  =================  ===============  ===============  ===============

The RC check passed on every layer and failed on the pre-route share at
both levels. Per-layer R is within 0.05% everywhere, and per-layer C within
1.1% of extraction on every layer of both levels (slice M6 +1.1%, top M6
+1.1%, every other layer within 0.7%). Pre-route C is within 15% of
extraction for 60.0% and 64.4% of the slice's 6,423 nets over 20 um
(placement, global route) and 60.1% and 65.1% of the top's 20,456, against
95%.

6 After the run
===============

``make handoff`` wrote the views, the hand-off constraints of each mode and
corner, and the manifest (46 lines, work tree clean at commit ``3450253``,
which differs from ``d0a1b98`` in records and ``signoff/pending`` only). Its
constraint check passed on all 12 files, every port and group within
0.000 ps. ``make correlation RUN=024`` wrote ``doc/correlation_tables.rst``,
and the pictures in ``doc/pictures`` are of this run's layouts.

With the record of this run committed (commit ``3450253``, which changes no
input of the layouts), ``signoff run --release`` ran on both levels in the
run's build folder, the slice with ``-j 4`` and the top with ``-j 8`` side by
side, the top reading the slice's report of section 3. The verdict lines
are in ``runs/reports/024_release.txt``.

.. code-block:: text

   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rae: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Both levels passed the release bars, the record check comparing the
figures with ``runs/signoff.csv``. The slice's run took 45 minutes and the
top's 61.

7 Not checked
=============

The clock rows of the layer tables were not judged, since the RC check
judges layers only; they moved by up to 2.2% between fits. The CI trial ran on commit
``d0e7f39`` (the flow of ``d0a1b98`` with the top's placement row removed
from ``signoff/pending``); it passed in 36 minutes, the top's placement and
global-route stages meeting (0.0 and +26.1 ps).
