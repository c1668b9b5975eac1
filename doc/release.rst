.. ===========================================================================
.. release.rst : release notes of Putney-RAE 1.0
.. ===========================================================================

=============================
Putney-RAE Release 1.0 Notes
=============================

Putney-RAE 1.0 is the remote atomic execution unit of an 800 Gb/s RDMA
SmartNIC on ASAP7 at 1.1 GHz, handed to chip integration as the top level
``rae`` with six placed copies of the hardened slice ``rae_slice``. This
document gives the commit of the release, the verdicts of both levels, the
hand-off contents and the known limits.

1 Release
=========

Release 1.0 is the design, flow and layouts of commit ``1ebb76e``. Its
layouts were built from a clean checkout by one ``make signoff`` (run 019),
and the release runs were made on them at commit ``51a8ec1``, which adds
only the record of that run's figures (``runs/signoff.csv``) and documents.
``make handoff`` wrote the hand-off views from the same layouts.

Release 1.0 is not signed off. The specification counts a design as signed
off when one ``make signoff`` gives SIGNOFF PASS at every level and every own
check passes. The sign-off command passed at both levels, but two own checks
failed on these layouts: the RC correlation (``check-rc``) and the stage
margins (``check-margins``). Section 4 gives their figures and causes.

2 Verdicts
==========

The verdicts of both levels are listed below. The own checks are those that
``make signoff`` runs beside the sign-off command.

=========================  ================================  ================================
Item                       Slice                             Top
=========================  ================================  ================================
``make signoff``           SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``signoff run --release``  SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks
setup, hold (func)         +35.6 ps SS, +7.2 ps FF           +51.0 ps SS, +6.0 ps FF
static IR drop             0.65% VDD, 0.58% VSS              1.85% and 1.80% (sign-off);
                                                             1.04% and 1.12% spread
power                      36.4 mW                           233.4 mW for the unit
own checks passed          floorplan, SLVT, scan shift,      the same, and the spread IR
                           four-state reset, flat timing,    check (1.69% with the slice's
                           timing model                      own drop, against 3%)
own checks open            RC (M6 C -5.6%, pre-route         RC (pre-route share), stage
                           share), placement margin          margins at all three stages
=========================  ================================  ================================

3 Hand-off contents
===================

``make handoff`` writes the files below into ``build/handoff/LEVEL/`` for
each level (``rae_slice`` and ``rae``), from the finished layouts that
``make signoff`` built. They are generated and not committed.

=============================  ==============================================  ====================================
File                           Content                                         Made by
=============================  ==============================================  ====================================
``LEVEL.gds``                  final layout; the SRAMs are empty cells         ``make gds``
``LEVEL.lef``                  abstract with the pins as placed; the slice's   ``flow/views.tcl`` from
                               supply on its M6 straps, the top's as M9        ``8_finish.odb``
                               squares at the bumps
``LEVEL.v``                    final netlist                                   ``flow/views.tcl``
``LEVEL_{SS,TT,FF}.spef``      one extraction of the routed layout, copied     ``flow/views.tcl``
                               for each corner, because the kit has one set
                               of extraction rules
``LEVEL_{SS,TT,FF}.lib``       functional timing model, one corner a session,  ``flow/views.tcl``
                               from constraints without drivers
``rae_shift_{SS,TT,FF}.lib``   the top's scan shift model                      ``flow/views.tcl``
``LEVEL_MODE_CORNER.sdc``      constraints as signed off for each mode (func,  ``scripts/handoff_sdc.tcl`` from
                               shift) and corner, with the port reference pin  ``final/LEVEL.def`` and the
                               that sign-off used there written out            sign-off run
``manifest.txt``               size, sha256, commit and sign-off verdict of    ``scripts/handoff_manifest.py``
                               each file (in ``build/handoff/``)
=============================  ==============================================  ====================================

The hand-off constraints need no helper of the sign-off command. Each file
names the register from which the port budgets count, as sign-off picked it
when it timed that corner alone, and must be read in a session with that
corner only (Putney-RAE Integration Notes, section 5.2). The netlists hold
filler, tap and decap instances and no supply pins.

4 Known limits
==============

The items below are known and stay open. Each stands in ``signoff/pending``
or in the verification plan with its figure and cause.

* RC correlation: the slice's M6 capacitance in the layer table is 5.6%
  below extraction (limit 5%), and pre-route capacitance lies within 15% of
  extraction for 60 to 69% of the nets over 20 um (28% at the top's global
  route) against 95%. Coupling is most of a net's capacitance, so no
  per-layer table reaches 95% (runs/015, run 019).
* Stage margins: the top's placement estimate is optimistic by a 95th
  percentile of 296 ps, because every input gets hold cells after placement
  and the derates have no reconvergence credit there; the slice's placement
  stage holds 85.0% of its endpoints within 15 ps. Settings that passed on
  trial builds (runs/017) came after the release layouts and are not in the
  release flow.
* Two mutants of the top survive: the execute arbiter's pointer bit in one
  slice (one extra turn, no starvation) and the pseudo-LRU reset, which no
  output can show (verification plan, section 8.2).
* The SRAMs have the kit's typical-only views and empty layouts, so every
  figure through an SRAM is an estimate.
* The sign-off drop analysis loads each slice's current at one node; the
  spread check stands beside it (runs/014).
* The hand-off SPEF is one extraction for every corner, because the kit has
  one rule set.
