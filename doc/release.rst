.. ===========================================================================
.. release.rst : release notes of Putney-RAE
.. ===========================================================================

=========================
Putney-RAE Release Notes
=========================

Putney-RAE is the remote atomic execution unit of an 800 Gb/s RDMA SmartNIC
on ASAP7 at 1.1 GHz, handed to chip integration as the top level ``rae``
with six placed copies of the hardened slice ``rae_slice``. The current
release is 1.4.

1 Release 1.4
=============

Release 1.4 is release 1.2's function with two faults of release 1.3 mended
and one sign-off check made as strict as the project states. The write
tracker's line table holds 96 lines, so a slice runs operations on other
lines at one every two cycles with 128 cycles of write latency (0.207 a cycle
before). ``req_ready``, ``rsp_valid`` and ``inv_ready`` are gated by the
synchronized reset and change only after edges of ``clk``, and the AXI
outputs keep the gate on the ``rst_n`` pin (Interface Specification, section
10). The SRAMs' hold checks carry the early check derate of 1.10 wherever
they are timed. The mends are patches in ``r14/`` on a copy, and both levels
are new layouts from the copy. The top of the first build (run 027) failed
sign-off on slew, setup and static drop; the second (run 028) keeps the
slice's layout and builds the top with a buffer where each far-row output
with a distant load leaves the near row, M8 supply straps every 6 um, and
30 ps more setup uncertainty in the flow at the clock gates that the slices'
handshakes enable. One ``make r14-signoff`` (run 028, commit ``d9605d1``)
built, signed off and checked both levels, and ``make r14-release-run``
(run 029, commit ``ccaa18a``) passed the release bars at both levels on the
same layouts.

Both levels gave SIGNOFF PASS, but release 1.4 is not signed off as the
specification defines it: the slice's starting utilization (75.87%) and the
RC correlation of both levels stay open in ``signoff/pending``.

The verdicts are listed below.

=========================  ================================  ================================
Item                       Slice                             Top
=========================  ================================  ================================
``make r14-signoff``       SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``signoff run --release``  SIGNOFF PASS, 29 checks, run 029  SIGNOFF PASS, 30 checks, run 029
setup, hold (func)         +93.1 ps SS, +3.5 ps FF           +51.7 ps SS, +1.9 ps FF
power at SS                45.08 mW                          285.9 mW for the unit
static IR drop             0.61%                             1.84% (VSS), 1.47% (VDD); 0.78%
                                                             and 1.06% spread, 1.67% in all
own checks passed          SLVT (13.07%), scan shift, stage  SLVT (8.69%), scan shift, four-
                           margins                           state reset, flat timing, IR
                                                             spread, timing model, stage
                                                             margins, floorplan
own checks open            RC (per-layer C and pre-route     RC (pre-route share)
                           share), starting utilization
=========================  ================================  ================================

What release 1.4 changes for the chip is in the Integration Notes, section
13.

Known limits of release 1.4:

* The slice starts placement at 75.87% of its frozen outline against the
  62% of the requirements, because the line table adds 3,478 um2 of cells
  and the outline joined the limits at RTL freeze. At 62% neither level would
  meet its die area limit (``signoff/pending``).
* The power recovery of release 1.3 is not applied to release 1.4.
* The interface specification does not state how many lines a slice keeps
  open in its write tracker. The bound is the line table's 96 lines.
* The top's hold slack at FF is +1.9 ps, on a scan path of the dispatcher,
  and its global-route stage margin passes at 95.5% against 95% (run 028).
* The bench's twelve runs take 44 s at the top (run 028; 54 s in run 029,
  with other jobs beside it), over the 40 s that the sign-off command asks
  for, which makes its gate-level and mutant runs slow.
* Five of the top's mutants and two of the slice's survive run 028's draws;
  four of the top's and one of the slice's are equivalent by argument, one
  is held by the grant order check, and the slice's other led to a new
  sweep after the run (Verification Plan, section 8.5).

2 Release 1.3
=============

