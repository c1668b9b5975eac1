.. ============================================================================
.. 029_release_14_release_run.rst : release runs of release 1.4, rebuilds
.. ============================================================================

==================================================
Run 029: release 1.4's release runs and rebuilds
==================================================

1 Aim
=====

Run 028 signed off both levels of release 1.4 without the release bars:
``signoff run --release`` had not been run on release 1.4's configurations,
and releases 1.1 and 1.2 had not been rebuilt since release 1.4's flow
settings were added. This run makes both, on run 028's layouts, and adds
two checks of the slice's function that the sign-off command left to others.
No layout is built for release 1.4 and no RTL, testbench or constraint
changes.

2 Method
========

``make r14-release-run`` ran at commit ``ccaa18a`` from 16:54 to 20:36,
eight threads a level, one level after the other. The patched copy
(``build/r14-source``) was that of commit ``d89007c``, which the later
commits do not change, so the testbench is the one with the failed-head
sweep in a fixed array. The layouts are run 028's in ``build/r14``.

While the slice's run was going, three jobs ran beside it:

* ``make gds views LEVEL=rae_slice SLICE_VIEWS=views``, ``make gds
  LEVEL=rae SLICE_VIEWS=views`` and ``make eco-base-check`` in ``build/``
  (release 1.1), then ``make eco-tree LEVEL=rae SLICE_VIEWS=views`` and
  ``make recover-base-check`` (release 1.2), from 17:10 to 17:36, eight
  threads. The flow files are those of commit ``031585f``; the commits of
  this run change none of them.
* The equivalence checker's job script on the release 1.4 slice, four
  threads: ``tools/equiv_job.sh rae_slice synth`` and ``rae_slice route``
  with ``BUILD_DIR=build/r14`` and ``RTL_DIR=build/r14-source/rtl``.
* The probe ``tests/probes/queue_arrays.sv`` in both simulators, and a probe
  of the line table's bound in the simulator of ``tools/`` on an uncommitted
  copy of the patched source with one added case (section 5).

The slice's sign-off took 121 minutes here against 76 in run 028, most of it
in the exception audit's single-threaded timer (73 minutes at the
functional mode's slow corner), which ran while
the rebuilds loaded the machine. The top's took 100 minutes.

3 Release runs
==============

Both levels gave SIGNOFF PASS under ``--release``:

::

    SIGNOFF PASS rae_slice_r14: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rae_r14: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The check ``record`` now compared run 028's recorded figures (18 at the
slice, 19 at the top) and found each within its band; every figure that
both runs measured is equal, since the layouts are the same. The figures
below are this run's.

==========================  ==========================  ==========================
Figure                      Slice                       Top
==========================  ==========================  ==========================
verdict                     PASS, 29 checks             PASS, 30 checks
setup SS (func)             +93.1 ps                    +51.7 ps
hold FF (func)              +3.5 ps                     +1.9 ps
shift setup SS              +2,017.7 ps                 0 ps (lockup latch that
                                                        borrows)
worst slew                  143.6 ps (150 ps)           315.8 ps (320 ps)
static drop VDD, VSS        0.56%, 0.61%                1.47%, 1.84%
power at SS                 45.08 mW                    285.88 mW for the unit
mutants, all                29 of 30                    27 of 30
mutants, control            20 of 20 (3 more proved     18 of 20
                            equivalent)
coverage                    100% lines and branches     100%
gate-level runs             24 of 24                    24 of 24
bench runs' time            49 s                        54 s
==========================  ==========================  ==========================

The slice's survivor is 21, the ``set_valid_q`` mutant that the command
proved equivalent in runs 023 and 024. This run's draw of the slice's
control mutants found three equivalent. The top's survivors are those of
run 028 (4, 6 and 26 of the full draw, 90 and 97 of the control draw,
Verification Plan, section 8.5). Its proofs of equivalence were stopped for
memory again (yosys exited with -9; the kernel's log shows it killed at
17.4 GiB of resident memory), and its search for differences that no output
uses had not ended after 15 minutes. The bench's runs took 49 s and 54 s,
above the 40 s that the command asks for, and longer than run 028's 42 and
44 s, since other jobs ran beside them.

The top's ``exceptions`` check again notes that the false path into the scan
data pins (``rae_func.sdc``, line 90) is a false path inside one clock that
it does not prove. The project's proof is the equivalence of the netlist
with the RTL with scan_en and scan_mode held at 0 (Putney-RAE Constraints,
section 6). It was re-read for this run and stands; the top's own
equivalence check was not run again here.

The verdict lines of both runs are in ``runs/reports/029_release.txt``.

4 Rebuilds of releases 1.1 and 1.2
==================================

The final DEFs of release 1.1 (``rae/final/rae.def`` and
``rae_slice/final/rae_slice.def``) and of release 1.2's ECO
(``rae_eco/final/rae.def``) came out equal to their committed sums
(``eco/released_def.sha256``, ``eco/eco_def.sha256``): ``sha256sum
--check`` printed OK for all three. Release 1.4's settings, which default
to off, left them unchanged. Release 1.3's recovery was not rebuilt: it
starts from the sign-off's extraction of the released layouts, and no sum of
its final DEFs is committed to compare with.

5 Function checks beside the sign-off
=====================================

* The sign-off's RTL comparison of the slice proved 19,744 of 19,745
  registers and left ``room_q`` to 64 random runs of 20,000 cycles, as in
  run 028. The equivalence checker of ``tools/`` proved the slice's
  synthesized netlist (53 s) and its routed netlist before the routed
  repair (86 s) equivalent to the patched RTL, with scan_en at 0 and the
  registers and the RTL's power-up state free (``tools/logs/equiv_r14_slice.txt``,
  Verification Plan, section 8.5). With the
  sign-off's comparison of the final layout to the synthesized netlist, the
  slice is proved from RTL to layout.
* The probe of arrays of queues found the sign-off's simulator (Verilator
  5.046) wrong on one form only: pushes into the elements of a fixed array
  of empty queues in a loop over the index, the failed-head sweep's first
  form. The testbench's other arrays of queues use forms that both
  simulators read right (Verification Plan, section 8.5).
* A probe of the write tracker's line table offered 1,500 groups of
  FETCH_ADD of 1 back to back to 192 lines of slice 0, with each R 20 and
  each B 400 cycles after its address. At one edge 94 lines of slice 0 held
  writes with AW accepted and no B (140 writes); all 2,250 operations were
  answered OK and host memory ended right. The documents now give the line
  table's 96 lines as the bound, not 93 (commit ``ccaa18a``). The probe's
  case is not in the testbench.

6 Not run
=========

* Release 1.3's recovery, as above.
* The top's own equivalence check on release 1.4 (CI runs both levels' on
  its own build).
* The full CI command on the final commit.
* The bench's time was not brought under 40 s.
