.. ============================================================================
.. 025_eco_release.rst : functional ECO of release 1.2 from a clean checkout
.. ============================================================================

==========================================================
Run 025: functional ECO of release 1.2
==========================================================

1 Aim
=====

Release 1.2 adds register ERROR_COUNT (Interface Specification, revision 1.2)
to the released top as a functional ECO (Putney-RAE Functional ECO 1.2). This
run rebuilds the base from a clean checkout, shows its final DEFs equal to
run 024's, applies the ECO, and signs off the slice and the ECO top with the
own checks. The release run of the ECO's configuration follows on the same
layouts once the record is committed.

2 Method
========

``make eco-release THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_JOBS=3`` ran in a
clean clone of commit ``ca87aff`` with an empty build folder, from 06:10 to
07:51 (101 minutes, exit 0). Its summary is below.

==========================  ========  ======  ==========================================
Step                        Verdict   Time    Note
==========================  ========  ======  ==========================================
build-rae_slice             PASS      153 s   slice to GDS and views
build-rae                   PASS      887 s   top to GDS on the slice's views
base-check                  PASS      0 s     both final DEFs equal run 024's sums
eco-layout                  PASS      159 s   patched copy, synthesis, ECO stage, GDS
signoff-rae_slice           PASS      1689 s  SIGNOFF PASS, 28 checks, run alone
check-slvt                  PASS      1 s
xcheck                      PASS      1 s     on the patched sources
scan-check                  PASS      18 s    8 of 8 chains at each level
check-rc-rae_slice          OPEN      52 s    pre-route share, listed in signoff/pending
flat-timing                 PASS      75 s    ECO top with the released slice
signoff-rae_eco             PASS      3105 s  SIGNOFF PASS, 30 checks
eco-timing                  PASS      4 s     ECO stage against sign-off, margin 0
check-ir                    PASS      67 s
check-rc-rae                OPEN      74 s    pre-route share, listed in signoff/pending
==========================  ========  ======  ==========================================

The ECO stage (``flow/eco_functional.tcl``) took 67.5 s. Its final DEF
equals, byte for byte, that of the last trial in the main build (sha256
``930232c0``), so the stage repeats at a fixed thread count.

3 Trials that set the flow
==========================

Eight trial ECOs on the rebuilt base decided the stage and the RTL:

* Bringing the plain patched netlist in would have turned all 14,084 scan
  flops back into plain flops and taken out the chains. The patched netlist
  is therefore written in the released netlist's terms
  (``scripts/eco_netlist.py``), after which the layout tool reported 0
  registers of another kind and 0 ports removed.
* Gates of the two syntheses share generated names (``_57206_``), so 16
  released gates were replaced in place by other gates and counted as moved.
  The patched gates are now renamed.
* A chain end written as ``assign scan_out[k] = ...`` merged seven scan
  ports into other ports (frozen ports, pins and pin order failed). Each
  chain now ends on its released output buffer.
* The first counter (a 16-bit increment behind an ICGx1) missed setup by
  605 ps at SS, and the access path with the merger's empty detect by up to
  820 ps. The counters became two bytes with registered flags, and the idle
  state and the clear registers (design review V2, V3).
* A new clock gate sized ICGx4 passed timing but failed the sign-off's clock
  checks: 115.7 ps of clock slew at TT against 60 ps and 72 ps of port
  register skew at SS against 45 ps. The counters now run ungated (V4).
* A new gate read ``req_data[15]`` ahead of its released hold buffer, which
  the sign-off's port buffer check failed. New readers of an input port are
  moved behind the port's released buffer.
* Repair after the route alone left -300 ps; repair of the new cones on
  placement estimates before the route gave +10.5 ps in the stage's own
  timing, with released cells and unchanged nets held.

4 Results
=========

The released top (run 024) and the ECO top are compared below. Sign-off
figures come from ``build/signoff-eco/rae/report.json``, the ECO stage's from
``build/rae_eco/reports/eco_changes.rpt``.