Release 1.3 is release 1.2 with both levels recovered for power: cells with
slack to spare changed to a slower flavour in place, at the same clock,
function, floorplan and wiring (Putney-RAE Layout Flow, section 8). One
``make recover-release`` from a clean checkout of commit ``ffb26a5`` (run
026) rebuilt both levels and the ECO, found their final DEFs equal to runs 024
and 025 byte for byte, recovered the slice and wrote its views, recovered the
top on them, and signed off both recovered levels with the own checks. The
record of its figures is in commit ``4d37268``, on which ``make
recover-release-run`` ran the release runs of both configurations and ``make
handoff-recovered`` wrote the views of both recovered levels, with a manifest
that names the sign-off run that judged each file; its ``check-handoff-sdc``
passed on all 24 files.

Release 1.3 is not signed off, for the same reason as releases 1.1 and 1.2:
the sign-off command passed at both recovered levels and every own check
passed, except the pre-route share of the RC correlation (section 5).

The verdicts are listed below.

=========================  ================================  ================================
Item                       Recovered slice                   Recovered top
=========================  ================================  ================================
``make recover-release``   SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks
``signoff run --release``  SIGNOFF PASS, 30 checks           SIGNOFF PASS, 31 checks
frozen layout and goals    kept; 11,668 cells swapped, 0     kept; 10,825 cells swapped, 0
                           moved, 0 nets rerouted            moved, 0 nets rerouted
power                      36.80 mW (37.15 mW before)        235.93 mW for the unit (238.69
                                                             mW before)
setup, hold (func)         +10.8 ps SS, +3.1 ps FF           +23.0 ps SS, +0.1 ps FF
static IR drop             0.56%                             1.86%; 1.04% and 1.11% spread,
                                                             1.60% in all
own checks passed          SLVT (2.89%), scan shift, RC per  SLVT (0.95%), scan shift, four-
                           layer, timing model, stage        state reset on the patched
                           against sign-off                  sources, flat timing, IR spread,
                                                             RC per layer, timing model,
                                                             stage against sign-off
own checks open            RC (pre-route share)              RC (pre-route share)
=========================  ================================  ================================

What release 1.3 changes for the chip is in the Integration Notes, section
12: the views carry sign-off's extraction, and the power falls by 2.76 mW (1.16%) at the same clock.

Known limits of release 1.3:

* Paths from and to the ports keep their cells at both levels, so that the
  slice's views and the port budgets stay as signed off. Their leakage
  (0.148 mW of SLVT and 0.104 mW of LVT cells with more than 25 ps of setup
  slack in the recovered slice) is left.
* Registers keep their flavour, because a swap moves the clock leaves'
  arrivals and with them the ports' reference register (run 026, first
  call).
* Downsizing was not taken: every downsized cell moves its pins, and the
  router was seen to move untouched neighbours in release 1.2.
* The slice's setup slack at SS is now 10.8 ps, at the recovery's floor, so
  flat timing reads the slice's own paths near that figure.

3 Release 1.2
=============

Release 1.2 is release 1.1 with a functional ECO of the top that adds
register ERROR_COUNT at offset 0x18 (Interface Specification, revision 1.2;
Putney-RAE Functional ECO 1.2). The slice, its GDS and its views are those
of release 1.1. One ``make eco-release`` from a clean checkout of commit
``ca87aff`` (run 025) rebuilt both levels from the frozen scripts, found
their final DEFs equal to run 024's byte for byte, applied the ECO, and
signed off the slice and the ECO top with the own checks. The record of its
figures is in commit ``4a8ca30``, on which ``make eco-release-run`` ran the
release run of the ECO's configuration and ``make handoff-eco`` wrote the
views.

Release 1.2 is not signed off, for the same reason as release 1.1: the
sign-off command passed at both levels and every own check passed on the ECO
layout, except the pre-route share of the RC correlation (section 5).

The verdicts are listed below.

=========================  ================================  ================================
Item                       Slice (release 1.1 layout)        ECO top
=========================  ================================  ================================
``make eco-release``       SIGNOFF PASS, 28 checks           SIGNOFF PASS, 30 checks
``signoff run --release``  not run (release 1.1 stands)      SIGNOFF PASS, 31 checks
frozen layout and goals    n/a                               kept; 0 moved, 363 added,
                                                             68 removed, 1,600 nets rerouted
