.. ============================================================================
.. 027_release_14.rst : release 1.4 built and signed off from a patched copy
.. ============================================================================

=================================================
Run 027: release 1.4, line table and reset gating
=================================================

1 Aim
=====

Release 1.4 mends two faults of release 1.3 and one weak check. The write
tracker's line table of 32 lines let a slice run operations on other lines at
0.207 a cycle with 128 cycles of write latency, against one every two cycles
(Interface Specification, section 9). ``req_ready``, ``rsp_valid`` and
``inv_ready`` fell from ``rst_n`` through an AND gate, inside the cycle. The
SRAMs' hold checks had no early derate at sign-off. The mends are patches in
``r14/``, applied to a copy after those of ``eco/``, and both levels are built
anew from the copy, since the slice grows by 29,700 cells.

2 First builds
==============

The RTL patch takes ``TRACKER_LINES`` to 96 and gates the three transport
outputs with ``core_rst_n``, the synchronized reset outside scan mode. The
slice synthesizes to 78,443 cells (48,711 before) and 10,667.7 um2 of cells
(7,189.7 before), with 19,745 flops. The findings below came one at a time,
and each was mended before the next build. The build at 62% is kept in
``build/r14-util62`` of this machine only.

================================================  ==============================================
Finding                                           Mend
================================================  ==============================================
At the 62% starting utilization the slice's die   the outline frozen at RTL freeze is kept
would be 231.120 x 149.040 um and the top's       (die_outline), at 75.87% starting utilization,
713.232 x 367.200 um, above both limits           listed in signoff/pending
The clock tree stage stopped: a scan input was    flow/scan_order.tcl follows clock inverters
reached through INVx4, INVx4, INVx8 and a
CKINVDCx16 that repair had put there
Sign-off's bench takes twelve runs, and the two   the new cases run inside latency and reset
new tests made fourteen
The lock check failed on the two locked limits    copied into signoff/ (no configuration uses
files of the 1.2 GHz grade                        them)
CI and sign-off side by side ran out of memory    sign-off and CI run one at a time
(a proof of 27.5 GB was killed)
Top mutants in CI: 25 of 30 (83.3%, bar 85%),     the line table capacity case in +test=misses
with survivors in the line table's free count
and a failed line's entry index
Top sign-off: slew at four slice inputs, up to    every slice input buffered within 20 um of its
305 ps against limits of 242 to 286 ps that the   pin and locked (flow/settings_r14.tcl); every
slice's view set, after repair at placement had   input limit is now at least 301 ps, and the
rebuffered 285 input nets up to 120 um inside     top's global-route slack went from -53.9 to
                                                  +2.8 ps
Slice sign-off: slew of 325 ps at                 the slice's routed repair keeps 10% of slew in
fill_data_q[424]/D behind a hold cell, against    hand (flow/settings_r14.tcl)
320 ps
Slice gate-level run of error_count on the        the memory model keeps the failed beat before
synthesized netlist: a MEMORY_ERROR answered in   the latest one (testbench patch)
the cycle of a later failed read of its line was
judged against that read
================================================  ==============================================

3 Method
========

``make r14-signoff SIGNOFF_FLAGS=--record`` ran at commit ``0e05701`` from
05:30, on the layouts of commit ``35d2fb1``: the later commits change the
testbench patch and documents only, so the build steps found every stage up
to date. It ran alone on the machine, with eight threads for sign-off and the
flow. The slice's sign-off took 90 minutes, 75 of them in the constraint
audit of its 1,156 ports. Its summary is below.

