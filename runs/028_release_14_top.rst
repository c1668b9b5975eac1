.. ============================================================================
.. 028_release_14_top.rst : release 1.4 with the top closed, signed off
.. ============================================================================

=============================================
Run 028: release 1.4, the top closed again
=============================================

1 Aim
=====

Run 027 signed off the slice of release 1.4 but failed the top on three
items: slew of 336 and 322 ps at two spine loads of ``u_slice_3/wr_addr``
(limit 320 ps), setup of -1.3 ps from ``u_slice_3/rsp_valid`` to the enable
of a merger gate, and a static drop of 2.28% (VDD) and 2.22% (VSS) against
2.0%. This run mends the top alone and signs off both levels again. The
slice's layout is unchanged: the rebuilt slice DEF and GDS equal run 027's
byte for byte.

2 Findings and mends
====================

Each finding was read from the layout or the reports before the next build.

==================================================  ==================================================
Finding                                             Mend
==================================================  ==================================================
The net from ``u_slice_3/wr_addr[15]`` ran 277 um,  a far-row output whose nearest load lies 80 um or
along the gap between the rows and down across      more from the point where its net leaves the near
``u_slice_1``, to a load placed 130 um aside; the   row gets a buffer there, placed by the clock tree
wire over the near row can hold no buffer (336 ps   stage and locked (``far_row_exit_um``, 24 buffers)
at SS)
With the threshold at 50 um, 134 buffers stood      the threshold of 80 um
along the near row's lower edge, where its own
pins leave; the global route crowded there to
157%, and setup after global routing fell to -37.8
ps
Sign-off loads each slice's whole current at its    the top's M8 straps every 6 um in place of 10 um
centre, and the M8 straps carry it from there to    (``pdn_m8_pitch``)
the M9 groups; M8 straps were already at the kit's
largest width (2 um)
The worst setup paths run from the slices'          30 ps more setup uncertainty at those gates' clock
``req_ready`` and ``rsp_valid`` to the enables of   pins in the top's flow constraints
the dispatcher's and merger's clock gates, whose    (``r14/40_constraints.patch``)
clock pins sit 40 to 65 ps ahead of the registers;
they read -19 to -38 ps after global routing in
the builds after run 027
Run 027's top mutants left a wrong entry index for  the capacity case runs six streams, one to each
a failed line of ``u_slice_5`` alive, because the   slice (commit ``50224fe``)
capacity case drove slice 0 alone
==================================================  ==================================================

Two runs of the sign-off command on the new top judged the mends before the
whole run, each in a folder of its own: ``signoff run signoff/rae_r14.toml
-j 8 --only slack,electrical,ir`` passed all three checks (setup +51.7 ps at
SS, hold +1.9 ps at FF, worst slew 315.8 ps, drop 1.47% on VDD and 1.84% on
VSS), and ``--only mutants`` on the testbench of commit ``50224fe`` caught
27 of 30 and 18 of 20, mutant 24 among them.

3 Method
========

``make r14-signoff SIGNOFF_FLAGS=--record`` ran at commit ``d9605d1`` from
09:47 to 12:34, alone on the machine, with eight threads for sign-off and the flow. It
rebuilt both levels from the copy; the top's final DEF equals the one that
the partial runs above judged. The testbench was that of commit ``50224fe``
(the capacity case on all six slices). Its summary is below.

::

    build-rae_slice            PASS        157 s  build/r14/signoff-run/logs/build-rae_slice.log
    build-rae                  PASS        377 s  build/r14/signoff-run/logs/build-rae.log
    check-slvt                 PASS          1 s  build/r14/signoff-run/logs/check-slvt.log
    scan-check                 PASS         17 s  build/r14/signoff-run/logs/scan-check.log
    xcheck                     PASS          1 s  build/r14/signoff-run/logs/xcheck.log
    check-floorplan            PASS         20 s  build/r14/signoff-run/logs/check-floorplan.log
    check-model                PASS         47 s  build/r14/signoff-run/logs/check-model.log
    flat-timing                PASS         96 s  build/r14/signoff-run/logs/flat-timing.log
    signoff-rae_slice          PASS       4575 s  build/r14/signoff-run/logs/signoff-rae_slice.log
    check-margins-rae_slice    PASS         11 s  build/r14/signoff-run/logs/check-margins-rae_slice.log
    check-rc-rae_slice         OPEN        121 s  build/r14/signoff-run/logs/check-rc-rae_slice.log
    signoff-rae                PASS       5181 s  build/r14/signoff-run/logs/signoff-rae.log
    check-margins-rae          PASS         12 s  build/r14/signoff-run/logs/check-margins-rae.log
    check-rc-rae               OPEN         83 s  build/r14/signoff-run/logs/check-rc-rae.log
    check-ir                   PASS         90 s  build/r14/signoff-run/logs/check-ir.log