setup, hold (func)         +95.3 ps SS, +3.1 ps FF           +23.0 ps SS, +0.1 ps FF
static IR drop             0.56%                             1.88%; 1.04% and 1.11% spread,
                                                             1.60% in all
own checks passed          SLVT, scan shift, RC per layer    SLVT (8.55%), scan shift (8 of 8,
                                                             chain 0 13,074 flops), four-state
                                                             reset on the patched sources,
                                                             flat timing, IR spread, RC per
                                                             layer, ECO stage against sign-off
own checks open            RC (pre-route share)              RC (pre-route share)
=========================  ================================  ================================

``make handoff-eco`` (run in run 025 as its second call, ``make handoff`` on
the ECO tree) writes the released slice's views and the ECO top's GDS,
LEF, Liberty at SS, TT and FF for both modes, netlist, SPEF per corner and SDC
per mode and corner into ``build/handoff-eco``, with a manifest that names the
sign-off run that judged each file (``build/signoff-eco``), and its
``check-handoff-sdc`` passed on all 24 files.

What release 1.2 changes for the chip is in the Integration Notes, section
11: the transport must take responses without waiting for ``req_ready``, and
scan chain 0 is 40 flops longer. The ECO's known limits are in section 5.

4 Release 1.1
=============

Release 1.1 is the design, flow and layouts of commit ``d0a1b98``. Its
layouts were built from a clean checkout by one ``make signoff`` (run 024).
The release runs were made on them at commit ``3450253``, which adds the
record of that run's figures (``runs/signoff.csv``) and updates the RC row
of ``signoff/pending``, and ``make handoff`` and ``make correlation
RUN=024`` ran on the same layouts. The RTL is that of release 1.0.

A first signing run of release 1.1 (run 023, commit ``36d9a2e``) passed the
sign-off command at both levels, but its RC check read the top's M5
capacitance 7.8% below extraction, since the layer tables came from the
layouts of an earlier flow. The tables were refitted on run 023's layouts,
the two stage margins that the next build read just under 95% were raised,
and release 1.1 was signed again from a clean checkout (run 024).

Release 1.1 is not signed off. The specification counts a design as signed
off when one ``make signoff`` gives SIGNOFF PASS at every level and every own
check passes. The sign-off command passed at both levels, and every own
check passed except the pre-route share of the RC correlation (section 5).

The verdicts of both levels are listed below. The own checks are those that
``make signoff`` runs beside the sign-off command.

=========================  ================================  ================================
Item                       Slice                             Top
=========================  ================================  ================================
``make signoff``           SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``signoff run --release``  SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks
setup, hold (func)         +95.3 ps SS, +3.1 ps FF           +46.4 ps SS, +0.2 ps FF
static IR drop             0.56% (sign-off)                  1.88% (sign-off); 1.04% and
                                                             1.11% spread
power                      37.1 mW                           238.6 mW for the unit
own checks passed          floorplan, SLVT, scan shift,      the same, the spread IR check
                           four-state reset, flat timing,    (1.60% with the slice's own
                           timing model, stage margins,      drop, against 3%)
                           RC per layer (within 1.1%)
own checks open            RC (pre-route share)              RC (pre-route share)
=========================  ================================  ================================

5 Hand-off contents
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

6 Known limits
==============

The items below are known and stay open. Each stands in ``signoff/pending``
or in the verification plan with its figure and cause.

* RC correlation, pre-route share: pre-route capacitance lies within 15% of
  extraction for 60.0 to 65.1% of the nets over 20 um against 95%, because
  coupling is most of a net's capacitance and no per-layer table follows it
  (runs/015, run 024); the tree's nets read 27 to 31% high after global
  routing (run 022). Per-layer R and C are within 1.1% on every layer.