===================================  ======================  ======================
Figure                               Release 1.1 (run 024)   ECO top (run 025)
===================================  ======================  ======================
synthesized cells of the top         35,846                  35,964
flops of the top                     14,084                  14,124
placed cells of the top              59,526                  59,821
cells added, removed (logic)         n/a                     363, 68
released cells moved, resized        n/a                     0, 0
fill cells replaced                  n/a                     389 out, 364 in
nets with changed pins               n/a                     511
nets rerouted (sign-off)             n/a                     1,600
cell area of the top                 9,122.9 um2             9,156.7 um2
wire length, vias                    1,830,779 um, 881,608   1,834,978 um, 889,904
power of the unit at SS              238.62 mW               238.69 mW
setup, func, SS                      +46.4 ps                +23.0 ps
hold, func, SS                       +12.8 ps                +12.8 ps
hold, func, FF                       +0.2 ps                 +0.1 ps
setup, func, FF                      n/a                     +232.1 ps
static IR drop, top                  1.88%                   1.88%
IR spread, top (VDD, VSS), in all    1.04%, 1.11%, 1.60%     1.04%, 1.11%, 1.60%
SLVT share of the top                8.52%                   8.55%
scan chain 0 (whole)                 13,034 flops            13,074 flops
scan chains 1 to 7                   13,040 and 13,041       unchanged
flat timing, SS setup, FF hold       +50.7 ps, +5.2 ps       +10.5 ps, +2.3 ps
mutants caught (all, control)        29 of 30, 19 of 20      29 of 30, 18 of 20
===================================  ======================  ======================

The worst setup path is the changed enable of the merger's own-stream head
gate, from the dispatcher's head decode (+23.0 ps at SS), one of the four
released gates whose enables the access now reaches (design review E1). The
worst hold path at FF is a released scan path in the dispatcher (+0.1 ps),
which the ECO did not touch and which read +0.2 ps in run 024.

Lines from the reports::

    PASS  frozen       7 of 7 items passed, 249 s
            note: placement: frozen.except allows 68 changes
            note: clock_tree: frozen.except allows 40 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rae_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rae        eco margin         PASS  100.0 % of 2000 endpoints within 15 ps (at least 95 %), margin 0 ps;
               optimism median -6.9 ps, 95th percentile +0.1 ps, worst +3.9 ps; 0 not timed
    scan shift: PASS, rae, chains passed 8 of 8, bits checked 105338, 26212 cycles, 15 s

5 ECO stage against sign-off
============================

``eco-timing`` timed the ECO layout in the layout tool on the sign-off's SPEF
of SS and FF. It read setup +20.8 ps and hold +12.8 ps at SS, setup +227.9 ps
and hold +0.15 ps at FF, against the sign-off's +23.0, +12.8, +232.1 and
+0.1 ps. At the sign-off's 2,000 worst endpoints at SS the stage's slack was
within 15 ps of the sign-off's at every endpoint, 6.9 ps pessimistic in the
median and at most 3.9 ps optimistic. The stage's own extraction, which the
repair used, read +10.5 ps at SS.

6 Slice mutant 20
=================

The slice's sign-off ran with no other job on the machine, after the
layouts and before the own checks. Mutant 20 (``rae_pipe.sv:315``) was proved
equivalent, and the slice's draw caught every other mutant (30 of 30 and 20
of 20). The cause of its verdict in run 024 was the scheduling: the proofs
run under the sign-off command's fixed CPU limit of 20 s, which the
configuration's patience does not scale (the slice already had patience 6),
and the proof (15.2 s alone) ran out while the top's layout build and other
checks shared the machine.

7 Not run or open
=================

* The stage margin check was not run on the ECO layout, because the ECO does
  not run the stages before routing again; the released layout's figures
  stand for them.
* The pre-route share of the RC correlation stays open at both levels
  (60.0% and 65.0% at the top), as in run 024.
* Mutant 97 of the top (``count_replay_q`` stuck at 0 in ``count_idle``)
  survives. The idle state is registered on the same edge on which a count
  lands, so an access can never see a count pending, and that term of
  ``count_idle`` changes no output: the term is redundant, and no test can
  catch the mutant. The other two survivors are those of run 024 in the
  slice's RTL.
* The bench's runs took 40.4 s in all on the patched RTL, at the sign-off's
  40 s guideline for gate-level and mutant runs, because the saturation case
  needs 131,070 counted responses.
* The router moved parts of about 1,100 neighbouring nets whose pins did not
  change (1,600 rerouted in all, against 511 with changed pins). The stage
  destroys and reroutes only the nets whose pins changed; holding the other
  nets as dont_touch did not stop the router (trial of the main build).

8 Release run
=============

``make eco-release-run`` ran ``signoff run signoff/rae_eco.toml --release``
on the layouts of this run at commit ``4a8ca30``, which adds the record of
the figures above, from 08:10 to 09:02: SIGNOFF PASS, 31 checks, with the
record compared (``runs/reports/025_release.txt``). Its mutant draw left the
same three survivors. The hand-off ran beside it as the second call of
``make handoff-eco`` (``make handoff`` on the ECO tree), since the target's
first call, without the slice's final views, had stopped before it (fixed in
commit ``8b6496a``). It wrote the views of the released slice and the ECO
top, and ``check-handoff-sdc`` passed on all 24 files
(``runs/reports/025_handoff.txt``).