The make call ended with exit 0: both ``check-rc`` steps failed, and each is
open in ``signoff/pending``. The slice's sign-off took 76 minutes and the
top's 86.

4 Results
=========

The table below sets run 028 against run 027. Setup is at SS in the
functional mode, and hold is at the worst corner. The shift mode's worst
setup path ends at a lockup latch that borrows 0.31 ns of the 2.47 ns it
may, so its slack reads 0 ps, and the record in ``runs/signoff.csv`` gives
the top's ``setup_slack_ns`` as 0.

==========================  ==========================  ==========================
Figure                      Run 027                     Run 028
==========================  ==========================  ==========================
slice verdict               PASS, 28 checks             PASS, 28 checks
top verdict                 FAIL, 26 of 29 passed       PASS, 29 checks
slice layout                                            equal to run 027's
slice setup SS, hold        +93.1, +3.5 ps              +93.1, +3.5 ps
top setup SS, hold          -1.3, +1.9 ps               +51.7, +1.9 ps
top worst slew (320 ps)     336 ps                      315.8 ps
top static drop VDD, VSS    2.28%, 2.22%                1.47%, 1.84%
unit power at SS            285.6 mW                    285.9 mW
top cell area               9,088.7 um2                 8,973.1 um2
top wire length             1.788 m                     1.778 m
mutants, slice and top      28/30, 26/30                28/30, 27/30
control mutants, top        18/20                       18/20
flat timing setup, hold     +33.4, +5.1 ps              +58.1, +5.2 ps
IR spread, in all           1.10/1.15%, 1.75%           0.78/1.06%, 1.67%
SLVT share, top             5.28%                       8.69%
top stage margins           99.6/100.0/99.1%            99.2/98.7/95.5%
top per-layer C             M5 +5.1%                    within 5% (M5 +4.7%)
==========================  ==========================  ==========================

The top's worst setup path is still a slice's ``req_ready`` to a
dispatcher's gate enable (``u_slice_5`` to ``gen_entry[5].u_entry_gate``),
now at +51.7 ps; its worst hold is +1.9 ps at FF on a scan path of the
dispatcher, as in run 027. The global-route stage margin passes at 95.5%
against 95%, with little room. Both levels' ``check-rc`` stay open: the
slice's per-layer C reads 6.8 to 13.9% low on M2 to M6, as in run 027 (same
layout), and the top's pre-route share is 66.2% and 65.8% against 95%.

The top's full mutant draw caught 27 of 30, with mutant 24 of run 027 now
caught by the capacity case on all six slices; its survivors are 4, 6 and
26, and 90 and 97 of the control draw (Verification Plan, section 8.5). The
slice's draw caught 28 of 30. Its survivor 19, a decode of entry 5's chain
record for a failed fill, led to the sweep of commits ``973db40`` and
``d89007c``, which came
after this run; section 5 gives the runs made on it.

The last line of each level's sign-off report is quoted below.

::

    SIGNOFF PASS rae_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rae_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The check lines of both levels and the summary are in
``runs/reports/028_signoff_rae_slice.txt``, ``028_signoff_rae.txt`` and
``028_summary.txt``. The top's bench note reads that its twelve runs took
44 s in all, above the 40 s that the command asks for.

5 Runs after the sign-off, and checks not run
=============================================

* ``make r14-handoff`` ran after the sign-off at commit ``973db40``, with
  this record not yet committed: it wrote the views of both levels with a
  59-line manifest that names this run's sign-off of each level, and
  ``check-handoff-sdc`` passed on all 12 files with a largest difference of
  0.000 ps (``runs/reports/028_handoff.txt``).
* ``make r14-pictures`` redrew ``doc/pictures/rae_r14.png`` from this
  build; the slice's picture came out equal to run 027's.
* The testbench of commit ``973db40`` added the failed-head sweep to the
  ``errors`` run after this run. A run of the sign-off command's bench,
  coverage, mutant and gate-level checks on it (``signoff run
  signoff/rae_slice_r14.toml --only bench,coverage,mutants,gatesim``, in a
  folder of its own) passed, but mutant 19 survived: the sweep's unpacked
  array of queues was shared between the slices in the sign-off's simulator.
  Commit ``d89007c`` keeps the lines in a fixed array. The same four checks
  on the testbench of that commit passed at both levels, run side by side
  from 13:35 to 14:22: the slice caught 29 of 30 mutants (survivor 21, the
  ``set_valid_q`` mutant), 20 of 20 in control, with 100% of lines and
  branches and 24 of 24 gate-level runs; the top caught 27 of 30 and 18 of
  20 with the survivors of the full run, 100% coverage and 24 of 24
  gate-level runs. The bench's runs took 51 s at each level with the two
  runs side by side.
* ``signoff run --release`` was not run on release 1.4's configurations.
* Release 1.3's power recovery and releases 1.1 and 1.2 were not rebuilt;
  the settings that this run adds are off for them.
* The full CI command was not run on the final commit.