* The top's hold slack at FF is 0.2 ps at sign-off, on a scan data path in
  the dispatcher (5.2 ps in the flow's flat timing), since hold cells are
  trimmed to the flow's 5 ps margin and the routed repair reads hold on its
  own extraction (run 021, run 024). The slice's is 3.1 ps.
* The top's global-route margin check passes at 95.5% against 95%, and its
  margin cannot rise far: 75 ps broke slew in run 020.
* The routed repair's extraction spreads a long wire's coupling along it,
  while sign-off's hangs it on the wire's far end, so the repair reads the
  far row's long nets up to 48% faster. The repair keeps 37 ps of setup and
  37% of slew in hand for it (run 021).
* Two mutants of the top survive the sign-off draw: the execute arbiter's
  pointer bit in one slice, which the own grant-order check catches, and the
  pseudo-LRU reset, which no output can show. In the make signoff call of
  run 024 one mutant of the slice, proved equivalent in run 023 and in the
  release run, was left unproved under the proof's CPU limit and counted as
  a survivor (verification plan, section 8.2).
* The SRAMs have the kit's typical-only views and empty layouts, so every
  figure through an SRAM is an estimate.
* The sign-off drop analysis loads each slice's current at one node; the
  spread check stands beside it (runs/014).
* The hand-off SPEF is the layout flow's extraction, copied for every
  corner, because the kit has one rule set. Sign-off extracts on its own.
* Release 1.2: the router moved parts of about 1,100 neighbouring nets whose
  pins the ECO did not change (1,600 nets rerouted, 511 with changed pins),
  within the goal of 2,500. Holding them as dont_touch did not stop it.
* Release 1.2: one mutant of the ECO top survives in new logic, a term of
  the counts' idle state that the registered idle state makes redundant, so
  no test can catch it (run 025). The setup slack of the ECO top fell from
  +46.4 to +23.0 ps, on a released clock gate's enable that the access now
  reaches.
* Release 1.2: the bench's runs on the patched RTL take 40.4 s together,
  at the sign-off's guideline of 40 s, because saturating both counts needs
  131,070 counted responses.

7 Changes since release 1.0
===========================

The changes are listed below with the runs that measured them.

* Stage margins: the pre-tree allowances, repair moves and margins of run
  017 are in the flow (top 170, 144 and 66 ps, slice 80, 46 and 0 ps), and
  the margin check passes at both levels (runs 020 and 024).
* Hold cells are trimmed after hold repair to the smallest that keeps the
  5 ps margin at both corners. The top's inputs kept 34.6 ps at FF in the
  median in release 1.0, and hold cells fell from 6,106 to 2,681 on one tree
  (run 020).
* The routed repair reads its extraction back before reporting, and its
  margins come from the measured difference to sign-off (run 021).
* Both layer tables were refitted on layouts of the release flow, twice
  (runs 022 and 024); the last fit and the layouts built on it agree within
  1.2% on every layer. The top's global-route estimate no longer scales
  them by gcell crowding (run 022).
* Every stage of the top reruns when the slice's abstract or timing views
  change (run 024).
* The hand-off constraints are written per mode and corner with the
  reference register resolved, and ``check-handoff-sdc`` shows that they
  time the layout as the project's constraints do.
* An own check of the arbiters' grant order (``make arbiter-order``) runs
  in CI and fails on the surviving arbiter mutant.
* The model check compares the layout path with the least slack once its
  reconvergence credit is off, as the model has none.
* CI builds the top on the slice's finished views, as sign-off does.

8 Release 1.0
=============

Release 1.0 is the design, flow and layouts of commit ``1ebb76e`` (run
019), with its release runs at commit ``51a8ec1``. The sign-off command
passed at both levels (``make signoff`` 28 and 29 checks, ``signoff run
--release`` 29 and 30), but two own checks failed: the RC correlation (the
slice's M6 C 5.6% low, pre-route shares of 28 to 69%) and the stage margins
(slice placement 85.0%, top 11.2%, 81.7% and 87.8%). Release 1.0 is
therefore not signed off. Its setup and hold were +35.6 and +7.2 ps at the
slice and +51.0 and +6.0 ps at the top.
