.. ============================================================================
.. 019_make_signoff.rst : make signoff at both levels from a clean checkout
.. ============================================================================

==================================================
Run 019: make signoff from a clean checkout
==================================================

1 Run
=====

A clean clone of commit ``1ebb76e`` with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record`` in one call. It synthesized and built both levels to
GDS, ran ``signoff run`` on the slice and then on the top (which reads the
slice's report), and ran every own check. It took 84 minutes and ended with
exit 0. The summary and the verdict lines are in
``runs/reports/019_rae_slice_signoff.txt`` and
``runs/reports/019_rae_signoff.txt``.

.. code-block:: text

   signoff-rae_slice          PASS       1682 s
   signoff-rae                PASS       3133 s
   check-floorplan            PASS         13 s
   check-slvt                 PASS          0 s
   scan-check                 PASS         21 s
   xcheck                     PASS          1 s
   flat-timing                PASS         86 s
   check-model                PASS         58 s
   check-ir                   PASS         90 s
   check-rc-rae_slice         OPEN         49 s
   check-rc-rae               OPEN         93 s
   check-margins-rae_slice    OPEN          6 s
   check-margins-rae          OPEN         12 s

   SIGNOFF PASS rae_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS rae: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The ``record`` check is not applicable in a run that writes the record;
``runs/signoff.csv`` holds this run's figures.

An earlier call at commit ``201123a`` stopped short. The disk filled while
the top's run started (``OSError: [Errno 28] No space left on device``), and
two own checks had failed on the layouts of that call: the floorplan check
stopped at the kit's clock inverters that repair had put on three of the
slice's scan_out paths (5 of 8 chains), and the model check compared the
reset's port-to-port paths with a clock offset (axi_b* outputs 37.1 ps
apart). Both checks were mended (commits ``b86218c`` and ``088af1c``), old
build copies were removed, and the whole run was started again on a new
clone. The slice's sign-off in that call had passed as well.

2 Figures
=========

The main figures of both levels are listed below.

==============================  ===============================  ===============================
Figure                          Slice                            Top
==============================  ===============================  ===============================
setup, func                     +35.6 ps SS, +228.1 TT,          +51.0 ps SS, +177.1 TT,
                                +302.8 FF                        +229.6 FF; shift 0 ps (lockup
                                                                 latches borrow)
hold, func                      +6.5 ps SS, +8.9 TT, +7.2 FF     +19.1 ps SS, +11.6 TT, +6.0 FF
electrical                      13 of 13                         13 of 13
clock latency, skew (SS)        227 ps, 26.1 ps                  485 ps, 30.2 ps
static IR drop (sign-off)       0.65% VDD, 0.58% VSS             1.85% VDD, 1.80% VSS
static IR drop, check-ir        n/a                              1.04% VDD, 1.12% VSS spread;
                                                                 1.69% with the slice's own
power                           36.4 mW                          233.4 mW
cells                           48,711 synthesized, 58,156       35,846 synthesized, 56,775
                                placed                           placed; 327,127 in all levels
die area                        28,001 um2 (goal 28,002)         218,059 um2 (goal 218,060)
SLVT share                      1.82%                            4.73%
mutants                         30 of 30, control 20 of 20       29 of 30, control 19 of 20
coverage                        100% lines, 100% branches        100% lines, 100% branches
DRC, LVS                        pass, pass                       pass, pass
scan shift                      8 of 8 chains                    8 of 8 chains (104,850 bits)
==============================  ===============================  ===============================

The worst paths are listed below.

.. code-block:: text

   slice setup func SS  +35.6 ps  u_miss.u_tracker.line_valid[13]/QN to room_q/D
   slice hold  func FF   +7.2 ps  u_miss.u_tracker.u_index value[2]/QN to value[4]/SI
   top   setup func SS  +51.0 ps  inv_addr[10] to u_axi.inv_line_q[4]/D
   top   hold  func FF   +6.0 ps  u_dispatch entry_q[85]/QN to entry_q[73]/SI

Flat timing across the hierarchy read +24.0 ps setup at SS and +6.5 ps hold
at FF in func mode, with the slice's views within 4.7 ps of the flat
analysis at every slice pin in func mode and within 12.5 ps in shift mode
(at 1.78 ns of slack). The top's two surviving mutants are the
execute arbiter's pointer bit in slice 1 and the pseudo-LRU reset, both
with their reasons in the verification plan, section 8.2.

3 Open own checks
=================

The RC and stage-margin checks failed and are listed in
``signoff/pending`` with these figures:

* RC: the slice's M6 C is 5.6% below extraction (limit 5%); pre-route C
  is within 15% for 60.2% and 69.1% of the slice's nets and 62.0% and 28.2%
  of the top's, at placement and global routing, against 95%.
* Margins: the slice's placement stage reads 85.0% within 15 ps (95th
  percentile +51.7 ps at its 195 ps margin); the top reads 11.2%, 81.7% and
  87.8% at margin 0. The trial settings of run 017 came after these layouts.

4 After the run
===============

``make handoff`` wrote the views of both levels and the manifest from these
layouts (38 lines, work tree clean at commit ``51a8ec1``, which differs from
``1ebb76e`` in documents and ``runs/signoff.csv`` only), and ``make
correlation RUN=019`` wrote ``doc/correlation_tables.rst``. The pictures in
``doc/pictures`` are of these layouts.

5 Release runs
==============

With the record of this run committed (commit ``51a8ec1``, which changes no
input of the layouts), ``signoff run --release`` ran on both levels in the
run's build folder, the slice with ``-j 7`` and the top with ``-j 8`` side by
side, the top reading the slice's report of section 1. Both passed, the
record check now comparing the figures with ``runs/signoff.csv``. The
verdict lines are in ``runs/reports/019_release.txt``.

.. code-block:: text

   SIGNOFF PASS rae_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS rae: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
