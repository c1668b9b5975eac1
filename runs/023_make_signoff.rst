.. ============================================================================
.. 023_make_signoff.rst : release 1.1 make signoff from a clean checkout
.. ============================================================================

==================================================
Run 023: make signoff of release 1.1
==================================================

1 Run
=====

A clean clone of commit ``36d9a2e`` with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``
in one call. The flow holds the changes of runs 020 to 022: the stage
margins and pre-tree allowances, the trimmed hold cells, the routed repair's
margins from its measured difference to sign-off, the refitted layer tables
and the global-route estimate without the crowding factor. It took 108
minutes, the CI run of the same flow sharing the machine for 25 of them.

The sign-off command passed at both levels. The step summary is listed
below (``runs/reports/023_summary.txt``).

.. code-block:: text

   build-rae_slice            PASS        101 s
   build-rae                  PASS        432 s
   check-slvt                 PASS          0 s
   check-floorplan            PASS         16 s
   xcheck                     PASS          0 s
   scan-check                 PASS         19 s
   check-model                PASS         53 s
   flat-timing                PASS         86 s
   signoff-rae_slice          PASS       2612 s
   check-margins-rae_slice    STALE         7 s
   check-rc-rae_slice         OPEN         64 s
   signoff-rae                PASS       3676 s
   check-margins-rae          STALE        16 s
   check-ir                   PASS         85 s
   check-rc-rae               OPEN        101 s

   SIGNOFF PASS rae_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS rae: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The call ended with exit 1. The stage margin check passed at both levels,
and a passing check that ``signoff/pending`` still lists counts as stale, so
the call failed on that row alone. The row was removed in commit
``57173f4``, which also commits this run's record of figures. The RC check
failed and stays open.

An earlier call at commit ``ff20eb3`` was stopped after its own checks: the
model check failed by 11.2 ps on the top's ``axi_ar*`` outputs, because it
compared the model, which has no reconvergence credit, with the layout path
of least raw slack (``axi_arid[1]``) instead of the path with the least
slack once the credit is off (``axi_arvalid``). The check was mended in
``36d9a2e``, where the same layouts agree within 0.3 ps, and the whole run
was started again. The layouts of both calls come from the same flow
files.

2 Figures
=========

The main figures of both levels are listed below. Each comes from the
sign-off reports or the own checks of this run.

==============================  ===============================  ===============================
Figure                          Slice                            Top
==============================  ===============================  ===============================
setup, func                     +100.8 ps SS, +256.6 TT,         +18.0 ps SS, +160.3 TT,
                                +321.7 FF                        +218.3 FF; shift 0 ps (lockup
                                                                 latches borrow)
hold, func                      +15.8 ps SS, +14.0 TT, +8.5 FF   +15.4 ps SS, +9.8 TT, +1.3 FF
electrical                      13 of 13                         13 of 13
clock latency, skew (SS)        230 ps, 24.2 ps                  491 ps, 33.8 ps
static IR drop (sign-off)       0.83% VDD                        1.86% VDD
static IR drop, check-ir        n/a                              1.04% VDD, 1.11% VSS spread;
                                                                 1.87% and 1.76% with the slice's
power                           36.7 mW                          235.9 mW
cells                           48,711 synthesized, 58,339       35,846 synthesized, 59,981
                                placed                           placed; 327,127 in all levels
die area                        28,001 um2 (goal 28,002)         218,059 um2 (goal 218,060)
SLVT share                      6.77%                            9.26%
mutants                         30 of 30, control 20 of 20       29 of 30, control 19 of 20
coverage                        100% lines, 100% branches        100% lines, 100% branches
DRC, LVS                        pass, pass                       pass, pass
scan shift                      8 of 8 chains (15,553 bits)      8 of 8 chains (104,850 bits)
flat timing (func)              n/a                              +44.7 ps setup SS, +5.0 ps hold FF
==============================  ===============================  ===============================

The top's hold at FF is 1.3 ps, against 6.0 ps in run 019, because the hold
cells are now trimmed to the 5 ps margin of the flow (run 020). Flat timing
reads it 3.7 ps better, at 5.0 ps. The SLVT share rose at both levels,
because setup repair after placement no longer swaps threshold voltage
downwards for area (run 017), and stays far below its limit.

3 Own checks
============

The stage margin check passed at both levels. Its figures are listed below,
as the share of the 2,000 worst sign-off endpoints whose stage slack less
the margin lies within 15 ps of sign-off's.

=======  =================  ===============  ===============  ===============
Level    Margins (ps)       Placement        Clock tree       Global route
=======  =================  ===============  ===============  ===============
slice    60, 46, 0          96.7%            99.7%            99.2%
top      170, 144, 58       96.2%            98.5%            95.3%
=======  =================  ===============  ===============  ===============

The RC check failed at both levels, on the pre-route share and at the top
on one layer. Per-layer R is within 0.05% everywhere, and per-layer C
within 3.8% on every layer except the top's M5 (table 0.1576, extracted
0.1709 fF/um, -7.8%). The table came from the layouts of run 022, built
without the stage margins and hold trimming, and the top's M5 packing of
this flow differs from those by that much. Pre-route C is within 15% of
extraction for 60.5% and 63.1% of the slice's nets over 20 um (placement,
global route) and 51.8% and 64.3% of the top's.

4 Not checked
=============

The layer tables were not fitted again on these layouts, since a fit
changes the flow and needs another signing run. The CI-only check of the
top's global-route stage slack reads -19.9 ps on this flow (listed in
``signoff/pending``); the routed repair closes it.

5 After the run
===============

``make handoff`` wrote the views, the hand-off constraints of each mode and
corner, and the manifest (46 lines, work tree clean at commit ``57173f4``,
which differs from ``36d9a2e`` in records and documents only). Its
constraint check passed on all 12 files, every port and group within
0.000 ps. ``make correlation RUN=023`` wrote ``doc/correlation_tables.rst``,
and the pictures in ``doc/pictures`` of the finished layouts are of this run.

With the record of this run committed (commit ``57173f4``, which changes no
input of the layouts), ``signoff run --release`` ran on both levels in the
run's build folder, the slice with ``-j 4`` and the top with ``-j 8`` side by
side, the top reading the slice's report of section 1. The verdict lines
are in ``runs/reports/023_release.txt``.

.. code-block:: text

   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rae: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Both levels passed the release bars, the record check comparing the
figures with ``runs/signoff.csv``. The slice's run took 62 minutes and the
top's 65.