::

    build-rae_slice            PASS          3 s  build/r14/signoff-run/logs/build-rae_slice.log
    build-rae                  PASS          5 s  build/r14/signoff-run/logs/build-rae.log
    check-slvt                 PASS          1 s  build/r14/signoff-run/logs/check-slvt.log
    scan-check                 PASS         28 s  build/r14/signoff-run/logs/scan-check.log
    xcheck                     PASS          2 s  build/r14/signoff-run/logs/xcheck.log
    check-floorplan            PASS         31 s  build/r14/signoff-run/logs/check-floorplan.log
    check-model                PASS         19 s  build/r14/signoff-run/logs/check-model.log
    flat-timing                PASS        145 s  build/r14/signoff-run/logs/flat-timing.log
    signoff-rae_slice          PASS       5388 s  build/r14/signoff-run/logs/signoff-rae_slice.log
    check-margins-rae_slice    PASS          8 s  build/r14/signoff-run/logs/check-margins-rae_slice.log
    check-rc-rae_slice         OPEN        119 s  build/r14/signoff-run/logs/check-rc-rae_slice.log
    signoff-rae                FAIL       3888 s  build/r14/signoff-run/logs/signoff-rae.log
    check-margins-rae          PASS         13 s  build/r14/signoff-run/logs/check-margins-rae.log
    check-ir                   PASS         88 s  build/r14/signoff-run/logs/check-ir.log
    check-rc-rae               OPEN        104 s  build/r14/signoff-run/logs/check-rc-rae.log

4 Results
=========

The table below sets release 1.4 against releases 1.2 (run 025) and 1.3
(run 026). Setup is at SS and hold at the worst corner.

==========================  =================  =================  ==========================
Figure                      Release 1.2 (025)  Release 1.3 (026)  Release 1.4 (027)
==========================  =================  =================  ==========================
slice verdict               PASS, 28 checks    PASS, 29 checks    PASS, 28 checks
top verdict                 PASS, 30 checks    PASS, 30 checks    FAIL, 26 of 29 passed
slice cells (synthesized)   48,711             48,711             78,437
slice cell area (sign-off)  9,188 um2          9,188 um2          13,317 um2 (80.6% of core)
slice setup SS, hold        +95.3, +3.1 ps     +10.8, +3.1 ps     +93.1, +3.5 ps
top setup SS, hold          +23.0, +0.1 ps     +23.0, +0.1 ps     -1.3, +1.9 ps
slice power at SS           37.15 mW           36.80 mW           45.08 mW
unit power at SS            238.69 mW          235.93 mW          285.6 mW
static drop, slice and top  0.56%, 1.88%       0.56%, 1.86%       0.61%, 2.28%
SLVT share, slice and top   12.09%, 8.52%      2.89%, 0.95%       13.07%, 5.28%
mutants, slice and top      29/30, 29/30       30/30, 27/30       28/30, 26/30
flat timing setup, hold     +10.5, +2.3 ps     +10.7, +0.2 ps     +33.4, +5.1 ps
rate on other lines         0.207 a cycle      0.207 a cycle      0.500 a cycle
==========================  =================  =================  ==========================

The last line of each level's sign-off report is quoted below.

::

    SIGNOFF PASS rae_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rae_r14 (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's three failures are listed in the README with their causes. Each
follows from the slice's growth: the slice's clock to output arcs and its
power rose, while the top, its grid and its wires to the far row are those of
release 1.1. Mending them needs new layouts of both levels (stronger far-row
output drivers in the slice, or a stronger top grid), which could not be
fitted in this run. Two of the top's mutant survivors lie in the failed-write
logic of ``u_slice_5`` (a failed line's entry index and an invalidation state
term), a slice that the capacity case does not drive, since it runs on slice
0 only.

5 Checks not run
================

* ``signoff run --release`` was not run on release 1.4's configurations, and
  ``make r14-handoff`` and ``check-handoff-sdc`` were not run.
* Release 1.3's power recovery was not run again. Releases 1.1 and 1.2 were
  rebuilt in a clean clone of commit ``334d5e5``, and their final DEFs equal
  their sums (``make eco-base-check``, ``make recover-base-check``).
* The full CI command was not run on the final commit. Its bench, mutant and
  coverage steps ran as part of this sign-off. The flow, slack and DRC checks,
  the early sign-off runs, equivalence and the bad inputs ran in a clone of
  commit ``35d2fb1`` with this build's layouts copied in, so its flow steps
  found every stage up to date (641 s, exit 0). ``xcheck-bad`` and the grant
  order checks ran again on the final testbench.
